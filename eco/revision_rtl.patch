--- rtl/hclk_registers.sv
+++ rtl/hclk_registers.sv
@@ -1,4 +1,4 @@
-// Registers in hclk: ID, STATUS and SCRATCH
+// Registers in hclk: ID, STATUS, SCRATCH and REVISION
 module hclk_registers (
   input  logic        clock,
   input  logic        reset,
@@ -14,6 +14,7 @@
 );
 
   localparam logic [31:0] IDENTIFIER = 32'h5245_4941;
+  localparam logic [3:0] REVISION = 4'd2;
 
   logic config_lost;
   logic [31:0] scratch;
@@ -39,6 +40,7 @@
       6'd0: read_data = IDENTIFIER;
       6'd1: read_data = {24'd0, done, 1'b0, trigger_flag, dp_reset_seen, config_lost};
       6'd2: read_data = scratch;
+      6'd3: read_data = {28'd0, REVISION};
       default: read_data = '0;
     endcase
   end
