Rate multiplexer bench and four-state runs
==========================================

These runs exercise the clock control of commit e3943e7 (scan capture and the output gate) with the
rate multiplexer bench (``tb/rate_mux_tb.sv``) and the four-state run of the top-level bench
(``+test=fourstate`` of ``tb/umeara_nx_tb.sv``). They ran in the simulator's four-state mode with
specify paths off, so every cell has zero delay, on 2026-12-20 with ``make ratemux THREADS=2`` and
``make fourstate THREADS=2``. Logs are under ``build/tb``.

Rate multiplexer bench
----------------------

Each seed sets the phases of ``ck_fast``, ``ck_slow`` and ``pclk``. After the existing switches,
bouncing selects and core resets, the bench runs 24 releases with a late change of ``rate_sel``
(below), the APB reset, a short shift in reset, and then two test mode sessions in random order, one
with each capture arm. A session follows the scan test sequence of the Umeara-NX interface, section 9.
It enters test mode under ``rst_n`` with ``scan_en`` at 1, releases ``rst_n``, waits 50 ns, and loads
20 to 39 ``scan_clk`` edges. It then does three captures, each followed by an unload. In each capture
``scan_en`` falls with ``scan_clk`` low at a random time, stays 0 for the stated 120 ns, and then for
three more ``scan_clk`` pulses that must reach neither root. After 50 to 60 ns with ``scan_en`` at 1
the unload starts. ``rate_sel`` turns to the other arm during the first load, and the session leaves
test mode under both resets with ``presetn`` low for 80 ns after ``test_mode`` falls.

The bench checks these points:

- Each root pulse, high and low, at either root, is 440 ps or longer, and neither root is unknown.
- Within the 120 ns wait exactly two core root pulses come from the capture arm, on consecutive edges of
  that arm, and no core root edge comes from another source.
- Exactly two APB root pulses come from ``pclk``, 10 ns apart, and the first rises after the core's
  second pulse has fallen. No further pulse comes before the end of the 50 ns after ``scan_en`` rises.
- No ``scan_clk`` edge reaches either root while ``scan_en`` or ``test_mode`` is 0. From 50 ns after
  ``test_mode`` rises, every root edge with ``scan_en`` at 1 comes from ``scan_clk``, one for each pulse.
- Outside test mode, no root edge of one PLL arm comes within one period of the other arm's last root
  edge. An arm starts at least three of its own periods after the other stops, so such an edge means that
  both arms were open.

Each seed runs twice, once with nominal synchronizers and once with ``+settle=50``. The second run binds
a settling model (``tb/umeara_sync_settle.sv``) into every ``umeara_sync``. On a change of its input,
each bit of the first stage keeps its old value for one more edge with a 50% chance, never twice in a
row, as a flop that leaves metastability on the old side does. A pulse seen by one edge can then be
lost. The model drives the stage vector by ``force``, so the RTL stays as it is.

==== ============== ======== ========== =========== =========== ========== =========
Seed Phases (ps)    Hold     Late       Capture     Capture     Shortest   Holds of
     fast/slow/pclk          change     end fast    end slow    root pulse the model
                             placed     (ns)        (ns)        (ns)
==== ============== ======== ========== =========== =========== ========== =========
1    656/1011/9340  nominal  23 of 24   64.9        80.4        0.444      0
1    656/1011/9340  50%      22 of 24   75.9        82.1        0.444      519
2    597/1250/2022  nominal  20 of 24   70.7        80.1        0.444      0
2    597/1250/2022  50%      19 of 24   76.4        89.9        0.444      552
3    34/1319/9722   nominal  22 of 24   71.4        75.4        0.444      0
3    34/1319/9722   50%      23 of 24   75.9        88.6        0.444      525
4    585/764/9392   nominal  21 of 24   68.9        80.1        0.444      0
4    585/764/9392   50%      23 of 24   82.0        84.1        0.444      502
==== ============== ======== ========== =========== =========== ========== =========

