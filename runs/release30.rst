Release 3.0
===========

Release 3.0 is the design, flow, testbench and sign-off configuration of
commit ``ff92c44`` for all four configurations: the three-lane base
``canopy_tse``, its stall revision ``canopy_tse_eco``, the four-lane
derivative ``canopy_tse_x4`` with its spare cells, and the derivative's metal
revision ``canopy_tse_x4_metal``. Against release 2.0 (commit ``fa4e3f7``,
``release.rst``) it adds the spares in the derivative (``x4_spares.rst``),
the metal revision (``x4_metal.rst``), the three-lane cases' sharper tests
(``bench.rst``), the mends of the five RTL faults V1 to V5 of the design
review with the layouts made anew on them (``rtl_mend.rst``,
``mended_layouts.rst``), the staging refusal tested on every lane, and the
removal of the word-step module that no configuration instantiated.

Each configuration's release run was made at that commit, one whole sign-off
at a time, in a fresh clone whose ``build/`` was a link to a new, empty
folder (not committed). ``--release`` runs every check of a plain run,
compares the main figures with ``runs/signoff.csv`` (the ``record`` group),
and lets nothing stand open.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release run
     - Outcome
   * - ``canopy_tse``
     - ``make level_signoff RELEASE=1 SIGNOFF_JOBS=8 THREADS=8``, 43 minutes
     - SIGNOFF PASS, 29 passed, ``"release": true``, nothing unrun; own
       checks and views pass
   * - ``canopy_tse_eco``
     - ``make eco_signoff RELEASE=1 SIGNOFF_JOBS=8 THREADS=8``, 48 minutes
     - SIGNOFF PASS, 30 passed, ``"release": true``, nothing unrun; proof,
       own checks and views pass
   * - ``canopy_tse_x4``
     - ``make x4_signoff RELEASE=1 SIGNOFF_JOBS=8 THREADS=8``, 85 minutes
     - SIGNOFF PASS, 29 passed, ``"release": true``, nothing unrun; own
       checks and views pass
   * - ``canopy_tse_x4_metal``
     - ``make x4_metal_signoff RELEASE=1 SIGNOFF_JOBS=8 THREADS=8``, 80
       minutes
     - SIGNOFF PASS, 30 passed, ``"release": true``, nothing unrun; proof,
       own checks and views pass

The layouts
-----------

