Control, clocks and resets
==========================

Control is split between two modules. ``acq_regs`` runs on ``pclk`` and is only the APB slave and its half of the
handshake. ``acq_ctrl`` runs on the free-running ``clk`` and holds everything else: the registers, the control state
machine, the trigger input, the enables of the four root clock gates and the status counters, most of them behind
register-level gates of their own. Keeping the registers
on the ``clk`` side means that a reset of ``pclk`` alone loses no configuration and does not disturb a running
acquisition.

Control state
-------------

The control state machine has four states, shown in ``STATUS.STATE``:

==========  =====  =====  ===================================================================================
state       clear  run    what the core does
==========  =====  =====  ===================================================================================
idle        0      0      nothing, all four gates closed once the output is empty
clearing    1      0      start-up clear: zeros into both history macros and both ring banks, and the CIC, its
                          set buffer, the sequencer, ring pointers, compressor, packer and FIFO cleared
running     0      1      acquisition, with the CIC gate open
flushing    0      0      open blocks coded with their true length, the open burst padded to 512 beats and
                          sent with ``m_axis_tlast``, starting from the one-cycle ``flush`` pulse
==========  =====  =====  ===================================================================================

A start leaves idle for clearing. The clear takes about 1,030 cycles, because each ring bank has 1,024 words to
write, and about 2,054 cycles in the deep core, whose banks have 2,048. The history and ring sides each raise a done flag (``hist_clear_done``, ``ring_clear_done``) and hold it
until ``clear`` falls. In the cycle after both are high, ``clear`` falls and ``run`` rises together, and the
status counters have been zero since the clear began. ``PRETRIG``, ``PRETRIG_HIGH`` and ``POST_BLOCKS`` are copied
to ``cfg_pretrig`` and ``cfg_post_blocks``. They are copied at the edge that begins the clear, from ``CONFIG`` as it
stood before that edge.

A stop in the running state drops ``run`` and pulses ``flush`` for one cycle. The capture side raises
``flush_done`` when everything is coded, padded and sent (FIFO and register slice empty), and the state returns to
idle in the next cycle. ``flush_done`` stays high through the first cycle of the next clear, and shows in
``STATUS.FLUSH_DONE``.

Commands that meet a state
~~~~~~~~~~~~~~~~~~~~~~~~~~

A command acts in the ``clk`` cycle in which the handshake serves its write.

==================  =================  ===========================  =====================  =====================
command             idle               clearing                     running                flushing
==================  =================  ===========================  =====================  =====================
``START``           begin the clear    ignored                      ignored                held until
                                                                                           ``flush_done``, then
                                                                                           the clear begins
``STOP``            ignored            held until the clear ends,   flush                  cancels a held start
                                       then one running cycle
                                       (not armed) and a flush
``TRIGGER``         dropped            dropped                      forwarded if armed     dropped
``trig_in`` event   dropped            dropped                      forwarded if armed     dropped
                                                                    and ``TRIG_EN``
==================  =================  ===========================  =====================  =====================

The held start protects the end of a capture. Software may stop while the DMA is slow and at once write start for
the next capture. Starting the clear then would write zeros over ring blocks that are still to be sent, so the
start waits in ``STATUS.START_PENDING`` until the flush is done, and the next clear begins in the cycle after
``flush_done``.

A stop during the clear is held in ``STATUS.STOP_PENDING``. The clear runs to its end because the history and ring
sides drop their done flags only on a clock edge with ``clear`` low. We therefore go through one running cycle, in
which no trigger is taken, and flush. The flush finds nothing to send and ``flush_done`` follows at once.

Where events meet in one cycle:

* ``START`` and ``STOP`` in one write is refused with ``apb_pslverr``.
* A stop, written or held, wins over a ``TRIGGER`` served, or a ``trig_in`` change judged, in the same cycle. The
  trigger is dropped, so ``trigger`` is only ever high while ``run`` is.
* ``TRIGGER`` and a ``trig_in`` event in the same cycle give one trigger.
* A ``CONFIG`` write served in the ``flush_done`` cycle that begins a held start's clear, or later, is not copied
  into that run. It stays in ``CONFIG`` for the next start.
