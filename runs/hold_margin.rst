Hold margin into the SRAMs
==========================

After the RTL of the register handshake changed, the layout was built again
with the flow's hold margin at 0.1 ns. Sign-off's slack check passed, but with
19 ps of hold at the fast corner (1.32 V, -40 C)::

  hold/func/fast_1p32V_m40C  0.019218 ns (at least 0), mod_data[3] to u_cic.bits[3]$_DFF_P_/D

The flow repairs hold on its own estimate of the wires, and sign-off extracts
them with the kit's rules and 12% less capacitance at the fast corner. The
difference cost about 80 ps on the modulator inputs and the SRAM data inputs.
We raised ``HOLD_SLACK_MARGIN`` to 0.15 ns. That took 570 hold buffers instead
of 425 and left setup where it was.

=========================== ================ ================
Figure                      Margin 0.10 ns   Margin 0.15 ns
=========================== ================ ================
flow, routed, fast hold     +0.044 ns        +0.069 ns
sign-off hold (fast)        +0.019 ns        +0.047 ns
sign-off setup (slow)       +1.272 ns        +1.266 ns
hold buffers                425              570
=========================== ================ ================

Only the slack check was run on the two layouts.
