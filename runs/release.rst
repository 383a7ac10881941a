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

After the release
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
(``signoff_closing.rst``). No release run has been made on it, so release 1.0
stays at commit ``d3b01a9``.

What the release does not settle
---------------------------------

* At the release commit the stall revision's mutants 90 and 98 survive (18
  of 20 in control logic, above the bar of 70%). Tests added after the
  release catch both (``signoff_closing.rst``).
* Every figure that depends on the SRAM macros rests on typical-only fake
  views, and the IR figure counts each macro at its Liberty power plus the
  locked 2.5 mW (``power_grid.rst``).
