=========================
Umeara-NX specification
=========================

Umeara-NX is the scheduled net-exchange network of an emulator compute chip. Each core cycle is one
schedule step. In each step 256 net bits enter the block, pass a three-stage Clos network (ingress,
middle and egress stages of sixteen 16x16 switches each), and a replication stage copies them to 512
outputs for fan-out. A landing stage registers the outputs, together with 16 per-cluster write enables
and the step index, onto the write ports of the clusters' operand memories.

The switch settings of the steps are held in 18 single-port fakeram7_256x256 macros of 256 words by
256 bits. Word *w* of each macro holds the settings of schedule step *w*, and the macros are read once
per cycle while a schedule runs. The block is built in ASAP7 for 1.125 GHz (888.9 ps) at the slow
corner, as one flat level with the top module ``umeara_nx``. A derivative with a replication window
of 16 and 20 macros, ``umeara_nx_w16``, is built from the same RTL as a second level (section 13).

The ports, the register map and the behaviour seen at them are given in the Umeara-NX interface. This
document describes the inside of the block, its floorplan and clocking, and derives its main sizes and
margins.


1. Data path
============

Net bit *n* enters ingress switch *n*/16 at input *n* mod 16. Output *j* of ingress switch *i* drives
input *i* of middle switch *j*, and output *k* of middle switch *j* drives input *j* of egress switch *k*.
Output *m* of egress switch *k* is egress lane 16\ *k* + *m*.

Each switch output is a 16:1 multiplexer with a 4-bit select. Any select value is legal, and the output
is simply the selected input. Written as vectors, input *i* of switch *s* is bit 16\ *s* + *i* of the
stage's input vector, and output *o* is bit 16\ *s* + *o* of its output vector. The wiring between the
stages is then::

    middle_in[16*j + i] = ingress_out[16*i + j]
    egress_in[16*k + j] = middle_out[16*j + k]

Replication output *q* (0 to 511) belongs to cluster *q*/32 and takes egress lane
*W* floor(*q* / 2\ *W*) + rsel[*q*], where *W* is the replication window (parameter ``REPL_WINDOW``) and
rsel[*q*] has log2(*W*) bits. Cluster *c* therefore reads only lanes 16\ *c* to 16\ *c* + 15, which are
the outputs of egress switch *c*.

``REPL_WINDOW`` may be 4, 8 or 16. The number of replication macros is 2 log2(*W*), which gives 18
macros in total at *W* = 8. The default, and the value that the RTL, the benches and the layout of
``umeara_nx`` use, is 8. The size runs (run record "Size runs of the replication window") chose it.
Without taps, which the placed-cell count leaves out, they estimate 43,697 placed cells at *W* = 4 and
47,993 at *W* = 8 against the planned 46,000, so window 8 is the nearest. The hold allowance in these
estimates is the least certain part, and the hold repair of the routed design will replace it. The
derivative ``umeara_nx_w16`` fixes the window at 16 (section 13).


2. Select words
===============

The macros are numbered in the order that the APB window uses.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Macro index
     - Name
     - Contents
   * - 0 to 3
     - I0 to I3
     - ingress switches 4\ *r* to 4\ *r* + 3 in macro I\ *r*
   * - 4 to 7
     - M0 to M3
     - middle switches, same arrangement
   * - 8 to 11
     - E0 to E3
     - egress switches, same arrangement
   * - 12 to 17
     - R0 to R5
     - replication selects (12 to 12 + 2 log2(*W*) - 1 in general)

In a switch stage, the field of switch 4\ *r* + *k* is bits [64\ *k* + 63 : 64\ *k*] of the word of
macro *r*. Output *o* of that switch selects the input given by field bits [4\ *o* + 3 : 4\ *o*].

The replication selects form one vector in which rsel[*q*] is bits [*B* *q* + *B* - 1 : *B* *q*], with
*B* = log2(*W*). At *W* = 8 the vector is 1536 bits long, and macro R\ *r* holds its bits
[256\ *r* + 255 : 256\ *r*].


3. Pipeline
===========

Edges are rising edges of the core root clock. For step *s*, t0 is the edge at which the ingress port
register captures ``net_data`` and ``net_strobe`` of that step. The step then moves one register per
edge.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Register that captures step *s*
   * - t0
     - ingress port register (``net_data``, ``net_strobe``) and the step's valid bit and step tag
   * - t0 + 1
     - ingress switch output register
   * - t0 + 2
     - middle switch output register
   * - t0 + 3
     - egress switch output register
   * - t0 + 4
     - replication output register
   * - t0 + 5
     - landing port register (``land_data``, ``land_we``, ``land_step``)

The port-to-port latency is therefore 5 cycles, against a bound of 6.

Each stage switches step *s* with the settings of word *s*. To achieve this, stage *j* (0 ingress,
1 middle, 2 egress, 3 replication) has its own address register and two select registers, timed as
follows.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Stage *j*
     - Address register loaded
     - Macro samples the address
     - Macro-edge register
     - Select register and data register
     - Output register
   * - 0 ingress
     - t0 - 3
     - t0 - 2
     - t0 - 1
     - t0
     - t0 + 1
   * - 1 middle
     - t0 - 2
     - t0 - 1
     - t0
     - t0 + 1
     - t0 + 2
   * - 2 egress
     - t0 - 1
     - t0
     - t0 + 1
     - t0 + 2
     - t0 + 3
   * - 3 replication
     - t0
     - t0 + 1
     - t0 + 2
     - t0 + 3
     - t0 + 4

The select register beside the multiplexers of stage *j* captures word *s* at edge t0 + *j*, the same
edge that loads the data register feeding those multiplexers. The macro-edge register sits in the pin
channel of its macro and captures the macro output one edge earlier, so the long wire from the macro to
the switches has a cycle to itself. Because each stage has a separate address register, the four stages
read four consecutive steps on any edge.

The sequencer keeps a valid bit and a step index for each step in a pipeline of nine positions. The
step counter is position 0 and is loaded at edge x = t0 - 3. Position *p* is loaded at edge x + *p*
(*p* = 0 to 8). Stage *j* takes its address from position *j*, with the chip enable set to the valid
bit at position *j*. Position 3 travels with the ingress port register (t0), and position 8 with the
landing port register (t0 + 5).


4. Sequencer
============

A core port register captures ``seq_run`` on each edge. A second register holds the previous sample and
resets to 1, so a reset with ``seq_run`` high starts nothing.

Start
   A start is a low-to-high change, seen as a captured 1 whose previous sample is 0. If the change is
   captured at edge *e*, the counter loads step 0 at edge *e* + 1 and step 0 reaches the ingress port
   register at edge *e* + *D*, with **D = 4**. The counter then steps through 0, 1, ...,
   ``SCHED_LEN`` - 1 and wraps to 0.

Refused start
   A start is accepted only if the block is not busy in the cycle in which it is detected. Otherwise it
   is refused, ``ERRORS.START_REFUSED`` is set, and nothing runs until ``seq_run`` falls and rises
   again. A start detected in the same cycle as an SRAM or control commit wins, and the commit is
   refused.

Stop
   If ``seq_run`` is first captured low at edge *f*, the last valid step is the one the counter loads
   at edge *f*. It reaches the ingress port register at edge *f* + *D* - 1 = *f* + 3. All stages keep
   stepping until that step has landed at *f* + 8. A new run needs a new rising edge of ``seq_run``.
   A run in which ``seq_run`` is captured high on *N* edges therefore has exactly *N* valid steps.

Valid bit
   Each step carries a valid bit, set when the sequencer issued the step. A strobe captured with the
   valid bit clear (a strobe while stopped, or one after the last valid step of a stop) lands nothing
   and sets ``ERRORS.STRAY_STROBE``. A valid step without a strobe lands nothing either, and is normal.

Busy
   ``seq_busy`` is a registered output that resets to 1. It is high while the block is in reset, while
   it runs, while a valid step is still in the pipeline, and while a rate change is pending or in
   progress (section 7). The ``seq_run`` port register has no reset and samples on each root edge,
   also in reset, so ``seq_run`` has been captured when the core reset ends. ``seq_busy`` then falls
   at the first edge at which the core samples its reset released, unless a rate change is pending.
   After a stop it falls at the edge after the one that lands the last step. The exact edges are given
   in the Umeara-NX interface, section 3.

``SCHED_LEN`` (9 bits, 1 to 256, reset 256) and ``CLUSTER_EN`` (16 bits, reset 0xFFFF) are core-domain
registers read by the sequencer and the landing stage. They change only through the commit handshake of
section 6, which refuses them while the sequencer runs or drains.


5. Landing
==========

The landing port register takes replication output *q* of the landed step into ``land_data[q]``. The
write enable of cluster *c* is::

    land_we[c] = strobe AND valid AND CLUSTER_EN[c]

where the strobe and valid bit are those captured with the step. ``land_step`` is the step index, which
is the schedule word address (0 to ``SCHED_LEN`` - 1).

``land_we`` is updated on each edge and resets to 0. ``land_data[32c+31:32c]`` is clock gated per cluster
and loads only at an edge where ``land_we[c]`` becomes 1. Otherwise it holds. ``land_step`` loads at
each edge that lands a valid step, with or without a strobe, and otherwise holds. ``land_data`` and
``land_step`` have no reset and are unknown until first loaded.


6. Config loader
================

The config loader is an APB4 slave in the pclk domain. It holds a 256-bit staging register and hands
requests to a small config core in the core domain through a four-phase handshake. Its address map and
the response to each access are given in the Umeara-NX interface, section 4.

Staging register
   APB writes to lanes 0 to 6 of the SRAM window load 32-bit lanes of the staging register, byte by byte
   as ``apb_pstrb`` allows, and complete in the APB domain. The staging register has no reset, so a
   reset of either domain does not change its contents.

Commit
   A write to lane 7 loads lane 7 from ``apb_pwdata`` during the access phase and raises the request
   with the macro index *m* and word *w*. The config core synchronizes the request and decides in the
   cycle it sees the request rise. It writes word *w* of macro *m* with the whole staging word if the
   sequencer neither runs nor drains and no start is detected in that cycle. Otherwise it refuses the
   commit and sets ``ERRORS.COMMIT_REFUSED``. The acknowledgement carries the verdict back, and the
   APB transfer completes after the acknowledgement, with ``apb_pslverr`` = 1 for a refused commit.
   The staging register does not change until the transfer completes, so the macros see stable data.

Handshake
   The request and the acknowledgement each pass a two-flop synchronizer. The four phases are:

   #. The APB side raises the request with its fields, which then stay stable.
   #. The core decides on the rising edge of the synchronized request, issues the macro write, and
      raises the acknowledgement with the verdict one edge after the write pulse has been registered.
   #. The APB side completes the transfer on the synchronized acknowledgement and drops the request.
   #. The core drops the acknowledgement when it sees the request low. The APB side starts the next
      core request only after it has seen the acknowledgement low.

   The core's previous-sample register of the request resets to 1, so a request held high through a
   core reset is not taken as a new one. Such a request is answered with an error. The answer registers
   (verdict and read data) have no reset. The APB side can see the acknowledgement high for up to three
   ``pclk`` cycles after a core reset starts, and then completes with the answer that the core gave.

Control registers
   Writes to ``CTRL``, ``SCHED_LEN`` and ``CLUSTER_EN`` and reads of ``STATUS``, ``SCHED_LEN``,
   ``CLUSTER_EN`` and ``ERRORS`` use the same handshake. The core refuses writes to ``SCHED_LEN`` and
   ``CLUSTER_EN`` while the sequencer runs or drains, or in the cycle a start is detected.

Macro pins
   Each macro's address, chip enable and write enable are driven only by core-domain registers in its
   SRAM wrapper. Chip enable and write enable are forced low in test mode and by the macro hold flag,
   itself a register on the core root (section 7, Resets). The write data pins take
   the staging register directly. This is a qualified crossing, because the data are stable from the
   lane-7 access until the transfer completes, while the write edge comes at least three core periods
   after the request rises. The constraints bound the crossing
   by one core period (888.9 ps), which leaves two periods of margin.

Core reset
   The APB side sees a synchronized core-alive status. It is the core's alive register ANDed with the
   inverse of the core reset synchronizer's held flag, which ``rst_n`` sets without a root edge, so a
   core held in reset with its root stopped (at power-up, or after a scan test) reads not alive. While
   the core is in reset, any access that needs the core completes with an error in the second access
   cycle and has no effect. Accesses handled in the APB domain (staging lanes
   0 to 6, ``ID``, refused addresses) go on as usual.


7. Clocks, resets and modes
===========================

Rate multiplexer
----------------

The core root clock comes from a rate multiplexer built in RTL from wrapped ICG and OR cells. Three gated
arms (``ck_fast``, ``ck_slow`` and ``scan_clk``) feed one OR3. The scan arm's enable is ``test_mode``
and ``scan_en`` together, and in test mode the PLL arms give only the capture pulses (see Scan below).
The APB root has two arms into an OR2: ``pclk``, enabled by a flop on ``pclk`` that is 1 outside test
mode and gives the APB capture pulses in it, and ``scan_clk``, enabled like the core's scan arm. The
test enables of all these arm ICGs are tied low.

The PLL arm enables are set by non-scan flops on the ungated PLL clocks. An arm's enable may rise only
when the other PLL arm's enable, synchronized into this arm's clock, is low. The ICG then passes whole
phases of its source, so every pulse at the root is a whole phase of one source.

