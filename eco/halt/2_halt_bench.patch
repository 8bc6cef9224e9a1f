diff -ruN a/model/make_halt_cases.py b/model/make_halt_cases.py
--- a/model/make_halt_cases.py	1970-01-01 00:00:00.000000000 +0000
+++ b/model/make_halt_cases.py	2026-12-22 03:29:32.373143658 +0000
@@ -0,0 +1,54 @@
+import argparse
+from pathlib import Path
+
+import numpy as np
+
+import make_vectors
+import zfp_model as zfp
+
+SEED = 1
+TARGET = zfp.STEPS - 2
+
+
+# SEARCH
+
+def aligned_layers(rng):
+    # Layers 0 to 6 weak and layer 7 strong, all close to one common direction.
+    common = rng.normal(size=zfp.ANTENNAS) + 1j * rng.normal(size=zfp.ANTENNAS)
+    spread = 10 ** rng.uniform(-3, -0.3)
+    weak = 10 ** rng.uniform(-3, -1)
+    strong = 10 ** rng.uniform(-1, -0.1)
+    h = np.zeros((zfp.ANTENNAS, zfp.LAYERS), dtype=complex)
+    for layer in range(zfp.LAYERS):
+        noise = rng.normal(size=zfp.ANTENNAS) + 1j * rng.normal(size=zfp.ANTENNAS)
+        amplitude = strong if layer == zfp.LAYERS - 1 else weak * 10 ** rng.uniform(-0.5, 0.5)
+        h[:, layer] = amplitude * (common + spread * noise) / np.sqrt(2)
+    return make_vectors.quantize(h)
+
+
+def late_saturation(target=TARGET, seed=SEED, tries=20000):
+    # The first channel set of the search whose first saturated E is at step target.
+    # Step 191 is a diagonal step (l = k = 7), and no channel set tried saturates there.
+    rng = np.random.default_rng(seed)
+    for _ in range(tries):
+        h = aligned_layers(rng)
+        if zfp.first_error_saturation(h) == target:
+            return h
+    raise RuntimeError(f"no channel set with its first saturation at step {target}")
+
+
+# OUTPUT
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
+    args = parser.parse_args()
+    args.out.mkdir(parents=True, exist_ok=True)
+    h = late_saturation()
+    lines = [f"{beat:012x}" for beat in zfp.pack_channel(h)]
+    (args.out / "zfp_halt_ch.hex").write_text("\n".join(lines) + "\n")
+    print(f"first saturated E at step {zfp.first_error_saturation(h)}")
+
+
+if __name__ == "__main__":
+    main()
diff -ruN a/model/zfp_model.py b/model/zfp_model.py
--- a/model/zfp_model.py	2026-12-22 03:21:40.681222209 +0000
+++ b/model/zfp_model.py	2026-12-22 03:29:16.491370515 +0000
@@ -83,6 +83,7 @@
     lane_sat: int = 0  # bit j set when a V update saturated in lane j
     e_peak: int = 0  # largest |E| component before saturation, LSB 2^-12
     v_peak: int = 0  # largest |V| component before saturation, LSB 2^-11
+    first_err_sat: int = None  # step t of the first saturated E
 
     @property
     def zero_norm(self):
@@ -156,7 +157,10 @@
             status.e_peak = max(status.e_peak, int(np.abs(e_re[active]).max()), int(np.abs(e_im[active]).max()))
             e_re, flag_re = sat(e_re, E_BITS)
             e_im, flag_im = sat(e_im, E_BITS)
-            status.err_sat |= bool(np.any((flag_re | flag_im)[active]))
+            saturated = (flag_re | flag_im) & active
+            if saturated.any() and status.first_err_sat is None:
+                status.first_err_sat = first + int(np.flatnonzero(saturated)[0])
+            status.err_sat |= bool(saturated.any())
 
             # update
             p_re = g_re * e_re - g_im * e_im
@@ -333,3 +337,30 @@
         for column in range(min(steps, COLUMNS)):
             bank[16 * column:16 * column + 16] = words[16 * column:16 * column + 16]
     return channel, residual
+
+
+# HALT ON ERROR
+
+def first_error_saturation(h):
+    # step t of the first step of the RB whose E saturates, or None
+    return fixed_point(h)[1].first_err_sat
+
+
+def error_stop_steps(k):
+    # The stop acts before the step two slots after step k, so the RB has taken k + 1 or k + 2 steps.
+    if not 0 <= k < STEPS:
+        raise ValueError("a step of an RB is 0 to 191")
+    return k + 1, min(k + 2, STEPS)
+
+
+def stores_at_error_halt(channels, number, steps, before=None):
+    """Channel and residual banks at an error halt after steps of RB number.
+
+    With all 192 steps taken the halt falls between RBs, RB_DONE is number + 1
+    and the channel bank of RB number is still held.
+    """
+    if not 1 <= steps <= STEPS:
+        raise ValueError("an error halt follows 1 to 192 steps of its RB")
+    if steps == STEPS:
+        return stores_at_halt(channels, number + 1, before=before)
+    return stores_at_halt(channels, number, steps, before)
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-22 03:21:40.680924981 +0000
+++ b/tb/README.rst	2026-12-22 03:51:03.918893011 +0000
@@ -1,7 +1,8 @@
 Testbench
 =========
 
-The bench ``zfp_tb`` drives ``zfp_top`` at its ports only. A run is chosen
+The bench ``zfp_tb`` drives ``zfp_top`` at its ports only, apart from one
+forced event in ``halt_error_meet`` (see "Halt on error"). A run is chosen
 with ``+test=NAME`` and an optional ``+seed=N``, and ``+period_ns`` sets the
 ``clk`` period. ``ring_clk`` runs at 10 ns with an odd offset against ``clk``.
 Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has its own
@@ -111,10 +112,44 @@
      - ``ID`` and ``SCRATCH`` of all six stations, writes to read-only
        registers, undecoded addresses (data 0) and the reserved op give
        ``err``, undefined bits ignored, W1C of the top ``STATUS``. The
+       coordinator's ``ID`` carries revision 0x0101 and the others 0x0100,
+       and ``CONTROL`` written with all ones reads 7. The
        read-back registers while the scheduler runs: ``READBACK_POSITION``
        after one RB, bits 6:0 of ``READBACK_ADDR`` kept, ``READBACK_DATA``
        refused with data 0, writes to the read-only registers and 0x0023
        refused, and the index unchanged by all of them.
