module hit_convert (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         tw_valid,
  input  logic         tw_keep,
  input  logic         tw_last,
  input  logic [8:0]   tw_count,
  input  logic [1:0]   tw_chip,
  input  logic [7:0]   tw_col,
  input  logic [7:0]   tw_row,
  input  logic [19:0]  tw_time,

  input  logic [15:0]  cfg_drift,
  input  logic [127:0] cfg_origin,
  input  logic [7:0]   cfg_orient,

  output logic         pt_valid,
  output logic         pt_keep,
  output logic         pt_last,
  output logic [8:0]   pt_count,
  output logic [15:0]  pt_x,
  output logic [15:0]  pt_y,
  output logic [15:0]  pt_z,
  output logic         cv_busy
);

  logic        gclk;

  logic        product_valid;
  logic        product_keep;
  logic        product_last;
  logic [8:0]  product_count;
  logic [1:0]  product_chip;
  logic [7:0]  product_col;
  logic [7:0]  product_row;
  logic [19:0] product_low;
  logic [27:0] product_high;

  logic [1:0]  orient;
  logic [15:0] origin_x;
  logic [15:0] origin_y;
  logic [7:0]  u;
  logic [7:0]  v;
  logic [16:0] sum_x;
  logic [16:0] sum_y;
  logic [27:0] product_sum;
  logic [23:0] z_rounded;

  // unit clock gate
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (tw_valid | product_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      pt_valid      <= 1'b0;
    end else begin
      product_valid <= tw_valid;
      pt_valid      <= product_valid;
    end
  end

  // t_corr times drift in two halves, the low half kept without its bottom eight bits,
  // which cannot reach the rounding
  // tw_time and cfg_drift only change with a hit or while idle, so the multiplier is quiet
  // between hits without operand registers of its own
  always_ff @(posedge gclk) begin
    if (tw_valid) begin
      product_keep  <= tw_keep;
      product_last  <= tw_last;
      product_count <= tw_count;
      product_chip  <= tw_chip;
      product_col   <= tw_col;
      product_row   <= tw_row;
      product_low   <= 20'(({8'd0, tw_time} * {20'd0, cfg_drift[7:0]}) >> 8);
      product_high  <= tw_time * cfg_drift[15:8];
    end
  end

  // orientation
  assign orient = cfg_orient[2 * product_chip +: 2];

  always_comb begin
    case (orient)
      2'd0: begin
        u = product_col;
        v = product_row;
      end
      2'd1: begin
        u = ~product_row;
        v = product_col;
      end
      2'd2: begin
        u = ~product_col;
        v = ~product_row;
      end
      default: begin
        u = product_row;
        v = ~product_col;
      end
    endcase
  end

  // pixel centre from the chip origin
  assign origin_x = cfg_origin[32 * product_chip +: 16];
  assign origin_y = cfg_origin[32 * product_chip + 16 +: 16];
  assign sum_x    = {1'b0, origin_x} + {5'd0, u, 4'd8};
  assign sum_y    = {1'b0, origin_y} + {5'd0, v, 4'd8};

  // z, rounded to Q12.4
  assign product_sum = {8'd0, product_low} + product_high;
  assign z_rounded   = 24'((product_sum + 28'd8) >> 4);

  always_ff @(posedge gclk) begin
    if (product_valid) begin
      pt_keep  <= product_keep;
      pt_last  <= product_last;
      pt_count <= product_count;
      pt_x     <= sum_x[16] ? 16'hffff : sum_x[15:0];
      pt_y     <= sum_y[16] ? 16'hffff : sum_y[15:0];
      pt_z     <= (|z_rounded[23:16]) ? 16'hffff : z_rounded[15:0];
    end
  end

  assign cv_busy = product_valid | pt_valid;

endmodule
