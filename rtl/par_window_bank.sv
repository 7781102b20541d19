// Window table bank

module par_window_bank
  import par_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Chunk reads
  input  logic         s3_load,
  input  logic [7:0]   s3_row,
  input  logic         s3_use,
  input  logic         s4_load,
  input  logic         s5_load,
  output logic [127:0] s5_window,

  // Configuration access and clearing walk
  input  logic         cfg_req,
  input  logic [1:0]   cfg_table,
  input  logic         cfg_write,
  input  logic [10:0]  cfg_index,
  input  logic [127:0] cfg_wdata,
  output logic         cfg_ack,
  output logic [127:0] cfg_rdata,
  input  logic         clear_active,
  input  logic [7:0]   clear_row
);

  logic [7:0]   row;
  logic         use_bank;
  logic         s4_use;
  logic         s4_fresh;
  logic [127:0] s4_hold;
  logic         chunk_read;
  logic         pending;
  logic         serve;
  logic         ack;
  logic         enable;
  logic         write;
  logic [7:0]   address;
  logic [127:0] write_data;
  logic [127:0] read_data;
  logic         hold_enable;
  logic         hold_clk;
  logic         window_enable;
  logic         window_clk;

  // Load the address flops beside the bank
  always_ff @(posedge clk) begin
    if (s3_load) begin
      row <= s3_row;
      use_bank <= s3_use;
    end
    if (s4_load) begin
      s4_use <= use_bank;
    end
  end

  // Arbitrate the macro, chunk reads first
  assign chunk_read = s4_load & use_bank;
  assign pending = cfg_req & (cfg_table == TABLE_WINDOW) & (cfg_index[2:0] == 3'(BANK)) & !ack;
  assign serve = pending & !chunk_read & !clear_active;
  assign enable = chunk_read | serve | clear_active;
  assign write = clear_active | (serve & cfg_write);

  always_comb begin
    if (clear_active) begin
      address = clear_row;
    end else if (chunk_read) begin
      address = row;
    end else begin
      address = cfg_index[10:3];
    end
  end

  // Write zero during the clearing walk
  assign write_data = clear_active ? '0 : cfg_wdata;

  par_sram_256x128 u_macro (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // Acknowledge a served access in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
      s4_fresh <= 1'b0;
    end else begin
      ack <= serve;
      s4_fresh <= chunk_read;
    end
  end

  assign cfg_ack = ack;
  assign cfg_rdata = read_data & {128{ack}};

  // Keep the read of a stalled stage 4
  assign hold_enable = s4_fresh & !s5_load;

  par_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    s4_hold <= read_data;
  end

  // Register the entry for stage 5
  assign window_enable = s5_load & s4_use;

  par_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    s5_window <= s4_fresh ? read_data : s4_hold;
  end

endmodule
