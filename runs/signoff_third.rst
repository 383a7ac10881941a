Third whole sign-off: reset scheme closed, two new misses
=========================================================

``make signoff RECORD=1`` on commit ``f40f8a3``, in the working build of that
commit, took 65 minutes at ``-j 4``. The run renewed ``runs/signoff.csv`` but
that file was not committed, because the layout changed after it.

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 266 s
   FAIL  electrical   12 of 13 items passed, 1473 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: presetn, rst_n
   FAIL  bench        15 of 16 items passed, 1500 s
           fail run/test=resets: BENCH FAIL, after: ERROR at 33843.990 ns (clk edge 49925): APB outputs not low during presetn; ...
   PASS  slack        36 of 36 items passed, 1477 s
   PASS  ir           2 of 2 items passed, 2720 s
   PASS  drc          3 of 3 items passed, 3588 s
   PASS  clocks       16 of 16 items passed, 3883 s
   SIGNOFF FAIL canopy_tse (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, electrical; ...

The reset scheme of the crossings, the one miss of the second run, passes.
Both new misses follow from the new synchronizer:

* **Resets run of the bench.** The bench still expected the APB outputs low
  from the first ``pclk`` edge after ``presetn`` falls. The synchronizer's
  registered output now resets the slave two edges later, as the
  specification says. Coverage, mutants and gate simulation fail on the same
  run. The bench's reset tests are rewritten to the specification's edges.
* **Port buffers on the resets.** With the synchronizer's gates gone, each
  reset pin drove the first stages directly, and the tree stage's port
  buffering skipped inputs that reach only flip-flops. It now also buffers an
  input that reaches a flip-flop without scan, which is only a synchronizer's
  first stage.

The figures of the run:

.. code-block:: text

   figures: bench_lane_gbps=188.82 bench_gen_latency=7 synth_cells=77984 die_area_um2=31297
   core_area_um2=30338 cell_area_um2=13577 wire_length_um=6.5278e+05 power_mw=191.09 period_ns=0.6779
   setup_slack_ns=0.021352 hold_slack_ns=0.002646 timed_endpoints=80925 exceptions=16 excepted_endpoints=364

The project's own checks passed: clock insertion 323.0 ps at SS and 209.3 ps
at FF, skew 19.7 and 20.0 ps over 19,137 sinks, port registers within 5.7 ps
of their mean, the scan shift through all eight chains, the four-state reset
check and the floorplan check. ``make views`` wrote all 21 files.

Hold at FF read +2.6 ps, on a generator state macro's data input, where the
flow's own timing read +5.1 ps. The repair on extracted wires now aims at
11 ps, which brought the sign-off's hold at FF back to +7.3 ps on the next
layout (``hold_repair.rst``).