The choice between the two arms is made once, on ``ck_fast``, and changes only after the arm it names
has started, or while the fast arm is held in reset. The slow arm can act on an old choice for up to three
of its periods (6.7 ns), so the fast arm starts only after the choice has held for ten ``ck_fast`` edges
(8.9 ns). This keeps the two arms from both seeing a request to start, even if ``rate_sel`` moves during
a reset.

Because each root pulse is a whole phase of one source, the shortest is the high or low phase of
``ck_fast``::

    888.9 ps / 2 = 444.4 ps   against the limit of 440 ps, a margin of 4.4 ps

This margin assumes sources with a 50% duty cycle. A ``ck_fast`` duty cycle of 49.5% gives exactly
440 ps, and any rise and fall imbalance of the clock path comes off the same 4.4 ps.

Rate changes
------------

The core's rate select register takes the synchronized ``rate_sel`` only while the sequencer is idle
and no change is pending. A change is pending until the running arm's status, synchronized back into the
core domain, equals the select. The select therefore cannot move again before a switch has completed. A
``rate_sel`` change while the sequencer runs is deferred until the run has drained, and it sets
``ERRORS.RATE_DEFERRED``. While the core domain is in reset, the arms follow the synchronized
``rate_sel`` directly, so the root restarts on the requested source. "In reset" here is read from the
core reset synchronizer, from its asynchronous assertion until its timed release has passed, so it also
holds through a reset in which the root gives no edge, at power-up or when test mode is left.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each passes a reset synchronizer with
asynchronous assertion in that domain, followed by two more ordinary, timed flops. The reset seen by
the core and APB registers is therefore synchronous and its assertion is timed. All core and APB
registers use synchronous reset, since the ASAP7 scan flops have no asynchronous reset. An asynchronous
assertion could otherwise load a macro's write enable while part of its address had already cleared.

The SRAM wrappers also hold each macro idle (``ce_in`` and ``we_in`` low) with the macro hold flag.
The flag is the second of two flops on the core root that follow the synchronizer's asynchronous stage,
as its timed stages do, so it rises with the timed reset and falls with its release, and the macro pins
change only on root edges, at any phase of ``rst_n``. ``test_mode`` sets both flops asynchronously,
which it does only while the root is stopped. The wrapper's own control registers clear only at the
third root edge after the reset reaches the synchronizer, and after a scan test they hold what the last
load left. When test mode is left, ``rst_n`` has been low for 9.3 ns and the root is stopped. The timed
stages then still read released at the first root edges after the release, since they took the released
state in the shift, and without the flag those loaded registers would write the macros. The flag, set
through the whole of test mode, keeps the macros idle through those edges. Reads and writes that reach
a macro from the third root edge after ``rst_n`` falls are dropped. At power-up the flag is unknown
until the root has given two edges, so the macros, which hold no schedule yet, may be enabled on those
edges.

``rst_n`` also reaches each PLL arm through a non-scan synchronizer on that arm's clock. The arm's
enable clears at its own edge six edges after ``rst_n`` falls. The root thus gives at least two edges
on which all core registers sample their reset asserted, and ``land_we`` clears and ``seq_busy`` sets
through their own registers before the root stops. On release, the arm that the synchronized
``rate_sel`` requests starts through the normal handshake. The core reset synchronizer is held in reset
until that arm has given three edges, and it then holds the core reset for four more root edges, so
each core register also samples its reset on two edges after the root has restarted.

The power-up reset is the exception. The arm enables may come up off, and ``rst_n`` low keeps them
off, so the root may not run before the first release, and the core registers keep their power-up
values until then. ``land_we`` and ``seq_busy`` therefore pass an output gate after their port
registers: ``land_we`` is ANDed and ``seq_busy`` ORed with the inverse of ``out_enable``. Two non-scan
flops drive it, ``out_fast`` on ``ck_fast`` and ``out_slow`` on ``ck_slow``, each a copy of its arm's
start flag one edge later, and ``out_enable`` is their OR. Both flags are 0 from the sixth edge of their
clock after ``rst_n`` falls, so the gate is closed from the seventh edge of each PLL clock (9.3 ns at
most) without any root edge, power-up included. On release, a flag rises one edge after its arm's start
flag, when the root has given three edges and the port registers already hold their reset values, and
it stays 1 through rate switches. Since the registers clear at the third root edge and the gate closes
at the seventh, the gate never changes a port after power-up. An assertion in the RTL checks that
``out_enable`` changes only while ``land_we``'s register is 0 and ``seq_busy``'s is 1, and this backs
the false paths from the two flops to the two ports. Both flags stay 0 in test mode, so the ports read
0 and 1 there too.

Modes
-----

``test_mode`` changes only while ``rst_n`` is low and ``scan_clk`` is low.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Mode
     - Core root
     - APB root
     - Setup uncertainty
   * - full
     - ``ck_fast``, 888.9 ps
     - ``pclk``, 10 ns
     - 27 ps
   * - reduced
     - ``ck_slow``, 1333.3 ps
     - ``pclk``, 10 ns
     - 40 ps
   * - shift
     - ``scan_clk``, 10 ns
     - ``scan_clk``, 10 ns
     - 300 ps

Hold uncertainty is 8 ps in all modes.

Scan
----

All registers are scan flops except the rate multiplexer's flops and the reset synchronizers, which
have no shift clock or must not take one. The layout flow decides by the flop's clock net: flops on the
ungated ``ck_fast``, ``ck_slow`` or ``pclk`` stay plain, and so do the core and APB reset
synchronizers; every flop on the core or APB root is a scan flop, the core's rate select register and
its synchronizer included. It stitches them by location into 16 chains between ``scan_in`` and
``scan_out``, and the RTL drives ``scan_out`` to 0 until then. Each chain ends on a flop of the core
root, the clock that times ``scan_out`` in the functional modes, and never on a synchronizer's first
stage. Registers are clock gated in groups with ICG cells whose test enable is ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Plain flops
     - Clock
     - Reason
   * - Reset delays, arm synchronizers, ``choice``, ``choice_age``, arm enables, start flags,
       capture hold counters and flags, ``out_fast``
     - ``ck_fast``
     - rate multiplexer: they make the root clock and would need the root they make to shift
   * - The same for the slow arm, ``out_slow``
     - ``ck_slow``
     - as above
   * - ``pclk`` synchronizer, arm enable and capture flags
     - ``pclk``
     - rate multiplexer of the APB root
   * - Core and APB reset synchronizers (asynchronous set and the two timed stages)
     - core and APB roots
     - the ASAP7 scan flop has no asynchronous set, and the timed stages must follow it
   * - Macro hold flops
     - core root
     - ``test_mode`` sets them asynchronously, so they hold 1 through the shift

The SRAM wrapper holds ``ce_in`` and ``we_in`` low while ``test_mode`` is 1 and while the macro hold
flag is set (section 7, Resets), and an assertion in the wrapper checks that they are low
whenever ``test_mode`` is 1. This backs the shift-mode hold exception on
the macros' ``wd_in`` pins, which would otherwise be same-clock hold checks from the staging register.

Scan capture
~~~~~~~~~~~~

Full scan captures with the functional clocks; ``scan_clk`` is for shift only. With ``test_mode`` at 1
and ``scan_en`` at 0 the rate multiplexer gives two pulses of the capture arm to the core root, then two
pulses of ``pclk`` to the APB root, then nothing until ``scan_en`` has been 1 again. Two pulses are used
because the first launches from the loaded state and the second captures one functional period later,
so the paths inside each root's domain get an at-speed transition test at the period of the capture
arm; stuck-at faults are covered by the same pulses. One pulse would give only a slow stuck-at capture.

* The capture arm is named by the choice register. In test mode the choice changes only while ``rst_n``
  is low, so it is the arm that ``rate_sel`` requested when ``rst_n`` was last released.
* On each PLL arm, ``scan_en`` passes a two-flop synchronizer. A four-bit hold counter then waits until
  ``scan_en`` has been seen low for fifteen edges (13.3 ns fast, 20 ns slow), so that the layout's scan
  enable tree, bounded at 8 ns, has settled at every ``SE`` and ``TE`` pin before the first pulse.
