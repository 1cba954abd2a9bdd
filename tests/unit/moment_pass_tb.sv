`timescale 1ns / 1ps

module moment_pass_tb;

  localparam int MAX_FRAMES = 128;
  localparam int MAX_HITS = 4096;
  localparam int POINTS_MAX = 256;
  localparam int PIPE_DELAY = 4;
  localparam int DEPTH = 5;
  localparam int EIGEN_FRAME = 145;
  localparam int MAX_ERRORS = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  real  period_ns = 7.27;

  always #(period_ns / 2.0) clk = ~clk;

  // run settings
  string test_name = "burst";
  int    seed = 1;
  int    gaps = 0;
  int    stalls = 0;

  // vectors
  logic [15:0]  frame_length [MAX_FRAMES];
  logic [47:0]  hit_point [MAX_HITS];
  logic [319:0] expect_word [MAX_FRAMES];
  int           frame_total;
  int           hits_total;

  // ingress side
  logic        frame_grant;
  logic        frame_open;
  logic        pt_valid;
  logic        pt_keep;
  logic        pt_last;
  logic [8:0]  pt_count;
  logic [15:0] pt_x;
  logic [15:0] pt_y;
  logic [15:0] pt_z;
  logic [2:0]  fs_free;
  logic        fs_busy;

  // divider
  logic        div_start;
  logic [23:0] div_sum_x;
  logic [23:0] div_sum_y;
  logic [23:0] div_sum_z;
  logic [8:0]  div_points;
  logic        div_done;
  logic [15:0] div_cx;
  logic [15:0] div_cy;
  logic [15:0] div_cz;
  logic        div_busy;

  // read port
  logic        fr_ready;
  logic [8:0]  fr_points;
  logic [8:0]  fr_hits;
  logic [15:0] fr_cx;
  logic [15:0] fr_cy;
  logic [15:0] fr_cz;
  logic        rd_start;
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic        rd_valid;
  logic [47:0] rd_point;
  logic        rd_done;

  // moments
  logic [7:0]  eig_remaining;
  logic        mo_valid;
  logic        mo_ready;
  logic [41:0] mo_xx;
  logic [41:0] mo_yy;
  logic [41:0] mo_zz;
  logic [41:0] mo_xy;
  logic [41:0] mo_xz;
  logic [41:0] mo_yz;
  logic [15:0] mo_cx;
  logic [15:0] mo_cy;
  logic [15:0] mo_cz;
  logic [8:0]  mo_hits;
  logic        mo_last_acc;
  logic        mu_busy;

  frame_store u_frame_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .pt_valid    (pt_valid),
    .pt_keep     (pt_keep),
    .pt_last     (pt_last),
    .pt_count    (pt_count),
    .pt_x        (pt_x),
    .pt_y        (pt_y),
    .pt_z        (pt_z),
    .frame_open  (frame_open),
    .frame_grant (frame_grant),
    .fs_free     (fs_free),
    .div_start   (div_start),
    .div_sum_x   (div_sum_x),
    .div_sum_y   (div_sum_y),
    .div_sum_z   (div_sum_z),
    .div_points  (div_points),
    .div_done    (div_done),
    .div_cx      (div_cx),
    .div_cy      (div_cy),
    .div_cz      (div_cz),
    .fr_ready    (fr_ready),
    .fr_points   (fr_points),
    .fr_hits     (fr_hits),
    .fr_cx       (fr_cx),
    .fr_cy       (fr_cy),
    .fr_cz       (fr_cz),
    .rd_start    (rd_start),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_valid    (rd_valid),
    .rd_point    (rd_point),
    .rd_done     (rd_done),
    .fs_busy     (fs_busy)
  );

  centroid_div u_centroid_div (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (div_start),
    .sum_x    (div_sum_x),
    .sum_y    (div_sum_y),
    .sum_z    (div_sum_z),
    .points   (div_points),
    .done     (div_done),
    .cx       (div_cx),
    .cy       (div_cy),
    .cz       (div_cz),
    .div_busy (div_busy)
  );

  moment_unit dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .fr_ready      (fr_ready),
    .fr_points     (fr_points),
    .fr_hits       (fr_hits),
    .fr_cx         (fr_cx),
    .fr_cy         (fr_cy),
    .fr_cz         (fr_cz),
    .rd_start      (rd_start),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_valid      (rd_valid),
    .rd_point      (rd_point),
    .rd_done       (rd_done),
    .eig_remaining (eig_remaining),
    .mo_valid      (mo_valid),
    .mo_ready      (mo_ready),
    .mo_xx         (mo_xx),
    .mo_yy         (mo_yy),
    .mo_zz         (mo_zz),
    .mo_xy         (mo_xy),
    .mo_xz         (mo_xz),
    .mo_yz         (mo_yz),
    .mo_cx         (mo_cx),
    .mo_cy         (mo_cy),
    .mo_cz         (mo_cz),
    .mo_hits       (mo_hits),
    .mo_last_acc   (mo_last_acc),
    .mu_busy       (mu_busy)
  );

  int cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // ingress stand-in
  // One point a clock with optional gaps, and a frame opens only on frame_grant. The points
  // reach the frame store a few cycles after frame_open, as they do behind the conversion.
  logic [63:0] hit_pipe [PIPE_DELAY];
  logic [63:0] hit_now;
  int          frame_in;
  int          hit_in;
  int          position;
  logic        skip;

  assign pt_valid = hit_pipe[PIPE_DELAY-1][63];
  assign pt_keep  = hit_pipe[PIPE_DELAY-1][62];
  assign pt_last  = hit_pipe[PIPE_DELAY-1][61];
  assign pt_count = hit_pipe[PIPE_DELAY-1][60:52];
  assign pt_x     = hit_pipe[PIPE_DELAY-1][15:0];
  assign pt_y     = hit_pipe[PIPE_DELAY-1][31:16];
  assign pt_z     = hit_pipe[PIPE_DELAY-1][47:32];

  always_comb begin
    hit_now    = '0;
    frame_open = 1'b0;
    if (rst_n && frame_in < frame_total && !skip && (position != 0 || frame_grant)) begin
      frame_open     = (position == 0);
      hit_now[63]    = 1'b1;
      hit_now[62]    = (position < POINTS_MAX);
      hit_now[61]    = (position == int'(frame_length[frame_in]) - 1);
      hit_now[60:52] = (position >= 511) ? 9'd511 : 9'(position + 1);
      hit_now[47:0]  = hit_point[hit_in];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_in <= 0;
      hit_in   <= 0;
      position <= 0;
      skip     <= 1'b0;
      for (int k = 0; k < PIPE_DELAY; k++) begin
        hit_pipe[k] <= '0;
      end
    end else begin
      skip        <= int'($urandom % 100) < gaps;
      hit_pipe[0] <= hit_now;
      for (int k = 1; k < PIPE_DELAY; k++) begin
        hit_pipe[k] <= hit_pipe[k-1];
      end
      if (hit_now[63]) begin
        hit_in <= hit_in + 1;
        if (hit_now[61]) begin
          position <= 0;
          frame_in <= frame_in + 1;
        end else begin
          position <= position + 1;
        end
      end
    end
  end

  // eigensolver stand-in
  // It takes the moments when eig_remaining is 0 and is free again EIGEN_FRAME cycles later,
  // once its result has left. While the egress refuses the result, eig_remaining stays at 1
  // and the result is held.
  int   remaining;
  int   stall_left;
  logic out_ready;
  logic held;

  assign eig_remaining = 8'(remaining);
  assign mo_ready      = (remaining == 0);
  assign out_ready     = (stall_left == 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining  <= 0;
      stall_left <= 0;
      held       <= 1'b0;
    end else begin
      if (mo_valid && mo_ready) begin
        remaining <= EIGEN_FRAME - 1;
      end else if (remaining > 1 || (remaining == 1 && out_ready)) begin
        remaining <= remaining - 1;
      end
      held <= (remaining == 1) && !out_ready;

      if (stall_left > 0) begin
        stall_left <= stall_left - 1;
      end else if (int'($urandom % 1000) < stalls) begin
        stall_left <= 1 + int'($urandom % 400);
      end
    end
  end

  // pass timing and moments
  int    errors;
  int    started;
  int    reads;
  int    first_read;
  int    takes;
  int    expect_acc;
  int    held_reads;
  int    waits;
  int    last_take;
  logic  reading;
  logic  final_allowed;
  logic  allowed_before;
  logic  wait_reported;
  logic [319:0] got;

  assign got = {11'd0, mo_hits, mo_cz, mo_cy, mo_cx, mo_yz, mo_xz, mo_xy, mo_zz, mo_yy, mo_xx};

  function automatic int points_of(int frame);
    return (int'(frame_length[frame]) > POINTS_MAX) ? POINTS_MAX : int'(frame_length[frame]);
  endfunction

  function automatic void fail(string what);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, what);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  // The final read may go once every earlier pass's sums have been taken and
  // eig_remaining <= D + 1.
  assign final_allowed = (takes == started - (reading ? 1 : 0)) && (int'(eig_remaining) <= DEPTH + 1);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started        <= 0;
      reads          <= 0;
      first_read     <= 0;
      takes          <= 0;
      expect_acc     <= -1;
      held_reads     <= 0;
      waits          <= 0;
      last_take      <= 0;
      reading        <= 1'b0;
      allowed_before <= 1'b0;
      wait_reported  <= 1'b0;
    end else begin
      allowed_before <= final_allowed;

      // reads of one pass
      if (rd_en) begin
        automatic int frame = reading ? started - 1 : started;
        automatic int start = reading ? first_read : cycle;
        automatic int count = reading ? reads : 0;
        automatic logic last = (count == points_of(frame) - 1);

        if (frame >= frame_total) begin
          fail($sformatf("read beyond the last frame"));
        end else begin
          if (rd_start == reading) begin
            fail($sformatf("frame %0d: rd_start %b on read %0d", frame, rd_start, count));
          end
          if (int'(rd_addr) != count) begin
            fail($sformatf("frame %0d: read %0d at address %0d", frame, count, rd_addr));
          end
          if (rd_done != last) begin
            fail($sformatf("frame %0d: rd_done %b on read %0d of %0d", frame, rd_done, count, points_of(frame)));
          end
          if (last) begin
            if (!final_allowed) begin
              fail($sformatf("frame %0d: final read with eig_remaining %0d and %0d of %0d earlier sums taken",
                             frame, eig_remaining, takes, frame));
            end
            if (cycle > start + count && allowed_before) begin
              fail($sformatf("frame %0d: final read held one cycle longer than the rule asks", frame));
            end
            if (cycle > start + count) begin
              held_reads <= held_reads + 1;
            end
            expect_acc <= cycle + DEPTH + 1;
            reading    <= 1'b0;
            reads      <= 0;
          end else begin
            reading <= 1'b1;
            reads   <= count + 1;
          end
          if (!reading) begin
            started    <= started + 1;
            first_read <= cycle;
          end
        end
      end else if (reading && reads < points_of(started - 1) - 1) begin
        fail($sformatf("frame %0d: pass paused before its final read", started - 1));
      end

      // last accumulation
      if (mo_last_acc && cycle != expect_acc) begin
        fail($sformatf("frame %0d: last accumulation, expected in cycle %0d (final read + D + 1)",
                       takes, expect_acc));
      end
      if (!mo_last_acc && cycle == expect_acc) begin
        fail($sformatf("frame %0d: no last accumulation in cycle %0d (final read + D + 1)", takes, expect_acc));
      end
      if (mo_last_acc && !held && !(mo_valid && mo_ready)) begin
        fail($sformatf("frame %0d: moments not taken in the cycle of the last accumulation (eig_remaining %0d)",
                       takes, eig_remaining));
      end
      if (mo_last_acc) begin
        expect_acc <= -1;
      end

      // waiting moments, reported once a frame
      if (mo_valid && !mo_ready) begin
        waits <= waits + 1;
        if (!held && !wait_reported) begin
          fail($sformatf("frame %0d: moments wait with eig_remaining %0d while the eigensolver counts down",
                         takes, eig_remaining));
          wait_reported <= 1'b1;
        end
      end

      // transfer
      if (mo_valid && mo_ready) begin
        if (takes >= frame_total) begin
          fail("moments beyond the last frame");
        end else if (got !== expect_word[takes]) begin
          fail($sformatf("frame %0d (%0d hits): moments %h, expected %h", takes, frame_length[takes], got,
                         expect_word[takes]));
        end
        takes         <= takes + 1;
        last_take     <= cycle;
        wait_reported <= 1'b0;
      end
    end
  end

  // main
  int timeout;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    case (test_name)
      "burst": begin
      end
      "gaps": gaps = 30;
      "stall": begin
        gaps   = 10;
        stalls = 4;
      end
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase

    for (int i = 0; i < MAX_FRAMES; i++) begin
      frame_length[i] = '0;
    end
    $readmemh("tests/cases/moment_pass.frames", frame_length);
    $readmemh("tests/cases/moment_pass.points", hit_point);
    $readmemh("tests/cases/moment_pass.expect", expect_word);
    frame_total = 0;
    hits_total  = 0;
    while (frame_total < MAX_FRAMES && frame_length[frame_total] != 0) begin
      hits_total += int'(frame_length[frame_total]);
      frame_total++;
    end
    errors = 0;
    $display("test %s, seed %0d, %0d frames, %0d hits", test_name, seed, frame_total, hits_total);

    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // watchdog
    timeout = 2 * (EIGEN_FRAME * frame_total + hits_total) + ((stalls != 0) ? 400 * frame_total : 0);
    for (int waited = 0; takes < frame_total; waited++) begin
      if (waited == timeout) begin
        fail($sformatf("watchdog: %0d of %0d frames taken after %0d cycles", takes, frame_total, timeout));
        break;
      end
      @(posedge clk);
    end

    repeat (EIGEN_FRAME + 20) @(posedge clk);
    if (mu_busy || fs_busy || div_busy || fs_free != 3'd4) begin
      fail($sformatf("not idle at the end: mu_busy %b fs_busy %b div_busy %b fs_free %0d",
                     mu_busy, fs_busy, div_busy, fs_free));
    end

    $display("%0d frames in %0d cycles, %0d final reads held, %0d cycles of waiting moments",
             takes, last_take, held_reads, waits);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
