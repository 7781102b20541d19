// Flow counter bank

module par_counter_bank
  import par_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [COUNT_WIDTH-1:0]     count_limit,

  input  logic                       chunk_read,
  input  logic [6:0]                 chunk_row,
  input  logic                       chunk_half,
  output logic [63:0]                chunk_data,
  output logic                       chunk_below,

  input  logic                       fetch_valid,
  input  logic [6:0]                 fetch_row,

  input  logic                       update_valid,
  input  logic [6:0]                 update_row,
  input  logic                       update_from_record,
  input  logic [63:0]                update_record_value,
  input  logic                       admit_valid,
  input  logic                       admit_half,
  input  logic [SEG_COUNT_WIDTH-1:0] admit_count,
  input  logic                       cpl0_valid,
  input  logic                       cpl0_half,
  input  logic [21:0]                cpl0_count,
  input  logic                       cpl1_valid,
  input  logic                       cpl1_half,
  input  logic [21:0]                cpl1_count,

  input  logic                       clear_active,
  input  logic [7:0]                 clear_row,

  output logic [9:0]                 result0_flow,
  output logic                       result0_release,
  output logic                       result0_error,
  output logic                       result0_underflow,
  output logic [9:0]                 result1_flow,
  output logic                       result1_release,
  output logic                       result1_error,
  output logic                       result1_underflow
);

  localparam logic [1:0] BANK_INDEX = 2'(BANK);
  localparam logic [COUNT_WIDTH-1:0] COUNT_MAX = '1;

  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  logic                       register_valid;
  logic [6:0]                 register_row;
  logic                       register_from_record;
  logic                       register_admit_valid;
  logic                       register_admit_half;
  logic [SEG_COUNT_WIDTH-1:0] register_admit_count;
  logic                       register_cpl0_valid;
  logic                       register_cpl0_half;
  logic [21:0]                register_cpl0_count;
  logic                       register_cpl1_valid;
  logic                       register_cpl1_half;
  logic [21:0]                register_cpl1_count;
  logic [63:0]                snapshot;

  logic        add_valid;
  logic [6:0]  add_row;
  logic [63:0] add_data;
  logic        add_hit_last;
  logic        add_hit_older;
  logic        add_cpl0_valid;
  logic        add_cpl0_half;
  logic        add_cpl1_valid;
  logic        add_cpl1_half;

  logic        last_write_valid;
  logic [6:0]  last_write_row;
  logic [63:0] last_write_data;
  logic [63:0] older_write_data;

  logic        chunk_hit_write;
  logic        chunk_hit_last;
  logic        chunk_swap;
  logic [63:0] chunk_row_value;
  logic        read_below;
  logic        last_write_below;

  logic        limit_nonzero;
  logic        clear_write;
  logic [63:0] old_row;
  logic [63:0] new_row;
  logic [24:0] add_change [2];
  logic        new_below;
  logic [24:0] chunk_change;
  // verilator lint_off UNUSEDSIGNAL
  logic [26:0] chunk_excess;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]  half_written;
  logic [1:0]  half_underflow;
  logic [1:0]  half_error;
  logic [1:0]  half_drain;

  // Macro, shared by chunk reads and completion reads
  assign read_enable = chunk_read | fetch_valid;
  assign read_address = chunk_read ? chunk_row : fetch_row;

  par_regfile_128x64 u_regfile (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // Register stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_valid <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      register_valid <= update_valid;
      add_valid <= register_valid;
    end
  end

  always_ff @(posedge clk) begin
    register_row <= update_row;
    register_from_record <= update_from_record;
    register_admit_valid <= admit_valid;
    register_admit_half <= admit_half;
    register_admit_count <= admit_count;
    register_cpl0_valid <= cpl0_valid;
    register_cpl0_half <= cpl0_half;
    register_cpl0_count <= cpl0_count;
    register_cpl1_valid <= cpl1_valid;
    register_cpl1_half <= cpl1_half;
    register_cpl1_count <= cpl1_count;
    snapshot <= update_record_value;
  end

  // Find the writes that the add stage must take instead of the macro data
  always_ff @(posedge clk) begin
    add_row <= register_row;
    add_data <= register_from_record ? snapshot : read_data;
    add_hit_last <= write_enable & (write_address == register_row);
    add_hit_older <= last_write_valid & (last_write_row == register_row);
    add_cpl0_valid <= register_cpl0_valid;
    add_cpl0_half <= register_cpl0_half;
    add_cpl1_valid <= register_cpl1_valid;
    add_cpl1_half <= register_cpl1_half;
  end

  always_comb begin
    if (add_hit_last) begin
      old_row = last_write_data;
    end else if (add_hit_older) begin
      old_row = older_write_data;
    end else begin
      old_row = add_data;
    end
  end

  // Merge the admit and both completions, per half. The net change is
  // formed in the register stage so that the add stage has one adder.
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic                       admit_here;
    logic                       cpl0_here;
    logic                       cpl1_here;
    logic [SEG_COUNT_WIDTH-1:0] increment;
    logic [21:0]                decrement0;
    logic [21:0]                decrement1;
    logic [24:0]                change;
    logic [7:0]                 add_increment;
    logic                       add_raised;
    logic                       add_lowered;
    logic                       add_written;
    logic [COUNT_WIDTH-1:0]     old_count;
    logic [25:0]                total;
    logic                       negative;
    logic                       saturated;
    logic [COUNT_WIDTH-1:0]     new_count;

    assign admit_here = register_admit_valid & (register_admit_half == 1'(h));
    assign cpl0_here = register_cpl0_valid & (register_cpl0_half == 1'(h));
    assign cpl1_here = register_cpl1_valid & (register_cpl1_half == 1'(h));
    assign increment = admit_here ? register_admit_count : '0;
    assign decrement0 = cpl0_here ? register_cpl0_count : '0;
    assign decrement1 = cpl1_here ? register_cpl1_count : '0;
    assign change = 25'(increment) - 25'(decrement0) - 25'(decrement1);

    always_ff @(posedge clk) begin
      add_change[h] <= change;
      add_increment <= increment[7:0];
      add_raised <= increment != '0;
      add_lowered <= (decrement0 != '0) | (decrement1 != '0);
      add_written <= admit_here | cpl0_here | cpl1_here;
    end

    // Signed 26-bit sum: the count plus n stays below 2^25 and the
    // completions take it no lower than -2^23.
    assign old_count = old_row[32*h +: COUNT_WIDTH];
    assign total = 26'(old_count) + {add_change[h][24], add_change[h]};
    assign negative = total[25];
    assign saturated = ~total[25] & total[24];
    assign new_count = negative ? '0 : (saturated ? COUNT_MAX : total[COUNT_WIDTH-1:0]);

    assign half_underflow[h] = negative;
    assign half_error[h] = negative & ((old_count != '0) | add_raised);
    assign half_drain[h] = (total == '0) & add_lowered;
    assign half_written[h] = add_written;
    assign new_row[32*h +: 32] = {old_row[32*h + COUNT_WIDTH +: 8] + add_increment, new_count};
  end

  // Compare the chunk's half of the merged row with the limit in the same
  // sum as the merge. No count is below a limit of zero, and a saturated
  // count is never below any.
  assign limit_nonzero = count_limit != '0;
  assign chunk_change = add_change[chunk_swap];
  assign chunk_excess = 27'(old_row[32*chunk_swap +: COUNT_WIDTH]) + {{2{chunk_change[24]}}, chunk_change}
                      - 27'(count_limit);
  assign new_below = limit_nonzero & chunk_excess[26];

  // Write port: the clearing walk, else the merged update
  assign clear_write = clear_active & ~clear_row[7];

  always_comb begin
    if (clear_write) begin
      write_enable = 1'b1;
      write_address = clear_row[6:0];
      write_data = '0;
      write_mask = '1;
    end else begin
      write_enable = add_valid;
      write_address = add_row;
      write_data = new_row;
      write_mask = {{32{half_written[1]}}, {32{half_written[0]}}};
    end
  end

  // Write history for the bypass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write_valid <= 1'b0;
    end else begin
      last_write_valid <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    last_write_row <= write_address;
    last_write_data <= clear_write ? '0 : new_row;
    older_write_data <= last_write_data;
  end

  // Correct the chunk read by the write in flight and the last write.
  // The walk never meets a chunk read, so only update writes are compared.
  always_ff @(posedge clk) begin
    chunk_hit_write <= register_valid & (register_row == chunk_row);
    chunk_hit_last <= write_enable & (write_address == chunk_row);
    chunk_swap <= chunk_half;
  end

  // Compare the chunk's own half with the limit
  assign read_below = read_data[32*chunk_swap +: COUNT_WIDTH] < count_limit;
  assign last_write_below = last_write_data[32*chunk_swap +: COUNT_WIDTH] < count_limit;

  always_comb begin
    if (chunk_hit_write) begin
      chunk_row_value = new_row;
      chunk_below = new_below;
    end else if (chunk_hit_last) begin
      chunk_row_value = last_write_data;
      chunk_below = last_write_below;
    end else begin
      chunk_row_value = read_data;
      chunk_below = read_below;
    end
  end

  // Put the chunk's own half in the low bits
  assign chunk_data = chunk_swap ? {chunk_row_value[31:0], chunk_row_value[63:32]} : chunk_row_value;

  // Releases and underflows, registered one cycle after the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result0_release <= 1'b0;
      result0_underflow <= 1'b0;
      result1_release <= 1'b0;
      result1_underflow <= 1'b0;
    end else begin
      result0_release <= add_valid & add_cpl0_valid
                       & (half_error[add_cpl0_half] | half_drain[add_cpl0_half]);
      result0_underflow <= add_valid & add_cpl0_valid & half_underflow[add_cpl0_half];
      result1_release <= add_valid & add_cpl1_valid
                       & (half_error[add_cpl1_half] | half_drain[add_cpl1_half])
                       & ~(add_cpl0_valid & (add_cpl0_half == add_cpl1_half));
      result1_underflow <= add_valid & add_cpl1_valid & half_underflow[add_cpl1_half];
    end
  end

  always_ff @(posedge clk) begin
    result0_flow <= {add_cpl0_half, add_row, BANK_INDEX};
    result0_error <= half_error[add_cpl0_half];
    result1_flow <= {add_cpl1_half, add_row, BANK_INDEX};
    result1_error <= half_error[add_cpl1_half];
  end

endmodule
