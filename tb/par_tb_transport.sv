// Transport model for par: segment sinks and completion source

`timescale 1ns/1ps

module par_tb_transport
  import par_pkg::*;
(
  input  logic          core_clk,
  input  logic [7:0]    seg_valid,
  output logic [7:0]    seg_ready,
  input  logic [1023:0] seg_data,
  output logic [1:0]    cpl_valid,
  input  logic [1:0]    cpl_ready,
  output logic [63:0]   cpl_data
);

  // Ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LOW = 3;

  // Completion port of a segment
  localparam int MAP_PORT_GROUP = 0;
  localparam int MAP_FLOW_PARITY = 1;
  localparam int MAP_PORT_ZERO = 2;

  bit model_reset = 1'b1;
  int ready_mode [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int ready_percent = 50;
  bit auto_complete = 1'b1;
  bit per_segment = 1'b0;
  int completion_map = MAP_PORT_GROUP;
  int completion_gap_percent = 0;
  bit manual_flow [1024];

  // Completions owed, per completion port
  int         pending [2][1024];
  logic [9:0] pending_flows [2][$];
  bit         listed [2][1024];
  logic [9:0] single [2][$];
  logic [31:0] manual [2][$];
  longint     segments_taken = 0;

  initial begin
    seg_ready = '0;
    cpl_valid = '0;
    cpl_data = '0;
    for (int f = 0; f < FLOWS; f++) manual_flow[f] = 1'b0;
    flush();
  end

  function automatic void flush();
    for (int q = 0; q < 2; q++) begin
      for (int f = 0; f < FLOWS; f++) begin
        pending[q][f] = 0;
        listed[q][f] = 1'b0;
      end
      pending_flows[q].delete();
      single[q].delete();
      manual[q].delete();
    end
  endfunction

  // Queue a completion that the test chooses
  function automatic void complete(input int port, input logic [9:0] flow, input int count);
    manual[port].push_back(par_tb_pkg::completion(flow, count));
  endfunction

  function automatic int owed();
    int total;
    total = 0;
    for (int q = 0; q < 2; q++) begin
      total += pending_flows[q].size() + single[q].size() + manual[q].size();
      if (cpl_valid[q]) total++;
    end
    return total;
  endfunction

  function automatic int port_of(input int seg_port, input logic [9:0] flow);
    case (completion_map)
      MAP_FLOW_PARITY: return int'(flow[0]);
      MAP_PORT_ZERO: return 0;
      default: return (seg_port < 4) ? 0 : 1;
    endcase
  endfunction

  function automatic void record(input int seg_port, input logic [9:0] flow);
    int q;
    if (!auto_complete || manual_flow[flow]) return;
    q = port_of(seg_port, flow);
    if (per_segment) begin
      single[q].push_back(flow);
    end else begin
      pending[q][flow]++;
      if (!listed[q][flow]) begin
        listed[q][flow] = 1'b1;
        pending_flows[q].push_back(flow);
      end
    end
  endfunction

  // Choose the next completion of one port
  function automatic logic [32:0] next_completion(input int q);
    logic [9:0] flow;
    if (manual[q].size() != 0) return {1'b1, manual[q].pop_front()};
    if (single[q].size() != 0) return {1'b1, par_tb_pkg::completion(single[q].pop_front(), 1)};
    if (pending_flows[q].size() != 0) begin
      flow = pending_flows[q].pop_front();
      listed[q][flow] = 1'b0;
      next_completion = {1'b1, par_tb_pkg::completion(flow, pending[q][flow])};
      pending[q][flow] = 0;
      return next_completion;
    end
    return '0;
  endfunction

  always @(posedge core_clk) begin
    logic [32:0] next;
    if (model_reset) begin
      seg_ready <= '0;
      cpl_valid <= '0;
      flush();
    end else begin
      // Drive the ready patterns
      for (int p = 0; p < 8; p++) begin
        case (ready_mode[p])
          READY_TOGGLE: seg_ready[p] <= ~seg_ready[p];
          READY_RANDOM: seg_ready[p] <= (($urandom % 100) < ready_percent);
          READY_LOW: seg_ready[p] <= 1'b0;
          default: seg_ready[p] <= 1'b1;
        endcase
      end

      // Offer completions, one per port and cycle at most
      for (int q = 0; q < 2; q++) begin
        if (!cpl_valid[q] || cpl_ready[q]) begin
          next = '0;
          if (($urandom % 100) >= completion_gap_percent) next = next_completion(q);
          cpl_valid[q] <= next[32];
          if (next[32]) cpl_data[32 * q +: 32] <= next[31:0];
        end
      end

      // Take segments
      for (int p = 0; p < 8; p++) begin
        if (seg_valid[p] && seg_ready[p]) begin
          segments_taken++;
          record(p, seg_data[128 * p + SEG_FLOW_LSB +: 10]);
        end
      end
    end
  end

endmodule
