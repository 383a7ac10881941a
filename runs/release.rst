Release 2.0
===========

Release 2.0 is the design, flow, testbench and sign-off configuration of
commit ``fa4e3f7`` for all three configurations: the three-lane base
``canopy_tse``, its stall revision ``canopy_tse_eco`` and the four-lane
derivative ``canopy_tse_x4``. Against release 1.1 (commit ``91df531``) it
adds the derivative (its thin top, design file, floorplan, flow,
configuration and views), the bench's lane-count defines, the four-lane
cases, the stall case ``stall_reset``, the corrected reasons of the stall
revision's reset crossings, CI sequences for the stall revision and the
derivative, and ``RELEASE=1`` of ``make signoff``. The three-lane RTL,
constraints, layout scripts and the base's configuration are those of
release 1.1.

How it ran
----------

A fresh clone of ``fa4e3f7`` got an empty ``build/`` folder (a link to a
new folder, not committed). ``make final eco`` and ``make x4_final`` then
built the three layouts from synthesis to GDS side by side at eight threads
each, in 7.4 and 4.5 minutes. Their routed databases (``build/flow/route.odb``,
``build/eco/route.odb``, ``build/x4/route.odb``) and the derivative's final
DEF are byte for byte equal to the ones judged in ``signoff_closing.rst``,
``eco.rst`` and ``x4_signoff.rst``; the GDS files differ only in their
header's date.

