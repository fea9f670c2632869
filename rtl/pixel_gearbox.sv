module pixel_gearbox (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [10:0]  src_width,
  input  logic [10:0]  out_width,
  input  logic [17:0]  hstep,
  input  logic [15:0]  hinit,
  output logic [10:0]  frame_src_width,
  output logic [10:0]  frame_out_width,
  output logic [17:0]  frame_hstep,
  output logic [15:0]  frame_hinit,
  input  logic         word_valid,
  input  logic [119:0] word_data,
  input  logic [2:0]   word_count,
  input  logic         word_sof,
  input  logic         word_sol,
  input  logic         word_eol,
  output logic         word_pop,
  output logic         pair_valid,
  output logic [23:0]  pair_pixel0,
  output logic [23:0]  pair_pixel1,
  output logic         pair_sof,
  output logic         pair_sol,
  output logic         pair_eol,
  output logic         idle
);

  localparam int SLOTS = 7;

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

  logic [23:0] queue [SLOTS];
  logic [2:0]  level;
  logic        line_open;
  logic        start_mark;
  logic        frame_mark;
  logic        end_loaded;
  logic [10:0] pair_count;
  logic [10:0] pair_limit;

  // take a pair
  // A lone pixel is sent twice when its line ends on an odd count, or when
  // a new line arrives without the end mark of the old one.
  logic       take;
  logic       take_single;
  logic [2:0] shift;
  logic [2:0] rest;

  assign take_single = (level == 3'd1) && (end_loaded || (word_valid && word_sol));
  assign take = (level >= 3'd2) || take_single;
  assign shift = take ? (take_single ? 3'd1 : 3'd2) : 3'd0;
  assign rest = level - shift;

  // accept a word
  logic [2:0] load_count;
  logic       discard;
  logic       load;

  assign load_count = (word_count > 3'd5) ? 3'd5 : word_count;
  assign discard = word_valid && !word_sol && !line_open;
  assign load = word_valid && (word_sol ? (rest == 3'd0) : (line_open && (rest <= 3'd2)));
  assign word_pop = enable && (discard || load);

  // queue update
  logic [23:0] word_pixel [5];
  logic [23:0] queue_next [SLOTS];

  for (genvar k = 0; k < 5; k++) begin : g_word_pixel
    assign word_pixel[k] = word_data[24*k +: 24];
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      queue_next[i] = queue[i];
      if (i < int'(rest)) begin
        if (shift == 3'd1 && i + 1 < SLOTS) begin
          queue_next[i] = queue[i + 1];
        end
        if (shift == 3'd2 && i + 2 < SLOTS) begin
          queue_next[i] = queue[i + 2];
        end
      end else if (load) begin
        for (int k = 0; k < 5; k++) begin
          if (int'(rest) + k == i) begin
            queue_next[i] = word_pixel[k];
          end
        end
      end
    end
  end

  // The queue, the pair registers and the frame settings move only when a
  // pair is taken or a word is loaded.
  logic queue_clk;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      ((enable & (take | load)) | ~local_rst_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      queue[i] <= queue_next[i];
    end
    if (take) begin
      pair_pixel0 <= queue[0];
      pair_pixel1 <= take_single ? queue[0] : queue[1];
    end
  end

  // line state
  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      level <= '0;
      line_open <= 1'b0;
      start_mark <= 1'b0;
      frame_mark <= 1'b0;
      end_loaded <= 1'b0;
      pair_count <= '0;
    end else if (enable) begin
      level <= rest + (load ? load_count : 3'd0);

      if (take) begin
        start_mark <= 1'b0;
        frame_mark <= 1'b0;
        if (pair_count != pair_limit) begin
          pair_count <= pair_count + 11'd1;
        end
        if (rest == 3'd0) begin
          end_loaded <= 1'b0;
        end
      end

      if (load) begin
        line_open <= !word_eol;
        end_loaded <= word_eol;
        if (word_sol) begin
          start_mark <= 1'b1;
          frame_mark <= word_sof;
          pair_count <= '0;
        end
      end
    end
  end

  // frame settings
  // The core settings of a frame are all taken here, with its first word,
  // and the scaler copies them when it starts that frame.
  always_ff @(posedge queue_clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      pair_limit <= '0;
      frame_src_width <= '0;
      frame_out_width <= '0;
      frame_hstep <= 18'h10000;
      frame_hinit <= '0;
    end else if (load && word_sof) begin
      pair_limit <= {1'b0, src_width[10:1]} + {10'd0, src_width[0]};
      frame_src_width <= src_width;
      frame_out_width <= out_width;
      frame_hstep <= hstep;
      frame_hinit <= hinit;
    end
  end

  // output register
  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      pair_valid <= 1'b0;
      pair_sof <= 1'b0;
      pair_sol <= 1'b0;
      pair_eol <= 1'b0;
    end else if (enable) begin
      pair_valid <= take && (pair_count != pair_limit);
      pair_sof <= take && frame_mark;
      pair_sol <= take && start_mark;
      pair_eol <= take && end_loaded && (rest == 3'd0);
    end
  end

  // without a new word no pair can be taken, and none is on its way out
  assign idle = ((level == 3'd0) | ((level == 3'd1) & ~end_loaded)) & ~pair_valid & ~pair_sof & ~pair_sol & ~pair_eol;

endmodule
