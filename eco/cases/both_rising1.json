{
  "description": "Both edges (TRIG_BOTH 1) with TRIG_FALL 1: trigger on a rising edge of trig_in at set 3, one pre-trigger block, stop at set 6. TRIG_BOTH cleared and set again while trig_in is held low must be ignored.",
  "seed": 33,
  "strobes": 512,
  "channels": {
    "default": {"kind": "sine", "amplitude": 0.5, "frequency_hz": 11000.0},
    "0": {"kind": "dc", "level": -0.4},
    "3": {"kind": "sine", "amplitude": 0.8, "frequency_hz": 47000.0, "phase": 2.5},
    "7": {"kind": "random"},
    "12": {"kind": "pattern", "bits": "1110"},
    "15": {"kind": "silence"}
  },
  "trigger_set": 3,
  "cfg_pretrig": 1,
  "cfg_post_blocks": 0,
  "cfg_trig_fall": 1,
  "cfg_trig_both": 1,
  "trig_level": 0,
  "edge_trials": [
    {"kind": "held", "trig_in": 0, "trig_fall": 1, "trig_both": 0},
    {"kind": "held", "trig_in": 0, "trig_fall": 1, "trig_both": 1},
    {"kind": "edge", "trig_in": 1}
  ],
  "stop_set": 6,
  "bench": {"trigger_delay": 100, "ready_percent": 90, "software_trigger": 0}
}