Then ``make signoff RELEASE=1 SIGNOFF_JOBS=8`` ran in the same clone from
09:31 to 13:30 (3 hours 58 minutes; the sign-off command took 4,057 s for the base, 3,722 s for the stall revision and 5,924 s for the derivative). It found every flow stage up to date and ran, one
configuration after the other, the sign-off command whole with
``--release`` and without ``--record`` (so the record check compared each
configuration's figures with ``runs/signoff.csv``), then the project's own
checks and the views of each. A release run makes every check of a plain
run and adds the release bars, under which nothing may be open;
signoff/pending is empty. No separate plain run (without ``--release``) was
made at this commit. The target ended with ``signoff: every configuration
and own check passed`` and exit status 0.

Base
----

.. code-block:: text

   $ signoff run signoff/canopy_tse.toml -j 8 --release
   PASS  bench        16 of 16 items passed, 1394 s
   PASS  rtl          7 of 7 items passed, 1725 s
   PASS  coverage     3 of 3 items passed, 2054 s
   PASS  power        4 of 4 items passed, 2738 s
   PASS  gatesim      24 of 24 items passed, 2779 s
   PASS  drc          3 of 3 items passed, 2789 s
   PASS  mutants      2 of 2 items passed, 2981 s
   PASS  ir           2 of 2 items passed, 3136 s
   PASS  sdc          21 of 21 items passed, 4057 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS canopy_tse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   report.json: "release": true, "not_run": []
   slack setup/func/SS 11.58 ps, hold/func/FF 7.33 ps, hold/func/SS 27.27 ps
   mutants 30 of 30 (all), 20 of 20 (control); coverage 99.03% of lines, 98.70% of branches
   ir drop 1.60%; power 190.91 mW; synthesized cells 77,984, placed 86,438

   clock check: ss clk insertion                               324.9 ps  limit 380.0  ok
   clock check: ss clk skew over 19137 sinks                    21.1 ps  limit  60.0  ok
   clock check: ff clk insertion                               210.3 ps  limit 380.0  ok
   clock check: ff clk skew over 19137 sinks                    20.7 ps  limit  60.0  ok
   clock check: passed
   slvt: SLVT share 1.33%, limit 28.0%
   scan shift: PASS
   xcheck: PASS
   FLOORPLAN CHECK PASSED
   views: 21 files in build/flow/views

Stall revision
--------------

.. code-block:: text

   $ signoff run signoff/canopy_tse_eco.toml -j 8 --release
   PASS  frozen       4 of 4 items passed, 372 s
   PASS  bench        15 of 15 items passed, 1073 s
   PASS  rtl          7 of 7 items passed, 2620 s
   PASS  gatesim      22 of 22 items passed, 2818 s
   PASS  drc          3 of 3 items passed, 2872 s
   PASS  power        4 of 4 items passed, 3005 s
   PASS  mutants      2 of 2 items passed, 3088 s
   PASS  ir           2 of 2 items passed, 3420 s
   PASS  sdc          21 of 21 items passed, 3722 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS canopy_tse_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   report.json: "release": true, "not_run": []
   slack setup/func/SS 15.78 ps, hold/func/FF 5.91 ps
   mutants 30 of 30 (all), 20 of 20 (control); coverage 99.04% of lines, 98.52% of branches
   bench: 11 runs, among them stall_spare,stall_loop,stall_reset
   frozen: 600 cells added, 121 removed, 240 resized, 62 moved; clock_tree, pins,
           outline 0 changes, with the note "clock_tree: frozen.except allows 12 changes"
   goals eco_cells 662 (at most 1500)

   eco_equiv: the proofs RTL to synthesis and synthesis to routed layout both ended equivalent
   clock check: ss clk insertion                               333.6 ps  limit 380.0  ok
   clock check: ss clk skew over 19140 sinks                    27.7 ps  limit  60.0  ok
   clock check: ff clk insertion                               211.9 ps  limit 380.0  ok
   clock check: ff clk skew over 19140 sinks                    20.3 ps  limit  60.0  ok
   clock check: passed
   scan shift: PASS
   slvt: SLVT share 1.33%, limit 28.0%
   FLOORPLAN CHECK PASSED
   views: 21 files in build/eco/views

The stall revision's frozen clock tree counts 12 sink changes that its
configuration allows: three new hold registers, and nine existing flags
moved from the gated G0 clock to a leaf of ``clk``. No clock cell changed.

Four-lane derivative
--------------------

.. code-block:: text

   $ signoff run signoff/canopy_tse_x4.toml -j 8 --release
   PASS  bench        16 of 16 items passed, 330 s
   PASS  coverage     3 of 3 items passed, 382 s
   PASS  rtl          7 of 7 items passed, 1872 s
   PASS  power        4 of 4 items passed, 2399 s
   PASS  ir           2 of 2 items passed, 2940 s
   PASS  gatesim      24 of 24 items passed, 3013 s
   PASS  drc          3 of 3 items passed, 3092 s
   PASS  mutants      2 of 2 items passed, 3338 s
   PASS  sdc          21 of 21 items passed, 5924 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS canopy_tse_x4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   report.json: "release": true, "not_run": []
   slack setup/func/SS 10.77 ps, hold/func/FF 3.32 ps, hold/func/SS 22.89 ps
   mutants 30 of 30 (all), 18 of 20 (control, 1 other proved equivalent);
           survivors 97 and 102 (tse_err_counter.sv), as in bench.rst
   coverage 99.21% of lines, 98.92% of branches
   ir drop 1.51%; power 253.81 mW (237.71 mW in the macros); wire 926,704 um
   synthesized cells 103,973 (sign-off's count, without the 24 macros), placed 116,164

   clock check: ss clk insertion                               348.6 ps  limit 380.0  ok
   clock check: ss clk skew over 25485 sinks                    25.3 ps  limit  60.0  ok
   clock check: ff clk insertion                               227.0 ps  limit 380.0  ok
   clock check: ff clk skew over 25485 sinks                    25.7 ps  limit  60.0  ok
   clock check: ff checker lane 2 spread, 153 registers, mean 200.9     6.2 ps  limit  30.0  ok
   clock check: passed
   slvt: SLVT share 1.88%, limit 28.0%
   scan shift: chain 9 on pclk, 169 flops, 4023 bits back inverted, ok
   scan shift: PASS
   xcheck: PASS
   FLOORPLAN CHECK PASSED
   views: ir VSS worst drop 9.89 mV, 1.41%
   views: 21 files in build/x4/views

This is the derivative's first whole sign-off on the sharper four-lane cases
of commit ``452e16b``, and its first with the record compared: 17 of 17
figures lie within the record's bounds of the rows that ``x4_signoff.rst``
wrote. The scan check shifted through all ten chains. The port registers'
worst spread is 6.2 ps (checker lane 2 at FF).

Layouts
-------

``make floorplan_picture`` drew each configuration's final DEF of this run.
The base's picture is byte for byte ``floorplan_final.png`` and the
derivative's byte for byte ``x4_place.png``, so they are not committed again.
The stall revision's:

.. image:: release20_eco.png
   :width: 600

Not run
-------

A plain ``make signoff`` without the release bars, at this commit (the
release runs include every one of its checks). The sign-off's ``rtl``
comparison is not a full proof in any configuration (88, 75 and 118 compare
points rest on random cycles). Every figure that depends on a macro rests on
the fake macros' typical-only views.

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
