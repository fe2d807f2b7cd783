// Phase sequencer: SRAM ports, read streams, clock gate enables and record hand-off.
module gpm_sequencer (
    input          clk,
    input          rst,

    output         run_slot,
    output         slot_release,
    output         pred_release,
    input          run_busy,
    input          run_ready,
    input          run_error,
    input  [1:0]   run_cause,
    input  [15:0]  run_tag,
    input          run_wide,
    input          run_tall,
    input  [95:0]  run_partitions,
    input  [2:0]   run_merge_a,
    input  [2:0]   run_merge_b,
    input          mask_busy,

    input          source_write_request,
    input  [5:0]   source_write_address,
    input          pred_write_request,
    input  [1:0]   pred_write_select,
    input  [7:0]   pred_write_address,
    input          mask_write_valid,
    input  [5:0]   mask_write_address,

    output         pred_a0_enable,
    output         pred_a0_write,
    output         pred_a1_enable,
    output         pred_a1_write,
    output [7:0]   pred_a_address,
    output         pred_b0_enable,
    output         pred_b0_write,
    output         pred_b1_enable,
    output         pred_b1_write,
    output [7:0]   pred_b_address,
    output         source_enable,
    output         source_write,
    output [5:0]   source_address,
    output         weight_enable,
    output         weight_write,
    output [5:0]   weight_address,

    output         lane_clock_enable,
    output         front_valid,
    output         front_last,
    output [3:0]   front_offset,
    output         pass_start,
    input          lane_done,

    output         rank_clear,
    output         rank_load,
    output [1:0]   rank_load_pass,
    output         rank_start,
    input          rank_done,
    input  [15:0]  rank_selected,
    input  [255:0] rank_offsets,

    output         blend_clock_enable,
    output         blend_valid,
    output         blend_first,
    output         blend_last,
    output [3:0]   blend_pos,
    output [3:0]   blend_ka,
    output [3:0]   blend_kb,
    input          blend_out_valid,

    output         decision_cu_start,
    output         decision_final,
    input          result_valid,
    input  [3:0]   result_pos,
    input  [3:0]   result_ka,
    input  [3:0]   result_kb,
    input  [22:0]  result_cost,

    output         record_valid,
    output [63:0]  record_data,
    input          record_taken
);

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_EVALUATE = 3'd1;
    localparam [2:0] STATE_PASS_WAIT = 3'd2;
    localparam [2:0] STATE_RANK = 3'd3;
    localparam [2:0] STATE_REFINE = 3'd4;
    localparam [2:0] STATE_DRAIN = 3'd5;
    localparam [2:0] STATE_RECORD = 3'd6;

    function [3:0] lowest_set;
        input [15:0] mask;
        integer i;
        begin
            lowest_set = 4'd0;
            for (i = 15; i >= 0; i = i - 1)
                if (mask[i])
                    lowest_set = i[3:0];
        end
    endfunction

    // Bit 0 is dropped, because it is always clear once the lowest set bit is gone
    function [15:1] clear_lowest;
        input [15:0] mask;
        reg     below;
        integer i;
        begin
            below = mask[0];
            for (i = 1; i < 16; i = i + 1) begin
                clear_lowest[i] = mask[i] & below;
                below = below | mask[i];
            end
        end
    endfunction

    // PHASE STATE

    reg [2:0]  state;
    reg        slot;
    reg [1:0]  tile_range;              // upper bits of the last tile index
    reg [3:0]  tile;
    reg [3:0]  offset;
    reg [1:0]  pass;
    reg [1:0]  pairing;
    reg [3:0]  position;
    reg [15:1] remaining;               // selected positions not yet refined
    reg [15:0] position_offsets;        // kA1, kA2, kB1, kB2 of the position

    reg        lane_gate;
    reg        blend_gate;
    reg        pass_start_q;
    reg        rank_clear_q;
    reg        rank_load_q;
    reg [1:0]  rank_load_pass_q;
    reg        rank_start_q;
    reg        cu_start_q;
    reg        pred_release_q;
    reg        record_valid_q;
    reg [63:0] record_data_q;

    wire streaming = (state == STATE_EVALUATE) | (state == STATE_REFINE);

    // A source write for the next CU takes the port, so the whole tile read waits a cycle
    wire issue = streaming & ~source_write_request;

    wire [3:0] last_tile = {tile_range, 2'b11};
    wire tile_end = (tile == last_tile);
    wire pass_end = tile_end & (offset == 4'd12);
    wire position_end = tile_end & (pairing == 2'd3);
    wire [15:0] remaining_mask = {remaining, 1'b0};
    wire [3:0] next_position = lowest_set(remaining_mask);
    wire [3:0] first_position = lowest_set(rank_selected);

    wire [3:0] ka = pairing[1] ? position_offsets[11:8] : position_offsets[15:12];
    wire [3:0] kb = pairing[0] ? position_offsets[3:0] : position_offsets[7:4];

    wire [5:0] partition = run_partitions[6*result_pos +: 6];
    wire       handed_off = (state == STATE_RECORD) & record_taken;

    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
            slot <= 1'b0;
            lane_gate <= 1'b1;
            blend_gate <= 1'b1;
            pass_start_q <= 1'b0;
            rank_clear_q <= 1'b0;
            rank_load_q <= 1'b0;
            cu_start_q <= 1'b0;
            pred_release_q <= 1'b0;
            record_valid_q <= 1'b0;
        end else begin
            pass_start_q <= 1'b0;
            rank_clear_q <= 1'b0;
            rank_load_q <= 1'b0;
            cu_start_q <= 1'b0;
            pred_release_q <= 1'b0;

            case (state)
                STATE_IDLE: begin
                    lane_gate <= 1'b0;
                    blend_gate <= 1'b0;
                    if (run_busy && run_error) begin
                        record_valid_q <= 1'b1;
                        state <= STATE_RECORD;
                    end else if (run_busy && run_ready && !mask_busy) begin
                        lane_gate <= 1'b1;
                        pass_start_q <= 1'b1;
                        rank_clear_q <= 1'b1;
                        state <= STATE_EVALUATE;
                    end
                end

                STATE_EVALUATE: begin
                    if (issue && pass_end)
                        state <= STATE_PASS_WAIT;
                end

                STATE_PASS_WAIT: begin
                    if (lane_done) begin
                        rank_load_q <= 1'b1;
                        if (pass == 2'd3) begin
                            lane_gate <= 1'b0;
                            state <= STATE_RANK;
                        end else begin
                            pass_start_q <= 1'b1;
                            state <= STATE_EVALUATE;
                        end
                    end
                end

                STATE_RANK: begin
                    if (rank_done) begin
                        blend_gate <= 1'b1;
                        cu_start_q <= 1'b1;
                        state <= STATE_REFINE;
                    end
                end

                STATE_REFINE: begin
                    if (issue && position_end && remaining == 15'd0) begin
                        pred_release_q <= 1'b1;
                        state <= STATE_DRAIN;
                    end
                end

                STATE_DRAIN: begin
                    if (result_valid) begin
                        blend_gate <= 1'b0;
                        record_valid_q <= 1'b1;
                        state <= STATE_RECORD;
                    end
                end

                STATE_RECORD: begin
                    if (record_taken) begin
                        record_valid_q <= 1'b0;
                        slot <= ~slot;
                        state <= STATE_IDLE;
                    end
                end

                default: state <= STATE_IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        if (rst)
            rank_start_q <= 1'b0;
        else
            rank_start_q <= rank_load_q & (rank_load_pass_q == 2'd3);
    end

    always @(posedge clk) begin
        if (state == STATE_PASS_WAIT && lane_done)
            rank_load_pass_q <= pass;
    end

    // READ COUNTERS

    always @(posedge clk) begin
        if (state == STATE_IDLE) begin
            tile_range <= {run_wide & run_tall, run_wide | run_tall};
            tile <= 4'd0;
            offset <= 4'd0;
            pass <= 2'd0;
        end else if (state == STATE_PASS_WAIT && lane_done && pass != 2'd3) begin
            pass <= pass + 2'd1;
        end else if (state == STATE_RANK) begin
            pairing <= 2'd0;
            position <= first_position;
            position_offsets <= rank_offsets[16*first_position +: 16];
            remaining <= clear_lowest(rank_selected);
        end else if (issue) begin
            tile <= tile_end ? 4'd0 : tile + 4'd1;
            if (state == STATE_EVALUATE && tile_end)
                offset <= (offset == 4'd12) ? 4'd0 : offset + 4'd1;
            if (state == STATE_REFINE && tile_end) begin
                pairing <= pairing + 2'd1;
                if (pairing == 2'd3) begin
                    position <= next_position;
                    position_offsets <= rank_offsets[16*next_position +: 16];
                    remaining <= clear_lowest(remaining_mask);
                end
            end
        end
    end

    // SRAM PORTS

    reg       a0_enable;
    reg       a0_write;
    reg       a1_enable;
    reg       a1_write;
    reg [7:0] a_address;
    reg       b0_enable;
    reg       b0_write;
    reg       b1_enable;
    reg       b1_write;
    reg [7:0] b_address;
    reg       source_enable_q;
    reg       source_write_q;
    reg [5:0] source_address_q;
    reg       weight_read;
    reg [5:0] weight_read_address;

    wire evaluating = (state == STATE_EVALUATE);
    wire [3:0] read_a = evaluating ? offset : ka;
    wire [3:0] read_b = evaluating ? offset : kb;
    wire [1:0] read_group = evaluating ? pass : position[3:2];

    wire write_a0 = pred_write_request & (pred_write_select == 2'd0);
    wire write_a1 = pred_write_request & (pred_write_select == 2'd1);
    wire write_b0 = pred_write_request & (pred_write_select == 2'd2);
    wire write_b1 = pred_write_request & (pred_write_select == 2'd3);

    always @(posedge clk) begin
        if (rst) begin
            a0_enable <= 1'b0;
            a0_write <= 1'b0;
            a1_enable <= 1'b0;
            a1_write <= 1'b0;
            b0_enable <= 1'b0;
            b0_write <= 1'b0;
            b1_enable <= 1'b0;
            b1_write <= 1'b0;
            source_enable_q <= 1'b0;
            source_write_q <= 1'b0;
            weight_read <= 1'b0;
        end else begin
            a0_enable <= issue | write_a0;
            a0_write <= write_a0;
            a1_enable <= issue | write_a1;
            a1_write <= write_a1;
            b0_enable <= issue | write_b0;
            b0_write <= write_b0;
            b1_enable <= issue | write_b1;
            b1_write <= write_b1;
            source_enable_q <= issue | source_write_request;
            source_write_q <= source_write_request;
            weight_read <= issue;
        end
    end

    always @(posedge clk) begin
        a_address <= pred_write_request ? pred_write_address : {read_a, tile};
        b_address <= pred_write_request ? pred_write_address : {read_b, tile};
        source_address_q <= source_write_request ? source_write_address : {1'b0, slot, tile};
        weight_read_address <= {read_group, tile};
    end

    assign pred_a0_enable = a0_enable;
    assign pred_a0_write = a0_write;
    assign pred_a1_enable = a1_enable;
    assign pred_a1_write = a1_write;
    assign pred_a_address = a_address;
    assign pred_b0_enable = b0_enable;
    assign pred_b0_write = b0_write;
    assign pred_b1_enable = b1_enable;
    assign pred_b1_write = b1_write;
    assign pred_b_address = b_address;
    assign source_enable = source_enable_q;
    assign source_write = source_write_q;
    assign source_address = source_address_q;

    // The weight port is muxed behind its registers because the mask generator cannot stall, and reads never overlap its writes
    assign weight_enable = weight_read | mask_write_valid;
    assign weight_write = mask_write_valid;
    assign weight_address = mask_write_valid ? mask_write_address : weight_read_address;

    // READ VALID PIPELINE

    // Three stages cover the port register, the macro and the read register
    reg [2:0] evaluate_valid_pipe;
    reg [2:0] refine_valid_pipe;
    reg [2:0] first_pipe;
    reg [2:0] last_pipe;
    reg [3:0] ka_pipe [0:2];
    reg [3:0] kb_pipe [0:2];
    reg [3:0] position_pipe [0:2];

    always @(posedge clk) begin
        if (rst) begin
            evaluate_valid_pipe <= 3'd0;
            refine_valid_pipe <= 3'd0;
        end else begin
            evaluate_valid_pipe <= {evaluate_valid_pipe[1:0], issue & evaluating};
            refine_valid_pipe <= {refine_valid_pipe[1:0], issue & ~evaluating};
        end
    end

    always @(posedge clk) begin
        first_pipe <= {first_pipe[1:0], tile == 4'd0};
        last_pipe <= {last_pipe[1:0], tile_end};
        ka_pipe[0] <= read_a;
        kb_pipe[0] <= read_b;
        position_pipe[0] <= position;
        ka_pipe[1] <= ka_pipe[0];
        kb_pipe[1] <= kb_pipe[0];
        position_pipe[1] <= position_pipe[0];
        ka_pipe[2] <= ka_pipe[1];
        kb_pipe[2] <= kb_pipe[1];
        position_pipe[2] <= position_pipe[1];
    end

    assign front_valid = evaluate_valid_pipe[2];
    assign front_last = last_pipe[2];
    assign front_offset = ka_pipe[2];

    assign blend_valid = refine_valid_pipe[2];
    assign blend_first = first_pipe[2];
    assign blend_last = last_pipe[2];
    assign blend_pos = position_pipe[2];
    assign blend_ka = ka_pipe[2];
    assign blend_kb = kb_pipe[2];

    // DECISION FRAMING

    reg [4:0] pairing_count;            // blend results of the CU so far

    always @(posedge clk) begin
        if (rst || cu_start_q)
            pairing_count <= 5'd0;
        else if (blend_out_valid)
            pairing_count <= pairing_count + 5'd1;
    end

    assign decision_cu_start = cu_start_q;
    assign decision_final = blend_out_valid & (pairing_count == 5'd31);

    // RECORD

    always @(posedge clk) begin
        if (state == STATE_IDLE)
            record_data_q <= {run_tag, 1'b1, 24'd0, 21'd0, run_cause};
        else if (state == STATE_DRAIN && result_valid)
            record_data_q <= {run_tag, 1'b0, run_merge_a, run_merge_b, result_pos, partition, result_ka, result_kb, result_cost};
    end

    // OUTPUTS

    assign run_slot = slot;
    assign slot_release = handed_off;
    assign pred_release = pred_release_q;

    assign lane_clock_enable = lane_gate;
    assign blend_clock_enable = blend_gate;
    assign pass_start = pass_start_q;
    assign rank_clear = rank_clear_q;
    assign rank_load = rank_load_q;
    assign rank_load_pass = rank_load_pass_q;
    assign rank_start = rank_start_q;

    assign record_valid = record_valid_q;
    assign record_data = record_data_q;

endmodule
