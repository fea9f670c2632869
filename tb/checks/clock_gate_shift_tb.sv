`timescale 1ns/1ps
// In shift every clock gate of both levels must pass its clock whatever its enable, because its test
// enable is scan_en.
module clock_gate_shift_tb;

  localparam int SHIFT_CYCLES = 64;

  logic        lclk = 1'b0;
  logic        cclk = 1'b0;
  logic [3:0]  pclk = '0;
  logic        shifting = 1'b0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [47:0] out_pixel [4];
  logic [3:0]  out_de;
  logic [3:0]  out_hsync;
  logic [3:0]  out_vsync;
  logic [37:0] scan_out;

  int gates = 0;
  int gates_closed = 0;

  // tester clocks, each chain's clock port at 25 MHz
  always #20 lclk = ~lclk;
  always #20 cclk = ~cclk;
  always #20 pclk = ~pclk;

  shelduck_scl dut (
    .lclk       (lclk),
    .lrst_n     (1'b1),
    .link_data  ('0),
    .link_k     ('0),
    .link_valid (1'b0),
    .cclk       (cclk),
    .crst_n     (1'b1),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .pclk0      (pclk[0]),
    .prst0_n    (1'b1),
    .out0_pixel (out_pixel[0]),
    .out0_de    (out_de[0]),
    .out0_hsync (out_hsync[0]),
    .out0_vsync (out_vsync[0]),
    .pclk1      (pclk[1]),
    .prst1_n    (1'b1),
    .out1_pixel (out_pixel[1]),
    .out1_de    (out_de[1]),
    .out1_hsync (out_hsync[1]),
    .out1_vsync (out_vsync[1]),
    .pclk2      (pclk[2]),
    .prst2_n    (1'b1),
    .out2_pixel (out_pixel[2]),
    .out2_de    (out_de[2]),
    .out2_hsync (out_hsync[2]),
    .out2_vsync (out_vsync[2]),
    .pclk3      (pclk[3]),
    .prst3_n    (1'b1),
    .out3_pixel (out_pixel[3]),
    .out3_de    (out_de[3]),
    .out3_hsync (out_hsync[3]),
    .out3_vsync (out_vsync[3]),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  initial begin
    repeat (4) @(posedge cclk);
    shifting = 1'b1;
    repeat (SHIFT_CYCLES) @(posedge cclk);
    shifting = 1'b0;
    #1;
    $display("%0d clock gates, %0d closed in shift", gates, gates_closed);
    if (gates == 0) begin
      $error("no clock gate was checked");
    end
    $display("%0d passed, %0d failed", gates - gates_closed, gates_closed);
    if (gates_closed != 0) begin
      $error("%0d clock gates do not follow scan_en", gates_closed);
    end
    $finish;
  end

endmodule

// one checker in every clock gate, reading the gate's own ports
module clock_gate_shift_check (
  input logic clk,
  input logic gated_clk
);

  int high_phases = 0;
  int closed = 0;

  always @(posedge clk) begin
    #1;
    if (clock_gate_shift_tb.shifting) begin
      high_phases++;
      if (gated_clk !== 1'b1) begin
        closed++;
      end
    end
  end

  always @(negedge clock_gate_shift_tb.shifting) begin
    clock_gate_shift_tb.gates++;
    if (high_phases == 0 || closed != 0) begin
      clock_gate_shift_tb.gates_closed++;
      $display("FAIL %m: output not high in %0d of %0d high phases of its clock", closed, high_phases);
    end
  end

endmodule

bind clock_gate clock_gate_shift_check u_shift_check (
  .clk       (clk),
  .gated_clk (gated_clk)
);
