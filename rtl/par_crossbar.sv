// Lane to port crossbar

module par_crossbar
  import par_pkg::*;
#(
  parameter int SPLIT_FANOUT = 4
) (
  input  logic [SPLIT_FANOUT-1:0][127:0]           lane_segment,
  input  logic [PATHS-1:0]                         grant_valid,
  input  logic [PATHS-1:0][SPLIT_FANOUT-1:0]       grant_lane,
  output logic [PATHS-1:0]                         queue_write,
  output logic [PATHS-1:0][127:0]                  queue_data
);

  // Select the granted lane for each port
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      queue_data[p] = '0;
      for (int l = 0; l < SPLIT_FANOUT; l++) begin
        queue_data[p] = queue_data[p] | ({128{grant_lane[p][l]}} & lane_segment[l]);
      end
    end
  end

  assign queue_write = grant_valid;

endmodule
