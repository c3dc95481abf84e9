=====================
Umeara-NX interface
=====================

Umeara-NX takes 256 net bits per core cycle, switches them by a stored schedule and lands 512 bits per
cycle on the write ports of 16 clusters. A schedule controller on the chip starts and stops the block
with ``seq_run`` and watches ``seq_busy``. Software loads the schedule and the settings over APB. This
document gives what you see at the ports and registers. The inside of the block is described in the
Umeara-NX specification. The derivative ``umeara_nx_w16``, with a replication window of 16, behaves
the same at every port and differs only in its schedule memory (section 10).

In this document an edge is a rising edge of the core clock, which is ``ck_fast`` in full mode and
``ck_slow`` in reduced mode. An edge *captures* an input when the block's port register samples it
there, and an output *shows* a value from the edge that loads its port register.


1. Ports
========

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``ck_fast``
     - in
     - 1
     - full-rate clock, 1.125 GHz, from PLL A
   * - ``ck_slow``
     - in
     - 1
     - reduced-rate clock, 750 MHz, from PLL B, asynchronous to ``ck_fast``
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to both PLL clocks
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``rate_sel``
     - in
     - 1
     - 0 selects full rate (``ck_fast``) and 1 reduced rate (``ck_slow``), asynchronous
   * - ``seq_run``
     - in
     - 1
     - schedule run request, captured every edge, timed like the net bits
   * - ``seq_busy``
     - out
     - 1
     - block busy, a core port register timed like the landing bus
   * - ``net_data``
     - in
     - 256
     - net bits of the step, captured every edge
   * - ``net_strobe``
     - in
     - 1
     - step strobe, captured with ``net_data``
   * - ``land_data``
     - out
     - 512
     - landed bits, bits [32\ *c* + 31 : 32\ *c*] belong to cluster *c*
   * - ``land_we``
     - out
     - 16
     - write enable of each cluster
   * - ``land_step``
     - out
     - 8
     - step index of the landed data
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB4 control, ``pclk`` domain
   * - ``apb_paddr``
     - in
     - 18
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - byte strobes, honoured for the staging lanes only
   * - ``apb_pprot``
     - in
     - 3
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - read data, registered
   * - ``apb_pready``
     - out
     - 1
     - transfer done, registered
   * - ``apb_pslverr``
     - out
     - 1
     - error response, registered, valid with ``apb_pready``
   * - ``test_mode``
     - in
     - 1
     - 1 for scan test, changed only while ``rst_n`` and ``scan_clk`` are low (section 9)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; in test mode, 0 asks for one capture (section 9)
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, 0 until the chains are stitched in the layout

The net bits and ``seq_run`` have an input delay of 400 ps in full mode and 600 ps in reduced mode. The
landing bus and ``seq_busy`` have an output delay of 490 ps and 733 ps. The APB ports have 4 ns in and
out against ``pclk``. All port delays count from the mean clock arrival at the block's port registers.


2. Data at the ports
====================

``net_data`` bit *n* of a step reaches ``land_data`` bit *q* through the switches and the replication
selects that word *s* of the schedule holds, where *s* is the step index. The mapping is given in the
Umeara-NX specification, sections 1 and 2.

When step *s* lands, ``land_we[c]`` is 1 if the step was valid, its strobe was captured high and
``CLUSTER_EN[c]`` is 1. ``land_data[32c+31:32c]`` loads only at an edge where ``land_we[c]`` becomes 1
and holds otherwise. ``land_step`` loads at each edge that lands a valid step, with or without a strobe,
and holds otherwise. ``land_we`` resets to 0. ``land_data`` and ``land_step`` have no reset and are
unknown until first loaded.


3. Running a schedule
=====================

Start
-----

A run starts on a low-to-high change of ``seq_run``. If the edge that first captures ``seq_run`` high
is *e*, the block behaves as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - What happens
   * - *e*
     - ``seq_run`` captured high after a captured low
   * - *e* + 1
     - ``seq_busy`` shows 1
   * - *e* + 4 + *k*
     - ``net_data`` and ``net_strobe`` of step *k* are captured (*k* = 0, 1, ...)
   * - *e* + 9 + *k*
     - step *k* shows at ``land_data``, ``land_we`` and ``land_step``

