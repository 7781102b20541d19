// Chunk splitter

module par_splitter
  import par_pkg::*;
#(
  parameter int SPLIT_FANOUT = 4
) (
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic                                     s5_valid,
  output logic                                     s5_ready,
  input  logic [9:0]                               s5_flow,
  input  logic [29:0]                              s5_length,
  input  logic [7:0]                               s5_reserved,
  input  logic [5:0]                               s5_span_log2,
  input  logic [5:0]                               s5_g_log2,
  input  logic [SEG_COUNT_WIDTH-1:0]               s5_nseg,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [55:0]                              s5_offset,
  input  logic [10:0]                              s5_win_first,
  input  logic [WINDOW_BANKS-1:0][127:0]           s5_window,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]                               s5_win_count,
  input  logic [63:0]                              s5_weights,
  input  logic [10:0]                              s5_weight_sum,
  input  logic [3:0]                               s5_error,

  output logic                                     s6_valid,
  input  logic                                     s6_ready,
  output logic                                     s6_first_group,
  output logic                                     s6_last_group,
  output logic [3:0]                               s6_error,
  output logic [9:0]                               s6_flow,
  output logic [SEG_COUNT_WIDTH-1:0]               s6_nseg,
  output logic [63:0]                              s6_weights,
  output logic [10:0]                              s6_weight_sum,
  output logic [SPLIT_FANOUT-1:0]                  s6_lane_valid,
  output logic [SPLIT_FANOUT-1:0][SEG_COUNT_WIDTH-1:0] s6_lane_index,
  output logic [SPLIT_FANOUT-1:0][47:0]            s6_lane_offset,
  output logic [SPLIT_FANOUT-1:0][21:0]            s6_lane_length,
  output logic [SPLIT_FANOUT-1:0][93:0]            s6_lane_window
);

  localparam int F = SPLIT_FANOUT;
  localparam int UNIT_WIDTH = 38;

  logic                            busy;
  logic                            flush;
  logic [UNIT_WIDTH-1:0]           next_unit;
  logic [SEG_COUNT_WIDTH-1:0]      next_index;
  logic [SEG_COUNT_WIDTH-1:0]      next_remaining;

  logic                            first;
  logic [46:0]                     span_mask;
  logic [46:0]                     start_in_span;
  logic [3:0]                      g_shift;
  logic [5:0]                      unit_shift;
  logic [UNIT_WIDTH-1:0]           first_unit;
  logic [UNIT_WIDTH-1:0]           unit_base;
  logic [SEG_COUNT_WIDTH-1:0]      index_base;
  logic [SEG_COUNT_WIDTH-1:0]      remaining;

  logic [21:0]                     g_size;
  logic [21:0]                     g_mask;
  logic [21:0]                     start_in_g;
  logic [21:0]                     end_in_g;
  logic [21:0]                     head_length;
  logic [21:0]                     tail_length;

  logic [46:0]                     last_byte;
  logic [46:0]                     last_in_span;
  logic [WINDOW_BANKS-1:0]         bank_invalid;
  logic [WINDOW_BANKS-1:0]         bank_short;
  logic [3:0]                      window_error;
  logic [3:0]                      chunk_error;
  logic                            late_reject;
  logic                            single_group;
  logic                            last_group;
  logic                            advance;

  logic [F-1:0]                            lane_valid;
  logic [F-1:0][SEG_COUNT_WIDTH-1:0]       lane_index;
  logic [F-1:0][47:0]                      lane_offset;
  logic [F-1:0][21:0]                      lane_length;
  logic [F-1:0][93:0]                      lane_window;

  assign first = ~busy;

  // Decode the span and granule sizes
  always_comb begin
    for (int b = 0; b < 47; b++) begin
      span_mask[b] = 6'(b) < s5_span_log2;
    end
  end

  assign g_shift = 4'(s5_g_log2 - 6'd12);
  assign unit_shift = s5_span_log2 - s5_g_log2;
  assign g_size = 22'(1) << s5_g_log2;
  assign g_mask = g_size - 22'd1;

  // Locate the chunk start in its window
  assign start_in_span = s5_offset[46:0] & span_mask;
  assign first_unit = UNIT_WIDTH'(start_in_span[46:12] >> g_shift);

  // Select the group origin
  assign unit_base = first ? first_unit : next_unit;
  assign index_base = first ? '0 : next_index;
  assign remaining = first ? s5_nseg : next_remaining;

  // Size the first and last segments
  assign start_in_g = 22'(s5_offset[20:0]) & g_mask;
  assign end_in_g = (22'(s5_offset[20:0]) + 22'(s5_length[20:0]) - 22'd1) & g_mask;
  assign head_length = g_size - start_in_g;
  assign tail_length = end_in_g + 22'd1;

  // Check every touched window
  assign last_byte = s5_offset[46:0] + 47'(s5_length) - 47'd1;
  assign last_in_span = last_byte & span_mask;

  always_comb begin
    for (int b = 0; b < WINDOW_BANKS; b++) begin
      logic [2:0]  position;
      logic        touched;
      logic        last_window;
      logic [31:0] window_length;
      logic        short_full;
      logic        short_last;

      position = 3'(b) - s5_win_first[2:0];
      touched = {1'b0, position} < s5_win_count;
      last_window = {1'b0, position} == s5_win_count - 4'd1;
      window_length = s5_window[b][WIN_LENGTH_LSB +: 32];
      short_full = (window_length & ~span_mask[31:0]) == 32'd0;
      short_last = (last_in_span[46:32] != 15'd0) | (window_length <= last_in_span[31:0]);
      bank_invalid[b] = touched & ~s5_window[b][WIN_VALID_BIT];
      bank_short[b] = touched & (last_window ? short_last : short_full);
    end
  end

  always_comb begin
    if (|bank_invalid) begin
      window_error = ERR_WINDOW_INVALID;
    end else if (|bank_short) begin
      window_error = ERR_WINDOW_SHORT;
    end else if (s5_reserved != 8'd0) begin
      window_error = ERR_RESERVED;
    end else begin
      window_error = ERR_NONE;
    end
  end

  assign chunk_error = !first ? ERR_NONE : (s5_error != ERR_NONE) ? s5_error : window_error;

  // Cut the next group of segments
  always_comb begin
    for (int l = 0; l < F; l++) begin
      logic [UNIT_WIDTH-1:0] unit;
      logic [2:0]            window_position;
      logic [2:0]            bank;
      logic                  head;
      logic                  tail;
      logic [47:0]           aligned_start;

      unit = unit_base + UNIT_WIDTH'(l);
      window_position = 3'(unit >> unit_shift);
      bank = s5_win_first[2:0] + window_position;
      head = first && (l == 0);
      tail = remaining == SEG_COUNT_WIDTH'(l + 1);
      aligned_start = 48'({unit, 12'd0} << g_shift) & {1'b0, span_mask};

      lane_valid[l] = (chunk_error == ERR_NONE) && (remaining > SEG_COUNT_WIDTH'(l));
      lane_index[l] = index_base + SEG_COUNT_WIDTH'(l);
      lane_offset[l] = head ? {1'b0, start_in_span} : aligned_start;

      if (head && tail) begin
        lane_length[l] = s5_length[21:0];
      end else if (head) begin
        lane_length[l] = head_length;
      end else if (tail) begin
        lane_length[l] = tail_length;
      end else begin
        lane_length[l] = g_size;
      end

      lane_window[l] = {s5_window[bank][WIN_GEN_LSB +: 8],
                        s5_window[bank][WIN_DEVICE_LSB +: 6],
                        s5_window[bank][WIN_KEY_LSB +: 32],
                        s5_window[bank][WIN_BASE_LSB +: 48]};
    end
  end

  // Decide when the chunk leaves stage 5
  // A chunk that the window checks reject after its first cycle and that spans
  // several groups leaves one cycle after its reject group. The late check
  // result then never reaches s5_ready, which feeds every upstream stall.
  assign single_group = s5_nseg <= SEG_COUNT_WIDTH'(F);
  assign last_group = (chunk_error != ERR_NONE) || (remaining <= SEG_COUNT_WIDTH'(F));
  assign late_reject = first && (s5_error == ERR_NONE) && (window_error != ERR_NONE) && !single_group;
  assign advance = s5_valid && !flush && (!s6_valid || s6_ready);

  always_comb begin
    if (flush) begin
      s5_ready = 1'b1;
    end else if (first) begin
      s5_ready = advance && ((s5_error != ERR_NONE) || single_group);
    end else begin
      s5_ready = advance && (next_remaining <= SEG_COUNT_WIDTH'(F));
    end
  end

  // Track the chunk across its groups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      flush <= 1'b0;
    end else if (flush) begin
      flush <= 1'b0;
    end else if (advance) begin
      busy <= !last_group;
      flush <= late_reject;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      next_unit <= unit_base + UNIT_WIDTH'(F);
      next_index <= index_base + SEG_COUNT_WIDTH'(F);
      next_remaining <= remaining - SEG_COUNT_WIDTH'(F);
    end
  end

  // Load the stage 6 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else if (advance) begin
      s6_valid <= 1'b1;
    end else if (s6_ready) begin
      s6_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s6_first_group <= first;
      s6_last_group <= last_group;
      s6_error <= chunk_error;
      s6_flow <= s5_flow;
      s6_nseg <= s5_nseg;
      s6_weights <= s5_weights;
      s6_weight_sum <= s5_weight_sum;
      s6_lane_valid <= lane_valid;
      s6_lane_index <= lane_index;
      s6_lane_offset <= lane_offset;
      s6_lane_length <= lane_length;
      s6_lane_window <= lane_window;
    end
  end

endmodule
