Macro hold in the core reset, a metal-only change on release 1.1
================================================================

Release 1.2 of Umeara-NX holds the 18 schedule macros idle from the asynchronous assertion of the
core reset until its timed release, so that the schedule survives a scan test. The change is made in
metal on the routed database of release 1.1 by the change file ``eco/macro_hold.tcl``, with spare
cells only. This record gives the failing run that is the change's reason, the plan of the new
paths, the four layouts that were tried and the figures of the one that was kept.

Reason
------

After a scan test the wrappers' control registers (``enable``, ``write``, ``address``) hold what the
last load left. The exit sequence stops the root with ``rst_n`` low, so the core reset synchronizer's
two timed stages, plain flops that the shift has clocked to released, still read released at the
first root edges after the release. The loaded ``enable`` and ``write`` then reach the macro, which
writes the wrapper's write data at the loaded address. The runs that show it are listed in
"Schedule after a scan test".

Plan of the new paths
---------------------

Each macro's ``ce_in`` and ``we_in`` come from a two-input NOR of the wrapper's inverted control flop
and a buffered copy of ``test_mode`` (36 gates in 8 groups: along the top edge of the lower macro row
at y = 116 um and along the top of the upper row at y = 265 um). The change moves the ``test_mode``
input of each of these gates to a new net that carries ``test_mode`` ORed with the held flag, so each
gate gives ``enable & ~(test_mode | held)``. No gate is added in the 36 paths.

The core reset synchronizer stands at x = 278 to 285 um, y = 119 to 126 um, beside spare module 27.
Its held flag already exists as an OR2 for the fast arm's synchronizer, but that gate takes the two
stages through the core reset's buffer tree, 144 ps after the flops at the slow corner. The change
builds the flag again at the flops: a spare NAND2 of the two stages' ``QN`` pins, then a spare OA21
with its ``B`` pin on the module's tie-high net, which ORs the flag with ``test_mode``. The trunks
run from there to the gate groups through spare buffers:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Net
     - Driver and loads
     - Gates
   * - ``macro_hold``
     - ``spare_27_oa0``, after ``spare_27_nand0``
     - none, feeds the three trunks below
   * - ``macro_hold_centre``
     - ``spare_27_buf0`` (BUFx2)
     - replication macro 2, egress macro 1
   * - ``macro_hold_west``, ``macro_hold_west_leaf``
     - ``spare_59_buf1``, then ``spare_58_buf0``
     - egress macro 0, replication macros 0 and 1
   * - ``macro_hold_far_west``
     - ``spare_57_buf1``
     - ingress macros 0 and 1
   * - ``macro_hold_east``, ``macro_hold_far_east``
     - ``spare_30_buf1``, then ``spare_34_buf1``
     - egress macros 2 and 3, replication macros 3, 4 and 5
   * - ``macro_hold_top_root``
     - ``spare_28_oa0``, after ``spare_28_nand0`` (second root)
     - none, feeds the trunk to the upper row
   * - ``macro_hold_north``, ``macro_hold_top``
     - ``spare_67_buf1``, then ``spare_75_buf1``
     - none
   * - ``macro_hold_top_right``
     - ``spare_75_buf0``
     - middle macro 3
   * - ``macro_hold_top_centre``, ``macro_hold_top_middle``
     - ``spare_74_buf1``, then ``spare_74_buf0``
     - middle macros 1 and 2
   * - ``macro_hold_top_left``
     - ``spare_73_buf1``
     - ingress macros 2 and 3, middle macro 0

The longest path runs from the synchronizer to ingress macro 2 at the top left, about 340 um of
Manhattan wire. At full rate and the slow corner it starts 53 ps late, because the synchronizer's
clock arrives 332 ps after the source and the macro's 279 ps, and it ends on the macro's 50 ps setup
time and the 27 ps uncertainty. In ``shift`` mode ``test_mode`` holds every hold net at 1, so the new
paths carry no timing there. The path from ``rst_n`` through the asynchronous set is bounded by the
same 888.9 ps as every path from that port.

Layouts tried
-------------

Each layout was built by the ECO stage on the routed database of release 1.1 and timed by the final
stage's report script in every mode at both corners. All four added, removed and moved no cell, left
the fill as it was, and kept the router's 274 markers of the release (two on each notch pin).

.. list-table::
   :header-rows: 1
   :widths: 16 54 15 15

   * - Run
     - Layout
     - Worst new path, full, SS (ps)
     - Full-mode WNS, SS (ps)
   * - macro_hold_1
     - One OA21 root on the existing held flag, one buffer tree
     - -23.2
     - -23.2
   * - macro_hold_2
     - NAND2 of the two stages at the flops ahead of the OA21
     - +55.3
     - not run
   * - macro_hold_3
     - As 2, with a local BUFx4 driving the west and upper trunks
     - +38.4
     - not run
   * - macro_hold_4
     - As 2, with a second NAND2 and OA21 root for the upper trunk
     - +81.1
     - +81.1

In macro_hold_1 the path to ingress macro 2 took 206 ps from the timed stage's clock to the existing
OR2, through the core reset's buffer tree, and the OA21 root drove 24 fF of trunk wire with a 139 ps
slew. Taking the stages at their flops saved 79 ps. A local buffer in front of two trunks added a stage
and cost 17 ps on the upper row. A second root of its own for the trunk to the upper row left the first
root three trunks and gave the upper row 26 ps more. macro_hold_4 is the change file as committed.

Figures of macro_hold_4
-----------------------

The final stage's report script on the change's database and parasitics, with the release's figures
from the same script:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode
     - Setup WNS, SS (ps), 1.1
     - Setup WNS, SS (ps), 1.2
     - Hold WNS, FF (ps), 1.1
     - Hold WNS, FF (ps), 1.2
   * - full
     - 91.2
     - 81.1
     - 14.2
     - 14.2
   * - reduced
     - 265.4
     - 264.6
     - 14.2
     - 14.2
   * - shift
     - 203.6
     - 203.6
     - 14.2
     - 14.2

The worst full-mode path is now the new path to ingress macro 2. The new paths' hold slack is 184 ps
or more at the fast corner. The change created 16 nets and rerouted 24: the two stages' ``QN`` nets,
the nine copies of ``test_mode`` that lost gates, and the 13 tie nets of the spare cells taken. No
other net was rerouted.

The change's netlist is equivalent to the changed RTL (``make equivalence`` on its netlist: EQUIVALENT),
and the routed netlist of release 1.1 is not (NOT-EQUIVALENT, first difference at ``we_in`` of ingress
macro 0). The partial sign-off of macro_hold_4 with the frozen table passed structure, equiv (against
the resynthesized RTL), crossings, rtl and frozen.
