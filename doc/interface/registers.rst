Registers
---------

The registers are reached over APB (APB3, with ``apb_pready`` and ``apb_pslverr``) at 32-bit word offsets of the
12-bit byte address. They all live in the ``clk`` domain, so every transfer, read or write, crosses to ``clk``
through a request and acknowledge handshake and comes back with the answer. :doc:`spec/control` describes the
handshake and what each reset does to it.

Transfers
~~~~~~~~~

The slave raises its request at the end of the setup phase and holds ``apb_pready`` low until the answer has come
back through the synchronizers. With both clocks at their nominal rates an access phase has 3 to 6 wait states.
The count varies with the phase of the two clocks, and a transfer that follows the previous one at once can take
one more, because the slave first waits until the previous acknowledge is seen low. A testbench should accept any
number of wait states.

``apb_pready`` is high for exactly one cycle per transfer, in the access phase. It is low while ``presetn`` is
asserted, and from the moment ``rst_n`` falls until both halves of the handshake are out of reset.

``apb_prdata`` and ``apb_pslverr`` are valid in the cycle with ``apb_pready`` high. A transfer is refused with
``apb_pslverr`` high when:

* ``apb_paddr[1:0]`` is not 0, or the offset is not in the table below,
* a write goes to a read-only register,
* a write sets a reserved bit (bits 31:3 of ``CTRL``, or bits 15:6 and 4 of ``CONFIG``, 15:6 in
  ``acq_core_deep``), which keeps those bits free for a later version,
* a write to ``CTRL`` sets ``START`` and ``STOP`` together.

A refused write changes nothing, and a refused read returns 0. A write's answer carries ``apb_prdata`` = 0.
Reserved bits read as 0.

Register map
~~~~~~~~~~~~

=======  =================  ======  ===============  =========================================================
offset   name               access  reset value      content
=======  =================  ======  ===============  =========================================================
0x000    ``ID``             R       ``0x4B46_0103``  identification and version (``0x4B46_0183`` in ``acq_core_deep``)
0x004    ``CTRL``           W       (reads 0)        commands
0x008    ``CONFIG``         RW      0                pre-trigger length, post-trigger blocks, trigger input
0x00C    ``STATUS``         R       0                control state and flags
0x010    ``SET_COUNT``      R       0                completed output sets
0x014    ``SET_FIRST``      R       0                ``RUN_CYCLES`` when the first set of the run completed
0x018    ``SET_LAST``       R       0                ``RUN_CYCLES`` when the latest set completed
0x01C    ``RUN_CYCLES``     R       0                ``clk`` cycles in the running state
0x020    ``LANE_BUSY``      R       0                running cycles in which the lanes retire a tap or a write
0x024    ``STALL_CYCLES``   R       0                running cycles with the stall flag set
0x028    ``STALL_PEAK``     R       0                most stall cycles in one 1,006-cycle window
0x02C    ``STALL_LONGEST``  R       0                longest run of consecutive stall cycles
0x030    ``LOST_CIC``       R       0                samples lost from the CIC set buffer
0x034    ``LOST_RING``      R       0                samples lost to ring overwrite and block protection
=======  =================  ======  ===============  =========================================================

``ID`` holds ``0x4B46`` ("KF") in bits 31:16, the major version (1) in bits 15:8 and the minor version in bits
7:0. Bit 7 is set in ``acq_core_deep`` only, so its minor field reads 131 although its function is that of minor
version 3. A driver therefore decides which ``CONFIG`` fields exist from bits 6:0, on either core: ``TRIG_FALL``
exists when they read 2 or more, and ``TRIG_BOTH`` when they read 3 or more. A driver that knows bit 7 may also
set ``PRETRIG_HIGH``.

