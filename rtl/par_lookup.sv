// Context and path weight lookup

module par_lookup
  import par_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Stage 0 head
  input  logic         head_valid,
  input  logic [127:0] head_data,
  output logic         head_pop,

  // Stage 1 chunk
  input  logic         stall,
  input  logic         s2_valid,
  output logic         s1_valid,
  output logic [9:0]   s1_flow,
  output logic [15:0]  s1_rank,
  output logic [55:0]  s1_offset,
  output logic [29:0]  s1_length,
  output logic [7:0]   s1_reserved,
  output logic [56:0]  s1_last,
  output logic         s1_length_zero,
  output logic [63:0]  lookup_context,
  output logic [63:0]  lookup_weights,

  // Configuration access and clearing walk
  input  logic         cfg_req,
  input  logic [1:0]   cfg_table,
  input  logic         cfg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [10:0]  cfg_index,
  input  logic [127:0] cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic         cfg_ack,
  output logic [127:0] cfg_rdata,
  input  logic         clear_active,
  input  logic [7:0]   clear_row
);

  localparam int WEIGHT_MACROS = FLOWS / 256;

  logic [7:0]  head_comm;
  logic [9:0]  head_flow;
  logic [55:0] head_offset;
  logic [29:0] head_length;
  logic [56:0] head_last;
  logic        s1_move;
  logic        s1_fresh;
  logic [63:0] s1_hold_context;
  logic [63:0] s1_hold_weights;

  logic        context_chunk;
  logic        context_pending;
  logic        context_serve;
  logic        context_ack;
  logic        context_enable;
  logic        context_write;
  logic [7:0]  context_address;
  logic [63:0] context_wdata;
  logic [63:0] context_rdata;

  logic [WEIGHT_MACROS-1:0]       weight_chunk;
  logic [WEIGHT_MACROS-1:0]       weight_pending;
  logic [WEIGHT_MACROS-1:0]       weight_serve;
  logic [WEIGHT_MACROS-1:0]       weight_ack;
  logic [WEIGHT_MACROS-1:0]       weight_enable;
  logic [WEIGHT_MACROS-1:0][7:0]  weight_address;
  logic [WEIGHT_MACROS-1:0][63:0] weight_rdata;
  logic [63:0]                    weight_selected;
  logic [63:0]                    weight_ack_rdata;

  // Split the head descriptor
  assign head_comm = head_data[DESC_COMM_LSB +: 8];
  assign head_flow = head_data[DESC_FLOW_LSB +: 10];
  assign head_offset = head_data[DESC_OFFSET_LSB +: 56];
  assign head_length = head_data[DESC_LENGTH_LSB +: 30];

  // Find the chunk's last byte one cycle early
  assign head_last = {1'b0, head_offset} + {27'd0, head_length} - 57'd1;

  // Advance into stage 1 when it is empty or nothing downstream stalls
  assign head_pop = head_valid & (!s1_valid | !stall);
  assign s1_move = s1_valid & (!s2_valid | !stall);

  // Load stage 1
  always_ff @(posedge clk) begin
    if (head_pop) begin
      s1_flow <= head_flow;
      s1_rank <= head_data[DESC_RANK_LSB +: 16];
      s1_offset <= head_offset;
      s1_length <= head_length;
      s1_reserved <= head_data[DESC_RESERVED_LSB +: 8];
      s1_last <= head_last;
      s1_length_zero <= head_length == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_fresh <= 1'b0;
    end else begin
      if (head_pop) begin
        s1_valid <= 1'b1;
      end else if (s1_move) begin
        s1_valid <= 1'b0;
      end
      s1_fresh <= head_pop;
    end
  end

  // Keep the macro outputs of a stalled stage 1
  always_ff @(posedge clk) begin
    if (s1_fresh && !s1_move) begin
      s1_hold_context <= context_rdata;
      s1_hold_weights <= weight_selected;
    end
  end

  assign weight_selected = weight_rdata[s1_flow[9:8]];
  assign lookup_context = s1_fresh ? context_rdata : s1_hold_context;
  assign lookup_weights = s1_fresh ? weight_selected : s1_hold_weights;

  // Arbitrate the context macro
  assign context_chunk = head_pop;
  assign context_pending = cfg_req & (cfg_table == TABLE_CONTEXT) & !context_ack;
  assign context_serve = context_pending & !context_chunk & !clear_active;
  assign context_enable = context_chunk | context_serve | clear_active;
  assign context_write = clear_active | (context_serve & cfg_write);

  always_comb begin
    if (clear_active) begin
      context_address = clear_row;
    end else if (context_chunk) begin
      context_address = head_comm;
    end else begin
      context_address = cfg_index[7:0];
    end
  end

  // Write zero during the clearing walk
  assign context_wdata = clear_active ? '0 : cfg_wdata[63:0];

  par_sram_256x64 u_context (
    .clk        (clk),
    .enable     (context_enable),
    .write      (context_write),
    .address    (context_address),
    .write_data (context_wdata),
    .read_data  (context_rdata)
  );

  // Arbitrate each weight macro
  for (genvar m = 0; m < WEIGHT_MACROS; m++) begin : g_weights
    assign weight_chunk[m] = head_pop & (head_flow[9:8] == m);
    assign weight_pending[m] = cfg_req & (cfg_table == TABLE_WEIGHTS) & (cfg_index[9:8] == m) & !weight_ack[m];
    assign weight_serve[m] = weight_pending[m] & !weight_chunk[m];
    assign weight_enable[m] = weight_chunk[m] | weight_serve[m];
    assign weight_address[m] = weight_chunk[m] ? head_flow[7:0] : cfg_index[7:0];

    par_sram_256x64 u_weights (
      .clk        (clk),
      .enable     (weight_enable[m]),
      .write      (weight_serve[m] & cfg_write),
      .address    (weight_address[m]),
      .write_data (cfg_wdata[63:0]),
      .read_data  (weight_rdata[m])
    );
  end

  // Acknowledge a served access in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_ack <= 1'b0;
      weight_ack <= '0;
    end else begin
      context_ack <= context_serve;
      weight_ack <= weight_serve;
    end
  end

  always_comb begin
    weight_ack_rdata = '0;
    for (int m = 0; m < WEIGHT_MACROS; m++) begin
      weight_ack_rdata = weight_ack_rdata | (weight_rdata[m] & {64{weight_ack[m]}});
    end
  end

  assign cfg_ack = context_ack | (|weight_ack);
  assign cfg_rdata = {64'd0, (context_rdata & {64{context_ack}}) | weight_ack_rdata};

endmodule
