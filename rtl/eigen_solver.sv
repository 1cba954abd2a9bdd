module eigen_solver #(
  parameter int LANES = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               mo_valid,
  output logic               mo_ready,
  input  logic signed [41:0] mo_xx,
  input  logic signed [41:0] mo_yy,
  input  logic signed [41:0] mo_zz,
  input  logic signed [41:0] mo_xy,
  input  logic signed [41:0] mo_xz,
  input  logic signed [41:0] mo_yz,
  input  logic [15:0]        mo_cx,
  input  logic [15:0]        mo_cy,
  input  logic [15:0]        mo_cz,
  input  logic [8:0]         mo_hits,
  output logic [7:0]         eig_remaining,

  output logic               eg_valid,
  input  logic               eg_ready,
  output logic [15:0]        eg_cx,
  output logic [15:0]        eg_cy,
  output logic [15:0]        eg_cz,
  output logic [15:0]        eg_ux,
  output logic [15:0]        eg_uy,
  output logic [15:0]        eg_uz,
  output logic [8:0]         eg_hits,
  output logic [5:0]         eg_exp,
  output logic [7:0]         eg_trace,
  output logic [7:0]         eg_lambda,
  output logic               es_busy
);

  // assertions judge only from the first reset on, since the reset synchronizer
  // starts in any state
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // schedule, in cycles after the moments are taken
  localparam int PERIOD       = (LANES == 2) ? 9 : 7;
  localparam int B_DELAY      = (LANES == 2) ? 4 : 3;
  localparam int STEPS        = 11;
  localparam int AT_EXPONENT  = 1;
  localparam int AT_SCALE     = 2;
  localparam int AT_SIGNS     = 5;
  localparam int AT_START_A   = 6;
  localparam int AT_START_B   = 8;
  localparam int STREAM_FIRST = 9;
  localparam int TAIL_A       = STREAM_FIRST + STEPS * PERIOD;
  localparam int TAIL_B       = TAIL_A + B_DELAY;
  localparam int TAIL_LAST    = 31;
  localparam int LATENCY      = TAIL_B + TAIL_LAST + 1;

  localparam logic signed [23:0] LIMIT        = 24'sh7FFFFF;
  localparam logic signed [15:0] UNIT_LIMIT   = 16'sh7FFF;
  localparam logic signed [23:0] THREE_HALVES = 24'sd6291456;

  // matrix entries are stored as xx, yy, zz, xy, xz, yz
  function automatic int pair(int row, int column);
    if (row == column) begin
      return row;
    end
    return row + column + 2;
  endfunction

  function automatic logic signed [23:0] element(logic signed [23:0] entries [6], logic [1:0] row,
                                                 logic [1:0] column);
    case ({row, column})
      4'b0000: return entries[0];
      4'b0101: return entries[1];
      4'b1010: return entries[2];
      4'b0001, 4'b0100: return entries[3];
      4'b0010, 4'b1000: return entries[4];
      default: return entries[5];
    endcase
  endfunction

  function automatic logic signed [23:0] saturate(logic signed [47:0] value);
    if (value > 48'(LIMIT)) begin
      return LIMIT;
    end
    if (value < -48'(LIMIT)) begin
      return -LIMIT;
    end
    return value[23:0];
  endfunction

  function automatic logic signed [15:0] saturate_unit(logic signed [23:0] value);
    if (value > 24'(UNIT_LIMIT)) begin
      return UNIT_LIMIT;
    end
    if (value < -24'(UNIT_LIMIT)) begin
      return -UNIT_LIMIT;
    end
    return value[15:0];
  endfunction

  function automatic logic [25:0] magnitude(logic signed [25:0] value);
    return value[25] ? 26'(-value) : 26'(value);
  endfunction

  function automatic logic [5:0] bit_length(logic [43:0] value);
    logic [5:0] length;
    length = '0;
    for (int position = 0; position < 44; position++) begin
      if (value[position]) begin
        length = 6'(position + 1);
      end
    end
    return length;
  endfunction

  // Scaling by 2^-s is a right shift by s + 22 of the moment with 23 zero bits below it, so
  // one shifter covers both signs of s and also gives the guard bit. The shared masks select
  // the bits under the guard and the bits above the result.
  function automatic logic signed [23:0] block_scale(logic signed [41:0] value, logic [5:0] shift,
                                                     logic [16:0] sticky_mask, logic [41:0] high_mask);
    logic [64:0] extended;
    logic [24:0] window;
    logic        overflow;
    logic        up;
    extended = {value, 23'd0};
    window   = 25'(extended >> shift);
    overflow = ((value ^ {42{value[41]}}) & high_mask) != '0;
    up       = window[0] && (((value[16:0] & sticky_mask) != '0) || !value[41]);
    if (overflow) begin
      return value[41] ? -LIMIT : LIMIT;
    end
    return saturate(48'($signed(window[24:1])) + 48'(up));
  endfunction

  function automatic logic signed [23:0] quarter(logic signed [25:0] value);
    return 24'(value >>> 2) + 24'(value[1] && (value[0] || !value[25]));
  endfunction

  function automatic logic signed [23:0] normalize(logic signed [25:0] value, logic [5:0] length);
    logic signed [25:0] shifted;
    logic               up;
    case (length)
      6'd24: begin
        shifted = value >>> 1;
        up      = value[0] && !value[25];
      end
      6'd25: begin
        shifted = value >>> 2;
        up      = value[1] && (value[0] || !value[25]);
      end
      6'd26: begin
        shifted = value >>> 3;
        up      = value[2] && (value[1:0] != '0 || !value[25]);
      end
      default: begin
        shifted = value <<< (6'd23 - length);
        up      = 1'b0;
      end
    endcase
    return saturate(48'(shifted) + 48'(up));
  endfunction

  // unit clock gate
  logic gclk;
  logic running;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (running | eg_valid | mo_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // handshake and cycle count
  logic       accept;
  logic       finish;
  logic [7:0] cycle;
  logic [7:0] remaining;
  logic [9:1] prep;

  assign mo_ready      = ~running & ~eg_valid;
  assign accept        = mo_valid & mo_ready;
  assign es_busy       = running | eg_valid;
  assign eig_remaining = remaining;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      cycle     <= '0;
      remaining <= '0;
      prep      <= '0;
      eg_valid  <= 1'b0;
    end else begin
      prep <= {prep[8:1], accept};
      if (accept) begin
        running   <= 1'b1;
        cycle     <= 8'd1;
        remaining <= 8'(LATENCY);
      end else if (running) begin
        cycle     <= cycle + 8'd1;
        remaining <= remaining - 8'd1;
      end else if (eg_valid && eg_ready) begin
        remaining <= '0;
      end
      if (finish) begin
        running  <= 1'b0;
        eg_valid <= 1'b1;
        assert (!checks_on || cycle == 8'(LATENCY - 1) && remaining == 8'd2)
          else $error("result at cycle %0d, eig_remaining %0d", cycle, remaining);
      end else if (eg_valid && eg_ready) begin
        eg_valid <= 1'b0;
      end
    end
  end

  // frame fields
  always_ff @(posedge gclk) begin
    if (accept) begin
      eg_cx   <= mo_cx;
      eg_cy   <= mo_cy;
      eg_cz   <= mo_cz;
      eg_hits <= mo_hits;
    end
  end

  // moments, moved down two entries a cycle while they are scaled
  logic signed [41:0] moment [6];
  logic               scaling;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      scaling <= 1'b0;
    end else begin
      scaling <= prep[AT_SCALE - 1] | prep[AT_SCALE] | prep[AT_SCALE + 1];
    end
  end

  // scaling, a flop, selects the source, so that accept reaches only the load enables
  always_ff @(posedge gclk) begin
    if (scaling) begin
      for (int entry = 0; entry < 4; entry++) begin
        moment[entry] <= moment[entry + 2];
      end
    end else if (accept) begin
      moment[0] <= mo_xx;
      moment[1] <= mo_yy;
      moment[2] <= mo_zz;
      moment[3] <= mo_xy;
      moment[4] <= mo_xz;
      moment[5] <= mo_yz;
    end
  end

  // trace and shared exponent
  logic [43:0] diagonal [3];
  logic [43:0] trace;
  logic [5:0]  trace_length;

  for (genvar axis = 0; axis < 3; axis++) begin : g_diagonal
    assign diagonal[axis] = moment[axis][41] ? '0 : 44'(moment[axis]);
  end

  assign trace        = diagonal[0] + diagonal[1] + diagonal[2];
  assign trace_length = bit_length(trace);

  always_ff @(posedge gclk) begin
    if (prep[AT_EXPONENT]) begin
      eg_exp <= (trace_length > 6'd8) ? trace_length - 6'd8 : '0;
    end
    if (prep[AT_SCALE]) begin
      eg_trace <= 8'(trace >> eg_exp);
    end
  end

  // Block scaling brings the largest diagonal to 23 bits. Its exponent s runs from -22 to 18
  // and is held as the scaler shift s + 22, which is the bit length less one.
  logic [5:0]        diagonal_length;
  logic [5:0]        scale_shift;
  logic signed [6:0] lambda_drop;
  logic [16:0]       sticky_mask;
  logic [41:0]       high_mask;

  assign diagonal_length = bit_length(diagonal[0] | diagonal[1] | diagonal[2]);

  always_ff @(posedge gclk) begin
    if (prep[AT_EXPONENT]) begin
      scale_shift <= (diagonal_length == '0) ? 6'd22 : diagonal_length - 6'd1;
    end
    if (prep[AT_SCALE]) begin
      lambda_drop <= 7'sd27 + $signed(7'(eg_exp)) - $signed(7'(scale_shift));
    end
  end

  always_comb begin
    for (int position = 0; position < 17; position++) begin
      sticky_mask[position] = 6'(position + 24) <= scale_shift;
    end
    for (int position = 0; position < 42; position++) begin
      high_mask[position] = 6'(position) > scale_shift;
    end
  end

  // two scalers take two entries a cycle into the tail of the matrix registers
  logic signed [23:0] matrix [6];

  always_ff @(posedge gclk) begin
    if (scaling) begin
      for (int entry = 0; entry < 4; entry++) begin
        matrix[entry] <= matrix[entry + 2];
      end
      matrix[4] <= block_scale(moment[0], scale_shift, sticky_mask, high_mask);
      matrix[5] <= block_scale(moment[1], scale_shift, sticky_mask, high_mask);
    end
  end

  // sign vectors
  logic [1:0]         lead;
  logic signed [23:0] couple_p;
  logic signed [23:0] couple_q;
  logic signed [23:0] couple_pq;
  logic               negative_p;
  logic               negative_q;
  logic [2:0]         start_negative [2];
  logic [2:0]         start_zero;

  always_comb begin
    if (matrix[0] >= matrix[1] && matrix[0] >= matrix[2]) begin
      lead = 2'd0;
    end else if (matrix[1] >= matrix[2]) begin
      lead = 2'd1;
    end else begin
      lead = 2'd2;
    end

    case (lead)
      2'd0: begin
        couple_p  = matrix[pair(1, 0)];
        couple_q  = matrix[pair(2, 0)];
        couple_pq = matrix[pair(1, 2)];
      end
      2'd1: begin
        couple_p  = matrix[pair(0, 1)];
        couple_q  = matrix[pair(2, 1)];
        couple_pq = matrix[pair(0, 2)];
      end
      default: begin
        couple_p  = matrix[pair(0, 2)];
        couple_q  = matrix[pair(1, 2)];
        couple_pq = matrix[pair(0, 1)];
      end
    endcase

    if (couple_p != '0 && couple_q != '0) begin
      negative_p = couple_p[23];
      negative_q = couple_q[23];
    end else if (couple_p != '0) begin
      negative_p = couple_p[23];
      negative_q = (couple_pq != '0) && (couple_pq[23] ^ negative_p);
    end else if (couple_q != '0) begin
      negative_q = couple_q[23];
      negative_p = (couple_pq != '0) && (couple_pq[23] ^ negative_q);
    end else begin
      negative_p = 1'b0;
      negative_q = couple_pq[23];
    end
  end

  always_ff @(posedge gclk) begin
    if (prep[AT_SIGNS]) begin
      case (lead)
        2'd0: begin
          start_negative[0] <= {negative_q, negative_p, 1'b0};
          start_negative[1] <= {~negative_q, negative_p, 1'b0};
          start_zero        <= 3'b001;
        end
        2'd1: begin
          start_negative[0] <= {negative_q, 1'b0, negative_p};
          start_negative[1] <= {~negative_q, 1'b0, negative_p};
          start_zero        <= 3'b010;
        end
        default: begin
          start_negative[0] <= {1'b0, negative_q, negative_p};
          start_negative[1] <= {1'b0, ~negative_q, negative_p};
          start_zero        <= 3'b100;
        end
      endcase
    end
  end

  // start vectors
  logic               start_b;
  logic signed [25:0] start_row [3];

  assign start_b = prep[AT_START_B];

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      start_row[row] = '0;
      for (int column = 0; column < 3; column++) begin
        if (!(start_b && start_zero[column])) begin
          if (start_negative[start_b][column]) begin
            start_row[row] = start_row[row] - 26'(matrix[pair(row, column)]);
          end else begin
            start_row[row] = start_row[row] + 26'(matrix[pair(row, column)]);
          end
        end
      end
    end
  end

  // The power steps issue as one stream of products: lane l in issue phase o takes item
  // LANES * o + l, where items 0 to 8 are the row-major products of iteration A and 9 to 17
  // those of B. A step takes PERIOD cycles, and B runs B_DELAY cycles behind A.
  logic       stream_active;
  logic [3:0] phase;
  logic [3:0] step;
  logic [2:0] result_active;
  logic [3:0] result_phase [3];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      phase         <= '0;
      step          <= '0;
      result_active <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        result_phase[stage] <= '0;
      end
    end else begin
      if (prep[STREAM_FIRST - 1]) begin
        stream_active <= 1'b1;
        phase         <= '0;
        step          <= '0;
      end else if (stream_active) begin
        if (phase == 4'(PERIOD - 1)) begin
          phase <= '0;
          step  <= step + 4'd1;
          if (step == 4'(STEPS - 1)) begin
            stream_active <= 1'b0;
          end
        end else begin
          phase <= phase + 4'd1;
        end
      end
      result_active <= {result_active[1:0], stream_active};
      if (stream_active || result_active != '0) begin
        result_phase[0] <= phase;
        result_phase[1] <= result_phase[0];
        result_phase[2] <= result_phase[1];
      end
    end
  end

  logic       stream_issue [LANES];
  logic       stream_b [LANES];
  logic [1:0] stream_row [LANES];
  logic [1:0] stream_column [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      int item;
      item                = LANES * int'(phase) + lane;
      stream_issue[lane]  = stream_active && item < 18;
      stream_b[lane]      = item >= 9;
      stream_row[lane]    = 2'((item % 9) / 3);
      stream_column[lane] = 2'(item % 3);
    end
  end

  // lanes
  logic               lane_issue [LANES];
  logic signed [23:0] lane_a [LANES];
  logic signed [23:0] lane_b [LANES];
  logic [4:0]         lane_shift [LANES];
  logic signed [23:0] lane_product [LANES];
  logic               tail_issue [2];
  logic signed [23:0] tail_a [2];
  logic signed [23:0] tail_b [2];
  logic [4:0]         tail_shift [2];
  logic signed [23:0] vector [2][3];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_issue[lane] = 1'b0;
      lane_a[lane]     = '0;
      lane_b[lane]     = '0;
      lane_shift[lane] = 5'd23;
      if (stream_issue[lane]) begin
        lane_issue[lane] = 1'b1;
        lane_a[lane]     = element(matrix, stream_row[lane], stream_column[lane]);
        lane_b[lane]     = (stream_column[lane] == 2'd0) ? vector[stream_b[lane]][0]
                         : (stream_column[lane] == 2'd1) ? vector[stream_b[lane]][1]
                         : vector[stream_b[lane]][2];
      end else if (lane < 2 && tail_issue[lane % 2]) begin
        lane_issue[lane] = 1'b1;
        lane_a[lane]     = tail_a[lane % 2];
        lane_b[lane]     = tail_b[lane % 2];
        lane_shift[lane] = tail_shift[lane % 2];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    eigen_lane u_lane (
      .clk     (gclk),
      .rst_n   (rst_n),
      .issue   (lane_issue[lane]),
      .a       (lane_a[lane]),
      .b       (lane_b[lane]),
      .shift   (lane_shift[lane]),
      .product (lane_product[lane])
    );
  end

  // row sums; at two lanes a row can finish one cycle after it starts
  logic               row_done;
  logic [1:0]         done_row;
  logic               done_b;
  logic               use_pending;
  logic               keep_open;
  logic signed [25:0] done_sum;
  logic signed [25:0] open_sum;

  always_comb begin
    int first;
    int last;
    first       = LANES * int'(result_phase[2]);
    last        = first + LANES - 1;
    row_done    = 1'b0;
    done_row    = '0;
    done_b      = 1'b0;
    use_pending = 1'b0;
    keep_open   = 1'b0;
    done_sum    = '0;
    open_sum    = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      int item;
      int row_end;
      item    = first + lane;
      row_end = 3 * (item / 3) + 2;
      if (result_active[2] && item < 18) begin
        if (row_end <= last) begin
          row_done = 1'b1;
          done_row = 2'((item % 9) / 3);
          done_b   = item >= 9;
          done_sum = done_sum + 26'(lane_product[lane]);
          if (row_end - 2 < first) begin
            use_pending = 1'b1;
          end
        end else begin
          keep_open = 1'b1;
          open_sum  = open_sum + 26'(lane_product[lane]);
        end
      end
    end
  end

  logic signed [25:0] pending;
  logic signed [25:0] row_sum;
  logic signed [25:0] row_value [3];
  logic [25:0]        row_bits;
  logic [25:0]        start_bits;
  logic [25:0]        done_bits;
  logic [5:0]         row_length;
  logic               measure;
  logic               norm_go;
  logic               norm_b;

  // A start vector is measured in the cycle after its sums, to keep the sums and the bit
  // length off one path. A product row is measured as it completes.
  assign measure    = prep[AT_START_A + 1] || prep[AT_START_B + 1];
  assign row_sum    = done_sum + (use_pending ? pending : '0);
  assign start_bits = magnitude(row_value[0]) | magnitude(row_value[1]) | magnitude(row_value[2]);
  assign done_bits  = ((done_row == '0) ? '0 : row_bits) | magnitude(row_sum);

  always_ff @(posedge gclk) begin
    if (keep_open) begin
      pending <= open_sum;
    end
    if (prep[AT_START_A] || prep[AT_START_B]) begin
      row_value <= start_row;
    end else if (row_done) begin
      row_value[done_row] <= row_sum;
    end
    if (measure) begin
      row_bits   <= start_bits;
      row_length <= bit_length(44'(start_bits));
    end else if (row_done) begin
      row_bits   <= done_bits;
      row_length <= bit_length(44'(done_bits));
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      norm_go <= 1'b0;
      norm_b  <= 1'b0;
    end else begin
      if (measure) begin
        norm_go <= 1'b1;
        norm_b  <= prep[AT_START_B + 1];
      end else begin
        norm_go <= row_done && done_row == 2'd2;
        norm_b  <= done_b;
      end
    end
  end

  // normalization
  always_ff @(posedge gclk) begin
    if (norm_go) begin
      for (int row = 0; row < 3; row++) begin
        vector[norm_b][row] <= normalize(row_value[row], row_length);
      end
    end
  end

  // After v11 each iteration runs its tail on its own lane (A on lane 0, B on lane 1): the
  // squared norm, the twelfth product, the Rayleigh numerator, two Newton steps of the inverse
  // square root, the direction and the Rayleigh quotient, all in the slots of the case below.
  logic               tail_active [2];
  logic [4:0]         tail_count [2];
  logic signed [23:0] tail_product [2];
  logic signed [25:0] sum [2];
  logic signed [25:0] rayleigh [2];
  logic signed [23:0] quartered [2];
  logic signed [23:0] root [2];
  logic [22:0]        square [2];
  logic               halved [2];
  logic [22:0]        seed_square [2];
  logic               seed_halve [2];
  logic               seed_b;
  logic [22:0]        seed;

  // the tails reach their table lookup in different cycles and share the table
  assign seed_b = tail_active[1] && tail_count[1] == 5'd6;

  eigen_seed u_seed (
    .index (seed_square[seed_b][22:17]),
    .seed  (seed)
  );

  for (genvar x = 0; x < 2; x++) begin : g_tail
    localparam int START = (x == 0) ? TAIL_A : TAIL_B;

    logic signed [23:0] newton_factor;

    assign tail_product[x] = lane_product[x];

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        tail_active[x] <= 1'b0;
        tail_count[x]  <= '0;
      end else begin
        if (running && cycle == 8'(START - 1)) begin
          tail_active[x] <= 1'b1;
          tail_count[x]  <= '0;
          assert (!checks_on || norm_go && norm_b == x[0])
            else $error("tail %0d starts without its last normalization", x);
        end else if (tail_active[x]) begin
          tail_count[x] <= tail_count[x] + 5'd1;
          if (tail_count[x] == 5'(TAIL_LAST)) begin
            tail_active[x] <= 1'b0;
          end
        end
      end
    end

    // squared norm to Q2.21
    assign seed_halve[x]  = sum[x][25:23] != '0;
    assign seed_square[x] = seed_halve[x] ? 23'((sum[x] + 26'sd2) >>> 2) : sum[x][22:0];
    assign newton_factor  = THREE_HALVES - tail_product[x];

    // issue slots
    always_comb begin
      tail_issue[x] = tail_active[x];
      tail_a[x]     = '0;
      tail_b[x]     = '0;
      tail_shift[x] = 5'd23;
      case (tail_count[x])
        5'd0: begin
          tail_a[x] = vector[x][0];
          tail_b[x] = vector[x][0];
        end
        5'd1: begin
          tail_a[x] = vector[x][1];
          tail_b[x] = vector[x][1];
        end
        5'd2: begin
          tail_a[x] = vector[x][2];
          tail_b[x] = vector[x][2];
        end
        5'd3: begin
          tail_a[x] = matrix[pair(0, 0)];
          tail_b[x] = vector[x][0];
        end
        5'd4: begin
          tail_a[x] = matrix[pair(0, 1)];
          tail_b[x] = vector[x][1];
        end
        5'd5: begin
          tail_a[x] = matrix[pair(0, 2)];
          tail_b[x] = vector[x][2];
        end
        5'd6: begin
          tail_a[x]     = 24'(seed);
          tail_b[x]     = 24'(seed);
          tail_shift[x] = 5'd22;
        end
        5'd7: begin
          tail_a[x] = matrix[pair(1, 0)];
          tail_b[x] = vector[x][0];
        end
        5'd8: begin
          tail_a[x] = matrix[pair(1, 1)];
          tail_b[x] = vector[x][1];
        end
        5'd9, 5'd18: begin
          tail_a[x]     = 24'(square[x]);
          tail_b[x]     = tail_product[x];
          tail_shift[x] = 5'd22;
        end
        5'd10: begin
          tail_a[x] = quartered[x];
          tail_b[x] = vector[x][0];
        end
        5'd11: begin
          tail_a[x] = matrix[pair(1, 2)];
          tail_b[x] = vector[x][2];
        end
        5'd12, 5'd21: begin
          tail_a[x]     = root[x];
          tail_b[x]     = newton_factor;
          tail_shift[x] = 5'd22;
        end
        5'd13: begin
          tail_a[x] = matrix[pair(2, 0)];
          tail_b[x] = vector[x][0];
        end
        5'd14: begin
          tail_a[x] = matrix[pair(2, 1)];
          tail_b[x] = vector[x][1];
        end
        5'd15, 5'd24: begin
          tail_a[x]     = tail_product[x];
          tail_b[x]     = tail_product[x];
          tail_shift[x] = 5'd22;
        end
        5'd16: begin
          tail_a[x] = quartered[x];
          tail_b[x] = vector[x][1];
        end
        5'd17: begin
          tail_a[x] = matrix[pair(2, 2)];
          tail_b[x] = vector[x][2];
        end
        5'd22: begin
          tail_a[x] = quartered[x];
          tail_b[x] = vector[x][2];
        end
        5'd25: begin
          tail_a[x]     = root[x];
          tail_b[x]     = vector[x][0];
          tail_shift[x] = halved[x] ? 5'd30 : 5'd29;
        end
        5'd26: begin
          tail_a[x]     = root[x];
          tail_b[x]     = vector[x][1];
          tail_shift[x] = halved[x] ? 5'd30 : 5'd29;
        end
        5'd27: begin
          tail_a[x]     = quartered[x];
          tail_b[x]     = tail_product[x];
          tail_shift[x] = halved[x] ? 5'd20 : 5'd18;
        end
        5'd28: begin
          tail_a[x]     = root[x];
          tail_b[x]     = vector[x][2];
          tail_shift[x] = halved[x] ? 5'd30 : 5'd29;
        end
        default: begin
          tail_issue[x] = 1'b0;
        end
      endcase
    end

    // results, three cycles after their slot
    always_ff @(posedge gclk) begin
      if (tail_active[x]) begin
        case (tail_count[x])
          5'd3, 5'd6, 5'd10, 5'd16: begin
            sum[x] <= 26'(tail_product[x]);
          end
          5'd4, 5'd5, 5'd7, 5'd8, 5'd11, 5'd14, 5'd17, 5'd20: begin
            sum[x] <= sum[x] + 26'(tail_product[x]);
          end
          default: begin
          end
        endcase
        case (tail_count[x])
          5'd13: begin
            rayleigh[x] <= 26'(tail_product[x]);
          end
          5'd19, 5'd25: begin
            rayleigh[x] <= rayleigh[x] + 26'(tail_product[x]);
          end
          default: begin
          end
        endcase
        case (tail_count[x])
          5'd9, 5'd15, 5'd21: begin
            quartered[x] <= quarter(sum[x]);
          end
          5'd26: begin
            quartered[x] <= quarter(rayleigh[x]);
          end
          default: begin
          end
        endcase
        case (tail_count[x])
          5'd6: begin
            root[x]   <= 24'(seed);
            square[x] <= seed_square[x];
            halved[x] <= seed_halve[x];
          end
          5'd15, 5'd24: begin
            root[x] <= tail_product[x];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // B replaces A only past a margin of 2^-12 of A, since both agree within rounding once
  // they have converged
  logic signed [23:0] best;
  logic signed [24:0] margin;
  logic               best_b;
  logic signed [15:0] direction_b [2];
  logic [29:0]        lambda_window;
  logic [7:0]         lambda;

  assign finish = tail_active[1] && tail_count[1] == 5'(TAIL_LAST);
  assign margin = 25'(best) + 25'(best >>> 12);

  // min(255, R * 2^(s + 2 - exp)) as R * 2^7 shifted right by 5 - s + exp
  assign lambda_window = {best[22:0], 7'd0} >> lambda_drop;

  always_comb begin
    if (best[23] || best == '0) begin
      lambda = '0;
    end else if (lambda_drop < 0 || lambda_window[29:8] != '0) begin
      lambda = 8'hFF;
    end else begin
      lambda = lambda_window[7:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (tail_active[0]) begin
      case (tail_count[0])
        5'd28: eg_ux <= saturate_unit(tail_product[0]);
        5'd29: eg_uy <= saturate_unit(tail_product[0]);
        5'd30: best  <= tail_product[0];
        5'd31: eg_uz <= saturate_unit(tail_product[0]);
        default: begin
        end
      endcase
    end
    if (tail_active[1]) begin
      case (tail_count[1])
        5'd28: direction_b[0] <= saturate_unit(tail_product[1]);
        5'd29: direction_b[1] <= saturate_unit(tail_product[1]);
        5'd30: begin
          best_b <= 25'(tail_product[1]) > margin;
          if (25'(tail_product[1]) > margin) begin
            best <= tail_product[1];
          end
        end
        5'd31: begin
          if (best_b) begin
            eg_ux <= direction_b[0];
            eg_uy <= direction_b[1];
            eg_uz <= saturate_unit(tail_product[1]);
          end
          eg_lambda <= lambda;
        end
        default: begin
        end
      endcase
    end
  end

  // the stream and the tails never meet on a lane
  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < LANES && lane < 2; lane++) begin
      assert (!checks_on || !(stream_issue[lane] && tail_issue[lane]))
        else $error("lane %0d issued twice", lane);
    end
  end

endmodule
