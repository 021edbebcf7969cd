{
  "description": "TRIG_BOTH written one cycle after a trig_in edge: trigger at set 3, one pre-trigger block, stop at set 6. With TRIG_FALL 0, TRIG_BOTH is set one cycle after a falling edge, which the old value judges and ignores. TRIG_FALL is set with trig_in held low, and TRIG_BOTH cleared one cycle after a rising edge, which the old value judges and triggers on.",
  "seed": 35,
  "strobes": 512,
  "channels": {
    "default": {"kind": "sine", "amplitude": 0.55, "frequency_hz": 13000.0},
    "4": {"kind": "sine", "amplitude": 0.8, "frequency_hz": 2500.0},
    "8": {"kind": "random"},
    "10": {"kind": "silence"},
    "13": {"kind": "pattern", "bits": "1110"}
  },
  "trigger_set": 3,
  "cfg_pretrig": 1,
  "cfg_post_blocks": 0,
  "cfg_trig_fall": 0,
  "cfg_trig_both": 0,
  "trig_level": 1,
  "edge_trials": [
    {"kind": "before", "trig_in": 0, "trig_fall": 0, "trig_both": 1},
    {"kind": "held", "trig_in": 0, "trig_fall": 1, "trig_both": 1},
    {"kind": "before", "trig_in": 1, "trig_fall": 1, "trig_both": 0}
  ],
  "stop_set": 6,
  "bench": {"trigger_delay": 0, "ready_percent": 75, "software_trigger": 0}
}
