Layout of the capture RTL on the new outline
============================================

Runs route_int1 to route_int3 took the RTL with scan capture and the output gate (commits e3943e7 and
cf50d38) through the whole layout flow on the outline of run fp_a, with the chain-end and plain-flop
rules of the stitch and scan steps, in the main build folder: ``make final THREADS=8``, about 13
minutes from synthesis to the routed reports. The figures are the flow's own routed reports
(``flow/final_report.tcl``, ``scripts/clock_report.tcl``) on the extracted parasitics.

route_int1
----------

Synthesis gave 37,017 cells (5,764.2 um2); the floorplan the same 530.28 x 265.14 um core as fp_a at
53.1%; the scan step swapped 11,968 flops and kept 76 plain (33 on ``ck_fast``, 24 on ``ck_slow``, 11
on ``pclk``, 4 with an asynchronous set, 4 timed reset stages). Chain 10 was the only chain whose end
moved, by two places (4.4 um), onto a ``ck_fast`` flop. At global route the full-rate scene had 1.6 ps of
setup slack; after detailed routing and hold repair:

::

    flow: full mode, SS, setup WNS 40.1 ps TNS 0.0 ps, hold WNS 39.1 ps TNS 0.0 ps
    flow: full mode, FF, setup WNS 192.3 ps TNS 0.0 ps, hold WNS 13.9 ps TNS 0.0 ps
    flow: reduced mode, SS, setup WNS 276.8 ps TNS 0.0 ps, hold WNS 39.1 ps TNS 0.0 ps
    flow: shift mode, SS, setup WNS 128.8 ps TNS 0.0 ps, hold WNS 17.0 ps TNS 0.0 ps
    flow: 47932 cells, 7634.5 um2, SLVT 4.8%, utilization 55.2%, 274 router markers

The clock report stopped: it took ``out_fast`` and ``out_slow`` for port registers, because they reach
``land_we`` and ``seq_busy`` through the output gate, and ``ck_fast`` never reaches ``out_slow``. The
report now leaves the rate multiplexer's flops out of the port registers, as it already did for the
registers; it then gave 310.3 ps insertion, 32.2 ps skew and 12.3 ps port spread at SS.

The 274 router markers are the router's own check against the outside of the L: each of the 137 pins
on the notch edge touches it (run record "Floorplan fp_a for the outline goal"). The sign-off command's
routing check, which reruns the router's checker in tiles, passed on this layout (partial run p1
below, and on fp_a).

The hand-off timing models of this layout missed the routed timing of ``land_we`` by 150 to 700 ps:
the layout tool drops exceptions with ``-to`` from a model, so the output gate's false paths were lost.
The false paths now name only their start flops, which drive nothing but the gate.

route_int2
----------

The same RTL with the false paths written ``-from`` alone. Synthesis and layout reran from the top,
since every stage's stamp holds the constraints:

::

    flow: global route with 0 overflowing edges, setup WNS 10.1 ps TNS 0.0 ps, hold WNS 15.0 ps
    flow: full mode, SS, setup WNS 33.4 ps TNS 0.0 ps, hold WNS 30.3 ps TNS 0.0 ps
    flow: full mode, FF, setup WNS 200.6 ps TNS 0.0 ps, hold WNS 13.9 ps TNS 0.0 ps
    flow: reduced mode, SS, setup WNS 274.7 ps TNS 0.0 ps, hold WNS 30.3 ps TNS 0.0 ps
    flow: shift mode, SS, setup WNS 175.2 ps TNS 0.0 ps, hold WNS 30.3 ps TNS 0.0 ps
    flow: 47573 cells, 7558.8 um2, SLVT 5.2%, utilization 55.1%, 274 router markers

Clock tree at SS: 298.5 ps insertion in full mode and 300.5 ps in reduced mode (2.0 ps apart), 29.2 ps
skew, 9.5 ps port spread; at FF 192.1 and 193.5 ps, 16.7 ps and 6.5 ps. ``make handoff`` then passed
all seven checks (the abstract's 930 pins on their edges and layers, and the six timing models within
their tolerance), and ``make scan-capture`` passed on both capture arms.

Partial sign-off p1
-------------------

``signoff run signoff/umeara_nx.toml --only slack,clocks,electrical,crossings,structure,sdc,
constrained,exceptions,routing,placement,macros,grid -j 6`` on route_int1 (about 30 minutes) passed 11
of the 12 checks, with setup slack +29.8 ps and hold slack +13.0 ps over every mode and corner, the die
at 142,320 um2 and 24,855 excepted of 88,828 timed endpoints. It failed ``exceptions`` on one line::

    fail reasons: 1 of 52 exceptions have no reason (a comment of three words or more right above or
    after it, or -comment): set_case_analysis at constraints/shift.sdc:27

The reason of the shift mode's ``pclk`` arm constant stood above the clock definition it follows. It
now stands right above the constant (route_int3, which reran the layout from the clock tree on).

route_int4 and route_int5
-------------------------

route_int4 took the release fix of the clock control (the choice reads the core as in reset from the
reset synchronizer's asynchronous stage until its timed release) through the flow. At global route it
missed setup by 58.2 ps on one path, from ``scan_in[11]`` to the head of chain 11, a ``pclk`` flop of
the staging register::

    400.0  800.5 v input external delay
    ...
           933.7   data arrival time
    888.9  888.9   max_delay
           875.5   data required time
           -58.2   slack (VIOLATED)

The scan inputs are budgeted against the core clock, so a chain whose head is on ``pclk`` makes its scan
input a crossing into ``pclk``, with 88 ps left after the input delay for a wire of about 200 um. The run
was stopped before detailed routing. The stitch step now starts every chain on a ``ck_fast`` flop, as it
already ended them, and checks each scan input's path in the timer; in route_int5 only chain 11 moved a
flop to its head (``u_clock_control.u_core_sync.stage[0]``, 54.5 um away, near the notch pins).

route_int5::

    flow: global route with 0 overflowing edges, setup WNS 49.2 ps TNS 0.0 ps, hold WNS 15.0 ps
    flow: full mode, SS, setup WNS 82.6 ps TNS 0.0 ps, hold WNS 37.6 ps TNS 0.0 ps
    flow: full mode, FF, setup WNS 191.4 ps TNS 0.0 ps, hold WNS 14.1 ps TNS 0.0 ps
    flow: reduced mode, SS, setup WNS 265.2 ps TNS 0.0 ps, hold WNS 27.7 ps TNS 0.0 ps
    flow: reduced mode, FF, setup WNS 374.6 ps TNS 0.0 ps, hold WNS -4.2 ps TNS -8.5 ps
    flow: shift mode, SS, setup WNS 171.7 ps TNS 0.0 ps, hold WNS 37.6 ps TNS 0.0 ps
    flow: 48394 cells, 7586.7 um2, SLVT 4.5%, utilization 55.2%, 274 router markers

The reduced-mode hold miss was the removal check from ``slow_started`` to the set pin of the core reset
synchronizer's second stage, which shares ``ck_slow`` in that mode (arrival 233.1 ps against 237.4 ps
required). The layout repairs hold in its own scenes against ``ck_fast`` only. The stage's D pin holds 1
when the set releases, so the check is false, and the reduced constraints now cut it with that reason;
the reports then gave +14.1 ps at FF in reduced mode with the layout unchanged. Clock tree at SS: 305.7
ps insertion in full mode and 307.7 ps in reduced mode, 29.9 ps skew, 10.4 ps port spread. ``make
scan-sim scan-capture check-floorplan slvt-share clock-check`` passed on this layout.
