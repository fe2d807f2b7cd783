// Order of the descriptor slots and BUSY of the patched gpm_refine, for any inputs.
module slot_order_check (
    input          clk,
    input          rst_core_n,
    input          rst_cfg_n,

    input          job_valid,
    input  [127:0] job_data,
    input          job_last,

    input          s_axi_awvalid,
    input  [11:0]  s_axi_awaddr,
    input          s_axi_wvalid,
    input  [31:0]  s_axi_wdata,
    input  [3:0]   s_axi_wstrb,
    input          s_axi_bready,
    input          s_axi_arvalid,
    input  [11:0]  s_axi_araddr,
    input          s_axi_rready,

    input          chain_s_valid,
    input  [63:0]  chain_s_data,
    input          chain_n_credit,

    input          scan_en,
    input  [7:0]   scan_in
);

    wire        job_ready;
    wire        s_axi_awready;
    wire        s_axi_wready;
    wire        s_axi_bvalid;
    wire [1:0]  s_axi_bresp;
    wire        s_axi_arready;
    wire        s_axi_rvalid;
    wire [31:0] s_axi_rdata;
    wire [1:0]  s_axi_rresp;
    wire        chain_s_credit;
    wire        chain_n_valid;
    wire [63:0] chain_n_data;
    wire [7:0]  scan_out;

    // The register clock shares the core clock here. Only the cut units and
    // u_cfg_reset, which drives nothing else, run on it.
    gpm_refine u_refine (
        .clk_core       (clk),
        .clk_cfg        (clk),
        .rst_core_n     (rst_core_n),
        .rst_cfg_n      (rst_cfg_n),
        .job_valid      (job_valid),
        .job_ready      (job_ready),
        .job_data       (job_data),
        .job_last       (job_last),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .chain_s_valid  (chain_s_valid),
        .chain_s_data   (chain_s_data),
        .chain_s_credit (chain_s_credit),
        .chain_n_valid  (chain_n_valid),
        .chain_n_data   (chain_n_data),
        .chain_n_credit (chain_n_credit),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // DESIGN SIGNALS

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_RECORD = 3'd6;

    wire [1:0] slot_busy = u_refine.u_intake.slot_busy;
    wire       next_slot = u_refine.u_intake.next_slot;
    wire       beat_first = u_refine.u_intake.beat_first;
    wire       run_slot = u_refine.run_slot;
    wire       run_busy = u_refine.run_busy;
    wire       slot_release = u_refine.slot_release;
    wire [2:0] state = u_refine.u_sequencer.state;
    wire       record_valid = u_refine.record_valid;
    wire       record_taken = u_refine.record_taken;
    wire       record_sent = u_refine.record_sent;
    wire       north_local = u_refine.u_chain.north_local;
    wire       busy = u_refine.busy;
    wire       core_reset = u_refine.rst_core;
    wire       reset_pin_n = u_refine.u_core_reset.pin_n;
    wire [1:0] reset_pipe_n = u_refine.u_core_reset.pipe_n;

    // CORE RESET AT THE PORTS

    reg [1:0] edges = 2'd0;                 // edges seen, up to three
    reg [2:0] reset_n_seen;                 // rst_core_n at the last three edges, newest in bit 0

    always @(posedge clk) begin
        if (edges != 2'd3)
            edges <= edges + 2'd1;
        reset_n_seen <= {reset_n_seen[1:0], rst_core_n};
    end

    // The fourth edge that samples rst_core_n low is the first that clears.
    wire reset_acts = (edges == 2'd3) & ~reset_n_seen[2];

    always @(*) begin
        if (edges >= 2'd1)
            assert (reset_pin_n == reset_n_seen[0]);
        if (edges >= 2'd2)
            assert (reset_pipe_n[0] == reset_n_seen[1]);
        if (edges == 2'd3) begin
            assert (reset_pipe_n[1] == reset_n_seen[2]);
            assert (core_reset == reset_acts);
        end
    end

    // CUS HELD BY THE BLOCK
    // Counted at the ports from the first core reset on. A CU enters at the
    // edge that accepts its first beat and leaves at the transfer edge of its
    // own record on chain_n.

    reg       known = 1'b0;                 // a core reset has acted
    reg       first_beat;                   // the next beat accepted starts a CU
    reg [2:0] held;
    reg       take_slot;                    // slot that the next CU takes
    reg       free_slot;                    // slot that the next local record frees

    wire accepted = job_valid & job_ready;
    wire take = accepted & first_beat;
    wire transfer = chain_n_valid & north_local;

    always @(posedge clk) begin
        if (reset_acts) begin
            known <= 1'b1;
            first_beat <= 1'b1;
            held <= 3'd0;
            take_slot <= 1'b0;
            free_slot <= 1'b0;
        end else begin
            if (accepted)
                first_beat <= job_last;
            held <= held + {2'd0, take} - {2'd0, transfer};
            if (take)
                take_slot <= ~take_slot;
            if (record_taken)
                free_slot <= ~free_slot;
        end
    end

    // PREVIOUS EDGE

    reg       past_known = 1'b0;
    reg       past_reset;
    reg       past_take;
    reg       past_handoff;
    reg       past_take_slot;
    reg       past_free_slot;
    reg [1:0] past_slot_busy;
    reg       past_busy;
    reg       past_transfer;

    always @(posedge clk) begin
        past_known <= known;
        past_reset <= reset_acts;
        past_take <= take;
        past_handoff <= record_taken;
        past_take_slot <= take_slot;
        past_free_slot <= free_slot;
        past_slot_busy <= slot_busy;
        past_busy <= busy;
        past_transfer <= transfer;
    end

    wire stepped = past_known & ~past_reset;

    // TAKEN AND FREED IN TURN
    // A slot is set only by a take, into the slot after the last one taken,
    // and cleared only by a hand-off, from the oldest slot.

    integer i;

    always @(*) begin
        if (stepped) begin
            if (past_take)
                assert (!past_slot_busy[past_take_slot]);
            if (past_handoff)
                assert (past_slot_busy[past_free_slot]);
            for (i = 0; i < 2; i = i + 1)
                assert (slot_busy[i] == ((past_slot_busy[i] & ~(past_handoff & past_free_slot == i))
                                         | (past_take & past_take_slot == i)));
            assert (record_sent == past_handoff);
        end
        if (known && past_reset)
            assert (slot_busy == 2'b00 && !record_sent);
    end

    // SLOTS, RUN SLOT AND BUSY

    always @(*) begin
        if (known) begin
            assert (next_slot == take_slot);
            assert (run_slot == free_slot);
            assert ((take_slot ^ free_slot) == (slot_busy[0] ^ slot_busy[1]));
            assert (!slot_busy[~run_slot] || slot_busy[run_slot]);
            assert (held == {2'd0, slot_busy[0]} + {2'd0, slot_busy[1]} + {2'd0, record_sent});
            assert (busy == (held != 3'd0));
            assert (busy == (|slot_busy | record_sent));
        end
    end

    // SUPPORTING INVARIANTS

    always @(*) begin
        if (known) begin
            assert (edges == 2'd3);
            assert (beat_first == first_beat);
            assert (!(job_ready && beat_first && slot_busy[next_slot]));
            assert (state == STATE_IDLE || run_busy);
            assert (record_valid == (state == STATE_RECORD));
            assert (slot_release == record_taken);
        end
    end

    // REACHED

    always @(*) begin
        cover (known && slot_busy == 2'b11);
        cover (known && record_sent && held == 3'd2);
        cover (stepped && past_take && past_transfer && past_busy && busy);
        cover (stepped && past_transfer && past_busy && !busy);
        cover (stepped && past_handoff && past_free_slot && !first_beat && slot_busy == 2'b00);
        cover (known && chain_n_valid && !north_local && !busy);
    end

endmodule