* A ``STOP`` served in the cycle of ``flush_done`` cancels a held start, and the state goes idle.

Trigger
-------

``trig_in`` is a ``clk``-domain input with a 4.4 ns input delay. It is registered at the pin (``trig_sample``) and
once more (``trig_previous``), and ``CONFIG.TRIG_FALL`` selects which edge of it is an event:

.. code-block:: text

   event = (trig_sample ^ TRIG_FALL) & ~(trig_previous ^ TRIG_FALL)

With ``TRIG_FALL`` at 0, its reset value, the event is a low sample followed by a high one (a rising edge, as in
release 1.1). With ``TRIG_FALL`` at 1 it is a high sample followed by a low one. Either way each level must last
at least one cycle to be seen. When ``trig_in`` is first sampled at its new level at clock edge k, the one-cycle
``trigger`` pulse is high from edge k+1 to edge k+2, provided the core is running and armed and ``CONFIG.TRIG_EN``
is 1. A software trigger is high in the cycle after the one that serves its write.

``CONFIG.TRIG_BOTH`` (release 2.2 on the standard core, 3.0 on both) makes both edges events, and ``TRIG_FALL`` is
then ignored:

.. code-block:: text

   event = TRIG_BOTH ? (trig_sample ^ trig_previous)
                     : (trig_sample ^ TRIG_FALL) & ~(trig_previous ^ TRIG_FALL)

``TRIG_BOTH`` resets to 0, which leaves the edge select of release 2.1, and the latency from the pin is the same
for both edges. The deep core has the same bit and formula as the standard one.

The trigger is armed (``STATUS.ARMED``) in the running state until a trigger is forwarded or the run stops, never
in the running cycle of a held stop, so a run takes at most one trigger. ``STATUS.TRIGGERED`` shows that a trigger
has been taken since the last clear began. Another capture needs a stop and a
new start.

Changing the edge
~~~~~~~~~~~~~~~~~

``TRIG_FALL`` acts at once, like ``TRIG_EN``. The cycle that carries out a ``CONFIG`` write ends with the edge that
loads ``CONFIG`` and raises ``reg_ack`` (Register handshake), and the new value counts from the cycle after that
edge. The select is applied to both samples in the same cycle, so a change of ``TRIG_FALL`` while ``trig_in`` is
steady never makes an event, because the two samples are equal and the formula gives 0 for either value. Each change
of ``trig_in`` is judged in exactly one cycle, the one after the edge at which ``trig_sample`` first holds the new
level, and under the ``TRIG_FALL`` value held in that cycle. It therefore makes at most one event.

When the write and a change of ``trig_in`` fall in the same cycle, both reach their registers at the same edge, and
the change is judged under the new value. Take a running, armed core with ``TRIG_EN`` and ``TRIG_FALL`` both at 1.
``trig_in`` rises in the cycle that carries out a write of ``TRIG_FALL`` = 0, so at edge k ``trig_sample`` goes high
and ``CONFIG`` loads the new value. In the cycle after edge k, ``trig_sample`` is 1, ``trig_previous`` is 0 and
``TRIG_FALL`` is 0, which gives

.. code-block:: text

   event = (1 ^ 0) & ~(0 ^ 0) = 1 & 1 = 1

The rising edge triggers, with ``trigger`` high from edge k+1 to k+2 as usual. If ``trig_in`` had risen one cycle
earlier, the same write would come too late. That edge is then judged in the cycle before edge k, under
``TRIG_FALL`` = 1, and gives no event, and from edge k on both samples are high.

Written the other way, from ``TRIG_FALL`` = 0 to 1 in the cycle in which ``trig_in`` rises, the cycle after edge k
gives (1 ^ 1) & ~(0 ^ 1) = 0, and the next one gives 0 with both samples high. That rising edge is lost, and the
next event is the following fall of ``trig_in``. Had ``trig_in`` risen one cycle earlier, the edge would have been
judged under ``TRIG_FALL`` = 0 and triggered at edge k.

