Kingfisher-ACQ acquisition core specification
=============================================

The acquisition core ``acq_core`` is the whole digital data path of the front-end ASIC of a dynamic signal
analyzer. It takes sixteen 1-bit sigma-delta streams at 6.5536 MHz, decimates them to 24-bit samples at
102.4 kS/s, keeps the last 256 samples of every channel in a ring, and on a trigger compresses the pre-trigger
history and the samples that follow into Rice-coded blocks. The blocks leave on a 64-bit AXI4-Stream in 4 KiB
bursts. Configuration and status use APB. The core is one hard macro in IHP SG13G2, closed at 103 MHz with five
SRAM macros, and the chip has one instance of it.

A derivative for instruments that need a longer pre-trigger history, ``acq_core_deep``, is built from the same RTL.
It is a thin top module that instantiates ``acq_core`` with the parameter ``RING_DEPTH`` at 512 in place of 256, so
it keeps 512 samples per channel in two 2048 x 64 ring banks and has the same ports. Everything below holds for both
cores unless a table gives the two values, and the deep core's differences are collected under Deep-memory core.

A speed grade for 8.192 MHz modulators, ``acq_core_fast``, runs the standard core at 128.9 MHz (7.76 ns) and
delivers 128 kS/s per channel. It has the standard core's registers, ``ID`` and stream, and :doc:`spec/fast_grade`
gives its rates, timing budgets and outline.

The port and register view is in :doc:`interface`. This document describes how the core works and derives its
main sizes and margins. The chapters below are the detailed specification of each part.

Data flow
---------

.. code-block:: text

   mod_data[15:0] --> CIC x16 --> set buffer --> 4 lanes (x 4 channels) --> ring (2 banks) --> compressor
                                                    ^    |                                       |
                                              history macros (2)                           packer --> FIFO --> m_axis_*

========================  =================================================================================
unit                      what it does
========================  =================================================================================
``acq_cic``               Sixteen fourth-order CIC decimators by 8 with a snapshot and one shared comb
``acq_seq``               Schedule of taps and write-backs in eight segments per output set
``acq_coef_rom``          The 20-bit half-band coefficients
``acq_lane`` x 4          One tap per cycle, 24 x 20 multiply, 48-bit accumulate, round and saturate
``acq_hist_mem`` x 2      One 512 x 64 history macro for two lanes
``acq_ring``              Write buffers, bank arbiter, pointers, trigger point, overwrite accounting, stall
``acq_ring_bank`` x 2     One 1024 x 64 ring bank (2048 x 64 in the deep core)
``acq_comp``              Two passes over each 64-sample block, residuals and Rice code
``acq_pack``              Round-robin over channel blocks, headers, bit packing, 4 KiB bursts
``acq_out``               512 x 64 output FIFO and the AXI4-Stream register slice
``acq_regs``              APB registers in the ``pclk`` domain
``acq_ctrl``              Start, stop and trigger control, gate enables, status counters in the ``clk`` domain
========================  =================================================================================

Rates and cycle budget
----------------------

The core clock is 103 MHz (9.71 ns). The modulator strobe comes every 103 / 6.5536 = 15.716 cycles on average and
never closer than 15 cycles. The CIC delivers one set of 16 samples every 8 strobes (125 or 126 cycles), and the
three half-band stages halve the rate three times:

==========================  ==============  =========================
point                       rate            clk cycles per sample set
==========================  ==============  =========================
modulator                   6.5536 MHz      15.716
CIC output                  819.2 kS/s      125.73
stage 1 output              409.6 kS/s      251.46
stage 2 output              204.8 kS/s      502.93
stage 3 output (core)       102.4 kS/s      1,005.86
==========================  ==============  =========================

Each lane retires one tap per cycle and serves four channels. Per output set it has 144 + 120 + 164 = 428 tap
cycles and 56 history writes, 484 of 1,006 cycles (48%). The work is cut into eight segments, one per CIC set,
of at most about 81 history-port cycles, so about 44 cycles of each segment are free to absorb a stall.
:doc:`spec/schedule` gives the exact schedule.

Memories
--------

==================  ==================================  ===========  ==============================================
instance            macro                               clock        use
==================  ==================================  ===========  ==============================================
``u_hist0/1``       RM_IHPSG13_1P_512x64_c2_bm_bist     lane gate    filter histories, two lanes per macro
``u_ring/u_bank0``  RM_IHPSG13_1P_1024x64_c2_bm_bist    capture      ring for channels 0 to 7
``u_ring/u_bank1``  RM_IHPSG13_1P_1024x64_c2_bm_bist    capture      ring for channels 8 to 15
``u_out/u_fifo``    RM_IHPSG13_1P_512x64_c2_bm_bist     capture      output FIFO, one 4 KiB burst
==================  ==================================  ===========  ==============================================

