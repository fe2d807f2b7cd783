// Cost and decision: adds the rate cost to each pairing's distortion and keeps the cheapest.
module gpm_decision (
    input          clk,
    input          rst,
    input          cu_start,
    input          in_valid,
    input          in_final,
    input  [3:0]   in_pos,
    input  [3:0]   in_ka,
    input  [3:0]   in_kb,
    input  [21:0]  in_distortion,
    input  [15:0]  lambda,
    input  [127:0] split_bits,
    input  [103:0] offset_bits,
    output         result_valid,
    output [3:0]   result_pos,
    output [3:0]   result_ka,
    output [3:0]   result_kb,
    output [22:0]  result_cost
);

    // cu_start travels down the pipeline as a marker, so that it clears the minimum
    // behind the pairings that came before it and ahead of those that follow. lambda
    // and the rate tables are taken with each pairing for the same reason.

    // RATE

    // offsets 13 to 15 never occur and read as zero
    wire [127:0] offset_table = {24'd0, offset_bits};
    wire [7:0]   split_rate = split_bits[8*in_pos +: 8];
    wire [7:0]   rate_a = offset_table[8*in_ka +: 8];
    wire [7:0]   rate_b = offset_table[8*in_kb +: 8];
    wire [8:0] rate_ab = {1'b0, rate_a} + {1'b0, rate_b};
    wire [9:0] rate = {1'b0, rate_ab} + {2'b00, split_rate};

    // STAGE 1

    reg        s1_valid;
    reg        s1_final;
    reg        s1_start;
    reg [11:0] s1_tag;
    reg [21:0] s1_distortion;
    reg [9:0]  s1_rate;
    reg [15:0] s1_lambda;
    reg [17:0] s1_lambda_triple;

    always @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
            s1_start <= 1'b0;
        end else begin
            s1_valid <= in_valid;
            s1_start <= cu_start;
        end
    end

    always @(posedge clk) begin
        s1_final <= in_final;
        s1_tag <= {in_pos, in_ka, in_kb};
        s1_distortion <= in_distortion;
        s1_rate <= rate;
        s1_lambda <= lambda;
        s1_lambda_triple <= {2'b00, lambda} + {1'b0, lambda, 1'b0};
    end

    // LAMBDA TIMES RATE, RADIX 4

    wire [17:0] lambda_single = {2'b00, s1_lambda};
    wire [17:0] lambda_double = {1'b0, s1_lambda, 1'b0};
    wire [89:0] partial;        // 5 x 18 bits, digit k weighs 4^k

    genvar k;
    generate
        for (k = 0; k < 5; k = k + 1) begin : g_digit
            wire [1:0] digit = s1_rate[2*k +: 2];

            assign partial[18*k +: 18] = (digit == 2'd3) ? s1_lambda_triple : ((digit == 2'd2) ? lambda_double : ((digit == 2'd1) ? lambda_single : 18'd0));
        end
    endgenerate

    wire [19:0] product01 = {2'b00, partial[17:0]} + {partial[35:18], 2'b00};
    wire [19:0] product23 = {2'b00, partial[53:36]} + {partial[71:54], 2'b00};
    wire [23:0] product03 = {4'd0, product01} + {product23, 4'd0};

    // STAGE 2

    reg        s2_valid;
    reg        s2_final;
    reg        s2_start;
    reg [11:0] s2_tag;
    reg [21:0] s2_distortion;
    reg [23:0] s2_product03;
    reg [17:0] s2_partial4;

    always @(posedge clk) begin
        if (rst) begin
            s2_valid <= 1'b0;
            s2_start <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s2_start <= s1_start;
        end
    end

    always @(posedge clk) begin
        s2_final <= s1_final;
        s2_tag <= s1_tag;
        s2_distortion <= s1_distortion;
        s2_product03 <= product03;
        s2_partial4 <= partial[89:72];
    end

    // ROUNDED RATE COST

    // the low byte of the top digit is zero, so the rounding 128 drops into it
    wire [25:0] rounded = {2'b00, s2_product03} + {s2_partial4, 8'h80};

    // STAGE 3

    reg        s3_valid;
    reg        s3_final;
    reg        s3_start;
    reg [11:0] s3_tag;
    reg [21:0] s3_distortion;
    reg [17:0] s3_rate_cost;

    always @(posedge clk) begin
        if (rst) begin
            s3_valid <= 1'b0;
            s3_start <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
            s3_start <= s2_start;
        end
    end

    always @(posedge clk) begin
        s3_final <= s2_final;
        s3_tag <= s2_tag;
        s3_distortion <= s2_distortion;
        s3_rate_cost <= rounded[25:8];
    end

    // COST

    wire [22:0] cost = {1'b0, s3_distortion} + {5'd0, s3_rate_cost};

    // STAGE 4

    reg        s4_valid;
    reg        s4_final;
    reg        s4_start;
    reg [34:0] s4_key;          // cost, pos, ka, kb

    always @(posedge clk) begin
        if (rst) begin
            s4_valid <= 1'b0;
            s4_start <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
            s4_start <= s3_start;
        end
    end

    always @(posedge clk) begin
        s4_final <= s3_final;
        s4_key <= {cost, s3_tag};
    end

    // RUNNING MINIMUM

    // The key orders pairings by cost, then position, ka and kb, so one compare
    // settles ties. All ones is above any real key and marks an empty minimum.
    reg [34:0] best_key;
    reg        result_reg;

    wire [34:0] held_key = s4_start ? {35{1'b1}} : best_key;
    wire        below = s4_key < held_key;

    always @(posedge clk) begin
        if (s4_valid && below)
            best_key <= s4_key;
        else if (s4_start)
            best_key <= {35{1'b1}};
    end

    always @(posedge clk) begin
        if (rst)
            result_reg <= 1'b0;
        else
            result_reg <= s4_valid & s4_final;
    end

    assign result_valid = result_reg;
    assign result_cost = best_key[34:12];
    assign result_pos = best_key[11:8];
    assign result_ka = best_key[7:4];
    assign result_kb = best_key[3:0];

endmodule
