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
+++ b/tb/README.rst	2026-12-22 04:44:24.961669146 +0000
@@ -1,9 +1,9 @@
 Testbench
 =========
 
-The bench ``zfp_tb`` drives ``zfp_top`` at its ports only. A run is chosen
-with ``+test=NAME`` and an optional ``+seed=N``, and ``+period_ns`` sets the
-``clk`` period. ``ring_clk`` runs at 10 ns with an odd offset against ``clk``.
+The bench ``zfp_tb`` drives and observes ``zfp_top`` at its ports only. A
+run is chosen with ``+test=NAME`` and an optional ``+seed=N``, and
+``+period_ns`` sets the ``clk`` period. ``ring_clk`` runs at 10 ns with an odd offset against ``clk``.
 Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has its own
 watchdog.
 
@@ -62,8 +62,9 @@
        saturating and loading, and the following RBs bit-exact.
    * - ``backpressure``
      - Random ``ch_valid`` gaps, random ``wt_ready`` and long ``wt_ready``
-       low spans. A 17,000-cycle stop must stall ``ch_ready``. Run with two
-       seeds.
+       low spans. A 17,000-cycle stop must stall ``ch_ready``. Seeds 1 and 7
+       run one after the other, each after its own main reset and with the
+       same stimulus as a run of its own. ``+seed=N`` runs seed N alone.
    * - ``halt_step``
      - Halt mode 1 mid-RB while the next RB loads. ``RB_DONE``, output and
        input stay still while halted. ``READBACK_POSITION`` of every lane
@@ -111,10 +112,38 @@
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
+     - Three parts, each after a main reset. First, ``halt_on_error`` at 1
+       and three RBs whose ``E`` saturates, each between clean RBs with the
+       next RB loading. At each stop ``STATUS`` shows ``error_halt``,
+       ``err_sat`` and ``halted``, nothing moves, and ``READBACK_POSITION``
+       shows ``k + 1`` or ``k + 2`` steps of that RB for a first saturated
+       step ``k`` (71, 190 and 62), with no step of the next RB. A whole dump
+       matches the model, then ``CONTROL`` 0 resumes and every set is
+       bit-exact, the stopped RB included. The third RB is resumed with
+       ``CONTROL`` 4 twice and stops again at its next saturated steps (126
+       and 190).
+
+       Second, a saturating RB with the bit at 0 runs through with only
+       ``err_sat`` set. Then ``CONTROL`` writes during an error halt: mode 2
+       finishes the stopped RB and halts at its end, mode 3 with
+       ``HALT_COUNT`` 2 halts after the next RB, and mode 1 stays at the same
+       step. Each clears ``error_halt``, and the sets come out bit-exact
+       after mode 0.
+
+       Third, 20 RBs back to back with the bit at 1. Every interval between
+       ``wt_last`` transfers in steady state must be exactly 1,544 cycles,
+       which shows that each first step waited one step slot, and at least
+       271 RBs must fit in 419,758 cycles. Prints ``FIGURE
+       rb_cycles_halt_on_error``, ``FIGURE slot_rbs_halt_on_error``,
+       ``FIGURE slot_cycles_halt_on_error`` and ``FIGURE
+       first_rb_cycles_halt_on_error``.
    * - ``slot``
      - Not a sign-off run: a whole 273-RB slot, measured from the first
        channel beat to the last weight beat (``sim/run_slot.sh``).
