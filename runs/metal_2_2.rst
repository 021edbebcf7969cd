Release 2.2: TRIG_BOTH in metal on the 2.1 standard core
=========================================================

``CONFIG.TRIG_BOTH`` (bit 5) lets both edges of ``trig_in`` trigger on the standard core. It is made as a fix in the
metal layers on the released 2.1 layout of ``acq_core``: every cell, place and fill cell stays, and seven spare
cells of 2.1 carry the change. The function is a patch to a copy of the 2.1 sources (``eco/trig_both.patch``),
synthesized on its own as the reference. The fix is ``flow/metal_trig_both.tcl``, run by ``make metal-fix`` on
the database that 2.1's final stage writes, and signed off as ``acq_core_metal``.

The flow repeats exactly, so the trial fix and the fix of the record run are the same layout. Figures below come
from the trial (``make metal-final`` on ``5b6273b``, with ``signoff run signoff/acq_core_metal.toml --only ...``
on it) unless the record run is named.

Start
-----

The fix stage exports the start from 2.1's ``6_final.odb`` and compares it with ``eco/base_2_1.digest``, written by
``scripts/base_digest.py`` from the release 2.1 build of ``8a8d19c`` (126,549 cells, 87,451 of them fill). Every
rebuild of this session compared equal, three of them after a change of the tool include had rebuilt the 2.1
standard core from synthesis::

    base_digest: start equals eco/base_2_1.digest, cells 126549, fill 87451
    metal-fix: the digest check stops on a start with one cell moved

The second line is the stage's own bad case: a copy of the start with one cell moved by 0.48 um must fail, and does.
The layout thread count is fixed in the Makefile (``override NUM_CORES := 8``).

Patch
-----

We read the 2.1 netlist and worked out the smallest change that the patched RTL's synthesized netlist proves
equal to. The script finds each point by register names and structure, and the word-0 select by its value at all
1,024 addresses, so none of the synthesized net names is written into it.

=========================  ==============================================================================
point                      change
=========================  ==============================================================================
reserved bits              ``|host_wdata[15:4]`` is one NAND3 of three NOR4s, shared by ``CTRL`` and
                           ``CONFIG``. The NOR4 pin of bit 5 takes bit 4 a second time, so the shared term
                           is ``CONFIG``'s ``|{15:6, 4}``. ``CTRL`` gets bit 5 back through a spare ``or2``
                           beside bit 3, whose only gate feeds ``CTRL`` alone.
``TRIG_BOTH`` register     spare ``sdfrbp_1``: ``D`` from ``host_wdata[5]``, clock from a leaf of the
                           configuration gate (``clknet_leaf_4__00418_``, 3 loads after), ``RESET_B`` on a
                           reset branch of the configuration registers (``net6737``, 6 loads after; the branch
                           beside ``TRIG_FALL`` already had 8). It stays in its scan chain and on ``scan_en``.
edge                       The edge gates read ``TRIG_FALL`` where both samples meet it. With
                           ``trig_previous`` in its place they give ``trig_sample ^ trig_previous``, so a
                           spare ``mux2`` (``TRIG_FALL``, or ``trig_previous`` when ``TRIG_BOTH``) feeds the
                           two pins that read ``TRIG_FALL`` there.
read bit 5                 The read gate of ``reg_rdata[5]`` is an a21oi whose ``B1`` is low only on a mapped
                           read. Its ``A2`` becomes ``A2 & ~(CONFIG select & TRIG_BOTH)``: a spare ``inv_2``
                           and a spare ``a21oi``.
read bit 0 (``ID`` 0103)   ``A2`` of the read gate of ``reg_rdata[0]`` becomes ``A2 & ~word0``: a spare
                           ``inv_2`` and a spare ``nor2``. The word-0 select is ``_01878_``.
=========================  ==============================================================================

The spares, each the nearest free one to the cells it joins (``make spares VARIANT=metal`` marks them):

==============================  =========  ==================================================
spare                           kind       role
==============================  =========  ==================================================
``spare_889_1304_or2_0``        or2_1      ``CTRL``'s reserved bits 3 and 5
``spare_889_1032_sdfrbp_1``     sdfrbp_1   ``TRIG_BOTH``
``spare_889_1032_mux2_0``       mux2_1     edge select
``spare_1037_1168_inv_1``       inv_2      read bit 5, ``A2`` inverted
``spare_1037_1168_a21oi_0``     a21oi_1    read bit 5, ``CONFIG.TRIG_BOTH``
``spare_889_1168_inv_1``        inv_2      read bit 0, ``A2`` inverted
``spare_889_1168_nor2_1``       nor2_1     read bit 0, ``ID`` bit 0
==============================  =========  ==================================================

Equivalence: ``make eq-metal`` ended ``EQUIVALENT (exit 0)`` against the patched RTL, and the same job on the
unfixed 2.1 netlist ended ``NOT-EQUIVALENT (exit 1)``. Sign-off's ``equiv`` and ``rtl`` passed on the fixed netlist.

Nets
----

27 pins were joined to other nets (``build/acq_core/metal/fix/changes.tsv``), and the same 27 nets were routed
again: six new nets (``metal_*``), the eleven existing ones whose loads changed (``host_wdata[3]``, ``[4]`` and
``[5]``, ``config_trig_fall``, ``trig_previous``, the ``TRIG_BOTH`` register's ``Q`` net ``scan_q_4907``,
``net6737``, ``_01164_``, ``_01869_``, ``_01878_``, ``_01947_``), eight tie nets that lost a pin, the spare leaf
that the flop left and the configuration leaf it joined. Sign-off's ``frozen`` check counted ``nets_rerouted`` 27,
set as the goal (at most 27): the router moved no other net.

