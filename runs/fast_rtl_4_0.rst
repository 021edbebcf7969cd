Fast grade: RTL changes and the freeze (release 4.0, part 2)
=============================================================

The first pass of the fast grade (``runs/fast_first_pass_4_0.rst``) missed only the ring read. The RTL now reads
the ring banks in two cycles and keeps ``m_axis_tready`` off the slice's data select, behind two parameters of
``acq_core`` that only ``acq_core_fast`` sets (``2d7e059``, ``doc/spec/fast_grade.rst``). The placement and
clock-tree setup repairs of the fast grade were changed after the loss trace (``d6a69a5``,
``runs/fast_loss_4_0.rst``). Two routed builds of the changed RTL were made at 8 threads in scratch clones, both
on the outline that the frozen synthesis derives (2075.04 x 1383.48 um, which ``f041fe8`` then fixes):

* build A: ``2d7e059`` with the floorplan fix of ``440fe5c``, release 3.1's repairs;
* build B: the same with the fast grade's repairs of ``d6a69a5``.

Both share one synthesis: 29,759 cells, 5,619 registers, 1,481,221 um2 with the macros (503,140 um2 of cells),
met at synthesis's own estimate with 0.10 ns to spare. The first pass had 29,784 cells and 5,614 registers. The
five more registers are the compressor's tag stage for the two-cycle read, less the 1024x64 wrappers' pin
registers, which are the compressor's read registers now.

Netlists of the 103 MHz cores
-----------------------------

With every parameter at its default, both 103 MHz cores synthesize to their 3.1 netlists byte for byte
(``cmp`` against the netlists of part 1's builds at ``f8af3f3``, whose final DEFs equal the 3.1 record run's byte
for byte):

==================  ==========================================
core                netlist sha256
==================  ==========================================
``acq_core``        ``df821d64ad84bdb6...``, equal to 3.1
``acq_core_deep``   ``14b7c649a059ccac...``, equal to 3.1
==================  ==========================================

Their layouts were rebuilt with the shared flow scripts of this part (``runs/fast_frozen_first_pass_4_0.rst``).

Bench and mutants
-----------------

Sign-off's ``design`` and ``bench`` checks pass on all three levels with every assertion on (16 of 16 items each,
twelve runs). The fast grade's runs check the two-cycle read's assertions at depth 256 and the slice's assertion
that ``skid_valid`` implies ``m_axis_tvalid``. Sign-off's mutant check ran on each level once the parameters were
written:

==================  ===================  ===================  ================================
level               all modules          control logic        survivors
==================  ===================  ===================  ================================
``acq_core``        26 of 30             18 of 20             3, 4, 26, 27 (all), 95, 101
                                                              (control), as in 3.1
``acq_core_deep``   27 of 30             18 of 20             1, 16, 20 (all), 91, 98
                                                              (control), as in 3.1
``acq_core_fast``   27 of 30             18 of 20             2, 17, 20 (all), 91, 98 (control)
==================  ===================  ===================  ================================

