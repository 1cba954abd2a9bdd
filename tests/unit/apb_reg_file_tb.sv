`timescale 1ns / 1ps

module apb_reg_file_tb;

  localparam real CLK_HALF = 3.635;
  localparam real APB_HALF = 10.0;

  localparam logic [11:0] A_ID     = 12'h000;
  localparam logic [11:0] A_CTRL   = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_DRIFT  = 12'h00C;
  localparam logic [11:0] A_ORIGIN = 12'h010;
  localparam logic [11:0] A_ORIENT = 12'h020;
  localparam logic [11:0] A_HITS   = 12'h030;
  localparam logic [11:0] A_DROPS  = 12'h034;
  localparam logic [11:0] A_FRAMES = 12'h038;
  localparam logic [11:0] A_TRACKS = 12'h03C;
  localparam logic [11:0] A_TABLE  = 12'h100;

  // clocks with random phases
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  real  clk_start;
  real  apb_start;

  initial begin
    clk_start = $urandom_range(0, 7269) / 1000.0;
    #(clk_start);
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    apb_start = $urandom_range(0, 19999) / 1000.0;
    #(apb_start);
    forever #(APB_HALF) apb_clk = ~apb_clk;
  end

  // pins and unit connections
  logic         rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [11:0]  apb_addr = '0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;

  logic         core_rst_n;
  logic         req;
  logic         req_write;
  logic [11:0]  req_addr;
  logic [31:0]  req_wdata;
  logic         ack;
  logic         ack_err;
  logic [31:0]  ack_rdata;

  logic         cfg_enable;
  logic [15:0]  cfg_drift;
  logic [127:0] cfg_origin;
  logic [7:0]   cfg_orient;
  logic         tbl_req;
  logic         tbl_write;
  logic [5:0]   tbl_addr;
  logic [31:0]  tbl_wdata;
  logic         tbl_ack;
  logic [31:0]  tbl_rdata;
  logic         block_idle = 1'b1;
  logic         ing_running = 1'b0;
  logic [2:0]   fs_free = 3'd4;
  logic         ev_hit = 1'b0;
  logic         ev_drop = 1'b0;
  logic         ev_frame = 1'b0;
  logic         ev_track = 1'b0;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  apb_bridge u_apb_bridge (
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .req        (req),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .ack_err    (ack_err),
    .ack_rdata  (ack_rdata),
    .core_rst_n (core_rst_n)
  );

  reg_file u_reg_file (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .ack_err     (ack_err),
    .ack_rdata   (ack_rdata),
    .cfg_enable  (cfg_enable),
    .cfg_drift   (cfg_drift),
    .cfg_origin  (cfg_origin),
    .cfg_orient  (cfg_orient),
    .tbl_req     (tbl_req),
    .tbl_write   (tbl_write),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (tbl_ack),
    .tbl_rdata   (tbl_rdata),
    .block_idle  (block_idle),
    .ing_running (ing_running),
    .fs_free     (fs_free),
    .ev_hit      (ev_hit),
    .ev_drop     (ev_drop),
    .ev_frame    (ev_frame),
    .ev_track    (ev_track)
  );

  int errors = 0;

  // table port of the time walk: a few cycles of latency, then one atomic
  // write or read and a one-cycle acknowledge; the contents survive core reset
  logic [31:0] table_mem [64];
  int          table_wait;
  int          table_latency = 2;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tbl_ack    <= 1'b0;
      table_wait <= 0;
    end else begin
      tbl_ack <= 1'b0;
      if (tbl_req && !tbl_ack) begin
        if (table_wait >= table_latency) begin
          table_wait <= 0;
          tbl_ack    <= 1'b1;
          if (tbl_write) begin
            table_mem[tbl_addr] <= tbl_wdata;
          end else begin
            tbl_rdata <= table_mem[tbl_addr];
          end
        end else begin
          table_wait <= table_wait + 1;
        end
      end
    end
  end

  // table request fields must hold while the request is up
  logic        last_tbl_req = 1'b0;
  logic        last_tbl_write;
  logic [5:0]  last_tbl_addr;
  logic [31:0] last_tbl_wdata;

  always @(posedge clk) begin
    if (core_rst_n && last_tbl_req && tbl_req) begin
      if (tbl_write !== last_tbl_write || tbl_addr !== last_tbl_addr || tbl_wdata !== last_tbl_wdata) begin
        $error("table request fields changed while tbl_req was high");
        errors++;
      end
    end
    last_tbl_req   <= tbl_req & ~tbl_ack;
    last_tbl_write <= tbl_write;
    last_tbl_addr  <= tbl_addr;
    last_tbl_wdata <= tbl_wdata;
  end

  // one access taken per rise of req
  // and with exactly the address and data that req was raised with
  int          taken_since_rise = 0;
  logic [44:0] raised_request;

  always @(posedge req) begin
    taken_since_rise = 0;
    #0.1;
    raised_request = {req_write, req_addr, req_wdata};
  end

  int late_takes = 0;

  always @(posedge clk) begin
    if (core_rst_n && u_reg_file.perform && !req) begin
      late_takes++;
    end
    if (core_rst_n && u_reg_file.perform && {req_write, req_addr, req_wdata} !== raised_request) begin
      $error("core took %h, but req was raised with %h", {req_write, req_addr, req_wdata}, raised_request);
      errors++;
    end
    if (core_rst_n && u_reg_file.perform) begin
      taken_since_rise++;
      if (taken_since_rise > 1) begin
        $error("request taken twice by the core");
        errors++;
      end
    end
  end

  // bus outputs are quiet outside completions and never unknown
  always @(posedge apb_clk) begin
    if (u_apb_bridge.rst_sync_n === 1'b1) begin
      if ($isunknown({apb_ready, apb_slverr, apb_rdata})) begin
        $error("unknown APB output");
        errors++;
      end
      if (!apb_ready && (apb_slverr || apb_rdata != 0)) begin
        $error("slverr or rdata set outside a completion");
        errors++;
      end
    end
  end

  // events and their expected counts
  bit          events_on = 1'b0;
  int          event_burst = 0;
  logic [31:0] count_hits = 0;
  logic [31:0] count_drops = 0;
  logic [31:0] count_frames = 0;
  logic [31:0] count_tracks = 0;

  always @(posedge clk) begin
    if (core_rst_n !== 1'b1) begin
      count_hits   <= 0;
      count_drops  <= 0;
      count_frames <= 0;
      count_tracks <= 0;
    end else begin
      count_hits   <= count_hits + 32'(ev_hit);
      count_drops  <= count_drops + 32'(ev_drop);
      count_frames <= count_frames + 32'(ev_frame);
      count_tracks <= count_tracks + 32'(ev_track);
    end
    if (event_burst > 0) begin
      ev_hit      <= 1'b1;
      ev_drop     <= 1'b1;
      ev_frame    <= 1'b1;
      ev_track    <= 1'b1;
      event_burst <= event_burst - 1;
    end else begin
      ev_hit   <= events_on && ($urandom_range(0, 3) != 0);
      ev_drop  <= events_on && ($urandom_range(0, 5) == 0);
      ev_frame <= events_on && ($urandom_range(0, 15) == 0);
      ev_track <= events_on && ($urandom_range(0, 31) == 0);
    end
  end

  // expected configuration and table
  logic         model_enable = 1'b0;
  logic [15:0]  model_drift = '0;
  logic [127:0] model_origin = '0;
  logic [7:0]   model_orient = '0;
  logic [31:0]  model_table [64];

  always @(negedge core_rst_n) begin
    model_enable = 1'b0;
    model_drift  = '0;
    model_origin = '0;
    model_orient = '0;
  end

  // latency per kind of access, in APB cycles from setup to the completing edge
  int latency_min [string];
  int latency_max [string];
  int latency_sum [string];
  int latency_count [string];

  function automatic void note_latency(string kind, int cycles);
    if (!latency_count.exists(kind)) begin
      latency_min[kind]   = cycles;
      latency_max[kind]   = cycles;
      latency_sum[kind]   = 0;
      latency_count[kind] = 0;
    end
    if (cycles < latency_min[kind]) latency_min[kind] = cycles;
    if (cycles > latency_max[kind]) latency_max[kind] = cycles;
    latency_sum[kind] += cycles;
    latency_count[kind]++;
  endfunction

  // APB master; entered and left just after a rising apb_clk edge, and
  // abandons the transfer when apb_rst_n is seen low
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int cycles,
                              output bit aborted);
    rdata   = '0;
    error   = 1'b0;
    aborted = 1'b0;
    cycles  = 1;
    apb_sel    <= 1'b1;
    apb_enable <= 1'b0;
    apb_write  <= write;
    apb_addr   <= addr;
    apb_wdata  <= wdata;
    @(posedge apb_clk);
    if (!apb_rst_n) begin
      aborted = 1'b1;
    end else begin
      apb_enable <= 1'b1;
      forever begin
        @(posedge apb_clk);
        cycles++;
        if (!apb_rst_n) begin
          aborted = 1'b1;
          break;
        end
        if (apb_ready) begin
          rdata = apb_rdata;
          error = apb_slverr;
          break;
        end
        if (cycles > 400) begin
          $error("APB transfer to %h never completed", addr);
          errors++;
          break;
        end
      end
    end
    apb_sel    <= 1'b0;
    apb_enable <= 1'b0;
  endtask

  task automatic apb_write_expect(input logic [11:0] addr, input logic [31:0] wdata, input bit expect_error,
                                  input string kind);
    logic [31:0] rdata;
    bit          error;
    int          cycles;
    bit          aborted;
    apb_transfer(1'b1, addr, wdata, rdata, error, cycles, aborted);
    if (aborted || error !== expect_error || rdata !== 0) begin
      $error("write %h = %h: slverr %0d rdata %h, expected slverr %0d", addr, wdata, error, rdata, expect_error);
      errors++;
    end
    if (kind != "") note_latency(kind, cycles);
  endtask

  task automatic apb_read_expect(input logic [11:0] addr, input logic [31:0] expect_data, input bit expect_error,
                                 input string kind);
    logic [31:0] rdata;
    bit          error;
    int          cycles;
    bit          aborted;
    apb_transfer(1'b0, addr, 32'hDEAD_BEEF, rdata, error, cycles, aborted);
    if (aborted || error !== expect_error || rdata !== expect_data) begin
      $error("read %h: %h slverr %0d, expected %h slverr %0d", addr, rdata, error, expect_data, expect_error);
      errors++;
    end
    if (kind != "") note_latency(kind, cycles);
  endtask

  function automatic bit configurable();
    return !model_enable && block_idle;
  endfunction

  // write, expecting the response that the register rules give
  task automatic write_and_model(input logic [11:0] addr, input logic [31:0] wdata, input string kind);
    logic [9:0] word;
    bit         error;
    word  = addr[11:2];
    error = 1'b0;
    if (word == 1) begin
      model_enable = wdata[0];
    end else if (word == 0 || word == 2 || word[9:2] == 3) begin
      error = 1'b0;
    end else if (word == 3 || word[9:2] == 1 || word == 8 || word[9:6] == 1) begin
      if (!configurable()) begin
        error = 1'b1;
      end else if (word == 3) begin
        model_drift = wdata[15:0];
      end else if (word == 8) begin
        model_orient = wdata[7:0];
      end else if (word[9:2] == 1) begin
        model_origin[32*word[1:0] +: 32] = wdata;
      end else begin
        model_table[word[5:0]] = wdata;
      end
    end else begin
      error = 1'b1;
    end
    apb_write_expect(addr, wdata, error, kind);
  endtask

  function automatic logic [32:0] expected_read(input logic [11:0] addr);
    logic [9:0] word;
    word = addr[11:2];
    case (1'b1)
      word == 0:         return {1'b0, 32'h5254_0001};
      word == 1:         return {1'b0, 31'd0, model_enable};
      word == 2:         return {1'b0, 25'd0, fs_free, 2'd0, block_idle, ing_running};
      word == 3:         return {1'b0, 16'd0, model_drift};
      word[9:2] == 1:    return {1'b0, model_origin[32*word[1:0] +: 32]};
      word == 8:         return {1'b0, 24'd0, model_orient};
      word == 12:        return {1'b0, count_hits};
      word == 13:        return {1'b0, count_drops};
      word == 14:        return {1'b0, count_frames};
      word == 15:        return {1'b0, count_tracks};
      word[9:6] == 1:    return configurable() ? {1'b0, model_table[word[5:0]]} : {1'b1, 32'd0};
      default:           return {1'b1, 32'd0};
    endcase
  endfunction

  task automatic read_and_model(input logic [11:0] addr, input string kind);
    logic [32:0] expect_value;
    expect_value = expected_read(addr);
    apb_read_expect(addr, expect_value[31:0], expect_value[32], kind);
  endtask

  task automatic check_outputs(input string where);
    if (cfg_enable !== model_enable || cfg_drift !== model_drift || cfg_origin !== model_origin
        || cfg_orient !== model_orient) begin
      $error("%s: configuration outputs differ from the model", where);
      errors++;
    end
    for (int entry = 0; entry < 64; entry++) begin
      if (table_mem[entry] !== model_table[entry]) begin
        $error("%s: table entry %0d is %h, expected %h", where, entry, table_mem[entry], model_table[entry]);
        errors++;
      end
    end
  endtask

  task automatic read_all_registers(input string kind);
    read_and_model(A_ID, kind);
    read_and_model(A_CTRL, kind);
    read_and_model(A_STATUS, kind);
    read_and_model(A_DRIFT, kind);
    for (int chip = 0; chip < 4; chip++) begin
      read_and_model(A_ORIGIN + 12'(4 * chip), kind);
    end
    read_and_model(A_ORIENT, kind);
    read_and_model(A_HITS, kind);
    read_and_model(A_DROPS, kind);
    read_and_model(A_FRAMES, kind);
    read_and_model(A_TRACKS, kind);
  endtask

  task automatic wait_apb(input int cycles);
    repeat (cycles) @(posedge apb_clk);
  endtask

  task automatic pulse_core_reset(input real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input real length);
    apb_rst_n = 1'b0;
    #(length);
    apb_rst_n = 1'b1;
  endtask

  // wait until the bridge sees the core out of reset, then clear the bus
  task automatic settle();
    wait_apb(2);
    while (u_apb_bridge.core_alive !== 1'b1 || u_apb_bridge.rst_sync_n !== 1'b1) begin
      @(posedge apb_clk);
    end
    wait_apb(4);
  endtask

  // addresses with no register
  logic [11:0] unmapped [$] = '{12'h024, 12'h028, 12'h02C, 12'h040, 12'h07C, 12'h0FC, 12'h200,
                                12'h2FC, 12'h400, 12'h800, 12'hFFC};

  // core reset in every cycle of a table or register write
  task automatic core_reset_sweep(input bit table_target, input int trials, input real step);
    for (int trial = 0; trial < trials; trial++) begin
      int          entry;
      logic [11:0] addr;
      logic [31:0] previous;
      logic [31:0] value;
      logic [31:0] rdata;
      logic [31:0] after;
      bit          error;
      int          cycles;
      bit          aborted;
      real         offset;
      entry  = $urandom_range(0, 63);
      addr   = table_target ? A_TABLE + 12'(4 * entry) : A_ORIGIN + 12'(4 * (entry % 4));
      previous = table_target ? model_table[entry] : model_origin[32*(entry % 4) +: 32];
      value  = ~previous ^ 32'($urandom_range(0, 255));
      offset = -10.0 + trial * step;
      table_latency = $urandom_range(0, 4);
      fork
        begin
          wait_apb(2);
          apb_transfer(1'b1, addr, value, rdata, error, cycles, aborted);
        end
        begin
          #(4 * APB_HALF + offset);
          pulse_core_reset(16 * 2 * CLK_HALF + $urandom_range(0, 20000) / 1000.0);
        end
      join
      settle();
      if (table_target) begin
        after = table_mem[entry];
        if (after !== previous && after !== value) begin
          $error("core reset at %.2f ns: entry %0d is %h, neither old %h nor new %h", offset, entry, after,
                 previous, value);
          errors++;
        end
        if (!error && after !== value) begin
          $error("core reset at %.2f ns: write answered OK but entry %0d not written", offset, entry);
          errors++;
        end
        model_table[entry] = after;
        note_outcome(error ? "core reset, table write, slverr" : "core reset, table write, OK", !aborted,
                     after === value);
      end else begin
        note_outcome(error ? "core reset, register write, slverr" : "core reset, register write, OK", !aborted,
                     1'b0);
      end
      check_outputs("core reset sweep");
      read_and_model(addr, "");
    end
  endtask

  // apb_rst_n in every cycle of a write, after a write elsewhere that left
  // other address and data in the holding registers; that other address is
  // read in the first cycle after the reset, while a table access that the
  // reset cut off may still be under way in the core
  task automatic apb_reset_sweep(input bit table_target, input int trials, input real step);
    for (int trial = 0; trial < trials; trial++) begin
      int          entry;
      int          other;
      logic [11:0] addr;
      logic [11:0] other_addr;
      logic [31:0] previous;
      logic [31:0] value;
      logic [31:0] rdata;
      logic [31:0] after;
      bit          error;
      int          cycles;
      bit          aborted;
      real         offset;
      entry = $urandom_range(0, 63);
      other = (entry + 1) % 64;
      if (table_target) begin
        addr       = A_TABLE + 12'(4 * entry);
        other_addr = A_TABLE + 12'(4 * other);
      end else begin
        addr       = A_ORIGIN + 12'(4 * (entry % 4));
        other_addr = A_ORIGIN + 12'(4 * (other % 4));
      end
      table_latency = $urandom_range(0, 16);
      write_and_model(other_addr, $urandom, "");
      previous = table_target ? model_table[entry] : model_origin[32*(entry % 4) +: 32];
      value  = ~previous ^ 32'($urandom_range(0, 255) << 12);
      offset = -30.0 + trial * step;
      fork
        begin
          wait_apb(2);
          apb_transfer(1'b1, addr, value, rdata, error, cycles, aborted);
        end
        begin
          #(4 * APB_HALF + offset);
          pulse_apb_reset(4 * 2 * APB_HALF + $urandom_range(0, 20000) / 1000.0);
          @(posedge apb_clk);
          read_and_model(other_addr, "");
        end
      join
      settle();
      after = table_target ? table_mem[entry] : cfg_origin[32*(entry % 4) +: 32];
      if (after !== previous && after !== value) begin
        $error("apb reset at %.2f ns: %h holds %h, neither old %h nor new %h", offset, addr, after, previous, value);
        errors++;
      end
      if (!aborted && (error || after !== value)) begin
        $error("apb reset at %.2f ns: write to %h completed but not performed", offset, addr);
        errors++;
      end
      if (table_target) begin
        model_table[entry] = after;
      end else begin
        model_origin[32*(entry % 4) +: 32] = after;
      end
      note_outcome(table_target ? "apb reset, table write" : "apb reset, register write", !aborted, after === value);
      check_outputs("apb reset sweep");
      read_and_model(addr, "");
    end
  endtask

  initial begin
    #(2ms);
    $error("watchdog: the bench did not finish");
    $finish;
  end

  int outcomes [string];

  function automatic void note_outcome(string sweep, bit answered, bit written);
    string key;
    key = $sformatf("%s: %s, %s", sweep, answered ? "answered" : "not answered", written ? "new value" : "old value");
    if (!outcomes.exists(key)) outcomes[key] = 0;
    outcomes[key]++;
  endfunction

  int apb_first_ok_cycles [$];
  int core_first_ok_cycles [$];
  int core_first_refusals [$];

  initial begin
    logic [31:0] rdata;
    bit          error;
    int          cycles;
    bit          aborted;

    for (int entry = 0; entry < 64; entry++) begin
      table_mem[entry]   = $urandom;
      model_table[entry] = table_mem[entry];
    end

    // both resets from power-up
    #(200.0);
    rst_n = 1'b1;
    #(13.0);
    apb_rst_n = 1'b1;
    settle();

    // reset values, then every register written and read
    $display("%t %s", $realtime, "reset values, then every register written and read");
    read_all_registers("register read");
    check_outputs("after reset");
    for (int pass = 0; pass < 4; pass++) begin
      wait_apb(6);
      write_and_model(A_DRIFT, $urandom, "register write, isolated");
      wait_apb(6);
      read_and_model(A_DRIFT, "register read, isolated");
      for (int chip = 0; chip < 4; chip++) begin
        write_and_model(A_ORIGIN + 12'(4 * chip), $urandom, "register write");
      end
      write_and_model(A_ORIENT, $urandom, "register write");
      write_and_model(A_CTRL, $urandom & 32'hFFFF_FFFE, "register write");
      read_all_registers("register read");
      check_outputs("register pass");
    end

    // byte offsets are ignored
    write_and_model(A_DRIFT | 12'h3, 32'h0000_1234, "register write");
    read_and_model(A_DRIFT | 12'h1, "register read");

    // read-only registers ignore writes and answer OK
    write_and_model(A_ID, $urandom, "register write");
    write_and_model(A_STATUS, $urandom, "register write");
    write_and_model(A_HITS, $urandom, "register write");
    write_and_model(A_TRACKS, $urandom, "register write");
    fs_free     = 3'd2;
    ing_running = 1'b1;
    read_and_model(A_STATUS, "register read");
    fs_free     = 3'd4;
    ing_running = 1'b0;
    read_all_registers("register read");

    // unmapped addresses
    $display("%t %s", $realtime, "unmapped addresses");
    for (int index = 0; index < unmapped.size(); index++) begin
      write_and_model(unmapped[index], $urandom, "unmapped");
      read_and_model(unmapped[index], "unmapped");
    end
    check_outputs("unmapped");

    // table written and read back at several latencies
    $display("%t %s", $realtime, "table written and read back at several latencies");
    for (int entry = 0; entry < 64; entry++) begin
      table_latency = entry % 5;
      wait_apb(entry % 3 == 0 ? 6 : 0);
      write_and_model(A_TABLE + 12'(4 * entry), $urandom, entry % 3 == 0 ? "table write, isolated" : "table write");
    end
    for (int entry = 0; entry < 64; entry++) begin
      table_latency = entry % 5;
      wait_apb(entry % 3 == 0 ? 6 : 0);
      read_and_model(A_TABLE + 12'(4 * entry), entry % 3 == 0 ? "table read, isolated" : "table read");
    end
    check_outputs("table");

    // guarded registers refused while enabled, and while disabled but busy
    $display("%t %s", $realtime, "guarded registers refused while enabled, and while disabled but busy");
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 0) begin
        write_and_model(A_CTRL, 32'h1, "register write");
      end else begin
        write_and_model(A_CTRL, 32'h0, "register write");
        block_idle = 1'b0;
      end
      write_and_model(A_DRIFT, $urandom, "refused");
      write_and_model(A_ORIENT, $urandom, "refused");
      for (int chip = 0; chip < 4; chip++) begin
        write_and_model(A_ORIGIN + 12'(4 * chip), $urandom, "refused");
      end
      for (int entry = 0; entry < 64; entry += 7) begin
        write_and_model(A_TABLE + 12'(4 * entry), $urandom, "refused");
        read_and_model(A_TABLE + 12'(4 * entry), "refused");
      end
      read_all_registers("register read");
      check_outputs("refused");
    end
    block_idle = 1'b1;
    write_and_model(A_CTRL, 32'h0, "register write");
    write_and_model(A_DRIFT, 32'h0000_0C00, "register write");
    check_outputs("refusal ended");

    // counters, read while counting and after
    $display("%t %s", $realtime, "counters, read while counting and after");
    events_on = 1'b1;
    for (int index = 0; index < 20; index++) begin
      logic [31:0] earlier;
      earlier = count_hits;
      apb_transfer(1'b0, A_HITS, 32'd0, rdata, error, cycles, aborted);
      if (error || rdata < earlier || rdata > count_hits) begin
        $error("HITS read %0d outside [%0d, %0d]", rdata, earlier, count_hits);
        errors++;
      end
    end
    events_on = 1'b0;
    wait_apb(3);
    read_all_registers("register read");

    // counters wrap at 32 bits
    $display("%t %s", $realtime, "counters wrap at 32 bits");
    @(posedge clk);
    #1;
    force u_reg_file.hits = 32'hFFFF_FFFE;
    force u_reg_file.drops = 32'hFFFF_FFFE;
    force u_reg_file.frames = 32'hFFFF_FFFE;
    force u_reg_file.tracks = 32'hFFFF_FFFE;
    count_hits   = 32'hFFFF_FFFE;
    count_drops  = 32'hFFFF_FFFE;
    count_frames = 32'hFFFF_FFFE;
    count_tracks = 32'hFFFF_FFFE;
    @(posedge clk);
    #1;
    release u_reg_file.hits;
    release u_reg_file.drops;
    release u_reg_file.frames;
    release u_reg_file.tracks;
    event_burst = 3;
    repeat (6) @(posedge clk);
    @(posedge apb_clk);
    read_and_model(A_HITS, "register read");
    read_and_model(A_DROPS, "register read");
    read_and_model(A_FRAMES, "register read");
    read_and_model(A_TRACKS, "register read");
    if (count_hits != 32'd1) begin
      $error("expected the counters to wrap to 1");
      errors++;
    end

    // accesses during core reset end at once with slverr and no effect
    $display("%t %s", $realtime, "accesses during core reset end at once with slverr and no effect");
    rst_n = 1'b0;
    wait_apb(6);
    for (int index = 0; index < 12; index++) begin
      logic [11:0] addr;
      addr = index < 4 ? A_TABLE + 12'(4 * index) : (index < 8 ? A_ORIGIN : A_ID);
      apb_transfer(index % 2 == 1, addr, $urandom, rdata, error, cycles, aborted);
      note_latency("during core reset", cycles);
      if (!error || rdata !== 0 || cycles != 2) begin
        $error("access during core reset: slverr %0d rdata %h after %0d cycles", error, rdata, cycles);
        errors++;
      end
    end
    check_outputs("during core reset");
    rst_n = 1'b1;
    settle();
    read_all_registers("register read");

    // an access in the first APB cycle after each reset ends
    $display("%t %s", $realtime, "an access in the first APB cycle after each reset ends");
    for (int trial = 0; trial < 12; trial++) begin
      logic [31:0] value;
      pulse_apb_reset(4 * 2 * APB_HALF + $urandom_range(0, 30000) / 1000.0);
      @(posedge apb_clk);
      value = 32'($urandom_range(0, 255));
      apb_transfer(1'b1, A_ORIENT, value, rdata, error, cycles, aborted);
      if (aborted || error) begin
        $error("first write after apb_rst_n: aborted %0d slverr %0d", aborted, error);
        errors++;
      end else begin
        model_orient = value[7:0];
      end
      apb_first_ok_cycles.push_back(cycles);
      read_and_model(A_ORIENT, "");
      check_outputs("after apb_rst_n");
    end
    for (int trial = 0; trial < 12; trial++) begin
      int total;
      int refused;
      pulse_core_reset(16 * 2 * CLK_HALF + $urandom_range(0, 30000) / 1000.0);
      @(posedge apb_clk);
      total   = 0;
      refused = 0;
      forever begin
        apb_transfer(1'b0, A_ID, 32'd0, rdata, error, cycles, aborted);
        total += cycles;
        if (!error) break;
        if (rdata !== 0) begin
          $error("refused read returned data");
          errors++;
        end
        refused++;
        if (refused > 20) begin
          $error("core never answered after its reset");
          errors++;
          break;
        end
      end
      if (rdata !== 32'h5254_0001) begin
        $error("first read after rst_n returned %h", rdata);
        errors++;
      end
      core_first_ok_cycles.push_back(total);
      core_first_refusals.push_back(refused);
      write_and_model(A_DRIFT, $urandom, "");
      read_and_model(A_DRIFT, "");
    end

    // resets in every cycle of a write
    $display("%t %s", $realtime, "resets in every cycle of a write");
    core_reset_sweep(1'b1, 120, 1.9);
    core_reset_sweep(1'b0, 60, 3.1);
    apb_reset_sweep(1'b1, 130, 1.7);
    apb_reset_sweep(1'b0, 130, 1.7);

    // both resets together
    $display("%t %s", $realtime, "both resets together");
    for (int trial = 0; trial < 40; trial++) begin
      int          entry;
      logic [31:0] previous;
      logic [31:0] value;
      logic [31:0] after;
      entry  = $urandom_range(0, 63);
      previous = model_table[entry];
      value  = ~previous;
      fork
        apb_transfer(1'b1, A_TABLE + 12'(4 * entry), value, rdata, error, cycles, aborted);
        begin
          #($urandom_range(0, 200000) / 1000.0);
          pulse_core_reset(16 * 2 * CLK_HALF + $urandom_range(0, 60000) / 1000.0);
        end
        begin
          #($urandom_range(0, 200000) / 1000.0);
          pulse_apb_reset(4 * 2 * APB_HALF + $urandom_range(0, 60000) / 1000.0);
        end
      join
      settle();
      after = table_mem[entry];
      if (after !== previous && after !== value) begin
        $error("both resets: entry %0d is %h, neither old %h nor new %h", entry, after, previous, value);
        errors++;
      end
      model_table[entry] = after;
      note_outcome("both resets, table write", !aborted, after === value);
      check_outputs("both resets");
      read_all_registers("");
    end

    // whole table read back after the sweeps
    table_latency = 2;
    for (int entry = 0; entry < 64; entry++) begin
      read_and_model(A_TABLE + 12'(4 * entry), "table read");
    end
    check_outputs("end");

    foreach (latency_count[kind]) begin
      $display("latency %-26s min %2d max %2d mean %5.2f apb cycles over %0d accesses", kind, latency_min[kind],
               latency_max[kind], real'(latency_sum[kind]) / latency_count[kind], latency_count[kind]);
    end
    foreach (outcomes[key]) begin
      $display("outcome %-58s %0d", key, outcomes[key]);
    end
    $display("requests taken by the core after req had fallen: %0d", late_takes);
    foreach (apb_first_ok_cycles[index]) begin
      $display("first write after apb_rst_n: %0d cycles", apb_first_ok_cycles[index]);
    end
    foreach (core_first_ok_cycles[index]) begin
      $display("first answered read after rst_n rose: %0d cycles, %0d refused before it",
               core_first_ok_cycles[index], core_first_refusals[index]);
    end
    if (errors == 0) begin
      $display("PASS apb_reg_file_tb");
    end else begin
      $error("FAIL apb_reg_file_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
