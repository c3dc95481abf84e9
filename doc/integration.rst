=============================
Umeara-NX integration notes
=============================

Umeara-NX is placed as one hard block on an L-shaped outline of 532.44 um by 267.30 um, whose
northeast quarter is left free for the trace-capture block. Sixteen copies of the block are driven by
one schedule controller, which starts and stops them together. Port timing and register details are in
the Umeara-NX interface, and the inside of the block is described in the Umeara-NX specification. The
derivative ``umeara_nx_w16``, with 20 macros on a larger outline, is integrated the same way (section
9), and so is the compact-outline level ``umeara_nx_compact``, the same block on a smaller outline
(section 10).

The figures in these notes come from the routed layout of the new outline, run route_int5, which a
clean checkout rebuilds unchanged with ``make signoff``, and from the sign-off runs on it, signoff_clean
and the release run signoff_release (run record "Whole sign-off runs"). The README gives the sign-off
verdict.


1. Clocks
=========

The block needs four clocks.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Clock
     - Frequency
     - Requirements
   * - ``ck_fast``
     - 1.125 GHz
     - from PLL A, 50% duty cycle, running whenever the block is powered
   * - ``ck_slow``
     - 750 MHz
     - from PLL B, asynchronous to ``ck_fast``, 50% duty cycle, running whenever the block is powered
   * - ``pclk``
     - 100 MHz
     - APB clock, asynchronous to both PLL clocks, running whenever the block is powered
   * - ``scan_clk``
     - up to 100 MHz
     - scan shift clock, low outside scan shift

The table below shows which clocks must run in each phase of operation.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Phase
     - ``ck_fast``
     - ``ck_slow``
     - ``pclk``
     - ``scan_clk``
   * - Operation at either rate
     - running
     - running
     - running
     - low
   * - Core reset, at power-up and later
     - running
     - running
     - running
     - low
   * - Rate change
     - running
     - running
     - running
     - low
   * - Scan shift
     - running
     - running
     - running
     - pulses
   * - Scan capture
     - running
     - running
     - running
     - low

``ck_fast`` must run whenever the block is powered, because the choice between the two PLL arms is made
on it. Each arm is stopped and started on its own clock, so both PLL clocks must also run through each
reset and rate change. An arm whose clock has stopped cannot be stopped or restarted cleanly. At
power-up the output gate on ``land_we`` and ``seq_busy`` closes on the seventh edge of each PLL clock,
so both must have run for seven ``ck_slow`` periods before ``rst_n`` rises (section 2). In test mode
the three functional clocks give the capture pulses and watch ``scan_en`` through synchronizers, so
they keep running there too (section 5). Keep ``scan_en`` at 0 outside test mode. It is the test
enable of the clock gates, and a 1 would open the gated register groups, ``land_data`` among them.

The core root clock is one PLL clock at a time, chosen by ``rate_sel``. The block switches between them
without a short pulse, and each pulse at the root is a whole phase of one source. The shortest is
therefore a half period of ``ck_fast``, 444.4 ps against the limit of 440 ps (Umeara-NX specification,
section 7, Rate multiplexer). Keep the ``ck_fast`` duty cycle within 49.5% to 50.5%, less the rise and
fall imbalance of your clock route to the pin. The capture pulses of scan test are whole phases as
well, so the same rule holds in test mode.

Switching the rate
------------------

Change ``rate_sel`` only while the block is idle.

#. Wait until ``seq_run`` is low and ``seq_busy`` is low in all 16 blocks.
#. Change ``rate_sel`` for all blocks.
#. Wait until ``seq_busy`` has risen and fallen again in all blocks. It rises three or four core
   cycles after the change. It falls at most 19 ns after a change to reduced rate and 23 ns after a
   change to full rate (Umeara-NX interface, section 6).
#. Raise ``seq_run`` for the next run.

Do not change ``rate_sel`` again before step 3 has completed. While the root changes source,
``seq_busy`` changes on the edges of the old and then of the new clock, so sample it through your own
synchronizer until it has fallen.


2. Reset sequence
=================

``rst_n`` resets the core and ``presetn`` resets the APB side. They are independent, and either can be
applied alone in operation.

Power-up
--------

#. Hold ``rst_n`` and ``presetn`` low, ``test_mode`` and ``scan_en`` low and ``scan_clk`` low.
#. Start ``ck_fast``, ``ck_slow`` and ``pclk``, and set ``rate_sel`` to the rate you want.
#. Keep ``rst_n`` low for at least seven ``ck_slow`` periods (9.3 ns) after both PLL clocks run.
#. Keep ``presetn`` low for at least 10 ``pclk`` cycles (100 ns) after ``pclk`` runs.
#. Release ``rst_n`` and ``presetn`` in either order.
#. Read ``STATUS`` until it completes without ``apb_pslverr``. The core is then out of reset.
#. Wait until ``seq_busy`` is low before the first run.

