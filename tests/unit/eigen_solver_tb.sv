`timescale 1ns / 1ps

module eigen_solver_tb #(
  parameter int LANES = 3
);

  localparam int LATENCY = (LANES == 2) ? 144 : 121;
  localparam int BOUND   = (LANES == 2) ? 156 : 124;

  logic clk     = 1'b0;
  logic rst_n   = 1'b1;
  logic scan_en = 1'b0;

  always #3.635 clk = ~clk;

  logic               mo_valid = 1'b0;
  logic               mo_ready;
  logic signed [41:0] mo_moment [6];
  logic [15:0]        mo_centre [3];
  logic [8:0]         mo_hits;
  logic [7:0]         eig_remaining;
  logic               eg_valid;
  logic               eg_ready = 1'b0;
  logic [15:0]        eg_cx;
  logic [15:0]        eg_cy;
  logic [15:0]        eg_cz;
  logic [15:0]        eg_ux;
  logic [15:0]        eg_uy;
  logic [15:0]        eg_uz;
  logic [8:0]         eg_hits;
  logic [5:0]         eg_exp;
  logic [7:0]         eg_trace;
  logic [7:0]         eg_lambda;
  logic               es_busy;

  eigen_solver #(
    .LANES (LANES)
  ) u_eigen_solver (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .mo_valid      (mo_valid),
    .mo_ready      (mo_ready),
    .mo_xx         (mo_moment[0]),
    .mo_yy         (mo_moment[1]),
    .mo_zz         (mo_moment[2]),
    .mo_xy         (mo_moment[3]),
    .mo_xz         (mo_moment[4]),
    .mo_yz         (mo_moment[5]),
    .mo_cx         (mo_centre[0]),
    .mo_cy         (mo_centre[1]),
    .mo_cz         (mo_centre[2]),
    .mo_hits       (mo_hits),
    .eig_remaining (eig_remaining),
    .eg_valid      (eg_valid),
    .eg_ready      (eg_ready),
    .eg_cx         (eg_cx),
    .eg_cy         (eg_cy),
    .eg_cz         (eg_cz),
    .eg_ux         (eg_ux),
    .eg_uy         (eg_uy),
    .eg_uz         (eg_uz),
    .eg_hits       (eg_hits),
    .eg_exp        (eg_exp),
    .eg_trace      (eg_trace),
    .eg_lambda     (eg_lambda),
    .es_busy       (es_busy)
  );

  // a vector holds six moments, centroid and hits, then the expected direction, exponent and mantissas
  typedef struct {
    logic [41:0] moment [6];
    logic [15:0] centre [3];
    logic [8:0]  hits;
    logic [15:0] direction [3];
    logic [5:0]  exp;
    logic [7:0]  trace;
    logic [7:0]  lambda;
  } case_t;

  case_t cases [$];
  case_t sent [$];

  int errors       = 0;
  int checked      = 0;
  int cycle        = 0;
  int accept_cycle = 0;
  int latency_min  = 1 << 30;
  int latency_max  = 0;
  int gated_on     = 0;
  int stall_chance = 0;
  int gap_max      = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("error at cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic load(string path);
    int    file;
    case_t entry;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                   entry.moment[0], entry.moment[1], entry.moment[2],
                   entry.moment[3], entry.moment[4], entry.moment[5],
                   entry.centre[0], entry.centre[1], entry.centre[2], entry.hits,
                   entry.direction[0], entry.direction[1], entry.direction[2],
                   entry.exp, entry.trace, entry.lambda) == 16) begin
      cases.push_back(entry);
    end
    $fclose(file);
  endtask

  // handshake bookkeeping and the eig_remaining rules
  logic [7:0] remaining_last;
  logic       taken_last;
  logic       valid_last;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      gated_on <= gated_on + int'(u_eigen_solver.u_clock_gate.enable);
      if (mo_ready != (eig_remaining == 8'd0)) begin
        fail($sformatf("mo_ready %0d with eig_remaining %0d", mo_ready, eig_remaining));
      end
      if (es_busy == mo_ready) begin
        fail("es_busy is not the inverse of mo_ready");
      end
      if (remaining_last > 8'd1 && eig_remaining != remaining_last - 8'd1) begin
        fail($sformatf("eig_remaining went from %0d to %0d", remaining_last, eig_remaining));
      end
      if (remaining_last == 8'd1 && eig_remaining != (taken_last ? 8'd0 : 8'd1)) begin
        fail($sformatf("eig_remaining %0d after 1, output %s", eig_remaining, taken_last ? "taken" : "blocked"));
      end
      if (eg_valid && !valid_last) begin
        if (cycle - accept_cycle != LATENCY || cycle - accept_cycle > BOUND) begin
          fail($sformatf("latency %0d", cycle - accept_cycle));
        end
        latency_min = (cycle - accept_cycle < latency_min) ? cycle - accept_cycle : latency_min;
        latency_max = (cycle - accept_cycle > latency_max) ? cycle - accept_cycle : latency_max;
        if (eig_remaining != 8'd1) begin
          fail("eig_remaining is not 1 while the result waits");
        end
      end
      if (mo_valid && mo_ready) begin
        accept_cycle <= cycle;
      end
      if (eg_valid && eg_ready) begin
        check(sent.pop_front());
      end
    end
    remaining_last <= eig_remaining;
    taken_last     <= eg_valid && eg_ready;
    valid_last     <= eg_valid;
  end

  task automatic check(case_t expected);
    logic [15:0] direction [3];
    direction = '{eg_ux, eg_uy, eg_uz};
    checked++;
    for (int axis = 0; axis < 3; axis++) begin
      if (direction[axis] !== expected.direction[axis]) begin
        fail($sformatf("case %0d direction[%0d] %h, model %h", checked - 1, axis, direction[axis],
                       expected.direction[axis]));
      end
    end
    if ({eg_cx, eg_cy, eg_cz} !== {expected.centre[0], expected.centre[1], expected.centre[2]}) begin
      fail($sformatf("case %0d centroid", checked - 1));
    end
    if (eg_hits !== expected.hits) begin
      fail($sformatf("case %0d hits %0d, model %0d", checked - 1, eg_hits, expected.hits));
    end
    if (eg_exp !== expected.exp || eg_trace !== expected.trace || eg_lambda !== expected.lambda) begin
      fail($sformatf("case %0d exp/trace/lambda %h %h %h, model %h %h %h", checked - 1, eg_exp, eg_trace,
                     eg_lambda, expected.exp, expected.trace, expected.lambda));
    end
  endtask

  // egress ready with random stalls
  initial begin
    forever begin
      @(posedge clk);
      #0.5;
      eg_ready = ($urandom_range(99) >= stall_chance);
    end
  end

  task automatic send(case_t entry);
    int gap;
    gap = (gap_max == 0) ? 0 : $urandom_range(gap_max);
    repeat (gap) @(posedge clk);
    #0.5;
    mo_valid  = 1'b1;
    mo_moment = '{$signed(entry.moment[0]), $signed(entry.moment[1]), $signed(entry.moment[2]),
                  $signed(entry.moment[3]), $signed(entry.moment[4]), $signed(entry.moment[5])};
    mo_centre = entry.centre;
    mo_hits   = entry.hits;
    do begin
      @(posedge clk);
    end while (!mo_ready);
    sent.push_back(entry);
    #0.5;
    mo_valid  = 1'b0;
    mo_moment = '{default: 'x};
  endtask

  task automatic wait_idle();
    while (sent.size() != 0 || es_busy) begin
      @(posedge clk);
    end
  endtask

  initial begin
    string folder;
    int    total;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit/vectors";
    end
    load({folder, "/eigen_vectors.hex"});
    total = cases.size();

    // the reset falls after time zero, so that the asynchronous clears see an edge
    #1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // back to back, egress always ready
    for (int index = 0; index < total / 3; index++) begin
      send(cases[index]);
    end
    wait_idle();

    // gaps on the input and stalls on the output
    gap_max      = 12;
    stall_chance = 40;
    for (int index = total / 3; index < total; index++) begin
      send(cases[index]);
    end
    wait_idle();

    // a reset in the middle of a frame drops it, and the next one runs normally
    gap_max      = 0;
    stall_chance = 0;
    fork
      send(cases[0]);
    join_none
    repeat (70) @(posedge clk);
    #1.3;
    rst_n = 1'b0;
    void'(sent.pop_front());
    repeat (3) @(posedge clk);
    if (eg_valid || es_busy || eig_remaining != 8'd0) begin
      fail("state left after reset");
    end
    #0.5;
    rst_n = 1'b1;
    send(cases[2]);
    wait_idle();

    // the unit clock stays gated while idle
    repeat (50) begin
      @(posedge clk);
      if (u_eigen_solver.u_clock_gate.enable) begin
        fail("unit clock enabled while idle");
      end
    end

    $display("LANES=%0d: %0d results checked, latency %0d to %0d cycles (bound %0d), clock enabled %0d of %0d cycles",
             LANES, checked, latency_min, latency_max, BOUND, gated_on, cycle);
    if (errors != 0 || checked != total + 1) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
