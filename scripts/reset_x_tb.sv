`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_NS = 7.27;
  localparam real APB_NS = 20.0;
  localparam int  CORE_RESET_CLK = 16;
  localparam int  CORE_RESET_APB = 4;
  localparam int  APB_RESET_APB = 4;
  localparam int  APB_RESET_CLK = 4;
  localparam int  AFTER_CYCLES = 400;

  logic         clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [11:0]  apb_addr = '0;
  logic [31:0]  apb_wdata = '0;
  logic         trk_ready = 1'b0;
  logic         byp_in_valid = 1'bx;
  logic [95:0]  byp_in_data = 'x;
  logic [7:0]   scan_out;
  logic         hit_ready;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         trk_valid;
  logic [127:0] trk_data;
  logic         byp_out_valid;
  logic [95:0]  byp_out_data;

  redondela_tv dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .hit_valid     (1'b0),
    .hit_ready     (hit_ready),
    .hit_data      (64'd0),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_addr      (apb_addr),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .trk_valid     (trk_valid),
    .trk_ready     (trk_ready),
    .trk_data      (trk_data),
    .byp_in_valid  (byp_in_valid),
    .byp_in_data   (byp_in_data),
    .byp_out_valid (byp_out_valid),
    .byp_out_data  (byp_out_data)
  );

  // clocks from unrelated phases
  initial begin
    #1.3;
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  initial begin
    #4.1;
    forever #(APB_NS / 2.0) apb_clk = ~apb_clk;
  end

  int  clk_edges = 0;
  int  apb_edges = 0;
  bit  checking = 1'b0;
  bit  bypass_checked = 1'b0;
  int  unknown = 0;
  bit  unknown_outputs [string];
  int  bypass_known_edge = -1;
  int  release_edge = 0;

  always @(posedge clk) clk_edges++;
  always @(posedge apb_clk) apb_edges++;

  // The bypass has no reset: its valid must be known two clocks after the
  // input valid is.
  always @(posedge clk) begin
    if (bypass_known_edge < 0 && !$isunknown(byp_in_valid)) begin
      bypass_known_edge = clk_edges;
    end
    bypass_checked <= bypass_known_edge >= 0 && clk_edges >= bypass_known_edge + 2;
  end

  task automatic judge(string name, bit is_unknown, string value);
    if (is_unknown) begin
      unknown++;
      unknown_outputs[name] = 1'b1;
      if (unknown <= 20) begin
        $display("UNKNOWN %s = %s at %0.2f ns, %0d clk edges after both resets ended", name, value, $realtime,
                 clk_edges - release_edge);
      end
    end
  endtask

  // every control output, at each edge of either clock once both resets are over
  always @(clk or apb_clk) begin
    if (checking) begin
      #0.1;
      judge("hit_ready", $isunknown(hit_ready), $sformatf("%b", hit_ready));
      judge("trk_valid", $isunknown(trk_valid), $sformatf("%b", trk_valid));
      judge("apb_ready", $isunknown(apb_ready), $sformatf("%b", apb_ready));
      judge("apb_slverr", $isunknown(apb_slverr), $sformatf("%b", apb_slverr));
      judge("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
      if (bypass_checked) begin
        judge("byp_out_valid", $isunknown(byp_out_valid), $sformatf("%b", byp_out_valid));
      end
    end
  end

  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data);
    @(posedge apb_clk);
    #(APB_NS / 5.0);
    apb_sel = 1'b1;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(posedge apb_clk);
    #(APB_NS / 5.0);
    apb_enable = 1'b1;
    do begin
      @(posedge apb_clk);
    end while (apb_ready !== 1'b1 && apb_edges < 10000);
    #(APB_NS / 5.0);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  initial begin : main
    int start_clk;
    int start_apb;

    // both resets from the first instant, with the bypass valid unknown for
    // the first cycles
    repeat (3) @(posedge clk);
    #(CLK_NS / 5.0);
    byp_in_valid = 1'b0;
    byp_in_data = '0;

    // each reset held for its minimum length in both clocks, counted in
    // rising edges while it is low, and released just after the last one
    fork
      begin
        wait (apb_edges >= APB_RESET_APB && clk_edges >= APB_RESET_CLK);
        #(APB_NS / 5.0);
        apb_rst_n = 1'b1;
        $display("apb_rst_n released at %0.2f ns after %0d apb_clk and %0d clk edges", $realtime, apb_edges, clk_edges);
      end
      begin
        wait (clk_edges >= CORE_RESET_CLK && apb_edges >= CORE_RESET_APB);
        #(CLK_NS / 5.0);
        rst_n = 1'b1;
        $display("rst_n released at %0.2f ns after %0d clk and %0d apb_clk edges", $realtime, clk_edges, apb_edges);
      end
    join
    release_edge = clk_edges;
    checking = 1'b1;

    // idle with the track port stalled, then accesses and bypass traffic
    repeat (50) @(posedge clk);
    #(CLK_NS / 5.0);
    trk_ready = 1'b1;
    apb_access(1'b0, 12'h000, 32'd0);
    apb_access(1'b1, 12'h004, 32'd0);
    apb_access(1'b0, 12'h008, 32'd0);
    for (int i = 0; i < 16; i++) begin
      @(posedge clk);
      #(CLK_NS / 5.0);
      byp_in_valid = i[0];
      byp_in_data = {3{32'(i) * 32'h9e37_79b9}};
    end
    byp_in_valid = 1'b0;
    repeat (AFTER_CYCLES) @(posedge clk);

    foreach (unknown_outputs[name]) begin
      $display("unknown after reset: %s", name);
    end
    $display("FIGURE reset_unknown_samples %0d", unknown);
    $display("FIGURE reset_unknown_outputs %0d", unknown_outputs.num());
    $display("RESET %s", unknown == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
