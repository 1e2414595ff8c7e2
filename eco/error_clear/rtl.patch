--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -55,7 +55,7 @@
     localparam logic [11:0] ADDRESS_ERROR_COUNT   = 12'h024;
     localparam logic [11:0] ADDRESS_INPUT_PACKETS = 12'h028;
 
-    localparam logic [31:0] ID_VALUE              = 32'h5756_4401;
+    localparam logic [31:0] ID_VALUE              = 32'h5756_4402;
     localparam logic [3:0]  TILES_RESET           = 4'd8;
     localparam logic [11:0] ROWS_RESET            = 12'd1080;
 
@@ -290,7 +290,6 @@
             end
             ADDRESS_ERROR_COUNT: begin
                 read_value[15:0] = error_count;
-                address_writable = 1'b0;
             end
             ADDRESS_INPUT_PACKETS: begin
                 read_value[15:0] = input_packets;
@@ -406,9 +405,14 @@
     // ==== Counters ===========================================================
 
     logic [PENDING_BITS:0] error_increment;
+    logic                  error_count_clear;
 
     assign error_increment = arrived_count[EVENT_HEADER_ERROR] + arrived_count[EVENT_DECODE_ERROR];
 
+    // Any write clears ERROR_COUNT, whatever its data and strobes. Errors
+    // that arrive in the cycle of the write are counted from zero.
+    assign error_count_clear = write_strobe && apb_paddr == ADDRESS_ERROR_COUNT;
+
     always_ff @(posedge pclk or negedge presetn_synced) begin
         if (!presetn_synced) begin
             pair_count    <= '0;
@@ -418,7 +422,11 @@
         end else begin
             pair_count    <= pair_count    + 16'(arrived_count[EVENT_PAIR_DONE]);
             section_count <= section_count + 16'(arrived_count[EVENT_SECTION_DONE]);
-            error_count   <= error_count   + 16'(error_increment);
+            if (error_count_clear) begin
+                error_count <= 16'(error_increment);
+            end else begin
+                error_count <= error_count + 16'(error_increment);
+            end
             input_packets <= input_packets + 16'(arrived_count[EVENT_INPUT_PACKET]);
         end
     end