The start offset is therefore D = 4 edges, and the latency from capture to landing is 5 edges. Step *k*
uses word *k* mod ``SCHED_LEN`` of the schedule, and ``land_step`` shows that word index.

A start is accepted only if ``seq_busy`` is low when the change is seen. Otherwise it is refused and
``ERRORS.START_REFUSED`` is set. The refused start issues no step, so nothing lands from it, and a
strobe sent with it sets ``ERRORS.STRAY_STROBE``. Holding ``seq_run`` high does not retry. The next run
needs ``seq_run`` to fall and rise again.

Stop and drain
--------------

If the edge that first captures ``seq_run`` low is *f*, the last valid step is the one captured at
*f* + 3. It lands at *f* + 8 and ``seq_busy`` shows 0 from *f* + 9.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - What happens
   * - *f*
     - ``seq_run`` captured low
   * - *f* + 3
     - last valid step captured at the net port
   * - *f* + 8
     - last valid step shows at the landing ports
   * - *f* + 9
     - ``seq_busy`` shows 0

A run in which ``seq_run`` is captured high on *N* edges has exactly *N* valid steps. A single low
sample ends the run, and the rise after it is refused while the run drains.

Strobes without a valid step
----------------------------

A strobe captured when no valid step is at the net port lands nothing and sets
``ERRORS.STRAY_STROBE``. This covers a strobe while the block is stopped, one captured from *f* + 4 on
after a stop, one before *e* + 4 after a start, and one sent with a refused start. Such a strobe changes
none of the landing ports. A valid step captured without a strobe is normal. It drives ``land_we`` to 0
and loads ``land_step``.

seq_busy
--------

``seq_busy`` is 1 in these cases:

* while the core is in reset, except during the power-up reset (section 5),
* from *e* + 1 while the block runs, and up to *f* + 8 while it drains,
* while a rate change is requested, pending or in progress (section 6).

``seq_busy`` resets to 1, so a block in a reset applied while its root runs reads busy. When the core
reset ends, ``seq_busy`` falls at the first edge at which the core samples the reset released, provided
no rate change is pending.


4. Registers
============

The registers are reached over APB4 on ``pclk``. Addresses are byte addresses in ``apb_paddr[17:0]``,
word aligned.

.. list-table::
   :header-rows: 1
   :widths: 26 14 10 50

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00000 + 0x2000 *m* + 0x20 *w* + 4 *l*
     - SRAM window
     - W
     - macro *m* (0 to 17), word *w* (0 to 255), lane *l* (0 to 7), bits [32\ *l* + 31 : 32\ *l*] of the word
   * - 0x3F000
     - ``CTRL``
     - W
     - bit 0 ``CLEAR_ERRORS``, writing 1 clears all ``ERRORS`` bits, reads as 0
   * - 0x3F004
     - ``STATUS``
     - R
     - see below
   * - 0x3F008
     - ``SCHED_LEN``
     - RW
     - bits [8:0], 1 to 256, reset 256
   * - 0x3F00C
     - ``CLUSTER_EN``
     - RW
     - bits [15:0], reset 0xFFFF
   * - 0x3F010
     - ``ERRORS``
     - R
     - sticky error flags, see below
   * - 0x3F014
     - ``ID``
     - R
     - 0x554E5801 at window 8, see below

.. list-table:: STATUS
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - 0
     - running, the sequencer issues steps
   * - 1
     - draining, valid steps are still in the pipeline after a stop
   * - 2
     - rate of the running arm, 0 fast, 1 slow
   * - 3
     - rate change requested or pending
   * - [15:8]
     - step index at the counter, the step most recently issued, 0 after a core reset until the first
       run

