module rgb_to_ycbcr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        in_valid,
  input  logic [23:0] in_pixel0,
  input  logic [23:0] in_pixel1,
  input  logic        in_sof,
  input  logic        in_sol,
  input  logic        in_eol,
  output logic        out_valid,
  output logic [7:0]  out_y0,
  output logic [7:0]  out_y1,
  output logic [7:0]  out_cb,
  output logic [7:0]  out_cr,
  output logic        out_sof,
  output logic        out_sol,
  output logic        out_eol,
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

  // valid and marks
  logic [2:0] valid_stage;
  logic [2:0] sof_stage;
  logic [2:0] sol_stage;
  logic [2:0] eol_stage;

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      valid_stage <= '0;
      sof_stage <= '0;
      sol_stage <= '0;
      eol_stage <= '0;
    end else if (enable) begin
      valid_stage <= {valid_stage[1:0], in_valid};
      sof_stage <= {sof_stage[1:0], in_sof};
      sol_stage <= {sol_stage[1:0], in_sol};
      eol_stage <= {eol_stage[1:0], in_eol};
    end
  end

  assign out_valid = valid_stage[2];
  assign out_sof = sof_stage[2];
  assign out_sol = sol_stage[2];
  assign out_eol = eol_stage[2];
  assign idle = ~|{valid_stage, sof_stage, sol_stage, eol_stage};

  // The scaler takes a converted pair only with its valid bit, so the
  // products load for valid pairs alone. Between pairs they may keep an
  // older pair where the ungated stage took the pixels that the gearbox
  // drops beyond the source width.
  logic product_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (enable & in_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // per pixel matrix
  logic [7:0] y_pixel [2];
  logic [8:0] cb_pixel [2];
  logic [8:0] cr_pixel [2];

  for (genvar e = 0; e < 2; e++) begin : g_pixel
    logic [7:0] red;
    logic [7:0] green;
    logic [7:0] blue;

    assign red = (e == 0) ? in_pixel0[23:16] : in_pixel1[23:16];
    assign green = (e == 0) ? in_pixel0[15:8] : in_pixel1[15:8];
    assign blue = (e == 0) ? in_pixel0[7:0] : in_pixel1[7:0];

    // constant products as shift-adds
    // Even coefficients are stored without their low zero bits (54 as 27,
    // 116 as 29, 12 as 3) and shifted back in the sums.
    logic [12:0] y_red;
    logic [15:0] y_green;
    logic [12:0] y_blue;
    logic [12:0] cb_red;
    logic [14:0] cb_green;
    logic [12:0] cr_green;
    logic [9:0]  cr_blue;
    logic [7:0]  red_a;
    logic [7:0]  blue_a;

    always_ff @(posedge product_clk) begin
      y_red <= ({5'd0, red} << 4) + ({5'd0, red} << 3) + ({5'd0, red} << 1) + {5'd0, red};
      y_green <= ({8'd0, green} << 8) - ({8'd0, green} << 6) - ({8'd0, green} << 3) - {8'd0, green};
      y_blue <= ({5'd0, blue} << 4) + ({5'd0, blue} << 1) + {5'd0, blue};
      cb_red <= ({5'd0, red} << 5) - ({5'd0, red} << 1) - {5'd0, red};
      cb_green <= ({7'd0, green} << 6) + ({7'd0, green} << 5) + ({7'd0, green} << 1) + {7'd0, green};
      cr_green <= ({5'd0, green} << 5) - ({5'd0, green} << 1) - {5'd0, green};
      cr_blue <= ({2'd0, blue} << 1) + {2'd0, blue};
      red_a <= red;
      blue_a <= blue;
    end

    // sums with rounding
    // Every term of the red difference is a multiple of four, so it is
    // summed at a quarter of its scale and shifted by six instead of eight.
    logic [15:0]        y_total;
    logic signed [16:0] cb_total_pixel;
    logic signed [14:0] cr_total_pixel;
    logic [7:0]         y_shifted;
    logic signed [8:0]  cb_shifted;
    logic signed [8:0]  cr_shifted;

    assign y_total = {2'd0, y_red, 1'b0} + y_green + {3'd0, y_blue} + 16'd128;
    assign cb_total_pixel = $signed({2'd0, blue_a, 7'd0}) + 17'sd128 - $signed({4'd0, cb_red}) - $signed({2'd0, cb_green});
    assign cr_total_pixel = $signed({2'd0, red_a, 5'd0}) + 15'sd32 - $signed({2'd0, cr_green}) - $signed({5'd0, cr_blue});

    // the luma sum stays below 65536, so luma needs no clamp
    always_ff @(posedge clk) begin
      if (enable) begin
        y_shifted <= y_total[15:8];
        cb_shifted <= cb_total_pixel[16:8];
        cr_shifted <= cr_total_pixel[14:6];
      end
    end

    assign y_pixel[e] = y_shifted;
    assign cb_pixel[e] = cb_shifted + 9'sd128;
    assign cr_pixel[e] = cr_shifted + 9'sd128;
  end

  // clamp and 4:2:2 pair average
  // Offset chroma lies in 1 to 256, so only the top needs clamping.
  logic [7:0] cb_clamped [2];
  logic [7:0] cr_clamped [2];
  logic [8:0] cb_total;
  logic [8:0] cr_total;
  logic [7:0] cb_average;
  logic [7:0] cr_average;

  for (genvar e = 0; e < 2; e++) begin : g_clamp
    assign cb_clamped[e] = cb_pixel[e][8] ? 8'd255 : cb_pixel[e][7:0];
    assign cr_clamped[e] = cr_pixel[e][8] ? 8'd255 : cr_pixel[e][7:0];
  end

  assign cb_total = {1'b0, cb_clamped[0]} + {1'b0, cb_clamped[1]} + 9'd1;
  assign cr_total = {1'b0, cr_clamped[0]} + {1'b0, cr_clamped[1]} + 9'd1;
  assign cb_average = cb_total[8:1];
  assign cr_average = cr_total[8:1];

  always_ff @(posedge clk) begin
    if (enable) begin
      out_y0 <= y_pixel[0];
      out_y1 <= y_pixel[1];
      out_cb <= cb_average;
      out_cr <= cr_average;
    end
  end

endmodule
