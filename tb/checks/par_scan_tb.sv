// Scan shift testbench

module par_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int LONGEST = 800;
  localparam int CHECKED_BITS = 128;
  localparam time PERIOD = 10ns;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Shift mode with every functional input idle
  par dut (
    .desc_valid    (1'b0),
    .desc_ready    (),
    .desc_data     ('0),
    .rel_valid     (),
    .rel_data      (),
    .seg0_valid    (),
    .seg0_ready    (1'b0),
    .seg0_data     (),
    .seg1_valid    (),
    .seg1_ready    (1'b0),
    .seg1_data     (),
    .seg2_valid    (),
    .seg2_ready    (1'b0),
    .seg2_data     (),
    .seg3_valid    (),
    .seg3_ready    (1'b0),
    .seg3_data     (),
    .seg4_valid    (),
    .seg4_ready    (1'b0),
    .seg4_data     (),
    .seg5_valid    (),
    .seg5_ready    (1'b0),
    .seg5_data     (),
    .seg6_valid    (),
    .seg6_ready    (1'b0),
    .seg6_data     (),
    .seg7_valid    (),
    .seg7_ready    (1'b0),
    .seg7_data     (),
    .cpl0_valid    (1'b0),
    .cpl0_ready    (),
    .cpl0_data     ('0),
    .cpl1_valid    (1'b0),
    .cpl1_ready    (),
    .cpl1_data     ('0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    ('0),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int  length [CHAINS];
  bit  invert [CHAINS];
  bit  sent [CHAINS][LONGEST + CHECKED_BITS];
  int  checked [CHAINS];
  int  mismatches [CHAINS];
  int  unknown [CHAINS];
  int  first_miss [CHAINS];
  int  cycles;
  int  failures;
  logic observed;
  bit  expected;

  initial begin
    failures = 0;

    // Read each chain's length and polarity
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("chain_length_%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $display("scan: FAIL chain %0d has no length", chain);
        length[chain] = 0;
        failures++;
      end
      name = $sformatf("chain_invert_%0d=%%d", chain);
      if (!$value$plusargs(name, invert[chain])) begin
        $display("scan: FAIL chain %0d has no polarity", chain);
        failures++;
      end
      if (length[chain] < 1 || length[chain] > LONGEST) begin
        $display("scan: FAIL chain %0d length %0d is outside 1 to %0d", chain, length[chain], LONGEST);
        length[chain] = 1;
        failures++;
      end
      if (length[chain] + CHECKED_BITS > cycles) begin
        cycles = length[chain] + CHECKED_BITS;
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_miss[chain] = -1;
    end

    // Draw the patterns
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        sent[chain][cycle] = 1'($urandom);
      end
    end
    $display("scan: shifting %0d cycles through %0d chains at %0.1f ns a cycle", cycles, CHAINS, real'(PERIOD) / 1ns);

    // Shift, and compare each output with the bit sent one chain length earlier
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain]) continue;
        observed = scan_out[chain];
        expected = sent[chain][cycle - length[chain]] ^ invert[chain];
        checked[chain]++;
        if ($isunknown(observed)) begin
          unknown[chain]++;
        end else if (observed !== expected) begin
          mismatches[chain]++;
        end
        if ($isunknown(observed) || observed !== expected) begin
          if (first_miss[chain] < 0) first_miss[chain] = cycle;
        end
      end
      core_clk = 1'b1;
      fabric_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      fabric_clk = 1'b0;
      if (cycle % 200 == 199) begin
        $display("scan: %0d cycles shifted", cycle + 1);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && unknown[chain] == 0 && checked[chain] >= CHECKED_BITS) begin
        $display("scan: chain %2d, %0d flops, output %s, %0d bits checked, pass", chain, length[chain],
                 invert[chain] ? "inverted" : "true", checked[chain]);
      end else begin
        $display("scan: chain %2d, %0d flops, output %s, %0d bits checked, FAIL: %0d wrong, %0d unknown, first at cycle %0d",
                 chain, length[chain], invert[chain] ? "inverted" : "true", checked[chain], mismatches[chain],
                 unknown[chain], first_miss[chain]);
        failures++;
      end
    end

    if (failures != 0) begin
      $error("scan: %0d failures", failures);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
