// Pending and active lane maps, switched together at the start of the named read frame.
module vcat_swap #(
  parameter int MEMBERS = vcat_pkg::MEMBERS
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   next_valid,
  input  logic [4*MEMBERS-1:0]   next_map,
  input  logic [3:0]             next_count,
  input  logic [MEMBERS-1:0]     next_mask,
  input  logic [7:0]             next_mfi,

  input  logic                   frame_starting,
  input  logic [7:0]             frame_mfi,        // MFI of the read frame that starts next
  input  logic                   map_switch,       // two cycles after the first decision of a frame

  output logic [3:0]             staged_count,     // map of the read frame that starts next
  output logic [MEMBERS-1:0]     staged_mask,
  output logic [4*MEMBERS-1:0]   staged_sequence,
  output logic                   staged_epoch,
  output logic [4*MEMBERS-1:0]   active_map,
  output logic [3:0]             active_count,
  output logic [MEMBERS-1:0]     active_mask,
  output logic                   map_epoch,        // toggles with every load
  output logic [MEMBERS-1:0]     upcoming_mask,
  output logic                   ev_swap
);

  // PENDING MAP
  // The sequence index of each slot is worked out here, long before the frame, so that the
  // sequencer has it ready at the first decision.
  logic                   pending_valid;
  logic [4*MEMBERS-1:0]   pending_map;
  logic [3:0]             pending_count;
  logic [MEMBERS-1:0]     pending_mask;
  logic [7:0]             pending_mfi;
  logic [4*MEMBERS-1:0]   pending_sequence;
  logic [4*MEMBERS-1:0]   sequence_of_slot;
  logic                   pending_due;
  logic                   swap_load;

  always_comb begin
    sequence_of_slot = '0;
    for (int index = 0; index < MEMBERS; index++) begin
      for (int slot = 0; slot < MEMBERS; slot++) begin
        if ((index < int'(next_count)) && (next_map[4*index +: 4] == 4'(slot))) begin
          sequence_of_slot[4*slot +: 4] = 4'(index);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else if (next_valid) begin
      pending_valid <= 1'b1;
    end else if (swap_load) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (next_valid) begin
      pending_map <= next_map;
      pending_count <= next_count;
      pending_mask <= next_mask;
      pending_mfi <= next_mfi;
      pending_sequence <= sequence_of_slot;
    end
  end

  // A map is due at its own frame or at any later one, so that a frame skipped by a new
  // alignment does not leave it waiting for a whole MFI cycle.
  assign pending_due = pending_valid && (8'(frame_mfi - pending_mfi) < 8'd128);

  // SWAP ENABLE
  // A map that arrives in the cycle of the decision is judged on its own frame, since it
  // replaces the pending one before the load.
  always_ff @(posedge clk) begin
    if (rst) begin
      swap_load <= 1'b0;
    end else begin
      swap_load <= frame_starting && (next_valid ? (8'(frame_mfi - next_mfi) < 8'd128) : pending_due);
    end
  end

  // STAGED MAP
  // The map taken for the next read frame waits here until its frame has started. The
  // sequencer starts the frame from it, and the lanes take it two cycles later.
  logic                   staged_valid;
  logic [4*MEMBERS-1:0]   staged_map;
  logic [3:0]             staged_count_held;
  logic [MEMBERS-1:0]     staged_mask_held;
  logic [4*MEMBERS-1:0]   staged_sequence_held;
  logic [4*MEMBERS-1:0]   active_sequence;         // sequence index of each slot

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
    end else if (swap_load) begin
      staged_valid <= 1'b1;
    end else if (map_switch) begin
      staged_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (swap_load) begin
      staged_map <= pending_map;
      staged_count_held <= pending_count;
      staged_mask_held <= pending_mask;
      staged_sequence_held <= pending_sequence;
    end
  end

  // The map is already given in the cycle of the load, so that a frame can be released then.
  always_comb begin
    if (swap_load) begin
      staged_count = pending_count;
      staged_mask = pending_mask;
      staged_sequence = pending_sequence;
    end else if (staged_valid) begin
      staged_count = staged_count_held;
      staged_mask = staged_mask_held;
      staged_sequence = staged_sequence_held;
    end else begin
      staged_count = active_count;
      staged_mask = active_mask;
      staged_sequence = active_sequence;
    end
  end

  assign staged_epoch = (swap_load || staged_valid) ? !map_epoch : map_epoch;

  // ACTIVE MAP
  always_ff @(posedge clk) begin
    if (rst) begin
      active_map <= '0;
      active_count <= '0;
      active_mask <= '0;
      active_sequence <= '0;
      map_epoch <= 1'b0;
      ev_swap <= 1'b0;
    end else begin
      ev_swap <= 1'b0;
      if (map_switch && staged_valid) begin
        active_map <= staged_map;
        active_count <= staged_count_held;
        active_mask <= staged_mask_held;
        active_sequence <= staged_sequence_held;
        map_epoch <= !map_epoch;
        ev_swap <= (staged_map != active_map) || (staged_count_held != active_count)
                   || (staged_mask_held != active_mask);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      upcoming_mask <= '0;
    end else begin
      upcoming_mask <= pending_due ? pending_mask : active_mask;
    end
  end

endmodule
