==========================
Umeara-NX design review
==========================

The design review of the plan found eighteen problems, DR-01 to DR-18. A second review of the revised
plan found five more cases, SR-1 to SR-5. After the RTL freeze, the plan of the scan capture clocking
and the power-up output gate went to one reviewer who had only the requirements, the specification and
the plan; that review found CR-1 to CR-8, and the plan was changed for each before its RTL was written.
The plan of the derivative ``umeara_nx_w16`` went to reviewers who had only the requirements and that
plan, and their review found DR-19 to DR-22. The review of the plan of the compact-outline derivative
``umeara_nx_compact`` found DR-23 to DR-28. The table below gives, for each, the case that failed, its
severity, the fix and the test or run that covers it. The Umeara-NX specification and the Umeara-NX
interface already describe the design with every fix applied.

The budget review also confirmed the area, the widths, the pin counts, the port budgets, the hop timing
(the middle-to-egress hop at about 700 ps against 888.9 ps), the SRAM paths, the IR drop, the SLVT
share and the cell count of about 47,000.

The review of the derivative confirmed the outline arithmetic (the die at 158,304 um2 with 518 row
pairs, and room for about 4% more cell area under the goal of 159,000 um2), setup on the longest hop
and through the 16:1 replication multiplexer, the cell count (about 56,000 placed cells against the
requirements' estimate of 53,000 and the ceiling of 106,000) and the IR drop (about 1% at about
140 mW).

Tests are named by bench run (``+test=NAME`` of the top-level testbench), by make target, by script or
by a check of the sign-off command. The last column says whether the test has been run and passed on the
current design (*now*), whether it has been run and missed its limit (*missed*), or whether it waits
for a run that does not exist yet (*planned*). The runs marked *now* passed in ``make sim`` (eleven bench
runs), ``make ratemux`` (four seeds with and without the settling model, shortest root pulse 444 ps
high and 445 ps low, capture pulses included), ``make fourstate`` (six runs from two unknown starts) and
``make scan-capture`` (both capture arms on the routed netlist) in the simulator, on the RTL and benches
of this work tree. The trial tree figures come from
the run record "First placement and trial clock tree". The rows DR-19 to DR-28 name their own runs.


Findings
========

