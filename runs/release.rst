Release 1.1
===========

Release 1.1 is the design, flow, testbench and sign-off configuration of
commit ``91df531``. Against release 1.0 (commit ``d3b01a9``, below) it adds
tests and records only: the test-mode reset test in the base bench, and the
stall cases ``stall_restart_other`` and ``stall_commit`` in the stall
revision's bench patch. Design, constraints, flow and sign-off configurations
are those of release 1.0.

``signoff run --release`` ran on both configurations, one after the other, in
the clean clone whose whole ``make signoff`` of commit ``f43004b`` is
recorded in ``signoff_closing.rst``, after a fast-forward of that clone to
``91df531``. The commits between the two change ``runs/`` and the README
only, so the release judged the databases that run had built. The release
bars leave nothing open, and signoff/pending is empty.

.. code-block:: text

   $ signoff run signoff/canopy_tse.toml --release -j 6
   PASS  gatesim      24 of 24 items passed, 4039 s
   PASS  mutants      2 of 2 items passed, 4366 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS canopy_tse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   $ signoff run signoff/canopy_tse_eco.toml --release -j 8
   PASS  frozen       4 of 4 items passed, 490 s
   PASS  gatesim      22 of 22 items passed, 3111 s
   PASS  mutants      2 of 2 items passed, 3462 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS canopy_tse_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports say ``"release": true`` with an empty ``not_run`` list. The
mutant draws caught 30 of 30 over all modules and 20 of 20 in control logic
in both revisions. The stall revision's ``frozen`` check counted 600 cells
added, 121 removed, 240 resized and 62 moved; its clock-tree, pins and
outline items each report 0 changes, the clock-tree item within the 12
changes that the configuration's exceptions allow for the flops that the ECO
adds or moves onto leaves of the clock. The base took 5,395 s and the stall revision 4,579 s.

The figures lines give setup slack +11.58 ps (base) and +15.78 ps (stall
revision) at SS, hold slack +7.33 ps and +5.91 ps at FF, power 190.91 mW and
190.94 mW, synthesized cells 77,984 and 78,107, and ECO cells 662; the record
checks compared them with ``signoff.csv`` (17 of 17 and 18 of 18 items
passed), the same figures as ``signoff_closing.rst``.

Release 1.0
===========

Release 1.0 is the design, flow and sign-off configuration of commit
``d3b01a9``. ``signoff run --release`` ran on both configurations in the clean
clone of that commit whose ``make signoff`` is recorded in
``signoff_both.rst``, one after the other, on the databases that run had
built. The release bars leave nothing open, and signoff/pending is empty.

.. code-block:: text

   $ signoff run signoff/canopy_tse.toml --release -j 6
   PASS  mutants      2 of 2 items passed, 2043 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS canopy_tse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   $ signoff run signoff/canopy_tse_eco.toml --release -j 8
   PASS  frozen       4 of 4 items passed, 401 s
   PASS  mutants      2 of 2 items passed, 2149 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS canopy_tse_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports say ``"release": true`` with no check left unrun.

After release 1.0
-----------------

Commit ``2eb0f85`` adds the test-mode reset test to the resets run of the
testbench and changes nothing else. On its bench, ``signoff run --only
bench,mutants`` passed for both revisions and caught mutant 8
(``bench.rst``). ``signoff run --only gatesim,bench`` on the release's
netlists gave the following.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1261 s     (base)
   PASS  gatesim      22 of 22 items passed, 1466 s     (stall revision)

Commits ``ec76823`` and ``ff89185`` add the stall cases that catch
mutants 90 and 98 to the stall revision's bench patch. A plain whole ``make
signoff`` of commit ``f43004b``, which holds all three test changes, gave
SIGNOFF PASS for both revisions with the record compared
(``signoff_closing.rst``), and release 1.1 above followed on it.

What the releases do not settle
-------------------------------

* At release 1.0 the stall revision's mutants 90 and 98 survive (18 of 20 in
  control logic, above the bar of 70%). Release 1.1 catches both.
* The sign-off ``rtl`` check is not a full proof in either revision: in the
  release 1.1 runs, 88 of 60,751 compare points (base) and 75 of 60,760
  (stall revision), all in the checker's popcount registers
  (``c5_partial`` and ``c6_bits`` of the three lanes, listed in the check's
  ``points.txt``), rest on 20,000 random cycles, as the check's note says.
  The project's own equivalence proof of the routed netlist against the RTL
  (CI) and the ECO's proof (``eco.rst``) are separate from it.
* Every figure that depends on the SRAM macros rests on typical-only fake
  views, and the IR figure counts each macro at its Liberty power plus the
  locked 2.5 mW (``power_grid.rst``).
