--- a/design.json
+++ b/design.json
@@ -62,8 +62,8 @@
       "+test=sizes,ties,selection,random +seed=7",
       "+test=framing,busy",
       "+test=regs",
-      "+test=chain,chain_block",
-      "+test=reset_core,busy_reset",
+      "+test=chain,chain_block,column",
+      "+test=reset_core,reset_edge,busy_reset",
       "+test=reset_cfg,reset_both",
       "+test=counters",
       "+test=counters_saturate",
--- a/tb/gpm_refine_tb.sv
+++ b/tb/gpm_refine_tb.sv
@@ -18,6 +18,7 @@
   localparam int CFG_RESET_CYCLES  = 8;
   localparam int RESET_LATENCY     = 4;            // pin register and three pipeline stages
   localparam int CREDIT_WAIT       = 32;
+  localparam int RELEASE_SPREAD    = 16;           // most cycles between the releases of two neighbors
   localparam int CHAIN_CREDITS     = 8;
   localparam int CHAIN_LATENCY     = 3;
   localparam int CU_CYCLE_LIMIT    = 2400;
@@ -398,6 +399,7 @@
   longint south_sent_total = 0;
   bit     south_in_reset = 1'b1;
   int     south_gap_percent = 0;
+  bit     south_resets_first = 1'b0;   // the south neighbor's reset leads the block's, as in a column
   int     pass_sequence = 0;
   bit     north_in_reset = 1'b1;
   int     north_wait = CREDIT_WAIT;
@@ -415,6 +417,8 @@
   int     cfg_low_edges = 0;
   longint core_release_edge = 0;
   longint cfg_release_edge = 0;
+  longint core_act_edge = -1;        // edge at which the last core reset acted (E4)
+  bit     feed_into_reset = 1'b0;    // the feeder goes on offering beats until the core reset acts
   longint ready_after_release = -1;  // cycles from rst_core_n rising to job_ready
   longint credit_after_release = -1;
   bit     prev_bvalid = 1'b0, prev_bready = 1'b0, prev_rvalid = 1'b0, prev_rready = 1'b0;
@@ -502,8 +506,10 @@
   endfunction
 
   function automatic void south_credit_arrives();
+    // Credits that the block returns in its last cycles before its own reset are lost to a south neighbor
+    // whose reset started earlier. That does no harm, because the block's reset clears its side as well.
     if (south_in_reset) begin
-      fail("credit granted to the south neighbor while it is in reset");
+      if (!south_resets_first) fail("credit granted to the south neighbor while it is in reset");
       return;
     end
     if (core_edge < core_release_edge + CREDIT_WAIT)
@@ -514,6 +520,11 @@
     if (south_credits_total > CHAIN_CREDITS + south_sent_total)
       fail($sformatf("south neighbor holds %0d credits after sending %0d records",
                      south_credits_total, south_sent_total));
+
+    // Every record that the south neighbor has sent and the north has not yet taken holds a place in the block
+    if (south_credits + passing_expected.size() > CHAIN_CREDITS)
+      fail($sformatf("south neighbor holds %0d credits with %0d of its records in the block, which has %0d places",
+                     south_credits, passing_expected.size(), CHAIN_CREDITS));
   endfunction
 
   // CFG MONITOR
@@ -559,6 +570,29 @@
     prev_rdata = s_axi_rdata;
   end
 
