// GPM offset refinement engine, one hardened block of an encoder core's result column.
module gpm_refine #(
    parameter NUM_EVAL = 4
) (
    input          clk_core,
    input          clk_cfg,
    input          rst_core_n,
    input          rst_cfg_n,

    input          job_valid,
    output         job_ready,
    input  [127:0] job_data,
    input          job_last,

    input          s_axi_awvalid,
    output         s_axi_awready,
    input  [11:0]  s_axi_awaddr,
    input          s_axi_wvalid,
    output         s_axi_wready,
    input  [31:0]  s_axi_wdata,
    input  [3:0]   s_axi_wstrb,
    output         s_axi_bvalid,
    input          s_axi_bready,
    output [1:0]   s_axi_bresp,
    input          s_axi_arvalid,
    output         s_axi_arready,
    input  [11:0]  s_axi_araddr,
    output         s_axi_rvalid,
    input          s_axi_rready,
    output [31:0]  s_axi_rdata,
    output [1:0]   s_axi_rresp,

    input          chain_s_valid,
    input  [63:0]  chain_s_data,
    output         chain_s_credit,
    output         chain_n_valid,
    output [63:0]  chain_n_data,
    input          chain_n_credit,

    input          scan_en,
    input  [7:0]   scan_in,
    output [7:0]   scan_out
);

    // RESETS

    wire rst_core;
    wire rst_core_next;
    wire rst_cfg;
    wire rst_cfg_next;

    gpm_reset_pipe u_core_reset (
        .clk        (clk_core),
        .reset_n    (rst_core_n),
        .reset      (rst_core),
        .reset_next (rst_core_next)
    );

    gpm_reset_pipe u_cfg_reset (
        .clk        (clk_cfg),
        .reset_n    (rst_cfg_n),
        .reset      (rst_cfg),
        .reset_next (rst_cfg_next)
    );

    // REGISTERS

    wire         frame_error;
    wire [31:0]  records;
    wire [31:0]  errors;
    wire [15:0]  lambda;
    wire [127:0] split_bits;
    wire [103:0] offset_bits;

    gpm_regs u_regs (
        .clk           (clk_cfg),
        .rst           (rst_cfg),
        .rst_next      (rst_cfg_next),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .frame_error   (frame_error),
        .records       (records),
        .errors        (errors),
        .lambda        (lambda),
        .split_bits    (split_bits),
        .offset_bits   (offset_bits)
    );

    // INTAKE

    wire         source_write_request;
    wire [5:0]   source_write_address;
    wire [255:0] source_write_data;
    wire         pred_write_request;
    wire [1:0]   pred_write_select;
    wire [7:0]   pred_write_address;
    wire [127:0] pred_write_data;

    wire         mask_start;
    wire         mask_busy;
    wire [2:0]   mask_log2_width;
    wire [2:0]   mask_log2_height;
    wire [95:0]  mask_partitions;
    wire         mask_done;
    wire         mask_write_valid;
    wire [5:0]   mask_write_address;
    wire [255:0] mask_write_data;

    wire         run_slot;
    wire         slot_release;
    wire         pred_release;
    wire         run_busy;
    wire         run_ready;
    wire         run_error;
    wire [1:0]   run_cause;
    wire [15:0]  run_tag;
    wire         run_wide;
    wire         run_tall;
    wire [95:0]  run_partitions;
    wire [2:0]   run_merge_a;
    wire [2:0]   run_merge_b;
    wire [15:0]  run_lambda;
    wire [127:0] run_split_bits;
    wire [103:0] run_offset_bits;

    gpm_intake u_intake (
        .clk                  (clk_core),
        .rst                  (rst_core),
        .rst_next             (rst_core_next),
        .job_valid            (job_valid),
        .job_ready            (job_ready),
        .job_data             (job_data),
        .job_last             (job_last),
        .lambda               (lambda),
        .split_bits           (split_bits),
        .offset_bits          (offset_bits),
        .frame_error          (frame_error),
        .source_write_request (source_write_request),
        .source_write_address (source_write_address),
        .source_write_data    (source_write_data),
        .pred_write_request   (pred_write_request),
        .pred_write_select    (pred_write_select),
        .pred_write_address   (pred_write_address),
        .pred_write_data      (pred_write_data),
        .mask_start           (mask_start),
        .mask_busy            (mask_busy),
        .mask_log2_width      (mask_log2_width),
        .mask_log2_height     (mask_log2_height),
        .mask_partitions      (mask_partitions),
        .mask_done            (mask_done),
        .run_slot             (run_slot),
        .slot_release         (slot_release),
        .pred_release         (pred_release),
        .run_busy             (run_busy),
        .run_ready            (run_ready),
        .run_error            (run_error),
        .run_cause            (run_cause),
        .run_tag              (run_tag),
        .run_wide             (run_wide),
        .run_tall             (run_tall),
        .run_partitions       (run_partitions),
        .run_merge_a          (run_merge_a),
        .run_merge_b          (run_merge_b),
        .run_lambda           (run_lambda),
        .run_split_bits       (run_split_bits),
        .run_offset_bits      (run_offset_bits)
    );

    gpm_mask_gen u_mask_gen (
        .clk         (clk_core),
        .rst         (rst_core),
        .start       (mask_start),
        .log2_width  (mask_log2_width),
        .log2_height (mask_log2_height),
        .partitions  (mask_partitions),
        .wr_valid    (mask_write_valid),
        .wr_addr     (mask_write_address),
        .wr_data     (mask_write_data),
        .done        (mask_done)
    );

    // SEQUENCER

    wire         pred_a0_enable;
    wire         pred_a0_write;
    wire         pred_a1_enable;
    wire         pred_a1_write;
    wire [7:0]   pred_a_address;
    wire         pred_b0_enable;
    wire         pred_b0_write;
    wire         pred_b1_enable;
    wire         pred_b1_write;
    wire [7:0]   pred_b_address;
    wire         source_enable;
    wire         source_write;
    wire [5:0]   source_address;
    wire         weight_enable;
    wire         weight_write;
    wire [5:0]   weight_address;

    wire         lane_clock_enable;
    wire         front_valid;
    wire         front_last;
    wire [3:0]   front_offset;
    wire         pass_start;
    wire         lane_done;

    wire         rank_clear;
    wire         rank_load;
    wire [1:0]   rank_load_pass;
    wire         rank_start;
    wire         rank_done;
    wire [15:0]  rank_selected;
    wire [255:0] rank_offsets;

    wire         blend_clock_enable;
    wire         blend_valid;
    wire         blend_first;
    wire         blend_last;
    wire [3:0]   blend_pos;
    wire [3:0]   blend_ka;
    wire [3:0]   blend_kb;
    wire         blend_out_valid;
    wire [3:0]   blend_out_pos;
    wire [3:0]   blend_out_ka;
    wire [3:0]   blend_out_kb;
    wire [21:0]  blend_out_distortion;

    wire         decision_cu_start;
    wire         decision_final;
    wire         result_valid;
    wire [3:0]   result_pos;
    wire [3:0]   result_ka;
    wire [3:0]   result_kb;
    wire [22:0]  result_cost;

    wire         record_valid;
    wire [63:0]  record_data;
    wire         record_taken;

    gpm_sequencer u_sequencer (
        .clk                  (clk_core),
        .rst                  (rst_core),
        .run_slot             (run_slot),
        .slot_release         (slot_release),
        .pred_release         (pred_release),
        .run_busy             (run_busy),
        .run_ready            (run_ready),
        .run_error            (run_error),
        .run_cause            (run_cause),
        .run_tag              (run_tag),
        .run_wide             (run_wide),
        .run_tall             (run_tall),
        .run_partitions       (run_partitions),
        .run_merge_a          (run_merge_a),
        .run_merge_b          (run_merge_b),
        .mask_busy            (mask_busy),
        .source_write_request (source_write_request),
        .source_write_address (source_write_address),
        .pred_write_request   (pred_write_request),
        .pred_write_select    (pred_write_select),
        .pred_write_address   (pred_write_address),
        .mask_write_valid     (mask_write_valid),
        .mask_write_address   (mask_write_address),
        .pred_a0_enable       (pred_a0_enable),
        .pred_a0_write        (pred_a0_write),
        .pred_a1_enable       (pred_a1_enable),
        .pred_a1_write        (pred_a1_write),
        .pred_a_address       (pred_a_address),
        .pred_b0_enable       (pred_b0_enable),
        .pred_b0_write        (pred_b0_write),
        .pred_b1_enable       (pred_b1_enable),
        .pred_b1_write        (pred_b1_write),
        .pred_b_address       (pred_b_address),
        .source_enable        (source_enable),
        .source_write         (source_write),
        .source_address       (source_address),
        .weight_enable        (weight_enable),
        .weight_write         (weight_write),
        .weight_address       (weight_address),
        .lane_clock_enable    (lane_clock_enable),
        .front_valid          (front_valid),
        .front_last           (front_last),
        .front_offset         (front_offset),
        .pass_start           (pass_start),
        .lane_done            (lane_done),
        .rank_clear           (rank_clear),
        .rank_load            (rank_load),
        .rank_load_pass       (rank_load_pass),
        .rank_start           (rank_start),
        .rank_done            (rank_done),
        .rank_selected        (rank_selected),
        .rank_offsets         (rank_offsets),
        .blend_clock_enable   (blend_clock_enable),
        .blend_valid          (blend_valid),
        .blend_first          (blend_first),
        .blend_last           (blend_last),
        .blend_pos            (blend_pos),
        .blend_ka             (blend_ka),
        .blend_kb             (blend_kb),
        .blend_out_valid      (blend_out_valid),
        .decision_cu_start    (decision_cu_start),
        .decision_final       (decision_final),
        .result_valid         (result_valid),
        .result_pos           (result_pos),
        .result_ka            (result_ka),
        .result_kb            (result_kb),
        .result_cost          (result_cost),
        .record_valid         (record_valid),
        .record_data          (record_data),
        .record_taken         (record_taken)
    );

    // MEMORIES

    wire [127:0] pred_a0_data;
    wire [127:0] pred_a1_data;
    wire [127:0] pred_b0_data;
    wire [127:0] pred_b1_data;
    wire [255:0] source_data;
    wire [255:0] weight_data;

    gpm_sram_256x128 u_pred_a0 (
        .clk        (clk_core),
        .test_enable (scan_en),
        .enable     (pred_a0_enable),
        .write      (pred_a0_write),
        .address    (pred_a_address),
        .write_data (pred_write_data),
        .read_data  (pred_a0_data)
    );

    gpm_sram_256x128 u_pred_a1 (
        .clk        (clk_core),
        .test_enable (scan_en),
        .enable     (pred_a1_enable),
        .write      (pred_a1_write),
        .address    (pred_a_address),
        .write_data (pred_write_data),
        .read_data  (pred_a1_data)
    );

    gpm_sram_256x128 u_pred_b0 (
        .clk        (clk_core),
        .test_enable (scan_en),
        .enable     (pred_b0_enable),
        .write      (pred_b0_write),
        .address    (pred_b_address),
        .write_data (pred_write_data),
        .read_data  (pred_b0_data)
    );

    gpm_sram_256x128 u_pred_b1 (
        .clk        (clk_core),
        .test_enable (scan_en),
        .enable     (pred_b1_enable),
        .write      (pred_b1_write),
        .address    (pred_b_address),
        .write_data (pred_write_data),
        .read_data  (pred_b1_data)
    );

    gpm_sram_64x256 u_source (
        .clk        (clk_core),
        .test_enable (scan_en),
        .enable     (source_enable),
        .write      (source_write),
        .address    (source_address),
        .write_data (source_write_data),
        .read_data  (source_data)
    );

    gpm_sram_64x256 u_weight (
        .clk        (clk_core),
        .test_enable (scan_en),
        .enable     (weight_enable),
        .write      (weight_write),
        .address    (weight_address),
        .write_data (mask_write_data),
        .read_data  (weight_data)
    );

    wire [255:0] pred_a = {pred_a1_data, pred_a0_data};
    wire [255:0] pred_b = {pred_b1_data, pred_b0_data};

    // EVALUATION

    wire         dist_valid;
    wire         dist_last;
    wire [3:0]   dist_offset;
    wire [159:0] dist_a;
    wire [159:0] dist_b;
    wire [255:0] dist_weight;

    gpm_eval_front u_eval_front (
        .clk        (clk_core),
        .rst        (rst_core),
        .in_valid   (front_valid),
        .in_last    (front_last),
        .in_offset  (front_offset),
        .in_pred_a  (pred_a),
        .in_pred_b  (pred_b),
        .in_source  (source_data),
        .in_weight  (weight_data),
        .out_valid  (dist_valid),
        .out_last   (dist_last),
        .out_offset (dist_offset),
        .out_dist_a (dist_a),
        .out_dist_b (dist_b),
        .out_weight (dist_weight)
    );

    wire [NUM_EVAL-1:0]    lanes_done;
    wire [21*NUM_EVAL-1:0] load_sad_a;
    wire [21*NUM_EVAL-1:0] load_sad_b;
    wire [16*NUM_EVAL-1:0] load_offsets;

    genvar lane;
    generate
        for (lane = 0; lane < NUM_EVAL; lane = lane + 1) begin : g_lane
            wire lane_clk;

            gpm_clock_gate u_clock_gate (
                .clk         (clk_core),
                .enable      (lane_clock_enable),
                .test_enable (scan_en),
                .gated_clk   (lane_clk)
            );

            gpm_evaluator u_evaluator (
                .clk        (lane_clk),
                .rst        (rst_core),
                .pass_start (pass_start),
                .in_valid   (dist_valid),
                .in_last    (dist_last),
                .in_offset  (dist_offset),
                .in_weight  (dist_weight[64*lane +: 64]),
                .in_dist_a  (dist_a),
                .in_dist_b  (dist_b),
                .done       (lanes_done[lane]),
                .best_a_sad (load_sad_a[21*lane +: 21]),
                .best_a1    (load_offsets[16*lane+12 +: 4]),
                .best_a2    (load_offsets[16*lane+8 +: 4]),
                .best_b_sad (load_sad_b[21*lane +: 21]),
                .best_b1    (load_offsets[16*lane+4 +: 4]),
                .best_b2    (load_offsets[16*lane +: 4])
            );
        end
    endgenerate

    assign lane_done = &lanes_done;

    gpm_split_rank u_split_rank (
        .clk          (clk_core),
        .rst          (rst_core),
        .clear        (rank_clear),
        .load         (rank_load),
        .load_pass    (rank_load_pass),
        .load_sad_a   (load_sad_a),
        .load_sad_b   (load_sad_b),
        .load_offsets (load_offsets),
        .start        (rank_start),
        .done         (rank_done),
        .selected     (rank_selected),
        .offsets      (rank_offsets)
    );

    // REFINEMENT

    wire blend_clk;

    gpm_clock_gate u_blend_clock_gate (
        .clk         (clk_core),
        .enable      (blend_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (blend_clk)
    );

    gpm_blend_satd u_blend_satd (
        .clk            (blend_clk),
        .rst            (rst_core),
        .in_valid       (blend_valid),
        .in_first       (blend_first),
        .in_last        (blend_last),
        .in_pos         (blend_pos),
        .in_ka          (blend_ka),
        .in_kb          (blend_kb),
        .in_pred_a      (pred_a),
        .in_pred_b      (pred_b),
        .in_source      (source_data),
        .in_weight      (weight_data),
        .out_valid      (blend_out_valid),
        .out_pos        (blend_out_pos),
        .out_ka         (blend_out_ka),
        .out_kb         (blend_out_kb),
        .out_distortion (blend_out_distortion)
    );

    gpm_decision u_decision (
        .clk           (clk_core),
        .rst           (rst_core),
        .cu_start      (decision_cu_start),
        .in_valid      (blend_out_valid),
        .in_final      (decision_final),
        .in_pos        (blend_out_pos),
        .in_ka         (blend_out_ka),
        .in_kb         (blend_out_kb),
        .in_distortion (blend_out_distortion),
        .lambda        (run_lambda),
        .split_bits    (run_split_bits),
        .offset_bits   (run_offset_bits),
        .result_valid  (result_valid),
        .result_pos    (result_pos),
        .result_ka     (result_ka),
        .result_kb     (result_kb),
        .result_cost   (result_cost)
    );

    // RESULT CHAIN

    wire record_sent;

    gpm_chain u_chain (
        .clk            (clk_core),
        .rst            (rst_core),
        .rst_next       (rst_core_next),
        .chain_s_valid  (chain_s_valid),
        .chain_s_data   (chain_s_data),
        .chain_s_credit (chain_s_credit),
        .chain_n_valid  (chain_n_valid),
        .chain_n_data   (chain_n_data),
        .chain_n_credit (chain_n_credit),
        .local_valid    (record_valid),
        .local_data     (record_data),
        .local_taken    (record_taken),
        .local_sent     (record_sent)
    );

    // RECORD COUNTERS

    gpm_record_count u_counters (
        .clk         (clk_core),
        .clear       (rst_cfg),
        .record_sent (record_sent),
        .record_data (chain_n_data),
        .records     (records),
        .errors      (errors)
    );

    // Scan chains are stitched by the flow
    assign scan_out = 8'd0;

endmodule
