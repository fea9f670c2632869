module horizontal_scaler #(
  parameter int TAPS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        in_valid,
  input  logic [7:0]  in_y0,
  input  logic [7:0]  in_y1,
  input  logic [7:0]  in_cb,
  input  logic [7:0]  in_cr,
  input  logic        in_sof,
  input  logic        in_sol,
  input  logic        in_eol,
  output logic        front_enable,
  input  logic [10:0] src_width,
  input  logic [10:0] out_width,
  input  logic [17:0] hstep,
  input  logic [15:0] hinit,
  output logic        frame_start,
  output logic        coef_read_enable,
  output logic [4:0]  coef_phase0,
  output logic [4:0]  coef_phase1,
  output logic        coef_capture,
  input  logic [31:0] coef_data0,
  input  logic [31:0] coef_data1,
  output logic        out_word_valid,
  output logic [31:0] out_word,
  output logic        out_line_start,
  output logic        out_frame_start,
  output logic        out_line_end,
  output logic [9:0]  out_line_words,
  output logic        idle
);

  localparam int BIAS = (TAPS - 1) >> 1;
  localparam int FIELDS = TAPS - 1;
  localparam int FIFO_DEPTH = 4;
  localparam logic [10:0] WINDOW_PAIRS = 11'd8;

  logic reset_hold_n;
  logic local_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold_n <= 1'b0;
    end else begin
      reset_hold_n <= 1'b1;
    end
  end

  assign local_rst_n = test_mode ? rst_n : reset_hold_n;

  // pair fifo
  // The front end stops on a registered full flag, so every pair that it
  // sends finds a free entry and no enable path crosses the converter.
  logic [34:0] fifo_entry [FIFO_DEPTH];
  logic [1:0]  fifo_write_pointer;
  logic [1:0]  fifo_read_pointer;
  logic [2:0]  fifo_count;
  logic [2:0]  fifo_count_next;
  logic        fifo_stop;
  logic        fifo_push;
  logic        fifo_pop;
  logic        head_valid;
  logic [34:0] head;
  logic        head_sof;
  logic        head_sol;
  logic        head_eol;

  assign front_enable = !fifo_stop;
  assign fifo_push = front_enable && in_valid;
  assign fifo_count_next = fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
  assign head_valid = (fifo_count != 3'd0);
  assign head = fifo_entry[fifo_read_pointer];
  assign head_sof = head[32];
  assign head_sol = head[33];
  assign head_eol = head[34];

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
      fifo_stop <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_write_pointer <= fifo_write_pointer + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 2'd1;
      end
      fifo_count <= fifo_count_next;
      fifo_stop <= (fifo_count_next == 3'(FIFO_DEPTH));
    end
  end

  logic input_clk;

  always_ff @(posedge input_clk) begin
    if (fifo_push) begin
      fifo_entry[fifo_write_pointer] <= {in_eol, in_sol, in_sof, in_cr, in_cb, in_y1, in_y0};
    end
  end

  // line control
  typedef enum logic [1:0] {
    DRAIN,
    START,
    RUN
  } state_t;

  state_t      state;
  logic [10:0] width_last;
  logic [10:0] pair_last;
  logic [10:0] source_pairs;
  logic [9:0]  line_words;
  logic [18:0] step_double;
  logic [17:0] step_active;
  logic [15:0] init_latched;
  logic [10:0] received;
  logic        line_done;
  logic [9:0]  word_count;
  logic        mark_start;
  logic        mark_frame;

  // settings of a new frame are used as it starts
  logic [15:0] init_select;
  logic [10:0] pairs_select;

  assign init_select = head_sof ? hinit : init_latched;
  assign pairs_select = head_sof ? ({1'b0, src_width[10:1]} + {10'd0, src_width[0]}) : source_pairs;

  // position and derived indices
  logic [28:0] position0;
  logic [28:0] position1;
  logic [18:0] second_position_frame;
  logic [18:0] second_position_line;

  logic        current_valid;
  logic [3:0]  current_tap0 [TAPS];
  logic [3:0]  current_tap1 [TAPS];
  logic [10:0] current_low_limit;
  logic [9:0]  current_high_luma;
  logic [10:0] current_high_chroma;
  logic [2:0]  current_chroma0;
  logic [2:0]  current_chroma1;
  logic [4:0]  current_phase0;
  logic [4:0]  current_phase1;
  logic [4:0]  current_chroma_phase;

  // decision
  logic need_ok;
  logic window_full;
  logic words_left;
  logic input_complete;
  logic running;
  logic emit;
  logic short_end;
  logic last_emit;
  logic line_end;
  logic shift_position;
  logic accept;
  logic start_line;

  assign running = (state == RUN) && advance;
  assign need_ok = ({1'b0, current_high_luma} < received) && (current_high_chroma < received);
  assign window_full = (received >= current_low_limit);
  assign words_left = (word_count != line_words);
  assign input_complete = line_done || (head_valid && head_sol);
  assign emit = running && current_valid && words_left && (need_ok || window_full);
  assign short_end = running && current_valid && words_left && !need_ok && !window_full && input_complete;
  assign last_emit = emit && (word_count + 10'd1 == line_words);
  assign line_end = last_emit || short_end || (running && !words_left);
  assign shift_position = running && (!current_valid || emit);
  assign accept = running && head_valid && !head_sol && !line_done && (received < current_low_limit);
  assign start_line = (state == START) && advance;

  always_comb begin
    fifo_pop = 1'b0;
    if (advance) begin
      case (state)
        DRAIN: fifo_pop = head_valid && !head_sol;
        START: fifo_pop = 1'b1;
        default: fifo_pop = accept;
      endcase
    end
  end

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      state <= DRAIN;
      received <= '0;
      line_done <= 1'b0;
      word_count <= '0;
      mark_start <= 1'b0;
      mark_frame <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      frame_start <= 1'b0;
      case (state)
        DRAIN: begin
          if (advance && head_valid && head_sol) begin
            state <= START;
          end
        end
        START: begin
          if (advance) begin
            state <= RUN;
            if (head_sof) begin
              frame_start <= 1'b1;
            end
            received <= 11'd1;
            line_done <= head_eol || (pairs_select <= 11'd1);
            word_count <= '0;
            mark_start <= 1'b1;
            mark_frame <= head_sof;
          end
        end
        default: begin
          if (accept) begin
            received <= received + 11'd1;
            if (head_eol || (received + 11'd1 >= source_pairs)) begin
              line_done <= 1'b1;
            end
          end
          if (running && head_valid && head_sol) begin
            line_done <= 1'b1;
          end
          if (emit) begin
            word_count <= word_count + 10'd1;
          end
          if (emit || line_end) begin
            mark_start <= 1'b0;
            mark_frame <= 1'b0;
          end
          if (line_end) begin
            state <= DRAIN;
          end
        end
      endcase
    end
  end

  // frame settings, taken as the frame's first line starts
  logic pipeline_clk;

  always_ff @(posedge pipeline_clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      width_last <= '0;
      pair_last <= '0;
      source_pairs <= '0;
      line_words <= '0;
      step_active <= 18'h10000;
      step_double <= 19'h20000;
      init_latched <= '0;
    end else if (start_line && head_sof) begin
      width_last <= (src_width == 11'd0) ? 11'd0 : src_width - 11'd1;
      pair_last <= (pairs_select == 11'd0) ? 11'd0 : pairs_select - 11'd1;
      source_pairs <= pairs_select;
      line_words <= out_width[10:1];
      step_active <= hstep;
      step_double <= {hstep, 1'b0};
      init_latched <= hinit;
    end
  end

  // position pipeline
  // The position registers run one pair ahead of the current pair, so the
  // clamped indices of every pair are registered before it is decided.
  // The position of the second pixel of a line is summed a cycle ahead,
  // which keeps the adder off the path from the pair fifo.
  always_ff @(posedge pipeline_clk) begin
    second_position_frame <= {3'd0, hinit} + {1'b0, hstep};
    second_position_line <= {3'd0, init_latched} + {1'b0, step_active};
  end

  always_ff @(posedge pipeline_clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      position0 <= '0;
      position1 <= '0;
    end else if (start_line) begin
      position0 <= {13'd0, init_select};
      position1 <= {10'd0, (head_sof ? second_position_frame : second_position_line)};
    end else if (shift_position) begin
      position0 <= position0 + {10'd0, step_double};
      position1 <= position1 + {10'd0, step_double};
    end
  end

  function automatic logic [10:0] clamp_index(input logic [12:0] base, input int offset, input logic [10:0] last);
    logic signed [15:0] value;
    value = $signed({3'd0, base}) + $signed(16'(offset));
    if (value < 0) begin
      clamp_index = 11'd0;
    end else if (value > $signed({5'd0, last})) begin
      clamp_index = last;
    end else begin
      clamp_index = value[10:0];
    end
  endfunction

  logic [12:0] source0;
  logic [12:0] source1;
  logic [11:0] chroma_base;
  logic [10:0] low_index;
  logic [10:0] high_index;
  logic [10:0] chroma_index0;
  logic [10:0] chroma_index1;
  logic [10:0] tap_index0 [TAPS];
  logic [10:0] tap_index1 [TAPS];

  assign source0 = position0[28:16];
  assign source1 = position1[28:16];
  assign chroma_base = position0[28:17];
  assign low_index = clamp_index(source0, -BIAS, width_last);
  assign high_index = clamp_index(source1, TAPS - 1 - BIAS, width_last);
  assign chroma_index0 = ({11'd0, chroma_base} > {12'd0, pair_last}) ? pair_last : chroma_base[10:0];
  assign chroma_index1 = ({11'd0, chroma_base} + 23'd1 > {12'd0, pair_last}) ? pair_last : chroma_base[10:0] + 11'd1;

  for (genvar t = 0; t < TAPS; t++) begin : g_tap_index
    assign tap_index0[t] = clamp_index(source0, t - BIAS, width_last);
    assign tap_index1[t] = clamp_index(source1, t - BIAS, width_last);
  end

  always_ff @(posedge pipeline_clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      current_valid <= 1'b0;
      current_low_limit <= WINDOW_PAIRS;
    end else if (start_line) begin
      current_valid <= 1'b0;
      current_low_limit <= WINDOW_PAIRS;
    end else if (shift_position) begin
      current_valid <= 1'b1;
      current_low_limit <= {1'b0, low_index[10:1]} + WINDOW_PAIRS;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (shift_position) begin
      for (int t = 0; t < TAPS; t++) begin
        current_tap0[t] <= tap_index0[t][3:0];
        current_tap1[t] <= tap_index1[t][3:0];
      end
      current_high_luma <= high_index[10:1];
      current_high_chroma <= chroma_index1;
      current_chroma0 <= chroma_index0[2:0];
      current_chroma1 <= chroma_index1[2:0];
      current_phase0 <= position0[15:11];
      current_phase1 <= position1[15:11];
      current_chroma_phase <= position0[16:12];
    end
  end

  // source window
  // Pair k of the line is held in slot k mod 8, so a tap selects its
  // pixel by the low bits of its clamped index alone. A pair needs at most
  // four slots, and the other four let the window fill while a pair is
  // emitted, which keeps a 2:1 downscale at one source pair a cycle.
  logic [7:0] window_luma [2*WINDOW_PAIRS];
  logic [7:0] window_cb [WINDOW_PAIRS];
  logic [7:0] window_cr [WINDOW_PAIRS];
  logic [2:0] window_slot;

  assign window_slot = (state == START) ? 3'd0 : received[2:0];

  // the pair fifo's entries and the window load only as a pair enters or leaves the fifo
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (fifo_push | (fifo_pop & (state != DRAIN))),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (fifo_pop && (state != DRAIN)) begin
      window_luma[{window_slot, 1'b0}] <= head[7:0];
      window_luma[{window_slot, 1'b1}] <= head[15:8];
      window_cb[window_slot] <= head[23:16];
      window_cr[window_slot] <= head[31:24];
    end
  end

  // coefficient read for the emitted pair
  assign coef_read_enable = emit;
  assign coef_phase0 = current_phase0;
  assign coef_phase1 = current_phase1;
  assign coef_capture = advance;

  // stage 1: taps from the window
  logic       s1_word;
  logic       s1_start;
  logic       s1_frame;
  logic       s1_end;
  logic [9:0] s1_words;
  logic [7:0] s1_tap0 [TAPS];
  logic [7:0] s1_tap1 [TAPS];
  logic [7:0] s1_cb0;
  logic [7:0] s1_cb1;
  logic [7:0] s1_cr0;
  logic [7:0] s1_cr1;
  logic [4:0] s1_chroma_phase;

  // stage 2: differences to the last tap, coefficients arrive
  logic              s2_word;
  logic              s2_start;
  logic              s2_frame;
  logic              s2_end;
  logic [9:0]        s2_words;
  logic signed [8:0] s2_diff0 [FIELDS];
  logic signed [8:0] s2_diff1 [FIELDS];
  logic [7:0]        s2_last0;
  logic [7:0]        s2_last1;
  logic [7:0]        s2_cb_base;
  logic [7:0]        s2_cr_base;
  logic signed [8:0] s2_cb_diff;
  logic signed [8:0] s2_cr_diff;
  logic [4:0]        s2_chroma_phase;

  // stage 3: products
  logic               s3_word;
  logic               s3_start;
  logic               s3_frame;
  logic               s3_end;
  logic [9:0]         s3_words;
  logic signed [16:0] s3_product0 [FIELDS];
  logic signed [16:0] s3_product1 [FIELDS];
  logic [7:0]         s3_last0;
  logic [7:0]         s3_last1;
  logic [7:0]         s3_cb_base;
  logic [7:0]         s3_cr_base;
  logic signed [13:0] s3_cb_product;
  logic signed [13:0] s3_cr_product;

  // pipeline clock
  // The frame settings, the positions, the taps and the products load only
  // while a line starts or runs, or while a word is in the stages. The
  // sums for a line's second position are read only as it starts, from
  // the cycle before, which the clock reaches through START and through a
  // pair waiting in DRAIN. Stage 2 is a function of stage 1 alone, so it
  // holds once it has taken a word's taps. Stage 3 and the output word also
  // take the coefficients, which the bank captures anew for the next word,
  // so between words they hold other values than the ungated stages, but
  // the writer reads the word only with out_word_valid.
  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (shift_position | (state == START) | ((state == DRAIN) & head_valid)
                  | (advance & (s1_word | s2_word | s3_word)) | ~local_rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      s1_word <= 1'b0;
      s1_start <= 1'b0;
      s1_frame <= 1'b0;
      s1_end <= 1'b0;
      s1_words <= '0;
      s2_word <= 1'b0;
      s2_start <= 1'b0;
      s2_frame <= 1'b0;
      s2_end <= 1'b0;
      s2_words <= '0;
      s3_word <= 1'b0;
      s3_start <= 1'b0;
      s3_frame <= 1'b0;
      s3_end <= 1'b0;
      s3_words <= '0;
      out_word_valid <= 1'b0;
      out_line_start <= 1'b0;
      out_frame_start <= 1'b0;
      out_line_end <= 1'b0;
      out_line_words <= '0;
    end else if (advance) begin
      s1_word <= emit;
      s1_start <= (emit || line_end) && mark_start;
      s1_frame <= (emit || line_end) && mark_frame;
      s1_end <= line_end;
      s1_words <= line_words;
      s2_word <= s1_word;
      s2_start <= s1_start;
      s2_frame <= s1_frame;
      s2_end <= s1_end;
      s2_words <= s1_words;
      s3_word <= s2_word;
      s3_start <= s2_start;
      s3_frame <= s2_frame;
      s3_end <= s2_end;
      s3_words <= s2_words;
      out_word_valid <= s3_word;
      out_line_start <= s3_start;
      out_frame_start <= s3_frame;
      out_line_end <= s3_end;
      out_line_words <= s3_words;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (emit) begin
      for (int t = 0; t < TAPS; t++) begin
        s1_tap0[t] <= window_luma[current_tap0[t]];
        s1_tap1[t] <= window_luma[current_tap1[t]];
      end
      s1_cb0 <= window_cb[current_chroma0];
      s1_cb1 <= window_cb[current_chroma1];
      s1_cr0 <= window_cr[current_chroma0];
      s1_cr1 <= window_cr[current_chroma1];
      s1_chroma_phase <= current_chroma_phase;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (advance) begin
      for (int t = 0; t < FIELDS; t++) begin
        s2_diff0[t] <= $signed({1'b0, s1_tap0[t]}) - $signed({1'b0, s1_tap0[TAPS-1]});
        s2_diff1[t] <= $signed({1'b0, s1_tap1[t]}) - $signed({1'b0, s1_tap1[TAPS-1]});
      end
      s2_last0 <= s1_tap0[TAPS-1];
      s2_last1 <= s1_tap1[TAPS-1];
      s2_cb_base <= s1_cb0;
      s2_cr_base <= s1_cr0;
      s2_cb_diff <= $signed({1'b0, s1_cb1}) - $signed({1'b0, s1_cb0});
      s2_cr_diff <= $signed({1'b0, s1_cr1}) - $signed({1'b0, s1_cr0});
      s2_chroma_phase <= s1_chroma_phase;
    end
  end

  // The last tap is 64 minus the others, so each pixel is 64 times its
  // last tap plus the other taps times their difference to it.
  always_ff @(posedge pipeline_clk) begin
    if (advance) begin
      for (int t = 0; t < FIELDS; t++) begin
        s3_product0[t] <= $signed(coef_data0[8*t +: 8]) * s2_diff0[t];
        s3_product1[t] <= $signed(coef_data1[8*t +: 8]) * s2_diff1[t];
      end
      s3_last0 <= s2_last0;
      s3_last1 <= s2_last1;
      s3_cb_base <= s2_cb_base;
      s3_cr_base <= s2_cr_base;
      s3_cb_product <= $signed({1'b0, s2_chroma_phase}) * s2_cb_diff;
      s3_cr_product <= $signed({1'b0, s2_chroma_phase}) * s2_cr_diff;
    end
  end

  // stage 4: sums, rounding and clamp
  logic signed [19:0] luma_sum0;
  logic signed [19:0] luma_sum1;
  logic signed [13:0] luma_shift0;
  logic signed [13:0] luma_shift1;
  logic [7:0]         luma0;
  logic [7:0]         luma1;
  logic signed [14:0] cb_sum;
  logic signed [14:0] cr_sum;

  always_comb begin
    luma_sum0 = $signed({6'd0, s3_last0, 6'd0}) + 20'sd32;
    luma_sum1 = $signed({6'd0, s3_last1, 6'd0}) + 20'sd32;
    for (int t = 0; t < FIELDS; t++) begin
      luma_sum0 = luma_sum0 + 20'(s3_product0[t]);
      luma_sum1 = luma_sum1 + 20'(s3_product1[t]);
    end
  end

  assign luma_shift0 = luma_sum0[19:6];
  assign luma_shift1 = luma_sum1[19:6];
  assign luma0 = (luma_shift0 < 0) ? 8'd0 : ((luma_shift0 > 14'sd255) ? 8'd255 : luma_shift0[7:0]);
  assign luma1 = (luma_shift1 < 0) ? 8'd0 : ((luma_shift1 > 14'sd255) ? 8'd255 : luma_shift1[7:0]);

  // chroma stays between its two samples, so it needs no clamp
  assign cb_sum = $signed({2'd0, s3_cb_base, 5'd0}) + 15'(s3_cb_product) + 15'sd16;
  assign cr_sum = $signed({2'd0, s3_cr_base, 5'd0}) + 15'(s3_cr_product) + 15'sd16;

  always_ff @(posedge pipeline_clk) begin
    if (advance) begin
      out_word <= {cr_sum[12:5], cb_sum[12:5], luma1, luma0};
    end
  end

  // idle
  // Without a new pair the scaler holds in DRAIN, or in RUN while the
  // current pair waits for source pixels that have not arrived. line_words
  // changes only as a line starts, and the line's end mark follows the new
  // value down the stages' word counts, so they have settled once every
  // mark is out.
  assign idle = (fifo_count == 3'd0) & (state != START) & ~shift_position & ~line_end & ~frame_start
              & ~|{s1_word, s1_start, s1_frame, s1_end, s2_word, s2_start, s2_frame, s2_end,
                   s3_word, s3_start, s3_frame, s3_end, out_word_valid, out_line_start, out_frame_start, out_line_end};

endmodule
