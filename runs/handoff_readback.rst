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

``readback_compare: PASS, 52 figures, 0 outside 3% of the clock period``. Setup agrees within 0.8% of the period
everywhere. The one bias that matters is hold at the inputs: the models show up to 0.26 ns more hold slack than the
block at the slow corner and 0.11 ns at the fast one. The block's own timing derates its inner clock and data paths
by 5% each way, while the models' check arcs carry no such variation and the chip's derate does not reach them.
The fast corner decides hold, and there the block itself has 86 ps at ``mod_valid``, so a chip that trusts the
model on an input's hold must keep 0.11 ns beyond it. ``doc/integration.rst`` says so.

The block's own timing and sign-off agree on the inputs within 37 ps. At the ``clk`` outputs sign-off gives
0.15 to 0.17 ns more slack at the slow corner (0.07 ns at the fast one) for setup and hold alike. We have not
traced this; credit for the clock path that the launching register shares with the reference register would
explain both signs.

Not checked
-----------

* The antenna figures with diodes. The layout has none, so the LEF states gate areas on the inputs and no diode
  area. The check compares every figure with the DEF and will do the same once the diodes are in.
* The macro in a placed and routed chip: no chip floorplan, tree, routing or DRC was run, and the SPEF was not read
  in a flat chip timing.
* The ``shift`` mode across the boundary, and the resets, which the read-back leaves unconstrained.
* Exceptions with ``-to`` or ``-through``, which the model writer leaves out. These are the clock crossings inside
  the block, and leaving them out can only make a model tighter.
* The cause of the 0.15 ns between sign-off and the block's own timing at the outputs.