* The arm enable then rises under the functional start rule (the choice held for ten edges and the
  other arm's enable not seen, or the fast enable not seen for the slow arm), stays up for two edges
  (``fast_last``) and falls; ``fast_done`` then holds until ``scan_en`` is seen 1 (``slow_last`` and
  ``slow_done`` alike). Each pulse is a whole phase of its source, at least 444.4 ps.
* ``fast_done`` and ``slow_done`` pass a two-flop synchronizer each into ``pclk``, and are ORed after it.
  Once it shows the core root done, the ``pclk`` arm enable gives two pulses the same way. The roots thus
  capture one after the other, and every crossing between them captures a settled value.
* The root start flags stay 0 in test mode, so the core reset synchronizer, which test mode releases with
  ``rst_n`` alone, reads released during the capture, and the capture applies no reset.

The new paths are timed as follows. The fast arm's capture flops into its enable and ICG: ``full`` mode
(``ck_fast``), since the synchronized ``test_mode`` is a flop and no case analysis holds them. The slow
arm's: ``reduced`` mode (``ck_slow``). The ``pclk`` arm flops into their ICG: ``full`` and ``reduced``
(``pclk``); in ``shift`` mode ``pclk`` is a clock too, with its arm enable held at 0 by case analysis,
so the APB root carries ``scan_clk`` alone. The capture flags into ``pclk``: crossings bounded by one
``ck_fast`` period (``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``). ``scan_en``
into the three synchronizers: a constant in every sign-off mode; the layout's constraints bound it at 8
ns to every pin, ahead of the fifteen-edge hold-off. The at-speed capture paths are the functional core
paths, timed in ``full`` (fast arm) and ``reduced`` (slow arm), and the APB capture paths are ``pclk``
paths in both.

A load, capture and unload simulation of the routed netlist through all 16 chains, with the captured
values predicted from the RTL, and the rate multiplexer's unit bench with the capture sequence, test
this rule.

8. Floorplan
============

The outline is an L, a 2:1 bounding box with the northeast quarter notched out for the trace-capture
block. Coordinates below are in micrometres with the origin at the southwest corner of the planning
core.

Core area
---------

The starting utilization is 53% over the L core. The L has 3/4 of the area of its 2:1 box, so for a box
of height *H* and width 2\ *H* the core area is 1.5 *H*\ :sup:`2`. *H* is then taken down to a whole
number of row pairs (0.54 um), so that the notch falls on a row edge. The die adds a ring of 1.08 um on
every side::

    macros      18 x 33.25 um x 84 um                                = 50,274 um2
    std cells   synthesized netlist (36,981 cells)                   =  5,763.9 um2
    core area   (50,274 + 5,763.9) / 0.53                            = 105,732 um2
    H           sqrt(105,732 / 1.5)                                  = 265.50 um
    H           taken down to 491 row pairs of 0.54 um               = 265.14 um
    box         530.28 um x 265.14 um, L core 105,448.8 um2, starting utilization 53.1%
    die         532.44 um x 267.30 um                                = 142,321 um2

The die must stay within the outline goal of the locked limits, 142,900 um2. Taken up to 492 row pairs,
the height would be 265.68 um and the die 533.52 um by 267.84 um, past the goal's bounding box of
533.5 um by 267.8 um. The height is therefore taken down, and the starting utilization is 53.1% rather
than 53%. The width and the notch's vertical edge then fall on the 0.054 um site grid. The floorplan step
repeats this sum from the cell area of whatever netlist it reads. A netlist of more than about
5,842 um2 of standard cells would take it to 492 row pairs and the die past the goal's bounding box.

Row N no longer sets a floor on the height. Its half width of 265.14 um holds the 20 um ingress column,
three macro pairs (199.5 um) and three pin channels of 15.21 um. After the scan flop swap and placement,
run fp_a (run record "Floorplan fp_a for the outline goal") had 42,550 cells of 7,070.6 um2 and 10,430
taps, a placed utilization of 54.7%.

The flop count comes from the registers of the data path. Each switch stage has 1024 macro-edge, 1024
select and 256 output flops, which is 6,912 for three stages. The replication stage has 1536 + 1536 + 512
= 3,584, the landing register 536, the net port 257 and the staging register 256. This is 11,545 flops,
and the sequencer, config core and clock control bring it to about 12,000.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Region
     - Place (planning core)
     - Contents
   * - Ingress column
     - x 0 to 20, full height
     - net port registers, ingress switches 0 to 15 from south to north
   * - Row N
     - y 181.1 to 265.1, x 20 to 265.1
     - I2 I3, M0 M1, M2 M3 as back-to-back pairs
   * - Middle band
     - y 113.5 to 181.1, west half
     - middle switches, placed towards the inner corner
   * - Row S
     - y 29.5 to 113.5, x 20 to 511.7
     - I0 I1, E0 R0, R1 E1, R2 E2, R3 R4, E3 R5 as back-to-back pairs
   * - Control band
     - y 113.5 to 132.6, under the notch edge
     - rate multiplexer, reset synchronizers, APB loader, staging register, sequencer
   * - Output band
     - y 0 to 29.5, full width
     - egress switches, replication, landing registers, cluster *c* under x = 33.14\ *c*

Row N stands 12 nm below the core's top edge, and row S at 29.5 um, because the macros snap to the
48 nm grid.

.. figure:: layout.png
   :width: 100%

   The placement of run fp_a, with the macro pairs in blue and the standard cells coloured by stage,
   drawn by ``scripts/layout_picture.py`` from its placed DEF (run record "Floorplan fp_a for the
   outline goal").

The fakeram7_256x256 is 33.25 um wide and 84 um high, with all 523 signal pins on one edge on M4. The
macros stand upright, and each pair puts its pin edges outward. Each pin edge faces a channel that
holds the macro-edge, address, enable and write registers of its macro. Both macro rows are exactly one
macro high (84 um).

Channel widths follow from the row lengths once the ingress column is set::

    Row N   265.14 um - 20 um - 3 pairs x 66.5 um = 45.64 um    -> 3 channels of 15.21 um
    Row S   530.28 um - 20 um - 6 pairs x 66.5 um = 111.28 um   -> 6 channels of 18.55 um

In Row S, the pin edge of I0 faces the ingress column, five channels lie between pairs, and the sixth
lies between the pin edge of R5 and the core's east edge. In Row N, the pin edge of I2 faces the column,
two channels lie between pairs, and the third lies between the pin edge of M3 and the notch's vertical
edge.

The column is sized for the ingress stage and the net port, about 1,450 um2 after the scan swap
(2,606 registers at the 0.3645 um2 of SDFHx1, and 500 um2 of multiplexers). Beside the macros its rows
are 18 um wide, which gives 4,770 um2 over the core height, so the column is filled to 30%.

A channel is sized for the registers and pins of the edges it faces::

    registers per pin edge   256 macro-edge + 8 address + enable + write = 266 x 0.3645 um2 = 97 um2
    channel rows             (15.21 um - 2 x 2 um halo) x 84 um                          = 942 um2
    two pin edges            2 x 97 um2 / 942 um2                                         = 21% filled
    M4 tracks along an edge  84 um / 0.048 um = 1,750, of which the 523 pins take 30%

The pins of two facing edges lie at the same heights, so each of their tracks carries one stub from
either side, and each stub must end within half the channel. The tap step puts a tap at both ends of
every row piece, down to a piece of 4.9 um (run tap_probe in the same run record). No cell in a channel
is then further from a tap than the channel's row width, well within the 30 um of the tap rule, so the
taps set no floor on the channel width.

In run fp_a the column held 638 um2 of cells (12% of its area) and each of Row N's channels 199 to
224 um2. At global route the router's guides took 22 to 27% of M3 in those channels, against 24 to 30%
on the 540 um plan, with no overflow. The floorplan check holds the column at 20 um and every channel at
15 um or more.

Each macro lies near the switches it serves. I0 to I3 face the ingress column, M0 to M3 lie above the
middle band, and E\ *r* and the replication macros lie above the clusters whose switches and outputs
they feed (R\ *r* holds the selects of outputs 256\ *r*/3 to (256\ *r* + 255)/3).

Pins
----

Net bits are on the west edge with ``net_data[0]`` at the south end. The landing bus is on the south edge
with cluster 0 at the west end. APB, control, clock and test ports are on the notch's horizontal inner
edge, clocks at its west end near the inner corner. The notch's vertical edge carries no signal pin.
Pins on a vertical edge use M4 and pins on a horizontal edge M5. Both have a track pitch of 0.048 um in
the kit's technology LEF.

.. list-table::
   :header-rows: 1
   :widths: 26 12 10 10 14 28

   * - Edge
     - Length
     - Layer
     - Tracks
     - Pins
     - Spacing per pin
   * - West
     - 265.14 um
     - M4
     - 5,523
     - 257
     - 1.03 um (21 or 22 tracks)
   * - South
     - 530.28 um
     - M5
     - 11,047
     - 536
     - 0.768 um (16 tracks) in each cluster's 33.14 um slot
   * - Notch, horizontal
     - 265.14 um
     - M5
     - 5,523
     - 137
     - 1.536 um (32 tracks)

The west edge carries ``net_data`` and ``net_strobe`` (257). The south edge carries ``land_data``,
``land_we`` and ``land_step`` (512 + 16 + 8 = 536). The notch edge carries the rest (137). Each cluster
has 33 pins (32 data bits and its write enable) in its 33.14 um slot, and each ingress switch has its
16 net bits in a 16.6 um slot. All edges use under 10% of their tracks.

Each pin is a shape 24 nm wide and 84 nm long that lies inside the die with its outer end on its edge.
The floorplan draws it there, and no later step moves it, so the abstract shows it where it is. Note
that the router counts the notch as an obstruction, so each of the 137 pins on the notch edge leaves an
end-of-line and a short marker against it in the router's check (run record "Floorplan fp_a for the
outline goal").

Spare cells
-----------

The base layers hold spare-cell modules, so that a fix after tape-out can be made in metal alone (see
section 12). Each module holds 15 cells of the RVT library, the flavour of nearly all the block's
logic.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 62

   * - Role
     - Cell
     - Count
     - Reason
   * - ``dff0``, ``dff1``
     - SDFHx1
     - 2
     - a register in the sequencer, config loader or clock control; the same scan flop as its
       neighbours, with ``SE`` and ``SI`` tied low
   * - ``nand0``, ``nand1``
     - NAND2xp5
     - 2
     - enables and decodes; with the inverters, any two-input function
   * - ``nor0``, ``nor1``
     - NOR2xp33
     - 2
     - active-low enables and the OR terms of a state decode
   * - ``inv0``, ``inv1``
     - INVx2
     - 2
     - polarity fixes, and a pair as a delay or a repeater
   * - ``buf0``, ``buf1``
     - BUFx2, BUFx4
     - 2
     - a repeater or a hold delay; BUFx4 is the port buffer of the block
   * - ``ao0``
     - AO21x1
     - 1
     - a set or hold term added to a register's next state, the shape of the sequencer's logic
   * - ``oa0``
     - OA21x2
     - 1
     - a gated enable, such as a landing write enable qualified by one more condition
   * - ``xor0``
     - XOR2xp5
     - 1
     - a parity, compare or counter bit
   * - ``tielo``, ``tiehi``
     - TIELOx1, TIEHIx1
     - 2
     - the tie-low cell holds every input of the module, and the tie-high cell is free for a change

Every input of a module is tied to its own ``tielo`` cell, and every output is left open. The two flops
have their clock tied low as well. A change that takes a spare flop connects its ``CLK`` to the nearest
leaf net of its clock, so the tree carries no spare sink until then, and insertion, skew and the rate
modes' difference are those of the logic alone. Such a change adds one pin's load to a leaf net, and
its sign-off run shows the tree's figures afterwards. The spare flops are not on the scan chains,
because a chain through them would put 170 sinks on the tree and wire each ``SI`` in the base layers. A
spare flop that a change takes into use is therefore not tested by scan.

Every spare instance is named ``spare_<k>_<role>``, with its tie nets ``spare_<k>_lo`` and
``spare_<k>_hi``. The spare step places the modules after global placement and scan stitching, and
before legalization. It puts them on a grid of 40 um over the L and of 20 um in the output band (the
landing registers and enables) and in the control band under the notch edge (sequencer, config
loader and clock control). It then adds a module wherever a row point is still more than 36 um from a
module's place, which leaves 4 um for the legalizer. Gates and tie cells are kept from repair. The
flops are left free, because the tree builder stops on a kept flop.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Spare cells, run spares_int (placed)
     - Figure
   * - Modules
     - 85 (76 on the grids, 9 added for reach)
   * - Cells
     - 1,275 (170 flops)
   * - Area
     - 141.3 um2, 0.13% of the L core
   * - Farthest row point from a module's centre
     - 36.2 um, in x plus y (limit 40 um)
   * - Starting utilization without spares, and the spares' share
     - 53.1%, and 0.13 points

The floorplan check (``make check-floorplan``) holds every module to this mix, its inputs to its
``tielo`` cell and its outputs open, and every row point within 40 um of a module. The scan check
holds every spare flop's ``CLK``, ``D``, ``SI`` and ``SE`` to a tie-low cell and keeps the spare flops
off the chain count.

Power
-----

The power grid uses M1 and M2 rails, M5 and M6 straps and wide M8 and M9 straps. The block's supply pins
are on M9. Signals use M1 to M7 only. Static IR drop must stay within 3% per rail, with 3.5 mW per macro.


9. Clock tree
=============

The root is at the inner corner (270, 135). Three balanced trunks on M6 and M7, at double width and
spacing, run to legal points in channels nearest the quadrant centres. The quadrant centres themselves
lie on macros, (135, 202.5) on M0, (135, 67.5) on E0 and (405, 67.5) on R4. H-trees run from the trunk
ends to the leaf clock gates, which are the last level. The macros are on the register tree, and all
clock cells are SLVT.

.. list-table::
   :header-rows: 1
   :widths: 16 40 16 14 14

   * - Quadrant
     - Trunk end
     - Point
     - Offset from centre
     - Trunk length
   * - NW
     - Row N channel between I2 I3 and M0 M1
     - (101.6, 202.5)
     - 33.4 um
     - 235.9 um
   * - SW
     - Row S channel between I0 I1 and E0 R0
     - (102.8, 67.5)
     - 32.2 um
     - 234.7 um
   * - SE
     - Row S channel between R3 R4 and E3 R5
     - (435.2, 67.5)
     - 30.2 um
     - 232.7 um

The trunks match within 3.2 um. The offsets lengthen each H-tree's longest branch from 202.5 um to about
236 um, and the H-tree figure below allows for that.

Insertion budget
----------------

Insertion delay is at most 350 ps in each rate mode, and the two modes must be within 25 ps. The budget
is built from per-cell figures at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Element
     - First sum (ps)
     - Budget (ps)
   * - Clock port buffer
     - 30
     - 30
   * - PLL arm ICG
     - 24
     - 24
   * - OR3
     - 28
     - 28
   * - Root buffer and trunk (M7, double width)
     - 95
     - 80
   * - H-tree to the leaf gates
     - 110
     - 95
   * - Leaf clock gate
     - 50
     - 50
   * - Total
     - 337
     - 307
   * - With 5% late derate
     - 354
     - 322
   * - Margin to 350 ps
     - -4
     - 28

The first sum of 337 ps left 13 ps before derate and missed the limit by 4 ps with it. The budget
therefore takes 30 ps out of the trunk and H-tree, by running the trunks on M7 at double width and by
holding the H-tree to 95 ps. The trial tree at placement must come to at most 317 ps before derate, which
is 333 ps with derate, so that at least 17 ps remain for the routed layout. The routed layout must then
meet 350 ps with derate at both corners in both rate modes.

The ``ck_fast`` and ``ck_slow`` paths differ only in their port buffer and arm ICG, which sit side by
side at the OR3 inputs, so the two modes stay well within 25 ps of each other.

As built
--------

The tree on the routed layout is the tree builder's own, not the trunks and H-trees above. It is built
under the shift constraints, in which ``scan_clk`` reaches the registers of both roots, so that the
core and APB trees arrive together in shift mode. The trunk nets (those that drive only tree buffers)
get double spacing on M6 and M7; the kit's width table on those layers has no double width. The macros
stay on their clock nets while the tree is built, and each gets a leaf buffer of its own. The trial
trees, which took the macros off the clock and hung them on the nearest register leaf afterwards, missed
the insertion limit by up to 48 ps because one leaf drove four far macros (run record "Clock tree of the
second placement").

The routed figures, with extracted parasitics, come from the layout of release 1.1, built from a clean
checkout in run signoff_clean_1_1 (``scripts/clock_report.tcl`` on ``build/pnr/final.odb``, the report
of ``make clock-check``). Skew, minimum and maximum include the macros' clock pins. Release 1.0's
figures (run route_int5) stand beside them.

.. list-table::
   :header-rows: 1
   :widths: 12 10 20 20 18 20

   * - Mode
     - Corner
     - Insertion, 1.1 (1.0)
     - Skew, 1.1 (1.0)
     - Port spread, 1.1 (1.0)
     - Latest macro, 1.1 (1.0)
   * - full
     - SS
     - 311.2 ps (305.7)
     - 21.7 ps (29.9)
     - 10.2 ps (10.4)
     - 305.6 ps (302.1)
   * - full
     - FF
     - 202.1 ps (201.2)
     - 22.7 ps (25.3)
     - 9.6 ps (8.0)
     - 195.8 ps (195.5)

The reduced mode differs from the full mode by 1.5 ps of insertion at the slow corner (2.0 ps in release
1.0). The insertion of 311.2 ps leaves 39 ps against 350 ps, more than the 28 ps of the per-cell budget,
because the builder's tree has fewer levels than the planned H-trees below trunks.

The rate multiplexer's registers are clocked by ``ck_fast`` and ``ck_slow`` ahead of the arm gates, on
a small tree of each PLL clock's own. The tree builder pads that tree with a chain of buffers to its
estimate of the core root's latency. The 350 ps limit holds for these registers too, in both modes and
on the idle arm, and the clock report measures them from their own port.

Skew
----

Skew is at most 80 ps. The port registers of each clock (net, landing, ``seq_run`` and ``seq_busy``)
lie on matched leaves, within 30 ps of their mean arrival at both corners, because the port budgets
count from that mean.


10. Timing budget
=================

Setup is checked at SS, 0.63 V, 100 C with 5% OCV derate, and hold at SS and FF, in all three modes. The
limits are listed in section 11.

Hop budget
----------

Each register-to-register hop in the data path pays a fixed cost of about 250 ps at the slow corner in
full mode::

    clock to output (SDFHx1, LVT, SS, moderate load)            85 ps
    setup (SDFHx1, LVT, SS)                                     25 ps
    setup uncertainty                                           27 ps
    skew, the tree's limit taken whole                          80 ps
    5% late derate on a data path of about 650 ps               33 ps
    fixed cost                                                 250 ps

The clock-to-output and setup figures were read from the kit's SS LVT sequential Liberty. A 16:1
multiplexer costs about 120 ps, and repeated wire on M4 and M5 about 50 to 64 ps per 100 um. These two
are planning estimates that the placed timing report replaces.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 12 14 12

   * - Hop (full mode)
     - Wire
     - Wire delay
     - Logic
     - Total
     - Slack
   * - Net port register to ingress output
     - 30 um
     - 20 ps
     - 120 ps
     - 390 ps
     - 499 ps
   * - Ingress output to middle output
     - 440 um
     - 220 to 282 ps
     - 120 ps
     - 590 to 652 ps
     - 237 ps
   * - Middle output to egress output
     - 520 um
     - 260 to 333 ps
     - 120 ps
     - 630 to 703 ps
     - 186 ps
   * - Macro-edge register to select register
     - 300 um
     - 150 to 192 ps
     - none
     - 400 to 442 ps
     - 447 ps
   * - Egress output to replication output
     - 40 um
     - 26 ps
     - 120 ps
     - 396 ps
     - 493 ps

The wire lengths are Manhattan distances between region extremes of the planning floorplan. By this
estimate the middle-to-egress hop is the longest. It runs from the middle band near the inner corner to the far end
of the output band, about 700 ps against 888.9 ps. The replication stage has an 8:1 multiplexer at
*W* = 8, and its line takes the 16:1 figure as a bound. In reduced mode the period is 1333.3 ps and the
uncertainty 40 ps, so all hops gain about 430 ps.

The first placement (run record "First placement and trial clock tree") found the ingress-to-middle
hop worst instead, from ingress switch 0 in the west column to middle switch 12 near the inner corner.
It missed by 94.3 ps before setup repair, because only slew buffers had been strung along the wire.
After repair the placed design has a worst setup slack of +87.5 ps in full mode and +292.9 ps in
reduced mode at the slow corner. Hold is not repaired before the clock tree and stood at -10.4 ps with
ideal clocks.

SRAM paths
----------

The macro has a typical view only, so its delays carry a 10% derate. Its clock-to-output of 218 ps
becomes 240 ps. With the macro-edge register in the pin channel (about 20 um and 10 ps of wire), the
read hop is 240 + 10 + 25 + 27 + 80 = 382 ps, a slack of about 500 ps. The address, chip enable and write
enable registers also sit in the channel. Their hop is 85 + 10 + 55 (the 50 ps setup with derate) + 27 +
80 = 257 ps.

Ports
-----

Port delays count from the mean clock arrival at the port registers. An input delay of 400 ps leaves
488.9 ps for the pin, the input buffer and the setup of the net port register in the ingress column. An
output delay of 490 ps leaves 398.9 ps for the clock to output of the landing register and the short
route from the output band to the south edge. ``seq_run`` is timed like the net bits and ``seq_busy``
like the landing bus.


Timing exceptions
-----------------

Each mode's constraints bound the clock crossings and the asynchronous inputs with a ``set_max_delay``
and a matching hold cut, and hold the idle test controls and the stopped arm gates by case analysis.
The table lists every exception of the full, reduced and shift constraints, with the reason written
above it in the SDC and the number of endpoints it takes in each mode at the slow corner. A row that
appears in several modes has the same text and reason in each of them.

A path exception is counted as the endpoint pins of the setup and hold paths that its ``-from``,
``-to`` and ``-through`` objects select. The mode's delay bounds are applied first, and no false or
multicycle path is applied while the rows are counted, so every row stands on its own. A
``set_max_delay`` and the ``set_false_path -hold`` beside it select the same paths, which is why
each crossing shows the same count twice. A constant is counted as the endpoints that gain a setup or
hold check, against some capture clock, when that constant alone is lifted. An endpoint that two
constants both remove counts under neither, so the constant rows are lower bounds.

.. Generated by scripts/exception_table.tcl and scripts/exception_rst.tcl from run signoff_release_1_1
   (full.sdc at final, reduced.sdc at final, shift.sdc at final). Regenerate it rather than edit it.

.. list-table:: Timing exceptions and the endpoints they take, run signoff_release_1_1
   :header-rows: 1
   :widths: 36 40 7 7 7 7

   * - Exception
     - Reason
     - Full
     - Reduced
     - Shift
     - All modes
   * - ``set_max_delay -ignore_clock_latency 888.9 -from [get_ports {rst_n presetn rate_sel}]``
     - **Asynchronous inputs.** rst_n, presetn and rate_sel enter through synchronizers. One ck_fast period, the shortest in the block, bounds the wire to each first stage, so a change reaches all the synchronizers that sample it within one cycle.
     - 8
     - 8
     - 8
     - 24
   * - ``set_false_path -hold -from [get_ports {rst_n presetn rate_sel}]``
     - As above.
     - 8
     - 8
     - 8
     - 24
   * - ``set_max_delay -ignore_clock_latency 888.9 -from [get_clocks ck_fast] -to [get_clocks pclk]``
     - **Core and APB crossing.** Requests, acknowledges and core_alive pass two-flop synchronizers, and the request fields and the staging word are held until the synchronized handshake has been seen. One core period is under the two cycles the receiving side waits, so the held words have settled when they are used.
     - 66
     - not set
     - not set
     - 66
   * - ``set_false_path -hold -from [get_clocks ck_fast] -to [get_clocks pclk]``
     - As above.
     - 66
     - not set
     - not set
     - 66
   * - ``set_max_delay -ignore_clock_latency 888.9 -from [get_clocks pclk] -to [get_clocks ck_fast]``
     - As above.
     - 4,866
     - not set
     - not set
     - 4,866
   * - ``set_false_path -hold -from [get_clocks pclk] -to [get_clocks ck_fast]``
     - As above.
     - 4,866
     - not set
     - not set
     - 4,866
   * - ``set_max_delay -ignore_clock_latency 888.9 -from [get_clocks ck_fast] -to [get_clocks ck_slow]``
     - **Arm handshake crossing.** The arm enables and the rate choice pass synchronizers between ck_fast and ck_slow. One ck_fast period keeps the skew between the bits of a synchronized word under one cycle.
     - 2
     - not set
     - not set
     - 2
   * - ``set_false_path -hold -from [get_clocks ck_fast] -to [get_clocks ck_slow]``
     - As above.
     - 2
     - not set
     - not set
     - 2
   * - ``set_max_delay -ignore_clock_latency 888.9 -from [get_clocks ck_slow] -to [get_clocks ck_fast]``
     - As above.
     - 21
     - not set
     - not set
     - 21
   * - ``set_false_path -hold -from [get_clocks ck_slow] -to [get_clocks ck_fast]``
     - As above.
     - 21
     - not set
     - not set
     - 21
   * - ``set_max_delay -ignore_clock_latency 888.9 -from [get_clocks ck_slow] -to [get_clocks pclk]``
     - **Capture handshake crossing.** The slow arm's capture flag passes a two-flop synchronizer into pclk. It is timed here only because ck_slow runs beside the fast root; one ck_fast period bounds its wire as for the other crossings.
     - 1
     - not set
     - not set
     - 1
   * - ``set_false_path -hold -from [get_clocks ck_slow] -to [get_clocks pclk]``
     - As above.
     - 1
     - not set
     - not set
     - 1
   * - ``set_false_path -from [get_cells {u_clock_control.out_fast* u_clock_control.out_slow*}]``
     - **Output gate.** land_we and seq_busy pass a gate that the rate multiplexer's out_fast and out_slow flops open once a root has run after reset. The flops change only while the port registers already read 0 and 1 (the RTL assertion output_gate_quiet backs this), so the gate never moves a port and the paths from those flops, which drive nothing but the gate, are false. The exception names no endpoint, so the block's timing models keep it.
     - 17
     - 17
     - 17
     - 51
   * - ``set_max_delay -ignore_clock_latency 1333.3 -from [get_clocks ck_slow] -to [get_clocks pclk]``
     - **Core and APB crossing.** Requests, acknowledges and core_alive pass two-flop synchronizers, and the request fields and the staging word are held until the synchronized handshake has been seen. One core period is under the two cycles the receiving side waits, so the held words have settled when they are used.
     - not set
     - 66
     - not set
     - 66
   * - ``set_false_path -hold -from [get_clocks ck_slow] -to [get_clocks pclk]``
     - As above.
     - not set
     - 66
     - not set
     - 66
   * - ``set_max_delay -ignore_clock_latency 1333.3 -from [get_clocks pclk] -to [get_clocks ck_slow]``
     - As above.
     - not set
     - 4,866
     - not set
     - 4,866
   * - ``set_false_path -hold -from [get_clocks pclk] -to [get_clocks ck_slow]``
     - As above.
     - not set
     - 4,866
     - not set
     - 4,866
   * - ``set_max_delay -ignore_clock_latency 888.9 -from [get_clocks ck_fast] -to [get_clocks ck_slow]``
     - **Arm handshake crossing.** The arm enables and the rate choice pass synchronizers between ck_fast and ck_slow, and so do the core's rate select and reset state, which run on ck_slow in this mode. One ck_fast period keeps the skew between the bits of a synchronized word under one cycle.
     - not set
     - 21
     - not set
     - 21
   * - ``set_false_path -hold -from [get_clocks ck_fast] -to [get_clocks ck_slow]``
     - As above.
     - not set
     - 21
     - not set
     - 21
   * - ``set_max_delay -ignore_clock_latency 888.9 -from [get_clocks ck_slow] -to [get_clocks ck_fast]``
     - As above.
     - not set
     - 3
     - not set
     - 3
   * - ``set_false_path -hold -from [get_clocks ck_slow] -to [get_clocks ck_fast]``
     - As above.
     - not set
     - 3
     - not set
     - 3
   * - ``set_max_delay -ignore_clock_latency 888.9 -from [get_clocks ck_fast] -to [get_clocks pclk]``
     - **Capture handshake crossing.** The fast arm's capture flag passes a two-flop synchronizer into pclk. One ck_fast period bounds its wire as for the other crossings.
     - not set
     - 1
     - not set
     - 1
   * - ``set_false_path -hold -from [get_clocks ck_fast] -to [get_clocks pclk]``
     - As above.
     - not set
     - 1
     - not set
     - 1
   * - ``set_false_path -hold -from [get_cells {u_clock_control.fast_started* u_clock_control.slow_started*}] -to [get_pins {u_clock_control.u_core_reset.release_stage*/SETN}]``
     - **Start flags into the core reset synchronizer.** In this mode the slow arm's start flag and the core reset synchronizer share ck_slow, so the release of the synchronizer's asynchronous set is checked for removal. Its second stage holds 1 at its D pin when the set releases, so it cannot change on that edge; its first stage may resolve late by one edge, which the second stage and the two timed stages absorb. The removal check is therefore false; the recovery (setup) side keeps its bound. Full mode keeps the removal check, and the layout repairs and meets it there. The rate multiplexer bench asserts this at every release of the set on ck_slow in reduced mode (assertion core_reset_set_removal).
     - not set
     - 2
     - not set
     - 2
   * - ``set_max_delay -ignore_clock_latency 888.9 -from [get_clocks scan_clk] -to [get_clocks ck_fast]``
     - **Scan clock and PLL clock crossings.** The core's rate select and reset state, on scan_clk in this mode, pass a synchronizer into the fast arm, and the slow arm's enable passes one back into the core. One period of the PLL clock keeps the bits of each synchronized word together.
     - not set
     - not set
     - 2
     - 2
   * - ``set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks ck_fast]``
     - As above.
     - not set
     - not set
     - 2
     - 2
   * - ``set_max_delay -ignore_clock_latency 1333.3 -from [get_clocks ck_slow] -to [get_clocks scan_clk]``
     - As above.
     - not set
     - not set
     - 18
     - 18
   * - ``set_false_path -hold -from [get_clocks ck_slow] -to [get_clocks scan_clk]``
     - As above.
     - not set
     - not set
     - 18
     - 18
   * - ``set_max_delay -ignore_clock_latency 888.9 -from [get_clocks ck_fast] -to [get_clocks ck_slow]``
     - **Arm handshake crossing.** The arm enables and the rate choice pass synchronizers between ck_fast and ck_slow. One ck_fast period keeps the bits of each synchronized word together.
     - not set
     - not set
     - 2
     - 2
   * - ``set_false_path -hold -from [get_clocks ck_fast] -to [get_clocks ck_slow]``
     - As above.
     - not set
     - not set
     - 2
     - 2
   * - ``set_max_delay -ignore_clock_latency 888.9 -from [get_clocks ck_slow] -to [get_clocks ck_fast]``
     - As above.
     - not set
     - not set
     - 1
     - 1
   * - ``set_false_path -hold -from [get_clocks ck_slow] -to [get_clocks ck_fast]``
     - As above.
     - not set
     - not set
     - 1
     - 1
   * - ``set_false_path -hold -to [get_pins {*.u_macro/wd_in[*]}]``
     - **Staging word into the macros.** The SRAM wrapper holds ce_in and we_in low while test_mode is 1, and its assertion checks that, so the macros never write in scan test and wd_in, which shifts with the staging register, has no hold to keep.
     - not set
     - not set
     - 4,608
     - 4,608
   * - ``set_max_delay -ignore_clock_latency 888.9 -from [get_clocks {ck_fast ck_slow}] -to [get_clocks pclk]``
     - **Capture handshake crossing.** The PLL arms' capture flags pass two-flop synchronizers into pclk. One ck_fast period bounds their wires as for the other crossings.
     - not set
     - not set
     - 2
     - 2
   * - ``set_false_path -hold -from [get_clocks {ck_fast ck_slow}] -to [get_clocks pclk]``
     - As above.
     - not set
     - not set
     - 2
     - 2
   * - ``set_case_analysis 0 [get_pins {u_clock_control.u_slow_gate.u_cell/ENA}]``
     - The arm handshake keeps the slow arm's gate shut while the fast arm runs, so case analysis holds its enable at 0 and ck_slow clocks only its own arm's flops.
     - 28,264
     - not set
     - not set
     - 28,264
   * - ``set_case_analysis 0 [get_ports test_mode]``
     - **Test controls.** Scan test is off in this mode, so test_mode and scan_en are held at 0. The scan clock is idle, and test_mode shuts its arms in any case.
     - 0
     - 0
     - not set
     - 0
   * - ``set_case_analysis 0 [get_ports scan_en]``
     - As above.
     - 0
     - 0
     - not set
     - 0
   * - ``set_case_analysis 0 [get_ports scan_clk]``
     - As above.
     - 0
     - 0
     - not set
     - 0
   * - ``set_case_analysis 0 [get_pins {u_clock_control.u_fast_gate.u_cell/ENA}]``
     - The arm handshake keeps the fast arm's gate shut while the slow arm runs, so case analysis holds its enable at 0 and ck_fast clocks only its own arm's flops.
     - not set
     - 28,266
     - not set
     - 28,266
   * - ``set_case_analysis 0 [get_pins {u_clock_control.u_fast_gate.u_cell/ENA u_clock_control.u_slow_gate.u_cell/ENA}]``
     - test_mode, synchronized into each arm, clears both arm enables, so case analysis holds both arm gates shut and the PLLs reach only the rate multiplexer's own flops.
     - not set
     - not set
     - 28,229
     - 28,229
   * - ``set_case_analysis 0 [get_pins {u_clock_control.u_pclk_gate.u_cell/ENA}]``
     - The pclk arm stays shut while scan_en is 1, so the APB root carries scan_clk alone.
     - not set
     - not set
     - 706
     - 706
   * - ``set_case_analysis 1 [get_ports test_mode]``
     - **Test controls.** Scan shift holds test_mode and scan_en at 1.
     - not set
     - not set
     - 38
     - 38
   * - ``set_case_analysis 1 [get_ports scan_en]``
     - As above.
     - not set
     - not set
     - 0
     - 0
   * - Path exceptions, sum of the rows
     -
     - 9,945
     - 9,949
     - 4,691
     - 24,585
   * - Constants, sum of the rows
     -
     - 28,264
     - 28,266
     - 28,973
     - 85,503
   * - Endpoints timed for setup
     -
     - 29,622
     - 29,622
     - 29,584
     - 88,828

The table is generated, and you refresh it with ``make exceptions`` rather than edit it.
``scripts/exception_table.tcl`` runs in the layout tool on a database with its clock tree built, once
for each mode, and writes that mode's counts. ``scripts/exception_rst.tcl`` then writes the table from
the three count files. The census stops with an error, and writes no counts, when an object named in
an exception or a constant matches nothing, so a misspelt name cannot show up as a zero row.

The largest path exception is the crossing from ``pclk`` into the core clock, with 4,866 endpoints in
each functional mode in run signoff_release. Of these, 4,608 are the write data pins of the 18 macros (256 each), which take
the staging register directly. They keep a setup bound of one core period, and only their hold check
is cut. In shift mode the same 4,608 pins lose only their hold check, which the SRAM wrapper's
assertion backs (section 7, Scan).

The arm gate constants take about 28,200 endpoints in each mode, because they remove the stopped PLL
clock from every core register and macro pin. ``scan_en`` held at 0 takes none. The scan flop's
checks on its scan input do not depend on the scan enable, so the scan inputs stay timed against the
core clock in the functional modes. In shift mode, ``test_mode`` held at 1 takes 38 endpoints, the
``ce_in`` and ``we_in`` pins of the 18 macros and the asynchronous set of the core reset
synchronizer's two release stages. The ``pclk`` arm gate held shut takes 706 endpoints, 705 of them
registers on the APB root, which ``pclk`` would otherwise reach.

Sign-off figures
~~~~~~~~~~~~~~~~

The sign-off command records two figures that the table can be checked against. Its
``excepted_endpoints`` is the sum, over the three modes at their slow corner, of the endpoints that
each path exception (false path, multicycle path, delay bound or clock group) selects, counted as
above. Constants are not part of it. Its ``timed_endpoints`` is the number of endpoints with a setup
path after all exceptions, summed over the three modes. The row "Path exceptions, sum of the rows"
therefore gives ``excepted_endpoints`` in its column "All modes", and the row "Endpoints timed for
setup" gives ``timed_endpoints``.

The census was run on the routed database that the flow rebuilt from the RTL before the capture
change, which has the registers of the layout in run signoff_full. It gave 24,498 path-exception
endpoints and 88,736 timed endpoints, exactly the figures that run signoff_full recorded. The table
above was counted on the released layout that run signoff_release judged, and sums to 24,585 and
88,828, exactly that run's ``excepted_endpoints`` and ``timed_endpoints``. Its netlist has the capture
RTL and the five clock-control flops that became scan flops, which add one scan input each to every
mode. The earlier table of run route_int1 summed to 24,855. On that layout each crossing row between
``pclk`` and the core clock took 34 endpoints more in each functional mode, and the reduced mode had no
hold cut on the start flags into the core reset synchronizer.

Note that an endpoint is counted once for each exception that selects it and once in each mode, so
"24,585 of 88,828" is not the share of the design that is left untimed. The same endpoints recur in
the full and reduced modes, and every path exception except the output gate's is either a delay bound
or a hold cut, so those endpoints keep a setup bound. The output gate's false path cuts only the paths
from ``out_fast`` and ``out_slow``, and ``land_we`` and ``seq_busy`` stay timed from their port
registers.


11. Limits and open items
=========================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Limit
   * - Clock periods
     - ``ck_fast`` 888.9 ps, ``ck_slow`` 1333.3 ps, ``pclk`` 10 ns, ``scan_clk`` 10 ns
   * - Setup uncertainty
     - 27 ps full, 40 ps reduced, 300 ps shift
   * - Hold uncertainty
     - 8 ps
   * - Net-bit and ``seq_run`` input delay
     - 400 ps full, 600 ps reduced
   * - Landing bus and ``seq_busy`` output delay
     - 490 ps full, 733 ps reduced
   * - APB input and output delay
     - 4 ns
   * - Ingress port register to landing port register
     - at most 6 cycles
   * - Clock insertion delay
     - at most 350 ps in each rate mode, the two within 25 ps
   * - Clock skew
     - at most 80 ps
   * - Port registers of each clock
     - within 30 ps of their mean arrival, both corners
   * - Shortest pulse at the core root
     - 440 ps
   * - SLVT cells
     - at most 28% of cells
   * - Static IR drop
     - 3% per rail, with 3.5 mW per macro
   * - Placed cells
     - planned 46,000, ceiling 92,000
   * - Signal routing layers
     - M1 to M7

These are the limits of ``umeara_nx``. The derivative ``umeara_nx_w16`` keeps them, except for the
rows that section 13 lists.

The following items are open:

* The planned trunks and H-trees of the clock tree (section 9) were not built. The tree builder's own
  tree meets the limits on the routed layout.
* The multiplexer and wire figures of the hop budget are estimates. The routed timing of run
  route_int5 and of the release run signoff_release replaces them where it exists.
* The capture simulation masks the registers that take the idle macros' read data, and the select
  registers one stage later: 57% of the core root's bits on the fast capture arm and 69% on the slow
  one go unchecked (run record "Scan capture on the routed netlist").
* Mutant 94 of the rate multiplexer survives the sign-off command's draw (run signoff_1_3). It shows
  only when the rate choice flips back while the slow arm may still act on the old one, a window that a zero-delay run of
  the block cannot reach from the ports. The rate multiplexer's unit bench catches it with its settling
  model. The bench run ``capture`` now catches the other four of release 1.0's five survivors (27, 95,
  103 and 111), which the top-level bench missed (run record "Testbench, coverage and mutants").
* The layout tool's own router check reports 274 markers where the 137 notch pins touch the outside of
  the L (run route_int5). The sign-off command's routing check, which reruns that checker, finds none
  (run signoff_release), and no pin shape lies outside the L (run record "DRC window draws on the
  release layout").

* At power-up the macro hold flag is unknown until the root has given two edges (section 7, Resets).

The block is hardened flat as one level, so its sign-off timing is flat timing, and the whole IR-drop
limit of 3% belongs to this level.

RTL freeze
----------

The RTL is frozen as it stands at commit b3c1c7b, tagged ``rtl-freeze``. After it, an RTL change needs a reason from a report,
a review finding or a failing test, and that reason goes into the change's commit message and the run
record that follows it. The coverage check runs in CI from the freeze on.

Changes after the freeze:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reason
     - Change
     - Units
   * - Review case SR-4, with the capture review CR-1 to CR-8
     - Scan capture from the functional clocks: two pulses of the capture arm, then two of ``pclk``,
       after a fifteen-edge hold-off; scan arms enabled by ``test_mode`` and ``scan_en``; start flags
       held low in test mode
     - ``umeara_clock_control``
   * - Review case SR-1 at power-up (design review, further observations)
     - Output gate on ``land_we`` and ``seq_busy`` from ``out_fast`` and ``out_slow``; the choice follows
       the request while the fast arm's reset delay shows reset, so no unknown reaches it at power-up
     - ``umeara_clock_control``, ``umeara_nx``
   * - Bench run ``core_reset``, leaving test mode at another rate than the one test mode was
       released with
     - The choice follows the request while the core reset synchronizer holds, from its asynchronous
       assertion until its timed release has passed, so a reset with the root stopped (leaving test
       mode, power-up) no longer lets the stale rate select steer the restart
     - ``umeara_reset_sync``, ``umeara_clock_control``
   * - The schedule after a scan test (run record "Schedule after a scan test"): on release 1.1 the
       bench run ``scan_schedule`` and the chain-level run on the routed netlist found schedule words
       written by the loaded macro control registers at the first root edges after test mode was left
     - Each macro is held idle while the core reset synchronizer holds: ``ce_in`` and ``we_in`` are
       also gated by its held flag, which the clock control now exports as ``core_reset_held``. Made
       in metal on release 1.1 as release 1.2 (section 12)
     - ``umeara_sram``, ``umeara_switch_stage``, ``umeara_replication``, ``umeara_clock_control``,
       ``umeara_nx``
   * - Bench run ``reset_read``: reads cut by a core reset completed without an error with 0
     - The answer registers have no reset
     - ``umeara_config_core``
   * - Bench runs ``held_reset`` and ``power_up`` (``make power-up``): core accesses during a held
       core reset with the root stopped waited for the release
     - The APB side synchronizes ``core_alive`` ANDed with the inverse of the held flag
     - ``umeara_nx``
   * - The macro model's enable checker in bench run ``core_reset``: ``ce_in`` and ``we_in`` fell
       at the phase of ``rst_n`` in a reset during a run
     - The wrappers take the macro hold flag, two root flops after the asynchronous stage, set by
       ``test_mode``, in place of the held flag
     - ``umeara_reset_sync``, ``umeara_clock_control``, ``umeara_sram``, ``umeara_switch_stage``,
       ``umeara_replication``, ``umeara_nx``
   * - Bench run ``window`` at window 4 (``make sim-w4``): ``ID`` read window 8
     - The APB loader sets ``ID[7:4]`` from the window
     - ``umeara_apb_loader``, ``umeara_nx``


12. Changes after release
=========================

A fix after tape-out is made on the released routed database, not by running the flow again. The ECO
stage (``flow/eco.tcl``) reads the final database of the release, applies one change file from
``eco/``, reroutes the touched nets incrementally, checks the router's markers, extracts again and
writes DEF, netlist, SPEF and, through ``make``, the merged GDS into ``build/eco/<name>``::

    make eco ECO=<name>

A change file first declares its kind. A metal-only change reconnects spare cells (section 8) and
nothing else: no cell is added, removed or moved, and the fill stays, so the base layers of the
release stand. The stage compares every cell and fill cell with the start and refuses to write a
metal-only change that alters one. An all-layer change may also add cells in sites that hold only
fill, and moves nothing that exists. The change file edits through the stage's procedures: find the
nearest free spare cells of given roles, connect and disconnect pins, create nets, insert an inverter
pair, add a cell. The run record "ECO stage and its spare-cell rehearsal" lists them.

A metal-only change is signed off with ``signoff/umeara_nx_eco.toml``, which takes every check and
setting of the main configuration and adds a frozen table. Its start is the release's DEF, and it keeps
the ports, pin shapes, pin order, outline and base layers. Give it the change's layout by ``-D
layout=build/eco/<name>``. An all-layer change keeps placement instead of the base layers, and lists
the fill it took out under ``except``.

To take a spare flop into use, move its ``CLK`` from the tie-low net to the nearest leaf net of its
clock and its ``D`` to the new logic. Leave ``SE`` and ``SI`` on the tie-low net, so the flop stays off
the chains and the tester's chain order stands.

``make eco-rehearsal`` proves the stage on a change that alters no function: the APB loader's net
``_17381_`` passes through the two spare inverters of the nearest module, ``spare_28_inv0`` and
``spare_28_inv1``, metal only. It then runs the whole sign-off of that layout. On release 1.1 it
added, removed and moved no cell, rerouted four nets, and its sign-off ended in SIGNOFF PASS with the
frozen table (run eco_rehearsal_1_1_record, run record "ECO stage and its spare-cell rehearsal").

Changes of earlier releases
---------------------------

Release 1.2 of ``umeara_nx`` and release 1.1 of ``umeara_nx_w16`` were changes of this kind, made in
metal on the routed databases of the releases before them. ``eco/macro_hold.tcl`` held the macros
idle in the core reset (commit ccc557e, where ``make release`` builds it), and ``eco/id_window.tcl``
with the RTL patch ``eco/id_window.patch`` put the window into ``ID`` (commit 9ccf8a9, where ``make
w16-release`` builds it). The hash files ``eco/base.sha256`` and ``eco/base_w16.sha256`` of their
bases belong to them. The RTL of this checkout holds both changes, and each level's current release is
a layout of its own from the sources, so none of these files runs in the build or in CI.


13. The window-16 derivative
============================

``umeara_nx_w16`` is Umeara-NX with ``REPL_WINDOW`` = 16, hardened as a level of its own. Its
function, ports and their edges, clocks, modes, constraints, pipeline, port budgets and limits are
those of ``umeara_nx`` in sections 1 to 11, except where this section says otherwise. Only the
replication stage and the size change.

Replication at W = 16
---------------------

Output *q* takes egress lane 16 floor(*q* / 32) + rsel[*q*], with a 4-bit rsel[*q*]. Cluster *c*
still reads only the 16 lanes of egress switch *c*, so the wiring into the stage is the same as at
*W* = 8, and each output's multiplexer grows from 8:1 to 16:1, one more 2:1 level.

The selects form a vector of 2048 bits, with rsel[*q*] at bits [4\ *q* + 3 : 4\ *q*]. Eight
replication macros hold it, and macro R\ *r* holds bits [256\ *r* + 255 : 256\ *r*]. Each macro thus
holds the selects of 64 outputs, those of clusters 2\ *r* and 2\ *r* + 1.

.. list-table::
   :header-rows: 1
   :widths: 14 10 40 18 18

   * - Macro index
     - Name
     - SRAM wrapper
     - Outputs
     - Clusters
   * - 12 to 15
     - R0 to R3
     - ``u_replication.u_sram_0`` to ``u_sram_3``
     - 0 to 255
     - 0 to 7
   * - 16, 17
     - R4, R5
     - ``u_replication.window_8.u_sram_4``, ``u_sram_5``
     - 256 to 383
     - 8 to 11
   * - 18, 19
     - R6, R7
     - ``u_replication.window_16.u_sram_6``, ``u_sram_7``
     - 384 to 511
     - 12 to 15

The stage keeps the timing of section 3. It has 2048 macro-edge, 2048 select and 512 output flops,
which is 1,024 more than at *W* = 8.

The APB window reaches macros 0 to 19: ingress 0 to 3, middle 4 to 7, egress 8 to 11 and replication
12 to 19. The first address beyond the macros is 0x28000, where it is 0x24000 at *W* = 8. The control
page from 0x3F000 is unchanged. ``ID[7:4]`` gives the window, 0x0 at *W* = 8 and 0x1 at *W* = 16, from
the derivative's release 1.1 (Umeara-NX interface, section 4). Release 1.0 of the derivative reads
0x554E5801 at both windows, because nothing in its RTL told them apart there.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``umeara_nx``
     - ``umeara_nx_w16``
   * - Macros
     - 18
     - 20
   * - Synthesized cells
     - 37,044
     - 42,791
   * - Registers
     - 12,044
     - 13,088
   * - Standard cell area after synthesis
     - 5,769.3 um2
     - 6,565.7 um2
   * - Placed cells, planned and ceiling
     - 46,000 and 92,000
     - 53,000 and 106,000
   * - Die area, outline goal
     - 142,900 um2
     - 159,000 um2

Both netlists are synthesized from the current RTL, at *W* = 8 and *W* = 16. The 1,044
additional registers are the 1,024 of the replication stage and the address, chip enable and write
enable registers of two more SRAM wrappers (10 each). The placement of run w16_fp_a2 holds 50,550
standard cells besides the macros, taps and end caps, before the clock tree and hold repair.

Outline
-------

The outline is sized as in section 8, from 53% starting utilization over the L core::

    macros      20 x 33.25 um x 84 um                                = 55,860 um2
    std cells   synthesized netlist (42,791 cells)                   =  6,565.7 um2
    core area   (55,860 + 6,565.7) / 0.53                            = 117,784 um2
    H           sqrt(117,784 / 1.5)                                  = 280.22 um
    H           taken down to 518 row pairs of 0.54 um               = 279.72 um
    box         559.44 um x 279.72 um, L core 117,364.9 um2, starting utilization 53.2%
    die         561.60 um x 281.88 um                                = 158,304 um2

The die must stay within the outline goal of 159,000 um2. At 519 row pairs it would be 562.68 um by
282.42 um (158,912 um2), still within the goal, and at 520 row pairs 159,521 um2, past it. A netlist
of more than about 6,825 um2 of standard cells, 4% more than the first synthesis, would take the
floorplan step to 520 row pairs.

Floorplan
---------

Coordinates in this section are in micrometres from the southwest corner of the die, as in the placed
DEF. The core lies 1.08 um inside every edge of the die, so it spans x 1.08 to 560.52 and y 1.08 to
280.80, and the notch starts at x 280.80 and y 140.94.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Region
     - Place (die)
     - Contents
   * - Ingress column
     - x 1.08 to 21.08, full height
     - net port registers, ingress switches 0 to 15 from south to north
   * - Row N
     - y 196.80 to 280.80, x 21.08 to 260.73
     - I2 I3, M0 M1, M2 M3 as back-to-back pairs, flush with the core's top edge
   * - Between the rows
     - y 112.08 to 196.08, x 21.08 to 54.33
     - I1 alone, pins facing the ingress column
   * - Middle band
     - y 112.08 to 196.80, x 54.33 to 280.80
     - middle switches
   * - Row S
     - y 28.08 to 112.08, x 21.08 to 560.52
     - I0 R0, E0 R1, R2 E1, R3 R4, E2 R5, R6 E3 as back-to-back pairs, and R7 alone
   * - Control band
     - y 112.08 to 140.94, under the notch edge
     - rate multiplexer, reset synchronizers, APB loader, staging register, sequencer
   * - Output band
     - y 1.08 to 28.08, full width
     - egress switches, replication, landing registers, cluster *c* under x = 1.08 + 34.965\ *c*

The macros are placed as follows (run w16_fp_a2). A place is the lower left corner of the macro.
Orientation N keeps the pins on the west edge, and FN mirrors them to the east edge.

.. list-table::
   :header-rows: 1
   :widths: 10 20 14 14 10 32

   * - Macro
     - Row
     - x
     - y
     - Orient.
     - Pin edge faces
   * - I2, I3
     - N
     - 21.080, 54.330
     - 196.800
     - N, FN
     - ingress column, channel N1
   * - M0, M1
     - N
     - 107.653, 140.903
     - 196.800
     - N, FN
     - channel N1, channel N2
   * - M2, M3
     - N
     - 194.227, 227.477
     - 196.800
     - N, FN
     - channel N2, channel N3 at the notch edge
   * - I1
     - between the rows
     - 21.080
     - 112.080
     - N
     - ingress column
   * - I0, R0
     - S
     - 21.080, 54.330
     - 28.080
     - N, FN
     - ingress column, channel S1
   * - E0, R1
     - S
     - 105.445, 138.695
     - 28.080
     - N, FN
     - channel S1, channel S2
   * - R2, E1
     - S
     - 189.810, 223.060
     - 28.080
     - N, FN
     - channel S2, channel S3
   * - R3, R4
     - S
     - 274.175, 307.425
     - 28.080
     - N, FN
     - channel S3, channel S4
   * - E2, R5
     - S
     - 358.540, 391.790
     - 28.080
     - N, FN
     - channel S4, channel S5
   * - R6, E3
     - S
     - 442.905, 476.155
     - 28.080
     - N, FN
     - channel S5, channel S6
   * - R7
     - S
     - 527.270
     - 28.080
     - N
     - channel S6

Channel widths follow from the row lengths::

    Row N   279.72 um - 20 um - 3 pairs x 66.5 um               = 60.22 um    -> 3 channels of 20.07 um
    Row S   559.44 um - 20 um - 6 pairs x 66.5 um - 33.25 um    = 107.19 um   -> 6 channels of 17.87 um
    West    27 um band + 84 um row S + 84 um I1 + 84 um row N   = 279 um of 279.72 um

Two pin edges fill a row S channel to 17% and a row N channel to 14%, with the 97 um2 of registers per
pin edge of section 8.

Ten back-to-back pairs do not fit the plan of ``umeara_nx``. Its row N has room for three pairs and
no fourth. Its row S would need seven pairs, whose channels come to 10.56 um, under the 15 um that
the floorplan check holds at *W* = 8. Row S does take six pairs and one more macro, which leaves
channels of 17.87 um, so 19 macros fit in the two rows. The twentieth goes between the rows at the
ingress column, which takes 84 um of height in the west half. With the 30 um output band of
``umeara_nx`` only 81.72 um remain there, so the band is cut to 27 um (at most 27.72 um would do).
I1 takes that place because its switches, ingress switches 4 to 7, lie in the ingress column nearest
to it.

The replication and egress macros follow the clusters they serve along the south edge. Macro R\ *r*
serves clusters
2\ *r* and 2\ *r* + 1, and macro E\ *e* clusters 4\ *e* to 4\ *e* + 3. R7 therefore stands at the
east end, where clusters 14 and 15 are. Its pins face west, so it shares the last channel with the
pair R6 E3.

The clock root cells (arm gates and the merging OR cells) sit in a row just southeast of the notch's
inner corner, under the clock pins. Southwest of the corner, as first placed, the nets from the clock
pins crowded the routing cell beside the corner, and the first global route overflowed one edge there
(run record "Floorplan of the window-16 derivative").

Pins
----

The pins lie on the same edges, in the same order and on the same layers as in the Umeara-NX pin
order, with their positions scaled to the wider die. Each cluster's 33 pins take a slot of 34.965 um
on the south edge, 0.768 um apart. The 257 net pins on the west edge are 1.056 or 1.104 um apart (22
or 23 tracks). The 137 pins on the notch's horizontal edge keep their 1.536 um spacing and run from
``ck_fast`` at x 283.884 to ``scan_out[15]`` at x 492.780. The placed DEF of run w16_fp_a2 has 26
``VDD`` and 26 ``VSS`` supply pins on M9.

Spare cells
-----------

The spare modules are those of section 8, placed by the same rules. The placement of run w16_fp_a2
has 98 modules, 12 of them added for reach, with 1,470 cells of 162.9 um2 (0.14% of the L core).
Every row point lies within 35.3 um of a module, against the limit of 40 um.
The ECO stage of section 12 runs on the derivative's routed layout too (``make eco
LEVEL=umeara_nx_w16``). Its rehearsal took the two spare inverters of module 30 into the APB loader's
waiting flag with no cell added, removed or moved, and passed its whole sign-off with the frozen table
(run w16_eco_rehearsal_record).

Latency and timing
------------------

The pipeline of section 3 is unchanged, so the port-to-port latency is 5 cycles against the bound of
6. The replication hop has the sixth cycle as its spare, and the derivative does not use it: on the
routed layout of run w16_fp_b the worst path into the replication stage's output registers, whose
16:1 multiplexers are one 2:1 level deeper than at *W* = 8, has +163.0 ps of setup slack at the slow
corner in full mode (``make w16-hop-slack``). The other hops keep at least 121 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Worst setup slack into the stage, full mode, SS
     - ``umeara_nx_w16``, run w16_fp_b
     - ``umeara_nx`` release 1.2, layout of run signoff_clean_1_2
   * - Ingress switch outputs
     - +150.9 ps
     - +168.4 ps
   * - Middle switch outputs
     - +121.0 ps
     - +155.2 ps
   * - Egress switch outputs
     - +148.9 ps
     - +188.4 ps
   * - Replication outputs
     - +163.0 ps
     - +216.3 ps
   * - Landing registers
     - +271.6 ps
     - +279.3 ps

The block's worst paths in full mode run between the scan ports and the chain ends, as in
``umeara_nx``. The flow's routed reports of run w16_fp_b give +98.3 ps of setup slack in full mode,
+293.5 ps in reduced mode and +132.6 ps in shift mode at the slow corner, and +13.8 ps of hold at the
fast corner.

Timing exceptions
-----------------

The derivative uses the constraints of ``umeara_nx`` (section 7, "Modes") unchanged, so every exception
keeps its reason, and the false path inside one clock keeps its assertion. The table below is
generated from the derivative's routed layout in the same way as the one of section 10 (``make
w16-exceptions EXCEPTION_STAGE=final``). The counts follow the larger design: 96,708 endpoints are
timed over the three modes, and path exceptions take 27,305 of them.

