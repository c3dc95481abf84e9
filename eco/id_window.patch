diff --git a/designs/umeara_nx_w16.json b/designs/umeara_nx_w16.json
index 6e87d3d..36c1810 100644
--- a/designs/umeara_nx_w16.json
+++ b/designs/umeara_nx_w16.json
@@ -76,7 +76,7 @@
       "+test=apb_reset +seed=8",
       "+test=rate_switch +seed=9",
       "+test=slow_random +seed=10",
-      "+test=registers +seed=11",
+      "+test=registers,window +seed=11,14",
       "+test=capture,scan_schedule +seed=12,13"
     ]
   },
diff --git a/rtl/umeara_apb_loader.sv b/rtl/umeara_apb_loader.sv
index dc4fedc..0007b9d 100644
--- a/rtl/umeara_apb_loader.sv
+++ b/rtl/umeara_apb_loader.sv
@@ -1,7 +1,8 @@
 // APB configuration loader
 
 module umeara_apb_loader #(
-  parameter int MACROS = 18
+  parameter int MACROS = 18,
+  parameter int REPL_WINDOW = 8
 ) (
   input  logic clk,
   input  logic rst,
@@ -32,7 +33,9 @@ module umeara_apb_loader #(
   input  logic core_alive
 );
 
-  localparam logic [31:0] IDENTITY = 32'h554E_5801;
+  // ID[7:4] gives the replication window as log2 of the window less 3
+  localparam logic [3:0] WINDOW_CODE = 4'($clog2(REPL_WINDOW) - 3);
+  localparam logic [31:0] IDENTITY = {24'h554E58, WINDOW_CODE, 4'h1};
   localparam logic [12:0] CONTROL_PAGE = 13'h1F80;
   localparam logic [2:0] REGISTER_CTRL = 3'd0;
   localparam logic [2:0] REGISTER_STATUS = 3'd1;
diff --git a/rtl/umeara_nx.sv b/rtl/umeara_nx.sv
index 61579eb..90de106 100644
--- a/rtl/umeara_nx.sv
+++ b/rtl/umeara_nx.sv
@@ -114,7 +114,7 @@ module umeara_nx #(
   );
 
   // Configuration
-  umeara_apb_loader #(.MACROS (MACROS)) u_apb_loader (
+  umeara_apb_loader #(.MACROS (MACROS), .REPL_WINDOW (REPL_WINDOW)) u_apb_loader (
     .clk (apb_clk), .rst (apb_rst), .scan_en,
     .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata, .apb_pstrb, .apb_pprot,
     .apb_prdata, .apb_pready, .apb_pslverr,
diff --git a/rtl/umeara_nx_w16.sv b/rtl/umeara_nx_w16.sv
index 9c9abe1..43b281e 100644
--- a/rtl/umeara_nx_w16.sv
+++ b/rtl/umeara_nx_w16.sv
@@ -117,7 +117,7 @@ module umeara_nx_w16 (
   );
 
   // Configuration
-  umeara_apb_loader #(.MACROS (MACROS)) u_apb_loader (
+  umeara_apb_loader #(.MACROS (MACROS), .REPL_WINDOW (REPL_WINDOW)) u_apb_loader (
     .clk (apb_clk), .rst (apb_rst), .scan_en,
     .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata, .apb_pstrb, .apb_pprot,
     .apb_prdata, .apb_pready, .apb_pslverr,
diff --git a/tb/umeara_nx_tb.sv b/tb/umeara_nx_tb.sv
index b475e4a..6150f3e 100644
--- a/tb/umeara_nx_tb.sv
+++ b/tb/umeara_nx_tb.sv
@@ -27,7 +27,7 @@ module umeara_nx_tb;
   localparam logic [17:0] CLUSTER_EN_ADDR = 18'h3F00C;
   localparam logic [17:0] ERRORS_ADDR     = 18'h3F010;
   localparam logic [17:0] ID_ADDR         = 18'h3F014;
-  localparam logic [31:0] ID_VALUE        = 32'h554E5801;
+  localparam logic [31:0] ID_VALUE        = {24'h554E58, 4'(REPL_BITS - 3), 4'h1};
 
   localparam logic [3:0] STRAY_STROBE   = 4'b0001;
   localparam logic [3:0] START_REFUSED  = 4'b0010;
diff --git a/tools/sim.mk b/tools/sim.mk
index 9fc7d74..a163250 100644
--- a/tools/sim.mk
+++ b/tools/sim.mk
@@ -12,9 +12,8 @@ SIM_RTL       := $(shell sed -e 's/#.*//' $(or $(SYNTH_FILELIST),rtl/files.f) 2>
 SIM_BENCH     := tb/$(SIM_TOP)_tb.sv
 
 # Bench runs as test/seed, the same list as the sign-off bench runs
-# The derivative's release 1.0 reads window 8 in ID, so its register run leaves out the window test.
 SIM_REGISTER_RUN_umeara_nx     := registers,window/11,14
-SIM_REGISTER_RUN_umeara_nx_w16 := registers/11
+SIM_REGISTER_RUN_umeara_nx_w16 := registers,window/11,14
 SIM_RUNS ?= workload/1 gaps/2 random/3 stop_drain/4 rate_restart/5 settings/6 core_reset/7 apb_reset/8 \
             rate_switch/9 slow_random/10 $(SIM_REGISTER_RUN_$(SIM_TOP)) capture,scan_schedule/12,13
 RATEMUX_SEEDS ?= 1 2 3 4
