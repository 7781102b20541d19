// Configuration crossing, core side

module par_config_cdc_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fabric_rst_n,

  input  logic         cross_req,
  output logic         cross_ack,
  input  logic         cross_write,
  input  logic         cross_register,
  input  logic [1:0]   cross_table,
  input  logic [10:0]  cross_index,
  input  logic [1:0]   cross_word,
  input  logic [127:0] cross_wdata,
  output logic [31:0]  cross_rdata,
  output logic         cross_error,

  output logic         access_start,
  output logic         access_write,
  output logic         access_register,
  output logic [1:0]   access_table,
  output logic [10:0]  access_index,
  output logic [1:0]   access_word,
  output logic [127:0] access_wdata,
  input  logic         access_done,
  input  logic [31:0]  access_rdata,
  input  logic         access_error
);

  logic req_sync;
  logic busy;
  logic abandon;
  logic take;

  // Synchronize the request
  par_sync u_req_sync (
    .clk (clk),
    .d   (cross_req),
    .q   (req_sync)
  );

  assign take = req_sync && !busy && !cross_ack && fabric_rst_n;

  // Capture the request data once the synchronized request is seen
  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= cross_write;
      access_register <= cross_register;
      access_table <= cross_table;
      access_index <= cross_index;
      access_word <= cross_word;
      access_wdata <= cross_wdata;
    end
  end

  // Track the access that the configuration logic serves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_start <= 1'b0;
      busy <= 1'b0;
    end else begin
      access_start <= take;
      if (take) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end
    end
  end

  // Finish an access that a fabric reset abandoned, but never answer it
  always_ff @(posedge clk) begin
    if (!rst_n || access_done) begin
      abandon <= 1'b0;
    end else if (busy && !fabric_rst_n) begin
      abandon <= 1'b1;
    end
  end

  // Acknowledge, and hold the answer until the request drops
  always_ff @(posedge clk) begin
    if (!rst_n || !fabric_rst_n) begin
      cross_ack <= 1'b0;
    end else if (access_done && !abandon) begin
      cross_ack <= 1'b1;
    end else if (!req_sync) begin
      cross_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_done) begin
      cross_rdata <= access_rdata;
      cross_error <= access_error;
    end
  end

endmodule
