module late_join_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MEMBERS = vcat_pkg::MEMBERS;
  localparam int LANES = 16;
  localparam int SHOWN = 40;                   // unknowns printed in full

  // The directed run of the sign-off bench gives the stimulus and its own checks.
  vcat_tb bench ();

  wire core_clk = bench.core_clk;
  wire pclk = bench.pclk;

  // ARMING
  // Unknowns count from the first edge at which both synchronized resets are released.
  bit   armed = 1'b0;
  real  armed_ns = 0.0;

  always @(posedge core_clk)
    if (!armed && bench.dut.core_rst === 1'b0 && bench.dut.apb_rst === 1'b0) begin
      armed = 1'b1;
      armed_ns = $realtime;
      $display("LATEJOIN resets released, checks armed at %0.3f ns", armed_ns);
    end

  // UNKNOWN LOG
  string names[$];
  real   first_ns[string];
  int    hits[string];
  int    shown = 0;

  function automatic void unknown(input string name, input string value);
    if (!first_ns.exists(name)) begin
      first_ns[name] = $realtime;
      hits[name] = 0;
      names.push_back(name);
      if (shown < SHOWN)
        $display("LATEJOIN unknown %s = %s first at %0.3f ns", name, value, $realtime);
      shown++;
    end
    hits[name]++;
  endfunction

  `define WATCH(clock, name, value, when) \
    always @(posedge clock) \
      if (armed && ((when) === 1'b1) && $isunknown(value)) \
        unknown(name, $sformatf("%b", value));

  // PORTS
  `WATCH(core_clk, "dout_valid", bench.dout_valid, 1'b1)
  `WATCH(core_clk, "dout_sof", bench.dout_sof, bench.dout_valid)
  `WATCH(core_clk, "dout_data", bench.dout_data, bench.dout_valid)
  `WATCH(core_clk, "stat_valid", bench.stat_valid, 1'b1)
  `WATCH(core_clk, "stat_rs_ack", bench.stat_rs_ack, 1'b1)
  `WATCH(core_clk, "stat_mst", bench.stat_mst, 1'b1)
  `WATCH(core_clk, "scan_out", bench.scan_out, 1'b1)
  `WATCH(pclk, "apb_pready", bench.apb_pready, bench.apb_psel)
  `WATCH(pclk, "apb_pslverr", bench.apb_pslverr, bench.apb_psel && bench.apb_penable && bench.apb_pready)
  `WATCH(pclk, "apb_prdata", bench.apb_prdata,
         bench.apb_psel && bench.apb_penable && bench.apb_pready && !bench.apb_pwrite)
  `WATCH(pclk, "apb_irq", bench.apb_irq, 1'b1)

  // ALIGNMENT DECISIONS
  `WATCH(core_clk, "align.member_ok", bench.dut.u_align.member_ok, 1'b1)
  `WATCH(core_clk, "align.member_present", bench.dut.u_align.member_present, 1'b1)
  `WATCH(core_clk, "align.member_failed", bench.dut.u_align.member_failed, 1'b1)
  `WATCH(core_clk, "align.member_held", bench.dut.u_align.member_held, 1'b1)
  `WATCH(core_clk, "align.member_mfi_ok", bench.dut.u_align.member_mfi_ok, 1'b1)
  `WATCH(core_clk, "align.tracked", bench.dut.u_align.tracked, 1'b1)
  `WATCH(core_clk, "align.holding", bench.dut.u_align.holding, 1'b1)
  `WATCH(core_clk, "align.fail_now", bench.dut.u_align.fail_now, 1'b1)
  `WATCH(core_clk, "align.start_found", bench.dut.u_align.start_found, 1'b1)
  `WATCH(core_clk, "align.state", bench.dut.u_align.state, 1'b1)
  `WATCH(core_clk, "align.all_started", bench.dut.u_align.all_started, 1'b1)
  `WATCH(core_clk, "align.any_overrun", bench.dut.u_align.any_overrun, 1'b1)
  `WATCH(core_clk, "align.frame_starting", bench.dut.u_align.frame_starting, 1'b1)
  `WATCH(core_clk, "align.release_pulse", bench.dut.u_align.release_pulse, 1'b1)
  `WATCH(core_clk, "align.stream_abort", bench.dut.u_align.stream_abort, 1'b1)
  `WATCH(core_clk, "align.rd_mfi", bench.dut.u_align.rd_mfi, 1'b1)
  `WATCH(core_clk, "align.target_mfi", bench.dut.u_align.target_mfi, 1'b1)
  `WATCH(core_clk, "align.window_ready", bench.dut.u_align.window_ready, 1'b1)
  `WATCH(core_clk, "align.chosen_valid", bench.dut.u_align.chosen_valid, 1'b1)
  `WATCH(core_clk, "align.chosen_index", bench.dut.u_align.chosen_index, bench.dut.u_align.chosen_valid)
  `WATCH(core_clk, "align.ev_delay", bench.dut.u_align.ev_delay, 1'b1)
  `WATCH(core_clk, "align.ev_loa", bench.dut.u_align.ev_loa, 1'b1)
  `WATCH(core_clk, "align.ev_mfi", bench.dut.u_align.ev_mfi, 1'b1)
  `WATCH(core_clk, "align.ev_fail", bench.dut.u_align.ev_fail, 1'b1)

  // LCAS AND SWAP DECISIONS
  `WATCH(core_clk, "lcas.valid", bench.dut.lcas_valid, 1'b1)
  `WATCH(core_clk, "lcas.mask", bench.dut.lcas_mask, bench.dut.lcas_valid)
  `WATCH(core_clk, "lcas.map", bench.dut.lcas_map, bench.dut.lcas_valid)
  `WATCH(core_clk, "swap.active_mask", bench.dut.active_mask, 1'b1)
  `WATCH(core_clk, "swap.active_count", bench.dut.active_count, 1'b1)
  `WATCH(core_clk, "swap.upcoming_mask", bench.dut.upcoming_mask, 1'b1)
  `WATCH(core_clk, "swap.map_epoch", bench.dut.map_epoch, 1'b1)

  // CROSSBAR DECISIONS
  `WATCH(core_clk, "crossbar.all_ready", bench.dut.u_crossbar.all_ready, bench.dut.u_crossbar.in_frame)
  `WATCH(core_clk, "crossbar.decide", bench.dut.u_crossbar.decide, 1'b1)
  `WATCH(core_clk, "crossbar.advance", bench.dut.advance, 1'b1)
  `WATCH(core_clk, "crossbar.width_code", bench.dut.width_code, 1'b1)
  `WATCH(core_clk, "crossbar.read_hold", bench.dut.read_hold, 1'b1)
  `WATCH(core_clk, "crossbar.frame_done", bench.dut.frame_done, 1'b1)
  `WATCH(core_clk, "crossbar.stream_waiting", bench.dut.stream_waiting, 1'b1)
  `WATCH(core_clk, "crossbar.write_3", bench.dut.u_crossbar.write_3, 1'b1)
  `WATCH(core_clk, "crossbar.word_valid", bench.dut.word_valid, 1'b1)

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    `WATCH(core_clk, $sformatf("crossbar.select_3[%0d]", lane), bench.dut.u_crossbar.select_3[lane],
           bench.dut.u_crossbar.write_3[lane])
  end

  // A word is written one or two cycles after it arrives, so the count may trail by two. An
  // unknown write enable makes the count skip words while it stays known.
  string miscounted[$];

  function automatic bit count_matches(input int arrivals, input logic [8:0] written);
    logic [8:0] behind;
    behind = 9'(arrivals) - written;
    return behind <= 9'd2;
  endfunction

  function automatic void miscount(input string name, input int arrivals, input logic [8:0] written);
    miscounted.push_back(name);
    $display("LATEJOIN miscount %s = %0d after %0d words, first at %0.3f ns", name, written, arrivals, $realtime);
  endfunction

  // SLICES
  // The ready, next_ready and overrun flags are decisions and must stay known. The state behind
  // them is only logged: which bits are unknown, and when they last turn known.
  localparam int STATES = 9;
  localparam string STATE_NAMES [STATES] = '{"read_pointer", "written", "fill", "sram_enable", "sram_write",
                                              "returning", "current_valid", "next_valid", "filler"};

  real enabled_ns [MEMBERS];
  real reloaded_ns [MEMBERS];                  // first reload with the frame start on record
  real cleared_ns [MEMBERS][STATES];
  bit  unknown_at_enable [MEMBERS][STATES];

  for (genvar m = 0; m < MEMBERS; m++) begin : g_slice
    wire [STATES-1:0] state_unknown = {
      $isunknown(bench.dut.g_member[m].u_slice.filler),
      $isunknown(bench.dut.g_member[m].u_slice.next_valid),
      $isunknown(bench.dut.g_member[m].u_slice.current_valid),
      $isunknown(bench.dut.g_member[m].u_slice.returning),
      $isunknown(bench.dut.g_member[m].u_slice.sram_write),
      $isunknown(bench.dut.g_member[m].u_slice.sram_enable),
      $isunknown(bench.dut.g_member[m].u_slice.fill),
      $isunknown(bench.dut.g_member[m].u_slice.written),
      $isunknown(bench.dut.g_member[m].u_slice.read_pointer)};
    logic [STATES-1:0] state_before = '0;
    bit enabled_before = 1'b0;

    `WATCH(core_clk, $sformatf("slice[%0d].ready", m), bench.dut.g_member[m].u_slice.ready, 1'b1)
    `WATCH(core_clk, $sformatf("slice[%0d].next_ready", m), bench.dut.g_member[m].u_slice.next_ready, 1'b1)
    `WATCH(core_clk, $sformatf("slice[%0d].overrun", m), bench.dut.g_member[m].u_slice.overrun, 1'b1)
    `WATCH(core_clk, $sformatf("slice[%0d].head", m), bench.dut.g_member[m].u_slice.head,
           bench.dut.active_mask[m] && bench.dut.u_crossbar.fire_2)

    // write count against the words that reached the slice
    int arrivals = 0;
    bit count_shown = 1'b0;

    always @(posedge core_clk) begin
      if (bench.dut.core_rst !== 1'b0) begin
        arrivals = 0;
      end else if (armed) begin
        if (bench.dut.g_member[m].u_slice.second_half === 1'b1)
          arrivals++;
        if (!$isunknown(bench.dut.g_member[m].u_slice.written)
            && !count_matches(arrivals, bench.dut.g_member[m].u_slice.written) && !count_shown) begin
          count_shown = 1'b1;
          miscount($sformatf("slice[%0d].written", m), arrivals, bench.dut.g_member[m].u_slice.written);
        end
      end
    end

    initial begin
      enabled_ns[m] = -1.0;
      reloaded_ns[m] = -1.0;
      for (int s = 0; s < STATES; s++)
        cleared_ns[m][s] = -1.0;
    end

    always @(posedge core_clk) begin
      if (armed) begin
        for (int s = 0; s < STATES; s++)
          if (state_before[s] && !state_unknown[s])
            cleared_ns[m][s] = $realtime;
        if (reloaded_ns[m] < 0.0 && bench.dut.release_pulse && bench.dut.start_found[m]
            && bench.dut.member_en[m])
          reloaded_ns[m] = $realtime;
        if (bench.dut.member_en[m] === 1'b1 && !enabled_before && $realtime > armed_ns + 100.0) begin
          enabled_ns[m] = $realtime;
          reloaded_ns[m] = -1.0;
          $display("LATEJOIN member %0d enabled at %0.3f ns, slice state unknown: %s", m, $realtime,
                   state_list(state_unknown));
          for (int s = 0; s < STATES; s++)
            unknown_at_enable[m][s] = state_unknown[s];
        end
        enabled_before = bench.dut.member_en[m] === 1'b1;
      end
      state_before = state_unknown;
    end
  end

  function automatic string state_list(input logic [STATES-1:0] bits);
    string text;
    text = "";
    for (int s = 0; s < STATES; s++)
      if (bits[s])
        text = {text, (text == "") ? "" : " ", STATE_NAMES[s]};
    return (text == "") ? "none" : text;
  endfunction

  // BAD INPUT
  // With +bad_fill=M an unknown is forced onto the write count of slice M for 20 cycles,
  // 2,000 cycles after the first reload that found its frame start.
  int bad_member = -1;

  initial begin
    if ($value$plusargs("bad_fill=%d", bad_member)) begin
      $display("LATEJOIN bad input: unknown write count in slice %0d", bad_member);
      wait (armed);
      wait (bench.dut.release_pulse === 1'b1 && bench.dut.start_found[bad_member] === 1'b1
            && bench.dut.active_mask[bad_member] === 1'b1);
      repeat (2000) @(posedge core_clk);
      $display("LATEJOIN bad input forced at %0.3f ns", $realtime);
      force_written(bad_member);
      repeat (20) @(posedge core_clk);
      release_written(bad_member);
    end
  end

  for (genvar m = 0; m < MEMBERS; m++) begin : g_bad
    event force_now;
    event release_now;
    always @(force_now) force bench.dut.g_member[m].u_slice.written = 'x;
    always @(release_now) release bench.dut.g_member[m].u_slice.written;
  end

  task automatic force_written(input int m);
    case (m)
      0: -> g_bad[0].force_now;
      1: -> g_bad[1].force_now;
      2: -> g_bad[2].force_now;
      3: -> g_bad[3].force_now;
      4: -> g_bad[4].force_now;
      5: -> g_bad[5].force_now;
      default: $fatal(1, "LATEJOIN FAIL: no bad input for slice %0d", m);
    endcase
  endtask

  task automatic release_written(input int m);
    case (m)
      0: -> g_bad[0].release_now;
      1: -> g_bad[1].release_now;
      2: -> g_bad[2].release_now;
      3: -> g_bad[3].release_now;
      4: -> g_bad[4].release_now;
      5: -> g_bad[5].release_now;
      default: ;
    endcase
  endtask

  // SUMMARY
  final begin
    $display("LATEJOIN slice state, first reload with the frame start on record, and last time each bit turned known");
    for (int m = 0; m < MEMBERS; m++) begin
      string row;
      row = $sformatf("LATEJOIN slice %0d: enabled %s, reloaded %s;", m, time_text(enabled_ns[m]),
                      time_text(reloaded_ns[m]));
      for (int s = 0; s < STATES; s++)
        if (cleared_ns[m][s] >= 0.0 || unknown_at_enable[m][s])
          row = {row, $sformatf(" %s%s known %s", STATE_NAMES[s], unknown_at_enable[m][s] ? " (X at enable)" : "",
                                time_text(cleared_ns[m][s]))};
      $display("%s", row);
    end
    foreach (names[i])
      $display("LATEJOIN unknown %s: first at %0.3f ns, %0d sampled edges", names[i], first_ns[names[i]],
               hits[names[i]]);
    if (!armed)
      $display("LATEJOIN FAIL: the resets were never released");
    else if (names.size() != 0 || miscounted.size() != 0)
      $display("LATEJOIN FAIL: %0d checked signals unknown, %0d write counts wrong", names.size(), miscounted.size());
    else
      $display("LATEJOIN PASS: no checked signal unknown from %0.3f to %0.3f ns", armed_ns, $realtime);
  end

  function automatic string time_text(input real at_ns);
    return (at_ns < 0.0) ? "never" : $sformatf("%0.3f ns", at_ns);
  endfunction

endmodule
