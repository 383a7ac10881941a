Four-lane derivative: whole sign-off
====================================

``make x4_signoff RECORD=1 SIGNOFF_JOBS=8`` ran on the tree of commit
``95ecf60`` (a copy of the work tree equal to that commit, with the build
folder of ``x4_place.rst``). Every flow stage was up to date, so the target
ran the sign-off command whole on the derivative, then the project's own
checks and the views. The target ran from 05:52 to 07:53 with no failure.
The sign-off command took 7,276 s, most of it in its timing audits (sdc,
constrained, exceptions and clocks), which run one process a mode and
corner. ``RECORD=1`` gave the derivative its first rows in
``runs/signoff.csv``, because it had none to compare with. The three-lane
base and its stall revision were not run here. The CI run of commit
``74c3c50`` in a fresh clone rebuilt all three routed databases bit for bit
equal to the ones judged here and in ``signoff_closing.rst``.

Sign-off command
----------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 101 s
   PASS  placement    4 of 4 items passed, 107 s
   PASS  structure    7 of 7 items passed, 129 s
   PASS  design       14 of 14 items passed, 156 s
   PASS  grid         7 of 7 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  crossings    7 of 7 items passed, 621 s
   PASS  bench        16 of 16 items passed, 736 s
   PASS  lvs          7 of 7 items passed, 776 s
   PASS  power        4 of 4 items passed, 1880 s
   PASS  coverage     3 of 3 items passed, 1939 s
   PASS  electrical   13 of 13 items passed, 2059 s
   PASS  parasitics   3 of 3 items passed, 2064 s
   PASS  slack        36 of 36 items passed, 2072 s
   PASS  corners      11 of 11 items passed, 2072 s
   PASS  macros       11 of 11 items passed, 2076 s
   PASS  rtl          7 of 7 items passed, 2274 s
   PASS  routing      6 of 6 items passed, 2837 s
   PASS  ir           2 of 2 items passed, 2987 s
   PASS  gatesim      24 of 24 items passed, 2989 s
   PASS  drc          3 of 3 items passed, 3225 s
   PASS  mutants      2 of 2 items passed, 3612 s
   PASS  exceptions   3 of 3 items passed, 7271 s
   PASS  clocks       16 of 16 items passed, 7273 s
   PASS  constrained  19 of 19 items passed, 7273 s
   PASS  sdc          21 of 21 items passed, 7276 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS canopy_tse_x4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths
-----------

.. code-block:: text

   setup/func/SS   +10.8 ps  u_tse.g_lane_2.u_lane_2.u_chk.u_rate.u_macro/rdata_out[0]
                             to u_tse.g_lane_2.u_lane_2.u_chk.c2_wrap_1$_DFF_P_/D
   hold/func/FF     +3.3 ps  apb_wdata[14] to u_tse.u_regfile.wdata_q[14]$_DFF_P_/D
   hold/func/SS    +22.9 ps  scan_in[0] to u_tse.u_lane_0.u_gen.gen_data[83]$_DFF_P_/SI
   output_hold/func/FF  +41.2 ps  u_tse.u_lane_0.u_gen.gen_data[52]$_DFF_P_/QN to gen_data[52]

The worst setup path is the checker's rate read into the frame-wrap flag of
lane 2, as at placement (``x4_place.rst``). The worst hold at FF is an APB
input into its port register, whose budget starts at 0 ps. Both are met.

Own checks and views
--------------------

