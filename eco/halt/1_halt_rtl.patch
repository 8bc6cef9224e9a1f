diff -ruN a/rtl/common/zfp_ring_station.sv b/rtl/common/zfp_ring_station.sv
--- a/rtl/common/zfp_ring_station.sv	2026-12-22 03:21:40.678941581 +0000
+++ b/rtl/common/zfp_ring_station.sv	2026-12-22 03:21:48.661689345 +0000
@@ -2,7 +2,8 @@
 module zfp_ring_station
   import zfp_pkg::*;
 #(
-  parameter logic [7:0] KIND = 8'd0
+  parameter logic [7:0]  KIND     = 8'd0,
+  parameter logic [15:0] REVISION = ID_BASE[15:0]   // the ID's bits 15:0
 ) (
   input  logic        ring_clk,
   input  logic        ring_rst,
@@ -131,7 +132,7 @@
     .q   (req_main)
   );
 
-  assign id_value  = ID_BASE | ({56'd0, KIND} << 24) | ({56'd0, index} << 16);
+  assign id_value  = {ID_BASE[63:16], REVISION} | ({56'd0, KIND} << 24) | ({56'd0, index} << 16);
   assign op_valid  = held_op == RING_READ || held_op == RING_WRITE;
   assign perform   = req_main && !ack && armed && !rst;
   assign local_hit = held_addr == REG_ID || held_addr == REG_SCRATCH;
diff -ruN a/rtl/coord/zfp_coord.sv b/rtl/coord/zfp_coord.sv
--- a/rtl/coord/zfp_coord.sv	2026-12-22 03:21:40.679133251 +0000
+++ b/rtl/coord/zfp_coord.sv	2026-12-22 03:21:48.661478009 +0000
@@ -101,7 +101,8 @@
   logic        reg_err;
 
   zfp_ring_station #(
-    .KIND (KIND_COORD)
+    .KIND     (KIND_COORD),
+    .REVISION (16'h0101)
   ) u_station (
     .ring_clk  (ring_clk),
     .ring_rst  (ring_rst),
@@ -128,6 +129,8 @@
   logic [15:0] halt_count;
   logic        halt_after_rb;
   logic [16:0] rbs_since_write;
+  logic        halt_on_error;
+  logic        error_stop;
 
   logic             recip_busy;
   logic             recip_valid;
@@ -152,6 +155,8 @@
     .zero_layer      (recip_layer),
     .sat_event       (sat_event),
     .halt_mode       (halt_mode),
+    .halt_on_error   (halt_on_error),
+    .error_stop      (error_stop),
     .halt_count      (halt_count),
     .halt_after_rb   (halt_after_rb),
     .rbs_since_write (rbs_since_write)
@@ -195,6 +200,8 @@
     .halt_count      (halt_count),
     .halt_after_rb   (halt_after_rb),
     .rbs_since_write (rbs_since_write),
+    .halt_on_error   (halt_on_error),
+    .error_stop      (error_stop),
     .running         (running),
     .rb_last_step    (rb_last_step)
   );
diff -ruN a/rtl/coord/zfp_coord_registers.sv b/rtl/coord/zfp_coord_registers.sv
--- a/rtl/coord/zfp_coord_registers.sv	2026-12-22 03:21:40.679194445 +0000
+++ b/rtl/coord/zfp_coord_registers.sv	2026-12-22 03:21:48.660878324 +0000
@@ -22,6 +22,8 @@
   input  logic        sat_event,       // pulse: a step error saturated
 
   output logic [1:0]  halt_mode,
+  output logic        halt_on_error,   // CONTROL bit 2
+  output logic        error_stop,      // error_halt's next state, straight into the scheduler's hold
   output logic [15:0] halt_count,
   output logic        halt_after_rb,   // an RB was in progress at the CONTROL write
   output logic [16:0] rbs_since_write  // saturates at 2^16
@@ -31,6 +33,8 @@
   logic        zero_norm;
   logic        err_sat;
   logic [7:0]  zero_layers;
+  logic        error_halt;
+  logic        error_event;
   logic        write_control;
   logic        write_halt_count;
   logic        write_status;
@@ -47,6 +51,7 @@
     case (reg_addr)
       REG_CONTROL: begin
         reg_rdata[1:0] = halt_mode;
+        reg_rdata[2]   = halt_on_error;
       end
       REG_HALT_COUNT: begin
         reg_rdata[15:0] = halt_count;
@@ -55,6 +60,7 @@
         reg_rdata[0]    = halted;
         reg_rdata[1]    = zero_norm;
         reg_rdata[2]    = err_sat;
