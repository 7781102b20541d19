diff --git a/tb/README.rst b/tb/README.rst
index 4418eb6..c56fb56 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -7,10 +7,10 @@ design once, as ``dut``, with its default ``SPLIT_FANOUT``; the bench reads
 the built value back from the ``ID`` register.
 
 This copy of the bench is for the changed design with the window generation
-check. ``make eco-rtl`` applies it as a patch to a copy of the frozen bench
-in ``build/par_eco/eco/tb``, beside the changed RTL and model, and writes the
-cases of ``build/par_eco/eco/tests/cases`` from the changed model.
-``design_eco.json`` names these copies.
+check and the admit bound. ``make lp-rtl`` applies it as a patch to a copy
+of the generation check's bench in ``build/par_lp_rtl/tb``, beside the changed
+RTL and model, and writes the cases of ``build/par_lp_rtl/tests/cases`` from
+the changed model. ``design_lp.json`` names these copies.
 
 Structure
 ---------
@@ -59,7 +59,8 @@ already at zero.
 Every run ends with the line ``BENCH PASS``, or with ``BENCH FAIL`` and
 ``$error``. Each failure is printed as it happens on a line beginning
 ``ERROR`` with the time and the expected and seen values. A watchdog ends
-a run that passes 60,000 core clock cycles.
+a run that passes 60,000 core clock cycles, and the ``admit_bound`` run at
+4,400,000.
 
 Runs
 ----
@@ -146,10 +147,26 @@ plusargs                               what it checks
 ``+test=generation``                   the window generation check, in the phases of the next table
 ``+test=replay +case=LIST``            replay of each case in the list, which is separated by commas, after its
                                        own reset; the sign-off run replays ``directed,random,generation``
+``+test=admit_bound``                  64 chunks of 2^18 segments on one flow with ``LIMIT`` at its reset value
+                                       and completions held back: the 64th chunk holds at a count of
+                                       63 x 2^18, above the admit bound 0xFBFFFF; every segment but one is
+                                       completed, which admits the held chunk, then its segments, with no
+                                       release; the last completion gives exactly one drain release and no
+                                       underflow (about 4.2 million core cycles)
 =====================================  ======================================================================
 
+The ``admit_bound`` run is not among the runs of ``design_lp.json``. It takes
+about 4.2 million core clock cycles, because the count reaches the bound only
+through segments issued at F a cycle, and the sign-off's gate-level check runs
+every run on two netlists from four starts, at about 950 core cycles a second
+each. ``make lp-check-admit-bound`` runs it on the RTL in the four-state
+simulator, in about 10 seconds, and CI runs that target.
+``make lp-check-admit-bound-netlist`` runs it on a netlist with the kit's cell
+models, in about 8 minutes, and ``make signoff`` runs it on the final
+netlist.
+
 The replay run reads the case files described in *Testbench cases* with
-``$readmemh`` from ``build/par_eco/eco/tests/cases``. It compares the segments
+``$readmemh`` from ``build/par_lp_rtl/tests/cases``. It compares the segments
 and releases with the files instead of the scoreboard's own prediction, and
 drives the case's AHB, completion and descriptor records at their triggers.
 
@@ -289,12 +306,12 @@ Running
 -------
 
 The bench builds with Verilator (``--binary --timing``) and runs from the
-repository root. The sources are ``build/par_eco/eco/rtl/par_pkg.sv``, the other
+repository root. The sources are ``build/par_lp_rtl/rtl/par_pkg.sv``, the other
 changed RTL files, the simulation models of the macros in ``sram/``, and the
-bench files of ``build/par_eco/eco/tb`` in the order ``par_tb_pkg.sv``,
+bench files of ``build/par_lp_rtl/tb`` in the order ``par_tb_pkg.sv``,
 ``par_tb_scoreboard.sv``, ``par_tb_transport.sv``, ``par_tb_engine.sv``,
