First pass of the frozen RTL on all three levels (release 4.0, part 2)
=======================================================================

With the RTL frozen at ``2d7e059`` and the fast grade's outline fixed at 2075.04 x 1383.48 um (``f041fe8``), all
three levels were built through the whole flow in the working tree at ``f041fe8`` (``make final`` for each core,
eight threads) and signed off with ``make signoff CORE=...`` beside the locked limits, with the pending rows that
``db35d64`` commits: the fast grade with ``SIGNOFF_FLAGS=--record``, which wrote its
figures into ``runs/signoff.csv``, and the two 103 MHz cores without it, so that their ``record`` check compares
against the 3.1 figures. ``signoff/pending`` held the mutant survivors' rows only (project rows, outside every
check) and no row on any check.

.. image:: ../doc/figures/layout_fast.png
   :width: 500
   :alt: routed layout of acq_core_fast, frozen RTL

Sign-off
--------

==================  ==============================================  ======================================
level               verdict                                         final DEF (sha256)
==================  ==============================================  ======================================
``acq_core_fast``   ``SIGNOFF PASS``, 30 passed, record recorded    ``9ad9ec5c...``
``acq_core``        ``SIGNOFF PASS``, 31 passed, record 32 of 32    ``4c82cd24...``, equal to 3.1's
``acq_core_deep``   ``SIGNOFF PASS``, 31 passed, record 33 of 33    ``b7fc304e...``, equal to 3.1's
==================  ==============================================  ======================================

Not applicable on each level: ``frozen`` (the configuration freezes nothing), ``rebuilt`` (no rebuilt view) and
``levels`` (no hardened sub-block), and on the fast grade ``record``, whose run wrote its figures.

Both 103 MHz cores ended on their 3.1 record run's final DEF byte for byte, with every flow script of this part
in place, and sign off as in 3.1. The fast grade's final DEF is also byte for byte that of build B of
``runs/fast_rtl_4_0.rst``, which ran the same RTL and scripts on the derived outline, so its class tables are
that build's. Every project check passed beside each sign-off: clock report, tree report, scan shift, TopMetal2,
utilization, idle power, the stricter antenna deck, the stall and assertion benches, and the hand-off views with
their check and read-back. From the fast grade's run::

    PASS  slack        42 of 42 items passed, 152 s
    PASS  clocks       16 of 16 items passed, 242 s
    PASS  power        4 of 4 items passed, 431 s
    PASS  mutants      2 of 2 items passed, 469 s
    PASS  lvs          11 of 11 items passed, 683 s
    PASS  drc          3 of 3 items passed, 1750 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       11 of 11 items passed, 266 s
    SIGNOFF PASS acq_core_fast: 30 passed; not applicable: frozen, rebuilt, levels, record

This is a measured pass, not a release. The fast grade's die-area goal is not locked yet, and part 3 adds the SRAM
clock window to the clock report, the robustness builds and the tests for the mutant survivors.

Fast grade figures
------------------

==========================================  ====================  ==========================  ========================
figure                                      fast grade target     frozen RTL, first pass      check
==========================================  ====================  ==========================  ========================
setup, slow corner, ``func``                met                   +0.333 ns (history read)    sign-off ``slack``
setup, typical and fast corners             met                   +1.251 and +1.566 ns        sign-off ``slack``
hold, fast corner, ``func`` and ``shift``   +0.050 ns at least    +0.104 and +0.104 ns        sign-off ``slack``
scan shift setup, slow corner               met                   +16.80 ns                   sign-off ``slack``
clock skew                                  0.10 ns (0.090)       0.069 ns                    sign-off ``goals``
port skew                                   0.06 ns at most       0.036 ns                    sign-off ``goals``
clock insertion, slow / typical / fast      none                  1.83 / 1.17 / 0.81 ns       sign-off ``clocks``
workload power, typical corner              37.5 mW at most       33.50 mW                    sign-off ``power``
clock network's share of that power         none                  8.84 mW                     sign-off ``power``
idle / waiting to full-load cell power      15% at most           5.5% / 9.3%                 ``make idle-power``
static drop per rail                        1.5% of 3%            0.030%                      sign-off ``ir``
DRC, LVS, router markers                    none                  none                        sign-off
gate antennas, stricter deck                180 at most           175.3                       ``make antenna-strict``
reset trees: loads, buffers, widest group   as 3.1                1,164, 276, 89.6 um         ``make tree-report``
core reset release, slow / fast, ``func``   met                   recovery +4.581 / +6.420    ``make tree-report``
                                                                  removal +1.751 / +0.582 ns
cells after synthesis                       about 32,000          29,754                      sign-off ``size``
final cell area, utilization                75% at most           690,256 um2, 59.7% (58.7%   ``make utilization``
                                                                  without spares)
scan shift through every chain              every flop            8 chains, 5,799 flops       ``make scan-shift``
read-back in a chip top                     within 3% of period   2.3% (``mod_valid`` and     ``make handoff-readback``
                                                                  ``trig_in`` setup)
mutants                                     85% of 30, 70% of 20  27 of 30, 18 of 20          sign-off ``mutants``
coverage, lines and branches                90%                   99.1% and 98.2%             sign-off ``coverage``
output set every                            1,006 cycles at most  1,005.8 cycles              sign-off ``goals``
==========================================  ====================  ==========================  ========================

