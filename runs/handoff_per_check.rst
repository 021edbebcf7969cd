Liberty models for one check each
=================================

The Liberty models of release 1.0 read the block's outputs better than its own timing of the same ports, by up to
0.131 ns for setup and 0.034 ns for hold at the slow corner (0.056 and 0.015 ns at the fast one). From release 1.1
the slow model is written for setup and the fast model for hold, and the other check is stated as a residual.

We ran the new flow on the release 1.0 layout (tag ``v1.0``, commit ``a5101c0``, the layout of
``runs/release_1_0.rst``). Its final DEF, netlist, GDS, database, SPEF and floorplan data were kept in
``build/base10`` and linked into a build folder of their own, ``build/hb``. ``make -n`` showed that only hand-off
steps would run, and then::

  H=$PWD/build/hb
  make -o $H/results/ihp-sg13g2/acq_core/base/6_final.gds -o $H/final/acq_core_slow.spef \
    -o $H/final/acq_core_typ.spef -o $H/final/acq_core_fast.spef FLOW=$H NUM_CORES=4 \
    handoff check-handoff handoff-readback

The model sessions wrote exactly the Liberty files of the release, byte for byte, so the 1.0 figures below are
those of the released views.

Cause
-----

A chip counts an output's budget from the plain mean clock arrival and reads the model's clock-to-output arc, which
it derates as a whole. Our own timing launches the same output from a late-derated clock and counts the budget from
the reference register of ``at_mean_arrival``, whose clock is derated too. To match, the arc would have to be later
for setup and earlier for hold, but the model writer gives each output plain delays that serve both checks (an
early and a late table, a few ps apart). The doubled clock derate of the model sessions mends this for the inputs
only, because their setup and hold arcs are separate tables.

Fix
---

``scripts/shift_port_arcs.py`` now runs in the rule of ``acq_core_%.lib`` after the model session. For every
output it reads the arcs at zero clock slew and the specification's 20 fF and computes the slack that a chip reads
from them, with the derates of the hand-off constraints, as ``check_handoff.py`` does. It compares that with the
port's own slack from the same session (the ``own CORNER`` lines of ``lib_CORNER.log``) for the corner's check,
setup at the slow corner and hold at the fast one. Every delay value of the port's early and late tables is then
moved by that difference over the chip's derate. Transition tables stay as written. A port that read worse than our
own timing is moved the other way, so every output reads exactly our own figure for the model's check. The model as
the timer wrote it stays beside the view as ``lib_CORNER.written``, ``arcs_CORNER.log`` lists each shift, and the
head of each model says which check it is for::

  handoff lib slow: 108 outputs moved to our own setup timing, by -0.006 to +0.124 ns (largest at scan_out[1])
  handoff lib fast: 108 outputs moved to our own hold timing, by -0.016 to +0.034 ns (largest at scan_out[5])
  shift slow: m_axis_tdata[10] setup +0.0597 ns
  shift fast: m_axis_tdata[10] hold -0.0104 ns

``scripts/check_handoff.py`` holds the slow model for setup and the fast model for hold. There no input or output
may read more than 2 ps better than our own timing. Inputs keep their 15 ps bound in the other check, where they
have arcs of their own. For outputs the other check is printed per group and not held::

  check_handoff lib slow: held for setup to at most 2 ps better than our own timing; hold is the residual
  check_handoff lib slow: m_axis_* outputs, model less own: setup +0 ps (m_axis_tdata[37]), hold residual +75 ps (m_axis_tdata[10])
  check_handoff lib slow: scan_* outputs, model less own: setup +0 ps (scan_out[1]), hold residual +85 ps (scan_out[1])
  check_handoff lib fast: held for hold to at most 2 ps better than our own timing; setup is the residual
  check_handoff lib fast: m_axis_* outputs, model less own: hold +0 ps (m_axis_tdata[12]), setup residual +36 ps (m_axis_tdata[10])
  check_handoff lib fast: scan_* outputs, model less own: hold +0 ps (scan_out[1]), setup residual +40 ps (scan_out[4])
  check_handoff: PASS (0 faults)

Results
-------

Worst model slack less our own in each group (ns). Setup at the slow corner and hold at the fast corner are held,
and the other two are the residuals:

