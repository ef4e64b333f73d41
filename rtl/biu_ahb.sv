// AHB-Lite front end and register bridge

module biu_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hrst_n,
  input  logic        scan_en,
  input  logic        main_rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // IDLE and BUSY differ from NONSEQ and SEQ in bit 1 alone.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        bridge_req,
  output logic        bridge_write,
  output logic [9:0]  bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata
);

  localparam logic [2:0] SIZE_WORD = 3'b010;

  // Hold a transfer that finds the main domain in reset for three more
  // cycles before refusing it. The main reset synchronizer and u_main_sync
  // lag rst_n by up to three clk and two hclk edges, and an access in the
  // first cycle after the release must still complete.
  localparam logic [1:0] MAIN_GRACE = 2'd3;

  logic        main_ready;
  logic        ack_sync;

  logic        transfer;
  logic        transfer_bad;
  logic        hreadyout_q;
  logic        hresp_q;
  logic        busy_q;
  logic [1:0]  grace_q;
  logic        write_q;
  logic [9:0]  addr_q;

  logic        load;
  logic        loaded_q;
  logic        launch;
  logic        complete;
  logic        refuse;
  logic        req_q;

  logic        payload_clk;
  logic        payload_write_q;
  logic [9:0]  payload_addr_q;
  logic [31:0] payload_wdata_q;

  logic        rdata_clk;
  logic [31:0] rdata_q;

  // synchronize main reset and acknowledge
  // Keep both synchronizers out of the fabric reset, so they show the main
  // domain's true state as soon as the front end leaves reset.
  biu_sync u_main_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(main_rst_n),
    .q(main_ready)
  );

  biu_sync u_ack_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(bridge_ack),
    .q(ack_sync)
  );

  // decode address phase
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign transfer_bad = ahb_hsize != SIZE_WORD || ahb_haddr[1:0] != 2'b00;

  // step the bridge handshake
  // The payload loads from registered terms alone, and the request rises one
  // cycle later from the registered load. The fabric reset, which asserts
  // asynchronously, thus decides only whether the request rises, and never
  // at the edge where the payload loads: a request carries whole address and
  // data of its own transfer, or no request is made.
  assign load = busy_q && main_ready && !req_q && !ack_sync && !loaded_q;
  assign launch = loaded_q && main_ready && hrst_n;
  assign complete = busy_q && main_ready && req_q && ack_sync;
  assign refuse = busy_q && !main_ready && (req_q || grace_q == 2'd0);

  // respond on the raw fabric reset
  // Reset these flops from hresetn itself, which the fabric releases
  // synchronously, so a transfer in the first cycle after the release is
  // taken and held rather than lost behind the reset synchronizer.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      busy_q <= 1'b0;
      grace_q <= 2'd0;
    end else if (transfer) begin
      hreadyout_q <= 1'b0;
      hresp_q <= transfer_bad;
      busy_q <= !transfer_bad;
      grace_q <= main_ready ? 2'd0 : MAIN_GRACE;
    end else if (hresp_q && !hreadyout_q) begin
      hreadyout_q <= 1'b1;
    end else if (refuse) begin
      hresp_q <= 1'b1;
      busy_q <= 1'b0;
    end else if (complete) begin
      hreadyout_q <= 1'b1;
      busy_q <= 1'b0;
    end else if (busy_q) begin
      grace_q <= main_ready ? 2'd0 : grace_q - 2'd1;
    end else begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end
  end

  // capture address phase
  always_ff @(posedge hclk) begin
    if (transfer) begin
      write_q <= ahb_hwrite;
      addr_q <= ahb_haddr[11:2];
    end
  end

  // raise request on the synchronized fabric reset
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      loaded_q <= 1'b0;
    end else begin
      loaded_q <= load;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      req_q <= 1'b0;
    end else if (launch) begin
      req_q <= 1'b1;
    end else if (complete || refuse) begin
      req_q <= 1'b0;
    end
  end

  assign bridge_req = req_q;

  // hold the request payload
  // Load the payload only while request and acknowledge are both low, and
  // give it no reset, so a request cut short by hresetn still carries whole
  // address and data to the main domain.
  biu_clock_gate u_payload_gate (
    .clk(hclk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload_write_q <= write_q;
    payload_addr_q <= addr_q;
    payload_wdata_q <= ahb_hwdata;
  end

  assign bridge_write = payload_write_q;
  assign bridge_addr = payload_addr_q;
  assign bridge_wdata = payload_wdata_q;

  // capture read data
  biu_clock_gate u_rdata_gate (
    .clk(hclk),
    .enable(complete && !write_q),
    .scan_en(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= bridge_rdata;
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = rdata_q;

endmodule