==============================================  ===============  =========  ==========  ===============================
core and release                                ``ID``           bits 6:0   bit 7       ``CONFIG`` fields beyond 1.1
==============================================  ===============  =========  ==========  ===============================
``acq_core``, release 1.1                       ``0x4B46_0100``  0          0           none
``acq_core``, releases 1.2 to 2.1               ``0x4B46_0102``  2          0           ``TRIG_FALL``
``acq_core``, release 2.2 (``acq_core_metal``)  ``0x4B46_0103``  3          0           ``TRIG_FALL``, ``TRIG_BOTH``
``acq_core``, release 3.0                       ``0x4B46_0103``  3          0           ``TRIG_FALL``, ``TRIG_BOTH``
``acq_core_deep``, releases 2.0 to 2.2          ``0x4B46_0182``  2          1           ``TRIG_FALL``, ``PRETRIG_HIGH``
``acq_core_deep``, release 3.0                  ``0x4B46_0183``  3          1           ``TRIG_FALL``, ``TRIG_BOTH``,
                                                                                        ``PRETRIG_HIGH``
==============================================  ===============  =========  ==========  ===============================

The standard core of release 3.0 keeps 2.2's ``ID``, because its function is that of 2.2. A driver written for
release 2.2 therefore sets ``TRIG_BOTH`` on a deep core of release 3.0 and never on one of release 2.x.

``CTRL``, write only. Each command bit acts when written as 1, and writing 0 does nothing. Reads return 0 without
an error.

====  ===========  ==========================================================================================
bit   name         command
====  ===========  ==========================================================================================
0     ``START``    start an acquisition: run the start-up clear, then run
1     ``STOP``     stop: flush the capture and fall idle
2     ``TRIGGER``  software trigger
31:3  reserved
====  ===========  ==========================================================================================

``CONFIG``, read and write.

=====  ================  ==========================================================================================
bits   name              meaning
=====  ================  ==========================================================================================
1:0    ``PRETRIG``       pre-trigger length in 64-sample blocks (0, 64, 128 or 192 samples per channel)
2      ``TRIG_EN``       1 lets an edge of ``trig_in`` trigger
3      ``TRIG_FALL``     the edge of ``trig_in`` that triggers: 0 rising, 1 falling, ignored while ``TRIG_BOTH`` is 1
4      ``PRETRIG_HIGH``  ``acq_core_deep`` only: bit 2 of the pre-trigger length, which is then
                         ``{PRETRIG_HIGH, PRETRIG}`` blocks, 0 to 7 (0 to 448 samples per channel). Reserved in
                         ``acq_core``.
5      ``TRIG_BOTH``     1 makes both edges of ``trig_in`` trigger
15:6   reserved
31:16  ``POST_BLOCKS``   blocks per channel captured after the trigger, 0 captures until stop
=====  ================  ==========================================================================================

Every field resets to 0, so after reset a rising edge is selected and ``trig_in`` is ignored. ``PRETRIG``,
``PRETRIG_HIGH`` and ``POST_BLOCKS`` are copied into the core when the start-up clear begins and hold for the whole
run, so a write during a run takes effect at the next start. ``TRIG_EN``, ``TRIG_FALL`` and ``TRIG_BOTH`` act at
once, also during a run. With ``TRIG_BOTH`` at 0 the core triggers exactly as release 2.1 does. A write of
``TRIG_BOTH`` or ``TRIG_FALL`` while ``trig_in`` is steady never makes an event. :doc:`spec/control` (Changing the
edge) gives the cycle from which a new value counts, and what happens when such a write meets an edge of
``trig_in``, on either core. A write that sets any reserved bit (15:6 and 4 in ``acq_core``, 15:6 in
``acq_core_deep``) is refused and changes no field.

``STATUS``, read only.

====  =================  ===========================================================================================
bits  name               meaning
====  =================  ===========================================================================================
1:0   ``STATE``          0 idle, 1 clearing (start-up clear), 2 running, 3 flushing
2     ``START_PENDING``  a start written during a flush waits for the flush to end
3     ``STOP_PENDING``   a stop written during the start-up clear waits for the clear to end. It stays 1 through
                         the one running cycle that follows the clear.
