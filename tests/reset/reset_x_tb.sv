`timescale 1ns/1ps

module reset_x_tb;
  localparam int CORE_RESET_MINIMUM = 16;
  localparam int CFG_RESET_MINIMUM = 8;
  localparam int BEATS = 218;
  localparam int RECORD_TIMEOUT = 4000;

  // CLOCKS
  // clk_cfg toggles on each rising edge of clk_core, so the two rise together as at the block's pins.
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  initial forever begin
    #0.5 clk_core = 1'b1;
    clk_cfg = ~clk_cfg;
    #0.5 clk_core = 1'b0;
  end

  // PORTS
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic job_valid = 1'b0;
  logic [127:0] job_data = '0;
  logic job_last = 1'b0;
  logic s_axi_awvalid = 1'b0, s_axi_wvalid = 1'b0, s_axi_bready = 1'b1;
  logic s_axi_arvalid = 1'b0, s_axi_rready = 1'b1;
  logic [11:0] s_axi_awaddr = '0, s_axi_araddr = '0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic chain_n_credit = 1'b0;

  wire job_ready, chain_s_credit, chain_n_valid;
  wire [63:0] chain_n_data;
  wire [7:0] scan_out;
  wire s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  wire [1:0] s_axi_bresp, s_axi_rresp;
  wire [31:0] s_axi_rdata;

  gpm_refine dut (
    .clk_core(clk_core), .clk_cfg(clk_cfg), .rst_core_n(rst_core_n), .rst_cfg_n(rst_cfg_n),
    .job_valid(job_valid), .job_ready(job_ready), .job_data(job_data), .job_last(job_last),
    .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out),
    .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready), .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready), .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(s_axi_bready), .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(s_axi_arready), .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .chain_s_valid(1'b0), .chain_s_data(64'd0), .chain_s_credit(chain_s_credit),
    .chain_n_valid(chain_n_valid), .chain_n_data(chain_n_data), .chain_n_credit(chain_n_credit));

  // SETTINGS
  int core_reset_cycles = CORE_RESET_MINIMUM;
  int cfg_reset_cycles = CFG_RESET_MINIMUM;
  int sweep_start = 0;
  int sweep_step = 1;
  bit probe_data = 1'b0;
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("cfg_reset_cycles=%d", cfg_reset_cycles));
    void'($value$plusargs("sweep_start=%d", sweep_start));
    void'($value$plusargs("sweep_step=%d", sweep_step));
    probe_data = $test$plusargs("probe_data");
  end

  // UNKNOWN OUTPUTS
  // Each domain is watched from the edge at which its reset has been low for its minimum length.
  bit watch_core = 1'b0;
  bit watch_cfg = 1'b0;
  int core_cycle = 0;
  int cfg_cycle = 0;
  int unknowns = 0;

  always @(posedge clk_core) core_cycle++;
  always @(posedge clk_cfg) cfg_cycle++;

  task automatic unknown(string name, bit is_unknown, string value, string domain);
    if (is_unknown) begin
      unknowns++;
      if (unknowns <= 10)
        $error("reset_x_tb: %s is %s at %s cycle %0d", name, value, domain, domain == "clk_core" ? core_cycle : cfg_cycle);
    end
  endtask

  always @(negedge clk_core) if (watch_core) begin
    unknown("job_ready", $isunknown(job_ready), $sformatf("%b", job_ready), "clk_core");
    unknown("chain_n_valid", $isunknown(chain_n_valid), $sformatf("%b", chain_n_valid), "clk_core");
    unknown("chain_s_credit", $isunknown(chain_s_credit), $sformatf("%b", chain_s_credit), "clk_core");
    unknown("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out), "clk_core");
    if (probe_data)
      unknown("chain_n_data", $isunknown(chain_n_data), $sformatf("%b", chain_n_data), "clk_core");
  end

  always @(negedge clk_cfg) if (watch_cfg) begin
    unknown("s_axi_awready", $isunknown(s_axi_awready), $sformatf("%b", s_axi_awready), "clk_cfg");
    unknown("s_axi_wready", $isunknown(s_axi_wready), $sformatf("%b", s_axi_wready), "clk_cfg");
    unknown("s_axi_bvalid", $isunknown(s_axi_bvalid), $sformatf("%b", s_axi_bvalid), "clk_cfg");
    unknown("s_axi_arready", $isunknown(s_axi_arready), $sformatf("%b", s_axi_arready), "clk_cfg");
    unknown("s_axi_rvalid", $isunknown(s_axi_rvalid), $sformatf("%b", s_axi_rvalid), "clk_cfg");
  end

`ifdef RESET_X_RTL
  // GATED UNITS
  // The RTL's if-statements read an unknown valid bit as false, so an unknown behind a clock gate that
  // the reset failed to open never reaches the ports there. The gated control flops are watched instead.
  always @(negedge clk_core) if (watch_core)
    unknown("a u_blend_satd valid bit",
            $isunknown({dut.u_blend_satd.s1_valid, dut.u_blend_satd.s2_valid, dut.u_blend_satd.s3_valid,
                        dut.u_blend_satd.s4_valid, dut.u_blend_satd.s5_valid, dut.u_blend_satd.result_valid}),
            "x", "clk_core");

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always @(negedge clk_core) if (watch_core)
      unknown($sformatf("a lane %0d valid bit", lane),
              $isunknown({dut.g_lane[lane].u_evaluator.s1_valid, dut.g_lane[lane].u_evaluator.s2_valid,
                          dut.g_lane[lane].u_evaluator.fresh, dut.g_lane[lane].u_evaluator.sad_valid,
                          dut.g_lane[lane].u_evaluator.done_reg}),
              "x", "clk_core");
  end

