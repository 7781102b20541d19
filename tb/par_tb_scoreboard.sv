// Scoreboard for par

`timescale 1ns/1ps

module par_tb_scoreboard
  import par_pkg::*;
  import par_tb_pkg::*;
(
  input logic          core_clk,
  input logic          desc_valid,
  input logic          desc_ready,
  input logic [127:0]  desc_data,
  input logic          rel_valid,
  input logic [31:0]   rel_data,
  input logic [7:0]    seg_valid,
  input logic [7:0]    seg_ready,
  input logic [1023:0] seg_data,
  input logic [1:0]    cpl_valid,
  input logic [1:0]    cpl_ready,
  input logic [63:0]   cpl_data
);

  // Shadow of the tables as last written
  logic [63:0]  context_table [256];
  logic [63:0]  weight_table [1024];
  logic [127:0] window_table [2048];

  // Per-flow state
  logic [7:0] position [1024];
  longint     admitted [1024];
  longint     received [1024];
  longint     completed [1024];
  longint     seen_prefix [1024];
  int         required_drains [1024];
  int         optional_drains [1024];
  longint     optional_until [1024];
  int         expected_underflows [1024];
  int         drain_releases [1024];
  int         error_releases [1024];
  longint     last_release_cycle [1024];
  longint     last_completion_cycle [1024];
  int         code_releases [16];
  int         chunks_of_flow [1024];
  int         path_count [1024][8];

  // Expected traffic
  expected_segment_t expected [8][$];
  expected_reject_t  rejects [$];

  // Expected releases of a replayed case, per flow in file order
  bit          replay = 1'b0;
  logic [31:0] replay_releases [1024][$];
  int          replay_pending = 0;

  // Totals
  bit     active = 1'b0;
  longint cycle = 0;
  int     errors = 0;
  int     chunk_id = 0;
  longint chunks_accepted = 0;
  longint chunks_rejected = 0;
  longint segments_expected = 0;
  longint segments_received = 0;
  longint completions_accepted [2] = '{0, 0};
  longint releases_seen = 0;
  longint last_accept_cycle = 0;
  longint first_valid_cycle = -1;
  bit     latency_armed = 1'b0;
  longint port_segments [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  // Port history for the hold check
  logic [7:0]    waiting = '0;
  logic [1023:0] waiting_data = '0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // Table updates from the configuration side
  function automatic void set_context(input int index, input logic [63:0] value);
    context_table[index] = value;
  endfunction

  function automatic void set_weights(input int flow, input logic [63:0] value);
    weight_table[flow] = value;
  endfunction

  function automatic void set_window(input int index, input logic [127:0] value);
    window_table[index] = value;
  endfunction

  // Forget all chunks and counters, as a core reset does
  function automatic void core_reset();
    for (int p = 0; p < 8; p++) expected[p].delete();
    rejects.delete();
    for (int f = 0; f < FLOWS; f++) begin
      position[f] = '0;
      admitted[f] = 0;
      received[f] = 0;
      completed[f] = 0;
      seen_prefix[f] = 0;
      required_drains[f] = 0;
      optional_drains[f] = 0;
      expected_underflows[f] = 0;
    end
    for (int c = 0; c < 256; c++) context_table[c][CTX_VALID_BIT] = 1'b0;
    for (int w = 0; w < WINDOWS; w++) window_table[w][WIN_VALID_BIT] = 1'b0;
    waiting = '0;
  endfunction

  function automatic void clear_statistics();
    for (int f = 0; f < FLOWS; f++) begin
      drain_releases[f] = 0;
      error_releases[f] = 0;
      chunks_of_flow[f] = 0;
      for (int p = 0; p < 8; p++) path_count[f][p] = 0;
    end
    for (int c = 0; c < 16; c++) code_releases[c] = 0;
  endfunction

  initial begin
    for (int c = 0; c < 256; c++) context_table[c] = '0;
    for (int f = 0; f < FLOWS; f++) weight_table[f] = '0;
    for (int w = 0; w < WINDOWS; w++) window_table[w] = '0;
    for (int f = 0; f < FLOWS; f++) begin
      last_release_cycle[f] = -1;
      last_completion_cycle[f] = -1;
    end
    core_reset();
    clear_statistics();
  end

  // Work still owed by the design
  function automatic int pending_segments();
    int total;
    total = 0;
    for (int p = 0; p < 8; p++) total += expected[p].size();
    return total;
  endfunction

  function automatic int pending_releases();
    int total;
    total = rejects.size() + replay_pending;
    for (int f = 0; f < FLOWS; f++) total += required_drains[f] + expected_underflows[f];
    return total;
  endfunction

  // Fail on everything still owed, after the block has gone quiet
  function automatic void check_quiet();
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < expected[p].size(); i++) begin
        fail($sformatf("lost segment on port %0d: chunk %0d expected %h", p, expected[p][i].chunk,
                       expected[p][i].data));
        if (i >= 3) break;
      end
    end
    foreach (rejects[i]) begin
      fail($sformatf("lost error release: chunk %0d flow %0d code %0d", rejects[i].chunk, rejects[i].flow,
                     rejects[i].code));
      if (i >= 3) break;
    end
    for (int f = 0; f < FLOWS; f++) begin
      if (replay_releases[f].size() != 0) begin
        fail($sformatf("lost release of flow %0d: expected %h", f, replay_releases[f][0]));
      end
      if (required_drains[f] != 0) fail($sformatf("lost drain release of flow %0d", f));
      if (expected_underflows[f] != 0) fail($sformatf("lost underflow release of flow %0d", f));
    end
  endfunction

  function automatic int earliest_window_error(input logic [127:0] d, input logic [63:0] c);
    int code;
    int window_code;
    code = ERR_NONE;
    for (logic [63:0] k = first_window(d, c); k <= last_window(d, c); k++) begin
      window_code = window_error(d, c, k, window_table[window_index(d, c, k)]);
      if (window_code != ERR_NONE && (code == ERR_NONE || window_code < code)) code = window_code;
    end
    return code;
  endfunction

  // Resolve an accepted chunk into its expected segments or its error release
  function automatic void predict(input logic [127:0] d);
    logic [63:0] c;
    logic [63:0] weights;
    logic [9:0] flow;
    int code;
    longint n;
    logic [63:0] start;
    logic [127:0] entry;
    expected_segment_t item;
    expected_reject_t reject;
    int path;

    c = context_table[d[DESC_COMM_LSB +: 8]];
    flow = desc_flow(d);
    weights = weight_table[flow];
    code = early_error(d, c, weights);
    if (code == ERR_NONE) code = earliest_window_error(d, c);
    if (code == ERR_NONE && d[DESC_RESERVED_LSB +: 8] != 8'd0) code = ERR_RESERVED;
    chunk_id++;
    chunks_accepted++;
    chunks_of_flow[flow]++;
    if (required_drains[flow] != 0) begin
      optional_drains[flow] += required_drains[flow];
      optional_until[flow] = cycle + 256;
      required_drains[flow] = 0;
    end

    if (code != ERR_NONE) begin
      reject.flow = flow;
      reject.code = 4'(code);
      reject.chunk = chunk_id;
      rejects.push_back(reject);
      chunks_rejected++;
      return;
    end

    n = segment_count(d, c);
    admitted[flow] += n;
    for (longint j = 0; j < n; j++) begin
      start = segment_start(d, c, j);
      entry = window_table[window_index(d, c, start >> span_log2(c))];
      item.data = segment_data(d, c, j, n, entry);
      item.chunk = chunk_id;
      item.prefix = admitted[flow];
      path = path_choice(weights, c[CTX_MASK_LSB +: 8], position[flow] + 8'(j));
      expected[path].push_back(item);
      segments_expected++;
    end
    position[flow] = position[flow] + 8'(n);
  endfunction

  // Match one segment taken at a port
  function automatic void take_segment(input int port, input logic [127:0] data);
    logic [9:0] flow;
    int found;
    flow = data[SEG_FLOW_LSB +: 10];
    found = -1;
    for (int i = 0; i < expected[port].size(); i++) begin
      if (expected[port][i].data[SEG_FLOW_LSB +: 10] == flow) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      for (int p = 0; p < 8; p++) begin
        for (int i = 0; i < expected[p].size(); i++) begin
          if (expected[p][i].data == data) begin
            fail($sformatf("segment on port %0d belongs on port %0d: %h", port, p, data));
            return;
          end
        end
      end
      fail($sformatf("unexpected segment on port %0d: %h", port, data));
      return;
    end
    if (expected[port][found].data != data) begin
      fail($sformatf("wrong segment on port %0d (flow %0d, chunk %0d): expected %h seen %h", port, flow,
                     expected[port][found].chunk, expected[port][found].data, data));
    end
    if (expected[port][found].prefix > seen_prefix[flow]) seen_prefix[flow] = expected[port][found].prefix;
    expected[port].delete(found);
    received[flow]++;
    segments_received++;
    port_segments[port]++;
    path_count[flow][port]++;
  endfunction

  // Count a completion and derive the release that it must or may cause
  function automatic void take_completion(input logic [31:0] data);
    logic [9:0] flow;
    longint count;
    longint outstanding;
    flow = data[CPL_FLOW_LSB +: 10];
    count = longint'(data[CPL_COUNT_LSB +: 22]);
    if (count == 0) return;
    last_completion_cycle[flow] = cycle;
    outstanding = admitted[flow] - completed[flow];
    completed[flow] += count;
    if (completed[flow] > admitted[flow]) begin
      if (admitted[flow] != received[flow]) fail($sformatf("bench: overshoot on flow %0d with chunks in flight", flow));
      if (outstanding > 0) expected_underflows[flow]++;
      completed[flow] = admitted[flow];
      return;
    end
    if (completed[flow] == received[flow] && received[flow] == seen_prefix[flow]) begin
      if (admitted[flow] == seen_prefix[flow]) begin
        required_drains[flow]++;
      end else begin
        optional_drains[flow]++;
        optional_until[flow] = cycle + 256;
      end
    end
  endfunction

  // Check one release
  function automatic void take_release(input logic [31:0] data);
    logic [9:0] flow;
    logic [3:0] code;
    flow = data[REL_FLOW_LSB +: 10];
    code = data[REL_CODE_LSB +: 4];
    releases_seen++;
    last_release_cycle[flow] = cycle;
    if (data[31:15] != '0) fail($sformatf("release with non-zero upper bits: %h", data));
    if (!data[REL_ERROR_BIT]) begin
      drain_releases[flow]++;
      if (code != 4'd0) fail($sformatf("drain release of flow %0d with code %0d", flow, code));
      if (required_drains[flow] > 0) required_drains[flow]--;
      else if (optional_drains[flow] > 0 && cycle <= optional_until[flow]) optional_drains[flow]--;
      else fail($sformatf("unexpected drain release of flow %0d", flow));
      return;
    end
    error_releases[flow]++;
    code_releases[code]++;
    if (code == ERR_UNDERFLOW) begin
      if (expected_underflows[flow] > 0) expected_underflows[flow]--;
      else fail($sformatf("unexpected underflow release of flow %0d", flow));
      return;
    end
    if (rejects.size() == 0) begin
      fail($sformatf("unexpected error release: flow %0d code %0d", flow, code));
      return;
    end
    if (rejects[0].flow != flow || rejects[0].code != code) begin
      fail($sformatf("wrong error release for chunk %0d: expected flow %0d code %0d, seen flow %0d code %0d",
                     rejects[0].chunk, rejects[0].flow, rejects[0].code, flow, code));
    end
    void'(rejects.pop_front());
  endfunction

  // Expected outputs of a replayed case
  function automatic void expect_segment(input int port, input logic [127:0] data, input int chunk);
    expected_segment_t item;
    item.data = data;
    item.chunk = chunk;
    item.prefix = 0;
    expected[port].push_back(item);
    segments_expected++;
  endfunction

  function automatic void expect_release(input logic [31:0] data);
    replay_releases[data[REL_FLOW_LSB +: 10]].push_back(data);
    replay_pending++;
  endfunction

  function automatic void take_replay_release(input logic [31:0] data);
    logic [9:0] flow;
    flow = data[REL_FLOW_LSB +: 10];
    releases_seen++;
    last_release_cycle[flow] = cycle;
    if (data[REL_ERROR_BIT]) begin
      error_releases[flow]++;
      code_releases[data[REL_CODE_LSB +: 4]]++;
    end else begin
      drain_releases[flow]++;
    end
    if (replay_releases[flow].size() == 0) begin
      fail($sformatf("unexpected release %h", data));
      return;
    end
    if (replay_releases[flow][0] != data) begin
      fail($sformatf("wrong release of flow %0d: expected %h seen %h", flow, replay_releases[flow][0], data));
    end
    void'(replay_releases[flow].pop_front());
    replay_pending--;
  endfunction

  // Sample the ports at every core clock edge
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (active) begin
      if ($isunknown({desc_ready, rel_valid, seg_valid, cpl_ready})) begin
        fail($sformatf("unknown control output: desc_ready %b rel_valid %b seg_valid %b cpl_ready %b",
                       desc_ready, rel_valid, seg_valid, cpl_ready));
      end

      if (desc_valid && desc_ready) begin
        last_accept_cycle = cycle;
        if (replay) chunks_accepted++;
        else predict(desc_data);
      end

      for (int p = 0; p < 8; p++) begin
        if (waiting[p] && (!seg_valid[p] || seg_data[128 * p +: 128] != waiting_data[128 * p +: 128])) begin
          fail($sformatf("port %0d dropped or changed a segment outstanding ready", p));
        end
        if (seg_valid[p] && latency_armed && first_valid_cycle < 0) first_valid_cycle = cycle;
        if (seg_valid[p] && seg_ready[p]) begin
          if ($isunknown(seg_data[128 * p +: 128])) fail($sformatf("unknown segment data on port %0d", p));
          else take_segment(p, seg_data[128 * p +: 128]);
        end
      end
      waiting <= seg_valid & ~seg_ready;
      waiting_data <= seg_data;

      for (int q = 0; q < 2; q++) begin
        if (cpl_valid[q] && cpl_ready[q]) begin
          completions_accepted[q]++;
          if (replay) last_completion_cycle[cpl_data[32 * q + CPL_FLOW_LSB +: 10]] = cycle;
          else take_completion(cpl_data[32 * q +: 32]);
        end
      end

      if (rel_valid) begin
        if ($isunknown(rel_data)) fail("unknown release data");
        else if (replay) take_replay_release(rel_data);
        else take_release(rel_data);
      end
    end else begin
      waiting <= '0;
    end
  end

endmodule
