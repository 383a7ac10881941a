Layouts of the mended RTL closed
================================

This record follows ``runs/rtl_mend.rst``. There the base was signed off on
the mended RTL, and three configurations were left open: the stall
revision, whose ECO did not route, the derivative, which had no whole
sign-off, and the metal revision, which missed setup by 13.8 ps through its
spares. All three are closed here, each by a whole sign-off with its own
checks and views.

.. image:: mended_eco.png
   :width: 600

The picture is the stall revision's ECO layout (commit ``0cee6ea``).

The stall revision's ECO
------------------------

The ECO removed the wires of each net that gained, lost or moved a pin and
let the router lay them again between the base's wires. On the mended base
that set was 1,564 nets, because the mended patch replaces the cones of 309
endpoints. The detailed route never closed: it went from 1,886 markers to
7 in about six minutes, then stayed between 4 and 75 for another 25 minutes
and was stopped. The earlier run that the sign-off judged had left 263
markers, which gave its 80 shorts. Nearly all of them lay in two columns:
on M6 over the register files of lane 0 (x of 150 to 160 um), where the
rerouted rate-memory nets come down to the macros' pins, and at the corner
where lane 2's and lane 1's ring macros meet (x of 111 um). The router's own
marker repair, tried on that saved database, left 265 markers where there
had been 263.

The same placement routes clean from scratch in seconds, so the ECO now
removes the wires of every signal net and routes them anew, with a fresh
global route and the M5 blockages of the base over the register files' pin
columns. Clock nets keep their wires unless they gained or lost a pin. Once
the incremental global route alone was tried, without the fresh one, and the
detailed route stopped with 574 markers at the ring macros' corner.

.. code-block:: text

   eco: wires of 87471 nets destroyed
   [INFO LPN-0001] detailed_route: wall 64.44 s, cpu 149.67 s, peak 2977 MB
   eco: patched, extracted, setup at ss wns -317.1 ps tns -25305.9 ps, hold at ff wns 0.3 ps tns 0.0 ps
   eco: repaired in round 1, extracted, setup at ss wns 8.1 ps tns 0.0 ps, hold at ff wns 7.8 ps tns 0.0 ps

The clock gate that had moved by one site was not locked in the
legalizations of the repair rounds, because a cell counted as unchanged
only while it kept the base's master. Every cell that drives a clock net
now stays locked, and the ECO stops with the cell's name if any of the
1,363 cells of the clock tree changes master or place after an edit, a
repair or a legalization.

The first whole sign-off on this ECO, at commit ``1ed2bb0``, failed
``frozen`` only because ``signoff/pending`` still held the stall revision's
rows for frozen, lvs and equiv, under which nothing failed any more, and it
was stopped. The rows were dropped (commit ``1ed49d8``), and the next whole
sign-off failed ``electrical`` and was stopped:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst u_lane_1.u_chk.c1m_frame_no[12]$_DFF_P_/D 0.3203 ns (at most 0.32)

