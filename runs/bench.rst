Testbench, coverage and mutants
===============================

The top-level testbench (eleven runs) was judged by the sign-off command's bench,
coverage and mutants checks on the RTL and bench as committed, and by CI's run of
``make ci`` on a clean clone (``bench`` and ``mutants`` targets).

Bench
-----

All 17 items passed. The workload run prints ``FIGURE in_bits_per_cycle 256`` and
``FIGURE landed_bits_per_cycle 512``, measured at the ports over the steady window of
the sustained case (a 64-step schedule run eight times, strobe on every step, all
clusters enabled). In plain Verilator the eleven runs took 35.0 s together, the
workload 14.8 s of it.

The first version of the sustained case had a 256-step schedule, whose APB load took
about 40 s alone and put the runs at 49 s against the 40 s budget. The case was cut to
64 steps, and the wrap at SCHED_LEN 256 moved into a round of ``+test=random`` and
``+test=slow_random`` that runs 256 steps with CLUSTER_EN 0 and checks every
``land_step``, without loading the schedule.

Coverage
--------

98.4% of lines (240 of 244) and 97.7% of branches (85 of 87) against 90%. The misses
are in the config core: the default verdict of its request decoder, which no request
kind reaches, and the answer to a request still held high after a core reset, which
needs a core reset of a few cycles inside an APB transfer.

Mutants
-------

CI's run: 30 of 30 caught over all modules, 19 of 20 in control logic (bars 85% and
70%). The survivor is::

    survivor 94 (control): rtl/umeara_clock_control.sv:97: u_clock_control.choice stuck at 0
    in 'target != choice', in the logic of u_clock_control.choice_age

