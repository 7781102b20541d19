// Collective engine model for par: descriptor source

`timescale 1ns/1ps

module par_tb_engine (
  input  logic         core_clk,
  output logic         desc_valid,
  output logic [127:0] desc_data,
  input  logic         desc_ready
);

  bit           model_reset = 1'b1;
  int           gap_percent = 0;
  logic [127:0] queue [$];
  longint       sent = 0;

  initial begin
    desc_valid = 1'b0;
    desc_data = '0;
  end

  function automatic void push(input logic [127:0] descriptor);
    queue.push_back(descriptor);
  endfunction

  function automatic int owed();
    return queue.size() + int'(desc_valid);
  endfunction

  always @(posedge core_clk) begin
    if (model_reset) begin
      desc_valid <= 1'b0;
      queue.delete();
    end else begin
      if (desc_valid && desc_ready) sent++;

      // Hold a descriptor until it is taken, then offer the next
      if (!desc_valid || desc_ready) begin
        if (queue.size() != 0 && ($urandom % 100) >= gap_percent) begin
          desc_valid <= 1'b1;
          desc_data <= queue.pop_front();
        end else begin
          desc_valid <= 1'b0;
        end
      end
    end
  end

endmodule
