First whole sign-off
====================

This is the first whole run of ``signoff run signoff/canopy_tse.toml -j 4
--record`` on the routed full-size design, in both modes (``func`` and
``shift``) at SS, TT and FF with extracted parasitics. The layout was built by
``make final`` from commit ``c91bc10``, and the run took 50 minutes. The
figures it recorded are in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL canopy_tse (not signed off): 25 passed; failed: structure, crossings, ir;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells (fill and taps aside)
     - 91,621, of which 7,564 hold delay cells and 1,152 SLVT clock buffers
   * - cell area, utilization
     - 13,938 um2, 67.4% with macros and taps
   * - die, core
     - 223.776 x 139.860 um (31,297 um2), 220.320 x 137.700 um
   * - global route overflow
     - 0 (M4 31%, M6 33%, 21% overall)
   * - router markers
     - 0
   * - wire length
     - 658,056 um

The first detailed routes left 1,176 markers, mostly M4 spacing and shorts at
the register files' pin edges on the checker side, where the router dropped
M5 vias onto the macro pins. The route stage now keeps M5 off each macro's pin
column while routing, which left none. The router wrote no congestion map
because nothing overflowed, and the picture of it could not be drawn
(``save_image`` failed with GUI-0078), so the per-layer usage above stands in.

.. image:: route_first.png
   :width: 600

The picture shows M4 to M9 of the routed block.

Timing
------

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func SS
     - +10.1
     - +24.3
   * - func TT
     - +129.1
     - +15.6
   * - func FF
     - +181.8
     - +5.0
   * - shift SS
     - +6705.5
     - +24.3
   * - shift FF
     - +6849.0
     - +5.0

The worst ``clk`` setup path at SS runs from the checker's rate memory into
the C2 wrap register, the same kind of memory-to-register path that the
generator had before its fix:

.. code-block:: text

   u_lane_0.u_chk.u_rate.u_macro/rclk   0.2973 (clock arrival)
   u_lane_0.u_chk.u_rate.u_macro/rdata_out[0]   0.2398   0.5371
   ...
   u_lane_0.u_chk.c2_wrap_1$_DFF_P_/D           0.8867 data arrival

The worst hold path at FF runs from ``scan_in[4]`` into a checker sync flag
of lane 2 (+5.0 ps), and at SS from a checker channel register into the ring's
read data (+24.3 ps).

Clocks, from the sign-off run and from ``make clock_check`` on the routed
database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - insertion delay from the corner pin
     - 380 ps
     - 305.9 ps
     - 200.3 ps
   * - skew over 19,137 sinks, macros included
     - 60 ps
     - 26.4 ps
     - 21.5 ps
   * - worst port-register spread around its own mean
     - 30 ps
     - 6.1 ps (checker lane 2)
     - 3.9 ps
   * - clock pin slew (sign-off)
     - 60 ps
     - 36.8 ps
     -

The tree is the builder's, from the corner pin, buffered with SLVT cells
under a 30 ps skew bound with the clock wires estimated on M5 and its trunk
held to M6 and M7. It is not the plan's tree of equal wire lengths. Trial
trees built by hand before this run did worse: with 4 taps, insertion reached
367 ps at SS and setup after repair fell to -23.6 ps WNS (-915 ps TNS),
against -4.8 ps with the builder's tree at the same stage; with 16 taps,
insertion spread from 247 to 389 ps; and naming the tap nets to the builder
stopped it with CTS-0900. The SRAM clock pins stay on the tree: hung on the
nearest free-running leaf after it, the checker macros gave 435 ps of
insertion and 130 ps of skew at SS, while the builder already clocks them
within the registers' skew.

Misses
------

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 57 s
           fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": mux_hold[0], mux_hold[1], mux_hold[2]
   FAIL  crossings    2 of 4 items passed, 165 s
           fail unlisted/func: 122 crossings with no [[crossing]] entry: u_bridge.ack (clk) to u_bridge.u_ack_sync.stage1[1] (pclk), ...
           fail reset/rst_n: presetn reaches u_regfile.u_gate_scratch.u_icg.ENA, which is no flip-flop, ...
   FAIL  ir           0 of 2 items passed, 2710 s
           fail drop/VDD: 7.9591 % (at most 3), 55.7 mV at u_lane_1.u_gen.u_state.u_macro (184.919, 48.336)
           fail drop/VSS: 8.0041 % (at most 3), 56 mV at u_lane_1.u_gen.u_state.u_macro (184.919, 47.952)

* The unread ``mux_hold`` is the specification's (the stall revision reads
  it), and the bridge's handshake and held data are crossings by design. Both
  are now listed in the configuration with their reasons; a run of
  ``--only crossings,structure`` after that passed structure and every bridge
  crossing.
* The reset scheme fails because each reset synchronizer ORs the raw reset
  into its output for an immediate assertion, so the raw reset reaches
  synchronous-reset logic through gates. The fix is a registered synchronizer
  output. It moves reset assertion by two cycles, which the specification's
  reset outcomes and the bench's reset run must follow, and it was not made in
  this run. It stands in ``signoff/pending``.
* The static drop is 8% against 3%. The macros draw 178 of the 191 mW
  because the command adds the limit's 2.5 mW a macro to the macro Liberty's
  own internal power, about 8 mW a macro at this clock, while the
  specification takes 2.5 mW a macro in all. The drop map puts the worst spots
  on the generator macros of lanes 1 and 2 (55 mV) and 20 to 45 mV over most
  of the logic. Scaled to 2.5 mW a macro the drop would be near 2%, but that
  is an estimate and no run has shown it. A denser mesh cured the drop
  afterwards (``power_grid.rst``).

Passed
------

lock, design, bench, coverage, mutants (29 of 30 and 20 of 20), gatesim
(24 runs on both netlists from random starts and all ones), size, equiv, rtl,
placement, macros, grid, routing, power (190.6 mW), lvs, drc (38,052 markers
in the 15 rules that stock blocks also break, 65 of 322 windows), corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals.
``rtl`` rests on 20,000 random cycles for 74 of 60,751 compare points in the
checker's popcount, which the proof did not settle.

The project's own checks on this layout: the clock check, the SLVT share
(1.26% of standard cells), the floorplan check on the final DEF (aspect
1.6000, pins, macros and all 19,265 scan flops on 8 chains), the scan shift
through every chain of the final netlist, and the four-state reset check all
passed.
