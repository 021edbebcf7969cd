{
  "description": "Captures of the edge-select write run: TRIG_FALL written in the clk cycle of a trig_in edge or one cycle after it, the trigger at set 2, one pre-trigger block, stop at set 5. The bench sets TRIG_FALL for each capture.",
  "seed": 23,
  "strobes": 448,
  "channels": {
    "default": {"kind": "sine", "amplitude": 0.5, "frequency_hz": 15000.0},
    "0": {"kind": "sine", "amplitude": 0.8, "frequency_hz": 1500.0},
    "4": {"kind": "random"},
    "9": {"kind": "pattern", "bits": "1110"},
    "12": {"kind": "silence"},
    "15": {"kind": "sine", "amplitude": 0.7, "frequency_hz": 47000.0, "phase": 0.5}
  },
  "trigger_set": 2,
  "cfg_pretrig": 1,
  "cfg_post_blocks": 0,
  "stop_set": 5,
  "bench": {"trigger_delay": 0, "ready_percent": 75, "software_trigger": 0}
}
