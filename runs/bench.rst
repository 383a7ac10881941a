Testbench, coverage and mutants
===============================

These runs judged the RTL and its testbench with the sign-off command's
function groups, ``signoff run signoff/canopy_tse.toml --only
lock,design,bench,coverage,mutants -j 4``, on the RTL of commit ``cfc0329``
and the testbench committed after it.

Bench
-----

All eleven runs print BENCH PASS in Verilator: ``workload``, ``resets``,
``apb`` and the eight model cases. The workload run keeps every calendar slot
of every lane valid with frames back to back and gives these figures:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 56 s
   figures: bench_lane_gbps=188.82 bench_gen_latency=7

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - ``bench_lane_gbps``, lowest over lanes and directions
     - at least 188.8
     - 188.82
   * - ``bench_max_gen_latency``, cycles from calendar slot to output word
     - at most 8
     - 7

The bench's own scoreboard checks every generated word and each channel's
bytes per frame against the Cm that it signalled a frame ahead, in every run.
The eight cases compare the generator outputs with the reference model bit
for bit and cycle for cycle, and the final register reads with the model's.

Coverage
--------

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 98 s
           note: 6 points in constant functions, or in code that constants switch off, are not counted

Mutants
-------

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 581 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

The control-logic draw passed and the draw over all modules missed by two
mutants. The survivors over all modules were:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Behaviour that was weakly tested
   * - 3
     - lane 0 generator staging busy flag, which refuses a rate write to the
       staged channel
   * - 6
     - bit 53 of an error counter, which no short run reaches
   * - 7
     - lane 2 shadow calendar writes after a first swap
   * - 10
     - lane 1 event ring dropped-event count
   * - 20
     - lane 0 checker byte count for q' of 14 to 16
   * - 22
     - lane 1 checker sync flag update

Each draws its mutant in one lane, so the tests that catch these must run on
every lane. Control survivors 107 (lane 1 run counter under a resync) and 109
(lane 2 checker rate read beside a word of its channel) also needed tests.

Better tests
------------

A ninth case, ``every_channel``, runs all 128 channels of every lane through
sync, loss, regain and a checker resync, swaps twice with the whole shadow
bank rewritten in between, maps q of 14 to 16 and W = 0, and freezes the ring
while errors arrive. The workload run reads rate and state entries of live
channels at full load, and the apb run checks on every lane that a rate write
to the staged channel is refused while the swap is pending or the stage is
busy. The bench now has twelve runs. The mutant check then gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 89 s
   PASS  mutants      2 of 2 items passed, 296 s
           note: survivor 6 (all): rtl/tse_err_counter.sv:242: u_lane_0.u_chk.u_counter.k4_value[53] stuck at 0
      all pass 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
      control pass 100 % (at least 70), 20 of 20 caught

Survivor 6 needs an error counter past 2^53, which no short run reaches, and
stays as a known weakness of the bench.

Current state
-------------

The carry test (commit ``e470d51``) preloads an error-counter entry just
below the carry into bit 53 in every lane and reads the 64-bit value over
APB, so survivor 6 is caught. The whole sign-off of both revisions at
``d3b01a9`` (``signoff_both.rst``) left survivor 8, the ``test_mode`` term of
the reset synchronizer's output stuck inactive, in both revisions, and in the
stall revision survivors 90 and 98.

The resets run now also pulls both reset pins low in mid-traffic while
``test_mode`` is high, releases them, and lowers ``test_mode`` only after both
synchronizers have taken the pins high again. SCRATCH, each lane's CTRL, SEED
and calendar entries must read back unchanged and the traffic must go on
without a gap. The bench does not count a low pin as a reset while
``test_mode`` is high. The run passed with seeds 1 to 4, and with mutant 8
built in it failed at clk edge 19718, where every lane drove ``gen_valid``
low against an expected word. ``signoff run --only bench,mutants -j 4`` on
this bench (commit ``2eb0f85``) gave:

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (``d3b01a9``)
     - After (``2eb0f85``)
   * - base, all modules
     - 29 of 30 (survivor 8)
     - 30 of 30
   * - base, control logic
     - 20 of 20
     - 20 of 20
   * - stall revision, all modules
     - 29 of 30 (survivor 8)
     - 30 of 30
   * - stall revision, control logic
     - 18 of 20 (90, 98)
     - 18 of 20 (90, 98)