``TRIG_BOTH`` acts at once in the same way. Both forms of the event give 0 while the two samples are
equal, so a write of ``TRIG_BOTH`` or ``TRIG_FALL`` while ``trig_in`` is steady never makes an event, and each
change of ``trig_in`` is judged in exactly one cycle, under the ``TRIG_FALL`` and ``TRIG_BOTH`` held in that cycle.
An edge that ``TRIG_FALL`` selects is an event under either value of ``TRIG_BOTH``, so a write of ``TRIG_BOTH``
matters only for an edge that ``TRIG_FALL`` does not select. Take a running, armed core with ``TRIG_EN`` at 1,
``TRIG_FALL`` at 0 and ``TRIG_BOTH`` at 0. ``trig_in`` falls in the cycle that carries out a write of ``TRIG_BOTH``
= 1, so at edge k ``trig_sample`` goes low and ``CONFIG`` loads the new value. In the cycle after edge k,
``trig_sample`` is 0, ``trig_previous`` is 1 and ``TRIG_BOTH`` is 1, which gives

.. code-block:: text

   event = 0 ^ 1 = 1

The falling edge triggers, with ``trigger`` high from edge k+1 to k+2. If ``trig_in`` had fallen one cycle earlier,
the write would have come one cycle after the edge. The edge is then judged in the cycle before edge k, under
``TRIG_BOTH`` = 0, as (0 ^ 0) & ~(1 ^ 0) = 0, and gives no event, and from edge k on both samples are low.

Written the other way, from ``TRIG_BOTH`` = 1 to 0 in the cycle in which ``trig_in`` falls, the cycle after edge k
gives (0 ^ 0) & ~(1 ^ 0) = 0 and the falling edge is lost. Had it fallen one cycle earlier, it would have been judged
under ``TRIG_BOTH`` = 1 and triggered at edge k. A rising edge with ``TRIG_FALL`` at 1 gives the same outcomes:

=========================  ==========================================  ==============================  ==========
write                      ``trig_in`` change first sampled at         judged under ``TRIG_BOTH``       outcome
=========================  ==========================================  ==============================  ==========
``TRIG_BOTH`` 0 to 1       edge k, the edge that loads ``CONFIG``      1, both edges                    trigger
``TRIG_BOTH`` 0 to 1       edge k-1, the write one cycle after it      0, the edge of ``TRIG_FALL``     no event
``TRIG_BOTH`` 1 to 0       edge k                                      0, the edge of ``TRIG_FALL``     no event
``TRIG_BOTH`` 1 to 0       edge k-1                                    1, both edges                    trigger
=========================  ==========================================  ==============================  ==========

These cases hold for both cores. On the deep core one write can also set ``PRETRIG_HIGH`` together with
``TRIG_BOTH``. The two bits act at different times: ``TRIG_BOTH`` counts from the cycle after edge k, while
``PRETRIG_HIGH``, like ``PRETRIG``, is copied into the core only when the next start-up clear begins. Take a deep
core started with ``CONFIG`` = ``0x0000_001C``, so four pre-trigger blocks (``PRETRIG_HIGH`` 1, ``PRETRIG`` 0),
``TRIG_EN`` and ``TRIG_FALL`` at 1 and ``TRIG_BOTH`` at 0. ``trig_in`` rises in the cycle that carries out a write
of ``0x0000_003C``. In the cycle after edge k, ``trig_sample`` is 1, ``trig_previous`` is 0 and ``TRIG_BOTH`` is 1,
so the rising edge triggers, although ``TRIG_FALL`` selects the falling one. The capture then holds the four
pre-trigger blocks copied at the start. Had the write cleared ``PRETRIG_HIGH`` (``0x0000_002C``), the trigger and
this capture would be the same, and only the next start would take no pre-trigger blocks.

Clock gates
-----------

Four root gates (``acq_clock_gate`` around ``sg13g2_slgcp_1``) near the clock root cut ``clk`` into the gated
domains. ``acq_ctrl`` computes their enables. An enable that is high in a cycle lets the next rising edge through.