.. code-block:: text

   clock check: ss clk insertion                               348.6 ps  limit 380.0  ok
   clock check: ss clk skew over 25485 sinks                    25.3 ps  limit  60.0  ok
   clock check: ff clk insertion                               227.0 ps  limit 380.0  ok
   clock check: ff clk skew over 25485 sinks                    25.7 ps  limit  60.0  ok
   clock check: passed
   slvt: SLVT share 1.88%, limit 28.0%
   scan shift: 10 chains, 4192 cycles at 10.0 ns
   scan shift: PASS
   xcheck: PASS
   FLOORPLAN CHECK PASSED
   views: func ss setup wns 11.8 ps tns 0.0 ps, hold wns 23.1 ps tns 0.0 ps
   views: func tt setup wns 114.8 ps tns 0.0 ps, hold wns 14.1 ps tns 0.0 ps
   views: func ff setup wns 159.3 ps tns 0.0 ps, hold wns 4.6 ps tns 0.0 ps
   views: shift ss setup wns 6675.6 ps tns 0.0 ps, hold wns 23.1 ps tns 0.0 ps
   views: shift tt setup wns 6772.5 ps tns 0.0 ps, hold wns 14.1 ps tns 0.0 ps
   views: shift ff setup wns 6819.1 ps tns 0.0 ps, hold wns 4.6 ps tns 0.0 ps
   views: ir VDD worst drop 9.17 mV, 1.31%
   views: ir VSS worst drop 9.89 mV, 1.41%
   views: 21 files in build/x4/views

The views' IR figures count each macro at 2.5 mW alone, while the sign-off
command's ``ir`` group adds 2.5 mW to each macro's fake Liberty power and
reads 1.51%.

Against the three-lane block
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Three lanes (``signoff_closing.rst``)
     - Four lanes (this run)
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 28 passed
   * - setup at SS, hold at FF
     - +11.6 ps, +7.3 ps
     - +10.8 ps, +3.3 ps
   * - clock insertion and skew at SS
     - 324.9 ps, 21.1 ps
     - 348.6 ps, 25.3 ps
   * - clock insertion and skew at FF
     - 210.3 ps, 20.7 ps
     - 227.0 ps, 25.7 ps
   * - static IR drop
     - 1.60%
     - 1.51%
   * - SLVT share
     - 1.33%
     - 1.88%
   * - synthesized and placed cells
     - 77,984 and 86,438
     - 103,973 and 116,164 (synthesis reports 103,997, counting the 24 macros)
   * - cell area, macro area
     - 13,582 um2, 6,320 um2
     - 18,199 um2, 8,427 um2
   * - wire length
     - not recorded here
     - 926,704 um
   * - mutants
     - 30 of 30, 20 of 20
     - 27 of 30, 15 of 20
   * - coverage of lines and branches
     - 99.0%, 98.7%
     - 99.2%, 98.9%
   * - power of the workload at TT
     - not recorded here
     - 253.8 mW, of it 237.7 mW in the macros

The mutant figures of this run come from the four-lane cases of commit
``95ecf60``. Their eight survivors and the sharper cases that catch six of
them are in ``bench.rst``, section Four-lane bench. With those cases (commit ``452e16b``)
``signoff run --only coverage,mutants`` gave 30 of 30 and 18 of 20.

Groups after the sharper cases
------------------------------

On commit ``74c3c50``, which holds the sharper four-lane cases,
``signoff run signoff/canopy_tse_x4.toml --only
design,bench,gatesim,coverage,mutants,power`` judged the same databases:

.. code-block:: text

   PASS  design       14 of 14 items passed, 62 s
   PASS  bench        16 of 16 items passed, 1674 s
   PASS  coverage     3 of 3 items passed, 1829 s
   PASS  power        4 of 4 items passed, 2362 s
   PASS  gatesim      24 of 24 items passed, 2581 s
   PASS  mutants      2 of 2 items passed, 2915 s
   mutants all        100 % (at least 85), 30 of 30 caught
   mutants control    90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   coverage           99.21% of lines, 98.92% of branches

The whole run was not repeated on these cases, so the derivative's SIGNOFF
PASS stands on the cases of ``95ecf60``.

Not run here: the whole sign-off of the base and the stall revision, and
``signoff run --release`` on any configuration.

The whole sign-off on the sharper cases ran later, with the release bars,
in release 2.0 (commit ``fa4e3f7``, ``release.rst``).