.. Generated by scripts/exception_table.tcl and scripts/exception_rst.tcl from run w16_fp_b
   (full.sdc at final, reduced.sdc at final, shift.sdc at final). Regenerate it rather than edit it.

.. list-table:: Timing exceptions and the endpoints they take, run w16_fp_b
   :header-rows: 1
   :widths: 36 40 7 7 7 7

   * - Exception
     - Reason
     - Full
     - Reduced
     - Shift
     - All modes
   * - ``set_max_delay -ignore_clock_latency 888.9 -from [get_ports {rst_n presetn rate_sel}]``
     - **Asynchronous inputs.** rst_n, presetn and rate_sel enter through synchronizers. One ck_fast period, the shortest in the block, bounds the wire to each first stage, so a change reaches all the synchronizers that sample it within one cycle.
     - 8
     - 8
     - 8
     - 24
   * - ``set_false_path -hold -from [get_ports {rst_n presetn rate_sel}]``
     - As above.
     - 8
     - 8
     - 8
     - 24
   * - ``set_max_delay -ignore_clock_latency 888.9 -from [get_clocks ck_fast] -to [get_clocks pclk]``
     - **Core and APB crossing.** Requests, acknowledges and core_alive pass two-flop synchronizers, and the request fields and the staging word are held until the synchronized handshake has been seen. One core period is under the two cycles the receiving side waits, so the held words have settled when they are used.
     - 76
     - not set
     - not set
     - 76
   * - ``set_false_path -hold -from [get_clocks ck_fast] -to [get_clocks pclk]``
     - As above.
     - 76
     - not set
     - not set
     - 76
   * - ``set_max_delay -ignore_clock_latency 888.9 -from [get_clocks pclk] -to [get_clocks ck_fast]``
     - As above.
     - 5,408
     - not set
     - not set
     - 5,408
   * - ``set_false_path -hold -from [get_clocks pclk] -to [get_clocks ck_fast]``
     - As above.
     - 5,408
     - not set
     - not set
     - 5,408
   * - ``set_max_delay -ignore_clock_latency 888.9 -from [get_clocks ck_fast] -to [get_clocks ck_slow]``
     - **Arm handshake crossing.** The arm enables and the rate choice pass synchronizers between ck_fast and ck_slow. One ck_fast period keeps the skew between the bits of a synchronized word under one cycle.
     - 2
     - not set
     - not set
     - 2
   * - ``set_false_path -hold -from [get_clocks ck_fast] -to [get_clocks ck_slow]``
     - As above.
     - 2
     - not set
     - not set
     - 2
   * - ``set_max_delay -ignore_clock_latency 888.9 -from [get_clocks ck_slow] -to [get_clocks ck_fast]``
     - As above.
     - 21
     - not set
     - not set
     - 21
   * - ``set_false_path -hold -from [get_clocks ck_slow] -to [get_clocks ck_fast]``
     - As above.
     - 21
     - not set
     - not set
     - 21
   * - ``set_max_delay -ignore_clock_latency 888.9 -from [get_clocks ck_slow] -to [get_clocks pclk]``
     - **Capture handshake crossing.** The slow arm's capture flag passes a two-flop synchronizer into pclk. It is timed here only because ck_slow runs beside the fast root; one ck_fast period bounds its wire as for the other crossings.
     - 1
     - not set
     - not set
     - 1
   * - ``set_false_path -hold -from [get_clocks ck_slow] -to [get_clocks pclk]``
     - As above.
     - 1
     - not set
     - not set
     - 1
   * - ``set_false_path -from [get_cells {u_clock_control.out_fast* u_clock_control.out_slow*}]``
     - **Output gate.** land_we and seq_busy pass a gate that the rate multiplexer's out_fast and out_slow flops open once a root has run after reset. The flops change only while the port registers already read 0 and 1 (the RTL assertion output_gate_quiet backs this), so the gate never moves a port and the paths from those flops, which drive nothing but the gate, are false. The exception names no endpoint, so the block's timing models keep it.
     - 17
     - 17
     - 17
     - 51
   * - ``set_max_delay -ignore_clock_latency 1333.3 -from [get_clocks ck_slow] -to [get_clocks pclk]``
     - **Core and APB crossing.** Requests, acknowledges and core_alive pass two-flop synchronizers, and the request fields and the staging word are held until the synchronized handshake has been seen. One core period is under the two cycles the receiving side waits, so the held words have settled when they are used.
     - not set
     - 76
     - not set
     - 76
   * - ``set_false_path -hold -from [get_clocks ck_slow] -to [get_clocks pclk]``
     - As above.
     - not set
     - 76
     - not set
     - 76
   * - ``set_max_delay -ignore_clock_latency 1333.3 -from [get_clocks pclk] -to [get_clocks ck_slow]``
     - As above.
     - not set
     - 5,408
     - not set
     - 5,408
   * - ``set_false_path -hold -from [get_clocks pclk] -to [get_clocks ck_slow]``
     - As above.
     - not set
     - 5,408
     - not set
     - 5,408
   * - ``set_max_delay -ignore_clock_latency 888.9 -from [get_clocks ck_fast] -to [get_clocks ck_slow]``
     - **Arm handshake crossing.** The arm enables and the rate choice pass synchronizers between ck_fast and ck_slow, and so do the core's rate select and reset state, which run on ck_slow in this mode. One ck_fast period keeps the skew between the bits of a synchronized word under one cycle.
     - not set
     - 21
     - not set
     - 21
   * - ``set_false_path -hold -from [get_clocks ck_fast] -to [get_clocks ck_slow]``
     - As above.
     - not set
     - 21
     - not set
     - 21
   * - ``set_max_delay -ignore_clock_latency 888.9 -from [get_clocks ck_slow] -to [get_clocks ck_fast]``
     - As above.
     - not set
     - 3
     - not set
     - 3
   * - ``set_false_path -hold -from [get_clocks ck_slow] -to [get_clocks ck_fast]``
     - As above.
     - not set
     - 3
     - not set
     - 3
   * - ``set_max_delay -ignore_clock_latency 888.9 -from [get_clocks ck_fast] -to [get_clocks pclk]``
     - **Capture handshake crossing.** The fast arm's capture flag passes a two-flop synchronizer into pclk. One ck_fast period bounds its wire as for the other crossings.
     - not set
     - 1
     - not set
     - 1
   * - ``set_false_path -hold -from [get_clocks ck_fast] -to [get_clocks pclk]``
     - As above.
     - not set
     - 1
     - not set
     - 1
   * - ``set_false_path -hold -from [get_cells {u_clock_control.fast_started* u_clock_control.slow_started*}] -to [get_pins {u_clock_control.u_core_reset.release_stage*/SETN}]``
     - **Start flags into the core reset synchronizer.** In this mode the slow arm's start flag and the core reset synchronizer share ck_slow, so the release of the synchronizer's asynchronous set is checked for removal. Its second stage holds 1 at its D pin when the set releases, so it cannot change on that edge; its first stage may resolve late by one edge, which the second stage and the two timed stages absorb. The removal check is therefore false; the recovery (setup) side keeps its bound. Full mode keeps the removal check, and the layout repairs and meets it there. The rate multiplexer bench asserts this at every release of the set on ck_slow in reduced mode (assertion core_reset_set_removal).
     - not set
     - 2
     - not set
     - 2
   * - ``set_max_delay -ignore_clock_latency 888.9 -from [get_clocks scan_clk] -to [get_clocks ck_fast]``
     - **Scan clock and PLL clock crossings.** The core's rate select and reset state, on scan_clk in this mode, pass a synchronizer into the fast arm, and the slow arm's enable passes one back into the core. One period of the PLL clock keeps the bits of each synchronized word together.
     - not set
     - not set
     - 2
     - 2
   * - ``set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks ck_fast]``
     - As above.
     - not set
     - not set
     - 2
     - 2
   * - ``set_max_delay -ignore_clock_latency 1333.3 -from [get_clocks ck_slow] -to [get_clocks scan_clk]``
     - As above.
     - not set
     - not set
     - 18
     - 18
   * - ``set_false_path -hold -from [get_clocks ck_slow] -to [get_clocks scan_clk]``
     - As above.
     - not set
     - not set
     - 18
     - 18
   * - ``set_max_delay -ignore_clock_latency 888.9 -from [get_clocks ck_fast] -to [get_clocks ck_slow]``
     - **Arm handshake crossing.** The arm enables and the rate choice pass synchronizers between ck_fast and ck_slow. One ck_fast period keeps the bits of each synchronized word together.
     - not set
     - not set
     - 2
     - 2
   * - ``set_false_path -hold -from [get_clocks ck_fast] -to [get_clocks ck_slow]``
     - As above.
     - not set
     - not set
     - 2
     - 2
   * - ``set_max_delay -ignore_clock_latency 888.9 -from [get_clocks ck_slow] -to [get_clocks ck_fast]``
     - As above.
     - not set
     - not set
     - 1
     - 1
   * - ``set_false_path -hold -from [get_clocks ck_slow] -to [get_clocks ck_fast]``
     - As above.
     - not set
     - not set
     - 1
     - 1
   * - ``set_false_path -hold -to [get_pins {*.u_macro/wd_in[*]}]``
     - **Staging word into the macros.** The SRAM wrapper holds ce_in and we_in low while test_mode is 1, and its assertion checks that, so the macros never write in scan test and wd_in, which shifts with the staging register, has no hold to keep.
     - not set
     - not set
     - 5,120
     - 5,120
   * - ``set_max_delay -ignore_clock_latency 888.9 -from [get_clocks {ck_fast ck_slow}] -to [get_clocks pclk]``
     - **Capture handshake crossing.** The PLL arms' capture flags pass two-flop synchronizers into pclk. One ck_fast period bounds their wires as for the other crossings.
     - not set
     - not set
     - 2
     - 2
   * - ``set_false_path -hold -from [get_clocks {ck_fast ck_slow}] -to [get_clocks pclk]``
     - As above.
     - not set
     - not set
     - 2
     - 2
   * - ``set_case_analysis 0 [get_pins {u_clock_control.u_slow_gate.u_cell/ENA}]``
     - The arm handshake keeps the slow arm's gate shut while the fast arm runs, so case analysis holds its enable at 0 and ck_slow clocks only its own arm's flops.
     - 30,892
     - not set
     - not set
     - 30,892
   * - ``set_case_analysis 0 [get_ports test_mode]``
     - **Test controls.** Scan test is off in this mode, so test_mode and scan_en are held at 0. The scan clock is idle, and test_mode shuts its arms in any case.
     - 0
     - 0
     - not set
     - 0
   * - ``set_case_analysis 0 [get_ports scan_en]``
     - As above.
     - 0
     - 0
     - not set
     - 0
   * - ``set_case_analysis 0 [get_ports scan_clk]``
     - As above.
     - 0
     - 0
     - not set
     - 0
   * - ``set_case_analysis 0 [get_pins {u_clock_control.u_fast_gate.u_cell/ENA}]``
     - The arm handshake keeps the fast arm's gate shut while the slow arm runs, so case analysis holds its enable at 0 and ck_fast clocks only its own arm's flops.
     - not set
     - 30,894
     - not set
     - 30,894
   * - ``set_case_analysis 0 [get_pins {u_clock_control.u_fast_gate.u_cell/ENA u_clock_control.u_slow_gate.u_cell/ENA}]``
     - test_mode, synchronized into each arm, clears both arm enables, so case analysis holds both arm gates shut and the PLLs reach only the rate multiplexer's own flops.
     - not set
     - not set
     - 30,853
     - 30,853
   * - ``set_case_analysis 0 [get_pins {u_clock_control.u_pclk_gate.u_cell/ENA}]``
     - The pclk arm stays shut while scan_en is 1, so the APB root carries scan_clk alone.
     - not set
     - not set
     - 706
     - 706
   * - ``set_case_analysis 1 [get_ports test_mode]``
     - **Test controls.** Scan shift holds test_mode and scan_en at 1.
     - not set
     - not set
     - 42
     - 42
   * - ``set_case_analysis 1 [get_ports scan_en]``
     - As above.
     - not set
     - not set
     - 0
     - 0
   * - Path exceptions, sum of the rows
     -
     - 11,049
     - 11,053
     - 5,203
     - 27,305
   * - Constants, sum of the rows
     -
     - 30,892
     - 30,894
     - 31,601
     - 93,387
   * - Endpoints timed for setup
     -
     - 32,250
     - 32,250
     - 32,208
     - 96,708

