{
  "description": "Register view of the standard core of release 2.2 for the register checks of the reset runs: its ID and the CONFIG bits whose write is refused. No capture.",
  "seed": 39,
  "strobes": 192,
  "channels": {"default": {"kind": "silence"}},
  "cfg_trig_both": 0
}
