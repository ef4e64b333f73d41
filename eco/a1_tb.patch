diff -ruN a/tb/biu_tb.sv b/tb/biu_tb.sv
--- a/tb/biu_tb.sv
+++ b/tb/biu_tb.sv
@@ -132,6 +132,7 @@
   `include "biu_tb_ahb.svh"
   `include "biu_tb_cases.svh"
   `include "biu_tb_positions.svh"
+  `include "biu_tb_revision.svh"
 
   // Each run is its own process, so that Verilator emits it as a function of its own.
   event run_start;
@@ -193,6 +194,14 @@
     end
   end
 
+  initial begin : revision_run
+    @(run_start);
+    if (test_name == "revision") begin
+      run_revision();
+      run_done = 1;
+    end
+  end
+
   // pick the run
   initial begin : main
     $timeformat(-9, 3, " ns", 12);
@@ -201,9 +210,21 @@
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     void'($urandom(seed));
-    $display("RUN %s seed %0d, clk period %0.4f ns", test_name, seed, clk_period);
+
+    // expect A1 unless told otherwise
+    if (!$value$plusargs("revision=%s", revision_name))
+      revision_name = "A1";
+    if (revision_name != "A0" && revision_name != "A1") begin
+      fail($sformatf("unknown revision %s", revision_name));
+      $display("BENCH FAIL");
+      $finish;
+    end
+    model.revision = (revision_name == "A0") ? REVISION_A0 : REVISION_A1;
+    regs.revision = model.revision;
+
+    $display("RUN %s seed %0d, revision %s, clk period %0.4f ns", test_name, seed, revision_name, clk_period);
     if (test_name != "workload" && test_name != "latency" && test_name != "random" && test_name != "errors" &&
-        test_name != "regs" && test_name != "resets" && test_name != "directed") begin
+        test_name != "regs" && test_name != "resets" && test_name != "directed" && test_name != "revision") begin
       fail($sformatf("unknown test %s", test_name));
       $display("BENCH FAIL");
       $finish;
diff -ruN a/tb/biu_tb_ahb.svh b/tb/biu_tb_ahb.svh
--- a/tb/biu_tb_ahb.svh
+++ b/tb/biu_tb_ahb.svh
@@ -159,9 +159,11 @@
 
   task automatic reg_check(bit [11:0] addr, string context_text = "");
     bit [31:0] data;
+    bit [31:0] unsure = regs.unsure_bits(addr, model.gre_partial_lines, model.gre_waiting());
     reg_read(addr, data);
-    if (data != regs.read(addr))
+    if ((data & ~unsure) != (regs.read(addr) & ~unsure))
       fail($sformatf("%s reads %h, expected %h %s", regs.name(addr), data, regs.read(addr), context_text));
+    regs.take_read(addr, data, unsure, model.gre_partial_lines);
   endtask
 
   // Counters move with traffic, so they are left out unless asked for.
diff -ruN a/tb/biu_tb_cases.svh b/tb/biu_tb_cases.svh
--- a/tb/biu_tb_cases.svh
+++ b/tb/biu_tb_cases.svh
@@ -28,6 +28,12 @@
       note($sformatf("CASE %s FAIL", case_name));
   endtask
 
+  // Close every open entry. A DMB LD did so up to A0. From A1 on a DMB does
+  // it instead, which also holds later AWs back until the older B responses.
+  function automatic void close_entries(int gap = 0);
+    barrier((model.revision == REVISION_A0) ? BAR_DMB_LD : BAR_DMB, gap);
+  endfunction
+
   // reset steps
 
   task automatic power_on_reset();