.. list-table::
   :header-rows: 1
   :widths: 7 8 25 25 25 10

   * - Item
     - Severity
     - Failing case
     - Fix
     - Test
     - Covered
   * - DR-01
     - serious
     - Step 5, captured at edge 100, was switched with the settings of step 6, because the select
       register held word 5 from edge 99. One shared address would also have given the middle, egress
       and replication stages steps *s* + 1, *s* + 2 and *s* + 3.
     - The select register of a stage captures word *s* on the same edge as the data register that
       feeds the stage, and each stage has its own delayed address.
     - ``+test=random`` with select words that differ in every step and stage, checked against the
       bench's model. ``+test=workload`` and ``+test=gaps`` against the reference model's cases.
     - now
   * - DR-02
     - serious
     - With D = 3 and ``seq_run`` captured low at edge 1000, strobed steps still arrived at 1001 and
       1002 and landed with stale settings after ``seq_busy`` had fallen.
     - The stop uses the start offset, all stages step until the last step lands, and each step
       carries a valid bit into ``land_we``.
     - ``+test=stop_drain`` stops with strobes still arriving. It checks every landed word, that
       ``seq_busy`` stays high while a valid step is in the pipeline, and that it is low within three
       edges of the last landing. The exact edge *f* + 9 is not checked.
     - now
   * - DR-03
     - serious
     - A deferred rate change began as ``seq_busy`` fell, the controller raised ``seq_run``, the start
       was refused without any sign, and the whole run landed with the idle select words.
     - ``seq_busy`` stays high while a change is pending or in progress, ``seq_run`` may rise only when
       ``seq_busy`` is low, and a refused start lands nothing.
     - ``+test=rate_restart`` changes ``rate_sel`` during a run and restarts at once.
     - now
   * - DR-04
     - serious
     - ``SCHED_LEN`` written to 100 at step 150 of a 200-step run made the block wrap at another step
       than the clusters, and ``CLUSTER_EN`` reached the ``land_we`` register straight from ``pclk``.
     - Both are core-domain registers, written through the commit handshake and refused with
       ``apb_pslverr`` while the sequencer runs.
     - ``+test=settings`` writes both while running and checks the error response and an unchanged
       schedule. The crossings check of the sign-off command.
     - now (crossings check of run signoff_clean)
   * - DR-05
     - minor
     - Lane 7 could reach the staging register after its own commit.
     - The commit takes lane 7 from ``apb_pwdata`` during the access phase.
     - ``+test=settings`` and ``+test=workload`` check all eight lanes of every committed word with
       random data.
     - now
   * - DR-06
     - minor
     - The kit's macro model ORs writes into the word and starts unknown, so reloading a schedule could
       never clear a bit, and simulation would disagree with the corrected copy that sign-off uses.
     - The project's own macro model with replacing writes, named for sign-off.
     - ``+test=settings`` loads a second schedule over the first.
     - now
   * - DR-07
     - minor
     - After a reset the root started on the arm of the select register's reset value, not on the one
       ``rate_sel`` requested.
     - While the core is in reset, the arms follow the synchronized ``rate_sel``.
     - ``+test=core_reset`` resets with ``rate_sel`` at reduced rate and checks that landing follows
       ``ck_slow``.
     - now
   * - DR-08
     - serious
     - ``rst_n`` stopped the root with no safe stop or restart. Either the reset synchronizer that holds
       the arms off needed root edges that never came, or the arm enables fell asynchronously inside
       the ICG's 45 ps window, about one reset in twenty, and cut a runt pulse.
     - Non-scan synchronizers of ``rst_n`` on each PLL arm clear the enables on that arm's clock, outputs
       clear through their registers, the root restarts on the requested arm, and the core reset is
       released once the root runs. The stop was later moved to six edges (SR-3).
     - ``+test=core_reset`` with ``rst_n`` alone in mid-traffic at random phase in both rates, and an
       access in the first cycle after the release. ``make ratemux`` with resets at random phase.
       ``make fourstate``.
     - now
   * - DR-09
     - serious
     - ``rst_n`` alone in mid-run with ``seq_run`` held high started the core at step 0 while the
       clusters sent step 140, and every later step landed with the wrong settings.
     - A start needs a low-to-high change of ``seq_run``, whose previous-sample register resets to 1,
       and the valid bit of DR-02.
     - ``+test=core_reset`` keeps ``seq_run`` high through the reset and checks that nothing lands
       until ``seq_run`` falls and rises again.
     - now
   * - DR-10
     - serious
     - ``presetn`` alone in mid-traffic reset ``CLUSTER_EN`` and ``SCHED_LEN`` under a running schedule,
       and a commit that raced a start either corrupted one step or completed without error and wrote
       nothing.
     - Settings live in the core domain, the core decides a commit in its write cycle and returns the
       verdict as ``apb_pslverr``, and the staging register has no reset.
     - ``+test=apb_reset`` applies ``presetn`` alone in mid-traffic, and writes lane 7 in the cycle
       ``seq_run`` rises.
     - now
   * - DR-11
     - serious
     - ``rate_sel`` returning three root cycles after it moved enabled the slow arm while the fast arm
       re-enabled, which put low gaps of a few ps on the root.
     - The core's select register takes a new value only when the running arm's status equals it.
     - ``make ratemux`` bounces ``rate_sel`` at short random dwell times and reports the shortest
       pulse.
     - now
   * - DR-12
     - serious
     - In shift mode the staging register and the macros share ``scan_clk``, so the 4,608 write-data
       pins became same-clock hold checks about 33 ps short at the fast corner, which no flow step
       would repair.
     - The SRAM wrapper holds ``ce_in`` and ``we_in`` low in test mode, the shift constraints declare
       hold to the write-data pins false for that reason, and an assertion in the wrapper backs it.
     - The slack check of the sign-off command in shift mode at the fast corner on the routed layout.
       The wrapper's assertion is active in ``+test=core_reset``, which runs about 420 ``scan_clk``
       cycles in test mode with random APB commits, and the bench then reruns the schedule loaded
       before test mode to show that no macro was written. ``make scan-sim`` checks ``ce_in`` and
       ``we_in`` of every macro on each of 2,828 shift edges.
     - now (slack check of run signoff_clean)
   * - DR-13
     - minor
     - Entering test mode could cut a root pulse, and ``scan_en`` could open both PLL arms.
     - ``test_mode`` changes only while ``rst_n`` and ``scan_clk`` are low, and the arm ICGs have their
       test enables tied low.
     - ``make ratemux`` enters and leaves test mode under reset and checks that both roots follow
       ``scan_clk``. ``+test=core_reset`` enters test mode under reset, toggles ``scan_en`` with traffic
       and leaves it again. ``make scan-sim`` enters test mode under reset, shifts through all 16
       chains of the placed netlist and leaves it with a clean release.
     - now
   * - DR-14
     - minor
     - The shift-mode crossings between ``scan_clk`` and the PLL clocks were not listed.
     - They are crossings with ``set_max_delay`` and a false hold path.
     - The crossings, constrained and exceptions checks of the sign-off command in shift mode.
     - now (crossings, constrained and exceptions checks of run signoff_clean; the crossings check
       does not search shift mode, which only shifts scan chains)
   * - DR-15
     - minor
     - The 440 ps pulse limit has only 4.4 ps of margin against the half period of ``ck_fast``.
     - The switch-over result states the 50% duty-cycle assumption of its sources.
     - ``make ratemux`` reports the shortest pulse seen and the duty-cycle assumption.
     - now
   * - DR-16
     - serious
     - The insertion budget left out the cells on the clock path. With a port buffer, ICG, OR2, separate
       test multiplexer, root buffer and leaf ICG, the tree came to about 360 ps in SLVT, 440 ps in LVT
       and 560 ps in RVT, against 350 ps.
     - ``scan_clk`` became a third gated arm into an OR3, the leaf gate is the last level, all clock
       cells are SLVT, the trunks run on M6 and M7, and the budget is built from per-cell figures.
     - ``scripts/clock_report.tcl`` on the trial tree (``make cts``), then on the routed layout at both
       corners in both rate modes.
     - now on the routed layout (run route_final): 293.8 ps at SS and 191.5 ps at FF in full mode, the
       rate modes 0.5 ps apart. The trial trees had missed (357.9 and 397.9 ps) because the macros hung
       on far leaves.
   * - DR-17
     - serious
     - Landing registers at +35 ps and ingress registers at -45 ps met 80 ps of skew, but the ingress
       registers sat 54 ps from the mean that the port budgets count from.
     - Each clock's port registers lie on matched leaves, within 30 ps of their mean arrival at both
       corners.
     - The clocks check of the sign-off command, and ``scripts/clock_report.tcl``.
     - now on the routed layout (run route_final): 9.4 ps at SS and 6.5 ps at FF from the mean, skew
       31.6 ps at SS with the macros' clock pins. The whole sign-off run judges the clocks check.
   * - DR-18
     - minor
     - The trunk ends and first branch points at the quadrant centres (135, 202.5), (135, 67.5) and
       (405, 67.5) fell on the macros M0, E0 and R4.
     - Trunk ends and branch points are named legal places in channels, and their offsets are in the
       budget.
     - The insertion figure of the trial tree from ``scripts/clock_report.tcl``.
     - not built as planned. The tree is the tree builder's own, with double spacing on M6 and M7 for
       the trunk nets, and no hand-placed trunk ends. It meets the insertion, skew and spread limits
       without them, so the finding no longer applies to the built tree.
   * - SR-1
     - serious
     - A block in reset showed ``seq_busy`` low, so the controller could raise ``seq_run`` for all
       blocks, and the block in reset never saw the start.
     - ``seq_busy`` resets to 1 and stays high in reset. It clears only after the core reset has ended
       and ``seq_run`` has been captured. The interface states that a block in reset reads busy.
     - ``+test=core_reset`` checks ``seq_busy`` high throughout the reset and that a ``seq_run`` held
       high lands nothing. At power-up the output gate holds both ports (see the further observation
       below, now fixed): ``make fourstate`` starts from unknown with ``rst_n`` low and checks both
       outputs during the first reset.
     - now
   * - SR-2
     - serious
     - A rate change close to a start could split the 16 blocks, one refusing the start and switching,
       another starting and deferring the switch.
     - An interface rule. ``rate_sel`` changes only while ``seq_run`` and all ``seq_busy`` are low, and
       holds each new value until all ``seq_busy`` have risen and fallen again. ``seq_run`` stays low
       until then.
     - ``+test=rate_restart`` keeps to the rule. One block cannot show the case of several blocks, so
       the rule is part of the integration notes for the controller's own verification.
     - now for one block. The controller's verification is outside this project.
   * - SR-3
     - serious
     - An asynchronous reset assertion could load a macro's write enable while part of its address had
       already cleared, or ``land_we`` while ``land_step`` had partly cleared.
     - The reset synchronizer's output passes two more timed flops, and all core and APB registers have
       a synchronous reset, so the assertion is timed. The PLL arms stop correspondingly later, six edges
       after ``rst_n`` falls.
     - The crossings check of the sign-off command (reset scheme) and its timing checks.
       ``+test=core_reset`` at random phase.
     - now (crossings and slack checks of run signoff_clean)
   * - SR-4
     - serious
     - Full scan has no usable capture cycle. The PLL arms are off in test mode, ``scan_clk`` is
       reserved for shift, and ``test_mode`` may change only in reset.
     - With ``test_mode`` at 1 and ``scan_en`` at 0 the capture arm gives two pulses to the core root and
       then ``pclk`` two to the APB root, without a reset (specification, Scan capture). The plan of
       it was reviewed first; its findings are CR-1 to CR-8 below.
     - ``make scan-capture``: load, capture and unload of the routed netlist through all 16 chains,
       with both capture arms, compared bit by bit with values predicted from the RTL. ``make
       ratemux`` with the capture sequence.
     - now
   * - SR-5
     - serious
     - The per-cell insertion budget added up to 337 ps, not the 320 ps stated, and with 5% late derate
       to 354 ps, over the 350 ps limit.
     - The specification's budget takes 30 ps out of the trunk and H-tree (307 ps, 322 ps with derate).
       The trial tree is held to 333 ps with derate, which keeps 17 ps for routing.
     - ``scripts/clock_report.tcl`` on the trial tree (``make cts``), later on the routed layout.
     - missed on the first trial tree (357.9 ps against 333 ps); met on the routed layout (305.7 ps at
       SS in run route_int5, 297.0 ps worst in the clocks check of run signoff_clean)

   * - CR-1
     - serious
     - The first capture pulse came three arm edges (2.7 ns) after ``scan_en`` fell at the port, before
       the fall could reach the ``SE`` pins of 12,000 scan flops and the ``TE`` pins of the leaf gates,
       and no mode timed that net.
     - Each arm waits until it has seen ``scan_en`` low for fifteen edges; the layout constraints bound
       ``scan_en`` at 8 ns to every pin; the capture wait is 120 ns.
     - ``make scan-capture`` and ``make ratemux`` (pulses only after the hold-off); the layout's
       timing reports of the ``scan_en`` bound.
     - now
   * - CR-2
     - serious
     - Capture pulses set the start flags, so the core reset released in mid-test and ``out_enable``
       opened on scan-loaded port registers, which the output gate's assertion rejects; the exit from
       test mode then closed the gate on a register that could read 1.
     - The start flags stay 0 in test mode. The core reset synchronizer is released by ``rst_n`` alone
       in test mode, so the capture sees it released, and the ports read 0 and 1 all through test mode.
     - ``make scan-capture`` (the reset synchronizer state is part of the prediction);
       ``+test=core_reset`` with its test-mode session.
     - now
   * - CR-3
     - serious
     - The ``pclk`` arm now closes through a synchronizer, up to 45 ns after ``test_mode`` rises, while
       the scan arm opens at once, so early ``scan_clk`` edges could meet ``pclk`` pulses at the APB root;
       the PLL arms likewise run six edges after ``rst_n`` falls.
     - Interface rules: ``test_mode`` rises at least 9.3 ns after ``rst_n`` falls, and the first
       ``scan_clk`` edge comes at least 50 ns after it (interface, Scan test).
     - ``make ratemux`` keeps to the rules and checks that no root sees two sources at once.
     - now
   * - CR-4
     - minor
     - The capture flags had no reset, so a four-state run with ``scan_en`` low in reset put an unknown
       on the core root, and in silicon a capture could fire at release.
     - The flags clear while the arm's reset delay shows reset; ``scan_en`` is 1 at the release in test
       mode (interface rule); the APB root starts three ``pclk`` edges later at power-up, which the
       ``presetn`` low time covers.
     - ``make fourstate``.
     - now
   * - CR-5
     - minor
     - A re-arm wait of four ``pclk`` periods was one edge short, and a short ``scan_en`` pulse could let
       the core capture again while the APB root did not.
     - At least 50 ns from the rise of ``scan_en`` to the first ``scan_clk`` edge and to the next
       capture (interface rule).
     - ``make scan-capture`` keeps the rule.
     - now
   * - CR-6
     - minor
     - With the ``pclk`` arm enable a flop, case analysis no longer stopped ``pclk`` at the APB root in
       shift mode.
     - The shift constraints make ``pclk`` a clock with its arm enable held at 0 by case analysis, so the
       APB root carries ``scan_clk`` alone and the new ``pclk`` flops are timed.
     - The placed-design checks in shift mode (no unconstrained endpoint) and the sign-off timing.
     - now
   * - CR-7
     - minor
     - The power-up gate needs ``ck_slow`` to run: if it starts late, ``out_slow`` keeps its power-up
       value. The assertion would fire at power-up.
     - Interface rule: ``rst_n`` low for at least seven ``ck_slow`` periods after both PLL clocks run;
       the outputs are ignored before that. The assertion skips unknown values.
     - ``make fourstate`` with unknown arm enables.
     - now
   * - CR-8
     - minor
     - The checks missed cases: one capture arm only, unknown macro read data compared as equal, no
       negative run, and an incomplete list of plain flops.
     - ``make scan-capture`` runs both arms, masks and counts the registers that take macro read data,
       and has negative runs; the specification lists the plain flops by clock.
     - ``make scan-capture-inject``.
     - now
   * - DR-19
     - serious
     - A second locked limits file broke the sign-off of every earlier release commit. The lock check
       wants an equal copy of every file under the lock, and commits ccc557e, 1277740 and ef5e351 hold
       no copy of the window-16 limits. ``make signoff`` from a clean checkout of release 1.2 therefore
       ends in SIGNOFF FAIL on the lock once the new file is locked.
     - The new limits file is copied in a commit of its own before the derivative (d3a1e4c). A rebuild
       of an older release copies the current limits files into its checkout before the run, which adds
       a file that no window-8 configuration reads.
     - Release 1.2 rebuilt from a clean checkout with the copy, its routed DEF byte-identical (sha256
       adf04f87), and a whole sign-off of ``umeara_nx`` ending in SIGNOFF PASS. The rebuild steps for
       releases 1.2, 1.1 and 1.0 in the Umeara-NX release notes name the copy.
     - now (run rebuild12_w16: a clean clone of 37e52c2 gave 27734f54 for the base and adf04f87 for the
       change; run signoff_rebuild12_w16: SIGNOFF PASS with 29 checks on that build; the lock check of a
       checkout of ccc557e fails without the copy and passes with it)
   * - DR-20
     - minor
     - The macro fit was miscounted. Row S takes six pairs and one more macro (516 um of the 540 um
       beside the ingress column, with channels of 14 um), not six pairs, and row N three pairs, so 19
       macros fit in the two rows. The twentieth needs 84 um of height between the rows in the west
       half, where only about 82 um remain unless the output band there is cut to about 28 um.
     - The plan states the condition. The floorplan cuts the output band to 27 um and puts I1 alone
       between the rows at the ingress column.
     - The derivative's floorplan record with its macro places, channel widths and global-route
       overflow (run record "Floorplan of the window-16 derivative").
     - now for placement and global route (runs w16_fp_a and w16_fp_a2, no overflow after the clock
       roots were moved)
   * - DR-21
     - minor
     - The insertion budget rested on trunks that were never built. Release 1.2's tree is the tree
       builder's, and its figure nearest 350 ps is 329.2 ps at the idle PLL arm's padded flops.
     - The plan scales the farthest sink (about 400 to 420 um) and the sinks (9% more), and the trial
       tree reports both the insertion in each mode and the idle arm's latency.
     - ``scripts/clock_report.tcl`` on the derivative's trial tree and routed layout at both corners,
       with the rate multiplexer's registers on both PLL clocks, the idle arm's among them, held to
       350 ps.
     - now (release 1.3, run w16_1_3: core root 343.0 ps full and 343.7 ps reduced at SS, rate
       multiplexer 333.7 ps on ``ck_fast`` and 338.8 ps on ``ck_slow``; release 1.2's layout missed
       at 375.5 and 380.2 ps, run clock_check_1_2)
   * - DR-22
     - minor
     - The derivative's top could enter the window-8 mutant draw. A window-16 top listed in the
       window-8 design description would put mutants where no window-8 bench reaches them.
     - Only the derivative's design description lists ``umeara_nx_w16``.
     - The window-8 synthesized netlist unchanged from release 1.2, and its mutant score as before.
     - now (the netlist byte-identical to release 1.2's, sha256 17128b9c; mutants 30 of 30 and 19 of
       20 as before, run mutants_w8_2)
   * - DR-23
     - serious
     - Locking the bench changes how older releases are rebuilt. Copying the current lock into an
       older release's checkout would replace its bench, and without the copy the lock check fails on
       ``tb/``.
     - The bench is locked for the compact level's job only. Meanwhile no older commit is signed off
       again from its own checkout; the current releases are built from the current checkout, whose
       bench equals the locked one and to which the window-16 change's bench patch applies.
     - Release 1.2 and the derivative's release 1.1 rebuilt from the job's commit with their routed
       DEFs byte-identical (adf04f87; base 0c0889ce and change d4a75741), and the lock check passing in
       CI.
     - now (run rebuild_compact_clean: a clean clone of 69b1444 rebuilt 0c0889ce, d4a75741, 27734f54
       and adf04f87 byte for byte; the lock check passes in CI, run ci_compact)
   * - DR-24
     - minor
     - The locked pending row ``*`` could let a regression land, listed under a row that ``*``
       permits.
     - The row is only the lock's permission for the project to list its own items. The project's
       rows each carry their figure, and none stands for a lock or bench failure or for a level
       already released.
     - The pending list at the compact level's release, and CI's lock and bench checks passing at
       both released levels.
     - now (``signoff/pending`` holds no row at the compact level's release, run
       signoff_release_compact; CI's lock and bench checks pass at both released levels, run
       ci_compact)
   * - DR-25
     - serious
     - Two outlines of one block could meet in one library: the compact level's views carry the cell
       name ``umeara_nx`` at 501.12 by 251.64 um, ``umeara_nx``'s at 532.44 by 267.30 um, and
       whichever is read last wins.
     - The views keep the cell name and stand in the level's own folder and release; the integration
       notes say that a chip library takes one outline; the hand-off check holds the LEF's size to the
       level's outline and die goal.
     - ``make compact-handoff`` passing on the compact views, and ``make
       compact-handoff-outline-inject`` failing the check on ``umeara_nx``'s LEF.
     - now (run handoff_compact: 7 of 7 checks pass on the compact views, LEF 501.12 x 251.64 um; run
       handoff_outline_inject: the check fails on ``umeara_nx``'s release 1.2 LEF, on its size and on
       the die goal)
   * - DR-26
     - minor
     - Row N stood 0.02 um above the core: at y 165.5 to 249.5 under a core top of 462 x 0.54 =
       249.48 um its macros are illegal.
     - Row N at y 165.48 to 249.48, flush on the macro grid, and a middle band of about 51.98 um.
     - The flow through placement in CI (its placed-design checks fail on an illegal macro) and the
       floorplan check, which holds row N flush with the core's top to one grid step and fails on a row
       moved up one step (``make compact-check-floorplan-inject``).
     - now (runs compact_fp_a and floorplan_inject_compact: placement legal with row N at y 165.48 to
       249.48 um in the core; the check fails on the row moved up one grid step)
   * - DR-27
     - minor
     - Facing pin stubs could meet in a 9.99 um channel: facing pin edges put their pins on the same
       M4 tracks, and two stubs of half a channel each touch end to end.
     - Each stub ends short of the centre line by at least half the M4 end-of-line spacing, or the
       facing macros are offset by one M4 track. The router draws the stubs with its spacing rules.
     - The sign-off's routing and drc checks on the routed layout, with the DRC draws that cover the
       row N channels recorded.
     - now (run signoff_release_compact: routing 0 violations and drc 0 judged violations; run
       drc_compact_seed5; 35 of the 54 windows over the row N channels drawn, 19 not)
   * - DR-28
     - minor
     - The congestion baseline understated the squeeze: the area for cells and routing under M5 loses
       22%, and the row N channels, middle band and control band lose 34%, 23% and 41% of their width.
     - Global-route usage and overflow are compared region by region with ``umeara_nx``'s, each scaled
       by its own loss (``make compact-region-table``).
     - The compact level's floorplan record with that table from its trial global route (run record
       "Compact-outline derivative").
     - now (run region_table_compact: no overflow; the inner corner at 53.9% against 46.1% scaled, the
       other named regions under their scaled figures)


