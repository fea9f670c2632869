`timescale 1ns/1ps
module write_count_checker (
  input  logic        pclk,
  input  logic        crst_n,
  input  logic        pixel_reset,
  input  logic [21:0] write_count_sync,
  input  int          words_written
);

  localparam logic [21:0] HALF_RANGE = 22'h200000;
  localparam int REFILL_EDGES = 6;

  logic        core_reset_seen;
  logic        previous_valid;
  logic [21:0] previous_count;
  logic [21:0] written;
  logic        either_reset;
  int          refill;
  logic        count_valid;
  int          checked_cycles;
  int          failures;

  // a core reset while pclk runs is held until the next pclk edge, so the first edge after it is skipped
  always @(negedge crst_n or posedge pclk) begin
    if (!crst_n)
      core_reset_seen <= 1'b1;
    else
      core_reset_seen <= 1'b0;
  end

  assign either_reset = !crst_n || pixel_reset || core_reset_seen;
  assign written = 22'(words_written);

  // The decoded count holds its reset value of 0 until the synchronizer and the decoder have
  // refilled, five edges after the pixel reset ends. Judged earlier, a count in its upper half
  // would look far ahead of that 0.
  always @(posedge pclk) begin
    if (either_reset)
      refill <= 0;
    else if (refill < REFILL_EDGES)
      refill <= refill + 1;
  end

  assign count_valid = !either_reset && refill == REFILL_EDGES;

  always @(posedge pclk) begin
    previous_count <= write_count_sync;
    previous_valid <= count_valid;
    if (count_valid && previous_valid)
      checked_cycles <= checked_cycles + 1;
  end

  never_decreases: assert property (
    @(posedge pclk) disable iff (!count_valid)
    previous_valid |-> 22'(write_count_sync - previous_count) < HALF_RANGE
  ) else begin
    failures++;
    $error("decoded write count fell from %0d to %0d", $sampled(previous_count), $sampled(write_count_sync));
  end

  never_ahead: assert property (
    @(posedge pclk) disable iff (!count_valid)
    22'(written - write_count_sync) < HALF_RANGE
  ) else begin
    failures++;
    $error("decoded write count %0d exceeds the %0d words written", $sampled(write_count_sync), $sampled(written));
  end

  initial begin
    refill = 0;
    checked_cycles = 0;
    failures = 0;
  end

endmodule