=======  ==============  ==================================================  =====================================
gate     enable          enabled when                                        feeds
=======  ==============  ==================================================  =====================================
lane     ``lane_en``     (``clear`` or ``run``) and not ``stall``            sequencer, coefficient ROM, lanes,
                                                                             both history macros
CIC      ``cic_en``      ``clear`` or ``run``                                CIC
capture  ``cap_en``      ``clear`` or ``run`` or ``flush`` or ``cap_busy``   ring and its banks, compressor,
                                                                             packer, FIFO side of the output
slice    ``slice_en``    ``run`` or ``slice_busy``                           AXI4-Stream register slice
=======  ==============  ==================================================  =====================================

``clear`` and ``run`` are decoded from the state register, and ``stall`` is the ring's own registered flag, so
``lane_en`` is a single gate after two registers. The stall therefore freezes the lanes at the next edge after the
flag is set. The capture gate takes ``flush`` so that the ring sees the one-cycle pulse even when it has nothing
in hand. After that, ``cap_busy`` must cover the flush work. The capture side defines ``cap_busy`` to include a
FIFO read in flight, and ``slice_busy`` to include a FIFO word not yet loaded into the slice, so that the last
words of a burst still reach the stream after a stop.

Every gate is also open while ``core_rst_n`` is low. The gated registers are reset asynchronously in any case, but
a simulation that starts with the reset already low sees no reset edge, and the open gate then resets them at a
clock edge. This costs nothing outside reset.

A registered event of a gated unit stays visible while its clock is stopped. ``acq_ctrl`` therefore counts an
event only in a cycle in which that unit's gate is enabled: lane events with ``lane_en``, CIC events with
``cic_en`` and capture events with ``cap_en``. Each is counted exactly once.

Idle power
~~~~~~~~~~

In the idle state with nothing left to send, all four enables are low. Only the free-running part of ``clk``
(``acq_ctrl``, the synchronizers and the trigger input register) and the ``pclk`` domain (``acq_regs``) are
clocked, and inside the free part only the 23 registers that no register-level gate covers see every edge
(:doc:`clock_gates`). The register slice keeps its root clock while a beat waits for ``m_axis_tready``, but the
gate of the beat register stays shut then, and the capture gate stays closed unless the FIFO has a word for the
slice.

Modes
~~~~~

In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1 and both clocks run at 25 MHz.
``scan_en`` drives the test enable of every gate, root and register-level, so every gated clock runs during shift, and ``test_mode``
takes each reset straight from its pin, past the reset synchronizers.

Register handshake
------------------

Every APB transfer becomes one four-phase handshake from ``pclk`` to ``clk``:

#. At the end of the setup phase, ``acq_regs`` registers the address, the write flag and the write data, and
   raises ``reg_req``. It does this only while the previous acknowledge is seen low.
#. ``reg_req`` passes a two-flop ``acq_sync`` into ``clk``. With edge a the first ``clk`` edge that samples
   ``reg_req`` high, ``acq_ctrl`` loads its copy at edge a+2 and carries out the write, or selects the read value,
   in the cycle that ends with edge a+3. This is the cycle in which a command acts. Edge a+3 sets ``reg_ack``, with
   the read data and the error flag beside it.
#. ``reg_ack`` passes an ``acq_sync`` into ``pclk``. When ``acq_regs`` sees it high, in the access phase, it
   registers read data and error, drives ``apb_pready`` high for one cycle and withdraws ``reg_req``.
#. ``acq_ctrl`` drops ``reg_ack`` when it sees the request withdrawn.

The request fields stay unchanged from the rise of ``reg_req`` until the acknowledge is seen, and the answer stays
unchanged while ``reg_ack`` is high. Each side takes the other's data only under an enable that follows from its own
synchronizer. The two data registers behind the handshake (request fields in ``acq_regs``, answer in
``acq_ctrl``) have no reset, so that a reset of one side cannot change data that the other side is about to take.

Resets
------

