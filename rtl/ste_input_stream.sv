// Input stream: s_axis packets into the input banks, the weight SRAM, the tile parameters and the
// dequantizer scales.
// Each accepted beat is registered at the pin and handled by a packet state machine that checks the
// header, counts the data beats and drops a bad packet up to its tlast with one error pulse. Data
// beats are packed two to a 256-bit word (latents four, after the dequantizer), and each word leaves
// as one write strobe with its address. A complete packet marks its bank full or sets the
// weights-valid flag when it closes, which after a LATENTS packet waits for the dequantizer.

module ste_input_stream (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic [3:0]   s_axis_tuser,
  output logic         s_axis_tready,

  input  logic         layer_busy,
  input  logic         start_lock,
  input  logic [1:0]   bank_release,

  output logic         bank_we,
  output logic         bank_sel,
  output logic [2:0]   bank_macro,
  output logic [7:0]   bank_addr,
  output logic         wt_we,
  output logic [10:0]  wt_addr,
  output logic         param_valid,
  output logic [3:0]   param_tile,
  output logic [255:0] wr_data,

  output logic         weights_valid,
  output logic         bank_filled,
  output logic         filled_bank,
  output logic         filled_bottom,
  output logic         filled_right,
  output logic [1:0]   bank_full,
  output logic         wr_bank,
  output logic [5:0]   stream_err
);

  localparam logic [7:0] KIND_WEIGHTS = 8'd1;
  localparam logic [7:0] KIND_PARAMS = 8'd2;
  localparam logic [7:0] KIND_SCALES = 8'd3;
  localparam logic [7:0] KIND_FEATURES = 8'd4;
  localparam logic [7:0] KIND_LATENTS = 8'd5;

  localparam int LENGTH_WEIGHTS = 2560;
  localparam int LENGTH_PARAMS = 32;
  localparam int LENGTH_SCALES = 8;

  localparam int ERR_KIND = 0;
  localparam int ERR_LEN = 1;
  localparam int ERR_SHORT = 2;
  localparam int ERR_LONG = 3;
  localparam int ERR_NOHDR = 4;
  localparam int ERR_BUSY = 5;

  typedef enum logic [2:0] {
    S_IDLE,
    S_DATA,
    S_DROP,
    S_WAIT,
    S_DRAIN
  } state_t;

  logic reset;

  assign reset = !rst_n;

  // Pin register
  // The beat register loads only on a transfer, so a beat that arrives as the state machine stops
  // taking beats is held here while tready is low.
  logic         ready;
  logic         transfer;
  logic         beat_clk;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_head;
  logic         beat_fresh;
  logic         beat_held;
  logic         beat_present;
  logic         take;

  assign s_axis_tready = ready & rst_n;
  assign transfer = s_axis_tvalid & ready & rst_n;

  ste_clock_gate u_gate_beat (
    .clk      (clk),
    .enable   (transfer),
    .reset    (reset),
    .test_mode(test_mode),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= s_axis_tdata;
    beat_last <= s_axis_tlast;
    beat_head <= s_axis_tuser[0];
  end

  assign beat_present = beat_fresh | beat_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_fresh <= 1'b0;
      beat_held <= 1'b0;
    end else begin
      beat_fresh <= transfer;
      beat_held <= beat_present & !take;
    end
  end

  // Header decode
  logic [7:0]  header_kind;
  logic        header_bottom;
  logic        header_right;
  logic [15:0] header_length;
  logic [15:0] features_length;
  logic [15:0] expected_length;
  logic        kind_known;
  logic        kind_config;
  logic        kind_stream;
  logic        run_active;
  logic        header_bad_kind;
  logic        header_bad_length;
  logic        header_busy;
  logic        header_accepted;

  assign header_kind = beat_data[7:0];
  assign header_bottom = beat_data[8];
  assign header_right = beat_data[9];
  assign header_length = beat_data[31:16];

  // 4 R C with R = 16 at the bottom edge, else 17, and C likewise at the right edge
  always_comb begin
    case ({header_bottom, header_right})
      2'b00: features_length = 16'd1156;
      2'b11: features_length = 16'd1024;
      default: features_length = 16'd1088;
    endcase
  end

  always_comb begin
    case (header_kind)
      KIND_WEIGHTS: expected_length = 16'(LENGTH_WEIGHTS);
      KIND_PARAMS: expected_length = 16'(LENGTH_PARAMS);
      KIND_SCALES: expected_length = 16'(LENGTH_SCALES);
      KIND_FEATURES: expected_length = features_length;
      KIND_LATENTS: expected_length = {features_length[14:0], 1'b0};
      default: expected_length = 16'd0;
    endcase
  end

  assign kind_config = header_kind == KIND_WEIGHTS || header_kind == KIND_PARAMS || header_kind == KIND_SCALES;
  assign kind_stream = header_kind == KIND_FEATURES || header_kind == KIND_LATENTS;
  assign kind_known = kind_config | kind_stream;
  assign run_active = layer_busy | start_lock;

  assign header_bad_kind = !kind_known;
  assign header_bad_length = kind_known & (header_length != expected_length);
  assign header_busy = kind_known & !header_bad_length & kind_config & run_active;
  assign header_accepted = kind_known & !header_bad_length & !header_busy;

  // Packet state
  state_t      state;
  logic [2:0]  packet_kind;
  logic        packet_bottom;
  logic        packet_right;
  logic [11:0] remaining;
  logic [2:0]  beat_phase;
  logic        complete;
  logic [3:0]  dequant_pending;
  logic        can_take;
  logic        last_data;
  logic        data_beat;

  // A packet that waits for a bank has ended if the beat held behind its header carries tlast.
  assign can_take = state == S_IDLE || state == S_DATA || state == S_DROP || (state == S_WAIT && beat_last);
  assign take = beat_present & can_take;
  assign last_data = remaining == 12'd1;
  assign data_beat = take & (state == S_DATA);

  logic packet_weights;
  logic packet_params;
  logic packet_scales;
  logic packet_features;
  logic packet_latents;
  logic packet_config;

  assign packet_weights = packet_kind == KIND_WEIGHTS[2:0];
  assign packet_params = packet_kind == KIND_PARAMS[2:0];
  assign packet_scales = packet_kind == KIND_SCALES[2:0];
  assign packet_features = packet_kind == KIND_FEATURES[2:0];
  assign packet_latents = packet_kind == KIND_LATENTS[2:0];
  assign packet_config = packet_weights | packet_params | packet_scales;

  state_t     state_next;
  logic [5:0] error_next;
  logic       header_take;
  logic       finish;

  // A packet closes in the cycle of its tlast unless latents are still in the dequantizer, so
  // s_axis_tready stays high into the next packet. Only a LATENTS packet drains with tready low.
  logic ends_now;
  logic finish_now;
  logic complete_now;

  assign header_take = take & (state == S_IDLE) & beat_head & header_accepted;
  assign ends_now = take & beat_last;
  assign finish_now = ends_now & (dequant_pending == 4'd0) & !(data_beat & packet_latents);
  assign finish = ((state == S_DRAIN) & (dequant_pending == 4'd0)) | finish_now;
  assign complete_now = complete | (data_beat & beat_last & last_data);

  always_comb begin
    state_next = state;
    error_next = 6'd0;
    case (state)
      S_IDLE: begin
        if (take) begin
          if (!beat_head) begin
            error_next[ERR_NOHDR] = 1'b1;
          end else begin
            error_next[ERR_KIND] = header_bad_kind;
            error_next[ERR_LEN] = header_bad_length;
            error_next[ERR_BUSY] = header_busy;
            error_next[ERR_SHORT] = header_accepted & beat_last;
          end
          if (beat_last) begin
            if (finish_now) begin
              state_next = S_IDLE;
            end else begin
              state_next = S_DRAIN;
            end
          end else if (!beat_head || !header_accepted) begin
            state_next = S_DROP;
          end else if (kind_stream && bank_full[wr_bank]) begin
            state_next = S_WAIT;
          end else begin
            state_next = S_DATA;
          end
        end
      end
      S_DATA: begin
        if (take) begin
          if (beat_last) begin
            error_next[ERR_SHORT] = !last_data;
            if (finish_now) begin
              state_next = S_IDLE;
            end else begin
              state_next = S_DRAIN;
            end
          end else if (last_data) begin
            error_next[ERR_LONG] = 1'b1;
            state_next = S_DROP;
          end
        end
      end
      S_DROP: begin
        if (take && beat_last) begin
          if (finish_now) begin
            state_next = S_IDLE;
          end else begin
            state_next = S_DRAIN;
          end
        end
      end
      S_WAIT: begin
        if (take) begin
          error_next[ERR_SHORT] = 1'b1;
          state_next = S_IDLE;
        end else if (!bank_full[bank_sel]) begin
          state_next = S_DATA;
        end
      end
      default: begin
        if (finish) begin
          state_next = S_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= S_IDLE;
      ready <= 1'b1;
      stream_err <= 6'd0;
      complete <= 1'b0;
    end else begin
      state <= state_next;
      // A tlast beat that arrives as its header finds the bank full is taken in the next cycle, so
      // tready stays high for the packet behind it.
      ready <= state_next == S_IDLE || state_next == S_DATA || state_next == S_DROP
            || (state_next == S_WAIT && transfer && s_axis_tlast);
      stream_err <= error_next;
      if (finish) begin
        complete <= 1'b0;
      end else if (data_beat && beat_last && last_data) begin
        complete <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      packet_kind <= header_kind[2:0];
      packet_bottom <= header_bottom;
      packet_right <= header_right;
      remaining <= header_length[11:0];
    end else if (data_beat) begin
      remaining <= remaining - 12'd1;
    end
  end

  logic [2:0] phase_next;

  always_comb begin
    if (reset || header_take) begin
      phase_next = 3'd0;
    end else if (data_beat) begin
      phase_next = beat_phase + 3'd1;
    end else begin
      phase_next = beat_phase;
    end
  end

  always_ff @(posedge clk) begin
    beat_phase <= phase_next;
  end

  // Scale registers, one group of eight channels per SCALES beat
  logic [7:0][7:0][12:0] scale;

  for (genvar group = 0; group < 8; group++) begin : g_scale
    logic             scale_clk;
    logic [7:0][12:0] value;

    ste_clock_gate u_gate_scale (
      .clk      (clk),
      .enable   (data_beat & packet_scales & (beat_phase == 3'(group))),
      .reset    (1'b0),
      .test_mode(test_mode),
      .gated_clk(scale_clk)
    );

    always_ff @(posedge scale_clk) begin
      for (int channel = 0; channel < 8; channel++) begin
        value[channel] <= beat_data[16 * channel +: 13];
      end
    end

    assign scale[group] = value;
  end

  // The scales of the next beat are selected a cycle early, so that the dequantizer starts
  // from a register. A SCALES beat is never followed at once by a LATENTS data beat.
  logic [7:0][12:0] phase_scale;

  always_ff @(posedge clk) begin
    phase_scale <= scale[phase_next];
  end

  // Dequantizer, one lane per latent of the beat
  logic [7:0]      dequant_in_valid;
  logic [7:0]      dequant_out_valid;
  logic [7:0][7:0] dequant_act;
  logic            dequant_valid;

  for (genvar lane = 0; lane < 8; lane++) begin : g_dequant
    logic [12:0] lane_scale;

    assign lane_scale = phase_scale[lane];
    assign dequant_in_valid[lane] = data_beat & packet_latents;

    ste_dequant u_dequant (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_valid (dequant_in_valid[lane]),
      .in_latent(beat_data[16 * lane +: 16]),
      .in_scale (lane_scale[7:0]),
      .in_shift (lane_scale[12:8]),
      .out_valid(dequant_out_valid[lane]),
      .out_act  (dequant_act[lane])
    );
  end

  assign dequant_valid = dequant_out_valid[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      dequant_pending <= 4'd0;
    end else begin
      dequant_pending <= dequant_pending + 4'(dequant_in_valid[0]) - 4'(dequant_valid);
    end
  end

  // Packer
  // A 128-bit beat fills quarters 0 and 1 or 2 and 3, a dequantized beat one quarter.
  logic [1:0] pack_position;
  logic       pack_wide;
  logic       word_done;

  assign pack_wide = data_beat & !packet_scales & !packet_latents;
  assign word_done = (pack_wide & pack_position[1]) | (dequant_valid & (pack_position == 2'd3));

  always_ff @(posedge clk) begin
    if (reset || finish) begin
      pack_position <= 2'd0;
    end else if (pack_wide) begin
      pack_position <= pack_position + 2'd2;
    end else if (dequant_valid) begin
      pack_position <= pack_position + 2'd1;
    end
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_pack
    logic        quarter_clk;
    logic        quarter_load;
    logic [63:0] value;

    assign quarter_load = (pack_wide & (pack_position[1] == 1'(quarter / 2)))
                        | (dequant_valid & (pack_position == 2'(quarter)));

    ste_clock_gate u_gate_quarter (
      .clk      (clk),
      .enable   (quarter_load),
      .reset    (1'b0),
      .test_mode(test_mode),
      .gated_clk(quarter_clk)
    );

    always_ff @(posedge quarter_clk) begin
      if (dequant_valid) begin
        value <= dequant_act;
      end else begin
        value <= beat_data[64 * (quarter % 2) +: 64];
      end
    end

    assign wr_data[64 * quarter +: 64] = value;
  end

  // Write strobes
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_we <= 1'b0;
      wt_we <= 1'b0;
      param_valid <= 1'b0;
    end else begin
      bank_we <= word_done & (packet_features | packet_latents);
      wt_we <= word_done & packet_weights;
      param_valid <= word_done & packet_params;
    end
  end

  // Write addresses
  // Pixel (i, j) holds words 2p and 2p + 1 with p = 17 i + j. Without column 16 a row ends by
  // stepping over that pixel's two words, so the word index advances by three.
  logic       word_half;
  logic [4:0] column;
  logic       row_end;
  logic       skip_halo;

  assign row_end = word_half & (column == (packet_right ? 5'd15 : 5'd16));
  assign skip_halo = row_end & packet_right;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_sel <= 1'b0;
      bank_macro <= 3'b001;
      bank_addr <= 8'd0;
      word_half <= 1'b0;
      column <= 5'd0;
      wt_addr <= 11'd0;
      param_tile <= 4'd0;
    end else if (header_take) begin
      bank_sel <= wr_bank;
      bank_macro <= 3'b001;
      bank_addr <= 8'd0;
      word_half <= 1'b0;
      column <= 5'd0;
      wt_addr <= 11'd0;
      param_tile <= 4'd0;
    end else begin
      if (bank_we) begin
        word_half <= !word_half;
        if (row_end) begin
          column <= 5'd0;
        end else if (word_half) begin
          column <= column + 5'd1;
        end
        if (skip_halo) begin
          bank_addr <= bank_addr + 8'd1;
        end else begin
          bank_macro <= {bank_macro[1:0], bank_macro[2]};
          if (bank_macro[2]) begin
            bank_addr <= bank_addr + 8'd1;
          end
        end
      end
      if (wt_we) begin
        wt_addr <= wt_addr + 11'd1;
      end
      if (param_valid) begin
        param_tile <= param_tile + 4'd1;
      end
    end
  end

  // Packet completion, banks and weights-valid
  logic       complete_stream;
  logic       complete_config;
  logic [1:0] bank_set;
  logic [1:0] bank_set_late;

  assign complete_stream = finish & complete_now & (packet_features | packet_latents);
  assign complete_config = finish & complete_now & packet_config;
  assign bank_set = complete_stream ? (bank_sel ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk) begin
    if (reset) begin
      weights_valid <= 1'b0;
      bank_full <= 2'b00;
      bank_set_late <= 2'b00;
      wr_bank <= 1'b0;
      bank_filled <= 1'b0;
      filled_bank <= 1'b0;
      filled_bottom <= 1'b0;
      filled_right <= 1'b0;
    end else begin
      if (header_take && kind_config) begin
        weights_valid <= 1'b0;
      end else if (complete_config) begin
        weights_valid <= 1'b1;
      end
      // The bank turns full one cycle after the packet closes, once its last word is written.
      bank_set_late <= bank_set;
      bank_full <= (bank_full & ~bank_release) | bank_set_late;
      bank_filled <= |bank_set_late;
      if (complete_stream) begin
        wr_bank <= !wr_bank;
        filled_bank <= bank_sel;
        filled_bottom <= packet_bottom;
        filled_right <= packet_right;
      end
    end
  end

endmodule
