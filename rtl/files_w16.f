# Shared cell wrappers
rtl/umeara_clock_gate.sv
rtl/umeara_clock_or2.sv
rtl/umeara_clock_or3.sv
rtl/umeara_sync.sv
rtl/umeara_reset_sync.sv

# Control
rtl/umeara_clock_control.sv
rtl/umeara_sequencer.sv
rtl/umeara_apb_loader.sv
rtl/umeara_config_core.sv

# Data path
rtl/umeara_sram.sv
rtl/umeara_switch16.sv
rtl/umeara_switch_stage.sv
rtl/umeara_replication.sv
rtl/umeara_net_port.sv
rtl/umeara_landing.sv

# Top of the window-16 derivative, generated from rtl/umeara_nx.sv
rtl/umeara_nx_w16.sv
