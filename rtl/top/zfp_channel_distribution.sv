// Channel input port: framing, bank loading and the lanes' channel writes.
module zfp_channel_distribution (
  input  logic         clk,
  input  logic         rst,
  input  logic         ch_valid,
  output logic         ch_ready,
  input  logic         ch_last,
  input  logic [47:0]  ch_data,
  output logic [3:0]   chw_valid,
  output logic [23:0]  chw_addr,     // lane j in bits 6j+5:6j
  output logic [191:0] chw_data,     // lane j in bits 48j+47:48j
  output logic [7:0]   cb_layers,
  input  logic [1:0]   cb_release,
  output logic         frame_early,  // one-cycle event pulses
  output logic         frame_late,
  output logic         rb_closed
);

  localparam int DEPTH = 4;

  // PIN REGISTERS

  logic        pin_valid;
  logic        pin_ready;
  logic        pin_last;
  logic [47:0] pin_data;
  logic        push;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= ch_valid;
      pin_ready <= ch_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_last <= ch_last;
    pin_data <= ch_data;
  end

  assign push = pin_valid && pin_ready;

  // SKID FIFO

  logic [48:0] fifo [DEPTH];
  logic [1:0]  wr_ptr;
  logic [1:0]  rd_ptr;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        pop;
  logic        head_last;
  logic [47:0] head_data;

  assign {head_last, head_data} = fifo[rd_ptr];
  assign count_next = count + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !pop && count == 3'(DEPTH)));
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[wr_ptr] <= {pin_last, pin_data};
    end
  end

  // Two beats can still arrive after ch_ready falls: the one in the pin
  // registers and the one transferred at the same edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr   <= '0;
      rd_ptr   <= '0;
      count    <= '0;
      ch_ready <= 1'b0;
    end else begin
      wr_ptr   <= wr_ptr + 2'(push);
      rd_ptr   <= rd_ptr + 2'(pop);
      count    <= count_next;
      ch_ready <= count_next <= 3'(DEPTH - 2);
    end
  end

  // FRAMING

  typedef enum logic [1:0] {
    LOAD,
    PAD,
    DROP
  } mode_t;

  mode_t      mode;
  logic       bank;
  logic [6:0] beat;
  logic [1:0] bank_free;
  logic [1:0] release_q;
  logic       write_word;
  logic       write_zero;
  logic       bank_done;
  logic       last_beat;

  assign last_beat = beat == 7'd127;

  always_comb begin
    pop        = 1'b0;
    write_word = 1'b0;
    write_zero = 1'b0;
    case (mode)
      LOAD: begin
        pop        = count != 0 && (beat != 0 || bank_free[bank]);
        write_word = pop;
      end
      PAD: begin
        write_zero = 1'b1;
      end
      default: begin
        pop = count != 0;
      end
    endcase
  end

  assign bank_done = (write_word || write_zero) && last_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode        <= LOAD;
      bank        <= 1'b0;
      beat        <= '0;
      bank_free   <= 2'b11;
      release_q   <= 2'b00;
      frame_early <= 1'b0;
      frame_late  <= 1'b0;
      rb_closed   <= 1'b0;
    end else begin
      release_q   <= cb_release;
      frame_early <= write_word && head_last && !last_beat;
      frame_late  <= write_word && !head_last && last_beat;
      rb_closed   <= pop && head_last;

      if ((write_word || write_zero) && beat == 0) begin
        bank_free[bank] <= 1'b0;
      end
      if (release_q[0]) begin
        bank_free[0] <= 1'b1;
      end
      if (release_q[1]) begin
        bank_free[1] <= 1'b1;
      end

      if (write_word || write_zero) begin
        beat <= beat + 7'd1;
      end
      if (bank_done) begin
        bank <= !bank;
      end

      case (mode)
        LOAD: begin
          if (write_word && head_last && !last_beat) begin
            mode <= PAD;
          end else if (write_word && !head_last && last_beat) begin
            mode <= DROP;
          end
        end
        PAD: begin
          if (last_beat) begin
            mode <= LOAD;
          end
        end
        default: begin
          if (pop && head_last) begin
            mode <= LOAD;
          end
        end
      endcase
    end
  end

  // LANE WRITES

  logic [1:0] lane;

  assign lane = beat[3:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      chw_valid <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        chw_valid[j] <= (write_word || write_zero) && lane == 2'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if ((write_word || write_zero) && lane == 2'(j)) begin
        chw_addr[6*j +: 6]  <= {bank, beat[6:4], beat[1:0]};
        chw_data[48*j +: 48] <= write_zero ? 48'd0 : head_data;
      end
    end
  end

  // LOADED LAYERS

  // A layer counts once its last word has been on chw_ for four cycles, when
  // the lanes' partial norms of that layer are final.
  logic [3:0] layer_done;
  logic [3:0] layer_bank;
  logic [3:0] layers [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      layer_done <= '0;
    end else begin
      layer_done <= {layer_done[2:0], (write_word || write_zero) && beat[3:0] == 4'd15};
    end
  end

  always_ff @(posedge clk) begin
    layer_bank <= {layer_bank[2:0], bank};
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst || release_q[b]) begin
        layers[b] <= '0;
      end else if (layer_done[3] && layer_bank[3] == 1'(b)) begin
        layers[b] <= layers[b] + 4'd1;
      end
    end
  end

  assign cb_layers = {layers[1], layers[0]};

endmodule
