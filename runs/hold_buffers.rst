Hold buffers of releases 1.0 and 1.1
====================================

Release 1.1's layout holds 919 fewer HB1xp67 cells than release 1.0's (2,516 against 3,435). Run
record "Spare cells and reduced-mode repair" found the drop when the reduced mode became a repair
scene and left its cause open. This record traces it. The reduced-mode scenes are not the cause.
The drop comes from the layout that the post-tree repair starts from. Most of it appears at global
route, on the input registers of the net port. Their hold budget is referenced to the clock pin of
one register, and in release 1.0 the clock reaches that register 12 to 19 ps earlier, relative to
the net port's registers, than in release 1.1.

Builds read
-----------

Two clean builds were read, and neither was rebuilt:

- Release 1.0, commit ef5e351. Its ``final.def`` has the hash that run signoff_release lists as its
  input, and its figures are those of ``runs/signoff.csv`` at that commit (cell area 7,586.69 um2,
  hold slack 13.165 ps, wire length 764,302 um).
- Release 1.1, commit 1277740, the build of runs signoff_clean_1_1 and signoff_release_1_1.

The counts below come from each build's ``3_place.def``, ``4_cts.def`` and ``final.def`` and from
the ``RSZ`` messages in the logs of the post-tree repair (``4_cts.log``), global route
(``5_1_grt.log``) and detailed route (``5_route.log``). Hold buffers are the instances named
``hold*``, all of them HB cells. ``flow/cts_repair.tcl``, ``flow/global_route.tcl`` and
``flow/route.tcl`` are the same at both commits. ``flow/corners.tcl`` differs only in the mode list:
1.0 repairs against the flow and shift modes, 1.1 against the flow, reduced and shift modes, each at
the slow and the fast corner, and every repair call sees all of its scenes at once.

Where the buffers are added
---------------------------

.. list-table:: Hold buffers added by each repair call
   :header-rows: 1

   * - Stage
     - Repair call
     - 1.0
     - 1.1
   * - Post-tree repair
     - ``repair_timing -setup`` (its own hold pass)
     - 6
     - 6
   * - Post-tree repair
     - ``repair_timing -hold -hold_margin 10``
     - 1,087
     - 946
   * - Global route
     - ``repair_timing -setup`` (its own hold passes)
     - 24
     - 31
   * - Global route
     - ``repair_timing -hold -hold_margin 15``
     - 2,113
     - 1,399
   * - Detailed route
     - ``repair_timing -hold -hold_margin 6``
     - 228
     - 223
   * - All stages
     - ``hold*`` instances in ``final.def``
     - 3,458
     - 2,605

Placement adds no hold buffer. Of the 853 fewer hold buffers, 141 come from the post-tree repair, 707
from global route and 5 from detailed route. The 919 HB1xp67 cells of the run record count every
instance of that master. The hold buffers account for 882 of them. Setup repair and slew repair
placed 37 fewer HB1xp67 as plain buffers (``rebuffer*`` 414 against 389, ``load_slew*`` 59 against
47). Among the larger hold buffers 1.1 has 52 more HB2xp67 and 23 fewer HB3xp67 and HB4xp67.

Each hold repair starts from these violations (``RSZ-0046``, measured against its own margin, and
the worst slack and total over all scenes):

.. list-table:: Start of the hold repairs
   :header-rows: 1

   * - Repair
     - 1.0
     - 1.1
   * - Post-tree repair, margin 10 ps
     - 861 endpoints, WNS -37.5 ps, TNS -7,984 ps
     - 729 endpoints, WNS -34.9 ps, TNS -6,551 ps
   * - Global route, margin 15 ps
     - 810 endpoints, WNS +0.9 ps
     - 594 endpoints, WNS +0.0 ps
   * - Detailed route, margin 6 ps
     - 269 endpoints padded, WNS +6.3 ps
     - 248 endpoints padded, WNS +8.5 ps

In both releases the hold repairs end on the fast corner, at 10.0 ps (1.0) and 9.9 ps (1.1) after
the post-tree repair and at 15.0 ps after global route, in every mode. Between the two stages the
estimate on global routes took the worst hold slack at FF to -13.4 ps (flow) and -11.5 ps (shift)
in 1.0, and to +2.2 ps and -5.5 ps in 1.1.

The reduced-mode scenes
-----------------------

Runs hold_rerun_* ran ``flow/cts_repair.tcl`` and ``flow/global_route.tcl`` again on each
release's ``4_1_tree.odb``, once with the scripts and constraints of each commit. For these two
stages they differ only in ``flow/corners.tcl`` and in a comment of ``constraints/reduced.sdc``. The
runs used two threads and a separate build folder. The two runs as released gave exactly the counts
of the release builds.

.. list-table:: Hold buffers with and without the reduced-mode scenes
   :header-rows: 1

   * - Run
     - Tree of
     - Scenes
     - Post-tree repair
     - Global route
     - Both
   * - hold_rerun_10
     - 1.0
     - flow, shift (as released)
     - 6 + 1,087
     - 24 + 2,113
     - 3,230
   * - hold_rerun_10_reduced
     - 1.0
     - flow, reduced, shift
     - 6 + 1,087
     - 18 + 2,114
     - 3,225
   * - hold_rerun_11_noreduced
     - 1.1
     - flow, shift
     - 6 + 948
     - 21 + 1,403
     - 2,378
   * - hold_rerun_11
     - 1.1
     - flow, reduced, shift (as released)
     - 6 + 946
     - 31 + 1,399
     - 2,382