The fast draw now has mutant 0 in the new data select (``skid_valid`` stuck at 1), which ``midset`` catches. Its
survivors are the deep core's, shifted by one number: 2 and 17 are the deep core's 1 and 16. The first pass's
survivor 16 (bank 0's ``A_REN`` tied high) left the draw, as that part's record expected of the two-cycle read.
Every survivor is traced in ``doc/verification.rst`` and listed in ``signoff/pending``.

Class tables
------------

Setup at the slow corner in ``func`` by class (``make classes-placed``, ideal clocks and the placement estimate;
``make classes-final``, propagated clocks and the slow SPEF), worst slack in ns:

========================  =========  =========  =========  =========  =========  =========
class                     first      pass       build A               build B
                          placed     final      placed     final      placed     final
========================  =========  =========  =========  =========  =========  =========
ring read                 -0.623     -0.522     +7.120     +7.226     +7.122     +7.158
history read              +0.324     +0.304     +0.067     +0.244     +0.176     +0.330
FIFO read                 +0.290     +0.367     +0.291     +0.338     +0.291     +0.376
bank0 address             +1.740     +0.904     +1.618     +1.489     +1.537     +1.257
bank0 enables             +0.744     +1.062     +0.903     +1.141     +0.950     +1.447
bank0 data                +2.002     +1.528     +2.218     +2.515     +2.064     +2.491
bank0 mask                +3.450     +2.381     +4.254     +3.564     +3.787     +3.180
bank1 address             +1.322     +1.379     +1.267     +1.661     +1.548     +1.914
bank1 enables             +1.344     +0.926     +0.507     +0.784     +0.723     +1.094
bank1 data                +1.674     +1.334     +2.815     +2.083     +2.493     +2.241
bank1 mask                +2.117     +1.749     +2.757     +2.055     +2.959     +2.744
hist0 address             +7.349     +6.494     +7.424     +6.390     +7.424     +6.478
hist0 enables             +6.484     +5.730     +5.550     +5.593     +5.474     +5.667
hist0 data                +7.101     +6.228     +6.967     +6.113     +6.972     +6.062
hist1 address             +7.495     +6.215     +7.356     +6.145     +7.359     +6.396
hist1 enables             +6.434     +5.730     +5.513     +5.651     +5.863     +5.835
hist1 data                +6.948     +5.990     +6.971     +6.142     +6.947     +6.240
fifo address              +4.602     +4.982     +4.962     +5.145     +5.006     +5.110
fifo enables              +2.489     +2.608     +1.887     +2.282     +2.249     +2.995
fifo data                 +6.559     +6.126     +6.875     +6.232     +6.725     +6.080
lane multiply             +0.329     +0.031     +0.048     +0.349     +0.443     +0.475
48-bit accumulate         +0.713     +0.802     +0.287     +0.870     +0.346     +0.580
stall to lane gate        +5.141     +3.413     +5.586     +4.222     +5.529     +4.236
stall, all endpoints      +2.189     +1.334     +2.876     +2.823     +2.496     +2.667
root gate enables         +2.603     +1.184     +1.551     +0.472     +1.702     +0.857
register gate enables     +1.229     +0.597     +1.159     +0.712     +1.121     +0.691
tready to gate enables    +1.407     +0.843     +1.237     +0.712     +1.264     +0.691
tready to registers       +0.493     +0.361     +1.057     +1.083     +1.212     +1.096
compressor                +0.615     +0.676     +0.938     +0.880     +1.034     +1.158
packer and arbiter        +1.225     +0.550     +1.245     +1.516     +0.634     +0.882
CIC                       +0.635     +0.902     +1.715     +1.625     +1.243     +1.927
APB clk to pclk           +6.734     +6.739     +6.725     +6.722     +6.749     +6.748
APB pclk to clk           +6.926     +6.901     +6.885     +6.924     +6.885     +6.906
APB inside pclk           +21.409    +21.404    +21.410    +21.394    +21.407    +21.636
other                     +0.221     +0.368     +1.028     +1.081     +0.614     +0.975
all                       -0.623     -0.522     +0.048     +0.244     +0.176     +0.330
========================  =========  =========  =========  =========  =========  =========

The ring read leaves the critical paths with a second period, and ``tready to registers`` now ends at the two valid
flags only (2 endpoints instead of 67). Placed, build A's worst is the lane multiply at +0.048 ns. Synthesis now
meets its estimate with 0.10 ns to spare everywhere instead of relaxing the clock around the ring read, so the
lanes come out thinner at placement than on the first pass, well inside the 5% gate of -0.39 ns. Unlike the first
pass, both builds gain on the lanes behind the clock tree (+0.349 and +0.475 ns), because the repair there no
longer meets a path that it cannot close. Build B's repairs trade some of the packer's margin (+1.516 to
+0.882 ns) for the thinnest classes: lane multiply +0.349 to +0.475, root gate enables +0.472 to +0.857 and the
history read +0.244 to +0.330 ns.

Freeze
------

On both routed builds every class other than the three SRAM reads keeps at least +0.15 ns on the final layout
(build A +0.349, build B +0.475 ns, both on the lane multiply), and every SRAM input class keeps +0.78 ns or more,
so no pin registers go in (``doc/spec/fast_grade.rst``, SRAM inputs). No class needed a second attempt. The RTL
is frozen at ``2d7e059``, whose RTL both builds ran. The fast grade's outline was then fixed from that
synthesis (``f041fe8``), and the first pass of the frozen RTL on all three levels is in
``runs/fast_frozen_first_pass_4_0.rst``.

What was not checked
--------------------

Builds A and B were judged by their class tables only. No sign-off ran on them, and their hold, skew, power and
area were not compared. The placement-to-final gains above are one build each, and the 0.3 ns that moved between
two builds of the same RTL on the first pass applies to them as well until part 3's robustness builds.
