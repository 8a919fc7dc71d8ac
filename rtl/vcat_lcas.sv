// LCAS sink with packet checks per member, member status and the next lane map.
module vcat_lcas #(
  parameter int MEMBERS = vcat_pkg::MEMBERS
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   rec_valid,
  input  logic [3:0]             rec_member,
  input  logic [7:0]             rec_mfas,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]            rec_vcoh,         // VCOH2 and VCOH3 are not used by the sink
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   rec_defect,

  input  logic [MEMBERS-1:0]     member_en,
  input  logic [MEMBERS-1:0]     member_ok,
  input  logic [MEMBERS-1:0]     member_present,   // as member_ok, but held-out members count
  input  logic                   rd_frame_start,
  input  logic [7:0]             rd_mfi,
  input  logic                   frame_starting,   // the read side decides its next frame
  input  logic [MEMBERS-1:0]     active_mask,      // map of the frame being read

  output logic                   next_valid,
  output logic [4*MEMBERS-1:0]   next_map,
  output logic [3:0]             next_count,
  output logic [MEMBERS-1:0]     next_mask,
  output logic [7:0]             next_mfi,

  output logic [4*MEMBERS-1:0]   member_ctrl,
  output logic [8*MEMBERS-1:0]   member_sq,
  output logic [MEMBERS-1:0]     packet_live,      // a packet is in progress from its first record
  output logic [MEMBERS-1:0]     packet_idle,      // and its CTRL carries no payload, or it was rejected
  output logic                   ev_crc,
  output logic                   ev_seq,

  output logic                   stat_valid,
  output logic                   stat_rs_ack,
  output logic [MEMBERS-1:0]     stat_mst
);

  import vcat_pkg::*;

  // CTRL CLASSES

  function automatic logic carries_payload(input logic [3:0] ctrl);
    return (ctrl == CTRL_FIXED) || (ctrl == CTRL_NORM) || (ctrl == CTRL_EOS);
  endfunction

  function automatic logic is_reserved(input logic [3:0] ctrl);
    return !((ctrl == CTRL_FIXED) || (ctrl == CTRL_ADD) || (ctrl == CTRL_NORM) ||
             (ctrl == CTRL_EOS) || (ctrl == CTRL_IDLE) || (ctrl == CTRL_DNU));
  endfunction

  function automatic logic is_acknowledged(input logic [3:0] ctrl);
    return (ctrl == CTRL_NORM) || (ctrl == CTRL_EOS) || (ctrl == CTRL_DNU);
  endfunction

  function automatic logic [3:0] ones(input logic [MEMBERS-1:0] flags);
    logic [3:0] sum;
    sum = '0;
    for (int index = 0; index < MEMBERS; index++) begin
      sum = sum + 4'(flags[index]);
    end
    return sum;
  endfunction

  // CRC-8, x^8 + x^2 + x + 1, most significant bit first
  function automatic logic [7:0] crc_step(input logic [7:0] crc_in, input logic [7:0] data);
    logic [7:0] value;
    value = crc_in ^ data;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[7] ? ((value << 1) ^ 8'h07) : (value << 1);
    end
    return value;
  endfunction

  // RECORD INPUT

  // The record is decoded into one register stage first, so that the wires from ingress and
  // the member decode stay off the CRC update. A record with the defect flag counts as
  // missing, so its packet is dropped without an event.
  logic [MEMBERS-1:0]            hit;
  logic [MEMBERS-1:0]            drop;
  logic [3:0]                    record_member;
  logic [7:0]                    record_byte;
  logic [7:0]                    record_mfas;
  logic [7:0]                    record_mfas_after;
  logic                          record_first;    // MFAS bits 3:0 of 0, 2, 14 and 15
  logic                          record_ctrl;
  logic                          record_sq;
  logic                          record_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit <= '0;
      drop <= '0;
    end else begin
      for (int member = 0; member < MEMBERS; member++) begin
        hit[member] <= rec_valid && !rec_defect && (rec_member == 4'(member));
        drop[member] <= rec_valid && rec_defect && (rec_member == 4'(member));
      end
    end
  end

  always_ff @(posedge clk) begin
    record_member <= rec_member;
    record_byte <= rec_vcoh[23:16];
    record_mfas <= rec_mfas;
    record_mfas_after <= rec_mfas + 8'd1;
    record_first <= (rec_mfas[3:0] == 4'd0);
    record_ctrl <= (rec_mfas[3:0] == 4'd2);
    record_sq <= (rec_mfas[3:0] == 4'd14);
    record_last <= (rec_mfas[3:0] == 4'd15);
  end

  // PACKET ASSEMBLY

  logic [MEMBERS-1:0]            consecutive;
  logic [MEMBERS-1:0]            crc_match;
  logic [MEMBERS-1:0][7:0]       expected_mfas;
  logic [MEMBERS-1:0]            in_packet;
  logic [MEMBERS-1:0][7:0]       crc;
  logic [MEMBERS-1:0][3:0]       packet_ctrl;
  logic [MEMBERS-1:0][7:0]       packet_sq;
  logic [MEMBERS-1:0]            ctrl_seen;        // the packet in progress has passed its CTRL record
  logic [MEMBERS-1:0]            refused;          // the last packet was rejected at its close

  always_comb begin
    for (int member = 0; member < MEMBERS; member++) begin
      consecutive[member] = (record_mfas == expected_mfas[member]);
      crc_match[member] = (crc[member] == record_byte);
    end
  end

  // A defect record also ends the packet, so that records resuming a multiple of 256 frames
  // later are not taken as consecutive.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= '0;
      expected_mfas <= '0;
      ctrl_seen <= '0;
    end else begin
      for (int member = 0; member < MEMBERS; member++) begin
        if (hit[member]) begin
          expected_mfas[member] <= record_mfas_after;
          in_packet[member] <= record_first || (in_packet[member] && consecutive[member]);
          ctrl_seen[member] <= record_ctrl || (ctrl_seen[member] && !record_first);
        end else if (drop[member]) begin
          in_packet[member] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int member = 0; member < MEMBERS; member++) begin
      packet_idle[member] = in_packet[member]
                            && ((ctrl_seen[member] && !carries_payload(packet_ctrl[member])) || refused[member]);
    end
  end

  assign packet_live = in_packet;

  always_ff @(posedge clk) begin
    for (int member = 0; member < MEMBERS; member++) begin
      if (hit[member]) begin
        crc[member] <= crc_step(record_first ? 8'h00 : crc[member], record_byte);
        if (record_ctrl) begin
          packet_ctrl[member] <= record_byte[7:4];
        end
        if (record_sq) begin
          packet_sq[member] <= record_byte;
        end
      end
    end
  end

  // PACKET CLOSE

  logic                          close_valid;
  logic [3:0]                    close_member;
  logic                          close_complete;
  logic                          close_crc_ok;
  logic [3:0]                    close_ctrl;
  logic [7:0]                    close_sq;
  logic [3:0]                    close_old_ctrl;
  logic [7:0]                    close_old_sq;
  logic [7:0]                    close_mfi;

  logic                          select_complete;
  logic                          select_crc_ok;
  logic [3:0]                    select_ctrl;
  logic [7:0]                    select_sq;
  logic [3:0]                    select_old_ctrl;
  logic [7:0]                    select_old_sq;

  logic [MEMBERS-1:0][3:0]       accepted_ctrl;
  logic [MEMBERS-1:0][7:0]       accepted_sq;

  always_comb begin
    select_complete = 1'b0;
    select_crc_ok = 1'b0;
    select_ctrl = '0;
    select_sq = '0;
    select_old_ctrl = '0;
    select_old_sq = '0;
    for (int member = 0; member < MEMBERS; member++) begin
      if (hit[member]) begin
        select_complete = in_packet[member] && consecutive[member];
        select_crc_ok = crc_match[member];
        select_ctrl = packet_ctrl[member];
        select_sq = packet_sq[member];
        select_old_ctrl = accepted_ctrl[member];
        select_old_sq = accepted_sq[member];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= (|hit) && record_last;
    end
  end

  always_ff @(posedge clk) begin
    close_member <= record_member;
    close_complete <= select_complete;
    close_crc_ok <= select_crc_ok;
    close_ctrl <= select_ctrl;
    close_sq <= select_sq;
    close_old_ctrl <= select_old_ctrl;
    close_old_sq <= select_old_sq;
    close_mfi <= record_mfas_after;
  end

  // PACKET DECISION

  logic                          checked;
  logic                          accept;
  logic                          crc_failure;
  logic                          ctrl_failure;
  logic                          altered;          // CTRL or SQ differs from the accepted one
  logic                          hidden;           // a packet of this member was rejected since its last one
  logic                          renumbered;
  logic                          packet_tag;       // the accepted state changed in this cycle
  logic [7:0]                    packet_mfi;
  logic [MEMBERS-1:0]            rejected;
  logic                          acknowledged;     // ack_mfi names a period that has toggled RS-Ack
  logic [7:0]                    ack_mfi;

  assign checked = close_valid && close_complete;
  assign crc_failure = checked && !close_crc_ok;
  assign ctrl_failure = checked && close_crc_ok && is_reserved(close_ctrl);
  assign accept = checked && close_crc_ok && !is_reserved(close_ctrl);
  assign altered = accept && ((close_ctrl != close_old_ctrl) || (close_sq != close_old_sq));

  always_comb begin
    hidden = 1'b0;
    for (int member = 0; member < MEMBERS; member++) begin
      if (close_member == 4'(member)) begin
        hidden = accept && rejected[member];
      end
    end
  end

  // RS-Ack toggles once for each packet period with a change, however many members changed
  // in it, since two toggles would cancel at the source. The period is named by the frame
  // in which its packets take effect.
  assign renumbered = ((altered && (is_acknowledged(close_ctrl) || is_acknowledged(close_old_ctrl))) || hidden) &&
                      (!acknowledged || (close_mfi != ack_mfi));

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_ctrl <= {MEMBERS{CTRL_IDLE}};
      accepted_sq <= '0;
    end else if (accept) begin
      for (int member = 0; member < MEMBERS; member++) begin
        if (close_member == 4'(member)) begin
          accepted_ctrl[member] <= close_ctrl;
          accepted_sq[member] <= close_sq;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rejected <= '0;
    end else begin
      for (int member = 0; member < MEMBERS; member++) begin
        if (close_member == 4'(member)) begin
          if (crc_failure || ctrl_failure) begin
            rejected[member] <= 1'b1;
          end else if (accept) begin
            rejected[member] <= 1'b0;
          end
        end
      end
    end
  end

  // A packet rejected at its close reports idle until the member's next record, so that the
  // alignment unit no longer counts it as a payload packet of the period that may still close.
  always_ff @(posedge clk) begin
    if (rst) begin
      refused <= '0;
    end else begin
      for (int member = 0; member < MEMBERS; member++) begin
        if (close_valid && (close_member == 4'(member)) && (crc_failure || ctrl_failure)) begin
          refused[member] <= 1'b1;
        end else if (hit[member]) begin
          refused[member] <= 1'b0;
        end
      end
    end
  end

  // The toggled period is kept for 2^21 cycles (2.1 ms) and then forgotten, so that the
  // period 256 frames later, with the same MFI, is not mistaken for it. Every member sends at
  // most one beat every MEMBERS cycles on average, so 256 of its frames take at least
  // 256 x 952 x MEMBERS cycles (2.7 ms at 11 members), while the closes of one period by the
  // members inside the delay limit come within 480 beats of each other. A close of another
  // period does not end it: a disabled or held-out member far ahead of the group closes its
  // packets between the group's, and RS-Ack would then toggle twice for one period.
  localparam int ACK_AGE_BITS = 21;

  logic [ACK_AGE_BITS-1:0]       ack_age;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledged <= 1'b0;
      ack_mfi <= '0;
      ack_age <= '0;
    end else if (renumbered) begin
      acknowledged <= 1'b1;
      ack_mfi <= close_mfi;
      ack_age <= '0;
    end else if (acknowledged) begin
      ack_age <= ack_age + 1'b1;
      if (&ack_age) begin
        acknowledged <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_crc <= 1'b0;
      packet_tag <= 1'b0;
    end else begin
      ev_crc <= crc_failure;
      packet_tag <= accept;
    end
  end

  always_ff @(posedge clk) begin
    packet_mfi <= close_mfi;
  end

  // READ FRAME

  logic                          frame_start_q;
  logic [7:0]                    frame_mfi_q;
  logic                          frame_step;    // read_mfi has just taken a new frame
  logic [7:0]                    read_mfi;
  logic [7:0]                    read_plus_one;
  logic [7:0]                    read_plus_two;
  logic [7:0]                    read_plus_three;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start_q <= 1'b0;
      frame_step <= 1'b0;
      frame_mfi_q <= '0;
      read_mfi <= '0;
      read_plus_one <= 8'd1;
      read_plus_two <= 8'd2;
      read_plus_three <= 8'd3;
    end else begin
      frame_start_q <= rd_frame_start;
      frame_mfi_q <= rd_mfi;
      frame_step <= frame_start_q;
      if (frame_start_q) begin
        read_mfi <= frame_mfi_q;
        read_plus_one <= frame_mfi_q + 8'd1;
        read_plus_two <= frame_mfi_q + 8'd2;
        read_plus_three <= frame_mfi_q + 8'd3;
      end
    end
  end

  // SEQUENCE CHECK

  // Members in FIXED, NORM, EOS and DNU must hold SQ 0 to N-1, DNU included because it keeps
  // its SQ. The check waits for the start of the read frame in which the change takes effect
  // and for every member still collecting a packet of that period, such as one held out far
  // behind, so that a renumbering is not judged half way through. The next record at MFAS
  // bits 3:0 of 2 ends the wait in any case, for a read side that is stopped or a member
  // whose records stop.
  logic [MEMBERS-1:0]            in_sequence;
  logic [15:0]                   sequence_seen;
  logic                          sequence_large;
  logic [3:0]                    sequence_count;
  logic                          sequence_due;
  logic [7:0]                    sequence_mfi;    // frame of the change waiting to be judged
  logic                          sequence_reached;
  logic                          sequence_open;    // a member still collects a packet of that period
  logic                          sequence_judged;
  logic                          sequence_bad;
  logic [15:0]                   seen_value;
  logic                          large_value;

  always_comb begin
    seen_value = '0;
    large_value = 1'b0;
    for (int member = 0; member < MEMBERS; member++) begin
      in_sequence[member] = carries_payload(accepted_ctrl[member]) || (accepted_ctrl[member] == CTRL_DNU);
      if (in_sequence[member]) begin
        if (accepted_sq[member][7:4] != 4'd0) begin
          large_value = 1'b1;
        end else begin
          seen_value[accepted_sq[member][3:0]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    sequence_open <= 1'b0;
    for (int member = 0; member < MEMBERS; member++) begin
      if (in_packet[member] && (expected_mfas[member][7:4] == sequence_mfi[7:4] - 4'd1)) begin
        sequence_open <= 1'b1;
      end
    end
    sequence_seen <= seen_value;
    sequence_large <= large_value;
    sequence_count <= ones(in_sequence);
  end

  // With every SQ below 16, the SQs are exactly 0 to N-1 when the bits seen are the lowest N.
  assign sequence_reached = (8'(read_mfi - sequence_mfi) < 8'd128);
  assign sequence_judged = sequence_due && ((frame_step && sequence_reached && !sequence_open) || ((|hit) && record_ctrl));
  assign sequence_bad = sequence_large || (sequence_seen != 16'((17'd1 << sequence_count) - 17'd1));

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_due <= 1'b0;
      sequence_mfi <= '0;
      ev_seq <= 1'b0;
    end else begin
      if (altered) begin
        sequence_due <= 1'b1;
        sequence_mfi <= close_mfi;
      end else if (sequence_judged) begin
        sequence_due <= 1'b0;
      end
      ev_seq <= ctrl_failure || (sequence_judged && sequence_bad);
    end
  end

  // MEMBER STATUS

  logic [MEMBERS-1:0]            ok_now;
  logic [MEMBERS-1:0]            ok_before;
  logic [MEMBERS-1:0]            present_now;
  logic [MEMBERS-1:0]            present_before;
  logic [MEMBERS-1:0]            eligible;      // an accepted packet since the member last dropped out
  logic [MEMBERS-1:0]            released;      // back from a hold-out, with nothing else lost
  logic [MEMBERS-1:0]            status_next;

  assign status_next = ~ok_now;
  assign released = ok_now & ~ok_before & present_before;

  always_ff @(posedge clk) begin
    if (rst) begin
      ok_now <= '0;
      ok_before <= '0;
      present_now <= '0;
      present_before <= '0;
    end else begin
      ok_now <= member_ok & member_en;
      ok_before <= ok_now;
      present_now <= member_present & member_en;
      present_before <= present_now;
    end
  end

  // A member that fails, loses its MFI or is disabled rejoins only through a later accepted
  // packet. A hold-out alone keeps the member eligible, so that it rejoins at its release
  // without waiting up to 16 frames for a packet. A drop in the same cycle as an acceptance wins.
  always_ff @(posedge clk) begin
    if (rst) begin
      eligible <= '0;
    end else begin
      for (int member = 0; member < MEMBERS; member++) begin
        if (present_before[member] && !present_now[member]) begin
          eligible[member] <= 1'b0;
        end else if (accept && close_member == 4'(member)) begin
          eligible[member] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_mst <= '1;
      stat_rs_ack <= 1'b0;
      stat_valid <= 1'b0;
    end else begin
      stat_mst <= status_next;
      stat_rs_ack <= stat_rs_ack ^ renumbered;
      stat_valid <= (status_next != stat_mst) || renumbered;
    end
  end

  always_comb begin
    for (int member = 0; member < MEMBERS; member++) begin
      member_ctrl[4*member +: 4] = accepted_ctrl[member];
      member_sq[8*member +: 8] = accepted_sq[member];
    end
  end

  // MAP PIPELINE, SNAPSHOT

  logic [MEMBERS-1:0]            snap_active;
  logic [MEMBERS-1:0][7:0]       snap_sq;
  logic                          snap_tag;
  logic [7:0]                    snap_mfi;
  logic                          rejoin;

  // A member that is OK again while it is still in the map keeps its place, so a recovery
  // before the scheduled removal cancels it. Once the member has left, only a packet brings
  // it back.
  always_ff @(posedge clk) begin
    if (rst) begin
      snap_active <= '0;
      snap_tag <= 1'b0;
    end else begin
      for (int member = 0; member < MEMBERS; member++) begin
        snap_active[member] <= carries_payload(accepted_ctrl[member]) && (eligible[member] || active_mask[member])
                               && ok_now[member];
      end
      snap_tag <= packet_tag;
    end
  end

  // A packet change carries its own frame. Any other change is timed from the read frame in
  // which it was seen, so that a change seen just before a boundary still leaves by the
  // second boundary. A release comes within the first scans after a boundary, so a member
  // that rejoins is named for the next frame.
  always_comb begin
    rejoin = 1'b0;
    for (int member = 0; member < MEMBERS; member++) begin
      if (released[member] && eligible[member] && carries_payload(accepted_ctrl[member])) begin
        rejoin = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    snap_sq <= accepted_sq;
    if (packet_tag) begin
      snap_mfi <= packet_mfi;
    end else if (rejoin) begin
      snap_mfi <= read_plus_one;
    end else begin
      snap_mfi <= read_plus_two;
    end
  end

  // MAP PIPELINE, PAIRWISE ORDER

  // leads[low][high] is set when member low ranks ahead of member high. Ties go to the
  // lower slot. Only entries with low < high are kept.
  logic [MEMBERS-1:0][MEMBERS-1:0] leads;
  logic [MEMBERS-1:0]            order_active;
  logic                          order_tag;
  logic [7:0]                    order_mfi;

  always_ff @(posedge clk) begin
    for (int low = 0; low < MEMBERS; low++) begin
      for (int high = low + 1; high < MEMBERS; high++) begin
        leads[low][high] <= (snap_sq[low] <= snap_sq[high]);
      end
    end
    order_mfi <= snap_mfi;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_active <= '0;
      order_tag <= 1'b0;
    end else begin
      order_active <= snap_active;
      order_tag <= snap_tag;
    end
  end

  // MAP PIPELINE, RANKS

  logic [MEMBERS-1:0][MEMBERS-1:0] ahead;
  logic [MEMBERS-1:0][3:0]       rank_value;
  logic [MEMBERS-1:0][3:0]       rank;
  logic [3:0]                    rank_count;
  logic [MEMBERS-1:0]            rank_active;
  logic                          rank_tag;
  logic [7:0]                    rank_mfi;

  // A member's rank is the number of active members ahead of it.
  always_comb begin
    for (int member = 0; member < MEMBERS; member++) begin
      for (int other = 0; other < MEMBERS; other++) begin
        if (other < member) begin
          ahead[member][other] = order_active[other] && leads[other][member];
        end else if (other > member) begin
          ahead[member][other] = order_active[other] && !leads[member][other];
        end else begin
          ahead[member][other] = 1'b0;
        end
      end
      rank_value[member] = ones(ahead[member]);
    end
  end

  always_ff @(posedge clk) begin
    for (int member = 0; member < MEMBERS; member++) begin
      rank[member] <= rank_value[member];
    end
    rank_count <= ones(order_active);
    rank_mfi <= order_mfi;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rank_active <= '0;
      rank_tag <= 1'b0;
    end else begin
      rank_active <= order_active;
      rank_tag <= order_tag;
    end
  end

  // MAP PIPELINE, TARGET MAP

  logic [4*MEMBERS-1:0]          map_value;
  logic [4*MEMBERS-1:0]          target_map;
  logic [MEMBERS-1:0]            target_mask;
  logic [3:0]                    target_count;
  logic                          target_new;      // differs from the target before it
  logic                          target_tag;
  logic [7:0]                    target_mfi;

  // Each slot takes the member of its rank through constant selects. A part-select at the rank
  // is read by synthesis as a shift by a negative amount, which the simulator gets wrong in the
  // written netlist.
  always_comb begin
    map_value = '0;
    for (int slot = 0; slot < MEMBERS; slot++) begin
      for (int member = 0; member < MEMBERS; member++) begin
        if (rank_active[member] && (rank[member] == 4'(slot))) begin
          map_value[4*slot +: 4] = 4'(member);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    target_map <= map_value;
    target_count <= rank_count;
    target_mfi <= rank_mfi;
  end

  // Every new target is sent, so comparing it with the target before it is the same as
  // comparing it with the map last sent, and keeps the wide compare out of the emission.
  always_ff @(posedge clk) begin
    if (rst) begin
      target_mask <= '0;
      target_new <= 1'b0;
      target_tag <= 1'b0;
    end else begin
      target_mask <= rank_active;
      target_new <= (rank_active != target_mask) || (map_value != target_map);
      target_tag <= rank_tag;
    end
  end

  // EMISSION

  logic                          pending;
  logic [7:0]                    pending_mfi;
  logic                          decided;       // the next frame is decided, its frame step not yet come
  logic                          sent_late;     // the map last sent reached swap control after that decision
  logic                          late_now;
  logic                          near;
  logic                          due;
  logic                          stale;
  logic                          resend;
  logic                          settled;
  logic [7:0]                    chosen_mfi;

  // Swap control judges a map that arrives in the cycle of the decision, so only a map sent
  // from that cycle on misses it.
  always_ff @(posedge clk) begin
    if (rst) begin
      decided <= 1'b0;
    end else if (frame_starting) begin
      decided <= 1'b1;
    end else if (frame_step) begin
      decided <= 1'b0;
    end
  end

  assign late_now = frame_starting || (decided && !frame_step);
  assign due = frame_step && pending && (pending_mfi == read_mfi);

  // A pending map more than three frames ahead of the read side belongs to a frame that was
  // skipped, after a realignment or a read side that had not started yet. Equality with the
  // next four frames is checked instead of a difference, to keep the subtraction off this path.
  assign near = (pending_mfi == read_mfi) || (pending_mfi == read_plus_one) ||
                (pending_mfi == read_plus_two) || (pending_mfi == read_plus_three);
  assign stale = frame_step && pending && !near;

  // A map sent after the decision of its frame missed it, however long before the frame step,
  // so it is sent again for the next frame.
  assign resend = (due && sent_late) || stale;
  assign settled = due && !sent_late;

  // Packet changes go to their own frame and carry everything pending. Other changes join
  // a waiting change or go to the second read frame boundary.
  always_comb begin
    if (target_tag) begin
      chosen_mfi = target_mfi;
    end else if (resend) begin
      chosen_mfi = read_plus_one;
    end else if (pending && !settled) begin
      chosen_mfi = pending_mfi;
    end else begin
      chosen_mfi = target_mfi;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      next_map <= '0;
      next_count <= '0;
      next_mask <= '0;
      next_mfi <= '0;
      pending <= 1'b0;
      pending_mfi <= '0;
      sent_late <= 1'b0;
    end else begin
      next_valid <= target_new || resend;
      if (target_new) begin
        next_map <= target_map;
        next_count <= target_count;
        next_mask <= target_mask;
        next_mfi <= chosen_mfi;
        pending <= 1'b1;
        pending_mfi <= chosen_mfi;
        sent_late <= late_now;
      end else if (resend) begin
        // next_map, next_count and next_mask still hold the map last sent
        next_mfi <= read_plus_one;
        pending_mfi <= read_plus_one;
        sent_late <= late_now;
      end else begin
        if (settled) begin
          pending <= 1'b0;
        end
        if (frame_step) begin
          sent_late <= 1'b0;
        end
      end
    end
  end

endmodule
