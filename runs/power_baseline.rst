Power baseline of release 1.0
=============================

Release 1.0 signed off at 43.27 mW on the workload's load window, at the
typical corner. Before the power work of release 1.1 we split that figure by
cell class, register group and clock branch, and we found out why the idle
power check reads 26.5 mW of standard cells at full load where sign-off reads
35.6 mW. No design file changed. Every figure comes from two runs of the same
build, kept in ``build/base10``:

* the sign-off record run of the release on commit ``021a5b3`` (its design is
  ``a5101c0``, tag ``v1.0``), with its power check's per-instance table
  (``signoff/power/instances.tsv``), its scripts and logs and the activity it
  made (``signoff/activity``). The ``--record`` run of ``834920b`` wrote the
  same table byte for byte.
* the idle power check of the same build (``make idle-power``, in
  ``checks/power``), on the same netlist, DEF and layout.

The tables come from ``scripts/power_groups.py``, which sums sign-off's
per-instance table by cell class, by register and by clock branch, and traces
the clock nets through the final netlist::

  python3 scripts/power_groups.py --instances build/base10/signoff/power/instances.tsv \
    --netlist build/base10/6_final.v --liberty $PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    --liberty $SRAM_LIB_DIR/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
    --liberty $SRAM_LIB_DIR/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib

It stops with an error on a line of the netlist or the table that it cannot
read, a missing file, a cell without Liberty or a flop on no traced clock, so
it can be run unchanged on the 1.1 layout. Every "sign-off" column below is
the record run's table. The column "project's timer" is the same table made
again by the timer of the idle power check (see the last section). We made it,
and the runs that compare the two measures, in a scratch folder
(``build/pb``) on the files of ``build/base10``.

Where the 43.27 mW goes
-----------------------

================================== ======= ========= ======
Part                               Cells   Sign-off  Share
================================== ======= ========= ======
flip-flops                         5,596   23.46 mW  54.2%
clock buffers and inverters        1,059   9.70 mW   22.4%
root clock gates                   4       0.02 mW   0.0%
SRAM macros (estimate)             5       7.65 mW   17.7%
other logic                        32,224  2.45 mW   5.7%
total                                      43.27 mW
================================== ======= ========= ======

The clock tree (buffers, inverters and the four ``sg13g2_slgcp_1`` gates
``u_gate_cic``, ``u_gate_lane``, ``u_gate_cap`` and ``u_gate_slice``) is
9.72 mW, which is sign-off's ``clock_power_mw``. Other logic includes 1,631
tie cells and 339 antenna diodes, which together draw under 0.1 uW. The
92,971 fill cells have no power model. The two history macros take 3.34 mW
each, the ring banks 0.40 mW each and the output FIFO 0.16 mW. The SRAM
figures rest on the kit's typical Liberty views only, so they are estimates.

Registers by unit and group
---------------------------

Flop names carry the RTL hierarchy, so the units are read from the first part
of each name. Of the core flops, 98% cost 3.3 to 6.6 uW at 103 MHz (a few
with long output wires reach 11 uW), and every ``pclk`` flop costs 1.1 uW, the
ratio of the two clocks. The power follows the clock much more than the data.

=============================== =============== ======= ========= ======== ===============
Unit                            Clock branch    Flops   Sign-off  uW/flop  Project's
                                                                           timer
=============================== =============== ======= ========= ======== ===============
``u_cic``                       CIC gate        2,314   9.058 mW  3.91     5.853 mW
lanes ``u_lane0`` to ``3``      lane gate       940     4.645 mW  4.94     3.015 mW
``u_ring``                      capture gate    554     2.213 mW  4.00     1.231 mW
``u_ctrl``                      free ``clk``    458     1.999 mW  4.37     1.045 mW
``u_comp``                      capture gate    331     1.451 mW  4.38     0.778 mW
``u_pack``                      capture gate    328     1.440 mW  4.39     0.741 mW
``u_out``                       capture, slice  235     1.016 mW  4.32     0.524 mW
``u_hist0``, ``u_hist1``        lane gate       214     0.874 mW  4.08     0.568 mW
``u_seq``                       lane gate       131     0.657 mW  5.02     0.421 mW
``u_regs``                      ``pclk``        82      0.089 mW  1.08     0.044 mW
reset synchronizers             ``clk``,        9       0.020 mW  2.24     0.011 mW
                                ``pclk``
