module slot_map (
  input  logic         lclk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_valid,
  input  logic [4:0]   frame_index,
  input  logic         frame_act,
  input  logic [63:0]  frame_data,
  input  logic [1:0]   frame_k,
  input  logic [1:0]   frame_bs,
  input  logic [1:0]   frame_be,
  input  logic [1:0]   frame_fs,
  input  logic [1:0]   frame_fe,
  input  logic [188:0] pending_table,
  input  logic         arm_request,
  output logic         arm_echo,
  output logic         apply_toggle,
  output logic         slot_valid,
  output logic [63:0]  slot_data,
  output logic [1:0]   slot_k,
  output logic [1:0]   slot_bs,
  output logic [1:0]   slot_be,
  output logic [1:0]   slot_fs,
  output logic [1:0]   slot_fe,
  output logic [2:0]   slot_owner0,
  output logic [2:0]   slot_owner1
);

  // arm handshake
  logic       request_sync;
  logic       applied;
  logic       act_pending;
  logic       copy;
  logic [2:0] echo_delay;

  sync_2ff #(
    .WIDTH (1)
  ) u_sync_2ff (
    .clk   (lclk),
    .rst_n (rst_n),
    .d     (arm_request),
    .q     (request_sync)
  );

  assign copy = frame_valid & (frame_index == 5'd31) & act_pending & request_sync;

  always_ff @(posedge lclk or negedge rst_n) begin
    if (!rst_n) begin
      applied <= 1'b0;
      act_pending <= 1'b0;
      apply_toggle <= 1'b0;
      echo_delay <= '0;
    end else begin
      if (!request_sync) begin
        applied <= 1'b0;
      end else if (copy) begin
        applied <= 1'b1;
      end

      if (!request_sync || copy) begin
        act_pending <= 1'b0;
      end else if (frame_valid && frame_act && !applied) begin
        act_pending <= 1'b1;
      end

      if (copy) begin
        apply_toggle <= ~apply_toggle;
      end

      echo_delay <= {echo_delay[1:0], request_sync};
    end
  end

  // The echo trails the request by three cycles so that an apply toggle sent
  // just before the request fell always reaches the core clock first.
  assign arm_echo = echo_delay[2];

  // active table, entry 0 is the MTP header and never allocated
  // the gate stays open in reset, so the table clears from any start state in simulation as well
  logic [191:0] active_table;
  logic         table_clk;

  clock_gate u_table_gate (
    .clk         (lclk),
    .enable      (copy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_table <= '0;
    end else begin
      active_table <= {pending_table, 3'b000};
    end
  end

  // owners of the two slots of a cycle
  logic [5:0] owners;

  assign owners = active_table[6*frame_index +: 6];

  // slot gate
  // An unpacker reads the slot registers only while an owner names its stream, so the gate opens
  // for a pair with an allocated slot and once more to clear the owners after one. It stays open
  // in reset, so that the registers clear from any start state in simulation as well.
  logic slot_clk;

  clock_gate u_slot_gate (
    .clk         (lclk),
    .enable      ((frame_valid & (owners[2] | owners[5])) | slot_owner0[2] | slot_owner1[2] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_owner0 <= '0;
      slot_owner1 <= '0;
      slot_k <= '0;
      slot_bs <= '0;
      slot_be <= '0;
      slot_fs <= '0;
      slot_fe <= '0;
    end else begin
      slot_valid <= frame_valid;
      slot_owner0 <= frame_valid ? owners[2:0] : 3'b000;
      slot_owner1 <= frame_valid ? owners[5:3] : 3'b000;
      slot_k <= frame_k;
      slot_bs <= frame_bs;
      slot_be <= frame_be;
      slot_fs <= frame_fs;
      slot_fe <= frame_fe;
    end
  end

  always_ff @(posedge slot_clk) begin
    slot_data <= frame_data;
  end

endmodule
