(* keep_hierarchy *)
module read_return_stage (
  input  logic        ack,
  input  logic [31:0] rdata,
  input  logic        ack_in,
  input  logic [31:0] rdata_in,
  output logic        ack_out,
  output logic [31:0] rdata_out
);

  assign ack_out = ack_in | ack;
  assign rdata_out = rdata_in | rdata;

endmodule
