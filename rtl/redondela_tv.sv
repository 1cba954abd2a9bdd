module redondela_tv #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         hit_valid,
  output logic         hit_ready,
  input  logic [63:0]  hit_data,

  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  output logic         trk_valid,
  input  logic         trk_ready,
  output logic [127:0] trk_data,

  input  logic         byp_in_valid,
  input  logic [95:0]  byp_in_data,
  output logic         byp_out_valid,
  output logic [95:0]  byp_out_data
);

  // chains are stitched after placement
  assign scan_out = '0;

  // core reset
  logic core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // assertions judge only from the first reset on, since the reset synchronizer
  // starts in any state
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // configuration and events
  logic         cfg_enable;
  logic [15:0]  cfg_drift;
  logic [127:0] cfg_origin;
  logic [7:0]   cfg_orient;
  logic         block_idle;

  // table port
  logic         tbl_req;
  logic         tbl_write;
  logic [5:0]   tbl_addr;
  logic [31:0]  tbl_wdata;
  logic         tbl_ack;
  logic [31:0]  tbl_rdata;

  // ingress to time walk
  logic         frame_grant;
  logic         frame_open;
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

  // time walk to conversion
  logic         tw_valid;
  logic         tw_keep;
  logic         tw_last;
  logic [8:0]   tw_count;
  logic [1:0]   tw_chip;
  logic [7:0]   tw_col;
  logic [7:0]   tw_row;
  logic [19:0]  tw_time;
  logic         tw_busy;

  // conversion to frame store
  logic         pt_valid;
  logic         pt_keep;
  logic         pt_last;
  logic [8:0]   pt_count;
  logic [15:0]  pt_x;
  logic [15:0]  pt_y;
  logic [15:0]  pt_z;
  logic         cv_busy;

  // frame store and divider
  logic [2:0]   fs_free;
  logic         div_start;
  logic [23:0]  div_sum_x;
  logic [23:0]  div_sum_y;
  logic [23:0]  div_sum_z;
  logic [8:0]   div_points;
  logic         div_done;
  logic [15:0]  div_cx;
  logic [15:0]  div_cy;
  logic [15:0]  div_cz;
  logic         div_busy;
  logic         fs_busy;

  // frame store to moment unit
  logic         fr_ready;
  logic [8:0]   fr_points;
  logic [8:0]   fr_hits;
  logic [15:0]  fr_cx;
  logic [15:0]  fr_cy;
  logic [15:0]  fr_cz;
  logic         rd_start;
  logic         rd_en;
  logic [7:0]   rd_addr;
  logic         rd_valid;
  logic [47:0]  rd_point;
  logic         rd_done;

  // moment unit to eigensolver
  logic [7:0]   eig_remaining;
  logic         mo_valid;
  logic         mo_ready;
  logic [41:0]  mo_xx;
  logic [41:0]  mo_yy;
  logic [41:0]  mo_zz;
  logic [41:0]  mo_xy;
  logic [41:0]  mo_xz;
  logic [41:0]  mo_yz;
  logic [15:0]  mo_cx;
  logic [15:0]  mo_cy;
  logic [15:0]  mo_cz;
  logic [8:0]   mo_hits;
  logic         mo_last_acc;
  logic         mu_busy;

  // eigensolver to egress
  logic         eg_valid;
  logic         eg_ready;
  logic [15:0]  eg_cx;
  logic [15:0]  eg_cy;
  logic [15:0]  eg_cz;
  logic [15:0]  eg_ux;
  logic [15:0]  eg_uy;
  logic [15:0]  eg_uz;
  logic [8:0]   eg_hits;
  logic [5:0]   eg_exp;
  logic [7:0]   eg_trace;
  logic [7:0]   eg_lambda;
  logic         es_busy;
  logic         trk_sent;
  logic         tx_busy;

  // register crossing
  logic         req;
  logic         req_write;
  logic [11:0]  req_addr;
  logic [31:0]  req_wdata;
  logic         ack;
  logic         ack_err;
  logic [31:0]  ack_rdata;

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

  frame_store u_frame_store (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .pt_valid    (pt_valid),
    .pt_keep     (pt_keep),
    .pt_last     (pt_last),
    .pt_count    (pt_count),
    .pt_x        (pt_x),
    .pt_y        (pt_y),
    .pt_z        (pt_z),
    .frame_open  (frame_open),
    .frame_grant (frame_grant),
    .fs_free     (fs_free),
    .div_start   (div_start),
    .div_sum_x   (div_sum_x),
    .div_sum_y   (div_sum_y),
    .div_sum_z   (div_sum_z),
    .div_points  (div_points),
    .div_done    (div_done),
    .div_cx      (div_cx),
    .div_cy      (div_cy),
    .div_cz      (div_cz),
    .fr_ready    (fr_ready),
    .fr_points   (fr_points),
    .fr_hits     (fr_hits),
    .fr_cx       (fr_cx),
    .fr_cy       (fr_cy),
    .fr_cz       (fr_cz),
    .rd_start    (rd_start),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_valid    (rd_valid),
    .rd_point    (rd_point),
    .rd_done     (rd_done),
    .fs_busy     (fs_busy)
  );

  centroid_div u_centroid_div (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .start    (div_start),
    .sum_x    (div_sum_x),
    .sum_y    (div_sum_y),
    .sum_z    (div_sum_z),
    .points   (div_points),
    .done     (div_done),
    .cx       (div_cx),
    .cy       (div_cy),
    .cz       (div_cz),
    .div_busy (div_busy)
  );

  moment_unit u_moment_unit (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .fr_ready      (fr_ready),
    .fr_points     (fr_points),
    .fr_hits       (fr_hits),
    .fr_cx         (fr_cx),
    .fr_cy         (fr_cy),
    .fr_cz         (fr_cz),
    .rd_start      (rd_start),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_valid      (rd_valid),
    .rd_point      (rd_point),
    .rd_done       (rd_done),
    .eig_remaining (eig_remaining),
    .mo_valid      (mo_valid),
    .mo_ready      (mo_ready),
    .mo_xx         (mo_xx),
    .mo_yy         (mo_yy),
    .mo_zz         (mo_zz),
    .mo_xy         (mo_xy),
    .mo_xz         (mo_xz),
    .mo_yz         (mo_yz),
    .mo_cx         (mo_cx),
    .mo_cy         (mo_cy),
    .mo_cz         (mo_cz),
    .mo_hits       (mo_hits),
    .mo_last_acc   (mo_last_acc),
    .mu_busy       (mu_busy)
  );

  eigen_solver #(
    .LANES (LANES)
  ) u_eigen_solver (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .mo_valid      (mo_valid),
    .mo_ready      (mo_ready),
    .mo_xx         (mo_xx),
    .mo_yy         (mo_yy),
    .mo_zz         (mo_zz),
    .mo_xy         (mo_xy),
    .mo_xz         (mo_xz),
    .mo_yz         (mo_yz),
    .mo_cx         (mo_cx),
    .mo_cy         (mo_cy),
    .mo_cz         (mo_cz),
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

  track_egress u_track_egress (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .eg_valid  (eg_valid),
    .eg_ready  (eg_ready),
    .eg_cx     (eg_cx),
    .eg_cy     (eg_cy),
    .eg_cz     (eg_cz),
    .eg_ux     (eg_ux),
    .eg_uy     (eg_uy),
    .eg_uz     (eg_uz),
    .eg_hits   (eg_hits),
    .eg_exp    (eg_exp),
    .eg_trace  (eg_trace),
    .eg_lambda (eg_lambda),
    .trk_valid (trk_valid),
    .trk_ready (trk_ready),
    .trk_data  (trk_data),
    .trk_sent  (trk_sent),
    .tx_busy   (tx_busy)
  );

  bypass_pipe u_bypass_pipe (
    .clk           (clk),
    .scan_en       (scan_en),
    .byp_in_valid  (byp_in_valid),
    .byp_in_data   (byp_in_data),
    .byp_out_valid (byp_out_valid),
    .byp_out_data  (byp_out_data)
  );

  // idle: nothing in the datapath and no track waiting at the port
  assign block_idle = ~(ing_busy | ing_in_frame | tw_busy | cv_busy | fs_busy | div_busy
                        | mu_busy | es_busy | tx_busy);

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
    .ev_hit      (ing_valid),
    .ev_drop     (ing_valid & ~ing_keep),
    .ev_frame    (ing_valid & ing_last),
    .ev_track    (trk_sent)
  );

  // latency bound from the last second-moment accumulation to the track at the port,
  // checked on every frame whose window saw trk_ready high throughout
  localparam int LATENCY_BOUND = (LANES == 2) ? 160 : 128;
  localparam int BOUND_SLOTS = 4;

  logic [2:0] bound_count;
  logic [8:0] bound_age [BOUND_SLOTS];
  logic       bound_excused [BOUND_SLOTS];
  logic       bound_pop;
  logic [2:0] bound_push_slot;

  assign bound_pop = trk_valid & trk_ready & (bound_count != '0);
  assign bound_push_slot = bound_count - 3'(bound_pop);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bound_count <= '0;
      for (int slot = 0; slot < BOUND_SLOTS; slot++) begin
        bound_age[slot]     <= '0;
        bound_excused[slot] <= 1'b0;
      end
    end else begin
      if (bound_pop) begin
        assert (!checks_on || bound_excused[0] || bound_age[0] <= 9'(LATENCY_BOUND))
          else $error("track left %0d cycles after its last accumulation", bound_age[0]);
      end
      if (mo_last_acc) begin
        assert (!checks_on || bound_push_slot < 3'(BOUND_SLOTS)) else $error("more frames in flight than the checker holds");
      end
      for (int slot = 0; slot < BOUND_SLOTS; slot++) begin
        if (bound_pop && slot + 1 < BOUND_SLOTS) begin
          bound_age[slot]     <= bound_age[slot+1] + 9'(bound_age[slot+1] != '1);
          bound_excused[slot] <= bound_excused[slot+1] | ~trk_ready;
        end else begin
          bound_age[slot]     <= bound_age[slot] + 9'(bound_age[slot] != '1);
          bound_excused[slot] <= bound_excused[slot] | ~trk_ready;
        end
      end
      if (mo_last_acc && bound_push_slot < 3'(BOUND_SLOTS)) begin
        bound_age[bound_push_slot]     <= '0;
        bound_excused[bound_push_slot] <= ~trk_ready;
      end
      bound_count <= bound_count + 3'(mo_last_acc && bound_push_slot < 3'(BOUND_SLOTS)) - 3'(bound_pop);
    end
  end

endmodule
