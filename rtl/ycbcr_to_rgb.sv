module ycbcr_to_rgb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] word,
  output logic [47:0] pixel
);

  function automatic logic [7:0] clamp(input logic [10:0] value);
    if (value[10]) begin
      clamp = 8'd0;
    end else if (value[9:8] != 2'b00) begin
      clamp = 8'd255;
    end else begin
      clamp = value[7:0];
    end
  endfunction

  logic [7:0]         luma_repeat [2];
  logic signed [7:0]  blue_difference;
  logic signed [7:0]  red_difference;

  logic [7:0]         luma_weighted [2];
  logic signed [17:0] red_chroma;
  logic signed [17:0] green_chroma;
  logic signed [17:0] blue_chroma;

  logic signed [18:0] red_sum [2];
  logic signed [18:0] green_sum [2];
  logic signed [18:0] blue_sum [2];

  // chroma repeat, Cb - 128 and Cr - 128 by inverting the top bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_repeat[0] <= '0;
      luma_repeat[1] <= '0;
      blue_difference <= '0;
      red_difference <= '0;
    end else begin
      luma_repeat[0] <= word[7:0];
      luma_repeat[1] <= word[15:8];
      blue_difference <= {~word[23], word[22:16]};
      red_difference <= {~word[31], word[30:24]};
    end
  end

  // chroma terms, shared by both pixels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_weighted[0] <= '0;
      luma_weighted[1] <= '0;
      red_chroma <= '0;
      green_chroma <= '0;
      blue_chroma <= '0;
    end else begin
      luma_weighted[0] <= luma_repeat[0];
      luma_weighted[1] <= luma_repeat[1];
      red_chroma <= 18'sd403 * red_difference;
      green_chroma <= -(18'sd48 * blue_difference) - 18'sd120 * red_difference;
      blue_chroma <= 18'sd475 * blue_difference;
    end
  end

  // sums with rounding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 2; index++) begin
        red_sum[index] <= '0;
        green_sum[index] <= '0;
        blue_sum[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 2; index++) begin
        red_sum[index] <= $signed({3'b000, luma_weighted[index], 8'h80}) + red_chroma;
        green_sum[index] <= $signed({3'b000, luma_weighted[index], 8'h80}) + green_chroma;
        blue_sum[index] <= $signed({3'b000, luma_weighted[index], 8'h80}) + blue_chroma;
      end
    end
  end

  // clamp, left pixel in the low half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        pixel[24*index + 16 +: 8] <= clamp(red_sum[index][18:8]);
        pixel[24*index + 8 +: 8] <= clamp(green_sum[index][18:8]);
        pixel[24*index +: 8] <= clamp(blue_sum[index][18:8]);
      end
    end
  end

endmodule