All eight runs passed. Every run gave 6 captures with 12 core and 12 APB capture pulses, no
``scan_clk`` edge at a root outside shift, and no edge of both arms at the root::

    captures: 6, core root pulses 12, APB root pulses 12, scan_clk edges at a root with scan_en 0: 0
    shortest root pulses: core high 0.444 ns, low 0.445 ns; APB high 5.000 ns, low 5.000 ns (limit 0.440 ns)
    shortest capture pulses at the core root: high 0.444 ns, low between them 0.445 ns

The capture end is the fall of the second APB pulse after ``scan_en`` fell, the latest of the three
captures on that arm. Seeds 1 to 8 (``RATEMUX_SEEDS="1 2 3 4 5 6 7 8"``) also passed in all 16 runs,
with the latest end at 71.4 ns (``ck_fast``) and 80.4 ns (``ck_slow``) with nominal synchronizers, and
82.0 ns and 90.7 ns with the settling model. The interface gives about 90 ns and a wait of 120 ns. The
shortest pulse is the high phase of ``ck_fast`` at 50% duty, so its 4 ps margin is the one derived in
the specification (Clocks, resets and modes) and the bench does not add to it.

The hold on the rate choice
---------------------------

The fast arm starts only once the choice has held for ten ``ck_fast`` edges, because the slow arm can
act on an old choice for up to three of its periods. The late-change round makes that window matter.
The bench releases ``rst_n`` with ``rate_sel`` at 1 and turns ``rate_sel`` to 0 after the choice has been
taken in reset but before the slow arm starts, so the choice flips when the slow arm is first seen. It
then places one ``rst_n`` pulse across the second or third ``ck_slow`` edge after the release and between
two ``ck_fast`` edges. The pulse reaches the slow arm's reset delay only, stops the slow arm for one
edge five edges later, and the arm starts again on the old choice. The bench places the pulse from the
clock phases it generates, so it reads no signal inside the design. "Placed" in the table counts the
rounds in which a ``ck_fast`` edge did not lie too close to the ``ck_slow`` edge.

