`timescale 1ns / 1ps

module egress_tb;

  logic clk       = 1'b0;
  logic rst_pin   = 1'b0;
  logic scan_en   = 1'b0;
  logic scan_mode = 1'b0;
  logic core_rst_n;

  always #3.635 clk = ~clk;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_pin (rst_pin),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  logic         eg_valid = 1'b0;
  logic         eg_ready;
  logic [126:0] source_word = '0;
  logic         trk_valid;
  logic         trk_ready = 1'b0;
  logic [127:0] trk_data;
  logic         trk_sent;
  logic         tx_busy;

  track_egress u_track_egress (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .eg_valid  (eg_valid),
    .eg_ready  (eg_ready),
    .eg_cx     (source_word[15:0]),
    .eg_cy     (source_word[31:16]),
    .eg_cz     (source_word[47:32]),
    .eg_ux     (source_word[63:48]),
    .eg_uy     (source_word[79:64]),
    .eg_uz     (source_word[95:80]),
    .eg_hits   (source_word[104:96]),
    .eg_exp    (source_word[110:105]),
    .eg_trace  (source_word[118:111]),
    .eg_lambda (source_word[126:119]),
    .trk_valid (trk_valid),
    .trk_ready (trk_ready),
    .trk_data  (trk_data),
    .trk_sent  (trk_sent),
    .tx_busy   (tx_busy)
  );

  int errors = 0;
  int checks = 0;
  int cycle  = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string what);
    errors++;
    $error("cycle %0d: %s", cycle, what);
  endtask

  // track word as the port shows it, with the first flag in bit 105
  function automatic logic [127:0] port_word(logic [126:0] word, logic first);
    return {word[126:105], first, word[104:0]};
  endfunction

  // nothing is checked before the first reset
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // scoreboard
  logic [126:0] pending [$];
  bit           first_expected = 1'b1;
  bit           source_took = 1'b0;
  bit           sink_took = 1'b0;
  bit           held_before = 1'b0;
  logic [127:0] data_before;
  int           sent = 0;
  int           transfers = 0;

  always @(posedge clk) begin
    source_took <= eg_valid & eg_ready;
    sink_took   <= trk_valid & trk_ready;
    held_before <= trk_valid & ~trk_ready & reset_seen & core_rst_n;
    data_before <= trk_data;
    if (core_rst_n !== 1'b1 || !reset_seen) begin
      pending.delete();
      first_expected <= 1'b1;
    end else begin
      if (eg_valid && eg_ready) begin
        pending.push_back(source_word);
        sent <= sent + 1;
      end
      if (held_before && (!trk_valid || trk_data !== data_before)) begin
        fail("track word changed before it was taken");
      end
      if (trk_sent !== sink_took) begin
        fail("trk_sent does not follow the transfer");
      end
      if (tx_busy !== (trk_valid | ~eg_ready)) begin
        fail("tx_busy does not show a held word");
      end
      if (trk_valid && trk_ready) begin
        checks++;
        transfers <= transfers + 1;
        if (pending.size() == 0) begin
          fail("track word out of nothing");
        end else if (trk_data !== port_word(pending[0], first_expected)) begin
          fail($sformatf("track word %032x expected %032x", trk_data,
                         port_word(pending[0], first_expected)));
        end
        if (pending.size() != 0) begin
          void'(pending.pop_front());
        end
        first_expected <= 1'b0;
      end
    end
  end

  // handshake outputs change only just after an edge
  realtime last_edge = 0;

  always @(posedge clk) begin
    last_edge = $realtime;
  end

  always @(trk_valid or eg_ready) begin
    if ($realtime - last_edge > 1.0) begin
      fail("trk_valid or eg_ready changed away from a clock edge");
    end
  end

  // reset window for trk_valid
  int edges_since_fall = 0;
  int edges_since_rise = 99;

  always @(posedge clk) begin
    if (edges_since_fall < 99) begin
      edges_since_fall <= edges_since_fall + 1;
    end
    if (edges_since_rise < 99) begin
      edges_since_rise <= edges_since_rise + 1;
    end
  end

  always @(negedge rst_pin) begin
    edges_since_fall = 0;
  end

  always @(posedge rst_pin) begin
    edges_since_rise = 0;
  end

  always @(negedge clk) begin
    if ((!rst_pin && edges_since_fall >= 2) || (rst_pin && edges_since_rise <= 2)) begin
      if (trk_valid !== 1'b0) begin
        fail("trk_valid high in the reset window");
      end
    end
  end

  // source and sink
  int  gap_percent   = 0;
  int  stall_percent = 0;
  bit  source_on = 1'b0;
  bit  long_stalls = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      #1;
      if (!core_rst_n) begin
        eg_valid = 1'b0;
      end else if (!eg_valid || source_took) begin
        eg_valid    = source_on && ($urandom_range(99) >= gap_percent);
        source_word = {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // trk_ready moves at a random point in the cycle, as a late input does
  initial begin
    forever begin
      @(posedge clk);
      #($urandom_range(3000) * 1ps + 0.5ns);
      if (long_stalls && $urandom_range(63) == 0) begin
        trk_ready = 1'b0;
        repeat ($urandom_range(40, 2)) @(posedge clk);
      end else begin
        trk_ready = ($urandom_range(99) >= stall_percent);
      end
    end
  end

  task automatic run(input int cycles, input int gaps, input int stalls, input bit long);
    gap_percent   = gaps;
    stall_percent = stalls;
    long_stalls   = long;
    source_on     = 1'b1;
    repeat (cycles) @(posedge clk);
    source_on = 1'b0;
    stall_percent = 0;
    long_stalls   = 0;
    repeat (60) @(posedge clk);
    #1;
    if (pending.size() != 0 || tx_busy) begin
      fail("words left behind");
    end
  endtask

  int transfers_before;

  initial begin
    repeat (10) @(posedge clk);
    #1;
    rst_pin = 1'b1;
    repeat (5) @(posedge clk);

    // full rate both ways: one word a clock
    run(5, 0, 0, 0);
    transfers_before = transfers;
    gap_percent   = 0;
    stall_percent = 0;
    source_on     = 1'b1;
    repeat (200) @(posedge clk);
    source_on = 1'b0;
    repeat (20) @(posedge clk);
    #1;
    if (transfers - transfers_before < 199) begin
      fail($sformatf("%0d words in 200 cycles at full rate", transfers - transfers_before));
    end

    run(3000, 50, 50, 0);
    run(3000, 10, 80, 0);
    run(3000, 0, 20, 1);
    run(2000, 70, 0, 0);

    // core reset with words held, then the first flag again
    gap_percent   = 0;
    stall_percent = 90;
    source_on     = 1'b1;
    repeat (50) @(posedge clk);
    #2.3;
    rst_pin = 1'b0;
    repeat (20) @(posedge clk);
    #0.7;
    rst_pin = 1'b1;
    repeat (3) @(posedge clk);
    run(1000, 30, 30, 0);

    $display("%0d words sent, %0d transfers, %0d checks, %0d errors", sent, transfers, checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
