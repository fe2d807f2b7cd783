diff --git a/design.json b/design.json
index 590ec4b..eea8cd2 100644
--- a/design.json
+++ b/design.json
@@ -36,17 +36,17 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=sizes",
-      "+test=ties",
-      "+test=selection",
-      "+test=random +seed=7",
+      "+test=sizes,ties,selection,random +seed=7",
       "+test=framing",
       "+test=regs",
-      "+test=chain",
-      "+test=chain_block",
+      "+test=chain,chain_block",
       "+test=reset_core",
       "+test=reset_cfg",
-      "+test=reset_both"
+      "+test=reset_both",
+      "+test=counters",
+      "+test=counters_saturate",
+      "+test=counters_reset_cfg",
+      "+test=counters_reset_core"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/gpm_refine_tb.sv b/tb/gpm_refine_tb.sv
index 7566956..5ff8dd1 100644
--- a/tb/gpm_refine_tb.sv
+++ b/tb/gpm_refine_tb.sv
@@ -7,7 +7,10 @@ module gpm_refine_tb;
   localparam logic [11:0] STATUS_ADDRESS = 12'h004;
   localparam logic [11:0] LAMBDA_ADDRESS = 12'h008;
   localparam logic [11:0] COMMIT_ADDRESS = 12'h00C;
-  localparam logic [31:0] ID_VALUE       = 32'h4750_4D01;
+  localparam logic [11:0] RECORDS_ADDRESS = 12'h030;
+  localparam logic [11:0] ERRORS_ADDRESS = 12'h034;
+  localparam logic [31:0] ID_VALUE       = 32'h4750_4D02;
+  localparam logic [15:0] ERROR_COUNT_LIMIT = 16'hFFFF;
   localparam int          SNAPSHOT_WORDS = 9;      // LAMBDA, SPLIT_BITS0-3, OFFSET_BITS0-3
 
   // TIMING RULES
@@ -104,6 +107,7 @@ module gpm_refine_tb;
   int      failures = 0;
   int      checks = 0;
   longint  watchdog_edges = 400000;
+  longint  watchdog_base = 0;          // edge at which the running test started
   bit      finished = 1'b0;
   bit [31:0] random_state = 32'h1234_5678;
 
@@ -400,6 +404,7 @@ module gpm_refine_tb;
   int     north_grants_left = CHAIN_CREDITS;
   int     north_owed = 0;
   bit     north_withhold = 1'b0;
+  bit     north_release_one = 1'b0;    // one credit back while the others are withheld
   int     north_return_percent = 100;
   longint north_granted = 0;           // credits given to the block since its reset
   longint north_received = 0;
@@ -414,6 +419,7 @@ module gpm_refine_tb;
   longint credit_after_release = -1;
   bit     prev_bvalid = 1'b0, prev_bready = 1'b0, prev_rvalid = 1'b0, prev_rready = 1'b0;
   logic [31:0] prev_rdata = '0;
+  logic [63:0] north_data_before = '0;
 
   // CORE MONITOR
   always @(core_sample) begin
