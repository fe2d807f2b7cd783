diff --git a/design.json b/design.json
index 5f8d5da..e286972 100644
--- a/design.json
+++ b/design.json
@@ -38,10 +38,10 @@
       "+test=workload",
       "+test=workload +period_ns=0.8",
       "+test=sizes,ties,selection,random +seed=7",
-      "+test=framing",
+      "+test=framing,busy",
       "+test=regs",
       "+test=chain,chain_block",
-      "+test=reset_core",
+      "+test=reset_core,busy_reset",
       "+test=reset_cfg,reset_both",
       "+test=counters",
       "+test=counters_saturate",
diff --git a/tb/gpm_refine_tb.sv b/tb/gpm_refine_tb.sv
index 5ff8dd1..11f564b 100644
--- a/tb/gpm_refine_tb.sv
+++ b/tb/gpm_refine_tb.sv
@@ -9,7 +9,7 @@ module gpm_refine_tb;
   localparam logic [11:0] COMMIT_ADDRESS = 12'h00C;
   localparam logic [11:0] RECORDS_ADDRESS = 12'h030;
   localparam logic [11:0] ERRORS_ADDRESS = 12'h034;
-  localparam logic [31:0] ID_VALUE       = 32'h4750_4D02;
+  localparam logic [31:0] ID_VALUE       = 32'h4750_4D03;
   localparam logic [15:0] ERROR_COUNT_LIMIT = 16'hFFFF;
   localparam int          SNAPSHOT_WORDS = 9;      // LAMBDA, SPLIT_BITS0-3, OFFSET_BITS0-3
 
