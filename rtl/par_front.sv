// Descriptor front end, stages 0 to 5

module par_front
  import par_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_ready,

  // West descriptor port
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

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
  output logic [WINDOW_BANKS-1:0][127:0] s5_window,

  // Counter read
  output logic         cnt_read_valid,
  output logic [9:0]   cnt_read_flow,

  // Configuration access and clearing walk
  input  logic         cfg_req,
  input  logic [1:0]   cfg_table,
  input  logic         cfg_write,
  input  logic [10:0]  cfg_index,
  input  logic [127:0] cfg_wdata,
  output logic         cfg_ack,
  output logic [127:0] cfg_rdata,
  input  logic         cfg_bubble,
  input  logic         clear_active,
  input  logic [7:0]   clear_row
);

  logic         head_valid;
  logic [127:0] head_data;
  logic         head_pop;
  logic         stall;
  logic         s1_valid;
  logic [9:0]   s1_flow;
  logic [15:0]  s1_rank;
  logic [55:0]  s1_offset;
  logic [29:0]  s1_length;
  logic [7:0]   s1_reserved;
  logic [56:0]  s1_last;
  logic         s1_length_zero;
  logic [63:0]  lookup_context;
  logic [63:0]  lookup_weights;
  logic         s2_valid;
  logic         s3_load;
  logic         s4_load;
  logic         s5_load;
  logic [WINDOW_BANKS-1:0][7:0]   bank_row;
  logic [WINDOW_BANKS-1:0]        bank_use;
  logic                           lookup_ack;
  logic [127:0]                   lookup_rdata;
  logic [WINDOW_BANKS-1:0]        bank_ack;
  logic [WINDOW_BANKS-1:0][127:0] bank_rdata;

  par_desc_skid u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_ready (core_ready),
    .cfg_bubble (cfg_bubble),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop)
  );

  par_lookup u_lookup (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_pop       (head_pop),
    .stall          (stall),
    .s2_valid       (s2_valid),
    .s1_valid       (s1_valid),
    .s1_flow        (s1_flow),
    .s1_rank        (s1_rank),
    .s1_offset      (s1_offset),
    .s1_length      (s1_length),
    .s1_reserved    (s1_reserved),
    .s1_last        (s1_last),
    .s1_length_zero (s1_length_zero),
    .lookup_context (lookup_context),
    .lookup_weights (lookup_weights),
    .cfg_req        (cfg_req),
    .cfg_table      (cfg_table),
    .cfg_write      (cfg_write),
    .cfg_index      (cfg_index),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (lookup_ack),
    .cfg_rdata      (lookup_rdata),
    .clear_active   (clear_active),
    .clear_row      (clear_row)
  );

  par_window_index u_index (
    .clk            (clk),
    .rst_n          (rst_n),
    .s1_valid       (s1_valid),
    .s1_flow        (s1_flow),
    .s1_rank        (s1_rank),
    .s1_offset      (s1_offset),
    .s1_length      (s1_length),
    .s1_reserved    (s1_reserved),
    .s1_last        (s1_last),
    .s1_length_zero (s1_length_zero),
    .lookup_context (lookup_context),
    .lookup_weights (lookup_weights),
    .s2_valid       (s2_valid),
    .stall          (stall),
    .s3_load        (s3_load),
    .s4_load        (s4_load),
    .s5_load        (s5_load),
    .bank_row       (bank_row),
    .bank_use       (bank_use),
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
    .s5_win_count   (s5_win_count),
    .s5_weights     (s5_weights),
    .s5_weight_sum  (s5_weight_sum),
    .s5_error       (s5_error),
    .cnt_read_valid (cnt_read_valid),
    .cnt_read_flow  (cnt_read_flow)
  );

  for (genvar b = 0; b < WINDOW_BANKS; b++) begin : g_bank
    par_window_bank #(
      .BANK (b)
    ) u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .s3_load      (s3_load),
      .s3_row       (bank_row[b]),
      .s3_use       (bank_use[b]),
      .s4_load      (s4_load),
      .s5_load      (s5_load),
      .s5_window    (s5_window[b]),
      .cfg_req      (cfg_req),
      .cfg_table    (cfg_table),
      .cfg_write    (cfg_write),
      .cfg_index    (cfg_index),
      .cfg_wdata    (cfg_wdata),
      .cfg_ack      (bank_ack[b]),
      .cfg_rdata    (bank_rdata[b]),
      .clear_active (clear_active),
      .clear_row    (clear_row)
    );
  end

  // Merge the acknowledges of every table unit
  always_comb begin
    cfg_ack = lookup_ack;
    cfg_rdata = lookup_rdata;
    for (int b = 0; b < WINDOW_BANKS; b++) begin
      cfg_ack = cfg_ack | bank_ack[b];
      cfg_rdata = cfg_rdata | bank_rdata[b];
    end
  end

endmodule
