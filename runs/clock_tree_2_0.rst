Clock tree of release 2.0
=========================

The first build of the release 2.0 trunk (the 1.2 change in the RTL, the ring
depth as a parameter) used the 1.1 flow unchanged on the fixed 1.1 die. Sign-off
read a clock skew of 0.167 ns and a port skew of 0.104 ns, against 0.10 and
0.06 ns, and fast hold in shift mode fell to +0.035 ns. Release 1.1 had met the
skew with 1 ps to spare, so the tree was read at once.

All figures below are from ``make final`` with ``NUM_CORES=8`` and from
``make clock-report`` or a sign-off run of ``--only clocks,slack``. "Spread" is
the latest less the earliest ``clk`` register clock arrival, late, with the 5%
derate. Sign-off's clock skew turned out to be the same spread taken at the
corner where it is largest, which in these layouts is the fast one.

Where the spread comes from
---------------------------

We timed the same layout at each stage with every ``clk`` register's arrival
at the slow corner:

=================================================== ============
stage and wire model                                spread (ps)
=================================================== ============
tree built, placement estimate                      88
after ``free_branch.tcl``, placement estimate       134
global routes                                       151
routed and extracted                                176
=================================================== ============

Two causes show. The free-branch step of release 1.1 read a gap of +53 ps
between the free and the gated registers and took the buffers below the free
part one size down. In this tree the free registers are not one group behind
a long trunk, so the step spread ``u_ctrl`` from 47 to 134 ps instead of moving
it as a whole. Then routing added about 40 ps inside every gated branch: the
tree builder had balanced its trunks on the platform's clock wire values,
while the router put them on Metal4 and Metal5, where a micron has about a
sixth of that RC, and the leaves on Metal2 and Metal3. Release 1.2's sources,
rebuilt here at ``ac904e7``, spread by 107 ps at the slow corner, so the same
tree was close to the limit before and was tipped over by the changed netlist
and floorplan.

Attempts
--------

=========================================================== ================= ==========================
change (on the trunk)                                       slow spread (ps)  result
=========================================================== ================= ==========================
none                                                        176               sign-off skew 0.167 ns
``repair_clock_tree`` after global routing                  230               worse, dropped
``repair_clock_tree`` on the routed layout                  204               worse, dropped
``set_wire_rc -clock`` on Metal5 and Metal4 before the tree 176               the builder ignores it
clock trunks held to Metal2 and Metal3                      (none)            global route overflow
free-branch sizing off                                      152               better, not enough
leaf trim on the extracted layout, every leaf               210               worse, dropped
leaf trim, only leaves over 35 ps from the median           197               undone by its own check
leaf clusters of 40 um, free-branch sizing off              122               better
leaf clusters of 30 um                                      (none)            global route overflow
extraction rules read before the tree                       116               sign-off 0.096 ns, shift
                                                                              removal -0.007 ns
extraction rules and leaf clusters of 40 um                 84                sign-off 0.099 ns, kept
=========================================================== ================= ==========================

The leaf trim resized each leaf buffer or inverter towards the median arrival
on the extracted wires. Every size change also moves the load on the cell
above, so its siblings shifted with it, and both variants left a wider spread.
``repair_clock_tree`` judges its rounds by its own skew, which counts early
and late derates on every path, and it lengthened the tree by 0.25 to 0.4 ns.

The fix kept is at the cause. ``flow/pre_cts.tcl`` reads the kit's extraction
rules before the tree is built, so the builder's estimates foretell the
extracted wires layer by layer, and leaf clusters of at most 40 um keep each
leaf's Metal2 and Metal3 wire short. With the rules the free-branch step reads
a gap of 0 ps and sizes nothing. Global routing has no overflow.

Result
------

Sign-off of the trial layout (``--only clocks,slack,electrical``), which the
main build then reproduced byte for byte in its final DEF:

=================================== ============== ==============
figure                              before         after
=================================== ============== ==============
clock skew                          0.167 ns       0.0992 ns
port skew                           0.104 ns       0.0579 ns
setup slack, slow                   +1.246 ns      +1.394 ns
hold slack, fast, both modes        +0.035 ns      +0.066 ns
clock latency, slow, mean           2.14 ns        1.86 ns
=================================== ============== ==============

What is left
------------

The margin is again about 1 ps on clock skew and 2 ps on port skew. At the slow
corner the branches line up within 20 ps (84 ps in all), but at the fast corner
the lane branch arrives 45 ps after the free ``clk`` registers, and that sets
the 0.099 ns. The builder balances at the slow corner only, and the branches
differ in how much of their delay is wire, which shrinks less than cell delay
at the fast corner. Balancing the branches at both corners was not tried.

The run with the rules alone showed that the flow's hold repair does not cover
the removal check of ``rst_n`` in shift mode, because the flow's constraints
drop hold on ``rst_n``. It passed by 66 ps in the layout kept, but no step of
the flow guards it.

Not run on the trials: DRC, LVS, the stricter antenna deck and a whole
sign-off. Those ran on the layout kept (``runs/signoff_2_0.rst``).