Further observations
====================

The following weaknesses were found by reasoning and by probe simulations while the specification and
interface were written. None has a test of its own yet.

* The Row N channels come out at 14.2 um, only 0.2 um above the width below which a row beside a macro
  gets no taps. The first synthesis alone would have allowed a core 265.5 um high, and the layout kept
  270 um for this reason. Any growth of the ingress column or the channels needs a taller core. The
  floorplan check of the layout flow holds the channels at 14 um or more.
* The hop budget counts the derate of the clock paths inside the 80 ps skew figure. If the routed skew
  comes close to 80 ps, the derate on the non-common clock paths (about 10 to 20 ps) comes on top. The
  slack of the longest hop (186 ps) covers it.
* The reset release time and the rate switch-over time were derived from the synchronizer depths of
  the RTL, and first seen only in a probe simulation outside the committed benches. The rate
  multiplexer's bench now times them (run record "Switch-over and reset release in the rate
  multiplexer bench"). With a model in which a synchronizer can resolve one edge late, they missed the
  bounds as first derived (17 and 22 ns for the switches, 22 ns for the release at full rate) by up to
  1.5 ns, and the interface now states bounds that allow one late edge at each synchronizer (19 and
  23 ns, 25 ``ck_fast`` edges or 22.3 ns, 15 ``ck_slow`` edges). The interface still tells you to wait
  for ``STATUS`` and ``seq_busy`` rather than for a time.
* A commit or register write abandoned by ``presetn`` may or may not have taken effect, and nothing
  reports which. Software must repeat it after an APB reset.
* The shift-mode false hold path to the macros' ``wd_in`` pins (DR-12) rests on the SRAM wrapper's
  assertion. It is active in the test-mode part of ``+test=core_reset``. A copy of the wrapper without
  the test-mode gating fired it in the simulator; that copy was not run in Verilator.
* Fixed after the RTL freeze by the output gate (specification, Resets). The fix of SR-1 held for a
  reset applied while the root runs, but not for the power-up reset. The
  PLL arm enables can come up off, and ``rst_n`` low keeps them off, so the root does not run and
  ``seq_busy`` and ``land_we`` keep their power-up values until ``rst_n`` is first released. A
  probe simulation of the RTL from an all-zero start state, which is not one of the committed bench
  runs, showed ``seq_busy`` at 0 during the first reset.
  No fix is in the RTL yet. The integration notes (section 2) ask for the controller and the clusters to
  be held in reset with the block, or to ignore both outputs until the first release. The four-state run
  (``make fourstate``) passes because the bench checks the two outputs only after the first release,
  once ``seq_busy`` has shown 1.
