Canopy-TSE integration notes
============================

``canopy_tse`` is a flat hard block for one line port of the switch, with
``LANES`` = 3. You place one copy per port, feed it a clock at its northeast
corner, and connect its generator outputs to the ODU multiplexer on the south,
its checker inputs to the demultiplexer on the west and the APB bus on the
north. The behaviour at the ports and the register map are in
:doc:`interface`, and the design behind them in :doc:`plan`. Figures below
name the run that measured them; the runs are listed in ``runs/README.rst``.

Outline and pins
----------------

The die is 223.776 x 139.860 um (31,297 um2), fixed at RTL freeze. The core
sits 1.728 um inside the east and west edges and 1.08 um inside the north and
south edges. Signals use M1 to M7, M8 and M9 carry the power mesh, and the
abstract blocks M1 to M8 over the whole block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - south
     - M5
     - per lane, west to east: ``gen_data``, ``gen_channel``, ``gen_valid``,
       ``gen_frame_start``, ``gen_cm`` and ``mux_hold``, each lane in its own
       third of the generator zone
   * - west
     - M4
     - per lane, south to north: ``chk_data``, ``chk_channel``, ``chk_valid``,
       ``chk_frame_start`` and ``chk_cm``, each lane in its own band
   * - north
     - M5
     - APB (``apb_*``, ``pclk``, ``presetn``), ``frame_pulse`` and ``rst_n``,
       over the generator zone; ``clk`` 3 um from the northeast corner
   * - east
     - M4
     - ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``, in the
       upper quarter
   * - top
     - M9
     - ``VDD`` and ``VSS``, 60 strap shapes each

Clocks
------

``clk`` enters at the northeast corner and drives one tree to every register
and macro. ``pclk`` drives the APB slave and the APB half of the bridge, and
is asynchronous to ``clk``. The insertion delay and skew of ``clk`` below
were measured on every sink from the corner pin by the project's clock check,
in the base's final sign-off (``runs/signoff_final.rst``);
balance your own registers that talk to the block against the mean arrival of
its port registers, which the port budgets count from.

.. list-table::
   :header-rows: 1

   * - ``clk``
     - SS
     - FF
     - Limit
   * - insertion delay, largest
     - 324.9 ps
     - 210.3 ps
     - 380 ps
   * - skew
     - 21.1 ps
     - 20.7 ps
     - 60 ps
   * - port registers' spread from their mean
     - 5.7 ps
     - 3.3 ps
     - 30 ps

Port budgets
------------

Budgets are counted from the mean clock arrival at each interface's port
registers, with a BUFx2 driving every input and 4 fF on every output. The
minimum delay of every port is 0 ps, which relies on a driver ahead of each
input: the timing models carry the block's hold requirement at the pin
without it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in ``func``
     - Budget in ``shift``
   * - ``chk_*``
     - ``clk``
     - 340 ps input delay
     - the same
   * - ``gen_*``
     - ``clk``
     - 300 ps output delay
     - the same
   * - ``frame_pulse``
     - ``clk``
     - 270 ps input delay
     - the same
   * - ``mux_hold``
     - ``clk``
     - 300 ps input delay
     - the same
   * - ``apb_*``
     - ``pclk``
     - 2.0 ns in and out
     - the same
   * - ``scan_in``, ``scan_out``
     - ``clk``, the last chain ``pclk``
     - 340 ps in, 300 ps out (quiet)
     - 3.0 ns in and out at 100 MHz
   * - ``rst_n``, ``presetn``
     - none
     - asynchronous, bounded to 1,355.8 ps to the synchronizer
     - asynchronous, bounded to 10 ns

Resets
------