Commit ``ff92c44`` took ``rtl/tse_gmp_step.sv`` out of the RTL and out of
both design files. No configuration instantiated it, and it held q' at 31
where the plan's word-level sigma-delta step gives q' = 32 (the generator's
and checker's own word terms follow the plan).

In the fresh clone, ``make final eco THREADS=8`` and ``make x4_final x4_metal
THREADS=8``, side by side, built all four configurations from synthesis to
GDS in 4.9 and 4.0 minutes. Every netlist and database below came out byte
for byte equal to the working build of commit ``b15099a``, the commit before
the removal, in which every stage's inputs were unchanged at that commit
(first 16 hex digits of SHA-256):

.. list-table::
   :header-rows: 1

   * - File
     - ``b15099a``
     - ``ff92c44``, fresh clone
   * - base, synthesized netlist
     - ``42d9bb89a05b34a1``
     - same
   * - base, routed database ``route.odb``
     - ``85bbde8d6db575ca``
     - same
   * - base, final netlist
     - ``b334f8f2e707d432``
     - same
   * - base, final DEF
     - ``f6db70e7e658ec7e``
     - same
   * - stall revision, synthesized netlist
     - ``dcb427db3d5592c0``
     - same
   * - stall revision, routed database
     - ``b270aec413533784``
     - same
   * - stall revision, final netlist
     - ``ad5a28fe382a72ce``
     - same
   * - stall revision, final DEF
     - ``89c03e20365bdf4c``
     - same
   * - derivative, synthesized netlist
     - ``cb70862ca2ab0c41``
     - same
   * - derivative, routed database
     - ``234f3fe5f1a65fa1``
     - same
   * - derivative, final netlist
     - ``e0d150b2c02448ca``
     - same
   * - derivative, final DEF
     - ``f406c0c28f251dd4``
     - same
   * - metal revision, synthesized netlist
     - ``c4e52774d1e9a266``
     - same
   * - metal revision, delta netlist
     - ``16e2f786e9a75801``
     - same
   * - metal revision, routed database
     - ``3e9d2f49b7f704bd``
     - same
   * - metal revision, final netlist
     - ``e2be4d6ed810c48d``
     - same
   * - metal revision, final DEF
     - ``268a8b9924377b4a``
     - same

The GDS files differ as bytes, and klayout's layout comparison
(``LayoutDiff``) of each against the working build's found them equal in
cells, instances and shapes. The same synthesis in the working build, on
the new file lists, gave the same four synthesized netlists, so no later
stage ran again there. The layouts' pictures are those of their records:
``rtl_mend.png`` (base), ``mended_eco.png`` (stall revision),
``release30_x4.png`` (derivative, below) and ``mended_metal.png``.

CI was rehearsed on commit ``ff92c44`` in another fresh clone, with an
empty ``HOME``, beside the base's release run: every sequence exit 0, in
14.6 minutes.

Base
----

.. code-block:: text

   $ make level_signoff RELEASE=1 SIGNOFF_JOBS=8 THREADS=8
   synth ... gds: inputs unchanged
   signoff 1.6d: canopy_tse (block, asap7)
   PASS  equiv        6 of 6 items passed, 280 s
   PASS  crossings    7 of 7 items passed, 617 s
   PASS  slack        36 of 36 items passed, 926 s
   PASS  coverage     3 of 3 items passed, 938 s
   PASS  bench        16 of 16 items passed, 1734 s
   PASS  drc          3 of 3 items passed, 1809 s
   PASS  gatesim      24 of 24 items passed, 1877 s
   PASS  mutants      2 of 2 items passed, 2042 s
   PASS  ir           2 of 2 items passed, 2296 s
   PASS  sdc          21 of 21 items passed, 2446 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS canopy_tse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   report.json: "release": true, "not_run": []
   slack setup/func/SS 14.67 ps, hold/func/FF 6.86 ps, hold/func/SS 19.79 ps
   mutants 100% (30 of 30), control 100% (20 of 20)
   coverage 99.04% of lines, 98.71% of branches
   ir drop 1.60%; power 190.38 mW; synthesized cells 78,552, placed 87,231

   clock check: ss clk insertion                               329.1 ps  limit 380.0  ok
   clock check: ss clk skew over 19143 sinks                    40.2 ps  limit  60.0  ok
   clock check: ff clk insertion                               211.3 ps  limit 380.0  ok
   clock check: ff clk skew over 19143 sinks                    29.2 ps  limit  60.0  ok
   clock check: passed
   slvt: SLVT share 1.39%, limit 28.0%
   scan shift: PASS
   xcheck: PASS
   FLOORPLAN CHECK PASSED
   views: 21 files in build/flow/views

The other 18 groups passed as well (lines left out above); lock, design,
size, placement, structure, grid, lvs, electrical, parasitics, corners,
macros, rtl, routing, power, exceptions, constrained, clocks and goals.

Stall revision
--------------

.. code-block:: text

   $ make eco_signoff RELEASE=1 SIGNOFF_JOBS=8 THREADS=8
   synth netlist diff route final gds: inputs unchanged
   signoff 1.6d: canopy_tse_eco (block, asap7)
   PASS  frozen       4 of 4 items passed, 322 s
   PASS  equiv        6 of 6 items passed, 406 s
   PASS  slack        36 of 36 items passed, 643 s
   PASS  bench        15 of 15 items passed, 869 s
   PASS  coverage     3 of 3 items passed, 894 s
   PASS  drc          3 of 3 items passed, 2333 s
   PASS  gatesim      22 of 22 items passed, 2479 s
   PASS  mutants      2 of 2 items passed, 2583 s
   PASS  sdc          21 of 21 items passed, 2692 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS canopy_tse_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   report.json: "release": true, "not_run": []
   slack setup/func/SS 13.73 ps, hold/func/FF 6.77 ps, hold/func/SS 25.09 ps
   eco_cells 1242 (at most 1500); frozen: clock_tree, pins, outline 0 changes
   mutants 100%, control 100%; coverage 99.05% of lines, 98.53% of branches
   ir drop 1.60%; power 190.44 mW; synthesized cells 78,219, placed 87,784

   proof of the synthesized netlist against the patched RTL: equivalent
   proof of the routed netlist against the synthesized one: equivalent
   clock check: ss clk skew over 19146 sinks                    44.3 ps  limit  60.0  ok
   clock check: ff clk skew over 19146 sinks                    31.8 ps  limit  60.0  ok
   clock check: passed
   slvt: SLVT share 1.38%, limit 28.0%
   scan shift: PASS
   FLOORPLAN CHECK PASSED
   views: 21 files in build/eco/views

The reset check (``xcheck``) is not part of the stall revision's sign-off
target and was not run on its RTL.

Derivative
----------

.. image:: release30_x4.png
   :width: 600

.. code-block:: text

   $ make x4_signoff RELEASE=1 SIGNOFF_JOBS=8 THREADS=8
   synth ... gds: inputs unchanged
   signoff 1.6d: canopy_tse_x4 (block, asap7)
   PASS  bench        16 of 16 items passed, 781 s
   PASS  coverage     3 of 3 items passed, 1183 s
   PASS  slack        36 of 36 items passed, 1781 s
   PASS  gatesim      24 of 24 items passed, 2340 s
   PASS  drc          3 of 3 items passed, 2467 s
   PASS  mutants      2 of 2 items passed, 2732 s
   PASS  sdc          21 of 21 items passed, 4991 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS canopy_tse_x4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   report.json: "release": true, "not_run": []
   slack setup/func/SS 22.52 ps, hold/func/FF 5.40 ps, hold/func/SS 14.58 ps
   mutants 100% (30 of 30), control 90% (18 of 20; 97 and 102 survive, 91 equivalent)
   coverage 99.48% of lines, 99.14% of branches
   ir drop 1.51%; power 253.31 mW; synthesized cells 104,023, placed 116,614

   clock check: ss clk insertion                               354.9 ps  limit 380.0  ok
   clock check: ss clk skew over 25556 sinks                    48.6 ps  limit  60.0  ok
   clock check: ff clk insertion                               232.4 ps  limit 380.0  ok
   clock check: ff clk skew over 25556 sinks                    40.4 ps  limit  60.0  ok
   clock check: passed
   slvt: SLVT share 1.37%, limit 28.0%
   scan shift: PASS
   xcheck: PASS
   FLOORPLAN CHECK PASSED
   views: 21 files in build/x4/views

The picture is of this run's final layout (``make x4_floorplan_picture`` in
the release clone). The sign-off command took 4,991 s here against 3,977 s
in the derivative's whole sign-off at ``bdadb2a``, on the same layout; the
cause of the difference was not looked into.