.. list-table:: ERRORS
   :header-rows: 1
   :widths: 10 25 65

   * - Bit
     - Name
     - Set when
   * - 0
     - ``STRAY_STROBE``
     - a strobe is captured without a valid step
   * - 1
     - ``START_REFUSED``
     - a start is seen while the block is busy
   * - 2
     - ``RATE_DEFERRED``
     - ``rate_sel`` changes while the sequencer runs, drains or sees a start, so the switch waits. It is
       set in every cycle in which a rate change waits for a run, so it returns after a clear until the
       switch begins
   * - 3
     - ``COMMIT_REFUSED``
     - an SRAM commit or a ``SCHED_LEN`` or ``CLUSTER_EN`` write is refused because the sequencer runs,
       drains or sees a start

Other bits of ``STATUS`` and ``ERRORS`` read 0. The ``ERRORS`` bits stay set until a ``CTRL`` write
with bit 0 set. An event in the same cycle as the clear is kept.

.. list-table:: ID
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - [31:8]
     - 0x554E58
   * - [7:4]
     - replication window *W*, as log2(*W*) - 3 in two's complement: 0x0 at window 8, 0x1 at window 16
       and 0xF at window 4
   * - [3:0]
     - 0x1

``umeara_nx`` reads 0x554E5801. Software should check bits [31:8] and [3:0] and then take the window
from bits [7:4] before it writes a schedule, because the replication words of one window do not carry
over to another.

SRAM window
-----------

The window is write-only. Writes to lanes 0 to 6 load the 256-bit staging register, with ``apb_pstrb``
honoured per byte. A write to lane 7 loads lane 7 in the same way and commits the whole staging word to
word *w* of macro *m*. The staging register has no reset and keeps its contents between commits, so
lanes that have not been written since power-up are unknown. After a refused commit, lanes 0 to 6 and
the new lane 7 are still in the staging register, and a repeated lane-7 write commits them.

Control registers
-----------------

``SCHED_LEN`` takes all of ``apb_pwdata``. A value of 0 or above 256 is refused. ``CLUSTER_EN`` takes
bits [15:0] and ignores the rest. ``apb_pstrb`` is ignored for the control registers, which are written
whole. A new ``SCHED_LEN`` or ``CLUSTER_EN`` applies from the next start.

Transfer timing
---------------

``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are registers, so every transfer has at least one wait
state. Accesses handled in the APB domain (staging lanes 0 to 6, ``ID``, a ``CTRL`` read and all
refused addresses) complete in the second access cycle. Accesses that need the core (a lane-7 commit, a
``CTRL`` write, reads of ``STATUS``, ``SCHED_LEN``, ``CLUSTER_EN`` and ``ERRORS``, and writes of
``SCHED_LEN`` and ``CLUSTER_EN``) cross to the core and back through two-flop synchronizers. They take
about three more wait states, and a core access that follows another one closely waits until the core
has dropped its previous acknowledgement.


5. Resets
=========

``rst_n`` resets the core domain and ``presetn`` the APB domain. The two are independent, and you can
apply either alone.

Core reset alone
----------------

When ``rst_n`` falls, the core keeps running on its selected clock for six more edges of that clock,
so its registers see the reset on at least two edges before the root clock stops.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Port or register
     - During a core reset
   * - ``seq_busy``
     - 1 from the third edge after ``rst_n`` falls until the reset has ended
   * - ``land_we``
     - 0 from the third edge
   * - Output gate
     - closes at the seventh edge of each PLL clock after ``rst_n`` falls, and opens one edge after
       the root has restarted, while the registers already read 0 and 1
   * - ``land_data``, ``land_step``
     - may load the step that lands at the third edge, then hold
   * - Schedule macros
     - idle, neither read nor written, from the third edge until the reset has ended
   * - ``SCHED_LEN``, ``CLUSTER_EN``, ``ERRORS``
     - return to 256, 0xFFFF and 0
   * - Staging register
     - unchanged, and lanes can still be written
   * - APB core accesses
     - complete with ``apb_pslverr`` = 1 and have no effect

Steps keep landing normally on the first two edges after ``rst_n`` falls. A step still in the pipeline
after that is lost. When ``rst_n`` falls close to an edge, each of these counts can be one edge later.

