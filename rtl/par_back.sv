// Splitter to segment ports

module par_back
  import par_pkg::*;
#(
  parameter int SPLIT_FANOUT = 4
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     core_ready,

  input  logic                                     s5_valid,
  output logic                                     s5_ready,
  input  logic [9:0]                               s5_flow,
  input  logic [55:0]                              s5_offset,
  input  logic [29:0]                              s5_length,
  input  logic [7:0]                               s5_reserved,
  input  logic [5:0]                               s5_span_log2,
  input  logic [5:0]                               s5_g_log2,
  input  logic [SEG_COUNT_WIDTH-1:0]               s5_nseg,
  input  logic [10:0]                              s5_win_first,
  input  logic [3:0]                               s5_win_count,
  input  logic [63:0]                              s5_weights,
  input  logic [10:0]                              s5_weight_sum,
  input  logic [3:0]                               s5_error,
  input  logic [WINDOW_BANKS-1:0][127:0]           s5_window,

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

  output logic [PATHS-1:0]                         seg_valid,
  input  logic [PATHS-1:0]                         seg_ready,
  output logic [PATHS-1:0][127:0]                  seg_data
);

  localparam int F = SPLIT_FANOUT;

  logic                                s6_valid;
  logic                                s6_ready;
  logic                                s6_first_group;
  logic                                s6_last_group;
  logic [3:0]                          s6_error;
  logic [9:0]                          s6_flow;
  logic [SEG_COUNT_WIDTH-1:0]          s6_nseg;
  logic [63:0]                         s6_weights;
  logic [10:0]                         s6_weight_sum;
  logic [F-1:0]                        s6_lane_valid;
  logic [F-1:0][SEG_COUNT_WIDTH-1:0]   s6_lane_index;
  logic [F-1:0][47:0]                  s6_lane_offset;
  logic [F-1:0][21:0]                  s6_lane_length;
  logic [F-1:0][93:0]                  s6_lane_window;

  logic [F-1:0]                        a_valid;
  logic [F-1:0][127:0]                 a_segment;
  logic [F-1:0][7:0]                   a_slot;
  logic [10:0]                         a_weight_sum;
  logic [PATHS-2:0][10:0]              a_boundary;
  logic                                a_load;
  logic [F-1:0]                        lane_move;

  logic [F-1:0][127:0]                 lane_segment;
  logic [PATHS-1:0]                    grant_valid;
  logic [PATHS-1:0][F-1:0]             grant_lane;
  logic [PATHS-1:0]                    credit_return;
  logic [PATHS-1:0]                    queue_write;
  logic [PATHS-1:0][127:0]             queue_data;

  // Cut chunks into groups
  par_splitter #(
    .SPLIT_FANOUT (SPLIT_FANOUT)
  ) u_splitter (
    .clk            (clk),
    .rst_n          (rst_n),
    .s5_valid       (s5_valid),
    .s5_ready       (s5_ready),
    .s5_flow        (s5_flow),
    .s5_offset      (s5_offset),
    .s5_length      (s5_length),
    .s5_reserved    (s5_reserved),
    .s5_span_log2   (s5_span_log2),
    .s5_g_log2      (s5_g_log2),
    .s5_nseg        (s5_nseg),
    .s5_win_first   (s5_win_first),
    .s5_window      (s5_window),
    .s5_win_count   (s5_win_count),
    .s5_weights     (s5_weights),
    .s5_weight_sum  (s5_weight_sum),
    .s5_error       (s5_error),
    .s6_valid       (s6_valid),
    .s6_ready       (s6_ready),
    .s6_first_group (s6_first_group),
    .s6_last_group  (s6_last_group),
    .s6_error       (s6_error),
    .s6_flow        (s6_flow),
    .s6_nseg        (s6_nseg),
    .s6_weights     (s6_weights),
    .s6_weight_sum  (s6_weight_sum),
    .s6_lane_valid  (s6_lane_valid),
    .s6_lane_index  (s6_lane_index),
    .s6_lane_offset (s6_lane_offset),
    .s6_lane_length (s6_lane_length),
    .s6_lane_window (s6_lane_window)
  );

  // Admit groups into the A slots
  par_admit #(
    .SPLIT_FANOUT (SPLIT_FANOUT)
  ) u_admit (
    .clk            (clk),
    .rst_n          (rst_n),
    .s6_valid       (s6_valid),
    .s6_ready       (s6_ready),
    .s6_first_group (s6_first_group),
    .s6_last_group  (s6_last_group),
    .s6_error       (s6_error),
    .s6_flow        (s6_flow),
    .s6_nseg        (s6_nseg),
    .s6_weights     (s6_weights),
    .s6_weight_sum  (s6_weight_sum),
    .s6_lane_valid  (s6_lane_valid),
    .s6_lane_index  (s6_lane_index),
    .s6_lane_offset (s6_lane_offset),
    .s6_lane_length (s6_lane_length),
    .s6_lane_window (s6_lane_window),
    .admit_valid    (admit_valid),
    .admit_flow     (admit_flow),
    .admit_nseg     (admit_nseg),
    .admit_ok       (admit_ok),
    .admit_position (admit_position),
    .admit_fire     (admit_fire),
    .admit_drop     (admit_drop),
    .reject_valid   (reject_valid),
    .reject_flow    (reject_flow),
    .reject_code    (reject_code),
    .release_room   (release_room),
    .a_valid        (a_valid),
    .a_segment      (a_segment),
    .a_slot         (a_slot),
    .a_weight_sum   (a_weight_sum),
    .a_boundary     (a_boundary),
    .a_load         (a_load),
    .lane_move      (lane_move)
  );

  // Choose paths and grant lanes
  par_lanes #(
    .SPLIT_FANOUT (SPLIT_FANOUT)
  ) u_lanes (
    .clk           (clk),
    .rst_n         (rst_n),
    .a_valid       (a_valid),
    .a_segment     (a_segment),
    .a_slot        (a_slot),
    .a_weight_sum  (a_weight_sum),
    .a_boundary    (a_boundary),
    .a_load        (a_load),
    .lane_move     (lane_move),
    .lane_segment  (lane_segment),
    .grant_valid   (grant_valid),
    .grant_lane    (grant_lane),
    .credit_return (credit_return)
  );

  // Route granted lanes to the ports
  par_crossbar #(
    .SPLIT_FANOUT (SPLIT_FANOUT)
  ) u_crossbar (
    .lane_segment (lane_segment),
    .grant_valid  (grant_valid),
    .grant_lane   (grant_lane),
    .queue_write  (queue_write),
    .queue_data   (queue_data)
  );

  // Queue each port
  for (genvar p = 0; p < PATHS; p++) begin : g_port
    par_port_queue u_port_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .core_ready    (core_ready),
      .write_valid   (queue_write[p]),
      .write_data    (queue_data[p]),
      .seg_valid     (seg_valid[p]),
      .seg_ready     (seg_ready[p]),
      .seg_data      (seg_data[p]),
      .credit_return (credit_return[p])
    );
  end

endmodule