In the deep core both ring banks are RM_IHPSG13_1P_2048x64_c2_bm_bist behind ``acq_sram_2048x64``, and every
instance path starts with the thin top's instance of ``acq_core``.

Every macro sits behind a wrapper (``acq_sram_512x64``, ``acq_sram_1024x64``) that ties ``A_DLY`` high and the
BIST port off, and registers the read data right at the pins with no logic in front. The slow-corner Liberty gives
an access time of 7.27 to 7.41 ns for the 1024-word banks and 6.42 to 6.56 ns for the 512-word macros. With the 5%
late derate and the 0.29 ns setup uncertainty, a ring bank read leaves 9.71 - 0.29 - 1.05 x 7.41 = 1.64 ns for the
wire to the capture register and its setup, and a history or FIFO read leaves 2.53 ns. Bank selection therefore
happens only after the two bank registers.

Clocks, gates and modes
-----------------------

``clk`` (103 MHz) and ``pclk`` (25 MHz) are unrelated. Four root clock gates near the clock pin divide ``clk``
into the domains below. With acquisition stopped only the free-running part and ``pclk`` toggle, which keeps the
idle standard-cell power under 15% of full load. Every gate is also open while the core is in reset.

==============  ===================================================  ==========================================
gated clock     enabled when                                         feeds
==============  ===================================================  ==========================================
lane            start-up clear or run, and no stall                  sequencer, lanes, both history macros
CIC             start-up clear or run                                CIC
capture         start-up clear or run or capture work pending        ring, compressor, packer, FIFO
slice           run or output words pending                          AXI4-Stream register slice
==============  ===================================================  ==========================================

Below the root gates, and on the free part of ``clk``, 56 register-level gates clock groups of registers that
load together, only in the cycles in which they load (:doc:`spec/clock_gates`). They cut the workload power from
43.27 mW in release 1.0 to 24.67 mW, and the clock tree from 9.72 to 5.36 mW.

==============  =====  ===================================================================================
branch          gates  groups
==============  =====  ===================================================================================
CIC             10     integrator stages, comb stages, snapshot, set buffer
lane            20     each lane's operand, multiply, product, accumulate and result stages
capture         12     ring trigger queue and write buffers, compressor and packer data, FIFO pointers
slice           2      the beat register and the skid register
free ``clk``    13     configuration, run parameters, status counters, stall window and length,
                       host copy, answer
==============  =====  ===================================================================================

The two modes are ``func`` and ``shift``. In ``shift`` (``test_mode`` and ``scan_en`` high) both clocks run at
25 MHz, every gate is forced on and the reset synchronizers are bypassed. :doc:`spec/control` gives the resets,
their minimum lengths and the control sequences.

RTL freeze
----------

The RTL of release 1.1 is frozen at commit ``e5479d7``, and the outline is derived again from its synthesis
(502,269 um2 of cells): a die of 2074.08 x 1383.48 um (2,869,448 um2) with a core of 2053.92 x 1360.80 um, a 3:2
rectangle at 53.0% starting utilization, with the macros and pins on the same edges and in the same order as
before. Release 1.0 was frozen at ``c42bf7a`` with a die of 2095.20 x 1398.60 um (532,624 um2 of cells). After the
freeze, an RTL change needs a reason from a report, a review finding or a failing test, and
``flow/floorplan.py`` stops if a later netlist's area would round to another die.

Release 1.2 kept that RTL. Its one change, ``CONFIG.TRIG_FALL`` (:doc:`spec/control`, Trigger), was a patch to a
copy of the sources and a functional ECO on the routed 1.1 layout. Release 2.0 takes the change into the RTL, so the
standard core is built from RTL again. Its die stays the 1.1 die of 2074.08 x 1383.48 um, which is the chip's slot
for it and is fixed by that statement rather than derived again, and the floorplan script checks the starting
utilization on that die (52.92% with the 2.0 RTL). Release 2.0 has one RTL freeze for both cores, at commit
``7a55fce`` (the RTL of ``1152516``). There the deep core's outline was derived in 3:2 at 53% from its synthesis
(510,113 um2 of cells) and fixed: a die of 2372.64 x 1583.82 um (3,757,835 um2) with a core of 2352.48 x 1561.14 um,
52.92% starting utilization. Later changes to the RTL of either core need a reason as above.

Release 2.2 added ``CONFIG.TRIG_BOTH`` to the standard core (:doc:`spec/control`, Trigger) without new base layers.
The 2.1 layout kept every cell in its place, and the change was made in the metal layers with the spare cells that
release 2.1 put in, from a patch to a copy of the 2.1 sources. The deep core stayed at release 2.1.