When ``rst_n`` rises, the clock that ``rate_sel`` selects at that time starts at the root. Keep
``rate_sel`` unchanged from the rise of ``rst_n`` until ``seq_busy`` has fallen. The core
samples its reset released at most 25 edges of ``ck_fast`` (22.3 ns) after ``rst_n`` rises at full rate,
and at most 15 edges of ``ck_slow`` (20 ns) at reduced rate. These bounds are derived from the
synchronizer depths of the RTL. At that edge ``seq_busy`` falls. A ``seq_run`` held high
through the reset starts nothing, and the first run needs ``seq_run`` to fall and rise again.

The APB side learns that the core is alive two to three ``pclk`` cycles later. The APB side decides each
core access at the ``pclk`` edge that ends its first access cycle, and refuses it if it has not yet seen
the core alive. A refused access completes with ``apb_pslverr`` = 1 and has no effect. To know when the
core is back, read
``STATUS`` until it completes without an error. The first access after that is served normally.

A transfer that overlaps the start of a core reset may complete with ``apb_pslverr`` = 1 although the
core applied it just before its reset. A read that completes without an error returns the value that
the core held.

Power-up reset
--------------

The core registers take their reset values only on root edges, and at power-up the root may not run
before the first release of ``rst_n``. ``seq_busy`` and ``land_we`` therefore pass a gate after their
port registers. The gate is closed while ``rst_n`` is low, from the seventh edge of each PLL clock after
both clocks run, and it opens only one edge after a root has run three edges after the release. While
it is closed, ``land_we`` reads 0 and ``seq_busy`` reads 1 whatever the registers hold.

* Keep ``rst_n`` low for at least seven ``ck_slow`` periods (9.3 ns) after both PLL clocks run. From
  then on ``land_we`` is 0 and ``seq_busy`` is 1 until the core reset has ended.
* Before that time both outputs are undefined, so the clusters and the schedule controller ignore them
  until ``rst_n`` has been low for that long.
* At every later reset the registers clear at the third root edge and the gate closes at the seventh,
  so the gate changes nothing at the ports.

The arms may come up on the clock that ``rate_sel`` does not select. The block then leaves its first
reset with a rate switch pending, and ``seq_busy`` falls once the switch is complete (section 6), at most
43 ns after ``rst_n`` rises. This bound is the release bound of the arm that came up (22.3 ns or 20 ns)
plus the bound of the switch that follows (19 ns to reduced rate, 23 ns to full rate). It is derived in
the same way as the other bounds, and no bench run measures it.

APB reset alone
---------------

``presetn`` does not disturb the core. A running schedule goes on landing, and the core registers keep
their values. ``apb_pready`` is 0 from the third ``pclk`` edge after ``presetn`` falls until the fifth
or sixth ``pclk`` edge after ``presetn`` rises, so no transfer completes in that time. A transfer held
across the release is then served as a new access.

A core request that was in flight when ``presetn`` fell is abandoned. The core sees the request fall and
drops its acknowledgement, and the first core access after the release waits for that. Whether an
abandoned commit or register write took effect is not reported, so repeat it.


6. Rate changes
===============

``rate_sel`` selects the core clock. A change while the block is idle is applied at once. The block
stops the running arm of the rate multiplexer, starts the other one and then clears the pending state.
A change while the block runs or drains is deferred until the run has drained, and it sets
``ERRORS.RATE_DEFERRED``.

``seq_busy`` is 1 while a change is requested, pending or in progress. It rises three or four edges after
``rate_sel`` changes, and it falls again at most 19 ns after a change to reduced rate and 23 ns after a
change to full rate. These bounds are derived from the synchronizer depths of the RTL with one late
edge at each synchronizer, and the rate multiplexer's bench measures them (run record "Rate switch-over
and reset release"). For a change deferred by a run, these bounds count from the edge that lands its
last step. Raise
``seq_run`` only after ``seq_busy`` has risen and fallen again. While the root changes source,
``seq_busy`` changes on the edges of the old and then of the new clock.

The rules for the controller that drives 16 blocks are given in the Umeara-NX integration notes,
section 3.


