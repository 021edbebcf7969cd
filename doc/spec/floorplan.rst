Floorplan
=========

``acq_core`` is one flat hard macro with five SRAMs. The SRAMs stand in two
columns along the west and east edges, and the logic that talks to them sits
between and beside them: the lanes and the CIC in the west column, the capture
side in the centre strip and the east bands. The outline, the macro places, the
pin sides and the placement guides are written by ``flow/floorplan.py`` from
the synthesized netlist, so they follow the real area rather than a guess.

.. figure:: ../figures/placement.png
   :width: 100%

   Placed layout: history macros on the west, ring banks and output FIFO on the
   east, Metal5 straps across and TopMetal1 straps up.

Outline
-------

The outline is a 3:2 rectangle sized for 53% starting utilization, counted as
``initialize_floorplan -utilization`` counts it: standard cells and macros over
the core. With the synthesis of the release 1.1 RTL (release 1.0 in brackets):

================================== =======================================================
Standard cells after synthesis     502,269 um2 (532,624 um2)
Macros (3 x 512x64, 2 x 1024x64)   978,200 um2
Core at 53%                        2,793,300 um2 (2,850,600 um2)
Core inset (sides / top, bottom)   10.08 um / 11.34 um
Die                                2074.08 x 1383.48 um (2095.20 x 1398.60 um)
Core                               2053.92 x 1360.80 um (2075.04 x 1375.92 um)
Starting utilization               53.0% (52.9%)
================================== =======================================================

The core inset is 21 sites on the sides and three rows at the top and bottom, so
the core starts on the site and row grids and ``initialize_floorplan`` does not
move it. We solve :math:`(1.5H - 2 \cdot 10.08)(H - 2 \cdot 11.34) = A_{core}`
for the die height :math:`H` and round the core up to whole sites and rows,
which is why the utilization ends a hair under 53%. The macro area is exact
(784.48 x 191.34 um and 784.48 x 336.46 um), so a later RTL only moves the cell
area term. Scan flops and repair buffers bring the placed utilization to 56.8%,
and the clock tree and hold buffers to 58.2% at the final layout.

Since release 2.0 the die of ``acq_core`` is fixed at 2074.08 x 1383.48 um,
which is the chip's slot for it, and is no longer derived. The 1.1 die held only
for cell areas of about 501,600 to 502,300 um2, so any later RTL would otherwise
move it. ``flow/floorplan.py`` keeps a table of fixed dies by top module, and
for a core in that table it checks the starting utilization on the fixed die
instead. The band it accepts is 53% plus or minus the rounding step of a
derived die: rounding the core up costs at most one row and one site column,
(3.78 x 2053.92 + 0.48 x 1360.80) / 2,794,974 = 0.30% of this core. A fixed die
therefore passes where a derived one would lie within one rounding step of it,
from 52.70% to 53.30%, or 494,700 to 511,600 um2 of cells. The release 2.0
trunk synthesizes to 500,947 um2, which gives 52.92%. A die that is not fixed is
still derived in 3:2 and must land between 53% less that step and 53%.

Macros
------

IHP's SRAMs have every signal pin on their bottom edge, so each one is turned
to face the logic that reads it. Every macro sits flush with two core edges and
keeps a 20 um halo, which ``flow/rows.tcl`` cuts out of the rows.

============================================ ======= ================== =========== ===================
Instance                                     Macro   Origin (um)        Orientation Pins face
============================================ ======= ================== =========== ===================
``u_hist1.u_sram.u_macro``                   512x64  (10.08, 1180.80)   R0          down, lanes 2 and 3
``u_hist0.u_sram.u_macro``                   512x64  (10.08, 11.34)     MX          up, lanes 0 and 1
``u_ring.u_bank1.g_standard.u_sram.u_macro`` 1024x64 (1279.20, 1035.68) R0          down, band A
``u_ring.u_bank0.g_standard.u_sram.u_macro`` 1024x64 (1279.20, 450.95)  MX          up, band A
``u_out.u_fifo.u_macro``                     512x64  (1279.20, 11.34)   MX          up, band B
============================================ ======= ================== =========== ===================

Each macro is found by a query for the one instance of class BLOCK under its
wrapper (``u_hist0``, ``u_ring.u_bank1`` and so on, after the core's instance
prefix), and its size and pin positions come from its LEF. A renamed wrapper
therefore stops the floorplan with an error instead of placing the wrong
memory. The channels follow from the sizes:

* Centre strip: 1279.20 - 794.56 = 484.64 um between the columns, 444.64 um of
  rows after both halos. It holds the control, the APB side, the ring write
  buffers, the compressor and the packer.
* East bands: the east column stacks 336.46 + 336.46 + 191.34 = 864.26 um of
  macros, which leaves (1360.80 - 864.26) / 2 = 248.27 um for each of band A
  (between the ring banks) and band B (between R0 and the FIFO), 208.27 um of
  rows after the halos. Band A takes the ring read registers and the bank mux,
  band B the FIFO read register and the AXI4-Stream slice.
* West column: 1360.80 - 2 x 191.34 = 978.12 um between the history macros.

Placement guides
----------------

Guides are placement regions that hold a unit's cells during global
placement. The placer keeps every other cell out of a guide, so the guides
together leave no room in the west column for cells of no guide, and they are
removed right after global placement (``flow/drop_guides.tcl``). Legalization,
repair, the clock tree and hold fixing then put their cells wherever the rows
have room, next to their loads.

