// Evaluator lane: weighted SADs of one split per offset and the best two offsets of each side.
module gpm_evaluator (
    input          clk,
    input          rst,
    input          pass_start,
    input          in_valid,
    input          in_last,
    input  [3:0]   in_offset,
    input  [63:0]  in_weight,
    input  [159:0] in_dist_a,
    input  [159:0] in_dist_b,
    output         done,
    output [20:0]  best_a_sad,
    output [3:0]   best_a1,
    output [3:0]   best_a2,
    output [20:0]  best_b_sad,
    output [3:0]   best_b1,
    output [3:0]   best_b2
);

    // WEIGHTED DISTANCES

    wire [207:0] product_a;     // 16 x 13 bits
    wire [207:0] product_b;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_product
            wire [3:0]  weight_a = in_weight[4*i +: 4];
            wire [3:0]  weight_b = 4'd8 - weight_a;
            wire [9:0]  dist_a = in_dist_a[10*i +: 10];
            wire [9:0]  dist_b = in_dist_b[10*i +: 10];

            // weights never exceed 8, so bit 3 excludes the others
            wire [12:0] high_a = weight_a[3] ? {dist_a, 3'b000} : (weight_a[2] ? {1'b0, dist_a, 2'b00} : 13'd0);
            wire [12:0] high_b = weight_b[3] ? {dist_b, 3'b000} : (weight_b[2] ? {1'b0, dist_b, 2'b00} : 13'd0);
            wire [11:0] double_a = weight_a[1] ? {1'b0, dist_a, 1'b0} : 12'd0;
            wire [11:0] double_b = weight_b[1] ? {1'b0, dist_b, 1'b0} : 12'd0;
            wire [11:0] single_a = weight_a[0] ? {2'b00, dist_a} : 12'd0;
            wire [11:0] single_b = weight_b[0] ? {2'b00, dist_b} : 12'd0;
            wire [11:0] low_a = double_a + single_a;
            wire [11:0] low_b = double_b + single_b;

            assign product_a[13*i +: 13] = high_a + {1'b0, low_a};
            assign product_b[13*i +: 13] = high_b + {1'b0, low_b};
        end
    endgenerate

    // FIRST TREE LEVEL

    wire [111:0] pair_a;        // 8 x 14 bits
    wire [111:0] pair_b;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_pair
            assign pair_a[14*i +: 14] = {1'b0, product_a[26*i +: 13]} + {1'b0, product_a[26*i+13 +: 13]};
            assign pair_b[14*i +: 14] = {1'b0, product_b[26*i +: 13]} + {1'b0, product_b[26*i+13 +: 13]};
        end
    endgenerate

    // STAGE 1

    reg         s1_valid;
    reg         s1_last;
    reg [3:0]   s1_offset;
    reg [111:0] s1_pair_a;
    reg [111:0] s1_pair_b;

    always @(posedge clk) begin
        if (rst)
            s1_valid <= 1'b0;
        else
            s1_valid <= in_valid;
    end

    always @(posedge clk) begin
        s1_last <= in_last;
        s1_offset <= in_offset;
        s1_pair_a <= pair_a;
        s1_pair_b <= pair_b;
    end

    // TILE SUMS

    wire [59:0] quad_a;         // 4 x 15 bits
    wire [59:0] quad_b;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_quad
            assign quad_a[15*i +: 15] = {1'b0, s1_pair_a[28*i +: 14]} + {1'b0, s1_pair_a[28*i+14 +: 14]};
            assign quad_b[15*i +: 15] = {1'b0, s1_pair_b[28*i +: 14]} + {1'b0, s1_pair_b[28*i+14 +: 14]};
        end
    endgenerate

    wire [15:0] half0_a = {1'b0, quad_a[14:0]} + {1'b0, quad_a[29:15]};
    wire [15:0] half1_a = {1'b0, quad_a[44:30]} + {1'b0, quad_a[59:45]};
    wire [15:0] half0_b = {1'b0, quad_b[14:0]} + {1'b0, quad_b[29:15]};
    wire [15:0] half1_b = {1'b0, quad_b[44:30]} + {1'b0, quad_b[59:45]};
    wire [16:0] tile_a = {1'b0, half0_a} + {1'b0, half1_a};
    wire [16:0] tile_b = {1'b0, half0_b} + {1'b0, half1_b};

    // STAGE 2

    reg        s2_valid;
    reg        s2_last;
    reg [3:0]  s2_offset;
    reg [16:0] s2_tile_a;
    reg [16:0] s2_tile_b;

    always @(posedge clk) begin
        if (rst)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;
    end

    always @(posedge clk) begin
        s2_last <= s1_last;
        s2_offset <= s1_offset;
        s2_tile_a <= tile_a;
        s2_tile_b <= tile_b;
    end

    // ACCUMULATION OVER THE TILES OF AN OFFSET

    reg        fresh;           // next tile opens an offset
    reg        sad_valid;
    reg [3:0]  sad_offset;
    reg [20:0] sad_a;
    reg [20:0] sad_b;

    wire [20:0] carry_a = fresh ? 21'd0 : sad_a;
    wire [20:0] carry_b = fresh ? 21'd0 : sad_b;

    always @(posedge clk) begin
        if (rst || pass_start)
            fresh <= 1'b1;
        else if (s2_valid)
            fresh <= s2_last;
    end

    always @(posedge clk) begin
        if (rst)
            sad_valid <= 1'b0;
        else
            sad_valid <= s2_valid & s2_last;
    end

    always @(posedge clk) begin
        if (s2_valid) begin
            sad_offset <= s2_offset;
            sad_a <= carry_a + {4'd0, s2_tile_a};
            sad_b <= carry_b + {4'd0, s2_tile_b};
        end
    end

    // BEST TWO OFFSETS

    // All ones is above any SAD (at most 8 x 1023 x 256), so it stands for an empty entry.
    reg [20:0] first_a_sad;
    reg [20:0] second_a_sad;
    reg [3:0]  first_a_offset;
    reg [3:0]  second_a_offset;
    reg [20:0] first_b_sad;
    reg [20:0] second_b_sad;
    reg [3:0]  first_b_offset;
    reg [3:0]  second_b_offset;
    reg        done_reg;

    wire below_first_a = sad_a < first_a_sad;
    wire below_second_a = sad_a < second_a_sad;
    wire below_first_b = sad_b < first_b_sad;
    wire below_second_b = sad_b < second_b_sad;

    always @(posedge clk) begin
        if (pass_start) begin
            first_a_sad <= {21{1'b1}};
            second_a_sad <= {21{1'b1}};
        end else if (sad_valid && below_first_a) begin
            first_a_sad <= sad_a;
            first_a_offset <= sad_offset;
            second_a_sad <= first_a_sad;
            second_a_offset <= first_a_offset;
        end else if (sad_valid && below_second_a) begin
            second_a_sad <= sad_a;
            second_a_offset <= sad_offset;
        end
    end

    always @(posedge clk) begin
        if (pass_start) begin
            first_b_sad <= {21{1'b1}};
            second_b_sad <= {21{1'b1}};
        end else if (sad_valid && below_first_b) begin
            first_b_sad <= sad_b;
            first_b_offset <= sad_offset;
            second_b_sad <= first_b_sad;
            second_b_offset <= first_b_offset;
        end else if (sad_valid && below_second_b) begin
            second_b_sad <= sad_b;
            second_b_offset <= sad_offset;
        end
    end

    always @(posedge clk) begin
        if (rst)
            done_reg <= 1'b0;
        else
            done_reg <= sad_valid && (sad_offset == 4'd12);
    end

    assign done = done_reg;
    assign best_a_sad = first_a_sad;
    assign best_a1 = first_a_offset;
    assign best_a2 = second_a_offset;
    assign best_b_sad = first_b_sad;
    assign best_b1 = first_b_offset;
    assign best_b2 = second_b_offset;

endmodule