The bench's simulated time over all runs fell from 9.4 s to 8.4 s in the base
and from 12.9 s to 12.6 s in the stall revision.

Survivors of the stall revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both survivors exist only in the stall revision, so their tests are two more
stall cases from the model, run by the stall revision's bench patch. Neither
adds a run: ``stall_restart_other`` follows ``stall_restart`` and
``stall_commit`` follows ``stall_software`` in the same plusargs entry. The
base bench is unchanged.

Mutant 90, ``restart_same`` stuck at 1 in lane 2, clocks the restart flags at
a held edge for a request of any channel. The first word that waits in G0
takes its own pending flag at that edge, and the word later leaves G0 without
its restart. ``stall_restart_other`` holds such a word in G0 for 75 edges on
every lane and writes ``RESTART`` for another channel at the word's issue
edge, so that the request lands inside the hold at any landing time. Lane 0
holds channel 50's cold start in frame 2, and lanes 1 and 2 hold channels 11
and 12 after a ``RESTART`` in the frame before. The other channel's first
word has already gone on lanes 0 and 2 and comes later in the frame on lane 1.

Mutant 98, ``rate_wr_ack`` stuck at 1 in lane 0, acknowledges a generator
rate write while the staged commit holds the write port, and the write is
lost. ``commit_now`` is a G0 register, so a hold that starts at the commit
edge keeps the commit on the port until the hold ends. ``stall_commit``
stages channel 5 with the swap that makes the calendar active and holds each
lane from the commit edge in frame 2, for 78, 158 and 238 edges so that the
lanes take turns on APB. The high half of spare channel 99's rate is written
one edge before the hold, waits through it and must be written after the
commit. The final reads of channel 99's rate check it.

Each case passed on the stall revision and failed with its mutant, both in
the draw's own run (``mutants/runs/90.log.cmd`` and ``98.log.cmd``) and with
the mutant edited into each lane in turn in a scratch copy of the patched RTL.

.. list-table::
   :header-rows: 1

   * - Case
     - Mutant
     - Outcome
   * - ``stall_restart_other``
     - none
     - BENCH PASS
   * - ``stall_restart_other``
     - 90, lane 2 as drawn
     - fails at traffic edge 1060, where channel 12's first word of frame 5
       continues its old sequence instead of starting from the seed
   * - ``stall_restart_other``
     - 90 in lane 0, lane 1 (scratch copy)
     - fails at traffic edges 335 and 816
   * - ``stall_commit``
     - none
     - BENCH PASS
   * - ``stall_commit``
     - 98, lane 0 as drawn
     - the final read of channel 99's rate returns the old value
   * - ``stall_commit``
     - 98 in lane 1, lane 2 (scratch copy)
     - the same read fails on that lane

.. code-block:: text

   ERROR: case stall_restart_other, lane 2, traffic edge 1060: gen outputs differ
   ERROR at 38766.090 ns (clk edge 57186): read 58011c06 at 0b18, expected ce022c09 (mask ffffffff)

``signoff run signoff/canopy_tse_eco.toml --only bench,mutants -j 4`` on the
new bench gave:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 125 s
   PASS  mutants      2 of 2 items passed, 493 s

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (``3ce5742``)
     - After (``ff89185``)
   * - stall revision, all modules
     - 30 of 30 (2 others proved equivalent)
     - 30 of 30 (2 others proved equivalent)
   * - stall revision, control logic
     - 18 of 20 (90, 98)
     - 20 of 20

The RTL did not change, so the draw is the same. The simulated time of the
stall revision's runs rose from 463 us to 486 us. Their summed run time,
which depends on the load of the machine, was 13.4 s before and 12.0 s after,
against the limit of 40 s. The base bench passed again (16 of 16 items,
11.1 s of simulation). The base draw, coverage and gate simulation were not
run again, since the base bench and the RTL are unchanged and the two new
cases only add to the stall revision's runs.

The whole ``make signoff`` of commit ``f43004b`` then ran every group of both
revisions on this bench: both draws caught 30 of 30 over all modules and 20
of 20 in control logic, and both benches, coverage and gate simulation passed
(``signoff_closing.rst``).

