// AHB front end and bridge unit test

`timescale 1ns / 1ps

module ahb_tb;
  import biu_pkg::*;

  localparam real CLK_HALF = 0.5359;
  localparam real HCLK_HALF = 2.0;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'b010;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] TIMEOUT = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] LINES = 12'h010;
  localparam logic [11:0] PARTIAL = 12'h014;
  localparam logic [11:0] CLOSE_SINGLE = 12'h02C;
  localparam logic [11:0] EVENT_MASK = 12'h030;
  localparam logic [11:0] EVENT_MATCH = 12'h034;
  localparam logic [11:0] EVENT_COUNT = 12'h038;

  localparam int LONGEST_WAIT = 64;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        main_rst_n;
  logic        hrst_n;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = WORD;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  logic        bridge_req;
  logic        bridge_write;
  logic [9:0]  bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;

  logic        ctl_combine_en;
  logic        ctl_gre_combine_en;
  logic        ctl_pair_en;
  logic        ctl_parity_inject;
  logic [9:0]  ctl_timeout;

  logic        st_b_error = 1'b0;
  logic        evt_valid = 1'b0;
  logic [2:0]  evt_attr = '0;
  logic [2:0]  evt_cause = '0;
  logic        evt_partial = 1'b0;

  int          errors = 0;
  real         clk_phase = 0.377;
  real         clk_half = CLK_HALF;

  biu_reset_sync u_main_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(main_rst_n)
  );

  biu_reset_sync u_fabric_reset (
    .clk(hclk),
    .rst_n_in(hresetn),
    .test_mode(1'b0),
    .rst_n_out(hrst_n)
  );

  biu_ahb u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hrst_n(hrst_n),
    .scan_en(1'b0),
    .main_rst_n(main_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .bridge_req(bridge_req),
    .bridge_write(bridge_write),
    .bridge_addr(bridge_addr),
    .bridge_wdata(bridge_wdata),
    .bridge_ack(bridge_ack),
    .bridge_rdata(bridge_rdata)
  );

  biu_regs u_regs (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(1'b0),
    .bridge_req(bridge_req),
    .bridge_write(bridge_write),
    .bridge_addr(bridge_addr),
    .bridge_wdata(bridge_wdata),
    .bridge_ack(bridge_ack),
    .bridge_rdata(bridge_rdata),
    .ctl_combine_en(ctl_combine_en),
    .ctl_gre_combine_en(ctl_gre_combine_en),
    .ctl_pair_en(ctl_pair_en),
    .ctl_parity_inject(ctl_parity_inject),
    .ctl_timeout(ctl_timeout),
    .st_b_error(st_b_error),
    .st_parity_error(1'b0),
    .st_b_unexpected(1'b0),
    .evt_valid(evt_valid),
    .evt_attr(evt_attr),
    .evt_cause(evt_cause),
    .evt_partial(evt_partial)
  );

  // unrelated clocks, main clock at 933 MHz with a phase from the command line
  // A slower main clock can be asked for as well. It stands in for a first
  // synchronizer stage that resolves a cycle late, which RTL simulation
  // cannot show.
  initial begin
    if ($value$plusargs("clk_phase=%f", clk_phase)) begin
      $display("ahb: main clock phase %0.3f ns", clk_phase);
    end
    if ($value$plusargs("clk_half=%f", clk_half)) begin
      $display("ahb: main clock period %0.3f ns", 2.0 * clk_half);
    end
    #clk_phase;
    forever #clk_half clk = ~clk;
  end

  always #HCLK_HALF hclk = ~hclk;

  // Inputs are driven and outputs read 1 ns after each hclk edge.
  task automatic tick();
    @(posedge hclk);
    #1;
  endtask

  // bus monitor
  logic hresetn_at_edge;
  logic prev_ready = 1'b1;
  logic prev_resp = 1'b0;
  int   req_rises = 0;
  int   ack_rises = 0;

  logic transfer_at_edge;

  always @(posedge hclk) begin
    hresetn_at_edge = hresetn;
    transfer_at_edge = ahb_hsel && ahb_htrans[1] && ahb_hreadyout;
    #1;
    if (prev_resp && !prev_ready && !(ahb_hresp && ahb_hreadyout)) begin
      $display("ERROR monitor: ERROR response not completed in its second cycle at %0t", $time);
      errors++;
    end
    if (ahb_hresp && ahb_hreadyout && !(prev_resp && !prev_ready)) begin
      $display("ERROR monitor: ERROR response without its first cycle at %0t", $time);
      errors++;
    end
    if (!hresetn_at_edge && !(ahb_hreadyout && !ahb_hresp)) begin
      $display("ERROR monitor: not ready with OKAY during hresetn at %0t", $time);
      errors++;
    end
    if (hresetn_at_edge && prev_ready && !transfer_at_edge && !(ahb_hreadyout && !ahb_hresp)) begin
      $display("ERROR monitor: no transfer but not a zero-wait OKAY at %0t", $time);
      errors++;
    end
    prev_ready = ahb_hreadyout;
    prev_resp = ahb_hresp;
  end

  always @(posedge bridge_req) req_rises++;

  always @(posedge bridge_ack) ack_rises++;

  // While the split-reset case runs, every request must carry the write
  // under test.
  logic        split_active = 1'b0;
  int          split_seen;
  int          split_reqs;
  logic [31:0] split_value;

  always @(posedge bridge_req) begin
    if (split_active) begin
      split_reqs++;
      if (!(bridge_write === 1'b1 && bridge_addr === CTRL[11:2] && bridge_wdata === split_value)) begin
        $display("ERROR request during the split reset carries write %b addr 0x%03h data 0x%08h, want a write of 0x%08h to CTRL at %0t",
                 bridge_write, {bridge_addr, 2'b00}, bridge_wdata, split_value, $time);
        errors++;
      end
    end
  end

  // transfer list for the manager
  localparam int TRANSFERS = 8;

  logic        x_write [TRANSFERS];
  logic [11:0] x_addr [TRANSFERS];
  logic [2:0]  x_size [TRANSFERS];
  logic [31:0] x_wdata [TRANSFERS];
  logic        r_done [TRANSFERS];
  logic        r_resp [TRANSFERS];
  logic [31:0] r_rdata [TRANSFERS];
  int          r_waits [TRANSFERS];
  int          x_count = 0;
  logic        aborted;

  task automatic add(input logic write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size = WORD);
    x_write[x_count] = write;
    x_addr[x_count] = addr;
    x_size[x_count] = size;
    x_wdata[x_count] = wdata;
    r_done[x_count] = 1'b0;
    x_count++;
  endtask

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = WORD;
  endtask

  // Drive the listed transfers back to back, pipelined as AHB-Lite allows.
  // Call it 1 ns after an hclk edge; it returns at the same point of a later
  // cycle. A fabric reset ends it, as it resets the manager too.
  task automatic run();
    int next;
    int data_index;
    int address_index;
    int waits;
    next = 0;
    data_index = -1;
    waits = 0;
    aborted = 1'b0;
    forever begin
      // a manager in reset may drive anything on address and data
      if (hresetn !== 1'b1) begin
        bus_idle();
        ahb_haddr = 12'($urandom);
        ahb_hwdata = $urandom;
        aborted = 1'b1;
        x_count = 0;
        return;
      end
      if (ahb_hreadyout) begin
        if (data_index >= 0) begin
          r_done[data_index] = 1'b1;
          r_resp[data_index] = ahb_hresp;
          r_rdata[data_index] = ahb_hrdata;
          r_waits[data_index] = waits;
        end
        if (next < x_count) begin
          ahb_hsel = 1'b1;
          ahb_htrans = NONSEQ;
          ahb_haddr = x_addr[next];
          ahb_hwrite = x_write[next];
          ahb_hsize = x_size[next];
          address_index = next;
          next++;
        end else begin
          bus_idle();
          address_index = -1;
          if (data_index < 0 || r_done[data_index]) begin
            x_count = 0;
            return;
          end
        end
        tick();
        data_index = address_index;
        waits = 0;
      end else begin
        bus_idle();
        tick();
        waits++;
        if (waits > LONGEST_WAIT) begin
          $display("ERROR transfer %0d to 0x%03h hangs at %0t", data_index, x_addr[data_index], $time);
          errors++;
          x_count = 0;
          return;
        end
      end
      ahb_hwdata = data_index >= 0 ? x_wdata[data_index] : 32'h0;
    end
  endtask

  task automatic expect_true(input string what, input logic condition);
    if (condition !== 1'b1) begin
      $display("ERROR %s at %0t", what, $time);
      errors++;
    end
  endtask

  task automatic expect_okay(input string what, input int index);
    if (r_done[index] !== 1'b1 || r_resp[index] !== 1'b0) begin
      $display("ERROR %s: transfer %0d done %b resp %b, want OKAY at %0t", what, index, r_done[index], r_resp[index], $time);
      errors++;
    end
  endtask

  task automatic expect_error(input string what, input int index);
    if (r_done[index] !== 1'b1 || r_resp[index] !== 1'b1) begin
      $display("ERROR %s: transfer %0d done %b resp %b, want ERROR at %0t", what, index, r_done[index], r_resp[index], $time);
      errors++;
    end
  endtask

  task automatic expect_read(input string what, input int index, input logic [31:0] want);
    expect_okay(what, index);
    if (r_rdata[index] !== want) begin
      $display("ERROR %s: read 0x%08h, want 0x%08h at %0t", what, r_rdata[index], want, $time);
      errors++;
    end
  endtask

  task automatic write_reg(input string what, input logic [11:0] addr, input logic [31:0] value);
    add(1'b1, addr, value);
    run();
    expect_okay(what, 0);
  endtask

  task automatic check_reg(input string what, input logic [11:0] addr, input logic [31:0] want);
    add(1'b0, addr, 32'h0);
    run();
    expect_read(what, 0, want);
  endtask

  task automatic drain(input logic [2:0] attr, input logic [2:0] cause, input logic partial);
    @(posedge clk);
    #0.1;
    evt_valid = 1'b1;
    evt_attr = attr;
    evt_cause = cause;
    evt_partial = partial;
    @(posedge clk);
    #0.1;
    evt_valid = 1'b0;
  endtask

  task automatic fabric_reset(input int cycles);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    #0.8;
  endtask

  int          first_req;
  int          ack_before;
  int          acks;
  logic [31:0] old_value;
  logic [31:0] new_value;
  real         offset;
  int          index;
  int          refused = 0;
  int          completed = 0;
  int          took_effect = 0;
  int          cut = 0;

  initial begin
    repeat (6) tick();
    rst_n = 1'b1;
    #0.2;
    hresetn = 1'b1;
    repeat (4) tick();

    // register kinds
    $display("ahb: read and write each register kind");
    check_reg("CTRL reset value", CTRL, 32'h7);
    check_reg("TIMEOUT reset value", TIMEOUT, 32'd64);
    write_reg("CTRL write", CTRL, 32'hFFFF_FFF9);
    check_reg("CTRL read back", CTRL, 32'h9);
    expect_true("CTRL outputs", {ctl_parity_inject, ctl_pair_en, ctl_gre_combine_en, ctl_combine_en} == 4'h9);
    write_reg("TIMEOUT write", TIMEOUT, 32'h0000_0123);
    check_reg("TIMEOUT read back", TIMEOUT, 32'h123);
    expect_true("timeout output", ctl_timeout == 10'h123);
    @(posedge clk);
    #0.1;
    st_b_error = 1'b1;
    @(posedge clk);
    #0.1;
    st_b_error = 1'b0;
    tick();
    check_reg("STATUS set", STATUS, 32'h1);
    write_reg("STATUS clear", STATUS, 32'h1);
    check_reg("STATUS cleared", STATUS, 32'h0);
    drain(ATTR_NGNRE, CAUSE_SINGLE, 1'b1);
    drain(ATTR_NORMAL, CAUSE_PRESSURE, 1'b0);
    tick();
    check_reg("LINES counted", LINES, 32'd2);
    check_reg("PARTIAL counted", PARTIAL, 32'd1);
    check_reg("CLOSE_SINGLE counted", CLOSE_SINGLE, 32'd1);
    write_reg("LINES clear", LINES, 32'hDEAD_BEEF);
    check_reg("LINES cleared", LINES, 32'd0);
    write_reg("EVENT_MASK write", EVENT_MASK, 32'h38);
    write_reg("EVENT_MATCH write", EVENT_MATCH, 32'h20);
    write_reg("EVENT_COUNT clear", EVENT_COUNT, 32'h0);
    drain(ATTR_NORMAL, CAUSE_PRESSURE, 1'b0);
    drain(ATTR_NORMAL, CAUSE_TIMEOUT, 1'b0);
    tick();
    check_reg("EVENT_MASK read back", EVENT_MASK, 32'h38);
    check_reg("EVENT_MATCH read back", EVENT_MATCH, 32'h20);
    check_reg("EVENT_COUNT counted", EVENT_COUNT, 32'd1);
    write_reg("unmapped write", 12'h0FC, 32'hFFFF_FFFF);
    check_reg("unmapped read", 12'h0FC, 32'h0);

    $display("ahb: back-to-back transfers");
    add(1'b1, TIMEOUT, 32'h0000_0234);
    add(1'b0, TIMEOUT, 32'h0);
    add(1'b1, CTRL, 32'h0000_0006);
    add(1'b0, CTRL, 32'h0);
    add(1'b0, TIMEOUT, 32'h0);
    run();
    expect_okay("pipelined write", 0);
    expect_read("pipelined read after write", 1, 32'h234);
    expect_okay("pipelined write", 2);
    expect_read("pipelined read after write", 3, 32'h6);
    expect_read("pipelined read", 4, 32'h234);
    $display("ahb: a read takes %0d wait states, a pipelined one %0d", r_waits[4], r_waits[1]);

    $display("ahb: IDLE, BUSY and unselected transfers");
    index = req_rises;
    ahb_hsel = 1'b1;
    ahb_haddr = CTRL;
    ahb_hwrite = 1'b1;
    ahb_htrans = IDLE;
    tick();
    ahb_htrans = BUSY;
    tick();
    ahb_hsel = 1'b0;
    ahb_htrans = NONSEQ;
    tick();
    bus_idle();
    repeat (8) tick();
    expect_true("no request for IDLE, BUSY or unselected", req_rises == index);
    check_reg("CTRL untouched", CTRL, 32'h6);

    $display("ahb: ERROR for size and alignment");
    index = req_rises;
    add(1'b1, CTRL, 32'h1, 3'b000);
    add(1'b1, CTRL, 32'h1, 3'b001);
    add(1'b1, CTRL, 32'h1, 3'b011);
    add(1'b1, CTRL + 12'h1, 32'h1);
    add(1'b0, CTRL + 12'h2, 32'h0);
    add(1'b1, CTRL + 12'h3, 32'h1);
    add(1'b0, TIMEOUT, 32'h0, 3'b100);
    add(1'b0, CTRL, 32'h0);
    run();
    for (int i = 0; i < 7; i++) begin
      expect_error("bad size or alignment", i);
      expect_true("ERROR without wait states", r_waits[i] == 1);
    end
    expect_read("read right after ERROR", 7, 32'h6);
    expect_true("no request for a refused transfer", req_rises == index + 1);

    // case 3: main reset
    $display("ahb: ERROR while the main domain is in reset");
    rst_n = 1'b0;
    repeat (2) tick();
    add(1'b1, CTRL, 32'h0);
    add(1'b0, CTRL, 32'h0);
    run();
    expect_error("write during main reset", 0);
    expect_error("read during main reset", 1);
    rst_n = 1'b1;
    repeat (4) tick();
    check_reg("write during main reset has no effect", CTRL, 32'h7);

    $display("ahb: main reset falls during a waiting transfer");
    for (offset = 0.25; offset < 24.0; offset += 0.75) begin
      write_reg("setup", TIMEOUT, 32'h2AA);
      ack_before = ack_rises;
      add(1'b1, TIMEOUT, 32'h155);
      fork
        run();
        begin
          #offset;
          acks = ack_rises - ack_before;
          rst_n = 1'b0;
          #(8.1 + offset / 4.0);
          rst_n = 1'b1;
        end
      join
      if (acks == 0) begin
        refused++;
        expect_error($sformatf("transfer waiting when rst_n fell %0.2f ns after its address phase", offset), 0);
      end else begin
        expect_true("transfer ended", r_done[0] === 1'b1);
      end
      completed += r_resp[0] === 1'b0;
      repeat (3) tick();
      check_reg("registers at reset values after main reset", TIMEOUT, 32'd64);
      write_reg("access after main reset", TIMEOUT, 32'h3C3);
      check_reg("access after main reset", TIMEOUT, 32'h3C3);
    end

    $display("ahb: %0d transfers refused before an acknowledge, %0d completed with OKAY", refused, completed);

    $display("ahb: access in the first cycle after main reset");
    for (offset = 0.1; offset < 4.0; offset += 0.3) begin
      write_reg("setup", CTRL, 32'h2);
      tick();
      rst_n = 1'b0;
      repeat (4) tick();
      add(1'b0, CTRL, 32'h0);
      add(1'b1, TIMEOUT, 32'h0F0);
      add(1'b0, TIMEOUT, 32'h0);
      fork
        run();
        begin
          #offset;
          rst_n = 1'b1;
        end
      join
      expect_read($sformatf("read in the first cycle, rst_n released %0.1f ns after the previous edge", offset), 0, 32'h7);
      expect_okay("write after main reset", 1);
      expect_read("read after main reset", 2, 32'h0F0);
    end

    // case 1: fabric reset alone
    $display("ahb: fabric reset in mid-transfer, access in the first cycle after");
    write_reg("setup", CTRL, 32'h2);
    for (offset = 0.5; offset < 30.0; offset += 1.5) begin
      write_reg("setup", EVENT_MASK, 32'h11);
      add(1'b0, TIMEOUT, 32'h0);
      fork
        run();
        begin
          #offset;
          fabric_reset(1 + int'(offset) % 3);
        end
      join
      expect_true("manager reset with the fabric", aborted === 1'b1 || r_done[0] === 1'b1);
      add(1'b1, EVENT_MASK, 32'h5A);
      add(1'b0, EVENT_MASK, 32'h0);
      add(1'b0, CTRL, 32'h0);
      run();
      expect_okay($sformatf("write in the first cycle after hresetn, reset %0.1f ns into a read", offset), 0);
      expect_read("first write kept", 1, 32'h5A);
      expect_read("read after hresetn", 2, 32'h2);
      expect_true("main domain kept its registers", ctl_timeout == 10'h0F0);
    end

    // case 2: fabric reset during a write
    $display("ahb: fabric reset during a write");
    for (offset = 0.3; offset < 36.0; offset += 0.4) begin
      old_value = 32'h100 + 32'(int'(offset * 10.0));
      new_value = old_value ^ 32'h3FF;
      write_reg("setup", TIMEOUT, old_value);
      write_reg("setup", EVENT_MATCH, 32'h0);
      tick();
      ack_before = ack_rises;
      first_req = -1;
      add(1'b1, TIMEOUT, new_value);
      fork
        run();
        begin
          #offset;
          fabric_reset(1 + int'(offset * 2.5) % 2);
        end
      join
      // the next request is the first after the reset
      fork
        begin
          @(posedge bridge_req);
          first_req = ack_rises - ack_before;
        end
        begin
          add(1'b0, TIMEOUT, 32'h0);
          add(1'b0, CTRL, 32'h0);
          add(1'b0, EVENT_MATCH, 32'h0);
          run();
        end
      join
      if (first_req > 0) begin
        took_effect++;
        expect_read($sformatf("write acknowledged before hresetn at %0.1f ns takes effect", offset), 0, new_value);
      end else begin
        cut++;
        expect_read($sformatf("write cut by hresetn at %0.1f ns has no effect", offset), 0, old_value);
      end
      expect_read("CTRL not hit", 1, 32'h2);
      expect_read("EVENT_MATCH not hit", 2, 32'h0);
    end

    $display("ahb: %0d cut writes took effect whole, %0d had no effect", took_effect, cut);

    // case 4: the fabric reset seen apart at one edge
    // hresetn falls right after the edge at which the payload gate's latch
    // closes on the write's payload, and the latch is forced to take the
    // reset while every other element of the front end does not. Silicon can
    // resolve an edge so when the reset asserts inside its setup window;
    // simulation cannot. The main domain may then take the write whole or
    // not at all, and nothing else: no request may carry another payload.
    $display("ahb: fabric reset seen apart by the payload gate and the other elements");
    for (int kind = 0; kind < 3; kind++) begin
      old_value = 32'h2;
      write_reg("setup", CTRL, old_value);
      write_reg("setup", TIMEOUT, 32'h1C7);
      write_reg("setup", EVENT_MATCH, 32'h0);
      // the access before the write: a read, a write to another register, or
      // a write to the same one
      case (kind)
        0: check_reg("previous access, a read", EVENT_MATCH, 32'h0);
        1: write_reg("previous access, a write", TIMEOUT, 32'h1C7);
        default: write_reg("previous access, a write to CTRL", CTRL, old_value);
      endcase
      tick();
      new_value = 32'h5;
      split_value = new_value;
      split_seen = 0;
      split_reqs = 0;
      split_active = 1'b1;
      add(1'b1, CTRL, new_value);
      fork
        run();
        begin
          // the cycle before the edge at which the gate opens
          do @(negedge hclk); while (u_ahb.u_payload_gate.enable !== 1'b1);
          #0.5;
          force u_ahb.u_payload_gate.u_icg.int_fwire_test = 1'b0;
          @(posedge hclk);
          split_seen = 1;
          #0.05;
          hresetn = 1'b0;
          #0.2;
          release u_ahb.u_payload_gate.u_icg.int_fwire_test;
          repeat (2) @(posedge hclk);
          #0.2;
          hresetn = 1'b1;
          #0.8;
        end
      join
      expect_true("the split edge was reached", split_seen == 1);
      repeat (4) tick();
      split_active = 1'b0;
      check_reg("CTRL holds the old or the new value", CTRL, ctl_pair_en ? new_value : old_value);
      expect_true("CTRL outputs whole", {ctl_parity_inject, ctl_pair_en, ctl_gre_combine_en, ctl_combine_en}
                  == 4'(ctl_pair_en ? new_value : old_value));
      check_reg("TIMEOUT not hit", TIMEOUT, 32'h1C7);
      check_reg("EVENT_MATCH not hit", EVENT_MATCH, 32'h0);
      $display("ahb: previous access %0d, %0d requests during the split write, CTRL %s", kind, split_reqs,
               ctl_pair_en ? "written" : "kept");
    end

    if (errors == 0) begin
      $display("PASS ahb_tb");
    end else begin
      $display("FAIL ahb_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL ahb_tb: timeout");
    $finish;
  end

endmodule