total                                           5,596   23.464 mW 4.19     14.229 mW
=============================== =============== ======= ========= ======== ===============

The lanes read 4.80 (``u_lane1``) to 5.06 uW per flop (``u_lane0``). In the
CIC the groups are:

===================================== ======= ========= ======== ===============
CIC group                             Flops   Sign-off  uW/flop  Project's
                                                                 timer
===================================== ======= ========= ======== ===============
history stage                         896     3.602 mW  4.02     2.343 mW
integrator stage                      896     3.305 mW  3.69     2.168 mW
snapshot                              224     0.940 mW  4.20     0.592 mW
set buffer                            224     0.860 mW  3.84     0.510 mW
comb pipe                             42      0.167 mW  3.97     0.113 mW
rest                                  32      0.185 mW  5.78     0.127 mW
===================================== ======= ========= ======== ===============

The rest is the input bits, the strobe, the phase and channel counters and
the control flags. The integrators load once per strobe (one cycle in 15.7)
and still cost 3.69 uW each, against 3.3 to 4.4 uW for a flop that only holds.
The four lanes together, with each lane's share in brackets:

=========================== ============= ========= ======== ===============
Lane register               Flops         Sign-off  uW/flop  Project's
                                                             timer
=========================== ============= ========= ======== ===============
``product``                 176 (44)      0.937 mW  5.32     0.598 mW
``accumulator``             192 (48)      0.899 mW  4.68     0.617 mW
``partial_high``            136 (34)      0.725 mW  5.33     0.455 mW
``partial_low``             136 (34)      0.684 mW  5.03     0.423 mW
``weight``                  80 (20)       0.484 mW  6.05     0.333 mW
``sample``                  96 (24)       0.429 mW  4.47     0.289 mW
``result``                  96 (24)       0.354 mW  3.68     0.229 mW
first and last tap pipes    28 (7)        0.133 mW  4.76     0.072 mW
=========================== ============= ========= ======== ===============

The weight register takes the broadcast coefficient in every cycle and is the
dearest group of the design. In ``u_ctrl``:

=========================== ======= ========= ======== ===============
Control group               Flops   Sign-off  uW/flop  Project's
                                                       timer
=========================== ======= ========= ======== ===============
status counters             283     1.220 mW  4.31     0.646 mW
handshake copies            82      0.362 mW  4.42     0.180 mW
stall window and length     37      0.169 mW  4.57     0.095 mW
configuration               37      0.164 mW  4.44     0.082 mW
other                       19      0.084 mW  4.40     0.042 mW
=========================== ======= ========= ======== ===============

The status counters are the eight 32-bit counters with ``stall_peak`` and
``stall_longest``. The handshake copies are the request copy (``host_addr``,
``host_write``, ``host_wdata``), the answer (``reg_rdata``, ``reg_ack``,
``reg_error``), ``request_taken`` and the request synchronizer. The stall
group is ``window_position``, ``window_stalls`` and ``stall_length``, and the
configuration group is ``config_*`` and its run copy ``cfg_*``. The other 19
are the state machine, the trigger registers and the event ticks.

Clock branches
--------------

The script follows every net from the ``clk`` and ``pclk`` pins through
buffers and inverters, starts a branch at each clock gate, and ends at the
clock pins of flops and SRAMs. The four buffers from the pin to the gates
(``clkbuf_0_clk``, ``clkbuf_leaf_0_clk``, ``clkbuf_1_0__f_clk`` and
``clkbuf_leaf_1_clk``) lie on the way to the gates, and the free part hangs
below one of them, so they are listed apart.

======================== ======== ========== ======== ======= ========= ======
Branch                   Buffers  Buffer     Gate     Flops   Flop      SRAMs
                                  power      power            power
