Replication window in ID
========================

Release 1.0 of ``umeara_nx_w16`` reads 0x554E5801 in ``ID``, as ``umeara_nx`` does, so software cannot
tell which replication window the block has, and a schedule written for window 8 misroutes landing
bits at window 16 with no error. Release 1.1 of the derivative makes ``ID[7:4]`` give the window
(Umeara-NX interface, section 4) as a metal-only change on the routed database of its release 1.0.

The failing test
----------------

The bench's ``window`` test reads ``ID``, checks every bit outside ``ID[7:4]`` against 0x554E5801,
decodes the window from ``ID[7:4]`` and compares it with the window of the level under test. It was
run at both windows on the RTL of this checkout before any change::

    make sim SIM_RUNS=window/14        (umeara_nx, run window_w8)
    [452000] ID reads 554e5801, window field 0, so window 8; the level's window is 8
    BENCH PASS

    make w16-sim SIM_RUNS=window/14    (umeara_nx_w16 release 1.0, run window_w16_1_0)
    [452000] ID reads 554e5801, window field 0, so window 8; the level's window is 16
    BENCH FAIL [452000] cycle 509: ID reads window 8, the level's window is 16

The test runs in ``umeara_nx``'s sign-off bench, after the register test in the same run, because
the sign-off allows 12 bench runs. The derivative's release 1.0 keeps its bench list as released,
without the window test, because it fails there. The change's patch adds it to the derivative's
register run.

Plan from the netlist
---------------------

In the routed netlist of release 1.0 (DEF sha256 0c0889ce, rebuilt by ``make w16-final`` from this
checkout), each bit of ``PRDATA`` is a scan flop ``u_apb_loader.apb_prdata[b]`` at x = 375 to 390 um,
y = 137 to 141 um, in the control band under the notch edge. A bit that is set in 0x554E5801 (bit 0,
for example) takes an AO21 of the core's read data and the ID select. A clear bit takes only the core's
read data: bit 4's ``D`` comes from a NOR2 (``_048679_``) of the inverted ``ack_rdata[4]`` and the
inverted core read enable, through the hold buffer ``hold18140`` on net ``net18132``.

The ID select is ``access & control_page & lane == 5 & ~pwrite`` (an AND4, ``_048674_`` at x = 352
um), buffered by ``rebuffer5234`` at (375.6, 139.9) onto ``net5234``, which feeds the set bits. The
change ORs ``net5234`` into bit 4's ``D``, so ``ID`` reads 0x554E5811, and no other register read
changes because the select is low for them. One AO21 does it, with ``A1`` on the select, ``A2`` on
the module's tie-high net and ``B`` on the old data net.

The nearest free spare AO21 cells to bit 4's flop at (379.4, 138.8):

=================  ================  ===================
Cell               Place (um)        Distance (um)
=================  ================  ===================
``spare_32_ao0``   (372.3, 127.7)    18.1
``spare_33_ao0``   (392.3, 127.7)    24.0
``spare_59_ao0``   (382.2, 114.2)    27.4
``spare_31_ao0``   (352.3, 127.7)    38.1
=================  ================  ===================

The APB side has room: in release 1.0 the worst setup path into bit 4 is the core read path from
``ack_error``, bounded by one core period (888.9 ps), with 568.4 ps of slack at SS, and the APB input
paths have 5.4 ns. One AO21 of about 50 ps at SS was expected to leave over 500 ps.

The change
----------

``eco/id_window.tcl`` finds the select by structure, not by name: it takes the nets that lie in the
read data cone of every set bit of ``ID`` and of no clear bit, keeps those whose fan-in reaches
``apb_paddr[2]`` (the core read enable passes the first test, inverted, but not the second), and
takes the one nearest the flops. The first try, without the address test, stopped with "ID select is
not unique" on the read enable and ``net5234``. The script then takes the nearest spare AO21 and
rewires it. ``make w16-eco ECO=id_window`` on release 1.0's database (run eco_id_window)::

    eco: ID select net5234, at most 2 gates from the read data flops of ID's set bits
    eco: spare cells spare_32_ao0, 18.3 um from (379.7, 138.9)
    eco: cells added 0
    eco: cells removed 0
    eco: cells moved 0
    eco: cells resized 0
    eco: nets touched 5: id_window net18132 net5234 spare_32_hi spare_32_lo
    eco: nets new 1, rerouted 4 (0 of them untouched neighbours)
    eco: router markers 274 (start 274)

Two runs of the stage gave the same routed DEF (sha256 d4a75741). The 274 router markers are those
of release 1.0, two for each notch pin against the outside of the L.

