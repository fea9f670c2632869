module coefficient_bank (
  input  logic        clk,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [5:0]  reg_index,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_dropped,
  input  logic        swap_request,
  input  logic        frame_start,
  output logic        active_bank,
  output logic        swap_pending,
  input  logic        read_enable,
  input  logic [4:0]  read_phase0,
  input  logic [4:0]  read_phase1,
  input  logic        read_capture,
  output logic [31:0] read_data0,
  output logic [31:0] read_data1
);

  // The registers run on the core clock. The macros stay on the ungated
  // clock, which they draw no power from while disabled.
  logic reset_hold_n;
  logic local_rst_n;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold_n <= 1'b0;
    end else begin
      reset_hold_n <= 1'b1;
    end
  end

  assign local_rst_n = test_mode ? rst_n : reset_hold_n;

  // register access
  // Only the inactive bank takes writes, so a write never meets a scaler
  // read of the same word.
  logic        write_allowed;
  logic        port_write_enable;
  logic        port_read_enable;
  logic [7:0]  port_addr;
  logic [31:0] port_rdata0;
  logic        read_pending;

  assign write_allowed = (reg_index[5] != active_bank) && !swap_pending;
  assign port_write_enable = reg_request && reg_write && write_allowed;
  assign port_read_enable = reg_request && !reg_write;
  assign port_addr = {2'b00, reg_index};

  always_ff @(posedge core_clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      active_bank <= 1'b0;
      swap_pending <= 1'b0;
      reg_dropped <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (swap_pending && frame_start) begin
        active_bank <= !active_bank;
      end
      swap_pending <= swap_request || (swap_pending && !frame_start);
      reg_dropped <= reg_request && reg_write && !write_allowed;
      read_pending <= port_read_enable;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_pending) begin
      reg_rdata <= port_rdata0;
    end
  end

  // macros
  logic [7:0]  read_addr0;
  logic [7:0]  read_addr1;
  logic [31:0] read_word0;
  logic [31:0] read_word1;

  assign read_addr0 = {2'b00, active_bank, read_phase0};
  assign read_addr1 = {2'b00, active_bank, read_phase1};

  coefficient_ram u_ram0 (
    .clk         (clk),
    .port_enable (port_write_enable || port_read_enable),
    .port_write  (reg_write),
    .port_addr   (port_addr),
    .port_wdata  (reg_wdata),
    .port_rdata  (port_rdata0),
    .read_enable (read_enable),
    .read_addr   (read_addr0),
    .read_data   (read_word0),
    .scan_en     (scan_en)
  );

  coefficient_ram u_ram1 (
    .clk         (clk),
    .port_enable (port_write_enable),
    .port_write  (1'b1),
    .port_addr   (port_addr),
    .port_wdata  (reg_wdata),
    .port_rdata  (),
    .read_enable (read_enable),
    .read_addr   (read_addr1),
    .read_data   (read_word1),
    .scan_en     (scan_en)
  );

  // capture flops at the macro pins
  always_ff @(posedge core_clk) begin
    if (read_capture) begin
      read_data0 <= read_word0;
      read_data1 <= read_word1;
    end
  end

endmodule