4     ``ARMED``          1 in the running state until a trigger is forwarded or the run stops, never in the
                         running cycle of a held stop (see :doc:`spec/control`)
5     ``TRIGGERED``      a trigger has been taken since the last clear began
6     ``FLUSH_DONE``     the last stop has been flushed and sent. It stays 1 through the first cycle of the next
                         clear.
7     ``STALL``          the ring's stall flag, now
====  =================  ===========================================================================================

Status counters
~~~~~~~~~~~~~~~

The counters sit in the ``clk`` domain. They are cleared in the first cycle of every start-up clear (after a held
start too) and by ``rst_n``, and keep their values otherwise, through ``presetn`` and while idle. No write clears
them. A counter never wraps. An addition that would overflow it is dropped, so ``RUN_CYCLES``, for example, stays
at 0xFFFF_FFFF after about 41.7 s of running, and ``LOST_CIC`` stays at 0xFFFF_FFF0.

==================  =====  =====================================================================================
register            width  counts
==================  =====  =====================================================================================
``SET_COUNT``       32     output sets completed in the running state (stage 3 issued the set's last result)
``SET_FIRST``       32     value of ``RUN_CYCLES`` in the cycle the first set completed
``SET_LAST``        32     value of ``RUN_CYCLES`` in the cycle the latest set completed
``RUN_CYCLES``      32     cycles in the running state
``LANE_BUSY``       32     running cycles in which the lanes retire a tap or a history write (frozen cycles not)
``STALL_CYCLES``    32     running cycles in which the stall flag holds the lanes
``STALL_PEAK``      11     largest ``STALL_CYCLES`` increase within one window (see below)
``STALL_LONGEST``   16     longest unbroken run of stall cycles
``LOST_CIC``        32     16 for every CIC set overwritten before the lanes took it, in any state
``LOST_RING``       32     samples dropped or overwritten in the ring, in any state (a flush included). The
                           incomplete set that a stop discards counts only when its block is being dropped.
==================  =====  =====================================================================================

The windows of ``STALL_PEAK`` are consecutive and 1,006 cycles long, and the first one begins in the first running
cycle. The window that is still open counts as far as it has gone, so ``STALL_PEAK`` is always up to date. A
sliding window would need a 1,006-bit history of the stall flag. The consecutive windows need two small counters,
and since any 1,006 cycles overlap at most two of them, the sliding peak lies between ``STALL_PEAK`` and twice it.

The testbench figures come from the counters as follows. Read them in the idle state after a stop, where no counter
moves, or read ``SET_COUNT`` before and after the others and repeat if it changed.

==========================  ==================================================================
figure                      formula
==========================  ==================================================================
``set_cycles``              (``SET_LAST`` - ``SET_FIRST``) / (``SET_COUNT`` - 1)
``lane_busy_pct``           100 x ``LANE_BUSY`` / ``RUN_CYCLES``
``peak_stall_pct``          100 x ``STALL_PEAK`` / 1,006
``longest_stall_cycles``    ``STALL_LONGEST``
``lost_samples``            ``LOST_CIC`` + ``LOST_RING``
==========================  ==================================================================

For example, a run that completes 120 sets, the first at ``RUN_CYCLES`` = 9,850 and the last at 129,549, has
``set_cycles`` = 119,699 / 119 = 1,005.87.

Concurrent requests
~~~~~~~~~~~~~~~~~~~

No register is written by both APB and the core. The core updates only read-only registers, and APB writes to
those are refused. A read is served in one ``clk`` cycle and returns the value held at the start of that cycle, so
a counter that increments in the same cycle reads as before the increment. Two registers read in separate
transfers come from different cycles. The outcome of each command in each state, of commands that meet in one
cycle, and of a ``TRIG_FALL`` or ``TRIG_BOTH`` write that meets an edge of ``trig_in``, is given in
:doc:`spec/control`.

Earlier releases
~~~~~~~~~~~~~~~~

The registers above are those of release 3.0. Releases 1.2 to 2.1 have no ``TRIG_BOTH``, and their standard core
differs in two points only:

* ``ID`` reads ``0x4B46_0102`` (minor version 2),
* bit 5 of ``CONFIG`` is reserved, so the reserved bits are 15:4, and the edge that ``TRIG_FALL`` selects is the
  only edge that triggers.

Release 1.1 has no edge select either and differs from release 1.2 in two points:

* ``ID`` reads ``0x4B46_0100`` (minor version 0),
* bit 3 of ``CONFIG`` is reserved, so a write that sets it is refused and the bit reads 0, and a rising edge of
  ``trig_in`` is the only edge that triggers.

Release 2.2 changed the standard core alone, in the metal layers of the 2.1 layout (signed off as
``acq_core_metal``). Its registers are the standard core's of release 3.0 above, and the deep core stayed at
release 2.1.

Ports, the stream, the other registers and the counters are the same in every release. Software that must run on
all of them reads ``ID`` first, sets ``TRIG_FALL`` only when bits 6:0 read 2 or more and ``TRIG_BOTH`` only when
they read 3 or more.

Deep-memory core
~~~~~~~~~~~~~~~~

``acq_core_deep`` keeps 512 samples per channel in its ring, against 256. Its registers are those above, with
three differences:

* ``ID`` reads ``0x4B46_0183``. Bit 7 marks the deep core, and bits 6:0 with it read 3, so a driver that follows
  the rule on bits 6:0 sets ``TRIG_FALL`` and ``TRIG_BOTH`` as on the standard core. A driver written for release
  1.2 reads the whole minor field (131), which is also 2 or more. Every setting of release 1.2 means the same on the
  deep core, so such a driver runs it as a standard core with up to 192 pre-trigger samples. A driver that knows
  bit 7 may set ``PRETRIG_HIGH``.
* ``CONFIG`` bit 4 is ``PRETRIG_HIGH``, which reads back as written. A write that sets it on the standard core is
  refused.
* The reserved ``CONFIG`` bits are 15:6.

In releases 2.0 to 2.2 the deep core had no ``TRIG_BOTH``. Its ``CONFIG`` against that of release 3.0:

=====  ==================  ======================================  ==================================================
bits   name                releases 2.0 to 2.2                     release 3.0
=====  ==================  ======================================  ==================================================
1:0    ``PRETRIG``         low bits of the pre-trigger length      the same
2      ``TRIG_EN``         1 lets an edge of ``trig_in`` trigger   the same
3      ``TRIG_FALL``       0 rising, 1 falling                     the same, ignored while ``TRIG_BOTH`` is 1
4      ``PRETRIG_HIGH``    bit 2 of the pre-trigger length         the same
5      ``TRIG_BOTH``       reserved, refused                       1 makes both edges of ``trig_in`` trigger
15:6   reserved            refused                                 refused
31:16  ``POST_BLOCKS``     blocks captured after the trigger       the same
=====  ==================  ======================================  ==================================================

``ID`` read ``0x4B46_0182`` there (bits 6:0 read 2), so a driver that follows the rule never set ``TRIG_BOTH`` on
those cores.

The start-up clear writes 2,048 words per ring bank and takes about 2,054 cycles, so ``STATUS.STATE`` shows clearing
for about twice as long. The longest hold-off of ``m_axis_tready`` without loss, counted from the trigger set, is
``64 x (9 - P) - 8`` sets for a pre-trigger length of ``P`` blocks, 120 sets at 7 and 568 at 0
(:doc:`spec/capture`, Overwrite protection and loss). A block of the capture shares its ring positions with the
block eight before it, so a hold-off past the bound drops whole blocks from block 9 on, with ``L`` in the next block
that is sent.
