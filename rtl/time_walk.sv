module time_walk (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ing_valid,
  input  logic        ing_keep,
  input  logic        ing_last,
  input  logic [8:0]  ing_count,
  input  logic [1:0]  ing_chip,
  input  logic [7:0]  ing_col,
  input  logic [7:0]  ing_row,
  input  logic [15:0] ing_toa,
  input  logic [9:0]  ing_tot,

  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [5:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [31:0] tbl_rdata,

  output logic        tw_valid,
  output logic        tw_keep,
  output logic        tw_last,
  output logic [8:0]  tw_count,
  output logic [1:0]  tw_chip,
  output logic [7:0]  tw_col,
  output logic [7:0]  tw_row,
  output logic [19:0] tw_time,
  output logic        tw_busy
);

  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_ACCESS,
    TABLE_ACK,
    TABLE_RELEASE
  } table_state_t;

  table_state_t table_state;
  logic         table_issue;
  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_addr;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]  ram_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic         gclk;

  logic         read_valid;
  logic         read_keep;
  logic         read_last;
  logic [8:0]   read_count;
  logic [1:0]   read_chip;
  logic [7:0]   read_col;
  logic [7:0]   read_row;
  logic [15:0]  read_toa;
  logic [3:0]   read_fine;

  logic         entry_valid;
  logic         entry_keep;
  logic         entry_last;
  logic [8:0]   entry_count;
  logic [1:0]   entry_chip;
  logic [7:0]   entry_col;
  logic [7:0]   entry_row;
  logic [15:0]  entry_toa;
  logic [3:0]   entry_fine;

  logic signed [22:0] offset;
  logic signed [11:0] slope;
  logic signed [4:0]  fine;
  logic signed [16:0] slope_term;
  logic signed [22:0] correction;
  logic signed [22:0] time_raw;
  logic [19:0]        time_corrected;

  // unit clock gate, also clocks the table memory
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ing_valid | read_valid | entry_valid | tbl_req | (table_state != TABLE_IDLE) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // memory port, hits first
  assign table_issue = tbl_req & ~ing_valid & (table_state == TABLE_IDLE);
  assign ram_enable  = ing_valid | table_issue;
  assign ram_write   = table_issue & tbl_write;
  assign ram_addr    = ing_valid ? ing_tot[9:4] : tbl_addr;

  table_ram u_table_ram (
    .clk     (gclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .men     (ram_enable),
    .wen     (ram_write),
    .addr    (ram_addr),
    .wdata   (tbl_wdata),
    .rdata   (ram_rdata)
  );

  // register access sequence
  // a request is taken once and must be seen low before the next one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_state <= TABLE_IDLE;
    end else begin
      case (table_state)
        TABLE_IDLE: begin
          if (table_issue) begin
            table_state <= TABLE_ACCESS;
          end
        end
        TABLE_ACCESS: begin
          table_state <= TABLE_ACK;
        end
        TABLE_ACK: begin
          table_state <= TABLE_RELEASE;
        end
        default: begin
          if (!tbl_req) begin
            table_state <= TABLE_IDLE;
          end
        end
      endcase
    end
  end

  // read data sits in the capture flops during the acknowledge
  assign tbl_ack   = (table_state == TABLE_ACK);
  assign tbl_rdata = ram_rdata;

  // pipeline valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      entry_valid <= 1'b0;
      tw_valid    <= 1'b0;
    end else begin
      read_valid  <= ing_valid;
      entry_valid <= read_valid;
      tw_valid    <= entry_valid;
    end
  end

  // memory read stage
  always_ff @(posedge gclk) begin
    if (ing_valid) begin
      read_keep  <= ing_keep;
      read_last  <= ing_last;
      read_count <= ing_count;
      read_chip  <= ing_chip;
      read_col   <= ing_col;
      read_row   <= ing_row;
      read_toa   <= ing_toa;
      read_fine  <= ing_tot[3:0];
    end
  end

  // capture stage
  always_ff @(posedge gclk) begin
    if (read_valid) begin
      entry_keep  <= read_keep;
      entry_last  <= read_last;
      entry_count <= read_count;
      entry_chip  <= read_chip;
      entry_col   <= read_col;
      entry_row   <= read_row;
      entry_toa   <= read_toa;
      entry_fine  <= read_fine;
    end
  end

  // correction
  assign offset     = {{3{ram_rdata[19]}}, ram_rdata[19:0]};
  assign slope      = ram_rdata[31:20];
  assign fine       = {1'b0, entry_fine};
  assign slope_term = slope * fine;
  assign correction = offset + 23'(slope_term);
  assign time_raw   = {3'd0, entry_toa, 4'd0} - correction;

  always_comb begin
    if (time_raw < 0) begin
      time_corrected = 20'd0;
    end else if (time_raw > 23'sh0fffff) begin
      time_corrected = 20'hfffff;
    end else begin
      time_corrected = time_raw[19:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (entry_valid) begin
      tw_keep  <= entry_keep;
      tw_last  <= entry_last;
      tw_count <= entry_count;
      tw_chip  <= entry_chip;
      tw_col   <= entry_col;
      tw_row   <= entry_row;
      tw_time  <= time_corrected;
    end
  end

  assign tw_busy = read_valid | entry_valid | tw_valid;

endmodule
