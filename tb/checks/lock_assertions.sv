module lock_assertions (
  input logic        pclk,
  input logic        crossing_rst_n,
  input logic [2:0]  count_settle,
  input logic [21:0] progress_difference
);

  // A reset held low from time 0 reaches the unit reset registers only through clock edges, so
  // nothing is judged until this crossing has been seen in reset once.
  logic   reset_seen = 1'b0;
  longint checked = 0;
  int     failures = 0;

  // the write count never trails the frame origin once the crossing has settled
  always @(posedge pclk) begin
    if (!crossing_rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && count_settle == 3'd4) begin
      checked <= checked + 1;
      if (progress_difference[21]) begin
        failures <= failures + 1;
        $error("%m: source progress %0d words below the frame origin", 23'h400000 - {1'b0, progress_difference});
      end
    end
  end

  final begin
    $display("source progress %m: %0d pclk cycles checked, %0d failures", checked, failures);
  end

endmodule

bind pixel_side lock_assertions u_lock_assertions (
  .pclk                (pclk),
  .crossing_rst_n      (unit_reset_n[CROSSING]),
  .count_settle        (count_settle),
  .progress_difference (progress_difference)
);
