module vertical_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] line_a,
  input  logic [31:0] line_b,
  input  logic [4:0]  line_phase,
  output logic [31:0] word
);

  logic signed [14:0] difference [4];
  logic signed [14:0] product [4];
  logic [7:0]         base [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      difference[lane] = $signed({7'd0, line_b[8*lane +: 8]}) - $signed({7'd0, line_a[8*lane +: 8]});
    end
  end

  // weighted difference, A (32 - p) + B p = 32 A + p (B - A)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        product[lane] <= '0;
        base[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        product[lane] <= difference[lane] * $signed({10'd0, line_phase});
        base[lane] <= line_a[8*lane +: 8];
      end
    end
  end

  // round and scale
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        word[8*lane +: 8] <= 8'(($signed({2'b00, base[lane], 5'b00000}) + product[lane] + 15'sd16) >>> 5);
      end
    end
  end

endmodule
