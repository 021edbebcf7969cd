Reset checks in sign-off: four-state reset check and removal of rst_n at the pclk registers (release 4.0)
=========================================================================================================

Two checks that the requirements and the integration notes promise were not made after part 2 (``ecb1dd4``):

* The four-state reset simulation ran in no target. ``OWN_CHECKS`` of ``make signoff`` listed clock report, tree
  report, scan shift, TopMetal2, utilization, idle power, the stricter antenna deck, the stall and assertion
  benches and the hand-off views, and its bench instantiated ``acq_core`` alone, so the deep and fast levels had no
  such run at all.
* In shift mode ``constraints/common.sdc`` waived hold from ``clk`` to ``pclk`` by clock. ``rst_n`` is an input of
  ``clk``, and with ``test_mode`` high ``u_rst_apb_core`` passes it straight to the APB registers and to its own
  three stages, all clocked by ``pclk``, so their removal checks went with the waiver. The routed stage's removal
  guard (``flow/check_removal.tcl``) counted only the ends that were timed and passed.

Changes
-------

* ``make xcheck`` runs the four-state reset check on the level's own top (``tools/xcheck.sh`` takes the level's
  design description, ``tb/acq_xcheck_tb.sv`` the level's top, period and ``ID``). It is one of ``OWN_CHECKS`` and
  a step of ``make ci``. The planted fault ``tests/faults/tlast_no_reset.patch`` stands in each level's sign-off
  configuration with ``make xcheck`` as its command (``7e614fe``).
* The hold waiver between the clocks names the launching registers in both sign-off modes and in the routed hold
  repair (``eco.sdc``), so that paths from ``rst_n`` keep their checks at the ``pclk`` registers. Synthesis and the
  layout stages up to detailed routing read ``flow.sdc``, which keeps the waiver by clocks: with the waiver by
  registers there, synthesis gave another standard netlist (29,563 cells against 29,511, ``tools/README.rst``), and
  those stages leave the reset pins' removal out anyway (``reset_hold.sdc``) (``6d7cd95``).
* ``flow/check_removal.tcl`` walks from ``rst_n`` and ``presetn`` through the arcs that shift mode leaves enabled
  to every check end, and fails when an end has no timed removal path, beside the 0.05 ns bound. Antenna diodes,
  which end the walk and carry no check, are counted apart (``6d7cd95``, ``b7d4389``).

The synthesized netlists of all three levels are unchanged byte for byte (``cmp`` against the builds at
``ecb1dd4``). In the routed hold repair's view 128 ends are timed that were waived before on the fast grade: the 40
``pclk`` reset pins that ``rst_n`` reaches and 88 scan enables of ``pclk`` flops, where ``scan_en`` is free in that
view. All were met, and the repair's passes did the same as before: the pass logs are equal line for line and the
last pass's database is equal byte for byte on the standard core and the fast grade.

Four-state reset check
----------------------

Before: no target ran it, no signed-off run lists it, and the bench could not take ``acq_core_deep`` or
``acq_core_fast``. After, ``make xcheck`` on each level in the working tree of ``7e614fe``:

==================  ===============================================  ==================================
level               run                                              planted fault ``tlast_no_reset``
==================  ===============================================  ==================================
``acq_core``        ``XCHECK PASS acq_core``, 512 beats, 0.7 s       fails, 4,419 unknown outputs
``acq_core_deep``   ``XCHECK PASS acq_core_deep``, 512 beats, 0.6 s  fails, 5,444 unknown outputs
``acq_core_fast``   ``XCHECK PASS acq_core_fast``, 512 beats, 0.6 s  fails, 4,436 unknown outputs
==================  ===============================================  ==================================

The fault's runs were made by hand on a patched copy. Sign-off's ``faults`` check plants it again in each run below.

Removal of the reset pins in shift mode
---------------------------------------

The layouts built at ``ecb1dd4`` (``make final`` for each level in a clean clone, eight threads) were timed with
the new ``flow/check_removal.tcl`` against the constraints of ``ecb1dd4`` and of this change. Slow and fast corners
give the same counts:

==================  =================================================  ===============================================
level               constraints of ``ecb1dd4``                         this change
==================  =================================================  ===============================================
``acq_core``        FAIL: ``rst_n`` 1,227 ends, 1,187 timed, 40        PASS: 1,227 and 40 ends, all timed; worst
                    untimed (``u_regs.apb_prdata[0]`` ... and the      +0.362 / +0.113 ns (slow / fast), at
                    three ``u_rst_apb_core`` stages); ``presetn`` 40   ``u_rst_apb.stages[0]`` from ``presetn``
                    of 40
``acq_core_deep``   FAIL: ``rst_n`` 1,236 ends, 1,196 timed, 40        PASS: 1,236 and 40 ends, all timed; worst
                    untimed; ``presetn`` 40 of 40                      +0.517 / +0.169 ns
``acq_core_fast``   FAIL: ``rst_n`` 1,230 ends, 1,190 timed, 40        PASS: 1,230 and 40 ends, all timed; worst
                    untimed; ``presetn`` 40 of 40                      +0.308 / +0.109 ns, at ``u_rst_core``