Clock tree and power
--------------------

The clock limits of section 9 hold. The tree is the tree builder's, as in ``umeara_nx``. The
derivative has about 9% more sinks (13,088 registers against 12,044), and by the plan's estimate its
farthest sink lies about 400 to 420 um from the root. ``scripts/clock_report.tcl`` measured the trial
tree of the first placement that was routed (``4_cts`` of run w16_fp_b, estimated parasitics) and the
routed layout (extracted parasitics):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, slow corner
     - Trial tree
     - Routed
     - Limit
   * - Insertion, full mode (``ck_fast`` at the root)
     - 328.5 ps
     - 315.8 ps
     - 350 ps
   * - Insertion, reduced mode (``ck_slow`` at the root)
     - 328.2 ps
     - 315.1 ps
     - 350 ps
   * - Difference of the two modes
     - 0.3 ps
     - 0.7 ps
     - 25 ps
   * - Skew, registers and macro clock pins
     - 23.9 ps
     - 27.1 ps
     - 80 ps
   * - Port registers from their mean arrival
     - 11.5 ps
     - 11.8 ps
     - 30 ps

At the fast corner the routed figures are 208.6 ps of insertion, 21.1 ps of skew and 10.7 ps of port
spread. The sign-off command's figure nearest the limit is again the idle PLL arm's padded latency,
324.8 ps (``ck_fast`` at its own arm in reduced mode, run w16_partial1), against 329.2 ps in release
1.2, with 38.2 ps of skew and 22.8 ps of port skew.

