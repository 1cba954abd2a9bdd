// Measurement bench of run 43 (not part of the test suite): frame rate, frames
// taken while trk_ready is low, spacing of first hits and STATUS, at the
// block's ports. Frames alternate between +a= and +b= hits at one hit a clock
// with trk_ready high, or with trk_ready low under +stall; +gap=K sends frames
// of +a= hits with K idle cycles between the hits of a frame.
`timescale 1ns/1ps
module frame_rate_tb;
  logic clk = 0, apb_clk = 0, rst_n = 0, apb_rst_n = 0;
  always #3.635 clk = ~clk;
  always #10 apb_clk = ~apb_clk;

  logic hit_valid = 0, trk_ready = 1;
  logic [63:0] hit_data = 0;
  logic apb_sel = 0, apb_enable = 0, apb_write = 0;
  logic [11:0] apb_addr = 0;
  logic [31:0] apb_wdata = 0;
  wire hit_ready, trk_valid, apb_ready, apb_slverr, byp_out_valid;
  wire [31:0] apb_rdata;
  wire [127:0] trk_data;
  wire [95:0] byp_out_data;
  wire [7:0] scan_out;

  redondela_tv dut (
    .clk, .rst_n, .apb_clk, .apb_rst_n, .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'h0), .scan_out,
    .hit_valid, .hit_ready, .hit_data, .apb_sel, .apb_enable, .apb_write, .apb_addr, .apb_wdata,
    .apb_rdata, .apb_ready, .apb_slverr, .trk_valid, .trk_ready, .trk_data,
    .byp_in_valid(1'b0), .byp_in_data(96'h0), .byp_out_valid, .byp_out_data);

  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata);
    @(posedge apb_clk); #1;
    apb_sel = 1; apb_enable = 0; apb_write = write; apb_addr = addr; apb_wdata = wdata;
    @(posedge apb_clk); #1;
    apb_enable = 1;
    do @(posedge apb_clk); while (!apb_ready);
    rdata = apb_rdata;
    if (apb_slverr) $error("apb_slverr at 0x%03h", addr);
    #1; apb_sel = 0; apb_enable = 0;
  endtask

  function automatic logic [63:0] hit(int position, int size);
    logic [63:0] word;
    word = '0;
    word[15:0] = 16'($urandom);
    word[47:40] = 8'($urandom);
    word[55:48] = 8'($urandom);
    word[63] = (position == size - 1);
    return word;
  endfunction

  int a, b, gap, sizes[2];
  bit stream;
  longint cycle = 0, hits = 0, hits_at = 0, last_track = -1, first_track = 0;
  int tracks = 0, late_tracks = 0, lasts = 0, position = 0, frame = 0;
  logic [31:0] rdata;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) if (trk_valid && trk_ready) begin
    tracks++;
    if (cycle > 79000) $display("track %0d at cycle %0d, %0d after the one before", tracks, cycle, cycle - last_track);
    if (cycle > 60000) begin
      if (late_tracks == 0) first_track = cycle;
      late_tracks++;
    end
    last_track = cycle;
  end

  always @(posedge clk) if (hit_valid && hit_ready) begin
    hits++;
    if (hit_data[63]) lasts++;
    if (stream) begin
      position = position + 1;
      if (position == sizes[frame % 2]) begin
        position = 0;
        frame++;
      end
      hit_data <= hit(position, sizes[frame % 2]);
    end
  end

  initial begin
    if (!$value$plusargs("a=%d", a)) a = 144;
    if (!$value$plusargs("b=%d", b)) b = a;
    sizes[0] = a;
    sizes[1] = b;
    if ($test$plusargs("stall")) trk_ready = 0;
    repeat (20) @(posedge apb_clk);
    rst_n = 1;
    apb_rst_n = 1;
    repeat (10) @(posedge apb_clk);
    for (int e = 0; e < 64; e++) apb(1, 12'h100 + 12'(4 * e), 32'hFFF00000, rdata);
    apb(1, 12'h00C, 32'd4096, rdata);
    apb(1, 12'h004, 32'd1, rdata);
    if ($value$plusargs("gap=%d", gap)) begin
      longint firsts[$];
      @(negedge clk);
      for (int f = 0; f < 4; f++) for (int p = 0; p < a; p++) begin
        hit_data = hit(p, a);
        hit_valid = 1;
        @(posedge clk);
        while (!hit_ready) @(posedge clk);
        if (p == 0) firsts.push_back(cycle);
        @(negedge clk);
        if (p != a - 1) begin
          hit_valid = 0;
          repeat (gap) @(negedge clk);
        end
      end
      hit_valid = 0;
      $write("frames of %0d hits %0d cycles apart: first hits taken", a, gap + 1);
      for (int i = 1; i < firsts.size(); i++) $write(" %0d", firsts[i] - firsts[i - 1]);
      $display(" cycles after the one before");
      $finish;
    end
    stream = 1;
    @(negedge clk);
    hit_data = hit(0, sizes[0]);
    hit_valid = 1;
    repeat (60000) @(posedge clk);
    hits_at = hits;
    repeat (20000) @(posedge clk);
    apb(0, 12'h008, 0, rdata);
    $display("frames of %0d and %0d hits%s: %0d hits per 1,000 cycles, mean track interval %.2f, frames taken %0d, tracks transferred %0d, hit_ready %b, STATUS 0x%08h",
             a, b, trk_ready ? "" : " with trk_ready low", (hits - hits_at) / 20,
             late_tracks > 1 ? real'(last_track - first_track) / (late_tracks - 1) : 0.0,
             lasts, tracks, hit_ready, rdata);
    $finish;
  end
endmodule
