--- a/rtl/belluno_fec.sv
+++ b/rtl/belluno_fec.sv
@@ -69,6 +69,7 @@
 
   logic [15:0]                           am_interval;
   logic                                  poison_enable;
+  logic                                  poison_all;
   logic                                  config_valid;
 
   logic                                  spine_ring_ready;
@@ -163,6 +164,7 @@
     .codeword_error       (codeword_error),
     .codeword_error_valid (codeword_error_valid),
     .poison_enable        (poison_enable),
+    .poison_all           (poison_all),
     .poison               (poison),
     .poison_valid         (poison_valid)
   );
@@ -211,6 +213,7 @@
     .codeword_error_valid (error_valid),
     .am_interval          (am_interval),
     .poison_enable        (poison_enable),
+    .poison_all           (poison_all),
     .config_valid         (config_valid)
   );
 
--- a/rtl/poison_broadcast.sv
+++ b/rtl/poison_broadcast.sv
@@ -9,6 +9,7 @@
   input  logic [1:0]      codeword_error,
   input  logic            codeword_error_valid,
   input  logic            poison_enable,
+  input  logic            poison_all,
 
   // One copy per partition, placed at its port
   output logic [3:0][1:0] poison,
@@ -17,7 +18,8 @@
 
   logic [1:0] poison_next;
 
-  assign poison_next = codeword_error & {2{codeword_error_valid & poison_enable}};
+  // Forced poison marks both codewords of every pair, in error or not
+  assign poison_next = {2{codeword_error_valid}} & ((codeword_error & {2{poison_enable}}) | {2{poison_all}});
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
--- a/rtl/spine_registers.sv
+++ b/rtl/spine_registers.sv
@@ -28,6 +28,7 @@
   input  logic        codeword_error_valid,
   output logic [15:0] am_interval,
   output logic        poison_enable,
+  output logic        poison_all,
   output logic        config_valid
 );
 
@@ -42,9 +43,9 @@
   localparam logic [7:0]  ADDRESS_ALIGN_LOSS_COUNT = 8'h07;
   localparam logic [15:0] ID_VALUE                 = 16'hFEC4;
 
-  // Configuration word: counter clears, interval, poison enable
-  localparam int          CONFIG_WIDTH = 20;
-  localparam logic [19:0] CONFIG_RESET = {3'b000, AM_INTERVAL_RESET, 1'b1};
+  // Configuration word: forced poison, counter clears, interval, poison enable
+  localparam int          CONFIG_WIDTH = 21;
+  localparam logic [20:0] CONFIG_RESET = {1'b0, 3'b000, AM_INTERVAL_RESET, 1'b1};
 
   // Status word: three counters, skew, five status bits
   localparam int STATUS_WIDTH = 65;
@@ -53,6 +54,7 @@
   logic                    interval_write;
   logic                    bank_clock;
   logic                    poison_enable_register;
+  logic                    poison_all_register;
   logic [15:0]             am_interval_register;
   logic [2:0]              clear_write;
   logic [2:0]              clear_pending;
@@ -89,10 +91,12 @@
   always_ff @(posedge bank_clock) begin
     if (!ring_reset_n) begin
       poison_enable_register <= 1'b1;
+      poison_all_register    <= 1'b0;
       am_interval_register   <= AM_INTERVAL_RESET;
     end else begin
       if (control_write) begin
         poison_enable_register <= register_write_data[0];
+        poison_all_register    <= register_write_data[1];
       end
       if (interval_write) begin
         am_interval_register <= register_write_data;
@@ -117,7 +121,7 @@
   // Crossing
   // ==========================================================================
 
-  assign config_in = {clear_pending, am_interval_register, poison_enable_register};
+  assign config_in = {poison_all_register, clear_pending, am_interval_register, poison_enable_register};
 
   register_crossing #(
     .CONFIG_WIDTH (CONFIG_WIDTH),
@@ -142,6 +146,7 @@
   // ==========================================================================
 
   assign poison_enable = config_out[0];
+  assign poison_all    = config_out[20];
   assign am_interval   = config_out[16:1];
   assign clear         = config_out[19:17] & {3{config_update}};
 
@@ -215,7 +220,7 @@
   always_comb begin
     case (register_address)
       ADDRESS_ID:               register_read_data = ID_VALUE;
-      ADDRESS_CONTROL:          register_read_data = {15'h0000, poison_enable_register};
+      ADDRESS_CONTROL:          register_read_data = {14'h0000, poison_all_register, poison_enable_register};
       ADDRESS_AM_INTERVAL:      register_read_data = am_interval_register;
       ADDRESS_STATUS:           register_read_data = {11'h000, status_out[4:0]};
       ADDRESS_SKEW:             register_read_data = {4'h0, status_out[16:5]};
