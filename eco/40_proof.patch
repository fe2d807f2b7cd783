diff --git a/tests/formal/record_count.sby b/tests/formal/record_count.sby
new file mode 100644
index 0000000..c719ee9
--- /dev/null
+++ b/tests/formal/record_count.sby
@@ -0,0 +1,21 @@
+[tasks]
+prove
+cover
+
+[options]
+prove: mode prove
+prove: depth 4
+cover: mode cover
+cover: depth 4
+
+[engines]
+smtbmc yices
+
+[script]
+read -formal gpm_record_count.v
+read -formal record_count_check.sv
+prep -top record_count_check
+
+[files]
+../../rtl/gpm_record_count.v
+record_count_check.sv
diff --git a/tests/formal/record_count_check.sv b/tests/formal/record_count_check.sv
new file mode 100644
index 0000000..6ef484d
--- /dev/null
+++ b/tests/formal/record_count_check.sv
@@ -0,0 +1,80 @@
+// Properties of gpm_record_count from any state and for any inputs.
+module record_count_check (
+    input         clk,
+    input         clear,
+    input         record_sent,
+    input  [63:0] record_data
+);
+
+    wire [31:0] records;
+    wire [31:0] errors;
+
+    gpm_record_count u_counters (
+        .clk         (clk),
+        .clear       (clear),
+        .record_sent (record_sent),
+        .record_data (record_data),
+        .records     (records),
+        .errors      (errors)
+    );
+
+    // PREVIOUS EDGE
+    reg        past_valid = 1'b0;
+    reg        past_clear;
+    reg        past_sent;
+    reg [63:0] past_data;
+    reg [31:0] past_records;
+    reg [31:0] past_errors;
+
+    always @(posedge clk) begin
+        past_valid <= 1'b1;
+        past_clear <= clear;
+        past_sent <= record_sent;
+        past_data <= record_data;
+        past_records <= records;
+        past_errors <= errors;
+    end
+
+    wire counted = past_valid & ~past_clear & past_sent;
+    wire error_counted = counted & past_data[47];
+    wire held = past_valid & ~past_clear & ~past_sent;
+
+    // CLEAR
+    always @(*) begin
+        if (past_valid && past_clear) begin
+            assert (records == 32'd0);
+            assert (errors == 32'd0);
+        end
+    end
+
+    // RECORDS
+    always @(*) begin
+        if (counted)
+            assert (records == past_records + 32'd1);
+        if (counted && past_records == 32'hFFFF_FFFF)
+            assert (records == 32'd0);
+        if (held)
+            assert (records == past_records);
+    end
+
+    // ERRORS
+    always @(*) begin
+        if (error_counted) begin
+            assert (errors[31:16] == past_data[63:48]);
+            if (past_errors[15:0] == 16'hFFFF)
+                assert (errors[15:0] == 16'hFFFF);
+            else
+                assert (errors[15:0] == past_errors[15:0] + 16'd1);
+        end
+        if (past_valid && !past_clear && !error_counted)
+            assert (errors == past_errors);
+    end
+
+    // REACHED
+    always @(*) begin
+        cover (counted && past_records == 32'hFFFF_FFFF && records == 32'd0);
+        cover (error_counted && past_errors[15:0] == 16'hFFFF && errors[31:16] != past_errors[31:16]);
+        cover (past_valid && past_clear && past_sent && past_data[47] && past_records != 32'd0);
+    end
+
+endmodule
