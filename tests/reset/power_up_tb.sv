// The self-checking testbench from a chosen power-up state of the frame limits and the left window buffer.
module power_up_tb;

  stettler_tb bench ();

  // The frame limits and the left writer's progress are not reset. With last_row at 2045 or more the reset target's
  // window rows from 2045 on lie inside the frame and count as written, so the passes read them as soon as the reset
  // ends. A row slot of 7 names no macro and keeps that pass from reading. In the configuration run the first read is
  // granted one cycle after the reset and the first frame starts three cycles later, so the frozen RTL takes the
  // returns of a pass's third and fourth reads into the first frame.
  string      state;
  logic [1:0] expected_issue = 2'b00;  // passes with a read in the issue stage at the frame start (black, red)
  logic [1:0] expected_grant = 2'b00;  // passes with a read granted in the frame start cycle

  initial begin
    void'($value$plusargs("power_up=%s", state));
    bench.dut.u_config.last_row = 11'h7FF;
    bench.dut.u_config.last_beat = 7'd127;
    bench.dut.u_left_writer.left_row = 11'h7FF;
    bench.dut.u_left_writer.left_beat = 8'hFF;
    bench.dut.u_left_window.g_pass[0].word_low = 9'd0;
    bench.dut.u_left_window.g_pass[1].word_low = 9'd0;
    case (state)
      // Black low read of row 2047 in flight at the frame start
      "black_in_flight": begin
        for (int j = 0; j < 5; j++) begin
          bench.dut.u_left_window.g_pass[0].row_slot[j] = 3'd7;
          bench.dut.u_left_window.g_pass[1].row_slot[j] = 3'(j);
        end
        expected_issue = 2'b10;
      end

      // Red high read of row 2047 in flight at the frame start, from word -1 so that only high words are read
      "red_in_flight": begin
        bench.dut.u_left_window.g_pass[0].word_low = 9'h1FF;
        for (int j = 0; j < 5; j++) begin
          bench.dut.u_left_window.g_pass[0].row_slot[j] = 3'(j);
          bench.dut.u_left_window.g_pass[1].row_slot[j] = 3'd7;
        end
        expected_issue = 2'b01;
      end

      // Black reads of row 2045, the only row inside, held back on macro 0 behind two red reads until the frame start.
      // They return into window row 0, which no pixel of the first row needs, so the frozen RTL passes here too.
      "last_row_2045": begin
        bench.dut.u_config.last_row = 11'd2045;
        for (int j = 0; j < 5; j++) begin
          bench.dut.u_left_window.g_pass[0].row_slot[j] = 3'd0;
          bench.dut.u_left_window.g_pass[1].row_slot[j] = 3'd1;
        end
        expected_issue = 2'b10;
        expected_grant = 2'b10;
      end

      // Black low read of row 2047 granted in the frame start cycle, after a red read took macro 1 the cycle before
      "grant_at_start": begin
        bench.dut.u_left_window.g_pass[0].row_slot = {3'd7, 3'd7, 3'd3, 3'd5, 3'd4};  // window rows 4 to 0
        for (int j = 0; j < 5; j++) begin
          bench.dut.u_left_window.g_pass[1].row_slot[j] = 3'(j);
        end
        expected_grant = 2'b10;
      end

      // Every frame limit and progress counter at its maximum, so the row-above prefetch reads plane macro 0 too. The
      // plane word starts one short of it, since a plane write at the first edge, before the reset, moves it on, and
      // from the last word it would take the plane row to 0.
      "all_high": begin
        for (int j = 0; j < 5; j++) begin
          bench.dut.u_left_window.g_pass[0].row_slot[j] = 3'(j);
          bench.dut.u_left_window.g_pass[1].row_slot[j] = 3'((j + 2) % 6);
        end
        bench.dut.u_config.last_word4 = 8'hFF;
        bench.dut.u_config.last_word16 = 6'h3F;
        bench.dut.u_config.last_column = 11'h7FF;
        bench.dut.u_config.frame_height = 11'h7FF;
        bench.dut.u_config.width_words = 7'h7F;
        bench.dut.u_plane_writer.plane_row = 11'h7FF;
        bench.dut.u_plane_writer.plane_word = 8'hFE;
        bench.dut.u_candidate_select.g_above[0].word_low = 10'd0;
        bench.dut.u_candidate_select.g_above[1].word_low = 10'd0;
        expected_issue = 2'b11;
      end

      default: begin
        $display("BENCH FAIL unknown power-up state %s", state);
        $finish;
      end
    endcase
  end

  // READS AT THE FRAME START
  // Each state rests on the run's timing, so a state whose read misses the frame start fails rather than passing
  // without its hazard.
  logic       frame_started = 1'b0;
  logic [1:0] issued;
  logic [1:0] granted;

  always @(posedge bench.clk) begin
    if (bench.dut.u_config.frame_start && !frame_started) begin
      frame_started = 1'b1;
      issued[1] = |(bench.dut.u_left_window.issue_valid & bench.dut.u_left_window.issue_pass);
      issued[0] = |(bench.dut.u_left_window.issue_valid & ~bench.dut.u_left_window.issue_pass);
      granted = bench.dut.u_left_window.grant;
      if ((issued & expected_issue) != expected_issue || (granted & expected_grant) != expected_grant)
        bench.fail($sformatf("power-up state %s: reads issued %b and granted %b at the frame start, not %b and %b",
                             state, issued, granted, expected_issue, expected_grant));
    end
  end

  // PLANE READS ACROSS THE FRAME START
  // The row-above prefetch reads a plane macro with three cycles from grant to return. In all_high a read is granted in
  // one of the three cycles up to the frame start, and its return, if it arrives, belongs to no read of the frame.
  logic       plane_frame_seen = 1'b0;
  logic [2:0] plane_pre_grant = 3'b000;  // bit k: a plane read granted k + 1 cycles ago, at or before the frame start

  always @(negedge bench.clk) begin
    if (plane_frame_seen && (|bench.dut.above_return) && plane_pre_grant[2])
      bench.fail($sformatf("power-up state %s: a plane read granted before the first frame start returned after it",
                           state));
    if (bench.dut.u_config.frame_start && !plane_frame_seen) begin
      plane_frame_seen = 1'b1;
      if (state == "all_high" && !((|bench.dut.above_grant) || (|plane_pre_grant[1:0])))
        bench.fail("power-up state all_high: no plane read granted in the three cycles up to the frame start");
      plane_pre_grant = {plane_pre_grant[1:0], |bench.dut.above_grant};
    end else begin
      plane_pre_grant = {plane_pre_grant[1:0], !plane_frame_seen && (|bench.dut.above_grant)};
    end
  end

endmodule
