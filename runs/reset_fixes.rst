Core reset, APB answers and the window code
===========================================

Four defects were found at the ports of ``umeara_nx`` release 1.2, and the same RTL runs in
``umeara_nx_w16`` and ``umeara_nx_compact``. Each got a test in the bench, which was run on the RTL
before the change (commit d5e4ca1) and after it. The changes went into one new layout of each level.

Defects, causes and changes
---------------------------

1. A read in flight when ``rst_n`` fell completed OKAY with 0. The core reset cleared the answer
   registers (``ack_error``, ``ack_rdata``) while the APB side still saw the acknowledge high through
   its synchronizer, and it took the cleared answer. The answer registers now have no reset
   (commit e5056f5).
2. A core access during a held core reset waited for the release. ``core_alive`` is a core register
   and keeps its power-up or scan value while the root is stopped, so the APB side launched the access.
   The APB side now synchronizes ``core_alive`` ANDed with the inverse of the core reset synchronizer's
   held flag, which ``rst_n`` sets without a root edge (commit 0f56140).
3. The macro enables fell asynchronously. The wrappers gated ``ce_in`` and ``we_in`` with the held flag,
   set at the phase of ``rst_n``. They now take the macro hold flag, two root flops after the
   synchronizer's asynchronous stage, set by ``test_mode`` while the root is stopped (commit 58e553b).
4. ``ID`` read window 8 at every window. The APB loader now sets ``ID[7:4]`` from the window
   (commit d1fe053).

The tests
---------

``reset_read`` cuts 20 reads each of ``SCHED_LEN`` and ``CLUSTER_EN`` at full rate and of ``STATUS``
at reduced rate with ``rst_n`` falling 17 to 37 ns into the access phase. ``held_reset`` leaves test mode
under ``rst_n``, holds ``rst_n`` low for 3 us and expects core accesses to complete with PSLVERR in the
second access cycle. ``power_up`` reads ``STATUS`` as ``presetn`` rises at power-up, and ``make
power-up`` runs it from random two-state starts of the config core. The macro model checks in every
run that ``ce_in`` and ``we_in`` change only in the time step of a rising clock edge or with no rising
edge within 2 ns. ``make sim-w4`` runs the register and window tests of ``umeara_nx`` at window 4.

Lines from the runs on the RTL before the change (run tests_before)::

    20 SCHED_LEN reads cut by a core reset 17 to 37 ns into the access phase: 0 OKAY with 000000c7,
        0 PSLVERR, 20 wrong
    BENCH FAIL [48064000] cycle 44612: STATUS while the core reset holds took 283 extra wait states,
        expected 0
    power-up: start 2: BENCH FAIL [1043000] cycle 1173: STATUS read at power-up: PREADY 94 pclk edges
        after presetn rose, expected the fifth or sixth
    BENCH FAIL [15146000] cycle 17037: 18 macro enable changes off a clock edge, first
        umeara_nx_tb.dut.u_ingress.u_sram_0.u_macro.u_enable_check: ce_in/we_in went from 1/0 to 0/0
        at 15144.289 ns, 0.337 ns from a rising clock edge
    BENCH FAIL [169000] cycle 189: ID read 554e5801, expected 554e58f1 (mask ffffffff)

==========================================  ==========================  ===========================
Test                                        Before the change           After (run tests_after)
==========================================  ==========================  ===========================
``reset_read``, SCHED_LEN / CLUSTER_EN /    20, 19 and 19 of 20 OKAY    60 of 60 OKAY with the
STATUS reads                                with a wrong value          register's value
``held_reset``, STATUS during the reset     283 wait states             PSLVERR, no wait state
``make power-up``, 100 random starts        49 failed                   none failed
Enable checker, ``core_reset`` run          54 changes off an edge      0 of 696 off an edge
Enable checker, every run of the list       fired only in resets        0 of 11,630 off an edge
                                            during a run
``window`` at window 4                      0x554E5801                  0x554E58F1
==========================================  ==========================  ===========================

Every other run of the list passed before and after, in the simulator and in Verilator. The new tests
join the sign-off's bench runs of ``core_reset``, ``apb_reset`` and ``registers`` at both levels.

Layouts
-------

Each level was laid out anew from the changed sources (``make final``). ``umeara_nx`` (run nx_1_3) and
``umeara_nx_w16`` (run w16_1_2) went through at 5 threads with no change of flow. The compact level's
global route ended with one M4 edge over its adjusted capacity by a track, at x 265.1, y 125.4, under
the notch edge east of the inner corner, and detailed routing refused to start (run compact_1_1_try1).
The 15 nets across the edge were repair-buffer chains of nets that turn the corner between the two
arms. At 8 threads the figures were the same (run compact_1_1_try2), and routability-driven global
placement changed nothing, since its estimate stayed below its target. The compact level's global
route now lowers the M4 adjustment from 0.25 to 0.15 in a band around the corner, which ended with no
overflow (run compact_1_1).

====================================  ================  ================  ================
Figure (the layout flow's reports)    nx_1_3            w16_1_2           compact_1_1
====================================  ================  ================  ================
Global route overflow                 0                 0                 0
Setup WNS at global route, full       +74.2 ps          +54.4 ps          +47.0 ps
Setup WNS, routed, full / reduced     +101.3 / +293.5   +80.9 / +273.3    +89.7 / +292.2
Hold WNS, routed, FF                  +14.1 ps          +13.5 ps          +13.4 ps
Placed cells                          48,798            56,951            48,567
Router markers                        274               274               274
====================================  ================  ================  ================

Not covered
-----------

* ``power_up`` passes on the old RTL in a plain run, where the config core starts from X or zeros.
  Only the random starts of ``make power-up``, which run in CI and not in the sign-off's bench, show
  defect 2 at power-up.
* ``reset_read`` saw no refused read on the changed RTL, so its PSLVERR branch was not exercised in
  the 17 to 37 ns window, and the checker's stopped-clock branch was never reached.
* At power-up the macro hold flag is unknown until the root has given two edges, so the macros, which
  hold no schedule yet, may be enabled on those edges.
