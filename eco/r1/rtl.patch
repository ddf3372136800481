--- a/rtl/tac_apb.sv
+++ b/rtl/tac_apb.sv
@@ -43,7 +43,7 @@
   localparam logic [11:0] ADDRESS_LOG_LO      = 12'h010;
   localparam logic [11:0] ADDRESS_LOG_HI      = 12'h014;
 
-  localparam logic [31:0] ID_VALUE            = 32'h5441_4301;
+  localparam logic [31:0] ID_VALUE            = 32'h5441_4302;
 
   logic        setup;
   logic        access;
@@ -68,7 +68,9 @@
   logic        clear_write_q;
   logic        take_q;
   logic        decoded_q;
-  logic [33:0] unused_bits;
+  logic        filled_q;
+  logic        filled_clear;
+  logic [32:0] unused_bits;
 
   // ======================================================================
   // Decode in the setup phase
@@ -97,8 +99,10 @@
                | (pwrite & is_read_only)
                | (~pwrite & is_log & ~record_ready);
 
-  // status
-  assign status = {22'd0, power_good, power_lost, 2'd0, power_state, 2'd0, log_full, record_ready};
+  // status: LOG_FILLED is the sticky flag ORed with the synchronized full
+  // flag, so the first read that shows LOG_FULL shows LOG_FILLED too.
+  assign status = {22'd0, power_good, power_lost, 2'd0, power_state, 1'b0, filled_q | log_full,
+                   log_full, record_ready};
 
   always_comb begin
     read_value = '0;
@@ -145,6 +149,23 @@
   end
 
   // ======================================================================
+  // LOG_FILLED
+  // ======================================================================
+
+  // Set at every edge with the full flag, cleared by a POWER_CLEAR write
+  // with bit 1 in byte 0 unless the flag is set in the same cycle, and
+  // reset with the APB registers only.
+  assign filled_clear = access & clear_write_q & pstrb[0] & pwdata[1];
+
+  always_ff @(posedge pclk) begin
+    if (!rst_n) begin
+      filled_q <= 1'b0;
+    end else begin
+      filled_q <= log_full | (filled_q & ~filled_clear);
+    end
+  end
+
+  // ======================================================================
   // Effects at the end of the access phase
   // ======================================================================
 
@@ -154,7 +175,7 @@
   assign power_clear    = access & clear_write_q & pstrb[0] & pwdata[0];
 
   // only byte 0 holds writable bits
-  assign unused_bits = {pwdata[31:1], pstrb[3:1]};
+  assign unused_bits = {pwdata[31:2], pstrb[3:1]};
 
   assign prdata  = read_data_q;
   assign pready  = 1'b1;
--- a/rtl/tac_tap.sv
+++ b/rtl/tac_tap.sv
@@ -45,7 +45,7 @@
   localparam logic [3:0] INSTRUCTION_NETWORK = 4'b0011;
   localparam logic [3:0] IR_CAPTURE_VALUE    = 4'b0101;
   localparam logic [3:0] SELECT_RESET_VALUE  = 4'b1000;
-  localparam logic [31:0] IDCODE_VALUE       = 32'h0A7C_0001;
+  localparam logic [31:0] IDCODE_VALUE       = 32'h1A7C_0001;
 
   logic [3:0]  state;
   logic [3:0]  state_next;