======================== ======== ========== ======== ======= ========= ======
``clk``, trunk to gates  4        0.115 mW
``clk``, free part       83       0.777 mW            461     2.013 mW
``u_gate_cic``           413      3.809 mW   0.006 mW 2,314   9.058 mW
``u_gate_lane``          254      2.271 mW   0.006 mW 1,285   6.177 mW  2
``u_gate_cap``           263      2.333 mW   0.005 mW 1,307   5.507 mW  3
``u_gate_slice``         28       0.341 mW   0.005 mW 141     0.614 mW
``pclk``                 14       0.048 mW            88      0.095 mW
total                    1,059    9.695 mW   0.021 mW 5,596   23.464 mW 5
======================== ======== ========== ======== ======= ========= ======

The free ``clk`` part holds ``u_ctrl`` and the core reset synchronizer. The
lane gate feeds the lanes, the sequencer and the history wrappers with both
history macros. The capture gate feeds the ring, compressor and packer, 94
flops of ``u_out`` (FIFO pointers, level and read register) and the ring banks
and FIFO. The slice gate feeds the other 141 flops of ``u_out``. ``pclk``
feeds ``u_regs`` and its two reset synchronizers. The CIC branch alone, tree
and flops, takes 12.87 mW.

Idle power windows
------------------

The idle power check simulates the workload on the final netlist, dumps each
window and reads standard-cell power at the typical corner with the flow's
typical SPEF (``scripts/window_power.tcl``). From its logs::

  window_power: load standard cells 26.5452 mW, macros 7.6458 mW, total 34.1910 mW
  window_power: idle standard cells 2.0669 mW, macros 0.0028 mW, total 2.0697 mW
  window_power: wait standard cells 3.3357 mW, macros 0.0588 mW, total 3.3945 mW
  idle_power: idle is 7.8% of full load, within 15%
  idle_power: wait is 12.6% of full load, within 15%

============================== ================== ========= ========== ======== ========= =======
Window                         Bench time         Flops     Other      Clock    Standard  Of full
                                                            logic      tree     cells     load
============================== ================== ========= ========== ======== ========= =======
load                           653.4-1333.9 us    14.229 mW 2.460 mW   9.856 mW 26.545 mW 100%
stopped and flushed            1360.8-1438.5 us   1.082 mW  0.024 mW   0.961 mW 2.067 mW  7.79%
stopped, a beat waiting        2759.3-2836.9 us   1.718 mW  0.091 mW   1.527 mW 3.336 mW  12.57%
============================== ================== ========= ========== ======== ========= =======

The columns are the power report's Sequential, Combinational and Clock groups.
Stopped, about half the power is the free part's flops and the rest mostly
its clock tree. With a beat waiting the slice branch is clocked as well.

Why the idle check reads 26.5 mW and sign-off 35.6 mW
-----------------------------------------------------

Both read the same layout over the same window (653,388 to 1,333,868 ns of the
workload, seed 1), both from a zero-delay simulation of the final netlist in
which the four gates are open and clock their branches at the full rate, and
both at the typical corner from the same Liberty files. They differ here:

==================== =========================================== ===========================================
Item                 Sign-off's power check                      Idle power check
==================== =========================================== ===========================================
activity             toggles and high time of every net, counted a dump of every net and cell pin from the
                     in its own simulation (Verilator) and set   simulator, read by the timer (139,606 pins
                     on the pins (139,757 of 139,757,            annotated)
                     ``unannotated.txt`` empty)
parasitics           its own extraction of the database          the flow's typical SPEF (capacitance x 1)
constraints          port loads and drivers only                 ``constraints/func.sdc``, clocks propagated
timer                OpenROAD                                    the project's timer (``tools/README.rst``)
standard cells       total less the five macros                  Sequential, Combinational and Clock groups
==================== =========================================== ===========================================

The two sets of standard cells are the same: both count the clock gates, tie
cells and diodes and leave only the macros out. We then swapped one input at a
time in the scratch folder, starting from sign-off's own steps
(``power.tcl``: its database, SPEF, port constraints and ``activity.tcl``):

=== ===================== ================ ===================== ========= ========= =========
Run Timer                 Activity         Parasitics and        Flops     Other     Standard
                                           constraints                     cells     cells
=== ===================== ================ ===================== ========= ========= =========
S   OpenROAD (sign-off)   sign-off's count sign-off's            23.464 mW 12.163 mW 35.627 mW
1   project's             sign-off's count sign-off's            14.248 mW 12.126 mW 26.373 mW
2   project's             sign-off's count idle check's          14.229 mW 12.316 mW 26.545 mW
I   project's (idle run)  simulator's dump idle check's          14.229 mW 12.316 mW 26.545 mW
3   OpenROAD              simulator's dump idle check's          23.371 mW 12.332 mW 35.703 mW
=== ===================== ================ ===================== ========= ========= =========

