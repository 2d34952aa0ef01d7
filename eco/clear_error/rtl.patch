--- a/rtl/rdoq_packet_decoder.sv
+++ b/rtl/rdoq_packet_decoder.sv
@@ -1,5 +1,6 @@
 // ----------------------------------------------------------------------------
 // rdoq_packet_decoder.sv : input port, packet parse and error flag
+// (release 1.3: the clear-error packet, type 0x6, clears the flag)
 // ----------------------------------------------------------------------------
 
 module rdoq_packet_decoder (
@@ -48,6 +49,7 @@
   localparam logic [3:0] TYPE_CONTEXT = 4'h2;
   localparam logic [3:0] TYPE_SCALE   = 4'h3;
   localparam logic [3:0] TYPE_LAMBDA  = 4'h4;
+  localparam logic [3:0] TYPE_CLEAR   = 4'h6;
 
   // ==========================================================================
   // Port registers
@@ -155,6 +157,7 @@
   logic         take_block_header;
   logic         take_config_header;
   logic         take_other_header;
+  logic         take_clear;
   logic         load_beat;
   logic         take_config_beat;
   logic         final_beat;
@@ -265,9 +268,14 @@
   // Errors
   // ==========================================================================
 
+  // A clear-error packet is a type 0x6 header with in_last set. It is
+  // taken as an unknown type is, in input order, and clears the flag
+  // instead of setting it. Without in_last it is an unknown type.
+  assign take_clear = take_other_header & (head_type == TYPE_CLEAR) & head_last;
+
   always_comb begin
     error_set = 1'b0;
-    if (take_other_header) begin
+    if (take_other_header && !take_clear) begin
       error_set = 1'b1;
     end
     if ((take_block_header || take_config_header) && head_last) begin
@@ -286,6 +294,8 @@
       status_error <= 1'b0;
     end else if (error_set) begin
       status_error <= 1'b1;
+    end else if (take_clear) begin
+      status_error <= 1'b0;
     end
   end
 