The core registers take their reset values only on root edges, and the root may not run before the
first release of ``rst_n``. ``land_we`` and ``seq_busy`` therefore pass an output gate, which closes
from the seventh edge of each PLL clock after both clocks run. From then on ``land_we`` reads 0 and
``seq_busy`` reads 1 until the core reset has ended. Before that time both outputs are undefined, so
the clusters and the schedule controller must ignore them until ``rst_n`` has been low for the 9.3 ns
of step 3 (Umeara-NX interface, section 5, Power-up reset). At later resets the registers clear
before the gate closes, so the gate changes nothing at the ports.

The APB root needs longer at power-up. Its ``pclk`` arm enable is a flop behind a two-flop synchronizer
of ``test_mode``, so the APB root gives no edge until three ``pclk`` edges have passed. The APB reset
then needs four edges of the root. The 100 ns of step 4 covers both.

When ``rst_n`` rises, the clock that ``rate_sel`` selects starts at the root, and ``seq_busy`` falls
within 22.3 ns at full rate and 20 ns at reduced rate (Umeara-NX interface, section 5). The PLL arms may
come up on the clock that ``rate_sel`` does not select. The first release then ends with a rate switch
pending, and ``seq_busy`` falls only once the switch is complete.

Note that six simulations from a random start of the clock control, which are not among the committed
bench runs, saw ``seq_busy`` fall and rise again after the first release, and a release that took 30 to
38 ``ck_fast`` edges (run record "Rate multiplexer bench and four-state runs", Not covered). The cause
has not been traced. A start refused by the block shows in ``ERRORS.START_REFUSED``, so read ``ERRORS``
after the first run of a power-up.

Core reset alone
----------------

Keep ``rst_n`` low for at least 10 ``ck_slow`` periods (13.3 ns), which covers the six edges that each
PLL arm needs to stop and the seventh at which the output gate closes. From the third root edge after
``rst_n`` falls, ``seq_busy`` reads 1 and ``land_we`` reads 0. Steps keep landing on the first two
edges, and a step still in the pipeline after that is lost.

A ``seq_run`` held high through a core reset does not restart the block. Drop ``seq_run`` and raise it
again once ``seq_busy`` is low. The schedule in the macros survives a core reset, but ``SCHED_LEN``,
``CLUSTER_EN`` and ``ERRORS`` return to their reset values, so write them again. APB accesses that need
the core complete with ``apb_pslverr`` while it is in reset.

APB reset alone
---------------

Keep ``presetn`` low for at least four ``pclk`` edges. The running schedule continues, and the core
registers keep their values. ``apb_pready`` is 0 from the third ``pclk`` edge after ``presetn`` falls
until the fifth or sixth edge after it rises. A core access that was in flight is abandoned, and you
should repeat it, because whether it took effect is not reported.

Leaving test mode
-----------------

Hold ``presetn`` low and ``scan_clk`` low, keep ``rst_n`` low for at least 9.3 ns before ``test_mode``
falls, and lower ``test_mode``. Keep ``presetn`` low
for at least 80 ns after ``test_mode`` falls, because the APB root returns to ``pclk`` through the same
synchronizer as at power-up and the APB reset then needs four edges of that root. Then release both
resets and continue from step 5 of the power-up sequence. ``land_we`` reads 0 and ``seq_busy`` reads 1
through the whole of test mode and until the core reset has ended.


3. Schedule controller rules
============================

The schedule controller must keep to these rules for each block.

#. Raise ``seq_run`` only when ``seq_busy`` is low in all blocks. A block in reset reads busy, at
   power-up from the time given in section 2.
#. Present step *k* so that the block captures it 4 core cycles after it captures the rise of
   ``seq_run``, and present the following steps one per cycle.
#. Hold ``seq_run`` high for exactly as many cycles as the run has steps. A run with ``seq_run`` high
   for *N* cycles has *N* steps, and a single low cycle ends it.
#. Strobe only the steps of a run. A strobe outside a run lands nothing and sets
   ``ERRORS.STRAY_STROBE``.
#. Change ``rate_sel`` only while ``seq_run`` is low and each block has ``seq_busy`` low or ``rst_n``
   low. Hold each new value until all ``seq_busy`` have risen and fallen again, and keep ``seq_run``
   low until then.

Rule 5 keeps the 16 blocks together. If a rate change met a start, one block could refuse the start and
switch while another started at the old rate (Umeara-NX interface, section 8). A single block cannot
show that case, so it must be covered in the verification of the controller itself.

Step *k* shows at the landing ports 9 + *k* core cycles after ``seq_run`` is captured high. After
``seq_run`` is first captured low, the last valid step lands 8 cycles later and ``seq_busy`` shows 0
one cycle after that (Umeara-NX interface, section 3). The port budgets of ``seq_run`` and
``seq_busy`` are given in section 6.


4. Programming over APB
=======================

The schedule is loaded word by word through a staging register, one 32-bit lane at a time. The SRAM
window is write-only, and each commit returns its verdict as the transfer's error response.

#. After reset, read ``STATUS`` until it completes without an error. Read ``ID`` to check the block
   and take the replication window from ``ID[7:4]`` (0x554E58F1 at window 4, 0x554E5801 at window 8,
   0x554E5811 at window 16), and write the schedule for that window.
