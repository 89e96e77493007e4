// Fill and drain of each frame, counted in rising edges of clk.
module fill_monitor;
  int   edge_count = 0;
  logic waiting = 1'b1;
  int   width = 0;
  int   height = 0;
  int   frame = 0;
  int   config_edge = -1;
  int   first_right_edge = -1;
  int   first_issue_edge = -1;
  int   first_issue_last_edge = -1;
  int   last_issue_last_edge = -1;
  int   issue_last_count = 0;
  int   result_count = 0;
  int   right_before_issue = 0;
  int   right_stored_before_issue = 0;
  int   left_before_issue = 0;
  int   plane_before_issue = 0;
  int   right_invalid_cycles = 0;
  logic right_started = 1'b0;
  int   right_edges [$];
  int   first_raise_edge = -1;
  int   last_raise_edge = -1;

  // Values seen between edges name the edge that raised them
  always @(negedge stettler_tb.clk) begin
    if (!waiting && stettler_tb.evt_issue_last) begin
      if (first_raise_edge < 0) first_raise_edge = edge_count;
      last_raise_edge = edge_count;
    end
  end

  always @(posedge stettler_tb.clk) begin
    logic right_fire;
    edge_count++;
    right_fire = stettler_tb.s_right_tvalid && stettler_tb.s_right_tready;

    if (!stettler_tb.rst_n) begin
      waiting = 1'b1;
    end else if (waiting) begin
      if (stettler_tb.s_plane_tvalid && stettler_tb.s_plane_tready && stettler_tb.s_plane_tuser[0]) begin
        waiting = 1'b0;
        width = 16 * int'(stettler_tb.s_plane_tdata[38:32]);
        if (width < 64) width = 64;
        if (width > 1024) width = 1024;
        height = int'(stettler_tb.s_plane_tdata[49:39]);
        if (height < 8) height = 8;
        if (height > 1024) height = 1024;
        config_edge = edge_count;
        first_right_edge = -1;
        first_issue_edge = -1;
        first_raise_edge = -1;
        last_raise_edge = -1;
        first_issue_last_edge = -1;
        last_issue_last_edge = -1;
        issue_last_count = 0;
        result_count = 0;
        right_before_issue = 0;
        right_stored_before_issue = 0;
        left_before_issue = 0;
        plane_before_issue = 0;
        right_invalid_cycles = 0;
        right_started = 1'b0;
        right_edges.delete();
      end
    end else begin
      // FILL
      if (first_issue_edge < 0) begin
        if (stettler_tb.dut.issue_valid) begin
          first_issue_edge = edge_count;
        end else begin
          if (!stettler_tb.s_right_tvalid) right_invalid_cycles++;
          if (right_fire) begin
            right_before_issue++;
            if (stettler_tb.s_right_tuser) right_started = 1'b1;
            if (right_started) begin
              right_stored_before_issue++;
              right_edges.push_back(edge_count);
            end
            if (first_right_edge < 0) first_right_edge = edge_count;
          end
          if (stettler_tb.s_left_tvalid && stettler_tb.s_left_tready) left_before_issue++;
          if (stettler_tb.s_plane_tvalid && stettler_tb.s_plane_tready) plane_before_issue++;
        end
      end

      // ISSUE
      if (stettler_tb.evt_issue_last) begin
        if (first_issue_last_edge < 0) first_issue_last_edge = edge_count;
        last_issue_last_edge = edge_count;
        issue_last_count++;
      end

      // DRAIN
      if (stettler_tb.m_disp_tvalid && stettler_tb.m_disp_tready) begin
        result_count++;
        if (result_count == width * height) begin
          $display("FILL frame %0d size %0d x %0d", frame, width, height);
          $display("FILL configuration edge %0d, first s_right handshake %0d, first issue %0d, first evt_issue_last %0d",
                   config_edge, first_right_edge, first_issue_edge, first_issue_last_edge);
          $display("FILL a: configuration to first evt_issue_last %0d cycles (to first issue %0d)",
                   first_issue_last_edge - config_edge, first_issue_edge - config_edge);
          $display("FILL before the first issue: s_right %0d handshakes (%0d stored), s_left %0d, s_plane %0d, s_right_tvalid low in %0d cycles",
                   right_before_issue, right_stored_before_issue, left_before_issue, plane_before_issue,
                   right_invalid_cycles);
          $display("FILL s_right rate: %0.4f beats per cycle from the configuration edge to the first issue",
                   real'(right_before_issue) / real'(first_issue_edge - config_edge));
          if (right_edges.size() > 1)
            $display("FILL s_right rate: %0.4f beats per cycle from the first stored beat to the last before the issue (%0d beats over %0d cycles)",
                     real'(right_edges.size() - 1) / real'(right_edges[$] - right_edges[0]),
                     right_edges.size() - 1, right_edges[$] - right_edges[0]);
          if (right_edges.size() > 20) begin
            string line = "";
            for (int n = 0; n < 20; n++) line = {line, $sformatf(" %0d", right_edges[n] - config_edge)};
            $display("FILL first stored s_right handshakes after the configuration edge:%s", line);
          end
          $display("FILL b: last evt_issue_last %0d to last result %0d: %0d cycles (tlast %b, %0d evt_issue_last pulses)",
                   last_issue_last_edge, edge_count, edge_count - last_issue_last_edge, stettler_tb.m_disp_tlast,
                   issue_last_count);
          $display("FILL fill and drain: %0d cycles, frame %0d cycles from configuration to last result",
                   first_issue_last_edge - config_edge + edge_count - last_issue_last_edge, edge_count - config_edge);
          $display("FILL edges that raise evt_issue_last: first %0d (%0d after the configuration edge), last %0d (%0d before the last result)",
                   first_raise_edge, first_raise_edge - config_edge, last_raise_edge, edge_count - last_raise_edge);
          frame++;
          waiting = 1'b1;
        end
      end
    end
  end
endmodule

bind stettler_tb fill_monitor u_fill_monitor ();
