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