====================  ======  ==========  ==========  ==========  ==========
ports                 corner  setup 1.0   setup now   hold 1.0    hold now
====================  ======  ==========  ==========  ==========  ==========
every input           slow    +0.002      +0.002      +0.001      +0.001
                      fast    +0.001      +0.001      +0.001      +0.001
``m_axis_*`` outputs  slow    +0.063      0.000       +0.034      +0.075
                      fast    +0.025      +0.036      +0.015      0.000
``apb_*`` outputs     slow    +0.013      0.000       -0.004      +0.003
                      fast    +0.010      +0.011      +0.003      0.000
``scan_out``          slow    +0.131      0.000       +0.032      +0.085
                      fast    +0.056      +0.040      +0.015      0.000
====================  ======  ==========  ==========  ==========  ==========

The inputs are untouched. Their worst figure is 1.9 ps (``scan_in[2]``, setup at the slow corner), just inside the
new bound. An output's residual is about the sum of its two 1.0 figures, because moving the table for one check
moves the other by the same amount. ``scan_out[1]`` read +0.131 ns for setup and -0.034 ns for hold at the slow
corner, and now reads +0.085 ns for hold. At the fast corner the setup residual of ``scan_out`` fell from 0.056 to
0.040 ns, because ``scan_out[1]`` and ``scan_out[4]`` read hold 13 to 14 ps worse than our own timing and were
moved later.

The new check was run once on the release views in ``build/base10/handoff``, with the other arguments of
``make check-handoff``. It failed with 200 faults, all of them outputs (100 at the slow corner for setup and 100 at
the fast corner for hold), among them::

  check_handoff lib slow: scan_* outputs, model less own: setup +131 ps (scan_out[1]), hold residual +32 ps (scan_out[3])
  check_handoff FAIL lib slow: m_axis_tdata[10]: the model reads setup slack +3.326 ns, 63 ps better than our own +3.264 ns
  check_handoff FAIL lib slow: scan_out[1]: the model reads setup slack +4.701 ns, 131 ps better than our own +4.571 ns
  check_handoff FAIL lib fast: m_axis_tdata[38]: the model reads hold slack +0.161 ns, 15 ps better than our own +0.146 ns
  check_handoff: FAIL (200 faults)

Read-back
---------

``readback_compare: PASS, 52 figures, 0 outside 3% of the clock period``. We read the release views back with the
same scripts for comparison. The inputs gave the same figures to the ps. Model less block in the chip top, worst of
each output group (ns):

====================  ======  ==========  ==========  ==========  ==========
ports                 corner  setup 1.0   setup now   hold 1.0    hold now
====================  ======  ==========  ==========  ==========  ==========
``m_axis_*`` outputs  slow    +0.112      +0.065      -0.036      +0.009
                      fast    +0.038      +0.054      -0.006      -0.019
``apb_*`` outputs     slow    +0.164      +0.165      -0.114      -0.108
                      fast    +0.056      +0.060      -0.036      -0.038
====================  ======  ==========  ==========  ==========  ==========

The outputs moved as the shifts say. What is left in the chip top is mostly the read-back's own reference. It
counts from the block's mean taken with the SDC's driver on the clock pins, 1.442 ns for ``clk`` and 0.375 ns for
``pclk`` at the slow corner, where the model sessions count from 1.361 and 0.230 ns. That raises every output's
setup figure and lowers its hold figure by the same amount, which is why the ``apb_*`` outputs read +0.165 and
-0.108 ns there but within 3 ps in the check above.

Not checked
-----------

* The 1.1 layout. Every figure here is from the release 1.0 layout, and the 1.1 views will be measured again.
* Hold on the slow model and setup on the fast model are not held for outputs. They read up to 0.085 ns and
  0.040 ns better than our own timing.
* The cause of the larger difference at ``scan_out[1]`` and ``scan_out[4]`` (0.131 ns for setup at the slow corner,
  against at most 0.087 ns at every other output) was not traced. Their own shifts cover it.
* The moved models in a timer other than ours. The early and late tables of an arc move together, so a timer that
  takes either table for either check reads the same shift.
* Sign-off's column of the read-back, because no sign-off timing tables were kept for this layout.