The hold was made shorter by hand in a scratch copy of the RTL outside the repository. Line 117 of
``rtl/umeara_clock_control.sv``, ``(target != choice)`` in the reset of ``choice_age``, became
``(target != 1'b0)``, which is survivor 94 of the mutant draw (``choice`` stuck at 0). The copy was run
with ``make ratemux RTL_FILES="<the copy's files>" RATEMUX_SEEDS="1 2 3 4 5 6 7 8"``:

==== ================================== ==================================
Seed Nominal synchronizers              Settling model, 50%
==== ================================== ==================================
1    fail, both arms 2 times            fail, both arms 5 times, 0.009 ns
2    pass                               fail, both arms 8 times, 0.281 ns
3    fail, both arms 1 time             fail, both arms 7 times, 0.001 ns
4    pass                               fail, both arms 5 times, 0.006 ns
5    fail, both arms 1 time             fail, both arms 8 times, 0.063 ns
6    fail, both arms 1 time             fail, both arms 6 times, 0.006 ns
7    fail, both arms 2 times, 0.371 ns  fail, both arms 2 times, 0.177 ns
8    fail, both arms 1 time             fail, both arms 4 times, 0.012 ns
==== ================================== ==================================

A time in the table is the shortest low pulse at the core root where one fell below 440 ps::

    BENCH FAIL [2748000] low pulse of 0.009 ns at the core root
    BENCH FAIL [3147000] ck_fast edge at the core root 1.269 ns after a ck_slow edge there

With the shortened hold, the fast arm starts while the slow arm, stopped for one edge, still sees the
old choice, and both arms reach the root. With nominal synchronizers the window is only a fraction of
a ``ck_fast`` period wide, so two of the eight seeds miss it. The settling model lengthens the slow arm's
view of the old choice by one of its edges, and every seed then fails. ``make ratemux`` with its default
seeds 1 to 4 fails in 6 of its 8 runs on the copy, so it catches the change. A first version of the
round with random timing, run with the same change on the RTL before the capture change (seeds 1 to 6,
400 rounds each), caught it in 4 of 2,400 rounds with nominal synchronizers and in 46 of 2,400 with the
model.

Other broken copies
-------------------

Each copy changes one line of ``rtl/umeara_clock_control.sv`` in a scratch folder and ran with ``make
ratemux`` (seeds 1 to 4, both settings):

========================================================= ============= ==============================================
Change                                                    Runs failing  First failure
========================================================= ============= ==============================================
RTL before the capture change (commit 5dabaf7)            8 of 8        0 core root pulses from ``ck_slow`` within 120 ns
``~fast_done`` left out of the fast arm's capture start   8 of 8        78 core root pulses from ``ck_fast``
``slow_last`` ignored, so the slow arm never stops        8 of 8        36 core root pulses from ``ck_slow``
Scan arm enabled by ``test_mode`` alone                   8 of 8        ``scan_clk`` edge at the core root with ``scan_en`` 0
Choice updated in test mode (``~fast_scan_mode`` removed) 8 of 8        core root edge from ``ck_fast`` in a capture on ``ck_slow``
``pclk`` capture start without ``core_done_seen``         0 of 8        none
The same, with both capture hold counters one bit wider   8 of 8        APB root edge before the core's second capture pulse ended
Both capture hold counters one bit wider (control)        0 of 8        none
========================================================= ============= ==============================================

The ``pclk`` side does not need ``core_done_seen`` at the stated clock periods. With ``ck_slow`` as the
capture arm the core root has finished at most about 27 ns after ``scan_en`` falls (two synchronizer
edges, fifteen edges of hold, then two pulses), and the ``pclk`` side gives its first pulse no earlier
than its third edge after the fall, at least 30 ns. Removing the interlock therefore changes nothing that
a bench at these periods can see, and the order check is shown failing only with the core side slowed
as well.

Four-state runs
---------------

``make fourstate`` runs ``+test=fourstate`` for seeds 1 to 3 from two starts. In the ``unknown`` start
every register and the macros start unknown. In the ``arms-off`` start the clock control alone starts
from zeros (the simulator starts the registers of ``umeara_clock_control`` at 0, and the bench gets
``+arms_off``), so the arms are off at power-up and the root cannot run in the first reset. The
``unknown`` start cannot show a fault of the power-up gate, because the unknown arm enables put unknown
edges on the root, and the simulator takes each of them as a rising edge that clears the port registers.
With the RTL of commit 5dabaf7, before the gate, the ``unknown`` start passes and the ``arms-off`` start
fails with ``land_we xxxx`` at the seventh edge.

The run holds ``rst_n`` low from power-up for 45 to 72 ns. From the seventh edge of each PLL clock it
checks at every change of the two ports that ``land_we`` is 0 and ``seq_busy`` is 1, until ``seq_busy``
falls after the release, and then that neither moves for 20 source edges. An APB write of
``CLUSTER_EN`` starts in the first ``pclk`` cycle after ``seq_busy`` falls and is read back. The run then
does two core resets in mid run, one at each rate, with the rate for the restart chosen in the reset.
The same checks start after the fourth root edge after ``rst_n`` falls (the interface's third edge,
one later when ``rst_n`` falls close to an edge).

===== ============ ================ =================== =================== ==============
Seed  Seventh edge Power-up hold    Reset at full rate  Reset at reduced    Access after
      fast/slow    (ns)             (ns)                rate (ns)           each reset
      (ns)
===== ============ ================ =================== =================== ==============
1     5.990/9.009  9.0 to 84.2      10430.4 to 10482.4  10998.3 to 11051.8  OKAY, read back
2     5.931/9.248  9.3 to 77.1      10400.1 to 10453.3  10959.9 to 11004.6  OKAY, read back
3     5.368/9.317  9.3 to 81.8      10423.6 to 10469.4  10979.9 to 11038.7  OKAY, read back
===== ============ ================ =================== =================== ==============

Each window saw one change of the ports, the fall of ``seq_busy`` that ends it. The figures are the
same from both starts. The three ``unknown`` runs passed. The three ``arms-off`` runs end with BENCH
PASS but fail on the simulator's exit code, because the RTL's assertion ``output_gate_quiet``
(``rtl/umeara_nx.sv``, line 257) fails once, at the first ``ck_fast`` edge (656 ps with seed 1).
``out_enable`` is 0 from the start there, and ``$changed`` compares it with an unknown value before the
first edge while ``land_we_reg`` is still unknown. These runs stay in ``make fourstate`` as failing runs
until the assertion skips that edge.

Broken copies for the four-state checks, each run with ``make fourstate``:

================================================ ========================== ============================
Change                                           ``unknown`` start          ``arms-off`` start
================================================ ========================== ============================
RTL before the gate (commit 5dabaf7)             pass                       fail, ``land_we xxxx`` at 9 ns
``land_we`` not gated                            pass                       fail, ``land_we xxxx`` at 9 ns
``land_we_reg`` keeps its value in reset         fail at power-up and in    fail
                                                 the reset at full rate
``out_fast`` one ``ck_fast`` edge later          pass                       assertion only
================================================ ========================== ============================

A fast-arm flag one edge late is not seen, because the check opens at the later of the two seventh
edges, which is the ``ck_slow`` one in every seed.

Removal of the core reset set on ck_slow
----------------------------------------

In reduced mode the slow arm's start flag and the core reset synchronizer are both clocked by
``ck_slow``, and the reduced-mode constraints declare the removal check from the start flags to the
synchronizer's set pins false. The assertion ``core_reset_set_removal`` in the rate multiplexer bench
backs that exception. At every rise of the synchronizer's set input while the slow arm's start flag is
1 and a ``ck_slow`` edge has just passed, it records ``release_stage``, which must be 11, so the second
stage holds 1 with 1 at its D pin. After the next root edge the second stage must still be 1. Only the
first stage can then take the release one edge early or late.

``make ratemux THREADS=1`` (seeds 1 to 4, nominal and 50% settling) passed all eight runs with the
assertion in place. Each run saw 31 to 35 such releases, as in this line of seed 1 with nominal
synchronizers::

    release of the core reset set at a ck_slow edge: 33, checked by core_reset_set_removal

A broken copy of ``rtl/umeara_reset_sync.sv`` was placed in a scratch build folder outside the
repository. In that copy the release clears both stages on the first edge (``release_stage <= 2'b00``
in place of the shift), so the second stage falls on the first root edge after the set is removed. It
was run once::

    make ratemux BUILD=<scratch> RTL_FILES="<the copy's files>" RATEMUX_SEEDS=1 RATEMUX_SETTLE=0

The run failed at each of its 32 releases on ``ck_slow``. The first failure was::

    BENCH FAIL [68000] core_reset_set_removal: second stage of the core reset synchronizer moved at a release on ck_slow

Not covered
-----------

- A random start of the clock control, in place of zeros, is not in ``make fourstate``. In six such
  trials the bench saw ``seq_busy`` fall and rise again after the first release, and a release that
  took 30 to 38 ``ck_fast`` edges. The interface allows this when the arms come up on the other clock
  and a rate switch is pending, and the four-state run's checks do not allow for it. The assertion
  ``output_gate_quiet`` failed in all six.
- ``make ratemux`` runs in the simulator only, not in Verilator. The settling model is used only by
  ``make ratemux``, and the sign-off bench does not use it.
- The sign-off mutant check was not rerun. Its bench is the top-level bench, which has no late-change
  round and no settling model, so survivor 94 is expected to stay a survivor there.
- ``make sim`` ran once on the same RTL. Its ``core_reset`` run failed with ``PREADY high during the APB
  reset`` after its test mode session, which leaves test mode with ``presetn`` low for 20 to 40 ns
  instead of the 80 ns that the interface now asks for.
