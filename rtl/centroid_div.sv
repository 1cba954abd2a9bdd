module centroid_div (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [23:0] sum_x,
  input  logic [23:0] sum_y,
  input  logic [23:0] sum_z,
  input  logic [8:0]  points,
  output logic        done,
  output logic [15:0] cx,
  output logic [15:0] cy,
  output logic [15:0] cz,

  output logic        div_busy
);

  localparam int QUOTIENT_BITS = 16;
  localparam int AXIS_CYCLES = QUOTIENT_BITS + 2;
  localparam int LAST_AXIS = 2;

  logic       gclk;
  logic       busy;
  logic [1:0] axis;
  logic [4:0] step;

  logic       load;
  logic       iterate;
  logic       store;
  logic [1:0] load_axis;

  logic [23:0] sum;
  logic [24:0] dividend;
  logic [8:0]  remainder;
  logic [15:0] shift;
  // verilator lint_off UNUSEDSIGNAL
  logic [10:0] trial;
  // verilator lint_on UNUSEDSIGNAL
  logic        fits;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy | done | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // sequencing: load, 16 steps and store for each of x, y and z
  assign load      = start | (busy & (step == 5'd0));
  assign iterate   = busy & (step != 5'd0) & (step != 5'(AXIS_CYCLES - 1));
  assign store     = busy & (step == 5'(AXIS_CYCLES - 1));
  assign load_axis = start ? 2'd0 : axis;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      axis <= 2'd0;
      step <= 5'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        axis <= 2'd0;
        step <= 5'd1;
      end else if (store) begin
        step <= 5'd0;
        if (axis == 2'(LAST_AXIS)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end else begin
          axis <= axis + 2'd1;
        end
      end else if (busy) begin
        step <= step + 5'd1;
      end
    end
  end

  // rounded dividend 2 * S + N; the frame store holds sums and count from start to done
  always_comb begin
    case (load_axis)
      2'd0:    sum = sum_x;
      2'd1:    sum = sum_y;
      default: sum = sum_z;
    endcase
  end

  assign dividend = {sum, 1'b0} + {16'd0, points};

  // restoring step: the remainder stays below the divisor, so nine bits hold it and trial[9] is
  // zero whenever the trial fits
  assign trial = {1'b0, remainder, shift[15]} - {1'b0, points, 1'b0};
  assign fits  = ~trial[10];

  always_ff @(posedge gclk) begin
    if (load) begin
      remainder <= dividend[24:16];
      shift     <= dividend[15:0];
    end else if (iterate) begin
      remainder <= fits ? trial[8:0] : {remainder[7:0], shift[15]};
      shift     <= {shift[14:0], fits};
    end
  end

  // quotients
  always_ff @(posedge gclk) begin
    if (store && axis == 2'd0) begin
      cx <= shift;
    end
    if (store && axis == 2'd1) begin
      cy <= shift;
    end
    if (store && axis == 2'd2) begin
      cz <= shift;
    end
  end

  assign div_busy = busy | done;

endmodule
