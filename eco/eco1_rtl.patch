--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -93,6 +93,31 @@
     end
 
     //--------------------------------------------------------------------------
+    // Frame error
+    //--------------------------------------------------------------------------
+
+    localparam logic [6:0] ADDRESS_STATUS = 7'h05;
+
+    logic frame_error;
+    logic length_error;
+    logic status_address;
+    logic error_clear;
+
+    // In the first idle cycle byte_count is 1, 2 or 4 after a frame of the
+    // wrong length, and 0 when no frame has ended.
+    assign length_error   = ~in_frame & (byte_count != 3'd0) & (byte_count != 3'd3);
+    assign status_address = (address == ADDRESS_STATUS);
+    assign error_clear    = reg_write & status_address & write_data[2];
+
+    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+        if (!ring_rst_n) begin
+            frame_error <= 1'b0;
+        end else begin
+            frame_error <= length_error | (frame_error & ~error_clear);
+        end
+    end
+
+    //--------------------------------------------------------------------------
     // Output register
     //--------------------------------------------------------------------------
 
@@ -101,13 +126,15 @@
 
     assign read_reply = data_byte & target & ~write_command;
 
+    // STATUS bit 2 is the node's own frame error flag, and reads 0 from the
+    // register block.
     always_comb begin
         if (!in_frame) begin
             next_data = 8'h00;
         end else if (hop_byte) begin
             next_data = in_data - 8'd1;
         end else if (read_reply) begin
-            next_data = reg_read_data;
+            next_data = reg_read_data | {5'b00000, status_address & frame_error, 2'b00};
         end else begin
             next_data = in_data;
         end
