module known_faults_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MEMBERS = vcat_pkg::MEMBERS;
  localparam int BEATS   = 952;              // beats of one member frame
  localparam int FRAMES  = 256;
  localparam int GROUP   = 10;               // members 0 to 9 carry payload from the first packet period
  localparam int ADDING  = 10;               // member that joins with the second packet period
  localparam int LATEST  = 3;                // member that every read frame waits for

  localparam logic [3:0] ADD  = 4'h1;
  localparam logic [3:0] NORM = 4'h2;
  localparam logic [3:0] EOS  = 4'h3;
  localparam logic [3:0] IDLE = 4'h5;

  // record placement in a member frame
  localparam int RANDOM  = 0;
  localparam int AT_BEAT = 1;
  localparam int HELD    = 2;                // sent when the case sets its time, or at its deadline

  // CLOCKS AND RESET
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // DESIGN
  logic                 din_valid = 1'b0;
  logic                 din_sof = 1'b0;
  logic [3:0]           din_member = 4'd0;
  logic [127:0]         din_data = '0;
  logic                 sb_valid = 1'b0;
  logic [3:0]           sb_member = 4'd0;
  logic [7:0]           sb_mfas = 8'd0;
  logic [23:0]          sb_vcoh = 24'd0;
  logic                 sb_defect = 1'b0;
  logic                 stat_valid;
  logic                 stat_rs_ack;
  logic [MEMBERS-1:0]   stat_mst;
  logic                 dout_valid;
  logic                 dout_sof;
  logic [127:0]         dout_data;
  logic                 dout_ready = 1'b1;
  logic [31:0]          apb_prdata;
  logic                 apb_pready;
  logic                 apb_pslverr;
  logic                 apb_irq;
  logic [15:0]          scan_out;

