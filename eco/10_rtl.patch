diff --git a/design.json b/design.json
index b4a595c..590ec4b 100644
--- a/design.json
+++ b/design.json
@@ -15,6 +15,7 @@
     "rtl/gpm_sequencer.v",
     "rtl/gpm_regs.v",
     "rtl/gpm_chain.v",
+    "rtl/gpm_record_count.v",
     "rtl/gpm_refine.v",
     "models/fakeram_256x128.v",
     "models/fakeram7_64x256.v"
diff --git a/rtl/gpm_chain.v b/rtl/gpm_chain.v
index 8f89fc7..fbe36ab 100644
--- a/rtl/gpm_chain.v
+++ b/rtl/gpm_chain.v
@@ -13,7 +13,8 @@ module gpm_chain (
 
     input         local_valid,
     input  [63:0] local_data,
-    output        local_taken
+    output        local_taken,
+    output        local_sent
 );
 
     // SOUTH INPUT REGISTERS
@@ -85,6 +86,7 @@ module gpm_chain (
 
     reg        north_valid;
     reg [63:0] north_data;
+    reg        north_local;             // north register holds this block's own record
 
     always @(posedge clk) begin
         if (rst)
@@ -94,13 +96,16 @@ module gpm_chain (
     end
 
     always @(posedge clk) begin
-        if (send)
+        if (send) begin
             north_data <= send_pass ? fifo_head : local_data;
+            north_local <= send_local;
+        end
     end
 
     assign chain_n_valid = north_valid;
     assign chain_n_data = north_data;
     assign local_taken = send_local;
+    assign local_sent = north_valid & north_local;
 
     // SOUTH CREDIT GRANT
 
diff --git a/rtl/gpm_record_count.v b/rtl/gpm_record_count.v
new file mode 100644
--- /dev/null
+++ b/rtl/gpm_record_count.v
@@ -0,0 +1,52 @@
+// Counters of the local records and error records that the block sends on chain_n.
+module gpm_record_count (
+    input         clk,
+    input         clear,                // register domain reset, from clk_cfg
+    input         record_sent,
+    input  [63:0] record_data,
+    output [31:0] records,
+    output [31:0] errors
+);
+
+    // The record count is kept in two halves, and whether the lower half is
+    // full is kept in a register. The upper half then counts on that flag, so
+    // no path runs through a 32-bit increment at 1.125 GHz. The error count
+    // keeps its saturation the same way.
+
+    reg [15:0] record_low;
+    reg [15:0] record_high;
+    reg        record_low_full;         // record_low holds 16'hFFFF
+    reg [15:0] error_count;
+    reg        error_full;              // error_count holds 16'hFFFF
+    reg [15:0] error_tag;
+
+    wire error_sent = record_sent & record_data[47];
+
+    always @(posedge clk) begin
+        if (clear) begin
+            record_low <= 16'd0;
+            record_high <= 16'd0;
+            record_low_full <= 1'b0;
+            error_count <= 16'd0;
+            error_full <= 1'b0;
+            error_tag <= 16'd0;
+        end else begin
+            if (record_sent) begin
+                record_low <= record_low + 16'd1;
+                record_low_full <= (record_low == 16'hFFFE);
+            end
+            if (record_sent & record_low_full)
+                record_high <= record_high + 16'd1;
+            if (error_sent & ~error_full) begin
+                error_count <= error_count + 16'd1;
+                error_full <= (error_count == 16'hFFFE);
+            end
+            if (error_sent)
+                error_tag <= record_data[63:48];
+        end
+    end
+
+    assign records = {record_high, record_low};
+    assign errors = {error_tag, error_count};
+
+endmodule
diff --git a/rtl/gpm_refine.v b/rtl/gpm_refine.v
index 744a2c2..1bbee06 100644
--- a/rtl/gpm_refine.v
+++ b/rtl/gpm_refine.v
@@ -62,6 +62,8 @@ module gpm_refine #(
     // REGISTERS
 
     wire         frame_error;
+    wire [31:0]  records;
+    wire [31:0]  errors;
     wire [15:0]  lambda;
     wire [127:0] split_bits;
     wire [103:0] offset_bits;
@@ -87,6 +89,8 @@ module gpm_refine #(
         .s_axi_rdata   (s_axi_rdata),
         .s_axi_rresp   (s_axi_rresp),
         .frame_error   (frame_error),
+        .records       (records),
+        .errors        (errors),
         .lambda        (lambda),
         .split_bits    (split_bits),
         .offset_bits   (offset_bits)
@@ -517,6 +521,8 @@ module gpm_refine #(
 
     // RESULT CHAIN
 
+    wire record_sent;
+
     gpm_chain u_chain (
         .clk            (clk_core),
         .rst            (rst_core),
@@ -528,7 +534,19 @@ module gpm_refine #(
         .chain_n_credit (chain_n_credit),
         .local_valid    (record_valid),
         .local_data     (record_data),
-        .local_taken    (record_taken)
+        .local_taken    (record_taken),
+        .local_sent     (record_sent)
+    );
+
+    // RECORD COUNTERS
+
+    gpm_record_count u_counters (
+        .clk         (clk_core),
+        .clear       (rst_cfg),
+        .record_sent (record_sent),
+        .record_data (chain_n_data),
+        .records     (records),
+        .errors      (errors)
     );
 
     // Scan chains are stitched by the flow
diff --git a/rtl/gpm_regs.v b/rtl/gpm_regs.v
index 277ee0e..2a23521 100644
--- a/rtl/gpm_regs.v
+++ b/rtl/gpm_regs.v
@@ -22,12 +22,14 @@ module gpm_regs (
     output [1:0]   s_axi_rresp,
 
     input          frame_error,         // from clk_core, held for two of its cycles
+    input  [31:0]  records,             // from clk_core
+    input  [31:0]  errors,
     output [15:0]  lambda,
     output [127:0] split_bits,
     output [103:0] offset_bits
 );
 
-    localparam [31:0] ID_VALUE = 32'h47504D01;
+    localparam [31:0] ID_VALUE = 32'h47504D02;
 
     localparam [9:0] WORD_ID = 10'h000;
     localparam [9:0] WORD_STATUS = 10'h001;
@@ -35,6 +37,8 @@ module gpm_regs (
     localparam [9:0] WORD_COMMIT = 10'h003;
     localparam [9:0] WORD_SPLIT = 10'h004;
     localparam [9:0] WORD_OFFSET = 10'h008;
+    localparam [9:0] WORD_RECORDS = 10'h00C;
+    localparam [9:0] WORD_ERRORS = 10'h00D;
 
     // CHANNEL STATE
 
@@ -191,6 +195,8 @@ module gpm_regs (
             WORD_OFFSET + 1: read_mux = offset_value[63:32];
             WORD_OFFSET + 2: read_mux = offset_value[95:64];
             WORD_OFFSET + 3: read_mux = {24'd0, offset_value[103:96]};
+            WORD_RECORDS:    read_mux = records;
+            WORD_ERRORS:     read_mux = errors;
             default:         read_mux = 32'd0;
         endcase
     end