Against the first pass of the unchanged RTL, setup went from -0.522 to +0.333 ns, hold from +0.092 to +0.104 ns,
skew from 0.060 to 0.069 ns and workload power from 34.55 to 33.50 mW. Of that 1.05 mW, 0.58 mW is the clock
network (9.42 to 8.84 mW): the banks' 128 pin registers, clocked in every cycle, are gone, and the compressor's
read registers that take their place load only for a read. The rest was not split.

SRAM clock offsets
------------------

``make clock-report`` on the final layout, in both modes (the same at every corner in ``func`` and ``shift``),
offset of each SRAM's clock pin from the mean arrival at its capture registers:

=================================  ===========  ===========  ===========
SRAM (below ``u_core``)            slow         typical      fast
=================================  ===========  ===========  ===========
``u_hist0``                        -0.156 ns    -0.094 ns    -0.059 ns
``u_hist1``                        -0.116 ns    -0.073 ns    -0.050 ns
``u_out.u_fifo``                   -0.139 ns    -0.088 ns    -0.061 ns
``u_ring.u_bank0``                 -0.090 ns    -0.079 ns    -0.067 ns
``u_ring.u_bank1``                 -0.130 ns    -0.098 ns    -0.075 ns
=================================  ===========  ===========  ===========

Every SRAM is clocked before its capture registers, by 0.050 to 0.156 ns, inside the one window that part 3 sets
in the clock report (no later than the registers and at most 0.30 ns before them). The report today still holds
each SRAM to its 3.1 window, -0.30 to +0.05 ns, and passed.

Setup by class on the final layout
----------------------------------

``make classes-final CORE=acq_core_fast`` (slow corner, ``func``):

========================  =========  ==========  ==========  =====
class                     endpoints  below zero  worst (ns)  cells
========================  =========  ==========  ==========  =====
ring read                 96         0           +7.158      1
history read              96         0           +0.330      3
FIFO read                 64         0           +0.376      1
bank0 address             10         0           +1.257      18
bank0 enables             3          0           +1.447      17
bank0 data                50         0           +2.491      19
bank0 mask                64         0           +3.180      13
bank1 address             10         0           +1.914      17
bank1 enables             3          0           +1.094      18
bank1 data                50         0           +2.241      18
bank1 mask                64         0           +2.744      18
hist0 address             9          0           +6.478      3
hist0 enables             3          0           +5.667      4
hist0 data                48         0           +6.062      3
hist1 address             9          0           +6.396      4
hist1 enables             3          0           +5.835      2
hist1 data                48         0           +6.240      4
fifo address              9          0           +5.110      9
fifo enables              3          0           +2.995      10
fifo data                 64         0           +6.080      3
lane multiply             896        0           +0.475      37
48-bit accumulate         384        0           +0.580      33
stall to lane gate        1          0           +4.236      3
stall, all endpoints      176        0           +2.667      16
root gate enables         4          0           +0.857      11
register gate enables     58         0           +0.691      3
tready to gate enables    1          0           +0.691      3
tready to registers       2          0           +1.096      3
compressor                702        0           +1.158      34
packer and arbiter        848        0           +0.882      26
CIC                       4644       0           +1.927      25
APB clk to pclk           34         0           +6.748      3
APB pclk to clk           46         0           +6.906      1
APB inside pclk           245        0           +21.636     8
other                     4716       0           +0.975      3
all                       13210      0           +0.330      3
========================  =========  ==========  ==========  =====

Every class other than the three SRAM reads keeps at least +0.475 ns (lane multiply). The next are the register
gate enables and ``m_axis_tready`` to the beat gate (+0.691 ns, one endpoint), the root gate enables (+0.857 ns)
and the packer (+0.882 ns). The thinnest path of the layout is the history read at +0.330 ns, a macro output with
two cells to its pin register.

CI and what was not checked
---------------------------

CI (``.ci/run``, ``make ci`` for the three levels) from a fresh clone of ``30a7deb`` with an empty ``HOME`` passed
in 848 s (14 min 8 s) on an otherwise idle machine. On the fast level it held the fixed die (``floorplan:
acq_core_fast, cells 503140 um2, macros 978199 um2, die 2075.04 x 1383.48 um (fixed), utilization 52.98%``) and
ran its stall benches, the bench with assertions, placement with the floorplan, spare and tree checks,
equivalence, early sign-off, and sign-off's lock, design, bench, coverage and mutants.

The routed stage's own view (``constraints/eco.sdc``, with ``test_mode`` left free) reads -0.082 ns on the last
pass, from ``rst_n`` through the test-mode reset bypass (``_15661_``), the core reset tree and the synchronized
reset's inverter to the enable of ``u_gate_slice``, under the 7.76 ns bound on ``rst_n``. That path exists only with
``test_mode`` high, where the shift mode runs both clocks at 40 ns, so neither sign-off mode times it at 7.76 ns
and the hold repair does not act on setup. It is listed here because the view that the hold passes use is not
clean.

No robustness build of the fast grade was made, so the margins above are one layout's. The shift mode was
searched only for its scan paths, as sign-off does. The clock report checks the 3.1 window, not yet the fast
grade's one window. The die-area goal is not locked, so sign-off's goals hold no area bound for the fast grade
yet.
