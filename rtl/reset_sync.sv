module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // the pin is sampled as data, so the domain's reset asserts and releases on a clock edge
  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  // scan_mode hands the clears to the pin so that test can control them
  assign rst_n_out = scan_mode ? rst_n_pin : stage2;

endmodule
