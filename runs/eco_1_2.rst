Release 1.2 ECO: trial and final
================================

Release 1.2 adds ``CONFIG.TRIG_FALL`` to the routed 1.1 layout by ``flow/eco_trig_fall.tcl``. The script opens
``5_route.odb``, the database that the 1.1 final stage reads (after the hold repair, fill included), finds each
point of the change from register and net names, and adds nine cells. Equivalence with the patched RTL, synthesized
on its own, decides whether the patch is right, since no tool computes it.

The patch
---------

==================================  =================  ===============================================================
cell                                type               function
==================================  =================  ===============================================================
``u_ctrl.config_trig_fall``         ``sdfrbpq_1``      ``TRIG_FALL``, loaded from ``host_wdata[3]`` on ``TRIG_EN``'s
                                                       gated clock leaf, reset and scan enable
``eco_gate_trig_sample_select``     ``xor2_1``         ``trig_sample ^ TRIG_FALL`` into the gate that formed the rise
``eco_gate_trig_previous_select``   ``xor2_1``         ``trig_previous ^ TRIG_FALL`` into the same gate
``eco_gate_reserved_low``           ``nor3_1``         ``~|host_wdata[6:4]``
``eco_gate_reserved_config``        ``nand2_1``        ``|host_wdata[10:4]`` for the ``CONFIG`` branch of the refusal,
                                                       which read ``|host_wdata[10:3]``, shared with ``CTRL``
``eco_gate_read_word_zero``         ``nor4_1``         ``host_addr[5:2] == 0``, word 0 within a mapped read
``eco_gate_read_id``                ``nor2b_1``        adds the ``ID`` select to read-data bit 1 (``0x4B46_0102``)
``eco_gate_read_fall_select``       ``nand2_1``        ``CONFIG`` select (found at ``TRIG_EN``'s read term) and
                                                       ``TRIG_FALL``
``eco_gate_read_fall``              ``and2_1``         adds that term to read-data bit 3
==================================  =================  ===============================================================

Each new cell takes the place of a run of fill cells exactly as wide as itself, nearest to the cells it connects,
so legalization with every 1.1 cell locked moved nothing (total displacement 0). These 18 fill cells were taken out,
for the cells in the order above: FILLER_281_1952, _1960, _1968, _1976, _1984 and _1986 (the register),
FILLER_258_1946, FILLER_256_1925, FILLER_345_1956 and _1960, FILLER_343_1917, FILLER_323_1900 and _1904,
FILLER_313_2035 and _2039, FILLER_274_1898, FILLER_292_2026 and _2030. Sign-off's frozen placement does not count
fill, and no fill was added.

Loads counted before connecting, against the fanout limit of 8: the ``scan_en`` net nearest the register with a load
to spare (``scan_en_net_680``, 7 to 8), ``TRIG_EN``'s clock leaf (``clknet_leaf_0__00418_``, 3 to 4) and reset net
(``net6802``, 6 to 7), ``host_addr[2:5]`` (6 or 7 after), ``host_wdata[3:6]`` (3) and ``TRIG_FALL`` itself (4).
The register joins chain 5, one of the six clk chains of 789, between ``u_ctrl.run_cycles[2]`` and
``u_ctrl.ring_lost_tick[1]``, so the clk chains are five of 789 and two of 790 (the pclk chain keeps 88).

Trial ECO
---------

The trial (commit ``bbdbdfa``, then with the cells renamed so that no cell has the name of a net, which the
sign-off netlist reader refused) routed its 28 touched nets after incremental global routing. The router's first
pass left six Metal2 shorts and its second none. The netlist proved equal to the patched RTL with the project's own
equivalence step (``make eq-eco``) and with sign-off's ``equiv`` (5,615 registers, 100 outputs, 1,424 macro inputs).
Sign-off's frozen check read::

  pass placement: 0 changes
  pass clock_tree: 0 changes
  note: clock_tree: frozen.except allows 1 changes
  figures: cells_added=9 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=33

The 33 nets are the 9 new ones, the 19 whose pins the patch changed, and five neighbours that the router moved
(``u_regs.reg_req``, ``u_ctrl.host_wdata[21]``, ``u_ctrl.ring_lost_tick[0]``, ``_01947_``, ``net7149``), found by
comparing the wiring of every net in the start and final DEF. No clock net moved but the new register's leaf. We
took the count from the trial as the goal ``nets_rerouted`` (at most 33) rather than holding every other net as
fixed wiring, and read clock skew and port skew again at every corner:

=============================================  ===============  ===============
figure (sign-off)                              1.1 release run  trial ECO
=============================================  ===============  ===============
setup, slow corner, func                       +1.401 ns        +1.401 ns
hold, fast corner, both modes (worst)          +0.073 ns        +0.073 ns
hold, fast corner, func                        +0.087 ns        +0.087 ns
clock skew, slow corner                        0.0987 ns        0.0987 ns
port skew, slow / typical / fast               0.045 ns         0.045 / 0.041 / 0.036 ns
clock slew, typical (worst pin)                56.2 ps          71.7 ps
=============================================  ===============  ===============

The new register's clock pin now has the worst clock slew of the design (71.7 ps at typical against 56.2 ps
before, limit 150 ps). The nearest run of six fill sites lay 38 um from the cells it connects, so the leaf's wire to
it is the longest of that leaf. We kept it there, since the slew is half the limit and skew did not move. The flow's own timer gave the same setup and hold
before and after (``r12`` lines of the ECO stage: +1.408 ns setup, +0.115 ns fast hold in functional mode, as the 1.1
hold-repair stage).

Final ECO
---------

The final ECO is the same script with an antenna check and repair loop and a fill pass after routing
(``7ac2ade``). On the trial's start it wrote the same final DEF byte for byte (0 antenna repairs, 0 fill cells
added). The record run and the release run (``runs/release_1_2.rst``) built it from empty build folders, both again
with the same final DEF, and sign-off read the trial's figures: 9 cells added, 0 moved, 33 nets rerouted, setup
+1.401 ns, hold +0.073 ns, clock skew 0.0987 ns, port skew 0.045 ns, 24.67 mW.
