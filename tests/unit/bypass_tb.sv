`timescale 1ns / 1ps

module bypass_tb;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        byp_in_valid = 1'bx;
  logic [95:0] byp_in_data = 'x;
  logic        byp_out_valid;
  logic [95:0] byp_out_data;

  always #3.635 clk = ~clk;

  bypass_pipe u_bypass_pipe (
    .clk           (clk),
    .scan_en       (scan_en),
    .byp_in_valid  (byp_in_valid),
    .byp_in_data   (byp_in_data),
    .byp_out_valid (byp_out_valid),
    .byp_out_data  (byp_out_data)
  );

  int errors = 0;
  int checks = 0;
  int words  = 0;

  task automatic fail(string what);
    errors++;
    $error("%s", what);
  endtask

  // what went in two edges ago
  logic        valid_history [0:1];
  logic [95:0] data_history  [0:1];
  logic [95:0] data_before;
  int          known_edges = 0;

  always @(posedge clk) begin
    valid_history[0] <= byp_in_valid;
    valid_history[1] <= valid_history[0];
    data_history[0]  <= byp_in_data;
    data_history[1]  <= data_history[0];
    data_before      <= byp_out_data;
    if (byp_in_valid !== 1'bx) begin
      known_edges <= known_edges + 1;
    end
    if (known_edges >= 2) begin
      checks++;
      if (byp_out_valid !== valid_history[1]) begin
        fail("byp_out_valid is not byp_in_valid two clocks late");
      end
      if (byp_out_valid === 1'b1) begin
        words <= words + 1;
        if (byp_out_data !== data_history[1]) begin
          fail($sformatf("bypass word %024x expected %024x", byp_out_data, data_history[1]));
        end
      end
    end
  end

  // the output register holds while no word arrives
  always @(negedge clk) begin
    if (known_edges >= 3 && byp_out_valid === 1'b0 && byp_out_data !== data_before) begin
      fail("bypass output changed without a word");
    end
  end

  initial begin
    repeat (5) @(posedge clk);
    #1;
    byp_in_valid = 1'b0;
    repeat (3) @(posedge clk);
    for (int index = 0; index < 5000; index++) begin
      #1;
      byp_in_valid = (index < 500) || ($urandom_range(99) < 40);
      byp_in_data  = byp_in_valid ? {$urandom, $urandom, $urandom} : 'x;
      @(posedge clk);
    end
    #1;
    byp_in_valid = 1'b0;
    repeat (4) @(posedge clk);
    $display("%0d words, %0d checks, %0d errors", words, checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
