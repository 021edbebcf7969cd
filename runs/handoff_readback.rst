Hand-off views read back in a chip top
======================================

We built the layout of commit ``541b6a3`` from synthesis in a build folder of its own (``make FLOW=build/ho
NUM_CORES=4 final``), wrote the views with ``make handoff``, checked them with ``make check-handoff``, and read them
back with ``make handoff-readback SIGNOFF_OUT=build/ho-signoff``. The layout is the signed-off one: sign-off's
slack check on it (``signoff run signoff/acq_core.toml -D flow=build/ho --only slack --out build/ho-signoff``) gave
+1.209 ns setup and +0.036 ns hold, as in ``runs/signoff_final.rst``. The antenna diodes at the inputs were not yet
in the flow, so this layout has none.

Views
-----

``scripts/check_handoff.py`` reads every view and holds it to the DEF, the floorplan's pin sides and the
specification's limits::

  check_handoff lef: VDD: 34 TopMetal1 straps
  check_handoff lef: VSS: 35 TopMetal1 straps
  check_handoff lef: antenna areas match the layout; 0 of 80 inputs carry diode area (0 diodes on port nets)
  check_handoff gds: 2095.20 x 1398.60 um, nothing on TopMetal2, 190 pins placed as the LEF states
  check_handoff sdc func: clocks clk 9.71 ns, pclk 40 ns; 188 of 188 ports constrained
  check_handoff lib slow: mod_valid input budget 0 to 3.4 ns: model margin setup +5.274 ns, hold +0.355 ns
  check_handoff lib fast: mod_data input budget 0 to 3.4 ns: model margin setup +5.566 ns, hold +0.063 ns
  check_handoff: PASS (0 faults)

The GDS part is the LEF-against-GDS check in KLayout: the outline, one top cell, no shape on TopMetal2, and for all
190 pins a pin shape on the LEF's layer at the LEF's rectangle with its label inside. Every Liberty model meets every
port budget of the specification at both corners. The thinnest is the hold of ``mod_data`` at the fast corner, with
63 ps at a data and clock slew of 0.1 ns.

The check was seen to fail on a copy of the views with ``mod_valid`` moved to TopMetal2 and its gate area raised, the
fast model put in place of the slow one, and the delays of ``trig_in`` taken out of the SDC. It reported 12 faults,
among them::

  check_handoff FAIL lef: mod_valid is on TopMetal2, the west edge uses Metal3
  check_handoff FAIL lef: a shape on TopMetal2
  check_handoff FAIL lef: mod_valid: antenna gate 0.6807 diff 0.0000, the layout has 0.1807 and 0.0000
  check_handoff FAIL gds: mod_valid: no TopMetal2 pin shape at 0.0 672.32 0.72 672.52
  check_handoff FAIL sdc func: ports without both delays: ['trig_in']
  check_handoff FAIL lib slow: nom_voltage 1.32
  check_handoff FAIL lib slow: m_axis_tdata: the model does not meet the output budget

Read-back
---------

``tests/handoff/chip_top.v`` instantiates ``acq_core`` as a cell. Four registers in ``clk`` and four in ``pclk``
drive ``mod_data[0]``, ``mod_valid``, ``trig_in``, ``m_axis_tready``, ``apb_psel``, ``apb_penable``,
``apb_paddr[0]`` and ``apb_pwdata[0]``, each through an ``sg13g2_buf_4`` as the budgets assume, and five registers
capture ``m_axis_tdata[0]``, ``m_axis_tvalid``, ``m_axis_tlast``, ``apb_prdata[0]`` and ``apb_pready``, each net
loaded with the specification's 20 fF. The timer read the hand-off LEF (2095.20 x 1398.60 um, 190 pins) and one
Liberty view a session, and took the clocks, uncertainties, derates and exceptions of ``acq_core_func.sdc``.

The chip's clocks reach its registers with no insertion, so the chip's own slacks say little. We compare instead
the slack that the model gives at the budget: the required time at an input pin less the mean clock arrival, the
budget and the buffer's delay, and likewise at the outputs. The block's figure is its own timing of the same port
on the extracted layout with ``constraints/func.sdc`` (``scripts/readback_block.tcl``), and sign-off's is the
worst slack of that port in sign-off's endpoint list, where the port appears there.

