// Testbench runs

  string case_name = "";
  int case_errors = 0;

  // background AHB transfer
  bit bg_write = 0;
  bit [11:0] bg_addr = 0;
  bit [31:0] bg_data = 0;
  bit bg_done = 1;
  int bg_resp = AHB_OKAY;
  bit [31:0] bg_rdata = 0;

  function automatic int error_total();
    return errors + model.errors;
  endfunction

  task automatic case_start(string name);
    case_name = name;
    case_errors = error_total();
    note($sformatf("CASE %s start", name));
  endtask

  task automatic case_end();
    if (error_total() == case_errors)
      note($sformatf("CASE %s pass", case_name));
    else
      note($sformatf("CASE %s FAIL", case_name));
  endtask

  // reset steps

  task automatic power_on_reset();
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_clk(10);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_clk(8);
    wait_hclk(2);
  endtask

  task automatic reset_models();
    model.reset(memory);
    regs.reset();
    combine_off = 0;
    gre_combine_off = 0;
    parity_on = 0;
    dsb_blocking = 0;
  endtask

  // Assert rst_n off the clock edge; the LSU and the subordinate drop their state with it.
  task automatic assert_main_reset();
    rst_n = 1'b0;
    #0.05;
    reset_models();
  endtask

  task automatic release_main_reset();
    @(negedge clk);
    #0.13;
    rst_n = 1'b1;
  endtask

  // waiting

  task automatic wait_quiet(int limit = 20000, string what = "");
    int edges = 0;
    while (!(lsu_idle() && model.quiet() && axi_idle)) begin
      @(posedge clk);
      edges++;
      if (edges > limit) begin
        fail($sformatf("%s: not quiet after %0d cycles (%0d operations queued, %0d stores and %0d DSBs pending, %0d bursts in the subordinate)",
                       what == "" ? case_name : what, limit, stimulus.ops.size(), model.pending_stores(),
                       model.pending_dsbs(), aw_fifo.size()));
        if (model.pending_stores() > 0)
          note($sformatf("oldest pending %s", model.stores[model.first_open].describe()));
        return;
      end
    end
  endtask

  task automatic dsb_wait(int limit = 20000);
    int count_before = cpl_count;
    int edges = 0;
    barrier(BAR_DSB);
    while (cpl_count == count_before) begin
      @(posedge clk);
      edges++;
      if (edges > limit) begin
        fail($sformatf("%s: DSB not completed after %0d cycles", case_name, limit));
        return;
      end
    end
  endtask

  task automatic finish_run();
    wait_quiet(40000, "end of run");
    model.final_check(memory);
    $display("SUMMARY %0d stores, %0d barriers, %0d completions (%0d with error), %0d bursts, %0d lines, %0d W beats, %0d B",
             store_count, barrier_count, cpl_count, cpl_err_count, aw_count, burst_lines, w_beat_count, b_count);
    if (error_total() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_total());
    $finish;
  endtask

  // AHB transfers with expected responses

  // expected_waits below zero leaves the wait states unchecked
  task automatic ahb_expect(bit write, bit [11:0] addr, bit [31:0] data, bit [2:0] size, int expected,
                            int expected_waits = -1);
    bit [31:0] rdata;
    int resp;
    @(posedge hclk);
    ahb_transfer(write, addr, data, size, rdata, resp);
    if (resp != expected)
      fail($sformatf("AHB %s %h size %0d: %s, expected %s", either(write, "write", "read"), addr, size,
                     stimulus.resp_name(resp), stimulus.resp_name(expected)));
    else if (!write && resp == AHB_OKAY && rdata != regs.read(addr))
      fail($sformatf("AHB read %s: %h, expected %h", regs.name(addr), rdata, regs.read(addr)));
    if (expected_waits >= 0 && ahb_last_waits != expected_waits)
      fail($sformatf("AHB %s %h size %0d: %0d wait states before %s, expected %0d", either(write, "write", "read"), addr,
                     size, ahb_last_waits, stimulus.resp_name(resp), expected_waits));
  endtask

  // Start a transfer in the background just after an hclk edge; its address phase is
  // sampled at the next edge.
  task automatic ahb_background(bit write, bit [11:0] addr, bit [31:0] data);
    bg_write = write;
    bg_addr = addr;
    bg_data = data;
    bg_done = 0;
    fork
      begin
        ahb_transfer(bg_write, bg_addr, bg_data, HSIZE_WORD, bg_rdata, bg_resp);
        bg_done = 1;
      end
    join_none
  endtask

  task automatic wait_background();
    int edges = 0;
    while (!bg_done) begin
      @(posedge hclk);
      edges++;
      if (edges > 600) begin
        fail("background AHB transfer never ended");
        return;
      end
    end
  endtask

  // random traffic

  // one random store to one of the given lines
  function automatic void random_store(bit [43:0] lines[$], int ids);
    bit [43:0] line = lines[$urandom_range(lines.size() - 1)];
    bit [2:0] attr = stimulus.random_attr();
    bit [43:0] addr = line + 44'(16 * $urandom_range(3));
    store(addr, stimulus.random_strobes(merging_type(attr)), attr, 4'($urandom_range(ids - 1)), stimulus.random_gap());
  endfunction

  // A short run of stores of one ID and memory type to a line and the line
  // above it, so that lines merge and pair as well as collide.
  function automatic int random_stream(bit [43:0] lines[$], int ids);
    bit [43:0] line = lines[$urandom_range(lines.size() - 1)];
    bit [2:0] attr = stimulus.random_attr();
    bit [3:0] sid = 4'($urandom_range(ids - 1));
    int length = $urandom_range(8, 1);
    for (int k = 0; k < length; k++) begin
      bit [43:0] addr = line + 44'(64 * $urandom_range(1)) + 44'(16 * $urandom_range(3));
      store(addr, stimulus.random_strobes(merging_type(attr)), attr, sid, ($urandom_range(3) == 0) ? stimulus.random_gap() : 0);
    end
    return length;
  endfunction

  function automatic int burst_of(int seq);
    return model.stores[seq].burst;
  endfunction

  function automatic biu_burst burst_record(int seq);
    int index = model.stores[seq].burst;
    return (index >= 0) ? model.bursts[index] : null;
  endfunction

  task automatic expect_merged(int first, int second, bit merged, string what);
    if (burst_of(first) < 0 || burst_of(second) < 0)
      fail($sformatf("%s: store #%0d or #%0d never left", what, first, second));
    else if (model.same_burst(first, second) != merged)
      fail($sformatf("%s: stores #%0d and #%0d %s one burst, expected %s", what, first, second,
                     either(model.same_burst(first, second), "share", "do not share"), either(merged, "merged", "separate")));
  endtask

  task automatic expect_gap(int first, int second, longint edges, string what);
    longint seen = model.stores[second].accept_edge - model.stores[first].accept_edge;
    if (seen != edges)
      fail($sformatf("%s: stores accepted %0d edges apart, the case needs %0d (intake stalled)", what, seen, edges));
  endtask

  // workload: copy loop, then drain-bound streams

  task automatic drain_stream(bit [43:0] base, int latency, string figure, bit goal);
    int lines = 176;
    real per_line;
    set_b_latency(latency, latency);
    w_last_edges.delete();
    record_w = 1;
    for (int i = 0; i < lines; i++)
      store(base + 44'(128 * i + 16 * (i % 4)), 16'hFFFF, ATTR_NORMAL, 4'(i % 4));
    wait_accepted();
    wait_quiet(20000, figure);
    record_w = 0;
    if (w_last_edges.size() != lines) begin
      fail($sformatf("%s: %0d bursts for %0d lines", figure, w_last_edges.size(), lines));
      return;
    end
    per_line = real'(w_last_edges[160] - w_last_edges[32]) / 128.0;
    $display("FIGURE %s %0.3f", figure, per_line);
    if (goal && per_line > 2.0)
      fail($sformatf("%s %0.3f is above 2.0 cycles per line (specification, section Throughput)", figure, per_line));
  endtask

  task automatic run_workload();
    bit [43:0] base = 44'h0_1000_0000;
    int total = 2048;
    real rate;

    axi_always_ready();
    set_b_latency(8, 8);

    case_start("copy loop");
    record_accepts = 1;
    accept_edges.delete();
    for (int i = 0; i < total; i++)
      store_data(base + 44'(16 * i), random_data(), 16'hFFFF, ATTR_NORMAL, 4'd0);
    wait_accepted();
    record_accepts = 0;
    if (accept_edges.size() != total) begin
      fail($sformatf("copy loop: %0d of %0d stores accepted", accept_edges.size(), total));
      return;
    end
    rate = 100.0 * real'(1792 - 256) / real'(accept_edges[1792] - accept_edges[256]);
    $display("FIGURE accept_rate_pct %0.1f", rate);
    if (rate < 100.0)
      fail($sformatf("copy loop accepted %0.1f stores per 100 cycles (specification, section Throughput)", rate));
    dsb_wait();
    wait_quiet();
    case_end();

    case_start("drain-bound stream");
    set_ctrl(32'h6);
    drain_stream(44'h0_2000_0000, 2 * SLOTS - 3, "drain_cycles_per_line", 1);
    drain_stream(44'h0_2100_0000, 2 * SLOTS, "drain_cycles_per_line_b2slots", 0);
    set_ctrl(32'h7);
    case_end();
  endtask

  // latency without contention

  task automatic run_latency();
    longint worst_w = 0;
    longint worst_cpl = 0;
    axi_always_ready();
    set_b_latency(6, 6);

    case_start("nGnRE store to first W beat");
    record_w = 1;
    for (int k = 0; k < 4; k++) begin
      int edges = 0;
      longint seen;
      w_first_valid_edges.delete();
      store(44'h0_3000_0000 + 44'(128 * k + 16 * k), 16'h0F0F << k, ATTR_NGNRE, 4'(k + 1), 3);
      wait_accepted();
      while (w_first_valid_edges.size() == 0 && edges < 200) begin
        @(posedge clk);
        edges++;
      end
      if (w_first_valid_edges.size() == 0) begin
        fail("nGnRE store never produced a W beat");
        continue;
      end
      seen = w_first_valid_edges[0] - last_store_edge;
      note($sformatf("nGnRE store accepted at edge %0d, first W beat valid at edge %0d", last_store_edge, w_first_valid_edges[0]));
      if (seen > worst_w)
        worst_w = seen;
      wait_quiet();
    end
    record_w = 0;
    case_end();

    case_start("last B to DSB completion");
    for (int k = 0; k < 4; k++) begin
      bit [2:0] attr = (k % 2 == 0) ? ATTR_NGNRE : ATTR_NORMAL;
      store(44'h0_3001_0000 + 44'(64 * k), 16'hFFFF, attr, 4'(k));
      if (k >= 2)
        store(44'h0_3002_0000 + 44'(64 * k), 16'h00FF, ATTR_NGRE, 4'(k + 4));
      barrier(BAR_DSB);
      wait_quiet();
      note($sformatf("DSB completed %0d cycles after the last older B response", model.last_completion_latency));
      if (model.last_completion_latency > worst_cpl)
        worst_cpl = model.last_completion_latency;
    end
    case_end();

    $display("FIGURE nre_first_w_cycles %0d", worst_w);
    $display("FIGURE dsb_complete_cycles %0d", worst_cpl);
    if (worst_w > 7)
      fail($sformatf("first W beat of an nGnRE store %0d cycles after acceptance, limit 7", worst_w));
    if (worst_cpl > 4 || worst_cpl < 1)
      fail($sformatf("DSB completion %0d cycles after the last older B response, limit 4", worst_cpl));
  endtask

  // random traffic

  bit register_thread_stop = 0;
  int merges_seen = 0;

  task automatic register_thread();
    bit [31:0] timeouts[6] = '{0, 1, 4, 16, 64, 200};
    while (!register_thread_stop) begin
      wait_clk($urandom_range(900, 300));
      if (register_thread_stop)
        break;
      // each enable is on three times in four
      if ($urandom_range(3) == 0)
        reg_write(REG_TIMEOUT, timeouts[$urandom_range(5)]);
      else
        set_ctrl({29'b0, $urandom_range(3) != 0, $urandom_range(3) != 0, $urandom_range(3) != 0});
    end
  endtask

  task automatic run_random();
    bit [43:0] base = 44'h0_4000_0000 + (44'(seed) << 24);
    bit [43:0] lines[$];
    int total = 2500;

    // few lines, adjacent pairs and a page boundary
    lines.push_back(base + 44'h000);
    lines.push_back(base + 44'h040);
    lines.push_back(base + 44'h080);
    lines.push_back(base + 44'h200);
    lines.push_back(base + 44'hFC0);
    lines.push_back(base + 44'h1000);

    aw_ready_pct = 70;
    w_ready_pct = 75;
    b_reorder = 1;
    b_error_pct = 3;
    set_b_latency(1, 40);

    case_start($sformatf("random traffic, seed %0d", seed));
    register_thread_stop = 0;
    fork
      register_thread();
    join_none
    for (int i = 0; i < total; i++) begin
      int pick = $urandom_range(99);
      if (pick < 7)
        barrier(stimulus.random_barrier_kind(), stimulus.random_gap());
      else if (pick < 60)
        random_store(lines, ($urandom_range(9) == 0) ? 16 : 4);
      else
        i += random_stream(lines, ($urandom_range(9) == 0) ? 16 : 4) - 1;
      while (stimulus.ops.size() > 64)
        wait_clk(16);
      if (i % 500 == 499)
        note($sformatf("%0d operations queued, %0d stores accepted, %0d bursts", i + 1, store_count, aw_count));
    end
    wait_accepted(40000);
    register_thread_stop = 1;
    set_ctrl(32'h7);
    dsb_wait(40000);
    wait_quiet(40000);
    foreach (model.bursts[k])
      if (model.bursts[k].stores.size() > 1)
        merges_seen++;
    note($sformatf("%0d bursts, %0d of them with merged stores, %0d pair bursts", model.bursts.size(), merges_seen,
                   pair_bursts()));
    if (merges_seen == 0)
      fail("random traffic never merged two stores");
    if (pair_bursts() == 0)
      fail("random traffic never formed a pair burst");
    case_end();
  endtask

  function automatic int pair_bursts();
    int count = 0;
    foreach (model.bursts[k])
      if (model.bursts[k].len == 3)
        count++;
    return count;
  endfunction

  // B errors, parity errors and STATUS

  task automatic expect_completion_error(bit expected, string what);
    if (last_cpl_err != expected)
      fail($sformatf("%s: lsu_cpl_err %0d, expected %0d", what, last_cpl_err, expected));
  endtask

  task automatic run_errors();
    bit [43:0] base = 44'h0_8000_0000;
    bit [31:0] data;
    bit [1:0] codes[3] = '{2'b10, 2'b11, 2'b01};
    axi_always_ready();
    set_b_latency(6, 6);

    case_start("STATUS at reset");
    reg_check(REG_STATUS);
    case_end();

    foreach (codes[c]) begin
      bit [43:0] region = base + 44'(c * 32'h1000);
      case_start($sformatf("B response %b", codes[c]));
      line_resp[region[43:6] + 38'd1] = codes[c];
      store(region, 16'hFFFF, ATTR_NORMAL, 4'd1);
      store(region + 44'h040, 16'h00F0, ATTR_NORMAL, 4'd2);
      store(region + 44'h080, 16'h0F00, ATTR_NGNRE, 4'd3);
      dsb_wait();
      expect_completion_error(1, "DSB after an erroring store");
      regs.set(REG_STATUS, 32'h1);
      reg_check(REG_STATUS, "after a B error");

      // the error belongs to that DSB only
      store(region + 44'h0C0, 16'hFFFF, ATTR_GRE, 4'd1);
      dsb_wait();
      expect_completion_error(0, "next DSB");

      // W1C
      reg_write(REG_STATUS, 32'h0);
      reg_check(REG_STATUS, "after writing 0");
      reg_write(REG_STATUS, 32'h4);
      reg_check(REG_STATUS, "after writing the reserved bit");
      reg_write(REG_STATUS, 32'h1);
      reg_check(REG_STATUS, "after writing 1");
      line_resp.delete();
      case_end();
    end

    case_start("error on a single-beat store and on a pair");
    line_resp[(base + 44'h4000) >> 6] = 2'b10;
    store(base + 44'h4000, 16'h0030, ATTR_NGNRNE, 4'd5);
    dsb_wait();
    expect_completion_error(1, "nGnRnE store with SLVERR");
    line_resp.delete();
    line_resp[(base + 44'h4840) >> 6] = 2'b11;
    for (int i = 0; i < 8; i++)
      store(base + 44'h4800 + 44'(16 * i), 16'hFFFF, ATTR_NORMAL, 4'd6);
    barrier(BAR_DMB_LD);
    dsb_wait();
    expect_completion_error(1, "pair with DECERR on its upper line");
    line_resp.delete();
    reg_write(REG_STATUS, 32'hF);
    case_end();

    case_start("error on one ID while another reorders");
    b_reorder = 1;
    set_b_latency(2, 30);
    line_resp[(base + 44'h5000) >> 6] = 2'b10;
    for (int i = 0; i < 24; i++)
      store(base + 44'h5000 + 44'(64 * (i % 4)), stimulus.random_strobes(1), (i % 3 == 0) ? ATTR_NGNRE : ATTR_NORMAL, 4'(i % 5));
    dsb_wait();
    expect_completion_error(1, "DSB behind a mixed group with one SLVERR");
    line_resp.delete();
    for (int i = 0; i < 12; i++)
      store(base + 44'h5000 + 44'(64 * (i % 4)), stimulus.random_strobes(1), ATTR_NORMAL, 4'(i % 5));
    dsb_wait();
    expect_completion_error(0, "DSB behind a clean group");
    set_b_latency(6, 6);
    b_reorder = 0;
    reg_write(REG_STATUS, 32'hF);
    case_end();

    case_start("parity errors");
    set_ctrl(32'hF);
    store(base + 44'h6000, 16'hFFFF, ATTR_NORMAL, 4'd2);
    store(base + 44'h6010, 16'h00FF, ATTR_NORMAL, 4'd2);
    store(base + 44'h6100, 16'h0FF0, ATTR_NGNRE, 4'd3);
    wait_accepted();
    wait_clk(8);
    set_ctrl(32'h7);
    dsb_wait();
    expect_completion_error(1, "DSB behind stores written with parity_inject");
    regs.set(REG_STATUS, 32'h2);
    reg_check(REG_STATUS, "after a parity error");
    store(base + 44'h6200, 16'hFFFF, ATTR_NORMAL, 4'd2);
    dsb_wait();
    expect_completion_error(0, "DSB after parity_inject was cleared");
    reg_write(REG_STATUS, 32'h1);
    reg_check(REG_STATUS, "after clearing b_error only");
    reg_write(REG_STATUS, 32'h2);
    reg_check(REG_STATUS, "after clearing parity_error");
    case_end();

    case_start("unexpected B response");
    set_b_latency(40, 40);
    store(base + 44'h7000, 16'hFFFF, ATTR_NGNRE, 4'd2);
    wait_accepted();
    while (model.outstanding[2].size() == 0)
      @(posedge clk);
    unexpected_b_id = 9;
    wait_quiet();
    regs.set(REG_STATUS, 32'h8);
    reg_check(REG_STATUS, "after a B response for an ID with nothing outstanding");
    store(base + 44'h7040, 16'h000F, ATTR_NGNRE, 4'd9);
    dsb_wait();
    expect_completion_error(0, "DSB after the unexpected B response");
    reg_write(REG_STATUS, 32'h8);
    reg_check(REG_STATUS, "after clearing b_unexpected");
    set_b_latency(6, 6);
    case_end();
  endtask

  // registers, counters and the enables

  task automatic count_lines(bit [2:0] attr, int cause, bit partial, int count = 1);
    repeat (count)
      regs.count_line(attr, cause, partial);
  endtask

  task automatic check_counters(string what);
    for (bit [11:0] addr = REG_LINES; addr <= REG_CLOSE_SINGLE; addr += 4)
      reg_check(addr, what);
    reg_check(REG_EVENT_COUNT, what);
  endtask

  task automatic run_regs();
    bit [11:0] unmapped[6] = '{12'h00C, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    bit [2:0] bad_sizes[6] = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd7};
    int timeouts[3] = '{0, 1, 5};
    bit [31:0] ctrl_steps[8] = '{32'h6, 32'h7, 32'h5, 32'h7, 32'h3, 32'h7, 32'h1, 32'h7};
    bit [43:0] base = 44'h0_5000_0000;
    int seq;
    bit [31:0] data;
    bit [31:0] before_pressure;
    bit [31:0] before_barrier;
    axi_always_ready();
    set_b_latency(4, 4);

    case_start("reset values");
    reg_check_all("at reset", 1);
    foreach (unmapped[k])
      ahb_expect(0, unmapped[k], 0, HSIZE_WORD, AHB_OKAY);
    case_end();

    case_start("access types");
    foreach (regs.value[addr]) begin
      reg_write(addr, 32'hFFFF_FFFF);
      reg_check(addr, "after writing all ones");
      reg_write(addr, 32'h5A5A_A5A5);
      reg_check(addr, "after writing 5A5AA5A5");
      reg_write(addr, 32'h0);
      reg_check(addr, "after writing zero");
    end
    reg_write(REG_CTRL, 32'h7);
    reg_write(REG_TIMEOUT, 32'd64);
    foreach (unmapped[k]) begin
      reg_write(unmapped[k], 32'hFFFF_FFFF);
      ahb_expect(0, unmapped[k], 0, HSIZE_WORD, AHB_OKAY);
    end
    reg_check_all("after writes to unmapped offsets", 1);
    case_end();

    // five to seven wait states at 933 MHz, over many phases of hclk against clk
    case_start("register access wait states");
    begin
      int counts[int];
      bit [31:0] data;
      for (int k = 0; k < 24; k++) begin
        if (k % 2 == 0)
          reg_read(REG_EVENT_MASK, data);
        else
          reg_write(REG_EVENT_MASK, 32'(k));
        counts[ahb_last_waits]++;
        if (clk_period > 1.061 && clk_period < 1.083 && (ahb_last_waits < 5 || ahb_last_waits > 7))
          fail($sformatf("register %s took %0d wait states, expected five to seven", either(k % 2, "write", "read"),
                         ahb_last_waits));
        wait_clk(k % 3);
      end
      foreach (counts[waits])
        note($sformatf("%0d accesses with %0d wait states", counts[waits], waits));
      reg_write(REG_EVENT_MASK, 0);
    end
    case_end();

    case_start("unsupported transfers");
    foreach (bad_sizes[k]) begin
      ahb_expect(1, REG_CTRL, 32'h0, bad_sizes[k], AHB_ERROR, 0);
      ahb_expect(0, REG_TIMEOUT, 32'h0, bad_sizes[k], AHB_ERROR, 0);
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_expect(1, REG_TIMEOUT + 12'(offset), 32'h0, HSIZE_WORD, AHB_ERROR, 0);
      ahb_expect(0, REG_CTRL + 12'(offset), 32'h0, HSIZE_WORD, AHB_ERROR, 0);
    end
    ahb_idle_transfer(HTRANS_IDLE);
    ahb_idle_transfer(HTRANS_BUSY);
    reg_check_all("after unsupported transfers", 1);
    case_end();

    case_start("merging of one line");
    seq = model.stores.size();
    for (int i = 0; i < 4; i++)
      store(base + 44'(16 * i), 16'hFFFF, ATTR_NORMAL, 4'd0);
    wait_quiet();
    expect_merged(seq, seq + 3, 1, "four chunks of one line");
    if (burst_record(seq) != null && burst_record(seq).stores.size() != 4)
      fail("four chunks of one line did not leave as one line");
    case_end();

    foreach (timeouts[t]) begin
      int timeout = timeouts[t];
      case_start($sformatf("timeout %0d", timeout));
      reg_write(REG_TIMEOUT, timeout);
      seq = model.stores.size();
      store(base + 44'h1000 + 44'(t * 256), 16'h000F, ATTR_NORMAL, 4'd1);
      store(base + 44'h1010 + 44'(t * 256), 16'h000F, ATTR_NORMAL, 4'd1, timeout);
      store(base + 44'h1080 + 44'(t * 256), 16'h00F0, ATTR_GRE, 4'd2, 20);
      store(base + 44'h1090 + 44'(t * 256), 16'h00F0, ATTR_GRE, 4'd2, timeout + 1);
      wait_quiet();
      expect_gap(seq, seq + 1, timeout + 1, "merge in the last cycle");
      expect_merged(seq, seq + 1, 1, $sformatf("store %0d cycles after allocation with timeout %0d", timeout + 1, timeout));
      expect_gap(seq + 2, seq + 3, timeout + 2, "merge after the last cycle");
      expect_merged(seq + 2, seq + 3, 0, $sformatf("store %0d cycles after allocation with timeout %0d", timeout + 2, timeout));
      case_end();
    end

    case_start("timeout change keeps open entries");
    reg_write(REG_TIMEOUT, 300);
    seq = model.stores.size();
    store(base + 44'h2000, 16'h0003, ATTR_NORMAL, 4'd3);
    wait_accepted();
    wait_clk(4);
    reg_write(REG_TIMEOUT, 4);
    wait_edge(model.stores[seq].accept_edge + 100);
    store(base + 44'h2010, 16'h0003, ATTR_NORMAL, 4'd3);
    store(base + 44'h2100, 16'h0003, ATTR_NORMAL, 4'd3, 4);
    store(base + 44'h2110, 16'h0003, ATTR_NORMAL, 4'd3, 5);
    store(base + 44'h2200, 16'h0003, ATTR_NORMAL, 4'd3, 4);
    store(base + 44'h2210, 16'h0003, ATTR_NORMAL, 4'd3, 4);
    wait_accepted();
    barrier(BAR_DMB_LD);
    wait_quiet();
    expect_merged(seq, seq + 1, 1, "entry opened with timeout 300, store 100 cycles later");
    expect_gap(seq + 2, seq + 3, 6, "timeout 4, six cycles");
    expect_merged(seq + 2, seq + 3, 0, "new entry with timeout 4, store six cycles later");
    expect_gap(seq + 4, seq + 5, 5, "timeout 4, five cycles");
    expect_merged(seq + 4, seq + 5, 1, "new entry with timeout 4, store five cycles later");
    reg_write(REG_TIMEOUT, 64);
    case_end();

    case_start("combine_en");
    reg_write(REG_TIMEOUT, 1000);
    seq = model.stores.size();
    store(base + 44'h3000, 16'hFFFF, ATTR_NORMAL, 4'd4);
    wait_accepted();
    wait_clk(4);
    set_ctrl(32'h6);
    begin
      longint written = cycle;
      int edges = 0;
      while (burst_of(seq) < 0 && edges < 40) begin
        @(posedge clk);
        edges++;
      end
      if (burst_of(seq) < 0)
        fail("open entry not closed after combine_en was cleared");
      else if (model.bursts[burst_of(seq)].valid_edge > written + 12)
        fail($sformatf("open entry left %0d cycles after the CTRL write ended", model.bursts[burst_of(seq)].valid_edge - written));
    end
    seq = model.stores.size();
    for (int i = 0; i < 4; i++)
      store(base + 44'h3040 + 44'(16 * i), 16'hFFFF, ATTR_NORMAL, 4'd4);
    for (int i = 0; i < 4; i++)
      store(base + 44'h3080 + 44'(16 * i), 16'hFFFF, ATTR_GRE, 4'd4);
    wait_quiet();
    for (int i = 0; i < 7; i++)
      if (i != 3)
        expect_merged(seq + i, seq + i + 1, 0, "stores to one line with combine_en low");
    set_ctrl(32'h7);
    case_end();

    case_start("gre_combine_en");
    seq = model.stores.size();
    store(base + 44'h3100, 16'h00FF, ATTR_GRE, 4'd5);
    wait_accepted();
    wait_clk(4);
    set_ctrl(32'h5);
    begin
      longint written = cycle;
      int edges = 0;
      while (burst_of(seq) < 0 && edges < 40) begin
        @(posedge clk);
        edges++;
      end
      if (burst_of(seq) < 0)
        fail("open GRE entry not closed after gre_combine_en was cleared");
      else if (model.bursts[burst_of(seq)].valid_edge > written + 12)
        fail($sformatf("open GRE entry left %0d cycles after the CTRL write ended", model.bursts[burst_of(seq)].valid_edge - written));
    end
    seq = model.stores.size();
    for (int i = 0; i < 4; i++)
      store(base + 44'h3140 + 44'(16 * i), 16'hFFFF, ATTR_GRE, 4'd5);
    for (int i = 0; i < 4; i++)
      store(base + 44'h3200 + 44'(16 * i), 16'hFFFF, ATTR_NORMAL, 4'd5);
    wait_accepted();
    barrier(BAR_DMB_LD);
    wait_quiet();
    for (int i = 0; i < 3; i++)
      expect_merged(seq + i, seq + i + 1, 0, "GRE stores to one line with gre_combine_en low");
    for (int i = 4; i < 7; i++)
      expect_merged(seq + i, seq + i + 1, 1, "Normal stores to one line with gre_combine_en low");
    set_ctrl(32'h7);
    reg_write(REG_TIMEOUT, 64);
    case_end();

    case_start("pair_en");
    begin
      bit [43:0] pair_bases[6] = '{base + 44'h4000, base + 44'h4100, base + 44'h4200, base + 44'h4FC0,
                                   base + 44'h4300, base + 44'h4400};
      foreach (pair_bases[p]) begin
        bit [2:0] attr = ATTR_NORMAL;
        bit [3:0] upper_id = (p == 4) ? 4'd8 : 4'd7;
        bit [2:0] upper_attr = (p == 5) ? ATTR_GRE : attr;
        bit expect_pair = (p < 2);
        if (p == 2)
          set_ctrl(32'h3);
        if (p == 3)
          set_ctrl(32'h7);
        seq = model.stores.size();
        for (int i = 0; i < 4; i++)
          store(pair_bases[p] + 44'(16 * i), (p == 0) ? 16'hFFFF : 16'h0FF0, attr, 4'd7);
        for (int i = 0; i < 4; i++)
          store(pair_bases[p] + 44'h40 + 44'(16 * i), 16'hFFFF, upper_attr, upper_id);
        wait_accepted();
        barrier(BAR_DMB_LD);
        wait_quiet();
        expect_merged(seq, seq + 4, expect_pair, $sformatf("adjacent lines at %h", pair_bases[p]));
        if (expect_pair && burst_record(seq) != null && burst_record(seq).len != 3)
          fail($sformatf("adjacent lines at %h: awlen %0d, expected 3", pair_bases[p], burst_record(seq).len));
      end
    end
    case_end();

    case_start("drain counters by close cause");
    foreach (regs.value[addr])
      if (regs.counter(addr))
        reg_write(addr, 0);
    reg_write(REG_EVENT_MASK, 32'h7F);
    reg_write(REG_EVENT_MATCH, 32'h40);
    base = 44'h0_6000_0000;

    store(base + 44'h000, 16'h00FF, ATTR_NORMAL, 4'd0);
    store(base + 44'h080, 16'h00FF, ATTR_NORMAL, 4'd0);
    store(base + 44'h100, 16'h00FF, ATTR_NORMAL, 4'd0);
    wait_quiet();
    count_lines(ATTR_NORMAL, CAUSE_TIMEOUT, 1, 3);

    for (int i = 0; i < 4; i++)
      store(base + 44'h200 + 44'(16 * i), 16'hFFFF, ATTR_NORMAL, 4'd0);
    wait_quiet();
    count_lines(ATTR_NORMAL, CAUSE_TIMEOUT, 0);

    store(base + 44'h300, 16'h0F00, ATTR_GRE, 4'd1);
    store(base + 44'h380, 16'h0F00, ATTR_GRE, 4'd1);
    barrier(BAR_DMB_LD);
    wait_quiet();
    count_lines(ATTR_GRE, CAUSE_CONFLICT, 1);
    count_lines(ATTR_GRE, CAUSE_BARRIER, 1);

    store(base + 44'h400, 16'h000F, ATTR_NORMAL, 4'd0);
    store(base + 44'h410, 16'h000F, ATTR_NORMAL, 4'd1, 2);
    wait_quiet();
    count_lines(ATTR_NORMAL, CAUSE_CONFLICT, 1);
    count_lines(ATTR_NORMAL, CAUSE_TIMEOUT, 1);

    store(base + 44'h480, 16'h000F, ATTR_NORMAL, 4'd0);
    store(base + 44'h490, 16'h000F, ATTR_GRE, 4'd0, 1);
    wait_quiet();
    count_lines(ATTR_NORMAL, CAUSE_CONFLICT, 1);
    count_lines(ATTR_GRE, CAUSE_TIMEOUT, 1);
    check_counters("after timeout, barrier and conflict closes");

    reg_write(REG_TIMEOUT, 1000);
    store(base + 44'h500, 16'h000F, ATTR_NORMAL, 4'd0);
    wait_accepted();
    wait_clk(4);
    set_ctrl(32'h6);
    store(base + 44'h580, 16'h000F, ATTR_NORMAL, 4'd0);
    store(base + 44'h600, 16'h000F, ATTR_NORMAL, 4'd0);
    wait_quiet();
    set_ctrl(32'h7);
    count_lines(ATTR_NORMAL, CAUSE_DISABLE, 1, 3);

    store(base + 44'h680, 16'h000F, ATTR_GRE, 4'd1);
    wait_accepted();
    wait_clk(4);
    set_ctrl(32'h5);
    store(base + 44'h700, 16'h000F, ATTR_GRE, 4'd1);
    store(base + 44'h780, 16'h000F, ATTR_NORMAL, 4'd0);
    wait_accepted();
    barrier(BAR_DMB_LD);
    wait_quiet();
    set_ctrl(32'h7);
    reg_write(REG_TIMEOUT, 64);
    count_lines(ATTR_GRE, CAUSE_DISABLE, 1, 2);
    count_lines(ATTR_NORMAL, CAUSE_BARRIER, 1);

    store(base + 44'h800, 16'h00F0, ATTR_NGNRE, 4'd2);
    store(base + 44'h840, 16'h00F0, ATTR_NGRE, 4'd2);
    store(base + 44'h880, 16'h00F0, ATTR_NGNRNE, 4'd2);
    wait_quiet();
    count_lines(ATTR_NGNRE, CAUSE_SINGLE, 1);
    count_lines(ATTR_NGRE, CAUSE_SINGLE, 1);
    count_lines(ATTR_NGNRNE, CAUSE_SINGLE, 1);
    check_counters("after disable and single closes");
    case_end();

    case_start("event counter fields");
    reg_write(REG_EVENT_MASK, 32'h07);
    reg_write(REG_EVENT_MATCH, 32'h03);
    reg_write(REG_EVENT_COUNT, 0);
    store(base + 44'h900, 16'h0001, ATTR_NGNRE, 4'd2);
    store(base + 44'h940, 16'h0001, ATTR_NGNRE, 4'd3);
    store(base + 44'h980, 16'h0001, ATTR_NGRE, 4'd2);
    store(base + 44'h9C0, 16'h0001, ATTR_NORMAL, 4'd2);
    barrier(BAR_DMB_LD);
    wait_quiet();
    count_lines(ATTR_NGNRE, CAUSE_SINGLE, 1, 2);
    count_lines(ATTR_NGRE, CAUSE_SINGLE, 1);
    count_lines(ATTR_NORMAL, CAUSE_BARRIER, 1);
    check_counters("event mask on memory type");

    reg_write(REG_EVENT_MASK, 32'h40);
    reg_write(REG_EVENT_MATCH, 32'h00);
    reg_write(REG_EVENT_COUNT, 0);
    for (int i = 0; i < 4; i++)
      store(base + 44'hA00 + 44'(16 * i), 16'hFFFF, ATTR_GRE, 4'd4);
    store(base + 44'hA80, 16'h0FFF, ATTR_GRE, 4'd4);
    barrier(BAR_DMB_LD);
    wait_quiet();
    count_lines(ATTR_GRE, CAUSE_CONFLICT, 0);
    count_lines(ATTR_GRE, CAUSE_BARRIER, 1);
    check_counters("event mask on the partial flag");

    reg_write(REG_EVENT_MASK, 32'h00);
    reg_write(REG_EVENT_COUNT, 0);
    store(base + 44'hB00, 16'h0FFF, ATTR_NORMAL, 4'd4);
    store(base + 44'hB40, 16'h0FFF, ATTR_NGNRNE, 4'd4);
    wait_quiet();
    count_lines(ATTR_NORMAL, CAUSE_TIMEOUT, 1);
    count_lines(ATTR_NGNRNE, CAUSE_SINGLE, 1);
    check_counters("empty event mask");
    case_end();

    case_start("pressure closes");
    reg_write(REG_EVENT_MASK, 32'h38);
    reg_write(REG_EVENT_MATCH, 32'(CAUSE_PRESSURE << 3));
    reg_write(REG_EVENT_COUNT, 0);
    reg_write(REG_TIMEOUT, 1000);
    before_pressure = regs.read(REG_CLOSE_PRESSURE);
    before_barrier = regs.read(REG_CLOSE_BARRIER);
    for (int i = 0; i < 40; i++)
      store(base + 44'h10000 + 44'(128 * i), 16'h000F, ATTR_NORMAL, 4'd0);
    wait_accepted();
    wait_clk(20);
    barrier(BAR_DMB_LD);
    wait_quiet();
    reg_write(REG_TIMEOUT, 64);
    begin
      bit [31:0] pressure;
      bit [31:0] barrier_closes;
      bit [31:0] events;
      bit [31:0] lines_now;
      reg_read(REG_CLOSE_PRESSURE, pressure);
      reg_read(REG_CLOSE_BARRIER, barrier_closes);
      reg_read(REG_EVENT_COUNT, events);
      reg_read(REG_LINES, lines_now);
      note($sformatf("40 open lines: %0d closed by pressure, %0d by the barrier", pressure - before_pressure,
                     barrier_closes - before_barrier));
      if (pressure - before_pressure < 8)
        fail($sformatf("only %0d pressure closes for 40 open lines in 32 entries", pressure - before_pressure));
      if ((pressure - before_pressure) + (barrier_closes - before_barrier) != 40)
        fail("pressure and barrier closes do not add up to the 40 lines");
      if (events != pressure - before_pressure)
        fail($sformatf("EVENT_COUNT %0d for cause pressure, CLOSE_PRESSURE grew by %0d", events, pressure - before_pressure));
      if (lines_now != regs.read(REG_LINES) + 40)
        fail($sformatf("LINES %0d, expected %0d", lines_now, regs.read(REG_LINES) + 40));
      regs.set(REG_CLOSE_PRESSURE, pressure);
      regs.set(REG_CLOSE_BARRIER, barrier_closes);
      regs.set(REG_EVENT_COUNT, events);
      regs.set(REG_LINES, lines_now);
      regs.set(REG_PARTIAL, regs.read(REG_PARTIAL) + 40);
    end
    check_counters("after pressure closes");
    case_end();

    run_device_closes();
    run_enables_at_acceptance();

    case_start("enables and timeout changed mid-stream");
    begin
      bit [43:0] lines[$];
      for (int i = 0; i < 6; i++)
        lines.push_back(44'h0_5100_0000 + 44'(64 * i));
      register_thread_stop = 0;
      fork
        begin
          foreach (ctrl_steps[k]) begin
            wait_clk(150);
            set_ctrl(ctrl_steps[k]);
            reg_write(REG_TIMEOUT, (k % 2 == 0) ? 32'd0 : 32'd40);
          end
          register_thread_stop = 1;
        end
      join_none
      seq = model.stores.size();
      while (!register_thread_stop) begin
        bit [43:0] line = lines[$urandom_range(lines.size() - 1)];
        store(line + 44'(16 * $urandom_range(3)), stimulus.random_strobes(1), ($urandom_range(1) == 0) ? ATTR_NORMAL : ATTR_GRE,
              4'($urandom_range(1)), $urandom_range(2));
        while (stimulus.ops.size() >= 4)
          @(posedge clk);
      end
      barrier(BAR_DMB_LD);
      wait_quiet();
      reg_write(REG_TIMEOUT, 64);
      note($sformatf("%0d stores while the enables changed, %0d pair bursts in the run", model.stores.size() - seq, pair_bursts()));
    end
    case_end();

    reg_check_all("at the end");
  endtask

  // A Device store that takes an entry closes the open Device entries of its ID
  task automatic run_device_closes();
    bit [43:0] base = 44'h0_6200_0000;
    bit [2:0] closers[5] = '{ATTR_GRE, ATTR_NGRE, ATTR_NGNRE, ATTR_NGNRNE, 3'd6};
    int seq;

    case_start("Device store closes the open Device entries of its ID");
    foreach (regs.value[addr])
      if (regs.counter(addr))
        reg_write(addr, 0);
    reg_write(REG_EVENT_MASK, 32'h38);
    reg_write(REG_EVENT_MATCH, 32'(CAUSE_CONFLICT << 3));
    reg_write(REG_TIMEOUT, 1000);

    // closed by every Device type
    foreach (closers[k]) begin
      bit [43:0] line = base + 44'(1024 * k);
      seq = model.stores.size();
      store(line, 16'h00FF, ATTR_GRE, 4'd9);
      store(line + 44'h100, 16'h0FF0, closers[k], 4'd9);
      store(line + 44'h010, 16'h00FF, ATTR_GRE, 4'd9);
      barrier(BAR_DMB_LD);
      wait_quiet();
      expect_merged(seq, seq + 2, 0, $sformatf("GRE stores to one line around a %s store of their ID", attr_name(closers[k])));
      count_lines(ATTR_GRE, CAUSE_CONFLICT, 1);
      if (closers[k] == ATTR_GRE)
        count_lines(ATTR_GRE, CAUSE_CONFLICT, 1);
      else
        count_lines(closers[k], CAUSE_SINGLE, 1);
      count_lines(ATTR_GRE, CAUSE_BARRIER, 1);
    end
    check_counters("after Device stores closed Device entries of their ID");

    // left open by another ID and by Normal stores
    for (int k = 0; k < 3; k++) begin
      bit [43:0] line = base + 44'h2000 + 44'(1024 * k);
      bit [2:0] outer = (k == 1) ? ATTR_NORMAL : ATTR_GRE;
      bit [2:0] inner = (k == 0) ? ATTR_NGNRE : ((k == 1) ? ATTR_GRE : ATTR_NORMAL);
      bit [3:0] inner_id = (k == 0) ? 4'd10 : 4'd9;
      seq = model.stores.size();
      store(line, 16'h000F, outer, 4'd9);
      store(line + 44'h100, 16'h000F, inner, inner_id);
      store(line + 44'h010, 16'h000F, outer, 4'd9);
      barrier(BAR_DMB_LD);
      wait_quiet();
      expect_merged(seq, seq + 2, 1, $sformatf("%s stores to one line around a %s store of ID %0d", attr_name(outer),
                                              attr_name(inner), inner_id));
      count_lines(outer, CAUSE_BARRIER, 1);
      if (merging_type(inner))
        count_lines(inner, CAUSE_BARRIER, 1);
      else
        count_lines(inner, CAUSE_SINGLE, 1);
    end
    check_counters("after stores that leave Device entries open");
    reg_write(REG_TIMEOUT, 64);
    case_end();

    case_start("Device-GRE lines of one ID");
    // lower line free to leave before the upper line closes
    seq = model.stores.size();
    for (int i = 0; i < 8; i++)
      store(base + 44'h3000 + 44'(16 * i), 16'hFFFF, ATTR_GRE, 4'd11);
    barrier(BAR_DMB_LD, 20);
    wait_quiet();
    expect_merged(seq, seq + 3, 1, "four GRE chunks of the lower line");
    expect_merged(seq, seq + 4, 0, "GRE lines of one ID with the lower line free to leave");
    if (burst_of(seq) >= 0 && burst_of(seq) > burst_of(seq + 4))
      fail("upper GRE line left before the lower line of its ID");

    // lower line held by an older DMB until the upper line closes
    set_b_latency(60, 60);
    seq = model.stores.size();
    store(base + 44'h3400, 16'hFFFF, ATTR_NORMAL, 4'd12);
    barrier(BAR_DMB);
    for (int i = 0; i < 8; i++)
      store(base + 44'h3100 + 44'(16 * i), 16'hFFFF, ATTR_GRE, 4'd11);
    barrier(BAR_DMB_LD);
    wait_quiet();
    if (model.stores[seq].b_edge <= last_barrier_edge)
      fail("the store before the DMB had its B response before the upper line closed");
    expect_merged(seq + 1, seq + 5, 1, "GRE lines of one ID held behind a DMB");
    if (burst_record(seq + 1) != null && burst_record(seq + 1).len != 3)
      fail($sformatf("GRE lines held behind a DMB: awlen %0d, expected 3", burst_record(seq + 1).len));
    set_b_latency(4, 4);
    case_end();
  endtask

  // Stores waiting in the intake queue keep the enables they were accepted with.
  task automatic run_enables_at_acceptance();
    bit [43:0] base = 44'h0_6300_0000;
    int seq;
    int after;

    case_start("enables taken when a store is accepted");
    reg_write(REG_TIMEOUT, 1000);
    for (int k = 0; k < 2; k++) begin
      bit [2:0] attr = (k == 0) ? ATTR_NORMAL : ATTR_GRE;
      bit [43:0] line = base + 44'(4096 * k);
      longint stall_start;

      // fill every entry and the queue with stores to one line
      set_ctrl((k == 0) ? 32'h6 : 32'h5);
      aw_credit = 0;
      w_credit = 0;
      seq = model.stores.size();
      for (int i = 0; i < 48; i++)
        store(line + 44'(16 * (i % 4)), 16'h0001 << (i % 16), attr, 4'd13);
      begin
        int edges = 0;
        while (!(lsu_wait_edges > 30) && edges < 3000) begin
          @(posedge clk);
          edges++;
        end
      end
      if (lsu_wait_edges <= 30)
        fail("stores never stalled with the AXI channels blocked");
      stimulus.ops.delete();
      stall_start = cycle - lsu_wait_edges;

      // enable combining while the queue is full
      set_ctrl(32'h7);
      if (lsu_wait_edges < cycle - stall_start)
        fail("the intake queue moved before the CTRL write ended");
      after = model.stores.size();
      note($sformatf("%0d %s stores accepted with combining off, CTRL written while %0d edges stalled", after - seq,
                     attr_name(attr), lsu_wait_edges));
      for (int i = 0; i < 4; i++)
        store(line + 44'(16 * i), 16'hFF00, attr, 4'd13);
      axi_always_ready();
      wait_quiet();
      for (int i = seq; i < after; i++)
        if (burst_record(i) != null && burst_record(i).stores.size() != 1)
          fail($sformatf("store #%0d, accepted with combining off, left with %0d stores", i, burst_record(i).stores.size()));
    end
    reg_write(REG_TIMEOUT, 64);
    case_end();
  endtask

  // resets

  task automatic run_resets();
    bit [43:0] base = 44'h0_7000_0000;
    bit [31:0] data;
    int resp;
    axi_always_ready();
    set_b_latency(10, 10);

    case_start("rst_n in mid-burst");
    reg_write(REG_CTRL, 32'h3);
    reg_write(REG_TIMEOUT, 32'h77);
    w_credit = 1;
    begin
      int beats = w_beat_count;
      int edges = 0;
      store(base, 16'hFFFF, ATTR_NORMAL, 4'd1);
      store(base + 44'h10, 16'hFFFF, ATTR_NORMAL, 4'd1);
      barrier(BAR_DMB_LD);
      store(base + 44'h100, 16'h00FF, ATTR_NGNRE, 4'd2);
      while (w_beat_count == beats && edges < 300) begin
        @(posedge clk);
        edges++;
      end
      if (w_beat_count == beats)
        fail("no W beat before the reset");
    end
    wait_clk(3);
    #0.37;
    if (!axi_wvalid)
      fail("no W beat pending when rst_n fell, so the reset missed the burst");
    assert_main_reset();

    // The fabric side may take two hclk cycles to see the reset, so only the
    // second access is sure to find the main domain in reset.
    ahb_expect(0, REG_CTRL, 0, HSIZE_WORD, AHB_ERROR);
    ahb_expect(1, REG_TIMEOUT, 32'h12, HSIZE_WORD, AHB_ERROR, 4);
    ahb_expect(0, REG_TIMEOUT, 0, HSIZE_WORD, AHB_ERROR, 4);
    axi_always_ready();
    store(base + 44'h200, 16'hFFFF, ATTR_NORMAL, 4'd3);
    barrier(BAR_DSB);
    release_main_reset();
    wait_accepted(100);
    if (model.stores.size() == 0 || model.stores[0].accept_edge - release_edge > 5)
      fail("store presented in the first cycle after rst_n was not accepted within five edges");
    wait_quiet();
    reg_check_all("after rst_n");
    case_end();

    case_start("rst_n in mid-store");
    aw_credit = 0;
    w_credit = 0;
    for (int i = 0; i < 60; i++)
      store(base + 44'h1000 + 44'(128 * i) + 44'(16 * (i % 4)), 16'hFFFF, (i % 5 == 0) ? ATTR_NGNRE : ATTR_NORMAL,
            4'(i % 3));
    begin
      int edges = 0;
      while (!(lsu_st_valid && lsu_wait_edges > 2) && edges < 400) begin
        @(posedge clk);
        edges++;
      end
      if (!lsu_st_valid)
        fail("no store waiting when rst_n fell");
    end
    #0.21;
    assert_main_reset();
    wait_clk(12);
    axi_always_ready();
    store(base + 44'h2000, 16'h0FF0, ATTR_NGNRE, 4'd1);
    store(base + 44'h2040, 16'hFFFF, ATTR_NORMAL, 4'd2);
    barrier(BAR_DSB);
    release_main_reset();
    wait_accepted(100);
    if (model.stores.size() == 0 || model.stores[0].accept_edge - release_edge > 5)
      fail("store presented in the first cycle after rst_n was not accepted within five edges");
    for (int i = 0; i < 40; i++)
      store(base + 44'h1000 + 44'(64 * (i % 12)) + 44'(16 * (i % 4)), 16'hFFFF, (i % 5 == 0) ? ATTR_NGNRE : ATTR_NORMAL,
            4'(i % 3));
    dsb_wait();
    wait_quiet();
    case_end();

    case_start("AHB transfer waiting when rst_n falls");
    for (int k = 0; k < 8; k++) begin
      real offset = 1.1 + 2.3 * k;
      reg_write(REG_CTRL, 32'h2);
      @(posedge hclk);
      ahb_background(k % 2, (k % 2) ? REG_TIMEOUT : REG_CTRL, 32'h3C);
      @(posedge hclk);
      #(offset);
      if (k == 0 && ahb_hreadyout)
        fail("register access answered without wait states");
      assert_main_reset();
      wait_background();
      if (k == 0 && bg_resp != AHB_ERROR)
        fail($sformatf("transfer cut by rst_n %0.1f ns after its address phase ended with %s, expected ERROR", offset,
                       stimulus.resp_name(bg_resp)));
      else if (bg_resp != AHB_ERROR && bg_resp != AHB_OKAY)
        fail($sformatf("transfer cut by rst_n %0.1f ns after its address phase ended with %s", offset,
                       stimulus.resp_name(bg_resp)));
      else if (bg_resp == AHB_OKAY && k % 2 == 0 && bg_rdata != 32'h2)
        fail($sformatf("read acknowledged across rst_n returned %h, expected 2", bg_rdata));
      ahb_expect(1, REG_EVENT_MASK, 32'h3, HSIZE_WORD, AHB_ERROR, 4);
      release_main_reset();
      wait_clk(6);
      reg_check_all("after a reset that ended a waiting transfer", 1);
    end
    case_end();

    case_start("AHB access in the first cycle after rst_n");
    for (int k = 0; k < 4; k++) begin
      reg_write(REG_CTRL, 32'h2);
      reg_write(REG_TIMEOUT, 32'h99);
      assert_main_reset();
      wait_clk(10 + k);
      @(posedge hclk);
      #(0.4 + 0.9 * k);
      rst_n = 1'b1;
      ahb_transfer(k % 2, (k % 2) ? REG_TIMEOUT : REG_CTRL, 32'h1A5, HSIZE_WORD, data, resp);
      if (resp != AHB_OKAY)
        fail($sformatf("access in the first cycle after rst_n: %s", stimulus.resp_name(resp)));
      else if (k % 2 == 0 && data != 32'h7)
        fail($sformatf("CTRL read in the first cycle after rst_n: %h, expected the reset value 7", data));
      else if (k % 2 == 1)
        regs.write(REG_TIMEOUT, 32'h1A5);
      reg_check_all("after an access in the first cycle after rst_n", 1);
    end
    reg_write(REG_TIMEOUT, 64);
    case_end();

    run_hresetn_traffic();
    run_first_after_hresetn();
    run_hresetn_write_sweep();
    run_test_mode_resets();
  endtask

  // With test_mode high the reset synchronizers are bypassed, so the main
  // domain leaves reset at the first clk edge after rst_n rises.
  task automatic run_test_mode_resets();
    bit [31:0] data;
    int resp;
    case_start("resets from their pins with test_mode high");
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b0;
    assert_main_reset();
    test_mode = 1'b1;
    wait_clk(12);

    // release both resets
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    release_main_reset();
    @(posedge clk);
    #(DRIVE_DELAY);
    if (!lsu_st_ready || !lsu_bar_ready || !axi_bready)
      fail($sformatf("lsu_st_ready %0d lsu_bar_ready %0d axi_bready %0d after the first edge out of reset with test_mode high",
                     lsu_st_ready, lsu_bar_ready, axi_bready));
    ahb_transfer(0, REG_CTRL, 0, HSIZE_WORD, data, resp);
    if (resp != AHB_OKAY || data != 32'h7)
      fail($sformatf("CTRL read after the resets with test_mode high: %s %h", stimulus.resp_name(resp), data));

    // traffic in test mode
    store(44'h0_7300_0000, 16'hFFFF, ATTR_NORMAL, 4'd1);
    store(44'h0_7300_0100, 16'h00F0, ATTR_NGNRE, 4'd2);
    reg_write(REG_EVENT_MASK, 32'h5);
    dsb_wait();
    reg_check_all("with test_mode high");

    // back to functional mode through a reset
    assert_main_reset();
    wait_clk(12);
    test_mode = 1'b0;
    wait_clk(2);
    release_main_reset();
    wait_clk(6);
    reg_check_all("after leaving test mode");
    case_end();
  endtask

  // DR-9: hresetn alone with traffic on both sides
  task automatic run_hresetn_traffic();
    bit [43:0] lines[$];
    int stores_before;
    int beats_before;
    bit [31:0] data;
    int resp;
    case_start("hresetn in mid-traffic");
    for (int i = 0; i < 4; i++)
      lines.push_back(44'h0_7100_0000 + 44'(64 * i));
    reg_write(REG_EVENT_MASK, 32'h11);
    for (int i = 0; i < 200; i++)
      random_store(lines, 4);
    wait_clk(20);
    @(posedge hclk);
    ahb_background(1, REG_EVENT_MASK, 32'h66);
    @(posedge hclk);
    #1.7;
    stores_before = store_count;
    beats_before = w_beat_count;
    hresetn = 1'b0;
    wait_hclk(10);
    if (store_count == stores_before || w_beat_count == beats_before)
      fail("LSU or AXI traffic stopped while hresetn was low");
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    ahb_transfer(0, REG_EVENT_MASK, 0, HSIZE_WORD, data, resp);
    if (resp != AHB_OKAY || (data != 32'h11 && data != 32'h66))
      fail($sformatf("EVENT_MASK read in the first cycle after hresetn: %s %h, expected 11 or 66", stimulus.resp_name(resp), data));
    else
      regs.set(REG_EVENT_MASK, data);
    if (ahb_last_waits == 0)
      fail("first transfer after hresetn answered without wait states");
    reg_check_all("after hresetn in mid-traffic");
    barrier(BAR_DSB);
    wait_quiet();
    case_end();
  endtask

  // case (a): the first transfer after hresetn
  task automatic run_first_after_hresetn();
    bit [31:0] data;
    int resp;
    case_start("AHB access in the first cycle after hresetn");
    for (int k = 0; k < 6; k++) begin
      bit write = k % 2;
      reg_write(REG_CTRL, 32'h5);
      reg_write(REG_TIMEOUT, 32'h2C0 + 32'(k));
      @(posedge hclk);
      #(0.3 + 0.7 * k);
      hresetn = 1'b0;
      wait_hclk(1 + k % 3);
      @(posedge hclk);
      #(DRIVE_DELAY);
      hresetn = 1'b1;
      ahb_transfer(write, write ? REG_TIMEOUT : REG_CTRL, 32'h1A5, HSIZE_WORD, data, resp);
      if (resp != AHB_OKAY)
        fail($sformatf("%s in the first cycle after hresetn: %s", either(write, "write", "read"), stimulus.resp_name(resp)));
      else if (ahb_last_waits == 0)
        fail($sformatf("%s in the first cycle after hresetn completed without wait states", either(write, "write", "read")));
      else if (!write && data != 32'h5)
        fail($sformatf("CTRL read in the first cycle after hresetn: %h, expected 5", data));
      if (write && resp == AHB_OKAY)
        regs.write(REG_TIMEOUT, 32'h1A5);
      reg_check_all("after the first transfer after hresetn");
    end
    reg_write(REG_CTRL, 32'h7);
    reg_write(REG_TIMEOUT, 64);
    case_end();
  endtask

  // case (c): hresetn falls during a register write
  task automatic run_hresetn_write_sweep();
    int whole = 0;
    int none = 0;
    bit [31:0] data;
    int resp;
    case_start("hresetn during a register write");
    for (int i = 0; i < 4; i++)
      store(44'h0_7200_0000 + 44'(128 * i), 16'h00FF, ATTR_NGNRE, 4'd1);
    wait_quiet();
    reg_load_counters();
    for (int k = 0; k < 40; k++) begin
      bit [11:0] target = (k % 4 == 3) ? REG_TIMEOUT : REG_EVENT_MATCH;
      bit [31:0] old_value = (target == REG_TIMEOUT) ? 32'h155 : 32'h2A;
      bit [31:0] new_value = (target == REG_TIMEOUT) ? 32'h2AA : 32'h55;
      reg_write(REG_CTRL, 32'h3);
      reg_write(REG_TIMEOUT, 32'h155);
      reg_write(REG_EVENT_MASK, 32'h11);
      reg_write(REG_EVENT_MATCH, 32'h2A);
      @(posedge hclk);
      ahb_background(1, target, new_value);
      @(posedge hclk);
      #(0.05 + 0.53 * k);
      hresetn = 1'b0;
      wait_background();
      wait_hclk(1 + k % 3);
      @(posedge hclk);
      #(DRIVE_DELAY);
      hresetn = 1'b1;
      ahb_transfer(0, target, 0, HSIZE_WORD, data, resp);
      if (resp != AHB_OKAY)
        fail($sformatf("read in the first cycle after hresetn: %s", stimulus.resp_name(resp)));
      else if (data == new_value)
        whole++;
      else if (data == old_value)
        none++;
      else
        fail($sformatf("%s reads %h after hresetn fell %0.2f ns into its write of %h, expected %h or %h",
                       regs.name(target), data, 0.05 + 0.53 * k, new_value, old_value, new_value));
      regs.set(target, data);
      reg_check_all($sformatf("after hresetn fell %0.2f ns into a write", 0.05 + 0.53 * k), 1);
    end
    note($sformatf("write taken whole %0d times, not at all %0d times", whole, none));
    if (whole == 0 || none == 0)
      fail("the sweep never cut a write before it reached the main domain, or never after");
    reg_write(REG_CTRL, 32'h7);
    reg_write(REG_TIMEOUT, 64);
    case_end();
  endtask

  // directed cases from the review

  task automatic run_directed();
    bit [43:0] base = 44'h0_9000_0000;
    int seq;
    axi_always_ready();
    set_b_latency(12, 12);

    // DR-1
    case_start("DR-1 A-B-C on one line");
    for (int gap = 0; gap < 3; gap++) begin
      bit [43:0] line = base + 44'(128 * gap);
      seq = model.stores.size();
      store(line, 16'h000F, ATTR_NORMAL, 4'd1);
      store(line, 16'h000F, ATTR_NORMAL, 4'd2, gap);
      store(line, 16'h000F, ATTR_NORMAL, 4'd1, gap);
      wait_quiet();
      for (int i = 0; i < 4; i++)
        if (memory_byte(line + 44'(i)) != model.stores[seq + 2].byte_at(i))
          fail($sformatf("DR-1 gap %0d: byte %0d is %h, C wrote %h", gap, i, memory_byte(line + 44'(i)),
                         model.stores[seq + 2].byte_at(i)));
      expect_merged(seq, seq + 2, 0, "A and C around B of another ID");
    end
    case_end();

    // DR-2
    case_start("DR-2a nGnRE order within one ID");
    set_b_latency(25, 25);
    seq = model.stores.size();
    store(base + 44'h1000, 16'h000F, ATTR_NGNRE, 4'd1);
    store(base + 44'h1000, 16'h00F0, ATTR_NGNRE, 4'd1);
    store(base + 44'h1040, 16'h000F, ATTR_NGNRE, 4'd1);
    wait_quiet();
    if (!(burst_of(seq) < burst_of(seq + 1) && burst_of(seq + 1) < burst_of(seq + 2)))
      fail($sformatf("nGnRE stores to 0x00, 0x04, 0x40 left as bursts %0d, %0d, %0d", burst_of(seq), burst_of(seq + 1),
                     burst_of(seq + 2)));
    case_end();

    case_start("DR-2b nGnRE stores to adjacent lines");
    seq = model.stores.size();
    store(base + 44'h1100, 16'hFFFF, ATTR_NGNRE, 4'd1);
    store(base + 44'h1140, 16'hFFFF, ATTR_NGNRE, 4'd1);
    store(base + 44'h1200, 16'hFFFF, ATTR_NGRE, 4'd2);
    store(base + 44'h1240, 16'hFFFF, ATTR_NGRE, 4'd2);
    wait_quiet();
    for (int i = 0; i < 4; i++)
      if (burst_record(seq + i) != null && (burst_record(seq + i).len != 0 || burst_record(seq + i).stores.size() != 1))
        fail($sformatf("Device store #%0d left in a burst of awlen %0d with %0d stores", seq + i,
                       burst_record(seq + i).len, burst_record(seq + i).stores.size()));
    set_b_latency(12, 12);
    case_end();

    // Rule 4 against merging: a GRE store must not reach AW ahead of an older
    // Device store of its ID by merging into an entry opened before that store.
    case_start("GRE merge behind a younger Device store of its ID");
    for (int k = 0; k < 2; k++) begin
      bit [43:0] line = base + 44'hA000 + 44'(1024 * k);
      seq = model.stores.size();
      store(line, 16'h000F, ATTR_GRE, 4'd3);
      store(line + 44'h100, 16'h000F, (k == 0) ? ATTR_NGRE : ATTR_NGNRE, 4'd3);
      store(line + 44'h010, 16'h00F0, ATTR_GRE, 4'd3);
      wait_quiet();
      if (burst_of(seq + 1) >= 0 && burst_of(seq + 2) >= 0 && burst_of(seq + 2) < burst_of(seq + 1))
        fail($sformatf("GRE store #%0d left in burst %0d, before the older %s store #%0d in burst %0d", seq + 2,
                       burst_of(seq + 2), either(k == 0, "nGRE", "nGnRE"), seq + 1, burst_of(seq + 1)));
    end
    case_end();

    // case (b)
    case_start("nGnRE word at line offset 0x34");
    seq = model.stores.size();
    store(base + 44'h1330, 16'h00F0, ATTR_NGNRE, 4'd4);
    wait_quiet();
    begin
      biu_burst b = burst_record(seq);
      if (b == null)
        fail("the store never left");
      else if (b.addr != base + 44'h1334 || b.len != 0 || b.size != 2 || b.strb[0] != 32'h00F0_0000)
        fail($sformatf("AW addr %h len %0d size %0d wstrb %h, expected addr %h len 0 size 2 wstrb 00f00000",
                       b.addr, b.len, b.size, b.strb[0], base + 44'h1334));
      else
        for (int i = 0; i < 4; i++)
          if (b.data[0][8*(20 + i) +: 8] != model.stores[seq].byte_at(4 + i))
            fail($sformatf("byte lane %0d carries %h, expected %h", 20 + i, b.data[0][8*(20 + i) +: 8],
                           model.stores[seq].byte_at(4 + i)));
    end
    case_end();

    // DR-3
    case_start("DR-3 select and row write on one edge");
    for (int gap = 0; gap < 4; gap++) begin
      store(base + 44'h2000 + 44'(256 * gap), 16'h000F, ATTR_NGNRE, 4'd2);
      store(base + 44'h2040 + 44'(256 * gap), 16'h000F, ATTR_NGNRE, 4'd1, gap);
      wait_quiet();
    end
    case_end();

    case_start("DR-3 B release and row write on one edge");
    for (int offset = -4; offset <= 4; offset++) begin
      int edges = 0;
      int aw_before = aw_count;
      store(base + 44'h3000 + 44'(256 * (offset + 4)), 16'h000F, ATTR_NGNRE, 4'd2);
      wait_accepted();
      while (aw_count == aw_before && edges < 100) begin
        @(posedge clk);
        edges++;
      end
      stimulus.push_store_at(base + 44'h3040 + 44'(256 * (offset + 4)), 16'h00F0, ATTR_NGNRE, 4'd1,
                             last_aw_edge + 12 + offset);
      wait_accepted();
      if (last_store_edge != last_aw_edge + 12 + offset)
        fail($sformatf("store accepted at edge %0d, aimed at %0d", last_store_edge, last_aw_edge + 12 + offset));
      wait_quiet();
    end
    for (int i = 0; i < 48; i++)
      store(base + 44'h3800 + 44'(64 * (i % 6)), 16'h0001 << (i % 16), (i % 2) ? ATTR_NGNRE : ATTR_NGNRNE, 4'(i % 3));
    dsb_wait();
    case_end();

    // DR-4
    case_start("DR-4 barriers behind stalled stores");
    aw_credit = 0;
    w_credit = 0;
    seq = model.stores.size();
    for (int i = 0; i < 48; i++)
      store(base + 44'h4000 + 44'(128 * i), 16'hFFFF, ATTR_NORMAL, 4'd1);
    begin
      int edges = 0;
      while (!(lsu_wait_edges > 30) && edges < 2000) begin
        @(posedge clk);
        edges++;
      end
      if (lsu_wait_edges <= 30)
        fail("stores never stalled with the AXI channels blocked");
      note($sformatf("intake full after %0d stores", model.stores.size() - seq));
    end
    stimulus.ops.delete();
    barrier(BAR_DMB);
    store(base + 44'h7000, 16'hFFFF, ATTR_NORMAL, 4'd2);
    store(base + 44'h7100, 16'h0F0F, ATTR_NGNRE, 4'd3);
    barrier(BAR_DSB);
    store(base + 44'h7200, 16'hFFFF, ATTR_NORMAL, 4'd2);
    aw_credit = 1;
    w_credit = 2;
    wait_clk(60);
    axi_always_ready();
    wait_quiet();
    case_end();

    // DR-8
    case_start("DR-8 byte written 0xFF then 0x00");
    store_data(base + 44'h8000, {16{8'hFF}}, 16'hFFFF, ATTR_NORMAL, 4'd5);
    store_data(base + 44'h8000, {16{8'h00}}, 16'h0FF0, ATTR_NORMAL, 4'd5);
    store_data(base + 44'h8040, {16{8'hFF}}, 16'hFFFF, ATTR_NORMAL, 4'd5);
    barrier(BAR_DMB_LD);
    store_data(base + 44'h8040, {16{8'h00}}, 16'hF00F, ATTR_NORMAL, 4'd5);
    wait_quiet();
    for (int i = 0; i < 16; i++) begin
      bit [7:0] merged = (i >= 4 && i < 12) ? 8'h00 : 8'hFF;
      bit [7:0] separate = (i < 4 || i >= 12) ? 8'h00 : 8'hFF;
      if (memory_byte(base + 44'h8000 + 44'(i)) != merged)
        fail($sformatf("merged overwrite: byte %0d is %h, expected %h", i, memory_byte(base + 44'h8000 + 44'(i)), merged));
      if (memory_byte(base + 44'h8040 + 44'(i)) != separate)
        fail($sformatf("overwrite in a later line: byte %0d is %h, expected %h", i, memory_byte(base + 44'h8040 + 44'(i)),
                       separate));
    end
    case_end();

    case_start("DR-8 entry reuse");
    for (int i = 0; i < 40; i++)
      for (int c = 0; c < 4; c++)
        store_data(base + 44'h10000 + 44'(128 * i + 16 * c), {16{8'hFF}}, 16'hFFFF, ATTR_NORMAL, 4'd6);
    barrier(BAR_DMB_LD);
    wait_quiet();
    seq = model.stores.size();
    for (int i = 0; i < 40; i++)
      store(base + 44'h20000 + 44'(128 * i), 16'h0001 << (i % 16), ATTR_NORMAL, 4'd6);
    barrier(BAR_DMB_LD);
    wait_quiet();
    for (int i = 0; i < 40; i++) begin
      biu_burst b = burst_record(seq + i);
      if (b != null && ({b.strb[1], b.strb[0]} != 64'h1 << (i % 16)))
        fail($sformatf("reused entry: line %0d leaves with strobes %h", i, {b.strb[1], b.strb[0]}));
    end
    case_end();

    case_start("store and barrier on one edge");
    seq = model.stores.size();
    stimulus.push_store_barrier(base + 44'h9000, 16'h00FF, ATTR_NORMAL, 4'd7, BAR_DMB_LD);
    store(base + 44'h9010, 16'h00FF, ATTR_NORMAL, 4'd7);
    wait_quiet();
    expect_merged(seq, seq + 1, 0, "store accepted with a barrier and the next store to its line");
    case_end();

    // The lower line links to the upper one, which times out and leaves while
    // the lower line is still open. The upper line's entry is the next one
    // allocated, for the line two above, and one barrier closes both.
    case_start("pair link to a reused entry");
    begin
      bit [43:0] lines[3] = '{base + 44'hC040, base + 44'hC080, base + 44'hC0C0};
      int edges = 0;

      // open the lower line on a long timeout, the upper one on a short one
      reg_write(REG_TIMEOUT, 1000);
      seq = model.stores.size();
      store(lines[0], 16'hFFFF, ATTR_NORMAL, 4'd8);
      wait_accepted();
      reg_write(REG_TIMEOUT, 4);
      store(lines[1], 16'hFFFF, ATTR_NORMAL, 4'd8);
      wait_accepted();

      // wait for the upper line to leave alone
      while (burst_of(seq + 1) < 0 && edges < 200) begin
        @(posedge clk);
        edges++;
      end
      if (burst_of(seq + 1) < 0)
        fail("the upper line never timed out");
      if (burst_of(seq) >= 0)
        fail("the lower line left before the barrier, so its link was never stale");
      note($sformatf("upper line left after %0d cycles, lower line open", edges));

      // reuse the upper line's entry for the line two above, then close both
      reg_write(REG_TIMEOUT, 1000);
      store(lines[2], 16'hFFFF, ATTR_NORMAL, 4'd8);
      wait_accepted();
      barrier(BAR_DMB_LD);
      wait_quiet(2000);

      expect_merged(seq, seq + 2, 0, "lines 0x40 and 0xC0 of one page");
      foreach (lines[i]) begin
        biu_burst b = burst_record(seq + i);
        if (b != null && (b.addr != lines[i] || b.len != 1))
          fail($sformatf("line %h left in a burst at %h with awlen %0d, expected a burst of its own", lines[i], b.addr,
                         b.len));
        for (int k = 0; k < 16; k++)
          if (memory_byte(lines[i] + 44'(k)) != model.stores[seq + i].byte_at(k)) begin
            fail($sformatf("memory at %h is %h, store #%0d wrote %h", lines[i] + 44'(k), memory_byte(lines[i] + 44'(k)),
                           seq + i, model.stores[seq + i].byte_at(k)));
            break;
          end
      end
      reg_write(REG_TIMEOUT, 64);
    end
    case_end();

    // Two adjacent lines of one ID and merging type, where the barrier that
    // closes both comes with the upper line's store, leave as one pair burst
    // (interface specification, When requests meet, Drain and ordering).
    // The lower line is ready in the cycle after the upper line is
    // allocated, which is the cycle in which its link is found.
    case_start("pair closed by the upper line's barrier");
    begin
      bit [2:0] attrs[2] = '{ATTR_NORMAL, ATTR_GRE};
      bit [1:0] kinds[2] = '{BAR_DMB, BAR_DSB};
      int n = 0;
      reg_write(REG_CTRL, 32'h7);
      reg_write(REG_TIMEOUT, 1023);
      set_b_latency(0, 0);
      foreach (attrs[a])
        foreach (kinds[k])
          for (int gap = 0; gap < 4; gap++) begin
            bit [43:0] line = 44'h0_0200_0400 + 44'(4096 * n);
            string what = $sformatf("%s lines, %s with the upper store %0d idle cycles after the lower one",
                                    either(attrs[a] == ATTR_NORMAL, "Normal", "Device-GRE"),
                                    either(kinds[k] == BAR_DMB, "DMB", "DSB"), gap);
            n++;
            seq = model.stores.size();
            store(line, 16'hFFFF, attrs[a], 4'd1);
            stimulus.push_store_barrier(line + 44'h40, 16'hFFFF, attrs[a], 4'd1, kinds[k], gap);
            wait_quiet(2000);
            expect_gap(seq, seq + 1, longint'(gap + 1), what);
            expect_merged(seq, seq + 1, 1, what);
            begin
              biu_burst b = burst_record(seq);
              if (b != null && (b.addr != line || b.len != 3 || b.data.size() != 4))
                fail($sformatf("%s: the lower line left at %h with awlen %0d and %0d W beats, expected %h, awlen 3 and 4 beats",
                               what, b.addr, b.len, b.data.size(), line));
            end
          end
      set_b_latency(12, 12);
      reg_write(REG_TIMEOUT, 64);
    end
    case_end();

    run_entries_held();
    run_pair_positions();
    run_pair_lines_held();
    run_timeout_positions();
    run_slot_positions();
    run_disable_positions();
    run_pressure_positions();
    run_hresetn_traffic();
  endtask
