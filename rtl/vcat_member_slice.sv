// One member's deskew store: word packing, SRAM port, read buffers and the head window.
module vcat_member_slice #(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [3:0]   beat_member,
  input  logic         beat_last,
  input  logic [7:0]   beat_address,
  input  logic [127:0] beat_data,

  input  logic         reload,           // read the released frame from start_address
  input  logic         frame_begin,      // advances from the next cycle on belong to the released frame
  input  logic [8:0]   start_address,    // first word of the next read frame
  input  logic         start_found,      // a frame start with that MFI is on record
  input  logic         read_hold,        // no prefetch; the frame's decisions are complete
  input  logic [3:0]   advance,          // bytes taken by the decision of the previous cycle
  input  logic [1:0]   width_code,       // bytes per decision: 0 two, 1 four, 2 eight
  input  logic         member_ok,

  output logic [63:0]  head,             // next eight bytes, first byte in bits 63:56
  output logic         ready,
  output logic         next_ready,       // the first word of the next read frame is written
  output logic         overrun,
  output logic         filler,
  output logic         word_arrived
);

  // WRITE SIDE
  logic         mine;
  logic         first_half;
  logic         second_half;
  logic         pack_clk;
  logic         buffer_clk;
  logic [127:0] pack;
  logic [255:0] write_buffer;
  logic [7:0]   write_address;
  logic         write_waiting;

  assign mine = beat_valid && (beat_member == 4'(INDEX));
  assign first_half = mine && !beat_last;
  assign second_half = mine && beat_last;

  vcat_clock_gate u_pack_gate (
    .clk       (clk),
    .enable    (first_half),
    .scan_en   (scan_en),
    .gated_clk (pack_clk)
  );

  vcat_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (second_half),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack <= beat_data;
  end

  always_ff @(posedge buffer_clk) begin
    write_buffer <= {pack, beat_data};
    write_address <= beat_address;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_arrived <= 1'b0;
    end else begin
      word_arrived <= second_half;
    end
  end

  // SRAM PORT
  // Reads win the port, except that a write waiting behind a read takes the next cycle. With
  // words at most every second cycle the write buffer is then always free in time.
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [255:0] read_data;
  logic         sram_reading;
  logic         write_ready;
  logic         want_read;
  logic         choose_read;
  logic         choose_write;
  logic [8:0]   read_pointer;
  logic [8:0]   written;
  logic [8:0]   fill;
  logic         readable;
  logic         has_space;

  assign sram_reading = sram_enable && !sram_write;
  assign write_ready = write_waiting || second_half;
  assign fill = written - read_pointer;
  assign readable = (fill != 9'd0) && !fill[8];
  assign want_read = reload || (!read_hold && readable && has_space);
  assign choose_read = reload || (want_read && !(write_ready && sram_reading));
  assign choose_write = write_ready && !choose_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      write_waiting <= 1'b0;
      read_pointer <= '0;
      written <= '0;
    end else begin
      sram_enable <= choose_read || choose_write;
      sram_write <= choose_write;
      write_waiting <= write_ready && !choose_write;
      if (reload) begin
        read_pointer <= start_address + 9'd1;
      end else if (choose_read) begin
        read_pointer <= read_pointer + 9'd1;
      end
      if (sram_enable && sram_write) begin
        written <= written + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (choose_read) begin
      sram_address <= reload ? start_address[7:0] : read_pointer[7:0];
    end else if (choose_write) begin
      sram_address <= second_half ? beat_address : write_address;
    end
  end

  vcat_sram u_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (write_buffer),
    .read_data    (read_data)
  );

  // READ BUFFERS
  // The current word feeds the head window and the next word waits behind it. A read that was
  // in the SRAM when the frame restarted is dropped. A slice reloaded before the old frame's last
  // decision holds its words until the first advance of the new frame.
  logic         parked;
  logic         returning;
  logic         arrival;
  logic         current_valid;
  logic         next_valid;
  logic [4:0]   position;
  logic [4:0]   position_sum;
  logic         taking;
  logic         exhaust;
  logic         current_load;
  logic         next_load;
  logic         current_valid_new;
  logic         next_valid_new;
  logic [4:0]   position_new;
  logic         current_clk;
  logic         next_clk;
  logic [255:0] current_word;
  logic [255:0] next_word;
  logic [2:0]   words_owned;

  assign arrival = returning && !reload;
  assign taking = (advance != 4'd0) && !reload && !parked;
  assign position_sum = position + {1'b0, advance};
  assign exhaust = taking && (((advance == 4'd1) && (position == 5'd31))
                              || ((advance == 4'd2) && (position[4:1] == 4'hF))
                              || ((advance == 4'd4) && (position[4:2] == 3'h7))
                              || ((advance == 4'd8) && (position[4:3] == 2'h3)));
  assign words_owned = 3'(current_valid) + 3'(next_valid) + 3'(sram_reading) + 3'(returning);
  assign has_space = words_owned < 3'd2;

  always_comb begin
    current_load = 1'b0;
    next_load = 1'b0;
    current_valid_new = current_valid;
    next_valid_new = next_valid;
    position_new = taking ? position_sum : position;
    if (reload) begin
      current_valid_new = 1'b0;
      next_valid_new = 1'b0;
      position_new = '0;
    end else if (exhaust) begin
      if (next_valid) begin
        current_load = 1'b1;
        next_load = arrival;
        next_valid_new = arrival;
      end else begin
        current_load = arrival;
        current_valid_new = arrival;
      end
    end else if (arrival) begin
      if (current_valid) begin
        next_load = 1'b1;
        next_valid_new = 1'b1;
      end else begin
        current_load = 1'b1;
        current_valid_new = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      returning <= 1'b0;
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      position <= '0;
      parked <= 1'b0;
    end else begin
      parked <= reload || (parked && !frame_begin);
      returning <= sram_reading && !reload;
      current_valid <= current_valid_new;
      next_valid <= next_valid_new;
      position <= position_new;
    end
  end

  vcat_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (current_load),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  vcat_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (next_load),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  // The current word is loaded from the next word whenever that one is held, because the next
  // word is only ever filled behind a valid current word.
  always_ff @(posedge current_clk) begin
    current_word <= next_valid ? next_word : read_data;
  end

  always_ff @(posedge next_clk) begin
    next_word <= read_data;
  end

  // HEAD WINDOW
  // The window is taken from one 8-byte group of the current word. Only a two-byte window at
  // X of 9 or more can cross into the next group. Straight after a reload the word is taken
  // from the SRAM output, which is what keeps the first decision of a frame on time.
  logic         bypass;
  logic [1:0]   group;
  logic [2:0]   offset;
  logic [63:0]  group_bytes;
  logic [7:0]   cross_byte;
  logic [63:0]  window;

  function automatic logic [7:0] word_byte(input logic [255:0] word, input int index);
    return word[255 - 8 * index -: 8];
  endfunction

  function automatic logic [7:0] group_byte(input logic [63:0] bytes, input logic [2:0] index);
    return bytes[63 - 8 * int'(index) -: 8];
  endfunction

  assign bypass = !current_valid && arrival;
  assign group = position[4:3];
  assign offset = position[2:0];

  always_comb begin
    if (bypass) begin
      group_bytes = read_data[255:192];
    end else begin
      case (group)
        2'd0:    group_bytes = current_word[255:192];
        2'd1:    group_bytes = current_word[191:128];
        2'd2:    group_bytes = current_word[127:64];
        default: group_bytes = current_word[63:0];
      endcase
    end
    case (group)
      2'd0:    cross_byte = word_byte(current_word, 8);
      2'd1:    cross_byte = word_byte(current_word, 16);
      2'd2:    cross_byte = word_byte(current_word, 24);
      default: cross_byte = word_byte(next_word, 0);
    endcase
  end

  always_comb begin
    window[63:56] = group_byte(group_bytes, offset);
    window[55:48] = (offset == 3'd7) ? cross_byte : group_byte(group_bytes, offset + 3'd1);
    window[47:40] = offset[2] ? group_bytes[15:8] : group_bytes[47:40];
    window[39:32] = offset[2] ? group_bytes[7:0] : group_bytes[39:32];
    window[31:0] = group_bytes[31:0];
  end

  always_ff @(posedge clk) begin
    if (taking) begin
      head <= filler ? '0 : window;
    end
  end

  // READY AND STATUS
  // A slice is ready when it holds the bytes of the decision in flight and of the next one.
  // The count is taken before this cycle's advance and allows for the largest one, which keeps
  // the advance off this path. The two cycles after a reload count as ready, because the
  // first word is already in the SRAM.
  logic       reload_delayed;
  logic [6:0] present;
  logic [6:0] threshold;
  logic [8:0] written_new;
  logic [8:0] past_end;
  logic [8:0] read_base;              // the overrun count runs from here

  assign written_new = written + 9'(sram_enable && sram_write);

  // While the sequencer waits at a frame boundary, the words read past the end of the frame are
  // read again at the reload, so the overrun count runs from the next frame's first word once the
  // read pointer has passed it. A member that joins the map at a reload has a stale count until
  // then, so the count of the reload cycle raises no overrun.
  assign past_end = read_pointer - start_address;
  assign read_base = (read_hold && start_found && (past_end < 9'd4)) ? start_address : read_pointer;

  always_comb begin
    present = '0;
    if (current_valid) begin
      present = 7'd32 - {2'b00, position};
    end
    if (next_valid) begin
      present = present + 7'd32;
    end
    if (returning) begin
      present = present + 7'd32;
    end
    case (width_code)
      2'd0:    threshold = 7'd6;
      2'd1:    threshold = 7'd12;
      default: threshold = 7'd24;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reload_delayed <= 1'b0;
      filler <= 1'b1;
      ready <= 1'b0;
      next_ready <= 1'b0;
      overrun <= 1'b0;
    end else begin
      reload_delayed <= reload;
      filler <= reload ? !member_ok : (filler || !member_ok);
      ready <= reload || reload_delayed || filler || !member_ok || (present >= threshold);
      next_ready <= start_found && (written_new != start_address);
      overrun <= ((written - read_base) >= 9'd256) && !reload;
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

  // A word must never complete while the write buffer still waits for the port.
  write_buffer_free: assert property (
    @(posedge clk) disable iff ((rst !== 1'b0) || !checks_armed)
    write_waiting |-> !second_half
  );

endmodule
