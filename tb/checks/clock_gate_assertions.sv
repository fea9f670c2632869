// The core clock of a partition must stay still while its output is stopped and its stream is quiet,
// and must run in every cycle in which the core side has something to do.
module core_clock_assertions #(
  parameter int QUIET_CYCLES = 4096
) (
  input logic cclk,
  input logic core_clk,
  input logic core_rst_n,
  input logic stop,
  input logic in_valid,
  input logic cfg_req,
  input logic cfg_ack,
  input logic word_valid,
  input logic words_inside
);

  logic   reset_seen = 1'b0;
  int     quiet = 0;
  logic   request_seen = 1'b0;
  logic   wake = 1'b0;
  logic   core_edge = 1'b0;
  longint quiet_checked = 0;
  int     quiet_failures = 0;
  longint wake_checked = 0;
  int     wake_failures = 0;

  // Once STOP has been set for longer than the longest drain of the core side (a full line of words
  // and a full line of padding) with no word and no register request, every core register holds.
  always @(posedge cclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
      quiet <= 0;
      request_seen <= 1'b0;
    end else begin
      if (!stop || in_valid || cfg_req) begin
        quiet <= 0;
      end else if (quiet < QUIET_CYCLES) begin
        quiet <= quiet + 1;
      end
      request_seen <= cfg_req;
      if (reset_seen && quiet == QUIET_CYCLES) begin
        quiet_checked <= quiet_checked + 1;
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n && reset_seen && quiet == QUIET_CYCLES) begin
      quiet_failures <= quiet_failures + 1;
      if (quiet_failures < 10) begin
        $error("%m: the core clock ran while STOP was set and the stream had been quiet for %0d cycles", QUIET_CYCLES);
      end
    end
  end

  // A word in the input buffer or on its way through the units, STOP cleared, a register request and
  // its acknowledge, and the core reset each need an edge of the core clock; the edge is looked for
  // half a cycle later.
  always @(posedge cclk) begin
    wake <= reset_seen && (!core_rst_n || !stop || word_valid || words_inside || request_seen || cfg_ack);
  end

  always @(posedge core_clk) begin
    core_edge <= 1'b1;
  end

  always @(negedge cclk) begin
    if (wake) begin
      wake_checked <= wake_checked + 1;
      if (!core_edge) begin
        wake_failures <= wake_failures + 1;
        if (wake_failures < 10) begin
          $error("%m: the core clock stood still in a cycle that needed it");
        end
      end
    end
    core_edge <= 1'b0;
  end

  final begin
    $display("core clock %m: %0d quiet cycles judged, %0d failures", quiet_checked, quiet_failures);
    $display("core clock wake %m: %0d cycles judged, %0d failures", wake_checked, wake_failures);
  end

endmodule

bind scaler_partition core_clock_assertions u_core_clock_assertions (
  .cclk         (cclk),
  .core_clk     (core_clk),
  .core_rst_n   (core_rst_n),
  .stop         (stop),
  .in_valid     (in_valid),
  .cfg_req      (cfg_req),
  .cfg_ack      (cfg_ack),
  .word_valid   (word_valid),

  // pairs and words between the input buffer and the line buffers, from the units' own registers
  .words_inside (pair_valid | (|u_rgb_to_ycbcr.valid_stage) | (u_horizontal_scaler.fifo_count != 3'd0)
                 | u_horizontal_scaler.s1_word | u_horizontal_scaler.s2_word | u_horizontal_scaler.s3_word
                 | scaled_word_valid | ~writer_ready | (|lb_write_enable))
);

// The registers on the gearbox's queue clock must hold over every edge on which the gearbox is not
// enabled. Its pair and load conditions ignore the enable, so a queue clock edge in such a cycle
// would shift out pairs that the converter never takes.
module gearbox_hold_assertions (
  input logic         clk,
  input logic         local_rst_n,
  input logic         scan_en,
  input logic         enable,
  input logic [167:0] queue,
  input logic [47:0]  pair,
  input logic [66:0]  frame_settings
);

  logic [282:0] held;
  logic         judge = 1'b0;
  logic         reset_between = 1'b0;
  longint       checked = 0;
  int           failures = 0;

  always @(negedge local_rst_n) begin
    reset_between = 1'b1;
  end

  // sampled half a cycle from the edges of the core clock, so the enable is the one of the next edge
  always @(negedge clk) begin
    if (judge && !reset_between && local_rst_n === 1'b1) begin
      checked++;
      if ({queue, pair, frame_settings} !== held) begin
        failures++;
        if (failures <= 10) begin
          $error("%m: the gearbox queue, pair or frame settings changed on an edge with the gearbox disabled");
        end
      end
    end
    held = {queue, pair, frame_settings};
    judge = (local_rst_n === 1'b1) && (scan_en === 1'b0) && (enable === 1'b0);
    reset_between = 1'b0;
  end

  final begin
    $display("gearbox hold %m: %0d disabled cycles judged, %0d failures", checked, failures);
  end

endmodule

bind pixel_gearbox gearbox_hold_assertions u_gearbox_hold_assertions (
  .clk            (clk),
  .local_rst_n    (local_rst_n),
  .scan_en        (scan_en),
  .enable         (enable),
  .queue          ({queue[6], queue[5], queue[4], queue[3], queue[2], queue[1], queue[0]}),
  .pair           ({pair_pixel1, pair_pixel0}),
  .frame_settings ({pair_limit, frame_src_width, frame_out_width, frame_hstep, frame_hinit})
);
