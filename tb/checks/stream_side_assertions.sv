// An unpacker takes a slot only where an owner names its stream, and it reads slot_valid only
// together with that owner, so slot_valid must be high whenever either owner is allocated.
module slot_owner_check (
  input logic       lclk,
  input logic       rst_n,
  input logic       slot_valid,
  input logic [2:0] slot_owner0,
  input logic [2:0] slot_owner1
);

  longint checked = 0;
  int     failures = 0;

  always @(negedge lclk) begin
    if (rst_n === 1'b1 && (slot_owner0[2] !== 1'b0 || slot_owner1[2] !== 1'b0)) begin
      checked++;
      if (slot_valid !== 1'b1) begin
        failures++;
        if (failures <= 10) begin
          $error("%m: a slot owner is allocated while slot_valid is low");
        end
      end
    end
  end

  final begin
    $display("slot owners %m: %0d allocated owner cycles judged, %0d failures", checked, failures);
  end

endmodule

// Every reset of an unpacker must hold an edge of its group clock with no quad hit, on which
// quad_valid takes the low level that its reset gives it.
module quad_reset_edge_check (
  input logic lclk,
  input logic rst_n,
  input logic group_clk,
  input logic quad_hit
);

  longint group_edges = 0;
  int     resets = 0;
  int     seen_reset = 0;
  longint edges_seen = 0;
  logic   clear_before = 1'b0;
  logic   in_reset = 1'b0;
  logic   flushed = 1'b0;
  int     checked = 0;
  int     failures = 0;

  always @(posedge group_clk) begin
    group_edges++;
  end

  // a reset that falls and rises between two samples shows only in this count
  always @(negedge rst_n) begin
    resets++;
  end

  // Sampled on the falling edge of lclk: a group edge since the last sample loaded the quad hit of
  // that sample.
  always @(negedge lclk) begin
    if (clear_before && group_edges != edges_seen) begin
      flushed = 1'b1;
    end
    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        flushed = 1'b0;
      end
    end else begin
      if (in_reset || seen_reset != resets) begin
        checked++;
        if (!in_reset || !flushed) begin
          failures++;
          if (failures <= 10) begin
            $error("%m: an unpacker reset ended without a group clock edge that cleared quad_valid");
          end
        end
      end
      in_reset = 1'b0;
    end
    clear_before = (rst_n !== 1'b1) && (quad_hit === 1'b0);
    edges_seen = group_edges;
    seen_reset = resets;
  end

  final begin
    $display("%m: %0d stream resets checked, %0d failures", checked, failures);
  end

endmodule

bind slot_map slot_owner_check u_slot_owner_check (
  .lclk        (lclk),
  .rst_n       (rst_n),
  .slot_valid  (slot_valid),
  .slot_owner0 (slot_owner0),
  .slot_owner1 (slot_owner1)
);

bind stream_unpacker quad_reset_edge_check u_quad_reset_check (
  .lclk      (lclk),
  .rst_n     (rst_n),
  .group_clk (group_clk),
  .quad_hit  (quad_hit)
);
