# Umeara-NX scan shift mode

# Scan clock
# scan_clk drives both roots through the scan arms, which test_mode opens.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# PLL clocks
create_clock -name ck_fast -period 888.9 [get_ports ck_fast]
create_clock -name ck_slow -period 1333.3 [get_ports ck_slow]
set_clock_uncertainty -setup 300 [get_clocks {ck_fast ck_slow}]
set_clock_uncertainty -hold 8 [get_clocks {ck_fast ck_slow}]

# test_mode, synchronized into each arm, clears both arm enables, so case
# analysis holds both arm gates shut and the PLLs reach only the rate
# multiplexer's own flops.
set_case_analysis 0 [get_pins {u_clock_control.u_fast_gate.u_cell/ENA u_clock_control.u_slow_gate.u_cell/ENA}]

# APB clock
# pclk clocks only the rate multiplexer's capture flops in this mode. Its arm
# gate is shut while scan_en is 1 in test mode, so case analysis holds that
# enable at 0 and the APB root carries scan_clk alone.
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]
# The pclk arm stays shut while scan_en is 1, so the APB root carries scan_clk alone.
set_case_analysis 0 [get_pins {u_clock_control.u_pclk_gate.u_cell/ENA}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Scan shift holds test_mode and scan_en at 1.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Derates
# The macro has only a typical view, so it gets 10% where the cells get 5%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# Drivers and loads
# Each input is driven by a BUFx4 of the kit, and each output carries 5 fF,
# about one macro data pin and a short wire of the neighbouring block.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# The tester drives and samples every clocked port against scan_clk with
# 4 ns each way, as the APB has in the functional modes.
source /opt/signoff/sdc.tcl
set tester_ports_in [get_ports {net_data[*] net_strobe seq_run apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*] scan_in[*]}]
set tester_ports_out [get_ports {land_data[*] land_we[*] land_step[*] seq_busy apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max 4000 $tester_ports_in
set_input_delay {*}$scan_clock -min 0 $tester_ports_in
set_output_delay {*}$scan_clock -max 4000 $tester_ports_out
set_output_delay {*}$scan_clock -min 0 $tester_ports_out

# Asynchronous inputs
# rst_n, presetn and rate_sel enter through synchronizers. One ck_fast period,
# the shortest in the block, bounds the wire to each first stage, so a change
# reaches all the synchronizers that sample it within one cycle.
set_max_delay -ignore_clock_latency 888.9 -from [get_ports {rst_n presetn rate_sel}]
set_false_path -hold -from [get_ports {rst_n presetn rate_sel}]

# Scan clock and PLL clock crossings
# The core's rate select and reset state, on scan_clk in this mode, pass a
# synchronizer into the fast arm, and the slow arm's enable passes one back
# into the core. One period of the PLL clock keeps the bits of each
# synchronized word together.
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks scan_clk] -to [get_clocks ck_fast]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks ck_fast]
set_max_delay -ignore_clock_latency 1333.3 -from [get_clocks ck_slow] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks ck_slow] -to [get_clocks scan_clk]

# Arm handshake crossing
# The arm enables and the rate choice pass synchronizers between ck_fast and
# ck_slow. One ck_fast period keeps the bits of each synchronized word together.
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks ck_fast] -to [get_clocks ck_slow]
set_false_path -hold -from [get_clocks ck_fast] -to [get_clocks ck_slow]
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks ck_slow] -to [get_clocks ck_fast]
set_false_path -hold -from [get_clocks ck_slow] -to [get_clocks ck_fast]

# Staging word into the macros
# The SRAM wrapper holds ce_in and we_in low while test_mode is 1, and its
# assertion checks that, so the macros never write in scan test and wd_in,
# which shifts with the staging register, has no hold to keep.
set_false_path -hold -to [get_pins {*.u_macro/wd_in[*]}]

# Capture handshake crossing
# The PLL arms' capture flags pass two-flop synchronizers into pclk. One
# ck_fast period bounds their wires as for the other crossings.
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks {ck_fast ck_slow}] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks {ck_fast ck_slow}] -to [get_clocks pclk]

# Output gate
# land_we and seq_busy pass a gate that the rate multiplexer's out_fast and
# out_slow flops open once a root has run after reset. The flops change only
# while the port registers already read 0 and 1 (the RTL assertion
# output_gate_quiet backs this), so the gate never moves a port and the paths
# from those flops, which drive nothing but the gate, are false. The exception
# names no endpoint, so the block's timing models keep it.
set_false_path -from [get_cells {u_clock_control.out_fast* u_clock_control.out_slow*}]
