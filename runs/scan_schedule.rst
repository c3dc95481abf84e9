Schedule after a scan test
==========================

Release 1.1's interface said that the schedule in the macros was not promised to survive a scan test.
Two benches now test it, and both lost schedule words on release 1.1. The loss is the reason for the
RTL change of release 1.2 (specification, freeze table), and both benches keep every word on the
changed RTL and on the routed netlist of release 1.2.

Chain-level bench
-----------------

``tb/scan_schedule_tb.sv`` preloads all 18 macros with a seeded schedule (4,608 words of 256 bits)
through the macro model, enters test mode by the interface's sequence, and runs sessions of loads and
captures through the chains. In each session the wrappers' ``enable``, ``write`` and ``address``
registers are loaded on purpose: every wrapper set to write a chosen word (worst), or random, and one
session ends on a capture with ``ck_slow`` instead of a load. The rest of every chain is random. The
bench leaves test mode by the interface's exit sequence, lets the roots run for 2 us, reads every word
back, and logs every macro write after the release with the loaded register values that made it. In
the RTL (define ``SCAN_SCHEDULE_RTL``) the loaded state is deposited into the registers that the
netlist's chain map names.

``make scan-schedule`` needs every word kept on the work tree's RTL and on the netlist given.
``make scan-schedule-base`` repeats the failure: it needs words lost on the RTL of release 1.1
(commit 1277740, taken from the history) and on the netlist given, with no other finding.
``make scan-schedule-inject`` runs a misplaced chain map, a macro enable left floating and an enable
and write tied to ``rst_n``, and each must fail.

On release 1.1, seed 1, sessions worst, random, capture and random:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Words changed
     - Writes after the release
     - Verdict
   * - RTL of release 1.1
     - 25
     - 25, all at edge 1
     - fails, as required
   * - Routed netlist of release 1.1, through its chains
     - 25, the same words
     - 25, all at edge 1
     - fails, as required
   * - RTL of release 1.2
     - 0
     - 0
     - BENCH PASS
   * - Routed netlist of release 1.2 (``build/eco/macro_hold``), chains of the base
     - 0
     - 0
     - BENCH PASS

The worst session lost one word in every macro; the two random sessions lost 3 and 4; the capture
session lost none. Seeds 2 and 3 lost 26 and 28 words on the RTL of release 1.1. The first lines of
the failure on the RTL of release 1.1::

    schedule: session 0: test mode left with timed stages 00 and release stages 11 of the core reset
    schedule: session 0 edge 1 after the release: u_egress.u_sram_0 writes word 148, its registers left test mode with enable 1, write 1, address 148
    schedule: session 0 after core root edge 1: timed stages 01, release stages 11
    schedule: session 0 after core root edge 2: timed stages 11, release stages 11
    schedule: session 0: u_egress.u_sram_0 word 148 changed to 12b71585...09bc, expected 0cd6c755...435e, written at edge 1 after the release by the registers as test mode left them (enable 1, write 1, address 148)

Every write came at the first root edge after the release, from the registers as the last load left
them. The core reset synchronizer's timed stages are plain flops, not on the chains, and the shift had
clocked them to released (``00``), so the core reset read 1 only after the second edge and the wrapper
registers cleared at the third. On release 1.2 the held flag, set while ``rst_n`` was low, keeps every
macro idle over those edges.

Sign-off bench test
-------------------

The sign-off bench (``umeara_nx_tb``) has a test ``scan_schedule`` that reaches the same state through
the ports alone, so it runs in the sign-off's bench, gatesim, coverage and mutants. It loads three or
four words into every macro and checks that they land, then passes through test mode six times by the
interface's sequence. Each pass ends its last shift 1 to 6 ``scan_clk`` edges after the edge that
launches an APB commit to a random macro and word, so that on the RTL, where the shift runs the
functional logic, a wrapper can leave test mode with its write register set. It leaves by the exit
sequence without captures, and every landing afterwards is checked against the loaded schedule. The
sign-off bench allows twelve runs, so the test shares the last one with ``capture``
(``+test=capture,scan_schedule +seed=12,13``), each from its own reset. On stitched chains
``scan_in`` is random instead.