+   * - ``halt_error``
+     - ``halt_on_error`` at 1 and three RBs whose ``E`` saturates, each
+       between clean RBs with the next RB loading. At each stop ``STATUS``
+       shows ``error_halt``, ``err_sat`` and ``halted``, nothing moves, and
+       ``READBACK_POSITION`` shows ``k + 1`` or ``k + 2`` steps of that RB
+       for a first saturated step ``k`` (71, 190 and 62), with no step of the
+       next RB. A whole dump matches the model, then ``CONTROL`` 0 resumes
+       and every set is bit-exact, the stopped RB included. The third RB is
+       resumed with ``CONTROL`` 4 twice and stops again at its next
+       saturated steps (126 and 190).
+   * - ``halt_error_writes``
+     - A saturating RB with the bit at 0 runs through with only ``err_sat``
+       set. Then ``CONTROL`` writes during an error halt: mode 2 finishes the
+       stopped RB and halts at its end, mode 3 with ``HALT_COUNT`` 2 halts
+       after the next RB, and mode 1 stays at the same step. Each clears
+       ``error_halt``, and the sets come out bit-exact after mode 0.
+   * - ``halt_error_rate``
+     - 20 RBs back to back with the bit at 1. Prints ``FIGURE
+       rb_cycles_halt_on_error`` (limit 1,544), ``FIGURE
+       slot_rbs_halt_on_error`` (at least 271 RBs in 419,758 cycles) and the
+       first RB's latency. At least 15 first steps must have waited a step
+       slot (cover line ``COVER first step after a wait``).
+   * - ``halt_error_meet``
+     - ``CONTROL`` writes in the same cycle as a saturated error. The ports
+       cannot place this, so the run forces the coordinator's ``sat_event``
+       for the one cycle of each write. With the bit at 1, ``CONTROL`` 0
+       sets ``error_halt`` and stops the scheduler mid-stream, and
+       ``CONTROL`` 4 then resumes. After a real error halt, ``CONTROL`` 4
+       keeps ``error_halt`` at 1 and the scheduler at the same step until
+       ``CONTROL`` 0. With the bit at 0, ``CONTROL`` 4 leaves
+       ``error_halt`` at 0 and only sets ``err_sat``, and the RBs run
+       through bit-exact.
    * - ``slot``
      - Not a sign-off run: a whole 273-RB slot, measured from the first
        channel beat to the last weight beat (``sim/run_slot.sh``).
@@ -254,6 +289,51 @@
 interface note allows. With the present RTL both updates come back with
 ``nak``.
 
+Halt on error
+-------------
+
+With ``halt_on_error`` at 1 a saturated ``E`` stops the scheduler before
+the step two slots later, since the error is registered at ``S+14`` and the
+stop reaches the hold one cycle after it. The stopped RB has therefore
+taken ``k + 1`` or ``k + 2`` steps. The first step of an RB waits one step
+slot after the last step of the RB before, so that a stop at step 191
+would still come before the next RB releases the channel bank. The three
+stimulus RBs are a one-LSB sign pattern with a copy 1500 times stronger in
+a later or earlier layer, and ``tests/cases/zfp_halt_ch.hex``, which
+``model/make_halt_cases.py`` finds by a seeded search and whose first
+saturated step is 190. The bench computes ``k`` from its own model.
+
+We could not place a first saturation in step 191. That step is always the
+diagonal step of column 7 (``l = k = 7``). In about 18,500 random channel
+sets tried with the model, many of them with nearly aligned layers, none
+had its first saturation there, and a hill climb on step 191's error never
+took it above ``|E|`` of 1.6, against 128 for saturation. In 1,500 of the
+sets no diagonal step came above 1.3. This is an observation, not a proof. The wait is held by two
+assertions instead, on the coordinator's ``stp_`` and ``er_`` ports inside
+the top, armed only while the bench knows the bit is 1:
+
+- the first step of an RB (``stp_zero``, column 0) never comes 8 cycles
+  after another step;
+- after a saturated ``E`` on ``er_data`` (the clamp value in I or Q) no step
+  command follows in the 64 cycles from two cycles later.
+
+Both RBs that stop at step 190 also check the end of an RB from the ports.
+The RB completes, ``RB_DONE`` counts it, and the dump still shows its
+channel words.
+
+A ``CONTROL`` write in the same cycle as a saturation event cannot be
+placed from the ports either, because the ring is asynchronous to ``clk``.
+``halt_error_meet`` waits for a cycle with the coordinator's
+``write_control`` high, forces the ``sat_event`` register of ``u_reduce`` to
+1 a quarter period after that cycle's edge and releases it at the falling
+edge. The register keeps the 1 until it is next assigned at the edge that
+performs the write, so only that edge samples the event. The run fails
+unless the event and ``write_control`` were high together and both low in
+the next cycle, and it checks the outcome over the ring. We force the
+register rather than the register block's input port because Verilator
+merges the two, and a port released after the edge then keeps the 1 for one
+more cycle.
+
 Timed status read
 -----------------
 
diff -ruN a/tb/zfp_bench_pkg.sv b/tb/zfp_bench_pkg.sv
--- a/tb/zfp_bench_pkg.sv	2026-12-22 03:21:40.680766805 +0000
+++ b/tb/zfp_bench_pkg.sv	2026-12-22 03:31:00.483640007 +0000
@@ -84,10 +84,12 @@
       endcase
     endfunction
 
+    // the coordinator carries revision 0x0101 since halt on error
     static function logic [63:0] id_value(int station);
       logic [63:0] kind = (station == TOP) ? 0 : (station == COORD) ? 2 : 1;
       logic [63:0] index = (station == TOP || station == COORD) ? 0 : (station < 3 ? station - 1 : station - 2);
-      return 64'h5A46_5000_0000_0100 | (kind << 24) | (index << 16);
+      logic [63:0] revision = (station == COORD) ? 64'h0101 : 64'h0100;
+      return 64'h5A46_5000_0000_0000 | revision | (kind << 24) | (index << 16);
     endfunction
 
     // done, err and nak as expected, op and addr kept, bit 83 clear
@@ -159,6 +161,22 @@
       rb.clear_lane(3);
       return rb;
     endfunction
+
+    // Layer quiet a sign pattern of one LSB and layer loud 1500 times the
+    // same. The first saturated E is at step 8 loud + quiet when loud comes
+    // after quiet, and at 64 + 8 loud + quiet otherwise.
+    function zfp_rb sign_pattern_rb(int quiet, int loud);
+      zfp_rb rb = random_rb(0.25, 0);
+      for (int a = 0; a < rb.n_antennas; a++) begin
+        int sr = source.chance(50) ? 1 : -1;
+        int si = source.chance(50) ? 1 : -1;
+        rb.h_re[quiet][a] = sr;
+        rb.h_im[quiet][a] = si;
+        rb.h_re[loud][a] = 1500 * sr;
+        rb.h_im[loud][a] = 1500 * si;
+      end
+      return rb;
+    endfunction
   endclass
 
 endpackage
diff -ruN a/tb/zfp_ref_pkg.sv b/tb/zfp_ref_pkg.sv
--- a/tb/zfp_ref_pkg.sv	2026-12-22 03:21:40.680656087 +0000
+++ b/tb/zfp_ref_pkg.sv	2026-12-22 03:30:28.752037154 +0000
@@ -92,6 +92,9 @@
     bit       err_sat;
     bit [7:0] zero_layers;
     bit [7:0] stepped;        // columns that took a step in the last compute
