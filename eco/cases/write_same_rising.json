{
  "description": "TRIG_BOTH written in the clk cycle of a trig_in edge: trigger at set 3, two pre-trigger blocks, stop at set 6. With TRIG_FALL 0, TRIG_BOTH is cleared as a falling edge comes, which the new value judges and ignores. TRIG_FALL is set with trig_in held low, and TRIG_BOTH set as a rising edge comes, which the new value judges and triggers on.",
  "seed": 38,
  "strobes": 512,
  "channels": {
    "default": {"kind": "sine", "amplitude": 0.6, "frequency_hz": 16000.0},
    "2": {"kind": "sine", "amplitude": 0.8, "frequency_hz": 44000.0, "phase": 1.2},
    "6": {"kind": "random"},
    "8": {"kind": "pattern", "bits": "1110"},
    "12": {"kind": "dc", "level": -0.3}
  },
  "trigger_set": 3,
  "cfg_pretrig": 2,
  "cfg_post_blocks": 0,
  "cfg_trig_fall": 0,
  "cfg_trig_both": 1,
  "trig_level": 1,
  "edge_trials": [
    {"kind": "same", "trig_in": 0, "trig_fall": 0, "trig_both": 0},
    {"kind": "held", "trig_in": 0, "trig_fall": 1, "trig_both": 0},
    {"kind": "same", "trig_in": 1, "trig_fall": 1, "trig_both": 1}
  ],
  "stop_set": 6,
  "bench": {"trigger_delay": 50, "ready_percent": 95, "software_trigger": 0}
}
