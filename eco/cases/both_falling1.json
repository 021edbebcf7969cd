{
  "description": "Both edges (TRIG_BOTH 1) with TRIG_FALL 1: trigger on a falling edge of trig_in at set 3, two pre-trigger blocks, stop at set 6. trig_in starts low, its rising edge at set 1 with TRIG_BOTH 0 and TRIG_BOTH set while it is held high must be ignored.",
  "seed": 34,
  "strobes": 512,
  "channels": {
    "default": {"kind": "sine", "amplitude": 0.65, "frequency_hz": 5000.0},
    "2": {"kind": "random"},
    "5": {"kind": "sine", "amplitude": 0.8, "frequency_hz": 38000.0},
    "9": {"kind": "dc", "level": 0.5},
    "11": {"kind": "pattern", "bits": "1110"},
    "14": {"kind": "sine", "amplitude": 0.3, "frequency_hz": 23000.0, "phase": 1.0}
  },
  "trigger_set": 3,
  "cfg_pretrig": 2,
  "cfg_post_blocks": 0,
  "cfg_trig_fall": 1,
  "cfg_trig_both": 0,
  "trig_level": 0,
  "edge_trials": [
    {"kind": "edge", "trig_in": 1},
    {"kind": "held", "trig_in": 1, "trig_fall": 1, "trig_both": 1},
    {"kind": "edge", "trig_in": 0}
  ],
  "stop_set": 6,
  "bench": {"trigger_delay": 850, "ready_percent": 75, "software_trigger": 0}
}
