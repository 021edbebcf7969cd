{
  "description": "Both edges (TRIG_BOTH 1) with TRIG_FALL 0: trigger on a rising edge of trig_in at set 3, one pre-trigger block, stop at set 6. trig_in starts high, its falling edge at set 1 with TRIG_BOTH 0 and TRIG_BOTH set while it is held low must be ignored.",
  "seed": 31,
  "strobes": 512,
  "channels": {
    "default": {"kind": "sine", "amplitude": 0.6, "frequency_hz": 7000.0},
    "1": {"kind": "sine", "amplitude": 0.8, "frequency_hz": 45000.0},
    "6": {"kind": "random"},
    "10": {"kind": "pattern", "bits": "1110"},
    "13": {"kind": "dc", "level": 0.7}
  },
  "trigger_set": 3,
  "cfg_pretrig": 1,
  "cfg_post_blocks": 0,
  "cfg_trig_fall": 0,
  "cfg_trig_both": 0,
  "trig_level": 1,
  "edge_trials": [
    {"kind": "edge", "trig_in": 0},
    {"kind": "held", "trig_in": 0, "trig_fall": 0, "trig_both": 1},
    {"kind": "edge", "trig_in": 1}
  ],
  "stop_set": 6,
  "bench": {"trigger_delay": 300, "ready_percent": 80, "software_trigger": 0}
}