Four-lane bench
---------------

The derivative runs the same bench with ``TSE_LANES`` = 4 and ``TSE_TOP`` =
``canopy_tse_x4``, on nine cases that the model writes at four lanes into
``tests/cases/x4`` (``make_cases.py --lanes 4``). Each case drives and checks
all four lanes, and says that it is a four-lane case, so the bench refuses a
three-lane case and the reverse. The counter preload of the carry test has
its own file with entries for lane 3. All twelve runs pass in Verilator in
about 19 s of simulation, with ``FIGURE lane_gbps`` 188.82 and
``FIGURE gen_latency`` 7.

The first mutant run on the derivative's configuration (``signoff run
signoff/canopy_tse_x4.toml --only coverage,mutants``, cases of commit
``95ecf60``) passed its bars with eight survivors, 27 of 30 over all modules
and 15 of 20 in control logic. Each draws its mutant in one lane, often lane 2
or 3, which the three-lane cases never needed to reach in the same way.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Test that now catches it
   * - 4
     - lane 3 calendar bank bit inverted
     - ``x4/trace_basic`` writes slot 78 of lane 3 last
   * - 21, 90
     - lane 2's pending checker rate write lost
     - ``x4/swap_resize`` writes checker rates 17 to 24 edges before a frame
       start on every lane, against the staged commit
   * - 24
     - lane 2 ring frame number bit 4 stuck
     - ``x4/restart`` reads each ring's newest six events
   * - 99
     - lane 2 resync channel bit 5 stuck
     - ``x4/every_channel`` resyncs twice a lane on channels that show it
   * - 103
     - lane 0 frame control reset value inverted
     - ``x4/frame_pulse`` enables the lanes in its setup, so pulses come soon
       after reset
   * - 97
     - an error counter read that never times out
     - none: a counted errored word cannot come every cycle for 1,024 cycles
       while its channel stays in sync, and coverage shows the line unreached
   * - 102
     - the counter's extra memory read lost
     - none: the pipeline takes the bypassed value and never uses that read

With the sharper cases (commit ``452e16b``) the same run gave coverage of
99.2% of lines and 98.9% of branches, and mutants 30 of 30 and 18 of 20. The
two survivors above stay listed. The fix for 21 and 90 relies on the bench's
APB crossing delay to land the writes against the commit, so it must be
checked again if that timing changes. The three-lane cases did not gain these
tests, so the same mutants drawn in the base would still survive. The APB
test's refusal of a lane at or above ``LANES`` has no spare window at four
lanes and is not tested there.

Sharper three-lane cases
------------------------

The four-lane cases gained sharper tests that the three-lane cases never
had, so the mutants of section Four-lane bench would still survive if the
base's draw picked them. The base now runs a three-lane form of these tests
beside the released cases, with lane 2 where the four-lane case uses lane 3.
``model/make_cases.py`` builds eight of them with the builder's ``sharp``
option, the way it builds the four-lane cases, and names each after its
released case with ``_sharp``. Each drives all three lanes. The resync test
of ``every_channel`` has a compact case of its own, ``resync_bits``, because
a sharp form of ``every_channel`` took about 3 s of simulation for two more
resyncs a lane.

.. list-table::
   :header-rows: 1

   * - Case
     - What it adds to the released cases
   * - ``trace_basic_sharp``
     - lane 2 also sends channel 10 in slot 78, the last slot that it writes,
       so the swap activates an entry with no bank write after its own
   * - ``swap_resize_sharp``
     - all three lanes, and 24 checker rate writes issued 17 to 24 edges
       before the frame start that commits a staged checker rate
   * - ``restart_sharp``
     - every lane at full load with its restarts in five frames of its own,
       and the newest six events of each ring, which lane 2 records in
       frames 15 to 19
   * - ``resync_bits``
     - on every lane, resyncs of channels 127 and 0 while they are in sync,
       with every channel one bit away from either idle, so its sync flag
       never rose
   * - ``frame_pulse_sharp``
     - the setup only enables the lanes, so two pulses arrive a few hundred
       edges after the core reset, and the rest of the setup follows during
       traffic
   * - ``gmp_edges_sharp``, ``errors_sharp``, ``cm_error_sharp``,
       ``dead_channel_sharp``
     - lane 2 runs lane 0's plan, as the even lanes do at four lanes, where
       the released case leaves it idle