-``par_tb_ahb_master.sv``, ``par_tb.sv``. Run ``make eco-rtl`` first. The
-replay run reads the data files ``build/par_eco/eco/tests/cases/*.hex``. The
+``par_tb_ahb_master.sv``, ``par_tb.sv``. Run ``make lp-rtl`` first. The
+replay run reads the data files ``build/par_lp_rtl/tests/cases/*.hex``. The
 bench also runs in the four-state simulator.
 
 Limits of the bench
@@ -303,9 +320,10 @@ Limits of the bench
 ``scan_en`` and ``scan_in`` are held at 0, and ``test_mode`` is raised only
 for the reset pulses of the ``core_reset`` run. The master issues single
 NONSEQ transfers only, with no SEQ or BUSY transfer of a burst, and it never
-cancels a transfer after an ERROR response. The counter's saturation at
-2^24 - 1 and segment counts near the limits of the field widths are not
-reached.
+cancels a transfer after an ERROR response. Only the ``admit_bound`` run
+takes a count to the admit bound, on one flow; the runs that the sign-off
+judges stay far below it. Segment counts near the limits of the field widths
+are not reached in those runs.
 
 A chunk accepted before a window write's OKAY may use the old or the new
 entry, so the bench accepts either outcome for it and cannot tell whether the
diff --git a/tb/par_tb.sv b/tb/par_tb.sv
index 44f93ff..bef8aee 100644
--- a/tb/par_tb.sv
+++ b/tb/par_tb.sv
@@ -2211,6 +2211,93 @@ module par_tb;
   logic [31:0]  case_rel [512];
   logic [127:0] case_script [2048];
 
+  // Chunks of 2^18 segments take a flow's count up to the admit bound. With LIMIT at its reset value
+  // the admit compares with 0xFBFFFF, so the 64th chunk holds at a count of 63 x 2^18 and no admit
+  // takes a count past 2^24 - 1 (Interface, Completion and release ports). Completions are held
+  // back until no more segments come. Every segment but one is then completed, which admits the
+  // held chunk; its segments are completed too, and neither step gives a release. The last
+  // segment's completion gives exactly one drain release.
+  localparam longint BIG_CHUNK_SEGMENTS = 64'd1 << 18;
+  localparam int     MAX_COMPLETION = (1 << 22) - 1;
+
+  task automatic wait_segments_stop(input logic [9:0] flow, input int idle_cycles, input longint limit);
+    longint last;
+    int idle;
+    last = scoreboard.received[flow];
+    idle = 0;
+    for (longint i = 0; i < limit && idle < idle_cycles; i++) begin
+      step();
+      if (scoreboard.received[flow] != last) begin
+        last = scoreboard.received[flow];
+        idle = 0;
+      end else begin
+        idle++;
+      end
+    end
+    if (idle < idle_cycles) fail($sformatf("segments of flow %0d still coming after %0d cycles", flow, limit));
+  endtask
+
+  task automatic complete_segments(input logic [9:0] flow, input longint count);
+    int part;
+    while (count > 0) begin
+      part = (count > longint'(MAX_COMPLETION)) ? MAX_COMPLETION : int'(count);
+      transport.complete(0, flow, part);
+      count -= longint'(part);
+    end
+  endtask
+
+  task automatic test_admit_bound();
+    longint held_count;
+    longint received;
+    int drains;
+    watchdog_cycles = 4_400_000;
+    start_up();
+    write_context(1, context_entry(1'b1, 11'd400, 16'd1, 4'd0, 6'd30, PAGE_4K, 8'hFF));
+    write_window(400, window_entry(1'b1, 8'd3, REMOTE_BASE, 32'h4000_0000, 32'hC0DE_0190, 6'd16));
+    write_weights(600, EQUAL_WEIGHTS);
+    reg_expect(ADDR_LIMIT, 32'hFFFF_FFFF, 32'h00FF_FFFF);
+    transport.manual_flow[600] = 1'b1;
+
+    $display("%0.3f ns: 64 chunks of 2^18 segments on flow 600, completions held back", $realtime);
+    for (int i = 0; i < 64; i++) engine.push(descriptor(8'd1, 16'd0, 56'd0, 30'h3FFF_FFFF, 10'd600, 8'd3));
+    wait_segments_stop(600, 2000, 64'd4_300_000);
+    held_count = 63 * BIG_CHUNK_SEGMENTS;
+    received = scoreboard.received[600];
+    $display("%0.3f ns: %0d segments of flow 600 received, %0d chunks accepted", $realtime, received,
+             scoreboard.chunks_accepted);
+    if (received != held_count) begin
+      fail($sformatf("flow 600 issued %0d segments before its chunk held, expected %0d (63 chunks)", received,
+                     held_count));
+    end
+
+    // The count falls to 1, below the bound, so the held chunk is admitted and issues
+    $display("%0.3f ns: every received segment but one completed", $realtime);
+    drains = scoreboard.drain_releases[600];
+    complete_segments(600, received - 1);
+    wait_segments_stop(600, 2000, 64'd100_000);
+    if (transport.owed() != 0) fail("completions of flow 600 not taken");
+    if (scoreboard.received[600] != received + BIG_CHUNK_SEGMENTS) begin
+      fail($sformatf("flow 600 has %0d segments out after the held chunk, expected %0d", scoreboard.received[600],
+                     received + BIG_CHUNK_SEGMENTS));
+    end
+    $display("%0.3f ns: the held chunk's segments completed, one segment still outstanding", $realtime);
+    complete_segments(600, BIG_CHUNK_SEGMENTS);
+    step(400);
+    if (transport.owed() != 0) fail("completions of flow 600 not taken");
+    if (scoreboard.drain_releases[600] != drains) fail("drain release of flow 600 with one segment outstanding");
+
+    $display("%0.3f ns: last segment completed", $realtime);
+    complete_segments(600, 1);
+    wait_release(600, drains + 1);
+    step(100);
+    if (scoreboard.drain_releases[600] != drains + 1) begin
+      fail($sformatf("flow 600 sent %0d drain releases for its last completion, expected 1",
+                     scoreboard.drain_releases[600] - drains));
+    end
+    wait_quiet();
+    reg_expect(ADDR_STATUS, 32'h3, 32'h1);
+  endtask
+
   task automatic run_record(input logic [127:0] record);
     logic [31:0] rdata;
     logic error;
@@ -2326,12 +2413,19 @@ module par_tb;
   initial begin
     void'($value$plusargs("test=%s", test_name));
     $display("run %s", test_name);
-    if (!(test_name inside {"workload", "flow_update", "core_reset", "fabric_reset", "tables", "limit", "paths", "ready", "errors", "random", "generation", "replay"})) begin
+    if (!(test_name inside {"workload", "flow_update", "core_reset", "fabric_reset", "tables", "limit", "paths", "ready", "errors", "random", "generation", "admit_bound", "replay"})) begin
       fail($sformatf("unknown run %s", test_name));
       finish_run();
     end
   end
 
+  initial begin
+    if ($test$plusargs("test=admit_bound")) begin
+      test_admit_bound();
+      finish_run();
+    end
+  end
+
   initial begin
     if ($test$plusargs("test=workload")) begin
       test_workload();