In the derivative's layout of release 1.2 the tree builder padded the rate multiplexer's registers to
375.5 ps on ``ck_fast`` and 380.2 ps on ``ck_slow`` at SS, over the limit, because the routed core root
came out about 30 ps faster than its estimate. Release 1.3 takes two buffers out of each padding chain
on the routed layout (``eco/pll_padding.tcl``), which puts them at 333.7 and 338.8 ps (run w16_1_3).

The static IR drop limit is 3% per rail, with 3.5 mW for each of the 20 macros (70 mW).

Interface and integration
-------------------------

At the ports, the derivative differs from ``umeara_nx`` only in the schedule memory. It has 20
macros, an SRAM window up to macro 19 and replication selects of 4 bits, and ``ID`` reads 0x554E5811 (Umeara-NX interface, section 10). It is integrated like ``umeara_nx``, with the
same clocks, port budgets and modes and its pins in the same order on the same edges, on an outline of
561.60 um by 281.88 um. Its notch for the trace-capture block is 279.72 um by 139.86 um (Umeara-NX integration
notes, section 9).

Building the level
------------------

The derivative's top, ``rtl/umeara_nx_w16.sv``, is generated from ``rtl/umeara_nx.sv`` by
``scripts/derive_top.py``. It keeps the ports and the body, so every instance name inside is the same
as in ``umeara_nx``, and the derivative adds ``u_replication.window_16.u_sram_6`` and ``u_sram_7``.
The window is fixed by a localparam rather than a parameter, because a sign-off bench cannot override
a parameter of the top. Edit ``rtl/umeara_nx.sv`` only, then write the derived top again.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - ``umeara_nx_w16``
   * - Top and file list
     - ``rtl/umeara_nx_w16.sv``, ``rtl/files.f`` with this top in place of ``rtl/umeara_nx.sv``,
       which make writes to ``build/w16/synth/files.f``
   * - Design description
     - ``designs/umeara_nx_w16.json``
   * - Sign-off configuration
     - ``signoff/umeara_nx_w16.toml``, which includes the derivative's locked limits
       (``signoff/umeara_nx_w16.limits.toml``) and the settings shared with ``umeara_nx``
       (``signoff/umeara_nx_common.toml``)
   * - Build folder
     - ``build/w16``, synthesized netlist ``build/w16/synth/umeara_nx_w16.v``, layout
       ``build/w16/pnr``
   * - Make targets
     - ``make w16-TARGET``, which is ``make TARGET LEVEL=umeara_nx_w16``
   * - Generated top
     - ``make derived-top`` writes it, ``make derived-top-check`` fails when it differs

