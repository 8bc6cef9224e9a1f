// Failure log, ring frame checks and channel stimulus of the testbench.
package zfp_bench_pkg;
  import zfp_ref_pkg::*;

  typedef logic [83:0] frame_t;

  localparam int STATIONS = 6;
  localparam int TOP = 0;
  localparam int COORD = 3;

  localparam logic [1:0] OP_NOP   = 2'd0;
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_RSVD  = 2'd3;

  // FAILURES
  class zfp_log;
    int     errors;
    string  test_name;
    longint cycle;

    function void fail(string message);
      errors++;
      $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, message);
      if (errors >= 20) begin
        $display("BENCH FAIL [%s] stopped after %0d errors", test_name, errors);
        $finish;
      end
    endfunction

    function void finish();
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL [%s] %0d errors", test_name, errors);
      $finish;
    endfunction
  endclass

  // RING FRAMES
  class zfp_frames;
    frame_t req[STATIONS];
    frame_t rx[STATIONS];
    zfp_log log;

    function new(zfp_log log);
      this.log = log;
    endfunction

    static function frame_t make(logic [1:0] op, logic [13:0] addr, logic [63:0] data);
      return {4'b0000, data, addr, op};
    endfunction

    function void clear();
      foreach (req[s]) req[s] = '0;
    endfunction

    function void set(int station, logic [1:0] op, logic [13:0] addr, logic [63:0] data = '0);
      req[station] = make(op, addr, data);
    endfunction

    function void set_all(logic [1:0] op, logic [13:0] addr, logic [63:0] data = '0);
      foreach (req[s]) req[s] = make(op, addr, data);
    endfunction

    function void set_lanes(logic [1:0] op, logic [13:0] addr, logic [63:0] data = '0);
      for (int j = 0; j < 4; j++) req[lane_station(j)] = make(op, addr, data);
    endfunction

    function logic [63:0] data(int station);
      return rx[station][79:16];
    endfunction

    static function int lane_station(int lane);
      return (lane < 2) ? lane + 1 : lane + 2;
    endfunction

    static function string name(int station);
      case (station)
        0: return "top";
        1: return "lane0";
        2: return "lane1";
        3: return "coord";
        4: return "lane2";
        default: return "lane3";
      endcase
    endfunction

    static function logic [63:0] id_value(int station);
      logic [63:0] kind = (station == TOP) ? 0 : (station == COORD) ? 2 : 1;
      logic [63:0] index = (station == TOP || station == COORD) ? 0 : (station < 3 ? station - 1 : station - 2);
      return 64'h5A46_5000_0000_0100 | (kind << 24) | (index << 16);
    endfunction

    // done, err and nak as expected, op and addr kept, bit 83 clear
    function void check(int station, bit err, bit nak, string what);
      frame_t got = rx[station];
      frame_t sent = req[station];
      string where = $sformatf("%s %s (addr %h)", name(station), what, sent[15:2]);
      if (sent[1:0] == OP_NOP) begin
        if (got !== sent) log.fail($sformatf("%s: NOP frame changed to %h, sent %h", where, got, sent));
        return;
      end
      if (got[15:0] !== sent[15:0]) log.fail($sformatf("%s: op/addr came back as %h", where, got[15:0]));
      if (got[83] !== 1'b0) log.fail($sformatf("%s: reserved bit 83 set", where));
      if (got[82] !== nak) log.fail($sformatf("%s: nak %b, expected %b", where, got[82], nak));
      if (got[80] !== !nak) log.fail($sformatf("%s: done %b, expected %b", where, got[80], !nak));
      if (!nak && got[81] !== err) log.fail($sformatf("%s: err %b, expected %b", where, got[81], err));
      if (sent[1:0] == OP_WRITE && got[79:16] !== sent[79:16])
        log.fail($sformatf("%s: write changed data to %h", where, got[79:16]));
    endfunction

    function void expect_read(int station, logic [63:0] value, string what);
      check(station, 0, 0, what);
      if (data(station) !== value)
        log.fail($sformatf("%s %s: read %h, expected %h", name(station), what, data(station), value));
    endfunction

    function void expect_all(bit err, bit nak, string what);
      for (int s = 0; s < STATIONS; s++) check(s, err, nak, what);
    endfunction

    function void expect_unchanged(string what);
      for (int s = 0; s < STATIONS; s++)
        if (rx[s] !== req[s]) log.fail($sformatf("%s: %s frame changed to %h", what, name(s), rx[s]));
    endfunction
  endclass

  // CHANNEL STIMULUS
  class zfp_stimulus;
    zfp_rand source;

    function new(longint unsigned seed);
      source = new(seed);
    endfunction

    // layer amplitudes between -6 and -27 dB of full scale, in a random order
    function zfp_rb random_rb(real scale, bit spread = 1);
      zfp_rb rb = new;
      real amplitude[LAYERS];
      for (int l = 0; l < rb.n_layers; l++) begin
        real level = spread ? 0.5 / (1.0 + 1.5 * real'(source.below(8))) : 0.35;
        amplitude[l] = level * scale;
      end
      rb.randomize_channel(source, amplitude);
      return rb;
    endfunction

    // one layer a sign pattern of one LSB and another a strong copy of it, so
    // both the error and the running vector saturate, while lane 3 stays empty
    function zfp_rb saturating_rb();
      zfp_rb rb = random_rb(0.5, 0);
      for (int a = 0; a < rb.n_antennas; a++) begin
        int sr = source.chance(50) ? 1 : -1;
        int si = source.chance(50) ? 1 : -1;
        rb.h_re[7][a] = sr;
        rb.h_im[7][a] = si;
        rb.h_re[0][a] = 1500 * sr;
        rb.h_im[0][a] = 1500 * si;
      end
      rb.clear_lane(3);
      return rb;
    endfunction
  endclass

endpackage
