`timescale 1ns / 1ps

module front_tb;

  localparam int MAX_HITS   = 4096;
  localparam int MAX_FRAMES = 64;
  localparam int BUFFERS    = 4;

  // clock and reset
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

  // design under test
  logic         hit_valid = 1'b0;
  logic [63:0]  hit_data  = '0;
  logic         hit_ready;
  logic         cfg_enable = 1'b0;
  logic         frame_grant;
  logic         frame_open;
  logic [15:0]  cfg_drift  = '0;
  logic [127:0] cfg_origin = '0;
  logic [7:0]   cfg_orient = '0;

  logic         tbl_req   = 1'b0;
  logic         tbl_write = 1'b0;
  logic [5:0]   tbl_addr  = '0;
  logic [31:0]  tbl_wdata = '0;
  logic         tbl_ack;
  logic [31:0]  tbl_rdata;

  logic         ing_valid;
  logic         ing_keep;
  logic         ing_last;
  logic [8:0]   ing_count;
  logic [1:0]   ing_chip;
  logic [7:0]   ing_col;
  logic [7:0]   ing_row;
  logic [15:0]  ing_toa;
  logic [9:0]   ing_tot;
  logic         ing_running;
  logic         ing_in_frame;
  logic         ing_busy;

  logic         tw_valid;
  logic         tw_keep;
  logic         tw_last;
  logic [8:0]   tw_count;
  logic [1:0]   tw_chip;
  logic [7:0]   tw_col;
  logic [7:0]   tw_row;
  logic [19:0]  tw_time;
  logic         tw_busy;

  logic         pt_valid;
  logic         pt_keep;
  logic         pt_last;
  logic [8:0]   pt_count;
  logic [15:0]  pt_x;
  logic [15:0]  pt_y;
  logic [15:0]  pt_z;
  logic         cv_busy;

  hit_ingress u_hit_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .hit_valid    (hit_valid),
    .hit_data     (hit_data),
    .hit_ready    (hit_ready),
    .cfg_enable   (cfg_enable),
    .frame_grant  (frame_grant),
    .frame_open   (frame_open),
    .ing_valid    (ing_valid),
    .ing_keep     (ing_keep),
    .ing_last     (ing_last),
    .ing_count    (ing_count),
    .ing_chip     (ing_chip),
    .ing_col      (ing_col),
    .ing_row      (ing_row),
    .ing_toa      (ing_toa),
    .ing_tot      (ing_tot),
    .ing_running  (ing_running),
    .ing_in_frame (ing_in_frame),
    .ing_busy     (ing_busy)
  );

  time_walk u_time_walk (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .ing_valid (ing_valid),
    .ing_keep  (ing_keep),
    .ing_last  (ing_last),
    .ing_count (ing_count),
    .ing_chip  (ing_chip),
    .ing_col   (ing_col),
    .ing_row   (ing_row),
    .ing_toa   (ing_toa),
    .ing_tot   (ing_tot),
    .tbl_req   (tbl_req),
    .tbl_write (tbl_write),
    .tbl_addr  (tbl_addr),
    .tbl_wdata (tbl_wdata),
    .tbl_ack   (tbl_ack),
    .tbl_rdata (tbl_rdata),
    .tw_valid  (tw_valid),
    .tw_keep   (tw_keep),
    .tw_last   (tw_last),
    .tw_count  (tw_count),
    .tw_chip   (tw_chip),
    .tw_col    (tw_col),
    .tw_row    (tw_row),
    .tw_time   (tw_time),
    .tw_busy   (tw_busy)
  );

  hit_convert u_hit_convert (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .tw_valid   (tw_valid),
    .tw_keep    (tw_keep),
    .tw_last    (tw_last),
    .tw_count   (tw_count),
    .tw_chip    (tw_chip),
    .tw_col     (tw_col),
    .tw_row     (tw_row),
    .tw_time    (tw_time),
    .cfg_drift  (cfg_drift),
    .cfg_origin (cfg_origin),
    .cfg_orient (cfg_orient),
    .pt_valid   (pt_valid),
    .pt_keep    (pt_keep),
    .pt_last    (pt_last),
    .pt_count   (pt_count),
    .pt_x       (pt_x),
    .pt_y       (pt_y),
    .pt_z       (pt_z),
    .cv_busy    (cv_busy)
  );

  // vectors
  string       folder;
  logic [31:0] config_words [0:69];
  logic [63:0] hits         [0:MAX_HITS-1];
  logic [79:0] expect_words [0:MAX_HITS-1];
  logic [15:0] frames       [0:MAX_FRAMES-1];
  int          hit_total;
  int          frame_total;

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

  // nothing is checked before the first reset
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // buffer pool standing in for the frame store: a frame_open takes a buffer at the next edge,
  // a closed frame gives it back after a delay chosen by the run mode
  int free_buffers = BUFFERS;
  int release_delay_max = 0;
  int release_at [$];

  assign frame_grant = (free_buffers != 0);

  always @(posedge clk) begin
    int free_next;
    if (!core_rst_n) begin
      free_buffers <= BUFFERS;
      release_at.delete();
    end else begin
      free_next = free_buffers;
      if (frame_open && reset_seen) begin
        if (free_buffers == 0) begin
          fail("frame opened with no free buffer");
        end
        free_next = free_next - 1;
      end
      if (pt_valid && pt_last) begin
        release_at.push_back(cycle + $urandom_range(release_delay_max));
      end
      if (release_at.size() != 0 && release_at[0] <= cycle) begin
        void'(release_at.pop_front());
        free_next = free_next + 1;
      end
      free_buffers <= free_next;
    end
  end

  // port monitor and frame-boundary rules
  int  accepted = 0;
  bit  took = 1'b0;
  bit  port_in_frame = 1'b0;
  bit  enable_before = 1'b0;
  bit  closed_disabled = 1'b0;
  int  bubbles = 0;
  bit  count_bubbles = 1'b0;
  bit  abort_stream = 1'b0;
  bit  core_up = 1'b0;
  int  waits_grant = 0;
  int  waits_enable = 0;
  int  closes_disabled = 0;

  always @(posedge clk) begin
    took <= hit_valid & hit_ready;
    enable_before <= cfg_enable;
    core_up <= core_rst_n & reset_seen;
    if (core_rst_n && core_up && ing_running !== (port_in_frame | enable_before)) begin
      fail($sformatf("ing_running %0b, in frame %0b, enable %0b", ing_running, port_in_frame,
                     enable_before));
    end
    if (core_rst_n && core_up && ing_in_frame !== port_in_frame) begin
      fail("ing_in_frame differs from the port");
    end
    if (closed_disabled && hit_ready) begin
      fail("hit_ready high after a last hit with enable low");
    end
    closed_disabled <= 1'b0;
    if (hit_valid && !port_in_frame && core_rst_n) begin
      if (!frame_grant) begin
        waits_grant <= waits_grant + 1;
      end
      if (!cfg_enable) begin
        waits_enable <= waits_enable + 1;
      end
    end
    if (hit_valid && hit_ready) begin
      accepted <= accepted + 1;
      if (!port_in_frame) begin
        if (!enable_before) begin
          fail("frame opened while disabled");
        end
        if (free_buffers - int'(frame_open) <= 0) begin
          fail("frame opened without a grant");
        end
      end
      port_in_frame <= ~hit_data[63];
      if (hit_data[63] && !cfg_enable) begin
        closed_disabled <= 1'b1;
        closes_disabled <= closes_disabled + 1;
      end
    end else if (hit_valid && count_bubbles) begin
      bubbles <= bubbles + 1;
    end
    if (!core_rst_n) begin
      port_in_frame <= 1'b0;
    end
  end

  // ready and valid change only at a clock edge
  realtime last_edge = 0;

  always @(posedge clk) begin
    last_edge = $realtime;
  end

  always @(hit_ready) begin
    if ($realtime - last_edge > 1.0) begin
      fail("hit_ready changed away from a clock edge");
    end
  end

  // reset window: hit_ready low from the second edge after the pin falls to the second after it rises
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
    edges_since_rise = 99;
  end

  always @(posedge rst_pin) begin
    edges_since_rise = 0;
  end

  always @(negedge clk) begin
    if ((!rst_pin && edges_since_fall >= 2) || (rst_pin && edges_since_rise <= 2)) begin
      if (hit_ready !== 1'b0) begin
        fail("hit_ready high in the reset window");
      end
      if (edges_since_fall >= 2 && (tw_valid || pt_valid || ing_valid)) begin
        fail("datapath valid inside reset");
      end
    end
  end

  // output checkers
  int ing_index = 0;
  int tw_index  = 0;
  int pt_index  = 0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      ing_index <= 0;
      tw_index  <= 0;
      pt_index  <= 0;
    end else if (reset_seen) begin
      if (ing_valid) begin
        checks++;
        if (ing_count !== expect_words[ing_index][76:68]
            || ing_keep !== expect_words[ing_index][77]
            || ing_last !== expect_words[ing_index][78]
            || frame_open !== (expect_words[ing_index][76:68] == 9'd1)
            || ing_toa !== hits[ing_index][15:0]
            || ing_tot !== hits[ing_index][25:16]
            || ing_row !== hits[ing_index][47:40]
            || ing_col !== hits[ing_index][55:48]
            || ing_chip !== hits[ing_index][57:56]) begin
          fail($sformatf("ingress hit %0d: count %0d keep %0b last %0b open %0b",
                         ing_index, ing_count, ing_keep, ing_last, frame_open));
        end
        ing_index <= ing_index + 1;
      end else if (frame_open) begin
        fail("frame_open without a hit");
      end
      if (tw_valid) begin
        checks++;
        if (tw_time !== expect_words[tw_index][19:0]
            || tw_count !== expect_words[tw_index][76:68]
            || tw_keep !== expect_words[tw_index][77]
            || tw_last !== expect_words[tw_index][78]
            || tw_row !== hits[tw_index][47:40]
            || tw_col !== hits[tw_index][55:48]
            || tw_chip !== hits[tw_index][57:56]) begin
          fail($sformatf("time walk hit %0d: time %05x expected %05x",
                         tw_index, tw_time, expect_words[tw_index][19:0]));
        end
        tw_index <= tw_index + 1;
      end
      if (pt_valid) begin
        checks++;
        if (pt_x !== expect_words[pt_index][35:20]
            || pt_y !== expect_words[pt_index][51:36]
            || pt_z !== expect_words[pt_index][67:52]
            || pt_count !== expect_words[pt_index][76:68]
            || pt_keep !== expect_words[pt_index][77]
            || pt_last !== expect_words[pt_index][78]) begin
          fail($sformatf("point %0d: %04x %04x %04x expected %04x %04x %04x", pt_index,
                         pt_x, pt_y, pt_z, expect_words[pt_index][35:20],
                         expect_words[pt_index][51:36], expect_words[pt_index][67:52]));
        end
        pt_index <= pt_index + 1;
      end
    end
  end

  // latency from the port to each stage, measured on the first hit after reset
  int accept_cycle = -1;
  int ing_latency  = -1;
  int tw_latency   = -1;
  int pt_latency   = -1;

  always @(posedge clk) begin
    if (hit_valid && hit_ready && accept_cycle < 0) begin
      accept_cycle <= cycle;
    end
    if (accept_cycle >= 0 && ing_valid && ing_latency < 0) begin
      ing_latency <= cycle - accept_cycle;
    end
    if (accept_cycle >= 0 && tw_valid && tw_latency < 0) begin
      tw_latency <= cycle - accept_cycle;
    end
    if (accept_cycle >= 0 && pt_valid && pt_latency < 0) begin
      pt_latency <= cycle - accept_cycle;
    end
  end

  // table port, driven as the register file does
  logic [31:0] table_seen;
  bit          ack_before = 1'b0;

  always @(posedge clk) begin
    ack_before <= tbl_ack;
    if (tbl_ack && reset_seen) begin
      table_seen <= tbl_rdata;
      if (ack_before) begin
        fail("tbl_ack longer than one cycle");
      end
      if (!tbl_req) begin
        fail("tbl_ack without a request");
      end
    end
  end

  task automatic table_access(input bit write, input int address, input logic [31:0] data,
                              output logic [31:0] result);
    tbl_req   = 1'b1;
    tbl_write = write;
    tbl_addr  = address[5:0];
    tbl_wdata = data;
    do begin
      @(posedge clk);
      #1;
    end while (!ack_before);
    result  = table_seen;
    tbl_req = 1'b0;
    @(posedge clk);
    #1;
  endtask

  task automatic load_table();
    logic [31:0] value;
    for (int index = 0; index < 64; index++) begin
      table_access(1'b1, index, config_words[6 + index], value);
    end
    for (int index = 0; index < 64; index++) begin
      table_access(1'b0, index, 32'd0, value);
      checks++;
      if (value !== config_words[6 + index]) begin
        fail($sformatf("table entry %0d read %08x wrote %08x", index, value, config_words[6 + index]));
      end
    end
  endtask

  task automatic check_table();
    logic [31:0] value;
    for (int index = 0; index < 64; index++) begin
      table_access(1'b0, index, 32'd0, value);
      checks++;
      if (value !== config_words[6 + index]) begin
        fail($sformatf("table entry %0d lost: read %08x", index, value));
      end
    end
  endtask

  task automatic load_phase(input int phase);
    $readmemh($sformatf("%s/front_config_%0d.hex", folder, phase), config_words);
    $readmemh($sformatf("%s/front_hits_%0d.hex", folder, phase), hits);
    $readmemh($sformatf("%s/front_expect_%0d.hex", folder, phase), expect_words);
    for (int index = 0; index < MAX_FRAMES; index++) begin
      frames[index] = '0;
    end
    $readmemh($sformatf("%s/front_frames_%0d.hex", folder, phase), frames);
    frame_total = 0;
    hit_total   = 0;
    while (frame_total < MAX_FRAMES && frames[frame_total] != 0) begin
      hit_total += int'(frames[frame_total]);
      frame_total++;
    end
    ing_index  = 0;
    tw_index   = 0;
    pt_index   = 0;
    cfg_drift  = config_words[0][15:0];
    cfg_orient = config_words[1][7:0];
    for (int chip = 0; chip < 4; chip++) begin
      cfg_origin[32 * chip +: 32] = config_words[2 + chip];
    end
  endtask

  // hit source: holds a hit until it is taken, may leave gaps between hits
  task automatic stream(input int gap_percent);
    int base = accepted;
    int sent;
    while (1) begin
      @(posedge clk);
      #1;
      sent = accepted - base;
      if (abort_stream || sent >= hit_total) begin
        hit_valid = 1'b0;
        break;
      end
      if (!hit_valid || took) begin
        hit_valid = ($urandom_range(99) >= gap_percent);
        hit_data  = hits[sent];
      end
    end
  endtask

  // enable toggled at random, so that boundaries meet it low
  bit toggle_enable = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      #1;
      if (toggle_enable && $urandom_range(199) == 0) begin
        cfg_enable = 1'b0;
        repeat ($urandom_range(300, 1)) @(posedge clk);
        #1;
        cfg_enable = 1'b1;
      end
    end
  end

  task automatic drain();
    int quiet = 0;
    while (quiet < 20) begin
      @(posedge clk);
      #1;
      quiet = (ing_busy || tw_busy || cv_busy || ing_in_frame) ? 0 : quiet + 1;
    end
  endtask

  task automatic expect_all_points(input string name);
    if (pt_index != hit_total) begin
      fail($sformatf("%s: %0d points out of %0d", name, pt_index, hit_total));
    end
  endtask

  int expected_bubbles;
  int accepted_before;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit/vectors";
    end

    repeat (20) @(posedge clk);
    #1;
    rst_pin = 1'b1;
    repeat (5) @(posedge clk);
    #1;

    // phase 0: table load and read back, then a random stream with gaps, enable toggles and late buffers
    load_phase(0);
    load_table();
    cfg_enable        = 1'b1;
    release_delay_max = 400;
    toggle_enable     = 1'b1;
    stream(30);
    toggle_enable = 1'b0;
    cfg_enable    = 1'b1;
    drain();
    expect_all_points("phase 0");
    $display("phase 0: %0d hits, %0d points, boundary waits for a buffer %0d and for enable %0d, %0d frames closed while disabled",
             hit_total, pt_index, waits_grant, waits_enable, closes_disabled);

    // core reset in the middle of a frame, then the table must still hold its entries
    load_phase(1);
    release_delay_max = 0;
    fork
      stream(10);
      begin
        repeat (150) @(posedge clk);
        #2.1;
        rst_pin = 1'b0;
        abort_stream = 1'b1;
      end
    join
    repeat (20) @(posedge clk);
    #1.7;
    rst_pin = 1'b1;
    abort_stream = 1'b0;
    repeat (5) @(posedge clk);
    #1;
    check_table();

    // phase 1 at one hit a clock: only 1- and 2-hit frames may leave gaps
    expected_bubbles = 0;
    for (int index = 0; index + 1 < frame_total; index++) begin
      if (frames[index] == 1) begin
        expected_bubbles += 2;
      end else if (frames[index] == 2) begin
        expected_bubbles += 1;
      end
    end
    bubbles       = 0;
    count_bubbles = 1'b1;
    fork
      stream(0);
      begin
        // register reads while hits stream, which must wait for gaps and leave the hits alone
        logic [31:0] value;
        repeat (20) @(posedge clk);
        #1;
        for (int index = 0; index < 3; index++) begin
          table_access(1'b0, 7 * index + 3, 32'd0, value);
          checks++;
          if (value !== config_words[6 + 7 * index + 3]) begin
            fail($sformatf("table read while streaming: %08x", value));
          end
        end
      end
    join
    count_bubbles = 1'b0;
    drain();
    expect_all_points("phase 1");
    if (bubbles != expected_bubbles) begin
      fail($sformatf("%0d ready gaps at full rate, expected %0d", bubbles, expected_bubbles));
    end
    $display("phase 1: %0d hits, %0d points, %0d ready gaps", hit_total, pt_index, bubbles);

    // enable low at the boundary: the next frame waits and ready stays low
    cfg_enable = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    if (hit_ready || ing_running) begin
      fail("ingress still running with enable low");
    end
    accepted_before = accepted;
    hit_valid = 1'b1;
    hit_data  = hits[0];
    repeat (50) @(posedge clk);
    #1;
    if (accepted != accepted_before) begin
      fail("hit taken while disabled");
    end
    hit_valid = 1'b0;

    $display("latency from the port: ingress %0d, time walk %0d, points %0d", ing_latency,
             tw_latency, pt_latency);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("timeout");
    $finish;
  end

endmodule
