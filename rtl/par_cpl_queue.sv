// Completion queue of one port

module par_cpl_queue
  import par_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        release_room,

  input  logic        cpl_valid,
  output logic        cpl_ready,
  input  logic [31:0] cpl_data,

  output logic        head_valid,
  output logic [9:0]  head_flow,
  output logic [21:0] head_count,
  output logic        head_owed,
  output logic        head_owed_next,
  input  logic        head_pop
);

  localparam int DEPTH = CPL_QUEUE_DEPTH;
  localparam int WAIT_WIDTH = $clog2(CPL_WAIT_LIMIT + 1);
  localparam logic [WAIT_WIDTH-1:0] WAIT_LIMIT = WAIT_WIDTH'(CPL_WAIT_LIMIT);

  logic [31:0]      entry [DEPTH];
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] occupied_after_pop;
  logic [DEPTH-1:0] occupied_next;
  logic [DEPTH-1:0] write_slot;
  logic             push;
  logic [WAIT_WIDTH-1:0] wait_cycles;

  assign push = cpl_valid & cpl_ready;

  // Shift down on pop, then push into the lowest free entry
  always_comb begin
    occupied_after_pop = head_pop ? (occupied >> 1) : occupied;
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        write_slot[i] = push & ~occupied_after_pop[i];
      end else begin
        write_slot[i] = push & ~occupied_after_pop[i] & occupied_after_pop[i-1];
      end
    end
    occupied_next = occupied_after_pop | write_slot;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_slot[i]) begin
        entry[i] <= cpl_data;
      end else if (head_pop) begin
        if (i < DEPTH - 1) begin
          entry[i] <= entry[i+1];
        end
      end
    end
  end

  // Occupancy and flopped ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      cpl_ready <= 1'b0;
    end else begin
      occupied <= occupied_next;
      cpl_ready <= core_ready & release_room & ~occupied_next[DEPTH-1];
    end
  end

  // Count the cycles that the head has waited for its bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_cycles <= '0;
    end else if (head_pop || !head_valid) begin
      wait_cycles <= '0;
    end else if (wait_cycles != WAIT_LIMIT) begin
      wait_cycles <= wait_cycles + 1'b1;
    end
  end

  assign head_valid = occupied[0];
  assign head_flow = entry[0][CPL_FLOW_LSB +: 10];
  assign head_count = entry[0][CPL_COUNT_LSB +: 22];
  assign head_owed = wait_cycles == WAIT_LIMIT;

  // Owed in the next cycle unless the head is popped now
  assign head_owed_next = head_valid & (wait_cycles >= WAIT_LIMIT - 1'b1);

endmodule
