Scan shift on the placed netlist
================================

The scan testbench (``tb/scan_shift_tb.sv``) shifted two patterns through all 16
chains of ``build/pnr/3_place.v``, the placed and stitched netlist of the second
placement run (``make synth place cts`` at 06:15, described in First placement and trial clock tree).
It ran with ``make scan-sim THREADS=4`` in the simulator's four-state mode with
timing checks and specify paths off, so every cell has zero delay. The negative
runs came from ``make scan-sim-inject THREADS=4``. Logs are in ``build/scan``.

The kit models RVT cells only. ``scripts/scan_cells.py`` copies the RVT model of
each of the 47 LVT and 39 SLVT masters of the netlist under its own name into
``build/scan/cells_vt.v`` at run time, because the three flavours of a cell share
its function. The 18 macros use the project's own model of fakeram7_256x256.

Procedure
---------

The testbench holds ``rst_n`` and ``presetn`` low with ``ck_fast``, ``ck_slow``
and ``pclk`` running throughout. After 200 ns it raises ``test_mode`` while
``scan_clk`` is low, then ``scan_en``. It shifts a pseudo-random pattern of 1,024
bits (its own per chain) into every ``scan_in`` at 100 MHz, pauses the shift clock
for 8 cycles, and shifts a second pattern of 1,024 bits (a square wave with a
half-period of chain + 1 bits) plus 780 more to unload, with no capture cycle.
Every ``scan_out`` bit after the chain has filled is compared with the bit that
entered the chain as many edges earlier as it has flops, inverted once per flop.
It then lowers ``scan_en``, drops ``test_mode`` under reset with ``scan_clk`` low,
and releases both resets. The testbench also flags any ``scan_clk`` edge in test mode
with a macro ``ce_in`` or ``we_in`` high.

Before the shift, ``scripts/scan_chains.py`` traces every chain through the
netlist from ``scan_in`` to ``scan_out`` across buffers and inverters, compares it
with the stitching record (``build/pnr/scan_chains.txt``), counts the non-scan
flops and writes the recorded lengths for the testbench.

Results
-------

The chain trace and the shift passed::

    scan_chains: 11963 scan flops, 52 non-scan flops
    scan_chains: PASS 16 chains, 11963 flops, 52 non-scan flops under u_clock_control
    scan: macro ce_in and we_in low on all 2828 scan_clk edges in test mode
    scan: seq_busy high from cycle 17, low from cycle 24 after the reset release
    scan: after release seq_busy 0, land_we 0000, apb_pready 0
    scan-sim: PASS scan shift

==========  ======  ===================  ==============  ===============
Chains      Flops   Inverters off flops  At scan_out     Bits compared
==========  ======  ===================  ==============  ===============
0 to 10     748     0 to 94, all even    not inverted    2,081 each
11 to 15    747     4 to 22, all even    inverted        2,082 each
==========  ======  ===================  ==============  ===============

Of the 11,979 links (16 from ``scan_in`` and 11,963 from a flop), 78 pass through
inverters, always an even number of them (2 to 10), so no link flips the polarity.
Every chain's first known output came after exactly as many edges as it has
flops, except chain 11, where the APB registers near its start had been reset by
``pclk`` before test mode and came out known after 594 edges.

The 52 non-scan flops are the 52 registers of the clock control: 48 plain flops
(rate multiplexer, its synchronizers, the core's rate select register and the
timed reset stages) and the 4 asynchronous-clear release stages of the two reset
synchronizers. The rate multiplexer's flops sit on the ungated PLL clocks and set the
arm enables, so shifting through them would gate the roots while they shift; the
reset synchronizers need an asynchronous clear, which no ASAP7 scan flop has. The
core's rate select register and its four synchronizer flops also stay plain, because
the flow kept every flop of the clock control off the chains. The specification
exempts only the first two groups, so these five flops were a gap in scan coverage.

Rerun on the capture RTL (route_int5)
-------------------------------------

The scan step now keeps a flop plain by its clock net, and the stitch step starts
and ends every chain on a ``ck_fast`` flop. ``make scan-sim THREADS=4`` on
``build/pnr/3_place.v`` of run route_int5 (the capture RTL) passed::

    scan_chains: PASS 16 chains, 11968 flops, 76 non-scan flops under u_clock_control
    scan: chains of 748 to 748 flops, 2828 shift cycles
    scan-sim: PASS scan shift