Worst difference in each group, model less block (ns):

=============================  ======  ========================  ==============  ==============
ports                          corner  sign-off slack            setup           hold
                                       (setup / hold)
=============================  ======  ========================  ==============  ==============
``mod_*``, ``trig_in``,        slow    +1.835 / +0.286           -0.074          +0.259
``m_axis_tready``              fast    +3.219 / +0.086           -0.034          +0.110
``apb_*`` inputs               slow    +21.755 / +0.467          -0.159          +0.163
                               fast    +22.936 / +0.150          -0.062          +0.065
``m_axis_*`` outputs           slow    +2.690 / +0.575           +0.086          +0.023
                               fast    +3.614 / +0.192           +0.033          +0.013
``apb_*`` outputs              slow    +22.994 / +0.525          +0.044          -0.043
                               fast    +23.429 / +0.179          +0.014          -0.012
=============================  ======  ========================  ==============  ==============

``readback_compare: PASS, 52 figures, 0 outside 3% of the clock period``. These are the first models. The inputs
showed up to 0.26 ns more hold slack than the block at the slow corner and 0.11 ns at the fast one, which the
next section traces and mends.

The block's own timing and sign-off agree on the inputs within 37 ps. At the ``clk`` outputs sign-off gives
0.15 to 0.17 ns more slack at the slow corner (0.07 ns at the fast one) for setup and hold alike. We have not
traced this; credit for the clock path that the launching register shares with the reference register would
explain both signs.

Input models against our own timing
-----------------------------------

We took the hold of ``mod_valid`` at the slow corner apart, term by term, in the model's own session (no driver on
the pins, no slew at them) and in the block's timing with ``constraints/func.sdc``. The model's hold arc is the
capturing register's clock latency, derated late, plus its hold time, less the data path from the pin, derated
early: 2.269 - 0.220 - 0.290 = 1.759 ns, the arc's value at zero slew. Written without the derates the same arc is
0.166 ns lower, so the arcs do carry the block's variation on the inner clock and data paths. The clock-to-output
and clock-tree arcs are plain delays whatever the derates, and the chip derates them itself.

What the arcs lack is the launch. Our own timing launches an input from the reference register of
``at_mean_arrival``, whose clock is derated as well: early at 2.052 ns for hold where the mean is 2.160, and late
at 2.268 ns for setup. The chip counts the budget from the plain mean, so the first models read every input
about 5% of the insertion better for both checks. The 0.248 ns of the first read-back splits into:

==========================================================  ========
term (``mod_valid``, slow, hold)                            ns
==========================================================  ========
reference register's clock, early derate (2.160 - 2.052)    0.108
chip's ``sg13g2_buf_4`` against the SDC's driving cell      0.099
block's mean counted with a driver on ``clk``, slews        0.041
==========================================================  ========

Only the first is a fault of the model. The chip's buffer is fed by a register and loaded by a wire, so it is
0.099 ns slower than the driving cell of the SDC, which has no input slew. That helps hold and costs setup, and it
hid the same 0.1 ns at the inputs' setup, which had read 60 ps pessimistic. The third is the read-back's mean,
taken from the block's timing with the clock port driven; the models and the chip have no driver there.

``flow/handoff.tcl`` now derates the clock paths by another 5% each way before it writes a model. The check arcs
then carry the reference register's variation too, through the capturing register's clock. It leaves the
delay arcs unchanged. Before that, it times every port at its budget and writes the slacks into ``lib_CORNER.log``.
``scripts/check_handoff.py`` reads each model at zero slew and the specification's 20 fF, applies the SDC's
derates to the delay arcs as a chip would, and compares the slack of every port with those figures. An input that
reads more than 15 ps better fails. Rebuilt on this layout without rerunning a layout stage::

  make -o $PWD/build/ho/results/ihp-sg13g2/acq_core/base/6_final.gds FLOW=build/ho NUM_CORES=4 \
    handoff check-handoff handoff-readback SIGNOFF_OUT=build/ho-signoff

The ``-o`` is needed because the checkout's layout scripts had changed since this layout was built. Worst model
slack less our own, over all ports (ns):

