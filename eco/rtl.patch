diff --git a/rtl/slice/receive_path.sv b/rtl/slice/receive_path.sv
index 39e1889..cc8172f 100644
--- a/rtl/slice/receive_path.sv
+++ b/rtl/slice/receive_path.sv
@@ -27,6 +27,7 @@ module receive_path
   logic [2*COMPLEX_BITS-1:0]        difference_next;
   logic [2*COMPLEX_BITS-1:0]        difference;
   logic [2*COMPLEX_BITS-1:0]        crossing;
+  logic [2*COMPLEX_BITS-1:0]        symmetric;
   logic [3:1]                       strobe;
 
   // pin registers; the sample register takes the bus only with a strobe
@@ -115,8 +116,19 @@ module receive_path
     .gated_clk (output_clk)
   );
 
+  // symmetric saturation: the most negative value leaves one step higher,
+  // so that every output has a negation
+  for (genvar part = 0; part < PARTS; part++) begin : g_symmetric
+    logic [SAMPLE_BITS-1:0] value;
+    logic                   most_negative;
+
+    assign value = crossing[SAMPLE_BITS*part +: SAMPLE_BITS];
+    assign most_negative = value[SAMPLE_BITS-1:1] == {1'b1, {(SAMPLE_BITS-2){1'b0}}};
+    assign symmetric[SAMPLE_BITS*part +: SAMPLE_BITS] = {value[SAMPLE_BITS-1:1], value[0] | most_negative};
+  end
+
   always_ff @(posedge output_clk) begin
-    rx_out_data <= crossing;
+    rx_out_data <= symmetric;
   end
 
 endmodule
diff --git a/rtl/top/control_registers.sv b/rtl/top/control_registers.sv
index ce8450e..34a075f 100644
--- a/rtl/top/control_registers.sv
+++ b/rtl/top/control_registers.sv
@@ -31,6 +31,9 @@ module control_registers
   localparam logic [1:0] STATUS = 2'd2;
   localparam logic [1:0] IDENT = 2'd3;
 
+  // count of metal-only changes since release 1.1
+  localparam logic [3:0] METAL_REVISION = 4'd1;
+
   logic        take;
   logic        take_local;
   logic        take_bus;
@@ -78,7 +81,7 @@ module control_registers
     case (request_address[1:0])
       CONTROL:    local_rdata = {31'd0, enable};
       SET_SELECT: local_rdata = {29'd0, set_select};
-      STATUS:     local_rdata = {23'd0, write_dropped, 2'd0, writes_pending, switch_pending, 1'b0, set_in_use};
+      STATUS:     local_rdata = {16'd0, METAL_REVISION, 3'd0, write_dropped, 2'd0, writes_pending, switch_pending, 1'b0, set_in_use};
       IDENT:      local_rdata = {16'h5343, 8'(LANES), 8'(ORDERS)};
     endcase
   end
