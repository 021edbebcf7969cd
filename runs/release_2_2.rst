Release 2.2
===========

Release 2.2 holds the standard core of release 2.1 with ``CONFIG.TRIG_BOTH`` added in metal alone
(``acq_core_metal``, ``runs/metal_2_2.rst``), and the deep core of release 2.1, rebuilt unchanged.

Record run
----------

On ``dd50d1e``, with the build folder emptied::

    make clean
    make -j2 signoff SIGNOFF_FLAGS=--record

rebuilt both 2.1 cores from RTL, applied the fix, and ended::

    SIGNOFF PASS acq_core_deep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS acq_core_metal: 31 passed; not applicable: rebuilt, levels, record

with every project check passing on both, in 30 min 26 s. On ``acq_core_metal`` the project checks ran on the
patched copy and the fixed layout: stall benches, 12 bench runs with assertions (85 s), equivalence of the fixed
netlist with the patched RTL (``EQUIVALENT (exit 0)``), scan shift through 8 chains and 5,793 flops, clock report
(12 mode-corner runs), TopMetal2, utilization (59.3%, 58.3% without spares), idle power (4.5% idle, 8.3% waiting),
stricter antenna deck (no marker, highest metal ratio 200.0, the 27 rerouted nets under half a limit), the spare
guard's four bad cases, the spare inventory with the seven used spares marked, hand-off views with their check,
and the read-back in the chip top (52 figures, worst 1.8%). Its figures are in ``runs/signoff.csv`` under
``acq_core_metal``; the deep core's equal its 2.1 record within the check's margin, and its final DEF equals the
2.1 release build's byte for byte.

Sign-off of ``acq_core_metal`` judged the fix against its start: ``frozen`` passed 9 of 9 items (ports, pins, pin
order, outline, base layers, the clock tree but for the ``TRIG_BOTH`` flop, TopVia2 and TopMetal2), and the goals
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` read 0 and ``nets_rerouted`` 27, its
bound. ``faults`` caught all eleven planted faults, the four of the new logic by the bench runs ``edges``,
``edgewrite`` and ``resets``. ``mutants`` caught 26 of 30 and 18 of 20 on the patched RTL.

Release run
-----------

From a fresh clone of ``179055c`` beside the project's locked limits, run with an empty ``HOME`` and nothing else in
the environment but ``PATH`` and ``PDK_ROOT``::

    git clone ... rel && cd rel && git checkout 179055c
    make clean
    make -j2 signoff SIGNOFF_FLAGS=--release

Both ended SIGNOFF PASS as a release, with the records compared and nothing open:

* ``SIGNOFF PASS acq_core_metal: 32 passed; not applicable: rebuilt, levels``
* ``SIGNOFF PASS acq_core_deep: 30 passed; not applicable: frozen, rebuilt, levels, faults``

``lock`` passed on both, ``record`` passed on both (32 of 32 and 33 of 33 items), ``frozen`` 9 of 9 and ``faults``
11 of 11 on ``acq_core_metal``, and every project check passed on both: stall benches, 12 bench runs with
assertions each, equivalence of the fixed netlist with the patched RTL, scan shift through 5,793 and 5,920 flops,
clock report, TopMetal2, utilization, idle power, stricter antenna deck (with the 27 rerouted nets read on it), the
spare guard's bad cases, the spare inventory, hand-off views and their check, and the read-back of the fixed core's
views (52 figures, worst 1.8%). The run took 31 min 52 s. Both final DEFs equal the record run's byte for byte, and
the deep core's equals release 2.1's.

Figures
-------

=====================================  ===================  ======================  ===================
figure                                 2.1 ``acq_core``     2.2 ``acq_core_metal``  2.2 deep (as 2.1)
=====================================  ===================  ======================  ===================
setup slack, slow, functional          +1.467 ns            +1.453 ns               +1.968 ns
hold slack, fast, both modes           +0.098 ns            +0.089 ns               +0.094 ns
scan shift setup, slow                 +16.2 ns             +16.2 ns                +16.8 ns
clock skew                             0.085 ns             0.085 ns                0.081 ns
port skew                              0.045 ns             0.046 ns                0.040 ns
workload power, typical                26.18 mW             26.18 mW                26.17 mW
idle / waiting to full load            4.5% / 8.3%          4.5% / 8.3%             3.9% / 8.1%
static drop                            0.026%               0.026%                  0.033%
cells added, removed, moved, resized   (none)               0, 0, 0, 0              (none)
nets rerouted                          (none)               27                      (none)
stricter antenna deck, highest         200.0                200.0                   196.6
read-back worst figure                 1.8%                 1.8%                    2.0%
=====================================  ===================  ======================  ===================

CI
--

From a fresh clone of ``179055c`` with an empty ``HOME``, ``.ci/run`` (``make ci``) passed in 12 min 50 s: both
cores' checks as in 2.1, then the 2.2 patch applied, the patched model and case generator checked, and sign-off's
``design``, ``bench``, ``coverage`` and ``mutants`` on ``acq_core_metal`` (26 of 30 and 18 of 20; ``lock`` does not
apply in a clone away from the locked limits).

Release 2.1's standard core alone
---------------------------------

On ``29fa8ae`` (the build of the record run in place), ``make signoff CORE=acq_core`` signed off release 2.1's
standard core from the unchanged 2.1 sources and configuration: ``SIGNOFF PASS acq_core: 31 passed; not
applicable: frozen, rebuilt, levels``, with every project check passing, in 29 min (run beside nothing else).
