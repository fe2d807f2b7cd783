// Evaluator front end: rounds both predictions to 10 bits and takes their distance from the source.
module gpm_eval_front (
    input          clk,
    input          rst,
    input          in_valid,
    input          in_last,
    input  [3:0]   in_offset,
    input  [255:0] in_pred_a,
    input  [255:0] in_pred_b,
    input  [255:0] in_source,
    input  [255:0] in_weight,
    output         out_valid,
    output         out_last,
    output [3:0]   out_offset,
    output [159:0] out_dist_a,
    output [159:0] out_dist_b,
    output [255:0] out_weight
);

    // ROUNDING AND CLIPPING

    wire [159:0] round_a;
    wire [159:0] round_b;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_round
            wire [15:0] pred_a = in_pred_a[16*i +: 16];
            wire [15:0] pred_b = in_pred_b[16*i +: 16];
            wire [16:0] sum_a = {pred_a[15], pred_a} + 17'd8;
            wire [16:0] sum_b = {pred_b[15], pred_b} + 17'd8;
            wire        high_a = sum_a[15] | sum_a[14];
            wire        high_b = sum_b[15] | sum_b[14];

            // the sign of the 17-bit sum clips to 0, any bit above 1023 clips to 1023
            assign round_a[10*i +: 10] = sum_a[16] ? 10'd0 : (high_a ? 10'd1023 : sum_a[13:4]);
            assign round_b[10*i +: 10] = sum_b[16] ? 10'd0 : (high_b ? 10'd1023 : sum_b[13:4]);
        end
    endgenerate

    // STAGE 1

    reg         s1_valid;
    reg         s1_last;
    reg [3:0]   s1_offset;
    reg [159:0] s1_pred_a;
    reg [159:0] s1_pred_b;
    reg [159:0] s1_source;
    reg [255:0] s1_weight;

    always @(posedge clk) begin
        if (rst)
            s1_valid <= 1'b0;
        else
            s1_valid <= in_valid;
    end

    always @(posedge clk) begin
        s1_last <= in_last;
        s1_offset <= in_offset;
        s1_pred_a <= round_a;
        s1_pred_b <= round_b;
        s1_weight <= in_weight;
    end

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_source
            always @(posedge clk)
                s1_source[10*i +: 10] <= in_source[16*i +: 10];
        end
    endgenerate

    // ABSOLUTE DIFFERENCES

    wire [159:0] dist_a;
    wire [159:0] dist_b;

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_dist
            wire [9:0]  source = s1_source[10*i +: 10];
            wire [9:0]  pred_a = s1_pred_a[10*i +: 10];
            wire [9:0]  pred_b = s1_pred_b[10*i +: 10];
            wire [10:0] forward_a = {1'b0, source} - {1'b0, pred_a};
            wire [10:0] forward_b = {1'b0, source} - {1'b0, pred_b};
            wire [9:0]  backward_a = pred_a - source;
            wire [9:0]  backward_b = pred_b - source;

            // both directions are subtracted in parallel to keep the negation off the path
            assign dist_a[10*i +: 10] = forward_a[10] ? backward_a : forward_a[9:0];
            assign dist_b[10*i +: 10] = forward_b[10] ? backward_b : forward_b[9:0];
        end
    endgenerate

    // STAGE 2

    reg         s2_valid;
    reg         s2_last;
    reg [3:0]   s2_offset;
    reg [159:0] s2_dist_a;
    reg [159:0] s2_dist_b;
    reg [255:0] s2_weight;

    always @(posedge clk) begin
        if (rst)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;
    end

    always @(posedge clk) begin
        s2_last <= s1_last;
        s2_offset <= s1_offset;
        s2_dist_a <= dist_a;
        s2_dist_b <= dist_b;
        s2_weight <= s1_weight;
    end

    assign out_valid = s2_valid;
    assign out_last = s2_last;
    assign out_offset = s2_offset;
    assign out_dist_a = s2_dist_a;
    assign out_dist_b = s2_dist_b;
    assign out_weight = s2_weight;

endmodule
