`timescale 1ns/1ps

// GATES
module gate_activity_monitor (
  input clk,
  input enable
);
  longint clock_edges = 0;
  longint enabled_edges = 0;

  // The gate's latch holds the enable of the cycle before the edge, which is
  // the value still seen here, ahead of the edge's own register updates.
  always @(posedge clk) begin
    clock_edges++;
    if (enable === 1'b1)
      enabled_edges++;
  end

  final $display("gate_activity: gate %m %0d %0d", clock_edges, enabled_edges);
endmodule

// CLOCK PORTS
module gate_activity_clocks (
  input clk_core,
  input clk_cfg
);
  longint core_edges = 0;
  longint cfg_edges = 0;

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_cfg) cfg_edges++;

  final $display("gate_activity: clocks %m %0d %0d", core_edges, cfg_edges);
endmodule

// BINDS
bind gpm_clock_gate gate_activity_monitor gate_activity (.clk(clk), .enable(enable));
bind gpm_refine gate_activity_clocks gate_activity_clocks (.clk_core(clk_core), .clk_cfg(clk_cfg));