+  // OUTPUTS IN RESET
+  // A reset acts at every edge whose third edge back sampled its pin low, from the fourth low edge on (E4 for
+  // clk_core, C4 for clk_cfg). A ready or credit high in a cycle that ends at such an edge would hand over a
+  // beat, an access or a credit that the reset then drops.
+  logic [2:0] core_pin_samples = 3'b111;   // rst_core_n at the last three clk_core edges, newest in bit 0
+  logic [2:0] cfg_pin_samples = 3'b111;    // rst_cfg_n at the last three clk_cfg edges
+
+  always @(core_sample) begin : core_outputs_in_reset
+    if (!core_pin_samples[2])
+      assert (job_ready === 1'b0 && chain_s_credit === 1'b0)
+      else fail($sformatf("job_ready %b and chain_s_credit %b at an edge at which rst_core_n acts",
+                          job_ready, chain_s_credit));
+    core_pin_samples = {core_pin_samples[1:0], rst_core_n};
+  end
+
+  always @(cfg_sample) begin : cfg_outputs_in_reset
+    if (!cfg_pin_samples[2])
+      assert (s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0)
+      else fail($sformatf("awready %b, wready %b and arready %b at clk_cfg edge %0d, at which rst_cfg_n acts",
+                          s_axi_awready, s_axi_wready, s_axi_arready, cfg_edge));
+    cfg_pin_samples = {cfg_pin_samples[1:0], rst_cfg_n};
+  end
+
   // RECORD COUNTER REFERENCE
   logic [31:0] expected_records = '0;
   logic [15:0] expected_errors = '0;
@@ -1163,12 +1197,17 @@
 
     @(core_control);
     rst_core_n = 1'b0;
