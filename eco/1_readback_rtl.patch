diff -ruN a/rtl/common/zfp_pkg.sv b/rtl/common/zfp_pkg.sv
--- a/rtl/common/zfp_pkg.sv	2026-12-21 13:45:59.480968038 +0000
+++ b/rtl/common/zfp_pkg.sv	2026-12-21 14:13:48.995735845 +0000
@@ -61,6 +61,9 @@
   localparam logic [13:0] REG_HALT_COUNT   = 14'h0011;  // coordinator
   localparam logic [13:0] REG_COORD_STATUS = 14'h0012;  // coordinator
   localparam logic [13:0] REG_RB_DONE      = 14'h0013;  // coordinator
+  localparam logic [13:0] REG_READBACK_ADDR     = 14'h0020;  // lane
+  localparam logic [13:0] REG_READBACK_DATA     = 14'h0021;  // lane
+  localparam logic [13:0] REG_READBACK_POSITION = 14'h0022;  // lane
 
   localparam logic [63:0] ID_BASE = 64'h5A46_5000_0000_0100;
 
diff -ruN a/rtl/lane/zfp_lane.sv b/rtl/lane/zfp_lane.sv
--- a/rtl/lane/zfp_lane.sv	2026-12-21 13:50:44.662950883 +0000
+++ b/rtl/lane/zfp_lane.sv	2026-12-21 14:18:39.934913258 +0000
@@ -126,6 +126,7 @@
 
   // STORES
 
+  logic        store_hold;
   logic        res_ren;
   logic [5:0]  res_raddr;
   logic [63:0] res_rdata;
@@ -136,9 +137,14 @@
   logic [5:0]  ch_raddr;
   logic [63:0] ch_rdata;
 
