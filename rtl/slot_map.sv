module slot_map (
  input  logic         lclk,
  input  logic         rst_n,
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
  logic [191:0] active_table;

  always_ff @(posedge lclk or negedge rst_n) begin
    if (!rst_n) begin
      active_table <= '0;
    end else if (copy) begin
      active_table <= {pending_table, 3'b000};
    end
  end

  // owners of the two slots of a cycle
  always_ff @(posedge lclk or negedge rst_n) begin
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
      slot_owner0 <= frame_valid ? active_table[6*frame_index +: 3] : 3'b000;
      slot_owner1 <= frame_valid ? active_table[6*frame_index+3 +: 3] : 3'b000;
      slot_k <= frame_k;
      slot_bs <= frame_bs;
      slot_be <= frame_be;
      slot_fs <= frame_fs;
      slot_fe <= frame_fe;
    end
  end

  always_ff @(posedge lclk) begin
    slot_data <= frame_data;
  end

endmodule
