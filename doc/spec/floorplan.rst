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
the core. With the first synthesis of the full RTL:

================================== ===============
Standard cells after synthesis     532,624 um2
Macros (3 x 512x64, 2 x 1024x64)   978,200 um2
Core at 53%                        2,850,600 um2
Core inset (sides / top, bottom)   10.08 um / 11.34 um
Die                                2095.20 x 1398.60 um
Core                               2075.04 x 1375.92 um
Starting utilization               52.9%
================================== ===============

The core inset is 21 sites on the sides and three rows at the top and bottom, so
the core starts on the site and row grids and ``initialize_floorplan`` does not
move it. We solve :math:`(1.5H - 2 \cdot 10.08)(H - 2 \cdot 11.34) = A_{core}`
for the die height :math:`H` and round the core up to whole sites and rows,
which is why the utilization ends a little under 53%. The macro area is exact
(784.48 x 191.34 um and 784.48 x 336.46 um), so a later RTL only moves the cell
area term. Scan flops and repair buffers bring the placed utilization to 56.7%.

Macros
------

IHP's SRAMs have every signal pin on their bottom edge, so each one is turned
to face the logic that reads it. Every macro sits flush with two core edges and
keeps a 20 um halo, which ``flow/rows.tcl`` cuts out of the rows.

================================= ======= ================== =========== ===================
Instance                          Macro   Origin (um)        Orientation Pins face
================================= ======= ================== =========== ===================
``u_hist1.u_sram.u_macro``        512x64  (10.08, 1195.92)   R0          down, lanes 2 and 3
``u_hist0.u_sram.u_macro``        512x64  (10.08, 11.34)     MX          up, lanes 0 and 1
``u_ring.u_bank1.u_sram.u_macro`` 1024x64 (1300.32, 1050.80) R0          down, band A
``u_ring.u_bank0.u_sram.u_macro`` 1024x64 (1300.32, 458.51)  MX          up, band A
``u_out.u_fifo.u_macro``          512x64  (1300.32, 11.34)   MX          up, band B
================================= ======= ================== =========== ===================

The macros are found by a name query on the path that ends in ``u_macro``, so a
renamed wrapper instance stops the floorplan with an error instead of placing
the wrong memory. The channels follow from the sizes:

* Centre strip: 1300.32 - 794.56 = 505.76 um between the columns, 465.76 um of
  rows after both halos. It holds the control, the APB side, the ring write
  buffers, the compressor and the packer.
* East bands: the east column stacks 336.46 + 336.46 + 191.34 = 864.26 um of
  macros, which leaves (1375.92 - 864.26) / 2 = 255.83 um for each of band A
  (between the ring banks) and band B (between R0 and the FIFO), 215.83 um of
  rows after the halos. Band A takes the ring read registers and the bank mux,
  band B the FIFO read register and the AXI4-Stream slice.
* West column: 1375.92 - 2 x 191.34 = 993.24 um between the history macros.

Placement guides
----------------

Guides are inclusive regions: their members must stay inside, and other cells
may use the room that is left. The members are the cells that carry the unit's
name, which is the whole lane for the kept lane hierarchy and mostly the
registers for the flattened units. Each guide holds its members' synthesized
area at 40% density, which leaves room for the scan flops (a scan flop is about
30% larger) and for the unnamed logic and repair buffers that settle around
them.

========== ================================= ==========================================
Guide      Box (um)                          Reason
========== ================================= ==========================================
u_lane0    10.08-402.32 x 222.68-449.48      over H0's low half-word, which is lane 0's
u_lane1    402.32-794.56 x 222.68-449.48     over H0's high half-word
u_lane2    10.08-402.32 x 949.12-1175.92     under H1's low half-word
u_lane3    402.32-794.56 x 949.12-1175.92    under H1's high half-word
u_seq      335.19-461.85 x 635.97-762.63     midway between the history macros, centred
                                             on their address pins (388.44 um from the
                                             macro origin)
u_cic      the rest of the middle band, on   beside the modulator pins, feeding the
           both sides of the sequencer       sequencer's set buffer
u_gate_*   987.60-1107.60 x 1311.66-1372.14  the four root clock gates under the clock pin
========== ================================= ==========================================

A lane is 35,100 um2 after synthesis, so a half-column guide (392.24 um wide) is
35,100 / (0.4 x 392.24) = 224 um tall, rounded up to 226.8 um of rows. The
sequencer guide is a 126.7 um square and holds the coefficient ROM too. A first
try at 50% density, with the CIC guide laid over the sequencer's, left 172
sequencer cells without a legal site.

Pins
----

Pins are constrained to spans of their edge (``set_io_pin_constraint``), and
the placer orders them within the span. Vertical pins are on Metal2, horizontal
ones on Metal3.

========= ====================================================== =======================
Edge      Ports                                                  Span (um)
========= ====================================================== =======================
west      ``mod_data``, ``mod_valid``                            y 449.48 to 949.12
east      ``trig_in``                                            y 814.97 to 1030.80
east      ``m_axis_*``                                           y 222.68 to 438.51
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

OpenROAD's grid analysis, fed on all TopMetal1 pins as sign-off feeds a block,
agrees away from the clock root: the worst cell drops 1.1 mV (0.09%) and the
worst SRAM supply 0.4 mV. The worst node overall is 10.2 mV (0.85%) on VDD and
3.2 mV (0.27%) on VSS, at the root clock gates. Before the clock tree each gate
drives its whole clock net alone, so the whole switching power of that net is
charged to one cell; after the tree it spreads over the clock buffers. The block
stays well inside its 1.5%, and sign-off measures it again with the workload's
activity on the routed layout.

Clocks
------

``clk`` enters at the middle of the north edge, directly over the guide of the
four root clock gates (``u_gate_lane``, ``u_gate_cic``, ``u_gate_cap``,
``u_gate_slice``). From there each gated clock forms a trunk to its own area:

============= ================================================ ===============================
Clock         Loads                                            Area
============= ================================================ ===============================
``clk``       control, synchronizers, counters, trigger input  centre strip, top
``lane_clk``  lanes, sequencer, both history macros            west column
``cic_clk``   CIC                                              west column, middle band
``cap_clk``   ring and its banks, compressor, packer, FIFO     centre strip and east column
``slice_clk`` AXI4-Stream register slice                       band B
``pclk``      APB registers                                    centre strip, top
============= ================================================ ===============================

The Liberty fanout limit of 8 holds on the clock tree too, and the constraints
repeat it (``set_max_fanout 8``). The tree is built after placement and is not
part of this floorplan.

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
7         ``pclk``  85
========= ========= ===============

The stitching also builds the ``scan_en`` tree bottom-up: its 5,597 loads (the
flops and the four clock gates) are cut in the same serpentine order into groups
of eight, each under an ``sg13g2_buf_4`` at the group's centre, and the buffers
are grouped the same way up to the port (801 buffers).

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on the placed DEF:
the outline and starting utilization, macro orientation and keep-outs, pin
sides, the scan chains (count, clock root, ends) and the routing layers.
``make test-checks`` runs it on the hand-made cases in ``tests/cases/floorplan``,
where each ``bad_*`` case must fail on its own check.