The net is a base net of the checker, untouched by the patch, whose new
route runs 31 um to that register with 21.3 fF: 336 ps on the flow's
extraction, against 167 ps in the base. Slew repair inside each timing
round, with a full route after each, did not converge (13, 6 and 10 pins
over after three rounds, and setup -10.7 ps), because every full route
lays some long nets anew. Slew is now repaired after the timing rounds, in
passes that route only the repaired cells' nets: two passes took one buffer
and resized two cells, and no pin is over its limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO at ``51e1f44``
     - ECO at ``0cee6ea``
   * - nets routed again
     - 1,564 touched nets
     - every signal net (87,471), then 3 nets for slew
   * - router markers at the end
     - 263 (the judged run); the next one stopped unconverged
     - 0
   * - setup at SS, hold at FF (flow's extraction)
     - +0.1 ps, +9.2 ps (before the patch was mended)
     - +8.1 ps, +7.8 ps
   * - cells added, moved
     - 937, 98
     - 1,160, 82 (1,242 of the 1,500 allowed)
   * - whole sign-off
     - failed frozen, lvs and equiv
     - see below

The metal revision
------------------

The path that missed ran from lane 2's register decode through a NAND2, an
OA21 and an AO32 into the new ``triggered`` register (``spare_5_5_flop``).
The AO32 stood on ``spare_4_5``, 34 um west of the flop, because its input
from the ring's write-valid D net counted four times in the spare
assignment, like a net at a pin in front of which a term goes, although
the term only reads it. Counting the new registers' D nets four times alone
had given the same patch. Now a D net that a term only reads counts once,
the new registers' D nets count four times, and the AO32 takes
``spare_5_5_ao32_0`` beside its flop:

.. code-block:: text

   metal patch: 57 spare gates and 8 spare flops taken, 57 new nets, farthest 28.2 um from its target
   metal: extracted, setup at ss wns 7.7 ps tns 0.0 ps, hold at ff wns 11.1 ps tns 0.0 ps
   metal: paths through the 65 used spares, setup at ss 7.67 ps, hold at ff 20.97 ps

The routed netlist is proved equal to the patched RTL, and the
``metal_setup_wns`` row of ``signoff/pending`` is gone.

.. image:: mended_metal.png
   :width: 600

The picture is the metal revision's layout (commit ``e86a7f5``).

The router's own steps
----------------------

Four steps of the layout scripts called commands of the router that
OpenROAD does not have: the track alignment, the clock trunk's layer range,
the repair on extracted wires and the wiring and marker checks. They are now
procs of ``tools/hooks.tcl``. The base, the derivative, the stall ECO and
the metal ECO were laid out again with the hooks in a fresh build at eight
threads, and every DEF and final netlist came out byte for byte the same,
so the layouts signed off before the change stand.

Sign-off
--------

The derivative's whole sign-off ran by ``make x4_signoff RECORD=1
SIGNOFF_JOBS=8 THREADS=8`` at commit ``bdadb2a``, on the layout of commit
``5884c89``:

.. code-block:: text

   SIGNOFF PASS canopy_tse_x4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock check: ss clk insertion                               354.9 ps  limit 380.0  ok
   clock check: ss clk skew over 25556 sinks                    48.6 ps  limit  60.0  ok
   slvt: SLVT share 1.37%, limit 28.0%
   scan shift: PASS
   xcheck: PASS
   FLOORPLAN CHECK PASSED
   views: 21 files in build/x4/views

Its mutants stood at 96.7% and 90% with survivors 29, 97 and 102, on the
testbench before the refusal test of every lane. With that test (commit
``1ed2bb0``) the derivative's mutants, run alone, were 100% and 90%, and
only 97 and 102 survive.

The stall revision's whole sign-off ran by ``make eco_signoff RECORD=1
SIGNOFF_JOBS=8 THREADS=8`` at commit ``4d3613f``, on the ECO of commit
``0cee6ea``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS canopy_tse_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   clock check: ss clk insertion                               334.4 ps  limit 380.0  ok
   clock check: ss clk skew over 19146 sinks                    44.3 ps  limit  60.0  ok
   scan shift: PASS
   slvt: SLVT share 1.38%, limit 28.0%
   FLOORPLAN CHECK PASSED
   views: 21 files in build/eco/views

Both steps of the ECO's proof ended equivalent. Its bench took 14.9 s of the
40 s budget.

The metal revision's whole sign-off ran by ``make x4_metal_signoff RECORD=1
SIGNOFF_JOBS=8 THREADS=8`` at commit ``1ed49d8``, with the refusal test of
every lane in its bench:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS canopy_tse_x4_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   clock check: ss clk insertion                               355.1 ps  limit 380.0  ok
   clock check: ss clk skew over 25556 sinks                    48.7 ps  limit  60.0  ok
   slvt: SLVT share 1.37%, limit 28.0%
   scan shift: PASS
   xcheck: PASS
   FLOORPLAN CHECK PASSED
   views: 21 files in build/x4_metal/views

Both steps of its proof (the patched RTL against its synthesis, and that
against the routed netlist) ended equivalent. Its mutants left only 97 and
102.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative
     - Stall revision
     - Metal revision
   * - setup at SS, hold at FF
     - +22.5 ps, +5.4 ps
     - +13.7 ps, +6.8 ps
     - +21.4 ps, +5.4 ps
   * - clock insertion and skew at SS
     - 354.9 ps, 48.6 ps
     - 334.4 ps, 44.3 ps
     - 355.1 ps, 48.7 ps
   * - IR drop, power
     - 1.51%, 253.3 mW
     - 1.60%, 190.4 mW
     - 1.51%, 253.3 mW
   * - cells synthesized
     - 104,023
     - 78,219
     - 104,410
   * - lines, branches covered
     - 99.48%, 99.14%
     - 99.05%, 98.53%
     - 99.48%, 99.14%
   * - mutants over all, in control
     - 96.7%, 90% (100%, 90% with the new test)
     - 100%, 100%
     - 100%, 90%

``RECORD=1`` renewed each configuration's rows of ``runs/signoff.csv``; the
record check itself was not run.

What was not run
----------------

* release 3.0, which needs the four release runs at one commit;
* a whole sign-off of the base and of the derivative on the testbench with
  the refusal test of every lane; the base's groups run in CI, and the
  derivative's mutants and both configurations' gatesim (24 of 24 items
  each, at commit ``ba172fa``) were run alone on it;
* the cause of the higher clock skew of the base (40.2 ps) and of the
  derivative (48.6 ps at SS, against 60 ps).

CI's ``.ci/run`` of commit ``ba172fa`` passed in a fresh clone with an empty
``HOME``, every sequence ending with exit 0, in 817 s.
