  // Partition 1 writes source lines 2 and 3 of the frame whose line 0 the link reset cut as its
  // lines 1 and 2, and its line 3 stays unwritten. With VSTEP 1, VINIT 0, four source lines and the
  // picture filling the active area, picture line 1 is then source line 2. Lines 2 and 3 need line 3
  // of the partition's frame, which never comes, so the read-phase loop holds and both repeat line 1.
  task automatic compare_cut_frame(int frame);
    int width;
    int base;
    int index;
    int pair_count;
    int wrong;
    logic [47:0] expected_pair;

    if (regs_value(1, PART_VSTEP) != 32'h10000 || regs_value(1, PART_VINIT) != 0 || regs_value(1, PART_PIC_POS) != 0 ||
        regs_value(1, PART_SRC_HEIGHT) != 4 || u_check1.v_active != 4 ||
        regs_value(1, PART_PIC_SIZE) != {16'd4, 5'd0, 11'(2 * u_check1.h_active)}) begin
      fail("the lines after a cut line 0 can be compared only with VSTEP 1, VINIT 0 and four source lines filling the active area");
      return;
    end
    width = u_check1.h_active;
    base = (frame % u_check1.frame_files) * 2 * width * u_check1.v_active;
    for (int line = 1; line < 4; line++) begin
      de_starts(1, 1);
      pair_count = 0;
      wrong = 0;
      pixel_falling_edge(1);
      while (out_de[1] && pair_count < width) begin
        index = base + (2 * width + pair_count) * 2;
        expected_pair = {u_check1.expected[index + 1], u_check1.expected[index]};
        if (out_pixel[1] != expected_pair) begin
          if (wrong == 0) begin
            fail($sformatf("output 1 picture line %0d after the cut line 0 of source frame %0d: pair %0d is %h, expected %h from source line 2",
                           line, frame, pair_count, out_pixel[1], expected_pair));
          end
          wrong = wrong + 1;
        end
        pair_count = pair_count + 1;
        pixel_falling_edge(1);
      end
      if (pair_count != width || wrong != 0) begin
        fail($sformatf("output 1 picture line %0d after the cut line 0: %0d of %0d pairs wrong", line, wrong, pair_count));
      end
    end
  endtask
