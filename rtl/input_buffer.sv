module input_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [119:0] in_data,
  input  logic [2:0]   in_count,
  input  logic         in_sof,
  input  logic         in_sol,
  input  logic         in_eol,
  output logic         out_valid,
  output logic [119:0] out_data,
  output logic [2:0]   out_count,
  output logic         out_sof,
  output logic         out_sol,
  output logic         out_eol,
  input  logic         out_pop,
  output logic         overflow
);

  localparam int DEPTH = 8;
  localparam int WORD_BITS = 126;

  logic reset_hold_n;
  logic local_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold_n <= 1'b0;
    end else begin
      reset_hold_n <= 1'b1;
    end
  end

  assign local_rst_n = test_mode ? rst_n : reset_hold_n;

  // pointers carry one wrap bit
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic       full;
  logic       empty;
  logic       push;

  assign full = (write_pointer[2:0] == read_pointer[2:0]) && (write_pointer[3] != read_pointer[3]);
  assign empty = (write_pointer == read_pointer);
  assign push = in_valid && !full;

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      overflow <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (out_pop && !empty) begin
        read_pointer <= read_pointer + 4'd1;
      end
      overflow <= in_valid && full;
    end
  end

  // storage entries
  // Each entry is loaded through its own clock gate, so the entries need
  // neither a reset nor a hold multiplexer. Valid state lives in the pointers.
  logic [WORD_BITS-1:0] entry [DEPTH];
  logic [WORD_BITS-1:0] in_word;

  assign in_word = {in_eol, in_sol, in_sof, in_count, in_data};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 entry_clk;
    logic                 entry_load;
    logic [WORD_BITS-1:0] stored;

    assign entry_load = push && (write_pointer[2:0] == i);

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_word;
    end

    assign entry[i] = stored;
  end

  // read side
  logic [WORD_BITS-1:0] head;

  assign head = entry[read_pointer[2:0]];
  assign out_valid = !empty;
  assign out_data = head[119:0];
  assign out_count = head[122:120];
  assign out_sof = head[123];
  assign out_sol = head[124];
  assign out_eol = head[125];

endmodule