The 76 plain flops are 33 on the ungated ``ck_fast``, 24 on ``ck_slow`` and 11 on
``pclk`` (the rate multiplexer with its capture flags and the output gate's flags),
4 release stages with an asynchronous set and 4 timed stages of the two reset
synchronizers, as the specification's scan section lists them by clock. The core's
rate select register and its synchronizer are on the chains, so the gap above is
closed. All 16 chains hold 748 flops and pass data uninverted at their outputs.

Broken netlists
---------------

``scripts/scan_break.py`` wrote seven broken copies into ``build/scan/bad``. The
chain trace and the shift both failed on each of the three broken chains. The
four copies with one pin tied to a port leave the chains whole, so the trace does
not see them, and the shift failed on each. A non-scan count one short also failed
the trace (``FAIL 52 non-scan flops, expected 51``).

==========================================  =================================  ==============================================
Break                                       Chain trace                        Shift
==========================================  =================================  ==============================================
SI of chain 2 flop 100 and chain 5 flop     chain 2 ends on ``scan_out[5]``    chain 5 behaves as 448 flops from
400 swapped                                 after 448 flops                    ``scan_in[2]``, chain 2 matches no chain
SI of chain 9 flop 300 left open            chain 9 reaches nothing after 300  chain 9: 2,081 of 2,081 bits wrong (X)
One inverter into chain 12 flop 500         9 inverters flip the parity        chain 12 behaves as 747 flops, not inverting
``ce_in`` of ``u_middle.u_sram_2`` tied     not read                           ce_in high on all 2,828 scan_clk edges in
to ``scan_en``                                                                 test mode
D of the ``seq_busy`` register tied to      not read                           seq_busy is 0 400 cycles after the release,
``scan_en``                                                                    never high
D of the ``land_we[0]`` register tied to    not read                           land_we is 0001 after leaving test mode
``rst_n``
D of the ``apb_pready`` register tied to    not read                           apb_pready is 1 with no transfer
``presetn``
==========================================  =================================  ==============================================

Lines of the swap run::

    scan: chain  2: 1167 of 2081 bits wrong, first after shift cycle 747 (got x)
    scan: chain  2: expected 748 flops; its output matches no chain from any scan_in
    scan: chain  5: 1017 of 2081 bits wrong, first after shift cycle 747 (got 1)
    scan: chain  5: expected 748 flops; its output behaves as 448 flops from scan_in[2], not inverting
    BENCH FAIL 2 findings

SLVT share
----------

``scripts/slvt_share.py`` counts the placed standard cells of a DEF (or the cells
of a netlist), leaving out taps, fill and macros, and fails above the
specification's 28% limit.

=========================  ======  ======  =====  =============
DEF                        Cells   RVT     LVT    SLVT
=========================  ======  ======  =====  =============
``build/pnr/3_place.def``  42,699  39,998  1,707  994 (2.33%)
``build/pnr/4_cts.def``    43,636  39,739  1,788  2,109 (4.83%)
=========================  ======  ======  =====  =============

Both pass. With ``--limit 1`` the placed DEF failed with exit code 1::

    slvt_share: FAIL SLVT share 2.33% is above the 1% limit

Open and unchecked
------------------

- Shift only. Umeara-NX specification, section 7 (Scan), has no capture cycle yet, so no
  pattern was captured and the functional side of the scan multiplexers is not
  exercised here.
- Zero delay. Shift timing and the hold margins of the links come from the timing
  runs in shift mode, not from this simulation.
- LVT and SLVT cells run on the RVT models.
- The expected lengths come from the stitching record and the polarity from the
  rule that only the flops invert. The expected non-scan count (52) was counted
  from the registers of the clock control in the RTL and is given to the trace as
  a make variable.
- The specification exempts only the rate multiplexer's flops and the reset
  synchronizers from scan. The core's rate select register and its 4-flop
  synchronizer in the clock control (5 flops) are also off the chains.
- The last two replication macros sit under ``u_replication.window_8`` in the
  netlist (``u_replication.window_8.u_sram_4.u_macro``), not directly under
  ``u_replication`` as the specification names them.
- After the release the testbench checks only ``seq_busy``, ``land_we`` and
  ``apb_pready``, not every register.
- Neither scan run is part of ``make ci`` yet.
