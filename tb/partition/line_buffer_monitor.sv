`timescale 1ns/1ps
module line_buffer_monitor (
  input  logic        cclk,
  input  logic        crst_n,
  input  logic        pclk,
  input  logic        pixel_reset,
  // write ports
  input  logic [2:0]  write_enable,
  input  logic [9:0]  write_addr0,
  input  logic [9:0]  write_addr1,
  input  logic [9:0]  write_addr2,
  // read ports
  input  logic [2:0]  read_enable,
  input  logic [9:0]  read_addr0,
  input  logic [9:0]  read_addr1,
  input  logic [9:0]  read_addr2,
  // writer progress
  input  logic [21:0] write_count,
  input  logic [21:0] frame_origin,
  input  logic        frame_toggle,
  // loaded picture geometry
  input  int          h_total,
  input  int          words_per_line,
  input  int          src_height,
  input  int          pic_height,
  input  int          vinit,
  input  int          vstep
);

  localparam int COUNT_MASK = (1 << 22) - 1;

  // source frames and words written
  int          source_frames;
  int          words_written;
  int          frame_first_word;
  bit          frame_start_seen;
  logic        last_toggle;
  int          writer_errors;
  string       first_writer_error;

  // the source line held by each word of each buffer, as frame * 4096 + line
  int          word_line [3][1024];

  // reads of the current output frame
  int          picture_line;
  int          picture_frame;
  int          read_violations;
  string       first_read_violation;
  bit          previous_read;
  logic [9:0]  previous_addr;
  longint      read_cycle;
  longint      last_read_cycle;

  function automatic string line_name(int tag);
    if (tag < 0)
      return "nothing";
    return $sformatf("frame %0d line %0d", tag / 4096, tag % 4096);
  endfunction

  task automatic note_writer_error(string text);
    writer_errors++;
    if (writer_errors == 1)
      first_writer_error = text;
    if (writer_errors <= 5)
      $error("line writer at %0t: %s", $realtime, text);
  endtask

  // writes, taken after the edge so that a toggle flipped with the first word counts
  always @(posedge cclk or negedge crst_n) begin
    logic [2:0] enable_seen;
    logic [9:0] addr_seen [3];
    int index;
    int line;
    int word;
    int buffer;
    int rtl_progress;
    int actual_progress;

    if (!crst_n) begin
      source_frames = 0;
      words_written = 0;
      frame_first_word = 0;
      frame_start_seen = 0;
      last_toggle = 1'b0;
      foreach (word_line[b, a])
        word_line[b][a] = -1;
    end else begin
      enable_seen = write_enable;
      addr_seen[0] = write_addr0;
      addr_seen[1] = write_addr1;
      addr_seen[2] = write_addr2;
      #1ps;

      if (frame_toggle !== last_toggle) begin
        last_toggle = frame_toggle;
        source_frames++;
        frame_start_seen = 1;
      end

      if ($countones(enable_seen) > 1)
        note_writer_error($sformatf("buffers %b written in one cycle", enable_seen));

      for (buffer = 0; buffer < 3; buffer++) begin
        if (enable_seen[buffer] === 1'b1) begin
          if (frame_start_seen) begin
            frame_first_word = words_written;
            frame_start_seen = 0;
          end
          index = words_written - frame_first_word;
          line = (words_per_line > 0) ? index / words_per_line : 0;
          word = (words_per_line > 0) ? index % words_per_line : index;
          if (buffer != line % 3 || addr_seen[buffer] != word)
            note_writer_error($sformatf("word %0d of frame %0d went to buffer %0d address %0d, expected buffer %0d address %0d",
                                        index, source_frames - 1, buffer, addr_seen[buffer], line % 3, word));
          word_line[buffer][addr_seen[buffer]] = (source_frames - 1) * 4096 + line;
          words_written++;
        end
      end

      // the published count never runs ahead of the words in the buffers
      if (((words_written - int'(write_count)) & COUNT_MASK) >= (1 << 21))
        note_writer_error($sformatf("write count %0d ahead of %0d words written", write_count, words_written & COUNT_MASK));

      // progress from the origin register never runs ahead either
      if (source_frames > 0 && !frame_start_seen) begin
        rtl_progress = (int'(write_count) - int'(frame_origin)) & COUNT_MASK;
        actual_progress = (words_written - frame_first_word) & COUNT_MASK;
        if (((actual_progress - rtl_progress) & COUNT_MASK) >= (1 << 21))
          note_writer_error($sformatf("source progress %0d from the frame origin ahead of %0d words of the frame",
                                      rtl_progress, actual_progress));
      end
    end
  end

  // the bench calls this once the port has sent a frame's last active line
  function automatic void start_frame();
    picture_line = -1;
    picture_frame = -1;
    read_violations = 0;
    first_read_violation = "";
  endfunction

  task automatic note_read_violation(string text);
    read_violations++;
    if (read_violations == 1)
      first_read_violation = text;
  endtask

  task automatic check_read(int buffer, int addr, int needed);
    int found;

    found = word_line[buffer][addr];
    if (found != needed)
      note_read_violation($sformatf("%0t: picture line %0d read buffer %0d address %0d for %s and found %s (%s)",
                                    $realtime, picture_line, buffer, addr, line_name(needed), line_name(found),
                                    (found < needed) ? "not yet written" : "already overwritten"));
  endtask

  // reads, checked against the lines that the picture line needs
  always @(posedge pclk) begin
    logic [2:0] enable_seen;
    logic [9:0] addr_seen [3];
    int position;
    int first_line;
    int second_line;

    enable_seen = read_enable;
    addr_seen[0] = read_addr0;
    addr_seen[1] = read_addr1;
    addr_seen[2] = read_addr2;
    #2ps;
    read_cycle++;

    // the reads of a frame's picture follow each other within a line, so a longer pause starts a frame
    if (pixel_reset || (enable_seen !== 3'b000 && read_cycle - last_read_cycle > h_total))
      start_frame();
    if (enable_seen !== 3'b000)
      last_read_cycle = read_cycle;

    if (enable_seen[0] === 1'b1 && addr_seen[0] == 0 && !(previous_read && previous_addr == 0)) begin
      picture_line++;
      if (picture_line == 0)
        picture_frame = source_frames - 1;
    end
    previous_read = (enable_seen[0] === 1'b1);
    previous_addr = addr_seen[0];

    if (enable_seen !== 3'b000 && !pixel_reset) begin
      if (picture_line < 0 || picture_line >= pic_height) begin
        note_read_violation($sformatf("%0t: read of address %0d outside the %0d picture lines (line %0d)",
                                      $realtime, addr_seen[0], pic_height, picture_line));
      end else begin
        position = vinit + picture_line * vstep;
        first_line = position >>> 16;
        second_line = (first_line + 1 < src_height) ? first_line + 1 : src_height - 1;
        if (enable_seen[first_line % 3] === 1'b1)
          check_read(first_line % 3, addr_seen[first_line % 3], picture_frame * 4096 + first_line);
        else
          note_read_violation($sformatf("%0t: buffer %0d of line %0d not read", $realtime, first_line % 3, first_line));
        if (enable_seen[second_line % 3] === 1'b1)
          check_read(second_line % 3, addr_seen[second_line % 3], picture_frame * 4096 + second_line);
        else
          note_read_violation($sformatf("%0t: buffer %0d of line %0d not read", $realtime, second_line % 3, second_line));
      end
    end
  end

  initial begin
    picture_line = -1;
    picture_frame = -1;
    read_violations = 0;
    writer_errors = 0;
    previous_read = 0;
    read_cycle = 0;
    last_read_cycle = 0;
    foreach (word_line[b, a])
      word_line[b][a] = -1;
  end

endmodule
