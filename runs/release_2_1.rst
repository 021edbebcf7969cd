Release 2.1
===========

Release 2.1 is commit ``8a8d19c``. It holds both cores from the 2.0 RTL (freeze ``7a55fce``, RTL of ``1152516``)
on the 2.0 dies and pins, with spare cell groups and a buffer at each clock pin (``runs/spares_2_1.rst``).

Record run
----------

On ``26b8011`` (the flow of the release commit; later commits change the pictures, ``make spares`` and the
documents), with the build folder emptied::

    make clean
    make -j2 signoff SIGNOFF_FLAGS=--record

built both layouts from RTL and ended ``SIGNOFF PASS acq_core: 30 passed`` and ``SIGNOFF PASS acq_core_deep: 29
passed``, with every project check passing on both, in 32 min 8 s. Its figures are in ``runs/signoff.csv``.

Release run
-----------

From a fresh clone of ``8a8d19c`` beside the project's locked limits, run with an empty ``HOME`` and nothing else
in the environment but ``PATH`` and ``PDK_ROOT``::

    git clone ... rel && cd rel && git checkout 8a8d19c
    make clean
    make -j2 signoff SIGNOFF_FLAGS=--release

Both ended SIGNOFF PASS as a release, with the records compared and nothing open:

* ``SIGNOFF PASS acq_core: 31 passed; not applicable: frozen, rebuilt, levels``
* ``SIGNOFF PASS acq_core_deep: 30 passed; not applicable: frozen, rebuilt, levels, faults``

``lock`` passed on both (the project's limits equal the locked ones), ``record`` passed on both (32 of 32 and 33 of
33 items: every recorded figure measured again and within its margin), and every project check passed on both:
stall benches, 12 bench runs with assertions each, scan shift through 5,793 and 5,920 flops, clock report (12
mode-corner runs), TopMetal2, utilization (spares 27,107 and 32,529 um2; 58.3% and 57.2% without them), idle power
(4.5% / 8.3% and 3.9% / 8.1%), stricter antenna deck (no marker; highest metal ratio 200.0 and 196.6), hand-off
views and their check. The run took 29 min 12 s. Each figure equals the record run's: the flow is deterministic at
eight threads, and both runs wrote the same layouts.

A first release run from a clone elsewhere on the machine (``/var/cache``), with the same command and environment,
ended ``SIGNOFF PASS acq_core: 30 passed; not applicable: lock, frozen, rebuilt, levels`` and ``SIGNOFF PASS
acq_core_deep: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults`` in 29 min 29 s, records compared
(``record`` 32 of 32 and 33 of 33 items), every project check passing. Sign-off finds the locked limits beside the
project, so there its ``lock`` check did not apply; the run above is the one of record.

Figures
-------

=====================================  =================  =================  =================  =================
figure                                 2.0 ``acq_core``   2.1 ``acq_core``   2.0 deep           2.1 deep
=====================================  =================  =================  =================  =================
setup slack, slow, functional          +1.394 ns          +1.467 ns          +1.143 ns          +1.968 ns
hold slack, fast, both modes           +0.085 ns          +0.098 ns          +0.093 ns          +0.094 ns
scan shift setup, slow                 +17.3 ns           +16.2 ns           +15.8 ns           +16.8 ns
clock skew                             0.084 ns           0.085 ns           0.091 ns           0.081 ns
port skew                              0.047 ns           0.045 ns           0.050 ns           0.040 ns
clock latency, slow, mean              1.79 ns            2.02 ns            1.98 ns            1.78 ns
workload power, typical                24.71 mW           26.18 mW           25.51 mW           26.17 mW
idle / wait of full-load cell power    4.6% / 8.2%        4.5% / 8.3%        6.7% / 10.2%       3.9% / 8.1%
static drop per rail                   0.024%             0.026%             0.025%             0.033%
cells after synthesis                  29,500             29,500             29,949             29,949
cell area, final                       651,163 um2        677,969 um2        671,275 um2        699,330 um2
spare groups, cells, area              (none)             90, 1,800,         (none)             108, 2,160,
                                                          27,107 um2                            32,529 um2
final utilization (without spares)     58.3%              59.3% (58.3%)      57.3%              58.1% (57.2%)
clock pin capacitance, slow view       87.3 fF (``clk``)  11.1 fF            13.8 fF            11.1 fF
read-back worst, share of the period   3.3%               1.8%               1.7%               2.0%
mutants caught, all / control          26 of 30, 18/20    26 of 30, 18/20    27 of 30, 18/20    27 of 30, 18/20
stricter antenna deck, highest ratio   198.6              200.0              198.5              196.6
=====================================  =================  =================  =================  =================

The standard core's highest gate antenna ratio on the stricter deck prints as 200.0; the deck marks a ratio at or
over the limit of 200 and marked none, so it lies under the limit with no margin to spare (listed as weak in the
README).

Hand-off views
--------------

``make handoff check-handoff`` ran in both sign-offs and passed on both cores. ``make handoff-readback`` on the
record run's layouts: ``readback_compare: PASS, 52 figures, 0 outside 3% of the clock period`` on both cores, the
worst 1.8% on the standard core (``mod_data[0]``, setup at the slow corner) and 2.0% on the deep core (``trig_in``,
setup at the slow corner).

CI
--

``.ci/run`` (``make ci`` for both cores, now with ``make test-spares``) from a fresh clone of ``8a8d19c``, with an
empty ``HOME`` and only ``PATH`` and ``PDK_ROOT`` in the environment, passed in 8 min 44 s on a machine with nothing
else running. ``make test-spares`` printed ``test-spares: PASS, the placed lists pass and all 5 bad cases fail`` on
both cores.

Pictures
--------

``doc/figures/layout.png``, ``layout_deep.png``, ``placement.png``, ``placement_deep.png``, ``spares.png`` and
``spares_deep.png`` were drawn with ``make figures`` and ``make figures CORE=acq_core_deep`` from the release run's
build; they equal, byte for byte, the ones drawn from the record run's build and committed before the release.
