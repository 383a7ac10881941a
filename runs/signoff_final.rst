Whole sign-off of the base: SIGNOFF PASS
========================================

``make signoff RECORD=1 SIGNOFF_JOBS=6`` ran in a clean clone of commit
``1cf7fa8`` with an empty ``build/``. It rebuilt the base from synthesis to
GDS, ran the sign-off command whole, the project's own checks and the views.
The sign-off command took 51 minutes at ``-j 6``. The commits after ``1cf7fa8``
change no input of the base (the review table, the stall revision's bench
patch and the ECO's make rules).

.. code-block:: text

   SIGNOFF PASS canopy_tse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  crossings    7 of 7 items passed, 316 s
   PASS  bench        16 of 16 items passed, 929 s
   PASS  coverage     3 of 3 items passed, 1046 s
   PASS  electrical   13 of 13 items passed, 1286 s
   PASS  slack        36 of 36 items passed, 1288 s
   PASS  ir           2 of 2 items passed, 1878 s
   PASS  gatesim      24 of 24 items passed, 2020 s
   PASS  drc          3 of 3 items passed, 2029 s
   PASS  mutants      2 of 2 items passed, 2228 s
   PASS  clocks       16 of 16 items passed, 3068 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared

The project's own checks, from the same run:

.. code-block:: text

   clock check: ss clk insertion                               324.9 ps  limit 380.0  ok
   clock check: ss clk skew over 19137 sinks                    21.1 ps  limit  60.0  ok
   clock check: ff clk insertion                               210.3 ps  limit 380.0  ok
   clock check: ff clk skew over 19137 sinks                    20.7 ps  limit  60.0  ok
   clock check: ss checker lane 2 spread, 153 registers, mean 285.4     5.7 ps  limit  30.0  ok
   clock check: passed
   slvt: SLVT share 1.33%, limit 28.0%
   scan shift: PASS
   xcheck: PASS
   pass  floorplan utilization 62.93% (cells at scan size and macros over 220.32 x 137.70 um core)
   views: 21 files in build/flow/views

Worst paths
-----------

The sign-off's worst setup path at SS runs from
``g_lane_2.u_lane_2.u_chk.c5_partial[0][0]`` to ``c6_bits[7]`` (+11.6 ps),
and its worst hold path at FF from ``u_lane_1.u_gen.g3_ctx[52]`` to the
generator state macro's ``wdata_in[52]`` (+7.3 ps). The five worst of each,
as the views' timing reports give them on the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack (ps)
     - What limits it
   * - setup, SS
     - ``g_lane_2.u_lane_2.u_chk.c5_partial[0][0]``
     - ``g_lane_2.u_lane_2.u_chk.c6_bits[7]``
     - +7.1
     - the checker's errored-bit count, the last adder of the partial sums
   * - setup, SS
     - ``g_lane_2.u_lane_2.u_chk.c5_partial[0][0]``
     - ``g_lane_2.u_lane_2.u_chk.c6_bits[6]``
     - +7.3
     - the same adder
   * - setup, SS
     - ``u_lane_1.u_chk.c5_partial[0][0]``
     - ``u_lane_1.u_chk.c6_bits[5]``
     - +11.6
     - the same adder in lane 1
   * - setup, SS
     - ``g_lane_2.u_lane_2.u_gen.commit_now``
     - the generator rate macro of lane 2
     - +13.3
     - the staged rate's commit onto the macro's write port, across the
       generator column
   * - setup, SS
     - ``g_lane_2.u_lane_2.u_chk.c5_partial[0][0]``
     - ``g_lane_2.u_lane_2.u_chk.c6_bits[4]``
     - +14.1
     - the count adder
   * - hold, FF
     - ``chk_data[167]``
     - ``u_lane_1.u_chk.c0_data[39]``
     - +10.2
     - a checker input with the budget's 0 ps minimum delay, straight into
       its input register
   * - hold, FF
     - ``scan_in[5]``
     - ``g_lane_2.u_lane_2.u_gen.g3_ch[6]`` (scan input)
     - +10.2
     - a scan input with a 0 ps minimum delay
   * - hold, FF
     - ``chk_valid[1]``
     - ``u_lane_1.u_chk.c0_valid``
     - +10.6
     - a checker input, as above
   * - hold, FF
     - ``chk_data[180]``
     - ``u_lane_1.u_chk.c0_data[52]``
     - +10.9
     - a checker input, as above
   * - hold, FF
     - ``u_lane_1.u_chk.c0_data[78]``
     - ``u_lane_1.u_chk.c1_data[78]``
     - +11.0
     - a register-to-register copy between two clock gates' registers

The sign-off's timer reads the macro data inputs a few ps worse than the
flow's (``hold_repair.rst``), which is why its worst hold path does not
appear in the flow's list.

Against the second sign-off
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Second (``98024ae``)
     - This run
   * - verdict
     - PASS
     - OPEN (reset scheme)
     - PASS
   * - setup at SS, func
     - not negative
     - +17.7 ps
     - +11.6 ps
   * - hold at FF, func
     - not negative
     - +7.1 ps
     - +7.3 ps
   * - hold delay cells
     - none set
     - 7,304 (472 um2)
     - 2,391 (182 um2)
   * - standard cells placed
     - none set
     - 91,748
     - 86,438
   * - cell area
     - none set
     - 13,966 um2
     - 13,582 um2
   * - static IR drop, worst rail
     - 3%
     - 1.60%
     - 1.60%
   * - power at TT, workload
     - none set
     - 190.7 mW
     - 190.9 mW
   * - clock insertion at SS, skew
     - 380 ps, 60 ps
     - 319.5 ps, 30.8 ps
     - 324.9 ps, 21.1 ps
   * - mutants over all, in control
     - 85%, 70%
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - line and branch coverage
     - 90%
     - passed
     - 99.0%, 98.7%

Setup at SS is 6 ps lower than in the second run and stays positive; the
worst path is the same checker adder.

Not run or not judged
---------------------

* The record check compared nothing, because this run renewed
  ``runs/signoff.csv`` on purpose (``RECORD=1``). No plain run has compared
  with the renewed file yet.
* The mutant draw left two survivors. Survivor 6 is bit 53 of
  ``k4_value`` in the error counter, the in-flight copy that only a later
  errored word of the same channel reads through the bypass; the carry test
  crosses bit 53 in the entry but sends the channel's next words too far
  apart to read through that copy. Survivor 8 holds the reset synchronizer's
  output gate open in test mode, which changes nothing that a functional run
  can see and which the scan shift check does not reach, since shift
  bypasses the reset logic. Both stay listed as weaknesses of the tests.
* The DRC deck ran on 65 of the die's 322 windows, as the command chooses.
* Every figure that depends on the macros rests on their typical-only fake
  views.