Metal revision
--------------

.. code-block:: text

   $ make x4_metal_signoff RELEASE=1 SIGNOFF_JOBS=8 THREADS=8
   metal sources: unchanged; synth delta patch route final gds: inputs unchanged
   signoff 1.6d: canopy_tse_x4_metal (block, asap7)
   PASS  frozen       6 of 6 items passed, 447 s
   PASS  bench        16 of 16 items passed, 904 s
   PASS  equiv        6 of 6 items passed, 1097 s
   PASS  slack        36 of 36 items passed, 1251 s
   PASS  coverage     3 of 3 items passed, 1332 s
   PASS  gatesim      24 of 24 items passed, 2427 s
   PASS  drc          3 of 3 items passed, 2541 s
   PASS  mutants      2 of 2 items passed, 2735 s
   PASS  sdc          21 of 21 items passed, 4566 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS canopy_tse_x4_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

   report.json: "release": true, "not_run": []
   slack setup/func/SS 21.38 ps, hold/func/FF 5.36 ps, hold/func/SS 15.86 ps
   goals: cells_added 0 (at most 0), cells_moved 0 (at most 0)
   frozen: base_layers, clock_tree, pins, pin_order, outline, ports 0 changes
   mutants 100% (30 of 30), control 90% (18 of 20; 97 and 102 survive, 91 equivalent)
   coverage 99.48% of lines, 99.14% of branches
   ir drop 1.51%; power 253.31 mW; synthesized cells 104,410, placed 116,614

   proof of the synthesized netlist against the patched RTL: equivalent
   proof of the routed netlist against the synthesized one: equivalent
   clock check: ss clk skew over 25556 sinks                    48.7 ps  limit  60.0  ok
   clock check: ff clk skew over 25556 sinks                    40.4 ps  limit  60.0  ok
   clock check: passed
   slvt: SLVT share 1.37%, limit 28.0%
   scan shift: PASS
   xcheck: PASS
   FLOORPLAN CHECK PASSED
   views: 21 files in build/x4_metal/views

Its layout picture is ``mended_metal.png``.

An earlier attempt
------------------

Release 3.0 was first begun at commit ``fa47538``, before the RTL mends.
Only the base's release run was made there: SIGNOFF PASS, 29 passed,
``"release": true``, nothing unrun, own checks and views passing (setup
+11.58 ps at SS, hold +7.33 ps at FF, clock skew 21.1 ps at SS), in 62
minutes. The mends that followed changed every layout, so the attempt
stopped there and its other three runs were not made.
