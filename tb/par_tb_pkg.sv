// Testbench package for par

`timescale 1ns/1ps

package par_tb_pkg;

  import par_pkg::*;

  // Expected segment at one port
  typedef struct {
    logic [127:0] data;
    int           chunk;
    longint       prefix;
  } expected_segment_t;

  // Expected error release of a rejected chunk
  typedef struct {
    logic [9:0] flow;
    logic [3:0] code;
    int         chunk;
  } expected_reject_t;

  // Build a descriptor
  function automatic logic [127:0] descriptor(input logic [7:0] comm, input logic [15:0] rank,
                                              input logic [55:0] offset, input logic [29:0] length,
                                              input logic [9:0] flow, input logic [7:0] reserved);
    logic [127:0] d;
    d = '0;
    d[DESC_COMM_LSB +: 8] = comm;
    d[DESC_RANK_LSB +: 16] = rank;
    d[DESC_OFFSET_LSB +: 56] = offset;
    d[DESC_LENGTH_LSB +: 30] = length;
    d[DESC_FLOW_LSB +: 10] = flow;
    d[DESC_RESERVED_LSB +: 8] = reserved;
    return d;
  endfunction

  // Build a communicator context entry
  function automatic logic [63:0] context_entry(input logic valid, input logic [10:0] base,
                                                input logic [15:0] ranks, input logic [3:0] wpr_log2,
                                                input logic [5:0] span_log2, input logic [1:0] page,
                                                input logic [7:0] mask);
    logic [63:0] c;
    c = '0;
    c[CTX_VALID_BIT] = valid;
    c[CTX_BASE_LSB +: 11] = base;
    c[CTX_RANKS_LSB +: 16] = ranks;
    c[CTX_WPR_LSB +: 4] = wpr_log2;
    c[CTX_SPAN_LSB +: 6] = span_log2;
    c[CTX_PAGE_LSB +: 2] = page;
    c[CTX_MASK_LSB +: 8] = mask;
    return c;
  endfunction

  // Build a window entry
  function automatic logic [127:0] window_entry(input logic valid, input logic [7:0] generation,
                                                input logic [47:0] base, input logic [31:0] length,
                                                input logic [31:0] key, input logic [5:0] device);
    logic [127:0] w;
    w = '0;
    w[WIN_VALID_BIT] = valid;
    w[WIN_GEN_LSB +: 8] = generation;
    w[WIN_BASE_LSB +: 48] = base;
    w[WIN_LENGTH_LSB +: 32] = length;
    w[WIN_KEY_LSB +: 32] = key;
    w[WIN_DEVICE_LSB +: 6] = device;
    return w;
  endfunction

  // Descriptor fields
  function automatic logic [63:0] desc_offset(input logic [127:0] d);
    return {8'd0, d[DESC_OFFSET_LSB +: 56]};
  endfunction

  function automatic logic [63:0] desc_length(input logic [127:0] d);
    return {34'd0, d[DESC_LENGTH_LSB +: 30]};
  endfunction

  function automatic logic [9:0] desc_flow(input logic [127:0] d);
    return d[DESC_FLOW_LSB +: 10];
  endfunction

  // Context fields
  function automatic int span_log2(input logic [63:0] c);
    return int'(c[CTX_SPAN_LSB +: 6]);
  endfunction

  function automatic int page_log2(input logic [63:0] c);
    case (c[CTX_PAGE_LSB +: 2])
      PAGE_4K: return 12;
      PAGE_64K: return 16;
      default: return 21;
    endcase
  endfunction

  function automatic int g_log2(input logic [63:0] c);
    return (span_log2(c) < page_log2(c)) ? span_log2(c) : page_log2(c);
  endfunction

  function automatic logic context_valid(input logic [63:0] c);
    return c[CTX_VALID_BIT] && span_log2(c) >= 12 && span_log2(c) <= 47 && c[CTX_PAGE_LSB +: 2] != 2'd3;
  endfunction

  // Masked weights
  function automatic int weight_of(input logic [63:0] weights, input logic [7:0] mask, input int path);
    return mask[path] ? int'(weights[8 * path +: 8]) : 0;
  endfunction

  function automatic int weight_sum(input logic [63:0] weights, input logic [7:0] mask);
    int sum;
    sum = 0;
    for (int p = 0; p < PATHS; p++) sum += weight_of(weights, mask, p);
    return sum;
  endfunction

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    logic [7:0] r;
    for (int i = 0; i < 8; i++) r[i] = value[7 - i];
    return r;
  endfunction

  // Path of one calendar slot under the flow's weights
  function automatic int path_choice(input logic [63:0] weights, input logic [7:0] mask, input logic [7:0] slot);
    int total;
    int target;
    int low;
    total = weight_sum(weights, mask);
    target = (int'(bit_reverse(slot)) * total) >> 8;
    low = 0;
    for (int p = 0; p < PATHS; p++) begin
      if (target >= low && target < low + weight_of(weights, mask, p)) return p;
      low += weight_of(weights, mask, p);
    end
    return -1;
  endfunction

  // Chunk geometry inside the rank
  function automatic logic [63:0] chunk_last(input logic [127:0] d);
    return desc_offset(d) + desc_length(d) - 64'd1;
  endfunction

  function automatic logic [63:0] first_window(input logic [127:0] d, input logic [63:0] c);
    return desc_offset(d) >> span_log2(c);
  endfunction

  function automatic logic [63:0] last_window(input logic [127:0] d, input logic [63:0] c);
    return chunk_last(d) >> span_log2(c);
  endfunction

  // Global index of the rank's window k, without wrap
  function automatic logic [63:0] window_index(input logic [127:0] d, input logic [63:0] c, input logic [63:0] k);
    logic [63:0] rank_base;
    rank_base = {48'd0, d[DESC_RANK_LSB +: 16]} << c[CTX_WPR_LSB +: 4];
    return {53'd0, c[CTX_BASE_LSB +: 11]} + rank_base + k;
  endfunction

  function automatic longint segment_count(input logic [127:0] d, input logic [63:0] c);
    int g;
    g = g_log2(c);
    return longint'((chunk_last(d) >> g) - (desc_offset(d) >> g) + 64'd1);
  endfunction

  // Error codes found from the descriptor, context and weights alone (1 to 7)
  function automatic int early_error(input logic [127:0] d, input logic [63:0] c, input logic [63:0] weights);
    logic [63:0] w0;
    logic [63:0] w1;
    if (!context_valid(c)) return ERR_CONTEXT;
    if (desc_length(d) == 0) return ERR_ZERO_LENGTH;
    if (d[DESC_RANK_LSB +: 16] >= c[CTX_RANKS_LSB +: 16]) return ERR_RANK;
    w0 = first_window(d, c);
    w1 = last_window(d, c);
    if (w1 >= (64'd1 << c[CTX_WPR_LSB +: 4])) return ERR_PAST_RANK;
    if (w1 - w0 >= 64'd8) return ERR_WINDOW_COUNT;
    if (window_index(d, c, w1) >= 64'd2048) return ERR_INDEX;
    if (weight_sum(weights, c[CTX_MASK_LSB +: 8]) == 0) return ERR_NO_PATH;
    return ERR_NONE;
  endfunction

  // Error code of one touched window (8, 9 or 0)
  function automatic int window_error(input logic [127:0] d, input logic [63:0] c, input logic [63:0] k,
                                      input logic [127:0] entry);
    logic [63:0] span;
    logic [63:0] required;
    span = 64'd1 << span_log2(c);
    if (!entry[WIN_VALID_BIT]) return ERR_WINDOW_INVALID;
    required = (k == last_window(d, c)) ? (chunk_last(d) & (span - 64'd1)) + 64'd1 : span;
    if ({32'd0, entry[WIN_LENGTH_LSB +: 32]} < required) return ERR_WINDOW_SHORT;
    return ERR_NONE;
  endfunction

  // Rank-space start of segment j
  function automatic logic [63:0] segment_start(input logic [127:0] d, input logic [63:0] c, input longint j);
    int g;
    g = g_log2(c);
    if (j == 0) return desc_offset(d);
    return ((desc_offset(d) >> g) + 64'(j)) << g;
  endfunction

  function automatic logic [63:0] segment_end(input logic [127:0] d, input logic [63:0] c, input longint j);
    logic [63:0] next;
    logic [63:0] stop;
    next = segment_start(d, c, j + 1);
    stop = desc_offset(d) + desc_length(d);
    return (next < stop) ? next : stop;
  endfunction

  // Segment j as it must appear at the port, given its window entry
  function automatic logic [127:0] segment_data(input logic [127:0] d, input logic [63:0] c, input longint j,
                                                input longint n, input logic [127:0] entry);
    logic [127:0] s;
    logic [63:0] start;
    logic [63:0] span;
    start = segment_start(d, c, j);
    span = 64'd1 << span_log2(c);
    s = '0;
    s[SEG_ADDR_LSB +: 48] = entry[WIN_BASE_LSB +: 48] + (start[47:0] & (span[47:0] - 48'd1));
    s[SEG_LENGTH_LSB +: 22] = 22'(segment_end(d, c, j) - start);
    s[SEG_KEY_LSB +: 32] = entry[WIN_KEY_LSB +: 32];
    s[SEG_DEVICE_LSB +: 6] = entry[WIN_DEVICE_LSB +: 6];
    s[SEG_GEN_LSB +: 8] = entry[WIN_GEN_LSB +: 8];
    s[SEG_FLOW_LSB +: 10] = desc_flow(d);
    s[SEG_FIRST_BIT] = (j == 0);
    s[SEG_LAST_BIT] = (j == n - 1);
    return s;
  endfunction

  function automatic logic [31:0] completion(input logic [9:0] flow, input int count);
    logic [31:0] c;
    c = '0;
    c[CPL_FLOW_LSB +: 10] = flow;
    c[CPL_COUNT_LSB +: 22] = 22'(count);
    return c;
  endfunction

endpackage