@@ -212,7 +212,7 @@ module gpm_refine_tb;
   function automatic logic [31:0] register_mask(input logic [11:0] address);
     case ({address[11:2], 2'b00})
       ID_ADDRESS:     return 32'hFFFF_FFFF;
-      STATUS_ADDRESS: return 32'h0000_0001;
+      STATUS_ADDRESS: return 32'h0000_0003;
       LAMBDA_ADDRESS: return 32'h0000_FFFF;
       12'h02C:        return 32'h0000_00FF;
       12'h010, 12'h014, 12'h018, 12'h01C,
@@ -603,6 +603,118 @@ module gpm_refine_tb;
     if (cfg_edge_now) cfg_reset_history = {cfg_reset_history[1:0], rst_cfg_n};
   end
 
+  // BUSY REFERENCE
+  // Kinds of STATUS read, by where the AR handshake falls against the edges at which BUSY changes
+  localparam int READ_AT_RISE     = 0;
+  localparam int READ_AFTER_RISE  = 1;
+  localparam int READ_AT_FALL     = 2;
+  localparam int READ_AFTER_FALL  = 3;
+  localparam int READ_AT_RESET    = 4;
+  localparam int READ_AFTER_RESET = 5;
+  localparam int READ_PASSING     = 6;  // no CU held, a passing record on chain_n
+  localparam int READ_IDLE        = 7;
+  localparam int READ_HELD        = 8;
+  localparam int READ_KINDS       = 9;
+
+  int          held_cus = 0;             // CUs held after the last clk_core edge
+  bit          beat_starts_cu = 1'b1;    // the next beat accepted is the first of a CU
+  logic [2:0]  core_reset_history = '0;  // rst_core_n at the last three clk_core edges, newest in bit 0
+  longint      busy_rise_edge = -1;
+  longint      busy_fall_edge = -1;      // by a record
+  longint      busy_reset_edge = -1;     // by rst_core_n, with CUs held
+  int          busy_reads[READ_KINDS] = '{default: 0};
+
+  // The case's view, from the CUs whose first beat the feeder has had accepted and whose records have
+  // not arrived. It holds only while no core reset is in progress, because the model has no reset.
+  bit          model_known = 1'b0;
+  bit          model_busy = 1'b0;
+
+  // FRAME_ERR bounds while frame_tracking is set, from the case's error records
+  bit          frame_tracking = 1'b0;
+  bit          frame_may = 1'b0;         // an error CU has started since STATUS was cleared
+  longint      frame_error_edge = -1;    // transfer edge of the first error record since then
+
+  // Reference at the last AR handshake of STATUS
+  longint      status_cfg_edge = -1;
+  bit          status_busy = 1'b0;
+  int          status_kind = READ_IDLE;
+  bit          status_model_known = 1'b0;
+  bit          status_model_busy = 1'b0;
+  bit          status_frame_may = 1'b0;
+  bit          status_frame_must = 1'b0;
+
+  always @(core_control) begin : model_view
+    bit started;
+    started = job_fire && send_queue.size() > 0 && feeder_beat == 0;
+    model_known = dut_settled && core_reset_history == 3'b111 && rst_core_n;
+    model_busy = local_expected.size() > 0 || started;
+    if (frame_tracking && started && cu_record[send_queue[0]][47]) frame_may = 1'b1;
+  end
+
+  // The core reset acts at a clk_core edge when the third edge before it sampled rst_core_n low. A read
+  // returns BUSY as it was before its AR edge.
+  always @(core_sample) begin : busy_reference
+    bit reset_now, held_before, local_record, passing_record;
+    reset_now = !core_reset_history[2];
+    held_before = held_cus > 0;
+    local_record = chain_n_valid === 1'b1 && chain_n_data[63:48] != pass_tag;
+    passing_record = chain_n_valid === 1'b1 && chain_n_data[63:48] == pass_tag;
+
+    if (reset_now) begin
+      if (held_before) busy_reset_edge = core_edge;
+      held_cus = 0;
+      beat_starts_cu = 1'b1;
+    end else begin
+      if (job_valid && job_ready === 1'b1) begin
+        if (beat_starts_cu) held_cus++;
+        beat_starts_cu = job_last;
+      end
+      if (local_record) begin
+        if (held_cus == 0) fail("bench: local record on chain_n with no CU held");
+        else held_cus--;
+      end
+    end
+    if (!held_before && held_cus > 0) busy_rise_edge = core_edge;
+    if (held_before && held_cus == 0 && !reset_now) busy_fall_edge = core_edge;
+    if (frame_tracking && local_record && chain_n_data[47] && frame_error_edge < 0) frame_error_edge = core_edge;
+
+    if (cfg_edge_now && s_axi_arvalid && s_axi_arready === 1'b1 && s_axi_araddr[11:2] == STATUS_ADDRESS[11:2]) begin
+      status_cfg_edge = cfg_edge;
+      status_busy = held_before;
+      status_model_known = model_known;
+      status_model_busy = model_busy;
+      status_frame_may = frame_may;
+      status_frame_must = frame_error_edge >= 0 && core_edge > frame_error_edge;
+      if (busy_rise_edge == core_edge) status_kind = READ_AT_RISE;
+      else if (busy_fall_edge == core_edge) status_kind = READ_AT_FALL;
+      else if (busy_reset_edge == core_edge) status_kind = READ_AT_RESET;
+      else if (held_before && core_edge - busy_rise_edge <= 2) status_kind = READ_AFTER_RISE;
+      else if (!held_before && core_edge - busy_fall_edge <= 2) status_kind = READ_AFTER_FALL;
+      else if (!held_before && core_edge - busy_reset_edge <= 2) status_kind = READ_AFTER_RESET;
+      else if (!held_before && passing_record) status_kind = READ_PASSING;
+      else status_kind = held_before ? READ_HELD : READ_IDLE;
+    end
+    core_reset_history = {core_reset_history[1:0], rst_core_n};
+  end
+
+  // Every STATUS read is checked here, against the reference and, where it holds, the case's view.
+  function automatic void check_status_read(input logic [31:0] data, input longint read_edge, input string what);
+    if (status_cfg_edge != read_edge) begin
+      fail($sformatf("bench: no BUSY reference for the STATUS read at clk_cfg edge %0d", read_edge));
+      return;
+    end
+    expect_equal($sformatf("BUSY, %s", what), 64'(data[1]), 64'(status_busy));
+    if (status_model_known)
+      expect_equal($sformatf("BUSY against the case's outstanding CUs, %s", what), 64'(data[1]), 64'(status_model_busy));
+    expect_equal($sformatf("STATUS bits 31:2, %s", what), 64'(data[31:2]), 64'h0);
+    if (frame_tracking) begin
+      if (status_frame_must && data[0] !== 1'b1) fail($sformatf("FRAME_ERR clear after an error record, %s", what));
+      else if (!status_frame_may && data[0] !== 1'b0) fail($sformatf("FRAME_ERR set with no error CU started, %s", what));
+      else pass_check();
+    end
+    busy_reads[status_kind]++;
+  endfunction
+
   // JOB FEEDER
   function automatic bit set_matches(input logic [31:0] set[SNAPSHOT_WORDS], input int cu);
     for (int r = 0; r < SNAPSHOT_WORDS; r++)
@@ -935,6 +1047,7 @@ module gpm_refine_tb;
     s_axi_rready = 1'b0;
     reads_owed--;
     data = rdata_seen;
+    if (address[11:2] == STATUS_ADDRESS[11:2]) check_status_read(data, ar_edge, "STATUS read");
     read_busy = 1'b0;
     done = 1'b1;
   endtask
@@ -955,6 +1068,7 @@ module gpm_refine_tb;
     if (from_shadow) value = shadow_read(address);
     axi_read(address, data, done);
     write_busy = 1'b0;
+    if (address[11:2] == STATUS_ADDRESS[11:2]) value[1] = status_busy;
     if (!done) fail($sformatf("read of 0x%03h (%s) did not complete", address, what));
     else expect_equal($sformatf("%s at 0x%03h", what, address), 64'(data), 64'(value));
     register_checks++;
@@ -1404,7 +1518,10 @@ module gpm_refine_tb;
     while (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid) begin
       if (aw_fire) s_axi_awvalid = 1'b0;
       if (w_fire) s_axi_wvalid = 1'b0;
-      if (ar_fire) s_axi_arvalid = 1'b0;
+      if (ar_fire) begin
+        s_axi_arvalid = 1'b0;
+        ar_edge = cfg_edge;
+      end
       if (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid) @(cfg_drive);
     end
     if (clear) writes_owed++;
@@ -1419,6 +1536,7 @@ module gpm_refine_tb;
     end else begin
       reads_owed--;
       data = rdata_seen;
+      check_status_read(data, ar_edge, "STATUS read after an illegal CU");
       register_checks++;
     end
     write_busy = 1'b0;
@@ -2412,6 +2530,298 @@ module gpm_refine_tb;
     if (local_dropped == 0) fail("no CU was in flight at a reset");
   endtask
 
+  // BUSY
+  bit     status_reader_enable = 1'b0;
+
+  task automatic check_status(input bit frame_error, input bit busy, input string what);
+    check_register(STATUS_ADDRESS, {30'd0, busy, frame_error}, what);
+    expect_equal($sformatf("BUSY reference, %s", what), 64'(status_busy), 64'(busy));
+  endtask
+
+  always @(cfg_drive) begin : status_reader
+    logic [31:0] data;
+    bit          done;
+    if (status_reader_enable && !read_busy && !cfg_reset_window && !cfg_abort) begin
+      axi_read(STATUS_ADDRESS, data, done);
+      if (!done && !cfg_abort) fail("STATUS read during traffic did not complete");
+      repeat (random_range(0, 5)) @(cfg_drive);
+    end
+  end
+
+  task automatic stop_status_reader();
+    status_reader_enable = 1'b0;
+    while (read_busy) @(cfg_drive);
+  endtask
+
+  // STATUS read whose AR handshake is at read_edge, offered in the cycle before it. The caller holds
+  // read_busy and calls it no later than just after edge read_edge - 1.
+  task automatic status_at_edge(input longint read_edge, input bit wanted, input string what);
+    int waited;
+    while (core_edge < read_edge - 1) @(core_drive);
+    s_axi_araddr = STATUS_ADDRESS;
+    s_axi_arvalid = 1'b1;
+    do @(core_drive); while (core_edge < read_edge);
+    s_axi_arvalid = 1'b0;
+    s_axi_araddr = 12'(random_word());
+    if (!(cfg_edge_now && ar_fire && core_edge == read_edge)) begin
+      fail($sformatf("STATUS read for %s missed edge %0d", what, read_edge));
+      return;
+    end
+    ar_edge = cfg_edge;
+    reads_owed++;
+    s_axi_rready = 1'b1;
+    waited = 0;
+    do begin
+      @(cfg_drive);
+      waited++;
+    end while (!r_fire && waited < 64);
+    s_axi_rready = 1'b0;
+    reads_owed--;
+    register_checks++;
+    if (!r_fire) begin
+      fail($sformatf("no read data for the STATUS read for %s", what));
+      return;
+    end
+    check_status_read(rdata_seen, ar_edge, what);
+    expect_equal($sformatf("BUSY %s", what), 64'(rdata_seen[1]), 64'(wanted));
+  endtask
+
+  // Beat 0 of the CU is offered to an idle block so that it is taken at a known edge, and the STATUS read
+  // lands distance edges after that one.
+  task automatic busy_at_rise(input int cu, input int distance);
+    longint mark, rise;
+    wait_traffic("traffic before a rise of BUSY");
+    while (read_busy) @(cfg_drive);
+    read_busy = 1'b1;
+    feeder_enable = 1'b0;
+    send_queue.push_back(cu);
+    mark = core_edge;
+    do @(core_control);
+    while (!(job_ready === 1'b1 && s_axi_arready === 1'b1 && cfg_edge_now == (distance % 2 == 1)) &&
+           core_edge - mark < 200);
+    feeder_enable = 1'b1;
+    rise = core_edge + 1;
+    status_at_edge(rise + distance, distance > 0, $sformatf("%0d edges after the first beat of CU %0d", distance, cu));
+    if (busy_rise_edge != rise) fail($sformatf("bench: BUSY reference rose at edge %0d, beat 0 taken at %0d", busy_rise_edge, rise));
+    read_busy = 1'b0;
+    wait_traffic("CU after a rise of BUSY");
+  endtask
+
+  // The only CU held is an illegal one whose record waits for a credit. One credit is returned so that the
+  // record is transferred at a known edge, and the STATUS read lands distance edges after that one.
+  task automatic busy_at_fall(input logic [15:0] tag, input int distance);
+    longint mark, transfer;
+    hold_local_record(tag);
+    while (read_busy) @(cfg_drive);
+    read_busy = 1'b1;
+    mark = core_edge;
+    do @(core_control);
+    while (!(s_axi_arready === 1'b1 && cfg_edge_now == ((credit_latency + distance) % 2 == 0)) && core_edge - mark < 200);
+    north_release_one = 1'b1;
+    transfer = core_edge + credit_latency;
+    status_at_edge(transfer + distance, distance == 0, $sformatf("%0d edges after the transfer of an error record", distance));
+    read_busy = 1'b0;
+    wait_held_record("record for a fall of BUSY");
+    if (local_sent_edge != transfer || busy_fall_edge != transfer)
+      fail($sformatf("record transferred at edge %0d and BUSY reference fell at %0d, not %0d", local_sent_edge,
+                     busy_fall_edge, transfer));
+    north_withhold = 1'b0;
+  endtask
+
+  task automatic expect_busy_reads(input int kinds[$], input string what);
+    string names[READ_KINDS] = '{"at a rise", "after a rise", "at a fall", "after a fall", "at a core reset",
+                                 "after a core reset", "idle with a passing record", "idle", "with a CU held"};
+    string counts = "";
+    foreach (busy_reads[k]) counts = {counts, $sformatf(" %0d %s,", busy_reads[k], names[k])};
+    $display("STATUS reads in %s:%s", what, counts.substr(0, counts.len() - 2));
+    foreach (kinds[i])
+      if (busy_reads[kinds[i]] == 0) fail($sformatf("no STATUS read %s in %s", names[kinds[i]], what));
+      else pass_check();
+  endtask
+
+  task automatic test_busy();
+    int first, count, long_illegal, short_illegal;
+    load_case("framing", first, count);
+    long_illegal = add_illegal_cu(16'hB100, 24);
+    short_illegal = add_illegal_cu(16'hB101, 1);
+    watchdog_edges = 4000 * count + 80000;
+    response_delay_max = 1;
+    programmer_enable = 1'b1;
+    program_registers(first);
+    feeder_enable = 1'b1;
+    wait_chain_ready();
+    check_register(ID_ADDRESS, ID_VALUE, "ID");
+    check_status(1'b0, 1'b0, "STATUS of an idle block");
+
+    // Passing records alone leave BUSY low
+    status_reader_enable = 1'b1;
+    for (int burst = 0; burst < 3; burst++) begin
+      queue_passing(30);
+      wait_traffic("passing records with no CU");
+    end
+    stop_status_reader();
+
+    // Reads at the edges where BUSY rises and falls, each side of a clk_cfg edge
+    for (int distance = 0; distance < 3; distance++) begin
+      busy_at_rise(first + distance % 2, distance);
+      busy_at_rise(short_illegal, distance);
+    end
+    busy_at_rise(long_illegal, 1);
+    measure_credit_latency();
+    for (int distance = 0; distance < 3; distance++) busy_at_fall(16'hB110 + 16'(distance), distance);
+
+    // Writes to bit 1, with a CU held and with none
+    hold_local_record(16'hB120);
+    check_status(1'b1, 1'b1, "STATUS with an error record waiting");
+    write_register(STATUS_ADDRESS, 32'h0000_0002);
+    check_status(1'b1, 1'b1, "STATUS after writing 1 to BUSY");
+    write_register(STATUS_ADDRESS, 32'hFFFF_FFFE);
+    check_status(1'b1, 1'b1, "STATUS after writing all ones but bit 0");
+    write_register(STATUS_ADDRESS, 32'h0000_0003);
+    check_status(1'b0, 1'b1, "STATUS after writing 1 to both bits");
+    north_release_one = 1'b1;
+    wait_held_record("record after the writes to STATUS");
+    north_withhold = 1'b0;
+    wait_traffic("traffic after the writes to STATUS");
+    write_register(STATUS_ADDRESS, 32'h0000_0002);
+    check_status(1'b0, 1'b0, "STATUS of an idle block after writing 1 to BUSY");
+    write_register(STATUS_ADDRESS, 32'h0000_0001);
+
+    // Every CU of the framing case with the two illegal ones, slow credits, passing records and reads at random
+    frame_tracking = 1'b1;
+    frame_may = 1'b0;
+    frame_error_edge = -1;
+    south_gap_percent = 30;
+    north_return_percent = 40;
+    feeder_gap_percent = 10;
+    queue_passing(16);
+    send_cus(first, count);
+    send_queue.push_back(long_illegal);
+    send_queue.push_back(short_illegal);
+    send_cus(first, 3);
+    status_reader_enable = 1'b1;
+    passing_while_busy();
+    wait_traffic("framing case with BUSY reads");
+    stop_status_reader();
+    check_status(1'b1, 1'b0, "STATUS after the framing case");
+    frame_tracking = 1'b0;
+    expect_busy_reads('{READ_AT_RISE, READ_AFTER_RISE, READ_AT_FALL, READ_AFTER_FALL, READ_PASSING, READ_IDLE,
+                        READ_HELD}, "the busy test");
+  endtask
+
+  // rst_core_n in mid-traffic, with STATUS read distance edges after the reset acts, during the reset, in
+  // the first cycle after rst_core_n rises and then until BUSY rises again.
+  task automatic busy_through_core_reset(input int cu, input int distance);
+    int          cycles = CORE_RESET_CYCLES + 16;
+    longint      mark, reset_edge, release_edge;
+    logic [31:0] data;
+    bit          done;
+    traffic_for_reset(cu, 60);
+    while (read_busy) @(cfg_drive);
+    read_busy = 1'b1;
+    mark = core_edge;
+    do @(core_control);
+    while (!(cfg_edge_now == (distance % 2 == 1)) && core_edge - mark < 10);
+    reset_edge = core_edge + 1 + RESET_LATENCY;
+    release_edge = core_edge + 1 + cycles;
+    fork
+      reset_core(cycles, 0, 0, 1'b1);
+      begin
+        status_at_edge(reset_edge + distance, distance == 0, $sformatf("%0d edges after rst_core_n acts", distance));
+        if (busy_reset_edge != reset_edge)
+          fail($sformatf("bench: BUSY reference cleared at edge %0d, not %0d", busy_reset_edge, reset_edge));
+        read_busy = 1'b0;
+        while (core_edge < release_edge - 12) begin
+          axi_read(STATUS_ADDRESS, data, done);
+          expect_equal("BUSY during rst_core_n", 64'(data[1]), 64'h0);
+        end
+        while (!rst_core_n) @(cfg_control);
+        check_status(1'b1, 1'b0, "STATUS read offered in the first cycle after rst_core_n");
+      end
+    join
+    check_register(ID_ADDRESS, ID_VALUE, "ID after rst_core_n");
+    mark = core_edge;
+    do axi_read(STATUS_ADDRESS, data, done);
+    while (!data[1] && core_edge - mark < 400);
+    if (!data[1]) fail("BUSY did not rise after rst_core_n");
+    north_withhold = 1'b0;
+    wait_chain_ready();
+    wait_traffic("traffic after rst_core_n");
+  endtask
+
+  // Beat 0 of the CU offered to an idle block after rst_core_n has fallen, taken offset edges after the
+  // edge at which it fell. Taken before the reset acts, it raises BUSY until then; taken at that edge, it
+  // leaves BUSY low. STATUS is read at the edge at which the reset acts and at the next read after it.
+  task automatic busy_beat_in_reset(input int cu, input int offset);
+    longint mark, fall_edge, reset_edge;
+    logic [31:0] data;
+    bit          done;
+    wait_traffic("traffic before a beat in rst_core_n");
+    while (read_busy) @(cfg_drive);
+    read_busy = 1'b1;
+    mark = core_edge;
+    do @(core_control); while (cfg_edge_now && core_edge - mark < 10);
+    fall_edge = core_edge + 1;
+    reset_edge = fall_edge + RESET_LATENCY;
+    fork
+      reset_core(CORE_RESET_CYCLES, 0, 0, 1'b1);
+      begin
+        while (core_edge < fall_edge + offset - 1) @(core_drive);
+        job_data = beat_data[cu_first[cu]];
+        job_last = 1'b0;
+        job_valid = 1'b1;
+        @(core_drive);
+        if (!job_fire) fail($sformatf("beat %0d edges after rst_core_n fell not taken", offset));
+        job_valid = 1'b0;
+      end
+      begin
+        status_at_edge(reset_edge, offset < RESET_LATENCY,
+                       $sformatf("at the edge at which rst_core_n acts, with a beat taken %0d edges after it fell", offset));
+        read_busy = 1'b0;
+        axi_read(STATUS_ADDRESS, data, done);
+        expect_equal("BUSY after rst_core_n acts", 64'(data[1]), 64'h0);
+      end
+    join
+    wait_chain_ready();
+  endtask
+
+  task automatic test_busy_reset();
+    int first, count;
+    load_case("sizes", first, count);
+    watchdog_edges = 120000;
+    programmer_enable = 1'b1;
+    program_registers(first);
+    feeder_enable = 1'b1;
+    wait_chain_ready();
+
+    // FRAME_ERR set, to be kept by rst_core_n and cleared by rst_cfg_n
+    send_cus(add_illegal_cu(16'hB200, 2), 1);
+    wait_traffic("illegal CU before the resets");
+
+    // rst_core_n alone
+    for (int distance = 0; distance < 3; distance++) busy_through_core_reset(first + distance, distance);
+    busy_beat_in_reset(first, 2);
+    busy_beat_in_reset(first, RESET_LATENCY);
+
+    // rst_cfg_n alone, with records waiting for credits, so that the core stays busy across it
+    traffic_for_reset(first + 3, 60);
+    programmer_enable = 1'b0;
+    while (write_busy) @(cfg_drive);
+    status_reader_enable = 1'b1;
+    wait_cfg(20);
+    stop_status_reader();
+    reset_cfg(CFG_RESET_CYCLES);
+    check_status(1'b0, 1'b1, "STATUS read offered in the first cycle after rst_cfg_n");
+    check_register(ID_ADDRESS, ID_VALUE, "ID after rst_cfg_n");
+    status_reader_enable = 1'b1;
+    north_withhold = 1'b0;
+    wait_traffic("traffic after rst_cfg_n");
+    stop_status_reader();
+    reset_cfg(CFG_RESET_CYCLES);
+    check_status(1'b0, 1'b0, "STATUS of an idle block read in the first cycle after rst_cfg_n");
+    expect_busy_reads('{READ_AT_RESET, READ_AFTER_RESET, READ_HELD, READ_IDLE}, "the busy_reset test");
+  endtask
+
   // Returns the bench's settings to their defaults and both resets to their start.
   task automatic next_test();
     wait_traffic("end of the test");
@@ -2426,6 +2836,8 @@ module gpm_refine_tb;
     snapshot_hold = 1'b0;
     snapshot_owned = 1'b0;
     record_by_set = 1'b0;
+    frame_tracking = 1'b0;
+    busy_reads = '{default: 0};
     feeder_enable = 1'b0;
     start_up();
   endtask
@@ -2470,6 +2882,8 @@ module gpm_refine_tb;
         "counters_saturate":   test_counters_saturate();
         "counters_reset_cfg":  test_counters_reset_cfg();
         "counters_reset_core": test_counters_reset_core();
+        "busy":                test_busy();
+        "busy_reset":          test_busy_reset();
         default:       fail($sformatf("unknown test %s", tests[i]));
       endcase
     end
diff --git a/tests/reset/reset_x_tb.sv b/tests/reset/reset_x_tb.sv
index 0daa391..e6478b9 100644
--- a/tests/reset/reset_x_tb.sv
+++ b/tests/reset/reset_x_tb.sv
@@ -279,7 +279,7 @@ module reset_x_tb;
     axi_write(12'h020, 32'h0302_0101);
     axi_write(12'h00c, 32'h0000_0001);
     axi_read(12'h000, identifier);
-    if (identifier !== 32'h4750_4d02)
+    if (identifier !== 32'h4750_4d03)
       $error("reset_x_tb: ID reads %h", identifier);
 
     // Both resets were low from the first edge, so RECORDS, ERRORS and STATUS are known and zero