A guide's members are the cells that carry the unit's name. That is the whole
lane for the kept lane hierarchy, but only the registers of a flattened unit,
whose gates have names like ``_18648_``. ``flow/floorplan.py`` therefore hands
the unnamed logic of the CIC and the sequencer to their guides as well. A cell
joins a unit when every named cell on its nets belongs to that unit, over four
rounds so that chains of gates come along, and nets of more than 12 pins
(resets, ``scan_en``, the broadcast) do not count. In release 1.1 this takes
6,547 cells into the CIC and 831 into the sequencer, and it brings the CIC from
113,669 um2 of registers to 176,300 um2 (9,171 cells and 198,557 um2 in release
1.0, before the gates took the CIC's hold multiplexers out).

Each guide holds its members' synthesized area at 50% density, which leaves
room for the scan flops (a scan flop is about 30% larger), and two rows of
channel separate neighbouring guides.

========================== ================================== =============================================
Guide                      Box (um)                           Reason
========================== ================================== =============================================
``u_hist0``                10.08-794.56 x 222.68-245.36       the wrapper's input and read registers and
                                                              the ties of the test pins, in six rows right
                                                              in front of H0's pins
``u_hist1``                10.08-794.56 x 1138.12-1160.80     the same in front of H1's pins
``u_ring.u_bank1.*``       1279.20-2063.68 x 993.00-1015.68   R1's read register and ties, in band A
``u_ring.u_bank0.*``       1279.20-2063.68 x 807.41-830.09    R0's read register and ties, in band A
``u_out.u_fifo``           1279.20-2063.68 x 222.68-245.36    the FIFO's read register and ties, in band B
``u_lane0``                10.08-402.32 x 245.36-430.58       over H0's low half-word, which is lane 0's
``u_lane1``                402.32-794.56 x 245.36-430.58      over H0's high half-word
``u_lane2``                10.08-402.32 x 952.90-1138.12      under H1's low half-word
``u_lane3``                402.32-794.56 x 952.90-1138.12     under H1's high half-word
``u_seq``                  300.89-502.02 x 591.17-792.31      midway between the history macros, centred
                                                              on their address pins (391.38 um from the
                                                              macro origin, from the LEF)
``u_cic``                  10.08-794.56 x 438.14-945.34,      beside the modulator pins, feeding the
                           round the sequencer's guide        sequencer's set buffer
``u_gate_*``               977.04-1097.04 x 1296.54-1357.02   the four root clock gates under the clock pin
========================== ================================== =============================================

A lane is 35,300 um2 after synthesis, so a half-column guide (392.24 um wide) is
35,300 / (0.5 x 392.24) = 180 um tall, rounded up to 181.44 um of rows. Since
release 2.1 a guide also makes room for the fixed spare groups whose centres lie
in it (four in the largest lane guide, 1,204 um2), which takes each lane to
185.22 um (49 rows); the CIC's room is counted without the spare groups in the
middle band as well. Without that the lanes packed 2% denser than in release
2.0 and global routing was left with one track over on Metal2 in a lane
(``runs/spares_2_1.rst``). The
sequencer drives the broadcast to all four lanes and both address buses, so its
guide is sized at 35% density, a 200 um square. The middle band of the west
column is 515 um tall and holds about 362,000 um2 of rows around the sequencer,
where the CIC needs 176,300 / 0.5 = 352,600 um2, so since release 1.1 the CIC
fits inside the column (in release 1.0 it reached 55.2 um into the centre
strip).

An earlier version guided only the named cells, at 40% density, with no
wrapper strips. The unnamed half of the CIC and every cell of the history
wrappers were then pushed out of the column and piled up along its east edge,
and global routing overflowed on 12,473 gcell edges (``runs/route_first.rst``).

Pins
----

Pins are constrained to spans of their edge (``set_io_pin_constraint``), and
the placer orders them within the span. Vertical pins are on Metal2, horizontal
ones on Metal3. Since release 2.1 each core keeps the pins of its 2.0 layout:
``flow/pins/acq_core.tcl`` and ``flow/pins/acq_core_deep.tcl`` (written by
``scripts/freeze_pins.py`` from the 2.0 layouts) place all 188 signal pins with
their layer, size and centre just before the pin placer, which then finds every
pin placed. ``flow/floorplan.py`` checks that such a file names exactly the
core's ports, each on its planned edge. The spans below are those of 2.0, in
which the pins were placed; the west span that the script now writes is one row
narrower at each end (the taller lane guides) and no longer moves a pin.

========= ====================================================== =======================
Edge      Ports                                                  Span (um)
========= ====================================================== =======================
west      ``mod_data``, ``mod_valid``                            y 426.80 to 956.68
east      ``trig_in``                                            y 807.41 to 1015.68
east      ``m_axis_*``                                           y 222.68 to 430.95
north     ``clk``                                                x 1042.60 to 1052.60
north     ``pclk``, ``rst_n``, ``presetn``, ``apb_*``            x 814.56 to 1280.32
south     ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``  x 814.56 to 1280.32
========= ====================================================== =======================

The west span is the CIC's band, and the east spans are bands A and B. North
and south pins stay over the centre strip, because the macros under the rest
of those edges block Metal1 to Metal4.

Power grid
----------

The grid is written in ``flow/pdn.tcl``. TopMetal2 belongs to the chip grid, so
the block draws nothing on it and offers its supply on TopMetal1.

========== ========= ======== ================ ======================================
Layer      Direction Width    Pitch (pair)     Role
========== ========= ======== ================ ======================================
Metal1     across    0.44 um  3.78 um (rows)   cell rails
Metal5     across    2.4 um   45.36 um         straps, in the middle of a row
TopMetal1  up        4.0 um   60 um            straps and block supply pins
Metal5     across    2.4 um   20 um            over each SRAM, to its Metal4 supplies
========== ========= ======== ================ ======================================

The Metal1 rails join TopMetal1 through via stacks at every crossing. The
Metal5 straps run parallel to the rails, so they sit half a row off them
(offset 13.23 um, a pitch of 12 rows); straps on top of a rail would block its
via stacks and leave it floating. The SRAMs bring VDD!, VDDARRAY! and VSS! up as
Metal4 bars along their height, but VDD! covers only the 38.8 um next to the pin
edge (besides four full-height bars). A 20 um pitch puts at least one VDD strap
and one VSS strap over that band in either orientation. TopMetal1 straps are
4 um wide, under the kit's 5 um wide-metal spacing rule.

Static drop
~~~~~~~~~~~

The specification allows 3% per rail for the chip and block together, and we
budget half of it, 1.5%, for the block. A hand estimate shows that the grid
itself costs little. At 15.6 mW (typical corner, 10% input activity, placed
netlist) the cells draw 9.1 mA and the SRAMs 3.9 mA. Spread over about
1.75 mm2 of rows, the cells draw 5.2 nA per um2.

* A VDD rail feeds the rows above and below it, a strip 7.56 um tall, so it
  carries 0.039 uA per um, 2.4 uA over the 60 um between two VDD straps. The
  rail has 0.135 / 0.44 = 0.31 ohm per um, and the drop in the middle of the
  span is 2.4 uA x 18.4 ohm / 8 = 6 uV.
* The via stack from Metal1 to TopMetal1 has arrays of about nine cuts on each
  level, some 10 ohm in all, so those 2.4 uA drop 0.02 mV.
* A TopMetal1 strap (0.021 ohm per square, 4 um wide) carries 13 mA / 35 =
  0.37 mA along 1,376 um. Fed at one end only it would drop 1.3 mV; the chip's
  TopMetal2 straps cross it every few tens of um, which leaves a few uV.

On the routed layout the flow's own grid analysis, fed on every TopMetal1 pin
as sign-off feeds a block, finds a worst drop of 1.35 mV (0.11%) on VDD and
3.85 mV (0.32%) on VSS. The block stays well inside its 1.5%. Sign-off, with
the workload's activity and fed only where the chip's TopMetal2 straps cross the
pins every 200 um (``doc/integration.rst``), measured 0.36 mV (0.03%) on
release 1.0 (``runs/signoff_final.rst``) and 0.30 mV (0.03%) on release 1.1,
whose register-level gates cut the workload current by 43%. The flow's own
analysis above was not run again on release 1.1.

Clocks
------

``clk`` enters at the middle of the north edge, directly over the guide of the
four root clock gates (``u_gate_lane``, ``u_gate_cic``, ``u_gate_cap``,
``u_gate_slice``). The tree builder moves each gate from there to the middle of
its branch, so ``u_gate_cic`` and ``u_gate_lane`` end up in the west column,
``u_gate_cap`` in the centre strip and ``u_gate_slice`` in band B. The gates
hang two levels below the clock pin (``u_gate_slice`` four), and from each gate
its own tree fans out over its area. ``pclk`` has a small tree of its own.

============= ================================================ =============================== ===========
Clock         Loads                                            Area                            Tree cells
============= ================================================ =============================== ===========
``clk``       control, synchronizers, counters, trigger input  centre strip, top               229
``lane_clk``  lanes, sequencer, both history macros            west column                     451
``cic_clk``   CIC                                              west column, middle band        843
``cap_clk``   ring and its banks, compressor, packer, FIFO     centre strip and east column    409
``slice_clk`` AXI4-Stream register slice                       band B                          43
``pclk``      APB registers                                    centre strip, top               19
============= ================================================ =============================== ===========

Below the root gates, and on the free part of ``clk``, 56 register-level gates clock the groups of
:doc:`clock_gates`. ``flow/place_gates.tcl`` moves each of them to the centroid of its registers after global
placement, and the tree builder hangs the gate on its branch and builds a small tree below it. The tree cells
above count each branch's buffers and inverters, those below its register-level gates included.

Since release 2.1 each clock pin drives one entry buffer (``sg13g2_buf_8``,
``clk_entry`` and ``pclk_entry``), fixed and ``dont_touch`` in the row under
the pin, 13.1 um from the pin's centre. ``flow/clock_entry.tcl`` puts it there
once the pins are placed, before the second global placement, and moves the
port's loads to its output (``clk_root``, ``pclk_root``), from which the tree
is built. The pin's load is then the buffer's input and a stub: 11 to 12 fF
in both Liberty views, where the standard core's ``clk`` carried 87 fF in
release 2.0, because its tree's root buffer stood 393 um from the pin. The
buffer is common to every sink, so it moves no skew, and adds about 0.1 ns
to the insertion. On the standard core the builder left the buffer's net
unbuffered, with wires of up to 1,004 um to the top of the tree, and the
flow's timer and sign-off's then read the branches below it up to 20 ps apart,
so that core's tree has at most 500 um between its cells, which buffers the
top level (``runs/spares_2_1.rst``).

The tree is built with clusters of at most eight sinks, because the Liberty
fanout limit of 8 binds clock nets too (the constraints repeat it with
``set_max_fanout 8``), and each cluster spans at most 40 um (60 um before
release 2.0). The root gates may not be copied, so each gated clock keeps its
one gate. Since release 2.0 the builder reads the kit's extraction rules
(``flow/pre_cts.tcl``), so that its estimates foretell the extracted wires
layer by layer. On the platform's wire values it had timed the trunks, which
the router puts on Metal4 and Metal5, about six times slower than routed,
and the registers of the 2.0 trunk spread by 0.17 ns after routing
(``runs/clock_tree_2_0.rst``). The tree builder picks
its own distance between buffers. A fixed distance of 150 um made the release
1.0 tree 26 levels deep with 2.1 ns of insertion, and its spread after routing
then moved by 100 ps between two layouts that differed only a little
(``runs/clock_tree.rst``). The register-level gates add a level that the
builder balances against the rest only coarsely, so its skew limit is 50 ps
(100 ps in release 1.0), a reserve for routing included. It meets that with
inverter pairs and about 2.0 ns of insertion at the slow corner, and stops at
64 ps of its own skew (``runs/clock_gates.rst``). Only the root net gets the
wide spacing rule.

The free ``clk`` registers sit at the top of the centre strip, close to the
clock pin, and have no root gate in their path. The tree builder makes up for
the root gates' delay with wire, and it times that wire on the placement
estimate. In release 1.0 the routed trunk came out about 75 ps faster, and the
free registers were the earliest at the slow corner. ``flow/free_branch.tcl``
runs at global routing: it counts the free part's register-level gates among
the free sinks and reads the mean arrival of the free and of the gated
registers on the global routes. Only where the free ones are early by more
than 33 ps does it find the last tree cell whose loads are all free and take
the cells right below that one a size down (about 65 ps at the slow corner).
In release 1.1 the gap was +3 ps, so nothing was sized.

The tree gives each SRAM clock pin a leaf buffer of its own, which only delays
it to the arrival of the registers beside it. ``flow/cts_repair.tcl`` removes
that buffer and joins the pin to the net that fed it, so each SRAM is clocked
one stage before the registers that capture its read data. A pin that the tree
hangs behind an inverter or a shared leaf instead stays where it is, clocked
with its capture registers. That gives read time
and makes hold at the SRAM inputs easier, and we accept it up to 300 ps. An
SRAM clocked more than 50 ps after its capture registers, or more than 300 ps
before them, fails the clock report, as does a branch with more than 150 ps of
skew between its registers.

Insertion and skew on the routed layout of the release 1.1 sign-off record at the slow corner (1.08 V, 125 C),
late arrivals with the 5% derate, in functional mode (shift mode reads the same, since only the periods differ):

============= ======== =============== ========
Branch        Sinks    Insertion (ns)  Skew (ns)
============= ======== =============== ========
``clk``       461      2.052-2.118     0.066
``cic_clk``   2,314    2.036-2.129     0.093
``lane_clk``  1,301    2.022-2.104     0.081
``cap_clk``   1,307    2.030-2.110     0.080
``slice_clk`` 141      2.034-2.059     0.025
``pclk``      88       0.357-0.364     0.007
============= ======== =============== ========

=================================== ============== ==================== ==========
SRAM                                Clock pin (ns) Capture mean (ns)    Offset (ns)
=================================== ============== ==================== ==========
``u_hist0.u_sram.u_macro``          1.897          2.059                -0.162
``u_hist1.u_sram.u_macro``          1.914          2.082                -0.168
``u_ring.u_bank0.u_sram.u_macro``   1.908          2.061                -0.153
``u_ring.u_bank1.u_sram.u_macro``   1.909          2.047                -0.138
``u_out.u_fifo.u_macro``            1.918          2.075                -0.158
=================================== ============== ==================== ==========

At the fast corner (1.32 V, -40 C) the insertion is 0.86 to 0.93 ns, the
largest branch skew 55 ps and the SRAM offsets -60 to -70 ps. Sign-off reads a
clock skew of 0.099 ns and a port skew of 0.045 ns at the slow corner.
``scripts/clock_report.tcl`` gives these figures for every mode and corner.

Repair after the tree
~~~~~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, which exists
only once the tree is built, so the flow's own repair after the tree is
replaced by ``flow/cts_repair.tcl``. After moving the SRAM clock pins, it
reads the constraints again with ``clock_tree_built`` set, then repairs slew
and load, setup, and hold at both
corners with a margin of 0.15 ns. The SRAM inputs need up to 0.64 ns of hold at
the fast corner, and with a margin of 0.1 ns the extracted hold came out at
19 ps on sign-off's wires (``runs/hold_margin.rst``). Global routing repairs
hold once more on its own wires, and nothing else. The routed wire on a few
SRAM data inputs still costs up to 0.1 ns more than these estimates, so the
eco stage (``flow/eco_hold.tcl``) extracts the routed layout at the slow and
fast corners and repairs the ends under 0.08 ns (``runs/hold_eco.rst``).

Clock tree on the routed layout (release 3.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder aims at 60 ps of slew at the registers (``-max_slew 0.06``),
which makes each stage depend less on the wire that routing gives it. The
routed stage (``make eco``) then runs in up to three passes: each extracts
the layout at the slow, typical and fast corners with the extractor that
sign-off runs, trims the tree (``flow/clock_trim.tcl``: a round over the cells
with 64 or more registers below by the variance of the arrivals, then a round
over the leaves and the cells above the registers at the ends), repairs hold
at its margin, and routes and cures the changed nets. A pass without a trim
move ends the loop, and the last pass only measures, so the stage writes the
layout the trim measured last; ``flow/check_trim.tcl`` stops the flow where the
written spread differs from that measure by more than 3 ps. The trim changes
only the sizes of the tree's buffers and inverters and leaves the SRAM clock
pins one level up as they are (``runs/clock_tree_3_1.rst``).

Scan
----

Every flop is a scan flop. ``flow/scan_insert.tcl`` rebuilds each flop as its
scan twin right after the floorplan, with SCE on ``scan_en``, and
``flow/scan_stitch.tcl`` stitches the chains by location after the first global
placement. Flops are taken in a serpentine over 40 um bands of rows and cut into
chains of equal length, one clock root each. A flop whose output feeds only the
data pin of one other flop (a synchronizer stage) is stitched right before that
flop, so no chain ends on a synchronizer's first stage.

========= ========= ===============
Chains    Clock     Flops each
========= ========= ===============
0 to 6    ``clk``   786 to 787
7         ``pclk``  88
========= ========= ===============

Since release 2.1 the spare flops (below) are made just before the stitching
and are stitched with the others: the standard core's seven ``clk`` chains hold
815 flops each (5,705 with the 88 of ``pclk``: 5,793 scan flops, 180 of them
spares), and the deep core's 5,920 flops (216 spares). Release 3.0 adds the
``TRIG_BOTH`` flop to each.

Reset and scan-enable trees
---------------------------

Three nets reach most of the flops: the core reset (``core_rst_n``, the output
of its test-mode multiplexer, 1,125 flops and 40 clock-gate and logic inputs on
the standard core), the ``pclk`` side's reset (``apb_rst_n``, the AND of its two
synchronized resets, 37 flops) and ``scan_en`` (every scan flop and the clock
gates). Each gets a buffer tree that we build by location and then keep.

``flow/tree_build.tcl`` takes every load behind the root through the buffers
that synthesis or an earlier tree put there, and cuts the loads into groups by
halving the set across its longer side until each group has at most 7 loads
(8 for ``scan_en``) and no two loads of a group lie more than 90 um apart
(Manhattan distance between cell centres). Each group gets a buffer at its
centre, the buffers are grouped the same way without the distance limit, and a
root buffer beside the root's driver (or the ``scan_en`` pin) drives the top
level. With 7 loads a buffer, every reset net keeps room for one more load in a
metal fix. Each buffer then takes the smallest of ``sg13g2_buf_2`` to
``sg13g2_buf_16`` at which every load of its net sees at most 0.5 ns of slew at
the slow corner (placement estimates from the kit's extraction rules), so a slew
or load limit on a tree net is met by the builder and not by repair.

The trees are built after the global placement (``flow/trees.tcl``) and cut
again on the legal placement, before the placed setup repair, because
legalization moves some registers far from where the global placement left
them (the deep core's bank read registers end up in channels 110 um apart).
The tree nets are ``dont_touch`` from then on, so the repairs after the tree,
at global routing and on the routed layout leave them as built. Their buffers
may still be sized. Before release 3.0 nothing held these nets: the placed
repairs cut the core reset into chains of ``buf_1`` up to 19 deep, and the
stitched ``scan_en`` tree of 830 ``sg13g2_buf_4`` in four levels became 1,113
buffers and inverters up to 13 deep (release 2.1's layout).

``make tree-report`` reads the final layout and gives, for each tree, its
levels, buffers, loads, the largest group and the widest bottom group, and at
the slow and fast corners in both modes the release times at the reset pins,
with recovery and removal slack. It fails on more than 4 buffer levels on a
reset tree, more than 7 loads under a reset buffer or 8 under a ``scan_en``
buffer, a bottom group wider than 100 um, a buffer that the builder did not
make, or a tree net without ``dont_touch``. ``make test-trees`` (in CI) breaks
the placed trees in four ways and must see the report fail on each. The
figures of both cores are in ``runs/trees_3_0.rst``.

Spare cells
-----------

Both cores carry spare cells, so that a fault found on silicon can be mended
by a change of the metal layers alone. They stand in groups, every group with
the same mix:

=========================================== ===== ======================================
Cell                                        Count Serves
=========================================== ===== ======================================
``sg13g2_inv_2``                            2     inverting a control
``sg13g2_nand2_1``, ``sg13g2_nor2_1``       2, 2  gating a control, a small compare
``sg13g2_and2_1``, ``sg13g2_or2_1``         1, 1  gating without inversion
``sg13g2_xor2_1``                           1     a compare or an edge select
``sg13g2_mux2_1``                           1     a select
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``      1, 1  a gate and an or in one cell
``sg13g2_buf_4``                            1     a longer net
``sg13g2_sdfrbp_1``                         2     state, as a scan flop with reset
``sg13g2_tielo``, ``sg13g2_tiehi``          4, 1  the ties of the group's inputs
=========================================== ===== ======================================

A group is 20 cells and 301 um2. Its 26 gate inputs and the two flops' ``D``
are tied low, eight inputs to a tie cell (the kit's fanout limit), the flops'
``RESET_B`` high; gate outputs stay open. Gates and ties are ``dont_touch``, so
no repair, resize or buffer removal changes them, and the flow's own sizing
steps (``flow/clock_trim.tcl``, ``flow/free_branch.tcl``) skip ``dont_touch``
cells. The flops are ordinary members of the clock and test structure: ``SCE``
on ``scan_en``, in the ``clk`` chains, and their clock pin on the root gate's
net of the registers nearest to the group among those behind the CIC, lane or
capture root gate, so that the tree builder takes them as sinks of a branch
that already reaches their place. Those three root gates are off while
acquisition is stopped, so the idle power does not move. Every spare is named
``spare_X_Y_KIND_N``, with X and Y the group's centre in whole um.

Groups are spread region by region, so that every register of the core has a
group centre within 150 um (Manhattan). ``flow/floorplan.py`` cuts the rows
outside the macro keep-outs into vertical slabs at each keep-out's edge, joins
neighbouring slabs with the same free height, and gives each region the grid of
fewest groups whose cells reach no further than 145 um from their centre:
with C columns and R rows over a region W by H, that is W / 2C + H / 2R at
most 145 um, leaving 5 um for the group's own extent and its legal place. One
grid over the whole die cannot do this, since the centre strip and the east
bands need their own pitch and offset. The centres are written to
``build/CORE/floorplan/spares.tcl`` with the mix, and ``flow/spares.tcl``
makes each group at the start of the scan stitching, after the first global
placement, and fixes it in two to five lines of neighbouring rows, clear of
every fixed cell, so that the second global placement and the legalizer make
room for it.

Standard core:

============================================== ========== ================ ======
Region (um)                                    Grid       Pitch (um)       Groups
============================================== ========== ================ ======
West field, 10.08-814.56 x 222.68-1160.80      5 x 8      160.90 x 117.26  40
Centre strip, 814.56-1259.20 x 11.34-1372.14   3 x 10     148.21 x 136.08  30
Band B, 1259.20-2064.00 x 222.68-430.95        5 x 2      160.96 x 104.13  10
Band A, 1259.20-2064.00 x 807.41-1015.68       5 x 2      160.96 x 104.14  10
============================================== ========== ================ ======

Deep core:

================================================ ====== =============== ======
Region (um)                                      Grid   Pitch (um)      Groups
================================================ ====== =============== ======
West field, 10.08-814.56 x 222.68-1361.14        5 x 9  160.90 x 126.50 45
Centre strip, 814.56-1293.28 x 11.34-1572.48     3 x 12 159.57 x 130.09 36
Above the FIFO, 1293.28-1524.62 x 815.82-1572.48 2 x 5  115.67 x 151.33 10
FIFO channel, 1524.62-1557.76 x 11.34-1572.48    1 x 7  33.14 x 223.02  7
Band B, 1557.76-2362.56 x 11.34-132.30           5 x 1  160.96 x 120.96 5
Band A, 1557.76-2362.56 x 799.00-925.78          5 x 1  160.96 x 126.78 5
================================================ ====== =============== ======

That gives 90 groups, 1,800 cells and 27,107 um2 on the standard core, and 108
groups, 2,160 cells and 32,529 um2 on the deep one, 4.0% and 4.7% of the final
cell area (``runs/spares_2_1.rst``). The farthest register on the placed
layouts is 140.0 um (standard) and 142.1 um (deep) from a group centre. The
groups in the FIFO channel stand in three or four lines, since its rows are
33 um wide.

The starting utilization and sign-off's cell count come from the synthesized
netlist, which has no spares. ``make utilization`` reports the final figure
with and without them. ``make spares`` lists the groups of a final layout by
kind and position, with the nearest clock and ``scan_en`` leaves that can take
one more load (:doc:`../integration`, Spare cells).

The flow holds the spares, and the clock entry buffers (see Clocks), to the
list that their placement writes: after placement, the clock tree, global
routing, routing, the hold stage and the final database, ``flow/check_spares.tcl``
stops the build if one is missing, moved, resized or no longer fixed, or if a
cell named ``spare_`` is not listed. At placement it also measures the farthest
register from a group centre against 150 um. ``make test-spares`` runs it on
five bad lists (one spare moved by a site, one resized, one missing, one not
listed, and a reach of 50 um), each of which must fail.

Worked example: the 1.2 change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 added ``CONFIG.TRIG_FALL`` by an ECO of one scan flop and eight gates
(``runs/eco_1_2.rst``). On a 2.1 layout the same change would come from spares:
the groups nearest to the registers that it touched, on the standard core's 2.1
layout, would have held all of it. The gates that the mix lacks are built from
two-input cells (NOR3 as an OR2 into a NOR2, NOR4 as two NOR2 into an AND2,
NOR2B as an inverter into a NOR2), so the eight gates of 1.2 take eleven spare
gates. Distances are from the register's place to the group's centre
(``build/acq_core/results/ihp-sg13g2/acq_core/base/6_final.def`` of the 2.1
layout):

.. list-table::
   :header-rows: 1
   :widths: 30 22 36 12

   * - 1.2 cells
     - near
     - spares
     - distance
   * - scan flop ``config_trig_fall``
     - the ``CONFIG`` registers
     - ``sdfrbp`` of ``spare_889_1168``
     - 75 um
   * - XOR2, edge select
     - ``u_ctrl.trig_sample``
     - ``xor2`` of ``spare_1037_1032``
     - 77 um
   * - XOR2, edge select
     - ``u_ctrl.trig_previous``
     - ``xor2`` of ``spare_889_1032``
     - 39 um
   * - NOR3 and NAND2, reserved bits of ``CONFIG``
     - ``u_ctrl.host_wdata``
     - ``or2``, ``nor2`` and ``nand2`` of ``spare_889_1304``
     - 43 um
   * - NOR4 and NOR2B, ``ID`` bit 1
     - ``u_ctrl.reg_rdata[1]``
     - two ``nor2`` and ``and2`` of ``spare_889_1168``; ``inv`` and ``nor2`` of ``spare_1037_1168``
     - 119 and 135 um
   * - NAND2 and AND2, ``CONFIG`` bit 3 read-back
     - ``u_ctrl.reg_rdata[3]``
     - ``nand2`` and ``and2`` of ``spare_1037_1168``
     - 80 um

Four groups in the north half of the centre strip give every cell, and no
group gives more than its mix. The spare flop sits on the capture root gate's
net, which is off while acquisition is stopped, and ``CONFIG`` is written while
it is stopped, so this fix would also move the flop's clock pin to a leaf of
the free part of ``clk`` with a load to spare, as ``make spares`` lists them.

Routing
-------

Signals use Metal2 to TopMetal1. Global routing keeps back 65% of Metal2, 50% of
Metal3, 15% of Metal4, 20% of Metal5 and 30% of TopMetal1 for the detailed
router (``flow/route_layers.tcl``). Metal2 is crowded by cell pins, and Metal5
carries the horizontal straps. The flow adds no repair of its own on the global
routes, because the router's repair there buffered about a thousand nets
against crosstalk and overflowed the routes around them. ``flow/grt_finish.tcl``
repairs hold on the global routes and then stops the build if any gcell edge
is over capacity, so detailed routing starts only from routes without
overflow.

.. figure:: ../figures/layout.png
   :width: 100%

   Routed layout: signal and clock wiring over the cells, supply grid and fill
   hidden.

Antennas are repaired after global and after detailed routing. Fill is plain
filler cells, because decap cells break the kit's rule M1.b, and no metal fill
is drawn, because the platform's fill also draws on TopMetal2.

================================ ======================
Global routing usage             16.8%, no overflow
Wire after detailed routing      1,808,885 um
Router violations                0
Antenna violations               0 (2 repaired after global routing)
================================ ======================

Deep-memory core
----------------

``acq_core_deep`` is the same core behind the wrapper instance ``u_core``, with
two 2048x64 ring banks (784.48 x 626.70 um each) in place of the 1024x64 ones.
The same ``flow/floorplan.py`` lays it out: ``--top acq_core_deep --prefix
u_core.`` makes every query look below ``u_core``, and the script derives the
arrangement from the macro sizes that it reads from the LEFs. Its die was
derived in 3:2 at 53% from the synthesis of the release 2.0 RTL freeze and then
entered in the table of fixed dies, so a later netlist is held to it as the
standard core is to its own.

================================== =======================================================
Standard cells after synthesis     509,943 um2
Macros (3 x 512x64, 2 x 2048x64)   1,433,574 um2
Core at 53%                        3,667,000 um2
Die                                2372.64 x 1583.82 um
Core                               2352.48 x 1561.14 um
Starting utilization               52.92%
================================== =======================================================

Arrangement
~~~~~~~~~~~

The standard arrangement does not fit this outline. The east column would stack
626.70 + 626.70 + 191.34 = 1444.74 um of macros in 1561.14 um, which leaves
58.2 um for each band, while band A alone needs two halos, both banks' wrapper
strips and a channel (40 + 2 x 22.68 + 7.56 = 92.92 um). The centre strip is
2352.48 - 2 x 784.48 = 783.52 um wide, too narrow for the FIFO, which is
784.48 um wide. The script therefore checks the east column first and, since
the stack does not fit, turns the FIFO (R90) and stands it in the south-east
corner of the centre strip with its pins facing east.

The east column then holds R1 at the top edge with its pins down, band A, R0
with its pins up, and band B under R0 along the bottom edge. That keeps the
ring's data flow of the standard core: the write buffers in the centre strip
feed both banks across band A, and the trigger pin enters band A. The deep
banks' read registers sit in the compressor, because the bank read takes two
cycles, so band A holds only the banks' input registers and ties. The FIFO
faces east for the same reason as in the standard core: its read register is
at its pins, and the AXI4-Stream slice is in band B beside the stream pins. Its
wrapper strip stands in the channel between the FIFO and the east column,
which opens into band B at the bottom. The packer reaches the FIFO's inputs
round its north end, where the centre strip has its full width again.

=============================================== ======= ================== =========== ==============================
Instance                                        Macro   Origin (um)        Orientation Pins face
=============================================== ======= ================== =========== ==============================
``u_core.u_hist1.u_sram.u_macro``               512x64  (10.08, 1381.14)   R0          down, lanes 2 and 3
``u_core.u_hist0.u_sram.u_macro``               512x64  (10.08, 11.34)     MX          up, lanes 0 and 1
``u_core.u_ring.u_bank1.g_deep.u_sram.u_macro`` 2048x64 (1577.76, 945.78)  R0          down, band A
``u_core.u_ring.u_bank0.g_deep.u_sram.u_macro`` 2048x64 (1577.76, 152.30)  MX          up, band A
``u_core.u_out.u_fifo.u_macro``                 512x64  (1313.28, 11.34)   R90         east, its channel and band B
=============================================== ======= ================== =========== ==============================

The turned FIFO is flush with the bottom edge only. Note that ``place_macro``
takes the lower left corner of the turned outline (191.34 x 784.48 um) as its
location.

Bands and channels
~~~~~~~~~~~~~~~~~~

* Bands: the two banks leave 1561.14 - 2 x 626.70 = 307.74 um in the east
  column. Both bands get the same height of rows, (307.74 - 3 x 20) / 2 rounded
  down to 32 rows (120.96 um). Band B is then 140.96 um (one halo, under R0) and
  band A 166.78 um (a halo on each side), 126.78 um of rows.
* FIFO channel: the FIFO's right edge stands two halos and one wrapper strip
  (six rows' depth, 23.04 um in whole sites) west of the east column, at
  x = 1577.76 - 40 - 23.04 - 191.34 = 1323.36 um. It is then moved 10.08 um
  further west so that a VDD strap of the grid crosses its short VDD! bars (see
  below), which leaves a channel of 73.14 um.
* Centre strip: 743.20 um of rows above the FIFO (y from 815.82 um), and
  478.72 um beside it, from the west column's halo to the FIFO's.
* West column: 1561.14 - 2 x 191.34 = 1178.46 um between the history macros,
  200 um more than in the standard core, so the CIC's middle band is taller.

Guides and pins
~~~~~~~~~~~~~~~

Each guide is the standard core's, found with the prefix and derived the same
way. The lanes keep their 181.44 um of rows, the sequencer its 35% density, and
the CIC fits inside the column.

========================== ================================== =============================================
Guide                      Box (um)                           Reason
========================== ================================== =============================================
``u_hist0``                10.08-794.56 x 222.68-245.36       in front of H0's pins
``u_hist1``                10.08-794.56 x 1338.46-1361.14     in front of H1's pins
``u_ring.u_bank1.*``       1577.76-2362.24 x 903.10-925.78    R1's input registers and ties, in band A
``u_ring.u_bank0.*``       1577.76-2362.24 x 799.00-821.68    R0's input registers and ties, in band A
``u_out.u_fifo``           1524.62-1547.66 x 11.34-795.82     the FIFO's ties, in its channel
``u_lane0``, ``u_lane1``   y 245.36-426.80                    over H0, one half-word each
``u_lane2``, ``u_lane3``   y 1157.02-1338.46                  under H1, one half-word each
``u_seq``                  298.66-504.25 x 689.11-894.71      on the history address pins
``u_cic``                  10.08-794.56 x 434.36-1149.46,     beside the modulator pins
                           round the sequencer's guide
``u_gate_*``               1126.32-1246.32 x 1496.88-1557.36  under the clock pin
========================== ================================== =============================================

========= ====================================================== =======================
Edge      Ports                                                  Span (um)
========= ====================================================== =======================
west      ``mod_data``, ``mod_valid``                            y 426.80 to 1157.02
east      ``trig_in``                                            y 799.00 to 925.78
east      ``m_axis_*``                                           y 11.34 to 132.30
north     ``clk``                                                x 1181.32 to 1191.32
north     ``pclk``, ``rst_n``, ``presetn``, ``apb_*``            x 814.56 to 1557.76
south     ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``  x 814.56 to 1293.28
========= ====================================================== =======================

The stream span is band B, and the south span ends a halo short of the FIFO.

Power grid of the turned FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Turned, the FIFO's Metal4 supply bars run across, parallel to the Metal5
straps, so the SRAM grid's Metal5 straps would lie along them and join only the
bars that they happen to cover (about a quarter of them in a trial). The only
layer above Metal4 that runs up is TopMetal1. ``flow/pdn.tcl`` finds the turned
macros by their orientation and gives them a grid of their own that draws no
straps. The core's TopMetal1 straps (4 um wide, every 60 um for each net) then
run on over the macro, and each bar joins every strap of its net that crosses
it through a via stack. A grid that drew its own TopMetal1 straps would not do,
because the core's straps are then cut away round the macro and the macro's
straps are left unconnected.

Every VSS! and VDDARRAY! bar and the four full-length VDD! bars cross several
straps. The other VDD! bars cover only the 38.8 um next to the pin edge, which a
60 um pitch does not always cross, so ``flow/floorplan.py`` reads the strap
pitch, offset and width from ``flow/pdn.tcl`` and moves the FIFO west, a site
at a time, until a VDD strap lies inside that band with a strap's width to
spare. On the placed layout of each core every supply bar of every SRAM carries
vias (68 VDD!, 64 VDDARRAY! and 68 VSS! bars each), and the flow's grid check
finds every shape of VDD and VSS connected.

Placed results
~~~~~~~~~~~~~~

Both cores go through the same flow. Placed at the slow corner with scan flops,
clock gates, the 5% derates and 0.29 ns of uncertainty, on the committed
constraints (``runs/deep_placement_2_0.rst``):

================================ ================== ==================
Figure                           ``acq_core``       ``acq_core_deep``
================================ ================== ==================
Die (um)                         2074.08 x 1383.48  2372.64 x 1583.82
Starting utilization             52.92%             52.92%
Placed utilization               56.8%              55.9%
Placed setup WNS, slow corner    +1.274 ns          +0.281 ns
Floorplan check                  pass               pass
Global routing overflow          none               none
================================ ================== ==================

The deep core's worst placed path is a lane's multiplier, whose column is
200 um taller than in the standard core. Before the constraints declared the
two-cycle bank read, its 96 bank read registers failed by up to 0.522 ns,
since the 2048x64 macro's clock-to-output alone takes 9.48 ns with the late
derate.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on the placed DEF:
the outline and starting utilization, macro orientation and keep-outs, pin
sides, the scan chains (count, clock root, ends) and the routing layers.
``make test-checks`` runs it on the hand-made cases in ``tests/cases/floorplan``,
where each ``bad_*`` case must fail on its own check, and runs the TopMetal2
check on a layout with two wide TopMetal2 lines 3 um apart.

``make signoff`` rebuilds the layout, runs every sign-off check and then the
checks that sign-off does not make, each on the final layout:

================= ============================================================
Target            Check
================= ============================================================
``clock-report``  insertion and skew of every branch and SRAM, each mode and
                  corner, with the limits above
``scan-shift``    random bits shifted through every chain of the final netlist
                  in the simulator; each chain must return them after exactly
                  its length, and the chains must hold every scan flop
``topmetal2``     no shape on TopMetal2 in the GDS, and 5 um between wide
                  TopMetal2 lines side by side over 50 um (with no TopMetal2,
                  this rule has nothing to judge)
``utilization``   cells and macros over the core at the final layout, at most
                  75%, in the frozen outline
``idle-power``    standard-cell power at the typical corner, with the
                  parasitics of the final layout, over the workload's two
                  stopped windows (flushed, and with a beat waiting on
                  ``m_axis_tready``) against its load window, at most 15% each
================= ============================================================

Each was seen to fail once on a bad input: the clock report on the placed
layout without a tree, the scan shift on a netlist with one scan input cut, the
TopMetal2 check in its self-test, the utilization check without the macros'
LEF, and the power check on a netlist with the root gates held open.
