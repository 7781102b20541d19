// Release queue

module par_release_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  input  logic        push0_valid,
  input  logic [14:0] push0_entry,
  input  logic        push1_valid,
  input  logic [14:0] push1_entry,
  input  logic        push2_valid,
  input  logic [14:0] push2_entry,
  input  logic [1:0]  claim_count,
  output logic        release_room,

  output logic        rel_valid,
  output logic [31:0] rel_data
);

  localparam int DEPTH = 8;
  localparam int PUSHES = 3;
  localparam logic [4:0] ROOM_LIMIT = 5'(DEPTH - PUSHES);

  logic [14:0] entry [DEPTH];
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [3:0]  fill;
  logic [1:0]  claim_last;
  logic [1:0]  claim_before;
  logic        pop;
  logic [2:0]  slot1;
  logic [2:0]  slot2;
  logic [1:0]  push_count;
  logic [3:0]  fill_next;
  logic [4:0]  reserved;

  // Send one entry a cycle once the core is ready
  assign pop = core_ready & (fill != 4'd0);

  // Compact the pushes in port 0, port 1, reject order
  assign slot1 = write_pointer + {2'b00, push0_valid};
  assign slot2 = slot1 + {2'b00, push1_valid};
  assign push_count = {1'b0, push0_valid} + {1'b0, push1_valid} + {1'b0, push2_valid};
  assign fill_next = fill + {2'b00, push_count} - {3'b000, pop};

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push0_valid && write_pointer == 3'(i)) begin
        entry[i] <= push0_entry;
      end else if (push1_valid && slot1 == 3'(i)) begin
        entry[i] <= push1_entry;
      end else if (push2_valid && slot2 == 3'(i)) begin
        entry[i] <= push2_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      fill <= '0;
    end else begin
      read_pointer <= read_pointer + {2'b00, pop};
      write_pointer <= write_pointer + {1'b0, push_count};
      fill <= fill_next;
    end
  end

  // Reserve room for completions still in the counter pipeline.
  // A completion served in cycle c pushes its release at the end of c + 3,
  // so the last three claims count against the free entries. The claim of
  // the current cycle arrives late and only selects between precomputed compares.
  assign reserved = {1'b0, fill_next} + {3'b000, claim_last} + {3'b000, claim_before};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_last <= '0;
      claim_before <= '0;
      release_room <= 1'b0;
    end else begin
      claim_last <= claim_count;
      claim_before <= claim_last;
      case (claim_count)
        2'd0:    release_room <= reserved <= ROOM_LIMIT;
        2'd1:    release_room <= reserved <= ROOM_LIMIT - 5'd1;
        default: release_room <= reserved <= ROOM_LIMIT - 5'd2;
      endcase
    end
  end

  // Output flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      rel_data <= {17'd0, entry[read_pointer]};
    end
  end

endmodule
