`timescale 1ns / 1ps

module moment_pipeline_tb;

  localparam int MAX_FRAMES = 256;
  localparam int MAX_HITS = 32768;
  localparam int PIPE_DELAY = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;

  always #3.635 clk = ~clk;

  // stimulus
  logic [15:0]  frame_length [MAX_FRAMES];
  logic [47:0]  hit_point [MAX_HITS];
  logic [319:0] expect_word [MAX_FRAMES];
  int           frame_total;
  int           eig_cycles;
  int           stall;
  int           gaps;
  int           seed;
  int           restart_at;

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

  moment_unit u_moment_unit (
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

  // ingress stand-in: one hit a clock, a frame opens only on frame_grant
  logic [63:0] hit_pipe [PIPE_DELAY];
  logic [63:0] hit_now;
  int          frame_in;
  int          hit_in;
  int          position;
  int          cycle;
  int          first_hit_cycle;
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
    if (rst_n && frame_in < frame_total && !skip) begin
      if (position != 0 || frame_grant) begin
        frame_open    = (position == 0);
        hit_now[63]   = 1'b1;
        hit_now[62]   = (position < 256);
        hit_now[61]   = (position == int'(frame_length[frame_in]) - 1);
        hit_now[60:52] = (position >= 511) ? 9'd511 : 9'(position + 1);
        hit_now[47:0] = hit_point[hit_in];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle    <= 0;
      frame_in <= 0;
      hit_in   <= 0;
      position <= 0;
      skip     <= 1'b0;
      for (int k = 0; k < PIPE_DELAY; k++) begin
        hit_pipe[k] <= '0;
      end
    end else begin
      cycle       <= cycle + 1;
      skip        <= int'($urandom % 100) < gaps;
      hit_pipe[0] <= hit_now;
      for (int k = 1; k < PIPE_DELAY; k++) begin
        hit_pipe[k] <= hit_pipe[k-1];
      end
      if (hit_now[63]) begin
        if (frame_in == 0 && position == 0) begin
          first_hit_cycle <= cycle;
        end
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

  // eigensolver stand-in: busy for eig_cycles after each transfer, then optionally held
  int eig_count;
  int hold_count;

  assign eig_remaining = (eig_count > 255) ? 8'd255 : 8'(eig_count);
  assign mo_ready      = (eig_count == 0) && (hold_count == 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eig_count  <= 0;
      hold_count <= 0;
    end else if (mo_valid && mo_ready) begin
      eig_count  <= eig_cycles;
      hold_count <= (stall != 0) ? int'($urandom % 60) : 0;
    end else if (eig_count > 0) begin
      eig_count <= eig_count - 1;
    end else if (hold_count > 0) begin
      hold_count <= hold_count - 1;
    end
  end

  // checks
  int frame_out;
  int errors;
  int waits;
  int last_take;
  int take_cycle [MAX_FRAMES];
  logic [319:0] got;

  assign got = {11'd0, mo_hits, mo_cz, mo_cy, mo_cx, mo_yz, mo_xz, mo_xy, mo_zz, mo_yy, mo_xx};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_out <= 0;
      errors    <= 0;
      waits     <= 0;
      last_take <= 0;
    end else begin
      if (mo_last_acc && !mo_valid) begin
        errors <= errors + 1;
        $display("ERROR frame %0d: mo_last_acc without mo_valid", frame_out);
      end
      if (mo_last_acc && !mo_ready) begin
        waits <= waits + 1;
      end
      if (mo_valid && mo_ready) begin
        if (got !== expect_word[frame_out]) begin
          errors <= errors + 1;
          $display("ERROR frame %0d (%0d hits): got %h", frame_out, frame_length[frame_out], got);
          $display("                      expected %h", expect_word[frame_out]);
        end
        take_cycle[frame_out] <= cycle;
        last_take             <= cycle;
        frame_out             <= frame_out + 1;
      end
    end
  end

  // without output back-pressure the final sums never wait for the eigensolver
  always_ff @(posedge clk) begin
    if (rst_n && stall == 0) begin
      assert (!mo_last_acc || mo_ready)
        else $error("frame %0d: last accumulation waits for the eigensolver", frame_out);
    end
  end

  // a buffer must not be selected for a write and a read in one cycle
  always_ff @(posedge clk) begin
    if (rst_n && pt_valid && pt_keep && rd_en) begin
      assert (u_frame_store.write_buffer != u_frame_store.read_buffer)
        else $error("write and read meet in one buffer");
    end
  end

  // clock gate activity
  int store_on;
  int divide_on;
  int moment_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_on  <= 0;
      divide_on <= 0;
      moment_on <= 0;
    end else begin
      store_on  <= store_on + int'(u_frame_store.u_clock_gate.enable);
      divide_on <= divide_on + int'(u_centroid_div.u_clock_gate.enable);
      moment_on <= moment_on + int'(u_moment_unit.u_clock_gate.enable);
    end
  end

  string prefix;
  int    hits_total;
  int    failures;
  logic  memory_on;

  initial begin
    if (!$value$plusargs("vectors=%s", prefix)) begin
      prefix = "moment";
    end
    if (!$value$plusargs("eig_cycles=%d", eig_cycles)) begin
      eig_cycles = 118;
    end
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    if (!$value$plusargs("gaps=%d", gaps)) begin
      gaps = 0;
    end
    if (!$value$plusargs("restart_at=%d", restart_at)) begin
      restart_at = 0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int i = 0; i < MAX_FRAMES; i++) begin
      frame_length[i] = '0;
    end
    $readmemh({prefix, "_frames.hex"}, frame_length);
    $readmemh({prefix, "_points.hex"}, hit_point);
    $readmemh({prefix, "_expect.hex"}, expect_word);
    frame_total = 0;
    hits_total = 0;
    while (frame_total < MAX_FRAMES && frame_length[frame_total] != 0) begin
      hits_total += int'(frame_length[frame_total]);
      frame_total++;
    end

    failures = 0;
    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // a reset in mid-stream loses every frame, and the stream then starts again from the first
    if (restart_at > 0) begin
      repeat (restart_at) @(negedge clk);
      rst_n = 1'b0;
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
    end

    fork
      wait (frame_out == frame_total);
      begin
        repeat (200 * hits_total + 20000) @(posedge clk);
        $display("ERROR timeout after %0d of %0d frames", frame_out, frame_total);
        failures++;
      end
    join_any
    disable fork;

    repeat (eig_cycles + 20) @(posedge clk);
    if (fs_free != 3'd4 || fs_busy || div_busy || mu_busy) begin
      $display("ERROR not idle at the end: free %0d busy %b%b%b", fs_free, fs_busy, div_busy, mu_busy);
      failures++;
    end
    memory_on = u_frame_store.u_frame_ram0.men | u_frame_store.u_frame_ram1.men
                | u_frame_store.u_frame_ram2.men | u_frame_store.u_frame_ram3.men;
    if (memory_on || u_frame_store.u_clock_gate.enable || u_centroid_div.u_clock_gate.enable
        || u_moment_unit.u_clock_gate.enable) begin
      $display("ERROR clocks or memories still enabled when idle");
      failures++;
    end

    $display("frames %0d hits %0d cycles %0d (first hit to last transfer) waits %0d",
             frame_total, hits_total, last_take - first_hit_cycle, waits);
    $display("clock enabled in %0d (frame store), %0d (divider), %0d (moment unit) of %0d cycles",
             store_on, divide_on, moment_on, cycle);
    if (frame_total > 8) begin
      $display("steady interval %0d cycles over the last %0d frames",
               (take_cycle[frame_total-1] - take_cycle[frame_total-9]), 8);
    end
    failures += errors;
    if (failures == 0) begin
      $display("PASS %s", prefix);
    end else begin
      $display("FAIL %s: %0d errors", prefix, failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
