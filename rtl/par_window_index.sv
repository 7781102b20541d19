// Window index arithmetic and early checks

module par_window_index
  import par_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Stage 1 chunk and its lookup results
  input  logic         s1_valid,
  input  logic [9:0]   s1_flow,
  input  logic [15:0]  s1_rank,
  input  logic [55:0]  s1_offset,
  input  logic [29:0]  s1_length,
  input  logic [7:0]   s1_reserved,
  input  logic [56:0]  s1_last,
  input  logic         s1_length_zero,
  input  logic [63:0]  lookup_context,
  input  logic [63:0]  lookup_weights,
  output logic         s2_valid,
  output logic         stall,

  // Window bank control
  output logic                              s3_load,
  output logic                              s4_load,
  output logic                              s5_load,
  output logic [WINDOW_BANKS-1:0][7:0]      bank_row,
  output logic [WINDOW_BANKS-1:0]           bank_use,

  // Stage 5 chunk
  output logic         s5_valid,
  input  logic         s5_ready,
  output logic [9:0]   s5_flow,
  output logic [55:0]  s5_offset,
  output logic [29:0]  s5_length,
  output logic [7:0]   s5_reserved,
  output logic [5:0]   s5_span_log2,
  output logic [5:0]   s5_g_log2,
  output logic [SEG_COUNT_WIDTH-1:0] s5_nseg,
  output logic [10:0]  s5_win_first,
  output logic [3:0]   s5_win_count,
  output logic [63:0]  s5_weights,
  output logic [10:0]  s5_weight_sum,
  output logic [3:0]   s5_error,

  // Counter read for the chunk entering stage 5
  output logic         cnt_read_valid,
  output logic [9:0]   cnt_read_flow
);

  typedef struct packed {
    logic [9:0]                 flow;
    logic [55:0]                offset;
    logic [29:0]                length;
    logic [7:0]                 reserved;
    logic [5:0]                 span_log2;
    logic [5:0]                 g_log2;
    logic [SEG_COUNT_WIDTH-1:0] nseg;
    logic [10:0]                win_first;
    logic [3:0]                 win_count;
    logic [63:0]                weights;
    logic [10:0]                weight_sum;
    logic [3:0]                 error;
  } chunk_t;

  // Context fields in cycle 2
  logic        context_valid;
  logic [10:0] context_base;
  logic [15:0] context_ranks;
  logic [3:0]  context_wpr;
  logic [5:0]  context_span;
  logic [1:0]  context_page;
  logic [7:0]  context_mask;
  logic [4:0]  page_log2;
  logic        span_below_page;
  logic [5:0]  g_log2;
  logic [6:0]  rank_reach;
  logic [SEG_COUNT_WIDTH-1:0] offset_by_span;
  logic [SEG_COUNT_WIDTH-1:0] last_by_span;
  logic [SEG_COUNT_WIDTH-1:0] offset_by_page;
  logic [SEG_COUNT_WIDTH-1:0] last_by_page;

  // Stage 2
  logic        s2_move;
  logic [9:0]  s2_flow;
  logic [55:0] s2_offset;
  logic [29:0] s2_length;
  logic [7:0]  s2_reserved;
  logic [10:0] s2_base;
  logic [30:0] s2_rank_shifted;
  logic [5:0]  s2_span_log2;
  logic [5:0]  s2_g_log2;
  logic [15:0] s2_first_in_rank;
  logic [15:0] s2_last_in_rank;
  logic [SEG_COUNT_WIDTH-1:0] s2_first_unit;
  logic [SEG_COUNT_WIDTH-1:0] s2_last_unit;
  logic [63:0] s2_weights;
  logic [7:0]  s2_mask;
  logic        s2_error_context;
  logic        s2_error_zero;
  logic        s2_error_rank;
  logic        s2_error_past_rank;

  // Cycle 3
  logic [15:0] window_spread;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] index_last;
  // verilator lint_on UNUSEDSIGNAL
  logic [10:0] index_first;
  logic [63:0] masked_weights;
  logic [10:0] weight_sum;
  logic [3:0]  error_code;
  logic        early_error;
  chunk_t      chunk;

  // Stages 3 to 5
  logic        s3_valid;
  logic        s4_valid;
  logic        s3_move;
  logic        s4_move;
  chunk_t      s3_chunk;
  chunk_t      s4_chunk;
  chunk_t      s5_chunk;

  // Stall every full stage behind a held stage 5
  assign stall = s5_valid & !s5_ready;
  assign s2_move = s2_valid & (!s3_valid | !stall);
  assign s3_move = s3_valid & (!s4_valid | !stall);
  assign s4_move = s4_valid & (!s5_valid | !stall);
  assign s3_load = s2_move;
  assign s4_load = s3_move;
  assign s5_load = s4_move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      if (s1_valid && (!s2_valid || !stall)) begin
        s2_valid <= 1'b1;
      end else if (s2_move) begin
        s2_valid <= 1'b0;
      end
      if (s2_move) begin
        s3_valid <= 1'b1;
      end else if (s3_move) begin
        s3_valid <= 1'b0;
      end
      if (s3_move) begin
        s4_valid <= 1'b1;
      end else if (s4_move) begin
        s4_valid <= 1'b0;
      end
      if (s4_move) begin
        s5_valid <= 1'b1;
      end else if (s5_ready) begin
        s5_valid <= 1'b0;
      end
    end
  end

  // Split the context entry
  assign context_valid = lookup_context[CTX_VALID_BIT];
  assign context_base = lookup_context[CTX_BASE_LSB +: 11];
  assign context_ranks = lookup_context[CTX_RANKS_LSB +: 16];
  assign context_wpr = lookup_context[CTX_WPR_LSB +: 4];
  assign context_span = lookup_context[CTX_SPAN_LSB +: 6];
  assign context_page = lookup_context[CTX_PAGE_LSB +: 2];
  assign context_mask = lookup_context[CTX_MASK_LSB +: 8];

  // Find log2 G from the span and the page size
  always_comb begin
    case (context_page)
      PAGE_64K: page_log2 = 5'd16;
      PAGE_2M: page_log2 = 5'd21;
      default: page_log2 = 5'd12;
    endcase
  end

  assign span_below_page = context_span < {1'b0, page_log2};
  assign g_log2 = span_below_page ? context_span : {1'b0, page_log2};
  assign rank_reach = {1'b0, context_span} + {3'd0, context_wpr};

  // Shift by span and by page size in parallel, then pick the smaller unit
  assign offset_by_span = SEG_COUNT_WIDTH'(s1_offset >> context_span);
  assign last_by_span = SEG_COUNT_WIDTH'(s1_last >> context_span);
  assign offset_by_page = SEG_COUNT_WIDTH'(s1_offset >> page_log2);
  assign last_by_page = SEG_COUNT_WIDTH'(s1_last >> page_log2);

  // Load stage 2 with the shifted offsets and the context checks
  always_ff @(posedge clk) begin
    if (s1_valid && (!s2_valid || !stall)) begin
      s2_flow <= s1_flow;
      s2_offset <= s1_offset;
      s2_length <= s1_length;
      s2_reserved <= s1_reserved;
      s2_base <= context_base;
      s2_rank_shifted <= {15'd0, s1_rank} << context_wpr;
      s2_span_log2 <= context_span;
      s2_g_log2 <= g_log2;
      s2_first_in_rank <= offset_by_span[15:0];
      s2_last_in_rank <= last_by_span[15:0];
      s2_first_unit <= span_below_page ? offset_by_span : offset_by_page;
      s2_last_unit <= span_below_page ? last_by_span : last_by_page;
      s2_weights <= lookup_weights;
      s2_mask <= context_mask;
      s2_error_context <= !context_valid | (context_span < 6'd12) | (context_span > 6'd47) | (context_page == 2'd3);
      s2_error_zero <= s1_length_zero;
      s2_error_rank <= s1_rank >= context_ranks;
      s2_error_past_rank <= ({7'd0, s1_last} >> rank_reach) != '0;
    end
  end

  // Count windows and find the first and last window index
  // The 16-bit spread and index terms are exact whenever errors 1 to 4 are absent, because the last window is then below 2^15.
  assign window_spread = s2_last_in_rank - s2_first_in_rank;
  assign index_last = {21'd0, s2_base} + {1'b0, s2_rank_shifted} + {16'd0, s2_last_in_rank};
  assign index_first = s2_base + s2_rank_shifted[10:0] + s2_first_in_rank[10:0];

  // Mask the weights and sum them
  always_comb begin
    weight_sum = '0;
    for (int p = 0; p < PATHS; p++) begin
      masked_weights[8*p +: 8] = s2_weights[8*p +: 8] & {8{s2_mask[p]}};
      weight_sum = weight_sum + {3'd0, masked_weights[8*p +: 8]};
    end
  end

  // Pick the first error in priority order
  always_comb begin
    if (s2_error_context) begin
      error_code = ERR_CONTEXT;
    end else if (s2_error_zero) begin
      error_code = ERR_ZERO_LENGTH;
    end else if (s2_error_rank) begin
      error_code = ERR_RANK;
    end else if (s2_error_past_rank) begin
      error_code = ERR_PAST_RANK;
    end else if (window_spread > 16'd7) begin
      error_code = ERR_WINDOW_COUNT;
    end else if (index_last[31:11] != '0) begin
      error_code = ERR_INDEX;
    end else if (weight_sum == '0) begin
      error_code = ERR_NO_PATH;
    end else begin
      error_code = ERR_NONE;
    end
  end

  // Skip the bank reads of a chunk with an early error
  // Errors 5 to 7 come from the index adders and are left out, so the bank enables wait for no
  // carry chain; a chunk with one of them reads banks whose data the splitter then ignores.
  assign early_error = s2_error_context | s2_error_zero | s2_error_rank | s2_error_past_rank;

  // Place each touched window in its bank
  for (genvar b = 0; b < WINDOW_BANKS; b++) begin : g_banks
    logic [2:0] distance;

    assign distance = 3'(b) - index_first[2:0];
    assign bank_use[b] = !early_error & (distance <= window_spread[2:0]);
    assign bank_row[b] = 8'((index_first + {8'd0, distance}) >> 3);
  end

  // Collect the chunk for stages 3 to 5
  always_comb begin
    chunk.flow = s2_flow;
    chunk.offset = s2_offset;
    chunk.length = s2_length;
    chunk.reserved = s2_reserved;
    chunk.span_log2 = s2_span_log2;
    chunk.g_log2 = s2_g_log2;
    chunk.nseg = s2_last_unit - s2_first_unit + 1'b1;
    chunk.win_first = index_first;
    chunk.win_count = window_spread[3:0] + 4'd1;
    chunk.weights = masked_weights;
    chunk.weight_sum = weight_sum;
    chunk.error = error_code;
  end

  always_ff @(posedge clk) begin
    if (s2_move) begin
      s3_chunk <= chunk;
    end
    if (s3_move) begin
      s4_chunk <= s3_chunk;
    end
    if (s4_move) begin
      s5_chunk <= s4_chunk;
    end
  end

  // Present stage 5
  assign s5_flow = s5_chunk.flow;
  assign s5_offset = s5_chunk.offset;
  assign s5_length = s5_chunk.length;
  assign s5_reserved = s5_chunk.reserved;
  assign s5_span_log2 = s5_chunk.span_log2;
  assign s5_g_log2 = s5_chunk.g_log2;
  assign s5_nseg = s5_chunk.nseg;
  assign s5_win_first = s5_chunk.win_first;
  assign s5_win_count = s5_chunk.win_count;
  assign s5_weights = s5_chunk.weights;
  assign s5_weight_sum = s5_chunk.weight_sum;
  assign s5_error = s5_chunk.error;

  assign cnt_read_valid = s4_move;
  assign cnt_read_flow = s4_chunk.flow;

endmodule
