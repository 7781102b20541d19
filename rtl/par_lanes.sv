// Segment lanes and per-path grant

module par_lanes
  import par_pkg::*;
#(
  parameter int SPLIT_FANOUT = 4
) (
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic [SPLIT_FANOUT-1:0]                  a_valid,
  input  logic [SPLIT_FANOUT-1:0][127:0]           a_segment,
  input  logic [SPLIT_FANOUT-1:0][7:0]             a_slot,
  input  logic [10:0]                              a_weight_sum,
  input  logic [PATHS-2:0][10:0]                   a_boundary,
  input  logic                                     a_load,
  output logic [SPLIT_FANOUT-1:0]                  lane_move,

  output logic [SPLIT_FANOUT-1:0][127:0]           lane_segment,
  output logic [PATHS-1:0]                         grant_valid,
  output logic [PATHS-1:0][SPLIT_FANOUT-1:0]       grant_lane,
  input  logic [PATHS-1:0]                         credit_return
);

  localparam int F = SPLIT_FANOUT;
  localparam logic [1:0] CREDITS = 2'(PORT_QUEUE_DEPTH);

  logic [F-1:0]                b_valid;
  logic [F-1:0][PATHS-1:0]     b_path;
  logic [F-1:0][F-1:0]         older;
  logic [F-1:0]                b_current;
  logic [PATHS-1:0][1:0]       credit;

  logic [F-1:0][PATHS-1:0]     chosen_path;
  logic [F-1:0][PATHS-1:0]     a_path;
  logic [PATHS-1:0]            credit_ready;
  logic [F-1:0]                issue;

  // Choose each waiting segment's path
  for (genvar l = 0; l < F; l++) begin : g_choice
    par_path_choice u_path_choice (
      .slot       (a_slot[l]),
      .weight_sum (a_weight_sum),
      .boundary   (a_boundary),
      .path       (chosen_path[l])
    );
  end

  // Use a credit in the cycle it returns
  // The credit loop is then two cycles long against three credits, which
  // leaves a spare credit for a port that drains every cycle.
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      credit_ready[p] = (credit[p] != 2'd0) || credit_return[p];
    end
  end

  // Hold the paths of the lanes still waiting in A
  // A lane of the group in A can only be behind a lane of the same group in B
  // from the second cycle of the group on, when its path is in this register.
  // The grant thus never waits for the path choice of the same cycle.
  always_ff @(posedge clk) begin
    for (int l = 0; l < F; l++) begin
      if (a_valid[l]) begin
        a_path[l] <= chosen_path[l];
      end
    end
  end

  // Grant the oldest lane of each path
  always_comb begin
    for (int i = 0; i < F; i++) begin
      logic blocked;

      blocked = 1'b0;
      for (int j = 0; j < F; j++) begin
        if (j != i && b_valid[j] && older[j][i] && ((b_path[j] & b_path[i]) != '0)) begin
          blocked = 1'b1;
        end
        if (j < i && b_current[i] && a_valid[j] && ((a_path[j] & b_path[i]) != '0)) begin
          blocked = 1'b1;
        end
      end
      issue[i] = b_valid[i] && !blocked && ((b_path[i] & credit_ready) != '0);
    end
  end

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      for (int l = 0; l < F; l++) begin
        grant_lane[p][l] = issue[l] && b_path[l][p];
      end
      grant_valid[p] = grant_lane[p] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= {PATHS{CREDITS}};
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        credit[p] <= credit[p] - 2'(grant_valid[p]) + 2'(credit_return[p]);
      end
    end
  end

  // Move waiting segments into free lanes
  assign lane_move = a_valid & (~b_valid | issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= '0;
    end else begin
      b_valid <= lane_move | (b_valid & ~issue);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < F; l++) begin
      if (lane_move[l]) begin
        lane_segment[l] <= a_segment[l];
        b_path[l] <= chosen_path[l];
      end
    end
  end

  // Mark the lanes that hold the group in the A slots
  always_ff @(posedge clk) begin
    if (!rst_n || a_load) begin
      b_current <= '0;
    end else begin
      b_current <= b_current | lane_move;
    end
  end

  // Order the lanes by segment
  // Lanes of one group can move at different edges, so load time alone is not
  // segment order. A lane that stays is older than a lane loaded beside it,
  // except a later lane of the same group, which had moved ahead of it.
  always_ff @(posedge clk) begin
    for (int i = 0; i < F; i++) begin
      for (int j = 0; j < F; j++) begin
        if (!rst_n || i == j) begin
          older[i][j] <= 1'b0;
        end else if (lane_move[i] && lane_move[j]) begin
          older[i][j] <= i < j;
        end else if (lane_move[j]) begin
          older[i][j] <= !(b_current[i] && i > j);
        end else if (lane_move[i]) begin
          older[i][j] <= b_current[j] && j > i;
        end
      end
    end
  end

endmodule
