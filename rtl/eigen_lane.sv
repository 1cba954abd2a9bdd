module eigen_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               issue,
  input  logic signed [23:0] a,
  input  logic signed [23:0] b,
  input  logic [4:0]         shift,
  output logic signed [23:0] product
);

  localparam int WIDTH = 48;
  localparam int DIGITS = 12;
  localparam int ROWS = DIGITS + 1;
  localparam int SHIFTS = 6;
  localparam int SHIFT [SHIFTS] = '{18, 20, 22, 23, 29, 30};
  localparam logic signed [23:0] LIMIT = 24'sh7FFFFF;

  typedef logic [WIDTH-1:0] bias_table_t [32];

  // a 3:2 level keeps count / 3 rows fewer
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_needed();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_needed();

  // One row carries every constant of the sum: the weight of the inverted Booth sign bits,
  // 2^(s-1) - [x < 0] for rounding half away from zero before the floor shift, and the
  // +1 that negates the last Booth row, for which no later row has room. The two unused
  // shift codes round as the default shift of 23.
  function automatic bias_table_t bias_table();
    bias_table_t table_rows;
    logic [WIDTH-1:0] offset;
    offset = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      offset = offset - (WIDTH'(1) << (24 + 2 * digit));
    end
    for (int code = 0; code < 8; code++) begin
      int amount;
      amount = (code < SHIFTS) ? SHIFT[code % SHIFTS] : 23;
      for (int low = 0; low < 4; low++) begin
        table_rows[4 * code + low] = offset + (WIDTH'(1) << (amount - 1)) - WIDTH'(1)
                                   + WIDTH'(low / 2) + (WIDTH'(low % 2) << (2 * DIGITS - 2));
      end
    end
    return table_rows;
  endfunction

  localparam bias_table_t BIAS = bias_table();

  // Booth digits and the product sign are formed ahead of the operand registers, which
  // takes the encoding off the first stage
  logic [24:0]       b_pairs;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_neg;
  logic [2:0]        shift_code;

  assign b_pairs = {b, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high   = b_pairs[2 * digit + 2];
    assign middle = b_pairs[2 * digit + 1];
    assign low    = b_pairs[2 * digit];

    assign digit_one[digit] = middle ^ low;
    assign digit_two[digit] = (high & ~middle & ~low) | (~high & middle & low);
    assign digit_neg[digit] = high & ~(middle & low);
  end

  always_comb begin
    shift_code = 3'd3;
    for (int code = 0; code < SHIFTS; code++) begin
      if (shift == 5'(SHIFT[code])) begin
        shift_code = 3'(code);
      end
    end
  end

  // operand registers
  logic              op_valid;
  logic [23:0]       op_a;
  logic [DIGITS-1:0] op_one;
  logic [DIGITS-1:0] op_two;
  logic [DIGITS-1:0] op_neg;
  logic              op_positive;
  logic [2:0]        op_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      op_a        <= a;
      op_one      <= digit_one;
      op_two      <= digit_two;
      op_neg      <= digit_neg;
      op_positive <= !((a != '0) && (b != '0) && (a[23] ^ b[23]));
      op_code     <= shift_code;
    end
  end

  // partial product rows
  logic [24:0]      a_single;
  logic [24:0]      a_double;
  logic [WIDTH-1:0] inputs [ROWS];

  assign a_single = {op_a[23], op_a};
  assign a_double = {op_a, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    logic [24:0] selected;
    logic [24:0] flipped;

    assign selected = ({25{op_one[digit]}} & a_single) | ({25{op_two[digit]}} & a_double);
    assign flipped  = selected ^ {25{op_neg[digit]}};

    // the previous row's +1 of negation fills the free bits below this row
    if (digit == 0) begin : g_first
      assign inputs[digit] = WIDTH'({~flipped[24], flipped[23:0]});
    end else begin : g_next
      assign inputs[digit] = WIDTH'({~flipped[24], flipped[23:0], 1'b0, op_neg[digit - 1]})
                             << (2 * digit - 2);
    end
  end

  assign inputs[DIGITS] = BIAS[{op_code, op_positive, op_neg[DIGITS - 1]}];

  // carry-save reduction
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    logic [WIDTH-1:0] rows [COUNT];

    if (level == 0) begin : g_inputs
      assign rows = inputs;
    end else begin : g_reduce
      localparam int ABOVE = rows_after(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_compress
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = g_level[level - 1].rows[3 * group];
        assign y = g_level[level - 1].rows[3 * group + 1];
        assign z = g_level[level - 1].rows[3 * group + 2];

        assign rows[2 * group]     = x ^ y ^ z;
        assign rows[2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar rest = 3 * GROUPS; rest < ABOVE; rest++) begin : g_pass
        assign rows[rest - GROUPS] = g_level[level - 1].rows[rest];
      end
    end
  end

  // carry-save registers
  logic             sum_valid;
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;
  logic [2:0]       sum_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      sum_row   <= g_level[LEVELS].rows[0];
      carry_row <= g_level[LEVELS].rows[1];
      sum_code  <= op_code;
    end
  end

  // carry-propagate, floor shift and saturation
  logic signed [WIDTH-1:0] total;
  logic signed [WIDTH-1:0] scaled;
  logic signed [23:0]      limited;

  assign total = sum_row + carry_row;

  always_comb begin
    scaled = total >>> 23;
    for (int code = 0; code < SHIFTS; code++) begin
      if (sum_code == 3'(code)) begin
        scaled = total >>> SHIFT[code];
      end
    end
    if (scaled > WIDTH'(LIMIT)) begin
      limited = LIMIT;
    end else if (scaled < -WIDTH'(LIMIT)) begin
      limited = -LIMIT;
    end else begin
      limited = scaled[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      product <= limited;
    end
  end

endmodule