It removes part of the ten-edge hold of the rate choice, which guards against the slow
arm acting on a choice that is still settling through its synchronizer. The window in
which that matters is a fraction of a ``ck_fast`` period wide in a zero-delay
simulation, and the top-level bench did not catch the mutant. The sign-off check runs
only that bench, so the mutant is expected to stay a survivor there. ``make ratemux``
now catches it with a round of releases in which ``rate_sel`` changes late and an
``rst_n`` pulse reaches only the ``ck_slow`` synchronizer, run with nominal
synchronizers and with a model in which a synchronizer settles one edge late at random.
Applied by hand to a copy of the RTL, the mutant failed 6 of the 8 runs of ``make
ratemux``, with both arms at the core root and low pulses down to 1 ps (run record "Rate
multiplexer bench and four-state runs", section "The hold on the rate choice"). The
sign-off check was not rerun after this change.

Earlier draws (``--seed 2``) left survivors on the byte strobes of the staging register,
on ``seq_run_prev`` at the last reset edge and on the reset delay of the fast arm; the
bench gained a byte-strobe round, release trials aimed at the last reset edge, and bounds
on the reset release time, and catches them now. One survivor of that draw stays: the
read data of a completed write (``req_write`` stuck at 0 in the answer's read data),
which the interface does not define and the config core already forces to 0.

Capture RTL (run signoff_clean)
-------------------------------

The whole sign-off run signoff_clean (``make signoff`` from a clean checkout, on the RTL with scan capture,
the output gate and the release fix, and the bench with its two-pass test-mode session) passed bench
(17 of 17 items), coverage (3 of 3), gatesim (22 of 22: every run on the synthesized and the final
netlist from three random starts and from all ones) and mutants (2 of 2). Mutants: 29 of 30 caught over
all modules and 16 of 20 in control logic, against bars of 85% and 70%; 4 and 5 were set aside by the
check's rule for a RAM's idle pins or scan mode. The survivors, all in the rate multiplexer::

    survivor 27 (all): rtl/umeara_clock_control.sv:149: 'arm_enable[0] | fast_start' stuck at 1
    survivor 94 (control): rtl/umeara_clock_control.sv:118: u_clock_control.choice stuck at 0 in 'target != choice'
    survivor 95 (control): rtl/umeara_clock_control.sv:144: u_clock_control.fast_hold_done stuck at 0
    survivor 103 (control): rtl/umeara_clock_control.sv:236: u_clock_control.pclk_last inverted
    survivor 111 (control): rtl/umeara_clock_control.sv:237: u_clock_control.apb_scan_mode stuck at 0 in '~apb_scan_mode'

Survivors 95, 103 and 111 act only in test mode, on the capture pulses, which the top-level bench cannot
see at the ports: in test mode the output gate holds ``land_we`` and ``seq_busy``, and in the RTL no scan
mux loads anything that a capture could reveal. Survivor 27 lets the fast arm start without the hold on
the choice and without waiting for the slow arm's enable to be seen low, which in zero-delay simulation
of the whole block overlaps no pulse. The better test for all five is the rate multiplexer's unit bench,
which the sign-off check does not run (it accepts extra benches only of the same top). Each was applied
by hand to a scratch copy of ``rtl/umeara_clock_control.sv`` outside the repository (103 as the
inverted ``pclk_last`` in the pulse-count term) and run with ``make ratemux``: 27, 95, 103 and 111
each failed 8 of the 8 runs, and 94 failed 6 of 8 (section above). They stay survivors of the
sign-off draw.

Capture run
-----------

The five survivors of run signoff_clean act in the rate multiplexer, and four of them only in test
mode, where the output gate holds ``land_we`` and ``seq_busy``. The bench therefore gained a twelfth
run, ``+test=capture +seed=12``, which counts the capture pulses of both roots at the block's ports.
It enters test mode under ``rst_n`` once with each capture arm, in random order, and follows the scan
test sequence of the Umeara-NX interface, section 9.

In RTL the core runs its own logic on ``scan_clk``, so a run started with ``seq_run`` during the load
keeps landing, and ``land_step`` moves by one at every core root edge. An ID read held in its access
phase through the capture makes ``apb_pready`` rise at the first APB root edge and fall at the second.
The run does three captures in each pass and checks these points:

- Exactly two core root edges come between the fall of ``scan_en`` and the first ``scan_clk`` edge after
  it rises, on consecutive edges of the capture arm, not before the sixteenth edge of that arm after
  ``scan_en`` fell, and ``land_step`` advances by one at each.
- Exactly two APB root edges come in the same window, on consecutive ``pclk`` edges, after the core's
  second pulse has ended and before ``scan_en`` rises, and the read returns the ``ID`` value.
- ``land_step`` and ``land_data`` move only on an edge of the capture arm, and the APB outputs only on a
  ``pclk`` edge. ``land_we`` stays 0 and ``seq_busy`` 1 throughout test mode.
- In shift, ``land_step`` moves once for every ``scan_clk`` pulse and only on those edges.
- ``rate_sel`` turns to the other arm after the release and does not change the capture arm.

The release check of the bench also gained a lower bound at full rate. The fast arm lets the rate choice
hold for ten edges after it has seen the release, so ``seq_busy`` cannot fall before the eighteenth
``ck_fast`` edge after ``rst_n`` rises. The bound applies to the releases of the ``core_reset`` and
``capture`` runs, which took 24 edges at full rate.

A netlist with stitched chains shifts its state during the load, so a capture there starts from the
loaded values. The run looks for this with a first load of 800 ``scan_clk`` pulses, longer than any chain
of the layout (748 flops). If ``scan_out`` moves, the run prints that the pulse counts are not judged and
keeps only the timing checks of the port changes. ``scan_out`` stayed 0 in the RTL runs.

The sign-off command's bench check (``--only design,bench``) passed all 18 items. The twelve runs took
23.9 s together in Verilator, by the simulator's own wall-time lines, and the capture run 0.29 s of it.
The capture run also passed in the simulator of ``tools/`` (``make sim SIM_RUNS=capture/12``)::

    capture on ck_slow: core pulses at edges 19 and 20 (26.0 ns), APB pulses at pclk edges 6 and 7 (67.0 ns)
    capture on ck_fast: core pulses at edges 19 and 20 (17.6 ns), APB pulses at pclk edges 5 and 6 (58.2 ns)
    6 captures, pulse counts judged at the ports

Before the sign-off run, each survivor was applied by hand to a scratch copy of
``rtl/umeara_clock_control.sv`` and run with ``make sim SIM_RUNS=capture/12``:

======== ============================================================================================
Mutant   First failure
======== ============================================================================================
27       seq_busy fell 14 ck_fast edges after rst_n rose, before the rate choice had held for ten
95       0 core root edges from scan_en falling to the next shift, expected 2 of ck_fast
103      1 APB root edges from scan_en falling to the next shift, expected 2
111      18 APB root edges from scan_en falling to the next shift, expected 2
======== ============================================================================================

With the twelve runs, coverage (``--only coverage``) reached 99.2% of lines (264 of 266) and 98.9% of
branches (92 of 93). The misses are the answer to a request held high through a core reset in the
config core, as before.

The mutants check (``--only mutants -j 3``, same draw) caught 30 of 30 over all modules and 19 of 20 in
control logic, against bars of 85% and 70%. The capture run caught 27, 95, 103 and 111. Survivor 94
remains::

    survivor 94 (control): rtl/umeara_clock_control.sv:118: u_clock_control.choice stuck at 0 in 'target != choice'

It acts only when the choice flips back while the slow arm may still act on the old one. In zero-delay
simulation of the whole block that window is a fraction of a ``ck_fast`` period, the top-level bench
cannot reach it from the ports, and only ``make ratemux`` catches it, with its settling model.

The gatesim check (partial run on the layout of run spares_int, ``--only gatesim -j 4``) passed 24 of
24 items, every run on the synthesized and the final netlist from three random starts and from all
ones. On the synthesized netlist the capture run judged its pulse counts, as in the RTL. On the final
netlist ``scan_out`` moved after the first load, so the run judged only the timing of the port
changes::

    [8499000] scan_out moved, so the chains are stitched after a load of 800 scan_clk pulses
    [13990000] 6 captures, pulse counts not judged on stitched chains

The pulse counts on the routed netlist are checked by the capture simulation (``make scan-capture``).
``make sim`` ran the capture and ``core_reset`` runs only; its run list now names the capture run.

The window-16 derivative (runs bench_w16, mutants_w16)
------------------------------------------------------

The bench compiles for the derivative through ``tb/umeara_nx_w16_tb.sv``, which defines the window
and includes the window-8 bench. The macro count, the model's select width and lane formula, the case
folder, the random macro ranges and the first address beyond the macros (0x28000) follow the window;
the random draws at window 8 are unchanged. The cases at window 16 (``tests/cases_w16``) drive every
output at select 0 and at select 15, and the first five steps of ``sustained`` use fixed selects (all
0, all 15, *q* mod 16, 15 - (*q* mod 16) and (*q*/2) mod 16), so that 101 of the 1,024 cluster steps
use all 16 lanes. ``tests/cases/generate.py --check`` failed once on a changed digit and a stray file in
``tests/cases_w16``, and passes on the committed cases.

=========================================  =====================  =====================
Figure                                     ``umeara_nx_w16``      ``umeara_nx``
=========================================  =====================  =====================
Bench runs                                 12 of 12 pass          12 of 12 pass
Simulation time in the sign-off            31.7 s                 30.2 s
Bits in and landed per cycle               256, 512               256, 512
Line and branch coverage                   99.25%, 98.92%         99.25%, 98.92%
Mutants, all and control                   30 of 30, 19 of 20     30 of 30, 19 of 20
=========================================  =====================  =====================

The simulation times are from runs bench_w16 and bench_w8_2 on a loaded machine; quieter runs gave
24.5 and 27.0 s against the limit of 40 s. The partial mutant draws (runs mutants_w16 and
mutants_w8_2) ran on the bench before its last edit, which only rewrapped two lines and reworded
comments. The whole sign-offs on the committed bench drew again with the same result: 30 of 30 and
19 of 20 for the derivative in signoff_clean_w16 (commit 33bfdd8), and for ``umeara_nx`` in
signoff_rebuild12_w16 (commit 37e52c2), read from their mutant tables. In every draw
the survivor is 95 (``choice`` stuck at 0 in ``choice_age``). Two drawn mutants fell on the
replication stage's window-16 lines: 6, ``window[12]`` stuck at 0 in the select of
``rtl/umeara_replication.sv`` line 127, was caught, and 103, ``test_mode`` stuck at 0 in the
``~test_mode`` term of ``u_replication.window_16.u_sram_6``, was set aside by the sign-off's rule for a
RAM's idle pins. No mutant was drawn in the ``window_16`` block itself.

