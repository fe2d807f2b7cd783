diff --git a/rtl/gpm_refine.v b/rtl/gpm_refine.v
index 0c8b126..1130da9 100644
--- a/rtl/gpm_refine.v
+++ b/rtl/gpm_refine.v
@@ -62,6 +62,7 @@ module gpm_refine #(
     // REGISTERS
 
     wire         frame_error;
+    wire         busy;
     wire [31:0]  records;
     wire [31:0]  errors;
     wire [15:0]  lambda;
@@ -89,6 +90,7 @@ module gpm_refine #(
         .s_axi_rdata   (s_axi_rdata),
         .s_axi_rresp   (s_axi_rresp),
         .frame_error   (frame_error),
+        .busy          (busy),
         .records       (records),
         .errors        (errors),
         .lambda        (lambda),
@@ -555,6 +557,13 @@ module gpm_refine #(
         .errors      (errors)
     );
 
+    // BUSY
+
+    // Slots are taken and freed in turn, so the sequencer's slot is the older
+    // one whenever either is held, and run_busy alone covers both. record_sent
+    // keeps BUSY up while the last record is on chain_n.
+    assign busy = run_busy | record_sent;
+
     // Scan chains are stitched by the flow
     assign scan_out = 8'd0;
 
diff --git a/rtl/gpm_regs.v b/rtl/gpm_regs.v
index 2a23521..ed8d51c 100644
--- a/rtl/gpm_regs.v
+++ b/rtl/gpm_regs.v
@@ -22,6 +22,7 @@ module gpm_regs (
     output [1:0]   s_axi_rresp,
 
     input          frame_error,         // from clk_core, held for two of its cycles
+    input          busy,                // from clk_core
     input  [31:0]  records,             // from clk_core
     input  [31:0]  errors,
     output [15:0]  lambda,
@@ -29,7 +30,7 @@ module gpm_regs (
     output [103:0] offset_bits
 );
 
-    localparam [31:0] ID_VALUE = 32'h47504D02;
+    localparam [31:0] ID_VALUE = 32'h47504D03;
 
     localparam [9:0] WORD_ID = 10'h000;
     localparam [9:0] WORD_STATUS = 10'h001;
@@ -185,7 +186,7 @@ module gpm_regs (
     always @(*) begin
         case (s_axi_araddr[11:2])
             WORD_ID:         read_mux = ID_VALUE;
-            WORD_STATUS:     read_mux = {31'd0, frame_error_flag};
+            WORD_STATUS:     read_mux = {30'd0, busy, frame_error_flag};
             WORD_LAMBDA:     read_mux = {16'd0, lambda_value};
             WORD_SPLIT:      read_mux = split_value[31:0];
             WORD_SPLIT + 1:  read_mux = split_value[63:32];