On the RTL of release 1.1 the cuts at 2, 3 and 4 edges corrupted the schedule, in the simulator and
in the sign-off's bench::

    BENCH FAIL [37502000] cycle 25429: schedule corrupted by scan exit 2 (commit to macro 3 word 3 cut 2 scan_clk edges after its launch): step 3, 12 clusters differ, cluster 0 landed ffffffff, expected c9faffff (matches macro 3 word 3 holding the staging word of the cut commit)
    [103860000] 6 scan exits with a commit cut 1 to 6 edges after its launch, 3 corrupted the schedule
    BENCH FAIL 12 checks failed

On release 1.2's RTL the bench's 12 runs pass in the simulator and in the sign-off (bench, 18 items,
28.8 s of simulation in all against the limit of 40 s; coverage 99.25% of lines and 98.92% of
branches, as in release 1.1). The sign-off's mutant draw on release 1.2's RTL caught 30 of 30 and 19
of 20 in control logic; the survivor is release 1.1's (``choice`` stuck at 0 in ``choice_age``). No
drawn mutant fell on a ``~reset_held`` term; those drawn on the ``~test_mode`` terms of the same two
lines were set aside by the sign-off's rule for a RAM's idle pins.

Removing ``~reset_held`` from only one of ``macro_enable`` and ``macro_write`` did not fail the test,
because the macro writes only with both pins high, so either gate alone still blocks the write. The
wrapper's assertion ``reset_held_idle`` (both pins low while the flag is set) fails on each of those
two hand mutants, and removing both terms, as in release 1.1, fails the test itself.

In the reset that leaves test mode the APB root takes ``pclk`` again only at the fourth edge after
``test_mode`` falls, so a scan test left without captures can show ``apb_pready`` high until the APB
reset acts at the sixth. The bench checks ``apb_pready`` there from the sixth edge, and the interface
now says so.

What is not covered
-------------------

The chain-level bench ran only seed 1 on the netlists. The worst and random sessions use the fast arm, and only
the capture session uses ``ck_slow``. A write at the second edge or later, which the bench would
report against the registers of the edge before, did not occur. The bench writes the schedule into
the model's array directly, which the simulator reports with four warnings a run. On a stitched
netlist the sign-off bench test of release 1.2 loaded only three or four words of each macro, so a
corrupted word was seen in only about a third of runs by estimate; the chain-level bench reads every
word. The next section closes that gap.

A flat chain load in the bench test
-----------------------------------

The bench test ``scan_schedule`` drives only ports, and on a stitched netlist its random chain loads
seldom set a wrapper's enable, write and address registers to a loaded word, so its catch on release
1.1's netlist depended on the seed. The test now ends its last two scan passes with a flat load of
1,024 pulses, longer than any chain of either level (748 flops at window 8, 813 or 814 at window 16).
The bit driven *k* pulses before the last one is *v* XOR (*k* mod 2). Each scan flop passes its bit on
from QN, so the load leaves every flop at *v* whatever the order and length of the chains. Pass 5 loads
0 and pass 6 loads 1, which sets every wrapper's enable and write and its address to 255, the worst
case: a macro that is not held in the core reset writes word 255 at the first root edge after the
release. The test now loads word 255 of every macro and lands it in every check, with ``SCHED_LEN``
256 and strobes on the loaded steps alone. On the RTL the flat load changes nothing, because the RTL's
scan ports are not stitched; there the wrapper registers keep the values that the core left, as
before.

Runs of ``+test=scan_schedule`` with seeds 1 to 20, and the sign-off's ``+test=capture,scan_schedule
+seed=12,13``, in Verilator (run scan_schedule_flat):

=========================================  ============  =======================
Design                                     Runs failed   Corrupted exits a run
=========================================  ============  =======================
Release 1.1 RTL (commit 1277740)           21 of 21      3
Current RTL, window 8                      0 of 21       0
Current RTL, window 16                     0 of 21       0
=========================================  ============  =======================

On release 1.1's routed netlist, from a two-state random start, the new test fails at seed 13 (pass 6
lands ``ffffffff`` at step 255 in all 16 clusters) and at seed 5 with another start, where the test of
release 1.2 passed both. Release 1.2's routed netlist passes the new test. The window-8 bench's runs
1 to 11, and the capture half of run 12, log line for line as in release 1.2's sign-off.

Not covered: no window-16 netlist ran the sign-off bench's flat load here (the whole sign-off's gate
simulation does run it on the derivative's netlists). The flat load assumes that every flop inverts
once; an odd inverter or lockup cell inside a chain would leave part of it at the other value, which
the pass with *v* = 0 covers only where the extra inversion is uniform.
