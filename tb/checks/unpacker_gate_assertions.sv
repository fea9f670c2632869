// An unpacker whose stream has owned no slot for four cycles, in the active table or in either
// slot owner, and which holds no word gets no edge on any of its gated clocks.
module unpacker_gate_assertions #(
  parameter logic [1:0] STREAM = 2'd0
) (
  input logic         lclk,
  input logic         rst_n,
  input logic         scan_en,
  input logic [191:0] active_table,
  input logic [2:0]   slot_owner0,
  input logic [2:0]   slot_owner1,
  input logic         word_valid,
  input logic         group_clk,
  input logic         quad_clk,
  input logic         word_clk,
  input logic         entry1_clk
);

  localparam logic [2:0] OWNER = {1'b1, STREAM};

  // gated edges
  longint group_edges = 0;
  longint quad_edges = 0;
  longint word_edges = 0;
  longint entry1_edges = 0;

  always @(posedge group_clk) begin
    group_edges++;
  end

  always @(posedge quad_clk) begin
    quad_edges++;
  end

  always @(posedge word_clk) begin
    word_edges++;
  end

  always @(posedge entry1_clk) begin
    entry1_edges++;
  end

  // slots of this stream
  logic owned;

  always_comb begin
    owned = (slot_owner0 == OWNER) || (slot_owner1 == OWNER);
    for (int slot = 1; slot < 64; slot++) begin
      if (active_table[3*slot +: 3] == OWNER) begin
        owned = 1'b1;
      end
    end
  end

  // A reset opens the gates at once, so a cycle in which it falls is not judged.
  logic reset_fell = 1'b0;

  always @(negedge rst_n) begin
    reset_fell = 1'b1;
  end

  // Judged at the falling edge of lclk, half a cycle away from every gated edge: an edge since the
  // previous falling edge came at the rising edge that ended the cycle sampled there.
  int     unowned = 0;
  logic   idle = 1'b0;
  longint edges_seen = 0;
  longint cycles = 0;
  longint checked = 0;
  longint failures = 0;

  always @(negedge lclk) begin
    if (idle && !reset_fell) begin
      checked++;
      if (group_edges + quad_edges + word_edges + entry1_edges != edges_seen) begin
        failures++;
        if (failures <= 10) begin
          $error("%m: gated clock edge in unpacker %0d while its stream owns no slot and it holds no word", STREAM);
        end
      end
    end
    reset_fell = 1'b0;
    edges_seen = group_edges + quad_edges + word_edges + entry1_edges;

    if (rst_n === 1'b1) begin
      cycles++;
    end
    if (owned !== 1'b0) begin
      unowned = 0;
    end else if (unowned < 4) begin
      unowned++;
    end
    idle = (rst_n === 1'b1) && (scan_en === 1'b0) && (unowned >= 4) && (word_valid === 1'b0);
  end

  final begin
    $display("unpacker gates %m: %0d idle lclk cycles checked, %0d failures", checked, failures);
    $display("unpacker gates %m: %0d lclk cycles out of reset, gated edges group %0d, quad %0d, word %0d, entry1 %0d",
             cycles, group_edges, quad_edges, word_edges, entry1_edges);
  end

endmodule

bind shelduck_scl unpacker_gate_assertions #(
  .STREAM (2'd0)
) u_unpacker0_gate_assertions (
  .lclk         (lclk),
  .rst_n        (stream_rst_n),
  .scan_en      (scan_en),
  .active_table (u_slot_map.active_table),
  .slot_owner0  (slot_owner0),
  .slot_owner1  (slot_owner1),
  .word_valid   (word_valid[0]),
  .group_clk    (u_stream_unpacker0.group_clk),
  .quad_clk     (u_stream_unpacker0.quad_clk),
  .word_clk     (u_stream_unpacker0.word_clk),
  .entry1_clk   (u_stream_unpacker0.entry1_clk)
);

bind shelduck_scl unpacker_gate_assertions #(
  .STREAM (2'd1)
) u_unpacker1_gate_assertions (
  .lclk         (lclk),
  .rst_n        (stream_rst_n),
  .scan_en      (scan_en),
  .active_table (u_slot_map.active_table),
  .slot_owner0  (slot_owner0),
  .slot_owner1  (slot_owner1),
  .word_valid   (word_valid[1]),
  .group_clk    (u_stream_unpacker1.group_clk),
  .quad_clk     (u_stream_unpacker1.quad_clk),
  .word_clk     (u_stream_unpacker1.word_clk),
  .entry1_clk   (u_stream_unpacker1.entry1_clk)
);

bind shelduck_scl unpacker_gate_assertions #(
  .STREAM (2'd2)
) u_unpacker2_gate_assertions (
  .lclk         (lclk),
  .rst_n        (stream_rst_n),
  .scan_en      (scan_en),
  .active_table (u_slot_map.active_table),
  .slot_owner0  (slot_owner0),
  .slot_owner1  (slot_owner1),
  .word_valid   (word_valid[2]),
  .group_clk    (u_stream_unpacker2.group_clk),
  .quad_clk     (u_stream_unpacker2.quad_clk),
  .word_clk     (u_stream_unpacker2.word_clk),
  .entry1_clk   (u_stream_unpacker2.entry1_clk)
);

bind shelduck_scl unpacker_gate_assertions #(
  .STREAM (2'd3)
) u_unpacker3_gate_assertions (
  .lclk         (lclk),
  .rst_n        (stream_rst_n),
  .scan_en      (scan_en),
  .active_table (u_slot_map.active_table),
  .slot_owner0  (slot_owner0),
  .slot_owner1  (slot_owner1),
  .word_valid   (word_valid[3]),
  .group_clk    (u_stream_unpacker3.group_clk),
  .quad_clk     (u_stream_unpacker3.quad_clk),
  .word_clk     (u_stream_unpacker3.word_clk),
  .entry1_clk   (u_stream_unpacker3.entry1_clk)
);
