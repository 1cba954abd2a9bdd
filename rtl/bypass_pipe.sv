module bypass_pipe (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        byp_in_valid,
  input  logic [95:0] byp_in_data,
  output logic        byp_out_valid,
  output logic [95:0] byp_out_data
);

  logic        gclk;
  logic        stage_valid;
  logic [95:0] stage_data;

  // unit clock gate for the data stages
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (byp_in_valid | stage_valid),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // no reset anywhere, so a core reset never interrupts the bus
  // the valids run on the free clock and flush any unknown state within two cycles
  always_ff @(posedge clk) begin
    stage_valid   <= byp_in_valid;
    byp_out_valid <= stage_valid;
  end

  always_ff @(posedge gclk) begin
    if (byp_in_valid) begin
      stage_data <= byp_in_data;
    end
  end

  always_ff @(posedge gclk) begin
    if (stage_valid) begin
      byp_out_data <= stage_data;
    end
  end

endmodule
