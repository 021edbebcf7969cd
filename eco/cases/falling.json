{
  "description": "Trigger on the falling edge of trig_in (TRIG_FALL 1) at set 3, one pre-trigger block, stop at set 8. A rising edge at set 1 and TRIG_FALL changed while trig_in is held high must be ignored.",
  "seed": 21,
  "strobes": 640,
  "channels": [
    {"kind": "sine", "amplitude": 0.6, "frequency_hz": 2000.0},
    {"kind": "sine", "amplitude": 0.7, "frequency_hz": 12000.0},
    {"kind": "sine", "amplitude": 0.3, "frequency_hz": 39000.0},
    {"kind": "sine", "amplitude": 0.8, "frequency_hz": 400.0},
    {"kind": "silence"},
    {"kind": "pattern", "bits": "1110"},
    {"kind": "sine", "amplitude": 0.5, "frequency_hz": 44000.0},
    {"kind": "random"},
    {"kind": "dc", "level": 0.6},
    {"kind": "sine", "amplitude": 0.05, "frequency_hz": 3500.0},
    {"kind": "dc", "level": -0.5},
    {"kind": "sine", "amplitude": 0.8, "frequency_hz": 21000.0},
    {"kind": "pattern", "bits": "1"},
    {"kind": "pattern", "bits": "0"},
    {"kind": "sine", "amplitude": 0.4, "frequency_hz": 6000.0, "phase": 1.0},
    {"kind": "sine", "amplitude": 0.75, "frequency_hz": 31000.0}
  ],
  "trigger_set": 3,
  "cfg_pretrig": 1,
  "cfg_post_blocks": 0,
  "cfg_trig_fall": 1,
  "stop_set": 8,
  "bench": {"trigger_delay": 200, "ready_percent": 70, "software_trigger": 0}
}
