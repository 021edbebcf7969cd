Release 2.0
===========

Release 2.0 is commit ``5d33cb3``. It holds both cores: ``acq_core``, the standard core with the function of
release 1.2, built from RTL on the fixed 1.1 die, and ``acq_core_deep``, the same RTL with ``RING_DEPTH`` 512 on a
die of 2372.64 x 1583.82 um. Both share the RTL freeze at ``7a55fce`` (RTL of ``1152516``).

Record run
----------

On ``b31814e`` (the flow of ``15befd0`` and its record), with the build folder emptied::

    make clean
    make -j2 signoff SIGNOFF_FLAGS=--record

built both layouts from RTL and ended ``SIGNOFF PASS acq_core: 30 passed`` and ``SIGNOFF PASS acq_core_deep: 29
passed`` (not applicable: frozen, rebuilt, levels, record, and faults for the deep core), with every project check
passing on both (stall and assertion benches, scan shift, clock report, TopMetal2, utilization, idle power,
stricter antenna deck, hand-off views and their check), in 33 min 43 s. Its figures are in ``runs/signoff.csv``
(commit ``5d33cb3``).

Release run
-----------

From a fresh clone of ``5d33cb3``, run with an empty ``HOME`` and nothing else in the environment but ``PATH`` and
``PDK_ROOT``::

    git clone ... rel && cd rel && git checkout 5d33cb3
    make clean
    make -j2 signoff SIGNOFF_FLAGS=--release

Both ended SIGNOFF PASS as a release, with the records compared and nothing open:

* ``SIGNOFF PASS acq_core: 31 passed; not applicable: frozen, rebuilt, levels``
* ``SIGNOFF PASS acq_core_deep: 30 passed; not applicable: frozen, rebuilt, levels, faults``

``record`` passed on both (32 of 32 items: every recorded figure measured again and within its margin), and every
project check passed on both. The run took 29 min 2 s. Each figure equals the record run's: the flow is
deterministic at eight threads, and both runs wrote the same layouts.

Figures
-------

=====================================  =================  =================  =================
figure                                 1.2 (``ac904e7``)  2.0 ``acq_core``   2.0 ``acq_core_deep``
=====================================  =================  =================  =================
setup slack, slow, functional          +1.401 ns          +1.394 ns          +1.143 ns
hold slack, fast, both modes           +0.073 ns          +0.085 ns          +0.093 ns
scan shift setup, slow                 +17.9 ns           +17.3 ns           +15.8 ns
clock skew                             0.099 ns           0.084 ns           0.091 ns
port skew                              0.045 ns           0.047 ns           0.050 ns
clock latency, slow, mean              (not recorded)     1.79 ns            1.98 ns
workload power, typical                24.67 mW           24.71 mW           25.51 mW
idle / wait of full-load cell power    6.0% / 9.4%        4.6% / 8.2%        6.7% / 10.2%
static drop per rail                   0.03%              0.024%             0.025%
cells after synthesis                  29,575 and 9       29,500             29,949
cell area, final                       648,575 um2        651,163 um2        671,275 um2
die                                    2,869,448 um2      2,869,448 um2      3,757,835 um2
final utilization                      58.2%              58.3%              57.3%
mutants caught, all / control          26 of 30, 19/20    26 of 30, 18/20    27 of 30, 18/20
stricter antenna deck, highest ratio   197.0              198.6              198.5
=====================================  =================  =================  =================

The 1.2 column is ``runs/release_1_2.rst``.

Bench run times under load
--------------------------

Sign-off's mutant check repeats the bench runs under each mutant while the other core is signed off beside it.
In part 1 a deep ``holdoff`` run under a mutant took 30.2 s and came within about 3 s of the check's time-out for a
run. Both configurations now set ``patience = 3``, which triples every time-out of sign-off. Walltimes of the two
runs that ran both cores side by side (the machine loaded as in a release):

=======================================  ========================  ========================
figure                                   record run                release run
=======================================  ========================  ========================
standard list, sign-off's bench check    30.4 s; ``overrun`` 8.0   33.0 s; ``overrun`` 11.5
deep list, sign-off's bench check        39.7 s; ``drain448``      53.4 s; ``holdoff``
                                         11.4                      14.0
slowest run, mutant check's own bench    ``overrun`` 9.6,          ``overrun`` 13.3,
                                         ``holdoff`` 9.9           ``holdoff`` 12.4
slowest run under a mutant               22.7 s (deep              21.2 s (standard
                                         ``holdoff``, mutant 100)  ``overrun``, mutant 26)
=======================================  ========================  ========================

The slowest run under a mutant took 22.7 s. Part 1's 30.2 s run came within about 3 s of the time-out without
reaching it, so the tripled time-out is over 90 s, about four times that run. No run was shortened. The deep list's 53.4 s in the release run
is over the 40 s that sign-off's guide asks of all runs together; on a quiet machine it took 21.7 to 26.4 s
(``doc/verification.rst``). Sign-off does not print its time-out; we have not measured it.

Hand-off views
--------------

``make handoff check-handoff`` ran in both sign-offs and passed on both cores (models within 2 ps of the block's own
port timing). ``make handoff-readback`` ran on the record run's layouts:

* ``acq_core_deep``: ``readback lef: acq_core_deep 2372.64 x 1583.82 um, 190 pins``; ``readback_compare: PASS, 52
  figures, 0 outside 3% of the clock period`` (worst 1.7%, ``mod_data[0]`` setup at the slow corner).
* ``acq_core``: ``readback_compare: FAIL, 52 figures, 7 outside 3% of the clock period``; the ``clk`` inputs at the
  slow corner read 3.0 to 3.3% from the block's own timing. The part 1 layout read the same, 8 outside (see
  ``doc/integration.rst``, Views).

The deep core's abstract obstructs Metal1 to TopMetal1 over its whole outline, which holds the turned FIFO, and has
its pins on the edges of the standard core (pin table in ``doc/integration.rst``).

CI
--

``.ci/run`` (``make ci`` for both cores) from a fresh clone of ``5d33cb3``, with an empty ``HOME`` and only ``PATH``
and ``PDK_ROOT`` in the environment, passed in 9 min 53 s on a machine with nothing else running.

Pictures
--------

``doc/figures/layout.png`` and ``doc/figures/layout_deep.png`` (and the placement pictures) were drawn from the
release run's build with ``make figures`` and ``make figures CORE=acq_core_deep``.
