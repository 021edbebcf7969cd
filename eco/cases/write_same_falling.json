{
  "description": "TRIG_BOTH written in the clk cycle of a trig_in edge: trigger at set 3, one pre-trigger block, stop at set 6. With TRIG_FALL 1, TRIG_BOTH is cleared as a rising edge comes, which the new value judges and ignores. TRIG_FALL is cleared with trig_in held high, and TRIG_BOTH set as a falling edge comes, which the new value judges and triggers on.",
  "seed": 37,
  "strobes": 512,
  "channels": {
    "default": {"kind": "sine", "amplitude": 0.45, "frequency_hz": 29000.0},
    "1": {"kind": "pattern", "bits": "1110"},
    "3": {"kind": "random"},
    "7": {"kind": "sine", "amplitude": 0.8, "frequency_hz": 4200.0},
    "11": {"kind": "dc", "level": 0.4}
  },
  "trigger_set": 3,
  "cfg_pretrig": 1,
  "cfg_post_blocks": 0,
  "cfg_trig_fall": 1,
  "cfg_trig_both": 1,
  "trig_level": 0,
  "edge_trials": [
    {"kind": "same", "trig_in": 1, "trig_fall": 1, "trig_both": 0},
    {"kind": "held", "trig_in": 1, "trig_fall": 0, "trig_both": 0},
    {"kind": "same", "trig_in": 0, "trig_fall": 0, "trig_both": 1}
  ],
  "stop_set": 6,
  "bench": {"trigger_delay": 250, "ready_percent": 65, "software_trigger": 0}
}