Timing of the changed bit in the flow's own report of the change, full mode:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path into ``apb_prdata[4]``
     - 1.0 SS
     - 1.1 SS
     - 1.0 FF
     - 1.1 FF
   * - Setup, core read path (888.9 ps bound)
     - 568.4 ps
     - 498.1 ps
     - 735.6 ps
     - 704.2 ps
   * - Setup, APB inputs (10 ns)
     - 5409.6 ps
     - 5337.7 ps
     - 5704.7 ps
     - 5672.3 ps
   * - Hold
     - 238.6 ps
     - 202.6 ps
     - 104.5 ps
     - 90.9 ps

The block's worst figures in the flow's own routed reports (``final_timing_<mode>_<corner>.rpt``, with
extracted parasitics) did not move in any mode or corner:

=========  ======  ===============  ===============  ===============  ===============
Mode       Corner  Setup WNS 1.0    Setup WNS 1.1    Hold WNS 1.0     Hold WNS 1.1
=========  ======  ===============  ===============  ===============  ===============
full       SS      +98.3 ps         +98.3 ps         +39.3 ps         +39.3 ps
full       FF      +204.1 ps        +204.1 ps        +13.8 ps         +13.8 ps
reduced    SS      +293.5 ps        +293.5 ps        +39.3 ps         +39.3 ps
reduced    FF      +387.0 ps        +387.0 ps        +13.8 ps         +13.8 ps
shift      SS      +132.6 ps        +132.6 ps        +39.3 ps         +39.3 ps
shift      FF      +366.9 ps        +366.9 ps        +13.8 ps         +13.8 ps
=========  ======  ===============  ===============  ===============  ===============

The sign-off's slack check gives the same figures to the last digit for release 1.0 (``signoff run
signoff/umeara_nx_w16.toml --only slack -D layout=build/w16/pnr``, run w16_10_slack) and for the change
(run signoff_clean_w16_1_1), in every mode at SS, TT and FF: setup +105.8, +180.4 and +210.9 ps in full
mode, +312.3, +368.3 and +399.2 ps reduced, +138.4, +285.1 and +369.1 ps in shift, and hold +38.7,
+25.7 and +13.3 ps in every mode.

The own clock report of the change (``final_clock_full.rpt`` and ``final_clock_reduced.rpt``) equals
release 1.0's: 315.8 ps insertion at SS in full mode and 315.1 ps in reduced mode, 27.1 ps skew and
11.8 ps port spread at SS, 208.6 ps, 21.1 ps and 10.7 ps at FF.

Equivalence
-----------

``make w16-change-equivalence`` proves the change's routed netlist against the patched RTL at window
16 (run eq_id_window): EQUIVALENT. The same target on release 1.0's routed netlist (``CHANGE_NETLIST=
build/w16/pnr/final.v``, run eq_id_window_base) gives NOT-EQUIVALENT, with the first difference at
``apb_prdata[4]``.

Masks
-----

``make w16-masks`` compares the merged GDS of release 1.0 and of the change layer by layer (run
masks_w16_1_1, 357 s at 2 threads). Only M2 to M6 and V1 to V5 differ, so these are the masks to
make again. M1, M7 and every base layer are unchanged. The table is ``doc/masks_w16_1_1.rst``.
``make w16-masks-inject`` moves the cell ``_048679_`` of release 1.0 by three sites and compares again
(run masks_inject_w16): the comparison fails on WELL, FIN, GATE and the other base layers, as it must.

Simulation of the change
------------------------

``make w16-change-sim`` runs every bench run of the derivative on the patched RTL in the copy, and the
register and window tests at window 8 (run change_sim_w16): all pass. The window test reads::

    window 16: [452000] ID reads 554e5811, window field 1, so window 16; the level's window is 16
    window 8:  [452000] ID reads 554e5801, window field 0, so window 8; the level's window is 8

At gate level, ``make w16-change-sim-netlist`` runs the patched bench's register and window tests on a
routed netlist with the kit's cell models. On the change's routed netlist they pass (run
gl_window_w16_1_1), and on release 1.0's they fail (run gl_window_w16_1_0)::

    ID reads 554e5811, window field 1, so window 16; the level's window is 16      (change)
    BENCH FAIL [169000] cycle 189: ID read 554e5801, expected 554e5811               (release 1.0)
    ID reads 554e5801, window field 0, so window 8; the level's window is 16       (release 1.0)

On release 1.2 of ``umeara_nx``, ``make sim-netlist SIM_NETLIST=build/eco/macro_hold/final.v`` with the
same runs passes and reads window 8 (run gl_window_w8).

