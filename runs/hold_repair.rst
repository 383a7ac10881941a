Hold repair by cause
====================

The layout of the second whole sign-off held 7,304 hold delay cells
(472 um2, 3.4% of the standard-cell area) for 19,265 flops and 18 macros.
``scripts/hold_census.tcl`` follows each delay cell to the endpoint that it
protects on the routed database, at FF on extracted parasitics, and splits the
endpoint's slack into clock skew, data delay, library hold and the SDC's 8 ps
of uncertainty. Run it as the ``clock_check`` target runs its script, with
``FLOW_INPUT`` set to a routed database.

Causes
------

* **Scan hops between clock gates.** 4,038 cells sat on scan-in pins. The
  chains were snaked by location alone, so 7,841 of 19,257 hops went from one
  clock gate's registers to another's, where the capture clock came 14.5 ps
  after the launch at the median, against 0.6 ps under one gate. No hop
  missed hold at zero skew. ``flow/scan_stitch.tcl`` now groups each chain's
  flops by clock net, snakes each group by location and orders the groups by
  the loop order of their centres, so a chain of 3,168 flops changes gate 26
  to 44 times.
* **Padding beyond the margin.** The tree stage repaired hold to 10 ps and the
  global routes to 5 ps, and the repair also pads ends that already meet its
  margin. Repaired ends came out 25 ps clear at the median after routing.
  Every hold repair now keeps 5 ps in hand, the margin that a flat top may
  take from a block, and repairs only the ends below it
  (``-hold_missed_only``).
* **Inputs with a 0 ps minimum delay.** The checker's input registers stand
  at the west edge with no logic before them, and the budget's 0 ps minimum
  input delay leaves the 5% early derate on both clock paths (about 18 ps)
  and the input gate's branch (about 9 ps) to the delay cells. The budget is
  the specification's, so these stay.
* **The macros' 50 ps input hold.** The fake macro views ask for 50 ps of
  hold on every input at every corner. A flop-like hold would need none of
  these cells, so this class comes from the typical-only fake macro model
  and not from the layout.

Results
-------

Cells (um2) by the class of the endpoint that they protect. The middle
columns are the trial builds between the two commits, each from a clean
``make final`` of the stages that changed.

.. list-table::
   :header-rows: 1

   * - Class
     - Second sign-off (``98024ae``)
     - Chains by gate, tree margin 5 ps
     - Missed ends only, tree and global routes
     - Missed ends only throughout (``f40f8a3``)
     - Routed repair aims at 11 ps (final)
   * - scan shift
     - 4,038 (239.0)
     - 127 (7.5)
     - 96 (5.7)
     - 27 (1.7)
     - 53 (3.2)
   * - input ports
     - 1,173 (92.7)
     - 1,398 (104.1)
     - 1,123 (87.9)
     - 910 (75.5)
     - 907 (75.3)
   * - output ports
     - 61 (3.6)
     - 20 (1.2)
     - 0
     - 0
     - 0
   * - register to register
     - 930 (54.3)
     - 1,733 (101.0)
     - 1,063 (62.0)
     - 34 (2.1)
     - 368 (21.5)
   * - macro inputs
     - 1,102 (82.5)
     - 1,267 (94.1)
     - 1,198 (89.8)
     - 982 (76.9)
     - 1,063 (81.8)
   * - all
     - 7,304 (472.0)
     - 4,545 (308.0)
     - 3,480 (245.3)
     - 1,953 (156.4)
     - 2,391 (182.0)

The whole sign-off of the ``f40f8a3`` layout (``signoff_third.rst``) read
hold at FF as +2.6 ps, on a generator state macro's data input, where the
flow read +5.1 ps. The sign-off's timing reads the macro data inputs up to
4.3 ps worse than the flow's, so the repair on extracted wires now aims at
11 ps, 6 ps past the margin. That costs 426 cells and brings the sign-off's
hold at FF back to +7.3 ps (``signoff run --only slack,electrical``), against
+7.1 ps in the second sign-off. The final layout's flow figures:

.. code-block:: text

   route: extracted, setup at ss wns 7.1 ps tns 0.0 ps, hold at ff wns 11.0 ps tns 0.0 ps
   final: router violations 0

Not done
--------

Clocking each macro one tree level earlier would save about 600 of the macro
cells, since the least setup slack at a macro input is 57 ps, but it moves the
macros' clock arrivals away from their registers and was not tried. Clocking
the checker's input gates 10 ps earlier would save about 145 port cells and
was not tried either.
