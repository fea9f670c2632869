`timescale 1ns/1ps
module latency_checker #(
  parameter int LATENCY = 11
) (
  input  logic pclk,
  input  logic pixel_reset,
  input  logic raster_de,
  input  logic out_de
);

  logic [LATENCY-1:0] history;
  int                 valid_cycles;
  int                 de_cycles;

  // raster DE delayed by the fixed latency, compared with the port every cycle
  always @(posedge pclk) begin
    if (pixel_reset) begin
      history <= '0;
      valid_cycles <= 0;
    end else begin
      history <= {history[LATENCY-2:0], raster_de};
      if (valid_cycles < LATENCY) begin
        valid_cycles <= valid_cycles + 1;
      end
    end
  end

  always @(posedge pclk) begin
    if (!pixel_reset && valid_cycles >= LATENCY) begin
      if (out_de !== history[LATENCY-1]) begin
        $error("out_de %b is not the raster DE of %0d cycles before (%b)", out_de, LATENCY, history[LATENCY-1]);
      end
      if (out_de === 1'b1) begin
        de_cycles <= de_cycles + 1;
      end
    end
  end

  final begin
    $display("latency checker: DE to port %0d cycles, %0d DE cycles compared", LATENCY, de_cycles);
    if (de_cycles == 0) begin
      $error("latency checker compared no DE cycle");
    end
  end

endmodule
