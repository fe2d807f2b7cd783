// Blend-and-SATD: blends both predictions with the split weights and sums the 4x4 Hadamard SATD of each pairing.
module gpm_blend_satd (
    input          clk,
    input          rst,
    input          in_valid,
    input          in_first,
    input          in_last,
    input  [3:0]   in_pos,
    input  [3:0]   in_ka,
    input  [3:0]   in_kb,
    input  [255:0] in_pred_a,
    input  [255:0] in_pred_b,
    input  [255:0] in_source,
    input  [255:0] in_weight,
    output         out_valid,
    output [3:0]   out_pos,
    output [3:0]   out_ka,
    output [3:0]   out_kb,
    output [21:0]  out_distortion
);

    genvar i;

    // BLEND

    // pA w + pB (8 - w) + 64 is taken as 8 (pB + 8) + w (pA - pB), which needs one
    // shift-and-add product. It fits 20 bits signed, and only bits 19:7 are kept.
    wire [63:0]  split_weight = in_weight[64*in_pos[1:0] +: 64];
    wire [207:0] blend;         // 16 x 13 bits, signed

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_blend
            wire [3:0]  weight = split_weight[4*i +: 4];
            wire [15:0] pred_a = in_pred_a[16*i +: 16];
            wire [15:0] pred_b = in_pred_b[16*i +: 16];
            wire [16:0] delta = {pred_a[15], pred_a} - {pred_b[15], pred_b};
            wire [16:0] rounded_b = {pred_b[15], pred_b} + 17'd8;
            wire [19:0] delta_wide = {{3{delta[16]}}, delta};

            // weights never exceed 8, so bit 3 excludes the others
            wire [19:0] high = weight[3] ? {delta_wide[16:0], 3'b000} : (weight[2] ? {delta_wide[17:0], 2'b00} : 20'd0);
            wire [19:0] double = weight[1] ? {delta_wide[18:0], 1'b0} : 20'd0;
            wire [19:0] single = weight[0] ? delta_wide : 20'd0;
            wire [19:0] base = {rounded_b, 3'b000};
            wire [19:0] upper = base + high;
            wire [19:0] lower = double + single;
            wire [19:0] sum = upper + lower;

            assign blend[13*i +: 13] = sum[19:7];
        end
    endgenerate

    // STAGE 1

    reg         s1_valid;
    reg         s1_first;
    reg         s1_last;
    reg [11:0]  s1_tag;
    reg [207:0] s1_blend;
    reg [159:0] s1_source;

    always @(posedge clk) begin
        if (rst)
            s1_valid <= 1'b0;
        else
            s1_valid <= in_valid;
    end

    always @(posedge clk) begin
        s1_first <= in_first;
        s1_last <= in_last;
        s1_tag <= {in_pos, in_ka, in_kb};
        s1_blend <= blend;
    end

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_source
            always @(posedge clk)
                s1_source[10*i +: 10] <= in_source[16*i +: 10];
        end
    endgenerate

    // CLIP, DIFFERENCE AND FIRST ROW BUTTERFLY

    wire [175:0] diff;          // 16 x 11 bits, signed
    wire [191:0] row_half;      // 16 x 12 bits, signed

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_diff
            wire [12:0] value = s1_blend[13*i +: 13];
            wire        high = value[11] | value[10];
            wire [9:0]  clipped = value[12] ? 10'd0 : (high ? 10'd1023 : value[9:0]);

            assign diff[11*i +: 11] = {1'b0, s1_source[10*i +: 10]} - {1'b0, clipped};
        end

        // rows: sample 4r + c, pairs (c0, c1) and (c2, c3) into sums then differences
        for (i = 0; i < 4; i = i + 1) begin : g_row_half
            wire [11:0] d0 = {diff[11*(4*i)+10], diff[11*(4*i) +: 11]};
            wire [11:0] d1 = {diff[11*(4*i+1)+10], diff[11*(4*i+1) +: 11]};
            wire [11:0] d2 = {diff[11*(4*i+2)+10], diff[11*(4*i+2) +: 11]};
            wire [11:0] d3 = {diff[11*(4*i+3)+10], diff[11*(4*i+3) +: 11]};

            assign row_half[12*(4*i) +: 12] = d0 + d1;
            assign row_half[12*(4*i+1) +: 12] = d2 + d3;
            assign row_half[12*(4*i+2) +: 12] = d0 - d1;
            assign row_half[12*(4*i+3) +: 12] = d2 - d3;
        end
    endgenerate

    // STAGE 2

    reg         s2_valid;
    reg         s2_first;
    reg         s2_last;
    reg [11:0]  s2_tag;
    reg [191:0] s2_row_half;

    always @(posedge clk) begin
        if (rst)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;
    end

    always @(posedge clk) begin
        s2_first <= s1_first;
        s2_last <= s1_last;
        s2_tag <= s1_tag;
        s2_row_half <= row_half;
    end

    // SECOND ROW BUTTERFLY AND FIRST COLUMN BUTTERFLY

    wire [207:0] row;           // 16 x 13 bits, coefficient u of row r at 4r + u
    wire [223:0] column_half;   // 16 x 14 bits, four per column

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_row
            wire [12:0] sum01 = {s2_row_half[12*(4*i)+11], s2_row_half[12*(4*i) +: 12]};
            wire [12:0] sum23 = {s2_row_half[12*(4*i+1)+11], s2_row_half[12*(4*i+1) +: 12]};
            wire [12:0] dif01 = {s2_row_half[12*(4*i+2)+11], s2_row_half[12*(4*i+2) +: 12]};
            wire [12:0] dif23 = {s2_row_half[12*(4*i+3)+11], s2_row_half[12*(4*i+3) +: 12]};

            assign row[13*(4*i) +: 13] = sum01 + sum23;
            assign row[13*(4*i+1) +: 13] = dif01 + dif23;
            assign row[13*(4*i+2) +: 13] = sum01 - sum23;
            assign row[13*(4*i+3) +: 13] = dif01 - dif23;
        end

        for (i = 0; i < 4; i = i + 1) begin : g_column_half
            wire [13:0] r0 = {row[13*i+12], row[13*i +: 13]};
            wire [13:0] r1 = {row[13*(4+i)+12], row[13*(4+i) +: 13]};
            wire [13:0] r2 = {row[13*(8+i)+12], row[13*(8+i) +: 13]};
            wire [13:0] r3 = {row[13*(12+i)+12], row[13*(12+i) +: 13]};

            assign column_half[14*(4*i) +: 14] = r0 + r1;
            assign column_half[14*(4*i+1) +: 14] = r2 + r3;
            assign column_half[14*(4*i+2) +: 14] = r0 - r1;
            assign column_half[14*(4*i+3) +: 14] = r2 - r3;
        end
    endgenerate

    // STAGE 3

    reg         s3_valid;
    reg         s3_first;
    reg         s3_last;
    reg [11:0]  s3_tag;
    reg [223:0] s3_column_half;

    always @(posedge clk) begin
        if (rst)
            s3_valid <= 1'b0;
        else
            s3_valid <= s2_valid;
    end

    always @(posedge clk) begin
        s3_first <= s2_first;
        s3_last <= s2_last;
        s3_tag <= s2_tag;
        s3_column_half <= column_half;
    end

    // SECOND COLUMN BUTTERFLY AND MAGNITUDES

    // A negative coefficient enters the sum as its one's complement, and its missing
    // one is added back with the other signs at the end of the tree.
    wire [223:0] magnitude;     // 16 x 14 bits
    wire [15:0]  negative;
    wire [119:0] pair;          // 8 x 15 bits

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_column
            wire [14:0] sum01 = {s3_column_half[14*(4*i)+13], s3_column_half[14*(4*i) +: 14]};
            wire [14:0] sum23 = {s3_column_half[14*(4*i+1)+13], s3_column_half[14*(4*i+1) +: 14]};
            wire [14:0] dif01 = {s3_column_half[14*(4*i+2)+13], s3_column_half[14*(4*i+2) +: 14]};
            wire [14:0] dif23 = {s3_column_half[14*(4*i+3)+13], s3_column_half[14*(4*i+3) +: 14]};
            wire [14:0] coef0 = sum01 + sum23;
            wire [14:0] coef1 = dif01 + dif23;
            wire [14:0] coef2 = sum01 - sum23;
            wire [14:0] coef3 = dif01 - dif23;

            assign negative[4*i +: 4] = {coef3[14], coef2[14], coef1[14], coef0[14]};
            assign magnitude[14*(4*i) +: 14] = coef0[13:0] ^ {14{coef0[14]}};
            assign magnitude[14*(4*i+1) +: 14] = coef1[13:0] ^ {14{coef1[14]}};
            assign magnitude[14*(4*i+2) +: 14] = coef2[13:0] ^ {14{coef2[14]}};
            assign magnitude[14*(4*i+3) +: 14] = coef3[13:0] ^ {14{coef3[14]}};
        end

        for (i = 0; i < 8; i = i + 1) begin : g_pair
            assign pair[15*i +: 15] = {1'b0, magnitude[28*i +: 14]} + {1'b0, magnitude[28*i+14 +: 14]};
        end
    endgenerate

    // STAGE 4

    reg         s4_valid;
    reg         s4_first;
    reg         s4_last;
    reg [11:0]  s4_tag;
    reg [119:0] s4_pair;
    reg [15:0]  s4_negative;

    always @(posedge clk) begin
        if (rst)
            s4_valid <= 1'b0;
        else
            s4_valid <= s3_valid;
    end

    always @(posedge clk) begin
        s4_first <= s3_first;
        s4_last <= s3_last;
        s4_tag <= s3_tag;
        s4_pair <= pair;
        s4_negative <= negative;
    end

    // REST OF THE TREE

    wire [63:0] quad;           // 4 x 16 bits
    wire [33:0] half;           // 2 x 17 bits
    wire [17:0] total = {1'b0, half[16:0]} + {1'b0, half[33:17]};

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_quad
            assign quad[16*i +: 16] = {1'b0, s4_pair[30*i +: 15]} + {1'b0, s4_pair[30*i+15 +: 15]};
        end
        for (i = 0; i < 2; i = i + 1) begin : g_half
            assign half[17*i +: 17] = {1'b0, quad[32*i +: 16]} + {1'b0, quad[32*i+16 +: 16]};
        end
    endgenerate

    // signs of the coefficients plus the rounding one
    wire [2:0] sign_count0 = {2'b00, s4_negative[0]} + {2'b00, s4_negative[1]} + {2'b00, s4_negative[2]} + {2'b00, s4_negative[3]};
    wire [2:0] sign_count1 = {2'b00, s4_negative[4]} + {2'b00, s4_negative[5]} + {2'b00, s4_negative[6]} + {2'b00, s4_negative[7]};
    wire [2:0] sign_count2 = {2'b00, s4_negative[8]} + {2'b00, s4_negative[9]} + {2'b00, s4_negative[10]} + {2'b00, s4_negative[11]};
    wire [2:0] sign_count3 = {2'b00, s4_negative[12]} + {2'b00, s4_negative[13]} + {2'b00, s4_negative[14]} + {2'b00, s4_negative[15]};
    wire [3:0] sign_half0 = {1'b0, sign_count0} + {1'b0, sign_count1};
    wire [3:0] sign_half1 = {1'b0, sign_count2} + {1'b0, sign_count3};
    wire [4:0] correction = {1'b0, sign_half0} + {1'b0, sign_half1} + 5'd1;

    // STAGE 5

    reg        s5_valid;
    reg        s5_first;
    reg        s5_last;
    reg [11:0] s5_tag;
    reg [17:0] s5_total;
    reg [4:0]  s5_correction;

    always @(posedge clk) begin
        if (rst)
            s5_valid <= 1'b0;
        else
            s5_valid <= s4_valid;
    end

    always @(posedge clk) begin
        s5_first <= s4_first;
        s5_last <= s4_last;
        s5_tag <= s4_tag;
        s5_total <= total;
        s5_correction <= correction;
    end

    // SATD AND PAIRING SUM

    wire [18:0] rounded = {1'b0, s5_total} + {14'd0, s5_correction};
    wire [21:0] satd = {4'd0, rounded[18:1]};
    wire [21:0] carried;

    reg        result_valid;
    reg [11:0] result_tag;
    reg [21:0] distortion;

    assign carried = s5_first ? 22'd0 : distortion;

    always @(posedge clk) begin
        if (rst)
            result_valid <= 1'b0;
        else
            result_valid <= s5_valid & s5_last;
    end

    always @(posedge clk) begin
        if (s5_valid) begin
            result_tag <= s5_tag;
            distortion <= carried + satd;
        end
    end

    assign out_valid = result_valid;
    assign out_pos = result_tag[11:8];
    assign out_ka = result_tag[7:4];
    assign out_kb = result_tag[3:0];
    assign out_distortion = distortion;

endmodule