+    bit       step_err_sat[STEPS];
+    int       first_err_sat;      // step t of the first saturated E, -1 for none
+    int       first_lane_sat;     // step t of the first saturated V, -1 for none
 
     int index;
     int vector_base = -1;     // first line in the weight vector file
@@ -150,6 +153,13 @@
       return value;
     endfunction
 
+    // the first step from step t on whose E saturates, -1 for none
+    function int next_err_sat(int t);
+      for (int u = t; u < STEPS; u++)
+        if (step_err_sat[u]) return u;
+      return -1;
+    endfunction
+
     function void clear_layer(int l);
       for (int a = 0; a < n_antennas; a++) begin
         h_re[l][a] = 0;
@@ -178,6 +188,9 @@
       err_sat = 0;
       zero_layers = '0;
       stepped = '0;
+      first_err_sat = -1;
+      first_lane_sat = -1;
+      foreach (step_err_sat[t]) step_err_sat[t] = 0;
 
       // NORMS AND RECIPROCALS
       for (int l = 0; l < n_layers; l++) begin
@@ -222,12 +235,13 @@
           int sh = (recip_p[l] + 1) / 2 + 6;
           for (int k = 0; k < n_layers; k++) begin
             bit zero = (s == 0) && (l == 0);
+            int t = n_layers * (n_layers * s + l) + k;
             longint sum_re = 0;
             longint sum_im = 0;
             longint e_re;
             longint e_im;
 
-            if (n_layers * (n_layers * s + l) + k >= steps) break;
+            if (t >= steps) break;
             stepped[k] = 1;
 
             for (int lane = 0; lane < n_lanes; lane++) begin
@@ -246,7 +260,11 @@
             hit = 0;
             e_re = sat(rnd(((l == k) ? 16384 : 0) - sum_re, 2), 20, hit);
             e_im = sat(rnd(-sum_im, 2), 20, hit);
-            if (hit) err_sat = 1;
+            if (hit) begin
+              err_sat = 1;
+              step_err_sat[t] = 1;
+              if (first_err_sat < 0) first_err_sat = t;
+            end
 
             for (int a = 0; a < n_antennas; a++) begin
               longint vr = zero ? 0 : v_re[k][a];
@@ -256,7 +274,10 @@
               hit = 0;
               v_re[k][a] = sat(vr + rnd(p_re, sh), 16, hit);
               v_im[k][a] = sat(vi + rnd(p_im, sh), 16, hit);
-              if (hit) lane_sat[a / 8] = 1;
+              if (hit) begin
+                lane_sat[a / 8] = 1;
+                if (first_lane_sat < 0) first_lane_sat = t;
+              end
             end
           end
         end
diff -ruN a/tb/zfp_tb.sv b/tb/zfp_tb.sv
--- a/tb/zfp_tb.sv	2026-12-22 03:21:40.680818251 +0000
+++ b/tb/zfp_tb.sv	2026-12-22 03:53:39.701471765 +0000
@@ -22,6 +22,8 @@
 
   localparam longint SLOT_LIMIT = 419758;
   localparam longint RB_LIMIT = 1536;
+  localparam longint RB_LIMIT_HALT_ON_ERROR = 1544;   // one step slot of wait per RB
+  localparam int     SLOT_RBS_HALT_ON_ERROR = 271;
 
   // DUT
   logic        clk = 0;
@@ -211,6 +213,8 @@
   bit [3:0] m_lane_sat = '0;
   bit     m_err_sat = 0;
   bit [7:0] m_zero_layers = '0;
+  bit [2:0] m_control = '0;
+  bit     m_error_halt = 0;
 
   longint first_beat_cycle[$];
   longint last_out_cycle[$];
@@ -252,6 +256,8 @@
     m_lane_sat = '0;
     m_err_sat = 0;
     m_zero_layers = '0;
+    m_control = '0;
+    m_error_halt = 0;
   endfunction
 
   // The stores keep their words through the reset. The residual banks are
@@ -383,6 +389,57 @@
       fail($sformatf("output high in reset: ch_ready %b wt_valid %b wt_last %b", ch_ready, wt_valid, wt_last));
   end
 
