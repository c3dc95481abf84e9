=============================
Umeara-NX integration notes
=============================

Umeara-NX is placed as one hard block with an L-shaped outline, 540 um by 270 um, whose northeast
quarter is left free for the trace-capture block. Sixteen copies of the block are driven
by one schedule controller, which starts and stops them together. This note tells you how to clock,
reset, drive and program the block, how to run scan on it, and which views you receive. Port timing and
register details are in the Umeara-NX interface.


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
     - from PLL A, 50% duty cycle, running whenever ``test_mode`` is 0
   * - ``ck_slow``
     - 750 MHz
     - from PLL B, asynchronous to ``ck_fast``, 50% duty cycle, running whenever ``test_mode`` is 0
   * - ``pclk``
     - 100 MHz
     - APB clock, asynchronous to both PLL clocks
   * - ``scan_clk``
     - 100 MHz
     - scan shift clock, held low outside scan test

The core root clock is one PLL clock at a time, chosen by ``rate_sel``. The block switches between them
without a short pulse, and the shortest pulse it passes is a half period of ``ck_fast`` (444.4 ps). The
limit is 440 ps, so the ``ck_fast`` duty cycle must stay within 49.5% to 50.5%, less the rise and fall
imbalance of your clock route to the pin.

Keep both PLL clocks running whenever ``test_mode`` is 0, at either rate and in reset. The block
chooses between the arms on ``ck_fast`` and stops and starts each arm on its own clock, so an arm whose
clock has stopped cannot be stopped or restarted cleanly.

Switching the rate
------------------

Change ``rate_sel`` only while the block is idle.

#. Wait until ``seq_run`` is low and ``seq_busy`` is low in all 16 blocks.
#. Change ``rate_sel`` for all blocks.
#. Wait until ``seq_busy`` has risen and fallen again in every block. It rises three or four core
   cycles after the change and falls at most about 22 ns after it.
#. Raise ``seq_run`` for the next run.

Do not change ``rate_sel`` again before step 3 has completed. While the root changes source,
``seq_busy`` changes on the edges of the old and then of the new clock, so sample it through your own
synchronizer until it has fallen.


2. Reset sequence
=================

``rst_n`` resets the core and ``presetn`` resets the APB side. They are independent, and either can be
applied alone in operation.

At power-up:

#. Hold ``rst_n`` and ``presetn`` low, ``test_mode`` and ``scan_en`` low and ``scan_clk`` low.
#. Start ``ck_fast``, ``ck_slow`` and ``pclk``, and set ``rate_sel`` to the rate you want.
#. Keep both resets low for at least 10 ``pclk`` cycles (100 ns). The core needs six edges of each PLL
   clock to stop its root, and the APB side needs four ``pclk`` edges.
#. Release ``rst_n`` and ``presetn`` in either order.
#. Read ``STATUS`` until it completes without ``apb_pslverr``. The core is then out of reset.
#. Wait until ``seq_busy`` is low before the first run.

During the power-up reset the block's root clock may not run, so ``seq_busy`` and ``land_we`` are
undefined until the first release of ``rst_n``. Hold the schedule controller and the clusters' operand
memory writes in reset with the block, or have them ignore ``seq_busy`` and ``land_we`` until
``rst_n`` has been released for 30 cycles of the selected PLL clock. After that, and in every later
reset, a block in reset reads busy and ``land_we`` is 0. The first release can also take one rate switch
longer than later ones, because the rate multiplexer may come up on the other clock.

If you reset the core alone, keep ``rst_n`` low for at least 10 cycles of ``ck_slow`` (13.3 ns).
A ``seq_run`` held high through a core reset does not restart the block. Drop ``seq_run`` and raise it
again once ``seq_busy`` is low. The schedule in the macros survives a core reset, but ``SCHED_LEN``,
``CLUSTER_EN`` and ``ERRORS`` return to their reset values, so write them again.

If you reset the APB side alone, the running schedule continues. A core access that was in flight is
abandoned, and you should repeat it.


3. Schedule controller rules
============================

The schedule controller must keep to these rules for every block.

#. Raise ``seq_run`` only when ``seq_busy`` is low in all blocks. A block in reset reads busy.
#. Present step *k* so that the block captures it 4 core cycles after it captures the rise of
   ``seq_run``, and present the following steps one per cycle.