Adding or removing the reduced-mode scenes moves the count by 5 buffers or fewer. With the 1.0 tree
the reduced scenes leave the post-tree repair unchanged (1,010 buffers inserted and 3,588 VT swaps in
both runs), so the drop does not come from the reduced-mode scenes.

The layout before the repair
----------------------------

Run hold_count counted the hold endpoints below a margin at the fast corner, by endpoint pin
(``SI`` for scan links, ``D`` for data, and the macros' pins). It read each release's
``4_1_tree.odb`` with placement estimates, as the post-tree repair reads it. It read the
``4_cts.odb`` of runs hold_rerun_10 and hold_rerun_11, whose counts equal the release builds', after
a fresh global route with the settings of ``flow/global_route.tcl``, as the global-route repair sees
it before its first change.

.. list-table:: Hold endpoints at FF in the flow mode
   :header-rows: 1

   * - Stage, margin
     - 1.0
     - 1.1
   * - Tree, below 0 ps
     - 398 (59 SI, 300 D, 37 macro)
     - 370 (54 SI, 301 D, 15 macro)
   * - Tree, below 10 ps
     - 852 (469 SI, 305 D, 76 macro)
     - 718 (345 SI, 308 D, 63 macro)
   * - Post-tree repair, global route, below 15 ps
     - 808 (541 SI, 255 D, 10 macro)
     - 560 (523 SI, 33 D, 2 macro)

The shift mode at FF shows the same pattern (tree below 10 ps: 888 against 765; global route below
15 ps: 788 against 626, with 219 against 92 data pins).

At the tree, 1.1 has about 125 fewer scan links within 10 ps of hold. That agrees with the smaller
skew of its tree (``CTS-0901`` on scan_clk: 19.2 ps against 23.1 ps, and 21.7 ps against 29.9 ps at
SS in the final clock reports), which was built on a different placement. The post-tree repair then
meets 10 ps on every endpoint in both releases.

At global route the difference lies in the data pins. 202 of the 255 in 1.0 are the net port's
input registers ``u_net_port.data_out[*]``, which capture ``net_data``. In 1.1 only 2 of them fall
below 15 ps. The scan links are about equal (541 against 523).

The minimum input delay of ``net_data`` is 0 at the sign-off's ``at_mean_arrival ck_fast``. After
the tree this references the input delays to the clock pin of one register, picked when a stage
reads its constraints. Run hold_path reported three of these paths at FF in the flow mode, on the
same stages after the same fresh global route:

.. list-table:: Hold paths from net_data at FF after global route (run hold_path)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Reference register
     - ``u_middle.switch[3].select[38]``
     - ``u_egress.switch[9].select[20]``
   * - Its clock arrival
     - 174.9 ps
     - 194.5 ps
   * - Clock arrival at ``data_out[227]``, ``[100]``, ``[3]``
     - 209.3, 210.7, 211.7 ps
     - 216.8, 215.8, 212.2 ps
   * - Hold slack of the three
     - -10.1, +12.6, +9.7 ps
     - +3.4, +25.1, +33.2 ps

In 1.0 these registers are clocked 34 to 37 ps after the reference, in 1.1 18 to 22 ps after it.
The path from the port through its port buffer to the register takes about the same time (33 ps in
both for bit 227), so each of these paths keeps 12 to 19 ps less hold slack in 1.0. Some 200 of the
256 fall below the global-route repair's margin of 15 ps in 1.0, and 2 in 1.1. For comparison, the
mean clock arrival of the registers at FF in the final clock reports is 188.6 ps (1.0) and 188.9 ps
(1.1).

What is known
-------------

- The reduced-mode scenes are not the cause (table above, within 5 buffers).
- The difference is already in ``4_1_tree.odb``, the placed design with its tree, and the repairs
  only pass it on. The two releases differ there by the spare step, which adds 1,275 cells after
  stitching and so changes legalization and the placement repair (1.1 resized 20,866 cells and
  inserted 2,013 buffers, 1.0 resized 23,106 and inserted 1,429), and by the tree built on that
  placement.
- At the tree, the difference lies in the scan links. At global route, it lies in the net port's
  input registers, through the reference register of the port budgets. On the three paths
  reported, the clock reaches it 19.5 ps earlier in 1.0 than in 1.1, and the net port's registers
  0.5 to 7.5 ps earlier.

What is not known
-----------------

- Why the reference register of 1.0 lies below the mean at global route. It is picked when the
  stage reads its constraints, and its arrival at that moment was not read out. Which register is chosen follows from the tree, so the spare step, which moved the
  placement under the tree, changes it. No run separated the spare step from the rest of the
  placement.
- How many of the 707 fewer global-route buffers lie on ``net_data`` paths. Only the endpoints were
  counted, not the buffers on each path.
- Whether the fewer VT swaps of 1.1's setup repairs (5,681 against 6,530 at placement, 2,676 against
  3,588 after the tree) also shorten fewer hold paths. The counts agree with that, but no run tested
  it.