@@ -439,9 +445,14 @@ module gpm_refine_tb;
       if (chain_n_valid === 1'b1) receive_record(chain_n_data);
       else if (chain_n_valid !== 1'b0 && rst_core_n) fail("chain_n_valid is unknown");
 
+      // The north register loads only with a record, so chain_n_data holds between records
+      if (chain_n_valid !== 1'b1 && chain_n_data !== north_data_before)
+        fail($sformatf("chain_n_data changed to %016h without a record", chain_n_data));
+
       if (chain_s_credit === 1'b1) south_credit_arrives();
       if (chain_n_credit) north_granted++;
     end
+    north_data_before = chain_n_data;
   end
 
   function automatic void receive_record(input logic [63:0] record);
@@ -548,6 +559,50 @@ module gpm_refine_tb;
     prev_rdata = s_axi_rdata;
   end
 
+  // RECORD COUNTER REFERENCE
+  logic [31:0] expected_records = '0;
+  logic [15:0] expected_errors = '0;
+  logic [15:0] expected_tag = '0;
+  logic [2:0]  cfg_reset_history = '0;  // rst_cfg_n at the last three clk_cfg edges, newest in bit 0
+  logic [31:0] handshake_records = '0;  // reference at the last AR handshake
+  logic [31:0] handshake_errors = '0;
+  longint      handshake_cfg_edge = -1;
+  longint      handshake_core_edge = -1;
+  longint      local_sent_edge = -1;    // transfer edge of the last local record
+  bit          local_sent_cleared = 1'b0;
+
+  // The counters are cleared at a clk_core edge when the third clk_cfg edge before it sampled rst_cfg_n
+  // low. A read returns the counts as they were before its AR edge.
+  always @(core_sample) begin : counter_reference
+    bit clear;
+    clear = !cfg_reset_history[2];
+    if (cfg_edge_now && s_axi_arvalid && s_axi_arready === 1'b1) begin
+      handshake_records = expected_records;
+      handshake_errors = {expected_tag, expected_errors};
+      handshake_cfg_edge = cfg_edge;
+      handshake_core_edge = core_edge;
+    end
+
+    if (chain_n_valid === 1'b1 && chain_n_data[63:48] != pass_tag) begin
+      local_sent_edge = core_edge;
+      local_sent_cleared = clear;
+      if (!clear) begin
+        expected_records++;
+        if (chain_n_data[47]) begin
+          if (expected_errors != ERROR_COUNT_LIMIT) expected_errors++;
+          expected_tag = chain_n_data[63:48];
+        end
+      end
+    end
+
+    if (clear) begin
+      expected_records = '0;
+      expected_errors = '0;
+      expected_tag = '0;
+    end
+    if (cfg_edge_now) cfg_reset_history = {cfg_reset_history[1:0], rst_cfg_n};
+  end
+
   // JOB FEEDER
   function automatic bit set_matches(input logic [31:0] set[SNAPSHOT_WORDS], input int cu);
     for (int r = 0; r < SNAPSHOT_WORDS; r++)
@@ -667,6 +722,10 @@ module gpm_refine_tb;
       end else if (north_grants_left > 0) begin
         chain_n_credit = 1'b1;
         north_grants_left--;
+      end else if (north_release_one && north_owed > 0) begin
+        chain_n_credit = 1'b1;
+        north_owed--;
+        north_release_one = 1'b0;
       end else if (!north_withhold && north_owed > 0 && chance(north_return_percent)) begin
         chain_n_credit = 1'b1;
         north_owed--;
@@ -1080,7 +1139,7 @@ module gpm_refine_tb;
   endtask
 
   always @(core_control)
-    if (core_edge > watchdog_edges && !finished) begin
+    if (core_edge > watchdog_base + watchdog_edges && !finished) begin
       fail($sformatf("watchdog: run still going after %0d cycles", watchdog_edges));
       finish_run();
     end
@@ -1296,7 +1355,7 @@ module gpm_refine_tb;
   endtask
 
   task automatic check_unmapped();
-    logic [11:0] unmapped[6] = '{12'h030, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
+    logic [11:0] unmapped[6] = '{12'h038, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
     bit done;
     foreach (unmapped[i]) begin
       axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, pick_order(), done);
@@ -1538,7 +1597,7 @@ module gpm_refine_tb;
 
     commit_old_cu = old_cu;
     commit_new_cu = new_cu;
-    watchdog_edges = core_edge + 40000;
+    watchdog_edges = core_edge - watchdog_base + 40000;
     program_registers(old_cu);
     record_by_set = 1'b1;
     snapshot_owned = 1'b1;
@@ -1692,6 +1751,7 @@ module gpm_refine_tb;
     int     first_pred;
     longint block_start, release_edge;
     bit     illegal_waited;
+    int     checked_before;
 
     load_case("sizes", first, count);
     watchdog_edges = 60000;
@@ -1707,6 +1767,7 @@ module gpm_refine_tb;
     first_pred = 2 + 2 * 16;
     track_beats = 1'b1;
     north_withhold = 1'b1;
+    checked_before = local_checked;
     queue_passing(CHAIN_CREDITS + 4);
     send_cus(head, 1);
     send_cus(next, 1);
@@ -1725,7 +1786,8 @@ module gpm_refine_tb;
       end
     end
     release_edge = core_edge;
-    if (local_checked != 0) fail($sformatf("%0d local records left while the north kept its credits", local_checked));
+    if (local_checked != checked_before)
+      fail($sformatf("%0d local records left while the north kept its credits", local_checked - checked_before));
     if (accepted_at(next, first_pred) < 0) fail("first prediction beat of the next CU not taken while the record waited");
     if (accepted_at(next, cu_beats[next] - 1) < 0) fail("the next CU not taken whole while the record waited");
     if (!illegal_waited) fail("the illegal CU never waited for a descriptor slot");
@@ -1964,31 +2026,453 @@ module gpm_refine_tb;
     end
   endtask
 
+  // RECORD COUNTERS
+  bit     counter_reader_enable = 1'b0;
+  int     credit_latency = -1;         // cycles from a returned credit to the transfer of a waiting record
+  int     timed_reads[2][2];           // by ERRORS or RECORDS, and by AR at the transfer edge or the next one
+
+  task automatic check_counter(input logic [11:0] address, input string what);
+    logic [31:0] data;
+    bit          done;
+    axi_read(address, data, done);
+    if (!done) begin
+      if (!cfg_abort) fail($sformatf("read of 0x%03h (%s) did not complete", address, what));
+      return;
+    end
+    if (handshake_cfg_edge != ar_edge) fail($sformatf("bench: no counter reference for the read of 0x%03h", address));
+    expect_equal($sformatf("%s at 0x%03h", what, address), 64'(data),
+                 64'(address == RECORDS_ADDRESS ? handshake_records : handshake_errors));
+    register_checks++;
+  endtask
+
+  always @(cfg_drive) begin : counter_reader
+    if (counter_reader_enable && !read_busy && !cfg_reset_window && !cfg_abort) begin
+      check_counter(chance(50) ? RECORDS_ADDRESS : ERRORS_ADDRESS, "counter read during traffic");
+      repeat (random_range(0, 6)) @(cfg_drive);
+    end
+  end
+
+  task automatic stop_counter_reader();
+    counter_reader_enable = 1'b0;
+    while (read_busy) @(cfg_drive);
+  endtask
+
+  // Both resets have been low since the bench started, so no bit may be unknown.
+  task automatic check_power_up();
+    logic [11:0] addresses[3] = '{RECORDS_ADDRESS, ERRORS_ADDRESS, STATUS_ADDRESS};
+    logic [31:0] data;
+    bit          done;
+    foreach (addresses[i]) begin
+      axi_read(addresses[i], data, done);
+      if (!done) fail($sformatf("read of 0x%03h after power-up did not complete", addresses[i]));
+      else if ($isunknown(data)) fail($sformatf("0x%03h reads %h after power-up", addresses[i], data));
+      else expect_equal($sformatf("0x%03h after power-up", addresses[i]), 64'(data), 64'h0);
+      register_checks++;
+    end
+  endtask
+
+  // Read whose AR handshake is at the transfer edge of a local record (same_edge), or at the clk_cfg edge
+  // after a record transferred between two clk_cfg edges. ERRORS waits for an error record.
+  task automatic read_at_transfer(input logic [11:0] address, input bit same_edge, input longint patience);
+    string  place = same_edge ? "at" : "one clk_core edge after";
+    longint mark, transfer;
+    int     waited;
+    bit     found;
+
+    while (read_busy) @(cfg_drive);
+    read_busy = 1'b1;
+    mark = core_edge;
+    found = 1'b0;
+    while (!found && core_edge - mark < patience) begin
+      @(core_drive);
+      found = chain_n_valid === 1'b1 && chain_n_data[63:48] != pass_tag && s_axi_arready === 1'b1 &&
+              (address != ERRORS_ADDRESS || chain_n_data[47]) && cfg_edge_now != same_edge;
+    end
+    if (!found) begin
+      fail($sformatf("no local record for a read of 0x%03h %s its transfer edge", address, place));
+      read_busy = 1'b0;
+      return;
+    end
+
+    // AR on the coming clk_cfg edge
+    transfer = core_edge + 1;
+    s_axi_araddr = address;
+    s_axi_arvalid = 1'b1;
+    do @(core_drive); while (!cfg_edge_now);
+    s_axi_arvalid = 1'b0;
+    s_axi_araddr = 12'(random_word());
+    if (!ar_fire || handshake_core_edge != transfer + (same_edge ? 0 : 1)) begin
+      fail($sformatf("timed read of 0x%03h missed its edge", address));
+      read_busy = 1'b0;
+      return;
+    end
+    ar_edge = cfg_edge;
+    reads_owed++;
+
+    s_axi_rready = 1'b1;
+    waited = 0;
+    do begin
+      @(cfg_drive);
+      waited++;
+    end while (!r_fire && waited < 64);
+    s_axi_rready = 1'b0;
+    reads_owed--;
+    if (!r_fire) fail($sformatf("no read data for the timed read of 0x%03h", address));
+    else begin
+      expect_equal($sformatf("0x%03h read %s the transfer edge of a local record", address, place), 64'(rdata_seen),
+                   64'(address == RECORDS_ADDRESS ? handshake_records : handshake_errors));
+      register_checks++;
+      timed_reads[address == ERRORS_ADDRESS][same_edge]++;
+    end
+    read_busy = 1'b0;
+  endtask
+
+  // Leaves one error record waiting in the block, with every credit spent and the FIFO empty.
+  task automatic hold_local_record(input logic [15:0] tag);
+    longint held, mark;
+    wait_traffic("traffic before a held record");
+    north_withhold = 1'b1;
+    wait_core(8);
+    held = north_granted - north_received;
+    queue_passing(int'(held));
+    wait_traffic("passing records on the last credits");
+    wait_core(8);
+    if (north_granted != north_received) fail("bench: the block still holds credits");
+    send_cus(add_illegal_cu(tag, 2), 1);
+    mark = core_edge;
+    while ((send_queue.size() > 0 || job_valid) && core_edge - mark < 200) @(core_control);
+    wait_core(40);
+    if (local_expected.size() != 1) fail("bench: no local record waits for a credit");
+  endtask
+
+  task automatic wait_held_record(input string what);
+    longint mark = core_edge;
+    while (local_expected.size() > 0 && core_edge - mark < 100) @(core_control);
+    if (local_expected.size() > 0) fail($sformatf("%s: the held record did not leave", what));
+  endtask
+
+  task automatic measure_credit_latency();
+    longint grant_edge;
+    hold_local_record(16'hC3F0);
+    @(core_control);
+    north_release_one = 1'b1;
+    grant_edge = core_edge;
+    wait_held_record("credit latency");
+    credit_latency = int'(local_sent_edge - grant_edge);
+    $display("a credit returned after edge %0d moved the waiting record to chain_n by edge %0d",
+             grant_edge, local_sent_edge);
+    north_withhold = 1'b0;
+  endtask
+
+  // The held error record is transferred offset clk_core edges after the last clearing edge of a register
+  // reset (0 is that edge), and a read of first is offered in the first cycle after the reset.
+  task automatic record_meets_clear(input int offset, input logic [15:0] tag, input logic [11:0] first);
+    longint target;
+    logic [11:0] second = first == RECORDS_ADDRESS ? ERRORS_ADDRESS : RECORDS_ADDRESS;
+
+    hold_local_record(tag);
+    stop_counter_reader();
+    reset_cfg(CFG_RESET_CYCLES);
+    target = core_edge + 6 + offset;
+    if (credit_latency < 1 || target - credit_latency <= core_edge) fail("bench: credit latency unusable");
+    fork
+      check_counter(first, "counter read offered in the first cycle after rst_cfg_n");
+      begin
+        while (core_edge < target - credit_latency) @(core_control);
+        north_release_one = 1'b1;
+      end
+    join
+    wait_held_record("record at a clearing edge");
+    if (local_sent_edge != target) fail($sformatf("record transferred at edge %0d, not %0d", local_sent_edge, target));
+    check_counter(second, "counter read after rst_cfg_n");
+    check_counter(first, "counter read after rst_cfg_n");
+    if (local_sent_cleared != (offset == 0)) fail("bench: the reference disagrees on the clearing edge");
+    expect_equal($sformatf("RECORDS with a record %0d edges after the last clearing edge", offset),
+                 64'(expected_records), 64'(offset == 0 ? 0 : 1));
+    expect_equal($sformatf("ERRORS with a record %0d edges after the last clearing edge", offset),
+                 64'({expected_tag, expected_errors}), 64'(offset == 0 ? 0 : {tag, 16'd1}));
+    north_withhold = 1'b0;
+  endtask
+
+  // Framing CUs with short illegal CUs between them, and passing records arriving from the south.
+  task automatic counter_traffic(input int first, input int count, input int extra_count, input logic [15:0] extra_tag);
+    int extra[$];
+    for (int i = 0; i < extra_count; i++) extra.push_back(add_illegal_cu(extra_tag + 16'(i), 1 + i % 4));
+    programmer_enable = 1'b1;
+    program_registers(first);
+    feeder_enable = 1'b1;
+    queue_passing(12);
+    for (int i = 0; i < count || i < extra.size(); i++) begin
+      if (i < count) send_cus(first + i, 1);
+      if (i < extra.size()) send_queue.push_back(extra[i]);
+    end
+  endtask
+
+  task automatic passing_while_busy();
+    while (send_queue.size() > 0) begin
+      wait_core(random_range(200, 900));
+      queue_passing(random_range(1, 12));
+    end
+  endtask
+
+  function automatic int errors_sent();
+    int total = 0;
+    foreach (cu_record[i]) total += cu_record[i][47];
+    return total;
+  endfunction
+
+  task automatic test_counters();
+    int first, count;
+    load_case("framing", first, count);
+    watchdog_edges = 3000 * count + 40000;
+    check_power_up();
+    response_delay_max = 2;
+    south_gap_percent = 30;
+    north_return_percent = 50;
+    counter_traffic(first, count, 16, 16'hC100);
+    counter_reader_enable = 1'b1;
+
+    // Reads at and after the transfer edge of local records
+    fork
+      passing_while_busy();
+      begin
+        read_at_transfer(RECORDS_ADDRESS, 1'b1, 20000);
+        read_at_transfer(ERRORS_ADDRESS, 1'b1, 20000);
+        read_at_transfer(RECORDS_ADDRESS, 1'b0, 20000);
+        read_at_transfer(ERRORS_ADDRESS, 1'b0, 20000);
+      end
+    join
+    wait_traffic("counters");
+    stop_counter_reader();
+    foreach (timed_reads[i, j])
+      if (timed_reads[i][j] == 0) fail($sformatf("no timed read of counter %0d with AR %0d edges after a transfer", i, 1 - j));
+
+    // Every local record counted once, and writes to the counters ignored
+    expect_equal("local records in the reference", 64'(expected_records), 64'(local_checked));
+    expect_equal("error records in the reference", 64'(expected_errors), 64'(errors_sent()));
+    check_counter(RECORDS_ADDRESS, "RECORDS after the traffic");
+    check_counter(ERRORS_ADDRESS, "ERRORS after the traffic");
+    write_meets_read(RECORDS_ADDRESS, 32'hFFFF_FFFF, TOGETHER, 0, RECORDS_ADDRESS, expected_records);
+    write_meets_read(ERRORS_ADDRESS, 32'h0000_0000, ADDRESS_FIRST, 1, ERRORS_ADDRESS, {expected_tag, expected_errors});
+    write_register(RECORDS_ADDRESS, 32'h0000_0000);
+    write_register(ERRORS_ADDRESS, 32'hFFFF_FFFF);
+    check_counter(RECORDS_ADDRESS, "RECORDS after writes to it");
+    check_counter(ERRORS_ADDRESS, "ERRORS after writes to it");
+  endtask
+
+  // Illegal CUs of one beat each, whose tags stay clear of the passing tag.
+  function automatic void add_error_burst(input int count, input logic [15:0] first_tag);
+    logic [15:0] tag = first_tag;
+    for (int i = 0; i < count; i++) begin
+      cu_first.push_back(beat_data.size());
+      cu_beats.push_back(1);
+      beat_data.push_back({96'h0, 9'h0, 3'd0, 1'b0, 3'd0, tag});
+      beat_last.push_back(1'b1);
+      cu_record.push_back({tag, 1'b1, 24'h0, 23'd1});
+      cu_registers_matter.push_back(1'b0);
+      for (int r = 0; r < SNAPSHOT_WORDS; r++) cu_registers.push_back(32'h0);
+      send_queue.push_back(cu_first.size() - 1);
+      tag = tag == 16'hBFFF ? 16'h1000 : tag + 16'd1;
+    end
+  endfunction
+
+  task automatic check_errors_value(input logic [15:0] tag, input logic [15:0] count, input string what);
+    check_counter(ERRORS_ADDRESS, what);
+    expect_equal(what, 64'(handshake_errors), 64'({tag, count}));
+  endtask
+
+  task automatic test_counters_saturate();
+    int     first, count;
+    longint start;
+    load_case("sizes", first, count);
+    watchdog_edges = 1200000;
+    program_registers(first);
+    feeder_enable = 1'b1;
+    send_cus(first, 1);
+    queue_passing(24);
+    counter_reader_enable = 1'b1;
+
+    // Up to one below the limit, then across it
+    start = core_edge;
+    add_error_burst(int'(ERROR_COUNT_LIMIT) - 1, 16'h1000);
+    wait_traffic("error records up to the limit");
+    $display("%0d error records in %0d cycles", ERROR_COUNT_LIMIT - 1, core_edge - start);
+    stop_counter_reader();
+    check_errors_value(cu_record[$][63:48], ERROR_COUNT_LIMIT - 16'd1, "ERRORS one below the limit");
+    for (int i = 0; i < 5; i++) begin
+      add_error_burst(1, 16'hA5A0 + 16'(i));
+      wait_traffic("error record at the limit");
+      check_errors_value(16'hA5A0 + 16'(i), ERROR_COUNT_LIMIT, "ERRORS at the limit");
+      check_counter(RECORDS_ADDRESS, "RECORDS with ERRORS at the limit");
+    end
+
+    // A result record still counts
+    send_cus(first, 1);
+    wait_traffic("result record after the limit");
+    check_errors_value(16'hA5A4, ERROR_COUNT_LIMIT, "ERRORS after a result record");
+    check_counter(RECORDS_ADDRESS, "RECORDS after a result record");
+    expect_equal("RECORDS after the run", 64'(handshake_records), 64'(local_checked));
+    expect_equal("RECORDS after the run", 64'(handshake_records), 64'(ERROR_COUNT_LIMIT) + 6);
+  endtask
+
+  task automatic test_counters_reset_cfg();
+    int first, count;
+    load_case("framing", first, count);
+    watchdog_edges = 3000 * count + 60000;
+    response_delay_max = 2;
+    south_gap_percent = 20;
+    north_return_percent = 60;
+    counter_traffic(first, count, 8, 16'hC300);
+    counter_reader_enable = 1'b1;
+
+    // Two resets in mid-traffic, each followed by a read offered in its first cycle
+    fork
+      passing_while_busy();
+      begin
+        wait_core(3000);
+        stop_counter_reader();
+        reset_cfg(CFG_RESET_CYCLES);
+        check_counter(RECORDS_ADDRESS, "RECORDS read offered in the first cycle after rst_cfg_n");
+        counter_reader_enable = 1'b1;
+        wait_core(4000);
+        stop_counter_reader();
+        reset_cfg(CFG_RESET_CYCLES);
+        check_counter(ERRORS_ADDRESS, "ERRORS read offered in the first cycle after rst_cfg_n");
+        counter_reader_enable = 1'b1;
+      end
+    join
+    wait_traffic("counters across rst_cfg_n");
+    stop_counter_reader();
+    check_counter(RECORDS_ADDRESS, "RECORDS after the traffic");
+    check_counter(ERRORS_ADDRESS, "ERRORS after the traffic");
+    if (expected_records == 0 || expected_records >= local_checked)
+      fail($sformatf("%0d records counted after the resets, of %0d", expected_records, local_checked));
+
+    // A record at the last clearing edge, and one at the edge after it
+    measure_credit_latency();
+    record_meets_clear(0, 16'hC3E0, RECORDS_ADDRESS);
+    record_meets_clear(1, 16'hC3E1, ERRORS_ADDRESS);
+    wait_traffic("traffic after the timed resets");
+  endtask
+
+  task automatic test_counters_reset_core();
+    int          first, count;
+    logic [31:0] records_before, errors_before;
+    load_case("framing", first, count);
+    watchdog_edges = 4000 * count + 60000;
+    check_power_up();
+    response_delay_max = 1;
+    south_gap_percent = 20;
+    north_return_percent = 70;
+    counter_traffic(first, count, 8, 16'hC500);
+    counter_reader_enable = 1'b1;
+
+    // In mid-traffic, then a RECORDS read in the first cycle after it
+    wait_core(2500);
+    stop_counter_reader();
+    fork
+      reset_core(CORE_RESET_CYCLES, 0, 0, 1'b1);
+      begin
+        wait_core(CORE_RESET_CYCLES - 1);
+        while (!rst_core_n) @(cfg_control);
+        check_counter(RECORDS_ADDRESS, "RECORDS read right after rst_core_n");
+      end
+    join
+    counter_reader_enable = 1'b1;
+    wait_chain_ready();
+    queue_passing(10);
+    wait_traffic("traffic after rst_core_n");
+
+    // With north credits held no record crosses the reset, so both counts are kept as they were
+    stop_counter_reader();
+    traffic_for_reset(first + 2, 60);
+    check_counter(RECORDS_ADDRESS, "RECORDS before rst_core_n");
+    records_before = handshake_records;
+    check_counter(ERRORS_ADDRESS, "ERRORS before rst_core_n");
+    errors_before = handshake_errors;
+    fork
+      reset_core(CORE_RESET_CYCLES, 0, 0, 1'b1);
+      begin
+        wait_core(CORE_RESET_CYCLES - 1);
+        while (!rst_core_n) @(cfg_control);
+        check_counter(ERRORS_ADDRESS, "ERRORS read right after rst_core_n");
+        expect_equal("ERRORS kept through rst_core_n", 64'(handshake_errors), 64'(errors_before));
+        check_counter(RECORDS_ADDRESS, "RECORDS after rst_core_n");
+        expect_equal("RECORDS kept through rst_core_n", 64'(handshake_records), 64'(records_before));
+      end
+    join
+    if (records_before == 0 || errors_before[15:0] == 0) fail("no record counted before rst_core_n");
+    north_withhold = 1'b0;
+    counter_reader_enable = 1'b1;
+    wait_chain_ready();
+    wait_traffic("traffic after the second rst_core_n");
+    stop_counter_reader();
+    check_counter(RECORDS_ADDRESS, "RECORDS at the end");
+    check_counter(ERRORS_ADDRESS, "ERRORS at the end");
+    if (local_dropped == 0) fail("no CU was in flight at a reset");
+  endtask
+
+  // Returns the bench's settings to their defaults and both resets to their start.
+  task automatic next_test();
+    wait_traffic("end of the test");
+    feeder_gap_percent = 0;
+    south_gap_percent = 0;
+    north_return_percent = 100;
+    north_withhold = 1'b0;
+    response_delay_max = 0;
+    programmer_enable = 1'b0;
+    check_latency = 1'b0;
+    track_beats = 1'b0;
+    snapshot_hold = 1'b0;
+    snapshot_owned = 1'b0;
+    record_by_set = 1'b0;
+    feeder_enable = 1'b0;
+    start_up();
+  endtask
+
   // MAIN
 
   initial begin : scenario
+    string tests[$];
+    int    start;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("cases=%s", case_dir));
-    random_state = 32'h9E37_79B9 ^ 32'(seed * 7919 + 1);
     $display("test %s, seed %0d, clk_core period %0.4f ns", test_name, seed, period_ns);
 
+    // A run can hold several tests, separated by commas
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        tests.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+
     start_up();
-    case (test_name)
-      "workload":    test_workload();
-      "sizes":       stream_case("sizes", "sizes");
-      "ties":        stream_case("ties", "ties");
-      "selection":   stream_case("selection", "selection");
-      "random":      test_random();
-      "framing":     test_framing();
-      "regs":        test_regs();
-      "chain":       test_chain();
-      "chain_block": test_chain_block();
-      "reset_core":  test_reset_core();
-      "reset_cfg":   test_reset_cfg();
-      "reset_both":  test_reset_both();
-      default:       fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (tests[i]) begin
+      if (i > 0) next_test();
+      random_state = 32'h9E37_79B9 ^ 32'(seed * 7919 + 1);
+      watchdog_base = core_edge;
+      case (tests[i])
+        "workload":    test_workload();
+        "sizes":       stream_case("sizes", "sizes");
+        "ties":        stream_case("ties", "ties");
+        "selection":   stream_case("selection", "selection");
+        "random":      test_random();
+        "framing":     test_framing();
+        "regs":        test_regs();
+        "chain":       test_chain();
+        "chain_block": test_chain_block();
+        "reset_core":  test_reset_core();
+        "reset_cfg":   test_reset_cfg();
+        "reset_both":  test_reset_both();
+        "counters":            test_counters();
+        "counters_saturate":   test_counters_saturate();
+        "counters_reset_cfg":  test_counters_reset_cfg();
+        "counters_reset_core": test_counters_reset_core();
+        default:       fail($sformatf("unknown test %s", tests[i]));
+      endcase
+    end
     finish_run();
   end
 
diff --git a/tests/reset/reset_x_tb.sv b/tests/reset/reset_x_tb.sv
index 9cf2ecf..0daa391 100644
--- a/tests/reset/reset_x_tb.sv
+++ b/tests/reset/reset_x_tb.sv
@@ -239,6 +239,13 @@ module reset_x_tb;
     data = s_axi_rdata;
   endtask
 
+  task automatic read_after_power_up(logic [11:0] address);
+    logic [31:0] data;
+    axi_read(address, data);
+    if (data !== 32'h0)
+      $error("reset_x_tb: 0x%03h reads %h after power-up", address, data);
+  endtask
+
   // SEQUENCE
   initial begin
     logic [63:0] reference, record;
@@ -272,9 +279,14 @@ module reset_x_tb;
     axi_write(12'h020, 32'h0302_0101);
     axi_write(12'h00c, 32'h0000_0001);
     axi_read(12'h000, identifier);
-    if (identifier !== 32'h4750_4d01)
+    if (identifier !== 32'h4750_4d02)
       $error("reset_x_tb: ID reads %h", identifier);
 
+    // Both resets were low from the first edge, so RECORDS, ERRORS and STATUS are known and zero
+    read_after_power_up(12'h030);
+    read_after_power_up(12'h034);
+    read_after_power_up(12'h004);
+
     // Reference record of the CU without interruption.
     send_cu();
     wait_record(reference);