The released three-lane files and those of ``tests/cases/x4`` stay byte for
byte as they were. ``python3 model/make_cases.py --replay`` matched every
case of both lane counts with the model, the model's tests compare each
freshly written case with its file, and ``git status`` shows only new files
in ``tests/cases``.

Runs of several cases
~~~~~~~~~~~~~~~~~~~~~

The sign-off allows twelve runs, and the base bench had twelve, each with one
case. The testbench now takes several cases in one ``+case=`` entry,
separated by commas, and pulls both resets between two cases, as the stall
revision's bench already did. Each new case runs after a released case, so
the base keeps its twelve runs. The stall revision's bench patch now extends
the base's ``next_case`` and ``run_cases`` instead of defining them, and its
design file adds the new cases to the runs of the released ones, which keeps
it at eleven runs. A four-lane run names one case, so the derivative's runs
do what they did before.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Runs with cases
   * - base
     - ``cm_error,cm_error_sharp``, ``dead_channel,dead_channel_sharp``,
       ``every_channel,resync_bits``, ``errors,errors_sharp``,
       ``frame_pulse,frame_pulse_sharp``, ``gmp_edges,gmp_edges_sharp``,
       ``restart,restart_sharp``, ``swap_resize,swap_resize_sharp``,
       ``trace_basic,trace_basic_sharp``
   * - stall revision
     - ``trace_basic,trace_basic_sharp``, ``every_channel,resync_bits``,
       ``cm_error,dead_channel,frame_pulse,gmp_edges,cm_error_sharp,dead_channel_sharp,frame_pulse_sharp,gmp_edges_sharp``,
       ``errors,restart,swap_resize,errors_sharp,restart_sharp,swap_resize_sharp``,
       and the four runs of stall cases as before

The sign-off names a run after its first 100 characters, so the third run of
the stall revision shows without ``gmp_edges_sharp``. Its log shows all
eight cases.

Faults made by hand
~~~~~~~~~~~~~~~~~~~

Each fault below was edited into a copy of the RTL outside the repository,
in lane 2 alone (lane 0 in one row), which then has its own copy of the
modules down to the faulty one. The new case was run on it with ``make sim``, and so were the
twelve released runs of the base bench. With no fault, every new case passed
in the simulator, and so did all twelve runs of the new base bench and all
eleven of the stall revision's.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault in lane 2 (four-lane mutant)
     - Released runs
     - New case
   * - ``trace_basic_sharp``
     - calendar ``bank_b[78]`` bit 4 inverted at the register's output, so
       its hold path sees it too (4)
     - 12 pass
     - fails at traffic edge 251, where lane 2's outputs differ
   * - ``swap_resize_sharp``
     - ``chk_rate_wr_q & ~chk_rate_wr_ack`` stuck at 0 (21, 90)
     - 12 pass
     - the APB write of a checker rate's high half (``8e24``) never ends
   * - ``restart_sharp``
     - ``c1m_frame_no[4]`` stuck at 0 (24)
     - 12 pass
     - ring entry 34 reads frame 3 instead of 19 (``a114``)
   * - ``resync_bits``
     - bit 5 of ``resync_ch`` stuck at 0 where it selects the sync flag of a
       resync (99)
     - 12 pass
     - ``SYNC_LOSS_COUNT`` reads 1 instead of 2
   * - ``resync_bits``
     - bit 2 of ``resync_ch`` stuck at 1 in the same place
     - 12 pass
     - ``SYNC_LOSS_COUNT`` reads 1 instead of 2
   * - ``frame_pulse_sharp``
     - reset value of ``g0_active`` inverted (103)
     - 12 pass
     - fails at traffic edge 12, where lane 2's outputs differ
   * - ``frame_pulse_sharp``
     - the same in lane 0, as drawn at four lanes (103)
     - 12 pass
     - fails at traffic edge 12, where lane 0's outputs differ
   * - ``errors_sharp``
     - the ring clear of a ``RING_PTR`` write lost
     - 12 pass
     - ``RING_PTR`` reads 0x0005000f instead of 0x0002000f
   * - ``dead_channel_sharp``
     - a word that decodes to the zero state counts as clean
     - 12 pass
     - ``IN_SYNC1`` reads 0x1500 instead of 0x400
   * - ``gmp_edges_sharp``
     - the checker flags a 16-byte word as over the limit
     - 12 pass
     - ``STATUS`` reads 0x400 instead of 0
   * - ``cm_error_sharp``
     - ``chk_enable`` ignored at a frame start
     - workload, resets and apb fail
     - ``SYNC_LOSS_COUNT`` reads 2 instead of 1