+  // Reset also holds the enables off, so the first edge after scan shift
+  // cannot act on shifted enable flops. In test mode the reset follows rst_n,
+  // which is held low across the fall of scan_en until those flops clear.
+  assign store_hold = scan_en || rst;
+
   zfp_rf64x64 u_residual (
     .clk     (clk),
-    .scan_en (scan_en),
+    .scan_en (store_hold),
     .ren     (res_ren),
     .raddr   (res_raddr),
     .rdata   (res_rdata),
@@ -149,7 +155,7 @@
 
   zfp_rf64x64 u_channel (
     .clk     (clk),
-    .scan_en (scan_en),
+    .scan_en (store_hold),
     .ren     (ch_ren),
     .raddr   (ch_raddr),
     .rdata   (ch_rdata),
@@ -181,46 +187,63 @@
   logic [4:0]     update_shift;
   logic           update_even;
   logic           update_odd;
+  logic           command_step;
+  logic           command_bank;
+  logic [2:0]     command_layer;
+  logic [2:0]     command_column;
+  logic           command_zero;
+  logic           fetch_channel;
+  logic           fetch_residual;
+  logic [5:0]     fetch_address;
 
   zfp_lane_control u_control (
-    .clk           (clk),
-    .rst           (rst),
-    .stp_valid     (stp_valid),
-    .stp_op        (stp_op),
-    .stp_bank      (stp_bank),
-    .stp_layer     (stp_layer),
-    .stp_col       (stp_col),
-    .stp_zero      (stp_zero),
-    .res_ren       (res_ren),
-    .res_raddr     (res_raddr),
-    .res_wen       (res_wen),
-    .res_waddr     (res_waddr),
-    .res_rdata     (res_rdata),
-    .ch_ren        (ch_ren),
-    .ch_raddr      (ch_raddr),
-    .rnorm_bank    (rnorm_bank),
-    .rnorm_layer   (rnorm_layer),
-    .rnorm_p       (rnorm_p),
-    .norm_go       (norm_go),
-    .norm_bank     (norm_bank),
-    .norm_layer    (norm_layer),
-    .step_zero     (step_zero),
-    .step_k0       (step_k0),
-    .ip_select     (ip_select),
-    .ip_first      (ip_first),
-    .ip_last       (ip_last),
-    .delay_write   (delay_write),
-    .delay_read    (delay_read),
-    .gain_load     (gain_load),
-    .gain_select   (gain_select),
-    .gain_write    (gain_write),
-    .update_select (update_select),
-    .update_shift  (update_shift),
-    .update_even   (update_even),
-    .update_odd    (update_odd),
-    .busy          (step_busy),
-    .gt_valid      (gt_valid),
-    .gt_data       (gt_data)
+    .clk            (clk),
+    .rst            (rst),
+    .stp_valid      (stp_valid),
+    .stp_op         (stp_op),
+    .stp_bank       (stp_bank),
+    .stp_layer      (stp_layer),
+    .stp_col        (stp_col),
+    .stp_zero       (stp_zero),
+    .command_step   (command_step),
+    .command_bank   (command_bank),
+    .command_layer  (command_layer),
+    .command_column (command_column),
+    .command_zero   (command_zero),
+    .halted         (halted),
+    .fetch_channel  (fetch_channel),
+    .fetch_residual (fetch_residual),
+    .fetch_address  (fetch_address),
+    .res_ren        (res_ren),
+    .res_raddr      (res_raddr),
+    .res_wen        (res_wen),
+    .res_waddr      (res_waddr),
+    .res_rdata      (res_rdata),
+    .ch_ren         (ch_ren),
+    .ch_raddr       (ch_raddr),
+    .rnorm_bank     (rnorm_bank),
+    .rnorm_layer    (rnorm_layer),
+    .rnorm_p        (rnorm_p),
+    .norm_go        (norm_go),
+    .norm_bank      (norm_bank),
+    .norm_layer     (norm_layer),
+    .step_zero      (step_zero),
+    .step_k0        (step_k0),
+    .ip_select      (ip_select),
+    .ip_first       (ip_first),
+    .ip_last        (ip_last),
+    .delay_write    (delay_write),
+    .delay_read     (delay_read),
+    .gain_load      (gain_load),
+    .gain_select    (gain_select),
+    .gain_write     (gain_write),
+    .update_select  (update_select),
+    .update_shift   (update_shift),
+    .update_even    (update_even),
+    .update_odd     (update_odd),
+    .busy           (step_busy),
+    .gt_valid       (gt_valid),
+    .gt_data        (gt_data)
   );
 
   // NORMS
@@ -340,6 +363,9 @@
   logic [DATA_W-1:0] reg_wdata;
   logic [DATA_W-1:0] reg_rdata;
   logic              reg_err;
+  logic              readback_hit;
+  logic [DATA_W-1:0] readback_rdata;
+  logic              readback_err;
 
   always_ff @(posedge clk) begin
     lane_index <= lane_id;
@@ -364,15 +390,47 @@
   );
 
   zfp_lane_registers u_registers (
-    .clk       (clk),
-    .rst       (rst),
-    .reg_req   (reg_req),
-    .reg_write (reg_write),
-    .reg_addr  (reg_addr),
-    .reg_wdata (reg_wdata),
-    .reg_rdata (reg_rdata),
-    .reg_err   (reg_err),
-    .sat_set   (sat_set)
+    .clk            (clk),
+    .rst            (rst),
+    .reg_req        (reg_req),
+    .reg_write      (reg_write),
+    .reg_addr       (reg_addr),
+    .reg_wdata      (reg_wdata),
+    .reg_rdata      (reg_rdata),
+    .reg_err        (reg_err),
+    .sat_set        (sat_set),
+    .readback_hit   (readback_hit),
+    .readback_rdata (readback_rdata),
+    .readback_err   (readback_err)
+  );
+
+  // READ-BACK
+
+  zfp_lane_readback u_readback (
+    .clk            (clk),
+    .rst            (rst),
+    .halted         (halted),
+    .reg_req        (reg_req),
+    .reg_write      (reg_write),
+    .reg_addr       (reg_addr),
+    .reg_wdata      (reg_wdata),
+    .hit            (readback_hit),
+    .rdata          (readback_rdata),
+    .err            (readback_err),
+    .command_step   (command_step),
+    .command_bank   (command_bank),
+    .command_layer  (command_layer),
+    .command_column (command_column),
+    .command_zero   (command_zero),
+    .fetch_channel  (fetch_channel),
+    .fetch_residual (fetch_residual),
+    .fetch_address  (fetch_address),
+    .ch_ren         (ch_ren),
+    .ch_raddr       (ch_raddr),
+    .ch_wen         (chw_valid_q),
+    .ch_waddr       (chw_addr_q),
+    .ch_rdata       (ch_rdata),
+    .res_rdata      (res_rdata)
   );
 
 endmodule
diff -ruN a/rtl/lane/zfp_lane_control.sv b/rtl/lane/zfp_lane_control.sv
--- a/rtl/lane/zfp_lane_control.sv	2026-12-21 13:45:59.481369312 +0000
+++ b/rtl/lane/zfp_lane_control.sv	2026-12-21 14:14:00.714901352 +0000
@@ -13,6 +13,19 @@
   input  logic [2:0]  stp_col,
   input  logic        stp_zero,
 
+  // registered command, for the read-back position
+  output logic        command_step,
+  output logic        command_bank,
+  output logic [2:0]  command_layer,
+  output logic [2:0]  command_column,
+  output logic        command_zero,
+
+  // read-back fetch, while halted
+  input  logic        halted,
+  input  logic        fetch_channel,
+  input  logic        fetch_residual,
+  input  logic [5:0]  fetch_address,
+
   // residual store
   output logic        res_ren,
   output logic [5:0]  res_raddr,
@@ -103,6 +116,12 @@
   assign norm_bank    = cmd_bank;
   assign norm_layer   = cmd_layer;
 
+  assign command_step   = step_start;
+  assign command_bank   = cmd_bank;
+  assign command_layer  = cmd_layer;
+  assign command_column = cmd_col;
+  assign command_zero   = cmd_zero;
+
   // STEP PIPELINE
 
   // step_pipe[n] is high in the cycle before edge S+2+n
@@ -233,10 +252,12 @@
     if (rst) begin
       res_ren <= 1'b0;
     end else begin
-      res_ren <= pin_step || step_next_read || gather_start || gather_next_read;
+      res_ren <= pin_step || step_next_read || gather_start || gather_next_read || fetch_residual;
     end
   end
 
+  // The read-back takes the hold arm while halted, last in priority, so the
+  // step address from the pins keeps its single stage before the register.
   always_ff @(posedge clk) begin
     if (pin_step) begin
       res_raddr <= {stp_bank, stp_col, 2'd0};
@@ -246,6 +267,8 @@
       res_raddr <= {cmd_bank, cmd_col, 2'd0};
     end else if (gather_next_read) begin
       res_raddr <= {gather_bank, gather_col, gather_next_pair};
+    end else if (halted) begin
+      res_raddr <= fetch_address;
     end
   end
 
@@ -255,7 +278,7 @@
     if (rst) begin
       ch_ren <= 1'b0;
     end else begin
-      ch_ren <= (pin_step && pin_k0) || (step_next_read && step_k0);
+      ch_ren <= (pin_step && pin_k0) || (step_next_read && step_k0) || fetch_channel;
     end
   end
 
@@ -264,6 +287,8 @@
       ch_raddr <= {stp_bank, stp_layer, 2'd0};
     end else if (step_next_read) begin
       ch_raddr <= {step_bank, step_layer, step_next_pair};
+    end else if (halted) begin
+      ch_raddr <= fetch_address;
     end
   end
 
diff -ruN a/rtl/lane/zfp_lane_readback.sv b/rtl/lane/zfp_lane_readback.sv
--- a/rtl/lane/zfp_lane_readback.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/lane/zfp_lane_readback.sv	2026-12-21 14:13:54.229480907 +0000
@@ -0,0 +1,162 @@
+// Read-back of the lane's channel and residual stores while the scheduler is halted.
+module zfp_lane_readback
+  import zfp_pkg::*;
+(
+  input  logic              clk,
+  input  logic              rst,
+  input  logic              halted,
+
+  // register port
+  input  logic              reg_req,
+  input  logic              reg_write,
+  input  logic [ADDR_W-1:0] reg_addr,
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic [DATA_W-1:0] reg_wdata,      // bits 63:7 are not defined in any read-back register
+  /* verilator lint_on UNUSEDSIGNAL */
+  output logic              hit,
+  output logic [DATA_W-1:0] rdata,
+  output logic              err,
+
+  // registered step command
+  input  logic              command_step,
+  input  logic              command_bank,
+  input  logic [2:0]        command_layer,
+  input  logic [2:0]        command_column,
+  input  logic              command_zero,
+
+  // store ports
+  output logic              fetch_channel,  // OR term of ch_ren
+  output logic              fetch_residual, // OR term of res_ren
+  output logic [5:0]        fetch_address,
+  input  logic              ch_ren,
+  input  logic [5:0]        ch_raddr,
+  input  logic              ch_wen,
+  input  logic [5:0]        ch_waddr,
+  input  logic [63:0]       ch_rdata,
+  input  logic [63:0]       res_rdata
+);
+
+  logic [6:0]  address;
+  logic [63:0] copy;
+  logic        copy_valid;
+  logic        fetch_read;      // F to F+1
+  logic        fetch_capture;   // F+1 to F+2
+  logic        position_valid;
+  logic        position_bank;
+  logic [2:0]  position_layer;
+  logic [2:0]  position_column;
+  logic [7:0]  position_step;
+
+  // DECODE
+
+  logic hit_address;
+  logic hit_data;
+  logic hit_position;
+  logic word_ready;
+  logic address_write;
+  logic word_taken;
+  logic restart;
+
+  assign hit_address  = reg_addr == REG_READBACK_ADDR;
+  assign hit_data     = reg_addr == REG_READBACK_DATA;
+  assign hit_position = reg_addr == REG_READBACK_POSITION;
+  assign hit          = hit_address || hit_data || hit_position;
+  assign word_ready   = halted && copy_valid;
+
+  assign address_write = reg_req && reg_write && hit_address;
+  assign word_taken    = reg_req && !reg_write && hit_data && word_ready;
+  assign restart       = address_write || word_taken || !halted;
+
+  // The station returns 0 on err, so the copy needs no gate here.
+  always_comb begin
+    rdata = '0;
+    err   = 1'b0;
+    if (hit_address) begin
+      rdata = DATA_W'(address);
+    end else if (hit_data) begin
+      rdata = copy;
+      err   = reg_write || !word_ready;
+    end else if (hit_position) begin
+      rdata = DATA_W'({position_valid, position_bank, position_layer, position_column, position_step});
+      err   = reg_write;
+    end
+  end
+
+  // ADDRESS
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      address <= '0;
+    end else if (address_write) begin
+      address <= reg_wdata[6:0];
+    end else if (word_taken) begin
+      address <= address + 7'd1;
+    end
+  end
+
+  // FETCH
+
+  // The start term is formed from registers only, because it joins the
+  // stores' read-enable registers, whose other terms come late from the pins.
+  logic fetch_start;
+  logic collision;
+
+  assign fetch_start    = halted && !copy_valid && !fetch_read && !fetch_capture;
+  assign fetch_channel  = fetch_start && !address[6];
+  assign fetch_residual = fetch_start && address[6];
+  assign fetch_address  = address[5:0];
+
+  // The macro samples its read and write pins at the same edge, and a read of
+  // the word being written returns undefined data. The compare takes the
+  // registers at those pins, and a hit drops the capture and fetches again.
+  assign collision = ch_ren && ch_wen && ch_raddr == ch_waddr;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      fetch_read    <= 1'b0;
+      fetch_capture <= 1'b0;
+      copy_valid    <= 1'b0;
+    end else begin
+      fetch_read    <= fetch_start && !restart;
+      fetch_capture <= fetch_read && !restart && !collision;
+      if (restart) begin
+        copy_valid <= 1'b0;
+      end else if (fetch_capture) begin
+        copy_valid <= 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (fetch_capture && !restart) begin
+      copy <= address[6] ? res_rdata : ch_rdata;
+    end
+  end
+
+  // POSITION
+
+  logic rb_first_step;
+
+  assign rb_first_step = command_zero && command_layer == 3'd0 && command_column == 3'd0;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      position_valid  <= 1'b0;
+      position_bank   <= 1'b0;
+      position_layer  <= '0;
+      position_column <= '0;
+      position_step   <= '0;
+    end else if (command_step) begin
+      position_valid  <= 1'b1;
+      position_bank   <= command_bank;
+      position_layer  <= command_layer;
+      position_column <= command_column;
+      if (rb_first_step) begin
+        position_step <= '0;
+      end else if (position_step != 8'hFF) begin
+        position_step <= position_step + 8'd1;
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/lane/zfp_lane_registers.sv b/rtl/lane/zfp_lane_registers.sv
--- a/rtl/lane/zfp_lane_registers.sv	2026-12-21 13:45:59.481369312 +0000
+++ b/rtl/lane/zfp_lane_registers.sv	2026-12-21 14:14:05.586998561 +0000
@@ -10,15 +10,18 @@
   input  logic [DATA_W-1:0] reg_wdata,
   output logic [DATA_W-1:0] reg_rdata,
   output logic              reg_err,
-  input  logic              sat_set
+  input  logic              sat_set,
+  input  logic              readback_hit,
+  input  logic [DATA_W-1:0] readback_rdata,   // 0 unless readback_hit
+  input  logic              readback_err
 );
 
   logic status_sat;
   logic hit_status;
 
   assign hit_status = reg_addr == REG_STATUS;
-  assign reg_rdata  = hit_status ? DATA_W'(status_sat) : '0;
-  assign reg_err    = !hit_status;
+  assign reg_rdata  = hit_status ? DATA_W'(status_sat) : readback_rdata;
+  assign reg_err    = !hit_status && (!readback_hit || readback_err);
 
   // A new saturation in the same cycle as the clear wins, so it is not lost.
   always_ff @(posedge clk) begin
diff -ruN a/designs/zfp_coord.json b/designs/zfp_coord.json
--- a/designs/zfp_coord.json	2026-12-21 13:45:59.476153112 +0000
+++ b/designs/zfp_coord.json	2026-12-21 14:14:14.118918325 +0000
@@ -50,6 +50,7 @@
       "rtl/lane/zfp_inner_product.sv",
       "rtl/lane/zfp_update_lane.sv",
       "rtl/lane/zfp_residual_delay.sv",
+      "rtl/lane/zfp_lane_readback.sv",
       "rtl/lane/zfp_lane_registers.sv",
       "rtl/lane/zfp_lane.sv",
       "rtl/top/zfp_channel_distribution.sv",
diff -ruN a/designs/zfp_lane.json b/designs/zfp_lane.json
--- a/designs/zfp_lane.json	2026-12-21 13:45:59.476389500 +0000
+++ b/designs/zfp_lane.json	2026-12-21 14:14:13.774089703 +0000
@@ -14,6 +14,7 @@
     "rtl/lane/zfp_inner_product.sv",
     "rtl/lane/zfp_update_lane.sv",
     "rtl/lane/zfp_residual_delay.sv",
+    "rtl/lane/zfp_lane_readback.sv",
     "rtl/lane/zfp_lane_registers.sv",
     "rtl/lane/zfp_lane.sv"
   ],
diff -ruN a/designs/zfp_top.json b/designs/zfp_top.json
--- a/designs/zfp_top.json	2026-12-21 13:45:59.476389500 +0000
+++ b/designs/zfp_top.json	2026-12-21 14:14:13.930888116 +0000
@@ -15,6 +15,7 @@
     "rtl/lane/zfp_inner_product.sv",
     "rtl/lane/zfp_update_lane.sv",
     "rtl/lane/zfp_residual_delay.sv",
+    "rtl/lane/zfp_lane_readback.sv",
     "rtl/lane/zfp_lane_registers.sv",
     "rtl/lane/zfp_lane.sv",
     "rtl/coord/zfp_reduce.sv",
