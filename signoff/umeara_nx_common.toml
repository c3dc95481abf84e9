# Umeara-NX sign-off settings shared by both levels
# Modes, port budgets beyond the limits, macros, scan, allowances, crossings and power

# Timing modes, the full rate first
[[mode]]
name = "full"
sdc = ["constraints/full.sdc"]

[[mode]]
name = "reduced"
sdc = ["constraints/reduced.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Schedule run request and busy flag, timed as the net bits and the landing bus
[[timing.port]]
name = "seq_run"
modes = ["full"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "seq_run"
modes = ["reduced"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "seq_busy"
modes = ["full"]
output_ns = [0.0, 0.490]

[[timing.port]]
name = "seq_busy"
modes = ["reduced"]
output_ns = [0.0, 0.733]

# Scan ports in the functional modes, budgeted as the net bits and the landing bus
[[timing.port]]
name = "scan_in"
modes = ["full"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_in"
modes = ["reduced"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "scan_out"
modes = ["full"]
output_ns = [0.0, 0.490]

[[timing.port]]
name = "scan_out"
modes = ["reduced"]
output_ns = [0.0, 0.733]

# Tester budgets in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Schedule memories
[[macro]]
name = "fakeram7_256x256"
model = ["model/fakeram7_256x256.sv"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched by location in the layout, so the RTL only declares the scan ports"

# APB protection bits
[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "APB4 protection has no effect in this block"

# Byte address bits below the word
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register and lane is a 32-bit word, so the two byte-address bits are ignored"

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
reason = "rate select from the chip's schedule controller, asynchronous to every clock"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "core and APB resets, asserted asynchronously and released through their synchronizers"

# Root start flags into the core reset synchronizer
[[crossing]]
scheme = "reset"
from = ["u_clock_control.fast_started", "u_clock_control.slow_started"]
reason = "each PLL arm's start flag joins rst_n at the core reset synchronizer's asynchronous clear, so the core reset is released only once the root runs"

# Core reset state into the fast arm, the APB side and the root's own stages
[[crossing]]
scheme = "reset"
from = ["u_clock_control.u_core_reset.release_stage"]
reason = "the core reset synchronizer's asynchronously set stage feeds its timed stages and the macro hold stages on the root, and, ORed with its timed stage, the fast arm's synchronizer and the APB side's alive synchronizer, so the rate choice follows the request and the core reads not alive from rst_n falling until the core reset has been released, even when no root edge comes"

# Core and APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_loader.req", "u_config_core.ack", "u_config_core.core_alive"]
gated_by = ["u_clock_control.u_core_reset.release_stage", "u_clock_control.u_core_reset.timed_stage"]
reason = "four-phase request and acknowledge, and the core's alive status, cleared by the core reset's held flag"

[[crossing]]
scheme = "qualified"
from = ["u_apb_loader.req_*", "u_apb_loader.g_lane*", "u_config_core.ack_error", "u_config_core.ack_rdata"]
reason = "request fields, staging word and answer, held stable while the synchronized handshake is high; the answer registers have no reset, so a core reset leaves them as the acknowledge showed them"

# Rate multiplexer handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.arm_enable", "u_clock_control.choice", "u_clock_control.rate_current", "u_clock_control.u_core_reset.timed_stage"]
reason = "arm enables, rate choice and its echo, rate select and core reset state passed between the arms and the core, and the core reset state into the APB side's alive synchronizer"

# Capture handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.fast_done", "u_clock_control.slow_done"]
reason = "each PLL arm's capture-done flag passes a two-flop synchronizer into pclk, where the two are ORed"

# Output gate
[[crossing]]
scheme = "static"
from = ["u_clock_control.out_fast", "u_clock_control.out_slow"]
to = ["land_we", "seq_busy"]
reason = "the output gate's flags change only while the port registers of land_we and seq_busy read 0 and 1 (RTL assertion output_gate_quiet), so they never move a port after power-up"

# Power
[power]
workload = "test=workload,seed=1"
