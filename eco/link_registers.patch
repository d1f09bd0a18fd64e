--- a/rtl/link_registers.v
+++ b/rtl/link_registers.v
@@ -39,6 +39,7 @@
   localparam [7:0] ADDR_CORR_CW   = 8'h03;
   localparam [7:0] ADDR_UNCORR_CW = 8'h04;
   localparam [7:0] ADDR_LOCK_LOSS = 8'h05;
+  localparam [7:0] ADDR_HOLD      = 8'h06;
 
   reg [1:0]  control;
   reg        status_locked;
@@ -46,6 +47,7 @@
   reg [15:0] corr_cw_count;
   reg [15:0] uncorr_cw_count;
   reg [15:0] lock_loss_count;
+  reg        counter_hold;
 
   reg        pending;
   reg [7:0]  pend_status;
@@ -60,9 +62,11 @@
   wire [7:0] req_addr   = req_word[23:16];
   wire [7:0] req_tag    = req_word[63:56];
   wire       take       = req_valid & ~pending;
-  wire       addr_known = (req_addr <= ADDR_LOCK_LOSS);
-  wire       read_ok    = (req_opcode == OP_READ) & addr_known;
-  wire       write_ok   = (req_opcode == OP_WRITE) & (req_addr == ADDR_CONTROL);
+  wire       addr_known    = (req_addr <= ADDR_HOLD);
+  wire       read_ok       = (req_opcode == OP_READ) & addr_known;
+  wire       write_control = (req_opcode == OP_WRITE) & (req_addr == ADDR_CONTROL);
+  wire       write_hold    = (req_opcode == OP_WRITE) & (req_addr == ADDR_HOLD);
+  wire       write_ok      = write_control | write_hold;
 
   wire send = pending & resp_ready;
 
@@ -107,16 +111,23 @@
     end
   endgenerate
 
-  // control takes a write at the request edge
+  // control and counter hold take a write at the request edge
   always @(posedge clk_h) begin
     if (rst_cfg)
       control <= 2'b11;
-    else if (take & write_ok)
+    else if (take & write_control)
       control <= req_word[25:24];
   end
 
   always @(posedge clk_h) begin
     if (rst_cfg)
+      counter_hold <= 1'b0;
+    else if (take & write_hold)
+      counter_hold <= req_word[24];
+  end
+
+  always @(posedge clk_h) begin
+    if (rst_cfg)
       status_locked <= 1'b0;
     else
       status_locked <= locked;
@@ -132,6 +143,7 @@
       ADDR_CORR_CW:   read_value = corr_cw_count;
       ADDR_UNCORR_CW: read_value = uncorr_cw_count;
       ADDR_LOCK_LOSS: read_value = lock_loss_count;
+      ADDR_HOLD:      read_value = {15'd0, counter_hold};
       default:        read_value = 16'd0;
     endcase
   end
@@ -144,10 +156,16 @@
   // counters clear at the sending edge but keep an increment from that edge
   wire clear_read = send & (pend_status == ST_READ);
 
-  wire [16:0] add_corr_sym   = {14'd0, corr_evt ? corr_symbols : 3'd0};
-  wire [16:0] add_corr_cw    = {16'd0, corr_evt & (corr_symbols != 3'd0)};
-  wire [16:0] add_uncorr_cw  = {16'd0, uncorr_evt};
-  wire [16:0] add_lock_loss  = {16'd0, lock_lost_evt};
+  // events add nothing while the hold bit is set. the registered bit gates them, so an event at the edge that
+  // writes the bit is counted by its old value
+  wire corr_counted      = corr_evt & ~counter_hold;
+  wire uncorr_counted    = uncorr_evt & ~counter_hold;
+  wire lock_lost_counted = lock_lost_evt & ~counter_hold;
+
+  wire [16:0] add_corr_sym   = {14'd0, corr_counted ? corr_symbols : 3'd0};
+  wire [16:0] add_corr_cw    = {16'd0, corr_counted & (corr_symbols != 3'd0)};
+  wire [16:0] add_uncorr_cw  = {16'd0, uncorr_counted};
+  wire [16:0] add_lock_loss  = {16'd0, lock_lost_counted};
 
   wire [16:0] next_corr_sym  = (clear_read & (pend_addr == ADDR_CORR_SYM)  ? 17'd0 : {1'b0, corr_sym_count})  + add_corr_sym;
   wire [16:0] next_corr_cw   = (clear_read & (pend_addr == ADDR_CORR_CW)   ? 17'd0 : {1'b0, corr_cw_count})   + add_corr_cw;