.. code-block:: text

   ERROR: case trace_basic_sharp, lane 2, traffic edge 251: gen outputs differ
   ERROR at 9694.901 ns (clk edge 14301): APB transfer at 8e24 never ends
   ERROR at 21193.001 ns (clk edge 31263): read 00000003 at a114, expected 00000013 (mask ffffffff)
   ERROR at 9873.001 ns (clk edge 14564): read 00000001 at 803c, expected 00000002 (mask ffffffff)
   ERROR: case frame_pulse_sharp, lane 2, traffic edge 12: gen outputs differ

No fault was found that ``cm_error_sharp`` catches and the released runs
miss. Besides the one in the table, a checker that takes words before its
first frame start and a Cm check on every word of a frame passed it. Three
more faults were caught by their new case and by released runs as well, so
they show no gap: the error counters' read and clear lost (apb), the
generator flagging a 16-byte word (workload, resets, apb) and the checker
leaving a frame's first word out of its map of seen channels (workload,
resets, apb, ``frame_pulse``).

Sign-off
~~~~~~~~

``signoff run signoff/canopy_tse.toml --only bench,coverage,mutants -j 4``
on the base gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 545 s
   PASS  coverage     3 of 3 items passed, 548 s
   PASS  mutants      2 of 2 items passed, 1128 s
   figures: bench_lane_gbps=188.82 bench_gen_latency=7
      all pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
      control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

``make eco_src`` and then ``signoff run signoff/canopy_tse_eco.toml --only
bench,coverage,mutants -j 4`` on the stall revision gave:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 932 s
   PASS  coverage     3 of 3 items passed, 937 s
   PASS  mutants      2 of 2 items passed, 1394 s
   figures: bench_lane_gbps=188.82 bench_gen_latency=7
      all pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
      control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - Base before (``fa4e3f7``)
     - Base after
     - Stall revision before (``fa4e3f7``)
     - Stall revision after
   * - bench runs
     - 12 of 12
     - 12 of 12
     - 11 of 11
     - 11 of 11
   * - ``bench_lane_gbps``, ``bench_gen_latency``
     - 188.82, 7
     - 188.82, 7
     - 188.82, 7
     - 188.82, 7
   * - lines, branches
     - 99.0%, 98.7%
     - 99.0%, 98.7%
     - 99.0%, 98.5%
     - 99.0%, 98.5%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - simulated time over all runs
     - 347 us
     - 453 us
     - 496 us
     - 602 us

The RTL did not change, so both draws are those of release 2.0, which the
released runs already caught in full. The new cases show their worth in the
faults above and would show it in a draw that picks such a mutant.

Bench time and open points
~~~~~~~~~~~~~~~~~~~~~~~~~~

Timed one after the other with the base's bench build, the nine new cases
took 5.5 s of CPU time and the nine released cases 6.0 s. The largest are
``restart_sharp`` (1.1 s) and ``swap_resize_sharp`` (0.9 s). Over all runs
``rtl_simulation_s`` was 17.5 s for the base and 36.4 s for the stall
revision, against the limit of 40 s. The figure depends on the load of the
machine, which was high during both runs. Earlier runs on this machine gave
16.5 s for the base and 24.2 s to 26.2 s for the stall revision. Timed with
the stall revision's bench build, its four runs with new cases took 12.8 s
against 7.8 s for the released cases alone, so at this load its bench went
from about 30 s to 35 s, and you should watch that margin when you add to it.

