// Top-level testbench of par

`timescale 1ns/1ps

module par_tb;

  import par_pkg::*;
  import par_tb_pkg::*;

  // Clocks
  real core_period = 0.943;
  real core_high;
  real core_low;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.943;
    core_high = $itor($rtoi(core_period * 500.0 + 0.5)) / 1000.0;
    core_low = core_period - core_high;
    #0.25;
    forever begin
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_low);
    end
  end

  // Start the fabric clock at a phase that no multiple of the core period meets
  initial begin
    #0.613;
    forever begin
      fabric_clk = 1'b1;
      #1.0;
      fabric_clk = 1'b0;
      #1.0;
    end
  end

  // Ports
  logic          core_rst_n = 1'b0;
  logic          fabric_rst_n = 1'b0;
  logic          test_mode = 1'b0;
  logic          desc_valid;
  logic          desc_ready;
  logic [127:0]  desc_data;
  logic          rel_valid;
  logic [31:0]   rel_data;
  logic [7:0]    seg_valid;
  logic [7:0]    seg_ready;
  logic [1023:0] seg_data;
  logic [1:0]    cpl_valid;
  logic [1:0]    cpl_ready;
  logic [63:0]   cpl_data;
  logic          ahb_hsel;
  logic [15:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic          ahb_hready;
  logic [31:0]   ahb_hwdata;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [15:0]   scan_out;

  par dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .rel_valid     (rel_valid),
    .rel_data      (rel_data),
    .seg0_valid    (seg_valid[0]),
    .seg0_ready    (seg_ready[0]),
    .seg0_data     (seg_data[0 +: 128]),
    .seg1_valid    (seg_valid[1]),
    .seg1_ready    (seg_ready[1]),
    .seg1_data     (seg_data[128 +: 128]),
    .seg2_valid    (seg_valid[2]),
    .seg2_ready    (seg_ready[2]),
    .seg2_data     (seg_data[256 +: 128]),
    .seg3_valid    (seg_valid[3]),
    .seg3_ready    (seg_ready[3]),
    .seg3_data     (seg_data[384 +: 128]),
    .seg4_valid    (seg_valid[4]),
    .seg4_ready    (seg_ready[4]),
    .seg4_data     (seg_data[512 +: 128]),
    .seg5_valid    (seg_valid[5]),
    .seg5_ready    (seg_ready[5]),
    .seg5_data     (seg_data[640 +: 128]),
    .seg6_valid    (seg_valid[6]),
    .seg6_ready    (seg_ready[6]),
    .seg6_data     (seg_data[768 +: 128]),
    .seg7_valid    (seg_valid[7]),
    .seg7_ready    (seg_ready[7]),
    .seg7_data     (seg_data[896 +: 128]),
    .cpl0_valid    (cpl_valid[0]),
    .cpl0_ready    (cpl_ready[0]),
    .cpl0_data     (cpl_data[0 +: 32]),
    .cpl1_valid    (cpl_valid[1]),
    .cpl1_ready    (cpl_ready[1]),
    .cpl1_data     (cpl_data[32 +: 32]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Models
  par_tb_engine engine (
    .core_clk   (core_clk),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready)
  );

  par_tb_transport transport (
    .core_clk  (core_clk),
    .seg_valid (seg_valid),
    .seg_ready (seg_ready),
    .seg_data  (seg_data),
    .cpl_valid (cpl_valid),
    .cpl_ready (cpl_ready),
    .cpl_data  (cpl_data)
  );

  par_tb_ahb_master ahb (
    .hclk      (fabric_clk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  par_tb_scoreboard scoreboard (
    .core_clk   (core_clk),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .rel_valid  (rel_valid),
    .rel_data   (rel_data),
    .seg_valid  (seg_valid),
    .seg_ready  (seg_ready),
    .seg_data   (seg_data),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data)
  );

  // Run bookkeeping
  string  test_name = "workload";
  int     split_fanout = 4;
  int     bench_errors = 0;
  longint watchdog_cycles = 60000;
  localparam logic [63:0] EQUAL_WEIGHTS = 64'h0101_0101_0101_0101;
  localparam logic [63:0] SKIP_PATH_3 = 64'h0101_0101_0001_0101;
  localparam logic [47:0] REMOTE_BASE = 48'h0A00_0000_0000;
  localparam int PAGE = 4096;

  function automatic void fail(input string message);
    bench_errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic int total_errors();
    return bench_errors + scoreboard.errors + ahb.errors;
  endfunction

  task automatic finish_run();
    $display("%0.3f ns: %0d chunks (%0d rejected), %0d segments, %0d completions, %0d releases, %0d AHB transfers",
             $realtime, scoreboard.chunks_accepted, scoreboard.chunks_rejected, scoreboard.segments_received,
             scoreboard.completions_accepted[0] + scoreboard.completions_accepted[1], scoreboard.releases_seen,
             ahb.transfers);
    $display("%0.3f ns: AHB bus at %0d%% wait: %0d transfers to another slave, %0d wait cycles, %0d held the block's address phase, %0d IDLE transfers to the block",
             $realtime, ahb.wait_percent, ahb.other_transfers, ahb.other_wait_cycles, ahb.held_cycles,
             ahb.idle_transfers);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in run %s", total_errors(), test_name);
    end
    $finish;
  endtask

  // Stop a run that hangs
  initial begin
    void'($value$plusargs("test=%s", test_name));
    forever begin
      @(posedge core_clk);
      if (scoreboard.cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run %s passed %0d core cycles", test_name, watchdog_cycles));
        finish_run();
      end
    end
  end

  // Wait for core clock edges; reads after step see the edge's updates
  task automatic step(input int count = 1);
    repeat (count) begin
      @(posedge core_clk);
      #0.01;
    end
  endtask

  task automatic fabric_step(input int count = 1);
    repeat (count) @(posedge fabric_clk);
  endtask

  // Register and table access over AHB
  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    ahb.write(address, data);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    ahb.read(address, data);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, value, mask));
    end
  endtask

  task automatic reg_error(input logic write, input logic [15:0] address, input logic [2:0] size = 3'd2);
    ahb.expect_error(write, address, size);
  endtask

  function automatic logic [15:0] context_address(input int index, input int word);
    return ADDR_CONTEXT_BASE + 16'(8 * index + 4 * word);
  endfunction

  function automatic logic [15:0] weight_address(input int flow, input int word);
    return ADDR_WEIGHTS_BASE + 16'(8 * flow + 4 * word);
  endfunction

  function automatic logic [15:0] window_address(input int index, input int word);
    return ADDR_WINDOW_BASE + 16'(16 * index + 4 * word);
  endfunction

  // Post every word of an entry, so that the transfers follow back to back on the bus
  task automatic write_words(input logic [15:0] address, input logic [127:0] value, input int words);
    int tickets [4];
    logic [31:0] rdata;
    logic error;
    for (int w = 0; w < words; w++) tickets[w] = ahb.post(1'b1, address + 16'(4 * w), value[32 * w +: 32], 3'd2);
    for (int w = 0; w < words; w++) begin
      ahb.collect(tickets[w], rdata, error);
      if (error) fail($sformatf("AHB write of %h to %h got ERROR", value[32 * w +: 32], address + 16'(4 * w)));
    end
  endtask

  task automatic read_words(input logic [15:0] address, output logic [127:0] value, input int words);
    int tickets [4];
    logic error;
    value = '0;
    for (int w = 0; w < words; w++) tickets[w] = ahb.post(1'b0, address + 16'(4 * w), '0, 3'd2);
    for (int w = 0; w < words; w++) begin
      ahb.collect(tickets[w], value[32 * w +: 32], error);
      if (error) fail($sformatf("AHB read of %h got ERROR", address + 16'(4 * w)));
    end
  endtask

  task automatic write_context(input int index, input logic [63:0] value);
    write_words(context_address(index, 0), {64'd0, value}, 2);
    scoreboard.set_context(index, value);
  endtask

  task automatic write_weights(input int flow, input logic [63:0] value);
    write_words(weight_address(flow, 0), {64'd0, value}, 2);
    scoreboard.set_weights(flow, value);
  endtask

  task automatic write_window(input int index, input logic [127:0] value);
    write_words(window_address(index, 0), value, 4);
    scoreboard.set_window(index, value);
  endtask

  task automatic read_context(input int index, output logic [63:0] value);
    logic [127:0] words;
    read_words(context_address(index, 0), words, 2);
    value = words[63:0];
  endtask

  task automatic read_weights(input int flow, output logic [63:0] value);
    logic [127:0] words;
    read_words(weight_address(flow, 0), words, 2);
    value = words[63:0];
  endtask

  task automatic read_window(input int index, output logic [127:0] value);
    read_words(window_address(index, 0), value, 4);
  endtask

  task automatic check_context(input int index, input logic [63:0] value);
    logic [63:0] seen;
    read_context(index, seen);
    if (seen[47:0] !== value[47:0]) fail($sformatf("context %0d reads %h, expected %h", index, seen, value));
  endtask

  task automatic check_weights(input int flow, input logic [63:0] value);
    logic [63:0] seen;
    read_weights(flow, seen);
    if (seen !== value) fail($sformatf("weights of flow %0d read %h, expected %h", flow, seen, value));
  endtask

  task automatic check_window(input int index, input logic [127:0] value);
    logic [127:0] seen;
    read_window(index, seen);
    if (seen[126:0] !== value[126:0]) fail($sformatf("window %0d reads %h, expected %h", index, seen, value));
  endtask

  function automatic logic [127:0] standard_window(input int index, input logic [31:0] length);
    return window_entry(1'b1, 8'(index) ^ 8'h5A, REMOTE_BASE + (48'(index) << 24), length,
                        32'hC0DE_0000 | 32'(index), 6'(index));
  endfunction

  task automatic configure_windows(input int first, input int count, input logic [31:0] length);
    for (int i = first; i < first + count; i++) write_window(i, standard_window(i, length));
  endtask

  task automatic configure_flows(input int first, input int count, input logic [63:0] weights);
    for (int f = first; f < first + count; f++) write_weights(f, weights);
  endtask

  // Communicator 0: two ranks of sixteen 64 KB windows (0 to 31), 4 KB pages, every path
  task automatic standard_config();
    write_context(0, context_entry(1'b1, 11'd0, 16'd2, 4'd4, 6'd16, PAGE_4K, 8'hFF));
    configure_windows(0, 32, 32'h1_0000);
    configure_flows(0, 16, EQUAL_WEIGHTS);
    check_window(31, standard_window(31, 32'h1_0000));
  endtask

  // Poll STATUS until the clearing walk has ended
  task automatic wait_core_ready();
    logic [31:0] status;
    logic error;
    for (int i = 0; i < 400; i++) begin
      @(posedge fabric_clk);
      ahb.access(1'b0, ADDR_STATUS, '0, 3'd2, status, error);
      if (!error && status[0]) return;
    end
    fail("core never became ready");
  endtask

  // Reset both domains and bring the block up
  task automatic start_up();
    logic [31:0] id;
    engine.model_reset = 1'b1;
    transport.model_reset = 1'b1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    step(12);
    fabric_step(4);
    @(posedge fabric_clk);
    #0.05;
    fabric_rst_n = 1'b1;
    step();
    core_rst_n = 1'b1;
    scoreboard.core_reset();
    scoreboard.active = 1'b1;
    engine.model_reset = 1'b0;
    transport.model_reset = 1'b0;
    wait_core_ready();
    reg_read(ADDR_ID, id);
    split_fanout = int'(id[3:0]);
    if (split_fanout < 3 || split_fanout > 6) fail($sformatf("ID register gives split fan-out %0d", split_fanout));
    $display("%0.3f ns: block ready, split fan-out %0d", $realtime, split_fanout);
  endtask

  // Wait until every chunk, segment, completion and release has settled, then check that nothing is owed
  int   quiet_limit = 4000;
  event quiet_start;
  event quiet_done;

  // Serve every wait from one process, so the simulator builds the check once
  initial begin : quiet_service
    int quiet;
    forever begin
      @(quiet_start);
      quiet = 0;
      for (int i = 0; i < quiet_limit && quiet < 40; i++) begin
        step();
        if (engine.owed() == 0 && transport.owed() == 0 && scoreboard.pending_segments() == 0 &&
            scoreboard.pending_releases() == 0) quiet++;
        else quiet = 0;
      end
      scoreboard.check_quiet();
      ->quiet_done;
    end
  end

  task automatic wait_quiet(input int limit = 4000);
    quiet_limit = limit;
    ->quiet_start;
    @(quiet_done);
  endtask

  task automatic wait_accepted(input longint count, input int limit = 20000);
    for (int i = 0; i < limit && scoreboard.chunks_accepted < count; i++) step();
    if (scoreboard.chunks_accepted < count) fail($sformatf("only %0d chunks accepted, waited for %0d",
                                                           scoreboard.chunks_accepted, count));
  endtask

  task automatic wait_received(input logic [9:0] flow, input longint count, input int limit = 2000);
    for (int i = 0; i < limit && scoreboard.received[flow] < count; i++) step();
    if (scoreboard.received[flow] < count) fail($sformatf("flow %0d has %0d segments out, waited for %0d",
                                                          flow, scoreboard.received[flow], count));
  endtask

  task automatic wait_release(input logic [9:0] flow, input int drains, input int limit = 400);
    for (int i = 0; i < limit && scoreboard.drain_releases[flow] < drains; i++) step();
    if (scoreboard.drain_releases[flow] < drains) fail($sformatf("flow %0d has %0d drain releases, waited for %0d",
                                                                 flow, scoreboard.drain_releases[flow], drains));
  endtask

  function automatic logic [127:0] chunk(input int comm, input int rank, input longint offset, input longint length,
                                         input int flow);
    return descriptor(8'(comm), 16'(rank), 56'(offset), 30'(length), 10'(flow), 8'd0);
  endfunction

  function automatic void set_ready(input int mode);
    for (int p = 0; p < 8; p++) transport.ready_mode[p] = mode;
  endfunction

  // Sustained workload: throughput, latency and activity for power
  task automatic test_workload();
    longint t0;
    longint t1;
    longint chunks0;
    longint chunks1;
    longint segments0;
    longint segments1;
    longint base;
    longint latency;
    int slots;
    int total;
    real chunk_rate;
    real segment_rate;

    start_up();
    standard_config();
    transport.completion_map = 0;

    // Measure latency on an idle block
    $display("%0.3f ns: latency of one chunk on an idle block", $realtime);
    scoreboard.first_valid_cycle = -1;
    scoreboard.latency_armed = 1'b1;
    engine.push(chunk(0, 0, 0, split_fanout * PAGE, 0));
    for (int i = 0; i < 100 && scoreboard.first_valid_cycle < 0; i++) step();
    latency = scoreboard.first_valid_cycle - scoreboard.last_accept_cycle;
    scoreboard.latency_armed = 1'b0;
    if (scoreboard.first_valid_cycle < 0) fail("no segment within 100 cycles of an idle chunk");
    else if (latency > 11) fail($sformatf("latency of %0d cycles, limit 11", latency));
    wait_quiet();

    // Stream chunks of exactly F aligned segments over sixteen flows and both ranks
    slots = 256 / split_fanout;
    total = 3200;
    base = scoreboard.chunks_accepted;
    $display("%0.3f ns: streaming %0d chunks of %0d segments", $realtime, total, split_fanout);
    for (int i = 0; i < total; i++) begin
      engine.push(chunk(0, (i / 16) % 2, longint'((i / 32) % slots) * split_fanout * PAGE, split_fanout * PAGE,
                        i % 16));
    end
    wait_accepted(base + 200);
    t0 = scoreboard.cycle;
    chunks0 = scoreboard.chunks_accepted;
    segments0 = scoreboard.segments_received;
    wait_accepted(base + 3000);
    t1 = scoreboard.cycle;
    chunks1 = scoreboard.chunks_accepted;
    segments1 = scoreboard.segments_received;
    wait_quiet();

    chunk_rate = real'(chunks1 - chunks0) / real'(t1 - t0);
    segment_rate = real'(segments1 - segments0) / real'(t1 - t0);
    $display("FIGURE chunk_rate %0.4f", chunk_rate);
    $display("FIGURE segment_rate %0.4f", segment_rate);
    $display("FIGURE split_fanout %0d", split_fanout);
    $display("FIGURE latency_cycles %0d", latency);
    if (chunk_rate < 0.98) fail($sformatf("chunk rate %0.4f below 0.98", chunk_rate));
    if (segment_rate < 0.98 * split_fanout) fail($sformatf("segment rate %0.4f below 0.98 F", segment_rate));
  endtask

  // One flow takes an admit and a completion in every cycle
  task automatic test_flow_update();
    longint t0;
    longint t1;
    longint chunks0;
    longint chunks1;
    longint completions0;
    longint completions1;
    longint base;
    real rate;
    real completion_rate;

    start_up();
    standard_config();
    transport.per_segment = 1'b1;
    transport.completion_map = 2;
    base = scoreboard.chunks_accepted;
    $display("%0.3f ns: flow 5 streams one-segment chunks with its completions", $realtime);
    for (int i = 0; i < 1500; i++) engine.push(chunk(0, (i / 256) % 2, longint'(i % 256) * PAGE, PAGE, 5));
    wait_accepted(base + 200);
    t0 = scoreboard.cycle;
    chunks0 = scoreboard.chunks_accepted;
    completions0 = scoreboard.completions_accepted[0];
    wait_accepted(base + 1200);
    t1 = scoreboard.cycle;
    chunks1 = scoreboard.chunks_accepted;
    completions1 = scoreboard.completions_accepted[0];
    wait_quiet();

    rate = real'(chunks1 - chunks0) / real'(t1 - t0);
    completion_rate = real'(completions1 - completions0) / real'(t1 - t0);
    $display("%0.3f ns: completions per cycle %0.4f", $realtime, completion_rate);
    $display("FIGURE flow_update_rate %0.4f", rate);
    if (rate < 0.999) fail($sformatf("flow update rate %0.4f below 1.0", rate));
    if (completion_rate < 0.98) fail($sformatf("completion rate %0.4f below 0.98", completion_rate));
    if (scoreboard.drain_releases[5] < 1) fail("flow 5 never released");
  endtask

  // Check that a port that is held in reset takes nothing
  task automatic check_ports_idle(input string phase);
    if (desc_ready !== 1'b0 || cpl_ready !== 2'b00 || seg_valid !== 8'd0 || rel_valid !== 1'b0) begin
      fail($sformatf("%s: desc_ready %b cpl_ready %b seg_valid %b rel_valid %b", phase, desc_ready, cpl_ready,
                     seg_valid, rel_valid));
    end
  endtask

  // Read back the valid bits that the clearing walk zeroes, over four rows of every window bank
  task automatic check_cleared(input string phase);
    logic [31:0] data;
    reg_read(context_address(0, 0), data);
    if (data[0] !== 1'b0) fail($sformatf("%s: context 0 still valid", phase));
    for (int i = 0; i < 32; i++) begin
      reg_read(window_address(i, 0), data);
      if (data[0] !== 1'b0) fail($sformatf("%s: window %0d in bank %0d still valid", phase, i, i % 8));
    end
  endtask

  // Core reset alone in mid-traffic, with the engine and transport reset with it
  task automatic test_core_reset();
    longint release_cycle;
    longint ready_cycle;
    longint cpl_ready_cycle;
    logic [31:0] data;
    logic error;

    start_up();
    standard_config();
    reg_write(ADDR_LIMIT, 32'd1000);
    transport.ready_percent = 70;
    set_ready(2);
    $display("%0.3f ns: traffic before the core reset", $realtime);
    for (int i = 0; i < 600; i++) begin
      engine.push(chunk(0, i % 2, longint'($urandom % 200) * PAGE + 64 * (i % 3), 1 + $urandom % (2 * split_fanout * PAGE),
                        i % 8));
    end
    wait_accepted(200);

    // Assert the core reset between clock edges, while a read of LIMIT waits for the core
    fork
      ahb.access(1'b0, ADDR_LIMIT, '0, 3'd2, data, error);
      begin
        @(ahb.block_accepted);
        #0.3;
        $display("%0.3f ns: core reset asserted with %0d segments in flight", $realtime,
                 scoreboard.pending_segments());
        core_rst_n = 1'b0;
        engine.model_reset = 1'b1;
        transport.model_reset = 1'b1;
        scoreboard.active = 1'b0;
      end
    join
    if (error !== 1'b1) fail("AHB read of LIMIT waiting for the core at the core reset did not get ERROR");
    step(4);
    fork
      begin
        for (int i = 0; i < 40; i++) begin
          check_ports_idle("core reset");
          step();
        end
      end
      begin
        reg_error(1'b1, ADDR_LIMIT);
        reg_error(1'b0, ADDR_STATUS);
        reg_error(1'b0, context_address(0, 0));
        reg_error(1'b1, window_address(3, 3));
      end
    join

    // Release it, with a descriptor and two completions already offered
    #0.37;
    core_rst_n = 1'b1;
    release_cycle = scoreboard.cycle;
    scoreboard.core_reset();
    scoreboard.clear_statistics();
    scoreboard.active = 1'b1;
    set_ready(0);
    engine.push(chunk(0, 0, 0, PAGE, 3));
    transport.complete(0, 10'd9, 1);
    transport.complete(1, 10'd9, 1);
    engine.model_reset = 1'b0;
    transport.model_reset = 1'b0;
    $display("%0.3f ns: core reset released", $realtime);
    ready_cycle = -1;
    cpl_ready_cycle = -1;
    fork
      begin
        for (int i = 0; i < 400 && (ready_cycle < 0 || cpl_ready_cycle < 0); i++) begin
          step();
          if (ready_cycle < 0 && (seg_valid !== 8'd0 || rel_valid !== 1'b0)) fail("output valid during the clearing walk");
          if (desc_ready && ready_cycle < 0) ready_cycle = scoreboard.cycle;
          if (cpl_ready == 2'b11 && cpl_ready_cycle < 0) cpl_ready_cycle = scoreboard.cycle;
        end
      end
      begin
        step(100);
        reg_error(1'b0, ADDR_LIMIT);
      end
    join
    step(2);
    if (ready_cycle - release_cycle < CLEAR_CYCLES || ready_cycle - release_cycle > CLEAR_CYCLES + 24) begin
      fail($sformatf("desc_ready rose %0d cycles after the core reset", ready_cycle - release_cycle));
    end
    if (cpl_ready_cycle != ready_cycle) fail("completion ports and descriptor port left reset apart");
    if (scoreboard.last_accept_cycle != ready_cycle) begin
      fail($sformatf("descriptor not taken in the first ready cycle (%0d, %0d)", scoreboard.last_accept_cycle,
                     ready_cycle));
    end
    if (scoreboard.last_completion_cycle[9] != ready_cycle) begin
      fail($sformatf("completion not taken in the first ready cycle (%0d, %0d)", scoreboard.last_completion_cycle[9],
                     ready_cycle));
    end
    wait_core_ready();
    wait_quiet();
    if (scoreboard.code_releases[ERR_CONTEXT] != 1) fail("descriptor after the reset did not meet a cleared context");
    if (scoreboard.completions_accepted[0] == 0 || scoreboard.completions_accepted[1] == 0) begin
      fail("completions offered at the end of the reset were not taken");
    end

    // Registers after the reset
    reg_expect(ADDR_LIMIT, 32'h00FF_FFFF, 32'h00FF_FFFF);
    reg_expect(ADDR_STATUS, 32'h3, 32'h3);
    reg_expect(ADDR_UNDERFLOW_FLOW, 32'h3FF, 32'd9);
    reg_write(ADDR_STATUS, 32'h2);
    reg_expect(ADDR_STATUS, 32'h3, 32'h1);
    check_cleared("after the core reset");

    // Each chunk over eight windows meets one cleared bank, walking from bank 7 down to bank 0
    $display("%0.3f ns: chunks over eight windows with one cleared bank each", $realtime);
    write_context(0, context_entry(1'b1, 11'd0, 16'd2, 4'd4, 6'd16, PAGE_4K, 8'hFF));
    configure_windows(8, 8, 32'h1_0000);
    scoreboard.clear_statistics();
    for (int first = 7; first >= 0; first--) begin
      engine.push(chunk(0, 0, longint'(first) * 32'h1_0000, 8 * 32'h1_0000, first));
      wait_quiet();
      write_window(first, standard_window(first, 32'h1_0000));
    end
    if (scoreboard.code_releases[ERR_WINDOW_INVALID] != 8) begin
      fail($sformatf("%0d of 8 chunks over a cleared window gave code 8", scoreboard.code_releases[ERR_WINDOW_INVALID]));
    end

    // Pulse the core reset pin in test mode, which must reset the core without the synchronizer
    $display("%0.3f ns: core reset in test mode", $realtime);
    reg_write(ADDR_LIMIT, 32'd1000);
    test_mode = 1'b1;
    step(2);
    #0.3;
    core_rst_n = 1'b0;
    engine.model_reset = 1'b1;
    transport.model_reset = 1'b1;
    scoreboard.active = 1'b0;
    step(2);
    for (int i = 0; i < 12; i++) begin
      check_ports_idle("core reset in test mode");
      step();
    end
    #0.37;
    core_rst_n = 1'b1;
    release_cycle = scoreboard.cycle;
    scoreboard.core_reset();
    scoreboard.active = 1'b1;
    engine.model_reset = 1'b0;
    transport.model_reset = 1'b0;
    ready_cycle = -1;
    for (int i = 0; i < 400 && ready_cycle < 0; i++) begin
      step();
      if (desc_ready || cpl_ready != 2'b00) ready_cycle = scoreboard.cycle;
    end
    if (ready_cycle - release_cycle < CLEAR_CYCLES || ready_cycle - release_cycle > CLEAR_CYCLES + 24) begin
      fail($sformatf("test mode: desc_ready rose %0d cycles after the core reset", ready_cycle - release_cycle));
    end
    wait_core_ready();
    check_cleared("after the core reset in test mode");
    reg_expect(ADDR_LIMIT, 32'hFFFF_FFFF, 32'h00FF_FFFF);

    // A transfer that ends while fabric_rst_n is low in test mode is not carried out
    $display("%0.3f ns: fabric reset in test mode", $realtime);
    reg_write(ADDR_LIMIT, 32'd77);
    @(posedge fabric_clk);
    #0.3;
    fabric_rst_n = 1'b0;
    fabric_step(2);
    ahb.access(1'b1, ADDR_LIMIT, 32'd99, 3'd2, data, error);
    fabric_step(2);
    if (ahb_hreadyout !== 1'b1) fail("ahb_hreadyout low while fabric_rst_n is low in test mode");
    @(posedge fabric_clk);
    #0.05;
    fabric_rst_n = 1'b1;
    reg_expect(ADDR_LIMIT, 32'hFFFF_FFFF, 32'd77);
    reg_write(ADDR_LIMIT, 32'h00FF_FFFF);
    test_mode = 1'b0;

    // Every new chunk releases once
    standard_config();
    scoreboard.clear_statistics();
    $display("%0.3f ns: traffic after the core reset", $realtime);
    for (int round = 0; round < 8; round++) begin
      for (int f = 0; f < 8; f++) engine.push(chunk(0, f % 2, longint'(round * 8 + f) * 2 * PAGE, 2 * PAGE, f));
      wait_quiet();
    end
    for (int f = 0; f < 8; f++) begin
      if (scoreboard.drain_releases[f] != 8 || scoreboard.error_releases[f] != 0) begin
        fail($sformatf("flow %0d gave %0d drain and %0d error releases for 8 chunks", f,
                       scoreboard.drain_releases[f], scoreboard.error_releases[f]));
      end
    end
  endtask

  // Fabric reset alone during AHB traffic, while chunks keep flowing
  task automatic test_fabric_reset();
    logic [127:0] old_entry;
    logic [127:0] new_entry;
    logic [127:0] seen;
    logic [31:0] rdata;
    logic error;
    longint chunks_before;

    start_up();
    standard_config();
    for (int i = 0; i < 3000; i++) begin
      engine.push(chunk(0, i % 2, longint'(i % 250) * PAGE, 1 + $urandom % (split_fanout * PAGE), i % 16));
    end
    wait_accepted(50);

    // Table traffic on windows that no chunk uses
    $display("%0.3f ns: table traffic during chunks", $realtime);
    for (int i = 200; i < 204; i++) write_window(i, standard_window(i, 32'h1_0000));
    for (int i = 200; i < 204; i++) check_window(i, standard_window(i, 32'h1_0000));
    new_entry = window_entry(1'b1, 8'hE7, 48'h0BAD_0000_0000, 32'h4000, 32'hFEED_F00D, 6'h2A);

    // Interrupt the last word of an entry write with a fabric reset, at four points of the crossing
    for (int delay = 1; delay <= 4; delay++) begin
      old_entry = standard_window(210 + delay, 32'h8000);
      write_window(210 + delay, old_entry);
      for (int w = 0; w < 3; w++) reg_write(window_address(210 + delay, w), new_entry[32 * w +: 32]);
      fork
        ahb.access(1'b1, window_address(210 + delay, 3), new_entry[127:96], 3'd2, rdata, error);
        begin
          @(ahb.block_accepted);
          fabric_step(delay - 1);
          #0.3;
          $display("%0.3f ns: fabric reset asserted %0d cycles into a window write", $realtime, delay);
          fabric_rst_n = 1'b0;
          ahb.abort = 1'b1;
          ahb.idle();
        end
      join
      chunks_before = scoreboard.chunks_accepted;
      fabric_step(2);
      for (int i = 0; i < 12; i++) begin
        if (ahb_hreadyout !== 1'b1) fail("ahb_hreadyout low while fabric_rst_n is low");
        fabric_step();
      end
      if (scoreboard.chunks_accepted <= chunks_before) fail("chunks stopped during the fabric reset");

      // Write in the first cycle after the reset ends, then read it back
      @(posedge fabric_clk);
      #0.05;
      fabric_rst_n = 1'b1;
      ahb.abort = 1'b0;
      $display("%0.3f ns: fabric reset released, LIMIT written in the first cycle", $realtime);
      ahb.write(ADDR_LIMIT, 32'h00AB_CDE0 + delay);
      reg_expect(ADDR_LIMIT, 32'hFFFF_FFFF, 32'h00AB_CDE0 + delay);

      // The interrupted entry is wholly old or wholly new
      read_window(210 + delay, seen);
      if (seen[126:0] !== old_entry[126:0] && seen[126:0] !== new_entry[126:0]) begin
        fail($sformatf("window %0d torn by the fabric reset: %h", 210 + delay, seen));
      end
      scoreboard.set_window(210 + delay, seen);
    end
    write_window(220, new_entry);
    check_window(220, new_entry);
    check_window(200, standard_window(200, 32'h1_0000));
    reg_write(ADDR_LIMIT, 32'h00FF_FFFF);
    wait_quiet(20000);
  endtask

  // Every word of every table, read back with its neighbours unchanged
  task automatic test_tables();
    logic [63:0] contexts [256];
    logic [63:0] weights [1024];
    logic [127:0] windows [2048];
    int context_list [8] = '{0, 1, 2, 3, 252, 253, 254, 255};
    int flow_list [8] = '{0, 1, 2, 3, 511, 512, 1022, 1023};
    logic [127:0] entry;
    logic [31:0] id;
    logic [31:0] data;
    longint base;
    int idle_wait;
    int stream_wait;

    start_up();
    $display("%0.3f ns: table write and read back", $realtime);
    foreach (context_list[i]) begin
      contexts[context_list[i]] = {16'd0, 16'($urandom), $urandom};
      write_context(context_list[i], contexts[context_list[i]]);
    end
    foreach (flow_list[i]) begin
      weights[flow_list[i]] = {$urandom, $urandom};
      write_weights(flow_list[i], weights[flow_list[i]]);
    end
    for (int i = 0; i < 2048; i += (i == 23) ? 2017 : 1) begin
      windows[i] = {1'b0, 31'($urandom), $urandom, $urandom, $urandom};
      write_window(i, windows[i]);
    end
    foreach (context_list[i]) check_context(context_list[i], contexts[context_list[i]]);
    foreach (flow_list[i]) check_weights(flow_list[i], weights[flow_list[i]]);
    for (int i = 0; i < 2048; i += (i == 23) ? 2017 : 1) check_window(i, windows[i]);

    // Rewrite one entry of each table and check its neighbours
    contexts[2][31:0] = ~contexts[2][31:0];
    write_context(2, contexts[2]);
    for (int i = 1; i < 4; i++) check_context(i, contexts[i]);
    weights[512][63:32] = ~weights[512][63:32];
    write_weights(512, weights[512]);
    for (int i = 511; i < 513; i++) check_weights(i, weights[i]);
    windows[9][95:64] = ~windows[9][95:64];
    write_window(9, windows[9]);
    check_window(1, windows[1]);
    check_window(8, windows[8]);
    check_window(9, windows[9]);
    check_window(10, windows[10]);
    check_window(17, windows[17]);

    // The last word writes the staged words into the entry that it addresses
    entry = {1'b0, 31'($urandom), $urandom, $urandom, $urandom};
    for (int w = 0; w < 3; w++) reg_write(window_address(20, w), entry[32 * w +: 32]);
    reg_write(window_address(21, 3), entry[127:96]);
    windows[21] = entry;
    check_window(20, windows[20]);
    check_window(21, windows[21]);
    reg_write(context_address(252, 0), 32'h1234_5679);
    reg_write(context_address(253, 1), 32'h0000_0A0B);
    contexts[253] = 64'h0000_0A0B_1234_5679;
    check_context(252, contexts[252]);
    check_context(253, contexts[253]);

    // Registers
    reg_write(ADDR_LIMIT, 32'hFFFF_FFFF);
    reg_expect(ADDR_LIMIT, 32'hFFFF_FFFF, 32'h00FF_FFFF);
    reg_write(ADDR_LIMIT, 32'h0000_0012);
    reg_expect(ADDR_LIMIT, 32'hFFFF_FFFF, 32'h0000_0012);
    reg_read(ADDR_ID, id);
    reg_write(ADDR_ID, ~id);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, id);
    reg_write(ADDR_STATUS, 32'h0000_0001);
    reg_expect(ADDR_STATUS, 32'h0000_0003, 32'h0000_0001);
    reg_write(ADDR_LIMIT, 32'h00FF_FFFF);

    // Unmapped, misaligned and non-word accesses
    $display("%0.3f ns: ERROR responses", $realtime);
    reg_error(1'b0, 16'h0800);
    reg_error(1'b1, 16'h0FFC);
    reg_error(1'b0, 16'h3000);
    reg_error(1'b1, 16'h4010);
    reg_error(1'b0, 16'h7FFC);
    reg_error(1'b0, 16'h4002);
    reg_error(1'b1, 16'h8001);
    reg_error(1'b1, ADDR_LIMIT, 3'd0);
    reg_error(1'b0, ADDR_LIMIT, 3'd1);
    reg_error(1'b0, window_address(4, 0), 3'd3);
    reg_expect(ADDR_LIMIT, 32'hFFFF_FFFF, 32'h00FF_FFFF);
    check_window(4, windows[4]);

    // Table accesses while chunks take every macro cycle
    standard_config();
    $display("%0.3f ns: table accesses under chunk traffic", $realtime);
    for (int i = 0; i < 4000; i++) begin
      engine.push(chunk(0, i % 2, longint'(i % 128) * 2 * PAGE, 1 + (i * 613) % (2 * split_fanout * PAGE), i % 16));
    end
    wait_accepted(100);
    ahb.longest_wait = 0;
    for (int i = 100; i < 116; i++) begin
      windows[i] = standard_window(i, 32'h2000);
      write_window(i, windows[i]);
      check_window(i, windows[i]);
    end
    for (int i = 10; i < 14; i++) begin
      contexts[i] = context_entry(1'b1, 11'(100 + i), 16'(i), 4'd1, 6'd13, PAGE_64K, 8'(i));
      write_context(i, contexts[i]);
      check_context(i, contexts[i]);
    end
    for (int f = 200; f < 208; f++) begin
      write_weights(f, 64'(f) * 64'h0102_0304_0506_0708);
      check_weights(f, 64'(f) * 64'h0102_0304_0506_0708);
    end
    $display("%0.3f ns: longest AHB data phase under traffic %0d fabric cycles", $realtime, ahb.longest_wait);
    if (ahb.longest_wait > 100) fail($sformatf("AHB access waited %0d fabric cycles under traffic", ahb.longest_wait));

    // Drain the first stream before window 5 is rewritten, because it also covers window 5 and a chunk
    // accepted between the macro write and the OKAY may use either entry
    wait_quiet(20000);

    // A chunk after a window write uses the new entry, behind a stream over the other rank
    $display("%0.3f ns: window 5 rewritten behind a stream over rank 1", $realtime);
    base = scoreboard.chunks_accepted;
    for (int i = 0; i < 600; i++) begin
      engine.push(chunk(0, 1, longint'(i % 128) * 2 * PAGE, 1 + (i * 613) % (2 * split_fanout * PAGE), i % 16));
    end
    wait_accepted(base + 50);
    entry = standard_window(5, 32'h1_0000);
    entry[WIN_KEY_LSB +: 32] = 32'h7777_0005;
    entry[WIN_GEN_LSB +: 8] = 8'hA7;
    write_window(5, entry);
    for (int i = 0; i < 16; i++) engine.push(chunk(0, 0, 5 * 32'h1_0000 + i * PAGE, PAGE, i));
    if (engine.owed() <= 16) fail("stream over rank 1 ended before window 5 was written; the case was not exercised");
    check_window(5, entry);
    wait_quiet(20000);

    // Wait of window reads in banks 1 to 7 on an idle block
    idle_wait = 0;
    for (int i = 41; i < 48; i++) begin
      windows[i] = '0;
      reg_read(window_address(i, 0), data);
      idle_wait += ahb.last_wait;
    end

    // One-segment chunks in window bank 0 offered in every cycle, so only the bubble frees the macros
    $display("%0.3f ns: table accesses behind a chunk in every cycle", $realtime);
    transport.auto_complete = 1'b0;
    base = scoreboard.chunks_accepted;
    for (int i = 0; i < 3000; i++) begin
      engine.push(chunk(0, (i / 32) % 2, longint'((i % 2) * 128 + (i / 2) % 16) * PAGE, PAGE, i % 16));
    end
    wait_accepted(base + 100);
    ahb.longest_wait = 0;
    windows[40] = standard_window(40, 32'h3000);
    write_window(40, windows[40]);
    check_window(40, windows[40]);
    contexts[11] = context_entry(1'b1, 11'd40, 16'd3, 4'd2, 6'd14, PAGE_4K, 8'h5A);
    write_context(11, contexts[11]);
    check_context(11, contexts[11]);
    write_weights(210, 64'h1122_3344_5566_7788);
    check_weights(210, 64'h1122_3344_5566_7788);
    $display("%0.3f ns: longest AHB data phase behind the stream %0d fabric cycles", $realtime, ahb.longest_wait);
    if (ahb.longest_wait > 100) fail($sformatf("AHB access waited %0d fabric cycles behind the stream", ahb.longest_wait));

    // Banks that no chunk touches stay free, so their reads wait no longer than on an idle block
    stream_wait = 0;
    for (int i = 41; i < 48; i++) begin
      reg_read(window_address(i, 0), data);
      if (data !== windows[i][31:0]) fail($sformatf("window %0d reads %h behind the stream, expected %h", i, data,
                                                   windows[i][31:0]));
      stream_wait += ahb.last_wait;
    end
    $display("%0.3f ns: window reads in untouched banks waited %0d fabric cycles, %0d on an idle block", $realtime,
             stream_wait, idle_wait);
    if (stream_wait > idle_wait + 7) fail("window reads in banks that no chunk touches waited for the bubble");
    if (engine.owed() == 0) fail("stream ended before the table accesses; the case was not exercised");

    // Return the completions of the stream
    wait_quiet(20000);
    for (int f = 0; f < 16; f++) begin
      if (scoreboard.received[f] > scoreboard.completed[f]) begin
        transport.complete(f % 2, 10'(f), int'(scoreboard.received[f] - scoreboard.completed[f]));
      end
    end
    transport.auto_complete = 1'b1;
    wait_quiet(20000);
  endtask

  // Held chunks, stale counter values, underflow and completion starvation
  task automatic test_limit();
    longint completion_cycle;
    longint waited;
    longint base;
    int overshoot_flows [4] = '{24, 536, 28, 540};
    int burst_sizes [2] = '{6, 12};
    int flow;
    bit ready_low;

    start_up();
    standard_config();
    configure_flows(16, 8, EQUAL_WEIGHTS);
    foreach (transport.manual_flow[f]) transport.manual_flow[f] = 1'b1;

    // A chunk held at a low limit does not block a limit write or a table access
    $display("%0.3f ns: chunk held at limit 1", $realtime);
    reg_write(ADDR_LIMIT, 32'd1);
    engine.push(chunk(0, 0, 0, 2 * PAGE, 1));
    wait_received(1, 2);
    engine.push(chunk(0, 0, 8 * PAGE, PAGE, 1));
    step(100);
    if (scoreboard.received[1] != 2) fail("chunk issued while its flow was at the limit");
    write_window(120, standard_window(120, 32'h1000));
    check_window(120, standard_window(120, 32'h1000));
    write_context(20, context_entry(1'b1, 11'd120, 16'd1, 4'd0, 6'd12, PAGE_4K, 8'hFF));
    check_context(20, context_entry(1'b1, 11'd120, 16'd1, 4'd0, 6'd12, PAGE_4K, 8'hFF));
    reg_expect(ADDR_LIMIT, 32'hFFFF_FFFF, 32'd1);
    if (scoreboard.received[1] != 2) fail("chunk issued while its flow was at the limit");
    reg_write(ADDR_LIMIT, 32'h00FF_FFFF);
    wait_received(1, 3);
    transport.complete(0, 10'd1, 3);
    wait_release(1, 1);

    // A chunk behind a held chunk keeps its counter value current
    $display("%0.3f ns: chunk of flow 4 behind a held chunk of flow 0", $realtime);
    reg_write(ADDR_LIMIT, 32'd2);
    engine.push(chunk(0, 0, 16 * PAGE, PAGE, 8));
    engine.push(chunk(0, 0, 17 * PAGE, PAGE, 12));
    engine.push(chunk(0, 0, 20 * PAGE, 4 * PAGE, 4));
    engine.push(chunk(0, 0, 24 * PAGE, 2 * PAGE, 0));
    wait_received(8, 1);
    wait_received(12, 1);
    wait_received(4, 4);
    wait_received(0, 2);
    engine.push(chunk(0, 0, 26 * PAGE, PAGE, 0));
    engine.push(chunk(0, 0, 27 * PAGE, PAGE, 4));
    step(30);
    transport.complete(0, 10'd4, 4);
    transport.complete(1, 10'd8, 1);
    transport.complete(1, 10'd12, 1);
    wait_release(4, 1);
    wait_release(8, 1);
    wait_release(12, 1);
    step(20);
    if (scoreboard.received[0] != 2 || scoreboard.received[4] != 4) fail("chunk passed a held chunk");
    transport.complete(0, 10'd0, 2);
    wait_release(0, 1);
    wait_received(0, 3);
    wait_received(4, 5);
    transport.complete(0, 10'd0, 1);
    transport.complete(1, 10'd4, 1);
    wait_release(0, 2);
    wait_release(4, 2);
    reg_write(ADDR_LIMIT, 32'h00FF_FFFF);
    wait_quiet();

    // A completion that overshoots gives one error release and the sticky bit
    $display("%0.3f ns: completion underflow on flow 20", $realtime);
    engine.push(chunk(0, 1, 0, 3 * PAGE, 20));
    wait_received(20, 3);
    transport.complete(0, 10'd20, 2);
    step(40);
    transport.complete(0, 10'd20, 2);
    step(40);
    transport.complete(1, 10'd20, 1);
    wait_quiet();
    if (scoreboard.error_releases[20] != 1 || scoreboard.code_releases[ERR_UNDERFLOW] != 1) begin
      fail($sformatf("flow 20 gave %0d error releases after an overshoot", scoreboard.error_releases[20]));
    end
    if (scoreboard.drain_releases[20] != 0) fail("overshooting completion gave a drain release");
    reg_expect(ADDR_STATUS, 32'h3, 32'h3);
    reg_expect(ADDR_UNDERFLOW_FLOW, 32'h3FF, 32'd20);
    reg_write(ADDR_STATUS, 32'h2);
    reg_expect(ADDR_STATUS, 32'h3, 32'h1);

    // Overshoot from port 1 alone, then from both ports in one cycle, in both halves of counter bank 0
    foreach (overshoot_flows[i]) write_weights(overshoot_flows[i], EQUAL_WEIGHTS);
    foreach (overshoot_flows[i]) begin
      flow = overshoot_flows[i];
      if (i < 2) $display("%0.3f ns: completion underflow on flow %0d from port 1", $realtime, flow);
      else $display("%0.3f ns: completion underflow on flow %0d from both ports in one cycle", $realtime, flow);
      engine.push(chunk(0, 1, longint'(4 + 4 * i) * PAGE, 3 * PAGE, flow));
      wait_received(10'(flow), 3);
      if (i < 2) begin
        transport.complete(1, 10'(flow), 2);
        step(40);
        transport.complete(1, 10'(flow), 2);
      end else begin
        transport.complete(0, 10'(flow), 2);
        transport.complete(1, 10'(flow), 2);
      end
      wait_quiet();
      if (scoreboard.error_releases[flow] != 1 || scoreboard.drain_releases[flow] != 0) begin
        fail($sformatf("flow %0d gave %0d error and %0d drain releases after an overshoot", flow,
                       scoreboard.error_releases[flow], scoreboard.drain_releases[flow]));
      end
      reg_expect(ADDR_STATUS, 32'h3, 32'h3);
      reg_expect(ADDR_UNDERFLOW_FLOW, 32'h3FF, 32'(flow));
      reg_write(ADDR_STATUS, 32'h2);
    end
    if (scoreboard.code_releases[ERR_UNDERFLOW] != 5) begin
      fail($sformatf("%0d underflow releases, expected 5", scoreboard.code_releases[ERR_UNDERFLOW]));
    end

    // A streaming flow in bank 0 row 0 does not starve flow 4 in row 1
    $display("%0.3f ns: flow 0 streams while flow 4 completes", $realtime);
    transport.manual_flow[0] = 1'b0;
    transport.per_segment = 1'b1;
    transport.completion_map = 2;
    engine.push(chunk(0, 1, 8 * PAGE, PAGE, 4));
    wait_received(4, 6);
    base = scoreboard.chunks_accepted;
    for (int i = 0; i < 600; i++) engine.push(chunk(0, 1, longint'(16 + i % 200) * PAGE, PAGE, 0));
    wait_accepted(base + 100);
    transport.complete(1, 10'd4, 1);
    for (int i = 0; i < 200 && scoreboard.drain_releases[4] < 3; i++) step();
    waited = scoreboard.last_release_cycle[4] - scoreboard.last_completion_cycle[4];
    $display("%0.3f ns: flow 4 released %0d cycles after its completion", $realtime, waited);
    if (scoreboard.drain_releases[4] < 3) fail("flow 4 never released while flow 0 streamed");
    else if (waited > 40) fail($sformatf("flow 4 released %0d cycles after its completion, limit 40", waited));
    if (engine.owed() == 0) fail("stream ended before flow 4 was served; the case was not exercised");
    wait_quiet();

    // Drain one-segment flows in a burst from both ports, more releases than the release queue holds
    transport.manual_flow[0] = 1'b1;
    foreach (burst_sizes[b]) begin
      $display("%0.3f ns: %0d drains a port in a burst", $realtime, burst_sizes[b]);
      scoreboard.clear_statistics();
      for (int i = 0; i < 2 * burst_sizes[b]; i++) engine.push(chunk(0, 0, longint'(32 + i) * PAGE, PAGE, i));
      wait_quiet();
      for (int i = 0; i < burst_sizes[b]; i++) begin
        transport.complete(0, 10'(4 * (i / 2) + i % 2), 1);
        transport.complete(1, 10'(4 * (i / 2) + 2 + i % 2), 1);
      end
      ready_low = 1'b0;
      for (int i = 0; i < 60; i++) begin
        step();
        if (cpl_ready == 2'b00) ready_low = 1'b1;
      end
      wait_quiet();
      for (int f = 0; f < 2 * burst_sizes[b]; f++) begin
        if (scoreboard.drain_releases[f] != 1) fail($sformatf("flow %0d gave %0d drain releases in the burst", f,
                                                              scoreboard.drain_releases[f]));
      end
      if (!ready_low) fail("cpl0_ready and cpl1_ready stayed high while the release queue filled");
    end

    // Zero-count completions change no count and give no release, in every bank and both halves
    $display("%0.3f ns: zero-count completions on busy and drained flows", $realtime);
    configure_flows(96, 8, EQUAL_WEIGHTS);
    configure_flows(608, 8, EQUAL_WEIGHTS);
    scoreboard.clear_statistics();
    for (int i = 0; i < 16; i++) begin
      flow = (i < 8) ? 96 + i : 600 + i;
      engine.push(chunk(0, 0, longint'(64 + 2 * i) * PAGE, 2 * PAGE, flow));
    end
    for (int i = 0; i < 16; i++) wait_received(10'((i < 8) ? 96 + i : 600 + i), 2);
    for (int i = 0; i < 16; i++) transport.complete(i % 2, 10'((i < 8) ? 96 + i : 600 + i), 0);
    step(40);
    for (int i = 0; i < 16; i++) begin
      if (scoreboard.drain_releases[(i < 8) ? 96 + i : 600 + i] != 0) begin
        fail($sformatf("zero-count completion released flow %0d with two segments out",
                       (i < 8) ? 96 + i : 600 + i));
      end
    end
    for (int i = 0; i < 16; i++) begin
      flow = (i < 8) ? 96 + i : 600 + i;
      transport.complete(i % 2, 10'(flow), 0);
      transport.complete(1 - i % 2, 10'(flow), 2);
    end
    wait_quiet();
    for (int i = 0; i < 16; i++) begin
      flow = (i < 8) ? 96 + i : 600 + i;
      transport.complete(0, 10'(flow), 0);
      transport.complete(1, 10'(flow), 0);
    end
    wait_quiet();
    for (int i = 0; i < 16; i++) begin
      flow = (i < 8) ? 96 + i : 600 + i;
      transport.complete(i % 2, 10'(flow), 0);
    end
    wait_quiet();
    for (int i = 0; i < 16; i++) begin
      flow = (i < 8) ? 96 + i : 600 + i;
      if (scoreboard.drain_releases[flow] != 1 || scoreboard.error_releases[flow] != 0) begin
        fail($sformatf("flow %0d gave %0d drain and %0d error releases around zero-count completions", flow,
                       scoreboard.drain_releases[flow], scoreboard.error_releases[flow]));
      end
    end
  endtask

  // Path choice by per-flow position, with unequal weights and a single path
  task automatic test_paths();
    logic [63:0] weights;
    int expected_count;
    longint t0;
    longint t1;
    longint segments0;
    longint segments1;
    longint base;
    real rate;
    real bound;
    int slots;

    start_up();
    standard_config();
    write_context(3, context_entry(1'b1, 11'd0, 16'd2, 4'd4, 6'd16, PAGE_4K, 8'h01));
    configure_flows(60, 2, EQUAL_WEIGHTS);
    scoreboard.clear_statistics();

    // Thirty-two one-segment chunks at one offset follow the flow's weights
    $display("%0.3f ns: 32 chunks of flow 30 at one offset", $realtime);
    weights = {8'd0, 8'd0, 8'd1, 8'd1, 8'd2, 8'd0, 8'd1, 8'd3};
    write_weights(30, weights);
    for (int i = 0; i < 32; i++) engine.push(chunk(0, 1, 32'h8000, PAGE, 30));
    wait_quiet();
    for (int p = 0; p < 8; p++) begin
      expected_count = 32 * int'(weights[8 * p +: 8]) / 8;
      if (scoreboard.path_count[30][p] < expected_count - 1 || scoreboard.path_count[30][p] > expected_count + 1) begin
        fail($sformatf("flow 30 sent %0d of 32 segments on path %0d, weights give %0d", scoreboard.path_count[30][p],
                       p, expected_count));
      end
    end

    // Two interleaved flows keep their own weights
    $display("%0.3f ns: flows 31 (path 0 only) and 32 (equal) interleaved", $realtime);
    write_weights(31, 64'h0000_0000_0000_0001);
    write_weights(32, EQUAL_WEIGHTS);
    for (int i = 0; i < 256; i++) begin
      engine.push(chunk(0, 0, longint'(i) * PAGE, 512, 31));
      engine.push(chunk(0, 1, longint'(i) * PAGE + 1024, 512, 32));
    end
    wait_quiet();
    if (scoreboard.path_count[31][0] != 256) fail("flow 31 left path 0");
    for (int p = 0; p < 8; p++) begin
      if (scoreboard.path_count[32][p] < 31 || scoreboard.path_count[32][p] > 33) begin
        fail($sformatf("flow 32 sent %0d of 256 segments on path %0d, equal weights give 32",
                       scoreboard.path_count[32][p], p));
      end
    end

    // Unequal weights with every ready high
    $display("%0.3f ns: weights 2,1,1,1,1,1,1,1 on eight flows", $realtime);
    configure_flows(40, 8, 64'h0101_0101_0101_0102);
    slots = 256 / split_fanout;
    base = scoreboard.chunks_accepted;
    for (int i = 0; i < 1600; i++) begin
      engine.push(chunk(0, (i / 8) % 2, longint'((i / 16) % slots) * split_fanout * PAGE, split_fanout * PAGE,
                        40 + i % 8));
    end
    wait_accepted(base + 200);
    t0 = scoreboard.cycle;
    segments0 = scoreboard.segments_received;
    wait_accepted(base + 1400);
    t1 = scoreboard.cycle;
    segments1 = scoreboard.segments_received;
    wait_quiet();
    rate = real'(segments1 - segments0) / real'(t1 - t0);
    bound = (split_fanout < 4.5) ? real'(split_fanout) : 4.5;
    $display("%0.3f ns: %0.4f segments per cycle, ports allow %0.2f", $realtime, rate, bound);
    if (rate < 0.95 * bound) fail($sformatf("%0.4f segments per cycle under unequal weights, ports allow %0.2f",
                                            rate, bound));

    // With only path 0, a two-segment chunk still drains ahead of a stream of one-segment chunks
    $display("%0.3f ns: path 0 only, flow 60 before a stream of flow 61", $realtime);
    engine.push(chunk(3, 0, 0, 2 * PAGE, 60));
    for (int i = 0; i < 300; i++) engine.push(chunk(3, 1, longint'(i % 200) * PAGE, PAGE, 61));
    wait_release(60, 1, 300);
    if (scoreboard.received[61] > 250) fail("flow 60 released only after the stream had ended");
    wait_quiet();
  endtask

  // Find weights under which slots 0 to k-1 avoid path 3 and slot k takes it
  // One flat loop keeps the simulator from unrolling the search.
  function automatic logic [63:0] weights_for_lane(input int k);
    logic [63:0] weights;
    bit fits;
    for (int n = 0; n < 3072; n++) begin
      weights = '0;
      weights[0 +: 8] = 8'(n % 8);
      weights[8 +: 8] = 8'((n / 8) % 8);
      weights[24 +: 8] = 8'(1 + (n / 64) % 3);
      weights[32 +: 8] = 8'(n / 192);
      fits = path_choice(weights, 8'hFF, 8'(k)) == 3;
      for (int j = 0; j < k; j++) if (path_choice(weights, 8'hFF, 8'(j)) == 3) fits = 1'b0;
      if (fits) return weights;
    end
    fail($sformatf("no weights send lane %0d alone to path 3", k));
    return 64'h0000_0000_0100_0000;
  endfunction

  // Ready patterns on the segment ports
  task automatic test_ready();
    longint t0;
    longint segments0;
    longint port3_before;
    int issuing_lanes;
    real rate;

    start_up();
    standard_config();
    transport.completion_gap_percent = 20;
    transport.ready_percent = 50;
    for (int phase = 0; phase < 3; phase++) begin
      case (phase)
        0: begin
          $display("%0.3f ns: ready toggles every cycle", $realtime);
          set_ready(1);
          for (int p = 1; p < 8; p += 2) transport.seg_ready[p] = 1'b1;
        end
        1: begin
          $display("%0.3f ns: random ready", $realtime);
          set_ready(2);
        end
        default: begin
          $display("%0.3f ns: port 3 stopped, others random", $realtime);
          set_ready(2);
          transport.ready_mode[3] = 3;
          transport.ready_mode[6] = 1;
        end
      endcase
      for (int i = 0; i < 500; i++) begin
        engine.push(chunk(0, i % 2, longint'($urandom % 240) * PAGE + 16 * ($urandom % 4),
                          1 + $urandom % (2 * split_fanout * PAGE), $urandom % 16));
      end
      if (phase == 2) begin
        step(400);
        transport.ready_mode[3] = 2;
      end
      wait_quiet(20000);
    end

    // Fill port 3, leave lane 1 waiting for it with lane 2 behind it, then stream one-segment chunks
    $display("%0.3f ns: port 3 stopped behind a waiting lane, other paths streaming", $realtime);
    set_ready(0);
    transport.ready_mode[3] = 3;
    write_weights(40, 64'h0000_0000_0100_0000);
    write_weights(41, 64'h0000_0000_0100_0001);
    configure_flows(42, 9, SKIP_PATH_3);
    port3_before = scoreboard.port_segments[3];
    for (int i = 0; i < 3; i++) engine.push(chunk(0, 0, longint'(i) * PAGE, PAGE, 40));
    engine.push(chunk(0, 0, 4 * PAGE, 3 * PAGE, 41));
    for (int i = 0; i < 800; i++) engine.push(chunk(0, i % 2, longint'(i % 200) * PAGE, PAGE, 42 + i % 8));
    step(100);
    t0 = scoreboard.cycle;
    segments0 = scoreboard.segments_received;
    step(400);
    rate = real'(scoreboard.segments_received - segments0) / real'(scoreboard.cycle - t0);
    $display("%0.3f ns: %0.4f segments per cycle on the other ports", $realtime, rate);
    if (rate < 0.5) fail($sformatf("%0.4f segments per cycle while lane 1 waits for port 3, expected 0.5", rate));
    if (engine.owed() == 0) fail("stream ended while port 3 was stopped; the case was not exercised");
    if (scoreboard.received[41] != 2) begin
      fail($sformatf("flow 41 sent %0d of its segments on path 0 while lane 1 waited for port 3, expected 2",
                     scoreboard.received[41]));
    end

    // A group whose lane 1 waits in A still issues its other lanes
    issuing_lanes = 0;
    for (int j = 0; j < split_fanout; j++) begin
      if (j == 0 || path_choice(SKIP_PATH_3, 8'hFF, 8'(j)) != path_choice(SKIP_PATH_3, 8'hFF, 8'd1)) issuing_lanes++;
    end
    engine.push(chunk(0, 1, 0, split_fanout * PAGE, 50));
    for (int i = 0; i < 2000 && engine.owed() != 0; i++) step();
    step(100);
    if (scoreboard.received[50] != issuing_lanes) begin
      fail($sformatf("flow 50 sent %0d segments while its lane 1 waited behind port 3, expected %0d",
                     scoreboard.received[50], issuing_lanes));
    end
    if (scoreboard.port_segments[3] != port3_before) fail("port 3 took a segment while its ready was low");
    transport.ready_mode[3] = 0;
    wait_quiet(20000);

    // Each lane in turn waits for port 3, while newer chunks pass it in the lanes below it and a full
    // group issues every lane above it that does not share the path of its own lane held in A
    for (int k = 0; k < split_fanout; k++) begin
      logic [63:0] lane_weights;
      int flow;
      int group_flow;
      int expected_lanes;
      longint stream_before;
      longint stream_now;
      lane_weights = weights_for_lane(k);
      flow = 70 + k;
      group_flow = 80 + k;
      write_weights(flow, lane_weights);
      write_weights(group_flow, SKIP_PATH_3);
      $display("%0.3f ns: port 3 stopped behind lane %0d", $realtime, k);
      transport.ready_mode[3] = 3;
      for (int i = 0; i < 3; i++) engine.push(chunk(0, 0, longint'(8 + i) * PAGE, PAGE, 40));
      step(40);
      engine.push(chunk(0, 1, 0, longint'(k + 1) * PAGE, flow));

      // Chunks of k segments use only the lanes below lane k
      stream_before = 0;
      for (int f = 42; f < 50; f++) stream_before += scoreboard.received[f];
      for (int i = 0; i < 100 && k > 0; i++) begin
        engine.push(chunk(0, i % 2, longint'(32 + k * i % 160) * PAGE, longint'(k) * PAGE, 42 + i % 8));
      end
      for (int i = 0; i < 2000 && engine.owed() != 0; i++) step();
      step(100);
      stream_now = 0;
      for (int f = 42; f < 50; f++) stream_now += scoreboard.received[f];
      if (stream_now - stream_before != 100 * k) begin
        fail($sformatf("%0d of %0d segments passed lane %0d waiting for port 3", stream_now - stream_before, 100 * k,
                       k));
      end
      if (scoreboard.received[flow] != k) begin
        fail($sformatf("flow %0d sent %0d segments while its lane %0d waited for port 3, expected %0d", flow,
                       scoreboard.received[flow], k, k));
      end

      // A full group keeps its lane k in A and issues the others
      expected_lanes = 0;
      for (int j = 0; j < split_fanout; j++) begin
        if (j < k || (j > k && path_choice(SKIP_PATH_3, 8'hFF, 8'(j)) != path_choice(SKIP_PATH_3, 8'hFF, 8'(k)))) begin
          expected_lanes++;
        end
      end
      engine.push(chunk(0, 1, 32 * PAGE, longint'(split_fanout) * PAGE, group_flow));
      for (int i = 0; i < 2000 && engine.owed() != 0; i++) step();
      step(100);
      if (scoreboard.received[group_flow] != expected_lanes) begin
        fail($sformatf("flow %0d sent %0d segments while its lane %0d waited in A, expected %0d", group_flow,
                       scoreboard.received[group_flow], k, expected_lanes));
      end
      transport.ready_mode[3] = 0;
      wait_quiet(20000);
    end
  endtask

  // Every error code, each with exactly one error release and no segment
  task automatic test_errors();
    logic [127:0] descriptors [$];
    int codes [$];
    int expected_codes [16];
    int flow;

    start_up();
    standard_config();
    configure_flows(16, 16, EQUAL_WEIGHTS);
    write_weights(100, 64'd0);
    write_weights(101, 64'h0101_0101_0000_0000);
    write_window(20, {standard_window(20, 32'h1_0000)} & ~128'd1);
    write_window(21, standard_window(21, 32'd1024));
    write_window(25, standard_window(25, 32'h8000));
    write_context(1, context_entry(1'b0, 11'd0, 16'd2, 4'd4, 6'd16, PAGE_4K, 8'hFF));
    write_context(2, context_entry(1'b1, 11'd0, 16'd2, 4'd4, 6'd11, PAGE_4K, 8'hFF));
    write_context(3, context_entry(1'b1, 11'd0, 16'd2, 4'd4, 6'd48, PAGE_4K, 8'hFF));
    write_context(4, context_entry(1'b1, 11'd0, 16'd2, 4'd4, 6'd16, 2'd3, 8'hFF));
    write_context(5, context_entry(1'b1, 11'd0, 16'd2, 4'd4, 6'd16, PAGE_4K, 8'h00));
    write_context(6, context_entry(1'b1, 11'd2040, 16'd1, 4'd4, 6'd12, PAGE_4K, 8'hFF));
    write_context(7, context_entry(1'b1, 11'd0, 16'h1000, 4'd0, 6'd16, PAGE_4K, 8'hFF));
    write_context(8, context_entry(1'b1, 11'd32, 16'd1, 4'd4, 6'd12, PAGE_64K, 8'hFF));
    write_context(10, context_entry(1'b1, 11'd0, 16'd2, 4'd4, 6'd16, PAGE_4K, 8'h0F));
    configure_windows(32, 16, 32'h1000);
    configure_windows(2040, 8, 32'h1000);
    check_window(2047, standard_window(2047, 32'h1000));

    // Code 1: context invalid, span out of range, page code 3, never written
    descriptors.push_back(chunk(1, 0, 0, PAGE, 16));
    codes.push_back(ERR_CONTEXT);
    descriptors.push_back(chunk(2, 0, 0, PAGE, 16));
    codes.push_back(ERR_CONTEXT);
    descriptors.push_back(chunk(3, 0, 0, PAGE, 16));
    codes.push_back(ERR_CONTEXT);
    descriptors.push_back(chunk(4, 0, 0, PAGE, 16));
    codes.push_back(ERR_CONTEXT);
    descriptors.push_back(chunk(9, 0, 0, PAGE, 16));
    codes.push_back(ERR_CONTEXT);
    descriptors.push_back(chunk(1, 5, 0, 0, 16));
    codes.push_back(ERR_CONTEXT);
    descriptors.push_back(chunk(0, 0, 0, PAGE, 0));
    codes.push_back(ERR_NONE);

    // Code 2: zero length, also ahead of a bad rank and a reserved byte
    descriptors.push_back(chunk(0, 0, PAGE, 0, 17));
    codes.push_back(ERR_ZERO_LENGTH);
    descriptors.push_back(descriptor(8'd0, 16'd5, 56'd0, 30'd0, 10'd17, 8'h33));
    codes.push_back(ERR_ZERO_LENGTH);

    // Code 3: rank not below the rank count
    descriptors.push_back(chunk(0, 2, 0, PAGE, 18));
    codes.push_back(ERR_RANK);
    descriptors.push_back(chunk(0, 16'hFFFF, 56'hFF_FFFF_FFFF, PAGE, 18));
    codes.push_back(ERR_RANK);
    descriptors.push_back(chunk(0, 1, 15 * 32'h1_0000, 32'h1_0000, 1));
    codes.push_back(ERR_NONE);

    // Code 4: past the rank's windows
    descriptors.push_back(chunk(0, 0, 16 * 32'h1_0000, PAGE, 19));
    codes.push_back(ERR_PAST_RANK);
    descriptors.push_back(chunk(0, 1, 15 * 32'h1_0000 + 61440, 2 * PAGE, 19));
    codes.push_back(ERR_PAST_RANK);

    // Code 5: more than eight windows
    descriptors.push_back(chunk(8, 0, 0, 9 * PAGE, 20));
    codes.push_back(ERR_WINDOW_COUNT);
    descriptors.push_back(chunk(8, 0, 2048, 8 * PAGE, 20));
    codes.push_back(ERR_WINDOW_COUNT);
    descriptors.push_back(chunk(8, 0, 0, 8 * PAGE, 2));
    codes.push_back(ERR_NONE);

    // Code 6: the last window's index reaches 2048, never wrapping to window 0
    descriptors.push_back(chunk(6, 0, 8 * PAGE, PAGE, 21));
    codes.push_back(ERR_INDEX);
    descriptors.push_back(chunk(6, 0, 7 * PAGE + 2048, PAGE, 21));
    codes.push_back(ERR_INDEX);
    descriptors.push_back(chunk(7, 2048, 0, 100, 21));
    codes.push_back(ERR_INDEX);
    descriptors.push_back(chunk(6, 0, 7 * PAGE, PAGE, 3));
    codes.push_back(ERR_NONE);
    descriptors.push_back(chunk(7, 2047, 0, 100, 4));
    codes.push_back(ERR_NONE);

    // Code 7: no path under the mask and weights
    descriptors.push_back(chunk(5, 0, 0, PAGE, 22));
    codes.push_back(ERR_NO_PATH);
    descriptors.push_back(chunk(0, 0, 0, PAGE, 100));
    codes.push_back(ERR_NO_PATH);
    descriptors.push_back(chunk(10, 0, 0, PAGE, 101));
    codes.push_back(ERR_NO_PATH);

    // Code 8: a touched window is invalid, ahead of a short one and a reserved byte
    descriptors.push_back(chunk(0, 1, 4 * 32'h1_0000 + 61440, 2 * PAGE, 23));
    codes.push_back(ERR_WINDOW_INVALID);
    descriptors.push_back(chunk(0, 1, 4 * 32'h1_0000, 100, 23));
    codes.push_back(ERR_WINDOW_INVALID);
    descriptors.push_back(descriptor(8'd0, 16'd1, 56'(3 * 32'h1_0000 + 61440), 30'(2 * PAGE), 10'd23, 8'h01));
    codes.push_back(ERR_WINDOW_INVALID);
    descriptors.push_back(chunk(0, 1, 5 * 32'h1_0000, 1024, 5));
    codes.push_back(ERR_NONE);

    // Code 9: a touched window is shorter than its part of the chunk
    descriptors.push_back(chunk(0, 1, 5 * 32'h1_0000, 2048, 24));
    codes.push_back(ERR_WINDOW_SHORT);
    descriptors.push_back(chunk(0, 1, 9 * 32'h1_0000 + 16384, 32768, 24));
    codes.push_back(ERR_WINDOW_SHORT);
    descriptors.push_back(chunk(0, 1, 9 * 32'h1_0000 + 61440, 2 * PAGE, 24));
    codes.push_back(ERR_WINDOW_SHORT);
    descriptors.push_back(descriptor(8'd0, 16'd1, 56'(5 * 32'h1_0000 + 512), 30'd1024, 10'd24, 8'hFF));
    codes.push_back(ERR_WINDOW_SHORT);
    descriptors.push_back(chunk(0, 1, 9 * 32'h1_0000, 32768, 6));
    codes.push_back(ERR_NONE);
    descriptors.push_back(chunk(0, 1, 8 * 32'h1_0000 + 61440, 2 * PAGE, 7));
    codes.push_back(ERR_NONE);

    // No error from an invalid or short window beyond the chunk's last one, within eight of its first
    descriptors.push_back(chunk(0, 0, 13 * 32'h1_0000, 2 * 32'h1_0000, 9));
    codes.push_back(ERR_NONE);
    descriptors.push_back(chunk(0, 1, 32'h1_0000 + 512, 3 * PAGE, 10));
    codes.push_back(ERR_NONE);
    descriptors.push_back(chunk(0, 1, 2 * 32'h1_0000 + 61440, 2 * PAGE, 11));
    codes.push_back(ERR_NONE);

    // Code 10: reserved byte not zero
    descriptors.push_back(descriptor(8'd0, 16'd0, 56'd0, 30'(PAGE), 10'd25, 8'h01));
    codes.push_back(ERR_RESERVED);
    descriptors.push_back(descriptor(8'd0, 16'd1, 56'h1234, 30'd5000, 10'd25, 8'h80));
    codes.push_back(ERR_RESERVED);
    descriptors.push_back(chunk(0, 1, 56'h1234, 5000, 8));
    codes.push_back(ERR_NONE);

    // Offer them back to back, then one by one
    for (int c = 0; c < 16; c++) expected_codes[c] = 0;
    foreach (codes[i]) expected_codes[codes[i]]++;
    for (int pass = 0; pass < 2; pass++) begin
      scoreboard.clear_statistics();
      $display("%0.3f ns: %0d chunks with errors, %s", $realtime, descriptors.size(),
               pass == 0 ? "back to back" : "one at a time");
      foreach (descriptors[i]) begin
        engine.push(descriptors[i]);
        if (pass == 1) wait_quiet();
      end
      wait_quiet();
      for (int c = 1; c <= 10; c++) begin
        if (scoreboard.code_releases[c] != expected_codes[c]) begin
          fail($sformatf("%0d releases with code %0d, expected %0d", scoreboard.code_releases[c], c,
                         expected_codes[c]));
        end
      end
      for (flow = 16; flow < 26; flow++) begin
        for (int p = 0; p < 8; p++) begin
          if (scoreboard.path_count[flow][p] != 0) fail($sformatf("rejected flow %0d sent a segment", flow));
        end
        if (scoreboard.drain_releases[flow] != 0) fail($sformatf("rejected flow %0d gave a drain release", flow));
      end
    end
  endtask

  function automatic logic [127:0] random_window(input int span);
    logic [63:0] base;
    logic [31:0] length;
    base = {$urandom, $urandom} & ~((64'd1 << span) - 1);
    length = (($urandom % 20) != 0) ? 32'(64'd1 << span) : 32'($urandom) & 32'((64'd1 << span) - 1);
    return window_entry(($urandom % 40) != 0, 8'($urandom), base[47:0], length, $urandom, 6'($urandom));
  endfunction

  // Random chunks over four geometries, with random ready, completions and limit
  task automatic test_random();
    logic [63:0] c;
    int comm;
    int rank;
    int g;
    longint rank_space;
    longint offset;
    longint length;
    logic [7:0] reserved;
    logic [63:0] weights;
    logic [127:0] entry;

    start_up();
    $display("%0.3f ns: random configuration", $realtime);
    write_context(0, context_entry(1'b1, 11'd0, 16'd2, 4'd4, 6'd16, PAGE_4K, 8'hFF));
    write_context(1, context_entry(1'b1, 11'd32, 16'd4, 4'd2, 6'd12, PAGE_2M, 8'hF0));
    write_context(2, context_entry(1'b1, 11'd48, 16'd2, 4'd3, 6'd21, PAGE_64K, 8'h3C));
    write_context(3, context_entry(1'b1, 11'd64, 16'd1, 4'd3, 6'd23, PAGE_2M, 8'hFF));
    for (int i = 0; i < 72; i++) begin
      c = scoreboard.context_table[(i < 32) ? 0 : (i < 48) ? 1 : (i < 64) ? 2 : 3];
      entry = random_window(span_log2(c));
      write_window(i, entry);
    end
    for (int f = 0; f < 32; f++) begin
      for (int p = 0; p < 8; p++) weights[8 * p +: 8] = (f >= 28) ? 8'($urandom) : 8'($urandom % 4);
      if (f < 4) weights = EQUAL_WEIGHTS;
      write_weights(f, weights);
    end
    check_window(71, scoreboard.window_table[71]);

    transport.completion_gap_percent = 30;
    engine.gap_percent = 10;
    for (int phase = 0; phase < 3; phase++) begin
      transport.ready_percent = (phase == 1) ? 30 : 80;
      set_ready(phase == 0 ? 0 : 2);
      if (phase == 2) reg_write(ADDR_LIMIT, 32'd6);
      $display("%0.3f ns: random phase %0d", $realtime, phase);
      for (int i = 0; i < 500; i++) begin
        comm = ($urandom % 20 == 0) ? 4 : $urandom % 4;
        c = scoreboard.context_table[comm];
        rank = ($urandom % 16 == 0) ? 4 : $urandom % (context_valid(c) ? int'(c[CTX_RANKS_LSB +: 16]) : 2);
        g = context_valid(c) ? g_log2(c) : 12;
        rank_space = context_valid(c) ? (longint'(1) << (span_log2(c) + int'(c[CTX_WPR_LSB +: 4]))) : 64'h10_0000;
        length = (longint'(1) << g) * (1 + $urandom % 6);
        if (length > rank_space / 2) length = rank_space / 2;
        length = 1 + longint'($urandom) % length;
        if ($urandom % 40 == 0) length = 0;
        if ($urandom % 10 == 0 || length >= rank_space) offset = longint'({$urandom, $urandom} >> 1) % rank_space;
        else offset = longint'({$urandom, $urandom} >> 1) % (rank_space - length);
        if ($urandom % 2) offset = offset & ~((longint'(1) << g) - 1);
        reserved = ($urandom % 37 == 11) ? 8'($urandom | 1) : 8'd0;
        engine.push(descriptor(8'(comm), 16'(rank), 56'(offset), 30'(length), 10'($urandom % 32), reserved));
      end
      wait_quiet(30000);
    end
    $display("%0.3f ns: releases by error code 1 to 11: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", $realtime,
             scoreboard.code_releases[1], scoreboard.code_releases[2], scoreboard.code_releases[3],
             scoreboard.code_releases[4], scoreboard.code_releases[5], scoreboard.code_releases[6],
             scoreboard.code_releases[7], scoreboard.code_releases[8], scoreboard.code_releases[9],
             scoreboard.code_releases[10], scoreboard.code_releases[11]);
  endtask

  // Replay of a case written by the reference model
  logic [31:0]  case_count [4];
  logic [127:0] case_desc [1024];
  logic [151:0] case_seg [2048];
  logic [31:0]  case_rel [512];
  logic [127:0] case_script [2048];

  task automatic run_record(input logic [127:0] record);
    logic [31:0] rdata;
    logic error;
    logic [15:0] address;
    longint accepted_before;
    int port;
    address = record[63:48];
    case (record[127:124])
      4'd1, 4'd2: begin
        @(posedge fabric_clk);
        ahb.access(record[127:124] == 4'd1, address, record[31:0], record[114:112], rdata, error);
        if (error !== record[116]) begin
          fail($sformatf("case: AHB %s at %h got %s", record[127:124] == 4'd1 ? "write" : "read", address,
                         error ? "ERROR" : "OKAY"));
        end else if (record[127:124] == 4'd2 && !error && rdata !== record[31:0]) begin
          fail($sformatf("case: AHB read at %h gave %h, expected %h", address, rdata, record[31:0]));
        end
      end
      4'd3: begin
        port = int'(record[112]);
        accepted_before = scoreboard.completions_accepted[port];
        transport.complete(port, record[9:0], int'(record[31:10]));
        for (int i = 0; i < 4000 && scoreboard.completions_accepted[port] == accepted_before; i++) step();
        if (scoreboard.completions_accepted[port] == accepted_before) fail("case: completion never accepted");
      end
      default: fail($sformatf("case: unknown record %h", record));
    endcase
  endtask

  task automatic test_replay();
    string name;
    longint segments_base;
    longint releases_base;
    int records;

    name = "directed";
    void'($value$plusargs("case=%s", name));
    for (int i = 0; i < 4; i++) case_count[i] = '0;
    $readmemh({"tests/cases/", name, ".count.hex"}, case_count);
    $readmemh({"tests/cases/", name, ".desc.hex"}, case_desc);
    $readmemh({"tests/cases/", name, ".seg.hex"}, case_seg);
    $readmemh({"tests/cases/", name, ".rel.hex"}, case_rel);
    $readmemh({"tests/cases/", name, ".script.hex"}, case_script);
    records = int'(case_count[3]);
    $display("%0.3f ns: case %s: %0d descriptors, %0d segments, %0d releases, %0d records", $realtime, name,
             case_count[0], case_count[1], case_count[2], records);
    if (case_count[0] == 0 || case_count[0] > 1024 || case_count[1] > 2048 || case_count[2] > 512 || records > 2048) begin
      fail($sformatf("case %s not found or too large", name));
      return;
    end

    start_up();
    scoreboard.replay = 1'b1;
    transport.auto_complete = 1'b0;
    transport.ready_percent = 60;
    set_ready(2);
    for (int i = 0; i < int'(case_count[1]); i++) begin
      scoreboard.expect_segment(int'(case_seg[i][135:128]), case_seg[i][127:0], int'(case_seg[i][151:136]));
    end
    for (int i = 0; i < int'(case_count[2]); i++) scoreboard.expect_release(case_rel[i]);

    // Set-up records
    for (int r = 0; r < records; r++) begin
      if (case_script[r][123:120] == 4'd0) run_record(case_script[r]);
    end

    // Descriptors and traffic records together
    step();
    segments_base = scoreboard.segments_received;
    releases_base = scoreboard.releases_seen;
    for (int i = 0; i < int'(case_count[0]); i++) engine.push(case_desc[i]);
    for (int r = 0; r < records; r++) begin
      if (case_script[r][123:120] != 4'd1) continue;
      for (int i = 0; i < 20000 && (scoreboard.segments_received - segments_base < longint'(case_script[r][95:80]) ||
                                    scoreboard.releases_seen - releases_base < longint'(case_script[r][79:64])); i++) begin
        step();
      end
      step(int'(case_script[r][111:96]));
      run_record(case_script[r]);
    end
    wait_quiet(20000);
  endtask

  // Select the run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("run %s", test_name);
    if (!(test_name inside {"workload", "flow_update", "core_reset", "fabric_reset", "tables", "limit", "paths", "ready", "errors", "random", "replay"})) begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
  end

  initial begin
    if ($test$plusargs("test=workload")) begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    if ($test$plusargs("test=flow_update")) begin
      test_flow_update();
      finish_run();
    end
  end

  initial begin
    if ($test$plusargs("test=core_reset")) begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    if ($test$plusargs("test=fabric_reset")) begin
      test_fabric_reset();
      finish_run();
    end
  end

  initial begin
    if ($test$plusargs("test=tables")) begin
      test_tables();
      finish_run();
    end
  end

  initial begin
    if ($test$plusargs("test=limit")) begin
      test_limit();
      finish_run();
    end
  end

  initial begin
    if ($test$plusargs("test=paths")) begin
      test_paths();
      finish_run();
    end
  end

  initial begin
    if ($test$plusargs("test=ready")) begin
      test_ready();
      finish_run();
    end
  end

  initial begin
    if ($test$plusargs("test=errors")) begin
      test_errors();
      finish_run();
    end
  end

  initial begin
    if ($test$plusargs("test=random")) begin
      test_random();
      finish_run();
    end
  end

  initial begin
    if ($test$plusargs("test=replay")) begin
      test_replay();
      finish_run();
    end
  end

endmodule
