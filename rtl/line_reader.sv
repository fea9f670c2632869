module line_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        picture_clk,
  input  logic [10:0] h_count,
  input  logic        picture_line,
  input  logic        border_only,
  input  logic [9:0]  pic_x,
  input  logic [9:0]  line_words,
  input  logic [1:0]  buffer_a,
  input  logic [1:0]  buffer_b,
  input  logic [4:0]  phase,
  output logic        lb_read_enable,
  output logic [9:0]  lb_read_addr,
  input  logic [31:0] lb_read_data0,
  input  logic [31:0] lb_read_data1,
  input  logic [31:0] lb_read_data2,
  output logic        picture,
  output logic [31:0] line_a,
  output logic [31:0] line_b,
  output logic [4:0]  line_phase
);

  logic [11:0] offset;
  logic        in_picture;

  logic [1:0]  buffer_a_stage0;
  logic [1:0]  buffer_b_stage0;
  logic [4:0]  phase_stage0;
  logic        enable_stage1;
  logic [1:0]  buffer_a_stage1;
  logic [1:0]  buffer_b_stage1;
  logic [4:0]  phase_stage1;
  logic [1:0]  buffer_a_stage2;
  logic [1:0]  buffer_b_stage2;
  logic [4:0]  phase_stage2;

  logic [31:0] capture0;
  logic [31:0] capture1;
  logic [31:0] capture2;

  // address, aligned with the raster outputs
  assign offset = {1'b0, h_count} - {2'b00, pic_x};
  assign in_picture = picture_line & ~border_only & ~offset[11] & (offset[10:0] < {1'b0, line_words});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_read_enable <= 1'b0;
      lb_read_addr <= '0;
      buffer_a_stage0 <= '0;
      buffer_b_stage0 <= '0;
      phase_stage0 <= '0;
    end else begin
      lb_read_enable <= in_picture;
      if (in_picture) begin
        lb_read_addr <= offset[9:0];
      end
      buffer_a_stage0 <= buffer_a;
      buffer_b_stage0 <= buffer_b;
      phase_stage0 <= phase;
    end
  end

  assign picture = lb_read_enable;

  // macro read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_stage1 <= 1'b0;
      buffer_a_stage1 <= '0;
      buffer_b_stage1 <= '0;
      phase_stage1 <= '0;
    end else begin
      enable_stage1 <= lb_read_enable;
      buffer_a_stage1 <= buffer_a_stage0;
      buffer_b_stage1 <= buffer_b_stage0;
      phase_stage1 <= phase_stage0;
    end
  end

  // capture at the macro pins, on the picture clock
  always_ff @(posedge picture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture0 <= '0;
      capture1 <= '0;
      capture2 <= '0;
    end else if (enable_stage1) begin
      capture0 <= lb_read_data0;
      capture1 <= lb_read_data1;
      capture2 <= lb_read_data2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_a_stage2 <= '0;
      buffer_b_stage2 <= '0;
      phase_stage2 <= '0;
    end else begin
      buffer_a_stage2 <= buffer_a_stage1;
      buffer_b_stage2 <= buffer_b_stage1;
      phase_stage2 <= phase_stage1;
    end
  end

  // pair select, on the picture clock
  always_ff @(posedge picture_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_a <= '0;
      line_b <= '0;
      line_phase <= '0;
    end else begin
      case (buffer_a_stage2)
        2'd1: line_a <= capture1;
        2'd2: line_a <= capture2;
        default: line_a <= capture0;
      endcase
      case (buffer_b_stage2)
        2'd1: line_b <= capture1;
        2'd2: line_b <= capture2;
        default: line_b <= capture0;
      endcase
      line_phase <= phase_stage2;
    end
  end

endmodule