`ifdef VCAT_TWELVE
  vcat_sink_twelve dut (
`else
  vcat_sink dut (
`endif
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .din_valid   (din_valid),
    .din_sof     (din_sof),
    .din_member  (din_member),
    .din_data    (din_data),
    .sb_valid    (sb_valid),
    .sb_member   (sb_member),
    .sb_mfas     (sb_mfas),
    .sb_vcoh     (sb_vcoh),
    .sb_defect   (sb_defect),
    .stat_valid  (stat_valid),
    .stat_rs_ack (stat_rs_ack),
    .stat_mst    (stat_mst),
    .dout_valid  (dout_valid),
    .dout_sof    (dout_sof),
    .dout_data   (dout_data),
    .dout_ready  (dout_ready),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // REFERENCE MODEL
  // Its revision's copy sets the read frame of a packet change, 16 frames after the packet's first
  // frame in revision A and 17 in revision B.
  vcat_ref_model #(.MEMBERS(MEMBERS)) u_model (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .member_en      ({MEMBERS{1'b1}}),
    .din_valid      (din_valid),
    .din_sof        (din_sof),
    .din_member     (din_member),
    .din_data       (din_data),
    .sb_valid       (sb_valid),
    .sb_member      (sb_member),
    .sb_mfas        (sb_mfas),
    .sb_vcoh        (sb_vcoh),
    .sb_defect      (sb_defect),
    .dout_valid     (dout_valid),
    .dout_ready     (dout_ready),
    .dout_sof       (dout_sof),
    .dout_data      (dout_data),
    .errors         (),
    .frame          (),
    .word           (),
    .frame_words    (),
    .last_done      (),
    .words_taken    (),
    .rs_ack_toggles (),
    .crc_errors     (),
    .seq_event      (),
    .swap_event     ()
  );

  // BOOKKEEPING
  string  case_name = "";
  int     errors = 0;
  longint cycle = 0;
  longint last_cycle = 0;                    // watchdog
  bit     case_failed = 1'b0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    $display("%0t %s: %0d words checked, %0d bench errors, %0d stream errors", $realtime, case_name,
             u_model.words_taken, errors, u_model.errors);
    if (errors + u_model.errors != 0 && !case_failed)
      $display("KNOWN FAULT %s ERROR: the run did not complete cleanly", case_name);
    $finish;
  endtask

  // PAYLOAD AND PACKETS
  function automatic logic [7:0] mix(input logic [31:0] key);
    logic [31:0] h;
    h = key * 32'h9E37_79B1;
    h = h ^ (h >> 16);
    h = h * 32'h85EB_CA6B;
    h = h ^ (h >> 13);
    return h[7:0];
  endfunction

  function automatic logic [127:0] beat_data(input int m, input int f, input int beat);
    logic [127:0] data;
    for (int k = 0; k < 16; k++)
      data[127 - 8 * k -: 8] = mix({4'(m), 8'(f), 6'd0, 14'(16 * beat + k)});
    return data;
  endfunction

  logic [3:0] packet_ctrl [MEMBERS][16];     // per period of 16 frames
  logic [7:0] packet_sq   [MEMBERS][16];

  function automatic logic [7:0] packet_byte(input int m, input int f);
    logic [7:0] bytes [16];
    int period;
    period = f / 16;
    for (int i = 0; i < 15; i++)
      bytes[i] = mix({4'(m), 8'(period), 6'd1, 14'(i)});
    bytes[2][7:4] = packet_ctrl[m][period];
    bytes[14] = packet_sq[m][period];
    bytes[15] = u_model.crc8(bytes, 15);
    return bytes[f % 16];
  endfunction

  function automatic void send_packets(input int m, input int period, input logic [3:0] ctrl, input int sq);
    for (int p = period; p < 16; p++) begin
      packet_ctrl[m][p] = ctrl;
      packet_sq[m][p] = 8'(sq);
    end
  endfunction

  // DEFRAMER
  // Every member sends at the full bus rate, one beat every MEMBERS cycles, in turn, so the read
  // frames are periodic and their boundaries can be predicted from the ports.
  bit     traffic_on = 1'b0;
  int     lag          [MEMBERS];            // beats behind a member with lag 0
  int     next_beat    [MEMBERS];            // stream beat of the next beat on the bus
  int     turn = 0;
  int     record_mode  [MEMBERS];
  int     record_beat  [MEMBERS];
  bit     record_due   [MEMBERS];
  int     record_frame [MEMBERS];
  longint record_time  [MEMBERS];
  longint record_deadline [MEMBERS];
  longint record_sent  [MEMBERS];
  bit     defect       [MEMBERS][FRAMES];
  int unsigned seed = 32'h1234_5677;

  function automatic int unsigned random_word();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  initial
    for (int m = 0; m < MEMBERS; m++) begin
      lag[m] = 0;
      record_mode[m] = RANDOM;
      record_beat[m] = BEATS / 2;
      record_due[m] = 1'b0;
      record_sent[m] = -1;
      for (int f = 0; f < FRAMES; f++)
        defect[m][f] = 1'b0;
      send_packets(m, 0, IDLE, m);
    end

  function automatic void frame_begins(input int m, input int f, input longint now);
    if (record_due[m])
      fail($sformatf("stimulus: member %0d frame %0d starts before the record of frame %0d went out", m, f,
                     record_frame[m]));
    record_frame[m] = f;
    record_due[m] = 1'b1;
    record_deadline[m] = now + longint'(BEATS - 1) * MEMBERS - 72;
    case (record_mode[m])
      RANDOM:  record_time[m] = now + 1 + longint'(random_word() % (longint'(BEATS - 1) * MEMBERS - 80));
      AT_BEAT: record_time[m] = now + longint'(record_beat[m]) * MEMBERS;
      default: record_time[m] = record_deadline[m];
    endcase
  endfunction

  function automatic void send_record(input int m, input longint now);
    int f;
    f = record_frame[m];
    sb_valid <= 1'b1;
    sb_member <= 4'(m);
    sb_mfas <= 8'(f);
    sb_vcoh <= {packet_byte(m, f), mix({4'(m), 8'(f), 6'd2, 14'd0}), mix({4'(m), 8'(f), 6'd3, 14'd0})};
    sb_defect <= defect[m][f];
    record_due[m] = 1'b0;
    record_sent[m] = now;
  endfunction

  function automatic void drive_deframer(input longint now);
    int m;
    int beat;
    int chosen;
    din_valid <= 1'b0;
    sb_valid <= 1'b0;
    if (!traffic_on)
      return;

    // payload bus, one member a cycle
    m = turn;
    turn = (turn + 1) % MEMBERS;
    beat = next_beat[m];
    next_beat[m]++;
    if (beat >= 0) begin
      if (beat % BEATS == 0)
        frame_begins(m, beat / BEATS, now);
      din_valid <= 1'b1;
      din_sof <= beat % BEATS == 0;
      din_member <= 4'(m);
      din_data <= beat_data(m, beat / BEATS, beat % BEATS);
    end

    // sideband, the earliest record due
    chosen = -1;
    for (int k = 0; k < MEMBERS; k++)
      if (record_due[k] && record_time[k] <= now && (chosen < 0 || record_time[k] < record_time[chosen]))
        chosen = k;
    if (chosen >= 0)
      send_record(chosen, now);
  endfunction

  // OUTPUT
  // Read frames are counted at the ports from the first one with payload, that of the first
  // packet period. The words of a frame give its X.
  int     port_frame = -1;
  int     port_words = 0;
  int     frame_x [FRAMES];
  longint first_word [FRAMES];
  logic [127:0] first_data [FRAMES];
  int     words_after [FRAMES];              // words of the frame taken after dout_ready last rose
  longint ready_rose = -1;
  bit     prev_valid = 1'b0;
  bit     prev_ready = 1'b1;
  logic [127:0] prev_data = '0;
  logic [MEMBERS-1:0] prev_mst = '1;
  longint mst_rose [MEMBERS];                // cycle at which stat_mst last showed FAIL

  initial
    for (int f = 0; f < FRAMES; f++) begin
      frame_x[f] = -1;
      first_word[f] = -1;
      words_after[f] = 0;
    end

  initial
    for (int m = 0; m < MEMBERS; m++)
      mst_rose[m] = -1;

  function automatic void check_outputs(input longint now);
    if (!core_rst_n)
      return;
    if (prev_valid && !prev_ready && (dout_valid !== 1'b1 || dout_data !== prev_data))
      fail("dout changed before the word was taken");
    if (dout_ready && !prev_ready)
      ready_rose = now;
    for (int m = 0; m < MEMBERS; m++)
      if (stat_mst[m] === 1'b1 && prev_mst[m] !== 1'b1)
        mst_rose[m] = now;
    if (dout_valid && dout_ready) begin
      if (dout_sof) begin
        if (port_frame >= 0)
          frame_x[port_frame] = port_words / BEATS;
        port_frame = port_frame < 0 ? 16 + u_model.SWAP_DELAY : port_frame + 1;
        port_words = 0;
        first_word[port_frame] = now;
        first_data[port_frame] = dout_data;
      end
      if (port_frame >= 0) begin
        port_words++;
        if (ready_rose >= 0 && ready_rose >= first_word[port_frame])
          words_after[port_frame]++;
      end
    end
    prev_valid = dout_valid;
    prev_ready = dout_ready;
    prev_data = dout_data;
    prev_mst = stat_mst;
  endfunction

  always @(posedge core_clk) begin
    longint now;
    now = cycle + 1;
    check_outputs(now);
    drive_deframer(now);
    cycle <= now;
    if (last_cycle > 0 && now > last_cycle) begin
      fail($sformatf("watchdog: %s still running at cycle %0d", case_name, now));
      finish_run();
    end
  end

  // WAITS
  task automatic wait_frame_done(input int f);
    while (frame_x[f] < 0)
      @(posedge core_clk);
  endtask

  task automatic wait_frame_started(input int f);
    while (first_word[f] < 0)
      @(posedge core_clk);
  endtask

  function automatic bit in_map(input int m, input int f);
    return (u_model.active_mask(f) >> m) & 1;
  endfunction

  // Whether the first word of read frame f is that of the given slots, in sequence order.
  function automatic bit first_word_of(input int f, input int slots [$]);
    for (int j = 0; j < 16; j++)
      if (u_model.member_byte(slots[j % slots.size()], f, j / slots.size()) != int'(first_data[f][127 - 8 * j -: 8]))
        return 1'b0;
    return 1'b1;
  endfunction

  // GROUP
  // Members 0 to 9 carry payload from the first packet period (read frame 16 + SWAP_DELAY), and
  // member 10 joins as the new EOS with the packets of frames 32 to 47.
  int old_eos;

  function automatic int sequence_of(input int m);
    return (7 * m + 3) % GROUP;
  endfunction

  task automatic start_group();
    int lag_words [12] = '{30, 80, 0, 120, 60, 20, 100, 10, 50, 90, 40, 70};
    for (int m = 0; m < MEMBERS; m++)
      lag[m] = 2 * lag_words[m];
    for (int m = 0; m < GROUP; m++) begin
      send_packets(m, 1, sequence_of(m) == GROUP - 1 ? EOS : NORM, sequence_of(m));
      if (sequence_of(m) == GROUP - 1)
        old_eos = m;
    end
    send_packets(ADDING, 1, ADD, GROUP);
    send_packets(ADDING, 2, EOS, GROUP);
    send_packets(old_eos, 2, NORM, GROUP - 1);
    core_rst_n = 1'b0;
    presetn = 1'b0;
    #100.0;
    core_rst_n = 1'b1;
    presetn = 1'b1;
    repeat (20) @(posedge core_clk);
    for (int m = 0; m < MEMBERS; m++)
      next_beat[m] = 15 * BEATS - lag[m];
    traffic_on = 1'b1;
  endtask

  // A member that fails stays failed to the end of the run, so that no recovery keeps it in the map.
  function automatic void fail_from(input int m, input int f);
    for (int g = f; g < FRAMES; g++)
      defect[m][g] = 1'b1;
  endfunction

  // Member m fails by its record of frame f, sent halfway through that frame unless the frame
  // has already begun.
  task automatic defect_in(input int m, input int f);
    while (record_frame[m] < f - 1 || (record_frame[m] == f - 1 && record_due[m]))
      @(posedge core_clk);
    fail_from(m, f);
    record_mode[m] = AT_BEAT;
    record_beat[m] = BEATS / 2;
    while (record_frame[m] < f || record_due[m])
      @(posedge core_clk);
    record_mode[m] = RANDOM;
  endtask

  // Member m fails by its record of the frame that it sends at cycle at, held until then.
  task automatic defect_at(input int m, input longint at);
    int f;
    f = (next_beat[m] + int'((at - cycle) / MEMBERS)) / BEATS;
    record_mode[m] = HELD;
    fail_from(m, f);
    while (!(record_due[m] && record_frame[m] == f))
      @(posedge core_clk);
    if (at < cycle + 1)
      fail($sformatf("stimulus: member %0d frame %0d starts after cycle %0d", m, f, at));
    record_time[m] = at;
    while (record_due[m])
      @(posedge core_clk);
    record_mode[m] = RANDOM;
  endtask

  // PACKET CHANGE AFTER A RESENT HOLD (revision B)
  // Member first fails in read frame 45, so its removal is named for 47, which revision B holds
  // through 47. Member second fails by a record 14 cycles before the first word of 47 is
  // expected, after 47 is decided, so the map without both members reaches swap control during
  // the hold and names 48. The packets of frames 32 to 47, accepted in read frame 47, add
  // member 10 as the new EOS. Revision B must add member 10 at exactly 49 (Cromarty-VCAT
  // interface, Revision B timing), and the failed members may leave at 48 with the held change or
  // at 49 with the packet change.
  task automatic packet_after_resend();
    int first;
    int second;
    int offset;
    int joined;
    int slots [$];
    string listed;
    longint previous_start;
    longint held_start;
    longint predicted;
    first = 5;
    second = 2;
    offset = 14;
    void'($value$plusargs("offset=%d", offset));
    if (u_model.SWAP_DELAY != 17) begin
      fail("packet_after_resend is a case of revision B");
      return;
    end
    last_cycle = 60 * BEATS * MEMBERS;
    start_group();
    u_model.leave_map(first, 48, 49);
    u_model.mark_undefined(first, 45, FRAMES - 1);
    u_model.leave_map(second, 48, 49);
    u_model.mark_undefined(second, 46, FRAMES - 1);
    record_mode[ADDING] = AT_BEAT;
    record_mode[old_eos] = AT_BEAT;
    defect_in(first, 45);

    // the first word of 47 from those of 45 and 46
    wait_frame_started(46);
    previous_start = first_word[45];
    held_start = first_word[46];
    predicted = 2 * held_start - previous_start;
    defect_at(second, predicted - offset);
    wait_frame_started(47);
    $display("%0t defect record of member %0d at cycle %0d, stat_mst at %0d, first word of read frame 47 at %0d (predicted %0d)",
             $realtime, second, record_sent[second], mst_rose[second], first_word[47], predicted);
    wait_frame_done(50);

    for (int f = 45; f <= 50; f++)
      $display("read frame %0d: X = %0d", f, frame_x[f]);
    joined = 45;
    while (joined <= 50 && frame_x[joined] != GROUP - 1)
      joined++;
    listed = "";
    for (int index = 0; index <= GROUP; index++)
      for (int m = 0; m <= ADDING; m++)
        if (m != first && m != second && (m < GROUP ? sequence_of(m) : GROUP) == index) begin
          slots.push_back(m);
          listed = {listed, $sformatf(" %0d", m)};
        end
    if (frame_x[47] != GROUP)
      fail($sformatf("stimulus: read frame 47 has X = %0d", frame_x[47]));
    else if (joined != 49) begin
      case_failed = 1'b1;
      $display("KNOWN FAULT packet_after_resend FAIL: the packet change of frames 32 to 47 took effect at read frame %0d, revision B gives 49 (X = %0d at 48, %0d at 49, first word of 48 %s that of slots%s)",
               joined, frame_x[48], frame_x[49], first_word_of(48, slots) ? "is" : "is not", listed);
    end
    if (!case_failed && errors + u_model.errors == 0)
      $display("KNOWN FAULT packet_after_resend PASS: the packet change took effect at read frame %0d", joined);
  endtask

  // REMOVAL THAT MISSES ITS BOUNDARY (revision A)
  // The packets of frames 32 to 47 add member 10 at read frame 48. dout_ready goes low while 11
  // words of read frame 47 are left, so that 48 is decided and the last decisions of 47 wait.
  // Member first fails in that wait, before the boundary of 48 (R = 47), and member second fails
  // in 48 by its record of frame 48. Member first must leave at R+2 = 49 (Cromarty-VCAT interface, Revision B
  // timing, which gives both revisions). Member second leaves with it or at 50. The case is
  // written for revision A.
  task automatic removal_after_stall();
    int first;
    int second;
    int left;
    int bound;
    int words_left;
    int low_cycles;
    int failure_delay;
    longint low_at;
    first = 5;
    second = 2;
    words_left = 11;
    low_cycles = 60;
    failure_delay = 20;
    void'($value$plusargs("words_left=%d", words_left));
    void'($value$plusargs("low_cycles=%d", low_cycles));
    void'($value$plusargs("failure_delay=%d", failure_delay));
    last_cycle = 60 * BEATS * MEMBERS;
    bound = 49;
    if (u_model.SWAP_DELAY != 16) begin
      fail("removal_after_stall is a case of revision A");
      return;
    end
    record_mode[first] = HELD;
    start_group();
    u_model.leave_map(first, bound, bound + 1);
    u_model.mark_undefined(first, 47, FRAMES - 1);
    u_model.leave_map(second, bound, bound + 1);
    u_model.mark_undefined(second, 48, FRAMES - 1);

    // the wait at the end of 47, with the defect record inside it
    wait_frame_started(47);
    while (port_words < GROUP * BEATS - words_left)
      @(posedge core_clk);
    dout_ready <= 1'b0;
    low_at = cycle + 1;
    defect_at(first, low_at + failure_delay);
    while (cycle < low_at + low_cycles)
      @(posedge core_clk);
    dout_ready <= 1'b1;
    wait_frame_done(47);
    $display("%0t dout_ready low from cycle %0d for %0d cycles, stat_mst of member %0d at %0d, %0d words of read frame 47 after it rose, first word of 48 at %0d",
             $realtime, low_at, low_cycles, first, mst_rose[first], words_after[47], first_word[48]);
    defect_in(second, 48);
    wait_frame_done(51);

    for (int f = 46; f <= 51; f++)
      $display("read frame %0d: X = %0d, member %0d %s, member %0d %s, member %0d %s", f, frame_x[f], first,
               in_map(first, f) ? "in" : "out", second, in_map(second, f) ? "in" : "out", ADDING,
               in_map(ADDING, f) ? "in" : "out");
    left = 47;
    while (left <= 51 && in_map(first, left))
      left++;

    // The boundary of 48 follows the last decision of 47, which comes after dout_ready rose when
    // more words of 47 than the 9 credits of the output leave after that.
    if (mst_rose[first] < low_at || mst_rose[first] >= ready_rose || words_after[47] <= 9)
      fail($sformatf("stimulus: member %0d did not fail inside the wait (stat_mst at %0d, %0d words after it)", first,
                     mst_rose[first], words_after[47]));
    else if (left > bound) begin
      case_failed = 1'b1;
      $display("KNOWN FAULT removal_after_stall FAIL: member %0d failed in read frame 47 (R) and left at read frame %0d, the bound is %0d (R+%0d)",
               first, left, bound, bound - 47);
    end
    if (!case_failed && errors + u_model.errors == 0)
      $display("KNOWN FAULT removal_after_stall PASS: member %0d failed in read frame 47 and left at read frame %0d", first,
               left);
  endtask

  // RUN
  initial begin
    void'($value$plusargs("case=%s", case_name));
    $display("case %s, %0d members, SWAP_DELAY %0d", case_name, MEMBERS, u_model.SWAP_DELAY);
    case (case_name)
      "packet_after_resend": packet_after_resend();
      "removal_after_stall": removal_after_stall();
      default:               fail($sformatf("no case named %s", case_name));
    endcase
    finish_run();
  end

endmodule
