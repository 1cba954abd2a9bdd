module frame_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata
);

  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] dout;
  // verilator lint_on UNUSEDSIGNAL
  logic        read_q;
  logic        capture_clk;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men & ~scan_en),
    .A_WEN       (men & wen),
    .A_REN       (men & ~wen),
    .A_ADDR      (addr),
    .A_DIN       ({16'd0, wdata}),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= men & ~wen;
    end
  end

  // the capture flops sit under the output pins with nothing on their D input, since
  // clock-to-output leaves about 1 ns, so their load enable is a clock gate
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= dout[47:0];
  end

endmodule
