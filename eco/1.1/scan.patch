diff -ru a/tests/scan/scan_cells.v b/tests/scan/scan_cells.v
--- a/tests/scan/scan_cells.v
+++ b/tests/scan/scan_cells.v
@@ -20,6 +20,19 @@
   always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
 endmodule
 
+// release 1.1's ECO flip-flops (order frontier and its companions) have no scan twin and sit on no chain
+module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
+  always @(posedge CLK) QN <= #0.01 ~D;
+endmodule
+
+module DFFHQNx2_ASAP7_75t_R (output reg QN, input D, input CLK);
+  always @(posedge CLK) QN <= #0.01 ~D;
+endmodule
+
+module DFFHQNx3_ASAP7_75t_R (output reg QN, input D, input CLK);
+  always @(posedge CLK) QN <= #0.01 ~D;
+endmodule
+
 module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
   always @(posedge CLK or negedge RESETN or negedge SETN) begin
     if (!RESETN) QN <= #0.01 1'b1;
