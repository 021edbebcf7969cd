Trial placement and floorplan of the deep core
==============================================

The deep core ``acq_core_deep`` was placed for the first time on the RTL of
its first structural commit (``41ea666``), with scan flops, clock gates, the
5% OCV derates and 0.29 ns of setup uncertainty, at the slow corner. The plan
asks for placed timing within about 5% of the period before the flow goes on.

Floorplan
---------

``flow/floorplan.py`` derives the deep core's outline in 3:2 at 53% from its
synthesis, as for the standard core: 509,943 um2 of cells and 1,433,574 um2
of macros give a die of 2372.64 x 1583.82 um (core 2352.48 x 1561.14 um),
52.92% starting utilization. The script first tries the standard's east stack
of bank 1, bank 0 and the FIFO. That would leave 58.2 um for each east band,
and band A needs 92.92 um, so it turns the FIFO (R90, pins east) into the
south-east corner of the centre strip, which at 783.52 um is too narrow for
the unturned FIFO (784.48 um).

=============================================== ======= =================== =========== ==================
Instance                                        Macro   Origin (um)         Orientation Pins face
=============================================== ======= =================== =========== ==================
``u_core.u_hist1.u_sram.u_macro``               512x64  (10.08, 1381.14)    R0          down, lanes 2, 3
``u_core.u_hist0.u_sram.u_macro``               512x64  (10.08, 11.34)      MX          up, lanes 0, 1
``u_core.u_ring.u_bank1.g_deep.u_sram.u_macro`` 2048x64 (1577.76, 945.78)   R0          down, band A
``u_core.u_ring.u_bank0.g_deep.u_sram.u_macro`` 2048x64 (1577.76, 152.30)   MX          up, band A
``u_core.u_out.u_fifo.u_macro``                 512x64  (1313.28, 11.34)    R90         east, band B
=============================================== ======= =================== =========== ==================

Band A (between the banks) is 166.78 um and band B (below bank 0) 140.96 um,
each with 120.96 um of rows. The FIFO's channel to the east column is 73.14 um
and holds the FIFO wrapper's strip. A turned SRAM's Metal4 supply bars run
across, so no strap of its own can cross them. Its grid draws no straps, the
core's TopMetal1 straps run on over it and join each bar they cross, and the
FIFO is moved west a site at a time (10.08 um) until a VDD strap lies over its
short VDD! bars. A grid with its own TopMetal1 straps was tried first and cut
the core's straps away around the macro, leaving its own unconnected.

Worst paths
-----------

================================= ================ ==================== ====================
layout                            placed, slow     global routes, slow  worst endpoint
================================= ================ ==================== ====================
``41ea666``, no two-cycle read    -0.522 ns (96)   -0.453 ns            bank read registers
same, two-cycle read as a trial   +0.333 ns        not run              lane multiplier
``80316fa``, constraints in main  +0.281 ns        +0.502 ns            ``u_lane2`` multiplier
standard core, same commit        +1.274 ns        +1.385 ns            ring read data
================================= ================ ==================== ====================

All 96 failing endpoints were the read registers of the two ring banks in the
compressor: the 2048x64 macro's clock-to-output alone is 9.48 ns there with
the late derate, against 9.42 ns of the period after uncertainty. That is the
two-cycle read of the plan, which the RTL already had and the constraints did
not yet declare. With ``set_multicycle_path -setup 2 -hold 1`` from each bank's
clock pin to its read registers (``constraints/common.sdc``), the worst placed
path of the deep core is a lane multiplier at +0.281 ns, within the 5% asked
for, and no path through the FIFO, the slice or band A comes within 0.5 ns.
The standard core's worst path is unchanged from 1.2's ring read data.

No RTL change was needed for either core. The deep core's lanes sit 3% of the
period nearer the limit than the standard's, since its west column is 200 um
taller. After the clock-tree change of ``runs/clock_tree_2_0.rst`` (0.3 ns less
insertion) the deep core's routed setup slack is +1.465 ns in the flow.

The placement pictures show the lanes, the CIC and the capture units inside
their guides on both cores, and nothing that the floorplan caused.
``make check-floorplan`` passes on both cores, turned FIFO included, and each
of its bad cases in ``tests/cases/floorplan`` fails on its own check.
