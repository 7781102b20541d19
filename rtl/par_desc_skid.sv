// Descriptor input skid buffer

module par_desc_skid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_ready,
  input  logic         cfg_bubble,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  output logic         head_valid,
  output logic [127:0] head_data,
  input  logic         head_pop
);

  logic [127:0] entry_data [2];
  logic [1:0]   entry_valid;
  logic         write_pointer;
  logic         read_pointer;
  logic         push;
  logic         full;
  logic         empty;
  logic         ready_after_push;
  logic         ready_without_push;

  assign push = desc_valid & desc_ready;

  // Capture the pins without logic in front of the data
  always_ff @(posedge clk) begin
    if (push && !write_pointer) begin
      entry_data[0] <= desc_data;
    end
    if (push && write_pointer) begin
      entry_data[1] <= desc_data;
    end
  end

  // Present the oldest entry
  assign head_valid = entry_valid[read_pointer];
  assign head_data = entry_data[read_pointer];

  // Precompute readiness for both cases of the late desc_valid
  assign full = &entry_valid;
  assign empty = ~|entry_valid;
  assign ready_without_push = !full | head_pop;
  assign ready_after_push = empty | (head_pop & !full);

  // Track occupancy and the registered ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      if (push) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
      if (head_pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
      desc_ready <= core_ready & !cfg_bubble & (push ? ready_after_push : ready_without_push);
    end
  end

endmodule
