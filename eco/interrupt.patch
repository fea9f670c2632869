Interrupt request of release 1.5 (reg_irq at the top, cfg_irq from each partition): the changes to the
RTL, constraints and testbench against the release 1.4 sources. make eco-sources applies it to a copy
in build/eco/src.

diff --git a/constraints/scaler_partition.func.sdc b/constraints/scaler_partition.func.sdc
index ae26c94..463d6a6 100644
--- a/constraints/scaler_partition.func.sdc
+++ b/constraints/scaler_partition.func.sdc
@@ -39,7 +39,7 @@ set_input_delay {*}$outside(cclk) -max 4.0 $request_inputs
 set_input_delay {*}$outside(cclk) -min 0.0 $request_inputs
 
 # register returns, ORed up the strip into the top's capture register
-set return_outputs [get_ports {cfg_ack cfg_rdata[*]}]
+set return_outputs [get_ports {cfg_ack cfg_rdata[*] cfg_irq}]
 set_output_delay {*}$outside(cclk) -max 5.0 $return_outputs
 set_output_delay {*}$outside(cclk) -min 0.0 $return_outputs
 
diff --git a/constraints/scaler_partition.shift.sdc b/constraints/scaler_partition.shift.sdc
index d3ddc0d..e6c81b1 100644
--- a/constraints/scaler_partition.shift.sdc
+++ b/constraints/scaler_partition.shift.sdc
@@ -32,7 +32,7 @@ set outside(pclk) [at_mean_arrival pclk]
 set core_inputs [get_ports {in_valid in_data[*] in_count[*] in_sof in_sol in_eol cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
 set_input_delay {*}$outside(cclk) -max 20.0 $core_inputs
 set_input_delay {*}$outside(cclk) -min 0.0 $core_inputs
-set core_outputs [get_ports {cfg_ack cfg_rdata[*]}]
+set core_outputs [get_ports {cfg_ack cfg_rdata[*] cfg_irq}]
 set_output_delay {*}$outside(cclk) -max 20.0 $core_outputs
 set_output_delay {*}$outside(cclk) -min 0.0 $core_outputs
 
diff --git a/constraints/shelduck_scl.func.sdc b/constraints/shelduck_scl.func.sdc
index 478d9ab..637f9f2 100644
--- a/constraints/shelduck_scl.func.sdc
+++ b/constraints/shelduck_scl.func.sdc
@@ -47,7 +47,7 @@ set_input_delay {*}$outside(lclk) -min 0.0 $link_inputs
 set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
 set_input_delay {*}$outside(cclk) -max 5.0 $register_inputs
 set_input_delay {*}$outside(cclk) -min 0.0 $register_inputs
-set register_outputs [get_ports {reg_ack reg_rdata[*]}]
+set register_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
 set_output_delay {*}$outside(cclk) -max 5.0 $register_outputs
 set_output_delay {*}$outside(cclk) -min 0.0 $register_outputs
 
diff --git a/constraints/shelduck_scl.shift.sdc b/constraints/shelduck_scl.shift.sdc
index 88d0ab0..78bdc17 100644
--- a/constraints/shelduck_scl.shift.sdc
+++ b/constraints/shelduck_scl.shift.sdc
@@ -47,7 +47,7 @@ set_input_delay {*}$outside(lclk) -min 0.0 $link_inputs
 set core_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
 set_input_delay {*}$outside(cclk) -max 10.0 $core_inputs
 set_input_delay {*}$outside(cclk) -min 0.0 $core_inputs
-set core_outputs [get_ports {reg_ack reg_rdata[*]}]
+set core_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
 set_output_delay {*}$outside(cclk) -max 10.0 $core_outputs
 set_output_delay {*}$outside(cclk) -min 0.0 $core_outputs
 
diff --git a/rtl/partition_registers.sv b/rtl/partition_registers.sv
index b41292e..54bb0b2 100644
--- a/rtl/partition_registers.sv
+++ b/rtl/partition_registers.sv
@@ -9,6 +9,7 @@ module partition_registers (
   input  logic [31:0] cfg_wdata,
   output logic        cfg_ack,
   output logic [31:0] cfg_rdata,
+  output logic        cfg_irq,
   output logic [10:0] src_width,
   output logic [10:0] out_width,
   output logic [17:0] hstep,
@@ -143,9 +144,13 @@ module partition_registers (
 
   logic write_control;
   logic write_status;
+  logic write_irq_pending;
+  logic write_irq_enable;
 
   assign write_control = write_access && (word_addr == 10'h000);
   assign write_status = write_access && (word_addr == 10'h001);
+  assign write_irq_pending = write_access && (word_addr == 10'h002);
+  assign write_irq_enable = write_access && (word_addr == 10'h003);
   assign swap_request = write_control && request_wdata[2];
 
   // access clock
@@ -388,6 +393,101 @@ module partition_registers (
     end
   end
 
+  // interrupt
+  // Causes that follow synchronized status count only after the settle
+  // count, so the synchronizers' reset values never raise a flag.
+  logic [3:0] settle;
+  logic       settled;
+
+  always_ff @(posedge clk or negedge local_rst_n) begin
+    if (!local_rst_n) begin
+      settle <= '0;
+    end else begin
+      settle <= {settle[2:0], 1'b1};
+    end
+  end
+
+  assign settled = settle[3];
+
+  logic [2:0] picture_fault;
+  logic [2:0] picture_fault_last;
+  logic       update_pending_last;
+  logic       swap_pending_last;
+  logic       update_done_flag;
+  logic       swap_done_flag;
+  logic       picture_lost_flag;
+  logic       update_done_enable;
+  logic       update_refused_enable;
+  logic       swap_done_enable;
+  logic       coef_dropped_enable;
+  logic       picture_lost_enable;
+  logic       input_overflow_enable;
+  logic [9:0] irq_pending;
+  logic [9:0] irq_enable;
+  logic       update_done_event;
+  logic       swap_done_event;
+  logic       picture_lost_event;
+
+  assign picture_fault = {source_missing_sync, rate_mismatch_sync, setting_invalid_sync};
+  assign update_done_event = update_pending_last && !update_pending && settled;
+  assign swap_done_event = swap_pending_last && !swap_pending;
+  assign picture_lost_event = (|(picture_fault & ~picture_fault_last)) && settled;
+  assign irq_pending = {input_overflow_flag, 3'b000, picture_lost_flag, coef_dropped_flag, swap_done_flag, 1'b0,
+                        update_refused, update_done_flag};
+  assign irq_enable = {input_overflow_enable, 3'b000, picture_lost_enable, coef_dropped_enable, swap_done_enable,
+                       1'b0, update_refused_enable, update_done_enable};
+
+  always_ff @(posedge clk or negedge local_rst_n) begin
+    if (!local_rst_n) begin
+      picture_fault_last <= '0;
+      update_pending_last <= 1'b0;
+      swap_pending_last <= 1'b0;
+      update_done_flag <= 1'b0;
+      swap_done_flag <= 1'b0;
+      picture_lost_flag <= 1'b0;
+      update_done_enable <= 1'b0;
+      update_refused_enable <= 1'b0;
+      swap_done_enable <= 1'b0;
+      coef_dropped_enable <= 1'b0;
+      picture_lost_enable <= 1'b0;
+      input_overflow_enable <= 1'b0;
+      cfg_irq <= 1'b0;
+    end else begin
+      picture_fault_last <= picture_fault;
+      update_pending_last <= update_pending;
+      swap_pending_last <= swap_pending;
+
+      if (update_done_event) begin
+        update_done_flag <= 1'b1;
+      end else if (write_irq_pending && request_wdata[0]) begin
+        update_done_flag <= 1'b0;
+      end
+
+      if (swap_done_event) begin
+        swap_done_flag <= 1'b1;
+      end else if (write_irq_pending && request_wdata[3]) begin
+        swap_done_flag <= 1'b0;
+      end
+
+      if (picture_lost_event) begin
+        picture_lost_flag <= 1'b1;
+      end else if (write_irq_pending && request_wdata[5]) begin
+        picture_lost_flag <= 1'b0;
+      end
+
+      if (write_irq_enable) begin
+        update_done_enable <= request_wdata[0];
+        update_refused_enable <= request_wdata[1];
+        swap_done_enable <= request_wdata[3];
+        coef_dropped_enable <= request_wdata[4];
+        picture_lost_enable <= request_wdata[5];
+        input_overflow_enable <= request_wdata[9];
+      end
+
+      cfg_irq <= |(irq_pending & irq_enable);
+    end
+  end
+
   // read data
   logic [31:0] read_value;
 
@@ -398,10 +498,13 @@ module partition_registers (
       10'h001: read_value = {22'd0, input_overflow_flag, pixel_reset_sync, source_missing_sync, rate_mismatch_sync,
                              setting_invalid_sync, coef_dropped_flag, swap_pending, active_bank, update_refused,
                              update_pending};
+      10'h002: read_value = {22'd0, irq_pending};
+      10'h003: read_value = {22'd0, irq_enable};
       10'h004: read_value = {21'd0, src_width};
       10'h005: read_value = {21'd0, out_width};
       10'h006: read_value = {14'd0, hstep};
       10'h007: read_value = {16'd0, hinit};
+      10'h008: read_value = {22'd0, irq_pending & irq_enable};
       10'h010: read_value = {21'd0, stage_h_total};
       10'h011: read_value = {22'd0, stage_h_active};
       10'h012: read_value = {5'd0, stage_h_sync_end, 5'd0, stage_h_sync_start};
diff --git a/rtl/reg_port.sv b/rtl/reg_port.sv
index 32697d9..2263ab6 100644
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -14,6 +14,8 @@ module reg_port (
   output logic [31:0]  cfg_wdata,
   input  logic         cfg_ack,
   input  logic [31:0]  cfg_rdata,
+  input  logic [3:0]   cfg_irq,
+  output logic         reg_irq,
   input  logic         link_running,
   input  logic         link_aligned,
   input  logic         arm_echo,
@@ -118,6 +120,9 @@ module reg_port (
   logic       status_hit;
   logic       control_hit;
   logic       count_hit;
+  logic       irq_pending_hit;
+  logic       irq_enable_hit;
+  logic       irq_active_hit;
   logic       table_hit;
   logic [5:0] table_index;
 
@@ -125,6 +130,9 @@ module reg_port (
   assign status_hit = top_window & (addr_q[11:2] == 10'h001);
   assign control_hit = top_window & (addr_q[11:2] == 10'h002);
   assign count_hit = top_window & (addr_q[11:2] == 10'h003);
+  assign irq_pending_hit = top_window & (addr_q[11:2] == 10'h004);
+  assign irq_enable_hit = top_window & (addr_q[11:2] == 10'h005);
+  assign irq_active_hit = top_window & (addr_q[11:2] == 10'h006);
   assign table_hit = top_window & (addr_q[11:8] == 4'h1);
   assign table_index = addr_q[7:2];
 
@@ -146,6 +154,8 @@ module reg_port (
     end
   end
 
+  logic [11:0] irq_pending;
+  logic [11:0] irq_enable;
   logic [31:0] top_rdata;
 
   always_comb begin
@@ -162,6 +172,15 @@ module reg_port (
     if (count_hit) begin
       top_rdata[7:0] = act_count;
     end
+    if (irq_pending_hit) begin
+      top_rdata[11:0] = irq_pending;
+    end
+    if (irq_enable_hit) begin
+      top_rdata[11:0] = irq_enable;
+    end
+    if (irq_active_hit) begin
+      top_rdata[11:0] = irq_pending & irq_enable;
+    end
     if (table_hit) begin
       top_rdata[2:0] = table_entry;
     end
@@ -256,6 +275,84 @@ module reg_port (
     end
   end
 
+  // interrupt
+  // Link causes follow synchronized status, so their edges count only once
+  // settled is high, and the synchronizers' reset values are never taken.
+  logic       running_last;
+  logic       aligned_last;
+  logic       link_down_flag;
+  logic       link_up_flag;
+  logic       act_applied_flag;
+  logic [3:0] partition_irq;
+  logic       link_down_enable;
+  logic       link_up_enable;
+  logic       overflow_enable;
+  logic       write_refused_enable;
+  logic       act_applied_enable;
+  logic [3:0] partition_irq_enable;
+  logic       link_down_event;
+  logic       link_up_event;
+  logic       irq_clear;
+
+  assign link_down_event = running_last & ~running_sync & settled;
+  assign link_up_event = aligned_sync & ~aligned_last & settled;
+  assign irq_clear = top_write & irq_pending_hit;
+  assign irq_pending = {partition_irq, 3'b000, act_applied_flag, write_refused, overflow_flag, link_up_flag,
+                        link_down_flag};
+  assign irq_enable = {partition_irq_enable, 3'b000, act_applied_enable, write_refused_enable, overflow_enable,
+                       link_up_enable, link_down_enable};
+
+  always_ff @(posedge cclk or negedge rst_n) begin
+    if (!rst_n) begin
+      running_last <= 1'b0;
+      aligned_last <= 1'b0;
+      link_down_flag <= 1'b0;
+      link_up_flag <= 1'b0;
+      act_applied_flag <= 1'b0;
+      partition_irq <= '0;
+      link_down_enable <= 1'b0;
+      link_up_enable <= 1'b0;
+      overflow_enable <= 1'b0;
+      write_refused_enable <= 1'b0;
+      act_applied_enable <= 1'b0;
+      partition_irq_enable <= '0;
+      reg_irq <= 1'b0;
+    end else begin
+      running_last <= running_sync;
+      aligned_last <= aligned_sync;
+      partition_irq <= cfg_irq;
+
+      if (link_down_event) begin
+        link_down_flag <= 1'b1;
+      end else if (irq_clear && wdata_q[0]) begin
+        link_down_flag <= 1'b0;
+      end
+
+      if (link_up_event) begin
+        link_up_flag <= 1'b1;
+      end else if (irq_clear && wdata_q[1]) begin
+        link_up_flag <= 1'b0;
+      end
+
+      if (apply_event) begin
+        act_applied_flag <= 1'b1;
+      end else if (irq_clear && wdata_q[4]) begin
+        act_applied_flag <= 1'b0;
+      end
+
+      if (top_write && irq_enable_hit) begin
+        link_down_enable <= wdata_q[0];
+        link_up_enable <= wdata_q[1];
+        overflow_enable <= wdata_q[2];
+        write_refused_enable <= wdata_q[3];
+        act_applied_enable <= wdata_q[4];
+        partition_irq_enable <= wdata_q[11:8];
+      end
+
+      reg_irq <= |(irq_pending & irq_enable);
+    end
+  end
+
   // pending table, clocked only by a table write
   // the gate stays open in reset, so the table clears from any start state in simulation as well
   logic table_clk;
diff --git a/rtl/scaler_partition.sv b/rtl/scaler_partition.sv
index 9762d22..7605632 100644
--- a/rtl/scaler_partition.sv
+++ b/rtl/scaler_partition.sv
@@ -15,6 +15,7 @@ module scaler_partition #(
   input  logic [31:0]  cfg_wdata,
   output logic         cfg_ack,
   output logic [31:0]  cfg_rdata,
+  output logic         cfg_irq,
   input  logic         scan_en,
   input  logic         test_mode,
   input  logic [7:0]   scan_in,
@@ -101,6 +102,7 @@ module scaler_partition #(
     .cfg_wdata         (cfg_wdata),
     .cfg_ack           (cfg_ack),
     .cfg_rdata         (cfg_rdata),
+    .cfg_irq           (cfg_irq),
     .src_width         (src_width),
     .out_width         (out_width),
     .hstep             (hstep),
diff --git a/rtl/shelduck_scl.sv b/rtl/shelduck_scl.sv
index 32ebf56..88d6ce4 100644
--- a/rtl/shelduck_scl.sv
+++ b/rtl/shelduck_scl.sv
@@ -12,6 +12,7 @@ module shelduck_scl (
   input  logic [31:0]  reg_wdata,
   output logic         reg_ack,
   output logic [31:0]  reg_rdata,
+  output logic         reg_irq,
   input  logic         pclk0,
   input  logic         prst0_n,
   output logic [47:0]  out0_pixel,
@@ -319,6 +320,7 @@ module shelduck_scl (
   logic [31:0]  cfg_wdata;
   logic [3:0]   cfg_ack;
   logic [127:0] cfg_rdata;
+  logic [3:0]   cfg_irq;
   logic [3:0]   return_ack;
   logic [127:0] return_rdata;
 
@@ -338,6 +340,8 @@ module shelduck_scl (
     .cfg_wdata     (cfg_wdata),
     .cfg_ack       (return_ack[0]),
     .cfg_rdata     (return_rdata[31:0]),
+    .cfg_irq       (cfg_irq),
+    .reg_irq       (reg_irq),
     .link_running  (stream_rst_n),
     .link_aligned  (aligned),
     .arm_echo      (arm_echo),
@@ -405,6 +409,7 @@ module shelduck_scl (
     .cfg_wdata (cfg_wdata),
     .cfg_ack   (cfg_ack[0]),
     .cfg_rdata (cfg_rdata[31:0]),
+    .cfg_irq   (cfg_irq[0]),
     .scan_en   (scan_en),
     .test_mode (test_mode),
     .scan_in   (scan_in[7:0]),
@@ -432,6 +437,7 @@ module shelduck_scl (
     .cfg_wdata (cfg_wdata),
     .cfg_ack   (cfg_ack[1]),
     .cfg_rdata (cfg_rdata[63:32]),
+    .cfg_irq   (cfg_irq[1]),
     .scan_en   (scan_en),
     .test_mode (test_mode),
     .scan_in   (scan_in[15:8]),
@@ -459,6 +465,7 @@ module shelduck_scl (
     .cfg_wdata (cfg_wdata),
     .cfg_ack   (cfg_ack[2]),
     .cfg_rdata (cfg_rdata[95:64]),
+    .cfg_irq   (cfg_irq[2]),
     .scan_en   (scan_en),
     .test_mode (test_mode),
     .scan_in   (scan_in[23:16]),
@@ -486,6 +493,7 @@ module shelduck_scl (
     .cfg_wdata (cfg_wdata),
     .cfg_ack   (cfg_ack[3]),
     .cfg_rdata (cfg_rdata[127:96]),
+    .cfg_irq   (cfg_irq[3]),
     .scan_en   (scan_en),
     .test_mode (test_mode),
     .scan_in   (scan_in[31:24]),
diff --git a/tb/partition/interrupt_monitor.sv b/tb/partition/interrupt_monitor.sv
new file mode 100644
index 0000000..2ed4ba3
--- /dev/null
+++ b/tb/partition/interrupt_monitor.sv
@@ -0,0 +1,247 @@
+`timescale 1ns/1ps
+module interrupt_monitor (
+  input  logic        cclk,
+  input  logic        crst_n,
+  input  logic        cfg_ack,
+  input  logic        cfg_write,
+  input  logic [11:0] cfg_addr,
+  input  logic [31:0] cfg_wdata,
+  input  logic [31:0] cfg_rdata,
+  input  logic        cfg_irq,
+  input  logic [9:0]  status,
+  input  logic        core_clk
+);
+
+  localparam int STATUS_ADDR = 'h004;
+  localparam int PENDING_ADDR = 'h008;
+  localparam int ENABLE_ADDR = 'h00C;
+  localparam int ACTIVE_ADDR = 'h020;
+
+  localparam int UPDATE_DONE = 0;
+  localparam int UPDATE_REFUSED = 1;
+  localparam int SWAP_DONE = 3;
+  localparam int COEF_DROPPED = 4;
+  localparam int PICTURE_LOST = 5;
+  localparam int INPUT_OVERFLOW = 9;
+  localparam int CAUSE_BITS [6] = '{UPDATE_DONE, UPDATE_REFUSED, SWAP_DONE, COEF_DROPPED, PICTURE_LOST, INPUT_OVERFLOW};
+  localparam string CAUSE_NAMES [6] = '{"UPDATE_DONE", "UPDATE_REFUSED", "SWAP_DONE", "COEF_DROPPED", "PICTURE_LOST",
+                                        "INPUT_OVERFLOW"};
+
+  localparam logic [31:0] CAUSES = 32'h0000_023B;
+  localparam logic [31:0] EVENT_FLAGS = 32'h0000_0029;
+  localparam logic [31:0] MIRRORS = 32'h0000_0212;
+
+  // status bits that an event follows
+  localparam int UPDATE_PENDING = 0;
+  localparam int SWAP_PENDING = 3;
+
+  // The synchronized causes may be flagged only from this rising cclk edge after crst_n rises.
+  localparam int SETTLE_EDGES = 8;
+
+  // model, as it stands after the last edge and after the edge before it
+  logic [31:0] flags;
+  logic [31:0] pending;
+  logic [31:0] enable;
+  logic [31:0] pending_before;
+  logic [31:0] enable_before;
+  logic [9:0]  status_before;
+  logic [31:0] events_next;
+  int          release_edges;
+  logic        irq_before;
+  bit          core_clock_pulsed;
+
+  // results
+  int          failures;
+  int          checked_cycles;
+  int          reset_cycles;
+  int          irq_rises;
+  int          irq_falls;
+  int          rises_core_stopped;
+  int          reads_judged;
+  int          raised [32];
+  int          raised_enabled [32];
+  int          raised_disabled [32];
+  int          cleared [32];
+  int          picture_rises [3];
+  int          picture_rises_overlap;
+  int          clears_met_event;
+
+  task automatic note_failure(string text);
+    failures++;
+    if (failures <= 10)
+      $error("interrupt at %0t: %s", $realtime, text);
+  endtask
+
+  function automatic logic [31:0] status_word(logic [9:0] bits);
+    return {22'd0, bits};
+  endfunction
+
+  // whether the gated core clock pulsed at an edge, read by the model one edge later
+  always @(posedge cclk) begin
+    #1ps;
+    core_clock_pulsed = (core_clk === 1'b1);
+  end
+
+  // cfg_irq falls with crst_n, before any clock edge
+  always @(negedge crst_n) begin
+    #1ps;
+    if (cfg_irq !== 1'b0)
+      note_failure($sformatf("cfg_irq %b while crst_n is low", cfg_irq));
+  end
+
+  // Each call takes the values that stand after the previous edge, so the model steps to that edge.
+  always @(posedge cclk) begin
+    logic [31:0] clear;
+    logic [31:0] status_now;
+    logic [31:0] mirrors;
+    logic [31:0] rose;
+    logic        expected_irq;
+    bit          settled;
+
+    // a reset that is low from time 0 reaches the registers at the first edge
+    if (crst_n !== 1'b1) begin
+      if (reset_cycles > 0 && cfg_irq !== 1'b0)
+        note_failure($sformatf("cfg_irq %b in reset", cfg_irq));
+      flags = '0;
+      pending = '0;
+      enable = '0;
+      pending_before = '0;
+      enable_before = '0;
+      events_next = '0;
+      release_edges = 0;
+      irq_before = 1'b0;
+      status_before = status;
+      reset_cycles++;
+    end else begin
+      release_edges++;
+
+      // writes take effect at the edge at which cfg_ack rises, and an event wins over a clear
+      clear = '0;
+      if (cfg_ack === 1'b1 && cfg_write === 1'b1 && cfg_addr == PENDING_ADDR)
+        clear = cfg_wdata & EVENT_FLAGS;
+      for (int i = 0; i < 6; i++)
+        if (clear[CAUSE_BITS[i]] && flags[CAUSE_BITS[i]] && !events_next[CAUSE_BITS[i]])
+          cleared[CAUSE_BITS[i]]++;
+      if (|(clear & events_next))
+        clears_met_event++;
+      flags = (flags & ~clear) | events_next;
+      if (cfg_ack === 1'b1 && cfg_write === 1'b1 && cfg_addr == ENABLE_ADDR)
+        enable = cfg_wdata & CAUSES;
+
+      status_now = status_word(status);
+      mirrors = status_now & MIRRORS;
+      rose = events_next | (mirrors & ~(status_word(status_before) & MIRRORS));
+      for (int i = 0; i < 6; i++) begin
+        if (rose[CAUSE_BITS[i]]) begin
+          raised[CAUSE_BITS[i]]++;
+          if (enable[CAUSE_BITS[i]])
+            raised_enabled[CAUSE_BITS[i]]++;
+          else
+            raised_disabled[CAUSE_BITS[i]]++;
+        end
+        if (MIRRORS[CAUSE_BITS[i]] && status_before[CAUSE_BITS[i]] && !status_now[CAUSE_BITS[i]])
+          cleared[CAUSE_BITS[i]]++;
+      end
+      pending = flags | mirrors;
+
+      // cfg_irq is a register of the state after the edge before
+      expected_irq = |(pending_before & enable_before);
+      if (cfg_irq !== expected_irq)
+        note_failure($sformatf("cfg_irq %b, expected %b from IRQ_PENDING %h and IRQ_ENABLE %h one edge before",
+                               cfg_irq, expected_irq, pending_before, enable_before));
+      checked_cycles++;
+      if (expected_irq && !irq_before) begin
+        irq_rises++;
+        if (!core_clock_pulsed)
+          rises_core_stopped++;
+      end
+      if (!expected_irq && irq_before)
+        irq_falls++;
+      irq_before = expected_irq;
+
+      // a read returns the registers as they stood at the edge before its acknowledge
+      if (cfg_ack === 1'b1 && cfg_write === 1'b0) begin
+        case (int'(cfg_addr))
+          PENDING_ADDR: begin
+            reads_judged++;
+            if (cfg_rdata !== pending_before)
+              note_failure($sformatf("IRQ_PENDING reads %h, expected %h", cfg_rdata, pending_before));
+          end
+          ENABLE_ADDR: begin
+            reads_judged++;
+            if (cfg_rdata !== enable_before)
+              note_failure($sformatf("IRQ_ENABLE reads %h, expected %h", cfg_rdata, enable_before));
+          end
+          ACTIVE_ADDR: begin
+            reads_judged++;
+            if (cfg_rdata !== (pending_before & enable_before))
+              note_failure($sformatf("IRQ_ACTIVE reads %h, expected %h", cfg_rdata, pending_before & enable_before));
+          end
+          STATUS_ADDR: begin
+            if (cfg_rdata !== status_word(status_before))
+              note_failure($sformatf("STATUS reads %h, the status bits that the model follows were %h", cfg_rdata,
+                                     status_word(status_before)));
+          end
+          default: ;
+        endcase
+      end
+
+      // events of the edge just taken are flagged at the next edge
+      settled = release_edges >= SETTLE_EDGES;
+      events_next = '0;
+      events_next[UPDATE_DONE] = settled && status_before[UPDATE_PENDING] && !status_now[UPDATE_PENDING];
+      events_next[SWAP_DONE] = status_before[SWAP_PENDING] && !status_now[SWAP_PENDING];
+      events_next[PICTURE_LOST] = settled && |(status_now[7:5] & ~status_before[7:5]);
+      for (int b = 0; b < 3; b++) begin
+        if (settled && status_now[5 + b] && !status_before[5 + b]) begin
+          picture_rises[b]++;
+          if (|(status_before[7:5] & status_now[7:5] & ~(3'b001 << b)))
+            picture_rises_overlap++;
+        end
+      end
+
+      pending_before = pending;
+      enable_before = enable;
+      status_before = status;
+    end
+  end
+
+  function automatic void report();
+    for (int i = 0; i < 6; i++)
+      $display("interrupt: %s raised %0d times (%0d enabled, %0d disabled), cleared %0d times", CAUSE_NAMES[i],
+               raised[CAUSE_BITS[i]], raised_enabled[CAUSE_BITS[i]], raised_disabled[CAUSE_BITS[i]], cleared[CAUSE_BITS[i]]);
+    $display("interrupt: PICTURE_LOST from %0d rises of SETTING_INVALID, %0d of RATE_MISMATCH and %0d of SOURCE_MISSING, %0d while another was high",
+             picture_rises[0], picture_rises[1], picture_rises[2], picture_rises_overlap);
+    $display("interrupt: cfg_irq judged in %0d cycles out of reset and %0d in reset, %0d rises (%0d with the core clock stopped), %0d falls, %0d register reads judged, %0d clears in the cycle of an event, %0d failures",
+             checked_cycles, reset_cycles, irq_rises, rises_core_stopped, irq_falls, reads_judged, clears_met_event, failures);
+  endfunction
+
+  initial begin
+    flags = '0;
+    pending = '0;
+    enable = '0;
+    pending_before = '0;
+    enable_before = '0;
+    events_next = '0;
+    status_before = '0;
+    release_edges = 0;
+    irq_before = 1'b0;
+    failures = 0;
+    checked_cycles = 0;
+    reset_cycles = 0;
+    irq_rises = 0;
+    irq_falls = 0;
+    rises_core_stopped = 0;
+    reads_judged = 0;
+    picture_rises = '{0, 0, 0};
+    picture_rises_overlap = 0;
+    clears_met_event = 0;
+    foreach (raised[i]) begin
+      raised[i] = 0;
+      raised_enabled[i] = 0;
+      raised_disabled[i] = 0;
+      cleared[i] = 0;
+    end
+  end
+
+endmodule
diff --git a/tb/partition/partition_bench.f b/tb/partition/partition_bench.f
index 5923c09..4c13b92 100644
--- a/tb/partition/partition_bench.f
+++ b/tb/partition/partition_bench.f
@@ -7,4 +7,5 @@ tb/partition/line_buffer_monitor.sv
 tb/partition/write_count_checker.sv
 tb/partition/latency_checker.sv
 tb/partition/output_monitor.sv
+tb/partition/interrupt_monitor.sv
 tb/partition/partition_tb.sv
diff --git a/tb/partition/partition_tb.sv b/tb/partition/partition_tb.sv
index e497566..8dffddb 100644
--- a/tb/partition/partition_tb.sv
+++ b/tb/partition/partition_tb.sv
@@ -4,7 +4,10 @@ module partition_tb;
   // partition registers
   localparam int CONTROL_ADDR = 'h000;
   localparam int STATUS_ADDR = 'h004;
+  localparam int IRQ_PENDING_ADDR = 'h008;
+  localparam int IRQ_ENABLE_ADDR = 'h00C;
   localparam int OUT_WIDTH_ADDR = 'h014;
+  localparam int IRQ_ACTIVE_ADDR = 'h020;
   localparam int H_TOTAL_ADDR = 'h040;
   localparam int H_ACTIVE_ADDR = 'h044;
   localparam int H_SYNC_ADDR = 'h048;
@@ -20,6 +23,7 @@ module partition_tb;
   localparam int LOCK_WORDS_ADDR = 'h070;
   localparam int BORDER_ADDR = 'h078;
   localparam int LOCK_ADDR = 'h07C;
+  localparam int COEF_ADDR = 'h800;
 
   // control and status bits
   localparam logic [31:0] STOP = 32'h1;
@@ -35,6 +39,12 @@ module partition_tb;
   localparam int PIXEL_RESET = 8;
   localparam int INPUT_OVERFLOW = 9;
 
+  // interrupt causes, at the positions of the status bits they follow
+  localparam logic [31:0] IRQ_CAUSES = 32'h23B;
+  localparam int UPDATE_DONE = 0;
+  localparam int SWAP_DONE = 3;
+  localparam int PICTURE_LOST = 5;
+
   // case parameters, by line of the parameter file
   localparam int P_FORMAT = 0;
   localparam int P_STREAMS = 1;
@@ -87,6 +97,7 @@ module partition_tb;
   logic [31:0]  cfg_wdata = '0;
   logic         cfg_ack;
   logic [31:0]  cfg_rdata;
+  logic         cfg_irq;
   logic [7:0]   scan_out;
   logic [47:0]  out_pixel;
   logic         out_de;
@@ -171,6 +182,15 @@ module partition_tb;
   int           restart_most_frames = 0;
   int           restart_exact [int];
 
+  // interrupt stimulus
+  bit           irq_service_allowed = 0;
+  bit           irq_service_busy = 0;
+  int           irq_services = 0;
+  bit           overflow_window = 0;
+  bit           overflow_expected = 0;
+  int           overflow_bursts = 0;
+  logic [31:0]  irq_start_enable;
+
   // results
   int           errors = 0;
   int           frames_checked = 0;
@@ -199,6 +219,7 @@ module partition_tb;
     .cfg_wdata (cfg_wdata),
     .cfg_ack   (cfg_ack),
     .cfg_rdata (cfg_rdata),
+    .cfg_irq   (cfg_irq),
     .scan_en   (1'b0),
     .test_mode (1'b0),
     .scan_in   (8'h00),
@@ -606,6 +627,23 @@ module partition_tb;
     return 1;
   endfunction
 
+  // The model peeks the bits that STATUS reads, so it follows the status that software sees.
+  interrupt_monitor u_interrupt_monitor (
+    .cclk      (cclk),
+    .crst_n    (crst_n),
+    .cfg_ack   (cfg_ack),
+    .cfg_write (cfg_write),
+    .cfg_addr  (cfg_addr),
+    .cfg_wdata (cfg_wdata),
+    .cfg_rdata (cfg_rdata),
+    .cfg_irq   (cfg_irq),
+    .status    ({dut.u_registers.input_overflow_flag, dut.u_registers.pixel_reset_sync,
+                 dut.u_registers.source_missing_sync, dut.u_registers.rate_mismatch_sync,
+                 dut.u_registers.setting_invalid_sync, dut.u_registers.coef_dropped_flag, dut.u_registers.swap_pending,
+                 dut.u_registers.active_bank, dut.u_registers.update_refused, dut.u_registers.update_pending}),
+    .core_clk  (dut.core_clk)
+  );
+
   // frame checks
   int allowed_ids [$];
   int frame_source;
@@ -726,7 +764,7 @@ module partition_tb;
     read_status(status);
     if ((status & 32'hE0) != (expect_status & 32'hE0))
       fail($sformatf("STATUS %h while the output runs, bits 7:5 expected %h", status, expect_status & 32'hE0));
-    if (status[PIXEL_RESET] || status[INPUT_OVERFLOW] || status[COEF_DROPPED])
+    if (status[PIXEL_RESET] || (status[INPUT_OVERFLOW] && !overflow_expected) || status[COEF_DROPPED])
       fail($sformatf("STATUS %h while the output runs", status));
     if (status[SWAP_PENDING] || !status[ACTIVE_BANK])
       fail($sformatf("STATUS %h: coefficient bank 1 not in use after the first source frame", status));
@@ -764,6 +802,10 @@ module partition_tb;
         word_ps = source_base_ps + (real'(entry[159:128]) + real'(pass) * frames * frame_period_lclk) * lclk_ps;
         while ($realtime * 1000.0 < word_ps)
           @(posedge cclk);
+        if (n == cut_frame && i == first + count - cut_words) begin
+          overflow_line(i, cut_words);
+          break;
+        end
         in_valid <= 1'b1;
         in_data <= entry[119:0];
         in_count <= entry[122:120];
@@ -784,6 +826,209 @@ module partition_tb;
     source_done = 1;
   endtask
 
+  // one word a cycle, back to back when called in successive cycles
+  task automatic drive_word(logic [159:0] entry, bit sol, bit eol);
+    in_valid <= 1'b1;
+    in_data <= entry[119:0];
+    in_count <= entry[122:120];
+    in_sof <= 1'b0;
+    in_sol <= sol;
+    in_eol <= eol;
+    @(posedge cclk);
+    in_valid <= 1'b0;
+    in_sol <= 1'b0;
+    in_eol <= 1'b0;
+  endtask
+
+  // The cut line carries two bursts of one word a cycle that overflow the input buffer, the first with
+  // INPUT_OVERFLOW disabled and the second with it enabled. A burst repeats a word from inside the line, so it only
+  // adds pixels or loses them in a frame that is not compared, and the line ends once the buffer has drained.
+  task automatic overflow_line(int start, int words);
+    drive_word(word_list[start], 1'b1, 1'b0);
+    overflow_burst(word_list[start + 1], 1'b0);
+    overflow_burst(word_list[start + 1], 1'b1);
+    if (words == 1) begin
+      drive_word(word_list[start + 1], 1'b0, 1'b1);
+    end else begin
+      for (int i = start + 1; i < start + words; i++)
+        drive_word(word_list[i], 1'b0, i == start + words - 1);
+    end
+  endtask
+
+  task automatic overflow_burst(logic [159:0] filler, bit enabled);
+    logic [31:0] enable;
+    logic [31:0] status;
+    logic [31:0] value;
+    int waited;
+
+    overflow_expected = 1;
+    wait (!irq_service_busy);
+    read_reg(IRQ_ENABLE_ADDR, enable);
+    write_reg(IRQ_ENABLE_ADDR, enabled ? (enable | (32'h1 << INPUT_OVERFLOW)) : (enable & ~(32'h1 << INPUT_OVERFLOW)));
+    overflow_window = 1;
+    repeat (32)
+      drive_word(filler, 1'b0, 1'b0);
+    waited = 0;
+    while (dut.core_word !== 1'b0 && waited < 4000) begin
+      @(posedge cclk);
+      waited++;
+    end
+    overflow_window = 0;
+    read_status(status);
+    if (!status[INPUT_OVERFLOW])
+      fail($sformatf("a burst of 32 words did not overflow the input buffer (STATUS %h)", status));
+
+    // the mirror ignores a W1C at IRQ_PENDING and clears at STATUS
+    read_reg(IRQ_PENDING_ADDR, value);
+    write_reg(IRQ_PENDING_ADDR, 32'h1 << INPUT_OVERFLOW);
+    if (!enabled) begin
+      write_reg(IRQ_ENABLE_ADDR, enable | (32'h1 << INPUT_OVERFLOW));
+      read_reg(IRQ_ACTIVE_ADDR, value);
+    end
+    write_reg(STATUS_ADDR, 32'h1 << INPUT_OVERFLOW);
+    read_status(status);
+    if (status[INPUT_OVERFLOW])
+      fail($sformatf("INPUT_OVERFLOW not cleared by writing 1 (STATUS %h)", status));
+    write_reg(IRQ_ENABLE_ADDR, enable);
+    overflow_expected = 0;
+    overflow_bursts++;
+  endtask
+
+  // A coefficient write to the active bank is dropped and sets COEF_DROPPED. The word written is the one read, so
+  // a write that is wrongly taken changes nothing.
+  task automatic drop_coefficient_write(int bank);
+    logic [31:0] word;
+    logic [31:0] status;
+
+    read_reg(COEF_ADDR + 128 * bank, word);
+    write_reg(COEF_ADDR + 128 * bank, $isunknown(word) ? 32'h0 : word);
+    repeat (4) @(posedge cclk);
+    read_status(status);
+    if (!status[COEF_DROPPED])
+      fail($sformatf("a write to the active coefficient bank %0d did not set COEF_DROPPED (STATUS %h)", bank, status));
+  endtask
+
+  // With STOP set from reset and no word sent yet, the core clock stops after every access, so COEF_DROPPED is set
+  // and cfg_irq follows it with that clock stopped.
+  task automatic interrupt_setup();
+    logic [31:0] value;
+
+    read_reg(IRQ_PENDING_ADDR, value);
+    read_reg(IRQ_ENABLE_ADDR, value);
+    read_reg(IRQ_ACTIVE_ADDR, value);
+    write_reg(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF);
+    read_reg(IRQ_ENABLE_ADDR, value);
+
+    // enabled, then a W1C at IRQ_PENDING that the mirror ignores
+    drop_coefficient_write(0);
+    write_reg(IRQ_PENDING_ADDR, 32'hFFFF_FFFF);
+    read_reg(IRQ_ACTIVE_ADDR, value);
+    write_reg(STATUS_ADDR, 32'h1 << COEF_DROPPED);
+    read_reg(IRQ_PENDING_ADDR, value);
+
+    // disabled, then enabled and disabled while pending
+    write_reg(IRQ_ENABLE_ADDR, IRQ_CAUSES & ~(32'h1 << COEF_DROPPED));
+    drop_coefficient_write(0);
+    read_reg(IRQ_PENDING_ADDR, value);
+    read_reg(IRQ_ACTIVE_ADDR, value);
+    write_reg(IRQ_ENABLE_ADDR, IRQ_CAUSES);
+    repeat (4) @(posedge cclk);
+    write_reg(IRQ_ENABLE_ADDR, 32'h0);
+    write_reg(STATUS_ADDR, 32'h1 << COEF_DROPPED);
+    write_reg(IRQ_ENABLE_ADDR, irq_start_enable);
+  endtask
+
+  // After the last source frame of a run with RATE_MISMATCH set, the output runs on until SOURCE_MISSING rises.
+  // PICTURE_LOST is then cleared, and a VSTEP outside its bounds is loaded, whose SETTING_INVALID must flag it
+  // again although SOURCE_MISSING stays high.
+  task automatic picture_lost_tail();
+    logic [31:0] status;
+    logic [31:0] value;
+    bit accepted;
+
+    irq_service_allowed = 0;
+    wait (!irq_service_busy);
+    write_reg(IRQ_ENABLE_ADDR, 32'h1 << PICTURE_LOST);
+    wait_status_bit(SOURCE_MISSING, status);
+    read_reg(IRQ_PENDING_ADDR, value);
+    write_reg(IRQ_PENDING_ADDR, 32'h1 << PICTURE_LOST);
+    read_reg(IRQ_PENDING_ADDR, value);
+    write_reg(VSTEP_ADDR, 32'h30000);
+    request_update(accepted);
+    if (!accepted)
+      fail("UPDATE with an invalid VSTEP refused");
+    wait_status_bit(SETTING_INVALID, status);
+    if (!status[SOURCE_MISSING])
+      fail($sformatf("STATUS %h: SOURCE_MISSING fell before SETTING_INVALID rose", status));
+    read_reg(IRQ_PENDING_ADDR, value);
+    if (!value[PICTURE_LOST])
+      fail($sformatf("IRQ_PENDING %h: the rise of SETTING_INVALID with SOURCE_MISSING high was not flagged", value));
+    $display("%0t: SOURCE_MISSING, then SETTING_INVALID after the last source frame (STATUS %h)", $realtime, status);
+  endtask
+
+  task automatic wait_status_bit(int bit_index, output logic [31:0] status);
+    for (int waited = 0; waited < pclk_to_cclk(5 * v_total_max * h_total); waited += 64) begin
+      read_status(status);
+      if (status[bit_index])
+        return;
+      repeat (64) @(posedge cclk);
+    end
+    fail($sformatf("STATUS %h: bit %0d not set within five output frames", status, bit_index));
+  endtask
+
+  // crst_n of the minimum length with the output running and cfg_irq high, then every cause enabled at the first
+  // access: no cause may come from the synchronizers leaving reset
+  task automatic interrupt_reset_check();
+    logic [31:0] value;
+
+    irq_service_allowed = 0;
+    wait (!irq_service_busy);
+    write_reg(IRQ_ENABLE_ADDR, IRQ_CAUSES);
+    read_status(value);
+    drop_coefficient_write(value[ACTIVE_BANK]);
+    if (cfg_irq !== 1'b1)
+      fail("cfg_irq low with COEF_DROPPED pending and enabled");
+
+    cfg_lock.get(1);
+    @(posedge cclk);
+    #(cclk_ps / 4000.0);
+    crst_n = 1'b0;
+    repeat (4) @(posedge cclk);
+    #(cclk_ps / 4000.0);
+    crst_n = 1'b1;
+    repeat (4) @(posedge cclk);
+    cfg_lock.put(1);
+    write_reg(IRQ_ENABLE_ADDR, IRQ_CAUSES);
+    read_reg(IRQ_PENDING_ADDR, value);
+    repeat (64) @(posedge cclk);
+    read_reg(IRQ_PENDING_ADDR, value);
+    if (value !== 32'h0)
+      fail($sformatf("IRQ_PENDING %h after crst_n", value));
+    read_status(value);
+    $display("%0t: crst_n pulsed with cfg_irq high, IRQ_PENDING 0 after it, STATUS %h", $realtime, value);
+  endtask
+
+  // every run raises these causes, and some runs more
+  task automatic interrupt_results();
+    u_interrupt_monitor.report();
+    if (u_interrupt_monitor.failures != 0)
+      fail($sformatf("%0d interrupt failures", u_interrupt_monitor.failures));
+    if (u_interrupt_monitor.raised_enabled[COEF_DROPPED] == 0 || u_interrupt_monitor.raised_disabled[COEF_DROPPED] == 0)
+      fail("COEF_DROPPED not raised both enabled and disabled");
+    if (u_interrupt_monitor.rises_core_stopped == 0)
+      fail("cfg_irq never rose with the core clock stopped");
+    if (u_interrupt_monitor.raised[UPDATE_DONE] == 0 || u_interrupt_monitor.raised[SWAP_DONE] == 0)
+      fail("UPDATE_DONE or SWAP_DONE never raised");
+    if (run_name == "stop_update" && (overflow_bursts != 2 || u_interrupt_monitor.raised_enabled[INPUT_OVERFLOW] == 0
+                                      || u_interrupt_monitor.raised_disabled[INPUT_OVERFLOW] == 0
+                                      || u_interrupt_monitor.raised[UPDATE_REFUSED] == 0))
+      fail("stop run without both overflow bursts or without UPDATE_REFUSED");
+    if ((expect_status & 32'hE0) != 0 && (u_interrupt_monitor.picture_rises[0] == 0 || u_interrupt_monitor.picture_rises[1] == 0
+                                          || u_interrupt_monitor.picture_rises[2] == 0
+                                          || u_interrupt_monitor.picture_rises_overlap == 0))
+      fail("PICTURE_LOST not raised by each of its status bits, or never while another stayed high");
+  endtask
+
   // pixel-side settings
   task automatic write_setting(int id, int gap_max);
     write_reg(BORDER_ADDR, settings[id].border);
@@ -1088,6 +1333,8 @@ module partition_tb;
     end
 
     // clear STOP, then UPDATE at once, which must be refused until the load is seen
+    irq_service_allowed = 0;
+    wait (!irq_service_busy);
     stop_set = 0;
     write_reg(CONTROL_ADDR, 32'h0);
     confirmed_id = pending_id;
@@ -1128,6 +1375,7 @@ module partition_tb;
     if (status[UPDATE_PENDING] && refusals > 1000)
       fail("UPDATE_PENDING never cleared after STOP");
     $display("%0t: %0d updates refused before the load was seen", $realtime, refusals);
+    irq_service_allowed = 1;
     poll_pending(pclk_to_cclk(4 * v_total_max * h_total), 1);
 
     // a short last line, then the next frame start at its time, once the output shows whole frames again
@@ -1320,6 +1568,7 @@ module partition_tb;
     read_status(status);
     if (status[UPDATE_PENDING] !== 1'b1 || status[PIXEL_RESET] !== 1'b1)
       fail($sformatf("STATUS %h after reset, expected UPDATE_PENDING and PIXEL_RESET", status));
+    interrupt_setup();
     for (int i = 0; i < reg_count; i++)
       write_reg(reg_list[i][43:32], reg_list[i][31:0]);
     staged_id = 0;
@@ -1361,6 +1610,7 @@ module partition_tb;
       drive_source(source_start);
     join_none
     poll_pending(pclk_to_cclk(8 * v_total_max * h_total), 1);
+    irq_service_allowed = 1;
 
     case (run_name)
       "picture": ;
@@ -1398,6 +1648,12 @@ module partition_tb;
     read_status(status);
     if (status[INPUT_OVERFLOW])
       fail($sformatf("STATUS %h: input buffer overflow", status));
+    if ((expect_status & 32'hE0) != 0)
+      picture_lost_tail();
+    // the long run's wrap count would take the reset of the write count for a wrap
+    if (run_name != "long_run")
+      interrupt_reset_check();
+    interrupt_results();
 
     $display("%0t: run %s case %s: %0d frames checked, %0d settling, %0d write count cycles checked, %0d errors",
              $realtime, run_name, case_dir, frames_checked, frames_settling, u_write_count_checker.checked_cycles, errors);
@@ -1410,4 +1666,32 @@ module partition_tb;
     $finish;
   end
 
+  // The interrupt processes stand after the run so that the processes above keep their random seeds.
+
+  // interrupt service at the end of an output frame: the first clears every event flag and enables every cause,
+  // later ones clear and enable at random
+  always @(u_output_monitor.frame_done) begin
+    logic [31:0] active;
+    logic [31:0] pending;
+
+    if (irq_service_allowed && !overflow_expected && crst_n === 1'b1) begin
+      irq_service_busy = 1;
+      read_reg(IRQ_ACTIVE_ADDR, active);
+      read_reg(IRQ_PENDING_ADDR, pending);
+      write_reg(IRQ_PENDING_ADDR, (irq_services == 0) ? 32'hFFFF_FFFF : (pending & $urandom));
+      write_reg(IRQ_ENABLE_ADDR, (irq_services == 0) ? IRQ_CAUSES : $urandom);
+      irq_services++;
+      irq_service_busy = 0;
+    end
+  end
+
+  initial
+    irq_start_enable = $urandom & IRQ_CAUSES;
+
+  // words are dropped only in the bursts
+  always @(posedge cclk) begin
+    if (crst_n === 1'b1 && dut.u_input_buffer.overflow === 1'b1 && !overflow_window)
+      fail("a word met a full input buffer outside an overflow burst");
+  end
+
 endmodule
