diff --git a/tb/itx_tb.sv b/tb/itx_tb.sv
index cba0ef6..fde60dd 100644
--- a/tb/itx_tb.sv
+++ b/tb/itx_tb.sv
@@ -1422,12 +1422,15 @@ module itx_tb;
     finish_stream("error flags");
     settle(16);
     reg_expect(REG_ERROR, '1, ERROR_STRAY | ERROR_TRUNCATED | ERROR_ILLEGAL, "ERROR after three events");
+    reg_expect(REG_STATUS, STATUS_ERROR_ANY, STATUS_ERROR_ANY, "STATUS after three events");
     reg_write(REG_ERROR, 32'h0);
     reg_expect(REG_ERROR, '1, 32'h7, "ERROR after writing 0");
     reg_write(REG_ERROR, ERROR_TRUNCATED);
     reg_expect(REG_ERROR, '1, ERROR_STRAY | ERROR_ILLEGAL, "ERROR after clearing TRUNCATED");
+    reg_expect(REG_STATUS, STATUS_ERROR_ANY, STATUS_ERROR_ANY, "STATUS with two errors left");
     reg_write(REG_ERROR, ERROR_STRAY | ERROR_ILLEGAL);
     reg_expect(REG_ERROR, '1, 32'h0, "ERROR after clearing the rest");
+    reg_expect(REG_STATUS, STATUS_ERROR_ANY, 32'h0, "STATUS after clearing the rest");
   endtask
 
   // a unit left open at the end of a case would be truncated by the next case, so a core reset discards it
diff --git a/tb/itx_tb_pkg.sv b/tb/itx_tb_pkg.sv
index 766ab50..af8cff7 100644
--- a/tb/itx_tb_pkg.sv
+++ b/tb/itx_tb_pkg.sv
@@ -23,13 +23,14 @@ package itx_tb_pkg;
   localparam logic [11:0] REG_MBIST_FAIL = 12'h024;
   localparam logic [11:0] REG_MBIST_CYCLES = 12'h028;
 
-  localparam logic [31:0] ID_VALUE = 32'h4954_5801;
+  localparam logic [31:0] ID_VALUE = 32'h4954_5802;
 
   localparam logic [31:0] CTRL_ENABLE = 32'h1;
   localparam logic [31:0] CTRL_BIST_SEL = 32'h2;
   localparam logic [31:0] STATUS_BUSY = 32'h1;
   localparam logic [31:0] STATUS_MBIST_BUSY = 32'h2;
   localparam logic [31:0] STATUS_MBIST_DONE = 32'h4;
+  localparam logic [31:0] STATUS_ERROR_ANY = 32'h8;
   localparam logic [31:0] ERROR_STRAY = 32'h1;
   localparam logic [31:0] ERROR_TRUNCATED = 32'h2;
   localparam logic [31:0] ERROR_ILLEGAL = 32'h4;
diff --git a/tb/reset_x/reset_x_tb.sv b/tb/reset_x/reset_x_tb.sv
index d54e8c3..ee73531 100644
--- a/tb/reset_x/reset_x_tb.sv
+++ b/tb/reset_x/reset_x_tb.sv
@@ -20,7 +20,7 @@ module reset_x_tb;
                                                   "MBIST_CTRL", "MBIST_FAIL", "MBIST_CYCLES"};
   localparam logic [11:0] REGISTER_ADDRESS [REGISTERS] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014,
                                                            12'h020, 12'h024, 12'h028};
-  localparam logic [31:0] REGISTER_RESET [REGISTERS] = '{32'h4954_5801, 32'h0000_0001, 32'h0, 32'h0, 32'h0, 32'h0,
+  localparam logic [31:0] REGISTER_RESET [REGISTERS] = '{32'h4954_5802, 32'h0000_0001, 32'h0, 32'h0, 32'h0, 32'h0,
                                                          32'h0, 32'h0, 32'h0};
 
   localparam int CONTROLS = 4;
