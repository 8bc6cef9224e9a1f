// Self-checking top-level testbench of the zero-forcing precoder.
module zfp_tb;
  import zfp_ref_pkg::*;
  import zfp_bench_pkg::*;

  // REGISTER MAP
  localparam logic [13:0] A_ID           = 14'h0000;
  localparam logic [13:0] A_SCRATCH      = 14'h0001;
  localparam logic [13:0] A_STATUS       = 14'h0010;
  localparam logic [13:0] A_FRAME_ERRORS = 14'h0011;
  localparam logic [13:0] A_RB_IN        = 14'h0012;
  localparam logic [13:0] A_RB_OUT       = 14'h0013;
  localparam logic [13:0] A_CONTROL      = 14'h0010;
  localparam logic [13:0] A_HALT_COUNT   = 14'h0011;
  localparam logic [13:0] A_COORD_STATUS = 14'h0012;
  localparam logic [13:0] A_RB_DONE      = 14'h0013;

  localparam int RING_BITS = 84 * STATIONS;

  localparam longint SLOT_LIMIT = 419758;
  localparam longint RB_LIMIT = 1536;

  // DUT
  logic        clk = 0;
  logic        ring_clk = 0;
  logic        rst_n = 0;
  logic        ring_rst_n = 0;
  logic        ch_valid = 0;
  logic        ch_last = 0;
  logic [47:0] ch_data = '0;
  logic        wt_ready = 0;
  logic        ring_si = 0;
  logic        ring_en = 0;
  logic        ring_upd = 0;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [1:0]  scan_in = '0;
  wire         ch_ready;
  wire         wt_valid;
  wire         wt_last;
  wire  [63:0] wt_data;
  wire         ring_so;
  wire  [1:0]  scan_out;

  zfp_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ch_valid   (ch_valid),
    .ch_ready   (ch_ready),
    .ch_last    (ch_last),
    .ch_data    (ch_data),
    .wt_valid   (wt_valid),
    .wt_ready   (wt_ready),
    .wt_last    (wt_last),
    .wt_data    (wt_data),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_si    (ring_si),
    .ring_en    (ring_en),
    .ring_upd   (ring_upd),
    .ring_so    (ring_so),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN SELECTION
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 1.01725;
  real    watchdog_ns = 200000.0;
  zfp_rand      noise;
  zfp_stimulus  gen;
  zfp_log       log;
  zfp_frames    ring;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    noise = new(longint'(seed) + 1000);
    gen = new(longint'(seed));
    log = new;
    log.test_name = test_name;
    ring = new(log);
  end

  // CLOCKS
  initial begin
    #1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ring_clk runs at 100 MHz with an odd offset against clk
  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  longint cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    log.cycle = cycle;
  end

  // FAILURES
  function automatic void fail(string message);
    log.fail(message);
  endfunction

  initial begin
    #10;
    while ($realtime < watchdog_ns) #1000;
    fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
    log.finish();
  end

  // CHANNEL SOURCE
  typedef struct packed {
    logic [15:0] gap;
    logic        last;
    logic [47:0] data;
  } beat_t;

  beat_t src_q[$];
  bit    ch_took = 0;
  int    gap_percent = 0;
  int    gap_max = 0;

  zfp_rb send_q[$];
  int    send_last_q[$];
  int    send_extra_q[$];

  always @(negedge clk) begin
    if (src_q.size() < 4 && send_q.size() > 0) begin
      automatic zfp_rb rb = send_q.pop_front();
      automatic int last_beat = send_last_q.pop_front();
      automatic int extra = send_extra_q.pop_front();
      for (int b = 0; b < 128 + extra; b++) begin
        beat_t beat;
        beat.gap = 16'(draw_gap());
        beat.data = (b < 128) ? rb.beat(b) : junk48();
        beat.last = (b == last_beat);
        src_q.push_back(beat);
        if (b == last_beat) break;
      end
    end
    if (ch_valid && ch_took) ch_valid = 0;
    if (!ch_valid && src_q.size() > 0) begin
      automatic beat_t head = src_q[0];
      if (head.gap != 0) begin
        head.gap = head.gap - 1;
        src_q[0] = head;
      end else begin
        void'(src_q.pop_front());
        ch_data = head.data;
        ch_last = head.last;
        ch_valid = 1;
      end
    end
    if (!ch_valid) begin
      ch_data = junk48();
      ch_last = noise.chance(50);
    end
  end

  function automatic logic [47:0] junk48();
    logic [63:0] bits = noise.next();
    return bits[47:0];
  endfunction

  function automatic int draw_gap();
    if (gap_percent == 0 || !gen.source.chance(gap_percent)) return 0;
    return 1 + gen.source.below(gap_max);
  endfunction

  // an RB closed by ch_last at beat last_beat (-1: none), with extra beats after 127
  function automatic void send_rb(zfp_rb rb, int last_beat = 127, int extra = 0);
    send_q.push_back(rb);
    send_last_q.push_back(last_beat);
    send_extra_q.push_back(extra);
  endfunction

  // WEIGHT SINK
  int  ready_percent = 100;
  bit  sink_block = 0;

  always @(negedge clk) wt_ready = !sink_block && (ready_percent >= 100 || noise.chance(ready_percent));

  // MODEL OF THE BLOCK
  zfp_rb  exp_q[$];
  zfp_rb  frame_rb;
  int     frame_count = 0;
  bit     frame_drop = 0;
  int     out_beat = 0;
  int     rb_seq = 0;
  int     out_mismatch = 0;

  longint m_rb_in = 0;
  longint m_rb_out = 0;
  longint m_rb_closed = 0;
  int     m_frame_errors = 0;
  bit     m_early = 0;
  bit     m_late = 0;
  bit [3:0] m_lane_sat = '0;
  bit     m_err_sat = 0;
  bit [7:0] m_zero_layers = '0;

  longint first_beat_cycle[$];
  longint last_out_cycle[$];
  longint ch_beats = 0;

  // vector file contents
  logic [47:0] vec_ch[2048];
  logic [63:0] vec_wt[2048];
  bit          vec_active = 0;
  int          vec_next = 0;

  function automatic void model_reset();
    exp_q.delete();
    frame_rb = null;
    frame_count = 0;
    frame_drop = 0;
    out_beat = 0;
    ch_beats = 0;
    m_rb_in = 0;
    m_rb_out = 0;
    m_rb_closed = 0;
    m_frame_errors = 0;
    m_early = 0;
    m_late = 0;
    m_lane_sat = '0;
    m_err_sat = 0;
    m_zero_layers = '0;
  endfunction

  function automatic void frame_error();
    if (m_frame_errors < 16'hFFFF) m_frame_errors++;
  endfunction

  function automatic void close_rb();
    frame_rb.compute();
    frame_rb.index = rb_seq++;
    if (vec_active && vec_next < 16) begin
      frame_rb.vector_base = 128 * vec_next;
      vec_next++;
    end
    m_lane_sat |= frame_rb.lane_sat;
    m_err_sat |= frame_rb.err_sat;
    m_zero_layers |= frame_rb.zero_layers;
    m_rb_closed++;
    exp_q.push_back(frame_rb);
    frame_rb = null;
    frame_count = 0;
  endfunction

  function automatic void take_beat(logic [47:0] data, logic last);
    ch_beats++;
    if (frame_drop) begin
      if (last) begin
        frame_drop = 0;
        m_rb_in++;
      end
      return;
    end
    if (frame_rb == null) begin
      frame_rb = new;
      first_beat_cycle.push_back(cycle);
    end
    frame_rb.set_beat(frame_count, data);
    frame_count++;
    if (last) begin
      if (frame_count < 128) begin
        m_early = 1;
        frame_error();
      end
      m_rb_in++;
      close_rb();
    end else if (frame_count == 128) begin
      m_late = 1;
      frame_error();
      frame_drop = 1;
      close_rb();
    end
  endfunction

  // MONITORS
  bit          rst_seen_low = 0;
  bit          wt_pending = 0;
  logic [63:0] wt_pending_data;
  logic        wt_pending_last;
  bit          x_armed = 0;
  bit          ring_x_armed = 0;

  always @(posedge clk) begin
    ch_took = ch_valid && ch_ready && rst_n;
    rst_seen_low = !rst_n;

    if (x_armed && $isunknown({ch_ready, wt_valid, wt_last, scan_out}))
      fail($sformatf("unknown control output: ch_ready %b wt_valid %b wt_last %b scan_out %b",
                     ch_ready, wt_valid, wt_last, scan_out));
    if (ring_x_armed && $isunknown(ring_so)) fail("ring_so unknown");

    if (!rst_n) begin
      model_reset();
      wt_pending = 0;
    end else begin
      if (ch_took) take_beat(ch_data, ch_last);

      // valid held with its data until the transfer
      if (wt_pending && (wt_valid !== 1'b1 || wt_data !== wt_pending_data || wt_last !== wt_pending_last))
        fail($sformatf("wt_valid or data changed before the transfer (valid %b last %b data %h, held %h)",
                       wt_valid, wt_last, wt_data, wt_pending_data));

      if (wt_valid && wt_ready) check_weight();

      wt_pending = wt_valid && !wt_ready;
      wt_pending_data = wt_data;
      wt_pending_last = wt_last;
    end
  end

  // ch_ready rising after a bank stall marks a channel bank release
  localparam int STALL_CYCLES = 64;

  int     ready_low = 0;
  longint stall_rise_q[$];

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_low = 0;
    end else if (ch_ready !== 1'b1) begin
      ready_low++;
    end else begin
      if (ready_low > STALL_CYCLES) stall_rise_q.push_back(cycle);
      ready_low = 0;
    end
  end

  // outputs low from the first edge of rst_n low
  always @(negedge clk) begin
    if (x_armed && rst_seen_low && (ch_ready !== 1'b0 || wt_valid !== 1'b0 || wt_last !== 1'b0))
      fail($sformatf("output high in reset: ch_ready %b wt_valid %b wt_last %b", ch_ready, wt_valid, wt_last));
  end

  function automatic void check_weight();
    zfp_rb rb;
    logic [63:0] expect_data;
    if (exp_q.size() == 0) begin
      fail($sformatf("weight beat %h with no RB outstanding", wt_data));
      return;
    end
    rb = exp_q[0];
    expect_data = rb.weight_beat(out_beat);
    if ($isunknown(wt_data) || wt_data !== expect_data) begin
      if (out_mismatch < 4)
        fail($sformatf("RB %0d beat %0d: weight %h, model %h", rb.index, out_beat, wt_data, expect_data));
      out_mismatch++;
    end
    if (rb.vector_base >= 0 && wt_data !== vec_wt[rb.vector_base + out_beat])
      fail($sformatf("RB %0d beat %0d: weight %h, vector file %h", rb.index, out_beat, wt_data,
                     vec_wt[rb.vector_base + out_beat]));
    if (wt_last !== (out_beat == 127))
      fail($sformatf("RB %0d beat %0d: wt_last %b", rb.index, out_beat, wt_last));
    out_beat++;
    if (out_beat == 128) begin
      void'(exp_q.pop_front());
      out_beat = 0;
      out_mismatch = 0;
      m_rb_out++;
      last_out_cycle.push_back(cycle);
    end
  endfunction

  // RING HOST
  frame_t ring_tx[STATIONS];
  int     ring_command = 0;     // 1 shift, 2 shift, update and shift back

  // one process does all shifting, so the loop is not copied into every caller
  always begin
    wait (ring_command != 0);
    for (int pass = 0; pass < ((ring_command == 2) ? 2 : 1); pass++) begin
      if (pass == 0 && ring_command == 2) ring_tx = ring.req;
      if (pass == 1) begin
        @(negedge ring_clk);
        ring_upd = 1;
        @(negedge ring_clk);
        ring_upd = 0;
        repeat (16) @(negedge ring_clk);
        foreach (ring_tx[s]) ring_tx[s] = '0;
      end

      // frame of u_lane3 first, bit 0 first, with ring_so read before the edge that shifts it
      for (int i = 0; i < RING_BITS; i++) begin
        @(negedge ring_clk);
        ring.rx[STATIONS - 1 - i / 84][i % 84] = ring_so;
        ring_si = ring_tx[STATIONS - 1 - i / 84][i % 84];
        ring_en = 1;
      end
      @(negedge ring_clk);
      ring_en = 0;
      ring_si = 0;
    end
    ring_command = 0;
  end

  task automatic ring_shift();
    ring_command = 1;
    wait (ring_command == 0);
  endtask

  task automatic ring_go();
    ring_command = 2;
    wait (ring_command == 0);
  endtask

  task automatic reg_write(int station, logic [13:0] addr, logic [63:0] data);
    ring.clear();
    ring.set(station, OP_WRITE, addr, data);
    ring_go();
    ring.check(station, 0, 0, "write");
  endtask

  task automatic reg_read(int station, logic [13:0] addr, output logic [63:0] data);
    ring.clear();
    ring.set(station, OP_READ, addr);
    ring_go();
    ring.check(station, 0, 0, "read");
    data = ring.data(station);
  endtask

  // every status register against the model, with the block idle
  task automatic check_registers(string when, bit halted = 0);
    ring.clear();
    ring.set(TOP, OP_READ, A_STATUS);
    for (int j = 0; j < 4; j++) ring.set(zfp_frames::lane_station(j), OP_READ, A_STATUS);
    ring.set(COORD, OP_READ, A_COORD_STATUS);
    ring_go();
    ring.expect_read(TOP, {62'b0, m_late, m_early}, {when, " STATUS"});
    for (int j = 0; j < 4; j++) ring.expect_read(zfp_frames::lane_station(j), {63'b0, m_lane_sat[j]}, {when, " STATUS"});
    ring.expect_read(COORD, {48'b0, m_zero_layers, 5'b0, m_err_sat, |m_zero_layers, halted}, {when, " STATUS"});

    ring.clear();
    ring.set(TOP, OP_READ, A_FRAME_ERRORS);
    ring.set(COORD, OP_READ, A_RB_DONE);
    ring_go();
    ring.expect_read(TOP, 64'(m_frame_errors), {when, " FRAME_ERRORS"});
    ring.expect_read(COORD, 64'(m_rb_closed & 32'hFFFF_FFFF), {when, " RB_DONE"});

    ring.clear();
    ring.set(TOP, OP_READ, A_RB_IN);
    ring_go();
    ring.expect_read(TOP, 64'(m_rb_in & 32'hFFFF_FFFF), {when, " RB_IN"});

    ring.clear();
    ring.set(TOP, OP_READ, A_RB_OUT);
    ring_go();
    ring.expect_read(TOP, 64'(m_rb_out & 32'hFFFF_FFFF), {when, " RB_OUT"});
  endtask

  task automatic read_coord(output logic [63:0] status, output logic [63:0] rb_done);
    ring.clear();
    ring.set(COORD, OP_READ, A_COORD_STATUS);
    ring_go();
    ring.check(COORD, 0, 0, "STATUS");
    status = ring.data(COORD);
    ring.clear();
    ring.set(COORD, OP_READ, A_RB_DONE);
    ring_go();
    ring.check(COORD, 0, 0, "RB_DONE");
    rb_done = ring.data(COORD);
  endtask

  task automatic wait_halted(int polls, output logic [63:0] rb_done);
    logic [63:0] status;
    for (int i = 0; i < polls; i++) begin
      read_coord(status, rb_done);
      if (status[0]) begin
        $display("halted with RB_DONE %0d at cycle %0d, %0d RBs in, %0d out", rb_done, cycle, m_rb_in, m_rb_out);
        return;
      end
    end
    fail("STATUS.halted never rose");
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_idle(string what, int limit = 400000);
    int waited = 0;
    while (send_q.size() != 0 || src_q.size() != 0 || ch_valid || frame_count != 0 || frame_drop || exp_q.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not idle after %0d cycles (%0d RBs outstanding, %0d beats queued)",
                       what, limit, exp_q.size(), src_q.size()));
        return;
      end
    end
    wait_cycles(300);
  endtask

  task automatic start_up();
    rst_n = 0;
    ring_rst_n = 0;
    wait_cycles(8);
    @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    wait_cycles(4);
    x_armed = 1;
  endtask

  // count channel transfers over a window with ch_valid held
  task automatic expect_input_stalled(int cycles, string what);
    longint taken = ch_beats;
    wait_cycles(cycles);
    if (ch_beats != taken) fail($sformatf("%s: %0d channel beats taken while stalled", what, ch_beats - taken));
    if (!ch_valid) fail($sformatf("%s: bench offered no beat, stall not tested", what));
  endtask

  // RUNS
  task automatic run_workload(int count, string label);
    longint worst = 0;
    longint latency;
    longint slot;
    ready_percent = 100;
    gap_percent = 0;
    for (int n = 0; n < count; n++) send_rb(gen.random_rb((n % 2 == 1) ? 0.5 : 1.0));
    wait_idle(label, 1600 * count + 20000);
    if (last_out_cycle.size() < count) return;
    latency = last_out_cycle[0] - first_beat_cycle[0];
    for (int n = 3; n < count; n++) begin
      longint step = last_out_cycle[n] - last_out_cycle[n - 1];
      if (step > worst) worst = step;
    end
    slot = latency + 272 * worst;
    $display("FIGURE rb_cycles %0d", worst);
    $display("FIGURE first_rb_cycles %0d", latency);
    $display("FIGURE slot_cycles %0d", slot);
    if (worst > RB_LIMIT) fail($sformatf("RB interval %0d over %0d", worst, RB_LIMIT));
    if (slot > SLOT_LIMIT) fail($sformatf("slot estimate %0d over %0d", slot, SLOT_LIMIT));
    if (m_lane_sat != 0 || m_err_sat || m_zero_layers != 0) fail("workload stimulus left the supported range");
  endtask

  task automatic test_workload();
    watchdog_ns = 300000.0;
    start_up();
    $display("FIGURE stream_start_ns %0.0f", $realtime);
    run_workload(20, "workload");
    $display("FIGURE stream_end_ns %0.0f", $realtime);
    check_registers("after the stream");
  endtask

  task automatic test_slot();
    longint total;
    watchdog_ns = 1000000.0;
    start_up();
    run_workload(273, "slot");
    if (last_out_cycle.size() < 273) return;
    total = last_out_cycle[272] - first_beat_cycle[0];
    $display("SLOT cycles %0d limit %0d", total, SLOT_LIMIT);
    if (total > SLOT_LIMIT) fail($sformatf("slot took %0d cycles, over %0d", total, SLOT_LIMIT));
  endtask

  task automatic test_vectors();
    int fd;
    int lines;
    watchdog_ns = 250000.0;
    fd = $fopen("tests/cases/zfp_vectors_ch.hex", "r");
    if (fd == 0) begin
      fail("tests/cases/zfp_vectors_ch.hex not found");
      return;
    end
    $fclose(fd);
    fd = $fopen("tests/cases/zfp_vectors_wt.hex", "r");
    if (fd == 0) begin
      fail("tests/cases/zfp_vectors_wt.hex not found");
      return;
    end
    $fclose(fd);
    foreach (vec_ch[i]) vec_ch[i] = 'x;
    foreach (vec_wt[i]) vec_wt[i] = 'x;
    $readmemh("tests/cases/zfp_vectors_ch.hex", vec_ch);
    $readmemh("tests/cases/zfp_vectors_wt.hex", vec_wt);

    // the model against the file before the design sees it
    for (int r = 0; r < 16; r++) begin
      zfp_rb rb = new;
      int bad = 0;
      for (int b = 0; b < 128; b++) rb.set_beat(b, vec_ch[128 * r + b]);
      rb.compute();
      for (int b = 0; b < 128; b++) begin
        if (rb.weight_beat(b) !== vec_wt[128 * r + b]) begin
          if (bad < 3) fail($sformatf("vector RB %0d beat %0d: model %h, file %h", r, b, rb.weight_beat(b),
                                      vec_wt[128 * r + b]));
          bad++;
        end
      end
    end

    start_up();
    vec_active = 1;
    gap_percent = 10;
    gap_max = 3;
    for (int r = 0; r < 16; r++) begin
      for (int b = 0; b < 128; b++) begin
        beat_t beat;
        beat.gap = 16'(draw_gap());
        beat.data = vec_ch[128 * r + b];
        beat.last = (b == 127);
        src_q.push_back(beat);
      end
    end
    wait_idle("vectors");
    check_registers("after the vectors");
  endtask

  task automatic test_saturation();
    zfp_rb zero_rb;
    zfp_rb sat_rb;
    watchdog_ns = 250000.0;
    start_up();

    zero_rb = gen.random_rb(1.0);
    zero_rb.clear_layer(3);
    zero_rb.clear_layer(6);
    sat_rb = gen.saturating_rb();
    sat_rb.compute();
    if (sat_rb.lane_sat != 4'b0111 || !sat_rb.err_sat)
      fail($sformatf("saturation stimulus reaches lane_sat %b err_sat %b", sat_rb.lane_sat, sat_rb.err_sat));

    send_rb(gen.random_rb(1.0));
    send_rb(zero_rb);
    send_rb(sat_rb);
    send_rb(gen.random_rb(0.5));
    wait_idle("saturation");
    if (m_zero_layers != 8'h48) fail($sformatf("zero layers %b, expected layers 3 and 6", m_zero_layers));
    check_registers("after the flags");

    // W1C: clear err_sat alone, then the rest
    ring.clear();
    ring.set(COORD, OP_WRITE, A_COORD_STATUS, 64'h0000_0000_0000_0005);
    for (int j = 0; j < 4; j++) ring.set(zfp_frames::lane_station(j), OP_WRITE, A_STATUS, '0);
    ring_go();
    ring.expect_all(0, 0, "W1C write");
    m_err_sat = 0;
    check_registers("after clearing err_sat");
    ring.clear();
    ring.set(COORD, OP_WRITE, A_COORD_STATUS, 64'hFFFF_FFFF_FFFF_FFFF);
    for (int j = 0; j < 4; j++) ring.set(zfp_frames::lane_station(j), OP_WRITE, A_STATUS, 64'hFFFF_FFFF_FFFF_FFFF);
    ring_go();
    ring.expect_all(0, 0, "W1C write");
    m_zero_layers = 0;
    m_lane_sat = 0;
    check_registers("after clearing all");

    send_rb(gen.random_rb(1.0));
    wait_idle("after the flags");
    check_registers("after a clean RB");
  endtask

  task automatic test_framing();
    watchdog_ns = 300000.0;
    start_up();
    gap_percent = 20;
    gap_max = 2;
    send_rb(gen.random_rb(1.0));
    send_rb(gen.random_rb(0.5), 70);
    send_rb(gen.random_rb(1.0));
    send_rb(gen.random_rb(0.5), 130, 3);
    send_rb(gen.random_rb(1.0));
    send_rb(gen.random_rb(0.5), -1);
    send_rb(gen.random_rb(1.0));
    send_rb(gen.random_rb(0.5));
    send_rb(gen.random_rb(1.0), 20);
    send_rb(gen.random_rb(0.5));
    wait_idle("framing");
    if (m_rb_in != 9 || m_frame_errors != 4) fail("framing model out of step with the stimulus");
    check_registers("after the framing errors");

    // W1C one bit at a time
    reg_write(TOP, A_STATUS, 64'h1);
    m_early = 0;
    check_registers("after clearing frame_early");
    reg_write(TOP, A_STATUS, 64'h2);
    m_late = 0;

    // FRAME_ERRORS loads and saturates
    reg_write(TOP, A_FRAME_ERRORS, 64'hFFFE);
    m_frame_errors = 16'hFFFE;
    send_rb(gen.random_rb(1.0), 100);
    send_rb(gen.random_rb(1.0), 50);
    send_rb(gen.random_rb(0.5));
    wait_idle("saturating count");
    check_registers("after the count saturated");
    reg_write(TOP, A_FRAME_ERRORS, 64'hFFFF_FFFF_0000_0005);
    m_frame_errors = 5;
    check_registers("after loading FRAME_ERRORS");
  endtask

  task automatic test_backpressure();
    longint stalled_from;
    watchdog_ns = 400000.0;
    start_up();
    gap_percent = 30;
    gap_max = 5;
    for (int n = 0; n < 18; n++) send_rb(gen.random_rb((n % 2 == 1) ? 0.5 : 1.0));

    ready_percent = 50;
    wait_cycles(5000);

    // long stop: the stall must reach ch_ready
    gap_percent = 0;
    sink_block = 1;
    wait_cycles(14000);
    expect_input_stalled(3000, "wt_ready held low");
    sink_block = 0;

    ready_percent = 15;
    wait_cycles(6000);
    sink_block = 1;
    wait_cycles(2500);
    sink_block = 0;
    ready_percent = 70;
    wait_idle("backpressure");
    check_registers("after back-pressure");
  endtask

  task automatic test_halt_step();
    logic [63:0] status;
    logic [63:0] done_halted;
    logic [63:0] done_later;
    longint outputs;
    longint inputs;
    watchdog_ns = 400000.0;
    start_up();

    // inputs a little faster than the RBs, so the next RB is always loading
    gap_percent = 100;
    gap_max = 18;
    for (int n = 0; n < 12; n++) send_rb(gen.random_rb((n % 2 == 1) ? 0.5 : 1.0));
    wait (m_rb_out >= 2);
    reg_write(COORD, A_CONTROL, 64'h1);
    wait_halted(4, done_halted);
    if (done_halted >= m_rb_closed) fail($sformatf("halted with RB_DONE %0d but only %0d RBs closed",
                                                   done_halted, m_rb_closed));

    // nothing moves while halted
    wait_cycles(3000);
    outputs = m_rb_out;
    inputs = ch_beats;
    wait_cycles(4000);
    read_coord(status, done_later);
    if (!status[0]) fail("STATUS.halted fell without a resume");
    if (done_later != done_halted) fail($sformatf("RB_DONE moved from %0d to %0d while halted", done_halted, done_later));
    if (m_rb_out != outputs) fail("weight sets left while halted");
    if (ch_beats != inputs) fail("channel beats taken with both banks held");
    if (m_rb_out > done_halted) fail("more weight sets out than RBs done");

    reg_write(COORD, A_CONTROL, 64'h0);
    gap_percent = 0;
    for (int n = 0; n < 2; n++) send_rb(gen.random_rb(1.0));
    wait_idle("after the resume");
    check_registers("after halt and resume");
  endtask

  task automatic test_halt_rb();
    logic [63:0] status;
    logic [63:0] done_halted;
    logic [63:0] done_later;
    longint outputs;
    zfp_rb held;
    watchdog_ns = 600000.0;
    start_up();

    // under full input load
    for (int n = 0; n < 14; n++) send_rb(gen.random_rb((n % 2 == 1) ? 0.5 : 1.0));
    wait (m_rb_out >= 2);
    reg_write(COORD, A_CONTROL, 64'h2);
    wait_halted(4, done_halted);
    wait_cycles(2000);
    outputs = m_rb_out;
    expect_input_stalled(3000, "halted at the end of an RB");
    read_coord(status, done_later);
    if (!status[0]) fail("STATUS.halted fell without a resume");
    if (done_later != done_halted) fail($sformatf("RB_DONE moved from %0d to %0d while halted", done_halted, done_later));
    if (m_rb_in != done_halted + 1)
      fail($sformatf("%0d RBs taken in with RB_DONE %0d; one loaded RB expected", m_rb_in, done_halted));
    if (m_rb_out != outputs) fail("weight sets left while halted");
    reg_write(COORD, A_CONTROL, 64'h0);
    wait_idle("after the resume");
    check_registers("after halt at RB end");

    // halt while idle, then two more RBs: the first loads, the second waits for the held bank
    reg_write(COORD, A_CONTROL, 64'h2);
    wait_halted(2, done_halted);
    if (done_halted != m_rb_closed) fail("idle halt: RB_DONE differs from the RBs sent");
    held = gen.random_rb(1.0);
    send_rb(held);
    send_rb(gen.random_rb(0.5));
    wait_cycles(2500);
    expect_input_stalled(2000, "halted while idle");
    if (m_rb_in != done_halted + 1) fail($sformatf("idle halt: %0d RBs taken in, %0d expected", m_rb_in, done_halted + 1));
    if (m_rb_out != done_halted) fail("idle halt: a weight set left while halted");
    reg_write(COORD, A_CONTROL, 64'h0);
    wait_idle("after the idle halt");
    check_registers("after the idle halt");
  endtask

  // With the stream ahead of the steps, the second bank release after a stall
  // is the first step of the third RB, and its last step comes 191 slots
  // later. The update is placed so that the clk side performs the access
  // between 8 and 20 cycles after that last step, before its write-back at
  // S+26, so STATUS.halted must still read 0.
  localparam int RELEASE_TO_READY = 5;    // first step to ch_ready high, in the top's registers
  localparam int UPDATE_TO_ACCESS = 17;   // ring_upd set to the clk-side access, sync included

  task automatic read_in_write_back(int rise, string what);
    longint last_step;
    longint update_cycle;
    wait (stall_rise_q.size() > rise);
    last_step = stall_rise_q[rise] - RELEASE_TO_READY + 8 * (8 * LAYERS * SWEEPS - 1);
    while (cycle < last_step + 14 - UPDATE_TO_ACCESS - 5) @(posedge clk);
    @(negedge ring_clk);
    update_cycle = cycle;
    ring_upd = 1;
    @(negedge ring_clk);
    ring_upd = 0;
    repeat (16) @(negedge ring_clk);
    foreach (ring_tx[s]) ring_tx[s] = '0;
    ring_shift();
    $display("timed STATUS read: update %0d cycles after the %s's last step", update_cycle - last_step, what);
    ring.check(COORD, 0, 0, "timed STATUS read");
    if (ring.data(COORD) !== 64'h0)
      fail($sformatf("STATUS %h read before the %s's last write-back, halted or a flag already set",
                     ring.data(COORD), what));
  endtask

  task automatic test_halt_count();
    logic [63:0] value;
    logic [63:0] done_halted;
    watchdog_ns = 400000.0;
    start_up();

    reg_write(COORD, A_HALT_COUNT, 64'h3);
    reg_write(COORD, A_CONTROL, 64'h3);
    reg_read(COORD, A_CONTROL, value);
    if (value !== 64'h3) fail($sformatf("CONTROL reads %h", value));

    // STATUS read shifted in now, performed later while the last steps write back
    ring.clear();
    ring.set(COORD, OP_READ, A_COORD_STATUS);
    ring_tx = ring.req;
    ring_shift();
    stall_rise_q.delete();

    for (int n = 0; n < 7; n++) send_rb(gen.random_rb((n % 2 == 1) ? 0.5 : 1.0));
    read_in_write_back(1, "third RB");
    wait (m_rb_in >= 4);
    wait_cycles(6000);
    wait_halted(3, done_halted);
    if (done_halted != 3) fail($sformatf("halted with RB_DONE %0d, HALT_COUNT 3", done_halted));
    expect_input_stalled(2000, "halted after three RBs");
    if (m_rb_in != 4) fail($sformatf("%0d RBs taken in while halted after 3", m_rb_in));

    // a new count re-arms from the current RB_DONE
    reg_write(COORD, A_HALT_COUNT, 64'h1);
    wait_cycles(3000);
    if (m_rb_in != 4) fail("HALT_COUNT write alone resumed the scheduler");
    reg_write(COORD, A_CONTROL, 64'h3);
    wait_cycles(5000);
    wait_halted(3, done_halted);
    if (done_halted != 4) fail($sformatf("second halt with RB_DONE %0d, expected 4", done_halted));
    reg_write(COORD, A_CONTROL, 64'h0);
    wait_idle("after the count halt");
    check_registers("after the count halt");
  endtask

  task automatic test_reset_main();
    zfp_rb fresh;
    int rose_at;
    watchdog_ns = 400000.0;
    start_up();

    for (int n = 0; n < 8; n++) send_rb(gen.random_rb((n % 2 == 1) ? 0.5 : 1.0));
    wait (m_rb_out >= 2 && out_beat > 40);

    // assert off the edge, mid-traffic
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    send_q.delete();
    send_last_q.delete();
    send_extra_q.delete();
    src_q.delete();
    fresh = gen.random_rb(1.0);
    @(negedge clk);
    send_rb(fresh);
    ch_valid = 0;

    // ring access in reset: nak everywhere
    ring.set_all(OP_READ, A_ID);
    ring_go();
    for (int s = 0; s < STATIONS; s++) ring.check(s, 0, 1, "read in reset");
    wait_cycles(20);
    if (ch_beats != 0 || exp_q.size() != 0) fail("model kept state through reset");

    // release with a beat already offered
    @(negedge clk);
    rst_n = 1;
    rose_at = 0;
    for (int e = 1; e <= 6 && rose_at == 0; e++) begin
      @(negedge clk);
      if (ch_ready === 1'b1) rose_at = e;
    end
    if (rose_at < 3 || rose_at > 5) fail($sformatf("ch_ready rose at edge %0d after the release", rose_at));
    for (int n = 0; n < 3; n++) send_rb(gen.random_rb((n % 2 == 0) ? 0.5 : 1.0));
    wait_idle("after the reset");
    check_registers("after the reset");

    // sticky state, counters and the halt all return to reset values
    reg_write(TOP, A_FRAME_ERRORS, 64'h77);
    ring.set_all(OP_WRITE, A_SCRATCH, 64'hA5A5_0000_1234_5678);
    ring_go();
    ring.expect_all(0, 0, "SCRATCH write");
    send_rb(gen.saturating_rb(), 90);
    wait_idle("before the second reset");
    reg_write(COORD, A_HALT_COUNT, 64'h9);
    reg_write(COORD, A_CONTROL, 64'h2);
    wait_cycles(100);
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 0;
    wait_cycles(30);
    @(negedge clk);
    rst_n = 1;
    wait_cycles(10);
    check_registers("after the second reset");
    ring.set_all(OP_READ, A_SCRATCH);
    ring_go();
    for (int s = 0; s < STATIONS; s++) ring.expect_read(s, '0, "SCRATCH after reset");
    ring.clear();
    ring.set(COORD, OP_READ, A_CONTROL);
    ring_go();
    ring.expect_read(COORD, '0, "CONTROL after reset");
    for (int n = 0; n < 2; n++) send_rb(gen.random_rb(1.0));
    wait_idle("after the second reset");
    check_registers("at the end");

    // rst_n falls 3 ns before the edge that takes an update, so the update
    // is taken before the synchronized reset reaches the ring side and the
    // pending request must then be dropped with nak
    ring.set_all(OP_WRITE, A_SCRATCH, 64'h0F0F_5A5A_0000_0042);
    ring_tx = ring.req;
    ring_shift();
    @(negedge ring_clk);
    ring_upd = 1;
    #2.0;
    rst_n = 0;
    @(negedge ring_clk);
    ring_upd = 0;
    repeat (16) @(negedge ring_clk);
    foreach (ring_tx[s]) ring_tx[s] = '0;
    ring_shift();
    for (int s = 0; s < STATIONS; s++) ring.check(s, 0, 1, "update at the reset edge");
    @(negedge clk);
    rst_n = 1;
    wait_cycles(10);
    ring.set_all(OP_READ, A_SCRATCH);
    ring_go();
    for (int s = 0; s < STATIONS; s++) ring.expect_read(s, '0, "SCRATCH after the dropped write");
    send_rb(gen.random_rb(1.0));
    wait_idle("after the third reset");
    check_registers("after the third reset");
  endtask

  task automatic test_reset_ring();
    logic [63:0] pattern[STATIONS];
    watchdog_ns = 500000.0;
    start_up();
    gap_percent = 50;
    gap_max = 2;
    for (int n = 0; n < 16; n++) send_rb(gen.random_rb((n % 2 == 1) ? 0.5 : 1.0));

    for (int s = 0; s < STATIONS; s++) begin
      pattern[s] = {gen.source.next()};
      ring.set(s, OP_WRITE, A_SCRATCH, pattern[s]);
    end
    ring_go();
    ring.expect_all(0, 0, "SCRATCH write");

    // in ring reset the frames shift and ring_upd does nothing
    #1.7;
    ring_rst_n = 0;
    ring.set_all(OP_WRITE, A_SCRATCH, 64'hDEAD_0000_0000_0001);
    ring_go();
    for (int s = 0; s < STATIONS; s++)
      if (ring.rx[s] !== ring.req[s]) fail($sformatf("%s: frame changed by an update in ring reset", ring.name(s)));

    // ring_upd at the first two edges after the release is ignored
    ring.set_all(OP_WRITE, A_SCRATCH, 64'hDEAD_0000_0000_0002);
    ring_tx = ring.req;
    ring_shift();
    @(negedge ring_clk);
    ring_rst_n = 1;
    ring_upd = 1;
    @(negedge ring_clk);
    @(negedge ring_clk);
    ring_upd = 0;
    repeat (16) @(negedge ring_clk);
    foreach (ring_tx[s]) ring_tx[s] = '0;
    ring_shift();
    for (int s = 0; s < STATIONS; s++)
      if (ring.rx[s] !== ring.req[s]) fail($sformatf("%s: update in the first two edges was taken", ring.name(s)));
    ring.set_all(OP_READ, A_SCRATCH);
    ring_go();
    for (int s = 0; s < STATIONS; s++) ring.expect_read(s, pattern[s], "SCRATCH kept through ring reset");

    // from the third edge it is performed
    @(negedge ring_clk);
    ring_rst_n = 0;
    for (int s = 0; s < STATIONS; s++) begin
      pattern[s] = {gen.source.next()};
      ring.set(s, OP_WRITE, A_SCRATCH, pattern[s]);
    end
    ring_tx = ring.req;
    ring_shift();
    @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge ring_clk);
    @(negedge ring_clk);
    ring_upd = 1;
    @(negedge ring_clk);
    ring_upd = 0;
    repeat (16) @(negedge ring_clk);
    foreach (ring_tx[s]) ring_tx[s] = '0;
    ring_shift();
    ring.expect_all(0, 0, "update at the third edge");
    ring.set_all(OP_READ, A_SCRATCH);
    ring_go();
    for (int s = 0; s < STATIONS; s++) ring.expect_read(s, pattern[s], "SCRATCH written at the third edge");

    // an access that starts shifting at the first edge after the release
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (5) @(negedge ring_clk);
    #2.1;
    ring_rst_n = 1;
    for (int s = 0; s < STATIONS; s++) begin
      pattern[s] = {gen.source.next()};
      ring.set(s, OP_WRITE, A_SCRATCH, pattern[s]);
    end
    ring_go();
    ring.expect_all(0, 0, "access from the first edge");
    ring.set_all(OP_READ, A_SCRATCH);
    ring_go();
    for (int s = 0; s < STATIONS; s++) ring.expect_read(s, pattern[s], "SCRATCH after the early access");

    wait_idle("ring reset traffic");
    check_registers("after the ring resets");
  endtask

  task automatic test_ring_regs();
    logic [63:0] pattern[STATIONS];
    frame_t nop_frames[STATIONS];
    watchdog_ns = 500000.0;
    start_up();
    ring_x_armed = 0;

    ring.set_all(OP_READ, A_ID);
    ring_go();
    for (int s = 0; s < STATIONS; s++) ring.expect_read(s, zfp_frames::id_value(s), "ID");
    ring_x_armed = 1;

    ring.set_all(OP_READ, A_SCRATCH);
    ring_go();
    for (int s = 0; s < STATIONS; s++) ring.expect_read(s, '0, "SCRATCH at reset");
    for (int s = 0; s < STATIONS; s++) begin
      pattern[s] = {gen.source.next()};
      ring.set(s, OP_WRITE, A_SCRATCH, pattern[s]);
    end
    ring_go();
    ring.expect_all(0, 0, "SCRATCH write");
    ring.set_all(OP_READ, A_SCRATCH);
    ring_go();
    for (int s = 0; s < STATIONS; s++) ring.expect_read(s, pattern[s], "SCRATCH");

    // op 0 leaves every bit of the frame alone
    for (int s = 0; s < STATIONS; s++) begin
      nop_frames[s] = {gen.source.next(), gen.source.next()};
      nop_frames[s][1:0] = OP_NOP;
      ring.req[s] = nop_frames[s];
    end
    ring_go();
    for (int s = 0; s < STATIONS; s++) ring.check(s, 0, 0, "NOP");

    // read-only registers
    ring.set_all(OP_WRITE, A_ID, 64'h1234_5678_9ABC_DEF0);
    ring_go();
    for (int s = 0; s < STATIONS; s++) ring.check(s, 1, 0, "write to ID");
    ring.clear();
    ring.set(TOP, OP_WRITE, A_RB_IN, 64'h55);
    ring.set(COORD, OP_WRITE, A_RB_DONE, 64'h55);
    ring_go();
    ring.check(TOP, 1, 0, "write to RB_IN");
    ring.check(COORD, 1, 0, "write to RB_DONE");
    ring.clear();
    ring.set(TOP, OP_WRITE, A_RB_OUT, 64'h66);
    ring_go();
    ring.check(TOP, 1, 0, "write to RB_OUT");
    ring.set_all(OP_READ, A_ID);
    ring_go();
    for (int s = 0; s < STATIONS; s++) ring.expect_read(s, zfp_frames::id_value(s), "ID after write");

    // undecoded addresses and the reserved op
    ring.set_all(OP_READ, 14'h0002);
    ring_go();
    for (int s = 0; s < STATIONS; s++) begin
      ring.check(s, 1, 0, "read of 0x0002");
      if (ring.data(s) !== '0) fail($sformatf("%s: undecoded read returned %h", ring.name(s), ring.data(s)));
    end
    ring.clear();
    ring.set(TOP, OP_READ, 14'h0014);
    ring.set(COORD, OP_READ, 14'h0014);
    for (int j = 0; j < 4; j++) ring.set(zfp_frames::lane_station(j), OP_READ, 14'h0011);
    ring_go();
    for (int s = 0; s < STATIONS; s++) begin
      ring.check(s, 1, 0, "read past the map");
      if (ring.data(s) !== '0) fail($sformatf("%s: undecoded read returned %h", ring.name(s), ring.data(s)));
    end
    ring.set_all(OP_WRITE, 14'h3FFF, 64'hFFFF_0000_FFFF_0000);
    ring_go();
    for (int s = 0; s < STATIONS; s++) ring.check(s, 1, 0, "write to 0x3FFF");
    ring.set_all(OP_RSVD, A_SCRATCH, 64'h1);
    ring_go();
    for (int s = 0; s < STATIONS; s++) ring.check(s, 1, 0, "reserved op");
    ring.set_all(OP_READ, A_SCRATCH);
    ring_go();
    for (int s = 0; s < STATIONS; s++) ring.expect_read(s, pattern[s], "SCRATCH after the refused accesses");

    // defined bits only, and CONTROL all ones is mode 3 with count 0, which halts at once
    ring.clear();
    ring.set(TOP, OP_WRITE, A_FRAME_ERRORS, '1);
    ring.set(COORD, OP_WRITE, A_HALT_COUNT, '1);
    for (int j = 0; j < 4; j++) ring.set(zfp_frames::lane_station(j), OP_WRITE, A_STATUS, '1);
    ring_go();
    ring.expect_all(0, 0, "all-ones writes");
    ring.clear();
    ring.set(TOP, OP_READ, A_FRAME_ERRORS);
    ring.set(COORD, OP_READ, A_HALT_COUNT);
    for (int j = 0; j < 4; j++) ring.set(zfp_frames::lane_station(j), OP_READ, A_STATUS);
    ring_go();
    ring.expect_read(TOP, 64'hFFFF, "FRAME_ERRORS");
    ring.expect_read(COORD, 64'hFFFF, "HALT_COUNT");
    for (int j = 0; j < 4; j++) ring.expect_read(zfp_frames::lane_station(j), '0, "STATUS after W1C of zero bits");
    reg_write(COORD, A_HALT_COUNT, '0);
    ring.clear();
    ring.set(COORD, OP_WRITE, A_CONTROL, '1);
    ring.set(TOP, OP_WRITE, A_STATUS, '1);
    ring_go();
    ring.expect_all(0, 0, "CONTROL write");
    ring.clear();
    ring.set(COORD, OP_READ, A_CONTROL);
    ring.set(TOP, OP_READ, A_STATUS);
    ring_go();
    ring.expect_read(COORD, 64'h3, "CONTROL");
    ring.expect_read(TOP, '0, "STATUS after W1C of zero bits");
    ring.clear();
    ring.set(COORD, OP_READ, A_COORD_STATUS);
    ring_go();
    ring.expect_read(COORD, 64'h1, "STATUS with mode 3 and count 0");
    ring.clear();
    ring.set(COORD, OP_WRITE, A_CONTROL, '0);
    ring.set(TOP, OP_WRITE, A_FRAME_ERRORS, 64'h1234);
    ring_go();
    ring.expect_all(0, 0, "resume");

    // one early RB: frame_early, the count and the RB counters
    m_frame_errors = 16'h1234;
    send_rb(gen.random_rb(1.0), 100);
    wait_idle("early RB");
    check_registers("after an early RB");
    reg_write(TOP, A_STATUS, 64'h2);
    check_registers("after W1C of the other bit");
    reg_write(TOP, A_STATUS, 64'h1);
    m_early = 0;
    check_registers("after W1C");

    // RO counters kept their values through the refused writes
    ring.clear();
    ring.set(TOP, OP_WRITE, A_RB_IN, '0);
    ring.set(COORD, OP_WRITE, A_RB_DONE, '0);
    ring_go();
    ring.check(TOP, 1, 0, "write to RB_IN");
    ring.check(COORD, 1, 0, "write to RB_DONE");
    check_registers("after RO writes");
  endtask

  task automatic test_xcheck();
    logic probe;
    watchdog_ns = 200000.0;
    probe = 1'bx;
    if (!$isunknown(probe)) begin
      fail("this run needs a four-state simulator");
      return;
    end
    rst_n = 0;
    ring_rst_n = 0;
    wait_cycles(3);
    x_armed = 1;
    wait_cycles(5);
    @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    send_rb(gen.random_rb(1.0));
    send_rb(gen.random_rb(0.5));
    ring.set_all(OP_READ, A_ID);
    ring_go();
    ring_x_armed = 1;
    for (int s = 0; s < STATIONS; s++) ring.expect_read(s, zfp_frames::id_value(s), "ID");
    wait_idle("xcheck");
    ring.set_all(OP_READ, A_RB_IN);
    ring_go();
    ring.expect_read(TOP, 64'h2, "RB_IN");
  endtask

  initial begin
    #2;
    case (test_name)
      "workload":    test_workload();
      "slot":        test_slot();
      "vectors":     test_vectors();
      "saturation":  test_saturation();
      "framing":     test_framing();
      "backpressure": test_backpressure();
      "halt_step":   test_halt_step();
      "halt_rb":     test_halt_rb();
      "halt_count":  test_halt_count();
      "reset_main":  test_reset_main();
      "reset_ring":  test_reset_ring();
      "ring_regs":   test_ring_regs();
      "xcheck":      test_xcheck();
      default:       fail($sformatf("unknown run %s", test_name));
    endcase
    log.finish();
  end

endmodule
