`timescale 1ns/1ps
module output_monitor #(
  parameter int MAX_PIXELS = 1 << 20
) (
  input  logic        pclk,
  input  logic        pixel_reset,
  input  logic [47:0] out_pixel,
  input  logic        out_de,
  input  logic        out_hsync,
  input  logic        out_vsync,
  input  int          h_active,
  input  int          v_active,
  input  int          h_total,
  input  int          vsync_offset,
  input  int          vsync_length,
  input  bit          vsync_leads
);

  // captured active area of the last frame, two pixels a cycle
  logic [23:0] frame_pixels [MAX_PIXELS];
  int          frames_captured;

  // measurements of the frame in progress
  int          active_lines;
  int          bad_de_width;
  int          line_period_min;
  int          line_period_max;
  int          hsync_offset_min;
  int          hsync_offset_max;
  int          hsync_width_min;
  int          hsync_width_max;
  int          last_frame_cycles;
  int          idle_pixel_errors;
  int          reset_output_errors;
  int          vsync_errors;
  int          bad_frames;
  string       first_vsync_error;

  longint      cycle;
  longint      first_de_cycle;
  longint      last_de_cycle;
  longint      vsync_rise_cycle;
  int          line_cycle;
  int          de_run;
  int          hsync_run;
  int          column;
  bit          in_frame;
  bit          hsync_in_line;
  logic        previous_de;
  logic        previous_hsync;
  logic        previous_vsync;

  event        frame_begun;
  event        frame_done;

  task automatic clear_measurements();
    active_lines = 0;
    bad_de_width = -1;
    line_period_min = 1 << 30;
    line_period_max = -1;
    hsync_offset_min = 1 << 30;
    hsync_offset_max = -1;
    hsync_width_min = 1 << 30;
    hsync_width_max = -1;
    line_cycle = -1;
    de_run = 0;
    hsync_run = 0;
    column = 0;
    hsync_in_line = 0;
  endtask

  task automatic note_vsync_error(string text);
    vsync_errors++;
    if (vsync_errors == 1)
      first_vsync_error = $sformatf("%0t: %s", $realtime, text);
  endtask

  task automatic check_vsync_offset(int offset);
    if (vsync_rise_cycle < 0)
      return;
    if (offset != vsync_offset)
      note_vsync_error($sformatf("vsync rises %0d cycles from the first DE, expected %0d", offset, vsync_offset));
  endtask

  always @(posedge pclk) begin
    logic [47:0] pixel;
    logic        de;
    logic        hsync;
    logic        vsync;

    cycle++;
    pixel = out_pixel;
    de = out_de;
    hsync = out_hsync;
    vsync = out_vsync;

    // an output in reset drives every port low
    if (pixel_reset) begin
      if (pixel !== '0 || de !== 1'b0 || hsync !== 1'b0 || vsync !== 1'b0) begin
        reset_output_errors++;
        if (reset_output_errors <= 3)
          $error("output not low in reset at %0t: de %b hsync %b vsync %b pixel %h", $realtime, de, hsync, vsync, pixel);
      end
      in_frame = 0;
      vsync_rise_cycle = -1;
      previous_de = 0;
      previous_hsync = 0;
      previous_vsync = 0;
    end else begin
      // unknown pixels in active video are left to the frame comparison
      if ($isunknown({de, hsync, vsync})) begin
        idle_pixel_errors++;
        if (idle_pixel_errors <= 3)
          $error("unknown control output at %0t: de %b hsync %b vsync %b", $realtime, de, hsync, vsync);
      end else if (!de && pixel !== '0) begin
        idle_pixel_errors++;
        if (idle_pixel_errors <= 3)
          $error("pixels %h outside active video at %0t", pixel, $realtime);
      end

      // a frame starts with its first DE, after a gap of more than a line
      if (de && !previous_de && (!in_frame || cycle - last_de_cycle > h_total)) begin
        if (in_frame)
          last_frame_cycles = int'(cycle - first_de_cycle);
        if (in_frame && active_lines != v_active) begin
          bad_frames++;
          $error("output frame with %0d active lines, expected %0d, ended at %0t", active_lines, v_active, $realtime);
        end
        clear_measurements();
        in_frame = 1;
        first_de_cycle = cycle;
        ->frame_begun;

        // a vsync ahead of the active lines belongs to this frame
        if (vsync_leads)
          check_vsync_offset(int'(vsync_rise_cycle - cycle));
      end

      // vsync position and length against the frame's first DE
      if (vsync && !previous_vsync) begin
        vsync_rise_cycle = cycle;
        if (!vsync_leads && in_frame)
          check_vsync_offset(int'(cycle - first_de_cycle));
      end
      if (!vsync && previous_vsync && vsync_rise_cycle >= 0 && int'(cycle - vsync_rise_cycle) != vsync_length)
        note_vsync_error($sformatf("vsync lasted %0d cycles, expected %0d", cycle - vsync_rise_cycle, vsync_length));

      // active lines
      if (in_frame) begin
        if (de && !previous_de) begin
          if (line_cycle >= 0) begin
            if (line_cycle < line_period_min)
              line_period_min = line_cycle;
            if (line_cycle > line_period_max)
              line_period_max = line_cycle;
          end
          line_cycle = 0;
          de_run = 0;
          column = 0;
          hsync_in_line = 1;
        end
        if (de) begin
          if (active_lines < v_active && column < h_active) begin
            frame_pixels[(active_lines * h_active + column) * 2] = pixel[23:0];
            frame_pixels[(active_lines * h_active + column) * 2 + 1] = pixel[47:24];
          end
          column++;
          de_run++;
          last_de_cycle = cycle;
        end
        if (!de && previous_de) begin
          if (de_run != h_active && bad_de_width < 0)
            bad_de_width = de_run;
          active_lines++;
          if (active_lines == v_active) begin
            frames_captured++;
            ->frame_done;
          end
        end

        // hsync of active lines
        if (hsync_in_line && line_cycle >= 0 && line_cycle < h_total) begin
          if (hsync && !previous_hsync) begin
            if (line_cycle < hsync_offset_min)
              hsync_offset_min = line_cycle;
            if (line_cycle > hsync_offset_max)
              hsync_offset_max = line_cycle;
            hsync_run = 0;
          end
          if (hsync)
            hsync_run++;
          if (!hsync && previous_hsync && hsync_run > 0) begin
            if (hsync_run < hsync_width_min)
              hsync_width_min = hsync_run;
            if (hsync_run > hsync_width_max)
              hsync_width_max = hsync_run;
            hsync_run = 0;
          end
        end

        if (line_cycle >= 0)
          line_cycle++;
      end
      previous_de = de;
      previous_hsync = hsync;
      previous_vsync = vsync;
    end
  end

  initial begin
    frames_captured = 0;
    idle_pixel_errors = 0;
    reset_output_errors = 0;
    last_frame_cycles = -1;
    vsync_errors = 0;
    bad_frames = 0;
    cycle = 0;
    first_de_cycle = -1;
    last_de_cycle = 0;
    vsync_rise_cycle = -1;
    in_frame = 0;
    previous_de = 0;
    previous_hsync = 0;
    previous_vsync = 0;
    clear_measurements();
  end

endmodule
