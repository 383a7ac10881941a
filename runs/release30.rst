Release 3.0
===========

Release 3.0 is to be the design, flow, testbench and sign-off configuration
of commit ``fa47538`` for all four configurations: the three-lane base
``canopy_tse``, its stall revision ``canopy_tse_eco``, the four-lane
derivative ``canopy_tse_x4`` with its spare cells, and the derivative's metal
revision ``canopy_tse_x4_metal``. Against release 2.0 (commit ``fa4e3f7``) it
adds the spares in the derivative (``x4_spares.rst``), the metal revision
with its RTL and bench patches, delta, metal-only ECO stage and
configuration (``x4_metal.rst``), the three-lane cases' sharper tests
(``bench.rst``), and CI sequences for the metal revision. The three-lane
RTL, constraints, layout scripts and configurations are those of release
2.0.

Each configuration's release run is made at that commit, one whole sign-off
at a time, in a fresh clone with an empty ``build/`` folder (a link to a new
folder, not committed). The runs fall in more than one session. This record
grows with each; a configuration is released only when its run here says
SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release run
     - Outcome
   * - ``canopy_tse``
     - ``make level_signoff RELEASE=1 SIGNOFF_JOBS=8``, 26 December
     - SIGNOFF PASS, 29 passed, ``"release": true``, nothing unrun; own checks and views pass
   * - ``canopy_tse_eco``
     - not yet run
     - open
   * - ``canopy_tse_x4``
     - not yet run
     - open
   * - ``canopy_tse_x4_metal``
     - not yet run
     - open

How it ran
----------

A fresh clone of ``fa47538`` got an empty ``build/``. ``make final eco
THREADS=8`` built the base and the stall revision from synthesis to GDS in
8.6 minutes. Their routed databases (``build/flow/route.odb``,
``build/eco/route.odb``) are byte for byte equal to release 2.0's (the
first 16 hex digits of their SHA-256: ``5707038fc2a3c75e`` and
``294974995b2ad403``), as are the final DEFs to the working builds of this
commit.

Then ``make level_signoff RELEASE=1 SIGNOFF_JOBS=8 THREADS=8`` ran the
sign-off command whole on the base with ``--release`` and without
``--record`` (so the record check compared the figures with
``runs/signoff.csv``), then the project's own checks and the views, in 62
minutes. The sign-off command took 3,606 s. For part of that time the
continuous-integration rehearsal of the same commit ran beside it in another
clone (18.2 minutes, every sequence exit 0).

Base
----

.. code-block:: text

   $ signoff run signoff/canopy_tse.toml -j 8 --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 125 s
   PASS  design       14 of 14 items passed, 141 s
   PASS  placement    4 of 4 items passed, 144 s
   PASS  structure    7 of 7 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 305 s
   PASS  grid         7 of 7 items passed, 467 s
   PASS  crossings    7 of 7 items passed, 502 s
   PASS  lvs          7 of 7 items passed, 635 s
   PASS  coverage     3 of 3 items passed, 824 s
   PASS  parasitics   3 of 3 items passed, 969 s
   PASS  electrical   13 of 13 items passed, 969 s
   PASS  slack        36 of 36 items passed, 975 s
   PASS  corners      11 of 11 items passed, 975 s
   PASS  bench        16 of 16 items passed, 1301 s
   PASS  macros       11 of 11 items passed, 1381 s
   PASS  rtl          7 of 7 items passed, 1803 s
   PASS  power        4 of 4 items passed, 1844 s
   PASS  routing      6 of 6 items passed, 2046 s
   PASS  drc          3 of 3 items passed, 2351 s
   PASS  gatesim      24 of 24 items passed, 2358 s
   PASS  ir           2 of 2 items passed, 2414 s
   PASS  mutants      2 of 2 items passed, 2524 s
   PASS  exceptions   3 of 3 items passed, 3605 s
   PASS  constrained  19 of 19 items passed, 3605 s
   PASS  clocks       16 of 16 items passed, 3605 s
   PASS  sdc          21 of 21 items passed, 3606 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS canopy_tse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   report.json: "release": true, "not_run": []
   slack setup/func/SS 11.58 ps, hold/func/FF 7.33 ps, hold/func/SS 27.27 ps
   mutants 100% (all), 100% (control); coverage 99.03% of lines, 98.70% of branches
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

The figures equal release 2.0's; the bench now holds the sharper three-lane
cases (``bench.rst``), and its simulation took 18.9 s.

Not yet run
-----------

The release runs of the stall revision, the derivative and the metal
revision at commit ``fa47538``. They are made in the same way, one at a
time: ``make eco_signoff RELEASE=1``, ``make x4_signoff RELEASE=1`` (after
``make x4_final``) and ``make x4_metal_signoff RELEASE=1``, each with
``SIGNOFF_JOBS=8 THREADS=8``.

These runs were not made at that commit. The RTL mends that followed
(``rtl_mend.rst``) change every layout, so release 3.0 will be made at a
later commit, with all four release runs there.
