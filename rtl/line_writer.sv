module line_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        ready,
  input  logic        in_word_valid,
  input  logic [31:0] in_word,
  input  logic        in_line_start,
  input  logic        in_frame_start,
  input  logic        in_line_end,
  input  logic [9:0]  in_line_words,
  output logic [2:0]  lb_write_enable,
  output logic [9:0]  lb_write_addr,
  output logic [31:0] lb_write_data,
  output logic [21:0] write_count_gray,
  output logic [21:0] frame_origin,
  output logic        frame_toggle,
  output logic        idle
);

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

  logic [2:0]  buffer_select;
  logic [9:0]  address;
  logic [9:0]  line_words;
  logic        padding;
  logic [21:0] write_count;
  logic [21:0] count_next;

  // the token's own line and frame
  logic [2:0] select_effective;
  logic [9:0] address_effective;
  logic [9:0] words_effective;
  logic       take_token;
  logic       write_word;
  logic [9:0] address_after;
  logic       start_padding;

  assign ready = !padding;
  assign take_token = !padding;

  always_comb begin
    select_effective = buffer_select;
    address_effective = address;
    words_effective = line_words;
    if (in_line_start) begin
      select_effective = in_frame_start ? 3'b001 : {buffer_select[1:0], buffer_select[2]};
      address_effective = '0;
    end
    if (in_line_start && in_frame_start) begin
      words_effective = in_line_words;
    end
  end

  assign write_word = take_token && in_word_valid && (address_effective < words_effective);
  assign address_after = address_effective + {9'd0, write_word};
  assign start_padding = take_token && in_line_end && (address_after < words_effective);

  // The count steps on the edge that writes the macro, so the pixel side
  // never sees a word counted before it is in the buffer.
  assign count_next = write_count + {21'd0, |lb_write_enable};

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      buffer_select <= 3'b100;
      address <= '0;
      line_words <= '0;
      padding <= 1'b0;
      write_count <= '0;
      write_count_gray <= '0;
      frame_origin <= '0;
      frame_toggle <= 1'b0;
      lb_write_enable <= '0;
      lb_write_addr <= '0;
      lb_write_data <= '0;
    end else begin
      write_count <= count_next;
      write_count_gray <= count_next ^ {1'b0, count_next[21:1]};

      if (padding) begin
        lb_write_enable <= buffer_select;
        lb_write_addr <= address;
        lb_write_data <= '0;
        address <= address + 10'd1;
        if (address + 10'd1 == line_words) begin
          padding <= 1'b0;
        end
      end else begin
        lb_write_enable <= write_word ? select_effective : 3'b000;
        lb_write_addr <= address_effective;
        lb_write_data <= in_word;
        buffer_select <= select_effective;
        address <= address_after;
        padding <= start_padding;
        if (in_line_start && in_frame_start) begin
          line_words <= in_line_words;
          frame_origin <= count_next;
          frame_toggle <= !frame_toggle;
        end
      end
    end
  end

  assign idle = ~padding & (lb_write_enable == 3'b000);

endmodule
