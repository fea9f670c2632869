// After a reset the pixel gearbox must see a start-of-line word before any other word, so that
// line_open is written by a load before it is ever read.
module gearbox_first_word_check (
  input logic clk,
  input logic local_rst_n,
  input logic enable,
  input logic word_valid,
  input logic word_sol,
  input logic load
);

  int  releases = 0;
  int  failures = 0;
  logic waiting = 1'b0;

  always @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      waiting <= 1'b1;
    end else if (enable) begin
      if (waiting && word_valid && !word_sol) begin
        failures++;
        if (failures <= 10) begin
          $error("%m: a word without start of line reached the gearbox before the first line after reset");
        end
      end
      if (waiting && load) begin
        releases++;
        waiting <= 1'b0;
      end
    end
  end

  final begin
    $display("%m: %0d first words after reset checked, %0d failures", releases, failures);
  end

endmodule

// Every local reset of the horizontal scaler must hold at least one cclk edge with advance high, on
// which the stage-two marks take the stage-one marks that the reset clears.
module scaler_reset_edge_check (
  input logic clk,
  input logic local_rst_n,
  input logic advance
);

  int   resets = 0;
  int   seen_reset = 0;
  logic in_reset = 1'b0;
  logic flushed = 1'b0;
  int   checked = 0;
  int   failures = 0;

  // a reset that falls and rises between two edges shows only in this count
  always @(negedge local_rst_n) begin
    resets++;
  end

  always @(posedge clk) begin
    if (!local_rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        flushed = 1'b0;
      end
      if (advance) begin
        flushed = 1'b1;
      end
    end else begin
      if (in_reset || seen_reset != resets) begin
        checked++;
        if (!in_reset || !flushed) begin
          failures++;
          if (failures <= 10) begin
            $error("%m: a local reset of the horizontal scaler ended without a cclk edge with advance high");
          end
        end
      end
      in_reset = 1'b0;
    end
    seen_reset = resets;
  end

  final begin
    $display("%m: %0d local resets checked, %0d failures", checked, failures);
  end

endmodule

// In the functional mode every release of the colour converter's reset register must follow three
// enabled cclk edges that bring no pixel and no mark, so that its three stages hold zeros whether or
// not the register resets them.
module ycbcr_reset_edge_check (
  input logic clk,
  input logic test_mode,
  input logic reset_hold_n,
  input logic enable,
  input logic in_valid,
  input logic in_sof,
  input logic in_sol,
  input logic in_eol
);

  localparam int STAGES = 3;

  logic in_reset = 1'b0;
  logic functional = 1'b1;
  int   clean_edges = 0;
  int   checked = 0;
  int   failures = 0;

  // the register falls at once but rises only on an edge, so every reset is seen on an edge
  always @(posedge clk) begin
    if (!reset_hold_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        functional = 1'b1;
        clean_edges = 0;
      end
      if (test_mode) begin
        functional = 1'b0;
      end
      if (enable && (in_valid || in_sof || in_sol || in_eol)) begin
        clean_edges = 0;
      end else if (enable) begin
        clean_edges++;
      end
    end else begin
      if (in_reset && functional && !test_mode) begin
        checked++;
        if (clean_edges < STAGES) begin
          failures++;
          if (failures <= 10) begin
            $error("%m: the colour converter left reset after %0d clean enabled cclk edges, %0d needed", clean_edges, STAGES);
          end
        end
      end
      in_reset = 1'b0;
    end
  end

  final begin
    $display("%m: %0d functional resets checked, %0d failures", checked, failures);
  end

endmodule

bind pixel_gearbox gearbox_first_word_check u_first_word_check (
  .clk         (clk),
  .local_rst_n (local_rst_n),
  .enable      (enable),
  .word_valid  (word_valid),
  .word_sol    (word_sol),
  .load        (load)
);

bind horizontal_scaler scaler_reset_edge_check u_reset_edge_check (
  .clk         (clk),
  .local_rst_n (local_rst_n),
  .advance     (advance)
);

bind rgb_to_ycbcr ycbcr_reset_edge_check u_reset_edge_check (
  .clk          (clk),
  .test_mode    (test_mode),
  .reset_hold_n (reset_hold_n),
  .enable       (enable),
  .in_valid     (in_valid),
  .in_sof       (in_sof),
  .in_sol       (in_sol),
  .in_eol       (in_eol)
);
