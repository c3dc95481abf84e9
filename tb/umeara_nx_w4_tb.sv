// Umeara-NX window-4 testbench

// Build the shared bench around umeara_nx at window 4
`define UMEARA_NX_W4
`include "umeara_nx_tb.sv"
