// Decision sequencer and the sixteen byte lanes that interleave the members in sequence order.
module vcat_crossbar #(
  parameter int MEMBERS = vcat_pkg::MEMBERS
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   release_pulse,    // the next read frame is released
  input  logic                   stream_abort,

  input  logic [4*MEMBERS-1:0]   active_map,       // lane map, two cycles behind the decisions
  input  logic                   map_epoch,
  input  logic [3:0]             staged_count,     // map of the read frame that starts next
  input  logic [MEMBERS-1:0]     staged_mask,
  input  logic [4*MEMBERS-1:0]   staged_sequence,
  input  logic                   staged_epoch,

  input  logic [MEMBERS-1:0]     slice_ready,
  input  logic [64*MEMBERS-1:0]  head,
  input  logic                   word_taken,
  input  logic                   dout_valid,

  output logic [4*MEMBERS-1:0]   advance,
  output logic [1:0]             width_code,
  output logic                   read_hold,
  output logic                   frame_done,
  output logic                   near_end,         // three decisions or fewer left, none released
  output logic                   seamless,         // the staged frame can follow with no reload
  output logic                   frame_begin,      // the first decision of a read frame is made now
  output logic [MEMBERS-1:0]     frame_mask,       // members of the frame that the sequencer reads
  output logic                   stream_waiting,

  output logic                   word_valid,
  output logic                   word_sof,
  output logic [127:0]           word_data
);

  localparam int LANES = 16;
  localparam int NARROW = 2 * MEMBERS;
  localparam logic [4:0] WIDE_SELECT = 5'(NARROW);
  localparam logic [3:0] CREDIT = 4'd9;             // eight FIFO words and the dout register

  function automatic logic [13:0] frame_decisions(input logic [3:0] count);
    case (count)
      4'd0:    return 14'd0;
      4'd1:    return 14'd1904;
      4'd2:    return 14'd3808;
      4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8: return 14'd7616;
      default: return 14'(952 * int'(count));
    endcase
  endfunction

  function automatic logic [4:0] decision_bytes(input logic [3:0] count);
    if (count <= 4'd2) begin
      return 5'd8;
    end else if (count >= 4'd8) begin
      return 5'd16;
    end else begin
      return {count, 1'b0};
    end
  endfunction

  function automatic logic [1:0] width_of(input logic [3:0] count);
    case (count)
      4'd1:    return 2'd2;
      4'd2:    return 2'd1;
      default: return 2'd0;
    endcase
  endfunction

  // FRAME STATE
  // A released frame starts in the cycle of the old frame's last decision, so that its first
  // decision follows at once. Whether the next decision ends the frame is known from the
  // registers, so the decision itself only enables the step, as it does within a frame.
  logic               in_frame;
  logic               armed;               // released, waiting for the last decision
  logic               start_idle;          // released while no frame is read
  logic               start_next;          // released, and the next decision is the last
  logic               begin_frame;
  logic               frame_epoch;
  logic [13:0]        decisions_left;
  logic [3:0]         count;
  logic [4:0]         bytes;
  logic [3:0]         lane_start;          // lane of the next stream byte
  logic [3:0]         base;                // sequence index at lane 0, for X of 9 or more
  logic [3:0]         rotation;            // 16 - X, members that give two bytes
  logic               first_word;
  logic [3:0]         outstanding;
  logic               credit_ok;
  logic               all_ready;
  logic               decide;
  logic               completes;
  logic [4:0]         lane_sum;
  logic [3:0]         base_step;
  logic [MEMBERS-1:0][3:0] distance;       // sequence index less base, modulo X
  logic [MEMBERS-1:0]      two_bytes;

  assign all_ready = &(slice_ready | ~frame_mask);
  assign decide = in_frame && credit_ok && all_ready;
  assign start_idle = (release_pulse || armed) && !in_frame;
  assign start_next = (release_pulse || armed) && (decisions_left == 14'd1);
  assign begin_frame = start_idle || (decide && start_next);
  assign lane_sum = {1'b0, lane_start} + bytes;
  assign completes = lane_sum[4];

  always_comb begin
    base_step = base + rotation;
    if (base_step >= count) begin
      base_step = base_step - count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      armed <= 1'b0;
      decisions_left <= '0;
      count <= '0;
      bytes <= 5'd8;
      lane_start <= '0;
      base <= '0;
      rotation <= '0;
      first_word <= 1'b0;
      width_code <= '0;
      frame_mask <= '0;
      frame_epoch <= 1'b0;
    end else if (stream_abort) begin
      in_frame <= 1'b0;
      armed <= 1'b0;
      frame_mask <= '0;
    end else if (decide || start_idle) begin
      if (start_next || start_idle) begin
        in_frame <= (staged_count != 4'd0);
        armed <= 1'b0;
        decisions_left <= frame_decisions(staged_count);
        count <= staged_count;
        bytes <= decision_bytes(staged_count);
        lane_start <= '0;
        base <= '0;
        rotation <= 4'd0 - staged_count;
        first_word <= 1'b1;
        width_code <= width_of(staged_count);
        frame_mask <= staged_mask;
        frame_epoch <= staged_epoch;
      end else begin
        armed <= armed || release_pulse;
        decisions_left <= decisions_left - 14'd1;
        if (decisions_left == 14'd1) begin
          in_frame <= 1'b0;
        end
        lane_start <= lane_sum[3:0];
        if (count >= 4'd9) begin
          base <= base_step;
        end
        if (completes) begin
          first_word <= 1'b0;
        end
      end
    end else if (release_pulse) begin
      armed <= 1'b1;
    end
  end

  assign read_hold = !in_frame;
  assign frame_done = !in_frame;
  assign near_end = !armed && (!in_frame || (decisions_left <= 14'd3));
  assign seamless = in_frame && (width_of(staged_count) == width_code);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_begin <= 1'b0;
    end else begin
      frame_begin <= begin_frame && !stream_abort;
    end
  end

  // Each member's distance from the base decides whether it gives one byte or two when X is
  // 9 or more. It is stepped here rather than derived from the base, to keep the decision short.
  // The start values of the next frame are worked out ahead, so that the decision only picks them.
  logic [3:0] staged_rotation;

  assign staged_rotation = 4'd0 - staged_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      distance <= '0;
      two_bytes <= '0;
    end else begin
      for (int m = 0; m < MEMBERS; m++) begin
        logic [3:0] moved;
        moved = (distance[m] >= rotation) ? distance[m] - rotation : distance[m] - rotation + count;
        if (decide || start_idle) begin
          if (start_next || start_idle) begin
            distance[m] <= staged_sequence[4*m +: 4];
            two_bytes[m] <= staged_sequence[4*m +: 4] < staged_rotation;
          end else begin
            distance[m] <= moved;
            two_bytes[m] <= moved < rotation;
          end
        end
      end
    end
  end

  // CREDIT
  // Every decision that completes a word takes one credit, which returns when the word leaves
  // the dout register. The nine credits cover the seven cycles a word is counted. An abort
  // drops every word but the one on the port, so the count restarts from that word alone.
  logic [3:0] outstanding_less;
  logic [3:0] outstanding_more;

  assign outstanding_less = outstanding - 4'(word_taken);
  assign outstanding_more = outstanding_less + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      credit_ok <= 1'b1;
    end else if (stream_abort) begin
      outstanding <= 4'(dout_valid);
      credit_ok <= 1'b1;
    end else if (decide && completes) begin
      outstanding <= outstanding_more;
      credit_ok <= outstanding_more < CREDIT;
    end else begin
      outstanding <= outstanding_less;
      credit_ok <= outstanding_less < CREDIT;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_waiting <= 1'b0;
    end else begin
      stream_waiting <= in_frame && credit_ok && !all_ready;
    end
  end

  // ADVANCE
  always_ff @(posedge clk) begin
    if (rst) begin
      advance <= '0;
    end else begin
      for (int m = 0; m < MEMBERS; m++) begin
        if (!decide || !frame_mask[m]) begin
          advance[4*m +: 4] <= 4'd0;
        end else if (count == 4'd1) begin
          advance[4*m +: 4] <= 4'd8;
        end else if (count == 4'd2) begin
          advance[4*m +: 4] <= 4'd4;
        end else if (count <= 4'd8 || two_bytes[m]) begin
          advance[4*m +: 4] <= 4'd2;
        end else begin
          advance[4*m +: 4] <= 4'd1;
        end
      end
    end
  end

  // DECISION REGISTER
  // An abort clears the decisions in flight at every stage, so that no word of the old frame
  // reaches the egress behind its flush.
  logic       fire_1;
  logic [3:0] start_1;
  logic [3:0] base_1;
  logic [3:0] count_1;
  logic [4:0] bytes_1;
  logic       done_1;
  logic       sof_1;
  logic       epoch_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      fire_1 <= 1'b0;
    end else begin
      fire_1 <= decide && !stream_abort;
    end
  end

  always_ff @(posedge clk) begin
    start_1 <= lane_start;
    base_1 <= base;
    count_1 <= count;
    bytes_1 <= bytes;
    done_1 <= completes;
    sof_1 <= first_word;
    epoch_1 <= frame_epoch;
  end

  // LANE PLAN
  // Lane j takes stream byte i = j - start. Its member is sequence index (base + i) mod X and
  // the byte is the member's first or second of the decision, or further on when X is 1 or 2.
  logic                  fire_2;
  logic                  done_2;
  logic                  sof_2;
  logic                  epoch_2;
  logic                  narrow_only_2;    // X of 3 or more
  logic                  single_2;         // X is 1
  logic [LANES-1:0]      write_2;
  logic [LANES-1:0]      carry_2;          // the byte opens the next word
  logic [LANES-1:0][3:0] index_2;
  logic [LANES-1:0][2:0] byte_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      fire_2 <= 1'b0;
      write_2 <= '0;
    end else begin
      fire_2 <= fire_1 && !stream_abort;
      for (int j = 0; j < LANES; j++) begin
        logic [3:0] offset;
        offset = 4'(j) - start_1;
        write_2[j] <= fire_1 && !stream_abort && ({1'b0, offset} < bytes_1);
      end
    end
  end

  always_ff @(posedge clk) begin
    done_2 <= done_1;
    sof_2 <= sof_1;
    epoch_2 <= epoch_1;
    narrow_only_2 <= (count_1 >= 4'd3);
    single_2 <= (count_1 == 4'd1);
    for (int j = 0; j < LANES; j++) begin
      logic [3:0] offset;
      logic [4:0] position;
      offset = 4'(j) - start_1;
      position = {1'b0, base_1} + {1'b0, offset};
      carry_2[j] <= (4'(j) < start_1);
      if (count_1 == 4'd1) begin
        index_2[j] <= 4'd0;
        byte_2[j] <= offset[2:0];
      end else if (count_1 == 4'd2) begin
        index_2[j] <= {3'b000, offset[0]};
        byte_2[j] <= {1'b0, offset[2:1]};
      end else begin
        if (position >= {count_1, 1'b0}) begin
          position = position - {count_1, 1'b0};
        end else if (position >= {1'b0, count_1}) begin
          position = position - {1'b0, count_1};
        end
        index_2[j] <= position[3:0];
        byte_2[j] <= {2'b00, ({1'b0, offset} >= {1'b0, count_1})};
      end
    end
  end

  // LANE SELECTS AND CROSSBAR INPUTS
  // Every lane looks up the same registered map, which holds the decision's map because a new
  // map is loaded two cycles after the first decision of its frame. The wide bytes of sequence
  // indexes 0 and 1 are picked once here for X of 1 and 2, so that each lane chooses among the
  // narrow inputs and one more.
  logic                  fire_3;
  logic                  done_3;
  logic                  sof_3;
  logic                  epoch_3;
  logic [LANES-1:0]      write_3;
  logic [LANES-1:0]      carry_3;
  logic [LANES-1:0][4:0] select_3;
  logic [LANES-1:0]      lane_epoch_3;
  logic [NARROW-1:0][7:0] narrow_3;
  logic [7:2][7:0]        wide_3;

  // The map and the head windows are padded to sixteen slots, so that no 4-bit index reads
  // past their ends.
  logic [63:0]            map_view;
  logic [1023:0]          head_view;
  logic [31:0][7:0]       narrow_view;

  assign map_view = 64'(active_map);
  assign head_view = 1024'(head);

  function automatic logic [7:0] head_byte(input logic [1023:0] heads, input logic [3:0] slot,
                                           input int index);
    return heads[64 * int'(slot) + 63 - 8 * index -: 8];
  endfunction

  logic [3:0] first_slot;
  logic [3:0] second_slot;

  assign first_slot = active_map[3:0];
  assign second_slot = active_map[7:4];

  always_ff @(posedge clk) begin
    if (rst) begin
      fire_3 <= 1'b0;
      write_3 <= '0;
    end else begin
      fire_3 <= fire_2 && !stream_abort;
      write_3 <= stream_abort ? '0 : write_2;
    end
  end

  always_ff @(posedge clk) begin
    done_3 <= done_2;
    sof_3 <= sof_2;
    epoch_3 <= epoch_2;
    carry_3 <= carry_2;
    for (int j = 0; j < LANES; j++) begin
      logic [3:0] slot;
      slot = map_view[4 * int'(index_2[j]) +: 4];
      lane_epoch_3[j] <= map_epoch;
      if (!narrow_only_2 && byte_2[j] >= 3'd2) begin
        select_3[j] <= WIDE_SELECT;
      end else begin
        select_3[j] <= {slot, byte_2[j][0]};
      end
    end
    for (int m = 0; m < MEMBERS; m++) begin
      narrow_3[2*m] <= head[64*m + 56 +: 8];
      narrow_3[2*m+1] <= head[64*m + 48 +: 8];
    end
    wide_3[2] <= head_byte(head_view, first_slot, 2);
    wide_3[3] <= head_byte(head_view, first_slot, 3);
    if (single_2) begin
      wide_3[4] <= head_byte(head_view, first_slot, 4);
      wide_3[5] <= head_byte(head_view, first_slot, 5);
      wide_3[6] <= head_byte(head_view, first_slot, 6);
      wide_3[7] <= head_byte(head_view, first_slot, 7);
    end else begin
      wide_3[4] <= head_byte(head_view, first_slot, 2);
      wide_3[5] <= head_byte(head_view, second_slot, 2);
      wide_3[6] <= head_byte(head_view, first_slot, 3);
      wide_3[7] <= head_byte(head_view, second_slot, 3);
    end
  end

  // LANES
  // Selects past the last narrow input never pick a narrow byte. Those entries repeat the
  // eight before them, which lets synthesis drop a level of the lane multiplexer.
  always_comb begin
    for (int n = 0; n < 32; n++) begin
      narrow_view[n] = (n < NARROW) ? narrow_3[n] : narrow_3[n - 8];
    end
  end

  logic                   done_4;
  logic                   sof_4;
  logic [LANES-1:0]       write_4;
  logic [LANES-1:0]       carry_4;
  logic [LANES-1:0][7:0]  lane_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_4 <= 1'b0;
      write_4 <= '0;
    end else begin
      done_4 <= fire_3 && done_3 && !stream_abort;
      write_4 <= stream_abort ? '0 : write_3;
    end
  end

  always_ff @(posedge clk) begin
    sof_4 <= sof_3;
    carry_4 <= carry_3;
    for (int j = 0; j < LANES; j++) begin
      if (write_3[j]) begin
        if (select_3[j] == WIDE_SELECT && (j % 8) >= 2) begin
          lane_4[j] <= wide_3[j % 8];
        end else begin
          lane_4[j] <= narrow_view[select_3[j]];
        end
      end
    end
  end

  // WORD ASSEMBLY
  // Every lane is written once per word, so the hold register simply takes every byte written.
  // A byte that opens the next word is left out of the word that completes.
  logic [LANES-1:0][7:0] held;

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      if (write_4[j]) begin
        held[j] <= lane_4[j];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      word_data[127 - 8*j -: 8] = (write_4[j] && !carry_4[j]) ? lane_4[j] : held[j];
    end
  end

  assign word_valid = done_4;
  assign word_sof = sof_4;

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

  // Every lane must use the map of its own decision, so that at a swap all sixteen change in
  // the same cycle.
  lane_map_matches_decision: assert property (
    @(posedge clk) disable iff ((rst !== 1'b0) || !checks_armed)
    fire_3 |-> (lane_epoch_3 == {LANES{epoch_3}})
  );

endmodule
