`timescale 1ns/1ps

module stopped_outputs_tb;
  import shelduck_scl_tb_pkg::*;

  localparam int RESET_CYCLES = 8;

  // clocks
  logic lclk = 1'b0;
  logic cclk = 1'b0;
  logic pclk [4];
  logic pclk_run [4];
  real  lclk_period;
  real  cclk_period;
  real  pclk_period;
  logic clocks_ready = 1'b0;

  // resets
  logic lrst_n = 1'b0;
  logic crst_n = 1'b0;
  logic prst_n [4];

  // link input
  logic [63:0] link_data;
  logic [7:0]  link_k;
  logic        link_valid;

  // register port
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // outputs
  logic [47:0] out_pixel [4];
  logic        out_de [4];
  logic        out_hsync [4];
  logic        out_vsync [4];
  logic [37:0] scan_out;

  // link source
  logic         source_enable = 1'b0;
  logic [191:0] source_table = '0;
  logic         act_toggle = 1'b0;
  logic         sr_toggle = 1'b0;
  int           gap_per_mille = 0;
  int           frames_started [4];
  int           first_words [4];
  int           overruns;
  int           coincidences;
  longint       mtp_count;

  // checker of output 0
  logic   check_enable = 1'b0;
  int     source_frames;
  int     frames_checked;
  int     frames_correct;
  int     frames_border;
  int     frames_wrong;
  int     pixel_errors;
  int     timing_errors;
  int     first_correct;
  longint correct_pixels;
  longint de_cycles;
  int     shown_frame;
  logic   locked;

  // register monitor
  int requests;
  int acks;
  int protocol_errors;
  int longest_wait;

  // case contents
  string       case_root;
  string       case_name;
  logic [31:0] params [80];
  logic [43:0] regs_mem [REGS_DEPTH];
  logic [47:0] slot_mem [128];

  // bench state
  int    failures = 0;
  string first_failure = "";
  logic  stopped = 1'b0;
  int    slots_kept;
  int    slots_cleared;
  int    low_checks;

  // Every clock starts low and makes its first edge half a period after the start, as in the top
  // testbench, and a stopped pixel clock is held low.
  initial begin
    wait (clocks_ready);
    forever begin
      #(lclk_period / 2.0);
      lclk = !lclk;
    end
  end

  initial begin
    wait (clocks_ready);
    forever begin
      #(cclk_period / 2.0);
      cclk = !cclk;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_pixel_clock
    initial begin
      pclk[n] = 1'b0;
      wait (clocks_ready);
      forever begin
        #(pclk_period / 2.0);
        pclk[n] = pclk_run[n] ? !pclk[n] : 1'b0;
      end
    end
  end

  shelduck_scl dut (
    .lclk       (lclk),
    .lrst_n     (lrst_n),
    .link_data  (link_data),
    .link_k     (link_k),
    .link_valid (link_valid),
    .cclk       (cclk),
    .crst_n     (crst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .pclk0      (pclk[0]),
    .prst0_n    (prst_n[0]),
    .out0_pixel (out_pixel[0]),
    .out0_de    (out_de[0]),
    .out0_hsync (out_hsync[0]),
    .out0_vsync (out_vsync[0]),
    .pclk1      (pclk[1]),
    .prst1_n    (prst_n[1]),
    .out1_pixel (out_pixel[1]),
    .out1_de    (out_de[1]),
    .out1_hsync (out_hsync[1]),
    .out1_vsync (out_vsync[1]),
    .pclk2      (pclk[2]),
    .prst2_n    (prst_n[2]),
    .out2_pixel (out_pixel[2]),
    .out2_de    (out_de[2]),
    .out2_hsync (out_hsync[2]),
    .out2_vsync (out_vsync[2]),
    .pclk3      (pclk[3]),
    .prst3_n    (prst_n[3]),
    .out3_pixel (out_pixel[3]),
    .out3_de    (out_de[3]),
    .out3_hsync (out_hsync[3]),
    .out3_vsync (out_vsync[3]),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (38'd0),
    .scan_out   (scan_out)
  );

  link_source u_link (
    .lclk           (lclk),
    .enable         (source_enable),
    .slot_table     (source_table),
    .act_toggle     (act_toggle),
    .sr_toggle      (sr_toggle),
    .gap_per_mille  (gap_per_mille),
    .link_data      (link_data),
    .link_k         (link_k),
    .link_valid     (link_valid),
    .frames_started (frames_started),
    .first_words    (first_words),
    .overruns       (overruns),
    .coincidences   (coincidences),
    .mtp_count      (mtp_count)
  );

  register_monitor u_monitor (
    .cclk            (cclk),
    .crst_n          (crst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .requests        (requests),
    .acks            (acks),
    .protocol_errors (protocol_errors),
    .longest_wait    (longest_wait)
  );

  activity_dump u_activity_dump ();

  output_checker #(.INDEX(0)) u_check0 (
    .pclk (pclk[0]), .out_pixel (out_pixel[0]), .out_de (out_de[0]), .out_hsync (out_hsync[0]), .out_vsync (out_vsync[0]),
    .enable (check_enable), .relock (1'b0), .hold (1'b0),
    .source_frames (source_frames),
    .frames_checked (frames_checked), .frames_correct (frames_correct), .frames_border (frames_border),
    .frames_wrong (frames_wrong), .pixel_errors (pixel_errors), .timing_errors (timing_errors),
    .first_correct_source (first_correct), .correct_pixels (correct_pixels), .de_cycles (de_cycles),
    .shown_frame (shown_frame), .locked (locked)
  );

  assign source_frames = params[5];

  // stopped outputs drive everything low
  always @(posedge cclk) begin
    if (stopped) begin
      for (int n = 1; n < 4; n++) begin
        if (out_pixel[n] != '0 || out_de[n] || out_hsync[n] || out_vsync[n]) begin
          fail($sformatf("stopped output %0d not low", n));
        end
      end
      low_checks = low_checks + 1;
    end
  end

  task automatic fail(string what);
    failures = failures + 1;
    if (failures == 1) begin
      first_failure = what;
    end
    if (failures <= 20) begin
      $display("%0t check failed: %s", $time, what);
    end
  endtask

  function automatic logic [15:0] partition_address(int n, logic [11:0] offset);
    return 16'h1000 * (n + 1) + 16'(offset);
  endfunction

  // register access, driven and sampled on the falling edge
  task automatic reg_access(logic write, logic [15:0] address, logic [31:0] data, output logic [31:0] result);
    int waited;
    @(negedge cclk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : '0;
    waited = 0;
    do begin
      @(negedge cclk);
      waited = waited + 1;
    end while (!reg_ack && waited < 64);
    result = reg_rdata;
    if (!reg_ack) begin
      fail($sformatf("register access at %h never acknowledged", address));
    end
    @(negedge cclk);
    reg_req = 1'b0;
    reg_write = 1'b0;
  endtask

  task automatic reg_write_word(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_access(1'b0, address, '0, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s: address %h read %h, expected %h under mask %h", what, address, data, value, mask));
    end
  endtask

  function automatic string case_file(string file);
    return {case_root, case_name, "/", file};
  endfunction

  function automatic int stream_param(int stream, int index);
    return params[16 * stream + 16 + index];
  endfunction

  function automatic logic [31:0] regs_value(logic [11:0] offset);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < REGS_DEPTH && regs_mem[i] != '1; i++) begin
      if (regs_mem[i][43:32] == offset) begin
        value = regs_mem[i][31:0];
      end
    end
    return value;
  endfunction

  // case of the workload, stream 0 only
  task automatic read_case();
    for (int i = 0; i < 80; i++) begin
      params[i] = '0;
    end
    $readmemh(case_file("params.hex"), params);
    if (params[0] != 1 || params[2] != TAPS) begin
      fail($sformatf("case %s: params.hex missing, or made for %0d taps", case_name, params[2]));
      finish_run();
    end
    for (int i = 0; i < REGS_DEPTH; i++) begin
      regs_mem[i] = '1;
    end
    $readmemh(case_file("regs_0.hex"), regs_mem);
    for (int i = 0; i < 128; i++) begin
      slot_mem[i] = '1;
    end
    $readmemh(case_file("slots.hex"), slot_mem);
    if (regs_mem[0] == '1 || slot_mem[0] == '1) begin
      fail($sformatf("case %s: regs_0.hex or slots.hex missing", case_name));
      finish_run();
    end
    lclk_period = params[3] / 1000.0;
    cclk_period = params[4] / 1000.0;
    pclk_period = stream_param(0, 6) / 1000.0;
    u_check0.load(case_file("expected_0.hex"), params[5]);
    u_check0.set_raster(regs_value(PART_H_TOTAL), regs_value(PART_H_ACTIVE), regs_value(PART_H_SYNC),
                        regs_value(PART_V_ACTIVE), regs_value(PART_V_SYNC), regs_value(PART_V_START),
                        regs_value(PART_V_TOTAL), regs_value(PART_BORDER));
    u_link.load_playback(case_file("link.hex"), params[6]);
  endtask

  task automatic apply_resets();
    fork
      begin
        repeat (RESET_CYCLES) @(posedge lclk);
        @(negedge lclk);
        lrst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge cclk);
        @(negedge cclk);
        crst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge pclk[0]);
        @(negedge pclk[0]);
        for (int n = 0; n < 4; n++) begin
          prst_n[n] = 1'b1;
        end
      end
    join
  endtask

  // Outputs 1 to 3 follow the clock-stop sequence: STOP first, then the clock stops and the
  // synthesizer holds its reset low.
  task automatic stop_outputs();
    for (int n = 1; n < 4; n++) begin
      reg_write_word(partition_address(n, PART_CONTROL), 32'h1);
    end
    repeat (4) @(negedge cclk);
    for (int n = 1; n < 4; n++) begin
      pclk_run[n] = 1'b0;
      prst_n[n] = 1'b0;
    end
    repeat (4) @(negedge cclk);
    stopped = 1'b1;
  endtask

  // an ARM written while LINK_RESET reads 1 stays 0
  task automatic wait_link_reset();
    logic [31:0] data;
    for (int i = 0; i < 100; i++) begin
      reg_access(1'b0, REG_LINK_STATUS, '0, data);
      if (!data[0]) begin
        return;
      end
    end
    fail("LINK_RESET never cleared");
  endtask

  // the workload's slot table with every slot of streams 1 to 3 left free, ARM last
  task automatic write_slots();
    logic [15:0] address;
    logic [31:0] data;
    for (int i = 0; i < 128 && slot_mem[i] != '1; i++) begin
      address = slot_mem[i][47:32];
      data = slot_mem[i][31:0];
      if (address >= REG_SLOT_TABLE && address < REG_SLOT_TABLE + 16'h100) begin
        if (data[2:0] == 3'b100) begin
          slots_kept = slots_kept + 1;
        end else begin
          data = '0;
          slots_cleared = slots_cleared + 1;
        end
      end
      reg_write_word(address, data);
    end
  endtask

  task automatic finish_run();
    if (timing_errors != 0) begin
      fail($sformatf("output 0: %0d raster errors", timing_errors));
    end
    if (pixel_errors != 0) begin
      fail($sformatf("output 0: %0d pixel errors after frame lock", pixel_errors));
    end
    if (protocol_errors != 0) begin
      fail($sformatf("%0d register port protocol errors", protocol_errors));
    end
    if (frames_checked == 0) begin
      fail("no output frame was compared");
    end
    $display("%0t register accesses %0d, frames compared %0d, stopped outputs checked low in %0d cclk cycles",
             $time, acks, frames_checked, low_checks);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed, first: %s", failures, first_failure);
    end
    $finish;
  endtask

  initial begin
    longint limit;
    real figure;
    for (int n = 0; n < 4; n++) begin
      pclk_run[n] = 1'b1;
      prst_n[n] = 1'b0;
    end
    slots_kept = 0;
    slots_cleared = 0;
    low_checks = 0;
    case_root = "tests/cases/";
    void'($value$plusargs("case_root=%s", case_root));
    case_name = "workload";
    void'($value$plusargs("case=%s", case_name));

    // the link source and the checker clear their own state at time 0 first
    #1;
    read_case();
    $display("test stopped_outputs, case %s, output 0 running, outputs 1 to 3 stopped", case_name);
    clocks_ready = 1'b1;

    apply_resets();
    reg_expect(REG_ID, '1, ID_VALUE, "ID");
    stop_outputs();
    wait_link_reset();
    write_slots();
    $display("%0t slot table: %0d slots of stream 0 kept, %0d slots of streams 1 to 3 left free", $time, slots_kept, slots_cleared);
    if (slots_kept == 0 || slots_cleared == 0) begin
      fail("the case's slot table does not share the link between stream 0 and the others");
    end

    // output 0 as in the workload run
    for (int i = 0; i < REGS_DEPTH && regs_mem[i] != '1; i++) begin
      reg_write_word(partition_address(0, regs_mem[i][43:32]), regs_mem[i][31:0]);
    end
    reg_write_word(partition_address(0, PART_CONTROL), 32'h3);
    reg_write_word(partition_address(0, PART_CONTROL), 32'h0);
    check_enable = 1'b1;
    repeat (16) @(negedge cclk);
    source_enable = 1'b1;

    // output 0 must show the last source frame
    limit = longint'(params[6]) * 8 + 2000000;
    while (!(locked && shown_frame >= params[5] - 1) && longint'($time) < limit) begin
      repeat (50) @(negedge cclk);
    end
    check_enable = 1'b0;
    if (!(locked && shown_frame >= params[5] - 1)) begin
      fail($sformatf("output 0 did not reach source frame %0d: locked %0b, showing %0d", params[5] - 1, locked, shown_frame));
    end
    if (locked && first_correct > params[7]) begin
      fail($sformatf("output 0 first matched source frame %0d, after frame %0d", first_correct, params[7]));
    end
    figure = de_cycles > 0 ? real'(correct_pixels) / real'(de_cycles) : 0.0;
    $display("output 0: %0d frames checked, %0d correct, source frames %0d to %0d, %0d pixel errors, %.3f pixels per DE cycle",
             frames_checked, frames_correct, first_correct, shown_frame, pixel_errors, figure);

    // sticky flags, and every stopped output still in reset
    reg_expect(REG_LINK_STATUS, 32'h4, 32'h0, "FIFO_OVERFLOW");
    reg_expect(partition_address(0, PART_STATUS), 32'h2E0, params[8] & 32'hE0, "STATUS of output 0");
    for (int n = 1; n < 4; n++) begin
      reg_expect(partition_address(n, PART_CONTROL), 32'h1, 32'h1, $sformatf("STOP of output %0d", n));
      reg_expect(partition_address(n, PART_STATUS), 32'h300, 32'h100, $sformatf("STATUS of stopped output %0d", n));
    end
    finish_run();
  end

  // watchdog
  initial begin
    longint watchdog_ns;
    watchdog_ns = 4000000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(real'(watchdog_ns));
    fail($sformatf("watchdog expired at %0d ns", watchdog_ns));
    finish_run();
  end

endmodule
