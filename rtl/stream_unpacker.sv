module stream_unpacker #(
  parameter logic [1:0] STREAM = 2'd0
) (
  input  logic         lclk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         slot_valid,
  input  logic [63:0]  slot_data,
  input  logic [1:0]   slot_k,
  input  logic [1:0]   slot_bs,
  input  logic [1:0]   slot_be,
  input  logic [1:0]   slot_fs,
  input  logic [1:0]   slot_fe,
  input  logic [2:0]   slot_owner0,
  input  logic [2:0]   slot_owner1,
  input  logic         word_pop,
  output logic         word_valid,
  output logic         word_dropped,
  input  logic [127:0] word_in,
  output logic [127:0] word_out
);

  // groups of this stream
  logic [1:0] mine;

  assign mine[0] = slot_valid & (slot_owner0 == {1'b1, STREAM});
  assign mine[1] = slot_valid & (slot_owner1 == {1'b1, STREAM});

  // clock gates, one for each bank
  // Every gate stays open in reset, so that the flops clear from any start state in simulation as
  // well, and so that every gated clock of the link pipeline depends on an ungated register.
  logic [1:0] phase;
  logic       quad_valid;
  logic       line_end;
  logic       flush_pending;
  logic [1:0] queue_count;
  logic       group_clk;
  logic       quad_clk;
  logic       word_clk;
  logic       entry1_clk;

  clock_gate u_group_gate (
    .clk         (lclk),
    .enable      (mine[0] | mine[1] | quad_valid | line_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  // A quad ends on a group taken in phase 2, which the walk reaches only from phase 2 or, with
  // both groups of the cycle, from phase 1.
  clock_gate u_quad_gate (
    .clk         (lclk),
    .enable      ((phase[1] & (mine[0] | mine[1])) | (phase[0] & mine[0] & mine[1]) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (quad_clk)
  );

  clock_gate u_word_gate (
    .clk         (lclk),
    .enable      (quad_valid | line_end | flush_pending | word_pop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // only a push onto a queue that is not empty writes the second entry
  clock_gate u_entry1_gate (
    .clk         (lclk),
    .enable      (((quad_valid | flush_pending) & (queue_count != 2'd0)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  // group state, walked over the earlier then the later slot
  logic        active;
  logic        fill;
  logic        vbid_expected;
  logic        vblank;
  logic        line_first;
  logic        frame_first;
  logic [31:0] red;
  logic [31:0] green;

  logic        active_next;
  logic        fill_next;
  logic        vbid_expected_next;
  logic        vblank_next;
  logic        line_first_next;
  logic        frame_first_next;
  logic [1:0]  phase_next;
  logic [1:0]  red_load;
  logic [1:0]  green_load;
  logic [1:0]  blue_hit;
  logic        quad_hit;
  logic        quad_sol_next;
  logic        quad_sof_next;
  logic        line_end_hit;

  always_comb begin
    active_next = active;
    fill_next = fill;
    vbid_expected_next = vbid_expected;
    vblank_next = vblank;
    line_first_next = line_first;
    frame_first_next = frame_first;
    phase_next = phase;
    red_load = '0;
    green_load = '0;
    blue_hit = '0;
    quad_hit = 1'b0;
    quad_sol_next = 1'b0;
    quad_sof_next = 1'b0;
    line_end_hit = 1'b0;

    for (int slot = 0; slot < 2; slot++) begin
      if (mine[slot]) begin
        if (slot_bs[slot]) begin
          line_end_hit = line_end_hit | active_next;
          active_next = 1'b0;
          fill_next = 1'b0;
          vbid_expected_next = 1'b1;
          phase_next = 2'd0;
        end else if (slot_be[slot]) begin
          active_next = 1'b1;
          fill_next = 1'b0;
          vbid_expected_next = 1'b0;
          phase_next = 2'd0;
          line_first_next = 1'b1;
          frame_first_next = frame_first_next | vblank_next;
          vblank_next = 1'b0;
        end else if (slot_fs[slot]) begin
          fill_next = 1'b1;
        end else if (slot_fe[slot]) begin
          fill_next = 1'b0;
        end else if (!slot_k[slot] && !fill_next) begin
          if (vbid_expected_next) begin
            vblank_next = vblank_next | slot_data[32*slot];
            vbid_expected_next = 1'b0;
          end else if (active_next) begin
            case (phase_next)
              2'd0: begin
                red_load[slot] = 1'b1;
                phase_next = 2'd1;
              end
              2'd1: begin
                green_load[slot] = 1'b1;
                phase_next = 2'd2;
              end
              default: begin
                blue_hit[slot] = 1'b1;
                quad_hit = 1'b1;
                quad_sol_next = line_first_next;
                quad_sof_next = frame_first_next;
                line_first_next = 1'b0;
                frame_first_next = 1'b0;
                phase_next = 2'd0;
              end
            endcase
          end
        end
      end
    end
  end

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      fill <= 1'b0;
      vbid_expected <= 1'b0;
      vblank <= 1'b0;
      line_first <= 1'b0;
      frame_first <= 1'b0;
      phase <= 2'd0;
    end else begin
      active <= active_next;
      fill <= fill_next;
      vbid_expected <= vbid_expected_next;
      vblank <= vblank_next;
      line_first <= line_first_next;
      frame_first <= frame_first_next;
      phase <= phase_next;
    end
  end

  always_ff @(posedge group_clk) begin
    if (red_load[0]) begin
      red <= slot_data[31:0];
    end else if (red_load[1]) begin
      red <= slot_data[63:32];
    end
    if (green_load[0]) begin
      green <= slot_data[31:0];
    end else if (green_load[1]) begin
      green <= slot_data[63:32];
    end
  end

  // four pixels, lane j carries pixel j as R, G, B in successive groups
  logic [31:0] quad_green;
  logic [31:0] quad_blue;
  logic [95:0] quad_pixels_next;

  assign quad_green = green_load[0] ? slot_data[31:0] : green;
  assign quad_blue = blue_hit[1] ? slot_data[63:32] : slot_data[31:0];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      quad_pixels_next[24*lane +: 24] = {red[8*lane +: 8], quad_green[8*lane +: 8], quad_blue[8*lane +: 8]};
    end
  end

  logic        quad_sol;
  logic        quad_sof;
  logic [95:0] quad_pixels;

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
      quad_sol <= 1'b0;
      quad_sof <= 1'b0;
      line_end <= 1'b0;
    end else begin
      quad_valid <= quad_hit;
      quad_sol <= quad_sol_next;
      quad_sof <= quad_sof_next;
      line_end <= line_end_hit;
    end
  end

  always_ff @(posedge quad_clk) begin
    if (quad_hit) begin
      quad_pixels <= quad_pixels_next;
    end
  end

  // five-pixel packing
  logic [119:0] acc_pixels;
  logic [2:0]   acc_count;
  logic         acc_sol;
  logic         acc_sof;

  logic [119:0] acc_pixels_next;
  logic [2:0]   acc_count_next;
  logic         acc_sol_next;
  logic         acc_sof_next;
  logic         emit_valid;
  logic [119:0] emit_pixels;
  logic [2:0]   emit_count;
  logic         emit_sol;
  logic         emit_sof;
  logic         emit_eol;

  // A word that fills to exactly five pixels is held until the next quad or
  // the line end, because only then is it known whether it ends the line.
  always_comb begin
    acc_pixels_next = acc_pixels;
    acc_count_next = acc_count;
    acc_sol_next = acc_sol;
    acc_sof_next = acc_sof;
    emit_valid = 1'b0;
    emit_pixels = acc_pixels;
    emit_count = acc_count;
    emit_sol = acc_sol;
    emit_sof = acc_sof;
    emit_eol = 1'b0;

    if (flush_pending) begin
      emit_valid = (acc_count != 3'd0);
      emit_eol = 1'b1;
      acc_count_next = 3'd0;
      acc_sol_next = 1'b0;
      acc_sof_next = 1'b0;
    end else if (quad_valid) begin
      case (acc_count)
        3'd0: begin
          acc_pixels_next[95:0] = quad_pixels;
          acc_count_next = 3'd4;
          acc_sol_next = quad_sol;
          acc_sof_next = quad_sof;
        end
        3'd1: begin
          acc_pixels_next[119:24] = quad_pixels;
          acc_count_next = 3'd5;
        end
        3'd2: begin
          emit_valid = 1'b1;
          emit_pixels = {quad_pixels[71:0], acc_pixels[47:0]};
          emit_count = 3'd5;
          acc_pixels_next[23:0] = quad_pixels[95:72];
          acc_count_next = 3'd1;
          acc_sol_next = 1'b0;
          acc_sof_next = 1'b0;
        end
        3'd3: begin
          emit_valid = 1'b1;
          emit_pixels = {quad_pixels[47:0], acc_pixels[71:0]};
          emit_count = 3'd5;
          acc_pixels_next[47:0] = quad_pixels[95:48];
          acc_count_next = 3'd2;
          acc_sol_next = 1'b0;
          acc_sof_next = 1'b0;
        end
        3'd4: begin
          emit_valid = 1'b1;
          emit_pixels = {quad_pixels[23:0], acc_pixels[95:0]};
          emit_count = 3'd5;
          acc_pixels_next[71:0] = quad_pixels[95:24];
          acc_count_next = 3'd3;
          acc_sol_next = 1'b0;
          acc_sof_next = 1'b0;
        end
        default: begin
          emit_valid = 1'b1;
          acc_pixels_next[95:0] = quad_pixels;
          acc_count_next = 3'd4;
          acc_sol_next = quad_sol;
          acc_sof_next = quad_sof;
        end
      endcase
    end
  end

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_count <= 3'd0;
      acc_sol <= 1'b0;
      acc_sof <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      acc_count <= acc_count_next;
      acc_sol <= acc_sol_next;
      acc_sof <= acc_sof_next;
      flush_pending <= line_end;
    end
  end

  always_ff @(posedge word_clk) begin
    acc_pixels <= acc_pixels_next;
  end

  // two finished words
  logic [127:0] emit_word;
  logic [127:0] entry0;
  logic [127:0] entry1;
  logic         pop;
  logic         push;

  assign emit_word = {STREAM, emit_eol, emit_sol, emit_sof, emit_count, emit_pixels};
  assign pop = word_pop & (queue_count != 2'd0);
  assign push = emit_valid & ((queue_count != 2'd2) | pop);
  assign word_dropped = emit_valid & ~push;

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge word_clk) begin
    if (push && (queue_count == 2'd0 || (queue_count == 2'd1 && pop))) begin
      entry0 <= emit_word;
    end else if (pop) begin
      entry0 <= entry1;
    end
  end

  always_ff @(posedge entry1_clk) begin
    if (push && ((queue_count == 2'd1 && !pop) || queue_count == 2'd2)) begin
      entry1 <= emit_word;
    end
  end

  assign word_valid = (queue_count != 2'd0);

  // word bus
  // The granted unpacker puts its word on the bus and the others pass on
  // the word from their neighbour, so one word crosses each unpacker. The
  // stage is a module of its own so that synthesis keeps the chain and does
  // not gather the four words into one select tree.
  word_bus_stage u_word_bus_stage (
    .select   (word_pop),
    .own_word (entry0),
    .word_in  (word_in),
    .word_out (word_out)
  );

endmodule