`endif
  // COLLECTOR
  // The bench is the north neighbor: it shares rst_core_n, grants eight credits 32 cycles after each
  // release, and returns one for each record that it takes.
  logic [63:0] records [$];
  int owed = 0;

  always @(negedge clk_core) begin
    chain_n_credit <= 1'b0;
    if (!rst_core_n) begin
      owed = -32;
    end else if (owed < 0) begin
      owed++;
      if (owed == 0)
        owed = 8;
    end else if (owed > 0) begin
      chain_n_credit <= 1'b1;
      owed--;
    end
  end

  always @(posedge clk_core) if (rst_core_n && chain_n_valid === 1'b1) begin
    records.push_back(chain_n_data);
    owed++;
  end

  // JOB STREAM
  logic [127:0] beat_data [BEATS];
  bit beat_last [BEATS];

  // A generator of its own keeps the CU the same whatever the simulator's seeding of processes.
  logic [31:0] random_state = 32'h2545f491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void build_cu(logic [15:0] tag);
    logic [127:0] descriptor;
    descriptor = '0;
    descriptor[15:0] = tag;
    descriptor[18:16] = 3'd3;
    descriptor[22:20] = 3'd3;
    for (int s = 0; s < 16; s++)
      descriptor[32 + 6 * s +: 6] = next_random() % 64;
    beat_data[0] = descriptor;
    beat_data[1] = {121'd0, 3'd5, 1'b0, 3'd2};
    for (int beat = 2; beat < BEATS; beat++)
      for (int word = 0; word < 8; word++)
        beat_data[beat][16 * word +: 16] = beat < 10 ? next_random() % 1024 : next_random() % 65536;
    for (int beat = 0; beat < BEATS; beat++)
      beat_last[beat] = (beat == BEATS - 1);
  endfunction

  task automatic send_cu();
    for (int beat = 0; beat < BEATS; beat++) begin
      @(negedge clk_core);
      job_valid = 1'b1;
      job_data = beat_data[beat];
      job_last = beat_last[beat];
      do @(posedge clk_core); while (job_ready !== 1'b1);
    end
    @(negedge clk_core);
    job_valid = 1'b0;
    job_last = 1'b0;
  endtask

  task automatic wait_record(output logic [63:0] record);
    int waited = 0;
    while (records.size() == 0) begin
      @(negedge clk_core);
      waited++;
      if (waited > RECORD_TIMEOUT)
        $fatal(1, "reset_x_tb: no record %0d cycles after the CU", RECORD_TIMEOUT);
    end
    record = records.pop_front();
    if ($isunknown(record))
      $error("reset_x_tb: record %h has unknown bits", record);
  endtask

  task automatic core_reset(output int records_before);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    records_before = records.size();
    repeat (core_reset_cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // REGISTER ACCESS
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    @(negedge clk_cfg);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    fork
      begin
        do @(posedge clk_cfg); while (s_axi_awready !== 1'b1);
        @(negedge clk_cfg) s_axi_awvalid = 1'b0;
      end
      begin
        do @(posedge clk_cfg); while (s_axi_wready !== 1'b1);
        @(negedge clk_cfg) s_axi_wvalid = 1'b0;
      end
    join
    do @(posedge clk_cfg); while (s_axi_bvalid !== 1'b1);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    @(negedge clk_cfg);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do @(posedge clk_cfg); while (s_axi_arready !== 1'b1);
    @(negedge clk_cfg) s_axi_arvalid = 1'b0;
    do @(posedge clk_cfg); while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
  endtask

  task automatic read_after_power_up(logic [11:0] address);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== 32'h0)
      $error("reset_x_tb: 0x%03h reads %h after power-up", address, data);
  endtask

  // SEQUENCE
  initial begin
    logic [63:0] reference, record;
    logic [31:0] identifier;
    int trials;
    int finished;

    // Power-up from unknown state, both resets low from the first edge.
    build_cu(16'h5a07);
    fork
      begin
        wait (core_cycle == core_reset_cycles);
        @(negedge clk_core) rst_core_n = 1'b1;
      end
      begin
        wait (cfg_cycle == cfg_reset_cycles);
        @(negedge clk_cfg) rst_cfg_n = 1'b1;
      end
      begin
        wait (core_cycle == CORE_RESET_MINIMUM);
        @(negedge clk_core) watch_core = 1'b1;
      end
      begin
        wait (cfg_cycle == CFG_RESET_MINIMUM);
        @(negedge clk_cfg) watch_cfg = 1'b1;
      end
    join

    axi_write(12'h008, 32'h0000_0140);
    axi_write(12'h010, 32'h0403_0201);
    axi_write(12'h020, 32'h0302_0101);
    axi_write(12'h00c, 32'h0000_0001);
    axi_read(12'h000, identifier);
    if (identifier !== 32'h4750_4d02)
      $error("reset_x_tb: ID reads %h", identifier);

    // Both resets were low from the first edge, so RECORDS, ERRORS and STATUS are known and zero
    read_after_power_up(12'h030);
    read_after_power_up(12'h034);
    read_after_power_up(12'h004);

    // Reference record of the CU without interruption.
    send_cu();
    wait_record(reference);
    $display("reset_x_tb: reference record %h after power-up", reference);

    // The core reset lands at every phase of the CU in turn: intake, each evaluation pass
    // and the gaps between passes, ranking, refinement and the record.
    trials = 0;
    for (int delay = sweep_start; ; delay += sweep_step) begin
      fork
        send_cu();
        begin
          wait (job_valid === 1'b1 && job_last === 1'b1);
          repeat (delay) @(negedge clk_core);
        end
      join
      core_reset(finished);
      repeat (40) @(negedge clk_core);
      if (finished != 0) begin
        void'(records.pop_front());
        break;
      end
      trials++;
      if (records.size() != 0)
        $error("reset_x_tb: a record of the dropped CU left after the reset at delay %0d", delay);
      send_cu();
      wait_record(record);
      if (record !== reference)
        $error("reset_x_tb: record %h after the reset at delay %0d, expected %h", record, delay, reference);
    end
    $display("reset_x_tb: %0d core resets, from %0d to %0d cycles after the last beat of a CU",
             trials, sweep_start, sweep_start + (trials - 1) * sweep_step);

    // Register reset during a running CU, then both resets together.
    fork
      send_cu();
      begin
        @(negedge clk_cfg) rst_cfg_n = 1'b0;
        repeat (cfg_reset_cycles) @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
      end
    join
    wait_record(record);
    fork
      core_reset(finished);
      begin
        @(negedge clk_cfg) rst_cfg_n = 1'b0;
        repeat (cfg_reset_cycles) @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
      end
    join
    repeat (60) @(negedge clk_core);

    if (unknowns == 0)
      $display("reset_x_tb: no control output was unknown after its reset's minimum length");
    else
      $error("reset_x_tb: %0d unknown control outputs", unknowns);
    $finish;
  end
endmodule
