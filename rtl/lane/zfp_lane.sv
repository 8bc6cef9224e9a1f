// Lane partition: eight antennas of the channel and of every weight column.
module zfp_lane
  import zfp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_si,
  input  logic        ring_en,
  input  logic        ring_upd,
  output logic        ring_so,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic [1:0]  lane_id,
  input  logic        chw_valid,
  input  logic [5:0]  chw_addr,
  input  logic [47:0] chw_data,
  input  logic        stp_valid,
  input  logic [1:0]  stp_op,
  input  logic        stp_bank,
  input  logic [2:0]  stp_layer,
  input  logic [2:0]  stp_col,
  input  logic        stp_zero,
  input  logic        stp_halted,
  input  logic        er_valid,
  input  logic        er_kind,
  input  logic [39:0] er_data,
  output logic        ps_valid,
  output logic [47:0] ps_data,
  output logic        gt_valid,
  output logic [15:0] gt_data
);

  // Scan is stitched after synthesis.
  assign scan_out = 2'b00;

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

  // CLOCK GATE

  logic halted;
  logic step_busy;
  logic gate_enable;
  logic gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      halted      <= 1'b0;
      gate_enable <= 1'b1;
    end else begin
      halted      <= stp_halted;
      gate_enable <= !halted || step_busy;
    end
  end

  zfp_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // CHANNEL WRITE

  logic        chw_valid_q;
  logic [5:0]  chw_addr_q;
  logic [47:0] chw_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      chw_valid_q <= 1'b0;
    end else begin
      chw_valid_q <= chw_valid;
    end
  end

  always_ff @(posedge clk) begin
    chw_addr_q <= chw_addr;
    chw_data_q <= chw_data;
  end

  // BROADCAST

  logic [2*E_W-1:0] error_re;     // copy for the real products
  logic [2*E_W-1:0] error_im;     // copy for the imaginary products
  logic             rnorm_valid;
  logic [24:0]      rnorm_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      rnorm_valid <= 1'b0;
    end else begin
      rnorm_valid <= er_valid && er_kind == ER_RNORM;
    end
  end

  always_ff @(posedge clk) begin
    if (er_valid && er_kind == ER_ERROR) begin
      error_re <= er_data;
      error_im <= er_data;
    end
    if (er_valid && er_kind == ER_RNORM) begin
      rnorm_data <= er_data[24:0];
    end
  end

  // STORES

  logic        res_ren;
  logic [5:0]  res_raddr;
  logic [63:0] res_rdata;
  logic        res_wen;
  logic [5:0]  res_waddr;
  logic [63:0] res_wdata;
  logic        ch_ren;
  logic [5:0]  ch_raddr;
  logic [63:0] ch_rdata;

  zfp_rf64x64 u_residual (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (res_ren),
    .raddr   (res_raddr),
    .rdata   (res_rdata),
    .wen     (res_wen),
    .waddr   (res_waddr),
    .wdata   (res_wdata)
  );

  zfp_rf64x64 u_channel (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (ch_ren),
    .raddr   (ch_raddr),
    .rdata   (ch_rdata),
    .wen     (chw_valid_q),
    .waddr   (chw_addr_q),
    .wdata   ({16'd0, chw_data_q})
  );

  // CONTROL

  logic           rnorm_bank;
  logic [2:0]     rnorm_layer;
  logic [M_W-1:0] rnorm_m;
  logic [P_W-1:0] rnorm_p;
  logic           norm_go;
  logic           norm_bank;
  logic [2:0]     norm_layer;
  logic           step_zero;
  logic           step_k0;
  logic [7:0]     ip_select;
  logic           ip_first;
  logic           ip_last;
  logic           delay_write;
  logic           delay_read;
  logic           gain_load;
  logic [7:0]     gain_select;
  logic [7:0]     gain_write;
  logic [7:0]     update_select;
  logic [4:0]     update_shift;
  logic           update_even;
  logic           update_odd;

  zfp_lane_control u_control (
    .clk           (clk),
    .rst           (rst),
    .stp_valid     (stp_valid),
    .stp_op        (stp_op),
    .stp_bank      (stp_bank),
    .stp_layer     (stp_layer),
    .stp_col       (stp_col),
    .stp_zero      (stp_zero),
    .res_ren       (res_ren),
    .res_raddr     (res_raddr),
    .res_wen       (res_wen),
    .res_waddr     (res_waddr),
    .res_rdata     (res_rdata),
    .ch_ren        (ch_ren),
    .ch_raddr      (ch_raddr),
    .rnorm_bank    (rnorm_bank),
    .rnorm_layer   (rnorm_layer),
    .rnorm_p       (rnorm_p),
    .norm_go       (norm_go),
    .norm_bank     (norm_bank),
    .norm_layer    (norm_layer),
    .step_zero     (step_zero),
    .step_k0       (step_k0),
    .ip_select     (ip_select),
    .ip_first      (ip_first),
    .ip_last       (ip_last),
    .delay_write   (delay_write),
    .delay_read    (delay_read),
    .gain_load     (gain_load),
    .gain_select   (gain_select),
    .gain_write    (gain_write),
    .update_select (update_select),
    .update_shift  (update_shift),
    .update_even   (update_even),
    .update_odd    (update_odd),
    .busy          (step_busy),
    .gt_valid      (gt_valid),
    .gt_data       (gt_data)
  );

  // NORMS

  logic [NL_W-1:0] lane_norm;

  zfp_norm_accumulator u_norm (
    .clk        (clk),
    .rst        (rst),
    .word_valid (chw_valid_q),
    .word_addr  (chw_addr_q),
    .word_data  (chw_data_q),
    .read_bank  (norm_bank),
    .read_layer (norm_layer),
    .norm       (lane_norm)
  );

  zfp_rnorm_table u_rnorm (
    .clk        (clk),
    .write      (rnorm_valid),
    .write_data (rnorm_data),
    .read_bank  (rnorm_bank),
    .read_layer (rnorm_layer),
    .m          (rnorm_m),
    .p          (rnorm_p)
  );

  // STEP DATAPATH

  logic [63:0]        vector_word;
  logic [8*2*H_W-1:0] h_all;
  logic [8*2*G_W-1:0] gains;
  logic [2*PS_W-1:0]  partial_sum;
  logic [31:0]        delayed_pair;
  logic               update_clip;
  logic               sat_set;

  assign vector_word = step_zero ? '0 : res_rdata;

  zfp_inner_product u_inner (
    .clk          (gclk),
    .vector_word  (vector_word),
    .channel_word (ch_rdata[47:0]),
    .k0           (step_k0),
    .select       (ip_select),
    .first        (ip_first),
    .h_all        (h_all),
    .partial_sum  (partial_sum)
  );

  zfp_gain_unit u_gain (
    .clk    (gclk),
    .h_all  (h_all),
    .load   (gain_load),
    .m      (rnorm_m),
    .kg_in  (rnorm_p[P_W-1:1]),
    .select (gain_select),
    .write  (gain_write),
    .gains  (gains)
  );

  zfp_residual_delay u_delay (
    .clk         (gclk),
    .rst         (rst),
    .write       (delay_write),
    .word_in     (vector_word),
    .read        (delay_read),
    .antenna_out (delayed_pair)
  );

  zfp_update_lane u_update (
    .clk          (gclk),
    .gains        (gains),
    .error_for_re (error_re),
    .error_for_im (error_im),
    .shift        (update_shift),
    .select       (update_select),
    .vector_pair  (delayed_pair),
    .write_data   (res_wdata),
    .clip         (update_clip)
  );

  // A saturation is registered on the free-running clock, so the flag drops
  // again even when the step clock stops right after the last update.
  always_ff @(posedge clk) begin
    if (rst) begin
      sat_set <= 1'b0;
    end else begin
      sat_set <= (update_even || update_odd) && update_clip;
    end
  end

  // PARTIAL SUM AND NORM OUT

  always_ff @(posedge clk) begin
    if (rst) begin
      ps_valid <= 1'b0;
    end else begin
      ps_valid <= ip_last || norm_go;
    end
  end

  always_ff @(posedge clk) begin
    if (ip_last) begin
      ps_data <= partial_sum;
    end else if (norm_go) begin
      ps_data <= 48'(lane_norm);
    end
  end

  // REGISTER RING

  logic [1:0]        lane_index;
  logic              reg_req;
  logic              reg_write;
  logic [ADDR_W-1:0] reg_addr;
  logic [DATA_W-1:0] reg_wdata;
  logic [DATA_W-1:0] reg_rdata;
  logic              reg_err;

  always_ff @(posedge clk) begin
    lane_index <= lane_id;
  end

  zfp_ring_station #(.KIND(KIND_LANE)) u_station (
    .ring_clk  (ring_clk),
    .ring_rst  (ring_rst),
    .ring_si   (ring_si),
    .ring_en   (ring_en),
    .ring_upd  (ring_upd),
    .ring_so   (ring_so),
    .clk       (clk),
    .rst       (rst),
    .index     ({6'd0, lane_index}),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_err   (reg_err)
  );

  zfp_lane_registers u_registers (
    .clk       (clk),
    .rst       (rst),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_err   (reg_err),
    .sat_set   (sat_set)
  );

endmodule