#. Write 1 to ``CTRL`` to clear ``ERRORS``.
#. For each macro *m* and each word *w* below the schedule length, write lanes 0 to 6 at
   0x2000 *m* + 0x20 *w* + 4 *l*, then lane 7. The lane-7 write commits the whole word.
#. If a lane-7 write completes with ``apb_pslverr``, the word was not written. Make sure the block is
   stopped (``STATUS`` bits 0 and 1 low) and repeat the lane-7 write. The other lanes are still held.
#. Write ``SCHED_LEN`` (1 to 256) and ``CLUSTER_EN``.
#. Read ``ERRORS`` and check that it is 0.

Load the schedule and the settings only while the block is stopped. The block refuses them while it
runs or drains. The staging register has no reset, so write all eight lanes of the first word after
power-up. It keeps its contents between commits, so a partial ``apb_pstrb`` write leaves bytes of the
previous word in place.


5. Scan
=======

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, stitched by location in the
layout. In test mode ``scan_clk`` clocks the core and APB roots while ``scan_en`` is 1, and the
functional clocks give the capture pulses while ``scan_en`` is 0. The macros are held idle in test
mode, so they are neither read nor written. They also stay idle until the core reset that leaves test
mode has ended, so the schedule survives the test and need not be loaded again.

Test sequence
-------------

The tester or the chip's test controller drives the block through these steps (Umeara-NX interface,
section 9). ``test_mode`` changes only while ``rst_n`` and ``scan_clk`` are low.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 14 14 38

   * - Step
     - ``test_mode``
     - ``scan_en``
     - ``scan_clk``
     - ``rst_n``, ``presetn``
     - Wait
   * - Enter
     - 0 to 1
     - 1
     - low
     - low
     - ``rst_n`` low for at least 9.3 ns before ``test_mode`` rises, and at least 50 ns from the rise
       of ``test_mode`` to the first ``scan_clk`` edge
   * - Release
     - 1
     - 1
     - low
     - low to high
     - at least four ``scan_clk`` edges after the release before the first capture
   * - Load and unload
     - 1
     - 1
     - pulses, up to 100 MHz
     - high
     - none
   * - Capture
     - 1
     - 1 to 0
     - low
     - high
     - ``scan_en`` falls while ``scan_clk`` is low and stays 0 for at least 120 ns
   * - Back to shift
     - 1
     - 0 to 1
     - low, then pulses
     - high
     - at least 50 ns from the rise of ``scan_en`` to the first ``scan_clk`` edge and to the next
       capture
   * - Leave
     - 1 to 0
     - 0 or 1
     - low
     - low
     - ``rst_n`` low for at least 9.3 ns before ``test_mode`` falls, and ``presetn`` low for at least
       80 ns after it (section 2)

The waits on entry let the PLL arms stop under ``rst_n`` and the ``pclk`` arm close through its
synchronizer before ``scan_clk`` reaches the roots. The four shift edges after the release clock the
core and APB reset synchronizers, so that they read released before the first capture. A capture is not
a reset, and ``rst_n`` and ``presetn`` stay high through it. The 50 ns after ``scan_en`` rises lets
the capture logic of each arm see the shift state again before the next capture.

Capture
-------

A capture is two pulses of the capture arm at the core root, then two pulses of ``pclk`` at the APB
root. The first pulse of each root launches from the loaded state and the second captures one
functional period later. Paths inside each root's domain thus get an at-speed transition test at the
period of the capture arm, and stuck-at faults are covered by the same pulses. One pulse would give only
a slow stuck-at capture. Because the APB root starts only once it has seen the core root done, the
crossings between the two roots capture settled values (Umeara-NX specification, section 7, Scan
capture).

The capture arm is ``ck_fast`` if ``rate_sel`` was 0 when ``rst_n`` was last released in test mode, and
``ck_slow`` if it was 1. A later change of ``rate_sel`` has no effect in test mode. To capture on the
other arm, leave test mode and enter it again with the other ``rate_sel``, as the rate multiplexer
bench does.

The block gives no sign that a capture has ended, so your controller waits the full 120 ns with
``scan_clk`` low. The capture arm waits until it has seen ``scan_en`` low for fifteen of its edges,
which leaves the scan enable tree of the layout its 8 ns to settle, then gives its two pulses. The
``pclk`` side follows once it has seen the core root done. With ``ck_slow`` as the capture arm this
takes at most about 90 ns (Umeara-NX interface, section 9). Over seeds 1 to 8 the rate multiplexer
bench saw the latest capture end at 80.4 ns on ``ck_slow`` and 71.4 ns on ``ck_fast`` with nominal
synchronizers, and at 90.7 ns and 82.0 ns with a model in which a synchronizer settles one edge late
(run record "Rate multiplexer bench and four-state runs"). The bench ran the capture sequence at the
rate multiplexer only. Run scan_capture_int then loaded, captured and unloaded three patterns through
all 16 chains of the routed netlist on each capture arm (design review case SR-4), and every compared
bit matched the RTL's prediction. Each capture gave two core root pulses of the capture arm and then two
``pclk`` pulses, the last ending 65.0 to 68.4 ns after ``scan_en`` fell with ``ck_fast`` and 74.6 to
77.2 ns with ``ck_slow``, with zero cell delays (run record "Scan capture on the routed netlist").

