Release 1.2 change
==================

``trig_fall.patch`` is the change of release 1.2 (``CONFIG.TRIG_FALL``) to the 1.1 sources: the RTL of
``acq_ctrl``, the model, the case generator, the testbench and the design description. The 1.1 files stay as they
are. ``make r12-src`` applies the patch to a copy in ``build/flow/r12/src``, whose ``design.json`` names the copy's
files, and the 1.2 synthesis, benches and sign-off (``signoff/acq_core_eco.toml``) read that copy. The layout change
is ``flow/eco_trig_fall.tcl``, run on the routed 1.1 database.

``cases/`` holds the cases that only the patched bench reads (runs ``edges`` and ``edgewrite``). Their ``.hex``
files are generated: ``make r12-cases`` writes them with the patched ``scripts/gen_cases.py`` from the ``.json``
descriptions beside them, and ``make r12-model-checks`` (in CI) fails when they differ from a fresh copy.

To change the patch, edit a copy of the sources made with ``make r12-src`` and write the difference against the
1.1 files back into ``trig_fall.patch``.