Run S repeats sign-off's total exactly (43.273 mW with the macros), and so
does OpenROAD on the DEF, which run 1 reads because the project's timer does
not read OpenROAD's database. Run 2 gives the idle check's load figure to
0.001 mW. In run 3 OpenROAD reads a new dump of the load window made by
``tools/power_sim.sh``, and it reads the same 35.703 mW as with sign-off's
count. So the activity makes no
difference, the parasitics and constraints make 0.17 mW the other way (the
flow's SPEF loads the clock nets a little more, 9.86 against 9.72 mW of
tree), and the timer makes 9.25 mW, of which 9.22 mW is in the flops.

The cause is how the two timers use the kit's state-dependent internal power.
The clock pin of ``sg13g2_sdfrbpq_1`` has seven ``internal_power`` groups with
a ``when`` condition and one without. The one without repeats the others'
tables (0.0107 to 0.0108 pJ per edge at these slews), so a clock edge costs
about the same in every state. OpenROAD adds the unconditional group at full
weight to the conditional ones, which it weighs by the chance of their
condition. The project's timer uses it only for the share of time that no
condition covers. OpenROAD's own breakdown of the clock pin of a configuration
flop that holds 0 (``u_ctrl.config_post_blocks[0]``)::

  power:  CLK ((!D*RESET_B)*!SCE)*!Q  0.21  1.00  1.07e-14  2.20e-06 no pg_pin
  power:  CLK   0.21  1.00  1.08e-14  2.23e-06 no pg_pin

That flop reads 4.43 uW in sign-off and 2.20 uW in the project's timer, so
sign-off counts each of its clock edges twice. The chance of a condition is
worked out as if D and Q were independent, so for a flop whose data moves the
covered share falls. A CIC integrator bit with D and Q high 37% of the time
(``u_cic.integrator[2][5][3]``) is covered 53% of the time and reads 3.66
against 2.43 uW. Over the 5,596 flops the extra is the clock density times
0.011 pJ times the covered share, 1.65 uW per flop on average. Buffers and
most logic cells have no conditional power, so the tree reads the same in
both timers. We take the project's timer as the closer estimate of the
silicon, because the cell's tables give one edge one energy. Sign-off's figure
is still the one that its check and the release 1.1 target (30.0 mW) are read
in.

The 15% idle limit is a ratio of standard-cell power stopped to full load, and
the project measures it with the idle power check's own figures, all three
windows from one simulation and one timer (7.8% and 12.6% in the README).
Sign-off measures the load window only. Read by OpenROAD, the stopped windows
of the same dumps are 3.160 and 5.012 mW, or 8.85% and 14.04% of 35.703 mW,
because a stopped core is mostly free-running flops, whose clock pins OpenROAD
counts at up to twice the rate.

The two measures also move differently. A flop reads 0.61 of its sign-off
figure in the idle check (14.23 of 23.46 mW), while the clock tree and the
logic read the same. A 13 mW cut at sign-off therefore lowers the idle check's
full load by 7.9 mW if it all comes from flop clock pins and by 13 mW if it all
comes from clock buffers, to between 18.6 and 13.5 mW. The 15% limit is then
2.8 to 2.0 mW. Taking the same 13 mW off the idle check's figure (13.3 mW, a
limit of 2.0 mW) is the strict end of that range. The check itself takes the
limit from its own full-load figure in each run.

Not run
-------

The SRAM power rests on the kit's typical Liberty only. Glitch power is not in
either figure, because both activities come from zero-delay runs. The dump of
the simulator leaves 151 of the 139,757 pins unannotated, which changes
nothing measurable, since it gives the same figures as sign-off's count. The
per-instance table of the project's timer (the last column above) was made
from sign-off's count on the idle check's parasitics and constraints, and its
flops sum to the check's Sequential group (14.229 mW). The register groups
follow the 1.0 names of the RTL, and a register with a new name falls under
"other" of its unit. Nothing was rebuilt, and ``make signoff`` was not run.