What a capture does not observe
-------------------------------

* The macro-edge registers take the macros' read data, and the macros are idle in test mode. They
  capture the word each macro read last, which is unknown after power-up unless a schedule has run.
  There are 4,608 of them, 1,024 in each switch stage and 1,536 in the replication stage (Umeara-NX
  specification, section 8). A select register that loads at the second pulse takes that word in turn.
  Mask these captures or treat them as unknown in the pattern generator.
* The macros themselves and the paths into their pins are not tested by scan, because chip enable and
  write enable are held low in test mode.
* ``land_we`` reads 0 and ``seq_busy`` reads 1 at the ports for the whole of test mode. Their port
  registers are on the chains and are observed through ``scan_out``.
* The 78 plain flops listed below are neither loaded nor observed.

Chains
------

All registers are scan flops except the flops of the rate multiplexer, the reset synchronizers and the
macro hold flag. Each chain ends on a flop of the core root. The layout's scan step swaps 11,968 flops
and keeps 78 plain (run nx_1_3), and the 16 chains of the routed netlist hold all 11,968 scan flops, 748
to a chain (run own_1_3). The chain lengths
of run record "Scan shift on the placed netlist" (747 or 748) belong to the RTL before scan capture.

.. list-table::
   :header-rows: 1
   :widths: 50 18 32

   * - Plain flops
     - Clock
     - Count
   * - Rate multiplexer of the fast arm, with ``out_fast``
     - ``ck_fast``
     - 33
   * - Rate multiplexer of the slow arm, with ``out_slow``
     - ``ck_slow``
     - 24
   * - ``pclk`` synchronizer, arm enable and capture flags
     - ``pclk``
     - 11
   * - Asynchronous stages of the core and APB reset synchronizers
     - core and APB roots
     - 4
   * - Timed stages of the core and APB reset synchronizers
     - core and APB roots
     - 4
   * - Macro hold flops, set by ``test_mode``
     - core root
     - 2

The specification lists the members of each group (Umeara-NX specification, section 7, Scan).

ASAP7's scan flop has an inverting output only, so data are inverted from flop to flop along a chain. A
bit loaded into a chain is inverted at odd positions and true at even ones. With 748 flops a chain
passes its data to ``scan_out`` uninverted, provided that no link adds an inversion. Run
scan_capture_int predicted every unloaded bit with one inversion per flop and found no mismatch on the
routed netlist, so no link of the current stitching adds one. Take the chain order from the stitched
netlist. The layout's stitching record gives each chain's length and its first and last flop, and no
scan description is among the hand-off views yet.


6. Physical integration
=======================

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - L, 532.44 um by 267.30 um bounding box, 142,321 um2, with the northeast quarter notched out
   * - Die corners
     - (0, 0), (0, 267.30), (267.30, 267.30), (267.30, 134.73), (532.44, 134.73), (532.44, 0)
   * - Core
     - 530.28 um by 265.14 um bounding box inside a ring of 1.08 um on every side
   * - Net bits
     - west edge, ``net_data[0]`` at the south end, 257 pins on M4
   * - Landing bus
     - south edge, cluster 0 at the west end, each cluster's 33 pins in a 33.14 um slot, 536 pins on M5
   * - APB, control, clocks and test ports
     - horizontal inner edge of the notch, clocks at its west end near the inner corner, 137 pins on M5
   * - Notch vertical edge
     - no signal pins
   * - Pin shapes
     - 24 nm by 84 nm, inside the die with the outer end on the edge
   * - Signal layers inside the block
     - M1 to M7
   * - Supply pins
     - ``VDD`` and ``VSS`` straps on M9

The outline and the pins are derived in the Umeara-NX specification, section 8, and were built in run
fp_a. The height is the core height at 53% starting utilization, taken down to whole row pairs, so
that the die stays within the outline goal of 142,900 um2. Corners are in micrometres from the
southwest corner of the die. The top-level router reaches the notch pins from inside the notch, so
the trace-capture block must leave room along that edge for their wires.

The pin order table (Umeara-NX pin order) lists the signal pins by edge with their layer and position.
It is written by ``make pin-order`` from the routed layout of run route_int5, in which every pin shape
touches its edge.

The layout tool's own router check leaves 274 markers (run route_int5), an end-of-line spacing marker
and a short for each of the 137 pins on the notch's horizontal edge: the router counts the outside of
the L as an obstruction, so a pin that touches the notch edge touches it. The sign-off command's routing
check, which reruns the router's checker over the layout, finds no violation (run signoff_release). No
pin shape of that layout lies outside the L. The DRC deck of run signoff_release judged no marker, but
it ran on a draw of 292 of the die's 1,458 windows, which took 9 of the 27 windows along the west edge,
12 of the 53 along the south edge, 7 of the 27 along the notch's horizontal edge and none of the 13
along its vertical edge (run record "DRC window draws on the release layout").

Port timing
-----------

