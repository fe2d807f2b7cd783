// Split ranking: picks the eight shortlist positions with the lowest side A plus side B SAD.
module gpm_split_rank (
    input          clk,
    input          rst,
    input          clear,
    input          load,
    input  [1:0]   load_pass,
    input  [83:0]  load_sad_a,
    input  [83:0]  load_sad_b,
    input  [63:0]  load_offsets,
    input          start,
    output         done,
    output [15:0]  selected,
    output [255:0] offsets
);

    // SCORES OF THE FOUR LANES

    wire [87:0] lane_score;     // 4 x 22 bits

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_lane
            assign lane_score[22*j +: 22] = {1'b0, load_sad_a[21*j +: 21]} + {1'b0, load_sad_b[21*j +: 21]};
        end
    endgenerate

    // SCORE RING AND OFFSETS

    // Slot j holds the score of position (step + j) mod 16 while ranking, because the
    // ring turns by one each step and slots 0 and 8 are the two positions ranked.
    reg [351:0] score;          // 16 x 22 bits
    reg [255:0] offsets_reg;
    reg         ranking;
    reg [2:0]   step;

    generate
        for (j = 0; j < 16; j = j + 1) begin : g_slot
            localparam integer SLOT_PASS = j / 4;

            always @(posedge clk) begin
                if (load && load_pass == SLOT_PASS[1:0]) begin
                    score[22*j +: 22] <= lane_score[22*(j%4) +: 22];
                    offsets_reg[16*j +: 16] <= load_offsets[16*(j%4) +: 16];
                end else if (ranking) begin
                    score[22*j +: 22] <= score[22*((j+1)%16) +: 22];
                end
            end
        end
    endgenerate

    // COMPARISONS

    // The carry of score + ~challenger + tie is set when the challenger is below, or equal
    // and at a lower position. Slots 1 to 7 are above the position in slot 0 and below the
    // one in slot 8, and slots 9 to 15 are below both once the ring has wrapped past them.
    wire [15:1] beats_first;    // slot j beats slot 0
    wire [15:9] beats_middle;   // slot j beats slot 8
    wire [7:1]  below_middle;   // slot j beats slot 8, ties included
    wire [21:0] first_score = score[21:0];
    wire [21:0] middle_score = score[197:176];

    generate
        for (j = 1; j < 16; j = j + 1) begin : g_compare
            wire [21:0] challenger = score[22*j +: 22];

            if (j < 8) begin : g_above
                wire [22:0] margin_first = {1'b0, first_score} + {1'b0, ~challenger};
                wire [22:0] margin_middle = {1'b0, middle_score} + {1'b0, ~challenger} + 23'd1;

                assign beats_first[j] = margin_first[22];
                assign below_middle[j] = margin_middle[22];
            end else if (j == 8) begin : g_middle
                wire [22:0] margin_first = {1'b0, first_score} + {1'b0, ~challenger};

                assign beats_first[j] = margin_first[22];
            end else begin : g_wrap
                localparam integer WRAP_STEP = 16 - j;
                wire        wrapped = (step >= WRAP_STEP[2:0]);
                wire [22:0] margin_first = {1'b0, first_score} + {1'b0, ~challenger} + {22'd0, wrapped};
                wire [22:0] margin_middle = {1'b0, middle_score} + {1'b0, ~challenger} + {22'd0, wrapped};

                assign beats_first[j] = margin_first[22];
                assign beats_middle[j] = margin_middle[22];
            end
        end
    endgenerate

    // Slot 8 always holds the higher of the two ranked positions.
    wire [14:0] first_beaten = beats_first;
    wire [14:0] middle_beaten = {beats_middle, ~beats_first[8], below_middle};

    // STEP CONTROL

    reg        count_valid;
    reg        count_last;
    reg [14:0] count_first;
    reg [14:0] count_middle;

    always @(posedge clk) begin
        if (rst || clear) begin
            ranking <= 1'b0;
            step <= 3'd0;
        end else if (start) begin
            ranking <= 1'b1;
            step <= 3'd0;
        end else if (ranking) begin
            ranking <= (step != 3'd7);
            step <= step + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (rst || clear) begin
            count_valid <= 1'b0;
            count_last <= 1'b0;
        end else begin
            count_valid <= ranking;
            count_last <= ranking && (step == 3'd7);
        end
    end

    always @(posedge clk) begin
        count_first <= first_beaten;
        count_middle <= middle_beaten;
    end

    // RANKS

    // A position is selected when fewer than eight positions beat it.
    function [3:0] popcount;
        input [14:0] bits;
        reg [1:0] triple0;
        reg [1:0] triple1;
        reg [1:0] triple2;
        reg [1:0] triple3;
        reg [1:0] triple4;
        reg [2:0] pair0;
        reg [2:0] pair1;
        reg [3:0] twelve;
        begin
            triple0 = {1'b0, bits[0]} + {1'b0, bits[1]} + {1'b0, bits[2]};
            triple1 = {1'b0, bits[3]} + {1'b0, bits[4]} + {1'b0, bits[5]};
            triple2 = {1'b0, bits[6]} + {1'b0, bits[7]} + {1'b0, bits[8]};
            triple3 = {1'b0, bits[9]} + {1'b0, bits[10]} + {1'b0, bits[11]};
            triple4 = {1'b0, bits[12]} + {1'b0, bits[13]} + {1'b0, bits[14]};
            pair0 = {1'b0, triple0} + {1'b0, triple1};
            pair1 = {1'b0, triple2} + {1'b0, triple3};
            twelve = {1'b0, pair0} + {1'b0, pair1};
            popcount = twelve + {2'b00, triple4};
        end
    endfunction

    wire [3:0] rank_first = popcount(count_first);
    wire [3:0] rank_middle = popcount(count_middle);

    reg [7:0] selected_low;
    reg [7:0] selected_high;
    reg       done_reg;

    always @(posedge clk) begin
        if (rst || clear) begin
            selected_low <= 8'd0;
            selected_high <= 8'd0;
        end else if (count_valid) begin
            selected_low <= {~rank_first[3], selected_low[7:1]};
            selected_high <= {~rank_middle[3], selected_high[7:1]};
        end
    end

    always @(posedge clk) begin
        if (rst || clear)
            done_reg <= 1'b0;
        else
            done_reg <= count_valid & count_last;
    end

    assign done = done_reg;
    assign selected = {selected_high, selected_low};
    assign offsets = offsets_reg;

endmodule