7. Error responses
==================

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Access
     - Decided in
     - Effect
   * - Read of the SRAM window
     - APB domain
     - none, ``apb_prdata`` 0
   * - Any access to macro 12 + 2 log2(*W*) or above (18 at window 8, 16 at window 4, 20 at window 16),
       or to an address not in the map
     - APB domain
     - none, ``apb_prdata`` 0
   * - Write to ``STATUS``, ``ERRORS`` or ``ID``
     - APB domain
     - none
   * - Any core access while the core is in reset or not yet seen alive
     - APB domain
     - none
   * - Lane-7 commit while the sequencer runs or drains, or in the cycle a start is seen
     - core
     - no write, ``COMMIT_REFUSED`` set
   * - ``SCHED_LEN`` or ``CLUSTER_EN`` write while the sequencer runs or drains, or in the cycle a start
       is seen
     - core
     - no write, ``COMMIT_REFUSED`` set
   * - ``SCHED_LEN`` write of 0 or of a value above 256 while the sequencer is idle
     - core
     - no write, no ``ERRORS`` bit
   * - Core access in flight when the core reset starts
     - APB domain
     - the access may or may not have taken effect

Every access in this table completes with ``apb_pslverr`` = 1, except the last row, which may complete
either way. A ``CTRL`` write is always accepted while the core is alive. A ``CTRL`` read and an ``ID``
read complete without error in the APB domain.


8. Conflicts
============

Some requests meet on one resource in the same cycle. The outcome is fixed in each case, although the
order in which two asynchronous requests are seen is not.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Lane-7 commit and a start in the same core cycle
     - The start wins. The commit is refused with ``apb_pslverr`` = 1, writes nothing and sets
       ``COMMIT_REFUSED``. If the core sees the commit one cycle or more before the start, the word is
       written before the run's first read and the transfer completes without error.
   * - ``SCHED_LEN`` or ``CLUSTER_EN`` write and a start in the same cycle
     - The start wins and the write is refused as above.
   * - ``rate_sel`` change and a start
     - The order is decided by the synchronizers. If the change is seen first or in the same cycle,
       the start is refused (``START_REFUSED``) and the switch goes ahead. If they are seen in the same
       cycle, ``START_REFUSED`` and ``RATE_DEFERRED`` are both set. If the start is seen first, the run
       goes ahead at the old rate and the switch is deferred (``RATE_DEFERRED``). The controller's rules
       avoid both.
   * - APB access during a core reset
     - Accesses that need the core complete with ``apb_pslverr`` = 1 and no effect. Staging lanes 0 to
       6, ``ID`` and ``CTRL`` reads proceed as usual.
   * - Strobe while stopped or draining past the last valid step
     - Nothing lands and ``STRAY_STROBE`` is set.
   * - ``rate_sel`` change while ``rst_n`` is low
     - The root restarts on the clock that ``rate_sel`` selects when ``rst_n`` rises.
   * - ``CTRL`` clear and a new error event in the same cycle
     - The event's bit is set after the clear.

9. Scan test
============

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``. In test mode ``scan_clk``
clocks both roots while ``scan_en`` is 1 (shift), and the functional clocks give the capture pulses
while ``scan_en`` is 0. ``scan_clk`` never reaches a root while ``scan_en`` is 0.

A capture is two pulses of the capture arm at the core root, then two pulses of ``pclk`` at the APB
root. The first pulse of each root launches from the loaded state and the second captures one
functional period later, so paths inside each root's domain are tested at speed. The capture arm is
``ck_fast`` if ``rate_sel`` was 0 when ``rst_n`` was last released in test mode, and ``ck_slow`` if it
was 1; ``rate_sel`` has no effect in test mode after that. The capture is not a reset: ``rst_n`` and
``presetn`` stay high throughout, and the core and APB resets read released once four shift edges have
passed after the release.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 14 26 24

   * - Step
     - ``test_mode``
     - ``scan_en``
     - ``scan_clk``
     - Roots
     - Wait
   * - Enter
     - 0 to 1
     - 1
     - low
     - PLL arms stopped under ``rst_n``
     - ``rst_n`` low for 9.3 ns before ``test_mode`` rises; 50 ns after it before the first
       ``scan_clk`` edge
   * - Release
     - 1
     - 1
     - low
     - none
     - ``rst_n`` and ``presetn`` rise with ``scan_en`` at 1, then at least four ``scan_clk`` edges
       before the first capture
   * - Load and unload
     - 1
     - 1
     - pulses, up to 100 MHz
     - ``scan_clk`` at both roots
     - none
   * - Capture
     - 1
     - 1 to 0
     - low
     - two pulses of the capture arm, then two of ``pclk``
     - ``scan_en`` changes with ``scan_clk`` low, and stays 0 for at least 120 ns
   * - Back to shift
     - 1
     - 0 to 1
     - low, then pulses
     - ``scan_clk`` at both roots
     - at least 50 ns from the rise of ``scan_en`` to the first ``scan_clk`` edge and to the next
       capture
   * - Leave
     - 1 to 0
     - 1 or 0
     - low
     - PLL arms restart after the release
     - ``rst_n`` low for at least 9.3 ns before ``test_mode`` falls, and ``presetn`` low; ``presetn``
       stays low for 80 ns after ``test_mode`` falls

