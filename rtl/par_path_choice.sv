// Calendar path choice

module par_path_choice
  import par_pkg::*;
(
  input  logic [7:0]                   slot,
  input  logic [10:0]                  weight_sum,
  input  logic [PATHS-2:0][10:0]       boundary,
  output logic [PATHS-1:0]             path
);

  logic [7:0]       calendar;
  // verilator lint_off UNUSEDSIGNAL
  logic [18:0]      product;
  // verilator lint_on UNUSEDSIGNAL
  logic [10:0]      target;
  logic [PATHS:0]   reached;

  // Reverse the slot bits
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      calendar[b] = slot[7 - b];
    end
  end

  // Scale by the weight sum
  assign product = 19'(calendar) * 19'(weight_sum);
  assign target = product[18:8];

  // Compare against each cumulative weight
  always_comb begin
    reached[0] = 1'b1;
    reached[PATHS] = 1'b0;
    for (int p = 1; p < PATHS; p++) begin
      reached[p] = target >= boundary[p - 1];
    end
  end

  // Pick the last boundary reached
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      path[p] = reached[p] & ~reached[p + 1];
    end
  end

endmodule
