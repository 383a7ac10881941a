Whole sign-off of both revisions from a clean clone
===================================================

``make signoff SIGNOFF_JOBS=6`` ran in a fresh clone of commit ``d3b01a9``
with an empty ``build/`` on a newly set up machine. It rebuilt the base from
synthesis to GDS, ran the sign-off command whole on the base, the project's
own checks and the base's views, then built the stall revision on the base's
routed database and did the same for it. It was a plain run, so the record
check compared each revision's figures with ``runs/signoff.csv``, and both
matched. The whole target took 105 minutes.

Base
----

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1544 s
   PASS  gatesim      24 of 24 items passed, 2077 s
   PASS  ir           2 of 2 items passed, 2147 s
   PASS  drc          3 of 3 items passed, 2226 s
   PASS  mutants      2 of 2 items passed, 2414 s
           note: survivor 8 (all): rtl/tse_reset_sync.sv:23: '~test_mode' stuck at 1 in '~stage2 & ~test_mode', in the logic of g_lane_2.u_lane_2.rst
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS canopy_tse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   slack setup/func/SS   0.01158 ns, g_lane_2.u_lane_2.u_chk.c5_partial[0][0]$_DFF_P_/QN to g_lane_2.u_lane_2.u_chk.c6_bits[7]$_DFF_P_/D
   mutants all           96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   mutants control       100 % (at least 70), 20 of 20 caught
   ir drop/VSS           1.6026 % (at most 3), 11.2 mV at g_lane_2.u_lane_2.u_gen.u_state.u_macro

   clock check: ss clk insertion                               324.9 ps  limit 380.0  ok
   clock check: ss clk skew over 19137 sinks                    21.1 ps  limit  60.0  ok
   clock check: ff clk insertion                               210.3 ps  limit 380.0  ok
   clock check: ff clk skew over 19137 sinks                    20.7 ps  limit  60.0  ok
   clock check: passed
   slvt: SLVT share 1.33%, limit 28.0%
   scan shift: PASS
   xcheck: PASS
   views: 21 files in build/flow/views

Stall revision
--------------

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  bench        15 of 15 items passed, 1628 s
   PASS  gatesim      22 of 22 items passed, 2513 s
   PASS  mutants      2 of 2 items passed, 2713 s
           note: survivor 8 (all): .../eco/src/rtl/tse_reset_sync.sv:23: '~test_mode' stuck at 1 in '~stage2 & ~test_mode', in the logic of g_lane_2.u_lane_2.rst
           note: survivor 90 (control): .../eco/src/rtl/tse_gen.sv:265: g_lane_2.u_lane_2.u_gen.restart_same stuck at 1
           note: survivor 98 (control): .../eco/src/rtl/tse_gen.sv:390: u_lane_0.u_gen.rate_wr_ack stuck at 1
   PASS  sdc          21 of 21 items passed, 2810 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS canopy_tse_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   goals eco_cells       662 (at most 1500)
   frozen clock_tree     0 changes
   slack setup/func/SS   0.015775 ns, g_lane_2.u_lane_2.u_regs.restart_ch_q[6]$_DFF_P_/QN to g_lane_2.u_lane_2.u_chk.u_gate_loss.u_icg/ENA
   mutants all           96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   mutants control       90 % (at least 70), 18 of 20 caught

   Verdict: EQUIVALENT (RTL to patched synthesis, and patched synthesis to the ECO's layout netlist)
   clock check: ss clk insertion                               333.6 ps  limit 380.0  ok
   clock check: ss clk skew over 19140 sinks                    27.7 ps  limit  60.0  ok
   clock check: passed
   scan shift: chain 7 on pclk, 169 flops, 4024 bits back inverted, ok
   scan shift: PASS
   slvt: SLVT share 1.33%, limit 28.0%
   FLOORPLAN CHECK PASSED
   views: 21 files in build/eco/views

Against the earlier runs
------------------------

The layout of both revisions came out exactly as in ``signoff_final.rst`` and
``eco.rst``: every recorded figure matched. The stall revision's ``sdc``
group, which failed in ``eco.rst`` for the missing ``mux_hold`` budget, now
passes in a whole run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, ``signoff_final``
     - Base, this run
     - Stall, ``eco``
     - Stall, this run
   * - verdict
     - PASS (28)
     - PASS (29, record compared)
     - FAIL (sdc)
     - PASS (30, record compared)
   * - setup slack at SS
     - +11.6 ps
     - +11.6 ps
     - +15.8 ps
     - +15.8 ps
   * - hold slack at FF
     - +7.3 ps
     - +7.3 ps
     - +5.9 ps
     - +5.9 ps
   * - mutants over all modules
     - 28 of 30
     - 29 of 30
     - 28 of 30
     - 29 of 30
   * - mutants in control logic
     - 20 of 20
     - 20 of 20
     - 18 of 20
     - 18 of 20

The carry test of commit ``e470d51`` caught mutant 6 (error counter bit 53)
in both revisions.

Not run or left open
--------------------

* ``signoff run --release`` was not part of this run.
* Survivors 8, 90 and 98 had no test that catches them at commit
  ``d3b01a9``.
* The DRC deck ran on 65 of the die's 322 windows, as the sign-off command
  draws them.
* Paths through the fake macros, their power and the IR drop are estimates on
  typical-only views.
