--- a/rtl/sample_port.sv
+++ b/rtl/sample_port.sv
@@ -1,5 +1,5 @@
 // ---------------------------------------------------------------------------
-// sample_port.sv  Sample input register beside the west pins
+// sample_port.sv  Pin and port registers of a sample bus
 // ---------------------------------------------------------------------------
 
 module sample_port (
@@ -17,32 +17,57 @@
 );
 
   // ---------------------------------------------------------------------------
-  // Strobe
+  // Pin stage
   // ---------------------------------------------------------------------------
+  // These registers stand at the west pins, and the port stage below stands
+  // beside the capture logic in the link's channel.
+  logic        pin_valid;
+  logic [95:0] pin_data;
+  logic        clk_pin;
+
   always_ff @(posedge clk) begin
     if (rst) begin
-      port_valid <= 1'b0;
+      pin_valid <= 1'b0;
     end else begin
-      port_valid <= smp_valid;
+      pin_valid <= smp_valid;
     end
   end
 
+  clock_gate u_gate_pin (
+    .clk         (clk),
+    .enable      (rst | smp_valid),
+    .test_enable (test_enable),
+    .gated_clk   (clk_pin)
+  );
+
+  always_ff @(posedge clk_pin) begin
+    pin_data <= smp_data;
+  end
+
   // ---------------------------------------------------------------------------
-  // Sample and gain code
+  // Port stage
   // ---------------------------------------------------------------------------
-  // The gain code is taken in the strobe's own cycle, as the buffer entry
-  // asks, and is held with the sample while the detector reads it.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      port_valid <= 1'b0;
+    end else begin
+      port_valid <= pin_valid;
+    end
+  end
+
+  // The gain code is taken in the cycle that the strobe reaches this stage,
+  // and is held with the sample while the detector reads it.
   logic clk_data;
 
   clock_gate u_gate_data (
     .clk         (clk),
-    .enable      (rst | smp_valid),
+    .enable      (rst | pin_valid),
     .test_enable (test_enable),
     .gated_clk   (clk_data)
   );
 
   always_ff @(posedge clk_data) begin
-    port_data <= smp_data;
+    port_data <= pin_data;
     port_gain <= gain_code;
   end
 