+        reg_rdata[3]    = error_halt;
         reg_rdata[15:8] = zero_layers;
       end
       REG_RB_DONE: begin
@@ -89,6 +95,28 @@
     end
   end
 
+  // HALT ON ERROR
+  // A saturated error while halt_on_error is 1 sets error_halt, which stops
+  // the scheduler as mode 1 does. A CONTROL write clears it, and an event in
+  // the same cycle as the write wins, qualified by halt_on_error as it was
+  // before the write. error_stop is error_halt's next state: it goes into
+  // the scheduler's hold in the cycle in which the event is formed.
+
+  assign error_event = sat_event && halt_on_error;
+  assign error_stop  = error_event || (error_halt && !write_control);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      halt_on_error <= 1'b0;
+      error_halt    <= 1'b0;
+    end else begin
+      if (write_control) begin
+        halt_on_error <= reg_wdata[2];
+      end
+      error_halt <= error_stop;
+    end
+  end
+
   // COUNTERS AND STICKY STATUS
 
   // A new event wins over a clear in the same cycle.
diff -ruN a/rtl/coord/zfp_scheduler.sv b/rtl/coord/zfp_scheduler.sv
--- a/rtl/coord/zfp_scheduler.sv	2026-12-22 03:21:40.679387257 +0000
+++ b/rtl/coord/zfp_scheduler.sv	2026-12-22 04:26:20.120679496 +0000
@@ -34,6 +34,8 @@
   input  logic [15:0] halt_count,
   input  logic        halt_after_rb,
   input  logic [16:0] rbs_since_write,
+  input  logic        halt_on_error,
+  input  logic        error_stop,       // a qualified error event, or error_halt held
   output logic        running,
   output logic        rb_last_step
 );
@@ -43,6 +45,7 @@
   localparam int NORM_TAP   = 3;        // partial norms registered at S + 3
   localparam int FINAL_TAP  = 23;       // column counted gatherable at S + 24
   localparam int BCAST_PIPE = 4;
+  localparam int WAIT_TAP   = 6;        // a step issued in the step slot before
   localparam logic [7:0] LAST_STEP = 8'(8 * LAYERS * SWEEPS - 1);
 
   logic [2:0]  slot;
@@ -50,6 +53,7 @@
   logic        halted;
   logic [1:0]  wake;
   logic        issue_ok;
+  logic        first_step_wait;
 
   logic [7:0]  step_index;              // {sweep, layer, column}
   logic        rb_bank;
@@ -129,7 +133,7 @@
       norm_go   <= 1'b0;
       gather_go <= 1'b0;
     end else begin
-      step_go   <= slot == SLOT_STEP - 3'd2 && issue_ok && step_ok;
+      step_go   <= slot == SLOT_STEP - 3'd2 && issue_ok && step_ok && !first_step_wait;
       gather_go <= slot == SLOT_GATHER - 3'd2 && issue_ok && gather_ok;
       norm_go   <= slot == SLOT_NORM - 3'd2 && issue_ok && norm_ok;
     end
@@ -140,7 +144,22 @@
     norm_go_layer <= norms_issued[norm_pick][2:0];
   end
 
+  // With halt_on_error at 1, an RB's first step waits one step slot when
+  // the step slot before issued the last step of the RB before, so that
+  // this step's error is formed and its stop reaches hold before the first
+  // step can release a channel bank.
+  assign first_step_wait = halt_on_error && !running && step_pipe[WAIT_TAP];
+
   assign step_issue   = step_go && !hold;
+
+  // With the bit held, no RB's first step issues in the step slot right
+  // after the last step of the RB before.
+  first_step_waits: assert property (@(posedge clk) disable iff (rst)
+    step_issue && !running && $past(halt_on_error) |-> !step_pipe[WAIT_TAP + 1]);
+
+  // A qualified error event stops every step from the next cycle on.
+  error_stop_holds: assert property (@(posedge clk) disable iff (rst)
+    error_stop |=> !step_issue);
   assign gather_issue = gather_go && !hold;
   assign norm_issue   = norm_go && !hold;
   assign bcast        = recip_valid && slot != SLOT_ERROR - 3'd1 && issue_ok;
@@ -323,6 +342,9 @@
         2'd3: hold <= !running && rbs_since_write >= {1'b0, halt_count};
         default: hold <= 1'b0;
       endcase
+      if (error_stop) begin
+        hold <= 1'b1;
+      end
       halted <= hold && !in_flight;
       if (halted) begin
         wake <= 2'd3;
