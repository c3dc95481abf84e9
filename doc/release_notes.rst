=======================
Umeara-NX release notes
=======================

umeara_nx_w16 release 1.0
=========================

``umeara_nx_w16`` is the derivative of Umeara-NX with a replication window of 16. It is built from the
same RTL as ``umeara_nx`` release 1.2, with its top generated from ``umeara_nx``'s and the window fixed
at 16, and laid out on its own floorplan for twenty macros. Its release run signoff_release_w16 ended in SIGNOFF PASS with 29
checks on commit 37e52c2, on the layout that run signoff_clean_w16 built from a clean checkout (routed
DEF sha256 0c0889ce).

What differs from umeara_nx for the chip
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``umeara_nx_w16`` 1.0
     - ``umeara_nx`` 1.2
   * - Replication
     - each output chooses among all 16 lanes of its cluster's egress switch, 4-bit selects in eight
       macros R0 to R7
     - 8 lanes, 3-bit selects in six macros
   * - Schedule macros and SRAM window
     - 20, macro index 0 to 19; the first address beyond them is 0x28000
     - 18, 0 to 17; 0x24000
   * - Ports
     - the same 930 signal ports, with the same names, directions and budgets
     - 
   * - Pins
     - the same edges, layers and order on every edge (``doc/pin_order_w16.rst``); west and south pins
       spread with the die by about 5.5%, the notch pins keep their 1.536 um pitch and move 14.592 um
       east with the notch's corner; 26 M9 supply straps a net
     - ``doc/pin_order.rst``; 25 straps a net
   * - Outline
     - 561.60 x 281.88 um, 158,304 um2, notch 279.72 x 139.86 um
     - 532.44 x 267.30 um, 142,321 um2
   * - Timing models
     - ``umeara_nx_w16_<mode>_<corner>.lib``, cell ``umeara_nx_w16``; ``ck_fast`` minimum period
       767.9 ps at SS; port arcs within 1.4 ps of the routed block
     - 807.8 ps
   * - Clock insertion at SS
     - 315.8 ps full, 315.1 ps reduced (own report); 324.8 ps at the idle arm (sign-off)
     - 311.2 and 312.7 ps; 329.2 ps
   * - Power and IR drop
     - 137.6 mW on the workload at full rate (sign-off, run signoff_clean_w16), static drop 0.85% on VDD and 0.92% on VSS; the macros' share is an estimate
     - 123.8 mW, 0.80%
   * - Scan
     - 16 chains of 813 or 814 flops, 13,012 scan flops
     - 16 chains of 748 flops
   * - ``ID`` register
     - the same value; software cannot tell the levels apart by it
     - 

Clocks, resets, modes, constraints, the pipeline and its latency (5 cycles), the port budgets and the
scan and test protocol are those of ``umeara_nx``. The Umeara-NX specification (section 13), interface
(section 10) and integration notes (section 9) give the detail.

Release 1.2
===========

Release 1.2 (commit ccc557e, tag ``v1.2``) keeps the schedule in the 18 macros through a scan test. Its
release run signoff_release_1_2 ended in SIGNOFF PASS with the frozen table against the base of release
1.1, on the layout that run signoff_clean_1_2 built from a clean checkout. It is a metal-only change on the
base layers of release 1.1, made on the routed database of that release with its spare cells, so only
the masks of M2 to M7 and V1 to V6 are made again.

What changed for the chip
-------------------------

* Each macro is held idle (``ce_in`` and ``we_in`` low) from the fall of ``rst_n`` until the core
  reset's timed release, as it is in test mode. A scan test that ends with the interface's exit
  sequence (``rst_n`` and ``presetn`` low while ``test_mode`` falls) leaves every schedule word as it
  was, so the schedule need not be loaded again after the test. In release 1.1 the macro control
  registers, which are scan flops, wrote the macros on the first root edge after the release with
  whatever the last load had left in them (run record "Schedule after a scan test").
* A schedule write whose macro write would come after ``rst_n`` has fallen is dropped, even if its APB
  transfer completes without an error. The interface already said that such a transfer may or may not
  have taken effect.
* When test mode is left, ``apb_pready`` can read 1 until the sixth ``pclk`` edge after ``test_mode``
  falls, while ``presetn`` is low. Release 1.1 behaves the same; the interface now says so.
* Nothing else changed: ports, pins, pin order, outline, clocks, constraints, the scan chains and their
  order, and the test sequence.

How it was made
---------------

The RTL change gates each wrapper's macro enable and write with the core reset synchronizer's held
flag (Umeara-NX specification, freeze table and section 12). In the layout, the change file
``eco/macro_hold.tcl`` moves one input of each of the 36 NOR gates that drive the macros' ``ce_in`` and
``we_in`` to a new net carrying ``test_mode`` ORed with the flag. 16 spare cells of ten modules build and
carry that net (two NAND2, two OA21, eight BUFx4 and four BUFx2). No cell was added, removed, moved or
resized, and the fill is unchanged. The picture in the README marks the cells used.

Masks to remake
---------------

The merged GDS of release 1.1's base and of release 1.2 were compared layer by layer in the clean
build of run signoff_clean_1_2 (``make masks``, run masks_1_2, 255 s). Only M2 to M7 and V1 to V6 have
shapes in the XOR, so these twelve masks are made again. Every base layer, M1 and the layers above M7
are unchanged, and no macro moved. The table lists all 42 layers of the two files:

.. include:: masks_1_2.rst

Hand-off views
--------------

``make release-handoff`` builds the views of release 1.2 and passed its checks. The LEF abstract is
byte for byte that of release 1.1, and the pin order table is unchanged. The timing models differ
where the block's own paths do: ``ck_fast``'s minimum period at SS is 807.8 ps (733.7 ps in release
1.1), because the longest new path is the block's longest internal path. Port arcs moved by 1.3 ps at
most.

How to rebuild
--------------

From a clean checkout of the release commit with its history, ``make signoff`` rebuilds the base of
release 1.1 from commit 1277740 (``make base``, checked against the hash of the 1.1 routed DEF), applies
the change (``make release``), runs the whole sign-off on it and the own checks. ``make
release-signoff`` runs the release run with the frozen table against the base. ``make final`` builds a
full respin of the changed RTL instead, which is not release 1.2.

Release 1.1
===========

Release 1.1 added 85 spare-cell modules to the base layers and the ECO stage that release 1.2 used; its
RTL and synthesized netlist are those of release 1.0. The README lists its changes.

Release 1.0
===========

The first release of the block.