A first pair of runs had ``every_channel_sharp``, the whole of
``every_channel`` with two resyncs a lane, in place of ``resync_bits``. Both
passed every group with 30 of 30 and 20 of 20, and the resync fault of the
table failed that case too, but ``rtl_simulation_s`` reached 24.2 s for the
base and 36.8 s for the stall revision. The case was then replaced and both
runs repeated.

These were not run: the gate simulation, which repeats the longer runs on
both netlists, and the derivative's groups, whose cases did not change but
whose testbench did. Two four-lane cases passed on the derivative with
``make sim``. The faults were checked in the simulator of ``make sim``,
while the sign-off runs the bench in Verilator.

In ``gmp_edges_sharp``, ``errors_sharp``, ``cm_error_sharp`` and
``dead_channel_sharp`` lane 2 runs lane 0's plan, so lane 2 still never takes
lane 1's plans (rates over the limit, a ring that wraps, a Cm one below its
rate). ``swap_resize_sharp`` relies on the bench's APB crossing delay to land
its writes against the commit, as the four-lane case does.

Metal revision bench
--------------------

The metal revision ``canopy_tse_x4_metal`` is the derivative with the
``RING_CTRL`` bits ``trigger`` and ``triggered`` and ``ID`` 0x54534502
(Canopy-TSE ports and registers, section Metal revision). Its bench is the
derivative's bench with one patch, ``eco/metal_bench.patch``, which ``make
x4_metal_src`` applies to the copy of the sources beside the RTL patch. The
reference model takes the revision with its ``metal`` flag, and four cases
that the model writes at four lanes, ``tests/cases/x4/metal_*.case``, check
every outcome of the specification's table on every lane. The derivative's
case files are unchanged, and those of the three-lane base and stall revision
change only by the sharper cases above.

The patch changes the bench in three ways:

* ``ID_VALUE`` is the revision's, and a case's final read of ``ID`` expects
  ``ID_VALUE``. This is the smallest change that keeps the derivative's cases
  running as they are. No case file of the copy changes, the cases stay
  exactly as the model writes them for the derivative, and a wrong ``ID``
  still fails ``x4/trace_basic`` and the ``apb`` and ``resets`` runs.
* A metal case may hold the records ``REVISION metal``, ``AP`` (a live write
  whose landing is pinned), ``L`` and ``LE`` (live reads), ``N`` (``rst_n``
  low) and ``Q`` (``presetn`` low). The bench's own scoreboard is off in a
  case with an ``N`` record, whose ``G`` records check every word.
* The design file adds a metal case to four plusargs entries, so the bench
  keeps twelve runs.

Pinned landing
~~~~~~~~~~~~~~

A live write lands 17 to 22 ``clk`` edges after its issue edge on the RTL,
depending on the phase of ``pclk``. The reruns of the generator move every
unpinned write from +1 to +70 edges, so a case can only test what stays the
same over that range. The outcomes where a ``RING_CTRL`` write and an event
meet in one edge are not of that kind, because each of them is the
difference between a landing before, at and after the event. ``metal_meet`` and the
second half of ``metal_disarm`` therefore pin their writes (``AP``). For each
one the bench stretches the low phase of ``pclk`` before the setup edge, so
that the setup edge falls 0.4 of a ``clk`` period after the ninth ``clk``
edge from the issue edge, and the crossing then lands exactly 23 edges after
the issue edge whatever the phase. The model keeps these writes at +23 in
every rerun and moves only the unpinned ones.

The value 23 was measured on the derivative's RTL, whose ``freeze`` timing
the revision keeps. A calibration case of pinned ``freeze`` writes landing
two edges before to two edges after an event passed with seeds 1 to 3 at
+23, and failed at +22 and at +24. If the bridge's timing changes, the pinned
cases fail and the value must be measured again.

Cases
~~~~~

