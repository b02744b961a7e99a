--- a/rtl/fw_bank.sv
+++ b/rtl/fw_bank.sv
@@ -896,6 +896,7 @@
   // Fit limit and the drops that depend on the context only
   logic [2:0]              e4_stride_code;
   logic [3:0]              e4_buffer_code;
+  logic                    e4_headroom;
   logic [OFFSET_W-1:0]     e4_mask;
   logic [OFFSET_W-1:0]     e4_room;
   logic [STRIDE_CNT_W-1:0] e4_strides;
@@ -903,14 +904,17 @@
 
   assign e4_stride_code = e4_context[CTX_STRIDE_LSB +: 3];
   assign e4_buffer_code = e4_context[CTX_BUFFER_LSB +: 4];
+  assign e4_headroom    = e4_context[CTX_HEADROOM_BIT];
   assign e4_mask        = ~({OFFSET_W{1'b1}} << e4_buffer_code);
   assign e4_room        = ~OFFSET_W'(e4_below >> e4_stride_code) & e4_mask;
   assign e4_strides     = e4_strides_by_code[e4_stride_code];
 
   // Codes above 11 are refused at the register port. Such a queue drops.
+  // With headroom a packet of a whole buffer has no room left and drops.
   assign e4_pre_drop = ~e4_context[CTX_ENABLE_BIT]
                      | (e4_buffer_code > 4'(MAX_BUFFER_CODE))
-                     | (e4_width_by_code[e4_stride_code] > e4_buffer_code);
+                     | (e4_width_by_code[e4_stride_code] > e4_buffer_code)
+                     | (e4_headroom & (e4_room == '0));
 
   // ==========================================================================
   // E5: placement and offset loop
@@ -1432,8 +1436,8 @@
     e5_context  <= e4_context;
     e5_length   <= e4_length;
     e5_flags    <= e4_payload[DESC_FLAGS_LSB +: FLAGS_W];
-    e5_strides  <= e4_strides;
-    e5_limit    <= e4_room;
+    e5_strides  <= e4_strides + STRIDE_CNT_W'(e4_headroom);
+    e5_limit    <= e4_room - OFFSET_W'(e4_headroom);
   end
 
   fw_clock_gate u_gate_e5_side (
