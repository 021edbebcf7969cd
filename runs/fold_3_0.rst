TRIG_BOTH in the trunk, release 3.0
===================================

Release 2.2 carried ``CONFIG.TRIG_BOTH`` as a patch to a copy of the 2.1 sources, gated to the standard core by
ring depth. Release 3.0 applies that patch to the trunk and takes the gating out, so both cores have the bit.

What changed
------------

* RTL (``rtl/acq_ctrl.sv`` alone): ``config_trig_both`` loads from ``host_wdata[5]`` with the other ``CONFIG``
  fields, resets to 0 and has its own hold assertion. With it set the trigger event is
  ``trig_sample ^ trig_previous``; otherwise the ``TRIG_FALL`` edge as before. Bit 5 is in the read answer. A write
  is refused for bits 15:6, and for bit 4 on the standard core. ``ID`` is ``0x4B46_0103`` (standard) and
  ``0x4B46_0183`` (deep). RTL freeze ``3102a03``.
* Model and generator: the depth table of ``TRIG_BOTH`` and the self-test's "deep core has none" check are gone;
  ``python3 -m model.acq_model --selftest`` (53 checks) runs in ``make model-checks`` and was seen failing with the
  deep ``ID`` and reserved mask broken.
* Cases: the nine 2.2 cases sit in ``tests/cases``, and their depth-512 copies in ``tests/cases/deep``. In the deep
  ``write_same_rising`` case the triggering write sets ``PRETRIG_HIGH`` and ``TRIG_BOTH`` together (``0x3C``, four
  pre-trigger blocks).
* Bench: the deep list runs the same ``TRIG_BOTH`` checks in ``edges``, ``edgewrite`` and the reset runs (bit 4
  accepted, bits 15:6 refused, ``CONFIG`` reading back ``0x5432_0039``, bit 5 set before each reset). Both lists
  stay at twelve runs. Three limits were raised: the ``edges`` watchdog to 120,000 cycles on both cores, the
  ``edgewrite`` watchdog to 150,000 (the deep run needs 122,624), and the flush wait of the edge captures from
  20,000 to 30,000 cycles, after a first deep case with six pre-trigger blocks ran out at 20,000.
* Faults: ``trig_both_ignored``, ``trig_both_late``, ``trig_both_unread`` and ``trig_both_no_reset`` are patches of
  the trunk RTL, listed in both cores' sign-off configurations.

Results
-------

================================  ==================================  ==================================
figure                            ``acq_core``                        ``acq_core_deep``
================================  ==================================  ==================================
bench, 12 runs, quiet machine     27.3 s of runs (slowest ``overrun``  24.3 s (slowest ``holdoff`` 5.8 s),
                                  8.0 s), 44.5 s for sign-off's check  46.8 s for sign-off's check
line and branch coverage          99.1% and 98.2%                     99.1% and 98.2%
mutants, all and control          26 of 30, 18 of 20                  27 of 30, 18 of 20
survivors                         3, 4, 26, 27, 95, 101               1, 16, 20, 91, 98
faults caught                     4 of 4 (and the 7 older ones)       4 of 4
================================  ==================================  ==================================

The quiet bench figures are ``signoff run --only bench`` on each core with nothing else running, on ``28383a0``.
The survivors are those of 2.2 (standard) and 2.0 (deep); none lies in the ``TRIG_BOTH`` logic, which the four faults
cover instead. Each fault fails the same runs on both cores: ``ignored`` in ``edges`` and ``edgewrite``, ``late`` in
``edgewrite``, ``unread`` in both ``resets`` runs, ``edges`` and ``edgewrite``, ``no_reset`` in both ``resets`` runs.
Coverage misses the stall counters and the test-mode arm of the reset synchronizer, as before. Release-run times
are in ``runs/release_3_0.rst``.