Before the change every net was counted against the kit's fanout limit of 8, and each connection against a span
of 400 um without a buffer. The longest new spans are ``host_wdata[5]`` (22 -> 358 um, to the flop),
``_01878_`` (280 -> 330 um), ``scan_q_4907`` (10 -> 298 um, to the mux and the read gate) and ``_01164_`` (48 ->
284 um); no spare ``buf_4`` was needed. The length check was seen to stop at a limit of 300 um on the first two.
Detailed routing ended with no violation, and the router's antenna check found none; no diode was needed.

Checks of the fix stage
-----------------------

``make metal-fix`` reads the fixed database at both corners in both modes and runs the reset removal guard::

    metal func slow setup: WNS 1.465 ns, TNS 0.000 ns, 0 failing
    metal func fast hold: WNS 0.082 ns, TNS 0.000 ns, 0 failing, worst at spare_889_1032_sdfrbp_1/SCD
    metal shift fast hold: WNS 0.082 ns, TNS 0.000 ns, 0 failing, worst at spare_889_1032_sdfrbp_1/SCD
    removal fast: 1227 ends, worst 0.103 ns from presetn at u_rst_apb.stages[2]$_DFF_PN0_/RESET_B
    spare_guard fix: 1800 spares in place, 7 used by the fix, every unused one on its tie nets and dont_touch (450 tie cells)

The worst hold path is now the scan input of the moved flop: its chain neighbour stays on the spare leaf, and the
flop takes the configuration leaf's later arrival. Sign-off read it as +0.089 ns at the fast corner.

The kit's own antenna deck (``make antenna-kit``, added after the release commit: the same script with the kit's
rules and the list of gates at half a limit or more) found no marker on either layout. Its list includes gates whose net joins a driver's
diffusion, which the kit's rule exempts, so its highest figure (1,912.8 on both) is no margin. On the gates of the
27 rerouted nets it read 115.3 before the fix and 121.8 after (``spare_1037_1168_a21oi_0``, on the ``CONFIG``
select, ``TRIG_BOTH`` and the inverted read term); ``scripts/antenna_nets.py`` read both reports. The stricter
deck counts only the metal that a gate collects on the layers below the one where its driver's diffusion joins, so
it reads these nets lower.

The spare guard was seen failing on four bad cases of the fixed layout (``make test-spare-guard``): an unused gate
without ``dont_touch``, an unused input moved off its tie net, a tie net without the flag, and a used spare moved.
The stricter antenna deck read every gate of the 27 nets (``scripts/antenna_nets.py``): none at half a limit or
more. The same script fails on a copy of the report with a marker planted on a rerouted net.

Before and after
----------------

2.1 is the release 2.1 release run (``runs/release_2_1.rst``); 2.2 is sign-off on the trial layout, which the record
run repeated (``runs/release_2_2.rst``).

=====================================  ===================  =====================
figure                                 2.1 ``acq_core``     2.2 ``acq_core_metal``
=====================================  ===================  =====================
setup slack, slow, OCV                 +1.467 ns            +1.453 ns
hold slack, fast, both modes           +0.098 ns            +0.089 ns
scan shift setup, slow                 +16.2 ns             +16.2 ns
clock skew                             0.0845 ns            0.0848 ns
port skew                              0.0453 ns            0.0455 ns
workload power, typical                26.18 mW             26.18 mW
idle / waiting to full-load power      4.5% / 8.3%          4.5% / 8.3%
static drop                            0.026%               0.026%
cells added, removed, moved, resized   (none)               0, 0, 0, 0
nets rerouted                          (none)               27
antenna, kit's deck: markers           none                 none
antenna, kit's deck: highest listed    1,912.8              1,912.8
same, on the 27 rerouted nets          115.3                121.8
antenna, stricter deck: highest        200.0                200.0 (rerouted nets under 100)
read-back worst figure                 1.8% (mod_data[0])   1.8% (mod_data[0])
scan shift                             8 chains, 5,793      8 chains, 5,793
=====================================  ===================  =====================

Setup lost 14 ps on the worst path, from ``host_addr[10]`` through the ``CONFIG`` decode to ``armed``. It runs
through ``_15307_``, the ``buf_2`` that drives the ``CONFIG`` select ``_01164_``, which now also drives the 284 um
branch to the read-bit-5 ``a21oi``::

    ^ _15307_/X (sg13g2_buf_2)      0.3071    5.0729
    ^ fanout6292/X (sg13g2_buf_1)   0.4329    5.5057
    ^ u_ctrl.armed$_DFFE_PP0P_/D    slack 1.4526 (MET)

A copy of the select off that path may avoid the loss; it was not tried, since 1.45 ns remain.
Hold lost 9 ps on the moved flop's scan input, above.

What failed or went unchecked
-----------------------------

* Sign-off's ``frozen`` check holds the layers that ``layers`` names unchanged. The plan reads ``layers`` as the
  layers the fix may change (the flow's routing layers), and the first trial with that list failed on every
  routing layer it named. The configuration now names TopVia2 and TopMetal2, the layers the flow never draws on,
  and ``base_layers`` holds everything below Metal1.
* A first trial took the reset branch beside ``TRIG_FALL`` and stopped on the fanout limit (9 loads); another
  took a spare flop that was the only load of its leaf, which would have left a clock buffer driving nothing.
  Both rules are now in the script.
* A make run that rebuilt the 2.1 base cleared the fix's results with the base variant's, and its cached view of
  the folder then skipped the fix: the sign-off check running beside it lost its GDS. The floorplan stage now
  clears the base variant's folders alone.
* The project makes no scan patterns; they belong to the chip's test flow. The chains shift as in 2.1 (the scan
  shift through every chain passed), but the capture logic of 2.2 differs from 2.1's, so patterns made for 2.1 do
  not fit 2.2.
