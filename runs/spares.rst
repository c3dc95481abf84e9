Spare cells and reduced-mode repair
===================================

Run spares_int took release 1.0's netlist through the layout flow with two changes: the spare step
(``flow/spares.tcl``) between scan stitching and legalization, and the reduced-mode constraints as two
more repair scenes beside the flow and shift scenes (``flow/corners.tcl``). It ran in the main build
folder with ``make final THREADS=8``, from the stitched placement onwards, in about six minutes. The
RTL, synthesis, floorplan, scan swap, global placement and stitching are release 1.0's, byte for byte.

Placement
---------

::

    flow: 85 spare modules (9 added for reach), farthest row point 35.7 um away
    flow: 1275 spare cells of 141.3 um2 in 85 modules
    check_floorplan: 85 spare modules, 1275 cells of 141.3 um2, 0.13% of the L core
    check_floorplan: farthest row point from a spare module 36.2 um at (1.08, 187.92)

The grids gave 76 modules: 27 in the output band, 13 in the control band and 36 on the 40 um grid. The
step added 9 where a row point was more than 36 um from a module's place, mostly in the ingress column
and at the ends of channels. After legalization the farthest row point was 36.2 um from a module's
centre. Placed full-mode setup at SS was 62.2 ps (59.2 ps in a first trial with the 76 grid modules
alone, whose farthest row point was 43.7 um away, past the reach).

The sign-off command's structure, equivalence, rtl and placement checks ran on the placed design (a
partial run with its own output folder, on a copy of the project whose ``final.def`` was the placed
DEF). All four passed with no entry for the spare cells: structure found no unlisted constant output,
unread input or undriven pin; equiv and rtl proved 12,049 of 12,049 registers' next states and 571
outputs, without counting the 170 spare flops, which feed nothing. The project's equivalence check
(``make equivalence``) passed on the placed netlist.

Routed
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flow report, extracted parasitics
     - Release 1.0 (clean build)
     - spares_int
   * - Setup at SS, full / reduced / shift
     - 82.6 / 265.2 / 171.7 ps
     - 91.2 / 265.4 / 203.6 ps
   * - Hold at FF, every mode
     - 14.1 ps
     - 14.2 ps
   * - Cells, without taps and fill
     - 48,394 (7,586.7 um2)
     - 48,665 (7,662.9 um2)
   * - Hold buffers (HB1xp67)
     - 3,435
     - 2,516
   * - Insertion at SS, full / reduced (latest pin)
     - 305.7 / 307.7 ps
     - 311.2 / 312.7 ps
   * - Skew at SS (own report)
     - 29.9 ps
     - 21.7 ps
   * - Port-register spread at SS / FF
     - 10.4 / 8.0 ps
     - 10.2 / 9.6 ps
   * - SLVT share
     - 4.49%
     - 4.23%

The sign-off command's slack, clocks, electrical and routing checks passed on this layout (partial
run spares_int_check, ``--only slack,clocks,electrical,routing -j 4``): setup +106.6 ps (full, SS),
+295.0 ps (reduced, SS), +208.6 ps (shift, SS), and hold +13.3 ps at FF in every mode, against
+104.6, +294.4, +189.8 and +13.2 ps in run signoff_release.

The spare cells add 271 cells and 76 um2 net of the other changes, chiefly 919 fewer hold buffers.
With the reduced scenes in the repair, hold repair stopped at 14.2 ps at FF in all three modes. Why it
needed fewer hold buffers than release 1.0 was traced later, in the run record "Hold buffers of
releases 1.0 and 1.1": the reduced scenes are not the cause. The spare flops have no clock, so the
tree's sink count (11,617 registers and 18 macros) is release 1.0's.

Own checks
----------

``make scan-sim``, ``make scan-capture``, ``make slvt-share``, ``make clock-check`` and ``make
check-floorplan`` passed. Two of them first stopped on the spare flops: the scan check and the capture
simulation's chain map counted them as scan flops on no chain. Both now set aside the instances named
``spare_*``, and the scan check holds their ``CLK``, ``D``, ``SI`` and ``SE`` to a tie-low cell. It
failed on a copy of the placed netlist whose ``spare_0_dff0`` took ``ck_fast`` at ``CLK``::

    scan_chains: FAIL spare flop spare_0_dff0 pin CLK is not tied low

The floorplan check's ``--inject`` run removes the modules west of x = 100 um and unties one NAND
input; it failed on both, with a row point 194.9 um from the nearest module.
