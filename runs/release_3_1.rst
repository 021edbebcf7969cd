Release 3.1
===========

Release 3.1 keeps the 3.0 RTL (freeze ``3102a03``), dies, pins and placement, and changes the flow after placement
where the trace of the 3.0 clock trees pointed (``runs/clock_tree_3_1.rst``): routed layouts extracted with the
extractor that sign-off runs, a 60 ps slew aim for the tree builder, a trim that moves whole branches before leaves,
and a routed stage in passes that ends on a layout the trim measured.

Record run
----------

On ``993d5cb``, with the build folder emptied::

    make clean
    make -j2 signoff SIGNOFF_FLAGS=--record

rebuilt both cores from RTL and ended::

    SIGNOFF PASS acq_core_deep: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS acq_core: 30 passed; not applicable: frozen, rebuilt, levels, record

with every project check passing on both, in 61 min 29 s: stall benches, 12 bench runs with assertions (101 and
80 s), scan shift through 8 chains (5,794 and 5,921 flops), clock report, tree report, TopMetal2, utilization,
idle power, stricter antenna deck (no marker, highest 174.9 and 175.3 against 180), hand-off views and their check,
and the read-back in the chip top (52 figures each, worst 1.6% and 1.7%). The routed stage took three passes on
each core and its check passed (written layout equal to the trim's last measure at all three corners).

A first record run on ``48ecaf4`` is not a record: while it ran, the clock trim was edited for the next commit, the
project's own checks then found the routed stage's inputs changed and built it again, and sign-off's ``drc`` and
``lvs`` found no GDS. Everything else of that run had passed.

CI
--

From a fresh clone of ``3a3db5f`` with an empty ``HOME``, ``.ci/run`` (``make ci`` for both cores) passed in
11 min 15 s.

Release run
-----------

From a fresh clone of ``3a3db5f`` beside the project's locked limits, run with an empty ``HOME`` and nothing else in
the environment but ``PATH`` and ``PDK_ROOT``::

    git clone ... rel && cd rel && git checkout 3a3db5f
    make clean
    make -j2 signoff SIGNOFF_FLAGS=--release

ended::

    SIGNOFF PASS acq_core_deep: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS acq_core: 31 passed; not applicable: frozen, rebuilt, levels

Both cores are signed off as a release, with nothing open. ``lock`` passed on both, ``record`` 32 of 32 and 33 of
33 items, ``faults`` 11 of 11 and 4 of 4, and every project check passed on both (the same list as in the record
run; stricter antenna deck 174.9 and 175.3, read-back 52 figures each within 3%). The run took 53 min 41 s and ended
with exit status 0. Both final DEFs equal the record run's byte for byte. The bench's 12 runs with assertions took
76.9 s and 68.2 s under the release run's load.

The kit's own antenna deck (``make antenna-kit``, not part of ``make signoff``) found no marker on the record run's
layouts of both cores; the highest ratio it lists, where diffusion joins the net on another layer, is 1,897.6 and
2,050.8.

Figures
-------

=====================================  ======================  ======================  ======================  ======================
figure                                 3.0 ``acq_core``        3.0 ``acq_core_deep``   3.1 ``acq_core``        3.1 ``acq_core_deep``
=====================================  ======================  ======================  ======================  ======================
setup slack, slow, functional          +1.345 ns               +1.366 ns               +1.429 ns               +1.071 ns
hold slack, fast, both modes           +0.105 ns               +0.093 ns               +0.100 ns               +0.097 ns
scan shift setup, slow                 +17.8 ns                +17.1 ns                +17.7 ns                +16.9 ns
clock skew (0.10 ns, target 0.090)     0.093 ns                0.114 ns (open)         0.077 ns                0.060 ns
port skew                              0.048 ns                0.056 ns                0.040 ns                0.030 ns
clock insertion, slow                  --                      --                      2.07 ns                 2.29 ns
workload power, typical                26.83 mW                26.52 mW                27.27 mW                27.18 mW
idle / waiting to full load            5.3% / 9.2%             5.0% / 8.8%             5.4% / 9.3%             4.3% / 8.2%
static drop                            0.025%                  0.048%                  0.030%                  0.033%
final cell area                        683,348 um2             699,235 um2             685,045 um2             698,600 um2
stricter antenna deck, highest         173.2                   175.4                   174.9                   175.3
read-back worst figure                 1.8%                    2.0%                    1.6%                    1.7%
=====================================  ======================  ======================  ======================  ======================

The robustness builds and what stays open are in ``runs/clock_tree_3_1.rst`` and the README.
