module word_bus_probe (
  input logic         lclk,
  input logic         rst_n,
  input logic [3:0]   word_valid,
  input logic [3:0]   word_pop,
  input logic [511:0] own_words,
  input logic         write_valid,
  input logic [127:0] write_word
);

  localparam int REPORTED = 10;

  longint cycles = 0;
  longint grant_cycles = 0;
  longint grants [4] = '{0, 0, 0, 0};
  longint switches = 0;
  int     failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORTED) begin
      $error("word bus: %s", message);
    end
  endfunction

  // granted unpacker
  logic [1:0] pop_index;

  always_comb begin
    pop_index = '0;
    for (int unpacker = 3; unpacker >= 0; unpacker--) begin
      if (word_pop[unpacker]) begin
        pop_index = 2'(unpacker);
      end
    end
  end

  // grant cycle, checked at the next edge
  logic         granted;
  logic [1:0]   granted_index;
  logic [127:0] granted_word;

  // The reset is compared with 1 rather than tested for 0, so that edges
  // before the first reset reaches the stream logic, while its outputs are
  // still unknown, are not checked.
  always @(posedge lclk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      granted <= 1'b0;
      granted_index <= '0;
    end else begin
      cycles++;

      pop_has_word: assert ((word_pop & ~word_valid) === 4'b0000)
        else fail($sformatf("word_pop %b with word_valid %b", word_pop, word_valid));
      pop_one_hot: assert ($onehot0(word_pop) === 1'b1)
        else fail($sformatf("word_pop %b is not one-hot", word_pop));
      write_follows_grant: assert (write_valid === granted)
        else fail($sformatf("write_valid %b after a cycle with grant %b", write_valid, granted));
      if (granted) begin
        write_takes_granted_word: assert (write_word === granted_word)
          else fail($sformatf("write_word %h, unpacker %0d offered %h", write_word, granted_index, granted_word));
      end

      if (|word_pop) begin
        grant_cycles++;
        grants[pop_index]++;
        if (granted && granted_index != pop_index) begin
          switches++;
        end
      end

      granted <= |word_pop;
      granted_index <= pop_index;
      granted_word <= own_words[128*pop_index +: 128];
    end
  end

  final begin
    $display("word bus: %0d lclk cycles, %0d with a grant", cycles, grant_cycles);
    $display("word bus grants to unpackers 0 to 3: %0d %0d %0d %0d", grants[0], grants[1], grants[2], grants[3]);
    $display("word bus back-to-back grants to different unpackers: %0d", switches);
    $display("word bus checks: %0d failures", failures);
  end

endmodule
