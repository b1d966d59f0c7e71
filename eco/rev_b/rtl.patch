diff --git a/rtl/core_regs.sv b/rtl/core_regs.sv
index 1a8ea55..869b575 100644
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -31,7 +31,7 @@ module core_regs (
   localparam logic [9:0] ADDRESS_MBIST_FAIL = 10'h009;
   localparam logic [9:0] ADDRESS_MBIST_CYCLES = 10'h00A;
   localparam logic [23:0] IDENTIFIER = 24'h49_5458;
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
 
   logic        write_ctrl;
   logic        write_error;
@@ -44,6 +44,7 @@ module core_regs (
   logic        units_in_clk;
   logic        units_out_clk;
   logic [7:0]  revision;
+  logic        error_any;
 
   assign write_ctrl = register_write & (register_address == ADDRESS_CTRL);
   assign write_error = register_write & (register_address == ADDRESS_ERROR);
@@ -96,6 +97,15 @@ module core_regs (
     end
   end
 
+  // any sticky error, for STATUS
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      error_any <= 1'b0;
+    end else begin
+      error_any <= |error_flags;
+    end
+  end
+
   // unit counters
   clock_gate u_units_in_clock_gate (
     .clk        (clk),
@@ -143,7 +153,7 @@ module core_regs (
     case (register_address)
       ADDRESS_ID: register_read_data = {IDENTIFIER, revision};
       ADDRESS_CTRL: register_read_data = {30'd0, ctrl_bist_sel, ctrl_enable};
-      ADDRESS_STATUS: register_read_data = {29'd0, mbist_done, mbist_busy, datapath_busy};
+      ADDRESS_STATUS: register_read_data = {28'd0, error_any, mbist_done, mbist_busy, datapath_busy};
       ADDRESS_ERROR: register_read_data = {29'd0, error_flags};
       ADDRESS_UNITS_IN: register_read_data = units_in;
       ADDRESS_UNITS_OUT: register_read_data = units_out;
