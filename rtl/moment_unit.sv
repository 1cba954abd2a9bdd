module moment_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fr_ready,
  input  logic [8:0]  fr_points,
  input  logic [8:0]  fr_hits,
  input  logic [15:0] fr_cx,
  input  logic [15:0] fr_cy,
  input  logic [15:0] fr_cz,
  output logic        rd_start,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic        rd_valid,
  input  logic [47:0] rd_point,
  output logic        rd_done,

  input  logic [7:0]  eig_remaining,

  output logic        mo_valid,
  input  logic        mo_ready,
  output logic [41:0] mo_xx,
  output logic [41:0] mo_yy,
  output logic [41:0] mo_zz,
  output logic [41:0] mo_xy,
  output logic [41:0] mo_xz,
  output logic [41:0] mo_yz,
  output logic [15:0] mo_cx,
  output logic [15:0] mo_cy,
  output logic [15:0] mo_cz,
  output logic [8:0]  mo_hits,
  output logic        mo_last_acc,

  output logic        mu_busy
);

  // assertions judge only from the first reset on, since the reset synchronizer
  // starts in any state
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // RD_LATENCY of the frame store
  localparam int READ_LATENCY = 3;
  // cycles from the first read of a pass to its final sums (mo_last_acc), less the point count
  localparam int MOMENT_DEPTH = READ_LATENCY + 2;

  logic gclk;
  logic gate_enable;

  logic       reading;
  logic [7:0] read_end;
  logic       pending;
  logic       final_read;
  logic       final_ok;
  logic       handover_ok;
  logic       handover;

  logic [READ_LATENCY-1:0] tag_valid;
  logic [READ_LATENCY-1:0] tag_first;
  logic [READ_LATENCY-1:0] tag_last;
  logic                    arrive_first;
  logic                    arrive_last;
  logic                    center_load;

  logic [15:0] center_x;
  logic [15:0] center_y;
  logic [15:0] center_z;
  logic [8:0]  center_hits;

  logic               delta_valid;
  logic               delta_first;
  logic               delta_last;
  logic signed [16:0] delta_x;
  logic signed [16:0] delta_y;
  logic signed [16:0] delta_z;

  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic [31:0]        product_xx;
  logic [31:0]        product_yy;
  logic [31:0]        product_zz;
  logic signed [32:0] product_xy;
  logic signed [32:0] product_xz;
  logic signed [32:0] product_yz;

  logic signed [41:0] sum_xx;
  logic signed [41:0] sum_yy;
  logic signed [41:0] sum_zz;
  logic signed [41:0] sum_xy;
  logic signed [41:0] sum_xz;
  logic signed [41:0] sum_yz;

  // pass control
  // Only the final read of a pass is held. It waits until the previous sums have been taken and
  // the eigensolver frees within MOMENT_DEPTH + 1 cycles, so the final sums never wait for it.
  // A pass may start while the previous sums are still in the pipeline only if the eigensolver
  // is ready, since its first product then meets their transfer in the same cycle.
  assign handover    = mo_valid & mo_ready;
  assign final_ok    = ~pending & (eig_remaining <= 8'(MOMENT_DEPTH + 1));
  assign handover_ok = ~pending | mo_ready;
  assign final_read  = reading ? (rd_addr == read_end) : (fr_points == 9'd1);
  assign rd_start    = fr_ready & ~reading & handover_ok & (~final_read | final_ok);
  assign rd_en       = rd_start | (reading & (~final_read | final_ok));
  assign rd_done     = rd_en & final_read;

  assign gate_enable = rd_en | (|tag_valid) | rd_valid | delta_valid | product_valid
                       | mo_valid | mo_last_acc | ~rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      rd_addr <= 8'd0;
      pending <= 1'b0;
    end else begin
      if (rd_done) begin
        reading <= 1'b0;
        rd_addr <= 8'd0;
      end else if (rd_en) begin
        reading <= 1'b1;
        rd_addr <= rd_addr + 8'd1;
      end
      if (rd_done) begin
        pending <= 1'b1;
      end else if (handover) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rd_start) begin
      read_end <= 8'(fr_points - 9'd1);
    end
  end

  // read tags, aligned with the returning points
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_first <= '0;
      tag_last  <= '0;
    end else begin
      tag_valid <= {tag_valid[READ_LATENCY-2:0], rd_en};
      tag_first <= {tag_first[READ_LATENCY-2:0], rd_start};
      tag_last  <= {tag_last[READ_LATENCY-2:0], rd_done};
    end
  end

  assign arrive_first = tag_first[READ_LATENCY-1];
  assign arrive_last  = tag_valid[READ_LATENCY-1] & tag_last[READ_LATENCY-1];

  // centroid of the pass being centered
  // The head frame's centroid is taken when its pass starts with nothing in flight, or when the
  // previous pass's last point arrives. The head cannot change before then, because an
  // overlapped pass holds its final read until the previous sums are taken.
  assign center_load = (rd_start & ~(|tag_valid[READ_LATENCY-2:0])) | arrive_last;

  always_ff @(posedge gclk) begin
    if (center_load) begin
      center_x    <= fr_cx;
      center_y    <= fr_cy;
      center_z    <= fr_cz;
      center_hits <= fr_hits;
    end
  end

  // centering
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
      delta_first <= 1'b0;
      delta_last  <= 1'b0;
    end else begin
      delta_valid <= rd_valid;
      delta_first <= rd_valid & arrive_first;
      delta_last  <= arrive_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (rd_valid) begin
      delta_x <= signed'({1'b0, rd_point[15:0]}) - signed'({1'b0, center_x});
      delta_y <= signed'({1'b0, rd_point[31:16]}) - signed'({1'b0, center_y});
      delta_z <= signed'({1'b0, rd_point[47:32]}) - signed'({1'b0, center_z});
    end
  end

  // products, each below 2**32 in magnitude
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_valid <= delta_valid;
      product_first <= delta_first;
      product_last  <= delta_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (delta_valid) begin
      product_xx <= 32'(delta_x * delta_x);
      product_yy <= 32'(delta_y * delta_y);
      product_zz <= 32'(delta_z * delta_z);
      product_xy <= 33'(delta_x * delta_y);
      product_xz <= 33'(delta_x * delta_z);
      product_yz <= 33'(delta_y * delta_z);
    end
  end

  // accumulation
  always_ff @(posedge gclk) begin
    if (product_valid) begin
      sum_xx <= (product_first ? 42'sd0 : sum_xx) + signed'(42'(product_xx));
      sum_yy <= (product_first ? 42'sd0 : sum_yy) + signed'(42'(product_yy));
      sum_zz <= (product_first ? 42'sd0 : sum_zz) + signed'(42'(product_zz));
      sum_xy <= (product_first ? 42'sd0 : sum_xy) + 42'(product_xy);
      sum_xz <= (product_first ? 42'sd0 : sum_xz) + 42'(product_xz);
      sum_yz <= (product_first ? 42'sd0 : sum_yz) + 42'(product_yz);
    end
  end

  // result
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mo_valid    <= 1'b0;
      mo_last_acc <= 1'b0;
    end else begin
      mo_last_acc <= product_valid & product_last;
      if (product_valid && product_last) begin
        mo_valid <= 1'b1;
      end else if (handover) begin
        mo_valid <= 1'b0;
      end
    end
  end

  // the previous sums are taken before this pass's final read, so these cannot be overwritten early
  always_ff @(posedge gclk) begin
    if (arrive_last) begin
      mo_cx   <= center_x;
      mo_cy   <= center_y;
      mo_cz   <= center_z;
      mo_hits <= center_hits;
    end
  end

  assign mo_xx = sum_xx;
  assign mo_yy = sum_yy;
  assign mo_zz = sum_zz;
  assign mo_xy = sum_xy;
  assign mo_xz = sum_xz;
  assign mo_yz = sum_yz;

  assign mu_busy = reading | pending | (|tag_valid) | delta_valid | product_valid | mo_valid;

  // checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!checks_on || rd_valid == tag_valid[READ_LATENCY-1])
        else $error("frame store read latency differs from READ_LATENCY");
      assert (!checks_on || !(product_valid && product_first && mo_valid && !mo_ready))
        else $error("moment sums overwritten before their transfer");
    end
  end

endmodule
