Size runs of the replication window
===================================

The replication window sets the number of replication macros (2 log2 W) and the
width of the replication select registers, so it is the main lever on the
block's size. The specification plans 46,000 placed cells. These runs
synthesize the RTL of this work tree at each window and estimate the placed
cells from the counts.

Runs
----

All three come from ``make synth-size`` (synthesis at SS, 0.63 V, 100 C, RVT
and LVT, timed against ``constraints/full.sdc``), whose netlists and reports
are in ``build/synth/window_4``, ``window_8`` and ``window_16``. Cells are
counted from the netlists. Standard-cell area is the reported area less the
macros' Liberty area (2,751.9 um2 each).

.. list-table::
   :header-rows: 1

   * - REPL_WINDOW
     - Macros
     - Cells
     - Flops
     - Clock gates
     - Logic cells
     - Std-cell area (um2)
   * - 4
     - 16
     - 33,676
     - 10,971
     - 250
     - 22,439
     - 5,237
   * - 8
     - 18
     - 36,981
     - 12,015
     - 258
     - 24,690
     - 5,764
   * - 16
     - 20
     - 42,685
     - 13,059
     - 266
     - 29,340
     - 6,561

Logic cells are all cells but flops, clock gates and macros. About 11,000 of
them at window 8 are inverters behind the QN outputs of the flops, because
registers keep the RTL's polarity for the equivalence check.

Placed-cell estimate
--------------------

The estimate adds to the synthesized cells what layout adds, measured on the
layout flow's first run of the window-8 netlist (``build/pnr``, placement and
trial clock tree, no hold repair yet) where a measurement exists:

- Taps: 10,929 on the planning L core (109,350 um2, 51.2% utilization),
  which is 0.185 taps per um2 of core outside the macros. Each window's core is
  sized at 53% utilization of its standard cells and macros (LEF area).
- Placement: 5,725 cells added to the 36,943-cell netlist by port buffers,
  repair and the scan swap, which is 15.5% of the synthesized cells.
- Clock tree: 1,018 buffers for about 12,300 sinks, 0.083 per sink.
- Hold repair, not yet run: an allowance of 0.28 buffers per flop, the ratio
  that the sign-off tool's closing notes give for an ASAP7 block with scan,
  plus the five buffers that those notes give for each fakeram input, on the
  ten address and enable pins of every macro. The data pins need none,
  because the staging word reaches them through the APB crossing, whose hold
  check is cut, and the shift mode cuts it too.

.. list-table::
   :header-rows: 1

   * - REPL_WINDOW
     - Synthesized
     - Taps
     - Placement
     - Clock tree
     - Hold
     - Placed estimate
     - Without taps
   * - 4
     - 33,676
     - 9,159
     - 5,219
     - 930
     - 3,872
     - 52,856
     - 43,697
   * - 8
     - 36,981
     - 10,260
     - 5,731
     - 1,017
     - 4,264
     - 58,253
     - 47,993
   * - 16
     - 42,685
     - 11,454
     - 6,615
     - 1,104
     - 4,657
     - 66,515
     - 55,061

Choice
------

The window stays at 8. The placed-cell figure of the sign-off placement check
counts cells without fill, decap or taps, so the column without taps is the
one to compare with 46,000. Window 8 lies 1,993 over it and window 4 lies
2,303 under it, so window 8 is the nearest. Counting taps would favour window
4 (52,856 against 58,253), but taps are set by the core area and the tap rule,
not by the logic, and they are left out of the planned figure. The hold
allowance is the least certain part of the estimate, and the hold repair of
the routed design will replace it.
