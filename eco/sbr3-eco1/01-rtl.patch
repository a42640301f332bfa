--- a/rtl/sbr_ahb.sv
+++ b/rtl/sbr_ahb.sv
@@ -30,7 +30,8 @@
   input  logic [31:0]                ahb_op_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5342_5200 + 32'(NUM_PIPES);
+  localparam logic [3:0] REVISION = 4'd1;        // ID[7:4], ECO 1
+  localparam logic [31:0] ID_VALUE = {24'h53_4252, REVISION, 4'(NUM_PIPES)};
   localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
   localparam logic [1:0] HTRANS_SEQ = 2'b11;
 
--- a/rtl/sbr_spread.sv
+++ b/rtl/sbr_spread.sv
@@ -125,11 +125,12 @@
     squash <= selected.squash;
   end
 
+  // Tag 0 for a flagged TTI.
   always_ff @(posedge settings_clk or negedge rst_n) begin
     if (!rst_n) begin
       can_tag <= '0;
     end else begin
-      can_tag <= selected.out_tag;
+      can_tag <= selected.squash ? '0 : selected.out_tag;
     end
   end
 