Only the derivative's design description lists ``umeara_nx_w16``, so the window-8 mutant draw and
bench are unchanged.

The derivative's limits differ from section 11 in these rows. The others are the same.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Limit
   * - Placed cells
     - planned 53,000, ceiling 106,000
   * - Die area
     - at most 159,000 um2
   * - Static IR drop
     - 3% per rail, with 3.5 mW per macro for 20 macros

The window in ``ID``
--------------------

``ID[7:4]`` reads 0x1, the code of window 16, so software can tell the levels apart before it writes a
schedule. The APB loader takes the window as a parameter and sets the field from it, and the top passes
its window down, so the code follows the window at every level.


14. The compact-outline derivative
==================================

``umeara_nx_compact`` is ``umeara_nx`` at *W* = 8, from the same RTL and netlist, laid out anew on a
smaller outline for a chip floorplan that gives the block about 11% less area. Its function, ports,
pin edges and pin order, clocks, modes, constraints, pipeline, port budgets and targets are those of
``umeara_nx`` in sections 1 to 11. Only the outline, the starting utilization and what follows from
them change. It is a full layout of its own, not a change in metal, and it shares no layout database
with ``umeara_nx``.

The top stays ``umeara_nx``, so the chip's netlist instantiates the block unchanged and the level
shares ``umeara_nx``'s design description (``design.json``), RTL and bench. Its sign-off
configuration is ``signoff/umeara_nx_compact.toml``, which includes the level's locked limits
(``signoff/umeara_nx_compact.limits.toml``, ``umeara_nx``'s with a die of at most 126,200 um2) and
the settings shared with the other levels. Its build folder is ``build/compact`` and its targets are
``make compact-TARGET``, which is ``make TARGET LEVEL=umeara_nx_compact``. The layout scripts take
the outline from the level (``PNR_LEVEL``, which make sets), so ``umeara_nx`` and
``umeara_nx_w16`` lay out exactly as before.

Outline
-------

The flow sizes the L core as in section 8, from 60% starting utilization of the netlist that
synthesis gives (build/compact/synth, byte-identical to ``umeara_nx``'s synthesized netlist, sha256
3962f387)::

    macros      18 x 33.25 um x 84 um                                = 50,274 um2
    std cells   synthesized netlist (37,064 cells)                   =  5,770.6 um2
    core area   (50,274 + 5,770.6) / 0.60                            = 93,407.7 um2
    H           sqrt(93,407.7 / 1.5)                                 = 249.54 um
    H           taken down to 462 row pairs of 0.54 um               = 249.48 um
    box         498.96 um x 249.48 um, L core 93,360.4 um2, starting utilization 60.0%
    die         501.12 um x 251.64 um                                = 126,101.8 um2

The floorplan stage of run compact_1_1 printed the same figures. The die is 88.6% of
``umeara_nx``'s (532.44 um by 267.30 um, 142,321 um2) and within the goal of 126,200 um2 by
98 um2. At 463 row pairs it would be 502.20 um by 252.18 um (126,645 um2), past the goal, so the
goal holds the block to 462 row pairs: a netlist of more than about 5,985 um2 of standard cells,
3.7% more than this one, would take the sum to 463 and fail the outline goal.

Floorplan
---------

The scheme of ``umeara_nx`` is kept with every space narrower. Coordinates are in micrometres from
the southwest corner of the die, as in the placed DEF; the core spans x 1.08 to 500.04 and y 1.08 to
250.56, and the notch starts at x 250.56 and y 125.82 in the core (the die's notch edge lies at
y 126.90).

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Region
     - Place (die)
     - Contents
   * - Ingress column
     - x 1.08 to 21.08, full height
     - net port registers, ingress switches 0 to 15 from south to north
   * - Row N
     - y 166.56 to 250.56, x 21.08 to 240.57
     - I2 I3, M0 M1, M2 M3 as back-to-back pairs, flush with the core's top edge
   * - Middle band
     - y 114.62 to 166.56, x 21.08 to 250.56
     - middle switches, near the inner corner
   * - Row S
     - y 30.62 to 114.62, x 21.08 to 500.04
     - I0 I1, E0 R0, R1 E1, R2 E2, R3 R4, E3 R5 as back-to-back pairs
   * - Control band
     - y 114.62 to 125.82, under the notch edge
     - rate multiplexer, reset synchronizers, APB loader, staging register, sequencer
   * - Output band
     - y 1.08 to 30.62, full width
     - egress switches, replication, landing registers, cluster *c* under x = 1.08 + 31.185\ *c*

Row N stands at y 165.48 to 249.48 in the core, flush with its top edge on the macros' 48 nm grid
(0.048 x 3,470 = 166.56 um in the die); at 165.50 it would stand 0.02 um above the core and be
illegal. Row S stands on a 29.5 um output band, taken up to the grid (29.544 um). The output band
keeps the height of ``umeara_nx``'s (29.50 um), because it holds the egress, replication and landing
cells along a width that loses only 6%; the middle and control bands give up the height instead.

The widths follow from the rows::

    Row N    249.48 um - 20 um - 3 pairs x 66.5 um                  = 29.98 um   -> 3 channels of 9.99 um
    Row S    498.96 um - 20 um - 6 pairs x 66.5 um                  = 79.96 um   -> 6 channels of 13.33 um
    Middle   165.48 um - 113.544 um (row S top)                     = 51.94 um   (umeara_nx 67.63 um)
    Control  124.74 um (notch edge) - 113.544 um                    = 11.20 um   (umeara_nx 19.07 um)

The row N channels lose 34% of their width (15.21 um in ``umeara_nx``), the row S channels 28%
(18.55 um), the middle band 23% and the control band 41%.

The 15 um channel floor of ``umeara_nx``'s floorplan check is that level's. The derivative derives
its own from what a channel holds. Each pin edge feeds the 256 read-data flops of its macro and about
ten address and enable flops, 266 scan flops of 1.35 um by 0.27 um (97 um2), and a channel holds the
flops of the two pin edges that face it inside the 2 um halos. Filled to no more than half of the
84 um of rows beside the macros (the placer's target density of 60%, less 10 points for the macro
inputs' hold buffers and the repeaters that cross the channel), a channel needs 2 x 2 um + 2 x 97 um2
/ (84 um x 0.5) = 8.62 um. A 9.99 um channel has (9.99 - 4) x 84 = 503 um2 of rows, 39% filled by
the registers. The floorplan check (``make compact-check-floorplan``) holds every pin channel to
8.62 um and the ingress column to 20 um.

Facing pin edges put their pins on the same M4 tracks: in row N, I3's pins face M0's across the first
channel and M1's face M2's across the second, and M3's face the notch's vertical edge. Each stub must
end short of the channel's centre line by at least half the M4 end-of-line spacing, which leaves about
4.9 um of stub. The router places the stubs; the sign-off's routing and drc checks on the routed layout
are the test, and the DRC draws that cover the row N channels are recorded in the run record
"Compact-outline derivative".

The clock root cells sit in a row just southeast of the notch's inner corner, under the clock pins,
as in ``umeara_nx``.

Pins
----

The pins lie on the same edges, in the same order and on the same layers as in the Umeara-NX pin
order, at the places of the smaller outline (Umeara-NX pin order of umeara_nx_compact, which ``make
compact-pin-order`` writes and compares row by row with ``umeara_nx``'s table). The west edge holds
the 257 net pins on 249.48 um, 0.96 or 1.01 um apart (20 or 21 tracks). Each cluster's 33 landing
pins take a slot of 31.19 um on the south edge, 0.72 um apart (15 tracks, against 16 in
``umeara_nx``), so that ``land_step`` still ends inside the core after the sixteenth cluster: its
eight pins run from x 494.08 to 499.12 against the core's east edge at 500.04. The 137 pins on the
notch's horizontal edge keep their 1.536 um spacing and run from ``ck_fast`` at x 253.64 to
``scan_out[15]`` at x 462.54. Every edge uses under 10% of its tracks.

Clock tree
----------

The tree is the tree builder's, as in ``umeara_nx``, with the same clock limits (section 9). The
farthest sinks lie about 374 um from the inner corner, against about 400 um. ``scripts/clock_report.tcl``
measured:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, slow corner
     - Trial tree (``4_cts``)
     - Routed
     - Limit
   * - Insertion, full mode (``ck_fast`` at the root)
     - 305.1 ps
     - 296.8 ps
     - 350 ps
   * - Insertion, reduced mode (``ck_slow`` at the root)
     - 302.5 ps
     - 293.8 ps
     - 350 ps
   * - Difference of the two modes
     - 2.6 ps
     - 3.1 ps
     - 25 ps
   * - Skew, registers and macro clock pins
     - 25.1 ps
     - 29.6 ps
     - 80 ps
   * - Port registers from their mean arrival
     - 12.4 ps
     - 12.1 ps
     - 30 ps

At the fast corner the routed figures are 198.7 ps of insertion, 24.3 ps of skew and 9.0 ps of port
spread (run compact_fp_a). The sign-off's figures, the idle PLL arm's padded latency among them, are
in the run record "Compact-outline derivative".

Congestion
----------

The core loses 11.5% of its area, but the macros keep their 50,274 um2, so the area left for cells and
for routing under M5 loses 22% (55,175 to 43,086 um2), and the named regions lose more. The trial's
global route is compared region by region with ``umeara_nx``'s (``make compact-region-table``), each
region's expectation scaled by its own loss of width, in the run record "Compact-outline derivative".

Spare cells and power
---------------------

The spare modules follow the rules of section 8. A row piece in a row N channel is 5.94 um wide,
narrower than a module, so a place there takes the piece's centre and the legalizer packs the module
over the rows. The placement of run compact_fp_a has 79 modules, 10 of them added for reach, with
1,185 cells of 131.3 um2 (0.14% of the L core); every row point lies within 35.7 um of a module,
against 40 um.

The grid is that of section 8 on the smaller outline: 23 ``VDD`` and 24 ``VSS`` straps on M9 are the
supply pins. The static IR drop limit is 3% per rail, with 3.5 mW per macro.

Hand-off
--------

The hand-off views keep the cell name ``umeara_nx`` and stand in the level's own folder
(``build/compact/handoff``) and release. A chip library takes one outline of ``umeara_nx``: the
compact views are 501.12 um by 251.64 um and ``umeara_nx``'s 532.44 um by 267.30 um, and whichever is
read last would win. The hand-off check holds the LEF's size to the level's routed outline and to the
level's die goal, and ``make compact-handoff-outline-inject`` gives it ``umeara_nx``'s LEF, on which it
must fail (Umeara-NX integration notes, section 10).
