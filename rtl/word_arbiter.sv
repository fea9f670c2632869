module word_arbiter (
  input  logic         lclk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   word_valid,
  input  logic [127:0] bus_word,
  input  logic [3:0]   word_dropped,
  output logic [3:0]   word_pop,
  output logic         write_valid,
  output logic [127:0] write_word,
  output logic         write_lost
);

  // round robin, starting after the last unpacker served
  logic [1:0] last;
  logic [1:0] pick;
  logic       any;

  always_comb begin
    pick = last;
    any = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!any && word_valid[2'(last + step)]) begin
        pick = 2'(last + step);
        any = 1'b1;
      end
    end
  end

  always_comb begin
    word_pop = '0;
    word_pop[pick] = any;
  end

  always_ff @(posedge lclk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_lost <= 1'b0;
    end else begin
      write_valid <= any;
      write_lost <= |word_dropped;
    end
  end

  // grant and word, clocked only while some unpacker holds a word
  // the gate stays open in reset, so the grant clears from any start state in simulation as well
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (lclk),
    .enable      (|word_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else if (any) begin
      last <= pick;
    end
  end

  // word_pop selects the word on the bus
  always_ff @(posedge write_clk) begin
    if (any) begin
      write_word <= bus_word;
    end
  end

endmodule
