{
  "description": "TRIG_BOTH written one cycle after a trig_in edge: trigger at set 3, two pre-trigger blocks, stop at set 6. With TRIG_FALL 1, TRIG_BOTH is set one cycle after a rising edge, which the old value judges and ignores. TRIG_FALL is cleared with trig_in held high, and TRIG_BOTH cleared one cycle after a falling edge, which the old value judges and triggers on.",
  "seed": 36,
  "strobes": 512,
  "channels": {
    "default": {"kind": "sine", "amplitude": 0.7, "frequency_hz": 19000.0},
    "0": {"kind": "random"},
    "5": {"kind": "dc", "level": -0.7},
    "9": {"kind": "sine", "amplitude": 0.8, "frequency_hz": 800.0, "phase": 0.3},
    "14": {"kind": "pattern", "bits": "1110"}
  },
  "trigger_set": 3,
  "cfg_pretrig": 2,
  "cfg_post_blocks": 0,
  "cfg_trig_fall": 1,
  "cfg_trig_both": 0,
  "trig_level": 0,
  "edge_trials": [
    {"kind": "before", "trig_in": 1, "trig_fall": 1, "trig_both": 1},
    {"kind": "held", "trig_in": 1, "trig_fall": 0, "trig_both": 1},
    {"kind": "before", "trig_in": 0, "trig_fall": 0, "trig_both": 0}
  ],
  "stop_set": 6,
  "bench": {"trigger_delay": 150, "ready_percent": 85, "software_trigger": 0}
}