``ck_fast``, ``ck_slow`` and ``pclk`` run throughout test mode. The capture takes at most about 90 ns
with ``ck_slow`` as the capture arm: the arm waits until it has seen ``scan_en`` low for fifteen of its
edges, which leaves the scan enable tree of the layout time to settle, gives its two pulses, and the
``pclk`` side starts once it has seen that the core root is done.

In test mode the macros are held idle, so they are neither read nor written, and the registers that
take the macros' read data capture their last read word. ``land_we`` reads 0 and ``seq_busy`` 1 for the
whole of test mode. After a scan test ``land_data`` and ``land_step`` are unknown, and can change
before ``seq_busy`` falls.

When test mode is left, the APB root takes ``pclk`` again at the fourth ``pclk`` edge after
``test_mode`` falls, and the APB reset acts from the sixth. Until then ``apb_pready`` can read 1, as the
last load or capture left it, although ``presetn`` is low. Ignore the APB ports until ``presetn`` has
risen.

The schedule in the macros survives a scan test that ends with the Leave step above. With ``rst_n``
low when ``test_mode`` falls, the macros stay idle from then until the core reset's timed release after
``rst_n`` rises, whatever the last load or capture left in the macro control registers, which are scan
flops and clear only on the third root edge after the release. The schedule need not be loaded again.
A test that leaves test mode with ``rst_n`` high is outside this sequence and can write the macros.


10. The window-16 derivative
============================

``umeara_nx_w16`` has the ports, port timing, behaviour and registers of ``umeara_nx`` given in
sections 1 to 9. It holds the schedule in 20 macros instead of 18, because its replication selects
are 4 bits wide, and each landing bit can then take any of the 16 lanes of its cluster's egress
switch rather than 8 of them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``umeara_nx``
     - ``umeara_nx_w16``
   * - Schedule macros
     - 18
     - 20
   * - Macro index *m* in the SRAM window
     - 0 to 17
     - 0 to 19
   * - Replication macros
     - 12 to 17
     - 12 to 19
   * - First address beyond the macros
     - 0x24000
     - 0x28000
   * - Replication select of output *q*
     - 3 bits, lane 8 floor(*q* / 16) + rsel[*q*]
     - 4 bits, lane 16 floor(*q* / 32) + rsel[*q*]
   * - ``ID``
     - 0x554E5801
     - 0x554E5811

At window 16 the selects form a 2048-bit vector with rsel[*q*] at bits [4\ *q* + 3 : 4\ *q*], and
replication macro 12 + *r* holds its bits [256\ *r* + 255 : 256\ *r*], the selects of clusters
2\ *r* and 2\ *r* + 1 (Umeara-NX specification, section 13). A schedule written for window 8 does
not carry over, because its replication words have another layout.

Any access to macro 20 or above is refused in the APB domain with no effect, as an access to macro
18 or above is at window 8 (section 7). The control page from 0x3F000 is the same.

The derivative reads window 16 in ``ID[7:4]`` (section 4). Its release 1.0 read 0x554E5801, as
``umeara_nx`` does, so software that drives a chip built with that release must know the window from
the chip's own configuration.
