module link_framer (
  input  logic        lclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] link_data,
  input  logic [7:0]  link_k,
  input  logic        link_valid,
  output logic        frame_valid,
  output logic [4:0]  frame_index,
  output logic        frame_act,
  output logic [63:0] frame_data,
  output logic [1:0]  frame_k,
  output logic [1:0]  frame_bs,
  output logic [1:0]  frame_be,
  output logic [1:0]  frame_fs,
  output logic [1:0]  frame_fe,
  output logic        aligned
);

  localparam logic [7:0] CODE_SR = 8'h1C;
  localparam logic [7:0] CODE_ACT = 8'h5C;
  localparam logic [7:0] CODE_BS = 8'hBC;
  localparam logic [7:0] CODE_BE = 8'hFB;
  localparam logic [7:0] CODE_FS = 8'hFE;
  localparam logic [7:0] CODE_FE = 8'hF7;

  // input registers
  logic [63:0] data_q;
  logic [7:0]  k_q;
  logic        valid_q;

  // link gate
  // While the link is idle every register here holds, apart from the symbol and index registers,
  // which nothing reads before the next valid symbol loads them again. The gate stays open in
  // reset, so that the registers clear from any start state in simulation as well.
  logic link_clk;

  clock_gate u_link_gate (
    .clk         (lclk),
    .enable      (link_valid | valid_q | frame_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= link_valid;
    end
  end

  always_ff @(posedge link_clk) begin
    data_q <= link_data;
    k_q <= link_k;
  end

  // header symbols on all four lanes of the earlier slot
  logic sr_hit;
  logic act_hit;

  always_comb begin
    sr_hit = 1'b1;
    act_hit = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      sr_hit = sr_hit & k_q[lane] & (data_q[8*lane +: 8] == CODE_SR);
      act_hit = act_hit & k_q[lane] & (data_q[8*lane +: 8] == CODE_ACT);
    end
  end

  // slot pair count
  logic [4:0] next_index;
  logic [4:0] index_now;
  logic       aligned_now;

  assign index_now = sr_hit ? 5'd0 : next_index;
  assign aligned_now = aligned | sr_hit;

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= 5'd0;
      aligned <= 1'b0;
      frame_valid <= 1'b0;
      frame_index <= 5'd0;
      frame_act <= 1'b0;
    end else begin
      if (valid_q) begin
        next_index <= index_now + 5'd1;
        aligned <= aligned_now;
      end
      frame_valid <= valid_q & aligned_now;
      frame_index <= index_now;
      frame_act <= valid_q & aligned & act_hit & (next_index == 5'd0);
    end
  end

  // control codes of each slot, taken from lane 0
  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_k <= '0;
      frame_bs <= '0;
      frame_be <= '0;
      frame_fs <= '0;
      frame_fe <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        frame_k[slot] <= k_q[4*slot];
        frame_bs[slot] <= k_q[4*slot] & (data_q[32*slot +: 8] == CODE_BS);
        frame_be[slot] <= k_q[4*slot] & (data_q[32*slot +: 8] == CODE_BE);
        frame_fs[slot] <= k_q[4*slot] & (data_q[32*slot +: 8] == CODE_FS);
        frame_fe[slot] <= k_q[4*slot] & (data_q[32*slot +: 8] == CODE_FE);
      end
    end
  end

  always_ff @(posedge link_clk) begin
    frame_data <= data_q;
  end

endmodule