Both resets are active low and asynchronous, and each feeds only the first
stage of a two-stage synchronizer in every domain that it resets. The logic
outside the lanes enters and leaves reset at the third edge of its clock
after the pin changes, and the lanes at the fourth. Hold
``rst_n`` low for at least 32 ``clk`` cycles and 3 ``pclk`` cycles, and
``presetn`` for at least 3 ``pclk`` cycles and 3 ``clk`` cycles. What each
resets and what is seen in the meantime is in :doc:`plan`, section Resets.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` come in on M9 over the whole block. The static drop of
1.60% (11.2 mV) in the base's final sign-off (``runs/signoff_final.rst``) was
measured with ideal supplies at every M9 pin shape, at TT with the workload's
activity and each macro at its Liberty power plus 2.5 mW. The limit of 3% is
the block's alone: the drop in your grid down to these pins adds to it, so
leave the block this share of your budget. The figure is an estimate,
because both macro views are typical-only fakes.

Scan and test
-------------

There are eight scan chains: two for each lane, one for the other ``clk``
registers and the last for the ``pclk`` registers, 3,168, 88 and 169 flops
long. Shift with ``scan_en`` and ``test_mode`` high and both clocks at up to
100 MHz. ``test_mode`` also holds both reset synchronizers' outputs inactive,
so keep the resets high while shifting. The scan flop has only an inverted
output, so a chain of odd length returns its input inverted. Keep
``scan_en`` and ``test_mode`` low in mission mode.

The multiplexer hold
--------------------

The base revision ignores ``mux_hold``. The stall revision, built by the ECO
of ``eco/``, registers ``mux_hold[L]`` and freezes lane *L*'s generator for
one cycle for each cycle that it was high, with ``gen_valid`` low on the
ports for that cycle; see :doc:`plan`, section Stall revision. Both revisions
have the same outline, pins and clock cells. The stall revision changes 12
clock sinks: each lane's new hold register sits on an existing leaf of
``clk``, and each lane's frame-pulse, overrun and swap-request flags move from
the gated G0 clock to a leaf of ``clk``. The sign-off's frozen check allows
exactly these 12 changes and reports none beyond them.

Views
-----

``make views`` builds the views of the revision in ``BUILD`` under
``BUILD/views``: ``build/flow/views`` for the base and, with
``BUILD=build/eco``, ``build/eco/views`` for the stall revision.

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``canopy_tse.gds``
     - layout, with the macros as black boxes to be merged from their own GDS
   * - ``canopy_tse.lef``
     - abstract for placement and routing
   * - ``canopy_tse_func_{ss,tt,ff}.lib``, ``canopy_tse_shift_{ss,tt,ff}.lib``
     - timing models of each mode and corner, written one corner a session
       and without port drivers
   * - ``canopy_tse.v``
     - final netlist, without fill and tap cells
   * - ``canopy_tse_{ss,tt,ff}.spef``
     - parasitics; the kit has one set of extraction rules, so the three are
       the same
   * - ``canopy_tse_func.sdc``, ``canopy_tse_shift.sdc``
     - constraints of each mode, as the flow reads them
   * - ``reports/timing_*.rpt``, ``reports/ir.rpt``
     - worst paths of each mode and corner, and the static drop

The constraints take their port budgets from the clock arrivals with a
helper of the sign-off command (``at_mean_arrival``), so read them with that
helper on the path, or replace the budgets by the values in the table above.

To rebuild everything from a clean checkout, run ``make signoff``. It builds
both revisions and the four-lane derivative, signs each of them off and writes
its views.

Four-lane derivative
--------------------

``canopy_tse_x4`` serves a whole 400G port with one copy. It is a cell of its
own name, so it can stand beside ``canopy_tse`` in one chip library. Its
ports are those of the base at ``LANES`` = 4 (see :doc:`interface`, section
Four-lane derivative), and the clocks, port budgets, resets, pin edges and
layers above apply to it as they stand. Each lane's pins take a quarter of the
generator zone on the south edge and a quarter of the height on the west
edge. The die is 257.904 x 161.190 um (41,572 um2), with the same core
margins as the three-lane block. ``VDD`` and ``VSS`` come in on M9 over the
whole block, in 72 and 69 strap shapes in the run x4 first placement
(``runs/x4_place.rst``). There are ten scan chains: two for each lane, one
for the other ``clk`` registers and the last for the ``pclk`` registers. The
derivative's sizes and clock figures are in :doc:`plan`, section Four-lane
derivative. In its netlist the names of every register and macro begin with
``u_tse.``, the instance of ``canopy_tse`` inside it.

``make x4_views`` writes the derivative's views under ``build/x4/views``. It
does not rebuild the layout, so run ``make x4_final`` first, or run ``make
x4_signoff``, which builds the derivative, signs it off and writes the views.

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``canopy_tse_x4.gds``
     - layout, with the macros as black boxes
   * - ``canopy_tse_x4.lef``
     - abstract for placement and routing
   * - ``canopy_tse_x4_func_{ss,tt,ff}.lib``,
       ``canopy_tse_x4_shift_{ss,tt,ff}.lib``
     - timing models of each mode at SS, TT and FF
   * - ``canopy_tse_x4.v``
     - final netlist
   * - ``canopy_tse_x4_{ss,tt,ff}.spef``
     - parasitics
   * - ``canopy_tse_x4_func.sdc``, ``canopy_tse_x4_shift.sdc``
     - constraints of each mode
   * - ``reports/timing_*.rpt``, ``reports/ir.rpt``
     - worst paths of each mode and corner, and the static drop

The notes on the three-lane views apply to these as well. The derivative is
built from the base revision and ignores ``mux_hold``. The stall revision
remains a patch of the three-lane block only.

Spare cells and the metal revision
----------------------------------

The derivative carries 64 groups of spare cells on an 8 x 8
grid over its rows (:doc:`plan`, section Spare cells), each of 15 small gates,
a scan flop and a tie cell, all named ``spare_<column>_<row>_*``. Keep them in
your netlist and your checks: the gates have tied inputs and open outputs,
and each spare flop is on a scan chain of its own clock, so the chains, their
lengths and the test patterns include them. A netlist compare that pairs
registers by name must let the 64 spare flops stand unpaired, since nothing
reads them in functional mode.

``canopy_tse_x4_metal`` replaces the derivative in place. It has the same
cell name, ports, pins, outline, base layers and clock tree, and differs only
in the metal layers (:doc:`interface`, section Metal revision). To take it,
swap the derivative's GDS for the metal revision's and keep the LEF, which
does not change. Rerun the top's timing with the metal revision's timing
models and SPEF, because its wires and loads differ, and its new paths (the
ring trigger of each lane and the ``ID`` read) come with them. ``make
x4_metal`` builds it from the derivative's routed database under
``build/x4_metal``, and ``make x4_metal_signoff`` signs it off and writes its
views, with the cell name ``canopy_tse_x4``, under ``build/x4_metal/views``.

The metal revision takes 65 spares (``runs/mended_layouts.rst``): 16 NAND2,
11 inverters, 9 AO32, 8 OA21, 5 AO21, 4 AND2, 4 buffers and 8 flops, in 10
groups in columns 2, 4 and 5 of the grid. 959 spares remain for a later
change, with every NOR2, OR2, AO22 and XOR2, 124 buffers, 117 inverters,
112 NAND2, 60 AND2, 59 AO21, 56 OA21, 55 AO32 and 56 flops (one of them on
``pclk``).

Estimates
---------

The two macros (``fakeregfile_128x64`` and ``fakeram_256x64``) have
typical-only, fake Liberty views. Every figure that depends on them rests on
those views: the macros' timing at SS and FF (10% derate on the typical
view), their 50 ps input hold, their power, and so the IR drop. Replace the
views with the real memories' before tape-out and repeat the sign-off.