===========  ======  ============  ===========
ports        corner  first models  now
===========  ======  ============  ===========
inputs,      slow    +0.107        +0.004
hold         fast    +0.043        +0.001
inputs,      slow    +0.106        +0.003
setup        fast    +0.044        +0.002
outputs,     slow    +0.051        +0.051
hold         fast    +0.022        +0.022
outputs,     slow    +0.148        +0.148
setup        fast    +0.062        +0.062
===========  ======  ============  ===========

The check failed on the first models with 108 faults, among them::

  check_handoff FAIL lib slow: mod_valid: the model reads hold slack +0.314 ns, 107 ps better than our own +0.207 ns
  check_handoff FAIL lib fast: mod_valid: the model reads hold slack +0.106 ns, 43 ps better than our own +0.063 ns

and passes on the new ones (``check_handoff: PASS (0 faults)``). In the chip top the inputs' hold difference
fell from 0.26 to 0.15 ns at slow and from 0.11 to 0.07 ns at fast, and the inputs' setup now reads 0.16 to
0.18 ns pessimistic at slow. What is left there are the second and third terms above. The outputs did not change
(``readback_compare: PASS, 52 figures, 0 outside 3% of the clock period``).

The outputs keep the same bias, because one clock-to-output table serves both checks and the reference's derate
would have to move it up for setup and down for hold. The check shows their worst figures and does not hold them.
A chip that derates its own tree, balanced to our insertion, counts this variation itself, and then the added
derate on the inputs is counted twice, by 0.11 ns at slow.

On the signed-off layout
------------------------

After the clock tree, antenna and hold work the views were written again from the layout of
``runs/signoff_final.rst`` (commit ``a3a9790``) in ``build/flow``, checked inside ``make signoff``, and read back
with ``make handoff-readback SIGNOFF_OUT=build/signoff/acq_core``::

  check_handoff lef: antenna areas match the layout; 80 of 80 inputs carry diode area (81 diodes on port nets)
  check_handoff gds: 2095.20 x 1398.60 um, nothing on TopMetal2, 190 pins placed as the LEF states
  check_handoff lib slow: input hold: the model at most +1 ps against our own timing (scan_in[2])
  check_handoff lib slow: output hold: the model at most +34 ps against our own timing (m_axis_tdata[38]), not held
  check_handoff lib slow: output setup: the model at most +131 ps against our own timing (scan_out[1]), not held
  check_handoff lib fast: output setup: the model at most +56 ps against our own timing (scan_out[1]), not held
  check_handoff: PASS (0 faults)
  readback_compare: PASS, 52 figures, 0 outside 3% of the clock period

Model less block in the chip top, worst of each group (ns):

=============================  ======  ==============  ==============
ports                          corner  setup           hold
=============================  ======  ==============  ==============
``mod_*``, ``trig_in``,        slow    -0.218          +0.201
``m_axis_tready``              fast    -0.089          +0.080
``apb_*`` inputs               slow    -0.260          +0.255
                               fast    -0.098          +0.095
``m_axis_*`` outputs           slow    +0.112          -0.037
                               fast    +0.038          -0.006
``apb_*`` outputs              slow    +0.164          -0.114
                               fast    +0.056          -0.037
=============================  ======  ==============  ==============

Every input now reads as much more hold slack in the chip top as it reads less setup slack, which is the mark of
the chip's own driver (the second and third terms above) and not of the model. The like-for-like comparison of
``check_handoff.py``, with no driver and no slew, puts every input within 2 ps of the block's own timing. We did not
split the 0.20 ns at the slow corner again term by term on this layout. The outputs keep their bias, now 0.13 ns
for setup and 0.03 ns for hold at the slow corner.

Not checked
-----------

* The antenna figures with diodes on the first layout, which had none. On the signed-off layout the LEF states the
  diode area of all 80 inputs, and the check compares every figure with the DEF.
* The macro in a placed and routed chip: no chip floorplan, tree, routing or DRC was run, and the SPEF was not read
  in a flat chip timing.
* The ``shift`` mode across the boundary, and the resets, which the read-back leaves unconstrained.
* Exceptions with ``-to`` or ``-through``, which the model writer leaves out. These are the clock crossings inside
  the block, and leaving them out can only make a model tighter.
* The cause of the 0.15 ns between sign-off and the block's own timing at the outputs.
* A model that holds the outputs for both setup and hold. The larger setup figure at ``scan_out[1]`` (0.148 ns)
  was not traced.
