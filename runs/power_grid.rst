Power mesh at half the strap pitch
==================================

The first whole sign-off (``signoff_first.rst``) read a static drop of 7.96%
on VDD and 8.00% on VSS against 3%. Its drop map, in mV over 20 um squares
(north at the top), showed the worst spots on the generator macros of lanes 1
and 2 and 20 to 45 mV over most of the logic:

.. code-block:: text

    31  29  23  27  24  16   6   4   4   5   7   7
    45  19  30  38  19  18  10  18  19  29  27  27
    23  22  18  22  20  15  15  33  17  55  42   .
    45  18  30  38  17  19  13  18  18  22  27   .
    27  25  21  24  21  12  12  34  18  56  43   .
    46  23  30  38  18  17  10  17  18  28  27  27
    24  22  18  22  19   8   7   7   8   9  12  12

The macros draw 178 of the 191 mW, and each register file takes its current
through the one or two M5 straps that cross its 8.36 um width, then through
M6 and M7 straps every 10.8 and 21.6 um. The M5 straps therefore come every
2.7 um now, M6 every 5.4 um and M7, M8 and M9 every 10.8 um, which doubles
the supply pins to 60 a net on M9. Widths and via pitches are unchanged.

The run was ``make final`` on commit ``cd27e9c`` in a clean clone, then
``signoff run signoff/canopy_tse.toml --only ir,routing -j 6``:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 474 s
   FAIL  ir           2 of 4 items passed, 972 s
           fail pending/drop/VDD: nothing fails under the pending row canopy_tse:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row canopy_tse:ir:drop/VSS: remove the row
   ir_drop_pct 1.604, ir_drop_mv 11.231 (VDD 1.58%)

The two failures only ask for the pending rows to go, which this commit
does. The drop map after the change:

.. code-block:: text

     4   4   3   4   2   1   1   0   0   0   1   1
     9   3   8   9   3   4   1   3   2   3   4   3
     4   4   3   3   4   2   3   8   3   8  11   .
     9   3   8   9   2   4   1   4   4   3   4   .
     4   4   3   4   2   2   2   8   3   8  11   .
     9   4   8   9   2   4   2   2   2   2   4   3
     4   3   3   3   2   1   1   1   1   1   1   1

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - static drop, worst rail
     - 8.00%
     - 1.60%
   * - router markers
     - 0
     - 0
   * - routed setup at SS, hold at FF (flow, extracted)
     - +6.8 ps, +3.4 ps
     - +12.6 ps, +7.7 ps
   * - wire length
     - 658,056 um
     - 663,090 um

Not run on this layout: the other sign-off checks. The whole sign-off stands
on the previous grid (``signoff_first.rst``) until it is run again.

Basis of the figure
-------------------

The sign-off command takes each macro's power from its Liberty view and adds
the locked ``macro_mw`` of 2.5 mW on top. The fake views of both macros give
about 8 mW each at this clock, so every macro is counted at about 10.5 mW, and
the macros draw 178 of the 191 mW. The specification asks for 2.5 mW a macro in
all, so the 1.60% rests on a stricter load than the specification's, and the
limit was left as locked. The figure is an estimate in any case, because both
macro views are typical-only fakes, and the standard cells' share comes from
the workload run's activity at the typical corner.
