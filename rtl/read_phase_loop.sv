module read_phase_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        settings_load,
  input  logic [15:0] vinit,
  input  logic [17:0] vstep,
  input  logic [11:0] src_height,
  input  logic [9:0]  line_words,
  input  logic [11:0] window_low,
  input  logic [11:0] window_high,
  input  logic        lock_next,
  input  logic        frame_prepare,
  input  logic        frame_last,
  input  logic        frame_locked,
  input  logic        decide,
  input  logic        source_frame_start,
  input  logic [21:0] source_progress,
  output logic [1:0]  buffer_a,
  output logic [1:0]  buffer_b,
  output logic [4:0]  phase,
  output logic        rate_mismatch
);

  function automatic logic [1:0] modulo3(input logic [11:0] value);
    logic [4:0] digit_sum;
    logic [2:0] folded;
    digit_sum = {3'b000, value[1:0]} + {3'b000, value[3:2]} + {3'b000, value[5:4]}
              + {3'b000, value[7:6]} + {3'b000, value[9:8]} + {3'b000, value[11:10]};
    folded = {1'b0, digit_sum[1:0]} + {1'b0, digit_sum[3:2]} + {2'b00, digit_sum[4]};
    case (folded)
      3'd0: modulo3 = 2'd0;
      3'd1: modulo3 = 2'd1;
      3'd2: modulo3 = 2'd2;
      3'd3: modulo3 = 2'd0;
      3'd4: modulo3 = 2'd1;
      3'd5: modulo3 = 2'd2;
      3'd6: modulo3 = 2'd0;
      default: modulo3 = 2'd1;
    endcase
  endfunction

  function automatic logic [1:0] next_buffer(input logic [1:0] buffer);
    next_buffer = (buffer == 2'd2) ? 2'd0 : buffer + 2'd1;
  endfunction

  logic [30:0] position;
  logic [1:0]  candidate_age;

  logic [14:0] line_index;
  logic [11:0] last_line;
  logic        line_at_end;
  logic        next_at_end;
  logic [11:0] read_line;
  logic [11:0] blend_line;

  logic [11:0] stage1_blend_line;
  logic        stage1_blend_last;
  logic [1:0]  stage1_buffer;
  logic        stage1_blend_moves;
  logic        stage1_step_moves;
  logic [4:0]  stage1_phase;
  logic [30:0] stage1_next_safe;
  logic [30:0] stage1_next_step;

  logic [21:0] stage2_blend_words;
  logic        stage2_blend_last;
  logic [1:0]  stage2_buffer_a;
  logic [1:0]  stage2_buffer_b;
  logic [1:0]  stage2_buffer_step;

  logic [22:0] threshold_low;
  logic [22:0] threshold_high;
  logic [21:0] frame_words;
  logic        first_tail;
  logic        threshold_last;

  logic        first_blend_moves;
  logic        first_step_moves;
  logic [9:0]  first_blend_words;
  logic [30:0] first_next_safe;

  logic        origin_wait;
  logic        origin_missing;
  logic        frame_complete;
  logic        below_window;
  logic        above_window;
  logic        mismatch_in_frame;

  // candidate pair of the next picture line
  // every stage holds once the position stops changing, so the decision takes each value from the stage that makes it
  assign line_index = position[30:16];
  assign last_line = src_height - 12'd1;
  assign line_at_end = (line_index >= {3'b000, last_line});
  assign next_at_end = ({1'b0, line_index} + 16'd1 >= {4'b0000, last_line});
  assign read_line = line_at_end ? last_line : line_index[11:0];
  assign blend_line = line_at_end ? last_line : line_index[11:0] + 12'd1;

  // candidate of picture line 0, loaded straight into every stage ahead of the lock cycle
  // the position of line 0 lies in source line 0, so its pair needs no multiply
  assign first_blend_moves = (last_line != 12'd0);
  assign first_step_moves = (last_line > 12'd1);
  assign first_blend_words = first_blend_moves ? line_words : 10'd0;
  assign first_next_safe = {15'd0, vinit} + {13'd0, vstep};
  assign first_tail = first_blend_moves ? (last_line <= 12'd2) : (last_line <= 12'd1);

  // candidate clock
  // The stages are functions of the position and the loaded settings, and
  // each takes one cycle, so they have settled three cycles after either
  // changes. Their clock runs in those cycles and as a frame is prepared.
  logic [1:0] refresh_age;
  logic       candidate_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_age <= '0;
    end else if (frame_prepare || settings_load) begin
      refresh_age <= '0;
    end else if (refresh_age != 2'd3) begin
      refresh_age <= refresh_age + 2'd1;
    end
  end

  clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (frame_prepare | (refresh_age != 2'd3) | (candidate_age != 2'd3) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_blend_line <= '0;
      stage1_blend_last <= 1'b0;
      stage1_buffer <= '0;
      stage1_blend_moves <= 1'b0;
      stage1_step_moves <= 1'b0;
      stage1_phase <= '0;
      stage1_next_safe <= '0;
      stage1_next_step <= '0;
    end else if (frame_prepare) begin
      stage1_blend_line <= first_blend_moves ? 12'd1 : 12'd0;
      stage1_blend_last <= first_tail;
      stage1_buffer <= 2'd0;
      stage1_blend_moves <= first_blend_moves;
      stage1_step_moves <= first_step_moves;
      stage1_phase <= vinit[15:11];
      stage1_next_safe <= first_next_safe;
      stage1_next_step <= first_next_safe + 31'h10000;
    end else begin
      stage1_blend_line <= blend_line;
      stage1_blend_last <= ({1'b0, blend_line} + 13'd1 >= {1'b0, last_line});
      stage1_buffer <= modulo3(read_line);
      stage1_blend_moves <= ~line_at_end;
      stage1_step_moves <= ~next_at_end;
      stage1_phase <= position[15:11];
      stage1_next_safe <= position + {13'd0, vstep};
      stage1_next_step <= position + {13'd0, vstep} + 31'h10000;
    end
  end

  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_blend_words <= '0;
      stage2_blend_last <= 1'b0;
      stage2_buffer_a <= '0;
      stage2_buffer_b <= '0;
      stage2_buffer_step <= '0;
    end else if (frame_prepare) begin
      stage2_blend_words <= {12'd0, first_blend_words};
      stage2_blend_last <= first_tail;
      stage2_buffer_a <= 2'd0;
      stage2_buffer_b <= first_blend_moves ? 2'd1 : 2'd0;
      if (first_blend_moves && first_step_moves) begin
        stage2_buffer_step <= 2'd2;
      end else if (first_blend_moves || first_step_moves) begin
        stage2_buffer_step <= 2'd1;
      end else begin
        stage2_buffer_step <= 2'd0;
      end
    end else begin
      stage2_blend_words <= stage1_blend_line * line_words;
      stage2_blend_last <= stage1_blend_last;
      stage2_buffer_a <= stage1_buffer;
      if (stage1_blend_moves) begin
        stage2_buffer_b <= next_buffer(stage1_buffer);
      end else begin
        stage2_buffer_b <= stage1_buffer;
      end
      if (stage1_blend_moves && stage1_step_moves) begin
        stage2_buffer_step <= next_buffer(next_buffer(stage1_buffer));
      end else if (stage1_blend_moves || stage1_step_moves) begin
        stage2_buffer_step <= next_buffer(stage1_buffer);
      end else begin
        stage2_buffer_step <= stage1_buffer;
      end
    end
  end

  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_low <= '0;
      threshold_high <= '0;
      threshold_last <= 1'b0;
    end else if (frame_prepare) begin
      threshold_low <= {13'd0, first_blend_words} + {11'd0, window_low};
      threshold_high <= {13'd0, first_blend_words} + {11'd0, window_high};
      threshold_last <= first_tail;
    end else begin
      threshold_low <= {1'b0, stage2_blend_words} + {11'd0, window_low};
      threshold_high <= {1'b0, stage2_blend_words} + {11'd0, window_high};
      threshold_last <= stage2_blend_last;
    end
  end

  // source frame of the picture
  // with LOCK.next set the new frame reads from a source frame that starts after it, so its decisions hold until then
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      origin_wait <= 1'b0;
    end else if (frame_last) begin
      origin_wait <= lock_next;
    end else if (source_frame_start) begin
      origin_wait <= 1'b0;
    end
  end

  assign origin_missing = lock_next & (frame_last | origin_wait);

  // words of a whole frame
  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_words <= '0;
    end else begin
      frame_words <= src_height * line_words;
    end
  end

  // window decision, D = P - s1 L against the window
  // a pair among the last three source lines is safe once the whole frame is written, because no line s + 3 follows
  assign frame_complete = threshold_last & (source_progress >= frame_words);
  assign below_window = origin_missing | ({1'b0, source_progress} < threshold_low);
  assign above_window = ~origin_missing & ~frame_complete & ({1'b0, source_progress} >= threshold_high);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      candidate_age <= '0;
      buffer_a <= '0;
      buffer_b <= '0;
      phase <= '0;
    end else begin
      // the candidate pipeline needs three cycles after every position change
      if (decide) begin
        assert (candidate_age == 2'd3);
      end

      if (frame_prepare) begin
        position <= {15'd0, vinit};
        candidate_age <= 2'd3;
      end else if (decide && !below_window && !above_window) begin
        position <= stage1_next_safe;
        candidate_age <= '0;
        buffer_a <= stage2_buffer_a;
        buffer_b <= stage2_buffer_b;
        phase <= stage1_phase;
      end else if (decide && !below_window) begin
        position <= stage1_next_step;
        candidate_age <= '0;
        buffer_a <= stage2_buffer_b;
        buffer_b <= stage2_buffer_step;
        phase <= stage1_phase;
      end else if (candidate_age != 2'd3) begin
        candidate_age <= candidate_age + 2'd1;
      end
    end
  end

  // mismatch per output frame
  // a frame that started without a lock is not expected to be right, so it never sets the flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_in_frame <= 1'b0;
      rate_mismatch <= 1'b0;
    end else if (frame_last) begin
      mismatch_in_frame <= decide & (below_window | above_window);
      rate_mismatch <= mismatch_in_frame & frame_locked;
    end else if (decide && (below_window || above_window)) begin
      mismatch_in_frame <= 1'b1;
    end
  end

endmodule
