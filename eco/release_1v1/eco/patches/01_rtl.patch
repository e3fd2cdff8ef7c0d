--- a/rtl/blc_backward_pass.sv
+++ b/rtl/blc_backward_pass.sv
@@ -31,7 +31,8 @@
 
   output logic        table_write,
   output logic [8:0]  table_address,
-  output logic [31:0] table_data
+  output logic [31:0] table_data,
+  output logic        table_clipped
 );
 
   localparam int LIVE_STAGE  = 4;
@@ -184,4 +185,11 @@
   assign table_address = write_address[WRITE_STAGE];
   assign table_data    = {result_held_re, result};
 
+  // Full-scale entry, saturated or exact
+  function automatic logic full_scale(input logic [15:0] value);
+    return value == 16'h7fff || value == 16'h8000;
+  endfunction
+
+  assign table_clipped = table_write & (full_scale(result_held_re) | full_scale(result));
+
 endmodule
--- a/rtl/blc_core.sv
+++ b/rtl/blc_core.sv
@@ -46,7 +46,7 @@
   logic               pass_hold;
   logic               mode_b;
   logic [8:0]         window_length;
-  logic [2:0]         status_clear;
+  logic [3:0]         status_clear;
   logic               gain_write;
   logic [8:0]         gain_write_address;
   logic [15:0]        gain_write_data;
@@ -204,6 +204,7 @@
   logic        table_write;
   logic [8:0]  table_write_address;
   logic [31:0] table_write_data;
+  logic        table_clipped;
   logic [31:0] table0_read_data;
   logic [31:0] table1_read_data;
   logic        table_valid;
@@ -237,7 +238,8 @@
     .live_data         (live_read_data),
     .table_write       (table_write),
     .table_address     (table_write_address),
-    .table_data        (table_write_data)
+    .table_data        (table_write_data),
+    .table_clipped     (table_clipped)
   );
 
   // ==========================================================================
@@ -287,6 +289,7 @@
     .mode_b                     (mode_b),
     .window_lowpass             (window_lowpass),
     .status_clear               (status_clear),
+    .table_clipped              (table_clipped),
     .marker                     (marker),
     .window_close               (window_close),
     .closed_bank                (closed_bank),
--- a/rtl/blc_core_control.sv
+++ b/rtl/blc_core_control.sv
@@ -13,7 +13,8 @@
   input  logic        pass_hold,
   input  logic        mode_b,
   input  logic [15:0] window_lowpass,
-  input  logic [2:0]  status_clear,
+  input  logic [3:0]  status_clear,
+  input  logic        table_clipped,
 
   input  logic        marker,
   input  logic        window_close,
@@ -295,6 +296,7 @@
   logic overflow_seen;
   logic abandoned_seen;
   logic realigned_seen;
+  logic clipped_seen;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -303,6 +305,7 @@
       overflow_seen  <= 1'b0;
       abandoned_seen <= 1'b0;
       realigned_seen <= 1'b0;
+      clipped_seen   <= 1'b0;
       status         <= 16'd0;
     end else begin
       mute <= ~table_valid | switch_mute;
@@ -317,8 +320,9 @@
       overflow_seen  <= ingress_overflow | (overflow_seen  & ~status_clear[0]);
       abandoned_seen <= window_abandoned | (abandoned_seen & ~status_clear[1]);
       realigned_seen <= egress_restart   | (realigned_seen & ~status_clear[2]);
+      clipped_seen   <= table_clipped    | (clipped_seen   & ~status_clear[3]);
 
-      status <= {7'd0, realigned_seen, 2'b00, abandoned_seen, overflow_seen,
+      status <= {6'd0, clipped_seen, realigned_seen, 2'b00, abandoned_seen, overflow_seen,
                  ~switch_idle, mute, mode, table_valid};
     end
   end
--- a/rtl/blc_settings.sv
+++ b/rtl/blc_settings.sv
@@ -19,7 +19,7 @@
   output logic               pass_hold,
   output logic               mode_b,
   output logic [8:0]         window_length,
-  output logic [2:0]         status_clear,
+  output logic [3:0]         status_clear,
 
   output logic               gain_write,
   output logic [8:0]         gain_address,
@@ -76,8 +76,8 @@
   assign gain_data    = command_data;
 
   assign status_clear = (command_valid && command_address == STATUS_CLEAR)
-                        ? {command_data[8], command_data[5], command_data[4]}
-                        : 3'b000;
+                        ? {command_data[9], command_data[8], command_data[5], command_data[4]}
+                        : 4'b0000;
 
   // ==========================================================================
   // Applied settings