#. Hold ``seq_run`` high for exactly as many cycles as the run has steps. A run with ``seq_run`` high
   for *N* cycles has *N* steps, and a single low cycle ends it.
#. Strobe only the steps of a run. A strobe outside a run lands nothing and sets
   ``ERRORS.STRAY_STROBE``.
#. Change ``rate_sel`` only while ``seq_run`` and all ``seq_busy`` are low. Hold each new value until
   all ``seq_busy`` have risen and fallen again, and keep ``seq_run`` low until then.

Rule 5 keeps the 16 blocks together. If a rate change met a start, one block could refuse the start and
switch while another started at the old rate. A single block cannot show that case, so it must be
covered in the verification of the controller itself.

``seq_run`` is timed like the net bits (400 ps input delay at full rate, 600 ps at reduced rate).
``seq_busy`` is timed like the landing bus (490 ps and 733 ps output delay).


4. Programming over APB
=======================

The schedule is loaded word by word through a staging register, one 32-bit lane at a time. The SRAM
window is write-only, and each commit returns its verdict as the transfer's error response.

#. After reset, read ``STATUS`` until it completes without an error. You may read ``ID`` (0x554E5801)
   to check the block.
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
layout. In the first placement they hold 747 or 748 flops each (run record "First placement and trial
clock tree"). ASAP7's scan flop has an inverting output only, so data are inverted from flop to flop
along a chain. Take the chain order from the stitched layout. The rate multiplexer's flops and the reset
synchronizers are not on the chains.

Change ``test_mode`` only while ``rst_n`` is low and ``scan_clk`` is low.

#. Hold ``rst_n`` low and ``scan_clk`` low.
#. Set ``test_mode`` to 1. Both PLL arms turn off and ``scan_clk`` drives the core and APB roots.
#. Shift with ``scan_en`` at 1, clocking ``scan_clk`` at up to 100 MHz.
#. To leave, hold ``rst_n`` low and ``scan_clk`` low, set ``test_mode`` to 0 and go through the reset
   sequence.

In test mode the macros are held idle, so they are neither read nor written.

Scan capture is not available yet. The block has no capture cycle, because the PLL arms are off in
test mode and ``scan_clk`` is reserved for shift. The planned rule is that with ``test_mode`` at 1 and
``scan_en`` at 0 a functional arm gives a counted capture pulse. Until then only shift can be tested.


6. Physical integration
=======================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Outline
     - L, 2:1 bounding box with the northeast quarter notched out, 540 um by 270 um
   * - Net bits
     - west edge, ``net_data[0]`` at the south end, pins on M4
   * - Landing bus
     - south edge, cluster 0 at the west end, cluster *c* under x = 33.75\ *c*, pins on M5
   * - APB, control, clocks and test ports
     - horizontal inner edge of the notch, clocks at its west end, pins on M5
   * - Notch vertical edge
     - no signal pins
   * - Signal layers inside the block
     - M1 to M7
   * - Supply pins
     - M9 straps

The first synthesis kept the planned size, because the macro row in the northwest quarter sets a
floor of 270 um on the height (Umeara-NX specification, section 8). The final outline comes with the
LEF view.


7. Hand-off views
=================

The layout has reached placement and a trial clock tree, so none of the layout views exists yet. Each
will be listed here with the run that made it.

.. list-table::
   :header-rows: 1
   :widths: 35 50 15

   * - View
     - Contents
     - Status
   * - RTL
     - ``rtl/files.f`` and the files it lists, top module ``umeara_nx``
     - in the repository
   * - Macro simulation model
     - the project's model of fakeram7_256x256 with replacing writes
     - in the repository
   * - Block constraints
     - one SDC per mode (full, reduced, shift)
     - in the repository, not yet checked on a routed layout
   * - Gate netlist
     - Verilog of the routed block, scan chains stitched
     - planned
   * - LEF abstract
     - outline, pins, blockages
     - planned
   * - Timing views
     - Liberty at the slow and fast corners, each written in a separate session from constraints
       without driving cells
     - planned
   * - GDS
     - merged layout
     - planned
   * - Parasitics
     - SPEF at the slow and fast corners
     - planned
   * - Scan description
     - chain order and inversion of the 16 chains
     - planned
