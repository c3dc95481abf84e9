// Umeara-NX window-16 testbench

// Build the shared bench around umeara_nx_w16
`define UMEARA_NX_W16
`include "umeara_nx_tb.sv"