.. list-table::
   :header-rows: 1

   * - Outcome
     - Case
     - How it is tested
   * - write that sets ``freeze``, event in the same edge
     - ``metal_meet``
     - pinned 0x1 on the even lanes (event written) and 0x3 on the odd ones
       (written and triggers), the next edge's event dropped, live read of
       0x1 or 0x7
   * - write that clears ``freeze``, event in the same edge
     - ``metal_meet``
     - pinned 0x0 after 0x1 (even) and 0x2 after 0x3 (odd), the event
       dropped, the next edge's event written and on the odd lanes triggering
   * - write that sets ``trigger``, event in the same edge
     - ``metal_meet``
     - pinned 0x2, the event written, the next edge's event triggering
   * - write that clears ``trigger`` while it is set
     - ``metal_meet``, ``metal_disarm``
     - pinned 0x0, the event written and triggering, live read of 0x4, and
       in ``metal_disarm`` 0x0 landing one and two edges before and after a
       capture
   * - bit 2 set while ``triggered`` is set
     - ``metal_meet``
     - pinned 0x6 (even) or 0x4 (odd), the event dropped, the next edge's
       event written and on the even lanes triggering again
   * - bit 2 set with a capture in the same edge
     - ``metal_meet``
     - pinned 0x4 (even) or 0x6 (odd), the capture kept and the next edge's
       event dropped
   * - two events in consecutive edges while armed
     - ``metal_trigger``
     - channel A then B on the even lanes and B then A on the odd ones, the
       first written, the second dropped, live read of 0x6
   * - ``trigger`` set while ``freeze`` is set
     - ``metal_trigger``
     - 0x5 then 0x3, two events dropped, live read of 0x3, then 0x2 and the
       first written event triggering
   * - ``trigger`` set while ``triggered`` is set
     - ``metal_trigger``
     - 0x2 again after a capture, two events dropped, then 0x6 and the next
       written event triggering
   * - ``RING_PTR`` write while ``triggered`` is set
     - ``metal_trigger``
     - every ring wrapped first (263 events a lane), then 0xFFFFFFFF (even)
       or 0x0 (odd) written, live reads of ``RING_PTR`` (wrapped 0, one drop
       since) and of ``RING_CTRL`` (0x6)
   * - ``rst_n`` with ``triggered`` set
     - ``metal_reset``
     - 40 edges low with the lanes at 0x6, 0x5, 0x6 and 0x7, live reads of 0
       in ``RING_CTRL`` and ``RING_PTR``, and after the lanes are enabled
       again the rings write from entry 0, where lanes 2 and 3 capture
   * - ``presetn`` with ``triggered`` set
     - ``metal_reset``
     - 40 edges low with the lanes at 0x6, 0x4, 0x7 and 0x5, events during
       and after it dropped, live reads of the same values, ``SCRATCH`` at 0,
       and the rings going on only after bit 2 is written
   * - disarm (0x0) or freeze (0x1) around a capture (review finding M2)
     - ``metal_disarm``
     - issued at the edge of the capture, so that it lands after it at any
       landing, with three events inside the landing range and one beyond,
       then live reads of ``RING_CTRL`` (0x4 or 0x5) and of the newest entry,
       and the drop count in the final reads

Each lane takes every row. Where a row has two values, the even and the odd
lanes take one each, and ``metal_trigger`` runs its two parts in the other
order on the odd lanes. Every case passes the generator's reruns at the
other landings and checker memory fills.

Runs
~~~~

All twelve runs of the copy's design file print BENCH PASS in the simulator
with seeds 1, 2 and 3, with ``FIGURE lane_gbps`` 188.82 and ``FIGURE
gen_latency`` 7. The four metal cases add 69,630 ``clk`` cycles (47 us) to
the 705,598 of the derivative's runs, about 10%.

At commit ``6797ce2`` the ring's new output gained the ring's reset term
(``x4_metal.rst``, section The rtl miss), which changes no outcome. The
sign-off's bench (16 of 16 items), coverage and mutants groups passed again
on the patched RTL of that commit, with the same survivors 97 and 102.

Faults
~~~~~~

Each fault was built into every lane of a scratch copy of the patched RTL,
and the four cases ran on it with seed 1.

