module apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  input  logic        apb_sel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        apb_enable,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        apb_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_err,
  input  logic [31:0] ack_rdata,
  input  logic        core_rst_n
);

  // reset
  logic rst_sync_n;

  reset_sync u_reset_sync (
    .clk       (apb_clk),
    .rst_n_pin (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_sync_n)
  );

  // crossings
  // the ack and core reset synchronizers have no reset: after apb_rst_n they
  // must show the core's real state, or a request could start while the core
  // still acknowledges the one that the reset cut off
  logic ack_sync;
  logic core_alive;

  sync_cell u_ack_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_sync)
  );

  sync_cell u_core_reset_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_alive)
  );

  // unit clock gate
  // the gate stays open in reset: a simulation that starts from a random state
  // with the clear already low sees no clear edge, and only clock edges run
  // the reset branch
  logic busy;
  logic ready;
  logic gate_enable;
  logic gclk;

  assign gate_enable = apb_sel | busy | ready | ~rst_sync_n;

  clock_gate u_clock_gate (
    .clk         (apb_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // a transfer opens on any select while no access is open, not only on a
  // setup phase, so that an access phase whose setup fell inside apb_rst_n is
  // still answered
  logic start;
  logic pending;
  logic answered;
  logic refused;
  logic finish;
  logic raise;

  assign start    = apb_sel & ~busy & ~ready;
  assign pending  = start | busy;
  assign answered = req & ack_sync;
  assign refused  = pending & ~core_alive & ~answered;
  assign finish   = answered | refused;
  assign raise    = pending & ~req & ~ack_sync & core_alive;

  // handshake
  always_ff @(posedge gclk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      busy  <= 1'b0;
      req   <= 1'b0;
      ready <= 1'b0;
    end else begin
      busy  <= pending & ~finish;
      req   <= (req | raise) & ~finish;
      ready <= finish;
    end
  end

  // holding registers
  // no reset here: a request cut off by apb_rst_n can still be taken by the
  // core a few clk edges later, and must then carry its own address and data.
  // req rises on the same edge, because the core takes them two clk periods
  // after its first synchronizer stage has seen req
  logic [11:2] addr_hold;

  always_ff @(posedge gclk) begin
    if (start) begin
      addr_hold <= apb_addr[11:2];
      req_write <= apb_write;
      req_wdata <= apb_wdata;
    end
  end

  assign req_addr = {addr_hold, 2'b00};

  // response
  logic        error_hold;
  logic [31:0] rdata_hold;

  always_ff @(posedge gclk) begin
    if (finish) begin
      error_hold <= ~answered | ack_err;
    end
  end

  always_ff @(posedge gclk) begin
    if (finish) begin
      rdata_hold <= answered ? ack_rdata : 32'd0;
    end
  end

  assign apb_ready  = ready;
  assign apb_slverr = ready & error_hold;
  assign apb_rdata  = (ready & ~req_write) ? rdata_hold : 32'd0;

endmodule