Port delays count from the mean clock arrival at the block's port registers, which lie within 30 ps of
that mean (Umeara-NX specification, section 11). On the routed layout of route_int5 the spread was
10.4 ps at SS and 8.0 ps at FF (``scripts/clock_report.tcl``), and the sign-off command's port skew
20.9 ps (run signoff_release).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Full rate
     - Reduced rate
     - Shift
   * - ``net_data``, ``net_strobe``, ``seq_run``, ``scan_in``, input delay
     - 400 ps
     - 600 ps
     - 4 ns
   * - ``land_data``, ``land_we``, ``land_step``, ``seq_busy``, ``scan_out``, output delay
     - 490 ps
     - 733 ps
     - 4 ns
   * - APB inputs and outputs
     - 4 ns
     - 4 ns
     - 4 ns
   * - Reference clock
     - ``ck_fast``, and ``pclk`` for APB
     - ``ck_slow``, and ``pclk`` for APB
     - ``scan_clk``

The functional budgets are the specification's limits (Umeara-NX specification, section 11). The scan
ports share the budgets of the net bits and the landing bus in the functional modes, and in shift the
block's constraints time every clocked port at 4 ns each way against ``scan_clk``. The budgets assume
that a BUFx4 of the kit drives each input and that each output carries 5 fF. ``rst_n``, ``presetn`` and
``rate_sel`` are asynchronous. The constraints bound their wires to the first synchronizer stages by one
``ck_fast`` period (888.9 ps), and ``test_mode`` and ``scan_en`` are static in each mode.

A step captured at the net port on edge t0 shows at the landing ports on edge t0 + 5, a port-to-port
latency of five core cycles against the bound of six (Umeara-NX specification, section 3, and
Umeara-NX interface, section 3).

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Figure
     - Value
     - Run
   * - Power at full rate, workload run
     - 123.8 mW, of which the 18 macros 119.8 mW (estimate)
     - signoff_release
   * - Power at reduced rate
     - not measured by a run; scaled from the full-rate run by 750/1125 for every part but leakage
       (2.4 mW), about 83 mW, an estimate
     - none
   * - Static IR drop, ``VDD``
     - 5.72 mV (0.82%), limit 3%
     - signoff_release
   * - Static IR drop, ``VSS``
     - 4.46 mV (0.64%), limit 3%
     - signoff_release

The power is that of the bench's workload run at full rate (256 net bits in and 512 bits landed per
cycle), on the final netlist with extracted parasitics. The sign-off command times the workload at the
full-rate period only, so the reduced-rate figure is a scaling of it, not a measurement.

The IR figure is the block's own share. It was computed with ideal supplies at the block's 25 ``VDD``
and 25 ``VSS`` pin shapes on M9, so the drop of the chip's grid up to those pins adds to it.

The macro has a typical timing view only, with no slow or fast corner. Its timing carries a 10% derate
where the cells carry 5%, and its power comes from the internal power of that typical view with the
workload's activity: 119.8 mW for the 18 macros in run signoff_release, about 6.7 mW each, against the
3.5 mW per macro that the specification's IR budget assumed (Umeara-NX specification, section 8,
Power). Macro timing, power and IR drop therefore rest on this model and are estimates.


7. Hand-off views
=================

``make handoff`` writes the hand-off views from the routed layout into ``handoff`` in the build folder
(``build/handoff``), then checks them and fails on a miss. None of these files is committed. The RTL
(``rtl/files.f``, top module ``umeara_nx``), the project's simulation model of fakeram7_256x256 and the
constraints of the three modes are in the repository. ``make w16-handoff`` writes the views of the
derivative, named ``umeara_nx_w16``, into ``build/w16/handoff`` with the same checks (section 9), and
``make compact-handoff`` those of the compact level into ``build/compact/handoff`` (section 10).
``make pin-order``, ``make w16-pin-order`` and ``make compact-pin-order`` write the pin order tables of
the levels from their routed layouts (Umeara-NX pin order). The views of the current releases passed
all seven checks at each level (run handoff_1_3).

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``umeara_nx.gds``
     - merged GDS of the layout
   * - ``umeara_nx.lef``
     - abstract with the signal pins, the M9 supply pins and obstructions over the L
   * - ``umeara_nx_MODE_CORNER.lib``
     - timing model of mode full, reduced or shift at SS or FF, six in all, each written in a separate
       layout session with one corner loaded
   * - ``umeara_nx.v``
     - netlist without fill, decap and tap cells
   * - ``umeara_nx_physical.v``
     - netlist with every instance and the supply connections
   * - ``umeara_nx_SS.spef``, ``umeara_nx_FF.spef``
     - extracted parasitics of each corner
   * - ``umeara_nx_MODE.sdc``
     - each mode's constraints as the layout tool resolves them at SS, with the mean-arrival reference
       of each port budget replaced by the pin it chose

The first hand-off run, handoff_first, wrote these views from the route_final layout on the earlier
outline; run handoff_int5 wrote them from the routed layout of the new outline, run route_int5 (run
record "Hand-off views"). The kit's extraction rules hold one model, so the SS and FF
parasitics are the same file.

The abstract
------------

