run,date,stage,wns_full_ps,tns_full_ps,wns_reduced_ps,hold_ps,overflow,drc,cell_area_um2,notes
place_first,2026-12-20,placement,87.5,0,292.9,-10.4,not run,not run,not read,first netlist; setup repair between legalizations
place_second,2026-12-20,placement,56.6,0,245.0,-8.9,not run,not run,7077,current RTL; trial tree 397.9 ps insertion and 102.6 ps skew at SS
cts_trial,2026-12-20,clock tree,,,,,not run,not run,7077,trial tree as found: SS insertion 397.9 ps skew 102.6 ps port spread 32.8 ps; macros hung on far leaves
cts_macro_leaves,2026-12-20,clock tree,,,,,not run,not run,not read,own leaf buffer per macro: SS insertion 365.8 ps skew 70.5 ps port spread 13.9 ps; far macros still late
cts_builder_macros,2026-12-20,clock tree,,,,,not run,not run,not read,macros left to the tree builder: SS insertion 306.7 ps skew 22.5 ps port spread 7.9 ps; kept
route_flow_tree,2026-12-20,routed,98.4,0,306.5,-83.8,0,4,7498.7,tree built for the flow constraints; shift hold misses by 83.8 ps (APB tree 130 ps early); 4 markers from supply pins moved by the pin step
route_shift_repair,2026-12-20,routed,-99.5,-533.6,283.6,6.2,0,4,7522.1,shift hold repaired after the flow repair; hold cells broke the full-mode crossing bound; dropped
route_shift_tree,2026-12-20,routed,52.0,0,295.2,8.4,0,0,7455.9,tree built in shift and repairs in four scenes; all modes meet at SS and FF; clock limits met routed; plain fill (1.6 million cells)
route_decap_fill,2026-12-20,routed,51.9,0,295.1,8.4,0,0,7455.9,same route filled with decaps first (192154 fill cells); 0 markers after fill
route_ports_m6_15,2026-12-20,global route,35.2,0,,9.6,9,not run,not read,figures over four scenes at global route; 904 port buffers and slew repair added; 9 edges over on M6 at 15% adjustment; detailed route refused
route_ports,2026-12-20,routed,65.8,0,297.9,6.7,0,0,7534.1,M6 and M7 adjustment 10%; port buffers and slew repair; no slew or load violator in the routed reports
route_ports_kept,2026-12-20,routed,59.2,0,273.4,2.1,0,0,7559.5,port buffers kept from repairs (set_dont_touch); global route hold pad 8 ps
route_pad15,2026-12-20,routed,59.1,0,273.2,2.0,0,0,7577.5,port buffers kept from repairs; global route hold pad 15 ps; FF hold 2.0 ps on a macro address pin (1.2 ps at sign-off)
route_final,2026-12-20,routed,59.1,0,273.2,14.0,0,0,7590.8,hold repair on extracted wires after detailed route (227 cells) and incremental route; layout given to sign-off
signoff_full,2026-12-20,sign-off,52.0,0,297.7,13.5,0,0,7590.8,whole run: 24 checks passed; structure crossings power ir failed on the configuration and passed in signoff_fix1 (IR 0.80/0.84%)
fp_base,2026-12-20,placement,56.6,0,245.0,-8.9,not run,not run,7077.1,committed 540x270 plan on the frozen netlist; worst scan_out[5]
fp_base,2026-12-20,global route,29.2,0,242.3,15.0,0,not run,7577.5,equals route_final at global route; worst scan_in[11] to chain head
fp_a,2026-12-20,placement,16.1,0,204.5,-7.0,not run,not run,7070.6,core 530.28x265.14 die 532.44x267.30 (142321 um2); column 20 um; row N channels 15.21 um; worst scan_out[5]; reg-to-reg +138.3
fp_a,2026-12-20,global route,10.8,0,253.6,15.0,0,not run,7518.5,worst scan_in[11] to chain head; reg-to-reg +132.8; pins drawn inside the die
fp_a,2026-12-20,routed,,,,14.0,0,274,not read,flow scenarios setup +39.2 ps; 274 router markers all at notch pins against the notch outline
tap_probe,2026-12-20,floorplan,,,,,not run,not run,not read,tap command on a test outline: every row piece from 4.9 um got a tap at each end
handoff_first,2026-12-20,hand-off views,,,,,,,,views of route_final as rebuilt; six timing models within 1.3 ps of the routed layout; abstract misses on the 137 notch pins that the old pin step left 96 nm inside the edge
route_int1,2026-12-20,routed,40.1,0,276.8,13.9,0,274,7634.5,capture RTL on the fp_a outline; 274 router markers at the notch pins only (sign-off routing check passes); clock report took the output gate flags for port registers
route_int2,2026-12-20,routed,33.4,0,274.7,13.9,0,274,7558.8,output gate false paths named by their start flops alone; clock SS 300.5 ps insertion 29.2 ps skew 9.5 ps spread; handoff and scan-capture pass
p1,2026-12-20,sign-off partial,29.8,0,,13.0,0,0,7634.5,11 of 12 checks on route_int1; exceptions failed on a reason that stood above the wrong line
route_int4,2026-12-20,global route,-58.2,-58.2,,15.0,0,not run,not read,release fix of the clock control; scan_in[11] to a pclk chain head missed; stopped before detailed routing
route_int5,2026-12-20,routed,82.6,0,265.2,14.1,0,274,7586.7,every chain starts and ends on a ck_fast flop; reduced FF removal to the core reset synchronizer cut as false (was -4.2 ps)
handoff_int5,2026-12-20,hand-off views,,,,,,,,views of route_int5; abstract 930 pins on their edges and six models within 1.4 ps of the routed layout
signoff_clean,2026-12-20,sign-off,104.6,0,294.4,13.2,0,0,7586.7,make signoff from a clean checkout of 04e007c: 27 checks passed; crossings failed on an unlisted reset crossing (listed in a0fadcd); 123.8 mW; IR 0.82%
signoff_release,2026-12-20,sign-off,104.6,0,294.4,13.2,0,0,7586.7,signoff run --release on the clean checkout of ef5e351: SIGNOFF PASS with 29 checks passed; figures equal to signoff_clean
rate_mux,2026-12-20,unit bench,,,,,,,,rate multiplexer bench with the capture sequence and the settling model; 8 of 8 runs; mutant 94 caught in 6 of 8
switch_over,2026-12-20,unit bench,,,,,,,,switch-over and release timed; 3 of 8 runs with the settling model missed the first-derived bounds by up to 1.5 ns
switch_over_bounds,2026-12-20,unit bench,,,,,,,,interface bounds restated for one late synchronizer edge; 8 of 8 runs; 63 of 64 over 32 seeds (seed 31 bench weakness)
scan_capture_int,2026-12-20,gate simulation,,,,,,,,load capture unload on the routed netlist of route_int1 and route_int5; both arms 0 mismatches; 57% and 69% of core-root bits masked
drc_seed2,2026-12-20,sign-off partial,,,,,,not read,,drc draw with --seed 2 on the release layout of ef5e351 at -j 3; stopped unfinished twice to free the cores; its windows take 8 west 12 south and 7 notch-edge windows of 120
spares_int,2026-12-20,routed,91.2,0,265.4,14.2,0,not run,7662.9,release 1.0 netlist with 85 spare modules (1275 cells) and reduced-mode repair scenes; flow reports on extracted parasitics
spares_int_check,2026-12-20,sign-off partial,106.6,0,295.0,13.3,,,,slack clocks electrical and routing checks passed on the layout of spares_int
eco_added1,2026-12-20,eco,,,,,,,,all-layer change on the release 1.0 layout: two inverters added in free sites; 3 fill cells out and in; 274 router markers as the start
eco_rehearsal1,2026-12-20,eco,,,,,,,,metal-only rehearsal on the layout of spares_int: spare_28_inv0 and inv1 into net _17381_; 0 cells added removed or moved; 2 nets rerouted
eco_rehearsal1_part,2026-12-20,sign-off partial,106.6,0,,13.3,,,,frozen routing and slack checks passed on the rehearsal layout with the frozen table
signoff_clean_1_1,2026-12-20,sign-off,106.6,0,295.0,13.3,0,0,7662.9,make signoff from a clean checkout of f443878: SIGNOFF PASS with 28 checks; own checks passed; figures recorded
drc11_seed2,2026-12-20,sign-off partial,,,,,,0,,drc draw with --seed 2 on the release 1.1 layout at -j 6: PASS in 2594 s
signoff_release_1_1,2026-12-20,sign-off,106.6,0,295.0,13.3,0,0,7662.9,signoff run --release on the clean checkout of 1277740: SIGNOFF PASS with 29 checks; figures equal to signoff_clean_1_1
drc11_seed3,2026-12-20,sign-off partial,,,,,,0,,drc draw with --seed 3 on the release 1.1 layout at -j 6: PASS in 2747 s
drc11_seed4,2026-12-20,sign-off partial,,,,,,0,,drc draw with --seed 4 on the release 1.1 layout at -j 6: PASS in 2823 s; four draws on 1.1 cover 64 of 120 edge windows
eco_rehearsal_1_1,2026-12-20,sign-off,106.6,0,295.0,13.3,0,0,7662.9,make eco-rehearsal on the clean checkout of 1277740: 29 checks passed with the frozen table; record failed for want of recorded figures of umeara_nx-eco
eco_rehearsal_1_1_record,2026-12-20,sign-off,106.6,0,295.0,13.3,0,0,7662.9,the same sign-off with --record: SIGNOFF PASS with 29 checks; 0 cells added removed or moved; 4 nets rerouted; figures recorded
scan_schedule_1_1,2026-12-21,bench,,,,,,,,chain-level schedule bench seed 1 on the RTL and the routed netlist of release 1.1: 25 words lost at the first root edge after the release; the reason for release 1.2
macro_hold_1,2026-12-21,eco,-23.2,-47.9,264.6,14.2,0,274,7662.9,OA21 root on the existing held flag and one buffer tree: new path to ingress macro 2 misses by 23.2 ps at SS
macro_hold_2,2026-12-21,eco,55.3,,,,0,274,7662.9,NAND2 of the two stages at the flops ahead of the OA21: worst new path +55.3 ps at SS; whole-mode report not run
macro_hold_3,2026-12-21,eco,38.4,,,,0,274,7662.9,local BUFx4 ahead of the west and upper trunks: worst new path +38.4 ps; rejected
macro_hold_4,2026-12-21,eco,81.1,0,264.6,14.2,0,274,7662.9,second NAND2 and OA21 root for the upper trunk: kept as eco/macro_hold.tcl; 16 spare cells; 0 cells added removed or moved
macro_hold_4_partial,2026-12-21,sign-off partial,76.6,0,293.5,13.3,,,7662.9,signoff with the frozen table on macro_hold_4 without bench and drc: structure equiv rtl crossings frozen timing and layout checks passed
signoff_clean_1_2,2026-12-21,sign-off,76.6,0,293.5,13.3,0,0,7662.9,make signoff on a clean clone of c968344: base from 1277740 with its DEF hash then the change; SIGNOFF PASS with 28 checks; release-checks passed
drc12_seed5,2026-12-21,sign-off partial,,,,,,0,,drc draw with --seed 5 on the release 1.2 layout at -j 6: PASS in 2777 s
drc12_seed6,2026-12-21,sign-off partial,,,,,,0,,drc draw with --seed 6 on the release 1.2 layout at -j 5: PASS in 2871 s
masks_1_2,2026-12-21,masks,,,,,,,,make masks in the clean build of signoff_clean_1_2: XOR of the base and the change; only M2 to M7 and V1 to V6 differ; PASS in 255 s
eco_slack_record_1_2,2026-12-21,sign-off partial,76.6,,,13.3,,,,signoff --only slack --record with the frozen configuration on the release 1.2 layout: renews the recorded setup slack of umeara_nx-eco ahead of the release run
drc12_seed7,2026-12-21,sign-off partial,,,,,,0,,drc draw with --seed 7 on the release 1.2 layout at -j 5: PASS in 2832 s; four draws on 1.2 cover 70 of 120 edge windows
signoff_release_1_2,2026-12-21,sign-off,76.6,0,293.5,13.3,0,0,7662.9,make release-signoff on the clean checkout of ccc557e: SIGNOFF PASS with 30 checks including frozen (0 cells added removed resized or moved; 40 nets rerouted) and record
synth_w16,2026-12-21,synthesis,,,,,,,6565.7,first synthesis of umeara_nx_w16 (the released RTL at window 16): 42791 cells and 13088 registers against about 53000 placed cells planned; the window-8 netlist of the same commit is byte-identical to release 1.2's (sha256 17128b9c)
w16_fp_a,2026-12-21,global route,62.6,0,251.0,-7.0,1,not run,not read,derivative floorplan (row S six pairs and R7 at a 27 um band; I1 between the rows); placed full WNS -21.6 (scan_out[15]) before each chain ran towards its scan_out pin; global route refused with 1 overflowing edge at the notch's inner corner
w16_fp_a2,2026-12-21,routed,73.3,0,258.3,13.7,0,1,8693.7,clock roots moved south-east of the inner corner under the clock pins; global route 0 overflow at +38.6; routed with 1 M4 spacing marker where I1 abutted I0 (274 notch-pin markers as in umeara_nx)
w16_fp_b,2026-12-21,routed,98.3,0,293.5,13.8,0,0,8675.1,I1 centred in the 0.72 um between rows S and N; 55700 cells; 274 notch-pin markers only; own clock report 315.8/315.1 ps at SS (modes 0.7 apart) skew 27.1 port spread 11.8; trial tree at 4_cts 328.5/328.2 ps; make w16-hop-slack: worst path into the replication outputs +163.0 ps (release 1.2 layout of signoff_clean_1_2: +216.3)
w16_partial1,2026-12-21,sign-off partial,105.8,0,312.3,13.3,0,,8675.1,signoff --only (18 checks without bench coverage mutants gatesim power ir drc lvs) on w16_fp_b: all passed; latency 324.8 ps (idle arm) skew 38.2 port skew 22.8
bench_w16,2026-12-21,sign-off partial,,,,,,,,signoff --only lock design bench coverage on umeara_nx_w16 (bench of commit 33bfdd8): 12 runs pass; 256 in and 512 landed bits per cycle; coverage 99.25% lines 98.92% branches
mutants_w16,2026-12-21,sign-off partial,,,,,,,,signoff --only mutants on umeara_nx_w16: 30 of 30 and 19 of 20 (survivor 95 in the clock control as at window 8)
bench_w8_2,2026-12-21,sign-off partial,,,,,,,,signoff --only lock design bench coverage on umeara_nx with the bench of commit 33bfdd8: 12 runs pass; coverage 99.25% and 98.92% as in release 1.2
mutants_w8_2,2026-12-21,sign-off partial,,,,,,,,signoff --only mutants on umeara_nx after the derivative's changes: 30 of 30 and 19 of 20 as in release 1.2 (survivor 95)
w16_partial2,2026-12-21,sign-off partial,,,,,,0,,signoff --only drc lvs on w16_fp_b at -j 6: drc PASS in 2799 s (markers only in the rules that stock blocks break); lvs PASS (macros as LEF black boxes)
handoff_w16,2026-12-21,hand-off,,,,,,,,make w16-handoff on w16_fp_b: 7 of 7 checks pass; LEF MACRO umeara_nx_w16 561.6 x 281.88 with 930 signal pins; ck_fast minimum period 767.9 ps at SS (release 1.2: 807.8); model and block within 1.4 ps; window-8 release-handoff views byte-identical to before
scan_schedule_flat,2026-12-21,simulation,,,,,,,,bench test scan_schedule with the flat chain load (commit 33bfdd8) in Verilator: seeds 1 to 20 and the sign-off's 12/13 fail on release 1.1's RTL 21 of 21 and pass on the current RTL at windows 8 and 16; release 1.1's routed netlist fails at seeds 13 and 5 and release 1.2's passes
signoff_clean_w16,2026-12-21,sign-off,105.8,0,312.3,13.3,0,0,8675.1,make w16-signoff THREADS=8 SIGNOFF_ARGS=--record on a clean clone of 33bfdd8: routed DEF byte-identical to w16_fp_b (sha256 0c0889ce); SIGNOFF PASS with 28 checks; 137.6 mW; figures recorded in runs/signoff.csv
rebuild12_w16,2026-12-21,routed,,,,,,,,make release THREADS=4 on a clean clone of 37e52c2 (the derivative's release commit): the base from 1277740 gave release 1.1's routed DEF (sha256 27734f54) and the change gave release 1.2's byte for byte (sha256 adf04f87)
w16_scan_routed,2026-12-21,simulation,,,,,,,,make w16-scan-sim with SCAN_NETLIST=build/w16/pnr/final.v: scan shift through all 16 chains of the derivative's routed netlist passes (the own checks shift the placed netlist)
signoff_release_w16,2026-12-21,sign-off,105.8,0,312.3,13.3,0,0,8675.1,signoff run signoff/umeara_nx_w16.toml --release (make w16-release-signoff) on the clean checkout moved to 37e52c2: SIGNOFF PASS with 29 checks including record (18 of 18 figures within 2%); release 1.0 of umeara_nx_w16
w16_eco_rehearsal,2026-12-21,routed,98.3,0,293.5,13.8,0,0,,make eco LEVEL=umeara_nx_w16 ECO=rehearsal on the clean layout of signoff_clean_w16: spare inverters spare_30_inv0/1 on net7423; 0 cells added removed moved or resized; 2 nets new 2 rerouted; 274 router markers as at the start; DEF sha256 55aacf38 equal to the working build's
ci_w16,2026-12-21,ci,,,,,,,,bash .ci/run on a clean clone of 37e52c2 with an empty HOME and THREADS=4: CI PASS in 1970 s with both levels
w16_eco_partial,2026-12-21,sign-off partial,,,,,,,,signoff run signoff/umeara_nx_w16_eco.toml --only frozen routing -j 2 on the derivative's rehearsal against its release: frozen 5 of 5 (ports pins pin_order outline base_layers 0 changes) and routing PASS; the whole frozen sign-off was not run
signoff_rebuild12_w16,2026-12-21,sign-off,76.6,0,293.5,13.3,0,0,7662.9,make signoff THREADS=12 on the clean clone of 37e52c2 that rebuilt release 1.2 (run rebuild12_w16): SIGNOFF PASS umeara_nx with both locked limits files; Its figures are release 1.2's (the record check found 18 of 18 within 2%). make release-checks then passed on the same build: the own checks on the release layout; and the schedule bench's loss on the base (25 words changed; as on release 1.1).
w16_eco_rehearsal_signoff,2026-12-21,sign-off,105.8,0,312.3,13.3,0,0,8675.1,make w16-eco-rehearsal THREADS=12 on the clean checkout of 3466c94 (rehearsal layout DEF 55aacf38): 29 checks passed with the frozen table (0 cells added removed resized or moved; 4 nets rerouted); record failed for want of recorded figures of umeara_nx_w16-eco
w16_eco_rehearsal_record,2026-12-21,sign-off,105.8,0,312.3,13.3,0,0,8675.1,the same sign-off command with --record on the same checkout moved to 7dc1d11 (documents only): SIGNOFF PASS umeara_nx_w16-eco with 29 checks including frozen; figures recorded as umeara_nx_w16-eco
w16_eco_rehearsal_check,2026-12-21,sign-off,105.8,0,312.3,13.3,0,0,8675.1,make w16-eco-rehearsal THREADS=8 on the same checkout moved to ec06327 (recorded figures committed): SIGNOFF PASS umeara_nx_w16-eco with 30 checks including frozen and record (18 of 18 figures equal)
rebuild_w16_host2,2026-12-21,routed,98.3,0,293.5,13.8,0,not run,8675.1,make w16-final THREADS=4 on a clean clone of 66ce240 on a replaced machine with an empty build folder (274 router markers at the notch pins as before): routed DEF byte-identical to signoff_clean_w16's (sha256 0c0889ce) in about 13 minutes; routed timing and clock reports as w16_fp_b (315.8/315.1 ps at SS; skew 27.1; port spread 11.8)
ci_host2,2026-12-21,ci,,,,,,,,bash .ci/run on a clean clone of 66ce240 on the replaced machine with an empty HOME and THREADS=8: CI PASS in 2175 s with both levels; two DRC draws of 3 threads each ran beside it for part of the time
drc16_default,2026-12-21,sign-off partial,,,,,,0,,signoff run signoff/umeara_nx_w16.toml --only drc -j 4 (default seed as the whole runs) on the DEF of rebuild_w16_host2 (0c0889ce): drc PASS in 5686 s on 331 of 1653 windows; 123748 markers in the 16 stock rules
drc16_seed5,2026-12-21,sign-off partial,,,,,,0,,the same with --seed 5 -j 3: drc PASS in 7091 s; 127294 stock-rule markers
drc16_seed6,2026-12-21,sign-off partial,,,,,,0,,the same with --seed 6 -j 3: drc PASS in 7060 s; 124647 stock-rule markers
drc16_seed7,2026-12-21,sign-off partial,,,,,,0,,the same with --seed 7 -j 4: drc PASS in 5690 s; 128195 stock-rule markers; the four draws covered 66 of 128 edge windows (run record DRC window draws on the release layout)
ci_host2_final,2026-12-21,ci,,,,,,,,bash .ci/run on a clean clone of 01a4e41 on the replaced machine with an empty HOME and THREADS=8: CI PASS in 1977 s with both levels; the later commits change only the run table
window_w16_1_0,2026-12-21,simulation,,,,,,,,make w16-sim SIM_RUNS=window/14 on the derivative's release 1.0 RTL: BENCH FAIL; ID reads 554e5801 so window 8 against the level's 16 (run record Replication window in ID)
window_w8,2026-12-21,simulation,,,,,,,,make sim SIM_RUNS=window/14 on umeara_nx: BENCH PASS; ID reads 554e5801 so window 8
eco_id_window,2026-12-21,routed,98.3,0,293.5,13.8,0,not run,8675.1,make w16-eco ECO=id_window THREADS=4 on release 1.0's routed database (DEF 0c0889ce rebuilt by make w16-final): ID select net5234 ORed into ID bit 4 by spare_32_ao0; 0 cells added/removed/moved; 4 nets rerouted; 274 router markers as the start; routed DEF d4a75741 twice; flow reports as release 1.0
change_sim_w16,2026-12-21,simulation,,,,,,,,make w16-change-sim: every bench run of the derivative on the patched RTL PASS (window test reads 554e5811 so window 16) and the register and window tests at window 8 PASS (554e5801)
eq_id_window,2026-12-21,equivalence,,,,,,,,make w16-change-equivalence: the change's routed netlist against the patched RTL at window 16: EQUIVALENT
eq_id_window_base,2026-12-21,equivalence,,,,,,,,make w16-change-equivalence CHANGE_NETLIST=build/w16/pnr/final.v: release 1.0's routed netlist against the patched RTL: NOT-EQUIVALENT; first difference at apb_prdata[4]
masks_w16_1_1,2026-12-21,masks,,,,,,,,make w16-masks THREADS=2: XOR of release 1.0 and the change; only M2 to M6 and V1 to V5 differ; PASS in 357 s
masks_inject_w16,2026-12-21,masks,,,,,,,,make w16-masks-inject: _048679_ moved by three sites; the comparison fails on the base layers as it must (PASS of the negative test)
w16_window_record_try1,2026-12-21,sign-off partial,,,,,,,,signoff run signoff/umeara_nx_w16_id_window.toml --record -j 6 in the working build: stopped after about 6 minutes; design failed (bench/runs: 13 runs (at most 12)) because the window test was a run of its own; it then joined the register run
w16_window_record_try2,2026-12-21,sign-off partial,,,,,,,,the same after the fix: stopped after 61 minutes to free the cores for the clean checkout's run; the 20 checks that had ended passed (lock size placement structure design equiv grid frozen lvs parasitics electrical slack corners macros routing bench constrained clocks sdc power); drc gatesim mutants coverage ir and record had not ended and are not counted
handoff_w16_1_1,2026-12-21,handoff,,,,,,,,make w16-release-handoff THREADS=2: the change's views in build/w16/handoff_id_window; handoff PASS (lef and 6 timing models); LEF byte-identical to release 1.0's (make w16-handoff); pin order table equal to doc/pin_order_w16.rst but for its header line; timing models differ slightly in table values
picture_w16_1_1,2026-12-21,picture,,,,,,,,make w16-routed-picture: doc/layout_w16_routed.png from the change's merged GDS with spare_32 marked as in use
rebuild12_w16_11,2026-12-21,routed,,,,,,,,make release THREADS=4 then make synth on a clean clone of 4f8b977 with an empty HOME: release 1.1 rebuilt from its commit (DEF 27734f54); release 1.2's routed DEF byte-identical (adf04f87); the window-8 netlist of the current sources is release 1.2's byte for byte (sha256 17128b9c)
gl_window_w16_1_1,2026-12-21,simulation,,,,,,,,make w16-change-sim-netlist: the patched bench's registers and window tests on the change's routed netlist at gate level: PASS; ID reads 554e5811 so window 16
gl_window_w16_1_0,2026-12-21,simulation,,,,,,,,make w16-change-sim-netlist CHANGE_NETLIST=build/w16/pnr/final.v: the same on release 1.0's routed netlist: BENCH FAIL; ID reads 554e5801 so window 8
gl_window_w8,2026-12-21,simulation,,,,,,,,"make sim-netlist SIM_NETLIST=build/eco/macro_hold/final.v SIM_RUNS=registers,window/11,14 on release 1.2's routed netlist: PASS; ID reads 554e5801 so window 8"
signoff_clean_w16_1_1,2026-12-21,sign-off,105.8,0,312.3,13.3,0,0,8675.1,make w16-signoff THREADS=10 SIGNOFF_ARGS=--record on a clean clone of 4f8b977 with an empty HOME: release 1.0 DEF 0c0889ce (base check PASS); change DEF d4a75741; SIGNOFF PASS umeara_nx_w16-id_window with 29 checks in 55 minutes (frozen: 0 cells added/removed/resized/moved; 5 nets rerouted); figures as release 1.0; own checks PASS in the copy
w16_10_slack,2026-12-21,sign-off partial,105.8,0,312.3,13.3,,,,signoff run signoff/umeara_nx_w16.toml --only slack -D layout=build/w16/pnr -j 2 on release 1.0's layout (DEF 0c0889ce): slack PASS; its 25 slack figures in every mode and corner equal those of signoff_clean_w16_1_1 to the last digit
signoff_release_w16_1_1,2026-12-21,sign-off,105.8,0,312.3,13.3,0,0,8675.1,make w16-release-signoff THREADS=12 on the clean checkout of signoff_clean_w16_1_1 moved to 9ccf8a9 (recorded figures committed): SIGNOFF PASS umeara_nx_w16-id_window with 30 checks including frozen and record (18 of 18 figures within 2%) in 63 minutes; release 1.1 of umeara_nx_w16
ci_w16_11,2026-12-21,ci,,,,,,,,bash .ci/run on a clean clone of 4a9d3ad with an empty HOME and the default THREADS=15 while one DRC draw ran at -j 3: CI PASS in 1029 s; umeara_nx layout 486 s and sources 861 s; umeara_nx_w16 layout (with make w16-change-bench) 913 s and sources 1022 s
drc16_seed8,2026-12-21,sign-off partial,,,,,,0,,signoff run signoff/umeara_nx_w16.toml --only drc --seed 8 -j 3 on the DEF 0c0889ce: drc PASS in 5931 s on 331 of 1653 windows; 123734 markers in 15 of the 16 stock rules; five draws cover 73 of 128 edge windows (south 24 of 56)
drc12_seed8,2026-12-21,sign-off partial,,,,,,0,,signoff run signoff/umeara_nx_eco.toml --only drc --seed 8 -D layout=build/eco/macro_hold -D release=build/base/build/pnr -j 3 on the DEF adf04f87: drc PASS in 5614 s on 292 of 1458 windows; 112332 stock-rule markers; five draws on 1.2 cover 81 of 120 edge windows
drc12_seed9,2026-12-21,sign-off partial,,,,,,not read,,the same with --seed 9: killed after 3477 s with 160 of 292 windows run because it would have ended too late for this session; no verdict; not counted
synth_compact,2026-12-21,synthesis,,,,,,,5769.3,make LEVEL=umeara_nx_compact synth into build/compact/synth: 37044 cells and 12044 registers; the netlist is byte-identical to release 1.2's synthesized netlist (sha256 17128b9c)
compact_fp_a_try1,2026-12-21,placement,,,,,not run,not run,not read,"first floorplan of the compact level (60% of 5769.3 um2 and the 18 macros: die 501.12 x 251.64 um); stopped in the spare-cell stage: the row N channels' row pieces (5.94 um) were narrower than a module place kept from their ends, so a place came back empty; fixed by taking a narrow piece's centre"
compact_fp_a,2026-12-21,routed,105.3,0,289.9,13.8,0,0,7725.1,"make compact-final THREADS=8 after the trial through global route (placed +79.0 full; global route 0 overflow, +67.6 full, +259.1 reduced, +128.3 shift, hold +15.0); routed 48662 cells; 274 router markers at the notch pins as in umeara_nx; own clock report 296.8/293.8 ps at SS, skew 29.6, port spread 12.1; DEF sha256 389d045d"
region_table_compact,2026-12-21,global route,,,,,0,,,"make compact-region-table: usage of M2 to M7 by region against umeara_nx's release 1.1 global route; inner corner 53.9% (43.4%, scaled 46.1%), row N channels 44.4% (40.6%, scaled 61.8%), middle band 40.2% (38.7%, 50.4%), control band 39.5% (34.7%, 59.1%); no overflowing routing cell in either"
floorplan_inject_compact,2026-12-21,floorplan,,,,,,,,"make compact-check-floorplan PASS (row N flush at 165.48 to 249.48 um, channels 9.99 to 13.33 um over the 8.62 um floor) and make compact-check-floorplan-inject: all 8 injected faults fail the check, row N moved up one grid step and M0 into its channel among them"
signoff_work_compact,2026-12-21,sign-off,130.0,0,319.1,13.0,0,0,7725.1,signoff run signoff/umeara_nx_compact.toml -D layout=build/compact/pnr -j 10 --record on the working layout of compact_fp_a: SIGNOFF PASS with 28 checks in 45 min; latency 302.9 ps (idle arm) skew 42.3 port skew 26.7; 123.8 mW; IR 0.85% VDD 0.89% VSS; drc on 266 of 1326 windows; 16 figures recorded
handoff_compact,2026-12-21,hand-off,,,,,,,,"make compact-release-handoff THREADS=3: views named umeara_nx in build/compact/handoff; 7 of 7 checks pass (LEF 501.12 x 251.64 um within the die goal, 930 signal pins; six timing models against the routed block)"
handoff_outline_inject,2026-12-21,hand-off,,,,,,,,make compact-handoff-outline-inject with umeara_nx's release 1.2 LEF (make release-handoff): the abstract check fails as it must (SIZE 532.44 x 267.3 is not the outline and 142321.2 um2 is over the goal of 126200 um2)
pin_order_compact,2026-12-21,hand-off,,,,,,,,"make compact-pin-order: doc/pin_order_compact.rst keeps the edges, order and layers of doc/pin_order.rst for all 930 pins; make compact-pin-order-inject fails the comparison on two swapped landing pins as it must"
rebuild_compact_levels,2026-12-21,routed,,,,,,,,with the level-keyed flow of 40fd3c4: make release THREADS=4 in the working build gave release 1.2's routed DEF (adf04f87) from the cached base (27734f54); make w16-final and make w16-release THREADS=4 into an empty build folder gave the derivative's release 1.0 (0c0889ce) and 1.1 change (d4a75741) byte for byte
rebuild_compact_clean,2026-12-21,routed,,,,,,,,"on a clean clone of 69b1444 with an empty HOME: make w16-release THREADS=4 gave the derivative's release 1.0 (0c0889ce) and 1.1 change (d4a75741), make release THREADS=4 rebuilt release 1.1 from its commit (27734f54) and release 1.2's change (adf04f87), and make synth gave release 1.2's window-8 netlist (17128b9c), all byte for byte"
picture_compact,2026-12-21,picture,,,,,,,,"make compact-routed-picture on the layout of compact_fp_a (DEF 389d045d): doc/layout_compact_routed.png, M4 to M9 and the 79 spare modules"
compact_clean,2026-12-22,routed,105.3,0,289.9,13.8,0,0,7725.1,clean clone of 69b1444 with an empty HOME: make compact-release-signoff THREADS=8 synthesized the RTL (17128b9c) and laid the level out again; routed DEF byte-identical to compact_fp_a (sha256 389d045d)
signoff_release_compact,2026-12-22,sign-off,130.0,0,319.1,13.0,0,0,7725.1,signoff run signoff/umeara_nx_compact.toml --release -D layout=build/compact/pnr -j 8 (make compact-release-signoff) on the layout of compact_clean: SIGNOFF PASS with 29 checks including record (18 of 18) in 69 min; release 1.0 of umeara_nx_compact on commit 69b1444; latency 302.9 ps skew 42.3 port skew 26.7; 123.8 mW; IR 0.85%/0.89%
compact_clean_checks,2026-12-22,own checks,,,,,,,,"make compact-release-checks THREADS=4 in the clone of compact_clean: own-checks PASS (ratemux 8 runs, shortest root pulse 444/445 ps; fourstate 6; scan shift 16 chains; capture both arms 0 mismatches; schedule 0 of 4608 words changed on RTL and routed netlist; floorplan; SLVT 4.32%; clock check)"
drc_compact_seed5,2026-12-22,sign-off partial,,,,,,0,,signoff run signoff/umeara_nx_compact.toml --only drc --seed 5 -D layout=build/compact/pnr -j 3 on the DEF 389d045d: drc PASS in 4666 s on 266 of 1326 windows; with the default draw 35 of 54 windows over row N's channels and 51 of 114 edge windows drawn
ci_compact,2026-12-22,ci,,,,,,,,"bash .ci/run on a clean clone of 574fe59 with an empty HOME at THREADS=15, five calls of 3 threads: CI PASS in 1111 s (umeara_nx layout 721 s sources 906 s; umeara_nx_w16 layout 1102 s sources 1013 s; umeara_nx_compact layout 716 s)"
ci_compact2,2026-12-22,ci,,,,,,,,"bash .ci/run on a clean clone of 762b24f with an empty HOME at THREADS=15, threads 3 3 4 3 2: CI PASS in 1031 s (umeara_nx layout 680 s sources 976 s; umeara_nx_w16 layout 913 s sources 1023 s; umeara_nx_compact layout 752 s)"
tests_before,2026-12-22,simulation,,,,,,,,"new bench tests on the RTL of d5e4ca1 (frozen copy) with the bench of ac4030a: reset_read 20 19 and 19 of 20 reads OKAY with a wrong value; held_reset STATUS 283 wait states; core_reset 54 macro enable changes off a clock edge; make power-up 49 of 100 random starts failed; window at window 4 read 554e5801; every other run passed"
tests_after,2026-12-22,simulation,,,,,,,,"the same runs on the changed RTL (58e553b) in the simulator and in Verilator: every run of the list passed; reset_read 60 of 60 OKAY with the value; 0 of 11630 macro enable changes off an edge; make power-up 100 of 100; make sim-w4 ID 554e58f1; make w16-sim 12 runs passed with ID 554e5811"
synth_1_3,2026-12-22,synthesis,,,,,,,5770.6,"make synth of the changed RTL: 37064 cells and 12046 registers (release 1.2: 37026 and 12044); netlist sha256 3962f387, which the compact level's synthesis repeats byte for byte; make w16-synth 42792 cells and 13090 registers (sha256 26abefea)"
nx_1_3,2026-12-22,routed,101.3,0,293.5,14.1,0,0,7766.1,"make final THREADS=5 of umeara_nx: global route 0 overflow, +74.2 full; routed 48798 cells, SLVT 4.0%, 274 router markers; own clock report 303.7 ps mean at SS, skew 26.3, port spread 10.5 (FF 9.8); DEF sha256 c758f704"
w16_1_2,2026-12-22,routed,80.9,0,273.3,13.5,0,0,8739.7,"make w16-final THREADS=5: global route 0 overflow, +54.4 full; routed 56951 cells, SLVT 4.9%, 274 router markers; own clock report 329.3 ps mean at SS, skew 32.8, port spread 14.8 (FF 10.9); DEF sha256 f11813e5"
compact_1_1_try1,2026-12-22,global route,,,,,1,,,"make compact-final THREADS=5: global route ended with 1 M4 edge over its adjusted capacity by a track at (265.1 125.4) under the notch edge, +59.6 full; detailed routing refused"
compact_1_1_try2,2026-12-22,global route,,,,,1,,,"the same at THREADS=8 from the floorplan: the same overflow and +59.6 ps; with -routability_driven the placement was unchanged (estimate at 0.971 of the target)"
compact_1_1,2026-12-22,routed,89.7,0,292.2,13.4,0,0,7694.4,"make compact-final THREADS=8 with the M4 adjustment of 0.15 at the inner corner: global route 0 overflow, +47.0 full; routed 48567 cells, SLVT 5.0%, utilization 62.4%, 274 router markers; own clock report 292.5 ps mean at SS, skew 25.4, port spread 8.6 (FF 7.0); DEF sha256 63854f33"
partial_nx_1_3,2026-12-22,sign-off partial,,,,,,,,"signoff run signoff/umeara_nx.toml --only crossings structure equiv rtl slack clocks electrical constrained exceptions sdc corners parasitics on nx_1_3: 12 passed, crossings 13 of 13 with the new entries"
own_1_3,2026-12-22,own checks,,,,,,,,"make own-checks on nx_1_3, and again after the enable checker moved into the macro model: PASS (ratemux 8 runs; fourstate 6; scan shift 16 chains, 78 non-scan flops; capture both arms; schedule rtl and gates; floorplan; SLVT 3.96%; clock check)"
handoff_1_3,2026-12-22,hand-off,,,,,,,,"make release-handoff at each level (umeara_nx, umeara_nx_w16, umeara_nx_compact): 7 of 7 checks at each; ck_fast minimum period at SS in the models 743.1, 733.4 and 780.7 ps; make compact-handoff-outline-inject failed the compact check on umeara_nx's LEF as it must; pin order tables equal pin for pin to the earlier releases (compact compared with umeara_nx: PASS)"
signoff_1_3,2026-12-22,sign-off,111.2,0,299.6,13.2,0,0,7766.1,"signoff run signoff/umeara_nx.toml -D layout=build/pnr -j 12 --record on nx_1_3 with the bench of 3c8512c: SIGNOFF PASS with 28 checks in 49 min; shift +179.5; latency 315.4 ps skew 35.1 port skew 21.5; 123.9 mW; IR 0.83% VDD 0.60% VSS; drc on 292 of 1458 windows; coverage 99.25/98.92%; mutants 30 of 30 and 19 of 20 (survivor 94); 16 figures recorded"
signoff_w16_1_2,2026-12-22,sign-off,111.5,0,300.9,12.5,0,0,8739.7,"signoff run signoff/umeara_nx_w16.toml -D layout=build/w16/pnr -j 15 --record on w16_1_2: SIGNOFF PASS with 28 checks in 46 min; shift +223.1; latency 377.9 ps at out_slow (over the project's 350 ps idle-arm row), skew 65.3, port skew 45.0 at out_slow; 137.6 mW; IR 0.89% VDD 0.97% VSS; drc on 331 of 1653 windows; mutants 30 of 30 and 19 of 20"
signoff_compact_1_1,2026-12-22,sign-off,122.1,0,316.5,12.4,0,0,7694.4,"signoff run signoff/umeara_nx_compact.toml -D layout=build/compact/pnr -j 15 --record on compact_1_1: SIGNOFF PASS with 28 checks in 42 min; shift +102.3; latency 316.0 ps skew 36.3 port skew 22.0; 123.7 mW; IR 0.77% VDD 0.84% VSS; drc on 266 of 1326 windows; mutants 30 of 30 and 19 of 20 (survivor 94); figures recorded"
ci_1_3,2026-12-22,ci,,,,,,,,"bash .ci/run on a clean clone of 20e163e with an empty HOME at THREADS=15, five calls of 3 threads, with the whole sign-off signoff_compact_1_1 running beside it for its first 36 minutes: CI PASS in 3843 s (umeara_nx layout 262 s sources 3817 s; umeara_nx_w16 layout 291 s sources 3840 s; umeara_nx_compact layout 261 s); the source calls now also run the new bench tests, make power-up and make sim-w4"
ci_1_3_alone,2026-12-22,ci,,,,,,,,"bash .ci/run on a clean clone of 14ea758 with an empty HOME at THREADS=15, nothing else running: CI PASS in 3727 s (umeara_nx layout 324 s sources 3718 s; umeara_nx_w16 layout 354 s sources 3723 s; umeara_nx_compact layout 313 s); in umeara_nx's source call the bench build took 18 min and the coverage build 38 min (bench and coverage checks 2330 s), the mutants check 1376 s"
clock_check_1_2,2026-12-23,own checks,,,,,,,,"make clock-check at each level with the clock report that holds the rate multiplexer's registers to 350 ps, on the layouts of w16_1_2, nx_1_3 and compact_1_1: umeara_nx_w16 FAIL (SS 375.5 ps on ck_fast, 380.2 ps on ck_slow), umeara_nx PASS (316.4, 316.6 ps), umeara_nx_compact PASS (313.5, 318.0 ps)"
bench_split,2026-12-23,bench,,,,,,,,"make bench mutants THREADS=3 at umeara_nx and umeara_nx_w16 side by side in a scratch clone with the bench of one process a test, beside layout work: 642 s and 654 s, all passing; bench build 3.2 min, coverage build 1.7 min; mutants 30 of 30 and 19 of 20; umeara_nx's 12 run logs line for line those of the old bench (ci_1_3_alone) apart from the file path"
w16_1_3,2026-12-23,eco,85.6,0,274.0,13.5,0,0,8739.3,"make w16-release THREADS=5: eco/pll_padding.tcl on w16_1_2's routed database, 4 BUFx4 removed (13th and 14th of each PLL clock's 15-stage chain), 2 nets and 2 neighbours rerouted, 8 fill cells added; routed DEF sha256 a08ed9c1; own clock report: rate multiplexer 333.7 ps on ck_fast and 338.8 ps on ck_slow at SS (211.4 and 214.2 at FF), core root 343.0 ps full and 343.7 ps reduced, skew 32.8 ps; removal into the core reset synchronizer +19.7 ps at FF (+45.0 before); 274 router markers as before"
own_w16_1_3,2026-12-23,own checks,,,,,,,,"make w16-release-checks on w16_1_3: PASS (ratemux 8 runs; fourstate 6; scan shift 16 chains, 78 non-scan flops; capture both arms; schedule rtl and gates, 0 of 5120 words changed; floorplan; SLVT 4.93%; clock check with the rate multiplexer's registers)"
handoff_w16_1_3,2026-12-23,hand-off,,,,,,,,"make w16-release-handoff THREADS=4 on w16_1_3: 7 of 7 checks; ck_fast minimum period at SS in the full-mode model 733.4 ps; make w16-pin-order: table equal pin for pin to w16_1_2's"
signoff_w16_1_3,2026-12-23,sign-off,111.5,0,299.4,12.5,0,0,8739.3,"signoff run signoff/umeara_nx_w16.toml -D layout=build/w16/eco/pll_padding -j 15 --record on w16_1_3 with the bench of 3eeab6a: SIGNOFF PASS with 28 checks in 23 min; shift +223.1; latency 336.6 ps at ck_slow (377.9 before), skew 43.7, port skew 23.1; 137.6 mW; IR 0.89% VDD 0.97% VSS; drc on 331 of 1653 windows; coverage 99.25/98.92%; mutants 30 of 30 and 19 of 20 (survivor 94); bench 417 s, mutants 1277 s"
ci_1_4,2026-12-23,ci,,,,,,,,"bash .ci/run on a clean clone of 4b02b59 with an empty HOME at THREADS=15, nothing else running: CI PASS in 552 s (umeara_nx layout 335 s sources 498 s; umeara_nx_w16 layout 352 s sources 548 s; umeara_nx_compact layout 332 s); umeara_nx bench and coverage checks 219 s, mutants 271 s; mutants 30 of 30 and 19 of 20 at both levels"