=============  ==========  ======================  ====================================  ==================
pin            clock       synchronizer            resets                                minimum length
=============  ==========  ======================  ====================================  ==================
``rst_n``      ``clk``     ``u_rst_core``          ``acq_ctrl``, every gated unit,       160 ns
                           (``core_rst_n``)        the ``clk`` synchronizers
``rst_n``      ``pclk``    ``u_rst_apb_core``      ``acq_regs`` and the ``pclk``         (same pulse)
                                                   synchronizer
``presetn``    ``pclk``    ``u_rst_apb``           ``acq_regs`` and the ``pclk``         40 ns
                                                   synchronizer
=============  ==========  ======================  ====================================  ==================

``acq_regs`` is reset by ``apb_rst_n``, the AND of the two ``pclk`` synchronizers' outputs, so either pin resets it.

Each reset is asserted asynchronously and released on the third rising edge of its clock after the pin rises.
Both clocks must run during and after a reset, because the releases and the handshake need their edges. Memories
are not reset. The next start's clear writes them.

Reset of ``clk`` alone
~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` returns the ``clk`` domain to its reset state: idle, ``CONFIG`` and every counter 0, all four gate
enables low, ``m_axis_tvalid`` low. A burst in progress is cut off and its remaining beats are lost. Its side of
the handshake goes idle with ``reg_ack`` low.

``rst_n`` also resets the ``pclk`` half of the handshake, through a second synchronizer in the ``pclk`` domain
(``u_rst_apb_core``). ``apb_pready`` therefore falls with ``rst_n`` and stays low until both halves are out of
reset, and no transfer completes while the registers behind it are in reset. A transfer in flight when ``rst_n``
falls is abandoned by both halves. The master keeps ``apb_psel`` and ``apb_penable`` high, and the transfer is
served as a new one once both halves are out of reset. A write in flight is therefore carried out exactly once,
after the reset, and a read returns a value from after the reset.

The first access may begin at any time. It is answered after the ``pclk`` half leaves reset, three ``pclk`` edges
after ``rst_n`` rises, and reads the reset values: ``ID`` as always, 0 from every other register.

Reset of ``pclk`` alone
~~~~~~~~~~~~~~~~~~~~~~~

``presetn`` returns ``acq_regs`` to idle: ``reg_req`` and ``apb_pready`` low. The ``clk`` domain goes on: the
state, ``CONFIG`` and the counters keep their values and a run continues. The ``clk`` side sees the request
withdrawn and finishes the handshake on its own. If it had already taken the request, the write is carried out
once, otherwise not at all.

The first access may begin in the first ``pclk`` cycle after ``presetn`` rises. It waits with ``apb_pready`` low
until ``acq_regs`` leaves reset on the third ``pclk`` edge, and is then served normally, returning the register's
current value.

Both resets
~~~~~~~~~~~

With both asserted, in any order and overlap, each side behaves as above. The first access after both have ended
is answered once both sides are out of reset, with the ``clk`` reset values.

Minimum lengths
~~~~~~~~~~~~~~~

Every register that has a reset is reset asynchronously, so the lengths come from the handshake alone.

``rst_n`` must last 160 ns (four ``pclk`` cycles, 17 ``clk`` cycles). Both halves of the handshake are reset
asynchronously, so no acknowledge can be left in a synchronizer when the reset ends. The length comes from the
``pclk`` half: its synchronizer must see ``rst_n`` low at one ``pclk`` edge at least, so that ``apb_pready`` and
the request are cleared in a defined state and not only by a pulse that no ``pclk`` edge sees. One ``pclk`` period
(40 ns) is the least length for that, and we ask for four periods to leave room for the flops' recovery time and a
metastable first stage.

``presetn`` must last 40 ns (one ``pclk`` cycle). The ``clk`` side sees the request withdrawn and drops its
acknowledge within four ``clk`` cycles (39 ns) of ``presetn`` falling, even when it had just taken the request.
``acq_regs`` leaves reset at least two ``pclk`` periods (80 ns) after ``presetn`` rises, so it always finds the
acknowledge low and cannot take a stale one as the answer to a new request.
