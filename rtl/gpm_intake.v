// Job stream intake: CU framing, descriptor slots and SRAM write assembly.
module gpm_intake (
    input          clk,
    input          rst,
    input          rst_next,            // rst in the next cycle

    input          job_valid,
    output         job_ready,
    input  [127:0] job_data,
    input          job_last,

    input  [15:0]  lambda,
    input  [127:0] split_bits,
    input  [103:0] offset_bits,
    output         frame_error,         // held for two cycles for the register clock

    output         source_write_request,
    output [5:0]   source_write_address,
    output [255:0] source_write_data,
    output         pred_write_request,
    output [1:0]   pred_write_select,   // a0, a1, b0, b1
    output [7:0]   pred_write_address,
    output [127:0] pred_write_data,

    output         mask_start,
    output         mask_busy,
    output [2:0]   mask_log2_width,
    output [2:0]   mask_log2_height,
    output [95:0]  mask_partitions,
    input          mask_done,

    input          run_slot,
    input          slot_release,
    input          pred_release,
    output         run_busy,
    output         run_ready,
    output         run_error,
    output [1:0]   run_cause,
    output [15:0]  run_tag,
    output         run_wide,            // width 16
    output         run_tall,            // height 16
    output [95:0]  run_partitions,
    output [2:0]   run_merge_a,
    output [2:0]   run_merge_b,
    output [15:0]  run_lambda,
    output [127:0] run_split_bits,
    output [103:0] run_offset_bits
);

    localparam [1:0] PHASE_DESCRIPTOR = 2'd0;
    localparam [1:0] PHASE_SOURCE = 2'd1;
    localparam [1:0] PHASE_PRED = 2'd2;
    localparam [1:0] PHASE_DISCARD = 2'd3;

    localparam [1:0] CAUSE_SIZE = 2'd1;
    localparam [1:0] CAUSE_EARLY = 2'd2;
    localparam [1:0] CAUSE_LATE = 2'd3;

    // SLOT STATE

    reg [1:0]   slot_busy;
    reg [1:0]   slot_ready;
    reg [1:0]   slot_error;
    reg [1:0]   slot_cause [0:1];
    reg [15:0]  slot_tag [0:1];
    reg [1:0]   slot_wide;
    reg [1:0]   slot_tall;
    reg [95:0]  slot_partitions [0:1];
    reg [2:0]   slot_merge_a [0:1];
    reg [2:0]   slot_merge_b [0:1];
    reg [15:0]  slot_lambda [0:1];
    reg [127:0] slot_split_bits [0:1];
    reg [103:0] slot_offset_bits [0:1];

    // CU SIZE SEEN BY BOTH STAGES

    reg       cu_legal;
    reg       cu_wide;
    reg       cu_tall;

    wire [3:0] last_tile = (cu_wide & cu_tall) ? 4'd15 : ((cu_wide | cu_tall) ? 4'd7 : 4'd3);
    wire [5:0] first_pred_index = {1'b0, last_tile, 1'b0} + 6'd4;

    // STAGE 0 BEAT ACCEPT

    reg        job_ready_q;
    reg [1:0]  live_count;
    reg [9:0]  beat_index;              // saturates, so a runaway CU never wraps to a prediction start
    reg        next_slot;
    reg        pred_claimed;
    reg        mask_busy_q;
    reg        mask_start_q;
    reg        mask_slot;

    wire live = (live_count == 2'd3);
    wire accept = job_valid & job_ready_q;
    wire beat_first = (beat_index == 10'd0);
    wire cu_slot = ~next_slot;
    wire pred_free = ~pred_claimed & ~mask_busy_q;

    wire first_pred_now = cu_legal & (beat_index == {4'd0, first_pred_index});
    wire first_pred_after = cu_legal & (beat_index == {4'd0, first_pred_index} - 10'd1);
    wire claim = accept & first_pred_now;

    wire slot_free = ~slot_busy[next_slot];
    wire other_slot_free = ~slot_busy[~next_slot];

    wire ready_hold = beat_first ? slot_free : (~first_pred_now | pred_free);
    wire ready_new_cu = beat_first ? other_slot_free : slot_free;
    wire ready_next_beat = ~first_pred_after | pred_free;

    // Ready is registered, so it is worked out for each case of the accept and job_last pins
    wire ready_next = ~accept ? ready_hold : (job_last ? ready_new_cu : ready_next_beat);

    always @(posedge clk) begin
        if (rst) begin
            live_count <= 2'd0;
            job_ready_q <= 1'b0;
            beat_index <= 10'd0;
            next_slot <= 1'b0;
        end else begin
            if (~live)
                live_count <= live_count + 2'd1;
            job_ready_q <= live & ready_next & ~rst_next;   // low while rst is asserted
            if (accept) begin
                if (job_last)
                    beat_index <= 10'd0;
                else if (beat_index != 10'h3ff)
                    beat_index <= beat_index + 10'd1;
                if (beat_first)
                    next_slot <= ~next_slot;
            end
        end
    end

    // REGISTER SNAPSHOT

    // The register values are staged every cycle, so the staged copy that beat 1 carries
    // into its slot is the one from before the edge that accepted it
    reg [15:0]  staged_lambda;
    reg [127:0] staged_split_bits;
    reg [103:0] staged_offset_bits;

    always @(posedge clk) begin
        staged_lambda <= lambda;
        staged_split_bits <= split_bits;
        staged_offset_bits <= offset_bits;
    end

    // STAGE 1 BEAT REGISTERS

    reg         in_valid;
    reg         in_first;
    reg         in_last;
    reg         in_slot;
    reg [127:0] in_data;

    always @(posedge clk) begin
        if (rst)
            in_valid <= 1'b0;
        else
            in_valid <= accept;
    end

    always @(posedge clk) begin
        if (accept) begin
            in_first <= beat_first;
            in_last <= job_last;
            in_slot <= beat_first ? next_slot : cu_slot;
            in_data <= job_data;
        end
    end

    // STAGE 1 FRAMING

    reg [1:0] phase;
    reg [3:0] tile;
    reg       half;
    reg [3:0] offset;
    reg       side;

    wire [2:0] code_width = in_data[18:16];
    wire [2:0] code_height = in_data[22:20];
    wire       code_wide = (code_width == 3'd4);
    wire       code_tall = (code_height == 3'd4);
    wire       code_legal = (code_wide | code_width == 3'd3) & (code_tall | code_height == 3'd3);

    wire beat_descriptor = in_valid & ~in_first & (phase == PHASE_DESCRIPTOR);
    wire beat_source = in_valid & ~in_first & (phase == PHASE_SOURCE);
    wire beat_pred = in_valid & ~in_first & (phase == PHASE_PRED);
    wire tile_end = half & (tile == last_tile);
    wire source_final = tile_end;
    wire pred_final = tile_end & side & (offset == 4'd12);

    reg       error_now;
    reg [1:0] error_cause;

    // Where two faults meet on beat 0 the size code wins, because it is checked before framing
    always @(*) begin
        error_now = 1'b0;
        error_cause = CAUSE_SIZE;
        if (in_valid && in_first) begin
            if (!code_legal) begin
                error_now = 1'b1;
                error_cause = CAUSE_SIZE;
            end else if (in_last) begin
                error_now = 1'b1;
                error_cause = CAUSE_EARLY;
            end
        end else if (beat_pred && pred_final) begin
            if (!in_last) begin
                error_now = 1'b1;
                error_cause = CAUSE_LATE;
            end
        end else if ((beat_descriptor || beat_source || beat_pred) && in_last) begin
            error_now = 1'b1;
            error_cause = CAUSE_EARLY;
        end
    end

    wire complete_now = beat_pred & pred_final & in_last;
    wire claim_drop = beat_pred & error_now;

    always @(posedge clk) begin
        if (rst) begin
            phase <= PHASE_DISCARD;
            cu_legal <= 1'b0;
        end else if (in_valid) begin
            if (in_first) begin
                phase <= code_legal ? PHASE_DESCRIPTOR : PHASE_DISCARD;
                cu_legal <= code_legal;
            end else begin
                case (phase)
                    PHASE_DESCRIPTOR: phase <= PHASE_SOURCE;
                    PHASE_SOURCE:     if (source_final) phase <= PHASE_PRED;
                    PHASE_PRED:       if (pred_final) phase <= PHASE_DISCARD;
                    default:          phase <= PHASE_DISCARD;
                endcase
            end
        end
    end

    always @(posedge clk) begin
        if (in_valid && in_first) begin
            cu_wide <= code_wide;
            cu_tall <= code_tall;
        end
    end

    // Beat position counters
    always @(posedge clk) begin
        if (beat_descriptor) begin
            tile <= 4'd0;
            half <= 1'b0;
            offset <= 4'd0;
            side <= 1'b0;
        end else if (beat_source || beat_pred) begin
            half <= ~half;
            if (half) begin
                if (tile_end) begin
                    tile <= 4'd0;
                    if (beat_pred) begin
                        if (offset == 4'd12) begin
                            offset <= 4'd0;
                            side <= 1'b1;
                        end else begin
                            offset <= offset + 4'd1;
                        end
                    end
                end else begin
                    tile <= tile + 4'd1;
                end
            end
        end
    end

    // SRAM WRITE ASSEMBLY

    reg [255:0] source_word;
    reg [127:0] pred_word;

    always @(posedge clk) begin
        if (beat_source) begin
            if (half)
                source_word[255:128] <= in_data;
            else
                source_word[127:0] <= in_data;
        end
        if (beat_pred)
            pred_word <= in_data;
    end

    assign source_write_request = beat_source & half;
    assign source_write_address = {1'b0, in_slot, tile};
    assign source_write_data = source_word;
    assign pred_write_request = beat_pred;
    assign pred_write_select = {side, half};
    assign pred_write_address = {offset, tile};
    assign pred_write_data = pred_word;

    // DESCRIPTOR SLOTS

    always @(posedge clk) begin
        if (in_valid && in_first) begin
            slot_tag[in_slot] <= in_data[15:0];
            slot_partitions[in_slot] <= in_data[127:32];
        end
        if (beat_descriptor) begin
            slot_merge_a[in_slot] <= in_data[2:0];
            slot_merge_b[in_slot] <= in_data[6:4];
            slot_lambda[in_slot] <= staged_lambda;
            slot_split_bits[in_slot] <= staged_split_bits;
            slot_offset_bits[in_slot] <= staged_offset_bits;
        end
        if (error_now)
            slot_cause[in_slot] <= error_cause;
    end

    always @(posedge clk) begin
        if (in_valid && in_first) begin
            slot_wide[in_slot] <= code_wide;
            slot_tall[in_slot] <= code_tall;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            slot_busy <= 2'b00;
            slot_ready <= 2'b00;
            slot_error <= 2'b00;
        end else begin
            if (accept && beat_first)
                slot_busy[next_slot] <= 1'b1;
            if (complete_now)
                slot_ready[in_slot] <= 1'b1;
            if (error_now)
                slot_error[in_slot] <= 1'b1;
            if (slot_release) begin
                slot_busy[run_slot] <= 1'b0;
                slot_ready[run_slot] <= 1'b0;
                slot_error[run_slot] <= 1'b0;
            end
        end
    end

    // PREDICTION BUFFER AND MASK GENERATOR

    always @(posedge clk) begin
        if (rst) begin
            pred_claimed <= 1'b0;
            mask_busy_q <= 1'b0;
            mask_start_q <= 1'b0;
        end else begin
            if (claim)
                pred_claimed <= 1'b1;
            else if (pred_release || claim_drop)
                pred_claimed <= 1'b0;
            if (claim)
                mask_busy_q <= 1'b1;
            else if (mask_done)
                mask_busy_q <= 1'b0;
            mask_start_q <= claim;
        end
    end

    always @(posedge clk) begin
        if (claim)
            mask_slot <= cu_slot;
    end

    assign mask_start = mask_start_q;
    assign mask_busy = mask_busy_q;
    assign mask_log2_width = slot_wide[mask_slot] ? 3'd4 : 3'd3;
    assign mask_log2_height = slot_tall[mask_slot] ? 3'd4 : 3'd3;
    assign mask_partitions = slot_partitions[mask_slot];

    // FRAME ERROR EVENT

    reg error_delayed;
    reg error_hold;

    always @(posedge clk) begin
        if (rst) begin
            error_delayed <= 1'b0;
            error_hold <= 1'b0;
        end else begin
            error_delayed <= error_now;
            error_hold <= error_now | error_delayed;
        end
    end

    assign frame_error = error_hold;
    assign job_ready = job_ready_q;

    // SLOT SEEN BY THE SEQUENCER

    assign run_busy = slot_busy[run_slot];
    assign run_ready = slot_ready[run_slot];
    assign run_error = slot_error[run_slot];
    assign run_cause = slot_cause[run_slot];
    assign run_tag = slot_tag[run_slot];
    assign run_wide = slot_wide[run_slot];
    assign run_tall = slot_tall[run_slot];
    assign run_partitions = slot_partitions[run_slot];
    assign run_merge_a = slot_merge_a[run_slot];
    assign run_merge_b = slot_merge_b[run_slot];
    assign run_lambda = slot_lambda[run_slot];
    assign run_split_bits = slot_split_bits[run_slot];
    assign run_offset_bits = slot_offset_bits[run_slot];

endmodule
