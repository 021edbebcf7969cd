Interface of acq_core
=====================

This is everything that is seen at the ports and registers of ``acq_core``, in enough detail to verify the core
from outside. The core has two clocks, ``clk`` at 103 MHz and ``pclk`` at 25 MHz, which are unrelated. Every port
except the clocks and resets belongs to one of them. The description is that of release 3.0, and the end of
Registers lists the points in which earlier releases differ.

The deep-memory core ``acq_core_deep`` has exactly these ports, timing and stream. Its registers differ in ``ID``
and in ``CONFIG`` bit 4, and its longer ring allows a longer pre-trigger history. The end of Registers lists those
points.

Ports
-----

=================  =====  =====  ======  =====  =====================================================================
port               dir    width  side    clock  description
=================  =====  =====  ======  =====  =====================================================================
``clk``            in     1      north          core clock, 103 MHz (9.71 ns); pin near the middle of the north edge
``rst_n``          in     1      north          core reset, active low, asserted asynchronously
``pclk``           in     1      north          APB clock, 25 MHz (40 ns)
``presetn``        in     1      north          APB reset, active low, asserted asynchronously
``mod_data``       in     16     west    clk    one modulator bit per channel (1 is +1, 0 is -1), valid with ``mod_valid``
``mod_valid``      in     1      west    clk    sample strobe, one cycle high, at least 15 cycles apart
``trig_in``        in     1      east    clk    external trigger on the edge that ``CONFIG.TRIG_FALL`` selects, or on
                                                both edges with ``CONFIG.TRIG_BOTH``
``m_axis_tdata``   out    64     east    clk    stream data
``m_axis_tvalid``  out    1      east    clk    stream valid
``m_axis_tlast``   out    1      east    clk    last beat of a 4 KiB burst (beat 511)
``m_axis_tready``  in     1      east    clk    stream ready
``apb_paddr``      in     12     north   pclk   APB address (byte address, 32-bit registers)
``apb_psel``       in     1      north   pclk   APB select
``apb_penable``    in     1      north   pclk   APB enable
``apb_pwrite``     in     1      north   pclk   APB write
``apb_pwdata``     in     32     north   pclk   APB write data
``apb_prdata``     out    32     north   pclk   APB read data
``apb_pready``     out    1      north   pclk   APB ready
``apb_pslverr``    out    1      north   pclk   APB error
``scan_en``        in     1      south          scan shift enable, 0 in functional use
``test_mode``      in     1      south          test mode, 0 in functional use
``scan_in``        in     8      south   clk,   scan chain inputs: chains 0 to 6 on ``clk``, chain 7 on ``pclk``
                                         pclk
``scan_out``       out    8      south   clk,   scan chain outputs, same chains
                                         pclk
=================  =====  =====  ======  =====  =====================================================================

Port timing
-----------

Input and output delays count from the mean clock arrival at the registers. Every input is driven by a
``sg13g2_buf_4`` and every output drives 20 fF.

===========================  ==============  =============  ==============
ports                        clock           input delay    output delay
===========================  ==============  =============  ==============
``mod_data``, ``mod_valid``  clk             3.4 ns
``trig_in``                  clk             4.4 ns
``m_axis_*``                 clk             5.3 ns         5.3 ns
``apb_*``                    pclk            16 ns          16 ns
``scan_*``                   clk or pclk     40% of period  40% of period
all ports in ``shift``       both at 40 ns   16 ns          16 ns
===========================  ==============  =============  ==============

.. include:: interface/registers.rst

.. include:: interface/stream.rst
