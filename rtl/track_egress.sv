module track_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         eg_valid,
  output logic         eg_ready,
  input  logic [15:0]  eg_cx,
  input  logic [15:0]  eg_cy,
  input  logic [15:0]  eg_cz,
  input  logic [15:0]  eg_ux,
  input  logic [15:0]  eg_uy,
  input  logic [15:0]  eg_uz,
  input  logic [8:0]   eg_hits,
  input  logic [5:0]   eg_exp,
  input  logic [7:0]   eg_trace,
  input  logic [7:0]   eg_lambda,

  output logic         trk_valid,
  input  logic         trk_ready,
  output logic [127:0] trk_data,

  output logic         trk_sent,
  output logic         tx_busy
);

  logic         gclk;
  logic         take;
  logic         load_out;
  logic         held_valid;
  logic         first;
  logic [126:0] word;
  logic [126:0] held_word;
  logic [126:0] out_word;

  // unit clock gate
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (eg_valid | tx_busy | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // track word without the first flag, which is added at the port
  assign word = {eg_lambda, eg_trace, eg_exp, eg_hits, eg_uz, eg_uy, eg_ux, eg_cz, eg_cy, eg_cx};

  assign eg_ready = ~held_valid;
  assign take     = eg_valid & eg_ready;

  // trk_ready arrives late, so it only selects between a flop's hold and load values
  assign load_out = (held_valid | take) & (~trk_valid | trk_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_valid  <= 1'b0;
      held_valid <= 1'b0;
      first      <= 1'b1;
      trk_sent   <= 1'b0;
    end else begin
      trk_valid  <= trk_ready ? (held_valid | take) : (trk_valid | held_valid | take);
      held_valid <= trk_ready ? 1'b0 : (held_valid | (take & trk_valid));
      first      <= first & ~(trk_valid & trk_ready);
      trk_sent   <= trk_valid & trk_ready;
    end
  end

  // skid entry, loaded on every take and used only when the output register is full
  always_ff @(posedge gclk) begin
    if (take) begin
      held_word <= word;
    end
  end

  always_ff @(posedge gclk) begin
    if (load_out) begin
      out_word <= held_valid ? held_word : word;
    end
  end

  assign trk_data = {out_word[126:105], first, out_word[104:0]};
  assign tx_busy  = trk_valid | held_valid;

endmodule