SIZE in the abstract is the bounding box of the L, 532.44 um by 267.30 um. The L cannot be given on an OVERLAP layer, because the kit's
technology LEF has that layer commented out, and a test macro with an OVERLAP shape lost it on reading.
A placer that reads only SIZE therefore takes the notch as part of the block, and the trace-capture
block has to be placed into the notch as a fixed instance. M1 to M7 are obstructed over the L as two
rectangles, so the notch itself stays free. M8 carries the block's 26 supply straps as they are drawn,
so the top can route M8 between them.

Timing models
-------------

Each model is written from a run-time copy of the mode's constraints without the driving cell. The
models give their delay arcs and clock tree paths without the derates of the block's constraints, and
their setup and hold arcs with them. A top that times the block by these models must apply its own
derates to the output delays and clock paths. The models keep the macro's typical view inside, for the
macro paths that do not reach a port.

Two kinds of exception cannot be carried by a model.

* The ``set_max_delay -ignore_clock_latency`` bounds from ``rst_n``, ``presetn`` and ``rate_sel``. The
  model's setup arcs already hold the capture clock's insertion, so it cannot give such a bound. On the
  model ``rst_n`` read 960.0 ps of slack against 709.5 ps on the block. Take these bounds from the
  block's timing reports.
* Exceptions given with ``-to`` or ``-through``, which the model writer leaves out. The block's
  constraints therefore name the output gate's false paths by their start flops alone, which the
  models keep; with ``-to`` the ports ``land_we`` missed by 150 to 700 ps in the models of run
  route_int1 (run record "Layout of the capture RTL on the new outline").

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Check
     - What it compares
     - Tolerance
   * - Abstract
     - pins against the ports of the netlist, SIZE against the outline, each pin's edge and layer against
       the specification's pin rules, the order of ``net_data`` and ``land_data`` along their edges, the
       supply pins, and the obstructions against the L
     - exact
   * - Timing models
     - setup and hold slack of every signal port, capacitance of every input, and insertion of the
       clocks that the mode's port budgets name, each timed on the routed layout with its parasitics and
       on the model under a wrapper
     - 5 ps on slack and insertion, 0.02 fF on capacitance

In run handoff_int5 all seven checks passed: the abstract's 930 signal pins on their edges and layers,
and the six models with the largest differences 1.4 ps in setup, 0.7 ps in hold and 0.0 ps in
insertion. No port path or insertion extreme passed a macro pin. In the earlier run handoff_first the
abstract failed on the 137 notch pins, which that layout's pin step had left 96 nm inside the edge.
Each check was seen to fail on planted faults in the abstract and the models.

The check does not compare the setup of the ports under the bounds above, the insertion of the PLL clock
that is idle in the mode, or ports under case analysis or with no timed path (``test_mode``,
``scan_en``, ``apb_paddr[1:0]`` and ``apb_pprot``). DRC and LVS ran only in the sign-off, on the
routed GDS that ``make handoff`` copies (run signoff_release, DRC on a draw of 292 of the die's 1,458
windows). A top-level route to the abstract, and an equivalence or LVS check of the physical netlist
have not been run, and the resolved constraints have not been timed against the committed ones.

Changes after release
---------------------

From release 1.1 the base layers hold 85 spare-cell modules, so a fix after tape-out can often be made
in metal alone (Umeara-NX specification, sections 8 and 12). The sign-off run of such a change holds
its ports, pin shapes, pin order, outline and base layers to the release. The LEF abstract and the
pin order table of the release therefore stand for it. Its GDS, netlist and SPEF come from the change's
own folder, and its timing models must be written again from its layout. Only a change that passes
its own whole sign-off run may replace the release.

Release 1.3 of ``umeara_nx``, 1.2 of ``umeara_nx_w16`` and 1.1 of ``umeara_nx_compact`` are new layouts
of a changed RTL, not changes in metal. Their pin order tables equal those of the releases before them
pin for pin, but every other view must be taken again from ``make release-handoff`` at each level.
Release 1.3 of ``umeara_nx_w16`` is release 1.2's layout with four clock buffers taken out of the PLL
clocks' own trees (``eco/pll_padding.tcl``). Its pins, pin order and outline are release 1.2's, and its
LEF abstract is unchanged, but its GDS, netlist, SPEF and timing models come from ``make
w16-release-handoff`` on the change.


8. Switch-over result
=====================

