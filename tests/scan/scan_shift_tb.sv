`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int HISTORY = 65536;
  localparam int MARGIN = 200;

  // CLOCKS AND PORTS
  // In shift mode both clocks run at 200 MHz, so one waveform serves both.
  logic clk = 1'b0;
  always #2.5 clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire job_ready, chain_s_credit, chain_n_valid;
  wire [63:0] chain_n_data;
  wire s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  wire [1:0] s_axi_bresp, s_axi_rresp;
  wire [31:0] s_axi_rdata;

  gpm_refine dut (
    .clk_core(clk), .clk_cfg(clk), .rst_core_n(1'b1), .rst_cfg_n(1'b1),
    .job_valid(1'b0), .job_ready(job_ready), .job_data(128'd0), .job_last(1'b0),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .s_axi_awvalid(1'b0), .s_axi_awready(s_axi_awready), .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0), .s_axi_wready(s_axi_wready), .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b1), .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0), .s_axi_arready(s_axi_arready), .s_axi_araddr(12'd0),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b1), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .chain_s_valid(1'b0), .chain_s_data(64'd0), .chain_s_credit(chain_s_credit),
    .chain_n_valid(chain_n_valid), .chain_n_data(chain_n_data), .chain_n_credit(1'b0));

  // CHAIN TABLE
  int length [CHAINS];
  bit parity [CHAINS];
  bit history [CHAINS][HISTORY];
  int longest = 0;

  initial begin
    string file_name;
    int handle, index, chain_length, chain_parity;
    if (!$value$plusargs("chains=%s", file_name))
      $fatal(1, "scan_shift_tb: no +chains=FILE given");
    handle = $fopen(file_name, "r");
    if (handle == 0)
      $fatal(1, "scan_shift_tb: can't open %s", file_name);
    for (int chain = 0; chain < CHAINS; chain++)
      length[chain] = -1;
    while ($fscanf(handle, "%d %d %d\n", index, chain_length, chain_parity) == 3) begin
      length[index] = chain_length;
      parity[index] = chain_parity[0];
      if (chain_length > longest)
        longest = chain_length;
    end
    $fclose(handle);
    for (int chain = 0; chain < CHAINS; chain++)
      if (length[chain] < 1)
        $fatal(1, "scan_shift_tb: %s gives no length for chain %0d", file_name, chain);
    if (longest + MARGIN > HISTORY)
      $fatal(1, "scan_shift_tb: chains of %0d flops are longer than the bench holds", longest);
  end

  // SHIFT
  // Inputs change and outputs are sampled on the falling edge, half a period away from the shift.
  int errors [CHAINS];
  int inverted [CHAINS];
  int first_error [CHAINS];
  logic [31:0] pattern [CHAINS];

  initial begin
    int cycles;

    // Let the chain table load first.
    #0.1;
    cycles = longest + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      inverted[chain] = 0;
      first_error[chain] = -1;
      pattern[chain] = 32'h9e3779b9 * (chain + 1);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + MARGIN) begin
          logic expected;
          expected = history[chain][cycle - length[chain]] ^ parity[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0)
              first_error[chain] = cycle;
            errors[chain]++;
            if (scan_out[chain] === ~expected)
              inverted[chain]++;
          end
        end
        pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
        history[chain][cycle] = pattern[chain][0];
        scan_in[chain] = pattern[chain][0];
      end
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0)
        $display("scan_shift_tb: chain %0d: %0d flops, %0d bits shifted through, output %s",
                 chain, length[chain], MARGIN, parity[chain] ? "inverted" : "true");
      else if (inverted[chain] == MARGIN)
        $error("scan_shift_tb: chain %0d: every bit comes out inverted against the parity of its %0d flops and inverters",
               chain, length[chain]);
      else
        $error("scan_shift_tb: chain %0d: %0d of %0d bits wrong, the first %0d cycles after the %0d flops had filled",
               chain, errors[chain], MARGIN, first_error[chain] - length[chain], length[chain]);
    end
    $finish;
  end
endmodule
