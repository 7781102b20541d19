// AHB-Lite configuration slave

module par_ahb_slave
  import par_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         reset_pin_n,
  input  logic         core_ready,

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

  output logic         cross_req,
  input  logic         cross_ack,
  output logic         cross_write,
  output logic         cross_register,
  output logic [1:0]   cross_table,
  output logic [10:0]  cross_index,
  output logic [1:0]   cross_word,
  output logic [127:0] cross_wdata,
  input  logic [31:0]  cross_rdata,
  input  logic         cross_error
);

  typedef enum logic [1:0] {
    REGION_CONTEXT,
    REGION_WEIGHTS,
    REGION_WINDOW,
    REGION_REGISTER
  } region_t;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DECIDE,
    STATE_WAIT,
    STATE_ERROR
  } state_t;

  logic        ack_sync;
  logic        core_ready_sync;
  logic        accept;
  logic        held;
  logic        address_bad;
  region_t     address_region;
  state_t      state;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [14:2] addr_q;
  logic        write_q;
  logic        bad_q;
  region_t     region_q;
  logic        last_word;
  logic        staged_write;
  logic        reject;
  logic        cross_free;
  logic [31:0] stage_context;
  logic [31:0] stage_weights;
  logic [95:0] stage_window;
  logic [10:0] entry_index;
  logic [1:0]  entry_word;
  logic [1:0]  entry_table;
  logic [127:0] entry_data;

  // Synchronize the core's answers
  par_sync u_ack_sync (
    .clk (clk),
    .d   (cross_ack),
    .q   (ack_sync)
  );

  par_sync u_ready_sync (
    .clk (clk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  // Decode the address phase
  assign accept = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_comb begin
    address_region = REGION_REGISTER;
    address_bad = 1'b0;
    if (ahb_haddr[15:11] == ADDR_CONTEXT_BASE[15:11]) begin
      address_region = REGION_CONTEXT;
    end else if (ahb_haddr[15:14] == 2'b00 && ahb_haddr[13] != ahb_haddr[12]) begin
      address_region = REGION_WEIGHTS;
    end else if (ahb_haddr[15] == ADDR_WINDOW_BASE[15]) begin
      address_region = REGION_WINDOW;
    end else if (ahb_haddr[15:4] != ADDR_LIMIT[15:4]) begin
      address_bad = 1'b1;
    end
    if (ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0) begin
      address_bad = 1'b1;
    end
  end

  // Capture the address phase, with no reset so that a transfer during reset is kept
  always_ff @(posedge clk) begin
    if (accept) begin
      addr_q <= ahb_haddr[14:2];
      write_q <= ahb_hwrite;
      bad_q <= address_bad;
      region_q <= address_region;
    end
  end

  // Locate the entry and word
  always_comb begin
    entry_index = {3'd0, addr_q[10:3]};
    entry_word = {1'b0, addr_q[2]};
    entry_table = TABLE_CONTEXT;
    last_word = addr_q[2];
    entry_data = {64'd0, ahb_hwdata, stage_context};
    case (region_q)
      REGION_WEIGHTS: begin
        entry_index = {1'b0, ~addr_q[12], addr_q[11:3]};
        entry_table = TABLE_WEIGHTS;
        entry_data = {64'd0, ahb_hwdata, stage_weights};
      end
      REGION_WINDOW: begin
        entry_index = addr_q[14:4];
        entry_word = addr_q[3:2];
        entry_table = TABLE_WINDOW;
        last_word = (addr_q[3:2] == 2'd3);
        entry_data = {ahb_hwdata, stage_window};
      end
      REGION_REGISTER: begin
        entry_word = addr_q[3:2];
        entry_data = {96'd0, ahb_hwdata};
      end
      default: begin
      end
    endcase
  end

  assign staged_write = write_q && region_q != REGION_REGISTER && !last_word;
  assign reject = bad_q || !core_ready_sync || !core_rst_n;
  assign cross_free = !cross_req && !ack_sync;

  // Keep a transfer taken before the reset ends until it can be served
  assign held = accept || (state == STATE_DECIDE && !ahb_hready);

  // Sequence the data phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= held ? STATE_DECIDE : STATE_IDLE;
      hreadyout_q <= !held;
      hresp_q <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          state <= accept ? STATE_DECIDE : STATE_IDLE;
          hreadyout_q <= !accept;
          hresp_q <= 1'b0;
        end
        STATE_DECIDE: begin
          if (reject) begin
            state <= STATE_ERROR;
            hresp_q <= 1'b1;
          end else if (staged_write) begin
            state <= STATE_IDLE;
            hreadyout_q <= 1'b1;
          end else if (cross_free) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (!core_rst_n) begin
            state <= STATE_ERROR;
            hresp_q <= 1'b1;
          end else if (ack_sync) begin
            state <= cross_error ? STATE_ERROR : STATE_IDLE;
            hreadyout_q <= !cross_error;
            hresp_q <= cross_error;
          end
        end
        STATE_ERROR: begin
          state <= STATE_IDLE;
          hreadyout_q <= 1'b1;
        end
      endcase
    end
  end

  // Raise and drop the crossing request
  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      cross_req <= 1'b0;
    end else if (state == STATE_DECIDE && !reject && !staged_write && cross_free) begin
      cross_req <= 1'b1;
    end else if (ack_sync) begin
      cross_req <= 1'b0;
    end
  end

  // Hold the request data while the request is up
  always_ff @(posedge clk) begin
    if (state == STATE_DECIDE && cross_free) begin
      cross_write <= write_q;
      cross_register <= (region_q == REGION_REGISTER);
      cross_table <= entry_table;
      cross_index <= entry_index;
      cross_word <= entry_word;
      cross_wdata <= entry_data;
    end
  end

  // Stage the leading words of each table entry
  always_ff @(posedge clk) begin
    if (state == STATE_DECIDE && !reject && staged_write) begin
      case (region_q)
        REGION_CONTEXT: stage_context <= ahb_hwdata;
        REGION_WEIGHTS: stage_weights <= ahb_hwdata;
        default: begin
          case (addr_q[3:2])
            2'd0: stage_window[31:0] <= ahb_hwdata;
            2'd1: stage_window[63:32] <= ahb_hwdata;
            default: stage_window[95:64] <= ahb_hwdata;
          endcase
        end
      endcase
    end
  end

  // Take the read data when the core answers
  always_ff @(posedge clk) begin
    if (state == STATE_WAIT && ack_sync) begin
      hrdata_q <= cross_rdata;
    end
  end

  // Drive the bus
  assign ahb_hrdata = hrdata_q;

  // Force an idle OKAY response while the fabric reset pin is low, as AHB-Lite requires
  assign ahb_hreadyout = hreadyout_q || !reset_pin_n;
  assign ahb_hresp = hresp_q && reset_pin_n;

endmodule
