module hit_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hit_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] hit_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        hit_ready,

  input  logic        cfg_enable,
  input  logic        frame_grant,
  output logic        frame_open,

  output logic        ing_valid,
  output logic        ing_keep,
  output logic        ing_last,
  output logic [8:0]  ing_count,
  output logic [1:0]  ing_chip,
  output logic [7:0]  ing_col,
  output logic [7:0]  ing_row,
  output logic [15:0] ing_toa,
  output logic [9:0]  ing_tot,

  output logic        ing_running,
  output logic        ing_in_frame,
  output logic        ing_busy
);

  logic       take;
  logic       opening;
  logic       in_frame_next;
  logic       open_allowed;
  logic       in_frame;
  logic [8:0] count_next;
  logic       gclk;

  // unit clock gate
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (take | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // frame delimiting
  assign take          = hit_valid & hit_ready;
  assign opening       = take & ~in_frame;
  assign in_frame_next = take ? ~hit_data[63] : in_frame;

  // frame_grant does not show the buffer taken by a frame_open until the cycle after it,
  // so a frame that opened in the last cycle cannot be followed at once
  assign open_allowed = cfg_enable & frame_grant & ~frame_open;

  // ready drops with the last hit of a frame when no new frame may open, so no hit of
  // the next frame is taken before the boundary is decided
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_ready   <= 1'b0;
      ing_running <= 1'b0;
      in_frame    <= 1'b0;
      ing_valid   <= 1'b0;
      frame_open  <= 1'b0;
    end else begin
      hit_ready   <= in_frame_next | (open_allowed & ~opening);
      ing_running <= in_frame_next | cfg_enable;
      in_frame    <= in_frame_next;
      ing_valid   <= take;
      frame_open  <= opening;
    end
  end

  // hit count, saturating
  always_comb begin
    if (!in_frame) begin
      count_next = 9'd1;
    end else if (&ing_count) begin
      count_next = ing_count;
    end else begin
      count_next = ing_count + 9'd1;
    end
  end

  // field split
  always_ff @(posedge gclk) begin
    if (take) begin
      ing_toa   <= hit_data[15:0];
      ing_tot   <= hit_data[25:16];
      ing_row   <= hit_data[47:40];
      ing_col   <= hit_data[55:48];
      ing_chip  <= hit_data[57:56];
      ing_last  <= hit_data[63];
      ing_count <= count_next;
      ing_keep  <= ~in_frame | ~ing_count[8];
    end
  end

  assign ing_in_frame = in_frame;
  assign ing_busy     = ing_valid;

endmodule
