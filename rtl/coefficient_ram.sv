module coefficient_ram (
  input  logic        clk,
  input  logic        port_enable,
  input  logic        port_write,
  input  logic [7:0]  port_addr,
  input  logic [31:0] port_wdata,
  output logic [31:0] port_rdata,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        scan_en
);

  // port clocks
  // Each port's clock runs only in the cycles that access it.
  logic a_clk;

  clock_gate u_a_clk_gate (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  logic b_clk;

  clock_gate u_b_clk_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  // The macro's clock draws power with A_WEN high even while A_MEN is low,
  // so the write enable is held low outside an access.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (port_enable),
    .A_WEN       (port_enable & port_write),
    .A_REN       (port_enable & ~port_write),
    .A_ADDR      (port_addr),
    .A_DIN       (port_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (port_rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (b_clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_addr),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        ('0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

endmodule
