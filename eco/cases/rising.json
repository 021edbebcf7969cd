{
  "description": "Trigger on the rising edge of trig_in (TRIG_FALL 0) at set 3, two pre-trigger blocks, stop at set 8. trig_in is raised before the start, and its falling edge at set 1 and TRIG_FALL changed while it is held low must be ignored.",
  "seed": 22,
  "strobes": 640,
  "channels": {
    "default": {"kind": "sine", "amplitude": 0.6, "frequency_hz": 9000.0},
    "2": {"kind": "sine", "amplitude": 0.8, "frequency_hz": 43000.0},
    "5": {"kind": "random"},
    "8": {"kind": "pattern", "bits": "1110"},
    "11": {"kind": "dc", "level": -0.7},
    "14": {"kind": "sine", "amplitude": 0.8, "frequency_hz": 25000.0, "phase": 2.0}
  },
  "trigger_set": 3,
  "cfg_pretrig": 2,
  "cfg_post_blocks": 0,
  "cfg_trig_fall": 0,
  "stop_set": 8,
  "bench": {"trigger_delay": 500, "ready_percent": 85, "software_trigger": 0}
}
