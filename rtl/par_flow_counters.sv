// Flow counters, completion ports and releases

module par_flow_counters
  import par_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       core_ready,
  input  logic                       clear_active,
  input  logic [7:0]                 clear_row,
  input  logic [COUNT_WIDTH-1:0]     count_limit,

  input  logic                       cnt_read_valid,
  input  logic [9:0]                 cnt_read_flow,
  input  logic                       admit_valid,
  input  logic [9:0]                 admit_flow,
  input  logic [SEG_COUNT_WIDTH-1:0] admit_nseg,
  output logic                       admit_ok,
  output logic [7:0]                 admit_position,
  input  logic                       admit_fire,
  input  logic                       admit_drop,
  input  logic                       reject_valid,
  input  logic [9:0]                 reject_flow,
  input  logic [3:0]                 reject_code,
  output logic                       release_room,

  input  logic                       cpl0_valid,
  output logic                       cpl0_ready,
  input  logic [31:0]                cpl0_data,
  input  logic                       cpl1_valid,
  output logic                       cpl1_ready,
  input  logic [31:0]                cpl1_data,

  output logic                       rel_valid,
  output logic [31:0]                rel_data,

  output logic                       underflow_event,
  output logic [9:0]                 underflow_flow
);

  localparam int BANKS = COUNTER_BANKS;
  localparam logic [COUNT_WIDTH-1:0] COUNT_MAX = '1;

  // Exchange the halves of a row
  function automatic logic [63:0] swap_halves(input logic [63:0] row, input logic swap);
    return swap ? {row[31:0], row[63:32]} : row;
  endfunction

  // Merged update of one row as the bank will write it
  function automatic logic [63:0] merge_row(
    input logic [63:0]                row,
    input logic                       admit,
    input logic                       admit_half,
    input logic [SEG_COUNT_WIDTH-1:0] admit_count,
    input logic                       take0,
    input logic                       half0,
    input logic [21:0]                count0,
    input logic                       take1,
    input logic                       half1,
    input logic [21:0]                count1
  );
    logic [63:0] merged;
    for (int h = 0; h < 2; h++) begin
      logic [SEG_COUNT_WIDTH-1:0] increment;
      logic [25:0]                total;
      increment = (admit && admit_half == 1'(h)) ? admit_count : '0;
      total = 26'(row[32*h +: COUNT_WIDTH]) + 26'(increment)
            - ((take0 && half0 == 1'(h)) ? 26'(count0) : 26'd0)
            - ((take1 && half1 == 1'(h)) ? 26'(count1) : 26'd0);
      merged[32*h + COUNT_WIDTH +: 8] = row[32*h + COUNT_WIDTH +: 8] + increment[7:0];
      if (total[25]) begin
        merged[32*h +: COUNT_WIDTH] = '0;
      end else if (total[24]) begin
        merged[32*h +: COUNT_WIDTH] = COUNT_MAX;
      end else begin
        merged[32*h +: COUNT_WIDTH] = total[COUNT_WIDTH-1:0];
      end
    end
    return merged;
  endfunction

  // Completion queues
  logic        head_valid [2];
  logic [9:0]  head_flow [2];
  logic [21:0] head_count [2];
  logic        head_owed [2];
  logic        head_owed_next [2];
  logic        served [2];

  par_cpl_queue u_cpl_queue0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_ready     (core_ready),
    .release_room   (release_room),
    .cpl_valid      (cpl0_valid),
    .cpl_ready      (cpl0_ready),
    .cpl_data       (cpl0_data),
    .head_valid     (head_valid[0]),
    .head_flow      (head_flow[0]),
    .head_count     (head_count[0]),
    .head_owed      (head_owed[0]),
    .head_owed_next (head_owed_next[0]),
    .head_pop       (served[0])
  );

  par_cpl_queue u_cpl_queue1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_ready     (core_ready),
    .release_room   (release_room),
    .cpl_valid      (cpl1_valid),
    .cpl_ready      (cpl1_ready),
    .cpl_data       (cpl1_data),
    .head_valid     (head_valid[1]),
    .head_flow      (head_flow[1]),
    .head_count     (head_count[1]),
    .head_owed      (head_owed[1]),
    .head_owed_next (head_owed_next[1]),
    .head_pop       (served[1])
  );

  // Read chunk records, oldest first. A record keeps its own half of the
  // row in bits [31:0] and the other half in [63:32].
  logic        record_valid [2];
  logic        record_loading [2];
  logic [9:0]  record_flow [2];
  logic [63:0] record_value [2];
  logic        oldest;
  logic        admit_select;
  logic        younger;

  // Both outcomes of the last cycle's admit_fire are kept, and the flop of
  // the outcome selects one at the start of the cycle. This keeps the late
  // admit_fire out of the sums, which synthesis would else share across it.
  logic [63:0] record_idle [2];
  logic [63:0] record_fired [2];
  logic        record_fire [2];

  // Admit outputs of each record, registered from its next value
  logic        record_ok [2];
  logic [7:0]  record_position [2];

  logic [9:0]  oldest_flow;
  logic [63:0] oldest_row;

  assign younger = ~oldest;
  assign oldest_flow = record_flow[oldest];
  assign oldest_row = swap_halves(record_value[oldest], oldest_flow[9]);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      record_value[s] = record_fire[s] ? record_fired[s] : record_idle[s];
    end
  end

  // Select the admit outputs by a copy of the oldest pointer that drives
  // nothing else, to keep the select fast
  assign admit_ok = record_ok[admit_select];
  assign admit_position = record_position[admit_select];

  // Completion service
  logic       service_on;
  logic       held [2][2];
  logic       from_record [2];
  logic       record_pick [2];
  logic       blocked [2];
  logic       eligible [2];
  logic       with_admit [2];
  logic       choose [2];
  logic       cancel [2];
  logic       same_bank;
  logic       same_row;
  logic       conflict;
  logic       prefer_port1;
  logic       priority_port1;

  assign service_on = core_ready & ~clear_active & release_room;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < 2; s++) begin
        held[p][s] = record_valid[s] & ~record_loading[s] & (record_flow[s][8:0] == head_flow[p][8:0]);
      end
      from_record[p] = held[p][0] | held[p][1];
      record_pick[p] = ~held[p][0];
      blocked[p] = (record_valid[0] & record_loading[0] & (record_flow[0][8:0] == head_flow[p][8:0]))
                 | (record_valid[1] & record_loading[1] & (record_flow[1][8:0] == head_flow[p][8:0]));
      eligible[p] = head_valid[p] & service_on & ~blocked[p];
      with_admit[p] = head_valid[p] & service_on & (head_flow[p][8:0] == oldest_flow[8:0]);
    end
  end

  // Pick one row per bank, the starved head first, else alternate.
  // The pick uses registered state only, so a read that takes the
  // port cancels a completion without promoting the other one.
  assign same_bank = head_flow[0][1:0] == head_flow[1][1:0];
  assign same_row = head_flow[0][8:0] == head_flow[1][8:0];
  assign conflict = eligible[0] & eligible[1] & same_bank & ~same_row;
  assign prefer_port1 = (head_owed[1] & ~head_owed[0]) | ((head_owed[1] == head_owed[0]) & priority_port1);
  assign choose[0] = eligible[0] & ~(conflict & prefer_port1);
  assign choose[1] = eligible[1] & ~(conflict & ~prefer_port1);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      cancel[p] = ~from_record[p] & cnt_read_valid & (cnt_read_flow[1:0] == head_flow[p][1:0]);
      if (admit_fire && head_flow[p][1:0] == oldest_flow[1:0]) begin
        served[p] = with_admit[p];
      end else begin
        served[p] = choose[p] & ~cancel[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_port1 <= 1'b0;
    end else if (conflict && served[0]) begin
      priority_port1 <= 1'b1;
    end else if (conflict && served[1]) begin
      priority_port1 <= 1'b0;
    end
  end

  // Counter banks
  logic [63:0] chunk_data [BANKS];
  logic        chunk_below [BANKS];
  logic [9:0]  result0_flow [BANKS];
  logic        result0_release [BANKS];
  logic        result0_error [BANKS];
  logic        result0_underflow [BANKS];
  logic [9:0]  result1_flow [BANKS];
  logic        result1_release [BANKS];
  logic        result1_error [BANKS];
  logic        result1_underflow [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        chunk_read;
    logic        fetch0;
    logic        fetch1;
    logic        pick0;
    logic        admit_here;
    logic        cpl0_here;
    logic        cpl1_here;
    logic        update_valid;
    logic [6:0]  update_row;
    logic        update_from_record;
    logic [63:0] update_record_value;

    assign chunk_read = cnt_read_valid & (cnt_read_flow[1:0] == 2'(b));
    assign fetch0 = choose[0] & ~from_record[0] & (head_flow[0][1:0] == 2'(b));
    assign fetch1 = choose[1] & ~from_record[1] & (head_flow[1][1:0] == 2'(b));
    assign pick0 = choose[0] & (head_flow[0][1:0] == 2'(b));
    assign admit_here = admit_fire & (oldest_flow[1:0] == 2'(b));
    assign cpl0_here = served[0] & (head_flow[0][1:0] == 2'(b));
    assign cpl1_here = served[1] & (head_flow[1][1:0] == 2'(b));
    assign update_valid = admit_here | cpl0_here | cpl1_here;

    always_comb begin
      if (admit_here) begin
        update_row = oldest_flow[8:2];
        update_from_record = 1'b1;
        update_record_value = oldest_row;
      end else if (pick0) begin
        update_row = head_flow[0][8:2];
        update_from_record = from_record[0];
        update_record_value = swap_halves(record_value[record_pick[0]], record_flow[record_pick[0]][9]);
      end else begin
        update_row = head_flow[1][8:2];
        update_from_record = from_record[1];
        update_record_value = swap_halves(record_value[record_pick[1]], record_flow[record_pick[1]][9]);
      end
    end

    par_counter_bank #(
      .BANK (b)
    ) u_bank (
      .clk                 (clk),
      .rst_n               (rst_n),
      .count_limit         (count_limit),
      .chunk_read          (chunk_read),
      .chunk_row           (cnt_read_flow[8:2]),
      .chunk_half          (cnt_read_flow[9]),
      .chunk_data          (chunk_data[b]),
      .chunk_below         (chunk_below[b]),
      .fetch_valid         (fetch0 | fetch1),
      .fetch_row           (fetch0 ? head_flow[0][8:2] : head_flow[1][8:2]),
      .update_valid        (update_valid),
      .update_row          (update_row),
      .update_from_record  (update_from_record),
      .update_record_value (update_record_value),
      .admit_valid         (admit_here),
      .admit_half          (oldest_flow[9]),
      .admit_count         (admit_nseg),
      .cpl0_valid          (cpl0_here),
      .cpl0_half           (head_flow[0][9]),
      .cpl0_count          (head_count[0]),
      .cpl1_valid          (cpl1_here),
      .cpl1_half           (head_flow[1][9]),
      .cpl1_count          (head_count[1]),
      .clear_active        (clear_active),
      .clear_row           (clear_row),
      .result0_flow        (result0_flow[b]),
      .result0_release     (result0_release[b]),
      .result0_error       (result0_error[b]),
      .result0_underflow   (result0_underflow[b]),
      .result1_flow        (result1_flow[b]),
      .result1_release     (result1_release[b]),
      .result1_error       (result1_error[b]),
      .result1_underflow   (result1_underflow[b])
    );
  end

  // Follow every update to a record's row in the cycle it is chosen.
  // Both outcomes of the late admit_fire are computed, and only the admit
  // outputs select between them in this cycle.
  logic        limit_nonzero;
  logic [63:0] idle_next [2];
  logic [63:0] idle_merged [2];
  logic [63:0] fired_next [2];
  logic        below_next [2];
  logic        fire_here [2];
  logic        copy_match [2];
  logic        copy_source;
  logic        copy_swap;
  logic        copy_fire;
  logic [63:0] copy_idle;
  logic [63:0] copy_fired;
  logic        target;
  logic        retire;
  logic        owed_next [2];
  logic        ok_next [2];
  logic [7:0]  position_next [2];

  assign limit_nonzero = count_limit != '0;

  // Compare the two records' flows when one of them is loaded, so that no
  // update mask waits for the oldest pointer's select or a flow compare
  logic       rows_equal;
  logic       banks_equal;
  logic       halves_differ;
  logic [9:0] other_flow;

  assign other_flow = record_flow[~target];

  always_ff @(posedge clk) begin
    if (cnt_read_valid) begin
      rows_equal <= other_flow[8:0] == cnt_read_flow[8:0];
      banks_equal <= other_flow[1:0] == cnt_read_flow[1:0];
      halves_differ <= other_flow[9] ^ cnt_read_flow[9];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic       is_oldest;
    logic       match0;
    logic       match1;
    logic       take0;
    logic       take1;
    logic       on_admit_row;
    logic       with0;
    logic       with1;
    logic       admit_other;
    logic       cpl0_other;
    logic       cpl1_other;
    logic       add_admit;
    logic       add_cpl0;
    logic       add_cpl1;
    logic [7:0] below_case;

    assign is_oldest = oldest == 1'(s);
    assign match0 = head_flow[0][8:0] == record_flow[s][8:0];
    assign match1 = head_flow[1][8:0] == record_flow[s][8:0];
    assign take0 = choose[0] & match0;
    assign take1 = choose[1] & match1;
    assign on_admit_row = is_oldest | rows_equal;
    assign with0 = on_admit_row & head_valid[0] & service_on & match0;
    assign with1 = on_admit_row & head_valid[1] & service_on & match1;
    assign fire_here[s] = admit_fire & ~record_loading[s] & (is_oldest | banks_equal);

    // Name each update's half as seen from the record
    assign admit_other = ~is_oldest & halves_differ;
    assign cpl0_other = head_flow[0][9] ^ record_flow[s][9];
    assign cpl1_other = head_flow[1][9] ^ record_flow[s][9];

    assign fired_next[s] = merge_row(record_value[s], on_admit_row, admit_other, admit_nseg,
                                     with0, cpl0_other, head_count[0],
                                     with1, cpl1_other, head_count[1]);
    assign idle_merged[s] = merge_row(record_value[s], 1'b0, admit_other, admit_nseg,
                                      take0, cpl0_other, head_count[0],
                                      take1, cpl1_other, head_count[1]);
    assign idle_next[s] = record_loading[s] ? chunk_data[record_flow[s][1:0]] : idle_merged[s];

    // Compare the record's own count with the limit for every set of updates
    // that can reach it. The sums start from flops, and the late choice of
    // updates only selects one sign. A saturated count is never below the
    // limit, and a count that saturates at zero is below any limit but zero.
    for (genvar c = 0; c < 8; c++) begin : g_case
      // verilator lint_off UNUSEDSIGNAL
      logic [26:0] excess;
      // verilator lint_on UNUSEDSIGNAL

      assign excess = 27'(record_value[s][COUNT_WIDTH-1:0])
                    + ((c & 1) != 0 ? 27'(admit_nseg) : 27'd0)
                    - ((c & 2) != 0 ? 27'(head_count[0]) : 27'd0)
                    - ((c & 4) != 0 ? 27'(head_count[1]) : 27'd0)
                    - 27'(count_limit);
      assign below_case[c] = excess[26];
    end

    assign add_admit = fire_here[s] & on_admit_row & ~admit_other;
    assign add_cpl0 = ~cpl0_other & (fire_here[s] ? with0 : take0);
    assign add_cpl1 = ~cpl1_other & (fire_here[s] ? with1 : take1);

    assign below_next[s] = record_loading[s] ? chunk_below[record_flow[s][1:0]]
                         : limit_nonzero & below_case[{add_cpl1, add_cpl0, add_admit}];
    assign position_next[s] = fire_here[s] ? fired_next[s][COUNT_WIDTH +: 8] : idle_next[s][COUNT_WIDTH +: 8];
    assign copy_match[s] = record_valid[s] & (record_flow[s][8:0] == cnt_read_flow[8:0]);
  end

  // A new record copies a record of the same row, else loads from its bank.
  // Its chunk reaches the admit two cycles later at the earliest, so its
  // admit outputs are first formed in the cycle after the copy or read.
  assign target = record_valid[younger] ? oldest : younger;
  assign retire = admit_fire | admit_drop;
  assign copy_source = copy_match[younger] ? younger : oldest;
  assign copy_swap = record_flow[copy_source][9] ^ cnt_read_flow[9];
  assign copy_fire = fire_here[copy_source];
  assign copy_idle = swap_halves(idle_next[copy_source], copy_swap);
  assign copy_fired = swap_halves(fired_next[copy_source], copy_swap);

  // Find starved completions owed a record's bank in the next cycle
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      owed_next[s] = 1'b0;
      for (int p = 0; p < 2; p++) begin
        if (head_owed_next[p] && !served[p] && head_flow[p][1:0] == record_flow[s][1:0]) begin
          owed_next[s] = 1'b1;
        end
      end
    end
  end

  // Admit condition of each record in the next cycle
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (cnt_read_valid && target == 1'(s)) begin
        ok_next[s] = 1'b0;
      end else if (retire && oldest == 1'(s)) begin
        ok_next[s] = 1'b0;
      end else begin
        ok_next[s] = record_valid[s] & below_next[s] & ~owed_next[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= 1'b0;
      admit_select <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        record_valid[s] <= 1'b0;
        record_loading[s] <= 1'b0;
        record_ok[s] <= 1'b0;
      end
    end else begin
      if (retire || !record_valid[oldest]) begin
        oldest <= younger;
        admit_select <= younger;
      end
      for (int s = 0; s < 2; s++) begin
        record_ok[s] <= ok_next[s];
        if (cnt_read_valid && target == 1'(s)) begin
          record_valid[s] <= 1'b1;
          record_loading[s] <= ~(copy_match[0] | copy_match[1]);
        end else begin
          if (retire && oldest == 1'(s)) begin
            record_valid[s] <= 1'b0;
          end
          record_loading[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      record_position[s] <= position_next[s];
      if (cnt_read_valid && target == 1'(s)) begin
        record_flow[s] <= cnt_read_flow;
      end

      // Take the bank data last, because it comes through the bank's adder.
      // A loading record is never the target of a new read.
      if (record_loading[s]) begin
        record_idle[s] <= chunk_data[record_flow[s][1:0]];
        record_fired[s] <= fired_next[s];
        record_fire[s] <= 1'b0;
      end else if (cnt_read_valid && target == 1'(s)) begin
        record_idle[s] <= copy_idle;
        record_fired[s] <= copy_fired;
        record_fire[s] <= copy_fire;
      end else begin
        record_idle[s] <= idle_merged[s];
        record_fired[s] <= fired_next[s];
        record_fire[s] <= fire_here[s];
      end
    end
  end

  // Releases from the banks, one bank at most per port
  logic        push0_valid;
  logic [14:0] push0_entry;
  logic        push1_valid;
  logic [14:0] push1_entry;

  always_comb begin
    push0_valid = 1'b0;
    push0_entry = '0;
    push1_valid = 1'b0;
    push1_entry = '0;
    underflow_event = 1'b0;
    underflow_flow = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (result0_release[b]) begin
        push0_valid = 1'b1;
        push0_entry = {result0_error[b] ? ERR_UNDERFLOW : ERR_NONE, result0_error[b], result0_flow[b]};
      end
      if (result1_release[b]) begin
        push1_valid = 1'b1;
        push1_entry = {result1_error[b] ? ERR_UNDERFLOW : ERR_NONE, result1_error[b], result1_flow[b]};
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (result0_underflow[b]) begin
        underflow_event = 1'b1;
        underflow_flow = result0_flow[b];
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (result1_underflow[b]) begin
        underflow_event = 1'b1;
        underflow_flow = result1_flow[b];
      end
    end
  end

  par_release_queue u_release_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .core_ready   (core_ready),
    .push0_valid  (push0_valid),
    .push0_entry  (push0_entry),
    .push1_valid  (push1_valid),
    .push1_entry  (push1_entry),
    .push2_valid  (reject_valid),
    .push2_entry  ({reject_code, 1'b1, reject_flow}),
    .claim_count  ({1'b0, served[0]} + {1'b0, served[1]}),
    .release_room (release_room),
    .rel_valid    (rel_valid),
    .rel_data     (rel_data)
  );

  // The admit decodes its own oldest record, so these only mirror it
  logic unused_admit;
  assign unused_admit = ^{admit_valid, admit_flow};

endmodule
