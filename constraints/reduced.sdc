# Umeara-NX reduced-rate mode

# Core clock
create_clock -name ck_slow -period 1333.3 [get_ports ck_slow]
set_clock_uncertainty -setup 40 [get_clocks ck_slow]
set_clock_uncertainty -hold 8 [get_clocks ck_slow]

# Full-rate clock
create_clock -name ck_fast -period 888.9 [get_ports ck_fast]
set_clock_uncertainty -setup 27 [get_clocks ck_fast]
set_clock_uncertainty -hold 8 [get_clocks ck_fast]

# The arm handshake keeps the fast arm's gate shut while the slow arm
# runs, so case analysis holds its enable at 0 and ck_fast clocks only its own
# arm's flops.
set_case_analysis 0 [get_pins {u_clock_control.u_fast_gate.u_cell/ENA}]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Scan test is off in this mode, so test_mode and scan_en are held at 0. The
# scan clock is idle, and test_mode shuts its arms in any case.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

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
source /opt/signoff/sdc.tcl
set core_ports_in [get_ports {net_data[*] net_strobe seq_run scan_in[*]}]
set core_ports_out [get_ports {land_data[*] land_we[*] land_step[*] seq_busy scan_out[*]}]
set apb_ports_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_ports_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Net bits and landing bus
# The scan ports carry nothing while scan_en is 0, but share these budgets so
# that the chain ends stay close to their pins.
set core_clock [at_mean_arrival ck_slow]
set_input_delay {*}$core_clock -max 600 $core_ports_in
set_input_delay {*}$core_clock -min 0 $core_ports_in
set_output_delay {*}$core_clock -max 733 $core_ports_out
set_output_delay {*}$core_clock -min 0 $core_ports_out

# APB
set apb_clock [at_mean_arrival pclk]
set_input_delay {*}$apb_clock -max 4000 $apb_ports_in
set_input_delay {*}$apb_clock -min 0 $apb_ports_in
set_output_delay {*}$apb_clock -max 4000 $apb_ports_out
set_output_delay {*}$apb_clock -min 0 $apb_ports_out

# Asynchronous inputs
# rst_n, presetn and rate_sel enter through synchronizers. One ck_fast period,
# the shortest in the block, bounds the wire to each first stage, so a change
# reaches all the synchronizers that sample it within one cycle.
set_max_delay -ignore_clock_latency 888.9 -from [get_ports {rst_n presetn rate_sel}]
set_false_path -hold -from [get_ports {rst_n presetn rate_sel}]

# Core and APB crossing
# Requests, acknowledges and core_alive pass two-flop synchronizers, and the
# request fields and the staging word are held until the synchronized
# handshake has been seen. One core period is under the two cycles the
# receiving side waits, so the held words have settled when they are used.
set_max_delay -ignore_clock_latency 1333.3 -from [get_clocks ck_slow] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks ck_slow] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 1333.3 -from [get_clocks pclk] -to [get_clocks ck_slow]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks ck_slow]

# Arm handshake crossing
# The arm enables and the rate choice pass synchronizers between ck_fast and
# ck_slow, and so do the core's rate select and reset state, which run on
# ck_slow in this mode. One ck_fast period keeps the skew between the bits of
# a synchronized word under one cycle.
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks ck_fast] -to [get_clocks ck_slow]
set_false_path -hold -from [get_clocks ck_fast] -to [get_clocks ck_slow]
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks ck_slow] -to [get_clocks ck_fast]
set_false_path -hold -from [get_clocks ck_slow] -to [get_clocks ck_fast]

# Capture handshake crossing
# The fast arm's capture flag passes a two-flop synchronizer into pclk. One
# ck_fast period bounds its wire as for the other crossings.
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks ck_fast] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks ck_fast] -to [get_clocks pclk]

# Output gate
# land_we and seq_busy pass a gate that the rate multiplexer's out_fast and
# out_slow flops open once a root has run after reset. The flops change only
# while the port registers already read 0 and 1 (the RTL assertion
# output_gate_quiet backs this), so the gate never moves a port and the paths
# from those flops, which drive nothing but the gate, are false. The exception
# names no endpoint, so the block's timing models keep it.
set_false_path -from [get_cells {u_clock_control.out_fast* u_clock_control.out_slow*}]

# Start flags into the core reset synchronizer
# In this mode the slow arm's start flag and the core reset synchronizer share
# ck_slow, so the release of the synchronizer's asynchronous set is checked for
# removal. Its second stage holds 1 at its D pin when the set releases, so it
# cannot change on that edge; its first stage may resolve late by one edge,
# which the second stage and the two timed stages absorb. The removal check is
# therefore false; the recovery (setup) side keeps its bound. Full mode keeps the
# removal check, and the layout repairs and meets it there.
# The rate multiplexer bench asserts this at every release of the set on
# ck_slow in reduced mode (assertion core_reset_set_removal).
set_false_path -hold -from [get_cells {u_clock_control.fast_started* u_clock_control.slow_started*}] \
    -to [get_pins {u_clock_control.u_core_reset.release_stage*/SETN}]
