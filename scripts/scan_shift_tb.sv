`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS = 8;
  localparam real   PERIOD_NS = 20.0;
  localparam int    MAX_CYCLES = 16384;

  logic         clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         hit_ready;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         trk_valid;
  logic [127:0] trk_data;
  logic         byp_out_valid;
  logic [95:0]  byp_out_data;

  // Shift mode: the flops take their scan inputs, the clock gates are open
  // and the reset pins, held inactive, drive the clears.
  redondela_tv dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .apb_clk       (apb_clk),
    .apb_rst_n     (1'b1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .hit_valid     (1'b0),
    .hit_ready     (hit_ready),
    .hit_data      (64'd0),
    .apb_sel       (1'b0),
    .apb_enable    (1'b0),
    .apb_write     (1'b0),
    .apb_addr      (12'd0),
    .apb_wdata     (32'd0),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .trk_valid     (trk_valid),
    .trk_ready     (1'b0),
    .trk_data      (trk_data),
    .byp_in_valid  (1'b0),
    .byp_in_data   (96'd0),
    .byp_out_valid (byp_out_valid),
    .byp_out_data  (byp_out_data)
  );

  // both clocks in phase at the shift period
  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(PERIOD_NS / 2.0) apb_clk = ~apb_clk;

  int   longest = 0;
  int   search;
  int   window;
  int   cycles;
  int   expected [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  // a pseudo-random pattern for each chain, so that no two chains and no two
  // shifts of one chain agree for long
  function automatic logic [31:0] next_state(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // the shift that carries the pattern to the output, or -1
  function automatic int delay_of(int chain, bit inverted);
    for (int delay = 1; delay <= search; delay++) begin
      bit match = 1'b1;
      for (int t = delay; t < cycles && match; t++) begin
        if (seen[chain][t] !== (inverted ? ~sent[chain][t - delay] : sent[chain][t - delay])) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin : main
    logic [31:0] state [CHAINS];
    int          faults;
    int          total;

    for (int i = 0; i < CHAINS; i++) begin
      expected[i] = -1;
      void'($value$plusargs($sformatf("length_%0d=%%d", i), expected[i]));
      longest = expected[i] > longest ? expected[i] : longest;
      state[i] = 32'h1234_5678 ^ (32'(i + 1) * 32'h9e37_79b9);
    end
    void'($value$plusargs("longest=%d", longest));
    if (longest <= 0) begin
      longest = 1024;
    end
    search = 2 * longest + 32;
    window = longest + 32;
    cycles = search + window;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d flops need more than %0d shifts", longest, MAX_CYCLES);
    end

    // drive after each rising edge, sample before the next
    for (int t = 0; t < cycles; t++) begin
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      for (int i = 0; i < CHAINS; i++) begin
        state[i] = next_state(state[i]);
        sent[i][t] = state[i][0];
        scan_in[i] = state[i][0];
      end
      #(PERIOD_NS / 2.0);
      for (int i = 0; i < CHAINS; i++) begin
        seen[i][t] = scan_out[i];
      end
    end

    faults = 0;
    total = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int length;
      int unknown;
      int ones;
      length = delay_of(i, 1'b0);
      unknown = 0;
      ones = 0;
      for (int t = cycles - window; t < cycles; t++) begin
        unknown += $isunknown(seen[i][t]);
        ones += seen[i][t] === 1'b1;
      end
      if (length > 0) begin
        total += length;
        if (expected[i] >= 0 && length != expected[i]) begin
          $display("FAULT chain %0d: %0d flops, not %0d", i, length, expected[i]);
          faults++;
        end else begin
          $display("chain %0d: %0d flops", i, length);
        end
        $display("FIGURE scan_chain_%0d_length %0d", i, length);
      end else if (delay_of(i, 1'b1) > 0) begin
        $display("FAULT chain %0d: the pattern comes out inverted after %0d shifts", i, delay_of(i, 1'b1));
        faults++;
      end else if (unknown > 0) begin
        $display("FAULT chain %0d: scan_out[%0d] unknown in %0d of the last %0d shifts", i, i, unknown, window);
        faults++;
      end else if (ones == 0 || ones == window) begin
        $display("FAULT chain %0d: scan_out[%0d] stuck at %0d", i, i, ones != 0);
        faults++;
      end else begin
        $display("FAULT chain %0d: the pattern does not come out within %0d shifts", i, search);
        faults++;
      end
    end

    $display("FIGURE scan_flops_shifted %0d", total);
    $display("FIGURE scan_chain_faults %0d", faults);
    $display("SCAN %s", faults == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