-    feeder_stop();
+    core_act_edge = core_edge + RESET_LATENCY;
+    if (!feed_into_reset) feeder_stop();
     south_reset(1'b1);
     north_reset(1'b1);
 
     for (int t = 1 - cycles; t <= last_release; t++) begin
       @(core_control);
+      if (feed_into_reset && core_edge == core_act_edge) begin
+        if (job_valid && job_fire) fail("beat taken at the edge at which rst_core_n acts");
+        feeder_stop();
+      end
       if (t == 0) begin
         rst_core_n = 1'b1;
         ready_after_release = -1;
@@ -1938,6 +1977,87 @@
       fail("local records out of CU order");
   endtask
 
+  // COLUMN
+  // The block stands as the upper of two abutted instances. Sign-off allows the design to stand once in the
+  // bench, so the south neighbor plays the lower instance, whose rst_core_n leads the block's by
+  // RELEASE_SPREAD cycles, and the north neighbor plays the collector, which is reset and released with the
+  // block. Both resets last CORE_RESET_CYCLES.
+
+  // Leaves the block's FIFO full of the lower instance's records, with the collector owing every credit and
+  // the lower instance holding none.
+  task automatic fill_column();
+    wait_core(16);
+    north_withhold = 1'b1;
+    queue_passing(2 * CHAIN_CREDITS + 4);
+    wait_core(200);
+    if (south_credits != 0 || passing_expected.size() != CHAIN_CREDITS || north_owed < CHAIN_CREDITS)
+      fail($sformatf("bench: %0d records in the block, %0d credits at the lower instance and %0d owed by the collector",
+                     passing_expected.size(), south_credits, north_owed));
+  endtask
+
+  // Edges are numbered from the block's first low edge (1). The lower instance's logic is in reset from
+  // edge -12 to edge 3, so it counts the block's credits again from the edge at which the block's reset acts
+  // (4). The collector returns one credit a cycle at edges -5 to 0, so the block's FIFO is still sending
+  // while its reset takes hold, and the last of those records is on chain_n in the cycle that ends at edge 3.
+  task automatic reset_column();
+    int     lead = RELEASE_SPREAD - (RESET_LATENCY - 1);    // lower instance's reset ahead of the block's
+    int     drain = 6;
+    longint fall;
+
+    @(core_control);
+    south_resets_first = 1'b1;
+    south_reset(1'b1);
+    south_backlog = {};
+    wait_core(lead - drain);
+    north_withhold = 1'b0;
+    wait_core(drain - 1);
+    fall = core_edge + 2;
+    reset_core(CORE_RESET_CYCLES, -lead, 0, 1'b1);
+    south_resets_first = 1'b0;
+    if (last_passing_edge != fall + 2)
+      fail($sformatf("bench: last record through the block at edge %0d, not at edge 3", last_passing_edge - fall + 1));
+  endtask
+
+  task automatic test_column();
+    longint arrived;
+    watchdog_edges = 20000;
+    wait_chain_ready();
+
+    // Records of the lower instance under a slow collector
+    north_return_percent = 25;
+    queue_passing(40);
+    wait_traffic("records of the lower instance under a slow collector");
+    north_return_percent = 100;
+
+    // Reset while the block's FIFO drains, then a record of the lower instance at once and a CU of the block
+    fill_column();
+    reset_column();
+    queue_passing(1);
+    send_cus(add_illegal_cu(16'hE600, 1), 1);
+    wait_chain_ready();
+    wait_traffic("records after the column's reset");
+
+    // The same reset, with the lower instance silent until the block has granted its credits and then
+    // sending more records than the block can pass while the collector keeps its credits
+    fill_column();
+    reset_column();
+    wait_chain_ready();
+    north_withhold = 1'b1;
+    arrived = passing_checked;
+    queue_passing(3 * CHAIN_CREDITS);
+    wait_core(300);
+    if (passing_checked - arrived != CHAIN_CREDITS || passing_expected.size() != CHAIN_CREDITS || south_credits != 0)
+      fail($sformatf("collector holding back: %0d records through the block, %0d in it, %0d credits at the lower instance",
+                     passing_checked - arrived, passing_expected.size(), south_credits));
+    else pass_check();
+    north_withhold = 1'b0;
+    wait_traffic("records after the collector returns its credits");
+
+    // The credit for the last record comes back in the cycle after that record arrives, where the next
+    // test's reset would meet it with the south neighbor already in reset
+    wait_core(4);
+  endtask
+
   // RESETS
   // Leaves one CU partly sent, with the north credits spent and passing records in the FIFO.
   task automatic traffic_for_reset(input int cu, input int beats_in);
@@ -2144,6 +2264,110 @@
     end
   endtask
 
+  // RESET EDGES
+  // A beat, a write and a read are offered in the cycle that ends at the edge at which their reset acts.
+  // None may be taken, and the bench's view must go on matching the block after each reset.
+  task automatic descriptor_at_reset(input int cu);
+    longint act;
+    wait_traffic("traffic before a descriptor at the core reset");
+    fork
+      reset_core(CORE_RESET_CYCLES, 0, 0, 1'b1);
+      begin
+        @(core_control);
+        act = core_edge + RESET_LATENCY;
+        do @(core_drive); while (core_edge < act - 2);
+        if (job_ready !== 1'b1) fail("bench: job_ready low before the core reset, with the block idle");
+        @(core_drive);
+        job_data = beat_data[cu_first[cu]];
+        job_last = beat_last[cu_first[cu]];
+        job_valid = 1'b1;
+        @(core_drive);
+        if (job_fire) fail("descriptor taken at the edge at which rst_core_n acts");
+        else pass_check();
+        job_valid = 1'b0;
+      end
+    join
+    send_cus(cu, 1);
+    wait_chain_ready();
+    wait_traffic("CU after a descriptor at the core reset");
+  endtask
+
+  task automatic access_at_reset(input logic [11:0] address, input logic [31:0] data);
+    longint act;
+    programmer_enable = 1'b0;
+    while (write_busy || read_busy) @(cfg_drive);
+    write_busy = 1'b1;
+    read_busy = 1'b1;
+    fork
+      reset_cfg(CFG_RESET_CYCLES);
+      begin
+        @(cfg_control);
+        act = cfg_edge + RESET_LATENCY;
+        do @(cfg_drive); while (cfg_edge < act - 2);
+        if (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1 && s_axi_arready === 1'b1))
+          fail("bench: AXI readies low before rst_cfg_n acts, with the slave idle");
+        @(cfg_drive);
+        s_axi_awaddr = address;
+        s_axi_wdata = data;
+        s_axi_wstrb = 4'hF;
+        s_axi_araddr = address;
+        s_axi_awvalid = 1'b1;
+        s_axi_wvalid = 1'b1;
+        s_axi_arvalid = 1'b1;
+        @(cfg_drive);
+        if (aw_fire || w_fire || ar_fire)
+          fail($sformatf("AW %0d, W %0d and AR %0d taken at the edge at which rst_cfg_n acts", aw_fire, w_fire, ar_fire));
+        else pass_check();
+        s_axi_awvalid = 1'b0;
+        s_axi_wvalid = 1'b0;
+        s_axi_arvalid = 1'b0;
+      end
+    join
+    write_busy = 1'b0;
+    read_busy = 1'b0;
+
+    // No response, and the registers at their reset values
+    wait_cfg(8);
+    check_all_registers("registers after an access at the edge at which rst_cfg_n acts");
+    programmer_enable = 1'b1;
+  endtask
+
+  task automatic test_reset_edge();
+    int     first, count;
+    longint mark;
+    load_case("sizes", first, count);
+    watchdog_edges = 60000;
+    programmer_enable = 1'b1;
+    program_registers(first);
+    feeder_enable = 1'b1;
+    wait_chain_ready();
+
+    // Beats of a 16x16 CU offered until the core reset acts
+    send_cus(first + 3, 1);
+    mark = core_edge;
+    while (!(send_queue.size() == 1 && feeder_beat >= 60) && core_edge - mark < 4000) @(core_control);
+    feed_into_reset = 1'b1;
+    reset_core(CORE_RESET_CYCLES, 0, 0, 1'b1);
+    feed_into_reset = 1'b0;
+    if (last_beat_edge != core_act_edge - 1)
+      fail($sformatf("bench: last beat before the core reset taken at edge %0d, not %0d", last_beat_edge, core_act_edge - 1));
+    wait_chain_ready();
+    wait_traffic("CU sent again after beats up to the core reset");
+
+    // A descriptor offered to an idle block, of a legal CU and of an illegal one
+    descriptor_at_reset(first);
+    descriptor_at_reset(add_illegal_cu(16'hE700, 2));
+
+    // A write and a read of LAMBDA, then of SPLIT_BITS0, each holding a staged value beforehand
+    write_register(LAMBDA_ADDRESS, 32'h0000_2468);
+    access_at_reset(LAMBDA_ADDRESS, 32'h0000_1357);
+    write_register(12'h010, 32'h1122_3344);
+    access_at_reset(12'h010, 32'h5566_7788);
+    wait_traffic("traffic after the register resets");
+    send_cus(first + 1, 2);
+    wait_traffic("CUs after the register resets");
+  endtask
+
   // RECORD COUNTERS
   bit     counter_reader_enable = 1'b0;
   int     credit_latency = -1;         // cycles from a returned credit to the transfer of a waiting record
@@ -2749,9 +2973,10 @@
     wait_traffic("traffic after rst_core_n");
   endtask
 
-  // Beat 0 of the CU offered to an idle block after rst_core_n has fallen, taken offset edges after the
-  // edge at which it fell. Taken before the reset acts, it raises BUSY until then; taken at that edge, it
-  // leaves BUSY low. STATUS is read at the edge at which the reset acts and at the next read after it.
+  // Beat 0 of the CU offered to an idle block after rst_core_n has fallen, for the transfer offset edges
+  // after the edge at which it fell. Taken before the reset acts, it raises BUSY until then. Offered at
+  // that edge, it is refused, and BUSY stays low. STATUS is read at the edge at which the reset acts and at
+  // the next read after it.
   task automatic busy_beat_in_reset(input int cu, input int offset);
     longint mark, fall_edge, reset_edge;
     logic [31:0] data;
@@ -2771,7 +2996,8 @@
         job_last = 1'b0;
         job_valid = 1'b1;
         @(core_drive);
-        if (!job_fire) fail($sformatf("beat %0d edges after rst_core_n fell not taken", offset));
+        if (job_fire != (offset < RESET_LATENCY))
+          fail($sformatf("beat %0d edges after rst_core_n fell %0s", offset, job_fire ? "taken" : "not taken"));
         job_valid = 1'b0;
       end
       begin
@@ -2875,9 +3101,11 @@
         "regs":        test_regs();
         "chain":       test_chain();
         "chain_block": test_chain_block();
+        "column":      test_column();
         "reset_core":  test_reset_core();
         "reset_cfg":   test_reset_cfg();
         "reset_both":  test_reset_both();
+        "reset_edge":  test_reset_edge();
         "counters":            test_counters();
         "counters_saturate":   test_counters_saturate();
         "counters_reset_cfg":  test_counters_reset_cfg();
