// Peer address resolver

module par
  import par_pkg::*;
#(
  parameter int SPLIT_FANOUT = 4
) (
  // Descriptor port
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  // Release port
  output logic         rel_valid,
  output logic [31:0]  rel_data,

  // Segment ports
  output logic         seg0_valid,
  input  logic         seg0_ready,
  output logic [127:0] seg0_data,
  output logic         seg1_valid,
  input  logic         seg1_ready,
  output logic [127:0] seg1_data,
  output logic         seg2_valid,
  input  logic         seg2_ready,
  output logic [127:0] seg2_data,
  output logic         seg3_valid,
  input  logic         seg3_ready,
  output logic [127:0] seg3_data,
  output logic         seg4_valid,
  input  logic         seg4_ready,
  output logic [127:0] seg4_data,
  output logic         seg5_valid,
  input  logic         seg5_ready,
  output logic [127:0] seg5_data,
  output logic         seg6_valid,
  input  logic         seg6_ready,
  output logic [127:0] seg6_data,
  output logic         seg7_valid,
  input  logic         seg7_ready,
  output logic [127:0] seg7_data,

  // Completion ports
  input  logic         cpl0_valid,
  output logic         cpl0_ready,
  input  logic [31:0]  cpl0_data,
  input  logic         cpl1_valid,
  output logic         cpl1_ready,
  input  logic [31:0]  cpl1_data,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic core_rst_sync_n;
  logic core_rst_fabric_n;
  logic fabric_rst_sync_n;
  logic fabric_rst_core_n;

  // Synchronize each reset in both domains
  par_reset_sync u_core_reset (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .reset_pin_n (core_rst_n),
    .rst_n       (core_rst_sync_n)
  );

  par_reset_sync u_core_reset_fabric (
    .clk         (fabric_clk),
    .test_mode   (test_mode),
    .reset_pin_n (core_rst_n),
    .rst_n       (core_rst_fabric_n)
  );

  par_reset_sync u_fabric_reset (
    .clk         (fabric_clk),
    .test_mode   (test_mode),
    .reset_pin_n (fabric_rst_n),
    .rst_n       (fabric_rst_sync_n)
  );

  par_reset_sync u_fabric_reset_core (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .reset_pin_n (fabric_rst_n),
    .rst_n       (fabric_rst_core_n)
  );

  // Configuration crossing
  logic         cross_req;
  logic         cross_ack;
  logic         cross_write;
  logic         cross_register;
  logic [1:0]   cross_table;
  logic [10:0]  cross_index;
  logic [1:0]   cross_word;
  logic [127:0] cross_wdata;
  logic [31:0]  cross_rdata;
  logic         cross_error;
  logic         core_ready;

  par_ahb_slave u_ahb_slave (
    .clk            (fabric_clk),
    .rst_n          (fabric_rst_sync_n),
    .core_rst_n     (core_rst_fabric_n),
    .reset_pin_n    (fabric_rst_n),
    .core_ready     (core_ready),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .cross_req      (cross_req),
    .cross_ack      (cross_ack),
    .cross_write    (cross_write),
    .cross_register (cross_register),
    .cross_table    (cross_table),
    .cross_index    (cross_index),
    .cross_word     (cross_word),
    .cross_wdata    (cross_wdata),
    .cross_rdata    (cross_rdata),
    .cross_error    (cross_error)
  );

  logic         access_start;
  logic         access_write;
  logic         access_register;
  logic [1:0]   access_table;
  logic [10:0]  access_index;
  logic [1:0]   access_word;
  logic [127:0] access_wdata;
  logic         access_done;
  logic [31:0]  access_rdata;
  logic         access_error;

  par_config_cdc_core u_config_cdc (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .fabric_rst_n    (fabric_rst_core_n),
    .cross_req       (cross_req),
    .cross_ack       (cross_ack),
    .cross_write     (cross_write),
    .cross_register  (cross_register),
    .cross_table     (cross_table),
    .cross_index     (cross_index),
    .cross_word      (cross_word),
    .cross_wdata     (cross_wdata),
    .cross_rdata     (cross_rdata),
    .cross_error     (cross_error),
    .access_start    (access_start),
    .access_write    (access_write),
    .access_register (access_register),
    .access_table    (access_table),
    .access_index    (access_index),
    .access_word     (access_word),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_error    (access_error)
  );

  // Core configuration
  logic                   cfg_req;
  logic [1:0]             cfg_table;
  logic                   cfg_write;
  logic [10:0]            cfg_index;
  logic [127:0]           cfg_wdata;
  logic                   cfg_ack;
  logic [127:0]           cfg_rdata;
  logic                   cfg_bubble;
  logic                   clear_active;
  logic [7:0]             clear_row;
  logic [COUNT_WIDTH-1:0] count_limit;
  logic                   underflow_event;
  logic [9:0]             underflow_flow;

  par_config #(
    .SPLIT_FANOUT (SPLIT_FANOUT)
  ) u_config (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .access_start    (access_start),
    .access_write    (access_write),
    .access_register (access_register),
    .access_table    (access_table),
    .access_index    (access_index),
    .access_word     (access_word),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .cfg_req         (cfg_req),
    .cfg_table       (cfg_table),
    .cfg_write       (cfg_write),
    .cfg_index       (cfg_index),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .cfg_bubble      (cfg_bubble),
    .clear_active    (clear_active),
    .clear_row       (clear_row),
    .core_ready      (core_ready),
    .count_limit     (count_limit),
    .underflow_event (underflow_event),
    .underflow_flow  (underflow_flow)
  );

  // Descriptor front end, stages 0 to 5
  logic                                s5_valid;
  logic                                s5_ready;
  logic [9:0]                          s5_flow;
  logic [55:0]                         s5_offset;
  logic [29:0]                         s5_length;
  logic [7:0]                          s5_reserved;
  logic [5:0]                          s5_span_log2;
  logic [5:0]                          s5_g_log2;
  logic [SEG_COUNT_WIDTH-1:0]          s5_nseg;
  logic [10:0]                         s5_win_first;
  logic [3:0]                          s5_win_count;
  logic [63:0]                         s5_weights;
  logic [10:0]                         s5_weight_sum;
  logic [3:0]                          s5_error;
  logic [WINDOW_BANKS-1:0][127:0]      s5_window;
  logic                                cnt_read_valid;
  logic [9:0]                          cnt_read_flow;

  par_front u_front (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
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
    .s5_window      (s5_window),
    .cnt_read_valid (cnt_read_valid),
    .cnt_read_flow  (cnt_read_flow),
    .cfg_req        (cfg_req),
    .cfg_table      (cfg_table),
    .cfg_write      (cfg_write),
    .cfg_index      (cfg_index),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .cfg_bubble     (cfg_bubble),
    .clear_active   (clear_active),
    .clear_row      (clear_row)
  );

  // Splitter to segment ports, stages 6 to 9
  logic                       admit_valid;
  logic [9:0]                 admit_flow;
  logic [SEG_COUNT_WIDTH-1:0] admit_nseg;
  logic                       admit_ok;
  logic [7:0]                 admit_position;
  logic                       admit_fire;
  logic                       admit_drop;
  logic                       reject_valid;
  logic [9:0]                 reject_flow;
  logic [3:0]                 reject_code;
  logic                       release_room;
  logic [PATHS-1:0]           seg_valid;
  logic [PATHS-1:0]           seg_ready;
  logic [PATHS-1:0][127:0]    seg_data;

  par_back #(
    .SPLIT_FANOUT (SPLIT_FANOUT)
  ) u_back (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .core_ready     (core_ready),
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
    .s5_window      (s5_window),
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
    .seg_valid      (seg_valid),
    .seg_ready      (seg_ready),
    .seg_data       (seg_data)
  );

  // Flow counters, completions and releases
  par_flow_counters u_flow_counters (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .core_ready      (core_ready),
    .clear_active    (clear_active),
    .clear_row       (clear_row),
    .count_limit     (count_limit),
    .cnt_read_valid  (cnt_read_valid),
    .cnt_read_flow   (cnt_read_flow),
    .admit_valid     (admit_valid),
    .admit_flow      (admit_flow),
    .admit_nseg      (admit_nseg),
    .admit_ok        (admit_ok),
    .admit_position  (admit_position),
    .admit_fire      (admit_fire),
    .admit_drop      (admit_drop),
    .reject_valid    (reject_valid),
    .reject_flow     (reject_flow),
    .reject_code     (reject_code),
    .release_room    (release_room),
    .cpl0_valid      (cpl0_valid),
    .cpl0_ready      (cpl0_ready),
    .cpl0_data       (cpl0_data),
    .cpl1_valid      (cpl1_valid),
    .cpl1_ready      (cpl1_ready),
    .cpl1_data       (cpl1_data),
    .rel_valid       (rel_valid),
    .rel_data        (rel_data),
    .underflow_event (underflow_event),
    .underflow_flow  (underflow_flow)
  );

  // Segment ports in path order
  assign seg_ready = {seg7_ready, seg6_ready, seg5_ready, seg4_ready, seg3_ready, seg2_ready, seg1_ready, seg0_ready};

  assign seg0_valid = seg_valid[0];
  assign seg1_valid = seg_valid[1];
  assign seg2_valid = seg_valid[2];
  assign seg3_valid = seg_valid[3];
  assign seg4_valid = seg_valid[4];
  assign seg5_valid = seg_valid[5];
  assign seg6_valid = seg_valid[6];
  assign seg7_valid = seg_valid[7];

  assign seg0_data = seg_data[0];
  assign seg1_data = seg_data[1];
  assign seg2_data = seg_data[2];
  assign seg3_data = seg_data[3];
  assign seg4_data = seg_data[4];
  assign seg5_data = seg_data[5];
  assign seg6_data = seg_data[6];
  assign seg7_data = seg_data[7];

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
