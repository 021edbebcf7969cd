First clock tree and global routing
===================================

The clock tree was built on the placed layout of ``runs/placement_first.rst``
and the design routed globally, with the stock repair on the global routes.
The tree met its targets at once (skew under 280 ps in every branch, setup
+1.13 ns and hold +0.09 ns at the placement estimate), but global routing did
not::

  [INFO GRT-9010] 12473 gcell edges exceed the adjusted capacity by 24900 tracks
  [INFO GRT-9011] Tightest area (648.0, 1195.2) (676.8, 1224.0) um: 133% of what
                  detailed routing can fill; 4.0% of the die is above 100%.
  grt slow setup: WNS 0.304 ns ... worst at u_hist0.u_sram.read_data[37]

Cause
-----

The congestion map showed a band along the east edge of the west column, full
height, and a ring round the sequencer's guide. The placer keeps every cell
that is not a member out of a guide, and after flat synthesis only registers
carry a unit's name. So the unnamed half of the CIC (85,000 um2 of adders and
muxes) and every cell of the history wrappers (read and input registers, and
400 ties of the SRAMs' test pins) had no room in the column and piled up
against its east edge: 2,300 nets crossed that edge, 1,240 of them the CIC's
own. The worst setup path was an SRAM read whose register stood 600 um from the
macro, behind a ``buf_1`` with a 1.65 ns slew.

Fix
---

``flow/floorplan.py`` now puts each SRAM wrapper in a strip of six rows in front
of its macro's pins, hands unnamed cells to the CIC and sequencer guides when
all their named neighbours belong there, sizes the guides at 50% density (35%
for the sequencer) with two-row channels between them, and lets the CIC guide
reach into the centre strip as far as its area needs. Even then, repair, tree
and hold buffers had no room in the column, so the guides are now removed after
global placement (``flow/drop_guides.tcl``). The stock repair on the global
routes buffered about a thousand nets against crosstalk and overflowed the
routes around them, so the last repair is after the tree, and the global
routes get only a hold repair (``flow/grt_finish.tcl``), which stops the build
if any edge is over capacity.

===================================== ========== ========= ========== ==============
Run                                   Setup (ns) Hold (ns) Overflow   Edges over
===================================== ========== ========= ========== ==============
named cells only (first)              +0.304     -0.029    24,900     12,473
wrapper strips                        +0.893     +0.018    30,859     14,702
unnamed logic adopted                 +1.219     +0.078    10         10
sequencer at 35%, channels            +1.352     +0.104    5          5
Metal5 kept back 20%                  +0.995     +0.049    3          3
repair after the tree only            +0.396     -0.074    858        788
guides dropped after placement        +1.262     +0.101    0          0
===================================== ========== ========= ========== ==============

Setup at the slow corner and hold at the fast corner are read on the global
routes. Overflow is in tracks over the adjusted capacity. Routing all nets
again after the repair (not in the table) left 13 tracks over and was dropped.
The last configuration routed in detail with no violation in about a minute:

  route slow setup: WNS 1.272 ns, TNS 0.000 ns, 0 failing
  route fast hold: WNS 0.053 ns, TNS 0.000 ns, 0 failing
  [INFO DRT-0199]   Number of violations = 0.

Sign-off's slack and electrical checks then passed on that layout (setup
+1.277 ns, hold +0.040 ns).