Release 3.0 takes ``TRIG_BOTH`` into the RTL of both cores, so both are built from RTL again. The deep core gets
the same bit 5 as the standard one and reads ``ID`` = ``0x4B46_0183``. Both cores keep the 2.1 dies and pins, which
are the chip's slots for them. Release 3.0 has one RTL freeze for both cores, at commit ``3102a03``, and
the floorplan script checks the starting utilization of each on its fixed die.

Deep-memory core
----------------

``acq_core_deep`` differs from ``acq_core`` only where the ring depth shows:

==============================  =====================================  =====================================
item                            ``acq_core``                           ``acq_core_deep``
==============================  =====================================  =====================================
``RING_DEPTH``                  256 samples per channel                512
ring banks                      2 x 1024 x 64                          2 x 2048 x 64
ring position of set ``s``      ``s mod 256``                          ``s mod 512``
bank word address               ``{channel[2:0], p[7:1]}``, 10 bits    ``{channel[2:0], p[8:1]}``, 11 bits
pre-trigger length              ``PRETRIG``, 0 to 3 blocks             ``{PRETRIG_HIGH, PRETRIG}``, 0 to 7
reserved ``CONFIG`` bits        15:6 and 4                             15:6
``ID``                          ``0x4B46_0103``                        ``0x4B46_0183``
block ``j`` shares positions    with block ``j-4``                     with block ``j-8``
start-up clear                  1,024 words per bank, about 1,030      2,048 words per bank, about 2,054
                                cycles                                 cycles
longest hold-off without loss   120 sets at 3 pre-trigger blocks       120 sets at 7 pre-trigger blocks
ring bank read                  one cycle                              two cycles
==============================  =====================================  =====================================

The table gives release 3.0, in which ``CONFIG`` bit 5 is ``TRIG_BOTH`` in both cores. In releases 2.0 and 2.1 the
reserved bits were 15:4 and 15:5 and ``ID`` read ``0x4B46_0102`` and ``0x4B46_0182``. Release 2.2 gave the standard
core its 3.0 register view and left the deep core at 2.1's.
The stream format, the counters, the schedule, the clocks, resets and gates, and the ports are the same in both.
:doc:`spec/capture` gives the ring, the bounds and the bank read for both depths, and :doc:`interface` the
registers.

The 2048 x 64 macro is too slow for a one-cycle read. Its slow-corner Liberty model gives a clock-to-output of
8.88 to 9.29 ns at ``A_DOUT`` over the table's slews and loads (8.884 ns falling to 9.294 ns rising), and
with the 5% late derate the access alone takes up to 1.05 x 9.29 = 9.75 ns, more than the 9.71 - 0.29 = 9.42 ns
that a one-cycle path has before any wire or setup. The deep core therefore reads a bank in two cycles. A read
that the bank samples at edge ``k`` loads the bank's read register at edge ``k+2`` and at no other edge, and the
bank is not read at edge ``k+1``. The path from the macro's clock pin to its read register then has
2 x 9.71 - 0.29 - 9.75 = 9.38 ns left for wire and setup, so the read registers may sit beside the compressor
instead of at the pins, and the bank select still follows them. The constraints declare that path as two cycles
for setup and one for hold, with the RTL's assertion below as the written reason. At the fast corner ``A_DOUT``
moves 3.29 to 3.45 ns after the clock (3.13 ns after the 5% early derate), so the hold check at the launch edge is
easily met.

A write may use the bank at edge ``k+1``. The kit's Verilog model of RM_IHPSG13_1P_2048x64_c2_bm_bist (its
functional view is the kit's common single-port behavioural model) loads its output register only at a clock edge
with ``A_MEN`` and ``A_REN`` high: a read loads the addressed word, and a write with ``A_REN`` high loads the word
as written. A write with ``A_REN`` low leaves ``A_DOUT`` as it was. Ring writes keep ``A_REN`` low, so
``A_DOUT`` holds the read data from edge ``k+1`` to edge ``k+2`` while a write goes by. The RTL asserts that
``A_DOUT`` is stable over that cycle and that the read register loads exactly at ``k+2``, and every bench run has
the assertions on.

Release
-------

Release 1.0 is commit ``a5101c0`` (tag ``v1.0``). It was rebuilt from a clean build folder and signed off as a
release (``runs/release_1_0.rst``), and ``make signoff`` rebuilds it from that commit. Release 1.1 is commit
``c023416`` (tag ``v1.1``). It adds the register-level clock gates, and it was rebuilt from a fresh clone and signed
off as a release in the same way (``runs/release_1_1.rst``). Release 1.2 is commit ``ac904e7`` (tag ``v1.2``). It
adds the trigger edge select as an ECO, and ``make signoff`` builds 1.1, applies the ECO and signs off the ECO layout
with its own configuration (``runs/release_1_2.rst``).

Chapters
--------

.. toctree::
   :maxdepth: 1

   spec/datapath
   spec/schedule
   spec/capture
   spec/control
   spec/clock_gates
   spec/floorplan
   spec/fast_grade