==================  =================================================  ===============================================

The earlier script passed on the same layouts and constraints, reporting 1,227, 1,236 and 1,230 ends, since it
counted only the ends that had a timed path. The 40 newly timed ends of ``rst_n`` at the ``pclk`` registers, in
shift mode on the final layouts:

==================  =====================  =====================  ==============================================
level               slow corner, worst     fast corner, worst     worst end
==================  =====================  =====================  ==============================================
``acq_core``        +1.755 ns              +0.730 ns              ``u_rst_apb_core.stages[0]``
``acq_core_deep``   +2.122 ns              +0.863 ns              ``u_rst_apb_core.stages[2]``
``acq_core_fast``   +1.591 ns              +0.655 ns              ``u_rst_apb_core.stages[2]``
==================  =====================  =====================  ==============================================

These count ``rst_n`` from the mean arrival of ``clk``, as its port budget does. A probe that gave ``rst_n`` a
second arrival at the mean arrival of ``pclk`` (not in the constraints) read +0.244, +0.470 and +0.289 ns at the
slow corner and +0.066, +0.159 and +0.082 ns at the fast one, so the ends meet 0.05 ns from either clock. No
repair was needed.

Layouts
-------

All three levels were built again from a clean build folder (``make final`` for each, eight threads, side by side):
through detailed routing at ``6d7cd95``, and the routed stage and final layout at ``b7d4389``, whose only change
to a stage input is the guard's script. Each ended on the final DEF of part 2 byte for byte: ``acq_core``
``4c82cd24...`` and ``acq_core_deep`` ``b7fc304e...`` (both 3.1's), ``acq_core_fast`` ``9ad9ec5c...`` (build B of
``runs/fast_rtl_4_0.rst``). The first build at ``6d7cd95`` stopped in the routed stage on the fast and standard
levels: the walk from each reset pin also ended at the pin's antenna diode, which has no check, and the guard
counted it as an untimed end (``b7d4389`` counts diodes apart). The deep build of that commit was stopped by hand
before its guard, as the guard's script had changed under it.

Sign-off
--------

Each level was signed off twice in the working tree at ``bf00d1b``, with the locked limits and the pending rows of
part 2 (the mutant survivors' project rows alone). ``make signoff CORE=...`` without flags ended ``SIGNOFF FAIL`` on
all three on the ``record`` check alone, with every other check and every project check passing::

    FAIL  record       31 of 32 items passed, 0 s
            fail excepted_endpoints: 388, recorded as 428 (within 0.02)

The deep core and the fast grade read 772 against 812. The 40 fewer excepted endpoints on each level are the
``pclk`` reset pins that the waiver by registers leaves timed, and no other recorded figure moved. ``make signoff
CORE=... SIGNOFF_FLAGS=--record`` then wrote the records anew (``runs/signoff.csv``: those three rows only)::

    PASS  slack        42 of 42 items passed, 194 s
    PASS  exceptions   3 of 3 items passed, 318 s
    PASS  faults       12 of 12 items passed, 192 s
    SIGNOFF PASS acq_core: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS acq_core_deep: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS acq_core_fast: 30 passed; not applicable: frozen, rebuilt, levels, record

(``slack``, ``exceptions`` and ``faults`` from the standard core's run; the deep core's ``faults`` has 5 items, the
TRIG_BOTH faults and ``tlast_no_reset``.) Every project check passed beside each run, ``XCHECK PASS`` on each
level among them: clock report, tree report, scan shift, TopMetal2, utilization, idle power, the stricter antenna
deck, the stall and assertion benches, the four-state reset check, and the hand-off views with their check and
read-back. The figures are those of part 2: setup +1.429, +1.071 and +0.333 ns, hold +0.100, +0.097 and +0.104 ns
(standard, deep, fast). The routed stage's guard in these builds::

    removal fast rst_n: 1230 ends reached, 1230 timed (and 1 diodes)
    removal fast presetn: 40 ends reached, 40 timed (and 1 diodes)
    removal fast: 1270 ends, worst 0.109 ns from rst_n at u_core.u_rst_core.stages[1]$_DFF_PN0_/RESET_B
    removal: PASS, every end timed, at least 0.050 ns at both corners

CI
--

``.ci/run`` from a fresh clone of ``ae3923d`` with an empty ``HOME`` passed in 837 s (13 min 57 s) on an otherwise
idle machine, with ``XCHECK PASS`` for each of the three levels among its steps.

Not done here
-------------

* ``scan_en``'s hold at the 88 ``pclk`` scan flops is timed in the routed repair's view only; both sign-off modes
  hold ``scan_en`` constant.
* Synthesis and the layout stages up to detailed routing keep the waiver by clocks, as above.
* The four-state check runs in functional mode from known inputs. It judges the control outputs only.
* No hand-off view was compared with part 2's: they were written again by ``make signoff`` and passed their check
  and read-back. The SDC views of both modes now name the launching registers in the hold waiver, so each is
  about 480 kB (fast grade).
