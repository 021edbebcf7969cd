Antenna protection at the inputs and the SRAM read data
=======================================================

The block's input nets reach no diffusion inside the block: their driver sits in the chip, and the chip adds its
own wire at our pins. Whether their gates survive processing therefore rested on what the chip router does with
figures it reads from our abstract. The kit's antenna deck as shipped doesn't show the risk either, because it counts
a gate as protected once any diffusion joins its net on any layer, even a layer far above the one being charged. The
sign-off tool's antenna check works from the LEF figures as the router does, and the kit's stricter reading had not
been run on the layout of ``runs/signoff_final.rst``.

Diodes before global routing
----------------------------

``flow/antenna_diodes.tcl`` runs ahead of global routing (``PRE_GLOBAL_ROUTE_TCL``). It finds the pins by query and
places an ``sg13g2_antennanp`` beside:

* every sink of each input port net (80 ports, one sink each),
* every gate on an SRAM output (256 of the 320 read-data pins drive a gate, mostly the capture flops),
* every SRAM input whose abstract gives no gate area. The kit's LEFs of both macros state ``ANTENNAGATEAREA`` on
  every input (0.20085 um2 on most pins) and ``ANTENNADIFFAREA`` (0.988 um2) on every output, so this kind gets none.

The placed cells are held while the diodes are legalized, and released after. The step's log::

  antenna_diodes: 80 at input ports, 256 at SRAM read data, 0 at SRAM inputs, 0 placed cells moved, farthest 9.1 um from its pin
  worst slack max 1.148
  worst slack min 0.150

At the slow corner on placement parasitics, setup moved from 1.153 ns to 1.148 ns, since each diode adds about
1.1 fF. The detailed router then found 71 nets over its own antenna limit, against 92 without the diodes, and
mended them with 75 jumpers and no diode of its own.

Stricter deck
-------------

``scripts/check_antenna.py`` (``make antenna-strict``, one of the own checks of ``make signoff``) copies the kit's
deck into the build folder at run time with the edits of ``signoff help closing``: each layer's share of the ratio
counts only where no diffusion joins the net at that layer or below, and no gate is counted as protected as a
whole. The copy also lists every gate shape at half a limit or more, without failing, so a clean layout still shows
its margin. The check fails on any marker, on a report it can't read and on a deck run that fails or times out,
and ``make test-checks`` shows it failing on a hand-made report with one marker at a ratio of 236.4
(``tests/cases/antenna``).

The flow's GDS carries each port's pin shape on the pin datatype (2), which the deck doesn't read. All 257 pin
shapes of the top cell lie on drawn metal, and the check verifies that on every run, so the deck sees all the metal
of the port nets. The deck ran in 7 minutes on one thread (about 2.3 GB), whatever thread count it is given,
because the net evaluation in its deep mode does not use the tiling threads.

Report of the layout before the diodes (``build/flow``, the layout of ``runs/signoff_final.rst``)::

  check_antenna: 0 markers, 325 gate shapes at half a limit or more, highest metal ratio 199.8, highest via ratio 1.8
  Near    -    -    187.3    1.8    705.00    860.82  input6146
  Near    -    -    185.4    1.3     95.25    477.29  input6153

Four input cells already stood at 126 to 187 of the limit of 200 from the block's own wire alone
(``mod_data[13]``, ``[14]``, ``[5]`` and ``[6]``). The two first sit about 700 um in from their west pins, and any
chip wire on those pins would have taken them over. After the diodes (``build/ant``)::

  check_antenna: 0 markers, 324 gate shapes at half a limit or more, highest metal ratio 195.1, highest via ratio 2.3
  Near    -    -    195.1    0.6    906.32    517.01  _25338_

No input buffer and no SRAM capture pin is left among the gates at half a limit or more. The one capture flop that
remains listed (``u_hist0.u_sram.read_data[0]``, 107.7) reaches it through its scan input ``SCD``, not through the
``D`` pin that the SRAM drives.

Results
-------

=============================================  ========================  ========================
figure                                         before (``build/flow``)   after (``build/ant``)
=============================================  ========================  ========================
diodes at input ports / SRAM read data         0 / 0                     80 / 256
diodes at SRAM inputs                          0                         0
diodes from the router's repair                1                         0
router antenna faults after detailed routing   92 (95 jumpers)           71 (75 jumpers)
stricter deck: markers                         0                         0
stricter deck: gate shapes at half a limit     325 (152 instances)       324 (149 instances)
stricter deck: highest metal / via ratio       199.8 / 1.8               195.1 / 2.3
stricter deck: run time                        432 s                     435 s
sign-off antenna, routing, DRC                 pass                      pass
setup slack, slow corner, func (sign-off)      +1.209 ns                 +1.213 ns
hold slack, fast corner, func (sign-off)       +0.036 ns                 +0.031 ns
hold buffers                                   531                       520
cell area without fill                         662,519 um2               664,281 um2
=============================================  ========================  ========================

The sign-off figures before the diodes are those of ``runs/signoff_final.rst``. After them, sign-off ran
``--only antenna,routing,slack,electrical`` (all pass, 144 s) and ``--only drc`` (pass, 980 s) on ``build/ant``::

  PASS  antenna      1 of 1 items passed, 25 s
  PASS  electrical   19 of 19 items passed, 40 s
  PASS  slack        42 of 42 items passed, 40 s
  PASS  routing      6 of 6 items passed, 143 s
  PASS  drc          3 of 3 items passed, 979 s

The worst hold path is the same in both layouts, into ``A_DIN[42]`` of the output FIFO, which carries no diode. Its
5 ps loss comes from the hold repair on global routes, which ran on routes changed by the 336 new nets and
inserted 109 buffers instead of 120.

The highest ratio of the layout sits just under the limit both before and after the diodes, on internal nets that
the router repaired to its own limit of 200. The deck and the router agree on those nets, so they pass, but with
almost no margin. A ratio margin in the router's repair after detailed routing would widen it. The flow has no
setting for that yet, so it is left open here.

With the new clock tree
-----------------------

The builds above start from the sources before the clock tree of commit ``f8db87f``. The same step on top of that
tree (``build/ant-head``) placed 81 diodes at the input ports, since ``clk`` now drives two gates, and 256 at the
SRAM read data. The router's own repair then added 60 jumpers and 2 diodes. The results::

  PASS  antenna      1 of 1 items passed, 22 s
  PASS  electrical   19 of 19 items passed, 36 s
  PASS  slack        42 of 42 items passed, 36 s
  PASS  clocks       16 of 16 items passed, 70 s
  PASS  routing      6 of 6 items passed, 138 s
  figures: wire_length_um=1.8082e+06 period_ns=9.71 setup_slack_ns=1.3667 hold_slack_ns=0.03491
  clock_report: PASS
  check_antenna: 0 markers, 335 gate shapes at half a limit or more, highest metal ratio 199.7, highest via ratio 2.4

``scripts/clock_report.tcl`` passes over the diodes on ``clk`` and ``pclk``, which are loads of the clock nets but
no clock sinks. No input buffer is among the gates at half a limit or more there either.

Not run: LVS, DRC of ``build/ant-head``, the full sign-off, and the own checks other than the stricter deck and the
clock report. No chip top exists, so the deck was not run with chip wire on our pins.
