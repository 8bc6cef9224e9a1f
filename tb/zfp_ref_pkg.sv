// Bit-exact reference of the precoder arithmetic and the channel stimulus.
package zfp_ref_pkg;

  // SIZES
  localparam int ANTENNAS = 32;
  localparam int LAYERS   = 8;
  localparam int SWEEPS   = 3;
  localparam int BEATS    = 128;

  // ARITHMETIC HELPERS
  function automatic longint rnd(longint x, int n);
    if (n == 0) return x;
    return (x + (longint'(1) <<< (n - 1))) >>> n;
  endfunction

  function automatic longint sat(longint x, int bits, ref bit hit);
    longint hi = (longint'(1) <<< (bits - 1)) - 1;
    longint lo = -(longint'(1) <<< (bits - 1));
    if (x > hi) begin
      hit = 1;
      return hi;
    end
    if (x < lo) begin
      hit = 1;
      return lo;
    end
    return x;
  endfunction

  function automatic int sext12(logic [11:0] x);
    logic signed [11:0] s = x;
    return int'(s);
  endfunction

  function automatic int sext16(logic [15:0] x);
    logic signed [15:0] s = x;
    return int'(s);
  endfunction

  // RANDOM NUMBERS
  // xorshift64*, so that every simulator draws the same stimulus for a seed
  class zfp_rand;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int n);
      longint unsigned draw = next() >> 1;
      return int'(draw % longint'(n));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function real uniform();
      longint unsigned draw = next() >> 11;
      return 2.0 * (real'(longint'(draw)) / 9007199254740992.0) - 1.0;
    endfunction

    function real gauss();
      real sum = 0.0;
      repeat (4) sum += uniform();
      return sum * 0.8660254037844386;
    endfunction
  endclass

  // ONE RESOURCE BLOCK
  class zfp_rb;
    int h_re[LAYERS][ANTENNAS];
    int h_im[LAYERS][ANTENNAS];
    int w_re[LAYERS][ANTENNAS];
    int w_im[LAYERS][ANTENNAS];

    longint norm[LAYERS];
    int     recip_m[LAYERS];
    int     recip_p[LAYERS];

    bit [3:0] lane_sat;
    bit       err_sat;
    bit [7:0] zero_layers;

    int index;
    int vector_base = -1;     // first line in the weight vector file

    // Loop bounds are variables on purpose: Verilator unrolls loops with
    // constant bounds, and the nested step loops then take the C++ compiler
    // many minutes.
    int n_layers = LAYERS;
    int n_antennas = ANTENNAS;
    int n_sweeps = SWEEPS;
    int n_lanes = 4;
    int lane_antennas = 8;

    // channel words
    function void set_beat(int beat, logic [47:0] data);
      int l = beat / 16;
      int a = 2 * (beat % 16);
      h_re[l][a]     = sext12(data[11:0]);
      h_im[l][a]     = sext12(data[23:12]);
      h_re[l][a + 1] = sext12(data[35:24]);
      h_im[l][a + 1] = sext12(data[47:36]);
    endfunction

    function logic [47:0] beat(int index);
      int l = index / 16;
      int a = 2 * (index % 16);
      return {h_im[l][a + 1][11:0], h_re[l][a + 1][11:0], h_im[l][a][11:0], h_re[l][a][11:0]};
    endfunction

    function logic [63:0] weight_beat(int index);
      int k = index / 16;
      int a = 2 * (index % 16);
      return {w_im[k][a + 1][15:0], w_re[k][a + 1][15:0], w_im[k][a][15:0], w_re[k][a][15:0]};
    endfunction

    // random channel, amplitude given as complex RMS over full scale
    function void randomize_channel(zfp_rand source, real amplitude[LAYERS]);
      for (int l = 0; l < n_layers; l++) begin
        for (int a = 0; a < n_antennas; a++) begin
          h_re[l][a] = quantize(amplitude[l] * source.gauss() * 0.7071067811865476);
          h_im[l][a] = quantize(amplitude[l] * source.gauss() * 0.7071067811865476);
        end
      end
    endfunction

    static function int quantize(real x);
      real scaled = x * 2048.0;
      int  value = (scaled >= 0.0) ? int'($floor(scaled + 0.5)) : -int'($floor(-scaled + 0.5));
      if (value > 2047) value = 2047;
      if (value < -2048) value = -2048;
      return value;
    endfunction

    function void clear_layer(int l);
      for (int a = 0; a < n_antennas; a++) begin
        h_re[l][a] = 0;
        h_im[l][a] = 0;
      end
    endfunction

    function void clear_lane(int lane);
      for (int l = 0; l < n_layers; l++) begin
        for (int a = 8 * lane; a < 8 * lane + lane_antennas; a++) begin
          h_re[l][a] = 0;
          h_im[l][a] = 0;
        end
      end
    endfunction

    // coordinate descent
    function void compute();
      longint g_re[LAYERS][ANTENNAS];
      longint g_im[LAYERS][ANTENNAS];
      longint v_re[LAYERS][ANTENNAS];
      longint v_im[LAYERS][ANTENNAS];
      bit hit;

      lane_sat = '0;
      err_sat = 0;
      zero_layers = '0;

      // NORMS AND RECIPROCALS
      for (int l = 0; l < n_layers; l++) begin
        longint n = 0;
        for (int a = 0; a < n_antennas; a++) begin
          n += longint'(h_re[l][a]) * h_re[l][a] + longint'(h_im[l][a]) * h_im[l][a];
        end
        norm[l] = n;
        if (n == 0) begin
          recip_p[l] = 0;
          recip_m[l] = 0;
          zero_layers[l] = 1;
        end else begin
          longint q;
          int p = 0;
          while ((n >> (p + 1)) != 0) p++;
          q = (longint'(1) <<< (16 + p)) / n;
          recip_p[l] = p;
          recip_m[l] = (q > 65535) ? 65535 : int'(q);
        end
      end

      // GAINS
      for (int l = 0; l < n_layers; l++) begin
        int kg = recip_p[l] / 2;
        for (int a = 0; a < n_antennas; a++) begin
          g_re[l][a] = rnd(longint'(recip_m[l]) * h_re[l][a], kg);
          g_im[l][a] = rnd(-longint'(recip_m[l]) * h_im[l][a], kg);
        end
      end

      for (int k = 0; k < n_layers; k++) begin
        for (int a = 0; a < n_antennas; a++) begin
          v_re[k][a] = 0;
          v_im[k][a] = 0;
        end
      end

      // STEPS
      for (int s = 0; s < n_sweeps; s++) begin
        for (int l = 0; l < n_layers; l++) begin
          int sh = (recip_p[l] + 1) / 2 + 6;
          for (int k = 0; k < n_layers; k++) begin
            bit zero = (s == 0) && (l == 0);
            longint sum_re = 0;
            longint sum_im = 0;
            longint e_re;
            longint e_im;

            for (int lane = 0; lane < n_lanes; lane++) begin
              longint acc_re = 0;
              longint acc_im = 0;
              for (int a = 8 * lane; a < 8 * lane + lane_antennas; a++) begin
                longint vr = zero ? 0 : v_re[k][a];
                longint vi = zero ? 0 : v_im[k][a];
                acc_re += h_re[l][a] * vr - h_im[l][a] * vi;
                acc_im += h_re[l][a] * vi + h_im[l][a] * vr;
              end
              sum_re += rnd(acc_re, 8);
              sum_im += rnd(acc_im, 8);
            end

            hit = 0;
            e_re = sat(rnd(((l == k) ? 16384 : 0) - sum_re, 2), 20, hit);
            e_im = sat(rnd(-sum_im, 2), 20, hit);
            if (hit) err_sat = 1;

            for (int a = 0; a < n_antennas; a++) begin
              longint vr = zero ? 0 : v_re[k][a];
              longint vi = zero ? 0 : v_im[k][a];
              longint p_re = g_re[l][a] * e_re - g_im[l][a] * e_im;
              longint p_im = g_re[l][a] * e_im + g_im[l][a] * e_re;
              hit = 0;
              v_re[k][a] = sat(vr + rnd(p_re, sh), 16, hit);
              v_im[k][a] = sat(vi + rnd(p_im, sh), 16, hit);
              if (hit) lane_sat[a / 8] = 1;
            end
          end
        end
      end

      for (int k = 0; k < n_layers; k++) begin
        for (int a = 0; a < n_antennas; a++) begin
          w_re[k][a] = int'(v_re[k][a]);
          w_im[k][a] = int'(v_im[k][a]);
        end
      end
    endfunction
  endclass

endpackage
