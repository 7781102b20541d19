// Segment port queue

module par_port_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_ready,

  input  logic         write_valid,
  input  logic [127:0] write_data,

  output logic         seg_valid,
  input  logic         seg_ready,
  output logic [127:0] seg_data,
  output logic         credit_return
);

  logic         head_valid;
  logic         middle_valid;
  logic         tail_valid;
  logic [127:0] middle_data;
  logic [127:0] tail_data;
  logic         pop;

  // Drive the port from the head register
  assign seg_valid = head_valid && core_ready;

  // Keep seg_ready on the load enables only
  // The ready pin arrives late in the cycle, so every data select below is
  // settled from registers and the write port before it comes.
  assign pop = seg_valid && seg_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (!head_valid || pop) begin
      head_valid <= middle_valid || write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || pop) begin
      seg_data <= middle_valid ? middle_data : write_data;
    end
  end

  // Shift the entries behind the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
    end else if (pop) begin
      middle_valid <= tail_valid || (middle_valid && write_valid);
    end else if (!middle_valid) begin
      middle_valid <= head_valid && write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!middle_valid || pop) begin
      middle_data <= tail_valid ? tail_data : write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
    end else if (pop) begin
      tail_valid <= tail_valid && write_valid;
    end else if (!tail_valid) begin
      tail_valid <= middle_valid && write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      tail_data <= write_data;
    end
  end

  // Return a credit for each transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= pop;
    end
  end

endmodule
