module reg_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         req,
  input  logic         req_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  req_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  req_wdata,
  output logic         ack,
  output logic         ack_err,
  output logic [31:0]  ack_rdata,

  output logic         cfg_enable,
  output logic [15:0]  cfg_drift,
  output logic [127:0] cfg_origin,
  output logic [7:0]   cfg_orient,

  output logic         tbl_req,
  output logic         tbl_write,
  output logic [5:0]   tbl_addr,
  output logic [31:0]  tbl_wdata,
  input  logic         tbl_ack,
  input  logic [31:0]  tbl_rdata,

  input  logic         block_idle,
  input  logic         ing_running,
  input  logic [2:0]   fs_free,

  input  logic         ev_hit,
  input  logic         ev_drop,
  input  logic         ev_frame,
  input  logic         ev_track
);

  localparam logic [31:0] ID_VALUE = 32'h5254_0001;

  // request synchronizer
  logic req_sync;

  sync_cell u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // unit clock gate
  // open in reset, so that a simulation from a random state with the clear
  // already low still runs the reset branch on clock edges
  logic armed;
  logic any_event;
  logic gate_enable;
  logic gclk;

  assign any_event   = ev_hit | ev_drop | ev_frame | ev_track;
  assign gate_enable = req_sync | ~armed | ack | tbl_req | any_event | ~rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // one access per rise of req
  // a req still high at the release of a core reset is taken again: the minimum
  // length of rst_n lets the APB side drop its req before the core leaves reset
  logic perform;

  assign perform = req_sync & armed & ~ack & ~tbl_req;

  // address decode
  logic [9:0] word;
  logic       is_id;
  logic       is_ctrl;
  logic       is_status;
  logic       is_drift;
  logic       is_origin;
  logic       is_orient;
  logic       is_counter;
  logic       is_table;
  logic       mapped;
  logic       guarded;

  assign word       = req_addr[11:2];
  assign is_id      = word == 10'h000;
  assign is_ctrl    = word == 10'h001;
  assign is_status  = word == 10'h002;
  assign is_drift   = word == 10'h003;
  assign is_origin  = word[9:2] == 8'h01;
  assign is_orient  = word == 10'h008;
  assign is_counter = word[9:2] == 8'h03;
  assign is_table   = word[9:6] == 4'h1;
  assign mapped     = is_id | is_ctrl | is_status | is_drift | is_origin | is_orient | is_counter | is_table;
  assign guarded    = (is_drift | is_origin | is_orient) & req_write | is_table;

  // access rules
  // while CTRL.enable is low the ingress opens no frame, so block_idle, once
  // seen, stays true until the access has ended, table accesses included
  logic configurable;
  logic refuse;
  logic table_start;
  logic config_write;

  assign configurable = ~cfg_enable & block_idle;
  assign refuse       = ~mapped | guarded & ~configurable;
  assign table_start  = perform & is_table & configurable;
  assign config_write = perform & req_write & configurable;

  // counters
  logic [31:0] hits;
  logic [31:0] drops;
  logic [31:0] frames;
  logic [31:0] tracks;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      hits <= 32'd0;
    end else if (ev_hit) begin
      hits <= hits + 32'd1;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= 32'd0;
    end else if (ev_drop) begin
      drops <= drops + 32'd1;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= 32'd0;
    end else if (ev_frame) begin
      frames <= frames + 32'd1;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tracks <= 32'd0;
    end else if (ev_track) begin
      tracks <= tracks + 32'd1;
    end
  end

  // configuration
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
    end else if (perform & req_write & is_ctrl) begin
      cfg_enable <= req_wdata[0];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_drift <= 16'd0;
    end else if (config_write & is_drift) begin
      cfg_drift <= req_wdata[15:0];
    end
  end

  for (genvar chip = 0; chip < 4; chip++) begin : g_origin
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_origin[32*chip +: 32] <= 32'd0;
      end else if (config_write & is_origin & (word[1:0] == 2'(chip))) begin
        cfg_origin[32*chip +: 32] <= req_wdata;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_orient <= 8'd0;
    end else if (config_write & is_orient) begin
      cfg_orient <= req_wdata[7:0];
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (is_id) begin
      read_value = ID_VALUE;
    end
    if (is_ctrl) begin
      read_value = {31'd0, cfg_enable};
    end
    if (is_status) begin
      read_value = {25'd0, fs_free, 2'd0, block_idle, ing_running};
    end
    if (is_drift) begin
      read_value = {16'd0, cfg_drift};
    end
    if (is_origin) begin
      read_value = cfg_origin[32*word[1:0] +: 32];
    end
    if (is_orient) begin
      read_value = {24'd0, cfg_orient};
    end
    if (is_counter & (word[1:0] == 2'd0)) begin
      read_value = hits;
    end
    if (is_counter & (word[1:0] == 2'd1)) begin
      read_value = drops;
    end
    if (is_counter & (word[1:0] == 2'd2)) begin
      read_value = frames;
    end
    if (is_counter & (word[1:0] == 2'd3)) begin
      read_value = tracks;
    end
  end

  // table port
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_req   <= 1'b0;
      tbl_write <= 1'b0;
    end else if (table_start) begin
      tbl_req   <= 1'b1;
      tbl_write <= req_write;
    end else if (tbl_ack) begin
      tbl_req   <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (table_start) begin
      tbl_addr  <= word[5:0];
      tbl_wdata <= req_wdata;
    end
  end

  // handshake
  // a table access whose req fell before tbl_ack (cut off by apb_rst_n) ends
  // without ack, because the bridge would take a late ack as the answer to
  // its next request
  logic answer;

  assign answer = perform & ~table_start | tbl_req & tbl_ack & req_sync & ~armed;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      ack   <= 1'b0;
    end else begin
      armed <= ~req_sync | armed & ~perform;
      ack   <= answer | ack & req_sync;
    end
  end

  // response
  always_ff @(posedge gclk) begin
    if (perform & ~table_start) begin
      ack_err   <= refuse;
      ack_rdata <= (req_write | refuse) ? 32'd0 : read_value;
    end else if (tbl_req & tbl_ack) begin
      ack_err   <= 1'b0;
      ack_rdata <= tbl_write ? 32'd0 : tbl_rdata;
    end
  end

endmodule