+  // HALT ON ERROR ASSERTIONS
+  // These look at the coordinator's command and error ports inside the top.
+  // The halt-on-error runs arm them only while CONTROL.halt_on_error is
+  // certainly 1, that is from the end of the ring access that set it to the
+  // start of the one that clears it.
+  bit     error_asserts = 0;
+  longint first_step_waits = 0;
+
+  property first_step_waits_a_slot;
+    @(posedge clk) disable iff (!rst_n || !error_asserts)
+      (dut.u_coord.stp_valid && dut.u_coord.stp_op == 2'd1 && dut.u_coord.stp_zero && dut.u_coord.stp_col == 3'd0)
+      |-> !$past(dut.u_coord.stp_valid && dut.u_coord.stp_op == 2'd1, 8);
+  endproperty
+
+  // A saturated E on er_ is the clamp value in I or Q. Its stop reaches the
+  // scheduler's hold one cycle later, so a step command may not follow it by
+  // 2, 10, 18 or 26 cycles, which are the next four step slots. Written with
+  // $past because Verilator takes no sequence after an implication.
+  function automatic bit clamped(logic [19:0] value);
+    return value == 20'h7FFFF || value == 20'h80000;
+  endfunction
+
+  property saturated_error_stops_steps;
+    @(posedge clk) disable iff (!rst_n || !error_asserts)
+      (dut.u_coord.stp_valid && dut.u_coord.stp_op == 2'd1)
+      |-> !$past(dut.u_coord.er_valid && !dut.u_coord.er_kind
+                 && (clamped(dut.u_coord.er_data[19:0]) || clamped(dut.u_coord.er_data[39:20])), 2)
+       && !$past(dut.u_coord.er_valid && !dut.u_coord.er_kind
+                 && (clamped(dut.u_coord.er_data[19:0]) || clamped(dut.u_coord.er_data[39:20])), 10)
+       && !$past(dut.u_coord.er_valid && !dut.u_coord.er_kind
+                 && (clamped(dut.u_coord.er_data[19:0]) || clamped(dut.u_coord.er_data[39:20])), 18)
+       && !$past(dut.u_coord.er_valid && !dut.u_coord.er_kind
+                 && (clamped(dut.u_coord.er_data[19:0]) || clamped(dut.u_coord.er_data[39:20])), 26);
+  endproperty
+
+  // Counted by hand, since Verilator runs no action of a cover property.
+  // step_ago[n] is a step command n edges back.
+  logic [16:1] step_ago = '0;
+  wire step_now   = dut.u_coord.stp_valid && dut.u_coord.stp_op == 2'd1;
+  wire first_step = step_now && dut.u_coord.stp_zero && dut.u_coord.stp_col == 3'd0;
+
+  always @(posedge clk) begin
+    if (rst_n && error_asserts && first_step && step_ago[16] && !step_ago[8]) first_step_waits++;
+    step_ago <= {step_ago[15:1], step_now};
+  end
+
+  assert property (first_step_waits_a_slot)
+    else fail("first step of an RB in the step slot right after the last step of the RB before");
+  assert property (saturated_error_stops_steps)
+    else fail("step issued after a saturated error with halt_on_error set");
+
   function automatic void check_weight();
     zfp_rb rb;
     logic [63:0] expect_data;
@@ -453,9 +510,14 @@
     wait (ring_command == 0);
   endtask
 
+  // a CONTROL write that was performed sets the mode and clears error_halt
   task automatic ring_go();
     ring_command = 2;
     wait (ring_command == 0);
+    if (ring.req[COORD][1:0] == OP_WRITE && ring.req[COORD][15:2] == A_CONTROL && ring.rx[COORD][80] === 1'b1) begin
+      m_control = ring.req[COORD][18:16];
+      m_error_halt = 0;
+    end
   endtask
 
   task automatic reg_write(int station, logic [13:0] addr, logic [63:0] data);
@@ -482,7 +544,8 @@
     ring_go();
     ring.expect_read(TOP, {62'b0, m_late, m_early}, {when, " STATUS"});
     for (int j = 0; j < 4; j++) ring.expect_read(zfp_frames::lane_station(j), {63'b0, m_lane_sat[j]}, {when, " STATUS"});
-    ring.expect_read(COORD, {48'b0, m_zero_layers, 5'b0, m_err_sat, |m_zero_layers, halted}, {when, " STATUS"});
+    ring.expect_read(COORD, {48'b0, m_zero_layers, 4'b0, m_error_halt, m_err_sat, |m_zero_layers, halted},
+                     {when, " STATUS"});
 
     ring.clear();
     ring.set(TOP, OP_READ, A_FRAME_ERRORS);
@@ -493,8 +556,10 @@
 
     ring.clear();
     ring.set(TOP, OP_READ, A_RB_IN);
+    ring.set(COORD, OP_READ, A_CONTROL);
     ring_go();
     ring.expect_read(TOP, 64'(m_rb_in & 32'hFFFF_FFFF), {when, " RB_IN"});
+    ring.expect_read(COORD, 64'(m_control), {when, " CONTROL"});
 
     ring.clear();
     ring.set(TOP, OP_READ, A_RB_OUT);
@@ -1930,7 +1995,7 @@
     ring.set(COORD, OP_READ, A_CONTROL);
     ring.set(TOP, OP_READ, A_STATUS);
     ring_go();
-    ring.expect_read(COORD, 64'h3, "CONTROL");
+    ring.expect_read(COORD, 64'h7, "CONTROL");
     ring.expect_read(TOP, '0, "STATUS after W1C of zero bits");
     ring.clear();
     ring.set(COORD, OP_READ, A_COORD_STATUS);
@@ -2014,6 +2079,402 @@
       ring.expect_read(zfp_frames::lane_station(j), position_word(STEPS, 0), "READBACK_POSITION after refused accesses");
   endtask
 
+  // HALT ON ERROR
+  task automatic arm_error_halt(logic [63:0] value);
+    if (!value[2]) error_asserts = 0;
+    reg_write(COORD, A_CONTROL, value);
+    if (value[2]) error_asserts = 1;
+  endtask
+
+  function automatic zfp_rb case_rb(string file);
+    logic [47:0] words[128];
+    zfp_rb rb = new;
+    int fd = $fopen(file, "r");
+    if (fd == 0) begin
+      fail($sformatf("%s not found", file));
+      return gen.random_rb(1.0);
+    end
+    $fclose(fd);
+    foreach (words[b]) words[b] = 'x;
+    $readmemh(file, words);
+    for (int b = 0; b < 128; b++) begin
+      if ($isunknown(words[b])) fail($sformatf("%s: beat %0d missing", file, b));
+      rb.set_beat(b, words[b]);
+    end
+    return rb;
+  endfunction
+
+  // Polls for the error halt, checks STATUS and the stop point, and sets the
+  // stores. The stop must fall within one step after the first saturated E
+  // from step from on, with no step of the next RB. Returns the steps taken.
+  task automatic error_halt_point(string what, int number, int from, output int steps);
+    int action[4] = '{0, 0, 0, 0};
+    logic [63:0] rb_in;
+    logic [63:0] status;
+    logic [63:0] done;
+    zfp_rb rb;
+    int k;
+    poll_halted(8, action, 64'h0, rb_in);
+    m_error_halt = 1;
+    read_coord(status, done);
+    if (status[3:0] !== 4'b1101 && status[3:0] !== 4'b1111)
+      fail($sformatf("%s: STATUS %h, expected error_halt, err_sat and halted", what, status));
+    settle_halt(what, 1, done);
+    steps = halt_position[15] ? int'(halt_position[7:0]) + 1 : 0;
+    if (steps == STEPS) begin
+      if (done != number + 1) fail($sformatf("%s: RB_DONE %0d after the last step of RB %0d", what, done, number));
+    end else if (done != number) begin
+      fail($sformatf("%s: RB_DONE %0d, stop expected inside RB %0d", what, done, number));
+    end
+    if (number >= rb_log.size()) begin
+      fail($sformatf("%s: RB %0d not closed", what, number));
+      return;
+    end
+    rb = rb_log[number];
+    k = rb.next_err_sat(from);
+    $display("%s: RB %0d, first saturated E from step %0d at step %0d, first saturated V at step %0d, stopped after %0d steps",
+             what, number, from, k, rb.first_lane_sat, steps);
+    if (k < 0) fail($sformatf("%s: RB %0d has no saturated E from step %0d", what, number, from));
+    else if (steps < k + 1 || steps > k + 2)
+      fail($sformatf("%s: stopped after %0d steps, first saturated step %0d allows %0d or %0d", what, steps, k,
+                     k + 1, (k + 2 > STEPS) ? STEPS : k + 2));
+  endtask
+
+  // nothing moves while the error halt holds
+  task automatic expect_still(string what);
+    logic [63:0] status;
+    logic [63:0] done_before;
+    logic [63:0] done_after;
+    longint outputs;
+    longint inputs;
+    read_coord(status, done_before);
+    wait_cycles(2000);
+    outputs = m_rb_out;
+    inputs = ch_beats;
+    wait_cycles(3000);
+    read_coord(status, done_after);
+    if (status[3:0] !== {m_error_halt, m_err_sat, |m_zero_layers, 1'b1})
+      fail($sformatf("%s: STATUS %h while halted", what, status));
+    if (done_after != done_before) fail($sformatf("%s: RB_DONE moved from %0d to %0d", what, done_before, done_after));
+    if (m_rb_out != outputs) fail($sformatf("%s: weight sets left while halted", what));
+    if (ch_beats != inputs) fail($sformatf("%s: channel beats taken with both banks held", what));
+  endtask
+
+  // a saturating RB between clean ones, stopped, dumped and resumed
+  task automatic stop_and_dump(string what, zfp_rb rb, logic [63:0] release_value);
+    int number = int'(m_rb_closed) + (frame_rb != null) + 2;
+    int steps;
+    send_rb(gen.random_rb(1.0));
+    send_rb(gen.random_rb(0.5));
+    send_rb(rb);
+    for (int n = 0; n < 3; n++) send_rb(gen.random_rb((n % 2 == 1) ? 0.5 : 1.0));
+    error_halt_point(what, number, 0, steps);
+    expect_still(what);
+    dump_all({what, " dump"}, 1, 70);
+    arm_error_halt(release_value);
+    halt_known = 0;
+    wait_idle({what, ", after the resume"});
+    check_registers({what, ", after the resume"});
+  endtask
+
+  task automatic test_halt_error();
+    logic [63:0] value;
+    int steps;
+    int number;
+    zfp_rb rb;
+    watchdog_ns = 5000000.0;
+    start_up();
+    gap_percent = 100;
+    gap_max = 18;
+
+    arm_error_halt(64'h4);
+    reg_read(COORD, A_CONTROL, value);
+    if (value !== 64'h4) fail($sformatf("CONTROL reads %h after writing 4", value));
+    check_registers("armed");
+
+    // inside an RB, after a saturated V earlier in it
+    stop_and_dump("stop in sweep 1", gen.sign_pattern_rb(7, 0), 64'h0);
+
+    // the second to last step, so the RB completes and its bank stays held
+    arm_error_halt(64'h4);
+    stop_and_dump("stop at step 190", case_rb("tests/cases/zfp_halt_ch.hex"), 64'h0);
+
+    // mode 0 with the bit kept resumes and stops at the next saturated E
+    arm_error_halt(64'h4);
+    number = int'(m_rb_closed) + 1;
+    send_rb(gen.random_rb(1.0));
+    send_rb(gen.sign_pattern_rb(6, 7));
+    send_rb(gen.random_rb(0.5));
+    error_halt_point("stop in sweep 0", number, 0, steps);
+    dump_all("stop in sweep 0 dump");
+    for (int n = 0; n < 3 && steps < STEPS; n++) begin
+      int from = steps;
+      arm_error_halt(64'h4);
+      halt_known = 0;
+      rb = rb_log[number];
+      if (rb.next_err_sat(from) < 0) break;
+      error_halt_point($sformatf("stop %0d after re-arming", n + 1), number, from, steps);
+    end
+    dump_all("re-armed stop dump");
+    arm_error_halt(64'h0);
+    halt_known = 0;
+    wait_idle("after the re-armed stops");
+    check_registers("after the re-armed stops");
+  endtask
+
+  // CONTROL writes while error_halt is 1, and the bit at 0
+  task automatic test_halt_error_writes();
+    logic [63:0] done;
+    int steps;
+    int number;
+    watchdog_ns = 2000000.0;
+    start_up();
+    gap_percent = 100;
+    gap_max = 18;
+
+    // halt_on_error at 0: the saturation only sets err_sat
+    send_rb(gen.random_rb(1.0));
+    send_rb(gen.sign_pattern_rb(7, 0));
+    send_rb(gen.random_rb(0.5));
+    wait_idle("bit at 0");
+    if (!m_err_sat) fail("bit at 0: stimulus did not saturate E");
+    check_registers("bit at 0");
+
+    // mode 2 clears error_halt, finishes the RB and halts at its end
+    arm_error_halt(64'h4);
+    number = int'(m_rb_closed) + 1;
+    send_rb(gen.random_rb(1.0));
+    send_rb(gen.sign_pattern_rb(7, 0));
+    for (int n = 0; n < 3; n++) send_rb(gen.random_rb(0.5));
+    error_halt_point("before mode 2", number, 0, steps);
+    arm_error_halt(64'h2);
+    halt_known = 0;
+    wait_cycles(3000);
+    dump_addresses(64'h0);
+    settle_halt("mode 2 after the error halt", 2, done);
+    if (done != number + 1) fail($sformatf("mode 2 after the error halt: RB_DONE %0d, expected %0d", done, number + 1));
+    expect_still("mode 2 after the error halt");
+    dump_all("mode 2 after the error halt dump");
+    arm_error_halt(64'h0);
+    halt_known = 0;
+    wait_idle("after mode 2");
+    check_registers("after mode 2");
+
+    // mode 3 with HALT_COUNT 2 runs the stopped RB and one more
+    reg_write(COORD, A_HALT_COUNT, 64'h2);
+    arm_error_halt(64'h4);
+    number = int'(m_rb_closed) + 1;
+    send_rb(gen.random_rb(1.0));
+    send_rb(gen.sign_pattern_rb(1, 4));
+    for (int n = 0; n < 3; n++) send_rb(gen.random_rb(0.5));
+    error_halt_point("before mode 3", number, 0, steps);
+    arm_error_halt(64'h3);
+    halt_known = 0;
+    wait_cycles(4000);
+    dump_addresses(64'h0);
+    settle_halt("mode 3 after the error halt", 3, done);
+    if (done != number + 2) fail($sformatf("mode 3 after the error halt: RB_DONE %0d, expected %0d", done, number + 2));
+    expect_still("mode 3 after the error halt");
+    arm_error_halt(64'h0);
+    halt_known = 0;
+    wait_idle("after mode 3");
+    check_registers("after mode 3");
+
+    // mode 1 clears error_halt and keeps the scheduler where it stopped
+    arm_error_halt(64'h4);
+    number = int'(m_rb_closed) + 1;
+    send_rb(gen.random_rb(1.0));
+    send_rb(gen.sign_pattern_rb(2, 5));
+    send_rb(gen.random_rb(0.5));
+    error_halt_point("before mode 1", number, 0, steps);
+    arm_error_halt(64'h1);
+    dump_addresses(64'h0);
+    settle_halt("mode 1 after the error halt", 1, done);
+    if ((halt_position[15] ? int'(halt_position[7:0]) + 1 : 0) != steps)
+      fail($sformatf("mode 1 after the error halt: READBACK_POSITION %h moved from %0d steps", halt_position, steps));
+    expect_still("mode 1 after the error halt");
+    arm_error_halt(64'h0);
+    halt_known = 0;
+    wait_idle("after mode 1");
+    check_registers("after mode 1");
+  endtask
+
+  // the RB interval with the wait before every first step
+  task automatic test_halt_error_rate();
+    longint worst = 0;
+    longint latency;
+    int     slot_rbs;
+    watchdog_ns = 300000.0;
+    start_up();
+    arm_error_halt(64'h4);
+    ready_percent = 100;
+    gap_percent = 0;
+    for (int n = 0; n < 20; n++) send_rb(gen.random_rb((n % 2 == 1) ? 0.5 : 1.0));
+    wait_idle("halt_on_error stream", 1600 * 20 + 20000);
+    if (last_out_cycle.size() < 20) return;
+    latency = last_out_cycle[0] - first_beat_cycle[0];
+    for (int n = 3; n < 20; n++) begin
+      longint step = last_out_cycle[n] - last_out_cycle[n - 1];
+      if (step > worst) worst = step;
+    end
+    slot_rbs = 1 + int'((SLOT_LIMIT - latency) / worst);
+    $display("FIGURE rb_cycles_halt_on_error %0d", worst);
+    $display("FIGURE first_rb_cycles_halt_on_error %0d", latency);
+    $display("FIGURE slot_cycles_halt_on_error %0d", latency + (SLOT_RBS_HALT_ON_ERROR - 1) * worst);
+    $display("FIGURE slot_rbs_halt_on_error %0d", slot_rbs);
+    $display("COVER first step after a wait: %0d RBs", first_step_waits);
+    if (worst > RB_LIMIT_HALT_ON_ERROR) fail($sformatf("RB interval %0d over %0d", worst, RB_LIMIT_HALT_ON_ERROR));
+    if (slot_rbs < SLOT_RBS_HALT_ON_ERROR) fail($sformatf("%0d RBs in a slot, under %0d", slot_rbs, SLOT_RBS_HALT_ON_ERROR));
+    if (first_step_waits < 15) fail($sformatf("first step waited in only %0d RBs", first_step_waits));
+    if (m_err_sat || m_lane_sat != 0) fail("halt_on_error stream saturated");
+    check_registers("after the halt_on_error stream");
+  endtask
+
+  // CONTROL WRITE MEETING AN ERROR
+  // The ring is asynchronous to clk, so a CONTROL write cannot be placed on a
+  // saturation event from the ports. While meet_armed is set, the bench forces
+  // the sat_event register of u_reduce in the cycle with write_control high and
+  // releases it before the edge that performs the write. The released register
+  // keeps the forced 1 until its next assignment at that edge, so exactly that
+  // edge samples the event. Forcing the register block's input port instead
+  // is not portable, because Verilator merges it with the register and then
+  // holds the 1 for one more cycle.
+  bit     meet_armed = 0;
+  bit     meet_forced = 0;
+  bit     meet_seen = 0;        // write and forced event high together before the edge
+  bit     meet_single = 0;      // both low again after it
+  logic   meet_on_error;        // halt_on_error before the write
+  longint meet_cycle;
+
+  always @(posedge clk) begin
+    if (meet_armed) begin
+      #(period_ns / 4.0);
+      if (dut.u_coord.u_registers.write_control === 1'b1) begin
+        meet_armed = 0;
+        meet_cycle = cycle;
+        meet_on_error = dut.u_coord.u_registers.halt_on_error;
+        force dut.u_coord.u_reduce.sat_event = 1'b1;
+        @(negedge clk);
+        meet_seen = dut.u_coord.u_registers.write_control === 1'b1
+                 && dut.u_coord.u_registers.sat_event === 1'b1;
+        release dut.u_coord.u_reduce.sat_event;
+        @(posedge clk);
+        #(period_ns / 4.0);
+        meet_single = dut.u_coord.u_registers.write_control === 1'b0
+                   && dut.u_coord.u_registers.sat_event === 1'b0;
+        meet_forced = 1;
+      end
+    end
+  end
+
+  // The event wins over the write, qualified by halt_on_error as it was
+  // before the write.
+  task automatic control_meets_error(string what, logic [63:0] value);
+    bit on_error = m_control[2];
+    meet_forced = 0;
+    meet_seen = 0;
+    meet_single = 0;
+    if (!value[2]) error_asserts = 0;
+    meet_armed = 1;
+    reg_write(COORD, A_CONTROL, value);
+    meet_armed = 0;
+    if (value[2]) error_asserts = 1;
+
+    if (!meet_forced) begin
+      fail($sformatf("%s: no CONTROL write seen, sat_event not forced", what));
+      return;
+    end
+    if (!meet_seen)
+      fail($sformatf("%s: forced sat_event and write_control not high in the same cycle", what));
+    if (!meet_single)
+      fail($sformatf("%s: sat_event or write_control still high in the cycle after the write", what));
+    if (meet_on_error !== on_error)
+      fail($sformatf("%s: halt_on_error %b before the write, bench expected %b", what, meet_on_error, on_error));
+    if (dut.u_coord.u_registers.halt_on_error !== value[2] || dut.u_coord.u_registers.halt_mode !== value[1:0])
+      fail($sformatf("%s: CONTROL %h not loaded", what, value));
+    $display("%s: CONTROL %0h written at cycle %0d with sat_event forced, halt_on_error %b before", what,
+             value, meet_cycle, on_error);
+
+    m_err_sat = 1;
+    m_error_halt = on_error;
+  endtask
+
+  task automatic expect_meet(string what, bit halted);
+    logic [63:0] status;
+    logic [63:0] done;
+    logic [63:0] control;
+    read_coord(status, done);
+    if (status[3:0] !== {m_error_halt, m_err_sat, |m_zero_layers, halted})
+      fail($sformatf("%s: STATUS %h, expected error_halt %b, err_sat %b and halted %b", what, status,
+                     m_error_halt, m_err_sat, halted));
+    reg_read(COORD, A_CONTROL, control);
+    if (control !== 64'(m_control)) fail($sformatf("%s: CONTROL reads %h, expected %h", what, control, m_control));
+  endtask
+
+  // the scheduler has not moved from the stop that settle_halt recorded
+  task automatic expect_same_stop(string what);
+    ring.clear();
+    ring.set(COORD, OP_READ, A_RB_DONE);
+    for (int j = 0; j < 4; j++) ring.set(zfp_frames::lane_station(j), OP_READ, A_READBACK_POSITION);
+    ring_go();
+    ring.expect_read(COORD, 64'(halt_done), {what, " RB_DONE"});
+    for (int j = 0; j < 4; j++)
+      ring.expect_read(zfp_frames::lane_station(j), halt_position, {what, " READBACK_POSITION"});
+  endtask
+
+  task automatic test_halt_error_meet();
+    logic [63:0] done;
+    int steps;
+    int number;
+    watchdog_ns = 2000000.0;
+    start_up();
+    gap_percent = 100;
+    gap_max = 18;
+
+    // bit at 1 and CONTROL 0 with an event
+    arm_error_halt(64'h4);
+    for (int n = 0; n < 6; n++) send_rb(gen.random_rb((n % 2 == 1) ? 0.5 : 1.0));
+    wait_cycles(3000);
+    control_meets_error("CONTROL 0 with the bit at 1", 64'h0);
+    wait_halted(8, done);
+    expect_meet("CONTROL 0 with the bit at 1", 1);
+    expect_still("CONTROL 0 with the bit at 1");
+
+    // plain CONTROL 4 resumes
+    arm_error_halt(64'h4);
+    expect_meet("CONTROL 4 after the stop", 0);
+    wait_idle("CONTROL 4 after the stop");
+    check_registers("CONTROL 4 after the stop");
+    reg_write(COORD, A_COORD_STATUS, 64'h4);
+    m_err_sat = 0;
+
+    // CONTROL 4 with an event during an error halt
+    number = int'(m_rb_closed) + 1;
+    send_rb(gen.random_rb(1.0));
+    send_rb(gen.sign_pattern_rb(7, 0));
+    for (int n = 0; n < 3; n++) send_rb(gen.random_rb(0.5));
+    error_halt_point("before CONTROL 4 with error_halt set", number, 0, steps);
+    control_meets_error("CONTROL 4 with error_halt set", 64'h4);
+    expect_meet("CONTROL 4 with error_halt set", 1);
+    expect_still("CONTROL 4 with error_halt set");
+    expect_same_stop("CONTROL 4 with error_halt set");
+    arm_error_halt(64'h0);
+    halt_known = 0;
+    wait_idle("CONTROL 0 after error_halt held");
+    check_registers("CONTROL 0 after error_halt held");
+    reg_write(COORD, A_COORD_STATUS, 64'h4);
+    m_err_sat = 0;
+    check_registers("err_sat cleared");
+
+    // bit at 0 and CONTROL 4 with an event
+    for (int n = 0; n < 6; n++) send_rb(gen.random_rb((n % 2 == 1) ? 0.5 : 1.0));
+    wait_cycles(3000);
+    control_meets_error("CONTROL 4 with the bit at 0", 64'h4);
+    expect_meet("CONTROL 4 with the bit at 0", 0);
+    wait_idle("CONTROL 4 with the bit at 0");
+    check_registers("CONTROL 4 with the bit at 0");
+  endtask
+
   task automatic test_xcheck();
     logic probe;
     watchdog_ns = 200000.0;
@@ -2058,6 +2519,10 @@
       "reset_main":  test_reset_main();
       "reset_ring":  test_reset_ring();
       "ring_regs":   test_ring_regs();
+      "halt_error":  test_halt_error();
+      "halt_error_writes": test_halt_error_writes();
+      "halt_error_rate": test_halt_error_rate();
+      "halt_error_meet": test_halt_error_meet();
       "xcheck":      test_xcheck();
       default:       fail($sformatf("unknown run %s", test_name));
     endcase
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst	2026-12-22 03:21:40.681500461 +0000
+++ b/tests/cases/README.rst	2026-12-22 03:32:44.227851157 +0000
@@ -5,3 +5,7 @@
 ``python3 model/make_vectors.py`` run from the repository root rewrites
 zfp_vectors_ch.hex, zfp_vectors_wt.hex and zfp_vectors.txt from a fixed seed,
 and tests/test_model.py fails if the files here differ from its output.
+
+``python3 model/make_halt_cases.py`` rewrites zfp_halt_ch.hex, one RB whose
+first saturated error is at step 190, and tests/test_halt_error.py fails if
+the file differs from its output.
diff -ruN a/tests/cases/zfp_halt_ch.hex b/tests/cases/zfp_halt_ch.hex
--- a/tests/cases/zfp_halt_ch.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/zfp_halt_ch.hex	2026-12-22 03:29:34.305475305 +0000
@@ -0,0 +1,128 @@
+ffeffe000000
+003001000001
+000000000fff
+001ffffff000
+fff001001fff
+fff001fff000
+001000002ffe
+fff000fff000
+fff000001fff
+000001000001
+000000002000
+000000000001
+001ffe000000
+000000001000
+000001000001
+ffffffffd000
+ffcffd000001
+006003000002
+000000000fff
+003ffdffffff
+ffe001002fff
+ffd002ffe001
+002fff003ffd
+ffdfffffe001
+ffe000002ffe
+001002001001
+fff000003000
+000000fff001
+002ffc001000
+000000001fff
+000001fff002
+ffefffffb000
+ff6ff8fff002
+00e006000005
+000001fffffd
+006ffaffdffe
+ffc003004ffd
+ffa005ffc002
+003ffe007ff8
+ffaffeffc002
+ffb000005ffc
+001004002003
+ffe000008001
+001000fff003
+005ff8001001
+001000003ffe
+fff003fff004
+ffcffdff4000
+ff5ff8fff002
+00f007000006
+001001fffffd
+006ff9ffcffe
+ffb003004ffc
+ff9005ffc002
+004ffe008ff7
+ff9ffeffc002
+ffb000006ffc
+001004002003
+ffd000009001
+001000fff003
+006ff7002001
+001000003ffe
+fff004fff004
+ffbffdff3001
+ff9ffbfff001
+00a005000004
+000001000ffe
+004ffbffefff
+ffd002003ffe
+ffc003ffd001
+002fff005ffb
+ffcfffffd001
+ffd000004ffd
+001003001002
+ffe000005000
+000000fff002
+004ffa001001
+001000002ffe
+fff002fff003
+ffdffeff8000
+ffaffbfff001
+009004000003
+000001000ffe
+004ffcffefff
+ffd002002ffe
+ffc003ffe001
+002fff005ffb
+ffcfffffe001
+ffd000003ffe
+001003001002
+fff000005000
+000000fff002
+003ffb001001
+001000002fff
+fff002fff003
+ffdffeff8000
+ffbffc000001
+007003000002
+000000000fff
+003ffdffefff
+ffe001002fff
+ffd002ffe001
+002fff004ffc
+ffdfffffe001
+ffe000003ffe
+001002001001
+fff000004000
+000000fff001
+002ffc001000
+000000001fff
+000002fff002
+ffefffffa000
+cb2d76fb90a6
+49a2280221ad
+02a04bfc9efc
+1f8dd3ee7f45
+e950fb13aef2
+e06194ebb0b1
+126f5f284d74
+df2f64ecc0a7
+e640131daeaf
+0621530840ee
+f3a01c29d030
+04300df990e2
+1c3d59081041
+05201c0e6f49
+fbc119f9a149
+e88ef7c06022
diff -ruN a/tests/test_halt_error.py b/tests/test_halt_error.py
--- a/tests/test_halt_error.py	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/test_halt_error.py	2026-12-22 03:32:29.568577647 +0000
@@ -0,0 +1,127 @@
+import sys
+from pathlib import Path
+
+import numpy as np
+import pytest
+
+ROOT = Path(__file__).resolve().parent.parent
+sys.path.insert(0, str(ROOT / "model"))
+
+import make_halt_cases  # noqa: E402
+import make_vectors  # noqa: E402
+import zfp_model as zfp  # noqa: E402
+
+CASES = ROOT / "tests" / "cases"
+
+
+def random_channel(seed, amplitude=2 ** -3):
+    return make_vectors.rayleigh(np.random.default_rng(seed), [amplitude] * zfp.LAYERS)
+
+
+def sign_pattern(weak, strong, seed=40):
+    # layer weak one LSB of random sign, layer strong 1500 times the same pattern
+    rng = np.random.default_rng(seed)
+    h = random_channel(seed, 2 ** -4)
+    pattern = rng.choice([-1, 1], size=zfp.ANTENNAS) + 1j * rng.choice([-1, 1], size=zfp.ANTENNAS)
+    h[:, weak] = pattern
+    h[:, strong] = 1500 * pattern
+    return h
+
+
+def halt_case():
+    beats = [int(word, 16) for word in (CASES / "zfp_halt_ch.hex").read_text().split()]
+    return zfp.unpack_channel(beats)
+
+
+# FIRST SATURATED STEP
+
+@pytest.mark.parametrize("weak, strong, step", [(7, 0, 64 + 7), (6, 7, 8 * 7 + 6), (1, 4, 8 * 4 + 1)])
+def test_first_saturation_of_a_sign_pattern(weak, strong, step):
+    # column weak takes a huge V at its own layer and meets the strong copy next
+    assert zfp.first_error_saturation(sign_pattern(weak, strong)) == step
+
+
+@pytest.mark.parametrize("source", ["sign", "vectors", "case"])
+def test_first_saturation_against_truncated_runs(source):
+    if source == "sign":
+        h = sign_pattern(3, 5)
+    elif source == "vectors":
+        words = (CASES / "zfp_vectors_ch.hex").read_text().split()
+        h = zfp.unpack_channel([int(word, 16) for word in words[11 * 128:12 * 128]])
+    else:
+        h = halt_case()
+    step = zfp.first_error_saturation(h)
+    assert step is not None
+    assert not zfp.fixed_point(h, steps=step)[1].err_sat
+    assert zfp.fixed_point(h, steps=step + 1)[1].err_sat
+
+
+def test_first_of_two_columns_in_one_layer():
+    # columns 5 and 6 both saturate at layer 7 of sweep 0, column 5 first
+    h = sign_pattern(6, 7)
+    rng = np.random.default_rng(47)
+    h[:, 5] = rng.choice([-1, 1], size=zfp.ANTENNAS) + 1j * rng.choice([-1, 1], size=zfp.ANTENNAS)
+    h[:, 7] = 1000 * (h[:, 5] + h[:, 6])
+    assert zfp.first_error_saturation(h) == 8 * 7 + 5
+    assert not zfp.fixed_point(h, steps=8 * 7 + 5)[1].err_sat
+
+
+def test_no_saturation():
+    h = random_channel(41)
+    assert zfp.first_error_saturation(h) is None
+    assert not zfp.fixed_point(h)[1].err_sat
+
+
+def test_halt_case_is_current(tmp_path, monkeypatch):
+    monkeypatch.setattr(sys, "argv", ["make_halt_cases.py", "--out", str(tmp_path)])
+    make_halt_cases.main()
+    assert (tmp_path / "zfp_halt_ch.hex").read_text() == (CASES / "zfp_halt_ch.hex").read_text()
+    assert zfp.first_error_saturation(halt_case()) == zfp.STEPS - 2
+
+
+# STOP POINT
+
+def test_stop_window():
+    assert zfp.error_stop_steps(0) == (1, 2)
+    assert zfp.error_stop_steps(71) == (72, 73)
+    assert zfp.error_stop_steps(190) == (191, 192)
+    assert zfp.error_stop_steps(191) == (192, 192)
+    for bad in (-1, zfp.STEPS):
+        with pytest.raises(ValueError):
+            zfp.error_stop_steps(bad)
+
+
+def test_stores_inside_an_rb():
+    channels = [random_channel(42), sign_pattern(7, 0), random_channel(43)]
+    steps = 73
+    channel, residual = zfp.stores_at_error_halt(channels, 1, steps)
+    assert (channel, residual) == zfp.stores_at_halt(channels, 1, steps)
+
+    # channel bank 1 still holds the stopped RB, and its columns carry the partial weights
+    words = zfp.readback_dump(channel, residual, lane=3)
+    own = zfp.pack_channel(channels[1])
+    partial = zfp.pack_weights(zfp.fixed_point(channels[1], steps=steps)[0])
+    for layer in range(zfp.LAYERS):
+        for pair in range(4):
+            assert words[zfp.readback_index(0, 1, layer, pair)] == own[16 * layer + 12 + pair]
+    for column in range(zfp.COLUMNS):
+        for pair in range(4):
+            assert words[zfp.readback_index(1, 1, column, pair)] == partial[16 * column + 12 + pair]
+    assert partial != zfp.pack_weights(zfp.fixed_point(channels[1])[0])
+
+
+def test_stores_after_the_last_step():
+    channels = [random_channel(44), halt_case(), random_channel(45)]
+    channel, residual = zfp.stores_at_error_halt(channels, 1, zfp.STEPS)
+    assert channel[1] == zfp.pack_channel(channels[1])
+    assert channel[0] == zfp.pack_channel(channels[2])
+    assert residual[1] == zfp.pack_weights(zfp.fixed_point(channels[1])[0])
+    assert residual[0] == zfp.pack_weights(zfp.fixed_point(channels[0])[0])
+    assert zfp.readback_position(zfp.STEPS, 1) == 0xFFBF
+
+
+def test_stores_refuse_a_stop_before_any_step():
+    with pytest.raises(ValueError):
+        zfp.stores_at_error_halt([random_channel(46)], 0, 0)
+    with pytest.raises(ValueError):
+        zfp.stores_at_error_halt([random_channel(46)], 0, zfp.STEPS + 1)
diff -ruN a/designs/zfp_coord.json b/designs/zfp_coord.json
--- a/designs/zfp_coord.json	2026-12-22 03:21:40.682228046 +0000
+++ b/designs/zfp_coord.json	2026-12-22 03:38:14.944191966 +0000
@@ -80,7 +80,11 @@
       "+test=halt_count",
       "+test=reset_main",
       "+test=reset_ring",
-      "+test=ring_regs"
+      "+test=ring_regs",
+      "+test=halt_error",
+      "+test=halt_error_writes",
+      "+test=halt_error_rate",
+      "+test=halt_error_meet"
     ],
     "timescale": "1ns/1ps"
   },
diff -ruN a/designs/zfp_top.json b/designs/zfp_top.json
--- a/designs/zfp_top.json	2026-12-22 03:21:40.682356277 +0000
+++ b/designs/zfp_top.json	2026-12-22 03:38:14.943652274 +0000
@@ -79,7 +79,11 @@
       "+test=halt_count",
       "+test=reset_main",
       "+test=reset_ring",
-      "+test=ring_regs"
+      "+test=ring_regs",
+      "+test=halt_error",
+      "+test=halt_error_writes",
+      "+test=halt_error_rate",
+      "+test=halt_error_meet"
     ],
     "timescale": "1ns/1ps"
   },
