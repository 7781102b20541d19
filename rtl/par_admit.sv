// Admit stage

module par_admit
  import par_pkg::*;
#(
  parameter int SPLIT_FANOUT = 4
) (
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic                                     s6_valid,
  output logic                                     s6_ready,
  input  logic                                     s6_first_group,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                                     s6_last_group,
  input  logic [63:0]                              s6_weights,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]                               s6_error,
  input  logic [9:0]                               s6_flow,
  input  logic [SEG_COUNT_WIDTH-1:0]               s6_nseg,
  input  logic [10:0]                              s6_weight_sum,
  input  logic [SPLIT_FANOUT-1:0]                  s6_lane_valid,
  input  logic [SPLIT_FANOUT-1:0][SEG_COUNT_WIDTH-1:0] s6_lane_index,
  input  logic [SPLIT_FANOUT-1:0][47:0]            s6_lane_offset,
  input  logic [SPLIT_FANOUT-1:0][21:0]            s6_lane_length,
  input  logic [SPLIT_FANOUT-1:0][93:0]            s6_lane_window,

  output logic                                     admit_valid,
  output logic [9:0]                               admit_flow,
  output logic [SEG_COUNT_WIDTH-1:0]               admit_nseg,
  input  logic                                     admit_ok,
  input  logic [7:0]                               admit_position,
  output logic                                     admit_fire,
  output logic                                     admit_drop,
  output logic                                     reject_valid,
  output logic [9:0]                               reject_flow,
  output logic [3:0]                               reject_code,
  input  logic                                     release_room,

  output logic [SPLIT_FANOUT-1:0]                  a_valid,
  output logic [SPLIT_FANOUT-1:0][127:0]           a_segment,
  output logic [SPLIT_FANOUT-1:0][7:0]             a_slot,
  output logic [10:0]                              a_weight_sum,
  output logic [PATHS-2:0][10:0]                   a_boundary,
  output logic                                     a_load,
  input  logic [SPLIT_FANOUT-1:0]                  lane_move
);

  localparam int F = SPLIT_FANOUT;

  logic                        rejected;
  logic                        a_free;
  logic [7:0]                  chunk_position;
  logic [7:0]                  position;
  logic [PATHS-2:0][7:0]       weight;
  logic [PATHS-2:0][10:0]      boundary;
  logic [F-1:0][127:0]         segment;
  logic [F-1:0][7:0]           slot;

  // Request admission for the first group
  assign rejected = s6_error != ERR_NONE;
  assign admit_valid = s6_valid && s6_first_group && !rejected;
  assign admit_flow = s6_flow;
  assign admit_nseg = s6_nseg;

  always_comb begin
    a_free = 1'b1;
    for (int l = 0; l < F; l++) begin
      if (a_valid[l] && !lane_move[l]) begin
        a_free = 1'b0;
      end
    end
  end

  assign admit_fire = admit_valid && admit_ok && a_free;
  assign a_load = s6_valid && !rejected && a_free && (!s6_first_group || admit_ok);

  // Send a rejected chunk to the release queue
  assign reject_valid = s6_valid && rejected && release_room;
  assign reject_flow = s6_flow;
  assign reject_code = s6_error;
  assign admit_drop = reject_valid;

  assign s6_ready = rejected ? release_room : (a_free && (!s6_first_group || admit_ok));

  // Keep the position for the later groups
  always_ff @(posedge clk) begin
    if (admit_fire) begin
      chunk_position <= admit_position;
    end
  end

  assign position = s6_first_group ? admit_position : chunk_position;

  // Accumulate the calendar boundaries
  always_comb begin
    for (int p = 0; p < PATHS - 1; p++) begin
      weight[p] = s6_weights[8 * p +: 8];
    end
    boundary[0] = 11'(weight[0]);
    boundary[1] = 11'(weight[0]) + 11'(weight[1]);
    boundary[2] = boundary[1] + 11'(weight[2]);
    boundary[3] = boundary[1] + (11'(weight[2]) + 11'(weight[3]));
    boundary[4] = boundary[3] + 11'(weight[4]);
    boundary[5] = boundary[3] + (11'(weight[4]) + 11'(weight[5]));
    boundary[6] = boundary[5] + 11'(weight[6]);
  end

  // Form the segment words
  always_comb begin
    for (int l = 0; l < F; l++) begin
      logic [47:0] window_base;
      logic [31:0] window_key;
      logic [5:0]  window_device;
      logic [7:0]  window_generation;

      {window_generation, window_device, window_key, window_base} = s6_lane_window[l];

      segment[l][SEG_ADDR_LSB +: 48] = window_base + s6_lane_offset[l];
      segment[l][SEG_LENGTH_LSB +: 22] = s6_lane_length[l];
      segment[l][SEG_KEY_LSB +: 32] = window_key;
      segment[l][SEG_DEVICE_LSB +: 6] = window_device;
      segment[l][SEG_GEN_LSB +: 8] = window_generation;
      segment[l][SEG_FLOW_LSB +: 10] = s6_flow;
      segment[l][SEG_FIRST_BIT] = s6_lane_index[l] == '0;
      segment[l][SEG_LAST_BIT] = s6_lane_index[l] == s6_nseg - SEG_COUNT_WIDTH'(1);
      slot[l] = position + s6_lane_index[l][7:0];
    end
  end

  // Load the A slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= '0;
    end else if (a_load) begin
      a_valid <= s6_lane_valid;
    end else begin
      a_valid <= a_valid & ~lane_move;
    end
  end

  always_ff @(posedge clk) begin
    if (a_load) begin
      a_segment <= segment;
      a_slot <= slot;
      a_weight_sum <= s6_weight_sum;
      a_boundary <= boundary;
    end
  end

endmodule