The rate multiplexer bench measures how long a rate change and a core reset release take, and checks
the times against the bounds of the Umeara-NX interface, sections 5 and 6. The figures below come from run ``switch_over``,
and the bounds from run ``switch_over_bounds`` (run record "Switch-over and reset release in the rate
multiplexer bench"). The bench drives the clock
control alone from sources with a 50% duty cycle, with zero cell delays. It times 32 changes in each
direction and 48 releases, each once with synchronizers that resolve at once and once with a model in
which the first stage of a synchronizer can resolve one edge late.

A change is timed from the change of ``rate_sel`` to the root edge at which ``seq_busy`` falls. A release
is timed from the rise of ``rst_n`` to the root edge at which the core samples its reset released, which
is also the edge at which ``seq_busy`` falls.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Time (run ``switch_over``)
     - Synchronizers resolve at once
     - One late edge allowed
     - Bound
   * - ``seq_busy`` low after a change to reduced rate
     - 12.3 to 13.9 ns
     - 12.7 to 17.4 ns
     - 19 ns
   * - ``seq_busy`` low after a change to full rate
     - 17.0 to 18.6 ns
     - 17.2 to 21.9 ns
     - 23 ns
   * - Release at full rate
     - 20.5 to 21.2 ns, 24th ``ck_fast`` edge
     - 20.5 to 22.1 ns, 24th or 25th edge
     - 25 edges (22.3 ns)
   * - Release at reduced rate
     - 17.4 to 18.7 ns, 14th ``ck_slow`` edge
     - 17.4 to 19.9 ns, 14th or 15th edge
     - 15 edges (20 ns)

``seq_busy`` rose at the third root edge after the change, or at the fourth when a synchronizer resolved
late, as the Umeara-NX interface, section 6, states.

Every time is within its bound. The bounds allow one late edge at each synchronizer, counted from the
RTL; before run ``switch_over_bounds`` they allowed none, and the runs with the settling model missed
them by up to 1.5 ns. Over 32 seeds the longest times were 18.5 ns for a change to reduced rate,
22.0 ns for a change to full rate, and 22.2 ns (25 ``ck_fast`` edges) and 20.0 ns (15 ``ck_slow``
edges) for the releases.

Wait for ``seq_busy`` to rise and fall, through your own synchronizer, as section 1 asks, and read
``STATUS`` after a reset as section 2 asks. Do not replace these waits with a fixed time taken from the
bounds.


9. The window-16 derivative
===========================

``umeara_nx_w16`` is integrated like ``umeara_nx``. It has the same ports on the same edges in the same
order, the same four clocks, reset sequence, controller rules, port budgets and modes (sections 1 to 3,
5 and 6), and its interface differs only in the schedule memory (Umeara-NX interface, section 10). Its
outline is larger, and it holds 20 macros. When you load a schedule as in section 4, write macros 0 to
19, with the replication words in the layout of window 16.

The derivative's outline and pin figures below come from its floorplan and placement (run record
"Floorplan of the window-16 derivative"), and its routed figures from run signoff_w16_1_3 on the layout
of its release 1.3. Its hand-off views are named ``umeara_nx_w16`` (``make w16-release-handoff``, run
handoff_w16_1_3), and its pin order table is ``doc/pin_order_w16.rst``.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - ``umeara_nx``
     - ``umeara_nx_w16``
   * - Die
     - 532.44 um by 267.30 um, 142,321 um2
     - 561.60 um by 281.88 um, 158,304 um2
   * - Die corners
     - (0, 0), (0, 267.30), (267.30, 267.30), (267.30, 134.73), (532.44, 134.73), (532.44, 0)
     - (0, 0), (0, 281.88), (281.88, 281.88), (281.88, 142.02), (561.60, 142.02), (561.60, 0)
   * - Core
     - 530.28 um by 265.14 um
     - 559.44 um by 279.72 um
   * - Notch left for the trace-capture block
     - 265.14 um by 132.57 um
     - 279.72 um by 139.86 um
   * - Net bits, west edge, 257 pins on M4
     - about 1.03 um apart
     - 1.056 or 1.104 um apart, ``net_data[0]`` at y 1.644
   * - Landing bus, south edge, 536 pins on M5
     - 33 pins per cluster in a 33.14 um slot
     - 33 pins per cluster in a 34.965 um slot, 0.768 um apart
   * - Notch horizontal edge, 137 pins on M5
     - 1.536 um apart from ``ck_fast`` at x 269.292
     - 1.536 um apart from ``ck_fast`` at x 283.884 to ``scan_out[15]`` at x 492.780
   * - Supply pins on M9
     - 25 ``VDD`` and 25 ``VSS``
     - 26 ``VDD`` and 26 ``VSS``
   * - Schedule macros
     - 18
     - 20
   * - Macro power in the IR budget
     - 18 x 3.5 mW = 63 mW
     - 20 x 3.5 mW = 70 mW

Pin positions are the centres of the pin shapes in micrometres from the southwest corner of the die.
The pin order is that of the Umeara-NX pin order on every edge, with the positions scaled to the wider
die. Each pin shape is 24 nm by 84 nm with its outer end on its edge, as in ``umeara_nx``.

The static IR drop limit stays at 3% per rail, with 3.5 mW per macro. In the sign-off's workload run
at full rate the derivative draws 137.6 mW, most of it in the macros, whose share is an estimate from
their typical-only view, and its static drop from the M9 pins is 0.89% on VDD and 0.97% on VSS (run
signoff_w16_1_3; ``umeara_nx`` release 1.3: 123.9 mW, 0.83% and 0.60%).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Routed figure, slow corner unless named
     - ``umeara_nx`` 1.3, run signoff_1_3
     - ``umeara_nx_w16`` 1.3, run signoff_w16_1_3
   * - Mean arrival at the ``ck_fast`` port registers, full mode
     - 305.7 ps (199.6 ps at FF)
     - 332.6 ps (215.2 ps at FF)
   * - Port registers from their mean arrival (sign-off)
     - 21.5 ps
     - 23.1 ps
   * - Clock latency (sign-off), the rate multiplexer's registers included
     - 315.4 ps
     - 336.6 ps
   * - ``ck_fast`` minimum period in the timing models
     - 743.1 ps
     - 733.4 ps

