(* keep_hierarchy *)
module word_bus_stage (
  input  logic         select,
  input  logic [127:0] own_word,
  input  logic [127:0] word_in,
  output logic [127:0] word_out
);

  assign word_out = select ? own_word : word_in;

endmodule
