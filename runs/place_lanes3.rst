First synthesis and placement
=============================

This run set the lane count and gave the outline and the placed timing of
the full design. It was made from the RTL as committed with this record, with
8 threads, by ``make place``.

Lane count
----------

The first synthesis at ``LANES`` = 4 gave 101,911 cells, 24,842 of them
registers, and 23,124 um2 with the macros. That is 27% above the planned
80,000 instances, and close to the largest design that one sign-off run fits
on this machine. The same RTL at ``LANES`` = 3 gave 79,143 cells (19,068
registers, 17,597 um2 with the macros), which is the count nearest 80,000
within the accepted range of 2 to 4. ``LANES`` is therefore 3, and the block
has 18 macros and 8 scan chains. The 79,143 cells decided it.

The plan's estimate of 13,000 um2 of standard cells for four lanes was low:
the synthesized cells of three lanes take 12,795 um2 at scan-flop size.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells at scan-flop size
     - 12,795.1 um2
   * - macros (15 register files, 3 rings)
     - 6,320.2 um2
   * - core
     - 220.320 x 137.700 um, utilization 63.01%, aspect 1.6000
   * - die
     - 223.776 x 139.860 um, 31,297 um2

Placed timing
-------------

Timing is at SS with 5% OCV, 10% on the macros, 20 ps setup uncertainty and
ideal clocks, after the scan swap (19,052 flops) and stitching into 8
chains.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ps)
   * - placed, before setup repair
     - -117.6
     - -43,068.6
   * - after setup repair at placement
     - -7.7
     - -40.9

The worst path runs from the generator's rate memory into the G2 register
that precomputes the wrap sums:

.. code-block:: text

   u_lane_1.u_gen.u_rate.u_macro/rclk (fakeregfile_128x64)
     239.80  239.80 ^ u_lane_1.u_gen.u_rate.u_macro/rdata_out[17]
   ...  13 cells of compare and add ...
             636.17 ^ u_lane_1.u_gen.g2_wrap_add[19]$_DFF_P_/D
            -20.00    clock uncertainty
            -29.46    library setup time
             -7.73    slack (VIOLATED)

The memory's clock-to-output (218 ps, 240 ps with the 10% derate) leaves
about 360 ps for the add that follows. Ten endpoints, all of them
``g2_wrap_add`` bits of the three lanes, miss by up to 7.7 ps. The loop
stages G3 and C3 meet timing. The fix for the next run is to read the rate
memory one cycle earlier, from the G0 register, and to register its raw
output beside the memory before the add.

Floorplan check
---------------

``scripts/check_floorplan.py`` passed on the placed DEF: utilization,
aspect, 18 macros inside the core in R0 or MY without overlap, 2 um halos,
every pin on its edge, lanes in order, ``clk`` at the northeast corner, no
signal above M7, and 8 closed scan chains holding all 19,052 scan flops
(six of 3,132 or 3,133 flops in the lanes, 88 in the shared core logic and
169 in the ``pclk`` domain).

The check was seen to fail on a DEF broken on purpose outside the
repository, with a macro turned to MX, two macros overlapping, cells inside a
halo and a generator pin moved to the north edge: it reported four failures.
``scripts/check_slack.py``, which fails CI on a negative placed slack that
``signoff/pending`` does not list, was seen to fail on this run's slack with
no open item.

.. image:: place_lanes3.png
   :width: 600

The picture shows the macros and the power straps. The three checker bands
lie in the west, the rings in the middle, and the generator columns in the
east.

Not run
-------

Clock tree, routing, hold and the whole sign-off were not run on this
database.