Port budgets count from the mean arrival at the port registers, so a top that balances its own
registers to the derivative's takes the figures of this table.

Scan
----

The derivative has the 16 chains and the 78 plain flops of ``umeara_nx``. Its placement swaps 13,012
flops to scan flops and stitches them into chains of 813 or 814 flops (run w16_fp_a2). A chain of 813
flops, an odd count, passes its data to ``scan_out`` inverted where a chain of 814 passes it
uninverted, provided that no link adds an inversion. These lengths come from the placement, so take
the lengths and the order from the stitching record of the layout you receive. A capture does not
observe its 5,120 macro-edge registers (1,024 in each switch stage and 2,048 in the replication
stage), nor the select registers that take their words at the second pulse.


10. The compact-outline level
=============================

``umeara_nx_compact`` is ``umeara_nx`` at window 8, from the same RTL and netlist, laid out on a
smaller outline for the chip's second floorplan. Its function, ports, pin edges and pin order, clocks, reset
sequence, controller rules, port budgets, modes and scan are those of ``umeara_nx`` (sections 1 to 8),
and its ``ID`` reads 0x554E5801 as ``umeara_nx``'s does. The top is ``umeara_nx``, so the chip's netlist
instantiates the block unchanged.

A chip library takes one outline. The compact level's views carry the same cell name, ``umeara_nx``, as
``umeara_nx``'s, on an outline of 501.12 um by 251.64 um against 532.44 um by 267.30 um, and whichever
view a tool reads last wins. Take the GDS, LEF, Liberty, netlist, SPEF and SDC of one level, from that
level's release, into a library, and never mix the two. The compact views stand in their own folder
(``make compact-release-handoff`` writes them into ``build/compact/handoff``), and their hand-off check
fails on a LEF whose size is not the compact outline or exceeds its die goal of 126,200 um2 (``make
compact-handoff-outline-inject`` gives it ``umeara_nx``'s LEF and must see it fail).

The figures below come from the routed layout of release 1.1, run compact_1_1, and its sign-off run
signoff_compact_1_1.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - ``umeara_nx``
     - ``umeara_nx_compact``
   * - Die
     - 532.44 um by 267.30 um, 142,321 um2
     - 501.12 um by 251.64 um, 126,102 um2
   * - Die corners
     - (0, 0), (0, 267.30), (267.30, 267.30), (267.30, 134.73), (532.44, 134.73), (532.44, 0)
     - (0, 0), (0, 251.64), (251.64, 251.64), (251.64, 126.90), (501.12, 126.90), (501.12, 0)
   * - Core
     - 530.28 um by 265.14 um
     - 498.96 um by 249.48 um
   * - Notch left for the trace-capture block
     - 265.14 um by 132.57 um
     - 249.48 um by 124.74 um
   * - Net bits, west edge, 257 pins on M4
     - about 1.03 um apart
     - 0.960 or 1.008 um apart, ``net_data[0]`` at y 1.548, ``net_strobe`` at y 250.092
   * - Landing bus, south edge, 536 pins on M5
     - 33 pins per cluster in a 33.14 um slot, 0.768 um apart
     - 33 pins per cluster in a 31.185 um slot, 0.720 um apart; ``land_step`` from x 494.076 to 499.116
   * - Notch horizontal edge, 137 pins on M5
     - 1.536 um apart from ``ck_fast`` at x 269.292
     - 1.536 um apart from ``ck_fast`` at x 253.644 to ``scan_out[15]`` at x 462.540
   * - Supply pins on M9
     - 25 ``VDD`` and 25 ``VSS``
     - 23 ``VDD`` and 24 ``VSS``
   * - Scan chains
     - 16 chains of 748 flops
     - 16 chains of 748 flops, stitched by the compact placement

Pin positions are the centres of the pin shapes in micrometres from the southwest corner of the die,
from the compact level's pin order table (``doc/pin_order_compact.rst``, which ``make
compact-pin-order`` writes and compares row by row with ``umeara_nx``'s). The chains keep their
lengths, but their order follows the compact placement: take it from the stitching record of the
layout you receive (section 5).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Routed figure, slow corner unless named
     - ``umeara_nx`` 1.3, run signoff_1_3
     - ``umeara_nx_compact`` 1.1, run signoff_compact_1_1
   * - Mean arrival at the ``ck_fast`` port registers, full mode
     - 305.7 ps (199.6 ps at FF)
     - 293.7 ps (191.6 ps at FF)
   * - Port registers from their mean arrival (sign-off)
     - 21.5 ps
     - 22.0 ps
   * - Clock latency (sign-off), the rate multiplexer's registers included
     - 315.4 ps
     - 316.0 ps
   * - Power on the workload at full rate, static IR drop
     - 123.9 mW, 0.83% on VDD and 0.60% on VSS
     - 123.7 mW, 0.77% on VDD and 0.84% on VSS

Port budgets count from the mean arrival at the port registers, so a top that balances its own
registers to the compact level takes these figures, not ``umeara_nx``'s.
