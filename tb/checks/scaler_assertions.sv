module scaler_stall_assertions (
  input logic clk,
  input logic rst_n,
  input logic advance,
  input logic s2_start,
  input logic s2_frame
);

  longint stall_cycles = 0;
  longint stalls = 0;
  logic   stalled = 1'b0;
  logic   reset_seen = 1'b0;

  // nothing is judged before the reset has acted, because the registers may start random
  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      if (!advance) begin
        stall_cycles = stall_cycles + 1;
        if (!stalled) begin
          stalls = stalls + 1;
        end
        // A stall begins five scaler cycles after the end of a short line, and the next line's first
        // word leaves the scaler no earlier than four cycles after that end, so while the writer pads,
        // stage 2 holds no line start unless that start also begins a frame.
        if (s2_start && !s2_frame) begin
          $error("horizontal scaler %m: writer stall with a line start in stage 2");
        end
      end
      stalled = !advance;
    end
  end

  final begin
    $display("horizontal scaler %m: %0d writer stalls, %0d stalled cycles", stalls, stall_cycles);
  end

endmodule

bind horizontal_scaler scaler_stall_assertions u_scaler_stall_assertions (
  .clk      (clk),
  .rst_n    (local_rst_n),
  .advance  (advance),
  .s2_start (s2_start),
  .s2_frame (s2_frame)
);
