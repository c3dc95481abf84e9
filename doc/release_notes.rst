=======================
Umeara-NX release notes
=======================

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
