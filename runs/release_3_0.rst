Release 3.0
===========

Release 3.0 builds both cores from the 3.0 RTL (freeze ``3102a03``, ``TRIG_BOTH`` on both cores,
``runs/fold_3_0.rst``) on the 2.1 dies and pins, with kept trees for both resets and ``scan_en``
(``runs/trees_3_0.rst``) and an antenna margin of 12% (``runs/antenna_3_0.rst``).

Record run
----------

On ``0a2883b``, with the build folder emptied::

    make clean
    make -j2 signoff SIGNOFF_FLAGS=--record

rebuilt both cores from RTL and ended::

    SIGNOFF PASS acq_core: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF OPEN acq_core_deep (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record
            fail clock_skew_ns: 0.11424 (at most 0.1) [open: ...]

with every project check passing on both, in 35 min 49 s: stall benches, 12 bench runs with assertions (79 and
103 s), scan shift through 8 chains (5,794 and 5,921 flops), clock report (12 mode-corner runs), tree report,
TopMetal2, utilization, idle power, stricter antenna deck (no marker, highest 173.2 and 175.4 against 180), hand-off
views and their check, and the read-back in the chip top (52 figures each, worst 1.8% and 2.0%). Sign-off's
``faults`` caught 11 of 11 (standard) and 4 of 4 (deep) planted faults, and ``mutants`` 26 of 30 and 18 of 20, and
27 of 30 and 18 of 20. The bench's 12 runs took 45.4 s (slowest ``overrun`` 19.2 s) and 49.8 s (slowest
``drain448`` 12.7 s) under the load of the run, against 27.3 and 24.3 s on a quiet machine
(``runs/fold_3_0.rst``).

A first record run on ``28383a0`` ended the same way but for the deep core's stricter antenna deck: the clock
buffer ``clkbuf_4_2__f__00428_`` read 181.7 on a net that the hold repair on the routed layout had routed again,
where the router cures only over 200. That repair now runs the 12% antenna cure after its own routes.

Release run
-----------

From a fresh clone of ``1d314c5`` beside the project's locked limits, run with an empty ``HOME`` and nothing else in
the environment but ``PATH`` and ``PDK_ROOT``::

    git clone ... rel && cd rel && git checkout 1d314c5
    make clean
    make -j2 signoff SIGNOFF_FLAGS=--release

ended::

    SIGNOFF PASS acq_core: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF FAIL acq_core_deep (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels
            fail clock_skew_ns: 0.11424 (at most 0.1) [open: ...]

The standard core is signed off as a release. The deep core is not: under the release bars its one open item, the
clock skew in ``signoff/pending``, fails the goals, and every other check passed. ``lock`` passed on both,
``record`` 32 of 32 and 33 of 33 items, ``faults`` 11 of 11 and 4 of 4, and every project check passed on both
(the same list as in the record run; stricter antenna deck 173.2 and 175.4, read-back worst 1.8% and 2.0%). The run
took 29 min 7 s and ended with exit status 2 from the deep core's result. Both final DEFs equal the record run's
byte for byte. The bench's 12 runs took 49.8 s (slowest ``overrun`` 16.4 s) and 71.4 s (slowest ``holdoff``
16.8 s) under the release run's load.

The kit's own antenna deck (``make antenna-kit``, not part of ``make signoff``) found no marker on the record run's
layouts of both cores; the highest ratio it lists, where diffusion joins the net on another layer, is 1,615.5
and 2,235.9 (1,912.8 on 2.2).

Figures
-------

=====================================  ======================  ===================  ===================
figure                                 2.2 ``acq_core_metal``  3.0 ``acq_core``     3.0 ``acq_core_deep``
=====================================  ======================  ===================  ===================
setup slack, slow, functional          +1.453 ns               +1.345 ns            +1.366 ns
hold slack, fast, both modes           +0.089 ns               +0.105 ns            +0.093 ns
scan shift setup, slow                 +16.2 ns                +17.8 ns             +17.1 ns
clock skew                             0.085 ns                0.093 ns             0.114 ns (open)
port skew                              0.046 ns                0.048 ns             0.056 ns
workload power, typical                26.18 mW                26.83 mW             26.52 mW
idle / waiting to full load            4.5% / 8.3%             5.3% / 9.2%          5.0% / 8.8%
static drop                            0.026%                  0.025%               0.048%
final cell area                        677,969 um2             683,348 um2          699,235 um2
reset tree levels (core, ``pclk``)     19, 1                   4, 2                 4, 2
stricter antenna deck, highest         200.0                   173.2                175.4
read-back worst figure                 1.8%                    1.8%                 2.0%
=====================================  ======================  ===================  ===================

The 2.2 deep core (2.1's) read +1.968 ns, +0.094 ns, 0.081 and 0.040 ns, 26.17 mW, 3.9% and 8.1%, 0.033% and 196.6.
The deep core's setup slack fell from +1.968 to +1.366 ns and the standard core's from +1.453 to +1.345 ns, and
the workload power rose by 0.65 and 0.35 mW; the cause of either was not traced. Every target but the deep core's
clock skew holds.

CI
--

``.ci/run`` (``make ci`` for both cores, now with ``make test-trees``) from a fresh clone of ``1d314c5`` under
``/var/cache`` with an empty ``HOME`` passed in 10 min 40 s, with the machine otherwise idle but for the end of the
kit's antenna deck on the deep core. ``lock`` was not applicable there, since that clone does not stand beside the
locked limits.
