Antenna margin of release 3.0
=============================

On the 2.1 layouts the stricter deck found no marker, but its highest gate ratio was 200.0 on the standard core and
196.6 on the deep core, against the limit of 200. Release 3.0 asks for at most 180 on both. This record covers the
fix in the flow and the check that holds it, built on the 2.1 sources of ``6089b6a`` (before) and ``94c70de``
(after), with the same synthesis, placement, clock tree and global routes in both.

Cause
-----

Each gate above 180 collects most of its metal on one long run, in most cases on Metal3 or Metal4 (Metal2 for
``_27593_``, Metal5 for the deep core's ``load_slew6751``), between the gate and the point where the net climbs to
the layer on which it meets its driver. Nothing joins diffusion to that run at its own layer or below, so the deck
counts all of it. ``rebuffer7688``, the standard core's highest, sees 239.5 um of Metal3 between its input and a via
up to Metal5, and the net reaches its driver ``remap8249``, 700 um away, only through that Metal5. The deck's
per-layer shares show the same pattern on the others::

  rebuffer7688 (A)                          Metal3 198.4 of 200.0
  u_lane0/weight[7] (D)                     Metal3 193.7 of 198.5
  u_ctrl.cfg_post_blocks[2] (D)             Metal4 193.2 of 197.9
  u_core.u_lane3/weight[19] (D), deep       Metal3 139.1, Metal4 55.9 of 196.6

The router reads these ratios exactly as the stricter deck does (199.99 against 199.994 on ``rebuffer7688``, and
within 0.05 on every standard-cell gate over 150), but its cure after detailed routing acts only on ratios over the
LEF limit of 200. On the standard core, 16 of the 17 gates between 180 and 200 were never over the limit, so they
stayed as routed. The ring bank 0 input ``A_DIN[0]`` was cured from 229.6 down to 195.8 and no further. On the
deep core, the cure took ``u_lane3/weight[19]`` from 206.1 only to 196.6 and ``u_seq.u_rom.coefficient[12]`` from
202.2 to 194.1. A bridge on another branch of ``net6742`` raised ``load_slew6751`` from 125.5 to 194.2 on Metal5.
The kit's own deck shows none of this, because it counts a gate as protected once any diffusion joins its net on any
layer.

Fix
---

``flow/antenna_margin.tcl`` runs after detailed routing (``POST_DETAIL_ROUTE_TCL``). It calls the router's cure
again with a ratio margin of 10%, so that every ratio over 180 counts as a fault, and then routes the touched nets
again. The stock flow has no setting for that margin. The cure found 17 nets on the standard core and 26 on the deep
core, and it mended each one with a single bridge up a layer near the gate. No cell was added. Apart from those nets
the final DEFs equal the baseline's, and the total wire length is unchanged to the micron, with 34 and 52 more vias.
The same margin on the global routes (``repair_antennas -ratio_margin 10`` ahead of detailed routing, tried on the
2.1 global routes) found nothing, because at that stage only nets that a bridge can't mend count. More diodes
before routing were therefore not needed.

``make antenna-strict`` now passes ``--max-ratio 180`` to ``scripts/check_antenna.py``, which reports the highest
metal ratio against 180 and fails above it, as well as on any marker. The self-test gained a report with one gate
at 180.4 and no marker, which must fail, and one with gates at 179.6 and 134.3, which must pass. Without the limit,
the first case passes and the self-test fails. Given the 2.1 reports, the check now fails::

  check_antenna: 0 markers, 362 gate shapes at half a limit or more, highest metal ratio 200.0 against 180, highest via ratio 1.7
  check_antenna: FAIL highest metal ratio 200.0 over 180 at (1949.03, 810.07) -

Results
-------

=========================================  ===============  ===============  ===============  ===============
figure                                     standard before  standard after   deep before      deep after
=========================================  ===============  ===============  ===============  ===============
stricter deck, highest metal ratio         200.0            179.6            196.6            179.8
stricter deck, gate shapes at half limit   362              327              396              336
stricter deck, markers                     0                0                0                0
kit deck, markers                          0                0                not run          0
router's cure at the limit (nets)          58               58               60 + 2           60 + 2
bridges of the 10% margin (nets)           none             17               none             26
cells added by the margin                  none             0                none             0
flow, eco slow setup                       +1.465 ns        +1.465 ns        +1.960 ns        +1.960 ns
flow, eco fast hold                        +0.126 ns        +0.126 ns        +0.122 ns        +0.122 ns
sign-off setup, slow                       +1.467 ns        +1.4675 ns       +1.968 ns        +1.9681 ns
sign-off hold, fast                        +0.098 ns        +0.0977 ns       +0.094 ns        +0.0945 ns
stricter and kit deck run times            -                591 s, 729 s     -                711 s, 689 s
=========================================  ===============  ===============  ===============  ===============

The stricter deck's figures before are those of the 2.2 release build (``runs/release_2_2.rst``), whose routed
layouts the baseline build of ``6089b6a`` repeats. The router reads 199.99 and 196.59 there, on the same gates. The
kit deck's standard-core figure before and the sign-off figures before come from ``runs/metal_2_2.rst`` and
``runs/release_2_2.rst``. The deck times were taken on a shared machine, two decks at a time. After, sign-off ran
``--only antenna,routing,slack,electrical`` on each core, and all four groups passed. The flow's own timing at the
route and ECO stages is the same to the picosecond before and after, since none of the 43 bridged nets lies on a
worst path.

Top five gates after, from ``antenna_strict.rpt`` (one line per gate)::

  acq_core
  Near   -   -   179.6   0.6    794.88    246.55  _21170_
  Near   -   -   178.7   0.6     86.86    949.74  u_lane2/weight\[18\]$_DFF_P_
  Near   -   -   178.7   0.6    795.36   1131.07  _27722_
  Near   -   -   176.9   0.6    898.07    872.22  u_ctrl.cfg_post_blocks\[9\]$_DFF_PP0_
  Near   -   -   176.4   0.6    791.13   1127.48  _27728_

  acq_core_deep
  Near   -   -   179.8   0.8    819.96    280.74  rebuffer9130
  Near   -   -   178.9   0.9   1975.10    989.40  u_core.u_ring.u_bank1.g_deep.u_sram.u_macro
  Near   -   -   176.3   1.0    903.51   1040.62  _17450_
  Near   -   -   174.7   0.7   1703.57    802.50  load_slew6910
  Near   -   -   173.4   0.9   1952.15    989.40  u_core.u_ring.u_bank1.g_deep.u_sram.u_macro

These are routes that ended under 180 by themselves, on Metal3 and Metal4, and the cure leaves them as they are. The
margin to the target is therefore small (0.4 and 0.2).

Margin of 12% in the 3.0 flow
-----------------------------

With 10% the highest gates ended 0.4 and 0.2 under 180, and the router reads the stricter deck's ratios only to
within 0.05, so the flow now cures with a margin of 12% (``flow/antenna_margin.tcl``), which puts the router's own
target at 176. Kept tree nets (``runs/trees_3_0.rst``) are opened for the cure and closed again, since a diode on a
``dont_touch`` net is refused; no diode was added to one. On the 3.0 layouts, with the trees, the stricter deck
reads (trial build of ``2f060e5``, the same antenna flow as the release)::

  acq_core       check_antenna: 0 markers, 339 gate shapes at half a limit or more, highest metal ratio 175.6 against 180
  acq_core_deep  check_antenna: 0 markers, 390 gate shapes at half a limit or more, highest metal ratio 174.9 against 180

The release run's figures are in ``runs/release_3_0.rst``.

Not checked
-----------

The builds of the table above carry neither the reset trees nor the ``scan_en`` tree of release 3.0; the 3.0
layouts were read again (above). The ECO's hold repair routes its touched nets again (24 and 31
nets), and there the router cures only over 200. Those nets stayed under 180 in these builds, but no margin guards
them. For SRAM pins the router knows the inside of the macro only from its abstract, whereas the deck reads the
drawn macro. On the history macros of the 2.1 standard core, for example, the deck lists internal gates at 122.0
where the router reads no pin above 73. The deep core's ring bank 1 address gates at 178.9 and 173.4 are such pins,
and the router and the deck agree on them. DRC, LVS and the rest of sign-off were not run on these layouts.
