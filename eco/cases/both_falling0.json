{
  "description": "Both edges (TRIG_BOTH 1) with TRIG_FALL 0: trigger on a falling edge of trig_in at set 3, two pre-trigger blocks, stop at set 6. TRIG_BOTH cleared and set again while trig_in is held high must be ignored.",
  "seed": 32,
  "strobes": 512,
  "channels": [
    {"kind": "sine", "amplitude": 0.7, "frequency_hz": 3000.0},
    {"kind": "random"},
    {"kind": "sine", "amplitude": 0.4, "frequency_hz": 17000.0},
    {"kind": "dc", "level": -0.6},
    {"kind": "sine", "amplitude": 0.8, "frequency_hz": 600.0},
    {"kind": "pattern", "bits": "1110"},
    {"kind": "sine", "amplitude": 0.5, "frequency_hz": 41000.0, "phase": 1.5},
    {"kind": "silence"},
    {"kind": "sine", "amplitude": 0.2, "frequency_hz": 9500.0},
    {"kind": "pattern", "bits": "0"},
    {"kind": "sine", "amplitude": 0.75, "frequency_hz": 26000.0},
    {"kind": "dc", "level": 0.3},
    {"kind": "sine", "amplitude": 0.6, "frequency_hz": 12500.0, "phase": 0.7},
    {"kind": "pattern", "bits": "1"},
    {"kind": "sine", "amplitude": 0.8, "frequency_hz": 35000.0},
    {"kind": "random", "seed": 77}
  ],
  "trigger_set": 3,
  "cfg_pretrig": 2,
  "cfg_post_blocks": 0,
  "cfg_trig_fall": 0,
  "cfg_trig_both": 1,
  "trig_level": 1,
  "edge_trials": [
    {"kind": "held", "trig_in": 1, "trig_fall": 0, "trig_both": 0},
    {"kind": "held", "trig_in": 1, "trig_fall": 0, "trig_both": 1},
    {"kind": "edge", "trig_in": 0}
  ],
  "stop_set": 6,
  "bench": {"trigger_delay": 650, "ready_percent": 70, "software_trigger": 0}
}
