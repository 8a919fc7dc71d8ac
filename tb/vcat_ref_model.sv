module vcat_ref_model #(
  parameter int MEMBERS    = 12,
  parameter int SWAP_DELAY = 16              // read frames from a packet's first frame to its change
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [MEMBERS-1:0] member_en,
  input  logic               din_valid,
  input  logic               din_sof,
  input  logic [3:0]         din_member,
  input  logic [127:0]       din_data,
  input  logic               sb_valid,
  input  logic [3:0]         sb_member,
  input  logic [7:0]         sb_mfas,
  input  logic [23:0]        sb_vcoh,
  input  logic               sb_defect,
  input  logic               dout_valid,
  input  logic               dout_ready,
  input  logic               dout_sof,
  input  logic [127:0]       dout_data,
  output int                 errors,
  output int                 frame,          // read frame of the last word taken
  output int                 word,           // words of that frame taken so far
  output int                 frame_words,
  output int                 last_done,      // last read frame taken in full
  output int                 words_taken,
  output int                 rs_ack_toggles,
  output int                 crc_errors,
  output bit                 seq_event,
  output bit                 swap_event
);

  localparam int BEATS  = 952;
  localparam int FRAMES = 256;
  localparam int RING   = 8;
  localparam int SHOWN  = 8;                 // mismatches printed in full

  localparam logic [3:0] FIXED = 4'h0;
  localparam logic [3:0] ADD   = 4'h1;
  localparam logic [3:0] NORM  = 4'h2;
  localparam logic [3:0] EOS   = 4'h3;
  localparam logic [3:0] IDLE  = 4'h5;
  localparam logic [3:0] DNU   = 4'hF;

  // Presence of a member in the map of a read frame, besides its CTRL and MEMBER_EN
  localparam logic [1:0] PRESENT = 2'd0;
  localparam logic [1:0] ABSENT  = 2'd1;
  localparam logic [1:0] LEAVING = 2'd2;     // in or out, and out once it has gone
  localparam logic [1:0] JOINING = 2'd3;     // out or in, and in once it has come

  // CRC-8, x^8 + x^2 + x + 1, from zero, most significant bit first
  function automatic logic [7:0] crc8(input logic [7:0] bytes [16], input int count);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 0; i < count; i++) begin
      for (int b = 7; b >= 0; b--) begin
        logic feedback;
        feedback = crc[7] ^ bytes[i][b];
        crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
      end
    end
    return crc;
  endfunction

  function automatic bit carries_payload(input logic [3:0] ctrl);
    return ctrl == FIXED || ctrl == NORM || ctrl == EOS;
  endfunction

  function automatic bit acknowledged(input logic [3:0] ctrl);
    return ctrl == NORM || ctrl == EOS || ctrl == DNU;
  endfunction

  function automatic bit reserved(input logic [3:0] ctrl);
    return !(ctrl inside {FIXED, ADD, NORM, EOS, IDLE, DNU});
  endfunction

  // MEMBER FRAMES
  logic [127:0] store       [MEMBERS][RING][BEATS];
  int           store_label [MEMBERS][RING];
  int           store_beats [MEMBERS][RING];
  int           label_ring  [MEMBERS][FRAMES];
  int           current_ring[MEMBERS];
  int           next_label  [MEMBERS];     // MFI expected at the next din_sof, -1 before the first record
  bit           fresh_frame [MEMBERS];     // a din_sof came after the last record

  // LCAS
  logic [7:0]   packet      [MEMBERS][16];
  int           run_length  [MEMBERS];
  int           last_mfas   [MEMBERS];
  logic [3:0]   ctrl_now    [MEMBERS];
  logic [7:0]   sq_now      [MEMBERS];
  logic [3:0]   ctrl_at     [MEMBERS][FRAMES];
  logic [7:0]   sq_at       [MEMBERS][FRAMES];
  bit           crc_event;
  bit           rejected    [MEMBERS];      // a packet failed since the last one accepted
  int           toggle_frame;               // frame of the last packet change acknowledged
  bit           seq_pending [FRAMES];       // the sequence at this frame is judged once its period has closed
  int           quiet;                      // cycles after reset in which records are not taken
  bit           in_reset;

  // BENCH KNOWLEDGE OF FAILURES AND DELAYS
  logic [1:0]   presence    [MEMBERS][FRAMES];
  bit           undefined   [MEMBERS][FRAMES];
  int           cut_frame   [MEMBERS];      // read frame being read when the member's defect record came
  int           cut_word    [MEMBERS];      // words of that frame taken by then
  bit           cut_filler  [MEMBERS];      // the member has given filler since
  bit           restart_allowed;

  // MAPS OF THE READ FRAMES
  int           map_count   [FRAMES];
  logic [3:0]   map_slot    [FRAMES][16];
  bit           map_known   [FRAMES];
  int           previous_count;
  logic [3:0]   previous_slot [16];
  bit           in_frame;

  // candidates for the frame being searched
  int           candidate_count;
  int           candidate_x    [4];
  logic [3:0]   candidate_slot [4][16];
  int           candidate_which[4];         // bit i set: uncertain member i of the frame is in
  int           uncertain      [2];
  int           uncertain_count;

  function automatic void clear_all();
    for (int m = 0; m < MEMBERS; m++) begin
      for (int r = 0; r < RING; r++) begin
        store_label[m][r] = -1;
        store_beats[m][r] = 0;
      end
      for (int f = 0; f < FRAMES; f++) begin
        label_ring[m][f] = -1;
        ctrl_at[m][f] = IDLE;
        sq_at[m][f] = 8'd0;
      end
      current_ring[m] = -1;
      cut_frame[m] = -1;
      cut_word[m] = 0;
      cut_filler[m] = 1'b0;
      next_label[m] = -1;
      fresh_frame[m] = 1'b0;
      run_length[m] = 0;
      last_mfas[m] = -1;
      ctrl_now[m] = IDLE;
      sq_now[m] = 8'd0;
      rejected[m] = 1'b0;
    end
    for (int f = 0; f < FRAMES; f++)
      seq_pending[f] = 1'b0;
    toggle_frame = -1;
    for (int f = 0; f < FRAMES; f++) begin
      map_count[f] = 0;
      map_known[f] = 1'b0;
    end
    previous_count = 0;
    in_frame = 1'b0;
    frame = -1;
    word = 0;
    frame_words = 0;
    last_done = -1;
    rs_ack_toggles = 0;
    crc_errors = 0;
    crc_event = 1'b0;
    seq_event = 1'b0;
    swap_event = 1'b0;
    restart_allowed = 1'b0;
  endfunction

  initial begin
    errors = 0;
    words_taken = 0;
    quiet = 0;
    in_reset = 1'b0;
    for (int m = 0; m < MEMBERS; m++)
      for (int f = 0; f < FRAMES; f++) begin
        presence[m][f] = PRESENT;
        undefined[m][f] = 1'b0;
      end
    clear_all();
  end

  function automatic void complain(input string text);
    errors++;
    if (errors <= SHOWN)
      $display("ERROR %0t model: %s", $realtime, text);
  endfunction

  // BENCH CONTROLS
  function automatic void hold_out(input int m, input int first, input int last);
    for (int f = first; f <= last && f < FRAMES; f++)
      presence[m][f] = ABSENT;
  endfunction

  // The member leaves the map at a frame from earliest to latest, which the stream shows.
  function automatic void leave_map(input int m, input int earliest, input int latest);
    for (int f = earliest; f < FRAMES; f++)
      presence[m][f] = f < latest ? LEAVING : ABSENT;
  endfunction

  function automatic void join_map(input int m, input int earliest, input int latest);
    for (int f = earliest; f < FRAMES; f++)
      presence[m][f] = f < latest ? JOINING : PRESENT;
  endfunction

  // A held-out member whose CTRL carries payload is released in one of the read frames first to last. It
  // rejoins the map at the next read frame boundary, with no packet of its own.
  function automatic void release_member(input int m, input int first, input int last);
    for (int f = first + 1; f < FRAMES; f++)
      presence[m][f] = f <= last ? JOINING : PRESENT;
  endfunction

  function automatic void mark_undefined(input int m, input int first, input int last);
    for (int f = first; f <= last && f < FRAMES; f++)
      undefined[m][f] = 1'b1;
  endfunction

  function automatic void mark_defined(input int m, input int first, input int last);
    for (int f = first; f <= last && f < FRAMES; f++)
      undefined[m][f] = 1'b0;
  endfunction

  function automatic void allow_restart(input bit allowed);
    restart_allowed = allowed;
  endfunction

  function automatic void clear_events();
    crc_event = 1'b0;
    seq_event = 1'b0;
    swap_event = 1'b0;
  endfunction

  function automatic int count_of(input int f);
    return map_known[f] ? map_count[f] : -1;
  endfunction

  function automatic int slot_of(input int f, input int index);
    return int'(map_slot[f][index]);
  endfunction

  function automatic int active_mask(input int f);
    int mask;
    mask = 0;
    for (int i = 0; i < map_count[f]; i++)
      mask |= 1 << map_slot[f][i];
    return mask;
  endfunction

  function automatic int ctrl_of(input int m);
    return int'(ctrl_now[m]);
  endfunction

  function automatic int sq_of(input int m);
    return int'(sq_now[m]);
  endfunction

  // DESERIALIZED MEMBER FRAMES
  function automatic void take_beat(input int m, input logic sof, input logic [127:0] data);
    int r;
    if (sof) begin
      r = (current_ring[m] + 1) % RING;
      current_ring[m] = r;
      store_beats[m][r] = 0;
      store_label[m][r] = next_label[m];
      fresh_frame[m] = 1'b1;
      if (next_label[m] >= 0) begin
        label_ring[m][next_label[m]] = r;
        next_label[m] = (next_label[m] + 1) % FRAMES;
      end
    end
    r = current_ring[m];
    if (r >= 0 && store_beats[m][r] < BEATS) begin
      store[m][r][store_beats[m][r]] = data;
      store_beats[m][r]++;
    end
  endfunction

  // The record names the frame in progress and the one to come. A member with no din_sof since its last record keeps its labels.
  function automatic void label_frame(input int m, input int mfas);
    int r;
    r = current_ring[m];
    if (r >= 0 && fresh_frame[m] && store_label[m][r] != mfas) begin
      store_label[m][r] = mfas;
      label_ring[m][mfas] = r;
    end
    fresh_frame[m] = 1'b0;
    next_label[m] = (mfas + 1) % FRAMES;
  endfunction

  // 0 to 255 is a byte, -1 is a byte the member has not delivered
  function automatic int member_byte(input int m, input int f, input int offset);
    int r;
    int beat;
    r = label_ring[m][f];
    beat = offset / 16;
    if (r < 0 || store_label[m][r] != f || beat >= store_beats[m][r])
      return -1;
    return int'(store[m][r][beat][127 - 8 * (offset % 16) -: 8]);
  endfunction

  // LCAS PACKETS
  // Members in FIXED, NORM, EOS and DNU must hold SQ 0 to N-1, DNU included since it keeps its SQ.
  function automatic bit sequence_bad(input int f);
    int count;
    int seen;
    count = 0;
    seen = 0;
    for (int m = 0; m < MEMBERS; m++)
      if (carries_payload(ctrl_at[m][f]) || ctrl_at[m][f] == DNU) begin
        count++;
        if (sq_at[m][f] < 8'd16) begin
          if (seen & (1 << sq_at[m][f]))
            return 1'b1;
          seen |= 1 << sq_at[m][f];
        end else
          return 1'b1;
      end
    return seen != (1 << count) - 1;
  endfunction

  // Judges the periods already applied, before the bench clears or reads the events.
  function automatic void judge_sequences(input int upto);
    for (int f = 0; f <= upto && f < FRAMES; f++)
      if (seq_pending[f]) begin
        seq_pending[f] = 1'b0;
        if (sequence_bad(f))
          seq_event = 1'b1;
      end
  endfunction

  // A record with the defect flag counts as missing, so the packet around it is dropped.
  function automatic void drop_record(input int m);
    run_length[m] = 0;
    last_mfas[m] = -1;
  endfunction

  function automatic void take_record(input int m, input int mfas, input logic [7:0] vcoh1);
    int position;
    position = mfas % 16;
    if (position == 2 && mfas >= 2 && seq_pending[mfas - 2]) begin
      seq_pending[mfas - 2] = 1'b0;
      if (sequence_bad(mfas - 2))
        seq_event = 1'b1;
    end
    if (last_mfas[m] >= 0 && mfas == (last_mfas[m] + 1) % FRAMES)
      run_length[m]++;
    else
      run_length[m] = 1;
    last_mfas[m] = mfas;
    packet[m][position] = vcoh1;
    if (position == 15 && run_length[m] >= 16) begin
      if (crc8(packet[m], 15) != packet[m][15]) begin
        crc_errors++;
        crc_event = 1'b1;
        rejected[m] = 1'b1;
      end else if (reserved(packet[m][2][7:4])) begin
        seq_event = 1'b1;
        rejected[m] = 1'b1;
      end else
        accept(m, packet[m][2][7:4], packet[m][14], mfas - 15 + SWAP_DELAY);
    end
  endfunction

  function automatic void accept(input int m, input logic [3:0] ctrl, input logic [7:0] sq, input int first);
    bit hidden;
    hidden = rejected[m];
    rejected[m] = 1'b0;
    if (ctrl == ctrl_now[m] && sq == sq_now[m]) begin
      if (hidden)
        acknowledge(first);
      return;
    end
    if (first < FRAMES && first <= frame && presence[m][first] != ABSENT)
      complain($sformatf("the packet of member %0d for read frame %0d was accepted after that frame had begun", m, first));
    if (hidden || acknowledged(ctrl) || acknowledged(ctrl_now[m]))
      acknowledge(first);
    if (first >= 0 && first < FRAMES)
      seq_pending[first] = 1'b1;
    ctrl_now[m] = ctrl;
    sq_now[m] = sq;
    for (int f = first; f < FRAMES; f++) begin
      if (f >= 0) begin
        ctrl_at[m][f] = ctrl;
        sq_at[m][f] = sq;
      end
    end
  endfunction

  // Every packet period with a change gives one toggle, however many members changed in it.
  function automatic void acknowledge(input int first);
    if (first != toggle_frame)
      rs_ack_toggles++;
    toggle_frame = first;
  endfunction

  // LANE MAPS
  function automatic void build_candidates(input int f);
    uncertain_count = 0;
    for (int m = 0; m < MEMBERS; m++) begin
      if (carries_payload(ctrl_at[m][f]) && member_en[m] && presence[m][f] >= LEAVING) begin
        if (uncertain_count == 2)
          complain($sformatf("frame %0d has more than two members of uncertain presence", f));
        else begin
          uncertain[uncertain_count] = m;
          uncertain_count++;
        end
      end
    end
    candidate_count = 1 << uncertain_count;
    for (int c = 0; c < candidate_count; c++) begin
      int count;
      logic [3:0] slots [16];
      count = 0;
      for (int m = 0; m < MEMBERS; m++) begin
        bit inside_map;
        inside_map = carries_payload(ctrl_at[m][f]) && member_en[m] && presence[m][f] == PRESENT;
        for (int u = 0; u < uncertain_count; u++)
          if (uncertain[u] == m)
            inside_map = c[u];
        if (inside_map) begin
          int place;
          place = count;
          while (place > 0 && (sq_at[int'(slots[place - 1])][f] > sq_at[m][f]))
            place--;
          for (int i = count; i > place; i--)
            slots[i] = slots[i - 1];
          slots[place] = 4'(m);
          count++;
        end
      end
      candidate_x[c] = count;
      candidate_slot[c] = slots;
      candidate_which[c] = c;
    end
  endfunction

  function automatic int expected_byte(input int f, input int x, input logic [3:0] slots [16], input int n,
                                       output int m, output int offset);
    m = int'(slots[n % x]);
    offset = n / x;
    if (undefined[m][f])
      return -2;
    return member_byte(m, f, offset);
  endfunction

  function automatic bit first_word_matches(input int f, input int c, input logic [127:0] data);
    for (int j = 0; j < 16; j++) begin
      int m;
      int offset;
      int value;
      value = expected_byte(f, candidate_x[c], candidate_slot[c], j, m, offset);
      if (value == -1 || (value >= 0 && value != int'(data[127 - 8 * j -: 8])))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void adopt(input int f, input int c);
    for (int u = 0; u < uncertain_count; u++) begin
      int m;
      bit now_in;
      m = uncertain[u];
      now_in = candidate_which[c][u];
      if (presence[m][f] == LEAVING && !now_in)
        for (int g = f + 1; g < FRAMES && presence[m][g] == LEAVING; g++)
          presence[m][g] = ABSENT;
      if (presence[m][f] == JOINING && now_in)
        for (int g = f + 1; g < FRAMES && presence[m][g] == JOINING; g++)
          presence[m][g] = PRESENT;
    end
    map_count[f] = candidate_x[c];
    map_slot[f] = candidate_slot[c];
    map_known[f] = 1'b1;
    if (map_count[f] != previous_count)
      swap_event = 1'b1;
    for (int i = 0; i < map_count[f] && i < previous_count; i++)
      if (map_slot[f][i] != previous_slot[i])
        swap_event = 1'b1;
    previous_count = map_count[f];
    previous_slot = map_slot[f];
    frame = f;
    word = 0;
    frame_words = 952 * map_count[f];
  endfunction

  // Find the read frame that a word with dout_sof starts. Frames whose map is empty have no words and are passed.
  function automatic void start_frame(input logic sof, input logic [127:0] data);
    int limit;
    limit = restart_allowed ? frame + 12 : FRAMES - 1;
    for (int f = frame + 1; f <= limit && f < FRAMES; f++) begin
      int chosen;
      int empty;
      int first_full;
      build_candidates(f);
      chosen = -1;
      empty = -1;
      first_full = -1;
      for (int c = 0; c < candidate_count; c++) begin
        if (candidate_x[c] == 0)
          empty = c;
        else begin
          if (first_full < 0)
            first_full = c;
          if (chosen < 0 && sof && first_word_matches(f, c, data))
            chosen = c;
        end
      end
      if (chosen >= 0) begin
        adopt(f, chosen);
        in_frame = 1'b1;
        return;
      end
      if (restart_allowed)
        continue;
      if (empty >= 0) begin
        adopt(f, empty);
        continue;
      end
      adopt(f, first_full);
      in_frame = 1'b1;
      return;
    end
    complain($sformatf("a word arrived after frame %0d, but no later read frame has active members", frame));
  endfunction

  function automatic void check_word(input logic sof, input logic [127:0] data);
    int shown;
    shown = 0;
    if (sof != (word == 0))
      complain($sformatf("frame %0d word %0d: dout_sof is %0b", frame, word, sof));
    for (int j = 0; j < 16; j++) begin
      int m;
      int offset;
      int value;
      int got;
      value = expected_byte(frame, map_count[frame], map_slot[frame], 16 * word + j, m, offset);
      got = int'(data[127 - 8 * j -: 8]);

      // From its defect record on, a member's bytes in the read frame then being read are its own bytes up
      // to a point and 0x00 from there to the end of the frame.
      if (value >= 0 && cut_frame[m] == frame && word >= cut_word[m]) begin
        if (cut_filler[m] && got != 0) begin
          complain($sformatf("frame %0d word %0d byte %0d: got %02x from member %0d after its filler began in this frame",
                             frame, word, j, got, m));
          shown++;
          continue;
        end
        if (got != value) begin
          if (got != 0) begin
            complain($sformatf("frame %0d word %0d byte %0d: got %02x from member %0d after its defect record, expected %02x or 00",
                               frame, word, j, got, m, value));
            shown++;
          end
          cut_filler[m] = 1'b1;
          continue;
        end
      end
      if (value == -1 || (value >= 0 && value != got)) begin
        if (shown == 0)
          complain($sformatf("frame %0d word %0d byte %0d: got %02x, expected %s from member %0d (sequence %0d, byte %0d of its frame)",
                             frame, word, j, got, value < 0 ? "a byte not yet received" : $sformatf("%02x", value),
                             m, (16 * word + j) % map_count[frame], offset));
        shown++;
      end
    end
    word++;
    words_taken++;
    if (word == frame_words) begin
      in_frame = 1'b0;
      last_done = frame;
      $display("%0t frame %0d done, X = %0d, %0d words", $realtime, frame, map_count[frame], frame_words);
    end
  endfunction

  // A defect record fails the member at once, so its slice gives filler also in the rest of a read frame that
  // started before the record's frame. That frame is otherwise checked in full.
  function automatic void note_defect(input int m);
    if (!in_frame || frame < 0 || undefined[m][frame] || cut_frame[m] == frame)
      return;
    for (int i = 0; i < map_count[frame]; i++)
      if (int'(map_slot[frame][i]) == m) begin
        cut_frame[m] = frame;
        cut_word[m] = word;
        cut_filler[m] = 1'b0;
      end
  endfunction

  function automatic void take_word(input logic sof, input logic [127:0] data);
    if (!in_frame || (sof && restart_allowed && word != 0))
      start_frame(sof, data);
    if (in_frame)
      check_word(sof, data);
  endfunction

  // CYCLE
  always @(posedge clk) begin
    if (!rst_n) begin
      if (!in_reset)
        clear_all();
      in_reset = 1'b1;
      quiet = 8;
    end else begin
      in_reset = 1'b0;
      if (din_valid && int'(din_member) < MEMBERS)
        take_beat(int'(din_member), din_sof, din_data);
      if (sb_valid && int'(sb_member) < MEMBERS && quiet == 0) begin
        if (sb_defect)
          note_defect(int'(sb_member));
        label_frame(int'(sb_member), int'(sb_mfas));
        if (sb_defect)
          drop_record(int'(sb_member));
        else
          take_record(int'(sb_member), int'(sb_mfas), sb_vcoh[23:16]);
      end
      if (dout_valid && dout_ready)
        take_word(dout_sof, dout_data);
      if (quiet > 0)
        quiet--;
    end
  end

endmodule