@@ -451,7 +457,7 @@
     line_resp[(base + 44'h4840) >> 6] = 2'b11;
     for (int i = 0; i < 8; i++)
       store(base + 44'h4800 + 44'(16 * i), 16'hFFFF, ATTR_NORMAL, 4'd6);
-    barrier(BAR_DMB_LD);
+    close_entries();
     dsb_wait();
     expect_completion_error(1, "pair with DECERR on its upper line");
     line_resp.delete();
@@ -643,7 +649,7 @@
     store(base + 44'h2200, 16'h0003, ATTR_NORMAL, 4'd3, 4);
     store(base + 44'h2210, 16'h0003, ATTR_NORMAL, 4'd3, 4);
     wait_accepted();
-    barrier(BAR_DMB_LD);
+    close_entries();
     wait_quiet();
     expect_merged(seq, seq + 1, 1, "entry opened with timeout 300, store 100 cycles later");
     expect_gap(seq + 2, seq + 3, 6, "timeout 4, six cycles");
@@ -708,7 +714,7 @@
     for (int i = 0; i < 4; i++)
       store(base + 44'h3200 + 44'(16 * i), 16'hFFFF, ATTR_NORMAL, 4'd5);
     wait_accepted();
-    barrier(BAR_DMB_LD);
+    close_entries();
     wait_quiet();
     for (int i = 0; i < 3; i++)
       expect_merged(seq + i, seq + i + 1, 0, "GRE stores to one line with gre_combine_en low");
@@ -737,7 +743,7 @@
         for (int i = 0; i < 4; i++)
           store(pair_bases[p] + 44'h40 + 44'(16 * i), 16'hFFFF, upper_attr, upper_id);
         wait_accepted();
-        barrier(BAR_DMB_LD);
+        close_entries();
         wait_quiet();
         expect_merged(seq, seq + 4, expect_pair, $sformatf("adjacent lines at %h", pair_bases[p]));
         if (expect_pair && burst_record(seq) != null && burst_record(seq).len != 3)
@@ -767,7 +773,7 @@
 
     store(base + 44'h300, 16'h0F00, ATTR_GRE, 4'd1);
     store(base + 44'h380, 16'h0F00, ATTR_GRE, 4'd1);
-    barrier(BAR_DMB_LD);
+    close_entries();
     wait_quiet();
     count_lines(ATTR_GRE, CAUSE_CONFLICT, 1);
     count_lines(ATTR_GRE, CAUSE_BARRIER, 1);
@@ -803,7 +809,7 @@
     store(base + 44'h700, 16'h000F, ATTR_GRE, 4'd1);
     store(base + 44'h780, 16'h000F, ATTR_NORMAL, 4'd0);
     wait_accepted();
-    barrier(BAR_DMB_LD);
+    close_entries();
     wait_quiet();
     set_ctrl(32'h7);
     reg_write(REG_TIMEOUT, 64);
@@ -828,7 +834,7 @@
     store(base + 44'h940, 16'h0001, ATTR_NGNRE, 4'd3);
     store(base + 44'h980, 16'h0001, ATTR_NGRE, 4'd2);
     store(base + 44'h9C0, 16'h0001, ATTR_NORMAL, 4'd2);
-    barrier(BAR_DMB_LD);
+    close_entries();
     wait_quiet();
     count_lines(ATTR_NGNRE, CAUSE_SINGLE, 1, 2);
     count_lines(ATTR_NGRE, CAUSE_SINGLE, 1);
@@ -841,7 +847,7 @@
     for (int i = 0; i < 4; i++)
       store(base + 44'hA00 + 44'(16 * i), 16'hFFFF, ATTR_GRE, 4'd4);
     store(base + 44'hA80, 16'h0FFF, ATTR_GRE, 4'd4);
-    barrier(BAR_DMB_LD);
+    close_entries();
     wait_quiet();
     count_lines(ATTR_GRE, CAUSE_CONFLICT, 0);
     count_lines(ATTR_GRE, CAUSE_BARRIER, 1);
@@ -868,7 +874,7 @@
       store(base + 44'h10000 + 44'(128 * i), 16'h000F, ATTR_NORMAL, 4'd0);
     wait_accepted();
     wait_clk(20);
-    barrier(BAR_DMB_LD);
+    close_entries();
     wait_quiet();
     reg_write(REG_TIMEOUT, 64);
     begin
@@ -926,7 +932,7 @@
         while (stimulus.ops.size() >= 4)
           @(posedge clk);
       end
-      barrier(BAR_DMB_LD);
+      close_entries();
       wait_quiet();
       reg_write(REG_TIMEOUT, 64);
       note($sformatf("%0d stores while the enables changed, %0d pair bursts in the run", model.stores.size() - seq, pair_bursts()));
@@ -957,7 +963,7 @@
       store(line, 16'h00FF, ATTR_GRE, 4'd9);
       store(line + 44'h100, 16'h0FF0, closers[k], 4'd9);
       store(line + 44'h010, 16'h00FF, ATTR_GRE, 4'd9);
-      barrier(BAR_DMB_LD);
+      close_entries();
       wait_quiet();
       expect_merged(seq, seq + 2, 0, $sformatf("GRE stores to one line around a %s store of their ID", attr_name(closers[k])));
       count_lines(ATTR_GRE, CAUSE_CONFLICT, 1);
@@ -979,7 +985,7 @@
       store(line, 16'h000F, outer, 4'd9);
       store(line + 44'h100, 16'h000F, inner, inner_id);
       store(line + 44'h010, 16'h000F, outer, 4'd9);
-      barrier(BAR_DMB_LD);
+      close_entries();
       wait_quiet();
       expect_merged(seq, seq + 2, 1, $sformatf("%s stores to one line around a %s store of ID %0d", attr_name(outer),
                                               attr_name(inner), inner_id));
@@ -998,7 +1004,7 @@
     seq = model.stores.size();
     for (int i = 0; i < 8; i++)
       store(base + 44'h3000 + 44'(16 * i), 16'hFFFF, ATTR_GRE, 4'd11);
-    barrier(BAR_DMB_LD, 20);
+    close_entries(20);
     wait_quiet();
     expect_merged(seq, seq + 3, 1, "four GRE chunks of the lower line");
     expect_merged(seq, seq + 4, 0, "GRE lines of one ID with the lower line free to leave");
@@ -1012,7 +1018,7 @@
     barrier(BAR_DMB);
     for (int i = 0; i < 8; i++)
       store(base + 44'h3100 + 44'(16 * i), 16'hFFFF, ATTR_GRE, 4'd11);
-    barrier(BAR_DMB_LD);
+    close_entries();
     wait_quiet();
     if (model.stores[seq].b_edge <= last_barrier_edge)
       fail("the store before the DMB had its B response before the upper line closed");
@@ -1092,7 +1098,7 @@
       int edges = 0;
       store(base, 16'hFFFF, ATTR_NORMAL, 4'd1);
       store(base + 44'h10, 16'hFFFF, ATTR_NORMAL, 4'd1);
-      barrier(BAR_DMB_LD);
+      close_entries();
       store(base + 44'h100, 16'h00FF, ATTR_NGNRE, 4'd2);
       while (w_beat_count == beats && edges < 300) begin
         @(posedge clk);
@@ -1531,7 +1537,7 @@
     store_data(base + 44'h8000, {16{8'hFF}}, 16'hFFFF, ATTR_NORMAL, 4'd5);
     store_data(base + 44'h8000, {16{8'h00}}, 16'h0FF0, ATTR_NORMAL, 4'd5);
     store_data(base + 44'h8040, {16{8'hFF}}, 16'hFFFF, ATTR_NORMAL, 4'd5);
-    barrier(BAR_DMB_LD);
+    close_entries();
     store_data(base + 44'h8040, {16{8'h00}}, 16'hF00F, ATTR_NORMAL, 4'd5);
     wait_quiet();
     for (int i = 0; i < 16; i++) begin
@@ -1549,12 +1555,12 @@
     for (int i = 0; i < 40; i++)
       for (int c = 0; c < 4; c++)
         store_data(base + 44'h10000 + 44'(128 * i + 16 * c), {16{8'hFF}}, 16'hFFFF, ATTR_NORMAL, 4'd6);
-    barrier(BAR_DMB_LD);
+    close_entries();
     wait_quiet();
     seq = model.stores.size();
     for (int i = 0; i < 40; i++)
       store(base + 44'h20000 + 44'(128 * i), 16'h0001 << (i % 16), ATTR_NORMAL, 4'd6);
-    barrier(BAR_DMB_LD);
+    close_entries();
     wait_quiet();
     for (int i = 0; i < 40; i++) begin
       biu_burst b = burst_record(seq + i);
@@ -1568,7 +1574,12 @@
     stimulus.push_store_barrier(base + 44'h9000, 16'h00FF, ATTR_NORMAL, 4'd7, BAR_DMB_LD);
     store(base + 44'h9010, 16'h00FF, ATTR_NORMAL, 4'd7);
     wait_quiet();
-    expect_merged(seq, seq + 1, 0, "store accepted with a barrier and the next store to its line");
+    expect_merged(seq, seq + 1, model.revision != REVISION_A0, "store accepted with a DMB LD and the next store to its line");
+    seq = model.stores.size();
+    stimulus.push_store_barrier(base + 44'h9040, 16'h00FF, ATTR_NORMAL, 4'd7, BAR_DMB);
+    store(base + 44'h9050, 16'h00FF, ATTR_NORMAL, 4'd7);
+    wait_quiet();
+    expect_merged(seq, seq + 1, 0, "store accepted with a DMB and the next store to its line");
     case_end();
 
     // The lower line links to the upper one, which times out and leaves while
@@ -1603,7 +1614,7 @@
       reg_write(REG_TIMEOUT, 1000);
       store(lines[2], 16'hFFFF, ATTR_NORMAL, 4'd8);
       wait_accepted();
-      barrier(BAR_DMB_LD);
+      close_entries();
       wait_quiet(2000);
 
       expect_merged(seq, seq + 2, 0, "lines 0x40 and 0xC0 of one page");
diff -ruN a/tb/biu_tb_common.svh b/tb/biu_tb_common.svh
--- a/tb/biu_tb_common.svh
+++ b/tb/biu_tb_common.svh
@@ -1,6 +1,7 @@
 // Testbench clocks, resets and common state
 
   string test_name = "";
+  string revision_name = "";
   int seed = 1;
   int errors = 0;
   longint cycle = 0;
@@ -53,6 +54,7 @@
     case (test_name)
       "latency": limit_us = 20;
       "workload": limit_us = 60;
+      "directed": limit_us = 300;
       default: limit_us = 150;
     endcase
     #(limit_us * 1000.0);
diff -ruN a/tb/biu_tb_positions.svh b/tb/biu_tb_positions.svh
--- a/tb/biu_tb_positions.svh
+++ b/tb/biu_tb_positions.svh
@@ -23,6 +23,20 @@
     b_hold = 0;
   endtask
 
+  // Close every open entry with no barrier while B responses are held. From
+  // A1 on this takes combining off and on again, because a DMB would hold
+  // later AWs behind the held responses.
+  task automatic close_entries_unordered();
+    bit [31:0] ctrl = regs.read(REG_CTRL);
+    if (model.revision == REVISION_A0) begin
+      barrier(BAR_DMB_LD);
+      return;
+    end
+    wait_accepted();
+    set_ctrl(ctrl & ~32'h1);
+    set_ctrl(ctrl);
+  endtask
+
   task automatic wait_stall(int limit);
     int edges = 0;
     while (!(lsu_wait_edges > 30) && edges < limit) begin
@@ -123,7 +137,7 @@
             bursts = model.bursts.size();
             store(line + 44'h20, 16'h0FF0, ATTR_NORMAL, 4'd13);
             store(line + 44'h60, 16'h0FF0, ATTR_NORMAL, 4'd13);
-            barrier(BAR_DMB_LD);
+            close_entries_unordered();
             edges = 0;
             while (model.bursts.size() == bursts && edges < 100) begin
               @(posedge clk);
@@ -162,7 +176,7 @@
             line = base + 44'(4096 * pair_of[e]) + 44'(65536 * pass) + ((partner[e] < e) ? 44'h40 : 44'h0);
             store(line, 16'hFFFF, attr, 4'(pair_of[e] - low));
           end
-          barrier(BAR_DMB_LD);
+          close_entries();
           wait_accepted();
           for (int e = 0; e < 32; e++)
             if (burst_of(first + e) >= 0)
@@ -232,7 +246,7 @@
           aws = aw_count;
           bursts = model.bursts.size();
           store(upper, 16'hFFFF, ATTR_NORMAL, 4'd5);
-          barrier(BAR_DMB_LD);
+          close_entries();
           edges = 0;
           while (model.bursts.size() == bursts && edges < 200) begin
             @(posedge clk);
@@ -296,7 +310,7 @@
       wait_accepted();
       if (last_store_edge != aim)
         fail($sformatf("entry %0d: late store accepted at edge %0d, aimed at %0d", position, last_store_edge, aim));
-      barrier(BAR_DMB_LD);
+      close_entries();
       wait_quiet();
       expect_merged(first, first + 4, 1, $sformatf("line at entry %0d within its timeout", position));
       expect_merged(first, late, 0, $sformatf("line at entry %0d, store %0d cycles after it opened with timeout %0d",
@@ -387,7 +401,7 @@
         bursts = model.bursts.size();
         store(base + 44'(4096 * k), 16'h000F, ATTR_NORMAL, 4'd12);
         store(base + 44'(4096 * k) + 44'h40, 16'h000F, ATTR_NORMAL, 4'd12);
-        barrier(BAR_DMB_LD);
+        close_entries_unordered();
         edges = 0;
         while (model.bursts.size() == bursts && edges < 200) begin
           @(posedge clk);
@@ -453,7 +467,7 @@
       wait_clk(8);
 
       // close and release everything
-      barrier(BAR_DMB_LD);
+      close_entries();
       b_hold_ids = '0;
       wait_quiet();
       reg_write(REG_TIMEOUT, 1000);
@@ -498,7 +512,7 @@
       wait_accepted();
       wait_clk(4);
       set_ctrl(32'h5);
-      barrier(BAR_DMB_LD, 30);
+      close_entries(30);
       wait_quiet();
       set_ctrl(32'h7);
       count_lines(ATTR_GRE, CAUSE_DISABLE, 1, 14);
diff -ruN a/tb/biu_tb_revision.svh b/tb/biu_tb_revision.svh
--- a/tb/biu_tb_revision.svh
+++ b/tb/biu_tb_revision.svh
@@ -0,0 +1,441 @@
+// A1 cases
+
+  function automatic bit revision_a1();
+    return model.revision != REVISION_A0;
+  endfunction
+
+  // one partial Device-GRE line, left to its timeout
+  task automatic gre_partial_timeout(bit [43:0] line, bit [3:0] sid);
+    store(line, 16'h00F0, ATTR_GRE, sid);
+    wait_quiet();
+    count_lines(ATTR_GRE, CAUSE_TIMEOUT, 1);
+  endtask
+
+  // Compare every STATUS bit. A partial Device-GRE line that left without a
+  // close cause from the case would make bit 2 unknown, so that fails here
+  // instead of being masked.
+  task automatic status_check(string context_text);
+    bit [31:0] data;
+    if (regs.unsure_bits(REG_STATUS, model.gre_partial_lines, model.gre_waiting()) != 0)
+      fail($sformatf("STATUS bit 2 unknown %s: %0d partial Device-GRE lines left, %0d with a close cause", context_text,
+                     model.gre_partial_lines, regs.gre_partial_counted));
+    reg_read(REG_STATUS, data);
+    if (data != regs.read(REG_STATUS))
+      fail($sformatf("STATUS reads %h, expected %h %s", data, regs.read(REG_STATUS), context_text));
+  endtask
+
+  // Write ones to STATUS. Every line that left before a clear of bit 2 on a
+  // quiet block has been counted, so none of their causes matters afterwards.
+  task automatic status_clear(bit [31:0] bits);
+    bit settled = model.quiet() && lsu_idle();
+    reg_write(REG_STATUS, bits);
+    if (bits[2] && settled)
+      regs.gre_partial_counted = model.gre_partial_lines;
+  endtask
+
+  // last two rising clk edges
+  realtime clk_rise = 0;
+  realtime clk_rise_before = 0;
+  always @(posedge clk) begin
+    clk_rise_before = clk_rise;
+    clk_rise = $realtime;
+  end
+
+  // hclk edges between the anchor and the start of the register write
+  localparam int WRITE_DELAY = 6;
+  real anchor_phase = -1.0;
+
+  // Wait for an hclk edge at the same phase to clk as the first anchor, so
+  // that every clk edge after it falls at the same distance each time. The
+  // first anchor is an edge where neither it nor the hclk edges of the write
+  // meet a clk edge.
+  task automatic wait_anchor();
+    for (int edges = 0; edges < 4000; edges++) begin
+      real period;
+      real phase;
+      bit clear_of_clk = 1;
+      @(posedge hclk);
+      period = clk_rise - clk_rise_before;
+      phase = $realtime - clk_rise;
+      for (int j = 0; j <= WRITE_DELAY + 4; j++) begin
+        real offset = phase + j * HCLK_PERIOD;
+        offset = offset - period * $floor(offset / period);
+        if (offset < 0.005 || period - offset < 0.005)
+          clear_of_clk = 0;
+      end
+      if (!clear_of_clk)
+        continue;
+      if (anchor_phase < 0)
+        anchor_phase = phase;
+      if (phase > anchor_phase - 0.0005 && phase < anchor_phase + 0.0005)
+        return;
+    end
+    fail($sformatf("no hclk edge at %0.4f ns after a clk edge within 4000 hclk cycles", anchor_phase));
+  endtask
+
+  // One partial Device-GRE line left to its timeout and one register write.
+  // The store is accepted offset clk edges after an anchor and the write
+  // starts WRITE_DELAY hclk edges after it, so one more offset counts the
+  // line exactly one clk edge later against the same write.
+  task automatic timeout_beside_write(bit [43:0] line, int offset, bit [11:0] addr, bit [31:0] data);
+    int seq = model.stores.size();
+    longint aim;
+    bit [31:0] rdata;
+    int resp;
+    wait_hclk(4);
+    wait_anchor();
+    aim = cycle + offset;
+    stimulus.push_store_at(line, 16'h0FF0, ATTR_GRE, 4'd6, aim);
+    wait_hclk(WRITE_DELAY);
+    ahb_transfer(1, addr, data, HSIZE_WORD, rdata, resp);
+    if (resp != AHB_OKAY)
+      fail($sformatf("write %s = %h beside a timeout: %s", regs.name(addr), data, stimulus.resp_name(resp)));
+    wait_quiet();
+    if (model.stores.size() != seq + 1 || model.stores[seq].accept_edge != aim)
+      fail($sformatf("offset %0d: store aimed at edge %0d accepted at edge %0d", offset, aim,
+                     (model.stores.size() > seq) ? model.stores[seq].accept_edge : -1));
+    count_lines(ATTR_GRE, CAUSE_TIMEOUT, 1);
+  endtask
+
+  task automatic run_revision();
+    bit [43:0] base = 44'h0_A000_0000;
+    bit [2:0] kinds[2] = '{ATTR_NORMAL, ATTR_GRE};
+    bit [1:0] closers[3] = '{BAR_DMB, BAR_DSB, BAR_DSB_ALT};
+    bit [31:0] data;
+    int resp;
+    int seq;
+    axi_always_ready();
+    set_b_latency(6, 6);
+    reg_write(REG_TIMEOUT, 16);
+
+    case_start("DMB LD between two stores to one line");
+    reg_load_counters();
+    foreach (kinds[k]) begin
+      bit [43:0] line = base + 44'(4096 * k);
+      seq = model.stores.size();
+      store(line, 16'h000F, kinds[k], 4'd1);
+      barrier(BAR_DMB_LD);
+      store(line + 44'h10, 16'h00F0, kinds[k], 4'd1);
+      wait_quiet();
+      expect_merged(seq, seq + 1, revision_a1(), $sformatf("%s stores to one line around a DMB LD", attr_name(kinds[k])));
+      if (!revision_a1())
+        count_lines(kinds[k], CAUSE_BARRIER, 1);
+      count_lines(kinds[k], CAUSE_TIMEOUT, 1);
+    end
+    check_counters("after stores around a DMB LD");
+    status_check("after a partial Device-GRE line closed by its timeout");
+    status_clear(32'h4);
+    status_check("after writing one to bit 2");
+    case_end();
+
+    // Kind 3 acts as a DSB, so it must close entries like kinds 0 and 2.
+    case_start("barriers that close entries");
+    reg_load_counters();
+    foreach (closers[k]) begin
+      int completions = cpl_count;
+      seq = model.stores.size();
+      store(base + 44'h1000 + 44'(128 * k), 16'h0F00, ATTR_GRE, 4'd1);
+      barrier(closers[k]);
+      store(base + 44'h1010 + 44'(128 * k), 16'h00F0, ATTR_GRE, 4'd1);
+      wait_quiet();
+      if (model.stores.size() < seq + 2)
+        fail($sformatf("store after a barrier of kind %0d never accepted", closers[k]));
+      else
+        expect_merged(seq, seq + 1, 0, $sformatf("Device-GRE stores to one line around a barrier of kind %0d", closers[k]));
+      if (is_dsb(closers[k]) && cpl_count == completions)
+        fail($sformatf("barrier of kind %0d never completed", closers[k]));
+      count_lines(ATTR_GRE, CAUSE_BARRIER, 1);
+      count_lines(ATTR_GRE, CAUSE_TIMEOUT, 1);
+    end
+    check_counters("after barriers of kinds 0, 2 and 3");
+    status_check("after partial Device-GRE lines closed by barriers");
+    status_clear(32'h4);
+    case_end();
+
+    case_start("DMB LD beside Device stores and a DSB");
+    begin
+      bit [43:0] line = base + 44'h2000;
+      bit [3:0] sid = 4'd2;
+      seq = model.stores.size();
+      store(line, 16'h000F, ATTR_GRE, sid);
+      barrier(BAR_DMB_LD);
+      store(line + 44'h10, 16'h00F0, ATTR_GRE, sid);
+      store(line + 44'h100, 16'h0F00, ATTR_NGNRE, sid);
+      barrier(BAR_DMB_LD);
+      store(line + 44'h140, 16'hF000, ATTR_NGNRE, sid);
+      store(line + 44'h20, 16'h0F00, ATTR_GRE, sid);
+      barrier(BAR_DMB_LD);
+      dsb_wait();
+      expect_completion_error(0, "DSB after DMB LDs and Device stores");
+      wait_quiet();
+      expect_merged(seq, seq + 1, revision_a1(), "Device-GRE stores to one line around a DMB LD");
+      expect_merged(seq, seq + 4, 0, "Device-GRE stores to one line around an nGnRE store of their ID");
+      if (!(burst_of(seq) < burst_of(seq + 2) && burst_of(seq + 2) < burst_of(seq + 3) && burst_of(seq + 3) < burst_of(seq + 4)))
+        fail($sformatf("Device stores of ID %0d left as bursts %0d, %0d, %0d, %0d, expected program order", sid,
+                       burst_of(seq), burst_of(seq + 2), burst_of(seq + 3), burst_of(seq + 4)));
+
+      // DMB LD straight after a DSB, and on the edge of a store
+      seq = model.stores.size();
+      store(line + 44'h400, 16'h000F, ATTR_NGNRE, sid);
+      barrier(BAR_DSB);
+      barrier(BAR_DMB_LD);
+      stimulus.push_store_barrier(line + 44'h440, 16'h000F, ATTR_GRE, sid, BAR_DMB_LD);
+      store(line + 44'h450, 16'h00F0, ATTR_GRE, sid);
+      dsb_wait();
+      wait_quiet();
+      expect_merged(seq + 1, seq + 2, revision_a1(), "Device-GRE store accepted with a DMB LD and the next store to its line");
+      if (burst_of(seq) > burst_of(seq + 1))
+        fail("Device-GRE store after a DSB left before the nGnRE store ahead of the DSB");
+    end
+    case_end();
+
+    case_start("STATUS.gre_partial");
+    begin
+      bit [43:0] line = base + 44'h4000;
+      bit [3:0] sid = 4'd3;
+      bit [31:0] pressure_before;
+      bit [31:0] pressure_after;
+      status_clear(32'hF);
+      status_check("after clearing every bit");
+      reg_load_counters();
+      reg_write(REG_EVENT_MASK, 32'h7F);
+      reg_write(REG_EVENT_MATCH, {25'b0, 1'b1, 3'(CAUSE_TIMEOUT), ATTR_GRE});
+      reg_write(REG_EVENT_COUNT, 0);
+
+      // lines that must leave the bit clear
+      for (int i = 0; i < 4; i++)
+        store(line + 44'(16 * i), 16'hFFFF, ATTR_GRE, sid);
+      wait_quiet();
+      count_lines(ATTR_GRE, CAUSE_TIMEOUT, 0);
+      status_check("after a full Device-GRE line closed by its timeout");
+
+      store(line + 44'h100, 16'h00FF, ATTR_NORMAL, sid);
+      wait_quiet();
+      count_lines(ATTR_NORMAL, CAUSE_TIMEOUT, 1);
+      status_check("after a partial Normal line closed by its timeout");
+
+      store(line + 44'h200, 16'h00FF, ATTR_GRE, sid);
+      barrier(BAR_DMB);
+      wait_quiet();
+      count_lines(ATTR_GRE, CAUSE_BARRIER, 1);
+      status_check("after a partial Device-GRE line closed by a DMB");
+
+      store(line + 44'h300, 16'h00FF, ATTR_GRE, sid);
+      store(line + 44'h380, 16'h000F, ATTR_NGNRE, sid);
+      wait_quiet();
+      count_lines(ATTR_GRE, CAUSE_CONFLICT, 1);
+      count_lines(ATTR_NGNRE, CAUSE_SINGLE, 1);
+      status_check("after a partial Device-GRE line closed by a Device store of its ID");
+
+      reg_write(REG_TIMEOUT, 1000);
+      store(line + 44'h500, 16'h00FF, ATTR_GRE, sid);
+      wait_accepted();
+      wait_clk(4);
+      set_ctrl(32'h5);
+      wait_quiet();
+      set_ctrl(32'h7);
+      count_lines(ATTR_GRE, CAUSE_DISABLE, 1);
+      status_check("after a partial Device-GRE line closed by gre_combine_en low");
+      check_counters("after lines that leave STATUS.gre_partial clear");
+
+      // The Device-GRE line is the oldest of 29 open entries, so it is the
+      // first to close by pressure. EVENT_COUNT tells it from the Normal
+      // lines, whose split between pressure and the barrier is read back.
+      reg_write(REG_EVENT_MATCH, {25'b0, 1'b1, 3'(CAUSE_PRESSURE), ATTR_GRE});
+      reg_write(REG_EVENT_COUNT, 0);
+      reg_read(REG_CLOSE_PRESSURE, pressure_before);
+      store(line + 44'h600, 16'h00FF, ATTR_GRE, sid);
+      for (int i = 0; i < 28; i++)
+        store(line + 44'h10000 + 44'(128 * i), 16'h000F, ATTR_NORMAL, 4'd7);
+      wait_accepted();
+      wait_clk(20);
+      close_entries();
+      wait_quiet();
+      reg_read(REG_CLOSE_PRESSURE, pressure_after);
+      note($sformatf("29 open lines: %0d closed by pressure", pressure_after - pressure_before));
+      if (pressure_after == pressure_before)
+        fail("no pressure close with 29 open entries");
+      else begin
+        count_lines(ATTR_GRE, CAUSE_PRESSURE, 1);
+        count_lines(ATTR_NORMAL, CAUSE_PRESSURE, 1, pressure_after - pressure_before - 1);
+        count_lines(ATTR_NORMAL, CAUSE_BARRIER, 1, 28 - (pressure_after - pressure_before - 1));
+      end
+      status_check("after a partial Device-GRE line closed by pressure");
+      check_counters("after a partial Device-GRE line closed by pressure");
+      reg_write(REG_TIMEOUT, 16);
+      reg_write(REG_EVENT_MATCH, {25'b0, 1'b1, 3'(CAUSE_TIMEOUT), ATTR_GRE});
+
+      // the line that sets it
+      gre_partial_timeout(line + 44'h400, sid);
+      status_check("after a partial Device-GRE line closed by its timeout");
+      check_counters("after a partial Device-GRE line closed by its timeout");
+
+      // hold it through later traffic and writes of zero
+      for (int i = 0; i < 8; i++)
+        store(line + 44'h800 + 44'(16 * i), 16'hFFFF, (i < 4) ? ATTR_NORMAL : ATTR_GRE, sid);
+      store(line + 44'h900, 16'h0003, ATTR_NORMAL, sid);
+      store(line + 44'h940, 16'h0003, ATTR_NGNRNE, sid);
+      dsb_wait();
+      wait_quiet();
+      status_check("after later traffic");
+      status_clear(32'h0);
+      status_check("after writing zero");
+      status_clear(32'hB);
+      status_check("after writing one to the other bits");
+
+      // clear it, then set it again
+      reg_load_counters();
+      status_clear(32'h4);
+      status_check("after writing one to bit 2");
+      gre_partial_timeout(line + 44'hA00, sid);
+      status_check("after a second partial Device-GRE line closed by its timeout");
+      check_counters("after a second partial Device-GRE line closed by its timeout");
+      status_clear(32'hF);
+      status_check("after writing ones");
+      reg_write(REG_EVENT_MASK, 0);
+      reg_write(REG_EVENT_MATCH, 0);
+    end
+    case_end();
+
+    // A set of bit 2 in the cycle of its clear must win. The store is moved
+    // one clk edge at a time against a fixed write, first writing EVENT_COUNT
+    // (a write there beats the count) and then STATUS. EVENT_COUNT reads 1
+    // only where the clear came first, so bit 2 must read 1 exactly where
+    // EVENT_COUNT read 1 one offset later.
+    case_start("STATUS.gre_partial set in the cycle of its clear");
+    begin
+      bit [43:0] line = base + 44'h5000;
+      int first = 1;
+      int last;
+      bit counted[int];
+      int meetings = 0;
+      status_clear(32'hF);
+      reg_write(REG_EVENT_MASK, 32'h7F);
+      reg_write(REG_EVENT_MATCH, {25'b0, 1'b1, 3'(CAUSE_TIMEOUT), ATTR_GRE});
+
+      // find the first offset where the line counts after the write
+      for (int offset = 1; offset <= 61 && !counted.exists(offset - 4); offset += 4) begin
+        timeout_beside_write(line, offset, REG_EVENT_COUNT, 0);
+        reg_read(REG_EVENT_COUNT, data);
+        regs.set(REG_EVENT_COUNT, data);
+        if (data > 1)
+          fail($sformatf("offset %0d: EVENT_COUNT reads %0d after one matching line", offset, data));
+        else if (data == 1)
+          counted[offset] = 1;
+        else
+          first = offset + 1;
+      end
+      if (counted.num() == 0 || first == 1)
+        fail($sformatf("the coarse sweep found no offset on each side of the write (last offset before it %0d)", first - 1));
+      else begin
+        first = (first > 4) ? first - 3 : 1;
+        last = first + 9;
+        counted.delete();
+
+        // the EVENT_COUNT write at every offset
+        for (int offset = first; offset <= last + 1; offset++) begin
+          timeout_beside_write(line, offset, REG_EVENT_COUNT, 0);
+          reg_read(REG_EVENT_COUNT, data);
+          regs.set(REG_EVENT_COUNT, data);
+          counted[offset] = data[0];
+          if (offset > first && counted[offset - 1] && !counted[offset])
+            fail($sformatf("EVENT_COUNT counted the line at offset %0d but not at %0d", offset - 1, offset));
+        end
+        begin
+          string pattern = "";
+          foreach (counted[offset])
+            pattern = {pattern, counted[offset] ? "1" : "0"};
+          note($sformatf("EVENT_COUNT after a write beside offsets %0d to %0d: %s", first, last + 1, pattern));
+        end
+        if (counted[first] || !counted[last + 1])
+          fail($sformatf("the sweep from offset %0d to %0d does not reach the write on both sides", first, last + 1));
+        status_check("after the EVENT_COUNT sweep");
+
+        // the STATUS clear at the same offsets
+        for (int offset = first; offset <= last; offset++) begin
+          bit [31:0] expected = regs.read(REG_STATUS);
+          bit meet = !counted[offset] && counted[offset + 1];
+          meetings += meet;
+          timeout_beside_write(line, offset, REG_STATUS, 32'h4);
+          expected[2] = revision_a1() && counted[offset + 1];
+          reg_read(REG_STATUS, data);
+          if (data != expected)
+            fail($sformatf("offset %0d: STATUS reads %h, expected %h (%s)", offset, data, expected,
+                           meet ? "set and clear in one cycle" : either(counted[offset], "set after the clear", "set before the clear")));
+          regs.set(REG_STATUS, expected);
+        end
+        note($sformatf("offsets %0d to %0d, set and clear met at %0d of them", first, last, meetings));
+        if (meetings != 1)
+          fail($sformatf("set and clear met at %0d offsets, expected 1", meetings));
+      end
+      check_counters("after the sweep");
+      status_clear(32'hF);
+      reg_write(REG_EVENT_MASK, 0);
+      reg_write(REG_EVENT_MATCH, 0);
+    end
+    case_end();
+
+    // The store, the DMB LD and the AHB read are all waiting as rst_n is
+    // released, so each is taken in the first cycle the domain allows.
+    case_start("accesses in the first cycle after rst_n");
+    for (int k = 0; k < 2; k++) begin
+      bit [43:0] line = base + 44'h6000 + 44'(256 * k);
+      gre_partial_timeout(line + 44'h80, 4'd4);
+      status_check("before rst_n");
+      assert_main_reset();
+      wait_clk(10 + k);
+      store(line, 16'h000F, ATTR_NORMAL, 4'd4);
+      barrier(BAR_DMB_LD);
+      store(line + 44'h10, 16'h00F0, ATTR_NORMAL, 4'd4);
+      @(posedge hclk);
+      #(0.4 + 0.9 * k);
+      rst_n = 1'b1;
+      ahb_transfer(0, REG_STATUS, 0, HSIZE_WORD, data, resp);
+      if (resp != AHB_OKAY)
+        fail($sformatf("STATUS read in the first cycle after rst_n: %s", stimulus.resp_name(resp)));
+      else if (data != 0)
+        fail($sformatf("STATUS read in the first cycle after rst_n: %h, expected the reset value 0", data));
+      wait_accepted(100);
+      if (model.stores.size() == 0 || model.stores[0].accept_edge - release_edge > 5)
+        fail("store presented in the first cycle after rst_n was not accepted within five edges");
+      wait_quiet();
+      expect_merged(0, 1, revision_a1(), "stores to one line around a DMB LD, presented as rst_n was released");
+      reg_write(REG_TIMEOUT, 16);
+    end
+    case_end();
+
+    case_start("accesses in the first cycle after hresetn");
+    for (int k = 0; k < 2; k++) begin
+      bit [43:0] line = base + 44'h7000 + 44'(256 * k);
+      bit write = k;
+      gre_partial_timeout(line + 44'h80, 4'd5);
+      status_check("before hresetn");
+      seq = model.stores.size();
+      @(posedge hclk);
+      #(0.3 + 0.7 * k);
+      hresetn = 1'b0;
+      store(line, 16'h000F, ATTR_NORMAL, 4'd5);
+      barrier(BAR_DMB_LD);
+      store(line + 44'h10, 16'h00F0, ATTR_NORMAL, 4'd5);
+      wait_hclk(2);
+      @(posedge hclk);
+      #(DRIVE_DELAY);
+      hresetn = 1'b1;
+      ahb_transfer(write, REG_STATUS, 32'h4, HSIZE_WORD, data, resp);
+      if (resp != AHB_OKAY)
+        fail($sformatf("STATUS %s in the first cycle after hresetn: %s", either(write, "write", "read"),
+                       stimulus.resp_name(resp)));
+      else if (ahb_last_waits == 0)
+        fail($sformatf("STATUS %s in the first cycle after hresetn completed without wait states", either(write, "write", "read")));
+      else if (!write && data != regs.read(REG_STATUS))
+        fail($sformatf("STATUS read in the first cycle after hresetn: %h, expected %h", data, regs.read(REG_STATUS)));
+      if (write && resp == AHB_OKAY)
+        regs.write(REG_STATUS, 32'h4);
+      wait_quiet();
+      expect_merged(seq, seq + 1, revision_a1(), "stores to one line around a DMB LD while hresetn was low");
+      status_check("after the first access after hresetn");
+      status_clear(32'hF);
+    end
+    reg_write(REG_TIMEOUT, 64);
+    case_end();
+  endtask
