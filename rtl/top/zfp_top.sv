// Hsinchu-ZFP top level: four lanes, the coordinator and the spine logic.
module zfp_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ch_valid,
  output logic        ch_ready,
  input  logic        ch_last,
  input  logic [47:0] ch_data,
  output logic        wt_valid,
  input  logic        wt_ready,
  output logic        wt_last,
  output logic [63:0] wt_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_si,
  input  logic        ring_en,
  input  logic        ring_upd,
  output logic        ring_so,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // RESETS

  logic rst;
  logic ring_rst;

  zfp_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  zfp_reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // SPINE SIGNALS

  logic [3:0]   chw_valid;
  logic [23:0]  chw_addr;
  logic [191:0] chw_data;
  logic [7:0]   cb_layers;
  logic [1:0]   cb_release;

  logic         stp_valid;
  logic [1:0]   stp_op;
  logic         stp_bank;
  logic [2:0]   stp_layer;
  logic [2:0]   stp_col;
  logic         stp_zero;
  logic         stp_halted;
  logic         er_valid;
  logic         er_kind;
  logic [39:0]  er_data;

  logic [3:0]   ps_valid;
  logic [191:0] ps_data;
  logic [3:0]   gt_valid;
  logic [63:0]  gt_data;

  logic         ob_valid;
  logic [6:0]   ob_addr;
  logic [63:0]  ob_data;
  logic         od_valid;
  logic         od_last;
  logic [63:0]  od_data;
  logic         od_ready;

  logic         frame_early;
  logic         frame_late;
  logic         rb_closed;
  logic         set_sent;

  // Ring order: top, lane 0, lane 1, coordinator, lane 2, lane 3.
  logic [5:0]   ring_link;    // serial output of each station in ring order

  assign ring_so = ring_link[5];

  // Scan chains are stitched after synthesis.
  assign scan_out = 2'b00;

  // SPINE

  zfp_channel_distribution u_channel (
    .clk         (clk),
    .rst         (rst),
    .ch_valid    (ch_valid),
    .ch_ready    (ch_ready),
    .ch_last     (ch_last),
    .ch_data     (ch_data),
    .chw_valid   (chw_valid),
    .chw_addr    (chw_addr),
    .chw_data    (chw_data),
    .cb_layers   (cb_layers),
    .cb_release  (cb_release),
    .frame_early (frame_early),
    .frame_late  (frame_late),
    .rb_closed   (rb_closed)
  );

  zfp_gather_assembly u_gather (
    .clk      (clk),
    .rst      (rst),
    .gt_valid (gt_valid),
    .gt_data  (gt_data),
    .ob_valid (ob_valid),
    .ob_addr  (ob_addr),
    .ob_data  (ob_data)
  );

  zfp_output_port u_output (
    .clk      (clk),
    .rst      (rst),
    .od_valid (od_valid),
    .od_last  (od_last),
    .od_data  (od_data),
    .od_ready (od_ready),
    .wt_valid (wt_valid),
    .wt_ready (wt_ready),
    .wt_last  (wt_last),
    .wt_data  (wt_data),
    .set_sent (set_sent)
  );

  zfp_top_registers u_registers (
    .clk         (clk),
    .rst         (rst),
    .ring_clk    (ring_clk),
    .ring_rst    (ring_rst),
    .ring_si     (ring_si),
    .ring_en     (ring_en),
    .ring_upd    (ring_upd),
    .ring_so     (ring_link[0]),
    .frame_early (frame_early),
    .frame_late  (frame_late),
    .rb_closed   (rb_closed),
    .set_sent    (set_sent)
  );

  // LANES

  zfp_lane u_lane0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_si    (ring_link[0]),
    .ring_en    (ring_en),
    .ring_upd   (ring_upd),
    .ring_so    (ring_link[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (2'b00),
    .scan_out   (),
    .lane_id    (2'd0),
    .chw_valid  (chw_valid[0]),
    .chw_addr   (chw_addr[5:0]),
    .chw_data   (chw_data[47:0]),
    .stp_valid  (stp_valid),
    .stp_op     (stp_op),
    .stp_bank   (stp_bank),
    .stp_layer  (stp_layer),
    .stp_col    (stp_col),
    .stp_zero   (stp_zero),
    .stp_halted (stp_halted),
    .er_valid   (er_valid),
    .er_kind    (er_kind),
    .er_data    (er_data),
    .ps_valid   (ps_valid[0]),
    .ps_data    (ps_data[47:0]),
    .gt_valid   (gt_valid[0]),
    .gt_data    (gt_data[15:0])
  );

  zfp_lane u_lane1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_si    (ring_link[1]),
    .ring_en    (ring_en),
    .ring_upd   (ring_upd),
    .ring_so    (ring_link[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (2'b00),
    .scan_out   (),
    .lane_id    (2'd1),
    .chw_valid  (chw_valid[1]),
    .chw_addr   (chw_addr[11:6]),
    .chw_data   (chw_data[95:48]),
    .stp_valid  (stp_valid),
    .stp_op     (stp_op),
    .stp_bank   (stp_bank),
    .stp_layer  (stp_layer),
    .stp_col    (stp_col),
    .stp_zero   (stp_zero),
    .stp_halted (stp_halted),
    .er_valid   (er_valid),
    .er_kind    (er_kind),
    .er_data    (er_data),
    .ps_valid   (ps_valid[1]),
    .ps_data    (ps_data[95:48]),
    .gt_valid   (gt_valid[1]),
    .gt_data    (gt_data[31:16])
  );

  zfp_lane u_lane2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_si    (ring_link[3]),
    .ring_en    (ring_en),
    .ring_upd   (ring_upd),
    .ring_so    (ring_link[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (2'b00),
    .scan_out   (),
    .lane_id    (2'd2),
    .chw_valid  (chw_valid[2]),
    .chw_addr   (chw_addr[17:12]),
    .chw_data   (chw_data[143:96]),
    .stp_valid  (stp_valid),
    .stp_op     (stp_op),
    .stp_bank   (stp_bank),
    .stp_layer  (stp_layer),
    .stp_col    (stp_col),
    .stp_zero   (stp_zero),
    .stp_halted (stp_halted),
    .er_valid   (er_valid),
    .er_kind    (er_kind),
    .er_data    (er_data),
    .ps_valid   (ps_valid[2]),
    .ps_data    (ps_data[143:96]),
    .gt_valid   (gt_valid[2]),
    .gt_data    (gt_data[47:32])
  );

  zfp_lane u_lane3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_si    (ring_link[4]),
    .ring_en    (ring_en),
    .ring_upd   (ring_upd),
    .ring_so    (ring_link[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (2'b00),
    .scan_out   (),
    .lane_id    (2'd3),
    .chw_valid  (chw_valid[3]),
    .chw_addr   (chw_addr[23:18]),
    .chw_data   (chw_data[191:144]),
    .stp_valid  (stp_valid),
    .stp_op     (stp_op),
    .stp_bank   (stp_bank),
    .stp_layer  (stp_layer),
    .stp_col    (stp_col),
    .stp_zero   (stp_zero),
    .stp_halted (stp_halted),
    .er_valid   (er_valid),
    .er_kind    (er_kind),
    .er_data    (er_data),
    .ps_valid   (ps_valid[3]),
    .ps_data    (ps_data[191:144]),
    .gt_valid   (gt_valid[3]),
    .gt_data    (gt_data[63:48])
  );

  // COORDINATOR

  zfp_coord u_coord (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_si    (ring_link[2]),
    .ring_en    (ring_en),
    .ring_upd   (ring_upd),
    .ring_so    (ring_link[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (2'b00),
    .scan_out   (),
    .stp_valid  (stp_valid),
    .stp_op     (stp_op),
    .stp_bank   (stp_bank),
    .stp_layer  (stp_layer),
    .stp_col    (stp_col),
    .stp_zero   (stp_zero),
    .stp_halted (stp_halted),
    .er_valid   (er_valid),
    .er_kind    (er_kind),
    .er_data    (er_data),
    .ps_valid   (ps_valid),
    .ps_data    (ps_data),
    .ob_valid   (ob_valid),
    .ob_addr    (ob_addr),
    .ob_data    (ob_data),
    .od_valid   (od_valid),
    .od_last    (od_last),
    .od_data    (od_data),
    .od_ready   (od_ready),
    .cb_layers  (cb_layers),
    .cb_release (cb_release)
  );

endmodule
