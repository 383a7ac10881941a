Runs
====

One row for each run that decided something. Slack figures are in ps at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and the SDC's uncertainty, unless
the record says otherwise. A dash means the stage was not reached or the
figure was not read.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place_lanes3
     - ``05d91e5`` + ``b0fd02a``
     - placement
     - -7.7
     - -40.9
     - not run
     - not run
     - not run
     - 13,132 (cells), 6,320 (macros)
     - ``place_lanes3.rst``
   * - place_ratefix
     - ``b1e1f9c``
     - placement
     - +14.1
     - 0
     - not run
     - not run
     - not run
     - 13,083 (cells), 6,320 (macros)
     - ``place_ratefix.rst``
   * - signoff_first
     - ``c91bc10``
     - whole sign-off
     - +10.1
     - 0
     - +5.0 (FF)
     - 0
     - 0 router markers
     - 13,938 (cells), 6,320 (macros)
     - ``signoff_first.rst``
   * - power_grid
     - ``cd27e9c``
     - routing, sign-off ir and routing only
     - +12.6 (flow)
     - 0
     - +7.7 (FF, flow)
     - 0
     - 0 router markers
     - not read
     - ``power_grid.rst``
   * - signoff_second
     - ``98024ae``
     - whole sign-off
     - +17.7
     - 0
     - +7.1 (FF)
     - 0
     - 0 router markers
     - 13,966 (cells), 6,320 (macros)
     - ``signoff_second.rst``
   * - signoff_third
     - ``f40f8a3``
     - whole sign-off, FAIL (bench resets run, reset port buffers)
     - +21.4
     - 0
     - +2.6 (FF)
     - 0
     - 0 router markers
     - 13,577 (cells), 6,320 (macros)
     - ``signoff_third.rst``
   * - hold_repair
     - ``b76bd4a``
     - routing, sign-off slack and electrical only
     - +11.6
     - 0
     - +7.3 (FF)
     - 0
     - 0 router markers
     - not read
     - ``hold_repair.rst``
   * - signoff_final
     - ``1cf7fa8``
     - whole sign-off from a clean clone, SIGNOFF PASS
     - +11.6
     - 0
     - +7.3 (FF)
     - 0
     - 0 router markers
     - 13,582 (cells), 6,320 (macros)
     - ``signoff_final.rst``
   * - eco
     - ``231c8b3``
     - stall revision, whole sign-off, FAIL (sdc: mux_hold budget), then sdc alone PASS on ``c99c0e3``
     - +15.8
     - 0
     - +5.9 (FF)
     - 0
     - 0 router markers
     - 13,633 (cells), 6,320 (macros)
     - ``eco.rst``
   * - signoff_both
     - ``d3b01a9``
     - both revisions, whole ``make signoff`` from a clean clone, record compared, SIGNOFF PASS for each
     - +11.6 (base), +15.8 (stall)
     - 0
     - +7.3, +5.9 (FF)
     - 0
     - 0 router markers
     - 13,582 and 13,633 (cells), 6,320 (macros)
     - ``signoff_both.rst``
   * - release
     - ``d3b01a9``
     - ``signoff run --release`` on both configurations, SIGNOFF PASS for each: release 1.0
     - +11.6 (base), +15.8 (stall)
     - 0
     - +7.3, +5.9 (FF)
     - 0
     - 0 router markers
     - 13,582 and 13,633 (cells), 6,320 (macros)
     - ``release.rst``
   * - signoff_closing
     - ``f43004b``
     - both revisions, whole ``make signoff`` from a clean clone on the closing testbench, record compared, SIGNOFF PASS for each, mutants 30 of 30 and 20 of 20 in both
     - +11.6 (base), +15.8 (stall)
     - 0
     - +7.3, +5.9 (FF)
     - 0
     - 0 router markers
     - 13,582 and 13,633 (cells), 6,320 (macros)
     - ``signoff_closing.rst``
   * - release
     - ``91df531``
     - ``signoff run --release`` on both configurations, SIGNOFF PASS for each: release 1.1
     - +11.6 (base), +15.8 (stall)
     - 0
     - +7.3, +5.9 (FF)
     - 0
     - 0 router markers
     - 13,582 and 13,633 (cells), 6,320 (macros)
     - ``release.rst``
   * - x4_place
     - ``c7b8e69``
     - four-lane derivative, routing, flow's extracted timing
     - +11.8 (flow)
     - 0
     - +11.1 (FF, flow)
     - 0
     - 0 router markers
     - 26,869 (cells and macros)
     - ``x4_place.rst``
   * - x4_clock
     - ``c7b8e69`` with a trunk switch
     - four-lane derivative, routing of two trunk variants
     - +15.3, +17.7 (flow)
     - 0
     - +11.1, +11.0 (FF, flow)
     - 0
     - 0 router markers
     - not read
     - ``x4_clock.rst``
   * - x4_signoff
     - ``95ecf60``
     - four-lane derivative, whole sign-off: SIGNOFF PASS, own checks pass
     - +10.8
     - 0
     - +3.3 (FF)
     - 0
     - 0 router markers
     - 18,199 (cells), 8,427 (macros)
     - ``x4_signoff.rst``
   * - release
     - ``fa4e3f7``
     - all three configurations, whole ``make signoff RELEASE=1`` from a clean clone, record compared, SIGNOFF PASS for each, own checks pass: release 2.0
     - +11.6 (base), +15.8 (stall), +10.8 (four lanes)
     - 0
     - +7.3, +5.9, +3.3 (FF)
     - 0
     - 0 router markers
     - 13,582, 13,633 and 18,199 (cells), 6,320, 6,320 and 8,427 (macros)
     - ``release.rst``
   * - x4_spares
     - ``0871237``
     - four-lane derivative with 64 spare groups, whole sign-off: SIGNOFF PASS, own checks pass but views (not run)
     - +19.4
     - 0
     - +5.9 (FF)
     - 0
     - 0 router markers
     - 18,297 (cells), 8,427 (macros)
     - ``x4_spares.rst``
   * - x4_metal (first layout)
     - ``e3d7c13``
     - metal revision, metal-only ECO on the derivative with spares: frozen check and own checks pass, proof inconclusive; sign-off equiv and slack pass, electrical fails on one slew (339 ps, limit 320 ps)
     - +19.5
     - 0
     - +5.3 (FF)
     - 0
     - 0 router markers
     - not read
     - ``x4_metal.rst``
   * - x4_metal
     - ``692c467``, ``6797ce2``
     - metal revision with the ``ID`` term from the old read data: whole sign-off at ``692c467`` (28 passed, rtl failed on the ring's reset term, ``runs/signoff.csv`` rows written), then rtl, equiv, bench, coverage and mutants pass at ``6797ce2`` with the layout unchanged; own checks, proof and views pass
     - +19.5
     - 0
     - +5.8 (FF)
     - 0
     - 0 router markers
     - 18,297 (cells), 8,427 (macros)
     - ``x4_metal.rst``
   * - release30 (first attempt)
     - ``fa47538``
     - release 3.0 begun before the RTL mends, stopped after one run: the base's release run from a clean clone, record compared, SIGNOFF PASS (29 passed), own checks and views pass; the stall revision, derivative and metal revision not yet run
     - +11.6 (base)
     - 0
     - +7.3 (FF, base)
     - 0
     - 0 router markers
     - 13,582 (cells), 6,320 (macros)
     - ``release30.rst``
   * - rtl_mend (base)
     - ``51e1f44``
     - base on the mended RTL, routed with the scan enable repair: whole sign-off, SIGNOFF PASS (28 passed), own checks and views pass
     - +14.7
     - 0
     - +6.9 (FF)
     - 0
     - 0 router markers
     - 13,654 (cells), 6,320 (macros)
     - ``rtl_mend.rst``
   * - rtl_mend (metal)
     - ``696b099``
     - metal revision on the mended derivative with the APB group's pclk spare flop, after three attempts: routing through the spares, equivalence proved
     - -13.8 (flow)
     - -13.8 (flow)
     - +11.1 (FF, flow)
     - 0
     - 0 router markers
     - not read
     - ``rtl_mend.rst``
   * - rtl_mend (stall)
     - ``51e1f44``
     - stall ECO on the mended base; whole sign-off stopped after frozen, lvs and equiv failed; patch mended at ``709b4b5``, router did not converge
     - +0.1 (flow, before the mended patch)
     - 0
     - +9.2 (FF, flow)
     - 0
     - 263 router markers
     - not read
     - ``rtl_mend.rst``
   * - mended_layouts (derivative)
     - ``bdadb2a`` (layout of ``5884c89``)
     - derivative on the mended RTL: whole sign-off, SIGNOFF PASS (28 passed), own checks and views pass
     - +22.5
     - 0
     - +5.4 (FF)
     - 0
     - 0 router markers
     - 18,268 (cells), 8,427 (macros)
     - ``mended_layouts.rst``
   * - mended_layouts (metal)
     - ``1ed49d8``
     - metal revision with the last term before each new register beside it: whole sign-off, SIGNOFF PASS (29 passed), own checks, proof and views pass
     - +21.4
     - 0
     - +5.4 (FF)
     - 0
     - 0 router markers
     - 18,268 (cells), 8,427 (macros)
     - ``mended_layouts.rst``
   * - mended_layouts (stall, first)
     - ``1ed49d8``
     - stall ECO with every signal net routed anew: whole sign-off stopped after electrical failed on one slew (320.3 ps against 320 ps)
     - +8.1 (flow)
     - 0
     - +7.8 (FF, flow)
     - 0
     - 0 router markers
     - not read
     - ``mended_layouts.rst``
   * - mended_layouts (stall)
     - ``4d3613f`` (ECO of ``0cee6ea``)
     - stall ECO with every signal net routed anew and slew repaired: whole sign-off, SIGNOFF PASS (29 passed), own checks, proof and views pass
     - +13.7
     - 0
     - +6.8 (FF)
     - 0
     - 0 router markers
     - 13,715 (cells), 6,320 (macros)
     - ``mended_layouts.rst``
   * - release30
     - ``ff92c44``
     - release 3.0: the four release runs from a fresh clone, record compared, SIGNOFF PASS for each (29, 30, 29 and 30 passed), own checks, proofs and views pass; netlists and layouts byte for byte those of ``b15099a``
     - +14.7 (base), +13.7 (stall), +22.5 (four lanes), +21.4 (metal)
     - 0
     - +6.9, +6.8, +5.4, +5.4 (FF)
     - 0
     - 0 router markers
     - 13,654 (base cells), 13,715 (stall), 18,268 (four lanes and metal)
     - ``release30.rst``
