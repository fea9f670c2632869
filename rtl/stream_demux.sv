module stream_demux (
  input  logic         cclk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read_valid,
  input  logic [127:0] read_word,
  output logic         read_enable,
  output logic [3:0]   in_valid,
  output logic [119:0] in_data,
  output logic [2:0]   in_count,
  output logic         in_sof,
  output logic         in_sol,
  output logic         in_eol
);

  // partitions never stall, so every word is taken as it arrives
  assign read_enable = read_valid;

  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      for (int stream = 0; stream < 4; stream++) begin
        in_valid[stream] <= read_valid & (read_word[127:126] == 2'(stream));
      end
    end
  end

  // word fields, loaded only with a word
  // The gate stays open in reset, so the fields clear from any start state in simulation as well.
  // in_data then takes a stale word, which no partition reads, since in_valid is low.
  logic word_clk;

  clock_gate u_word_gate (
    .clk         (cclk),
    .enable      (read_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_count <= 3'd0;
      in_sof <= 1'b0;
      in_sol <= 1'b0;
      in_eol <= 1'b0;
    end else begin
      in_count <= read_word[122:120];
      in_sof <= read_word[123];
      in_sol <= read_word[124];
      in_eol <= read_word[125];
    end
  end

  always_ff @(posedge word_clk) begin
    in_data <= read_word[119:0];
  end

endmodule
