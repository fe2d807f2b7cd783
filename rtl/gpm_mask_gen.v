// Mask generator: computes the GPM weights of four splits for one tile a cycle and writes them to the weight SRAM.
module gpm_mask_gen (
    input          clk,
    input          rst,
    input          start,
    input  [2:0]   log2_width,
    input  [2:0]   log2_height,
    input  [95:0]  partitions,
    output         wr_valid,
    output [5:0]   wr_addr,
    output [255:0] wr_data,
    output         done
);

    // PARTITION TABLE

    // angleIdx in bits 6:2, distanceIdx in bits 1:0
    function [6:0] partition_angle;
        input [5:0] index;
        begin
            case (index)
                6'd0:  partition_angle = {5'd0, 2'd1};
                6'd1:  partition_angle = {5'd0, 2'd3};
                6'd2:  partition_angle = {5'd2, 2'd0};
                6'd3:  partition_angle = {5'd2, 2'd1};
                6'd4:  partition_angle = {5'd2, 2'd2};
                6'd5:  partition_angle = {5'd2, 2'd3};
                6'd6:  partition_angle = {5'd3, 2'd0};
                6'd7:  partition_angle = {5'd3, 2'd1};
                6'd8:  partition_angle = {5'd3, 2'd2};
                6'd9:  partition_angle = {5'd3, 2'd3};
                6'd10: partition_angle = {5'd4, 2'd0};
                6'd11: partition_angle = {5'd4, 2'd1};
                6'd12: partition_angle = {5'd4, 2'd2};
                6'd13: partition_angle = {5'd4, 2'd3};
                6'd14: partition_angle = {5'd5, 2'd0};
                6'd15: partition_angle = {5'd5, 2'd1};
                6'd16: partition_angle = {5'd5, 2'd2};
                6'd17: partition_angle = {5'd5, 2'd3};
                6'd18: partition_angle = {5'd8, 2'd1};
                6'd19: partition_angle = {5'd8, 2'd3};
                6'd20: partition_angle = {5'd11, 2'd0};
                6'd21: partition_angle = {5'd11, 2'd1};
                6'd22: partition_angle = {5'd11, 2'd2};
                6'd23: partition_angle = {5'd11, 2'd3};
                6'd24: partition_angle = {5'd12, 2'd0};
                6'd25: partition_angle = {5'd12, 2'd1};
                6'd26: partition_angle = {5'd12, 2'd2};
                6'd27: partition_angle = {5'd12, 2'd3};
                6'd28: partition_angle = {5'd13, 2'd0};
                6'd29: partition_angle = {5'd13, 2'd1};
                6'd30: partition_angle = {5'd13, 2'd2};
                6'd31: partition_angle = {5'd13, 2'd3};
                6'd32: partition_angle = {5'd14, 2'd0};
                6'd33: partition_angle = {5'd14, 2'd1};
                6'd34: partition_angle = {5'd14, 2'd2};
                6'd35: partition_angle = {5'd14, 2'd3};
                6'd36: partition_angle = {5'd16, 2'd1};
                6'd37: partition_angle = {5'd16, 2'd3};
                6'd38: partition_angle = {5'd18, 2'd1};
                6'd39: partition_angle = {5'd18, 2'd2};
                6'd40: partition_angle = {5'd18, 2'd3};
                6'd41: partition_angle = {5'd19, 2'd1};
                6'd42: partition_angle = {5'd19, 2'd2};
                6'd43: partition_angle = {5'd19, 2'd3};
                6'd44: partition_angle = {5'd20, 2'd1};
                6'd45: partition_angle = {5'd20, 2'd2};
                6'd46: partition_angle = {5'd20, 2'd3};
                6'd47: partition_angle = {5'd21, 2'd1};
                6'd48: partition_angle = {5'd21, 2'd2};
                6'd49: partition_angle = {5'd21, 2'd3};
                6'd50: partition_angle = {5'd24, 2'd1};
                6'd51: partition_angle = {5'd24, 2'd3};
                6'd52: partition_angle = {5'd27, 2'd1};
                6'd53: partition_angle = {5'd27, 2'd2};
                6'd54: partition_angle = {5'd27, 2'd3};
                6'd55: partition_angle = {5'd28, 2'd1};
                6'd56: partition_angle = {5'd28, 2'd2};
                6'd57: partition_angle = {5'd28, 2'd3};
                6'd58: partition_angle = {5'd29, 2'd1};
                6'd59: partition_angle = {5'd29, 2'd2};
                6'd60: partition_angle = {5'd29, 2'd3};
                6'd61: partition_angle = {5'd30, 2'd1};
                6'd62: partition_angle = {5'd30, 2'd2};
                default: partition_angle = {5'd30, 2'd3};
            endcase
        end
    endfunction

    // disLut as {zero, negative, log2 of the magnitude}
    function [3:0] displacement;
        input [4:0] index;
        begin
            case (index)
                5'd0, 5'd1, 5'd2, 5'd3, 5'd29, 5'd30, 5'd31: displacement = 4'b0011;
                5'd4, 5'd5, 5'd27, 5'd28:                    displacement = 4'b0010;
                5'd6, 5'd26:                                 displacement = 4'b0001;
                5'd7, 5'd25:                                 displacement = 4'b0000;
                5'd8, 5'd24:                                 displacement = 4'b1000;
                5'd9, 5'd23:                                 displacement = 4'b0100;
                5'd10, 5'd22:                                displacement = 4'b0101;
                5'd11, 5'd12, 5'd20, 5'd21:                  displacement = 4'b0110;
                default:                                     displacement = 4'b0111;
            endcase
        end
    endfunction

    // WORD COUNTER

    // Words go out group by group, tile j of group g at address 16 g + j.
    reg       running;
    reg [1:0] group;
    reg [3:0] tile;

    wire [3:0] log2_samples = {1'b0, log2_width} + {1'b0, log2_height};
    wire [3:0] last_tile = (log2_samples == 4'd6) ? 4'd3 : ((log2_samples == 4'd7) ? 4'd7 : 4'd15);
    wire       wide = (log2_width == 3'd4);
    wire       tile_end = (tile == last_tile);
    wire       word_last = tile_end && (group == 2'd3);

    always @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
        end else if (running && word_last) begin
            running <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst || start) begin
            group <= 2'd0;
            tile <= 4'd0;
        end else if (running) begin
            tile <= tile_end ? 4'd0 : tile + 4'd1;
            group <= group + {1'b0, tile_end};
        end
    end

    // STAGE 1, ANGLES AND DISTANCES

    reg        s1_valid;
    reg        s1_last;
    reg [5:0]  s1_addr;
    reg [1:0]  s1_tile_column;
    reg [1:0]  s1_tile_row;
    reg [27:0] s1_angle;        // 4 x 7 bits

    wire [23:0] group_partitions = partitions[24*group +: 24];

    always @(posedge clk) begin
        if (rst)
            s1_valid <= 1'b0;
        else
            s1_valid <= running;
    end

    always @(posedge clk) begin
        s1_last <= word_last;
        s1_addr <= {group, tile};
        s1_tile_column <= wide ? tile[1:0] : {1'b0, tile[0]};
        s1_tile_row <= wide ? tile[3:2] : tile[2:1];
        s1_angle[6:0] <= partition_angle(group_partitions[5:0]);
        s1_angle[13:7] <= partition_angle(group_partitions[11:6]);
        s1_angle[20:14] <= partition_angle(group_partitions[17:12]);
        s1_angle[27:21] <= partition_angle(group_partitions[23:18]);
    end

    // STAGE 2, SPLIT PARAMETERS

    // With e = disLut times the sign of partFlip, the weight index plus 36 is
    // K + 2 ex x + 2 ey y. A negative step is taken as (~x << k) less a constant
    // folded into K, so every sample needs only adds.
    wire [1:0] half_width = wide ? 2'd2 : 2'd1;                        // W / 2 in units of 4
    wire [1:0] half_height = (log2_height == 3'd4) ? 2'd2 : 2'd1;
    wire       tall = (log2_height >= log2_width);
    wire [31:0] parameter_word;  // 4 x 8 bits
    wire [43:0] constant;        // 4 x 11 bits

    genvar l;
    genvar r;
    genvar c;
    generate
        for (l = 0; l < 4; l = l + 1) begin : g_split
            wire [4:0] angle = s1_angle[7*l+2 +: 5];
            wire [1:0] distance = s1_angle[7*l +: 2];
            wire [4:0] angle_y = angle + 5'd8;
            wire [3:0] lut_x = displacement(angle);
            wire [3:0] lut_y = displacement(angle_y);
            wire       flip = (angle < 5'd13) || (angle > 5'd27);
            wire       shift_vertical = (angle[3:0] == 4'd8) || ((angle[3:0] != 4'd0) && tall);
            wire       forward = (angle < 5'd16);

            // (distanceIdx x size) >> 3 is the distance, doubled at size 16
            wire [5:0] shift_x = wide ? {3'd0, distance, 1'b0} : {4'd0, distance};
            wire [5:0] shift_y = (log2_height == 3'd4) ? {3'd0, distance, 1'b0} : {4'd0, distance};
            wire [5:0] base_x = -{2'd0, half_width, 2'b00};
            wire [5:0] base_y = -{2'd0, half_height, 2'b00};
            wire [5:0] move_x = shift_vertical ? 6'd0 : (forward ? shift_x : -shift_x);
            wire [5:0] move_y = shift_vertical ? (forward ? shift_y : -shift_y) : 6'd0;
            wire [5:0] offset_x = base_x + move_x;
            wire [5:0] offset_y = base_y + move_y;

            // 2 offset + 1 for a positive step, 2 offset + 31 for a negative one
            wire        negative_x = lut_x[2] ^ ~flip;
            wire        negative_y = lut_y[2] ^ ~flip;
            wire [6:0]  odd_x = {offset_x, 1'b1} + (negative_x ? 7'd30 : 7'd0);
            wire [6:0]  odd_y = {offset_y, 1'b1} + (negative_y ? 7'd30 : 7'd0);
            wire [10:0] scaled_x = {{4{odd_x[6]}}, odd_x} << lut_x[1:0];
            wire [10:0] scaled_y = {{4{odd_y[6]}}, odd_y} << lut_y[1:0];
            wire [10:0] term_x = lut_x[3] ? 11'd0 : (negative_x ? -scaled_x : scaled_x);
            wire [10:0] term_y = lut_y[3] ? 11'd0 : (negative_y ? -scaled_y : scaled_y);
            wire [10:0] constant_xy = term_x + term_y;

            assign parameter_word[8*l +: 8] = {lut_x[3], negative_x, lut_x[1:0], lut_y[3], negative_y, lut_y[1:0]};
            assign constant[11*l +: 11] = constant_xy + 11'd36;
        end
    endgenerate

    reg         s2_valid;
    reg         s2_last;
    reg [5:0]   s2_addr;
    reg [1:0]   s2_tile_column;
    reg [1:0]   s2_tile_row;
    reg [31:0]  s2_parameter;
    reg [43:0]  s2_constant;

    always @(posedge clk) begin
        if (rst)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;
    end

    always @(posedge clk) begin
        s2_last <= s1_last;
        s2_addr <= s1_addr;
        s2_tile_column <= s1_tile_column;
        s2_tile_row <= s1_tile_row;
        s2_parameter <= parameter_word;
        s2_constant <= constant;
    end

    // SAMPLE WEIGHTS

    wire [255:0] weights;

    generate
        for (l = 0; l < 4; l = l + 1) begin : g_weight
            wire [7:0]  split_parameter = s2_parameter[8*l +: 8];
            wire        zero_x = split_parameter[7];
            wire        negative_x = split_parameter[6];
            wire [1:0]  log_x = split_parameter[5:4];
            wire        zero_y = split_parameter[3];
            wire        negative_y = split_parameter[2];
            wire [1:0]  log_y = split_parameter[1:0];
            wire [10:0] split_constant = s2_constant[11*l +: 11];

            for (r = 0; r < 4; r = r + 1) begin : g_row
                localparam integer ROW = r;
                wire [3:0]  y = {s2_tile_row, ROW[1:0]};
                wire [3:0]  step_y = y ^ {4{negative_y}};
                wire [10:0] term_y = zero_y ? 11'd0 : ({6'd0, step_y, 1'b0} << log_y);
                wire [10:0] row_constant = split_constant + term_y;

                for (c = 0; c < 4; c = c + 1) begin : g_sample
                    localparam integer COLUMN = c;
                    wire [3:0]  x = {s2_tile_column, COLUMN[1:0]};
                    wire [3:0]  step_x = x ^ {4{negative_x}};
                    wire [10:0] term_x = zero_x ? 11'd0 : ({6'd0, step_x, 1'b0} << log_x);
                    wire [10:0] index = row_constant + term_x;

                    // Clip3(0, 8, index >> 3)
                    assign weights[64*l+16*r+4*c +: 4] = index[10] ? 4'd0 : ((index[9:6] != 4'd0) ? 4'd8 : {1'b0, index[5:3]});
                end
            end
        end
    endgenerate

    // STAGE 3

    reg         s3_valid;
    reg         s3_last;
    reg [5:0]   s3_addr;
    reg [255:0] s3_weights;
    reg         done_reg;

    always @(posedge clk) begin
        if (rst) begin
            s3_valid <= 1'b0;
            s3_last <= 1'b0;
            done_reg <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
            s3_last <= s2_valid & s2_last;
            done_reg <= s3_valid & s3_last;
        end
    end

    always @(posedge clk) begin
        s3_addr <= s2_addr;
        s3_weights <= weights;
    end

    assign wr_valid = s3_valid;
    assign wr_addr = s3_addr;
    assign wr_data = s3_weights;
    assign done = done_reg;

endmodule
