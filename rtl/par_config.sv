// Core configuration registers and table access

module par_config
  import par_pkg::*;
#(
  parameter int SPLIT_FANOUT = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   access_start,
  input  logic                   access_write,
  input  logic                   access_register,
  input  logic [1:0]             access_table,
  input  logic [10:0]            access_index,
  input  logic [1:0]             access_word,
  input  logic [127:0]           access_wdata,
  output logic                   access_done,
  output logic [31:0]            access_rdata,
  output logic                   access_error,

  output logic                   cfg_req,
  output logic [1:0]             cfg_table,
  output logic                   cfg_write,
  output logic [10:0]            cfg_index,
  output logic [127:0]           cfg_wdata,
  input  logic                   cfg_ack,
  input  logic [127:0]           cfg_rdata,
  output logic                   cfg_bubble,

  output logic                   clear_active,
  output logic [7:0]             clear_row,
  output logic                   core_ready,

  output logic [COUNT_WIDTH-1:0] count_limit,
  input  logic                   underflow_event,
  input  logic [9:0]             underflow_flow
);

  logic        register_access;
  logic        table_access;
  logic        write_limit;
  logic        clear_underflow;
  logic        underflow_sticky;
  logic [9:0]  underflow_last;
  logic [2:0]  wait_count;
  logic        waiting;
  logic [31:0] register_rdata;
  logic        entry_valid;
  logic [127:0] entry_data;
  logic [31:0] entry_word;

  // Walk every row once after the core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_row <= 8'd0;
      core_ready <= 1'b0;
    end else if (clear_active) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'(CLEAR_CYCLES - 1)) begin
        clear_active <= 1'b0;
        core_ready <= 1'b1;
      end
    end
  end

  // Split the access by target
  assign register_access = access_start && access_register && core_ready;
  assign table_access = access_start && !access_register && core_ready;
  assign write_limit = register_access && access_write && access_word == ADDR_LIMIT[3:2];
  assign clear_underflow = register_access && access_write && access_word == ADDR_STATUS[3:2] && access_wdata[1];

  // Limit register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_limit <= '1;
    end else if (write_limit) begin
      count_limit <= access_wdata[COUNT_WIDTH-1:0];
    end
  end

  // Record underflows, letting a new one win over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underflow_sticky <= 1'b0;
      underflow_last <= 10'd0;
    end else if (underflow_event) begin
      underflow_sticky <= 1'b1;
      underflow_last <= underflow_flow;
    end else if (clear_underflow) begin
      underflow_sticky <= 1'b0;
    end
  end

  // Select the register read data
  always_comb begin
    case (access_word)
      ADDR_LIMIT[3:2]: register_rdata = 32'(count_limit);
      ADDR_STATUS[3:2]: register_rdata = {30'd0, underflow_sticky, core_ready};
      ADDR_UNDERFLOW_FLOW[3:2]: register_rdata = {22'd0, underflow_last};
      default: register_rdata = 32'(SPLIT_FANOUT);
    endcase
  end

  // Hold the table request until a table unit acknowledges it
  assign cfg_table = access_table;
  assign cfg_write = access_write;
  assign cfg_index = access_index;
  assign cfg_wdata = access_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req <= 1'b0;
    end else if (table_access) begin
      cfg_req <= 1'b1;
    end else if (cfg_ack) begin
      cfg_req <= 1'b0;
    end
  end

  // Force a descriptor bubble after every eight cycles of waiting
  assign waiting = cfg_req && !cfg_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= 3'd0;
      cfg_bubble <= 1'b0;
    end else begin
      wait_count <= waiting ? wait_count + 3'd1 : 3'd0;
      cfg_bubble <= waiting && wait_count == 3'(CONFIG_WAIT_LIMIT - 1);
    end
  end

  // Register the table's entry before the word select
  // The entry comes straight from macro outputs across the die, so it gets a cycle of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= cfg_req && cfg_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req && cfg_ack) begin
      entry_data <= cfg_rdata;
    end
  end

  // Answer the crossing
  assign entry_word = entry_data[32 * access_word +: 32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= (access_start && !table_access) || entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_error <= !core_ready;
      access_rdata <= register_rdata;
    end else if (entry_valid) begin
      access_error <= 1'b0;
      access_rdata <= entry_word;
    end
  end

endmodule
