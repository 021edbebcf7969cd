First synthesis of the full RTL
===============================

This run counted the design that the floorplan is sized from: the complete RTL
of ``acq_core`` with four lanes, synthesized at the slow corner for the 9.71 ns
clock, with the register policy that keeps every RTL register and the lane
hierarchy kept.

=============================== ===================== ============
Figure                          Plan                  Synthesis
=============================== ===================== ============
cells (macros included)         about 32,000          33,427
cells without buffers and ties                        31,535
registers                                             5,593
standard-cell area              about 590,000 um2     532,624 um2
macro area                      978,200 um2           978,200 um2
=============================== ===================== ============

The netlist has 1,890 buffers and 4,514 inverters, and the four clock gates
stay as instantiated. The count is 4% over the plan's estimate and the area
10% under it, so the outline comes out smaller than the plan's first guess
(2095.20 x 1398.60 um against about 2,107 x 1,404 um for the core alone).

Synthesis estimated the clock met with 0.07 ns to spare, with the latest path
inside a lane's multiplier (``u_lane2/weight[2]`` to ``u_lane2/partial_low[33]``).
Its own ideal-clock report, without the layout estimate, gave -1.59 ns on that
path, which the placed run below does not see.

The reference netlist for equivalence holds one x constant in ``acq_core``;
the check treats it as free and passed.

Not run here: gate-level simulation of this netlist and sign-off's ``rtl``
check.
