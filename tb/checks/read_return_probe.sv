module read_return_probe (
  input logic         cclk,
  input logic         rst_n,
  input logic [3:0]   cfg_req,
  input logic         cfg_write,
  input logic [3:0]   cfg_ack,
  input logic [127:0] cfg_rdata,
  input logic         return_ack,
  input logic [31:0]  return_rdata
);

  localparam int REPORTED = 10;

  longint cycles = 0;
  longint reads [4] = '{0, 0, 0, 0};
  longint writes [4] = '{0, 0, 0, 0};
  longint cross_reads = 0;
  longint closest = -1;
  int     failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORTED) begin
      $error("read return: %s", message);
    end
  endfunction

  // requested and acknowledging partitions
  logic [1:0]  request_index;
  logic        expected_ack;
  logic [31:0] expected_rdata;

  always_comb begin
    request_index = '0;
    expected_ack = 1'b0;
    expected_rdata = '0;
    for (int partition = 3; partition >= 0; partition--) begin
      if (cfg_req[partition]) begin
        request_index = 2'(partition);
      end
      if (cfg_ack[partition]) begin
        expected_ack = 1'b1;
        expected_rdata = cfg_rdata[32*partition +: 32];
      end
    end
  end

  // forwarded request and its acknowledge
  logic       outstanding;
  logic [1:0] target;
  logic       accessed;
  logic [1:0] last_target;
  longint     ack_cycle;

  // Checking starts at the first release of the core reset and goes on
  // through later resets, in which the partitions must still return zero.
  logic started = 1'b0;

  always @(posedge cclk) begin
    if (rst_n === 1'b1) begin
      started <= 1'b1;
    end

    if (started) begin
      cycles++;

      for (int partition = 0; partition < 4; partition++) begin
        zero_without_ack: assert (cfg_ack[partition] === 1'b1 || cfg_rdata[32*partition +: 32] === 32'd0)
          else fail($sformatf("partition %0d drives cfg_rdata %h without cfg_ack", partition, cfg_rdata[32*partition +: 32]));
      end

      return_is_own: assert (return_ack === expected_ack && return_rdata === expected_rdata)
        else fail($sformatf("reg_port sees ack %b data %h, partitions give ack %b data %h",
          return_ack, return_rdata, cfg_ack, cfg_rdata));
    end

    if (rst_n !== 1'b1) begin
      outstanding <= 1'b0;
      accessed <= 1'b0;
    end else begin
      one_request: assert ($onehot0(cfg_req) === 1'b1)
        else fail($sformatf("cfg_req %b", cfg_req));

      if (cfg_ack != 4'b0000) begin
        ack_from_target: assert (outstanding && cfg_ack == 4'(1 << target))
          else fail($sformatf("cfg_ack %b, outstanding %b to partition %0d", cfg_ack, outstanding, target));
        outstanding <= 1'b0;
        ack_cycle = cycles;
      end

      if (cfg_req != 4'b0000) begin
        no_request_outstanding: assert (!outstanding)
          else fail($sformatf("cfg_req %b while partition %0d has not acknowledged", cfg_req, target));

        if (cfg_write) begin
          writes[request_index]++;
        end else begin
          reads[request_index]++;
          if (accessed && last_target != request_index) begin
            cross_reads++;
            if (closest < 0 || cycles - ack_cycle < closest) begin
              closest = cycles - ack_cycle;
            end
          end
        end

        outstanding <= 1'b1;
        target <= request_index;
        accessed <= 1'b1;
        last_target <= request_index;
      end
    end
  end

  final begin
    $display("read return: %0d cclk cycles checked", cycles);
    for (int partition = 0; partition < 4; partition++) begin
      $display("read return partition %0d: %0d reads, %0d writes", partition, reads[partition], writes[partition]);
    end
    $display("read return reads after an access to another partition: %0d, closest %0d cycles after its acknowledge",
      cross_reads, closest);
    $display("read return checks: %0d failures", failures);
  end

endmodule
