// Frame-start records, MFI checks, member failure, the delay check and the read frame sequence.
module vcat_align #(
  parameter int MEMBERS = vcat_pkg::MEMBERS
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic [MEMBERS-1:0]     member_en,
  input  logic [8:0]             delay_limit,

  input  logic                   beat_valid,
  input  logic [3:0]             beat_member,
  input  logic                   beat_sof,
  input  logic [8:0]             beat_address,
  input  logic [9*MEMBERS-1:0]   write_pointer,

  input  logic                   rec_valid,
  input  logic [3:0]             rec_member,
  input  logic [7:0]             rec_mfas,
  input  logic                   rec_defect,

  input  logic [MEMBERS-1:0]     slice_ready,
  input  logic [MEMBERS-1:0]     next_ready,
  input  logic [MEMBERS-1:0]     overrun,
  input  logic [MEMBERS-1:0]     word_arrived,
  input  logic [MEMBERS-1:0]     payload_ctrl,     // accepted CTRL is FIXED, NORM or EOS
  input  logic [MEMBERS-1:0]     packet_live,      // a packet is in progress from its first record
  input  logic [MEMBERS-1:0]     packet_idle,      // its CTRL is not FIXED, NORM or EOS, or it was rejected

  input  logic [MEMBERS-1:0]     active_mask,
  input  logic [MEMBERS-1:0]     upcoming_mask,    // map of the frame that starts next
  input  logic [MEMBERS-1:0]     staged_mask,      // map taken for the released frame
  input  logic [MEMBERS-1:0]     read_mask,        // map of the frame that the sequencer reads
  input  logic [MEMBERS-1:0]     slice_filler,
  input  logic                   frame_done,       // every decision of the read frame is made
  input  logic                   near_end,         // at most three decisions of the frame are left
  input  logic                   seamless,         // the staged frame can follow with no reload
  input  logic                   frame_begin,      // first decision of the released frame
  input  logic                   stream_waiting,   // a decision waited for a slice

  output logic                   frame_starting,   // the next read frame is decided
  output logic [7:0]             next_mfi,         // MFI of the read frame that starts next
  output logic                   release_pulse,    // the next read frame may start
  output logic [MEMBERS-1:0]     reload,           // slices that read the released frame from its start
  output logic                   map_switch,       // the lanes take the map of the started frame
  output logic                   read_frame_start, // the started frame is the read frame from now on
  output logic                   stream_abort,
  output logic [7:0]             rd_mfi,
  output logic                   aligned,

  output logic [9*MEMBERS-1:0]   start_address,
  output logic [MEMBERS-1:0]     start_found,

  output logic [MEMBERS-1:0]     member_ok,
  output logic [MEMBERS-1:0]     member_present,   // enabled, not failed and MFI confirmed, held out or not
  output logic [2*MEMBERS:0]     window_basis,     // what the window search's choice depends on
  output logic [MEMBERS-1:0]     member_failed,
  output logic [MEMBERS-1:0]     member_held,
  output logic [MEMBERS-1:0]     member_mfi_ok,
  output logic [9*MEMBERS-1:0]   member_delay,

  output logic                   ev_delay,
  output logic                   ev_loa,
  output logic                   ev_mfi,
  output logic                   ev_fail
);

  import vcat_pkg::*;

  localparam int SCAN_SLOTS = MEMBERS + 1;        // the last slot measures the read frame itself
  localparam int LEAD_MAX = 2047;
  localparam logic [17:0] SPAN = 18'(MFI_SPAN);
  localparam logic [17:0] HALF_SPAN = 18'(MFI_SPAN / 2);

  // FRAME STARTS
  // Each frame start is labelled with the MFI that the frame must carry and confirmed later by
  // its own record. Two records per member cover every frame that the read side can still need.
  logic [MEMBERS-1:0]      sof_hit;
  logic [MEMBERS-1:0]      rec_hit;
  logic [MEMBERS-1:0][7:0] expected_mfi;
  logic [MEMBERS-1:0]      has_mfi;
  logic [MEMBERS-1:0]      newest_valid;
  logic [MEMBERS-1:0][7:0] newest_mfi;
  logic [MEMBERS-1:0][8:0] newest_address;
  logic [MEMBERS-1:0]      older_valid;
  logic [MEMBERS-1:0][7:0] older_mfi;
  logic [MEMBERS-1:0][8:0] older_address;
  logic [MEMBERS-1:0][1:0] confirmations;
  logic [MEMBERS-1:0]      strict;             // two confirmations needed after an error
  logic [MEMBERS-1:0][1:0] good_records;
  logic [MEMBERS-1:0]      failed;
  logic [MEMBERS-1:0]      held;
  logic [MEMBERS-1:0]      mfi_ok;
  logic [MEMBERS-1:0]      fail_now;
  logic [MEMBERS-1:0]      mismatch;
  logic [MEMBERS-1:0]      recover;
  logic [MEMBERS-1:0]      stall_fail;
  logic [MEMBERS-1:0]      sof_fail;
  logic [MEMBERS-1:0]      label_valid;
  logic [MEMBERS-1:0][7:0] label_mfi;

  // A record can reach this point in the same cycle as the frame start that it belongs to,
  // since beats pass one more register in ingress. It is then checked against the new label.
  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      sof_hit[m] = beat_valid && beat_sof && (beat_member == 4'(m));
      rec_hit[m] = rec_valid && (rec_member == 4'(m)) && member_en[m];
      label_valid[m] = sof_hit[m] ? has_mfi[m] : newest_valid[m];
      label_mfi[m] = sof_hit[m] ? expected_mfi[m] : newest_mfi[m];
      mismatch[m] = rec_hit[m] && has_mfi[m] && !(label_valid[m] && (label_mfi[m] == rec_mfas));
      recover[m] = failed[m] && rec_hit[m] && !mismatch[m] && has_mfi[m] && !rec_defect
                   && (good_records[m] == 2'd1);
      fail_now[m] = member_en[m] && !failed[m]
                    && ((rec_hit[m] && rec_defect) || stall_fail[m] || sof_fail[m]);
      mfi_ok[m] = has_mfi[m] && newest_valid[m] && (confirmations[m] >= (strict[m] ? 2'd2 : 2'd1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      has_mfi <= '0;
      expected_mfi <= '0;
      newest_valid <= '0;
      newest_mfi <= '0;
      newest_address <= '0;
      older_valid <= '0;
      older_mfi <= '0;
      older_address <= '0;
      confirmations <= '0;
      strict <= '0;
      good_records <= '0;
      failed <= '0;
    end else begin
      for (int m = 0; m < MEMBERS; m++) begin
        if (!member_en[m] || fail_now[m]) begin
          has_mfi[m] <= 1'b0;
          confirmations[m] <= '0;
          strict[m] <= member_en[m];
          good_records[m] <= '0;
          failed[m] <= member_en[m];
          if (!member_en[m]) begin
            newest_valid[m] <= 1'b0;
            older_valid[m] <= 1'b0;
          end
        end else begin
          if (sof_hit[m]) begin
            older_valid[m] <= newest_valid[m];
            older_mfi[m] <= newest_mfi[m];
            older_address[m] <= newest_address[m];
            newest_valid[m] <= has_mfi[m];
            newest_mfi[m] <= expected_mfi[m];
            newest_address[m] <= beat_address;
            expected_mfi[m] <= expected_mfi[m] + 8'd1;
          end
          if (rec_hit[m]) begin
            expected_mfi[m] <= rec_mfas + 8'd1;
            if (!has_mfi[m]) begin
              has_mfi[m] <= 1'b1;
              confirmations[m] <= '0;
              good_records[m] <= '0;
            end else if (mismatch[m]) begin
              newest_mfi[m] <= rec_mfas;
              confirmations[m] <= '0;
              strict[m] <= 1'b1;
              good_records[m] <= '0;
            end else begin
              if (confirmations[m] != 2'd2) begin
                confirmations[m] <= confirmations[m] + 2'd1;
              end
              if (rec_defect) begin
                good_records[m] <= '0;
              end else if (good_records[m] != 2'd2) begin
                good_records[m] <= good_records[m] + 2'd1;
              end
            end
          end
          if (recover[m]) begin
            failed[m] <= 1'b0;
          end
        end
      end
    end
  end

  // RECORD ARRIVAL
  // A read frame may start only once the LCAS unit has turned the previous frame's records into
  // a map. From the last record of a packet it takes up to 8 cycles to next_valid, and swap
  // control 2 more to show the map in upcoming_mask. We wait 24, which leaves 14 cycles of margin
  // and stays well below the 64 cycles by which a record leads the end of its frame.
  localparam int RECORD_SETTLE = 24;

  logic [MEMBERS-1:0]      record_seen;      // the record of the newest frame has arrived
  logic [MEMBERS-1:0][4:0] record_age;
  logic [MEMBERS-1:0]      record_in;        // the record before target_mfi has settled
  logic [7:0]              target_mfi;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_seen <= '0;
      record_age <= '0;
      record_in <= '0;
    end else begin
      for (int m = 0; m < MEMBERS; m++) begin
        logic [7:0] frames_on;
        frames_on = newest_mfi[m] - target_mfi + 8'd1;
        if (rec_hit[m]) begin
          record_seen[m] <= 1'b1;
        end else if (sof_hit[m]) begin
          record_seen[m] <= 1'b0;
        end
        if (rec_hit[m]) begin
          record_age[m] <= 5'(RECORD_SETTLE);
        end else if (record_age[m] != 5'd0) begin
          record_age[m] <= record_age[m] - 5'd1;
        end
        record_in[m] <= newest_valid[m]
                        && (((frames_on == 8'd0) && record_seen[m] && (record_age[m] == 5'd0))
                            || ((frames_on != 8'd0) && !frames_on[7]));
      end
    end
  end

  // FAILURE TIMERS
  // An active member holds up the stream when a decision waits for its slice, or when the
  // next frame waits for its first word. Any word that arrives restarts the count, so a member
  // that is only late never fails. A member that is about to join is not counted.
  localparam int SOF_BITS = $clog2(SOF_TIMEOUT);
  localparam int STALL_BITS = $clog2(STALL_LIMIT);

  logic [MEMBERS-1:0][SOF_BITS-1:0]   sof_timer;
  logic [MEMBERS-1:0][STALL_BITS-1:0] stall_timer;
  logic [MEMBERS-1:0]                 holding;
  logic                               boundary_waiting;
  logic [MEMBERS-1:0]                 wait_set;

  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      holding[m] = (stream_waiting && active_mask[m] && !slice_ready[m])
                   || (boundary_waiting && active_mask[m] && wait_set[m] && !next_ready[m]
                       && upcoming_mask[m]);
      stall_fail[m] = holding[m] && !word_arrived[m] && (stall_timer[m] == STALL_BITS'(STALL_LIMIT - 1));
      sof_fail[m] = !sof_hit[m] && (sof_timer[m] == SOF_BITS'(SOF_TIMEOUT - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sof_timer <= '0;
      stall_timer <= '0;
    end else begin
      for (int m = 0; m < MEMBERS; m++) begin
        if (!member_en[m] || sof_hit[m] || sof_fail[m]) begin
          sof_timer[m] <= '0;
        end else if (!failed[m]) begin
          sof_timer[m] <= sof_timer[m] + 1'b1;
        end
        if (!holding[m] || word_arrived[m] || stall_fail[m]) begin
          stall_timer[m] <= '0;
        end else begin
          stall_timer[m] <= stall_timer[m] + 1'b1;
        end
      end
    end
  end

  // PADDED VIEWS
  // The scan indexes run past the last member, so every array that they read is padded to
  // sixteen entries and the extra entries read as zero.
  logic [15:0]      valid_view;
  logic [15:0][7:0] mfi_view;
  logic [15:0][8:0] pointer_view;
  logic [15:0][8:0] address_view;
  logic [15:0]      candidate_view;
  logic [15:0]      group_view;
  logic [15:0]      held_view;
  logic [15:0]      window_view;
  logic [MEMBERS-1:0] candidate;
  logic [MEMBERS-1:0] group;
  logic [MEMBERS-1:0] window_set;        // members that the window search counts
  logic [MEMBERS-1:0] window_payload;    // payload CTRL accepted or a packet of the period open
  logic               payload_counted;   // only payload members count
  logic [MEMBERS-1:0] payload_1;
  logic [MEMBERS-1:0] payload_2;
  logic [MEMBERS-1:0] packet_open;
  logic               close_seen;
  logic [3:0]         close_period;      // packet period of the latest payload CTRL accepted
  logic               kept_scan;         // the pair measures the kept members, as no member is active

  always_comb begin
    valid_view = '0;
    mfi_view = '0;
    pointer_view = '0;
    address_view = '0;
    candidate_view = '0;
    group_view = '0;
    held_view = '0;
    window_view = '0;
    for (int m = 0; m < MEMBERS; m++) begin
      valid_view[m] = newest_valid[m];
      mfi_view[m] = newest_mfi[m];
      pointer_view[m] = write_pointer[9*m +: 9];
      address_view[m] = newest_address[m];
      candidate_view[m] = candidate[m];
      group_view[m] = group[m];
      held_view[m] = held[m];
      window_view[m] = window_set[m];
    end
  end

  // POSITION SCAN
  // One member a cycle, its write position 476 MFI + words is taken against a common reference
  // and folded into a signed lead, so that frames of different MFI compare without aliasing.
  // Scans alternate: a measuring scan finds the range of the group, and the next scan, under
  // the same reference, judges each member against it.
  logic [3:0]         scan_index;
  logic               scan_phase;         // 0 measures, 1 judges
  logic               phase_1;
  logic               phase_2;
  logic               phase_3;
  logic               phase_4;
  logic               phase_5;
  logic [3:0]         index_1;
  logic [3:0]         index_2;
  logic [3:0]         index_3;
  logic [3:0]         index_4;
  logic [3:0]         index_5;
  logic               valid_1;
  logic               valid_2;
  logic               valid_3;
  logic               valid_4;
  logic               valid_5;
  logic [7:0]         mfi_1;
  logic [8:0]         words_1;
  logic [16:0]        partial_2;
  logic signed [11:0] offset_2;
  logic [16:0]        position_3;
  logic signed [17:0] difference_4;
  logic signed [11:0] lead_5;
  logic               clamped_5;          // the lead lies beyond LEAD_MAX and says only its side
  logic [16:0]        reference;
  logic [16:0]        reference_next;
  logic               reference_taken;
  logic               reference_loose;    // taken from a held-out member, for want of another
  logic [3:0]         reference_next_slot;
  logic [3:0]         reference_slot;
  logic               reference_member;   // the reference is a member's position, not the read frame
  logic               read_reference;     // the next reference is the read frame's position
  logic               was_aligned;
  logic               read_sampled_1;     // rd_mfi already holds the common frame
  logic               read_sampled_2;
  logic               read_sampled_3;
  logic signed [17:0] folded;
  logic               scan_restart;

  // A read frame changes the map only at its start. The scan pair starts again with a measuring scan
  // there, and after a loss of alignment, so that no pair measures one map and judges another. Slots
  // already in the pipeline are dropped by an index that names no slot.
  localparam logic [3:0] NO_SLOT = 4'hF;

  assign scan_restart = frame_begin || stream_abort;

  always_ff @(posedge clk) begin
    if (rst || scan_restart) begin
      scan_index <= '0;
      scan_phase <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
    end else begin
      if (scan_index == 4'(SCAN_SLOTS - 1)) begin
        scan_index <= 4'd0;
        scan_phase <= !scan_phase;
      end else begin
        scan_index <= scan_index + 4'd1;
      end
      valid_1 <= (scan_index == 4'(MEMBERS)) ? 1'b1 : valid_view[scan_index];
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
    end
  end

  always_ff @(posedge clk) begin
    index_1 <= scan_restart ? NO_SLOT : scan_index;
    phase_1 <= scan_phase;
    phase_2 <= phase_1;
    phase_3 <= phase_2;
    phase_4 <= phase_3;
    phase_5 <= phase_4;
    read_sampled_1 <= was_aligned && aligned;
    read_sampled_2 <= read_sampled_1;
    read_sampled_3 <= read_sampled_2;
    if (scan_index == 4'(MEMBERS)) begin
      mfi_1 <= rd_mfi;
      words_1 <= '0;
    end else begin
      mfi_1 <= mfi_view[scan_index];
      words_1 <= pointer_view[scan_index] - address_view[scan_index];
    end

    index_2 <= scan_restart ? NO_SLOT : index_1;
    partial_2 <= {mfi_1, 9'd0} - {4'd0, mfi_1, 5'd0};
    offset_2 <= $signed({3'b000, words_1}) - $signed({2'b00, mfi_1, 2'b00});

    index_3 <= scan_restart ? NO_SLOT : index_2;
    position_3 <= partial_2 + 17'(offset_2);

    index_4 <= scan_restart ? NO_SLOT : index_3;
    difference_4 <= $signed({1'b0, position_3}) - $signed({1'b0, reference});

    index_5 <= scan_restart ? NO_SLOT : index_4;
    clamped_5 <= (folded > 18'(LEAD_MAX)) || (folded < -18'(LEAD_MAX));
    if (folded > 18'(LEAD_MAX)) begin
      lead_5 <= 12'sd2047;
    end else if (folded < -18'(LEAD_MAX)) begin
      lead_5 <= -12'sd2047;
    end else begin
      lead_5 <= 12'(folded);
    end
  end

  function automatic logic signed [17:0] fold(input logic signed [17:0] difference);
    if (difference >= $signed(HALF_SPAN)) begin
      return difference - $signed(SPAN);
    end else if (difference < -$signed(HALF_SPAN)) begin
      return difference + $signed(SPAN);
    end else begin
      return difference;
    end
  endfunction

  assign folded = fold(difference_4);

  // The reference stays fixed for a measuring scan and the judging scan after it. Aligned, it is
  // the start of the read frame, otherwise the first candidate of the scan before that is not held
  // out, or the first candidate when all are. The read frame's position is used only once it was
  // sampled after rd_mfi took the common frame. A sample from the cycle of alignment carries the
  // old rd_mfi, which clamps every lead alike and released every held-out member for one pair of
  // scans. A loss of alignment in the cycle of the load finds no member position taken in the
  // scan, so the read frame's position is kept, because the one left by the last search is frames
  // old and would clamp every lead and hold out members level with the group.
  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      candidate[m] = member_en[m] && !failed[m] && mfi_ok[m];
      group[m] = candidate[m] && !held[m] && (active_mask[m] || kept_scan);
    end

    // Once a candidate has a payload CTRL, only such members count in a window, so that a larger
    // window of IDLE members cannot hold the group at X = 0. Every candidate still anchors one,
    // so a window of the first accepted payload member does not hold out those level with it.
    // A member whose packet of the period can still close with a payload CTRL counts as one too,
    // so that the first packet of the period to close does not decide the set alone.
    payload_counted = (candidate & window_payload) != '0;
    window_set = payload_counted ? (candidate & window_payload) : candidate;
  end

  // PACKETS STILL OPEN
  // When a candidate's payload CTRL is accepted, every other candidate still in that packet period
  // or an earlier one is marked open while its packet of the period can still close with a payload
  // CTRL. The mark goes once that CTRL is accepted, once the packet shows another CTRL, has lost
  // its first record or was rejected at its close, and at the member's first frame start of a
  // later period. The payload flags are delayed to line up with the open flags, so window_set is
  // taken from flops alone.
  assign window_payload = payload_2 | packet_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      payload_1 <= '0;
      payload_2 <= '0;
      packet_open <= '0;
      close_seen <= 1'b0;
      close_period <= '0;
    end else begin
      payload_1 <= payload_ctrl;
      payload_2 <= payload_1;
      close_seen <= (candidate & payload_ctrl & ~payload_1) != '0;
      for (int m = 0; m < MEMBERS; m++) begin
        if (candidate[m] && payload_ctrl[m] && !payload_1[m]) begin
          close_period <= newest_mfi[m][7:4];
        end
      end
      for (int m = 0; m < MEMBERS; m++) begin
        logic [3:0] periods_behind;
        logic [3:0] periods_past;
        logic       closing;
        periods_behind = close_period - newest_mfi[m][7:4];
        periods_past = expected_mfi[m][7:4] - close_period;
        closing = (periods_behind != 4'd0) || (packet_live[m] && !packet_idle[m]);
        if (!candidate[m] || payload_1[m] || !closing) begin
          packet_open[m] <= 1'b0;
        end else if (close_seen && !periods_behind[3]) begin
          packet_open[m] <= 1'b1;
        end else if (sof_hit[m] && (periods_past != 4'd0) && !periods_past[3]) begin
          packet_open[m] <= 1'b0;
        end
      end
    end
  end

  assign read_reference = read_sampled_3 && (aligned || !reference_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      reference <= '0;
      reference_next <= '0;
      reference_taken <= 1'b0;
      reference_loose <= 1'b0;
      reference_next_slot <= '0;
      reference_slot <= '0;
      reference_member <= 1'b0;
      was_aligned <= 1'b0;
    end else begin
      was_aligned <= aligned;
      if (index_3 == 4'(MEMBERS)) begin
        reference_taken <= 1'b0;
        if (phase_3) begin
          reference <= read_reference ? position_3 : reference_next;
          reference_slot <= reference_next_slot;
          reference_member <= !read_reference && reference_taken;
        end
      end else if (valid_3 && !aligned && candidate_view[index_3]
                   && (!reference_taken || (reference_loose && !held_view[index_3]))) begin
        reference_next <= position_3;
        reference_next_slot <= index_3;
        reference_taken <= 1'b1;
        reference_loose <= held_view[index_3];
      end
    end
  end

  // RANGE OF THE GROUP
  // The two highest and two lowest leads of the active members find the one that moved away:
  // the extreme with the wider gap to its neighbour. On a tie the later member goes.
  logic signed [11:0] high_1;
  logic signed [11:0] high_2;
  logic signed [11:0] low_1;
  logic signed [11:0] low_2;
  logic [3:0]         high_index;
  logic [3:0]         low_index;
  logic [1:0]         group_count;
  logic signed [11:0] earliest;
  logic               any_candidate;
  logic signed [11:0] latest_tracked;
  logic [3:0]         latest_index;
  logic               any_tracked;

  logic signed [11:0] range_high_1;
  logic signed [11:0] range_high_2;
  logic signed [11:0] range_low_1;
  logic signed [11:0] range_low_2;
  logic [3:0]         range_high_index;
  logic [3:0]         range_low_index;
  logic [1:0]         range_count;
  logic signed [11:0] range_earliest;
  logic [3:0]         range_latest_index;
  logic               range_any_tracked;
  logic               scan_complete;

  logic               member_slot;
  logic               in_group;
  logic               in_candidates;
  logic               is_tracked;

  // With no active member the members kept by the window search stand in for the group. The
  // choice is made once a pair, as its measuring scan starts, so that both scans see one set.
  always_ff @(posedge clk) begin
    if (rst) begin
      kept_scan <= 1'b1;
    end else if ((index_4 == 4'd0) && !phase_4) begin
      kept_scan <= (candidate & active_mask & ~held) == '0;
    end
  end

  assign member_slot = valid_5 && (index_5 < 4'(MEMBERS));
  assign in_group = member_slot && group_view[index_5];
  assign in_candidates = member_slot && candidate_view[index_5];
  assign is_tracked = in_candidates && !held_view[index_5];

  always_ff @(posedge clk) begin
    if (rst) begin
      group_count <= '0;
      any_candidate <= 1'b0;
      any_tracked <= 1'b0;
      range_count <= '0;
      range_any_tracked <= 1'b0;
      scan_complete <= 1'b0;
    end else begin
      scan_complete <= 1'b0;
      if (index_5 == 4'(MEMBERS)) begin
        if (!phase_5) begin
          range_high_1 <= high_1;
          range_high_2 <= high_2;
          range_low_1 <= low_1;
          range_low_2 <= low_2;
          range_high_index <= high_index;
          range_low_index <= low_index;
          range_count <= group_count;
          range_earliest <= earliest;
          range_latest_index <= latest_index;
          range_any_tracked <= any_tracked;
        end
        scan_complete <= phase_5;
        group_count <= '0;
        any_candidate <= 1'b0;
        any_tracked <= 1'b0;
      end else begin
        if (in_group) begin
          if (group_count == 2'd0) begin
            high_1 <= lead_5;
            high_2 <= lead_5;
            low_1 <= lead_5;
            low_2 <= lead_5;
            high_index <= index_5;
            low_index <= index_5;
          end else begin
            if (lead_5 > high_1) begin
              high_1 <= lead_5;
              high_2 <= high_1;
              high_index <= index_5;
            end else if (group_count == 2'd1 || lead_5 > high_2) begin
              high_2 <= lead_5;
            end
            if (lead_5 < low_1) begin
              low_1 <= lead_5;
              low_2 <= low_1;
              low_index <= index_5;
            end else if (group_count == 2'd1 || lead_5 < low_2) begin
              low_2 <= lead_5;
            end
          end
          if (group_count != 2'd2) begin
            group_count <= group_count + 2'd1;
          end
        end
        if (in_candidates && (!any_candidate || lead_5 > earliest)) begin
          earliest <= lead_5;
          any_candidate <= 1'b1;
        end
        if (is_tracked && (!any_tracked || lead_5 < latest_tracked)) begin
          latest_tracked <= lead_5;
          latest_index <= index_5;
          any_tracked <= 1'b1;
        end
      end
      if (scan_restart) begin
        group_count <= '0;
        any_candidate <= 1'b0;
        any_tracked <= 1'b0;
      end
    end
  end

  // MEASURED MEMBERS
  // The judging scan treats a member as part of the measured range only if its measuring slot of the
  // same pair counted it. One that entered the group between its two slots, by a recovery, is judged
  // and let in like a newcomer. One that left the candidates after it was measured still widens the
  // range, so nobody is judged for the rest of that pair and the retries wait for the next one.
  // Every measuring slot updates the flag, also one that is invalid because the member's frame-start
  // records were dropped by a disable, or by a failure and the next frame start, so that a member
  // that left counts in no later pair.
  logic [MEMBERS-1:0] measured;
  logic [15:0]        measured_view;
  logic               measured_lost;

  always_ff @(posedge clk) begin
    if (rst || scan_restart) begin
      measured <= '0;
    end else begin
      for (int m = 0; m < MEMBERS; m++) begin
        if (!phase_5 && (index_5 == 4'(m))) begin
          measured[m] <= member_slot && group[m];
        end
      end
    end
  end

  assign measured_view = 16'(measured);
  assign measured_lost = (measured & ~candidate) != '0;

  // WINDOW SEARCH
  // With no group, each slot in turn anchors a window that reaches back by the limit from its
  // position, one anchor per scan pair. The judging scan counts the candidates in the window, and
  // after a round over every slot the largest window is chosen, the earlier anchor on a tie.
  // A member's position is sampled at most MEMBERS cycles from the anchor's, which is at most 6 words
  // at either size, so a member up to LEVEL words ahead of the anchor counts as level with it. The
  // anchor always counts itself, since its own two samples lie a scan of MEMBERS + 1 cycles apart,
  // in which it can complete ANCHOR_LEVEL words (7 at twelve members). The window is measured from the
  // anchor's own position, not from the reference, so no lead is clamped, and the members that it
  // reached are kept for the judgement of the chosen window.
  localparam logic signed [12:0] LEVEL = 13'sd6;

  logic signed [12:0] limit;
  logic [3:0]         anchor;
  logic               anchor_seen;
  logic [3:0]         window_count;
  logic [MEMBERS-1:0] window_members;     // candidates within the anchor's window
  logic               best_valid;
  logic [3:0]         best_index;
  logic [3:0]         best_count;
  logic               best_behind;        // the best anchor lies behind the present one
  logic [MEMBERS-1:0] best_members;
  logic               chosen_valid;
  logic               chosen_seen;
  logic [3:0]         chosen_index;
  logic [MEMBERS-1:0] chosen_members;
  logic [2*MEMBERS:0] round_basis;        // the same for the round in progress
  logic               round_restart;
  logic               round_dirty;
  logic               window_ready;       // a whole round ran on the present candidates
  logic               round_done;
  logic               pair_end;
  logic               in_anchor_reach;
  logic               in_anchor_window;
  logic               in_window_set;
  logic               better;
  logic               reference_far;      // the reference lies beyond the clamp from most candidates

  // A change of the candidates, of the members counted, or of whether payload members are counted
  // starts a new round. The last covers the first payload CTRL of a group whose members all count
  // before and after it.
  assign window_basis = {payload_counted, window_set, candidate};
  assign round_restart = round_dirty || (window_basis != round_basis);

  // ANCHOR GAPS
  // Every position is also taken against the anchor's, a stage ahead of the lead. The anchor's
  // position is taken at stage 4, where the first slot of a pair arrives in the cycle that ends the
  // pair before, so that slot is compared with the anchor that the pair end sets.
  logic [16:0]        position_4;
  logic [16:0]        anchor_position;
  logic [3:0]         anchor_slot_4;
  logic signed [17:0] anchor_difference_4;
  logic signed [17:0] anchor_folded;
  logic               anchor_reach_5;     // at most the limit behind the anchor and LEVEL ahead of it
  logic               anchor_behind_5;

  assign anchor_slot_4 = !pair_end ? anchor
                                   : ((round_restart || (anchor == 4'(MEMBERS - 1))) ? 4'd0 : anchor + 4'd1);
  assign anchor_folded = fold(anchor_difference_4);

  always_ff @(posedge clk) begin
    position_4 <= position_3;
    anchor_difference_4 <= $signed({1'b0, position_3}) - $signed({1'b0, anchor_position});
    if (index_4 == anchor_slot_4) begin
      anchor_position <= position_4;
    end
    anchor_reach_5 <= (anchor_folded >= -18'(limit)) && (anchor_folded <= 18'(LEVEL));
    anchor_behind_5 <= anchor_folded < 18'sd0;
  end

  assign limit = $signed({4'd0, delay_limit});
  assign pair_end = (index_5 == 4'(MEMBERS)) && phase_5;
  assign in_window_set = member_slot && window_view[index_5];
  assign in_anchor_reach = anchor_seen && in_candidates && ((index_5 == anchor) || anchor_reach_5);
  assign in_anchor_window = in_anchor_reach && in_window_set;
  assign better = anchor_seen && (!best_valid || (window_count > best_count)
                                  || ((window_count == best_count) && best_behind));
  assign round_done = pair_end && !round_restart && (anchor == 4'(MEMBERS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      anchor <= '0;
      anchor_seen <= 1'b0;
      window_count <= '0;
      window_members <= '0;
      best_valid <= 1'b0;
      chosen_valid <= 1'b0;
      chosen_seen <= 1'b0;
      round_basis <= '0;
      round_dirty <= 1'b0;
      window_ready <= 1'b0;
    end else begin
      if (window_basis != round_basis) begin
        round_dirty <= 1'b1;
        window_ready <= 1'b0;
      end
      if (pair_end) begin
        anchor_seen <= 1'b0;
        chosen_seen <= 1'b0;
        window_count <= '0;
        window_members <= '0;
        if (round_restart) begin
          anchor <= '0;
          best_valid <= 1'b0;
          round_basis <= window_basis;
          round_dirty <= 1'b0;
        end else begin
          if (better) begin
            best_valid <= 1'b1;
            best_index <= anchor;
            best_count <= window_count;
            best_members <= window_members;
          end
          if (anchor == 4'(MEMBERS - 1)) begin
            anchor <= '0;
            best_valid <= 1'b0;
            chosen_valid <= better || best_valid;
            chosen_index <= better ? anchor : best_index;
            chosen_members <= better ? window_members : best_members;
            window_ready <= 1'b1;
          end else begin
            anchor <= anchor + 4'd1;
          end
        end
      end else if (member_slot) begin
        if (index_5 == anchor && in_candidates) begin
          anchor_seen <= anchor_seen || !phase_5;
        end
        if (index_5 == best_index && in_candidates && phase_5) begin
          best_behind <= anchor_behind_5;
        end
        if (index_5 == chosen_index && in_candidates) begin
          chosen_seen <= chosen_seen || !phase_5;
        end
        if (phase_5 && in_anchor_window) begin
          window_count <= window_count + 4'd1;
        end
        for (int m = 0; m < MEMBERS; m++) begin
          if (phase_5 && in_anchor_reach && (index_5 == 4'(m))) begin
            window_members[m] <= 1'b1;
          end
        end
      end
      if (reference_far) begin
        round_dirty <= 1'b1;
        window_ready <= 1'b0;
      end
      if (scan_restart) begin
        anchor_seen <= 1'b0;
        chosen_seen <= 1'b0;
        window_count <= '0;
        window_members <= '0;
      end
    end
  end

  // FAR REFERENCE
  // While the block searches, the leads are measured from the first candidate in slot order that
  // is not held out. When that member lies beyond LEAD_MAX from most of the others, their leads
  // all clamp to one value and hide their spread. Before a window is chosen such a reference is
  // held out, the round starts again, and the next candidate becomes the reference.
  logic signed [4:0] far_balance;        // tracked members beyond the clamp less those within
  logic              far_hold_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      far_balance <= '0;
    end else if ((index_5 == 4'(MEMBERS)) || scan_restart) begin
      far_balance <= '0;
    end else if (is_tracked && !phase_5) begin
      far_balance <= clamped_5 ? (far_balance + 5'sd1) : (far_balance - 5'sd1);
    end
  end

  assign reference_far = (index_5 == 4'(MEMBERS)) && !phase_5 && reference_member && !aligned
                         && !window_ready && (far_balance > 5'sd0);
  assign far_hold_set = reference_far && candidate_view[reference_slot] && !held_view[reference_slot];

  // HOLD-OUT
  // Active members are measured only against each other. A member outside the group is held
  // out while it would stretch the range of the group and the members let in beyond the limit.
  // With no group the chosen window holds out every candidate that it did not reach, and the
  // members that it kept then stand in for the group. Against a group a member with a clamped lead
  // is always beyond the limit. A hold is lifted only at a read frame boundary or, while the block
  // is not aligned, by the search. A loss of alignment keeps every hold for the search to judge
  // again.
  logic signed [12:0] spread;
  logic signed [12:0] gap_high;
  logic signed [12:0] gap_low;
  logic [3:0]         outlier;
  logic signed [11:0] stretched_high;
  logic signed [11:0] stretched_low;
  logic               hold_eval;
  logic signed [12:0] behind;
  logic [MEMBERS-1:0] retry;
  logic [MEMBERS-1:0] frame_recorded;     // the start of the read frame was on record at its release
  logic               member_in_group;
  logic               carried_any;
  logic signed [11:0] carried_high;
  logic signed [11:0] carried_low;
  logic               let_in;
  logic [15:0]        retry_wide;
  logic [15:0]        recorded_wide;
  logic [15:0]        chosen_wide;

  assign spread = 13'(range_high_1) - 13'(range_low_1);
  assign gap_high = 13'(range_high_1) - 13'(range_high_2);
  assign gap_low = 13'(range_low_2) - 13'(range_low_1);
  assign outlier = (gap_high > gap_low) ? range_high_index : range_low_index;
  assign stretched_high = (!carried_any || lead_5 > carried_high) ? lead_5 : carried_high;
  assign stretched_low = (!carried_any || lead_5 < carried_low) ? lead_5 : carried_low;
  assign behind = 13'(range_earliest) - 13'(lead_5);
  assign member_in_group = group_view[index_5] && measured_view[index_5];

  // With no active member the chosen window judges only in the first pair after a round on a
  // changed set. The kept members are then measured like a group, because the anchor's lead moves
  // with its traffic, and a member level with a slowed anchor would be held out.
  logic window_fresh;                     // the window of a changed set has not judged yet
  logic window_rule;                      // the judging scan uses the chosen window
  logic group_judges;                     // the pair measured an active group

  // Both are set as the measuring scan ends, so that the judging scan selects its rule from flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      window_rule <= 1'b1;
      group_judges <= 1'b0;
    end else if ((index_5 == 4'(MEMBERS)) && !phase_5) begin
      window_rule <= (group_count == 2'd0) || (kept_scan && window_fresh);
      group_judges <= (group_count != 2'd0) && !kept_scan;
    end
  end

  always_comb begin
    hold_eval = 1'b0;
    if (in_candidates) begin
      if (!window_rule) begin
        if (member_in_group) begin
          hold_eval = (spread > limit) && (outlier == index_5);
        end else begin
          hold_eval = clamped_5 || ((13'(stretched_high) - 13'(stretched_low)) > limit);
        end
      end else begin
        hold_eval = chosen_valid && chosen_seen && !chosen_wide[index_5];
      end
    end
  end

  logic [MEMBERS-1:0][8:0] delay_words;
  logic                    hold_set;

  logic                    judging;

  // Without a group nobody is judged while the window is searched again for a new set of
  // candidates, so that the last chosen window does not hold out a newcomer for one round. The sets
  // are compared in the cycle of the judgement, since window_ready falls a cycle after they change.
  logic window_current;

  assign window_current = window_ready && (window_basis == round_basis);
  assign judging = member_slot && phase_5 && !measured_lost && (window_current || group_judges);

  always_ff @(posedge clk) begin
    if (rst) begin
      window_fresh <= 1'b0;
    end else if (round_done && !window_ready) begin
      window_fresh <= 1'b1;
    end else if (pair_end && (window_current || group_judges)) begin
      window_fresh <= 1'b0;
    end
  end

  assign hold_set = judging && in_candidates && hold_eval && !held_view[index_5];

  // RANGE OF THE CARRYING MEMBERS
  // Members outside the group are let in one at a time in slot order. The judging scan starts
  // from the range of the group and widens it by each member that it lets in, so two newcomers
  // that each fit the group but not each other cannot both join, and the higher slot is held
  // out. let_in mirrors the release condition of the held flags below and must change with it.
  assign retry_wide = 16'(retry);
  assign chosen_wide = 16'(chosen_members);
  assign recorded_wide = 16'(frame_recorded);
  assign let_in = !hold_eval
                  && (!held_view[index_5] || (retry_wide[index_5] && recorded_wide[index_5]) || !aligned);

  always_ff @(posedge clk) begin
    if (rst) begin
      carried_any <= 1'b0;
    end else if ((index_5 == 4'(MEMBERS)) && !phase_5) begin
      carried_high <= high_1;
      carried_low <= low_1;
      carried_any <= group_count != 2'd0;
    end else if (judging && in_candidates && !member_in_group && let_in) begin
      carried_high <= stretched_high;
      carried_low <= stretched_low;
      carried_any <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      retry <= '0;
      delay_words <= '0;
      ev_delay <= 1'b0;
    end else begin
      ev_delay <= hold_set || far_hold_set;
      for (int m = 0; m < MEMBERS; m++) begin
        if (!candidate[m]) begin
          held[m] <= 1'b0;
        end else if (reference_far && (reference_slot == 4'(m))) begin
          held[m] <= 1'b1;
        end else if (judging && (index_5 == 4'(m))) begin
          if (hold_eval) begin
            held[m] <= 1'b1;
          end else if ((retry[m] && frame_recorded[m]) || !aligned) begin
            held[m] <= 1'b0;
          end
        end
        if (read_frame_start) begin
          retry[m] <= 1'b1;
        end else if (judging && (index_5 == 4'(m))) begin
          retry[m] <= 1'b0;
        end
        if (judging && in_candidates && (index_5 == 4'(m))) begin
          if (behind < 0) begin
            delay_words[m] <= '0;
          end else if (behind > 511) begin
            delay_words[m] <= 9'd511;
          end else begin
            delay_words[m] <= behind[8:0];
          end
        end
      end
    end
  end

  // A member in the map of the new read frame that is held out had its slice reloaded at the
  // release pulse, from the record of that frame's start if there was one. Without it the read
  // pointer is stale and the fill count can pass 256 at once, so such a member stays held out
  // until a later boundary.
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_recorded <= '0;
    end else if (release_pulse) begin
      frame_recorded <= start_found | ~staged_mask;
    end
  end

  // READ FRAME SEQUENCE
  // The read side follows the members of the next frame's map, or every tracked member while
  // that map is empty, and starts a frame once each of them has its first word in the SRAM and
  // the records of the frame before have settled. With no tracked member the frames still step
  // at once while failed members remain in the map, because their slices give filler. Once the
  // map is empty too there is nothing to follow, and the read side aligns again as after reset.
  // The next frame is decided while the last three decisions of a frame are made, so that its
  // first decision follows the last one at once. A slice that reads the old frame with its own
  // data then carries on into the new frame, whose first word it has already read, and only the
  // other slices are reloaded. A change of the bytes per decision needs every slice reloaded,
  // so such a frame is released only once the old frame is done.
  typedef enum logic [1:0] {
    SEARCH,
    WAIT_COMMON,
    STARTING,
    RUNNING
  } read_state_t;

  read_state_t        state;
  logic [2:0]         settle;
  logic [MEMBERS-1:0] tracked;
  logic [MEMBERS-1:0] upcoming_ok;
  logic               all_started;
  logic               records_in;
  logic               any_overrun;
  logic [1:0]         quiet_scans;
  logic               map_empty;
  logic               untracked_boundary;
  logic               untracked_step;     // a frame of failed members only, or the empty frame after
  logic               untracked_stop;

  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      tracked[m] = candidate[m] && !held[m];
      upcoming_ok[m] = upcoming_mask[m] && tracked[m];
    end
    wait_set = (upcoming_ok != '0) ? upcoming_ok : tracked;
    all_started = (wait_set != '0) && ((wait_set & ~next_ready) == '0) && (settle == 3'd0);
    records_in = (tracked & ~record_in) == '0;
    any_overrun = |(overrun & read_mask & tracked);
  end

  assign boundary_waiting = (state == WAIT_COMMON) || ((state == RUNNING) && frame_done && (settle == 3'd0));
  assign map_empty = (active_mask == '0) && (upcoming_mask == '0);
  assign untracked_boundary = (state == RUNNING) && frame_done && (settle == 3'd0) && (tracked == '0);
  assign untracked_step = untracked_boundary && !map_empty;
  assign untracked_stop = untracked_boundary && map_empty;
  assign frame_starting = ((((state == WAIT_COMMON) || ((state == RUNNING) && near_end)) && all_started
                            && records_in) || untracked_step) && !stream_abort;
  assign next_mfi = target_mfi;
  assign aligned = (state == STARTING) || (state == RUNNING);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SEARCH;
      target_mfi <= '0;
      rd_mfi <= '0;
      settle <= '0;
      release_pulse <= 1'b0;
      reload <= '0;
      stream_abort <= 1'b0;
      ev_loa <= 1'b0;
      quiet_scans <= '0;
      map_switch <= 1'b0;
      read_frame_start <= 1'b0;
    end else begin
      release_pulse <= 1'b0;
      reload <= '0;
      stream_abort <= 1'b0;
      ev_loa <= 1'b0;
      map_switch <= frame_begin;
      read_frame_start <= map_switch;
      if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
      if (frame_begin) begin
        settle <= 3'd5;
      end
      case (state)
        SEARCH: begin
          if (scan_complete) begin
            if ((candidate != (member_en & ~failed)) || (candidate == '0) || !range_any_tracked
                || !window_ready) begin
              quiet_scans <= '0;
            end else if (quiet_scans != 2'd2) begin
              quiet_scans <= quiet_scans + 2'd1;
            end else begin
              target_mfi <= mfi_view[range_latest_index] + 8'd1;
              settle <= 3'd4;
              state <= WAIT_COMMON;
            end
          end
        end
        WAIT_COMMON: begin
          if (tracked == '0) begin
            state <= SEARCH;
            quiet_scans <= '0;
          end else if (frame_starting) begin
            state <= STARTING;
          end
        end
        default: begin
          if (any_overrun && !release_pulse) begin
            ev_loa <= 1'b1;
            stream_abort <= 1'b1;
            quiet_scans <= '0;
            state <= SEARCH;
          end else if (state == STARTING) begin
            if (frame_done || seamless) begin
              release_pulse <= 1'b1;
              reload <= frame_done ? '1 : ~(active_mask & ~slice_filler);
              rd_mfi <= target_mfi;
              target_mfi <= target_mfi + 8'd1;
              settle <= 3'd5;
              state <= RUNNING;
            end
          end else if (untracked_stop) begin
            quiet_scans <= '0;
            state <= SEARCH;
          end else if (frame_starting) begin
            state <= STARTING;
          end
        end
      endcase
    end
  end

  // START ADDRESSES
  always_ff @(posedge clk) begin
    if (rst) begin
      start_found <= '0;
    end else begin
      for (int m = 0; m < MEMBERS; m++) begin
        start_found[m] <= (newest_valid[m] && newest_mfi[m] == target_mfi)
                          || (older_valid[m] && older_mfi[m] == target_mfi);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MEMBERS; m++) begin
      start_address[9*m +: 9] <= (newest_mfi[m] == target_mfi) ? newest_address[m] : older_address[m];
    end
  end

  // STATUS
  // A record with a defect, or any record of a failed member, counts no MFI error, because a cut
  // member that sends records without frame starts would count one on every record.
  always_ff @(posedge clk) begin
    if (rst) begin
      member_ok <= '0;
      member_present <= '0;
      ev_mfi <= 1'b0;
      ev_fail <= 1'b0;
    end else begin
      member_ok <= tracked;
      member_present <= candidate;
      ev_mfi <= (|(mismatch & ~failed)) && !rec_defect;
      ev_fail <= |fail_now;
    end
  end

  assign member_failed = failed;
  assign member_held = held;
  assign member_mfi_ok = mfi_ok;

  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      member_delay[9*m +: 9] = delay_words[m];
    end
  end

  // CHECKS
  // The checks start one edge after the first reset, because a random or all-ones start can
  // hold rst low, or pulse it, before the synchronizer has cleared. The flags have no other
  // load and synthesis removes them.
  logic reset_seen;
  logic checks_armed;

  initial begin
    reset_seen = 1'b0;
    checks_armed = 1'b0;
  end

  always @(posedge clk) begin
    reset_seen <= reset_seen || rst;
    checks_armed <= reset_seen;
  end

  // The anchor lies within the words that it can complete in one scan of the position taken from it
  // in the measuring scan. The bound is taken a cycle late, beside anchor_reach_5.
  localparam logic signed [17:0] ANCHOR_LEVEL = 18'((MEMBERS + 2) / 2);

  anchor_level: assert property (
    @(posedge clk) disable iff ((rst !== 1'b0) || !checks_armed)
    (member_slot && phase_5 && anchor_seen && in_candidates && (index_5 == anchor))
      |-> $past((anchor_folded >= -18'(limit)) && (anchor_folded <= ANCHOR_LEVEL))
  );

endmodule
