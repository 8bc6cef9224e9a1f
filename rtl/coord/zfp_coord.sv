// Coordinator partition: scheduler, error reduction, reciprocal norm and output buffer.
module zfp_coord
  import zfp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_si,
  input  logic         ring_en,
  input  logic         ring_upd,
  output logic         ring_so,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,          // used once scan is inserted
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  output logic [1:0]   scan_out,

  output logic         stp_valid,
  output logic [1:0]   stp_op,
  output logic         stp_bank,
  output logic [2:0]   stp_layer,
  output logic [2:0]   stp_col,
  output logic         stp_zero,
  output logic         stp_halted,

  output logic         er_valid,
  output logic         er_kind,
  output logic [39:0]  er_data,

  input  logic [3:0]   ps_valid,
  input  logic [191:0] ps_data,

  input  logic         ob_valid,
  input  logic [6:0]   ob_addr,
  input  logic [63:0]  ob_data,

  output logic         od_valid,
  output logic         od_last,
  output logic [63:0]  od_data,
  input  logic         od_ready,

  input  logic [7:0]   cb_layers,
  output logic [1:0]   cb_release
);

  logic rst;
  logic ring_rst;

  assign scan_out = 2'b00;

  // RESETS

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

  // PORT INPUT REGISTERS

  logic        ob_valid_q;
  logic [6:0]  ob_addr_q;
  logic [63:0] ob_data_q;
  logic        od_ready_q;
  logic [7:0]  cb_layers_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ob_valid_q  <= 1'b0;
      od_ready_q  <= 1'b0;
      cb_layers_q <= '0;
    end else begin
      ob_valid_q  <= ob_valid;
      od_ready_q  <= od_ready;
      cb_layers_q <= cb_layers;
    end
  end

  always_ff @(posedge clk) begin
    ob_addr_q <= ob_addr;
    ob_data_q <= ob_data;
  end

  // REGISTER RING

  logic        reg_req;
  logic        reg_write;
  logic [13:0] reg_addr;
  logic [63:0] reg_wdata;
  logic [63:0] reg_rdata;
  logic        reg_err;

  zfp_ring_station #(
    .KIND (KIND_COORD)
  ) u_station (
    .ring_clk  (ring_clk),
    .ring_rst  (ring_rst),
    .ring_si   (ring_si),
    .ring_en   (ring_en),
    .ring_upd  (ring_upd),
    .ring_so   (ring_so),
    .clk       (clk),
    .rst       (rst),
    .index     (8'd0),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_err   (reg_err)
  );

  logic        running;
  logic        rb_last_step;
  logic        zero_event;
  logic        sat_event;
  logic [1:0]  halt_mode;
  logic [15:0] halt_count;
  logic        halt_after_rb;
  logic [16:0] rbs_since_write;

  logic             recip_busy;
  logic             recip_valid;
  logic             recip_bank;
  logic [2:0]       recip_layer;
  logic [P_W-1:0]   recip_p;
  logic [M_W-1:0]   recip_m;

  zfp_coord_registers u_registers (
    .clk             (clk),
    .rst             (rst),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err),
    .running         (running),
    .halted          (stp_halted),
    .rb_last_step    (rb_last_step),
    .zero_event      (zero_event),
    .zero_layer      (recip_layer),
    .sat_event       (sat_event),
    .halt_mode       (halt_mode),
    .halt_count      (halt_count),
    .halt_after_rb   (halt_after_rb),
    .rbs_since_write (rbs_since_write)
  );

  // SCHEDULER

  logic             step_tag;
  logic             diagonal;
  logic             norm_start;
  logic             norm_bank;
  logic [2:0]       norm_layer;
  logic             bcast;
  logic             claim;
  logic             claim_free;

  zfp_scheduler u_scheduler (
    .clk             (clk),
    .rst             (rst),
    .cb_layers       (cb_layers_q),
    .cb_release      (cb_release),
    .stp_valid       (stp_valid),
    .stp_op          (stp_op),
    .stp_bank        (stp_bank),
    .stp_layer       (stp_layer),
    .stp_col         (stp_col),
    .stp_zero        (stp_zero),
    .stp_halted      (stp_halted),
    .step_tag        (step_tag),
    .diagonal        (diagonal),
    .norm_start      (norm_start),
    .norm_bank       (norm_bank),
    .norm_layer      (norm_layer),
    .recip_busy      (recip_busy),
    .recip_valid     (recip_valid),
    .recip_bank      (recip_bank),
    .bcast           (bcast),
    .claim_free      (claim_free),
    .claim           (claim),
    .halt_mode       (halt_mode),
    .halt_count      (halt_count),
    .halt_after_rb   (halt_after_rb),
    .rbs_since_write (rbs_since_write),
    .running         (running),
    .rb_last_step    (rb_last_step)
  );

  // ERROR AND RECIPROCAL NORM

  logic [4*NL_W-1:0] norm_parts;
  logic [39:0]       bcast_data;

  zfp_reduce u_reduce (
    .clk        (clk),
    .rst        (rst),
    .ps_valid   (ps_valid),
    .ps_data    (ps_data),
    .norm_parts (norm_parts),
    .step_tag   (step_tag),
    .diagonal   (diagonal),
    .bcast      (bcast),
    .bcast_data (bcast_data),
    .er_valid   (er_valid),
    .er_kind    (er_kind),
    .er_data    (er_data),
    .sat_event  (sat_event)
  );

  zfp_recip u_recip (
    .clk          (clk),
    .rst          (rst),
    .start        (norm_start),
    .start_bank   (norm_bank),
    .start_layer  (norm_layer),
    .norm_parts   (norm_parts),
    .busy         (recip_busy),
    .result_valid (recip_valid),
    .result_bank  (recip_bank),
    .result_layer (recip_layer),
    .result_p     (recip_p),
    .result_m     (recip_m),
    .result_zero  (zero_event),
    .result_taken (bcast)
  );

  assign bcast_data = {15'd0, recip_bank, recip_layer, recip_p, recip_m};

  // OUTPUT BUFFER

  zfp_output_buffer u_output_buffer (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .claim      (claim),
    .claim_free (claim_free),
    .ob_valid   (ob_valid_q),
    .ob_addr    (ob_addr_q),
    .ob_data    (ob_data_q),
    .od_ready   (od_ready_q),
    .od_valid   (od_valid),
    .od_last    (od_last),
    .od_data    (od_data)
  );

endmodule