@@ -254,6 +283,74 @@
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
+sets no diagonal step came above 1.3. This is an observation, not a proof.
+The wait and the stop are therefore held inside the design by two
+assertions of the scheduler, ``first_step_waits`` and ``error_stop_holds``
+in ``rtl/coord/zfp_scheduler.sv``, which fail any run that breaks them. The
+bench does not repeat them. From the ports, the third part of ``halt_error``
+shows the wait through the RB interval.
+
+Both RBs that stop at step 190 also check the end of an RB from the ports.
+The RB completes, ``RB_DONE`` counts it, and the dump still shows its
+channel words.
+
+Register block bench
+~~~~~~~~~~~~~~~~~~~~
+
+A ``CONTROL`` write in the same cycle as a saturated error event cannot be
+placed from the top's ports, because the ring is asynchronous to ``clk`` and
+the event comes out of the step pipeline. We check that case in
+``zfp_coord_registers_tb`` (``tb/zfp_coord_registers_tb.sv``), which drives
+``zfp_coord_registers`` at its own ports only. It is built from
+``rtl/common/zfp_pkg.sv``, ``rtl/coord/zfp_coord_registers.sv`` and the bench
+file with ``zfp_coord_registers_tb`` as the top, and it ends with ``BENCH
+PASS`` or ``BENCH FAIL``. The flow's own checks run it. The sign-off command
+does not, since it builds and runs ``zfp_tb`` alone.
+
+Inputs change at the falling edge of ``clk``, so every write and every
+``sat_event`` pulse is sampled by one rising edge, and ``error_stop`` is
+sampled just before that edge. We check:
+
+- ``CONTROL`` and ``error_halt`` (``STATUS`` bit 3) read 0 after reset, and a
+  reset during an error halt clears both;
+- an event with the bit at 0 sets ``err_sat`` (``STATUS`` bit 2) and nothing
+  else;
+- with the bit at 1, ``error_stop`` is high in the cycle of the event and
+  stays high while ``error_halt`` is 1, also through writes to ``STATUS``
+  and ``HALT_COUNT``;
+- a ``CONTROL`` write clears ``error_halt``, with ``error_stop`` low in its
+  cycle;
+- a ``CONTROL`` write that meets an event, from each of the four starting
+  states of ``halt_on_error`` and ``error_halt`` and with each of the eight
+  values of bits 2:0.
+
+In a meeting the event wins. ``error_halt`` must be 1 after the write if
+``halt_on_error`` was 1 before it, whatever ``error_halt`` was, and 0
+otherwise, even where the write sets bit 2. ``error_stop`` follows the same
+rule in the cycle of the write. The write's bits 1:0 and 2 take effect as
+usual, ``err_sat`` is set, and the outcome holds until the next ``CONTROL``
+write. The starting state with ``error_halt`` at 1 and the bit at 0 can only
+be reached through such a meeting.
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
diff -ruN a/tb/zfp_coord_registers_tb.sv b/tb/zfp_coord_registers_tb.sv
--- a/tb/zfp_coord_registers_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/zfp_coord_registers_tb.sv	2026-12-22 04:41:37.827473682 +0000
@@ -0,0 +1,247 @@
+// Unit testbench of the coordinator's register block.
+module zfp_coord_registers_tb;
+  import zfp_pkg::*;
+
+  localparam real PERIOD_NS = 10.0;
+
+  // DUT
+  logic        clk = 0;
+  logic        rst = 1;
+  logic        reg_req = 0;
+  logic        reg_write = 0;
+  logic [13:0] reg_addr = '0;
+  logic [63:0] reg_wdata = '0;
+  logic        running = 0;
+  logic        halted = 0;
+  logic        rb_last_step = 0;
+  logic        zero_event = 0;
+  logic [2:0]  zero_layer = '0;
+  logic        sat_event = 0;
+  wire  [63:0] reg_rdata;
+  wire         reg_err;
+  wire  [1:0]  halt_mode;
+  wire         halt_on_error;
+  wire         error_stop;
+  wire  [15:0] halt_count;
+  wire         halt_after_rb;
+  wire  [16:0] rbs_since_write;
+
+  zfp_coord_registers dut (
+    .clk             (clk),
+    .rst             (rst),
+    .reg_req         (reg_req),
+    .reg_write       (reg_write),
+    .reg_addr        (reg_addr),
+    .reg_wdata       (reg_wdata),
+    .reg_rdata       (reg_rdata),
+    .reg_err         (reg_err),
+    .running         (running),
+    .halted          (halted),
+    .rb_last_step    (rb_last_step),
+    .zero_event      (zero_event),
+    .zero_layer      (zero_layer),
+    .sat_event       (sat_event),
+    .halt_mode       (halt_mode),
+    .halt_on_error   (halt_on_error),
+    .error_stop      (error_stop),
+    .halt_count      (halt_count),
+    .halt_after_rb   (halt_after_rb),
+    .rbs_since_write (rbs_since_write)
+  );
+
+  initial forever #(PERIOD_NS / 2.0) clk = ~clk;
+
+  // FAILURES
+  int errors = 0;
+  int cases = 0;
+
+  function automatic void fail(string message);
+    errors++;
+    $display("BENCH FAIL [coord_registers] %0.0f ns: %s", $realtime, message);
+  endfunction
+
+  // BUS ACCESSES
+  // Inputs change at the falling edge, so every access and event is sampled
+  // by exactly one rising edge.
+  function automatic void idle_bus();
+    reg_req = 0;
+    reg_write = 0;
+    reg_addr = '0;
+    reg_wdata = '0;
+    sat_event = 0;
+  endfunction
+
+  // one cycle with an optional CONTROL write and an optional sat_event
+  // pulse, with error_stop sampled just before the edge
+  task automatic cycle_with(bit write, logic [63:0] value, bit event_pulse, output logic stop);
+    @(negedge clk);
+    reg_req = write;
+    reg_write = write;
+    reg_addr = REG_CONTROL;
+    reg_wdata = value;
+    sat_event = event_pulse;
+    #(PERIOD_NS / 4.0);
+    stop = error_stop;
+    @(negedge clk);
+    idle_bus();
+  endtask
+
+  task automatic control_write(logic [63:0] value);
+    logic stop;
+    cycle_with(1, value, 0, stop);
+  endtask
+
+  task automatic sat_pulse();
+    logic stop;
+    cycle_with(0, '0, 1, stop);
+  endtask
+
+  task automatic other_write(logic [13:0] addr, logic [63:0] value);
+    @(negedge clk);
+    reg_req = 1;
+    reg_write = 1;
+    reg_addr = addr;
+    reg_wdata = value;
+    @(negedge clk);
+    idle_bus();
+  endtask
+
+  // reads are combinational through reg_addr
+  task automatic read(logic [13:0] addr, output logic [63:0] data);
+    reg_req = 1;
+    reg_write = 0;
+    reg_addr = addr;
+    #1;
+    data = reg_rdata;
+    if (reg_err !== 1'b0) fail($sformatf("read of %h gives err", addr));
+    reg_req = 0;
+    reg_addr = '0;
+  endtask
+
+  task automatic reset_block();
+    @(negedge clk);
+    rst = 1;
+    idle_bus();
+    @(negedge clk);
+    rst = 0;
+  endtask
+
+  // CONTROL and STATUS bits 3:2 against the expected state
+  task automatic expect_state(string what, logic [2:0] control, bit error_halt, bit err_sat);
+    logic [63:0] data;
+    read(REG_CONTROL, data);
+    if (data !== 64'(control))
+      fail($sformatf("%s: CONTROL %h, expected %h", what, data, control));
+    if (halt_mode !== control[1:0] || halt_on_error !== control[2])
+      fail($sformatf("%s: halt_mode %b halt_on_error %b, expected CONTROL %h", what, halt_mode, halt_on_error,
+                     control));
+    read(REG_COORD_STATUS, data);
+    if (data[3] !== error_halt || data[2] !== err_sat)
+      fail($sformatf("%s: STATUS %h, expected error_halt %b and err_sat %b", what, data, error_halt, err_sat));
+    if (error_stop !== error_halt)
+      fail($sformatf("%s: error_stop %b with error_halt %b and no write", what, error_stop, error_halt));
+  endtask
+
+  // RESET AND A SINGLE EVENT
+  task automatic check_basics();
+    logic stop;
+
+    reset_block();
+    expect_state("after reset", 3'd0, 0, 0);
+
+    // bit at 0: err_sat only
+    cycle_with(0, '0, 1, stop);
+    if (stop !== 1'b0) fail("error_stop high for an event with the bit at 0");
+    expect_state("event with the bit at 0", 3'd0, 0, 1);
+    other_write(REG_COORD_STATUS, 64'h4);
+    expect_state("err_sat cleared", 3'd0, 0, 0);
+
+    // bit at 1: stop in the cycle of the event, then held
+    control_write(64'h4);
+    expect_state("bit set", 3'd4, 0, 0);
+    cycle_with(0, '0, 1, stop);
+    if (stop !== 1'b1) fail("error_stop low in the cycle of a qualified event");
+    expect_state("event with the bit at 1", 3'd4, 1, 1);
+    repeat (20) begin
+      @(negedge clk);
+      if (error_stop !== 1'b1) fail("error_stop fell while error_halt is 1");
+    end
+
+    // only a CONTROL write clears error_halt
+    other_write(REG_COORD_STATUS, 64'hFFFF);
+    other_write(REG_HALT_COUNT, 64'h3);
+    expect_state("after STATUS and HALT_COUNT writes", 3'd4, 1, 0);
+    cycle_with(1, 64'h4, 0, stop);
+    if (stop !== 1'b0) fail("error_stop high in the cycle of a CONTROL write without an event");
+    expect_state("CONTROL 4 after the error halt", 3'd4, 0, 0);
+
+    // reset clears both
+    sat_pulse();
+    expect_state("error halt before reset", 3'd4, 1, 1);
+    reset_block();
+    expect_state("reset during an error halt", 3'd0, 0, 0);
+    if (halt_count !== '0) fail($sformatf("HALT_COUNT %h after reset", halt_count));
+  endtask
+
+  // CONTROL WRITE MEETING AN EVENT
+  // The event wins and is qualified by halt_on_error as it was before the
+  // write. Every starting state is taken with every written value.
+  task automatic meet(bit on_error, bit error_halt, logic [2:0] value, bit busy);
+    string what = $sformatf("CONTROL %0d meeting an event, halt_on_error %b and error_halt %b before", value,
+                            on_error, error_halt);
+    logic stop;
+
+    // starting state
+    reset_block();
+    if (error_halt) begin
+      control_write(64'h4);
+      sat_pulse();
+
+      // an error halt with the bit at 0 is only reached through a meeting
+      if (!on_error) cycle_with(1, 64'h0, 1, stop);
+    end else if (on_error) begin
+      control_write(64'h4);
+    end
+    other_write(REG_COORD_STATUS, 64'h4);
+    expect_state({what, ", starting state"}, {on_error, 2'd0}, error_halt, 0);
+
+    running = busy;
+    cycle_with(1, 64'(value), 1, stop);
+    running = 0;
+    cases++;
+
+    if (stop !== on_error)
+      fail($sformatf("%s: error_stop %b in the cycle of the write", what, stop));
+    expect_state(what, value, on_error, 1);
+    if (halt_after_rb !== busy || rbs_since_write !== '0)
+      fail($sformatf("%s: halt_after_rb %b, rbs_since_write %0d, running %b at the write", what, halt_after_rb,
+                     rbs_since_write, busy));
+
+    // the outcome holds until the next CONTROL write
+    repeat (5) @(negedge clk);
+    expect_state({what, ", five cycles later"}, value, on_error, 1);
+    control_write(64'(value));
+    expect_state({what, ", then the same value written"}, value, 0, 1);
+  endtask
+
+  initial begin
+    idle_bus();
+    repeat (3) @(posedge clk);
+    check_basics();
+    for (int start = 0; start < 4; start++)
+      for (int value = 0; value < 8; value++)
+        meet(start[0], start[1], 3'(value), value[0]);
+    $display("%0d meeting cases", cases);
+    if (errors == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL [coord_registers] %0d errors", errors);
+    $finish;
+  end
+
+  initial begin
+    #1ms;
+    fail("watchdog");
+    $display("BENCH FAIL [coord_registers] %0d errors", errors);
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/zfp_ref_pkg.sv b/tb/zfp_ref_pkg.sv
--- a/tb/zfp_ref_pkg.sv	2026-12-22 03:21:40.680656087 +0000
+++ b/tb/zfp_ref_pkg.sv	2026-12-22 04:40:35.629331918 +0000
@@ -42,6 +42,7 @@
   // xorshift64*, so that every simulator draws the same stimulus for a seed
   class zfp_rand;
     longint unsigned state;
+    longint unsigned draws;
 
     function new(longint unsigned seed);
       state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
@@ -50,6 +51,7 @@
     endfunction
 
     function longint unsigned next();
+      draws++;
       state = state ^ (state >> 12);
       state = state ^ (state << 25);
       state = state ^ (state >> 27);
@@ -92,6 +94,9 @@
     bit       err_sat;
     bit [7:0] zero_layers;
     bit [7:0] stepped;        // columns that took a step in the last compute
+    bit       step_err_sat[STEPS];
+    int       first_err_sat;      // step t of the first saturated E, -1 for none
+    int       first_lane_sat;     // step t of the first saturated V, -1 for none
 
     int index;
     int vector_base = -1;     // first line in the weight vector file
@@ -150,6 +155,13 @@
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
@@ -178,6 +190,9 @@
       err_sat = 0;
       zero_layers = '0;
       stepped = '0;
+      first_err_sat = -1;
+      first_lane_sat = -1;
+      foreach (step_err_sat[t]) step_err_sat[t] = 0;
 
       // NORMS AND RECIPROCALS
       for (int l = 0; l < n_layers; l++) begin
@@ -222,12 +237,13 @@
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
@@ -246,7 +262,11 @@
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
@@ -256,7 +276,10 @@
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
+++ b/tb/zfp_tb.sv	2026-12-22 04:40:40.773146512 +0000
@@ -22,6 +22,8 @@
 
   localparam longint SLOT_LIMIT = 419758;
   localparam longint RB_LIMIT = 1536;
+  localparam longint RB_CYCLES_HALT_ON_ERROR = 1544;  // one step slot of wait per RB
+  localparam int     SLOT_RBS_HALT_ON_ERROR = 271;
 
   // DUT
   logic        clk = 0;
@@ -71,6 +73,7 @@
   // RUN SELECTION
   string  test_name = "workload";
   int     seed = 1;
+  bit     seed_given = 0;
   real    period_ns = 1.01725;
   real    watchdog_ns = 200000.0;
   zfp_rand      noise;
@@ -81,7 +84,7 @@
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
+    seed_given = $value$plusargs("seed=%d", seed);
     void'($value$plusargs("period_ns=%f", period_ns));
     noise = new(longint'(seed) + 1000);
     gen = new(longint'(seed));
@@ -211,6 +214,8 @@
   bit [3:0] m_lane_sat = '0;
   bit     m_err_sat = 0;
   bit [7:0] m_zero_layers = '0;
+  bit [2:0] m_control = '0;
+  bit     m_error_halt = 0;
 
   longint first_beat_cycle[$];
   longint last_out_cycle[$];
@@ -252,6 +257,8 @@
     m_lane_sat = '0;
     m_err_sat = 0;
     m_zero_layers = '0;
+    m_control = '0;
+    m_error_halt = 0;
   endfunction
 
   // The stores keep their words through the reset. The residual banks are
@@ -453,9 +460,14 @@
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
@@ -482,7 +494,8 @@
     ring_go();
     ring.expect_read(TOP, {62'b0, m_late, m_early}, {when, " STATUS"});
     for (int j = 0; j < 4; j++) ring.expect_read(zfp_frames::lane_station(j), {63'b0, m_lane_sat[j]}, {when, " STATUS"});
-    ring.expect_read(COORD, {48'b0, m_zero_layers, 5'b0, m_err_sat, |m_zero_layers, halted}, {when, " STATUS"});
+    ring.expect_read(COORD, {48'b0, m_zero_layers, 4'b0, m_error_halt, m_err_sat, |m_zero_layers, halted},
+                     {when, " STATUS"});
 
     ring.clear();
     ring.set(TOP, OP_READ, A_FRAME_ERRORS);
@@ -493,8 +506,10 @@
 
     ring.clear();
     ring.set(TOP, OP_READ, A_RB_IN);
+    ring.set(COORD, OP_READ, A_CONTROL);
     ring_go();
     ring.expect_read(TOP, 64'(m_rb_in & 32'hFFFF_FFFF), {when, " RB_IN"});
+    ring.expect_read(COORD, 64'(m_control), {when, " CONTROL"});
 
     ring.clear();
     ring.set(TOP, OP_READ, A_RB_OUT);
@@ -1267,10 +1282,24 @@
     check_registers("after loading FRAME_ERRORS");
   endtask
 
-  task automatic test_backpressure();
-    longint stalled_from;
-    watchdog_ns = 400000.0;
+  longint start_draws;          // noise draws of a run of its own when start_up returns
+
+  // A second pass restarts both generators where a run of its own would have
+  // them after start_up. The noise source draws junk on every idle cycle of
+  // the reset, so it is advanced to the first pass's count.
+  task automatic backpressure_pass(int pass_seed, bit first);
+    longint start_cycle;
     start_up();
+    start_cycle = cycle;
+    if (first) begin
+      start_draws = noise.draws;
+    end else begin
+      noise = new(longint'(pass_seed) + 1000);
+      while (noise.draws < start_draws) void'(noise.next());
+      gen = new(longint'(pass_seed));
+    end
+    log.test_name = $sformatf("%s seed %0d", test_name, pass_seed);
+
     gap_percent = 30;
     gap_max = 5;
     for (int n = 0; n < 18; n++) send_rb(gen.random_rb((n % 2 == 1) ? 0.5 : 1.0));
@@ -1292,9 +1321,25 @@
     sink_block = 0;
     ready_percent = 70;
     wait_idle("backpressure");
+    $display("backpressure seed %0d: %0d RBs out, idle %0d cycles after the reset", pass_seed, m_rb_out,
+             cycle - start_cycle);
     check_registers("after back-pressure");
   endtask
 
+  // seeds 1 and 7, or the one that +seed gives
+  task automatic test_backpressure();
+    if (seed_given) begin
+      watchdog_ns = 400000.0;
+      backpressure_pass(seed, 1);
+      return;
+    end
+    watchdog_ns = 800000.0;
+    backpressure_pass(1, 1);
+    ready_percent = 100;
+    gap_percent = 0;
+    backpressure_pass(7, 0);
+  endtask
+
   task automatic test_halt_step();
     logic [63:0] status;
     logic [63:0] done_halted;
@@ -1930,7 +1975,7 @@
     ring.set(COORD, OP_READ, A_CONTROL);
     ring.set(TOP, OP_READ, A_STATUS);
     ring_go();
-    ring.expect_read(COORD, 64'h3, "CONTROL");
+    ring.expect_read(COORD, 64'h7, "CONTROL");
     ring.expect_read(TOP, '0, "STATUS after W1C of zero bits");
     ring.clear();
     ring.set(COORD, OP_READ, A_COORD_STATUS);
@@ -2014,6 +2059,259 @@
       ring.expect_read(zfp_frames::lane_station(j), position_word(STEPS, 0), "READBACK_POSITION after refused accesses");
   endtask
 
+  // HALT ON ERROR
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
+    reg_write(COORD, A_CONTROL, release_value);
+    halt_known = 0;
+    wait_idle({what, ", after the resume"});
+    check_registers({what, ", after the resume"});
+  endtask
+
+  // stops at saturated steps, dumped and resumed
+  task automatic halt_error_stops();
+    logic [63:0] value;
+    int steps;
+    int number;
+    zfp_rb rb;
+    start_up();
+    gap_percent = 100;
+    gap_max = 18;
+
+    reg_write(COORD, A_CONTROL, 64'h4);
+    reg_read(COORD, A_CONTROL, value);
+    if (value !== 64'h4) fail($sformatf("CONTROL reads %h after writing 4", value));
+    check_registers("armed");
+
+    // inside an RB, after a saturated V earlier in it
+    stop_and_dump("stop in sweep 1", gen.sign_pattern_rb(7, 0), 64'h0);
+
+    // the second to last step, so the RB completes and its bank stays held
+    reg_write(COORD, A_CONTROL, 64'h4);
+    stop_and_dump("stop at step 190", case_rb("tests/cases/zfp_halt_ch.hex"), 64'h0);
+
+    // mode 0 with the bit kept resumes and stops at the next saturated E
+    reg_write(COORD, A_CONTROL, 64'h4);
+    number = int'(m_rb_closed) + 1;
+    send_rb(gen.random_rb(1.0));
+    send_rb(gen.sign_pattern_rb(6, 7));
+    send_rb(gen.random_rb(0.5));
+    error_halt_point("stop in sweep 0", number, 0, steps);
+    dump_all("stop in sweep 0 dump");
+    for (int n = 0; n < 3 && steps < STEPS; n++) begin
+      int from = steps;
+      reg_write(COORD, A_CONTROL, 64'h4);
+      halt_known = 0;
+      rb = rb_log[number];
+      if (rb.next_err_sat(from) < 0) break;
+      error_halt_point($sformatf("stop %0d after re-arming", n + 1), number, from, steps);
+    end
+    dump_all("re-armed stop dump");
+    reg_write(COORD, A_CONTROL, 64'h0);
+    halt_known = 0;
+    wait_idle("after the re-armed stops");
+    check_registers("after the re-armed stops");
+  endtask
+
+  // CONTROL writes while error_halt is 1, and the bit at 0
+  task automatic halt_error_writes();
+    logic [63:0] done;
+    int steps;
+    int number;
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
+    reg_write(COORD, A_CONTROL, 64'h4);
+    number = int'(m_rb_closed) + 1;
+    send_rb(gen.random_rb(1.0));
+    send_rb(gen.sign_pattern_rb(7, 0));
+    for (int n = 0; n < 3; n++) send_rb(gen.random_rb(0.5));
+    error_halt_point("before mode 2", number, 0, steps);
+    reg_write(COORD, A_CONTROL, 64'h2);
+    halt_known = 0;
+    wait_cycles(3000);
+    dump_addresses(64'h0);
+    settle_halt("mode 2 after the error halt", 2, done);
+    if (done != number + 1) fail($sformatf("mode 2 after the error halt: RB_DONE %0d, expected %0d", done, number + 1));
+    expect_still("mode 2 after the error halt");
+    dump_all("mode 2 after the error halt dump");
+    reg_write(COORD, A_CONTROL, 64'h0);
+    halt_known = 0;
+    wait_idle("after mode 2");
+    check_registers("after mode 2");
+
+    // mode 3 with HALT_COUNT 2 runs the stopped RB and one more
+    reg_write(COORD, A_HALT_COUNT, 64'h2);
+    reg_write(COORD, A_CONTROL, 64'h4);
+    number = int'(m_rb_closed) + 1;
+    send_rb(gen.random_rb(1.0));
+    send_rb(gen.sign_pattern_rb(1, 4));
+    for (int n = 0; n < 3; n++) send_rb(gen.random_rb(0.5));
+    error_halt_point("before mode 3", number, 0, steps);
+    reg_write(COORD, A_CONTROL, 64'h3);
+    halt_known = 0;
+    wait_cycles(4000);
+    dump_addresses(64'h0);
+    settle_halt("mode 3 after the error halt", 3, done);
+    if (done != number + 2) fail($sformatf("mode 3 after the error halt: RB_DONE %0d, expected %0d", done, number + 2));
+    expect_still("mode 3 after the error halt");
+    reg_write(COORD, A_CONTROL, 64'h0);
+    halt_known = 0;
+    wait_idle("after mode 3");
+    check_registers("after mode 3");
+
+    // mode 1 clears error_halt and keeps the scheduler where it stopped
+    reg_write(COORD, A_CONTROL, 64'h4);
+    number = int'(m_rb_closed) + 1;
+    send_rb(gen.random_rb(1.0));
+    send_rb(gen.sign_pattern_rb(2, 5));
+    send_rb(gen.random_rb(0.5));
+    error_halt_point("before mode 1", number, 0, steps);
+    reg_write(COORD, A_CONTROL, 64'h1);
+    dump_addresses(64'h0);
+    settle_halt("mode 1 after the error halt", 1, done);
+    if ((halt_position[15] ? int'(halt_position[7:0]) + 1 : 0) != steps)
+      fail($sformatf("mode 1 after the error halt: READBACK_POSITION %h moved from %0d steps", halt_position, steps));
+    expect_still("mode 1 after the error halt");
+    reg_write(COORD, A_CONTROL, 64'h0);
+    halt_known = 0;
+    wait_idle("after mode 1");
+    check_registers("after mode 1");
+  endtask
+
+  // The first step of every RB waits one step slot, so each RB interval in
+  // steady state must be exactly 1,544 cycles and not merely under it.
+  task automatic halt_error_rate();
+    longint worst = 0;
+    longint latency;
+    int     slot_rbs;
+    start_up();
+    first_beat_cycle.delete();
+    last_out_cycle.delete();
+    reg_write(COORD, A_CONTROL, 64'h4);
+    ready_percent = 100;
+    gap_percent = 0;
+    for (int n = 0; n < 20; n++) send_rb(gen.random_rb((n % 2 == 1) ? 0.5 : 1.0));
+    wait_idle("halt_on_error stream", 1600 * 20 + 20000);
+    if (last_out_cycle.size() < 20) return;
+    latency = last_out_cycle[0] - first_beat_cycle[0];
+    for (int n = 3; n < 20; n++) begin
+      longint step = last_out_cycle[n] - last_out_cycle[n - 1];
+      if (step > worst) worst = step;
+      if (step != RB_CYCLES_HALT_ON_ERROR)
+        fail($sformatf("RB %0d came %0d cycles after the one before, expected exactly %0d", n, step,
+                       RB_CYCLES_HALT_ON_ERROR));
+    end
+    slot_rbs = 1 + int'((SLOT_LIMIT - latency) / worst);
+    $display("FIGURE rb_cycles_halt_on_error %0d", worst);
+    $display("FIGURE first_rb_cycles_halt_on_error %0d", latency);
+    $display("FIGURE slot_cycles_halt_on_error %0d", latency + (SLOT_RBS_HALT_ON_ERROR - 1) * worst);
+    $display("FIGURE slot_rbs_halt_on_error %0d", slot_rbs);
+    if (slot_rbs < SLOT_RBS_HALT_ON_ERROR) fail($sformatf("%0d RBs in a slot, under %0d", slot_rbs, SLOT_RBS_HALT_ON_ERROR));
+    if (m_err_sat || m_lane_sat != 0) fail("halt_on_error stream saturated");
+    check_registers("after the halt_on_error stream");
+  endtask
+
+  task automatic test_halt_error();
+    watchdog_ns = 7300000.0;
+    halt_error_stops();
+    halt_error_writes();
+    halt_error_rate();
+  endtask
+
   task automatic test_xcheck();
     logic probe;
     watchdog_ns = 200000.0;
@@ -2058,6 +2356,7 @@
       "reset_main":  test_reset_main();
       "reset_ring":  test_reset_ring();
       "ring_regs":   test_ring_regs();
+      "halt_error":  test_halt_error();
       "xcheck":      test_xcheck();
       default:       fail($sformatf("unknown run %s", test_name));
     endcase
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
+++ b/designs/zfp_coord.json	2026-12-22 04:42:36.985999464 +0000
@@ -73,14 +73,14 @@
       "+test=vectors",
       "+test=saturation",
       "+test=framing",
-      "+test=backpressure +seed=1",
-      "+test=backpressure +seed=7",
+      "+test=backpressure",
       "+test=halt_step",
       "+test=halt_rb",
       "+test=halt_count",
       "+test=reset_main",
       "+test=reset_ring",
-      "+test=ring_regs"
+      "+test=ring_regs",
+      "+test=halt_error"
     ],
     "timescale": "1ns/1ps"
   },
diff -ruN a/designs/zfp_top.json b/designs/zfp_top.json
--- a/designs/zfp_top.json	2026-12-22 03:21:40.682356277 +0000
+++ b/designs/zfp_top.json	2026-12-22 04:42:36.985373299 +0000
@@ -72,14 +72,14 @@
       "+test=vectors",
       "+test=saturation",
       "+test=framing",
-      "+test=backpressure +seed=1",
-      "+test=backpressure +seed=7",
+      "+test=backpressure",
       "+test=halt_step",
       "+test=halt_rb",
       "+test=halt_count",
       "+test=reset_main",
       "+test=reset_ring",
-      "+test=ring_regs"
+      "+test=ring_regs",
+      "+test=halt_error"
     ],
     "timescale": "1ns/1ps"
   },