.. list-table::
   :header-rows: 1

   * - Fault
     - ``metal_meet``
     - ``metal_disarm``
     - ``metal_trigger``
     - ``metal_reset``
   * - any ``RING_CTRL`` write clears ``triggered``
     - passes
     - fails
     - fails
     - fails
   * - a clear in the same edge wins over the capture
     - fails
     - passes
     - passes
     - passes
   * - ``triggered`` does not stop the ring
     - fails
     - fails
     - fails
     - fails
   * - ``trigger`` loads one edge late
     - fails
     - fails
     - passes
     - passes
   * - a capture takes ``trigger`` from a write in the same edge
     - fails
     - passes
     - passes
     - passes
   * - a ``RING_PTR`` write clears ``triggered``
     - passes
     - passes
     - fails
     - passes
   * - ``triggered`` takes the power-up reset alone
     - passes
     - passes
     - passes
     - fails
   * - the lanes take ``presetn``
     - passes
     - passes
     - passes
     - fails
   * - a dropped event also captures
     - fails
     - passes
     - fails
     - passes
   * - ``triggered`` reads as 0
     - fails
     - fails
     - fails
     - fails

.. code-block:: text

   ERROR at 8004.394 ns (clk edge 11808): read 00060009 at 0054, expected 00070008 (mask ffffffff)
   ERROR at 5317.001 ns (clk edge 7843): read at 0050, traffic edge 886: got 00000000 with PSLVERR 0, expected 00000004 with PSLVERR 0
   ERROR at 8825.001 ns (clk edge 13018): read at 8054, traffic edge 2283: got 00000009 with PSLVERR 0, expected 00010008 with PSLVERR 0
   ERROR at 4021.001 ns (clk edge 5932): read at 0050, traffic edge 2163: got 00000004 with PSLVERR 0, expected 00000000 with PSLVERR 0

These are the first errors of ``metal_meet`` with the clear winning,
``metal_disarm`` with any write clearing ``triggered``, ``metal_trigger``
with the ``RING_PTR`` write clearing it and ``metal_reset`` with
``triggered`` kept through ``rst_n``.

Sign-off
~~~~~~~~

``signoff run signoff/canopy_tse_x4_metal.toml --only
lock,design,bench,coverage,mutants -j 4`` on the copy gave:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  bench        16 of 16 items passed, 510 s
   PASS  coverage     3 of 3 items passed, 524 s
   PASS  mutants      2 of 2 items passed, 1228 s
           note: survivor 97 (control): tse_err_counter.sv:88: ... u_tse.u_lane_0.u_chk.u_counter.request_issued
           note: survivor 102 (control): tse_err_counter.sv:126: ... u_tse.u_lane_1.u_chk.u_counter.mem_rd_en
   figures: bench_lane_gbps=188.82 bench_gen_latency=7
   SIGNOFF PARTIAL canopy_tse_x4_metal (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative
     - Metal revision
   * - lines, branches
     - 99.2%, 98.9%
     - 99.2% (1,128 of 1,137), 98.9% (457 of 462)
   * - mutants over all modules, in control logic
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20 (one other proved equivalent)
   * - simulation time of the twelve runs, on a loaded machine
     - 32.7 s
     - 34.3 s and 30.2 s in two runs

The one drawn mutant in the new logic, lane 3's ``triggered`` that no
longer holds because its hold term is stuck at 0 (mutant 103), is caught by
``metal_disarm``.
The survivors are the derivative's mutants 97 and 102 in the error counter,
which no test can catch (see Four-lane bench above). No line or branch of
the new logic is left uncovered. The simulation times were measured on a
machine with a load of 13 to 20 and follow the load more than the cases. By
simulated cycles the cases add about 10%, which on the derivative's 25.5 s of
an earlier run gives about 28 s, under the 40 s that the runs may take. A
first run of the same groups, with the new bench code in an include file,
gave the same verdicts and figures.

Not run
~~~~~~~

The layout of the revision does not exist yet, so gate simulation and every
layout, timing and equivalence group were not run. The pinned cases rest on
the bench's 23-edge landing, which was measured on the RTL. Gate simulation
reseeds the phase of ``pclk``, which the pin makes irrelevant, but it has not
been run on a netlist of the revision.

Tests of the RTL mends
~~~~~~~~~~~~~~~~~~~~~~

The five faults V1 to V5 of the design review each gained a test in the
``apb`` and ``resets`` runs, and the stall revision's ``resets`` run a test
of ``presetn`` over a held rate write. Each failed on the released RTL and
passes on the mended one; the failing lines, run times and the bench's
budget are in ``rtl_mend.rst``.
