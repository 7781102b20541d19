// Control outputs after reset

module par_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import par_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 6;
  localparam int IDLE_CYCLES = 64;
  localparam int WALK_LIMIT = CLEAR_CYCLES + 64;
  localparam int REPORTED = 10;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  // Run the core clock at 943 ps and the fabric clock at 2 ns from an unrelated phase
  initial begin
    #0.25;
    forever begin
      core_clk = 1'b1;
      #0.472;
      core_clk = 1'b0;
      #0.471;
    end
  end

  initial begin
    #0.613;
    forever begin
      fabric_clk = 1'b1;
      #1.0;
      fabric_clk = 1'b0;
      #1.0;
    end
  end

  logic         desc_ready;
  logic         rel_valid;
  logic [7:0]   seg_valid;
  logic [1:0]   cpl_ready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [15:0]  scan_out;

  // Functional mode with every input idle and every segment port ready
  par dut (
    .desc_valid    (1'b0),
    .desc_ready    (desc_ready),
    .desc_data     ('0),
    .rel_valid     (rel_valid),
    .rel_data      (),
    .seg0_valid    (seg_valid[0]),
    .seg0_ready    (1'b1),
    .seg0_data     (),
    .seg1_valid    (seg_valid[1]),
    .seg1_ready    (1'b1),
    .seg1_data     (),
    .seg2_valid    (seg_valid[2]),
    .seg2_ready    (1'b1),
    .seg2_data     (),
    .seg3_valid    (seg_valid[3]),
    .seg3_ready    (1'b1),
    .seg3_data     (),
    .seg4_valid    (seg_valid[4]),
    .seg4_ready    (1'b1),
    .seg4_data     (),
    .seg5_valid    (seg_valid[5]),
    .seg5_ready    (1'b1),
    .seg5_data     (),
    .seg6_valid    (seg_valid[6]),
    .seg6_ready    (1'b1),
    .seg6_data     (),
    .seg7_valid    (seg_valid[7]),
    .seg7_ready    (1'b1),
    .seg7_data     (),
    .cpl0_valid    (1'b0),
    .cpl0_ready    (cpl_ready[0]),
    .cpl0_data     ('0),
    .cpl1_valid    (1'b0),
    .cpl1_ready    (cpl_ready[1]),
    .cpl1_data     ('0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    ('0),
    .ahb_hrdata    (),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  bit core_checking = 1'b0;
  bit fabric_checking = 1'b0;
  int core_samples = 0;
  int fabric_samples = 0;
  int unknowns = 0;

  // Report one control output that is not 0 or 1
  task automatic report(string name, string value);
    unknowns++;
    if (unknowns <= REPORTED) begin
      $display("xprop: FAIL %s = %s at %0.3f ns", name, value, $realtime);
    end
  endtask

  // Sample the core-side outputs between the core clock's edges
  always @(negedge core_clk) begin
    if (core_checking) begin
      core_samples++;
      if ($isunknown(desc_ready)) report("desc_ready", $sformatf("%b", desc_ready));
      if ($isunknown(rel_valid)) report("rel_valid", $sformatf("%b", rel_valid));
      for (int port = 0; port < 8; port++) begin
        if ($isunknown(seg_valid[port])) report($sformatf("seg%0d_valid", port), $sformatf("%b", seg_valid[port]));
      end
      for (int port = 0; port < 2; port++) begin
        if ($isunknown(cpl_ready[port])) report($sformatf("cpl%0d_ready", port), $sformatf("%b", cpl_ready[port]));
      end
      if ($isunknown(scan_out)) report("scan_out", $sformatf("%b", scan_out));
    end
  end

  // Sample the slave's outputs between the fabric clock's edges
  always @(negedge fabric_clk) begin
    if (fabric_checking) begin
      fabric_samples++;
      if ($isunknown(ahb_hreadyout)) report("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) report("ahb_hresp", $sformatf("%b", ahb_hresp));
    end
  end

  int walk_cycles;

  initial begin
    $display("xprop: both resets asserted at %0.3f ns", $realtime);

    // Start checking a few cycles into the resets
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        core_checking = 1'b1;
        $display("xprop: checking the core outputs from %0.3f ns", $realtime);
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge fabric_clk);
        fabric_checking = 1'b1;
        $display("xprop: checking the slave outputs from %0.3f ns", $realtime);
      end
    join

    // Release both resets
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    $display("xprop: both resets released at %0.3f ns", $realtime);

    // Wait for the clearing walk to end
    walk_cycles = 0;
    while (desc_ready !== 1'b1 && walk_cycles < WALK_LIMIT) begin
      @(posedge core_clk);
      walk_cycles++;
    end
    if (desc_ready === 1'b1) begin
      $display("xprop: desc_ready rose %0d core cycles after the release", walk_cycles);
    end else begin
      $display("xprop: FAIL desc_ready did not rise within %0d core cycles after the release", WALK_LIMIT);
      unknowns++;
    end

    // Stay idle, then require every port to be open
    repeat (IDLE_CYCLES) @(posedge core_clk);
    #0.1;
    if (desc_ready !== 1'b1 || cpl_ready !== 2'b11 || ahb_hreadyout !== 1'b1) begin
      $display("xprop: FAIL idle block has desc_ready %b, cpl_ready %b, ahb_hreadyout %b", desc_ready, cpl_ready,
               ahb_hreadyout);
      unknowns++;
    end

    $display("xprop: %0d core and %0d fabric samples of the control outputs", core_samples, fabric_samples);
    if (unknowns != 0) begin
      $error("xprop: %0d faults", unknowns);
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
