module vcat_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MEMBERS    = vcat_pkg::MEMBERS;
  localparam int BEATS      = 952;           // beats of one member frame
  localparam int FRAMES     = 256;
  localparam int SHOWN      = 20;            // errors printed before the run stops
  localparam int SWAP_DELAY = 16;            // read frames from a packet's first frame to its change, 17 in revision B
  localparam logic [31:0] ALL = (32'd1 << MEMBERS) - 1;

  localparam logic [3:0] FIXED = 4'h0;
  localparam logic [3:0] ADD   = 4'h1;
  localparam logic [3:0] NORM  = 4'h2;
  localparam logic [3:0] EOS   = 4'h3;
  localparam logic [3:0] IDLE  = 4'h5;
  localparam logic [3:0] DNU   = 4'hF;

  // REGISTERS
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_MEMBER_EN     = 12'h004;
  localparam logic [11:0] REG_DELAY_LIMIT   = 12'h008;
  localparam logic [11:0] REG_SCRATCH       = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h014;
  localparam logic [11:0] REG_STATUS        = 12'h018;
  localparam logic [11:0] REG_MEMBER_STATUS = 12'h01C;
  localparam logic [11:0] REG_CRC_ERRORS    = 12'h020;
  localparam logic [11:0] REG_MFI_ERRORS    = 12'h024;
  localparam logic [11:0] REG_MAP_LOW       = 12'h028;
  localparam logic [11:0] REG_MAP_HIGH      = 12'h02C;
  localparam logic [11:0] REG_MEMBER_0      = 12'h040;
  localparam logic [31:0] ID_VALUE          = 32'h5643_0100;
  localparam logic [31:0] LIMIT_MOST        = 32'd240;     // DELAY_LIMIT saturates here, below one frame

  localparam int IRQ_DELAY = 0;
  localparam int IRQ_LOA   = 1;
  localparam int IRQ_MFI   = 2;
  localparam int IRQ_CRC   = 3;
  localparam int IRQ_SEQ   = 4;
  localparam int IRQ_FAIL  = 5;
  localparam int IRQ_SWAP  = 6;

  // record placement in a frame
  localparam int RANDOM  = 0;
  localparam int LATE    = 1;                // 68 cycles before beat 951 of the frame
  localparam int AT_BEAT = 2;
  localparam int HELD    = 3;                // sent by the test, or at its deadline

  localparam logic [1:0] ANY = 2'd2;         // expectation of a status bit that may change now

  // CLOCKS AND RESETS
  real  period_ns = 1.0;
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  bit pclk_paused = 1'b0;                    // APB clock stopped while no access is due

  initial begin
    #3.3;
    forever begin
      #5.0 pclk = ~pclk;
      if (pclk_paused && !pclk)
        wait (!pclk_paused);
    end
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
  logic                 apb_psel = 1'b0;
  logic                 apb_penable = 1'b0;
  logic                 apb_pwrite = 1'b0;
  logic [11:0]          apb_paddr = 12'd0;
  logic [31:0]          apb_pwdata = 32'd0;
  logic [31:0]          apb_prdata;
  logic                 apb_pready;
  logic                 apb_pslverr;
  logic                 apb_irq;
  logic                 scan_en = 1'b0;
  logic [15:0]          scan_in = 16'd0;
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
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // REFERENCE MODEL
  logic [MEMBERS-1:0] member_enabled = '1;    // MEMBER_EN as last written

  vcat_ref_model #(.MEMBERS(MEMBERS), .SWAP_DELAY(SWAP_DELAY)) u_model (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .member_en      (member_enabled),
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
  string       test_name = "workload";
  int          errors = 0;
  real         deadline_ns = 1.0e6;
  localparam int unsigned FIRST_STIMULUS_SEED = 32'h1234_5677;
  localparam int unsigned FIRST_TEST_SEED = 32'h0BAD_5EED;
  int unsigned stimulus_seed = FIRST_STIMULUS_SEED;
  int unsigned test_seed = FIRST_TEST_SEED;

  function automatic int unsigned stimulus_random();
    stimulus_seed ^= stimulus_seed << 13;
    stimulus_seed ^= stimulus_seed >> 17;
    stimulus_seed ^= stimulus_seed << 5;
    return stimulus_seed;
  endfunction

  function automatic int unsigned test_random();
    test_seed ^= test_seed << 13;
    test_seed ^= test_seed >> 17;
    test_seed ^= test_seed << 5;
    return test_seed;
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= SHOWN)
      $display("ERROR %0t: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    int total;
    total = errors + u_model.errors;
    $display("%0t %s: %0d words checked, %0d bench errors, %0d stream errors", $realtime, test_name,
             u_model.words_taken, errors, u_model.errors);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, total);
    $finish;
  endtask

  // Runs stop early once the errors have been shown, since mutants repeat them many times.
  initial begin
    forever begin
      #1000.0;
      if (errors + u_model.errors >= SHOWN) begin
        $display("too many errors");
        finish_run();
      end
      if ($realtime > deadline_ns) begin
        fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
        finish_run();
      end
    end
  end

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

  logic [3:0] packet_ctrl [MEMBERS][16];      // per multiframe of 16 frames
  logic [7:0] packet_sq   [MEMBERS][16];
  bit         packet_bad  [MEMBERS][16];      // CRC inverted in part

  function automatic logic [7:0] packet_byte(input int m, input int f);
    logic [7:0] bytes [16];
    int group;
    group = f / 16;
    for (int i = 0; i < 15; i++)
      bytes[i] = mix({4'(m), 8'(group), 6'd1, 14'(i)});
    bytes[2][7:4] = packet_ctrl[m][group];
    bytes[14] = packet_sq[m][group];
    bytes[15] = u_model.crc8(bytes, 15) ^ (packet_bad[m][group] ? 8'h24 : 8'h00);
    return bytes[f % 16];
  endfunction

  // Sets the packets of member m from multiframe group on.
  function automatic void send_packets(input int m, input int group, input logic [3:0] ctrl, input int sq);
    for (int g = group; g < 16; g++) begin
      packet_ctrl[m][g] = ctrl;
      packet_sq[m][g] = 8'(sq);
      packet_bad[m][g] = 1'b0;
    end
  endfunction

  // DEFRAMER MODEL
  longint cycle = 0;                         // core cycles completed
  bit     traffic_on = 1'b0;
  int     lag          [MEMBERS];            // beats behind a member with lag 0
  int     first_frame  [MEMBERS];            // first frame a member sends
  int     rate_num     [MEMBERS];            // beat rate in beats per cycle, num / den
  int     rate_den     [MEMBERS];
  int     rate_next_num[MEMBERS];            // applied at the member's next frame start
  int     rate_next_den[MEMBERS];
  longint accumulator  [MEMBERS];
  int     pending      [MEMBERS];
  int     next_token   [MEMBERS];            // stream beat of the next token
  int     next_send    [MEMBERS];            // stream beat of the next beat on the bus
  int     burst        [MEMBERS];
  bit     cut          [MEMBERS];
  int     sent_count   [MEMBERS];
  longint beat_cycles  [MEMBERS][BEATS];     // cycle of each recent beat, for the rate rule
  longint beat1_cycle  [MEMBERS];            // last beat 1 of a frame on the bus
  longint last_beat    [MEMBERS];
  int     burst_member = 0;
  int     burst_left = 0;
  int     last_member = MEMBERS - 1;
  bit     stray_beats = 1'b0;                // beats of slots above the last member in idle cycles
  bit     bus_hold = 1'b0;                   // the whole deframer bank stops, sideband aside
  longint hold_end = 0;

  // sideband
  int     record_mode  [MEMBERS];
  int     record_beat  [MEMBERS];
  bit     record_at_beat [MEMBERS];          // placement of the record now due
  bit     record_due   [MEMBERS];
  longint record_time  [MEMBERS];
  int     record_frame [MEMBERS];
  longint record_sent  [MEMBERS];
  int     records_sent [MEMBERS];
  longint record_deadline [MEMBERS];
  int     last_mfas    [MEMBERS];
  int     mfas_error   [MEMBERS][FRAMES];
  bit     alternate    [MEMBERS];            // every second record carries a wrong MFAS
  bit     flip         [MEMBERS];
  bit     defect       [MEMBERS][FRAMES];
  int     mfi_errors_expected = 0;
  int     mfi_event_count = 0;
  longint mfi_event_cycle = -100000;

  function automatic void deframer_defaults();
    traffic_on = 1'b0;
    burst_member = 0;
    burst_left = 0;
    last_member = MEMBERS - 1;
    stray_beats = 1'b0;
    bus_hold = 1'b0;
    hold_end = 0;
    mfi_errors_expected = 0;
    mfi_event_count = 0;
    mfi_event_cycle = -100000;
    for (int m = 0; m < MEMBERS; m++) begin
      lag[m] = 0;
      first_frame[m] = 15;
      rate_num[m] = 500;
      rate_den[m] = 6403;
      rate_next_num[m] = 0;
      rate_next_den[m] = 0;
      accumulator[m] = 0;
      pending[m] = 0;
      next_token[m] = 0;
      next_send[m] = 0;
      burst[m] = 1;
      cut[m] = 1'b0;
      sent_count[m] = 0;
      last_beat[m] = -1;
      beat1_cycle[m] = -1;
      record_mode[m] = RANDOM;
      record_beat[m] = 476;
      record_at_beat[m] = 1'b0;
      record_due[m] = 1'b0;
      record_time[m] = 0;
      record_frame[m] = 0;
      record_sent[m] = -1000;
      records_sent[m] = 0;
      record_deadline[m] = 0;
      last_mfas[m] = -1;
      alternate[m] = 1'b0;
      flip[m] = 1'b0;
      for (int f = 0; f < FRAMES; f++) begin
        mfas_error[m][f] = 0;
        defect[m][f] = 1'b0;
      end
      for (int b = 0; b < BEATS; b++)
        beat_cycles[m][b] = 0;
      send_packets(m, 0, IDLE, m);
    end
  endfunction

  initial
    deframer_defaults();

  function automatic void line_rate(input int m);
    rate_num[m] = 500;
    rate_den[m] = 6403;                      // one beat in 12.806 cycles, an ODU2 frame in 12.19 us
  endfunction

  function automatic void full_rate(input int m);
    rate_num[m] = 1;
    rate_den[m] = MEMBERS;
  endfunction

  // Every member's frames can start later by frame_shift beats, which moves each event against the scan.
  int     frame_shift = 0;
  bit     shift_set = 1'b0;                  // set by the test, and the plusarg is not read

  function automatic void start_traffic(input int start = 15);
    if (!shift_set)
      void'($value$plusargs("frame_shift=%d", frame_shift));
    for (int m = 0; m < MEMBERS; m++) begin
      next_token[m] = start * BEATS - lag[m] - frame_shift;
      next_send[m] = next_token[m];
      accumulator[m] = rate_num[m] == 1 && rate_den[m] == MEMBERS ? MEMBERS - 1 - m : (longint'(rate_den[m]) * m) / MEMBERS;
    end
    traffic_on = 1'b1;
  endfunction

  // cycles from now to the token of a future beat, at the present rate
  function automatic longint cycles_to_token(input int m, input int beat);
    longint tokens;
    tokens = beat - next_token[m] + 1;
    return (tokens * rate_den[m] - accumulator[m] + rate_num[m] - 1) / rate_num[m];
  endfunction

  function automatic void frame_start(input int m, input int beat, input longint now);
    int f;
    f = beat / BEATS;
    if (rate_next_num[m] > 0) begin
      rate_num[m] = rate_next_num[m];
      rate_den[m] = rate_next_den[m];
      accumulator[m] = 0;
      rate_next_num[m] = 0;
    end
    if (record_due[m])
      fail($sformatf("stimulus: member %0d frame %0d starts before the record of frame %0d went out", m, f, record_frame[m]));
    record_frame[m] = f;
    record_due[m] = 1'b1;
    record_at_beat[m] = record_mode[m] == AT_BEAT;
    record_deadline[m] = now + cycles_to_token(m, beat + BEATS - 1) - 72;
    case (record_mode[m])
      RANDOM: begin
        longint span;
        span = record_deadline[m] - 8 - now;
        record_time[m] = now + 1 + (span > 1 ? longint'(stimulus_random() % span) : 0);
      end
      LATE:    record_time[m] = record_deadline[m] + 4;
      AT_BEAT: record_time[m] = 64'h7FFF_FFFF_FFFF;
      default: record_time[m] = record_deadline[m];
    endcase
  endfunction

  function automatic void beat_passed(input int m, input int beat, input longint now);
    if (beat % BEATS == 0)
      frame_start(m, beat, now);
    if (beat % BEATS == BEATS - 1 && (record_due[m] || now - record_sent[m] < 64))
      fail($sformatf("stimulus: member %0d record of frame %0d not 64 cycles ahead of its last beat", m, beat / BEATS));
    if (record_at_beat[m] && record_due[m] && beat % BEATS == record_beat[m])
      record_time[m] = now;
  endfunction

  function automatic void send_beat(input int m, input longint now);
    int beat;
    int f;
    beat = next_send[m];
    f = beat / BEATS;
    next_send[m]++;
    pending[m]--;
    din_valid <= 1'b1;
    din_sof <= beat % BEATS == 0;
    din_member <= 4'(m);
    din_data <= beat_data(m, f, beat % BEATS);
    if (beat % BEATS == 1)
      beat1_cycle[m] = now;
    if (sent_count[m] >= BEATS && now - beat_cycles[m][(beat + 1) % BEATS] < MEMBERS * (BEATS - 1))
      fail($sformatf("stimulus: member %0d sent %0d beats in %0d cycles", m, BEATS, now - beat_cycles[m][(beat + 1) % BEATS]));
    if (last_beat[m] > hold_end && now - last_beat[m] > 128 && member_enabled[m])
      fail($sformatf("stimulus: member %0d had no beat for %0d cycles", m, now - last_beat[m]));
    last_beat[m] = now;
    beat_cycles[m][beat % BEATS] = now;
    sent_count[m]++;
    beat_passed(m, beat, now);
  endfunction

  function automatic void token(input int m, input longint now);
    int beat;
    beat = next_token[m];
    next_token[m]++;
    if (beat < first_frame[m] * BEATS || cut[m]) begin
      next_send[m] = next_token[m];
      pending[m] = 0;
      sent_count[m] = 0;
      if (cut[m] && beat >= first_frame[m] * BEATS)
        beat_passed(m, beat, now);
      return;
    end
    pending[m]++;
  endfunction

  function automatic void send_record(input int m, input longint now);
    int f;
    int mfas;
    f = record_frame[m];
    if (alternate[m])
      flip[m] = !flip[m];
    mfas = (f + mfas_error[m][f % FRAMES] + (alternate[m] && flip[m] ? 5 : 0)) % FRAMES;
    sb_valid <= 1'b1;
    sb_member <= 4'(m);
    sb_mfas <= 8'(mfas);
    sb_vcoh <= {packet_byte(m, f), mix({4'(m), 8'(f), 6'd2, 14'd0}), mix({4'(m), 8'(f), 6'd3, 14'd0})};
    sb_defect <= defect[m][f % FRAMES] || cut[m];
    record_due[m] = 1'b0;
    record_sent[m] = now;
    records_sent[m]++;

    // A defect record fails the member and counts no MFI error, and the next record sets the MFI again.
    if (defect[m][f % FRAMES] || cut[m]) begin
      last_mfas[m] = -1;
      return;
    end
    if (member_enabled[m] && last_mfas[m] >= 0 && mfas != (last_mfas[m] + 1) % FRAMES) begin
      mfi_errors_expected++;
      mfi_event_count++;
      mfi_event_cycle = now;
    end
    last_mfas[m] = mfas;
  endfunction

  // Records of member 0 back to back, with no payload, to run the error counters up quickly.
  int     raw_packets = 0;
  int     raw_record = 0;
  logic [3:0] raw_ctrl = IDLE;
  logic [7:0] raw_sq = 8'd0;
  bit     raw_bad = 1'b1;

  logic [7:0] raw_bytes [16];

  function automatic void send_raw_record();
    int position;
    position = raw_record % 16;
    if (position == 0) begin
      for (int i = 0; i < 15; i++)
        raw_bytes[i] = mix({4'd0, 8'(raw_record / 16), 6'd4, 14'(i)});
      raw_bytes[2][7:4] = raw_ctrl;
      raw_bytes[14] = raw_sq;
      raw_bytes[15] = u_model.crc8(raw_bytes, 15) ^ (raw_bad ? 8'h81 : 8'h00);
    end
    sb_valid <= 1'b1;
    sb_member <= 4'd0;
    sb_mfas <= 8'(raw_record);
    sb_vcoh <= {raw_bytes[position], 16'h0000};
    sb_defect <= 1'b0;
    raw_record++;
    if (position == 15)
      raw_packets--;
  endfunction

  function automatic void drive_deframer(input longint now);
    logic [31:0] junk;
    junk = stimulus_random();
    din_valid <= 1'b0;
    din_sof <= junk[0];
    din_member <= junk[7:4];
    din_data <= {4{junk}};
    sb_valid <= 1'b0;
    sb_member <= junk[11:8];
    sb_mfas <= junk[19:12];
    sb_vcoh <= junk[31:8];
    sb_defect <= junk[1];
    if (raw_packets > 0)
      send_raw_record();
    if (!traffic_on)
      return;

    // tokens
    for (int m = 0; m < MEMBERS && !bus_hold; m++) begin
      accumulator[m] += rate_num[m];
      if (accumulator[m] >= rate_den[m]) begin
        accumulator[m] -= rate_den[m];
        token(m, now);
      end
    end

    // payload bus
    if (bus_hold) begin
      burst_left = 0;
      hold_end = now;
    end else if (burst_left > 0 && pending[burst_member] > 0) begin
      send_beat(burst_member, now);
      burst_left--;
    end else begin
      bit sent;
      sent = 1'b0;
      burst_left = 0;
      for (int i = 1; i <= MEMBERS && !sent; i++) begin
        int m;
        m = (last_member + i) % MEMBERS;
        if (pending[m] > 0 && pending[m] >= burst[m]) begin
          last_member = m;
          send_beat(m, now);
          burst_member = m;
          burst_left = burst[m] - 1;
          sent = 1'b1;
        end
      end
      if (!sent && stray_beats && junk[3:2] == 2'b00) begin
        din_valid <= 1'b1;
        din_member <= 4'(MEMBERS + junk[5:4] % (16 - MEMBERS));
      end
    end

    // sideband
    begin
      int chosen;
      chosen = -1;
      for (int m = 0; m < MEMBERS; m++)
        if (record_due[m] && record_time[m] <= now && (chosen < 0 || record_time[m] < record_time[chosen]))
          chosen = m;
      if (chosen >= 0)
        send_record(chosen, now);
    end
  endfunction

  // OUTPUT CHECKS
  logic [1:0] mst_expect [MEMBERS];          // 0, 1 or ANY
  bit         reset_acted = 1'b0;
  int         low_cycles = 0;
  bit         prev_valid = 1'b0;
  bit         prev_ready = 1'b0;
  bit         prev_sof = 1'b0;
  logic [127:0] prev_data = '0;
  logic [MEMBERS-1:0] prev_mst = '1;
  bit         prev_ack = 1'b0;
  int         toggles_seen = 0;
  int         toggles_model = 0;
  longint     toggles_changed = 0;
  int         toggles_excess = -1;          // model count at the last excess toggle reported
  bit         toggles_reported = 1'b0;
  longint     last_word_cycle = -1;
  longint     first_word_cycle = -1;       // first word of the read frame in progress
  int         latency_members = 0;         // the latest active member is among these
  int         latency_limit = 13;          // 12 at X of 8 or more, 14 at X = 3, 13 otherwise
  int         latency_worst = -1;
  int         latency_checked = 0;
  bit         figure_open = 1'b0;
  longint     figure_first = -1;
  longint     figure_last = -1;
  longint     figure_words = 0;
  int         words_after_hold = 0;
  bit         count_after_hold = 1'b0;
  bit         ready_random = 1'b0;
  int         ready_percent = 100;
  // dout_ready outside the random phases. The test sequence sets this level and the clocked
  // process below is the only driver of dout_ready. When the sequence itself assigned dout_ready,
  // the simulator kept the flattened netlist's logic on the old value for one cycle, so the
  // netlist missed a word that the bench counted as taken.
  bit         ready_level = 1'b1;
  int         mst_reported = 0;
  int         toggle_window = 12000;       // the specification gives no time for the toggle within its period

  initial
    for (int m = 0; m < MEMBERS; m++)
      mst_expect[m] = 2'd1;

  function automatic void expect_mst(input int m, input logic [1:0] value);
    mst_expect[m] = value;
  endfunction

  function automatic void check_outputs();
    bit changed;
    if (!core_rst_n) begin
      low_cycles++;
      if (low_cycles >= 8)
        reset_acted = 1'b1;
      if (reset_acted && low_cycles >= 5 && (dout_valid !== 1'b0 || stat_valid !== 1'b0))
        fail($sformatf("dout_valid %b, stat_valid %b %0d cycles into the core reset", dout_valid, stat_valid, low_cycles));
      if (reset_acted && low_cycles >= 8 && (stat_mst !== '1 || stat_rs_ack !== 1'b0))
        fail($sformatf("stat_mst %h, stat_rs_ack %b during the core reset", stat_mst, stat_rs_ack));
      prev_valid = 1'b0;
      prev_mst = '1;
      prev_ack = 1'b0;
      toggles_seen = 0;
      toggles_excess = -1;
      return;
    end
    low_cycles = 0;
    if (!reset_acted)
      return;

    if ($isunknown({dout_valid, stat_valid, stat_mst, stat_rs_ack}) || (dout_valid && $isunknown({dout_sof, dout_data})))
      fail($sformatf("unknown output: dout_valid %b dout_sof %b stat_valid %b stat_mst %b stat_rs_ack %b",
                     dout_valid, dout_sof, stat_valid, stat_mst, stat_rs_ack));

    if (scan_out !== 16'd0)
      fail($sformatf("scan_out is %h in the functional mode", scan_out));

    // dout holds until taken
    if (prev_valid && !prev_ready && (dout_valid !== 1'b1 || dout_sof !== prev_sof || dout_data !== prev_data))
      fail("dout_valid, dout_sof or dout_data changed before the word was taken");

    // status strobe and values
    changed = stat_mst !== prev_mst || stat_rs_ack !== prev_ack;
    if (stat_valid !== changed)
      fail($sformatf("stat_valid is %b while stat_mst goes %h to %h and stat_rs_ack %b to %b", stat_valid, prev_mst,
                     stat_mst, prev_ack, stat_rs_ack));
    if (stat_rs_ack !== prev_ack) begin
      toggles_seen++;
      $display("%0t stat_rs_ack toggle %0d in read frame %0d, %0d expected so far", $realtime, toggles_seen, u_model.frame,
               u_model.rs_ack_toggles);
      if (toggles_seen > u_model.rs_ack_toggles && u_model.rs_ack_toggles != toggles_excess) begin
        toggles_excess = u_model.rs_ack_toggles;
        fail($sformatf("stat_rs_ack toggled %0d times for %0d accepted changes", toggles_seen, u_model.rs_ack_toggles));
      end
    end
    for (int m = 0; m < MEMBERS; m++)
      if (mst_expect[m] != ANY && stat_mst[m] !== mst_expect[m][0]) begin
        mst_reported++;
        if (mst_reported <= 3)
          fail($sformatf("stat_mst[%0d] is %b, expected %0d", m, stat_mst[m], mst_expect[m]));
      end
    if (u_model.rs_ack_toggles != toggles_model) begin
      toggles_model = u_model.rs_ack_toggles;
      toggles_changed = cycle;
      toggles_reported = 1'b0;
    end else if (!toggles_reported && cycle - toggles_changed > toggle_window && toggles_seen != toggles_model) begin
      fail($sformatf("stat_rs_ack toggled %0d times, expected %0d", toggles_seen, toggles_model));
      toggles_reported = 1'b1;
    end

    // words
    if (dout_valid && dout_ready) begin
      if (latency_members != 0 && dout_sof && !prev_valid) begin
        longint beat1;
        beat1 = -1;
        for (int m = 0; m < MEMBERS; m++)
          if ((latency_members >> m) & 1 && beat1_cycle[m] > beat1)
            beat1 = beat1_cycle[m];
        if (beat1 >= 0 && last_word_cycle < beat1) begin
          latency_checked++;
          if (cycle - beat1 > latency_worst)
            latency_worst = int'(cycle - beat1);
          if (cycle - beat1 > latency_limit)
            fail($sformatf("the first word of a read frame came %0d cycles after the beat that completes its first word",
                           cycle - beat1));
        end
      end
      if (figure_open) begin
        if (figure_first < 0)
          figure_first = cycle;
        figure_last = cycle;
        figure_words++;
      end
      if (count_after_hold) begin
        words_after_hold++;
        if (dout_sof)
          count_after_hold = 1'b0;
        else if (words_after_hold > 1)
          fail("the stream went on after a loss of alignment");
      end
      if (dout_sof)
        first_word_cycle = cycle;
      last_word_cycle = cycle;
    end

    prev_valid = dout_valid;
    prev_ready = dout_ready;
    prev_sof = dout_sof;
    prev_data = dout_data;
    prev_mst = stat_mst;
    prev_ack = stat_rs_ack;
  endfunction

  always @(posedge core_clk) begin
    longint now;
    now = cycle + 1;
    check_outputs();
    drive_deframer(now);
    if (ready_random)
      dout_ready <= (test_random() % 100) < ready_percent;
    else
      dout_ready <= ready_level;
    cycle <= now;
  end

  // APB MASTER
  logic [6:0] irq_enable_written = 7'd0;     // IRQ_ENABLE as last written
  int         irq_quiet_cycles = 0;

  // With every interrupt masked, apb_irq must stay low once the mask has crossed into pclk.
  always @(posedge pclk) begin
    if (!presetn || !core_rst_n || irq_enable_written != 7'd0)
      irq_quiet_cycles = 0;
    else if (irq_quiet_cycles < 8)
      irq_quiet_cycles++;
    else if (reset_acted && apb_irq !== 1'b0)
      fail("apb_irq is high while IRQ_ENABLE is 0");
  end

  // apb_irq against IRQ_STATUS and IRQ_ENABLE
  localparam int IRQ_LATENCY = 12;           // pclk cycles, with margin over the synchronizers
  bit irq_touching = 1'b0;                   // a write to IRQ_STATUS or IRQ_ENABLE is in flight
  int irq_touch_cycles = 0;                  // pclk cycles since that write or a reset
  bit irq_expected = 1'b0;                   // an enabled bit was read as set
  int irq_expected_cycles = 0;
  logic irq_previous = 1'b0;

  always @(posedge pclk) begin
    if (irq_touching || !presetn || !core_rst_n) begin
      irq_touch_cycles = 0;
      irq_expected = 1'b0;
    end else if (irq_touch_cycles < 1000)
      irq_touch_cycles++;
    if (reset_acted && presetn && core_rst_n) begin
      if (irq_previous === 1'b1 && apb_irq !== 1'b1 && irq_touch_cycles > IRQ_LATENCY)
        fail("apb_irq fell with no write to IRQ_STATUS or IRQ_ENABLE");
      if (irq_expected) begin
        irq_expected_cycles++;
        if (irq_expected_cycles > IRQ_LATENCY && apb_irq !== 1'b1) begin
          fail("apb_irq is low while an enabled IRQ_STATUS bit is set");
          irq_expected = 1'b0;
        end
      end
    end
    irq_previous = apb_irq;
  end

  // Bits are only set by events, so a read without enabled bits also clears every earlier state of the line.
  function automatic void judge_irq_read(input logic [31:0] status, input logic line_before, input int quiet_before);
    if ((status[6:0] & irq_enable_written) != 7'd0) begin
      if (!irq_expected) begin
        irq_expected = 1'b1;
        irq_expected_cycles = 0;
      end
    end else if (quiet_before > IRQ_LATENCY && line_before === 1'b1)
      fail($sformatf("apb_irq was high before IRQ_STATUS read %h with IRQ_ENABLE %h", status, irq_enable_written));
  endfunction

  // The test sequence hands each access to this clocked process, which alone drives the APB inputs.
  // It drives them on the falling edge of pclk, half a cycle before the rising edge that samples
  // them. When the sequence assigned them itself, right after a rising edge, the simulator could
  // let the design sample the new values at that same edge.
  typedef enum {APB_IDLE, APB_SETUP, APB_ACCESS, APB_DONE} apb_phase_t;

  apb_phase_t  apb_phase = APB_IDLE;
  bit          apb_requested = 1'b0;         // an access waits for the driver
  bit          apb_finished = 1'b0;          // the last access has ended or was abandoned
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  logic [31:0] apb_answer_rdata;
  bit          apb_answer_error;
  int          apb_answer_cycles;
  bit          apb_answer_abandoned;

  always @(negedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      if (apb_requested || apb_phase != APB_IDLE) begin
        apb_answer_abandoned = 1'b1;
        apb_requested = 1'b0;
        apb_phase = APB_IDLE;
        apb_finished = 1'b1;
      end
    end else begin
      case (apb_phase)
        APB_IDLE:
          if (apb_requested) begin
            apb_requested = 1'b0;
            apb_psel <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite <= apb_request_write;
            apb_paddr <= apb_request_address;
            apb_pwdata <= apb_request_wdata;
            apb_answer_cycles = 0;
            apb_phase = APB_SETUP;
          end

        // apb_pready as it stands here is what the next rising edge samples
        APB_SETUP, APB_ACCESS: begin
          apb_penable <= 1'b1;
          apb_answer_cycles++;
          if (apb_pready === 1'b1 || apb_answer_cycles >= 100) begin
            apb_answer_rdata = apb_prdata;
            apb_answer_error = apb_pslverr;
            apb_phase = APB_DONE;
          end else
            apb_phase = APB_ACCESS;
        end

        // the access ended on the rising edge just passed
        default: begin
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          apb_phase = APB_IDLE;
          apb_finished = 1'b1;
        end
      endcase
    end
  end

  // Ends half a pclk cycle after the edge that completes the access.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int cycles, output bit abandoned);
    bit status_read;
    logic line_before;
    int quiet_before;
    status_read = !write && address[11:2] == REG_IRQ_STATUS[11:2];
    line_before = apb_irq;
    quiet_before = irq_touch_cycles;
    irq_touching = write && (address[11:2] == REG_IRQ_STATUS[11:2] || address[11:2] == REG_IRQ_ENABLE[11:2]);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_answer_rdata = '0;
    apb_answer_error = 1'b0;
    apb_answer_abandoned = 1'b0;
    apb_finished = 1'b0;
    apb_requested = 1'b1;
    wait (apb_finished);
    irq_touching = 1'b0;
    rdata = apb_answer_rdata;
    error = apb_answer_error;
    cycles = apb_answer_cycles;
    abandoned = apb_answer_abandoned;
    if (abandoned) begin
      rdata = '0;
      error = 1'b0;
      return;
    end
    if (cycles >= 100)
      fail($sformatf("APB access to %03h never completed", address));
    if (status_read && !error && !$isunknown(rdata))
      judge_irq_read(rdata, line_before, quiet_before);
    if ($isunknown({rdata, error}))
      fail($sformatf("APB access to %03h completed with unknown prdata %h or pslverr %b", address, rdata, error));
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit error_expected = 1'b0);
    bit error;
    bit abandoned;
    int access_cycles;
    @(posedge pclk);
    apb_access(write, address, wdata, rdata, error, access_cycles, abandoned);
    if (abandoned)
      fail($sformatf("APB access to %03h abandoned", address));
    else if (access_cycles > 8)
      fail($sformatf("APB access to %03h took %0d cycles of its access phase", address, access_cycles));
    if (error != error_expected)
      fail($sformatf("APB %s of %03h: pslverr %b", write ? "write" : "read", address, error));
    if (error && !write && rdata !== 32'd0)
      fail($sformatf("APB read of %03h with pslverr returned %h", address, rdata));
  endtask

  int crc_base = 0;                          // model count at the last clearing write

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
    if (address[11:2] == REG_CRC_ERRORS[11:2])
      crc_base = u_model.crc_errors;
    if (address == REG_MEMBER_EN)
      member_enabled = data[MEMBERS-1:0];
    if (address == REG_IRQ_ENABLE)
      irq_enable_written = data[6:0];
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1,
                           input string name = "");
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (%03h) reads %h, expected %h under mask %h", name, address, data, expected, mask));
  endtask

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_done(input int f);
    while (u_model.last_done < f)
      @(posedge core_clk);
  endtask

  // Waits until the output is at the given share of a read frame.
  task automatic wait_inside(input int f, input int percent);
    while (u_model.frame < f || (u_model.frame == f && (!u_model.in_frame || u_model.word * 100 < u_model.frame_words * percent)))
      @(posedge core_clk);
  endtask

  // Waits until every enabled member has sent the given number of records.
  task automatic wait_records(input int count);
    bit behind;
    do begin
      @(posedge core_clk);
      behind = 1'b0;
      for (int m = 0; m < MEMBERS; m++)
        if (member_enabled[m] && records_sent[m] < count)
          behind = 1'b1;
    end while (behind);
  endtask

  function automatic bit record_out(input int m, input int f);
    return record_frame[m] > f || (record_frame[m] == f && !record_due[m]);
  endfunction

  task automatic wait_sent(input int f);
    bit behind;
    do begin
      @(posedge core_clk);
      behind = 1'b0;
      for (int m = 0; m < MEMBERS; m++)
        if (member_enabled[m] && !cut[m] && first_frame[m] <= f && next_send[m] <= f * BEATS)
          behind = 1'b1;
    end while (behind);
  endtask

  // RESETS
  task automatic power_up(input real length_ns);
    core_rst_n = 1'b0;
    presetn = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  function automatic void core_reset_bookkeeping();
    member_enabled = '1;
    irq_enable_written = 7'd0;
    crc_base = 0;
    for (int m = 0; m < MEMBERS; m++)
      last_mfas[m] = -1;
    mfi_errors_expected = 0;
  endfunction

  // STATUS CHECKS
  logic [1:0] expect_failed    [MEMBERS];
  logic [1:0] expect_held      [MEMBERS];
  logic [1:0] expect_confirmed [MEMBERS];
  bit         check_delay = 1'b0;

  initial
    for (int m = 0; m < MEMBERS; m++) begin
      expect_failed[m] = 2'd0;
      expect_held[m] = 2'd0;
      expect_confirmed[m] = 2'd1;
    end

  function automatic logic [31:0] member_mask(input logic [1:0] failed, input logic [1:0] held, input logic [1:0] confirmed);
    return {12'h000, 9'h000, 1'b1, confirmed != ANY, held != ANY, failed != ANY, 8'hFF, 4'h0, 4'hF};
  endfunction

  // Registers of the read frame in progress, read in its middle so that no boundary passes.
  task automatic check_frame_registers();
    logic [31:0] status;
    logic [31:0] map_low;
    logic [31:0] map_high;
    logic [31:0] members [MEMBERS];
    int f;
    int x;
    int earliest;
    do
      @(posedge core_clk);
    while (!(u_model.in_frame && u_model.word * 4 >= u_model.frame_words && u_model.word * 2 < u_model.frame_words));
    f = u_model.frame;
    reg_read(REG_STATUS, status);
    reg_read(REG_MAP_LOW, map_low);
    reg_read(REG_MAP_HIGH, map_high);
    for (int m = 0; m < MEMBERS; m++)
      reg_read(REG_MEMBER_0 + 12'(4 * m), members[m]);
    if (u_model.frame != f || !u_model.in_frame) begin
      fail($sformatf("frame %0d ended while its registers were read", f));
      return;
    end
    x = u_model.count_of(f);
    if (status !== (32'd1 | 32'(x) << 4 | 32'(f % FRAMES) << 8 | 32'(u_model.active_mask(f)) << 16))
      fail($sformatf("STATUS reads %h in frame %0d, expected aligned, X %0d, MFI %02x, active %03x", status, f, x, f,
                     u_model.active_mask(f)));
    for (int i = 0; i < x; i++) begin
      logic [3:0] slot;
      slot = i < 8 ? map_low[4 * i +: 4] : map_high[4 * (i - 8) +: 4];
      if (slot !== 4'(u_model.slot_of(f, i)))
        fail($sformatf("MAP gives slot %0d for sequence index %0d in frame %0d, expected %0d", slot, i, f, u_model.slot_of(f, i)));
    end
    earliest = 1 << 30;
    for (int m = 0; m < MEMBERS; m++)
      if (u_model.active_mask(f) & (1 << m))
        earliest = lag[m] < earliest ? lag[m] : earliest;
    for (int m = 0; m < MEMBERS; m++) begin
      logic [31:0] expected;
      logic [31:0] mask;
      bit active;
      active = (u_model.active_mask(f) >> m) & 1;
      expected = {3'd0, 9'd0, active, expect_confirmed[m][0], expect_held[m][0], expect_failed[m][0],
                  8'(u_model.sq_of(m)), 4'd0, 4'(u_model.ctrl_of(m))};
      mask = member_mask(expect_failed[m], expect_held[m], expect_confirmed[m]);
      if ((members[m] & mask) !== (expected & mask))
        fail($sformatf("MEMBER_%0d reads %h, expected %h under mask %h", m, members[m], expected, mask));
      if (check_delay && active) begin
        int measured;
        int delay;
        measured = int'(members[m][28:20]);
        delay = (lag[m] - earliest) / 2;
        if (measured < delay - 2 || measured > delay + 2)
          fail($sformatf("MEMBER_%0d gives a delay of %0d words, expected %0d", m, measured, delay));
      end
    end
  endtask

  // Reads IRQ_STATUS and the counters at the end of a run. mask selects the bits that the run decides.
  task automatic check_interrupts(input logic [6:0] events, input logic [6:0] mask, input bit check_mfi_count = 1'b1);
    logic [6:0] expected;
    logic [31:0] status;
    expected = events;
    u_model.judge_sequences(u_model.frame);
    expected[IRQ_CRC] = u_model.crc_event;
    expected[IRQ_SEQ] = u_model.seq_event;
    expected[IRQ_SWAP] = u_model.swap_event;
    reg_read(REG_IRQ_STATUS, status);
    if ((status[6:0] & mask) !== (expected & mask) || status[31:7] !== '0)
      fail($sformatf("IRQ_STATUS reads %h, expected %h under mask %h", status, expected, mask));
    reg_check(REG_CRC_ERRORS, crc_expected(), '1, "CRC_ERRORS");
    if (check_mfi_count)
      reg_check(REG_MFI_ERRORS, mfi_errors_expected, '1, "MFI_ERRORS");
  endtask

  function automatic logic [31:0] crc_expected();
    int count;
    count = u_model.crc_errors - crc_base;
    return count > 32'hFFFF ? 32'hFFFF : 32'(count);
  endfunction

  task automatic check_member_status();
    logic [31:0] data;
    logic [MEMBERS-1:0] mst;
    logic ack;
    mst = stat_mst;
    ack = stat_rs_ack;
    reg_read(REG_MEMBER_STATUS, data);
    if (stat_mst === mst && stat_rs_ack === ack && data !== (32'(mst) | 32'(ack) << 16))
      fail($sformatf("MEMBER_STATUS reads %h while stat_mst is %h and stat_rs_ack %b", data, mst, ack));
  endtask

  // Checks apb_irq once IRQ_STATUS has held still.
  task automatic check_irq_line(input logic [6:0] enable);
    logic [31:0] status_first;
    logic [31:0] status_second;
    bit line;
    reg_read(REG_IRQ_STATUS, status_first);
    repeat (6) @(posedge pclk);
    line = apb_irq;
    reg_read(REG_IRQ_STATUS, status_second);
    if (status_first === status_second && line !== |(status_first[6:0] & enable))
      fail($sformatf("apb_irq is %b with IRQ_STATUS %h and IRQ_ENABLE %h", line, status_first, enable));
  endtask

  // Reads STATUS halfway through two frames of member m, one frame apart. With no active member the read
  // side must still be aligned and step once a frame.
  task automatic expect_stepping(input int m, input string when);
    logic [31:0] first_status;
    logic [31:0] second_status;
    int f;
    f = next_send[m] / BEATS + 1;
    while (next_send[m] < f * BEATS + BEATS / 2)
      @(posedge core_clk);
    reg_read(REG_STATUS, first_status);
    while (next_send[m] < (f + 1) * BEATS + BEATS / 2)
      @(posedge core_clk);
    reg_read(REG_STATUS, second_status);
    if (first_status[0] !== 1'b1 || second_status[0] !== 1'b1 || second_status[15:8] !== first_status[15:8] + 8'd1)
      fail($sformatf("STATUS reads %h and a frame later %h %s", first_status, second_status, when));
  endtask

  // COMMON SET-UP
  task automatic settle_status(input int f);
    wait_sent(f);
    for (int m = 0; m < MEMBERS; m++)
      if (mst_expect[m] == ANY)
        mst_expect[m] = {1'b0, !member_enabled[m] || expect_held[m] == 2'd1 || expect_failed[m] == 2'd1};
  endtask

  task automatic start_group(input int start = 15);
    for (int m = 0; m < MEMBERS; m++)
      mst_expect[m] = member_enabled[m] ? ANY : 2'd1;
    start_traffic(start);
  endtask

  // RESET PULSES
  int core_pulses = 0;
  longint core_release_cycle = 0;
  int apb_pulses = 0;

  task automatic core_reset_pulse(input real delay_ns, input real length_ns);
    fork
      begin
        #(delay_ns);
        core_rst_n = 1'b0;
        core_reset_bookkeeping();
        #(length_ns);
        core_rst_n = 1'b1;
        core_release_cycle = cycle;
        core_pulses++;
      end
    join_none
  endtask

  task automatic apb_reset_pulse(input real delay_ns, input real length_ns);
    fork
      begin
        #(delay_ns);
        presetn = 1'b0;
        #(length_ns);
        presetn = 1'b1;
        apb_pulses++;
      end
    join_none
  endtask

  task automatic wait_core_pulses(input int count);
    while (core_pulses < count)
      @(posedge pclk);
  endtask

  task automatic wait_apb_pulses(input int count);
    while (apb_pulses < count)
      #1.0;
  endtask

  // SCENARIO HELPERS
  // sequence number of slot m in a group of n members, a permutation of 0 to n-1 for n of 8, 10, 11 or 12
  function automatic int shuffled(input int m, input int n);
    return (7 * m + 3) % n;
  endfunction

  // read frame at which a removal declared in frame f - 2 takes effect
  function automatic int removal(input int f);
    return f + SWAP_DELAY - 16;
  endfunction

  // TESTS
  task automatic test_workload();
    int lag_words [12] = '{0, 194, 37, 121, 88, 160, 12, 59, 143, 101, 176, 25};
    real gbps;
    deadline_ns = 290000.0;
    power_up(100.0);
    for (int m = 0; m < MEMBERS; m++) begin
      full_rate(m);
      lag[m] = 2 * lag_words[m];
      send_packets(m, 1, shuffled(m, MEMBERS) == MEMBERS - 1 ? EOS : NORM, shuffled(m, MEMBERS));
    end
    check_delay = 1'b1;
    figure_open = 1'b1;
    latency_members = 1 << 1;
    latency_limit = 12;
    start_group();
    settle_status(20);
    wait_done(34);
    figure_open = 1'b0;
    if (latency_checked != 1)
      fail($sformatf("the first word of frame 32 was checked for latency %0d times", latency_checked));
    gbps = real'(figure_words) * 128.0 / (real'(figure_last - figure_first + 1) * period_ns);
    $display("%0d words from cycle %0d to %0d", figure_words, figure_first, figure_last);
    $display("FIGURE payload_gbps %0.2f", gbps);
    if (figure_words != 3 * 952 * MEMBERS)
      fail($sformatf("%0d words in frames 32 to 34", figure_words));
    check_frame_registers();
    check_member_status();
    check_interrupts(7'd0, 7'h7F);
    disabled_in_frame(MEMBERS - 1);
    failures_before_packet_frame(3, 7, 48);
    failure_at_held_boundary(2, 0);
  endtask

  task automatic test_late_sideband();
    int lag_words [12] = '{194, 0, 97, 150, 45, 180, 5, 120, 66, 30, 140, 88};
    int truncated;
    int stopped;
    int f;
    deadline_ns = 460000.0;
    power_up(100.0);
    for (int m = 0; m < MEMBERS; m++) begin
      line_rate(m);
      lag[m] = 2 * lag_words[m];
      first_frame[m] = 14;
      record_mode[m] = LATE;
      send_packets(m, 1, shuffled(m, MEMBERS) == MEMBERS - 1 ? EOS : NORM, shuffled(m, MEMBERS));
    end

    // one wrong MFAS gives two MFI errors, in frames 15 and 16
    mfas_error[4][15] = 5;
    stray_beats = 1'b1;
    check_delay = 1'b1;
    start_traffic(14);
    for (int m = 0; m < MEMBERS; m++)
      mst_expect[m] = ANY;
    settle_status(20);
    wait_done(32);

    // back-pressure within the margin
    wait_inside(33, 10);
    ready_percent = 70;
    ready_random = 1'b1;
    wait_cycles(3000);
    ready_random = 1'b0;
    ready_level = 1'b1;
    wait_done(34);
    check_frame_registers();
    sustained_ready(2);

    // back-pressure past the margin
    wait_inside(35, 30);
    truncated = u_model.frame;
    for (int m = 0; m < MEMBERS; m++)
      mst_expect[m] = ANY;
    u_model.allow_restart(1'b1);
    ready_level = 1'b0;
    wait_cycles(3500);
    words_after_hold = 0;
    count_after_hold = 1'b1;
    ready_level = 1'b1;

    // Member 10, inside the range, stops at the end of its frame while the read side waits
    // for the common frame. It sends no further frame or record and fails 256 cycles into that wait.
    stopped = 10;
    f = next_send[stopped] / BEATS + 1;
    u_model.mark_undefined(stopped, f, FRAMES - 1);
    u_model.leave_map(stopped, f, f + 2);
    while (next_send[stopped] < f * BEATS)
      @(posedge core_clk);
    first_frame[stopped] = 2 * FRAMES;
    wait_cycles(400);
    expect_mst(stopped, 2'd1);
    expect_failed[stopped] = 2'd1;
    expect_confirmed[stopped] = ANY;

    while (u_model.frame == truncated)
      @(posedge core_clk);
    u_model.allow_restart(1'b0);
    $display("%0t stream restarted with frame %0d after frame %0d", $realtime, u_model.frame, truncated);
    wait_done(u_model.frame + 1);
    for (int m = 0; m < MEMBERS; m++)
      if (m != stopped)
        mst_expect[m] = 2'd0;
    check_frame_registers();
    check_member_status();
    check_interrupts(7'b0100110, 7'h7F);
    recovery_before_removal(1);
  endtask

  task automatic test_lcas();
    int lag_words [12] = '{0, 40, 80, 120, 20, 60, 100, 10, 50, 90, 30, 70};
    int adding;
    int old_eos;
    int bad_crc;
    int bad_ctrl;
    int failing;
    deadline_ns = 750000.0;
    adding = MEMBERS - 1;
    power_up(100.0);
    for (int m = 0; m < MEMBERS; m++) begin
      full_rate(m);
      lag[m] = 2 * lag_words[m];
    end

    // all but one member, which waits in ADD
    for (int m = 0; m < adding; m++) begin
      send_packets(m, 1, shuffled(m, adding) == adding - 1 ? EOS : NORM, shuffled(m, adding));
      if (shuffled(m, adding) == adding - 1)
        old_eos = m;
      if (shuffled(m, adding) == 0)
        bad_crc = m;
      if (shuffled(m, adding) == 1)
        bad_ctrl = m;
    end
    send_packets(adding, 1, ADD, adding);

    // The member that fails lies inside the delay range, away from slot 3, the latest member, which the
    // release case at the end holds out.
    failing = 7;

    // it joins as the new EOS, while a bad CRC and a reserved code change nothing
    send_packets(adding, 2, EOS, adding);
    send_packets(old_eos, 2, NORM, adding - 1);
    packet_ctrl[bad_crc][2] = IDLE;
    packet_bad[bad_crc][2] = 1'b1;
    packet_ctrl[bad_ctrl][2] = 4'h4;
    packet_sq[bad_ctrl][2] = 8'd5;

    // the EOS goes DNU and the EOS moves down
    send_packets(adding, 3, DNU, adding);
    send_packets(old_eos, 3, EOS, adding - 1);

    latency_members = 1 << 3;
    latency_limit = 12;
    start_group();
    settle_status(20);
    wait_done(33);
    check_frame_registers();
    wait_done(49);
    check_frame_registers();

    // a defect reported halfway through frame 64 takes one member out at frame 66
    wait_sent(63);
    defect[failing][64] = 1'b1;
    record_mode[failing] = AT_BEAT;
    u_model.leave_map(failing, removal(66), removal(66));
    u_model.mark_undefined(failing, 64, removal(65));
    wait_sent(64);
    record_mode[failing] = RANDOM;
    expect_mst(failing, ANY);
    expect_failed[failing] = ANY;
    wait_done(65);
    expect_mst(failing, 2'd1);
    expect_failed[failing] = 2'd1;
    expect_confirmed[failing] = ANY;
    wait_done(removal(66));
    check_frame_registers();
    check_member_status();
    check_interrupts(7'b0100000, 7'h7F);
    silent_members(failing, adding);
    release_before_removal(3, 3, 32'd110);
  endtask

  task automatic test_narrow();
    int lag_words [8] = '{0, 120, 30, 90, 60, 100, 15, 45};
    int group [8] = '{0, 1, 2, 9, 4, 5, 6, 7};   // slots of the live group
    int live;
    int late;
    int early;
    int leaving;
    int base;
    deadline_ns = 600000.0;
    live = 8;
    late = 3;
    early = MEMBERS - 1;

    // The group starts at MFAS 143, so that its packet periods have MFAS bit 7 set, which no other run reaches.
    base = 128;
    power_up(100.0);
    for (int m = 0; m < MEMBERS; m++) begin
      line_rate(m);
      lag[m] = 150;
      first_frame[m] = base + 15;
    end
    lag[late] = 2 * 480;
    lag[early] = -2 * 117;

    // eight members in bursts of four, on clocks up to 0.1% apart so that bursts slide across frame boundaries
    for (int i = 0; i < live; i++) begin
      int m;
      m = group[i];
      lag[m] = 2 * lag_words[i];
      burst[m] = 4;
      rate_den[m] = 6403 + 3 * (i - 3);
      send_packets(m, base / 16 + 1, shuffled(i, live) == live - 1 ? EOS : NORM, shuffled(i, live));
      if (shuffled(i, live) == 3)
        leaving = m;
    end

    // one member leaves by IDLE and the sequence closes up
    send_packets(leaving, base / 16 + 2, IDLE, 0);
    for (int i = 0; i < live; i++)
      if (group[i] != leaving)
        send_packets(group[i], base / 16 + 2, NORM, shuffled(i, live) - (shuffled(i, live) > 3));

    // a member 480 words behind the earliest, and one 3 us ahead of the live group that asks to join later
    send_packets(late, base / 16 + 1, NORM, live);
    send_packets(late, base / 16 + 2, NORM, live - 1);
    first_frame[early] = base + 18;
    rate_den[early] = rate_den[0];
    record_mode[early] = LATE;
    send_packets(early, base / 16 + 2, EOS, live);

    // The late member's records come at the end of its frames, so that its new SQ is accepted only after the group
    // has started the frame that the renumbering names.
    record_mode[late] = LATE;

    u_model.hold_out(late, 0, FRAMES - 1);
    u_model.hold_out(early, 0, FRAMES - 1);
    expect_held[late] = 2'd1;
    expect_held[early] = ANY;
    expect_confirmed[early] = ANY;
    reg_write(REG_MEMBER_EN, ALL & ~(32'd1 << early));
    start_group(base + 15);
    settle_status(base + 20);

    // The newcomer is enabled only once the group reads, since with no active member it would count as the earliest.
    while (u_model.frame < base + 32)
      @(posedge core_clk);
    reg_write(REG_MEMBER_EN, ALL);
    expect_mst(early, ANY);
    wait_done(base + 33);
    check_frame_registers();
    wait_done(base + 49);
    expect_held[early] = 2'd1;
    expect_confirmed[early] = 2'd1;
    expect_mst(early, 2'd1);
    check_frame_registers();
    wait_done(base + 52);
    check_member_status();
    check_interrupts(7'b0000001, 7'h7F);
  endtask

  // W1C and counter clears swept across an MFI error of an idle member
  int sweep_delta [$];
  int sweep_value [$];
  bit sweep_counter [$];

  task automatic sweep_trial(input int m, input int delta, input bit counter);
    longint edge_cycle;
    longint start_events;
    logic [31:0] data;
    bit error;
    bit abandoned;
    int access_cycles;
    @(posedge pclk);
    edge_cycle = longint'($floor(($realtime + 10.0) / period_ns + 0.5));
    start_events = mfi_event_count;
    record_time[m] = edge_cycle + delta;
    apb_access(1'b1, counter ? REG_MFI_ERRORS : REG_IRQ_STATUS, counter ? 32'hFFFF_FFFF : 32'd1 << IRQ_MFI, data, error,
               access_cycles, abandoned);
    if (error || abandoned || access_cycles > 8)
      fail("clearing write failed");
    while (record_due[m])
      @(posedge core_clk);
    wait_cycles(40);
    reg_read(counter ? REG_MFI_ERRORS : REG_IRQ_STATUS, data);
    if (mfi_event_count != start_events + 1)
      return;
    sweep_delta.push_back(int'(record_sent[m] - edge_cycle));
    sweep_value.push_back(counter ? int'(data) : int'(data[IRQ_MFI]));
    sweep_counter.push_back(counter);
    if (!counter) begin
      repeat (6) @(posedge pclk);
      if (mfi_event_count == start_events + 1 && apb_irq !== data[IRQ_MFI])
        fail($sformatf("apb_irq is %b with MFI %b enabled", apb_irq, data[IRQ_MFI]));
    end
  endtask

  task automatic judge_sweep(input bit counter);
    int lowest_set;
    int highest_clear;
    int seen;
    lowest_set = 1 << 30;
    highest_clear = -(1 << 30);
    seen = 0;
    foreach (sweep_delta[i]) begin
      if (sweep_counter[i] != counter)
        continue;
      seen++;
      if (sweep_value[i] > 1)
        fail($sformatf("MFI_ERRORS reads %0d after a clear and one MFI error", sweep_value[i]));
      if (sweep_value[i] != 0 && sweep_delta[i] < lowest_set)
        lowest_set = sweep_delta[i];
      if (sweep_value[i] == 0 && sweep_delta[i] > highest_clear)
        highest_clear = sweep_delta[i];
    end
    $display("%s sweep: %0d trials, last cleared at %0d, first kept at %0d", counter ? "MFI_ERRORS" : "IRQ_STATUS", seen,
             highest_clear, lowest_set);
    if (seen < 20)
      fail($sformatf("only %0d sweep trials", seen));
    if (highest_clear >= lowest_set)
      fail("an MFI error after the clear was lost, or one before it survived");
    if (highest_clear == -(1 << 30) || lowest_set == 1 << 30)
      fail("the sweep did not cross the clearing write");
  endtask

  // Every record of the idle members carries an MFI error, sent at a chosen cycle around a clearing write.
  task automatic mfi_sweep(input int idle [$]);
    int delta;
    foreach (idle[i]) begin
      expect_mst(idle[i], ANY);
      expect_confirmed[idle[i]] = ANY;
      record_mode[idle[i]] = HELD;
      alternate[idle[i]] = 1'b1;
    end
    delta = -8;
    for (int trial = 0; trial < 72; trial++) begin
      int m;
      m = -1;
      while (m < 0) begin
        foreach (idle[i])
          if (m < 0 && record_due[idle[i]] && record_time[idle[i]] > cycle + 400 && cycle - mfi_event_cycle > 200)
            m = idle[i];
        if (m < 0)
          @(posedge core_clk);
      end
      sweep_trial(m, delta, trial % 2);
      if (trial % 2)
        delta++;
    end
    foreach (idle[i]) begin
      record_mode[idle[i]] = RANDOM;
      alternate[idle[i]] = 1'b0;
    end
    judge_sweep(1'b0);
    judge_sweep(1'b1);
  endtask

  task automatic test_latency();
    int lag_words [12] = '{0, 120, 30, 90, 150, 10, 60, 100, 40, 423, 70, 20};
    int idle [$];
    int first;
    int late;
    int far;
    int joined;
    deadline_ns = 520000.0;
    first = 4;
    late = 9;
    far = 0;
    power_up(100.0);
    for (int m = 0; m < MEMBERS; m++) begin
      line_rate(m);
      lag[m] = 2 * lag_words[m];
      if (m != first && m != late)
        idle.push_back(m);
    end
    burst[first] = 2;
    stray_beats = 1'b1;

    // An idle member 2,200 words ahead, over four frames, is held out as well and must not upset the others.
    // It is the first candidate in slot order, and its lead from every other member is past 2,047 words.
    lag[far] = -2 * 2200;
    expect_held[far] = 2'd1;

    // one member alone, then a second one 7 us behind it that is held out until it catches up
    send_packets(first, 1, NORM, 0);
    send_packets(late, 1, EOS, 1);
    u_model.hold_out(late, 0, FRAMES - 1);
    expect_held[late] = 2'd1;
    latency_members = 1 << first;
    reg_write(REG_IRQ_ENABLE, 32'd1 << IRQ_MFI);
    start_group();

    // With no active member the late member is held out once a window round of 264 cycles has run on
    // the full set, well within 1,000 cycles of the last confirming record.
    wait_records(2);
    wait_cycles(1000);
    expect_mst(late, 2'd1);
    settle_status(20);
    wait_done(32);
    check_frame_registers();

    // the late member catches up at one beat in 12.05 cycles, within the deframer's rate
    expect_held[late] = ANY;
    expect_mst(late, ANY);
    record_mode[late] = AT_BEAT;
    record_beat[late] = 300;
    rate_next_num[late] = 1000;
    rate_next_den[late] = 12050;
    fork
      begin
        while ((next_send[first] - next_send[late]) / 2 > 200)
          @(posedge core_clk);
        u_model.join_map(late, u_model.frame + 1, u_model.frame + 4);
        latency_members |= 1 << late;
        while ((next_send[first] - next_send[late]) / 2 > 120)
          @(posedge core_clk);
        rate_next_num[late] = 500;
        rate_next_den[late] = 6403;
      end
    join_none
    expect_held[far] = ANY;
    mfi_sweep(idle);
    while (u_model.frame < 0 || !(u_model.active_mask(u_model.frame) & (1 << late)))
      @(posedge core_clk);
    joined = u_model.frame;
    while (joined > 33 && (u_model.active_mask(joined - 1) & (1 << late)))
      joined--;
    $display("%0t the late member joined at read frame %0d", $realtime, joined);
    expect_held[late] = 2'd0;
    wait_done(joined + 1);
    expect_mst(late, 2'd0);
    $display("first words of %0d frames checked for latency, worst %0d cycles", latency_checked, latency_worst);
    if (latency_checked < 6)
      fail($sformatf("latency checked in %0d frames only", latency_checked));
    check_frame_registers();
    check_member_status();
    check_interrupts(7'b0000001, 7'h7B, 1'b0);
  endtask

  task automatic test_outages();
    int lag_words [12] = '{0, 40, 80, 20, 60, 120, 10, 50, 90, 30, 70, 100};
    int cut_member;
    int cut_records;
    int sq;
    int pulses;
    logic [31:0] data;
    bit error;
    bit abandoned;
    int access_cycles;
    deadline_ns = 560000.0;
    cut_member = 5;
    power_up(100.0);
    for (int m = 0; m < MEMBERS; m++) begin
      full_rate(m);
      lag[m] = 2 * lag_words[m];
    end

    // the member to be cut is the latest and carries the EOS
    sq = 0;
    for (int m = 0; m < MEMBERS; m++)
      if (m == cut_member)
        send_packets(m, 1, EOS, MEMBERS - 1);
      else
        send_packets(m, 1, NORM, sq++);
    start_group();
    repeat (4) @(posedge pclk);
    reg_write(REG_SCRATCH, 32'h600D_F00D);
    reg_write(REG_IRQ_ENABLE, 32'h0000_0020);
    settle_status(20);
    wait_done(32);

    // fibre cut, with no beats and then records with the defect flag
    wait_inside(33, 30);
    cut[cut_member] = 1'b1;
    cut_records = records_sent[cut_member];
    u_model.leave_map(cut_member, removal(35), removal(35));
    u_model.mark_undefined(cut_member, 33, removal(34));
    expect_mst(cut_member, ANY);
    expect_failed[cut_member] = ANY;
    expect_confirmed[cut_member] = ANY;
    wait_done(34);
    expect_mst(cut_member, 2'd1);
    expect_failed[cut_member] = 2'd1;
    wait_done(36);
    check_frame_registers();

    // The cut member has sent two or more defect records without a frame start. None counts as an MFI error.
    if (records_sent[cut_member] - cut_records < 2)
      fail($sformatf("the cut member sent %0d records during the cut", records_sent[cut_member] - cut_records));
    reg_check(REG_MFI_ERRORS, mfi_errors_expected, '1, "MFI_ERRORS during a cut");

    // The deframer bank stops for 6 us in read frame 38, so every member holds up the stream in turn and fails.
    wait_inside(38, 30);
    for (int m = 0; m < MEMBERS; m++)
      if (m != cut_member) begin
        expect_mst(m, ANY);
        u_model.leave_map(m, removal(40), removal(40));
        u_model.join_map(m, 32 + SWAP_DELAY, 32 + SWAP_DELAY);
        u_model.mark_undefined(m, 38, removal(39));
      end
    bus_hold = 1'b1;
    wait_cycles(6000);
    bus_hold = 1'b0;
    recovery_after_stall(38, cut_member);
    wait_sent(43);
    for (int m = 0; m < MEMBERS; m++)
      if (m != cut_member)
        expect_mst(m, 2'd0);
    wait_done(48);
    check_frame_registers();
    check_member_status();
    check_irq_line(7'h20);
    check_interrupts(7'b0100000, 7'h7F);

    // APB reset alone in traffic, during a read
    wait_inside(49, 20);
    pulses = apb_pulses + 1;
    @(posedge pclk);
    apb_reset_pulse(15.0, 200.0);
    apb_access(1'b0, REG_STATUS, 32'd0, data, error, access_cycles, abandoned);
    wait_apb_pulses(pulses);
    @(posedge pclk);
    apb_access(1'b0, REG_SCRATCH, 32'd0, data, error, access_cycles, abandoned);
    if (error || abandoned || access_cycles > 16 || data !== 32'h600D_F00D)
      fail($sformatf("first read after an APB reset in traffic: pslverr %b, SCRATCH %h, %0d cycles", error, data,
                     access_cycles));
    reg_check(REG_IRQ_ENABLE, 32'h0000_0020, '1, "IRQ_ENABLE after an APB reset");

    // core reset alone in traffic, during a read
    wait_inside(49, 60);
    pulses = core_pulses + 1;
    @(posedge pclk);
    for (int m = 0; m < MEMBERS; m++)
      mst_expect[m] = ANY;
    core_reset_pulse(25.0, 40.0);
    apb_access(1'b0, REG_SCRATCH, 32'd0, data, error, access_cycles, abandoned);
    if (access_cycles > 12 || (!error && data !== 32'h600D_F00D) || (error && data !== 32'd0))
      fail($sformatf("read cut by a core reset: pslverr %b, prdata %h, %0d cycles", error, data, access_cycles));
    wait_core_pulses(pulses);
    repeat (6) @(posedge pclk);
    reg_check(REG_SCRATCH, 32'd0, '1, "SCRATCH after a core reset in traffic");
    reg_check(REG_IRQ_ENABLE, 32'd0, '1, "IRQ_ENABLE after a core reset in traffic");
    reg_check(REG_IRQ_STATUS, cut_fail_expected(cut_member), cut_fail_mask(cut_member),
              "IRQ_STATUS after a core reset in traffic");
    reg_check(REG_STATUS, 32'd0, '1, "STATUS after a core reset in traffic");
    reg_check(REG_MAP_LOW, 32'd0, '1, "MAP_LOW after a core reset in traffic");
    check_member_status();

    // both resets together, after which no word may follow since every member is IDLE again
    wait_cycles(2000);
    pulses = core_pulses + 1;
    apb_reset_pulse(3.0, 40.0);
    core_reset_pulse(3.0, 40.0);
    wait_core_pulses(pulses);
    repeat (8) @(posedge pclk);
    reg_check(REG_ID, ID_VALUE, '1, "ID after both resets");
    reg_check(REG_MEMBER_EN, ALL, '1, "MEMBER_EN after both resets");
    wait_cycles(6000);
    check_member_status();
    check_interrupts(7'(cut_fail_expected(cut_member)), 7'(cut_fail_mask(cut_member)));
  endtask

  // The cut member keeps sending defect records after a core reset, and one that comes once records are
  // taken again fails it. FAIL is left open for a record within 2 cycles of that point.
  function automatic logic [31:0] cut_fail_expected(input int m);
    return record_sent[m] - core_release_cycle > 8 ? 32'd1 << IRQ_FAIL : 32'd0;
  endfunction

  function automatic logic [31:0] cut_fail_mask(input int m);
    longint after;
    after = record_sent[m] - core_release_cycle;
    return after >= 6 && after <= 10 ? ~(32'd1 << IRQ_FAIL) : '1;
  endfunction

  task automatic register_map();
    logic [31:0] data;
    int unmapped [10] = '{'h030, 'h034, 'h038, 'h03C, 'h040 + 4 * MEMBERS, 'h070, 'h0FC, 'h100, 'h800, 'hFFC};

    // reset values
    reg_check(REG_ID, ID_VALUE, '1, "ID");
    reg_check(REG_MEMBER_EN, ALL, '1, "MEMBER_EN");
    reg_check(REG_DELAY_LIMIT, 32'h0000_00C3, '1, "DELAY_LIMIT");
    reg_check(REG_SCRATCH, 32'd0, '1, "SCRATCH");
    reg_check(REG_IRQ_STATUS, 32'd0, '1, "IRQ_STATUS");
    reg_check(REG_IRQ_ENABLE, 32'd0, '1, "IRQ_ENABLE");
    reg_check(REG_STATUS, 32'd0, '1, "STATUS");
    reg_check(REG_MEMBER_STATUS, ALL, '1, "MEMBER_STATUS");
    reg_check(REG_CRC_ERRORS, 32'd0, '1, "CRC_ERRORS");
    reg_check(REG_MFI_ERRORS, 32'd0, '1, "MFI_ERRORS");
    reg_check(REG_MAP_LOW, 32'd0, '1, "MAP_LOW");
    reg_check(REG_MAP_HIGH, 32'd0, '1, "MAP_HIGH");

    // The CTRL field may read IDLE after reset, since the register table gives 0 but the text makes every member IDLE.
    for (int m = 0; m < MEMBERS; m++) begin
      reg_read(REG_MEMBER_0 + 12'(4 * m), data);
      if (data !== 32'd0 && data !== {28'd0, IDLE})
        fail($sformatf("MEMBER_%0d reads %h after reset", m, data));
    end

    // read and write
    reg_write(REG_MEMBER_EN, 32'hFFFF_F5A5);
    reg_check(REG_MEMBER_EN, 32'hFFFF_F5A5 & ALL, '1, "MEMBER_EN");
    reg_write(REG_MEMBER_EN, 32'h0000_0A5A);
    reg_check(REG_MEMBER_EN, 32'h0000_0A5A & ALL, '1, "MEMBER_EN");
    reg_write(REG_MEMBER_EN, ALL);
    reg_write(REG_DELAY_LIMIT, 32'hFFFF_FE5A);
    reg_check(REG_DELAY_LIMIT, 32'h0000_005A, '1, "DELAY_LIMIT");
    reg_write(REG_DELAY_LIMIT, LIMIT_MOST);
    reg_check(REG_DELAY_LIMIT, LIMIT_MOST, '1, "DELAY_LIMIT");
    reg_write(REG_DELAY_LIMIT, LIMIT_MOST + 1);
    reg_check(REG_DELAY_LIMIT, LIMIT_MOST, '1, "DELAY_LIMIT after a write of 241");
    reg_write(REG_DELAY_LIMIT, 32'h0000_01A5);
    reg_check(REG_DELAY_LIMIT, LIMIT_MOST, '1, "DELAY_LIMIT after a write of 421");
    reg_write(REG_DELAY_LIMIT, 32'h0000_00C3);
    for (int i = 0; i < 4; i++) begin
      logic [31:0] pattern;
      pattern = 32'hA5A5_5A5A ^ (32'h1111_1111 * i);
      reg_write(REG_SCRATCH, pattern);
      reg_check(REG_SCRATCH, pattern, '1, "SCRATCH");
      reg_write(REG_SCRATCH, ~pattern);
      reg_check(REG_SCRATCH, ~pattern, '1, "SCRATCH");
    end
    reg_write(REG_SCRATCH, 32'hFFFF_FFFF);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_check(REG_IRQ_ENABLE, 32'h0000_007F, '1, "IRQ_ENABLE");
    repeat (8) @(posedge pclk);
    if (apb_irq !== 1'b0)
      fail("apb_irq is high with IRQ_STATUS clear");
    reg_write(REG_IRQ_ENABLE, 32'h0000_002A);
    reg_check(REG_IRQ_ENABLE, 32'h0000_002A, '1, "IRQ_ENABLE");
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_check(REG_IRQ_STATUS, 32'd0, '1, "IRQ_STATUS");
    reg_write(REG_CRC_ERRORS, 32'hFFFF_FFFF);
    reg_check(REG_CRC_ERRORS, 32'd0, '1, "CRC_ERRORS");
    reg_write(REG_MFI_ERRORS, 32'h1234_5678);
    reg_check(REG_MFI_ERRORS, 32'd0, '1, "MFI_ERRORS");

    // read-only registers ignore writes without an error
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_MEMBER_STATUS, 32'h0000_0000);
    reg_write(REG_MAP_LOW, 32'hFFFF_FFFF);
    reg_write(REG_MAP_HIGH, 32'hFFFF_FFFF);
    for (int m = 0; m < MEMBERS; m++)
      reg_write(REG_MEMBER_0 + 12'(4 * m), 32'hFFFF_FFFF);
    reg_check(REG_ID, ID_VALUE, '1, "ID");
    reg_check(REG_STATUS, 32'd0, '1, "STATUS");
    reg_check(REG_MEMBER_STATUS, ALL, '1, "MEMBER_STATUS");
    reg_check(REG_MAP_LOW, 32'd0, '1, "MAP_LOW");
    reg_check(REG_MAP_HIGH, 32'd0, '1, "MAP_HIGH");
    for (int m = 0; m < MEMBERS; m++) begin
      reg_read(REG_MEMBER_0 + 12'(4 * m), data);
      if (data !== 32'd0 && data !== {28'd0, IDLE})
        fail($sformatf("MEMBER_%0d reads %h after a write", m, data));
    end

    // address bits 1:0 are ignored
    reg_check(REG_ID | 12'h003, ID_VALUE, '1, "ID at 003");
    reg_check(REG_SCRATCH | 12'h002, 32'hFFFF_FFFF, '1, "SCRATCH at 00E");

    // unmapped offsets answer with an error and change nothing
    foreach (unmapped[i]) begin
      reg_access(1'b0, 12'(unmapped[i]), 32'd0, data, 1'b1);
      reg_access(1'b1, 12'(unmapped[i]), 32'h0000_0000, data, 1'b1);
    end
    reg_check(REG_SCRATCH, 32'hFFFF_FFFF, '1, "SCRATCH");
    reg_check(REG_MEMBER_EN, ALL, '1, "MEMBER_EN");
    reg_check(REG_IRQ_ENABLE, 32'h0000_002A, '1, "IRQ_ENABLE");
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bit error;
    bit abandoned;
    int access_cycles;
    int pulses;
    deadline_ns = 80000.0;

    // both resets at the minimum length from the start
    power_up(40.0);
    repeat (8) @(posedge pclk);
    register_map();

    // accesses while the core reset is active
    pulses = core_pulses + 1;
    core_reset_pulse(0.0, 300.0);
    #60.0;
    @(posedge pclk);
    apb_access(1'b0, REG_ID, 32'd0, data, error, access_cycles, abandoned);
    if (!error || data !== 32'd0 || access_cycles > 2)
      fail($sformatf("read during the core reset: pslverr %b, prdata %h, %0d cycles", error, data, access_cycles));
    @(posedge pclk);
    apb_access(1'b1, REG_SCRATCH, 32'h1234_5678, data, error, access_cycles, abandoned);
    if (!error || access_cycles > 2)
      fail($sformatf("write during the core reset: pslverr %b, %0d cycles", error, access_cycles));
    wait_core_pulses(pulses);
    repeat (10) @(posedge pclk);
    reg_check(REG_SCRATCH, 32'd0, '1, "SCRATCH after a write during the core reset");

    // an access in the first cycle after the core reset
    reg_write(REG_SCRATCH, 32'h5555_AAAA);
    pulses = core_pulses + 1;
    core_reset_pulse(0.0, 40.0);
    wait_core_pulses(pulses);
    apb_access(1'b0, REG_SCRATCH, 32'd0, data, error, access_cycles, abandoned);
    if (data !== 32'd0)
      fail($sformatf("first read after the core reset: pslverr %b, prdata %h", error, data));
    @(posedge pclk);
    apb_access(1'b1, REG_SCRATCH, 32'h0F0F_0F0F, data, error, access_cycles, abandoned);
    if (access_cycles > 8)
      fail($sformatf("second access after the core reset took %0d cycles", access_cycles));
    reg_check(REG_SCRATCH, error ? 32'd0 : 32'h0F0F_0F0F, '1, "SCRATCH after a write just after the core reset");

    // an access in the first cycle after the APB reset
    reg_write(REG_SCRATCH, 32'h3C3C_3C3C);
    pulses = apb_pulses + 1;
    apb_reset_pulse(0.0, 40.0);
    wait_apb_pulses(pulses);
    @(posedge pclk);
    apb_access(1'b0, REG_SCRATCH, 32'd0, data, error, access_cycles, abandoned);
    if (error || data !== 32'h3C3C_3C3C || access_cycles > 16)
      fail($sformatf("first read after the APB reset: pslverr %b, prdata %h, %0d cycles", error, data, access_cycles));

    // core reset asserted in every nanosecond of a write
    for (int k = 0; k < 80; k++) begin
      reg_write(REG_MEMBER_EN, 32'h0000_00A5);
      pulses = core_pulses + 1;
      @(posedge pclk);
      core_reset_pulse(0.25 + k, 40.0);
      apb_access(1'b1, REG_SCRATCH, 32'hC0DE_0000 + k, data, error, access_cycles, abandoned);
      if (access_cycles > 12)
        fail($sformatf("write cut by a core reset at %0d ns took %0d cycles", k, access_cycles));
      wait_core_pulses(pulses);
      repeat (6) @(posedge pclk);
      reg_check(REG_SCRATCH, 32'd0, '1, $sformatf("SCRATCH after a core reset %0d ns into a write", k));
      reg_check(REG_MEMBER_EN, ALL, '1, "MEMBER_EN after a core reset");
      reg_check(REG_ID, ID_VALUE, '1, "ID after a core reset");
    end

    // APB reset asserted in every nanosecond of a write
    // No member is enabled here, so none fails for lack of frames.
    reg_write(REG_MEMBER_EN, 32'd0);
    reg_write(REG_DELAY_LIMIT, 32'h0000_00AB);
    reg_write(REG_IRQ_ENABLE, 32'h0000_0015);
    for (int k = 0; k < 80; k++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = 32'h0F0F_0F0F ^ k;
      new_value = ~old_value;
      reg_write(REG_SCRATCH, old_value);
      pulses = apb_pulses + 1;
      @(posedge pclk);
      apb_reset_pulse(0.25 + k, 40.0);
      apb_access(1'b1, REG_SCRATCH, new_value, data, error, access_cycles, abandoned);
      if (!abandoned && (error || access_cycles > 8))
        fail($sformatf("write before an APB reset at %0d ns: pslverr %b, %0d cycles", k, error, access_cycles));
      wait_apb_pulses(pulses);
      @(posedge pclk);
      apb_access(1'b0, REG_SCRATCH, 32'd0, data, error, access_cycles, abandoned);
      if (error || abandoned || access_cycles > 16 || (data !== old_value && data !== new_value))
        fail($sformatf("SCRATCH reads %h (pslverr %b) after an APB reset %0d ns into a write of %h over %h", data, error, k,
                       new_value, old_value));
    end
    reg_check(REG_MEMBER_EN, 32'd0, '1, "MEMBER_EN after the APB resets");
    reg_check(REG_DELAY_LIMIT, 32'h0000_00AB, '1, "DELAY_LIMIT after the APB resets");
    reg_check(REG_IRQ_ENABLE, 32'h0000_0015, '1, "IRQ_ENABLE after the APB resets");
    reg_check(REG_IRQ_STATUS, 32'd0, '1, "IRQ_STATUS after the APB resets");
    payload_window();
  endtask

  // DIRECTED LCAS HELPERS
  // Members outside the mask send nothing and are disabled, which keeps the runs short.
  task automatic use_members(input logic [31:0] mask);
    for (int m = 0; m < MEMBERS; m++)
      if (!mask[m]) begin
        first_frame[m] = 2 * FRAMES;
        expect_failed[m] = ANY;
        expect_held[m] = ANY;
        expect_confirmed[m] = ANY;
      end
    reg_write(REG_MEMBER_EN, mask & ALL);
  endtask

  int toggles_mark = 0;                      // toggles seen at the last directed check

  task automatic expect_toggles(input int count, input string when);
    if (toggles_seen - toggles_mark != count)
      fail($sformatf("stat_rs_ack toggled %0d times %s, expected %0d", toggles_seen - toggles_mark, when, count));
    toggles_mark = toggles_seen;
  endtask

  function automatic void expect_map(input int f, input int slots [$]);
    string seen;
    bit wrong;
    wrong = u_model.count_of(f) != slots.size();
    seen = "";
    for (int i = 0; i < u_model.count_of(f); i++) begin
      seen = {seen, $sformatf(" %0d", u_model.slot_of(f, i))};
      if (i < slots.size() && u_model.slot_of(f, i) != slots[i])
        wrong = 1'b1;
    end
    if (wrong)
      fail($sformatf("read frame %0d has slots%s, expected %p", f, seen, slots));
  endfunction

  task automatic clear_interrupts();
    u_model.judge_sequences(u_model.frame);
    reg_write(REG_IRQ_STATUS, 32'h0000_007F);
    u_model.clear_events();
  endtask

  // Exact IRQ_STATUS bits, read at once.
  task automatic expect_interrupts(input logic [6:0] bits, input logic [6:0] mask, input string when);
    logic [31:0] status;
    reg_read(REG_IRQ_STATUS, status);
    if ((status[6:0] & mask) !== (bits & mask))
      fail($sformatf("IRQ_STATUS reads %h %s, expected %h under mask %h", status, when, bits, mask));
  endtask

  // read frame at the ports when the member's last defect record was on sb
  int defect_read [MEMBERS];

  always @(posedge core_clk)
    if (sb_valid && sb_defect && int'(sb_member) < MEMBERS)
      defect_read[sb_member] = u_model.frame;

  // cycle of each member's latest record on sb
  longint record_cycle [MEMBERS];

  always @(posedge core_clk)
    if (sb_valid && int'(sb_member) < MEMBERS)
      record_cycle[sb_member] = cycle;

  // A defect in the record of frame f, sent halfway through that frame.
  task automatic defect_in(input int m, input int f);
    wait_sent(f - 1);
    defect[m][f] = 1'b1;
    record_mode[m] = AT_BEAT;
    record_beat[m] = 476;
    expect_mst(m, ANY);
    expect_failed[m] = ANY;
    expect_confirmed[m] = ANY;
    wait_sent(f);
    record_mode[m] = RANDOM;
  endtask

  task automatic recovered(input int m);
    expect_mst(m, 2'd0);
    expect_failed[m] = 2'd0;
    expect_confirmed[m] = 2'd1;
  endtask

  // RECOVERY AGAINST THE REMOVAL FRAME
  // Member m has failed and is due to leave at read frame leaving, after which only a packet from frame back on
  // brings it in. Either outcome is let through for the removal frame, and the cycle of the recovering record then
  // decides whether it was allowed. With dout_ready high the member must stay when that record came 32 or more
  // cycles before the last word of read frame leaving - 1, and must leave when it came after the first word of
  // read frame leaving. A member that stays is in the map from then on.
  task automatic recovery_race(input int m, input int leaving, input int back, output bit kept);
    longint ok_record;
    longint frame_end;
    longint frame_start;
    bit failed;
    u_model.leave_map(m, leaving, back);
    u_model.join_map(m, back, back);

    // stat_mst and the read side up to the removal frame
    ok_record = -1;
    frame_end = -1;
    failed = 1'b0;
    while (u_model.frame < leaving) begin
      @(posedge core_clk);
      if (last_word_cycle != first_word_cycle)
        frame_end = last_word_cycle;
      if (stat_mst[m] === 1'b1)
        failed = 1'b1;
      if (stat_mst[m] === 1'b0 && failed && ok_record < 0)
        ok_record = record_cycle[m];
    end
    frame_start = first_word_cycle;

    // stat_mst follows the recovering record within 6 cycles
    for (int i = 0; i < 8 && ok_record < 0; i++) begin
      @(posedge core_clk);
      if (stat_mst[m] === 1'b0 && failed)
        ok_record = record_cycle[m];
    end

    kept = (u_model.active_mask(leaving) >> m) & 1;
    $display("%0t member %0d %s; read frame %0d ended at cycle %0d and read frame %0d started at cycle %0d %s it",
             $realtime, m, ok_record < 0 ? "has not recovered" : $sformatf("recovered with its record at cycle %0d", ok_record),
             leaving - 1, frame_end, leaving, frame_start, kept ? "with" : "without");
    if (!failed)
      fail($sformatf("member %0d never reported FAIL before read frame %0d", m, leaving));
    else if (kept && (ok_record < 0 || ok_record > frame_start))
      fail($sformatf("member %0d is in the map of read frame %0d, but had not recovered before its first word", m,
                     leaving));
    else if (!kept && ok_record >= 0 && ok_record <= frame_end - 32)
      fail($sformatf("member %0d left the map at read frame %0d, but recovered %0d cycles before the last word of %0d",
                     m, leaving, frame_end - ok_record, leaving - 1));
    if (kept)
      u_model.join_map(m, leaving + 1, leaving + 1);
  endtask

  // MEMBERS ENABLED LATE
  // Members 3 and 9 send from the start but are enabled only in frame 18, while the read side steps
  // with no active member.
  int late_enabled [2] = '{3, 9};

  task automatic late_members_start(input int latest);
    foreach (late_enabled[i]) begin
      first_frame[late_enabled[i]] = 15;
      lag[late_enabled[i]] = lag[latest] - 2 * 20 * (i + 1);
      record_mode[late_enabled[i]] = AT_BEAT;
    end
  endtask

  // The record of the frame before sets the MFI and that of frame f confirms it.
  task automatic confirmed_in(input int m, input int f);
    while (!record_out(m, f))
      @(posedge core_clk);
    expect_mst(m, ANY);
    wait_cycles(30);
    expect_mst(m, 2'd0);
  endtask

  task automatic late_members_check();
    logic [31:0] used;
    logic [31:0] added;
    logic [31:0] status_before;
    logic [31:0] status_after;
    used = member_enabled;
    added = '0;

    // enable them far from their records, which come halfway through each frame
    foreach (late_enabled[i]) begin
      added |= 32'd1 << late_enabled[i];
      while (next_send[late_enabled[i]] < 18 * BEATS + 100)
        @(posedge core_clk);
    end
    reg_read(REG_STATUS, status_before);
    reg_write(REG_MEMBER_EN, used | added);

    fork
      confirmed_in(late_enabled[0], 19);
      confirmed_in(late_enabled[1], 19);
    join

    // the read side steps once in between
    reg_read(REG_STATUS, status_after);
    if (status_before[7:0] !== 8'h01 || status_after[7:0] !== 8'h01 || status_after[15:8] !== status_before[15:8] + 8'd1)
      fail($sformatf("STATUS reads %h and a frame later %h with no active member", status_before, status_after));
    reg_check(REG_MFI_ERRORS, 32'd0, '1, "MFI_ERRORS after members were enabled");
    expect_interrupts(7'd0, 7'b0100101, "after members were enabled");

    // back to the members of the test
    foreach (late_enabled[i])
      expect_mst(late_enabled[i], ANY);
    reg_write(REG_MEMBER_EN, used);
    wait_cycles(10);
    foreach (late_enabled[i]) begin
      first_frame[late_enabled[i]] = 2 * FRAMES;
      expect_mst(late_enabled[i], 2'd1);
    end
  endtask

  // TESTS OF THE MODEL-CHECKING CASES
  task automatic test_lcas_ack();
    deadline_ns = 920000.0;
    power_up(100.0);
    for (int m = 0; m < MEMBERS; m++)
      full_rate(m);
    lag[1] = 2 * 60;

    // member 0 alone, then a joint change of both packets in one period
    send_packets(0, 1, EOS, 0);
    send_packets(1, 1, ADD, 1);
    send_packets(0, 2, NORM, 0);
    send_packets(1, 2, EOS, 1);

    // member 0 leaves by IDLE, first with a bad CRC, while member 1 is renumbered
    send_packets(0, 3, IDLE, 0);
    packet_bad[0][3] = 1'b1;
    send_packets(1, 3, EOS, 0);

    use_members(32'h3);
    late_members_start(1);
    reg_write(REG_IRQ_ENABLE, 32'd1 << IRQ_CRC | 32'd1 << IRQ_SEQ);
    start_group();
    fork backlog_across(48, 0, 1); backlog_across(80, 1, 1); join_none
    late_members_check();
    settle_status(20);
    wait_done(33);
    expect_map(33, '{0});
    expect_toggles(1, "after the first period");

    // Read frame 48 is named by the joint change. Revision B holds the change through it, so SWAP, STATUS,
    // MAP and the lane map bit of MEMBER_1 must still show the map of frame 47 there, and change at 49.
    wait_done(46);
    clear_interrupts();
    while (u_model.frame < 48)
      @(posedge core_clk);
    check_frame_registers();
    expect_interrupts({u_model.swap_event, 6'd0}, 7'h40, "in read frame 48");
    wait_done(49);
    expect_map(49, '{0, 1});
    expect_toggles(1, "in the period of a joint change");
    expect_interrupts({u_model.swap_event, 6'd0}, 7'h40, "after read frame 49");
    check_frame_registers();
    clear_interrupts();

    wait_done(65);
    expect_map(65, '{0, 1});
    expect_toggles(1, "in the period of the rejected IDLE");
    expect_interrupts(7'b0011000, 7'h7F, "after the rejected IDLE");
    check_frame_registers();
    check_interrupts(7'd0, 7'h7F);
    check_irq_line(7'h18);
    reg_write(REG_CRC_ERRORS, 32'd0);
    reg_check(REG_CRC_ERRORS, 32'd0, '1, "CRC_ERRORS after a write");
    reg_write(REG_MFI_ERRORS, 32'hFFFF_FFFF);
    reg_check(REG_MFI_ERRORS, 32'd0, '1, "MFI_ERRORS after a write");
    mfi_errors_expected = 0;
    clear_interrupts();

    wait_done(81);
    expect_map(81, '{1});
    expect_toggles(1, "in the period of the repeated IDLE");
    check_frame_registers();
    check_member_status();
    check_interrupts(7'd0, 7'h7F);
  endtask

  // A FAR MEMBER'S CLOSE BETWEEN TWO CLOSES OF ONE PERIOD
  // Members 0 and 1 change their packets in one period, as in test=lcas_ack, with member 1 60 words behind
  // member 0. Member 2 is disabled and sends IDLE packets 16 frames ahead of member 0 and 30 words behind it
  // within the frame, with every record at the middle of its frame, so that member 2's close of a packet of
  // another period comes between the two closes of each period. RS-Ack must still toggle once for each
  // period with a change. Slot 11 of the derivative ran 176 frames ahead in test=resets from one random start
  // and showed this: a design that ends a period at the close of another made RS-Ack toggle twice.
  task automatic far_close_between();
    deadline_ns = $realtime + 60.0 * BEATS * MEMBERS * period_ns;
    power_up(100.0);
    for (int m = 0; m < MEMBERS; m++)
      full_rate(m);
    lag[1] = 2 * 60;
    send_packets(0, 1, EOS, 0);
    send_packets(1, 1, ADD, 1);
    send_packets(0, 2, NORM, 0);
    send_packets(1, 2, EOS, 1);
    use_members(32'h3);
    first_frame[2] = 15;
    lag[2] = 2 * 30 - 16 * BEATS;
    for (int m = 0; m < 3; m++) begin
      record_mode[m] = AT_BEAT;
      record_beat[m] = BEATS / 2;
    end
    start_group();
    settle_status(20);
    wait_done(33);
    expect_map(33, '{0});
    expect_toggles(1, "in the first period, with the far member's close between");
    wait_done(50);
    expect_map(50, '{0, 1});
    expect_toggles(1, "in the period of a joint change, with the far member's close between");
  endtask

  task automatic test_lcas_fail();
    deadline_ns = 1100000.0;
    power_up(100.0);
    for (int m = 0; m < MEMBERS; m++)
      full_rate(m);
    lag[1] = 2 * 50;
    lag[2] = 2 * 100;
    send_packets(0, 1, NORM, 0);
    send_packets(1, 1, NORM, 1);
    send_packets(2, 1, EOS, 2);

    // member 1 goes DNU and keeps its SQ, then IDLE with no renumbering
    send_packets(1, 3, DNU, 1);
    send_packets(1, 4, IDLE, 1);

    // member 2 fails, its DNU is lost to a bad CRC, and it asks for EOS again
    send_packets(2, 4, DNU, 2);
    packet_bad[2][4] = 1'b1;
    send_packets(2, 5, EOS, 2);

    use_members(32'h7);
    reg_write(REG_IRQ_ENABLE, 32'd1 << IRQ_SEQ | 32'd1 << IRQ_FAIL);
    start_group();
    settle_status(20);
    wait_done(33);
    expect_map(33, '{0, 1, 2});
    expect_toggles(1, "after the first period");

    // The defect lasts three frames, so that the failed member also meets a defect record whose MFI matches.
    u_model.leave_map(1, 38, 38);
    u_model.mark_undefined(1, 36, 37);
    defect[1][37] = 1'b1;
    defect[1][38] = 1'b1;
    defect_in(1, 36);
    wait_done(39);
    expect_map(39, '{0, 2});
    expect_interrupts(7'b1100000, 7'h7F, "after a failure");
    wait_done(42);
    recovered(1);
    clear_interrupts();

    u_model.leave_map(2, 54, 54);
    u_model.mark_undefined(2, 52, 53);
    u_model.join_map(2, 96, 96);
    defect_in(2, 52);
    wait_done(55);
    expect_map(55, '{0});
    recovered(2);
    wait_done(65);
    expect_toggles(1, "in the periods of the failure and DNU");
    expect_interrupts(7'b1100000, 7'h7F, "after DNU");
    check_frame_registers();
    clear_interrupts();

    wait_done(81);
    expect_toggles(1, "in the period of IDLE");
    expect_interrupts(7'b0011000, 7'h7F, "after IDLE with a gap in the sequence");
    reg_check(REG_CRC_ERRORS, 32'd1, '1, "CRC_ERRORS after the lost DNU");
    check_irq_line(7'h30);
    clear_interrupts();

    wait_done(97);
    expect_map(97, '{0, 2});
    expect_toggles(1, "in the period after the lost DNU");
    check_frame_registers();
    check_member_status();
    check_interrupts(7'd0, 7'h6F);
  endtask

  task automatic test_lcas_fixed();
    int held_frame;
    int raised_frame;
    int entry_frame;
    int joined_frame;
    int disabled_frame;
    int leaving_frame;
    bit early_leave;
    bit fixed_kept;
    deadline_ns = $realtime + 73.0 * BEATS * MEMBERS * period_ns;
    power_up(100.0);
    for (int m = 0; m < MEMBERS; m++)
      full_rate(m);
    for (int m = 0; m < 6; m++)
      lag[m] = 2 * 15 * m;

    // an LCAS group, with member 2 waiting in ADD, beside three FIXED members of a non-LCAS source
    send_packets(0, 1, NORM, 0);
    send_packets(1, 1, EOS, 1);
    send_packets(2, 1, ADD, 5);
    send_packets(3, 1, FIXED, 3);
    send_packets(4, 1, FIXED, 4);
    send_packets(5, 1, FIXED, 2);
    packet_bad[4][1] = 1'b1;
    send_packets(1, 3, NORM, 1);
    send_packets(2, 3, EOS, 5);

    // Two idle members are held out from the start: member 10, 2,200 words ahead and the last candidate in
    // slot order, and member 9, 423 words behind the rest, which must report FAIL from 1,000 cycles after
    // its confirming record.
    lag[9] = lag[5] + 2 * 423;
    lag[10] = -2 * 2200;
    for (int m = 9; m < 11; m++) begin
      u_model.hold_out(m, 0, FRAMES - 1);
      expect_held[m] = 2'd1;
    end

    // Members 6 and 7 send from the start but stay disabled. Their FIXED packets come with the change of
    // the third period, so that the sequence stays whole.
    lag[6] = -2 * 110;
    lag[7] = lag[5] + 2 * 50;
    send_packets(6, 3, FIXED, 6);
    send_packets(7, 3, FIXED, 7);
    for (int m = 6; m < 8; m++) begin
      expect_failed[m] = ANY;
      expect_held[m] = ANY;
      expect_confirmed[m] = ANY;
      record_mode[m] = AT_BEAT;
      record_beat[m] = 100;
    end

    use_members(32'h6FF);
    reg_write(REG_MEMBER_EN, 32'h63F);
    start_group();
    wait_records(2);
    wait_cycles(1000);
    expect_mst(9, 2'd1);
    expect_mst(10, 2'd1);
    settle_status(20);
    clear_interrupts();
    wait_done(33);
    expect_map(33, '{0, 1, 5, 3});
    expect_toggles(1, "after the first period");

    // A FIXED member fails and comes back with the first FIXED packet after its recovery. Its records are
    // placed at random, so it can recover before its removal frame has started, and it then stays in the map.
    u_model.mark_undefined(3, 36, removal(37));
    defect_in(3, 36);
    recovery_race(3, removal(38), 48 + SWAP_DELAY, fixed_kept);
    wait_done(40);
    recovered(3);
    wait_done(49);
    if (fixed_kept)
      expect_map(49, '{0, 1, 5, 3, 4});
    else
      expect_map(49, '{0, 1, 5, 4});
    expect_toggles(1, "in the period of a FIXED packet after a bad CRC");
    check_frame_registers();

    // Member 1 fails in frame 61, and its removal joins the packet change named for frame 64. Its records of
    // frames 62 and 63 recover it about 1,300 cycles before read frame 64 starts, so it stays in the map with
    // its bytes correct from 64.
    u_model.mark_undefined(1, 61, 63);
    defect_in(1, 61);

    // At some frame shifts member 1's record of frame 61 is placed before defect_in asks for beat 476, and it
    // arrives while read frame 60 still reads member 1. The failure then counts from read frame 60, so member 1
    // leaves at the second boundary after it, read frame 62, which its recovery with the record of frame 63
    // comes too late to stop. In revision B the removal is held through frame 62 and loads at 63, and the
    // recovery, which arrives before read frame 63 starts, keeps member 1 in the map.
    early_leave = 1'b0;
    if (record_out(1, 61) && defect_read[1] == 60) begin
      $display("%0t member 1 failed while read frame 60 was read", $realtime);
      early_leave = removal(62) == 62;
      if (early_leave)
        u_model.leave_map(1, 62, 62);
    end
    wait_sent(62);
    for (int m = 0; m < 6; m++) begin
      record_mode[m] = AT_BEAT;
      record_beat[m] = 1;
    end
    wait_sent(63);
    for (int m = 0; m < 6; m++)
      record_mode[m] = RANDOM;
    while (u_model.ctrl_of(2) != EOS)
      @(posedge core_clk);
    $display("%0t member 2 accepted EOS while read frame %0d was read", $realtime, u_model.frame);
    wait_done(65);
    if (early_leave)
      expect_map(65, '{0, 5, 3, 4, 2});
    else
      expect_map(65, '{0, 1, 5, 3, 4, 2});
    expect_toggles(1, "in the period of the join");
    recovered(1);
    wait_done(66);
    check_frame_registers();
    check_member_status();
    check_interrupts(7'b0100000, 7'h7F);

    // Member 1 is disabled first, so that no hold of its own can move the rejoin below, and it leaves the map
    // as a failed member does. The map then holds members 0, 2, 3, 4 and 5 at 0, 30, 45, 60 and 75 words.
    // Under a limit of 60 words member 0 is held out, because its gap to the next member is the wider one.
    expect_mst(1, ANY);
    expect_failed[1] = ANY;
    expect_held[1] = ANY;
    expect_confirmed[1] = ANY;
    disabled_frame = u_model.frame + 1;
    leaving_frame = removal(disabled_frame + 2);
    wait_inside(disabled_frame, 50);
    u_model.mark_undefined(1, disabled_frame, FRAMES - 1);
    u_model.leave_map(1, leaving_frame, leaving_frame);
    reg_write(REG_MEMBER_EN, member_enabled & ~(32'd1 << 1));

    // The model reads MEMBER_EN as presence in the map, so it keeps the member until leave_map takes it out.
    member_enabled[1] = 1'b1;
    wait_done(leaving_frame);
    member_enabled[1] = 1'b0;
    lower_limit(0, 5, 32'd60);
    fork watch_release(0); join_none
    expect_mst(1, 2'd1);
    held_frame = u_model.frame;
    u_model.leave_map(0, held_frame + 1, removal(held_frame + 2));

    // Once member 0 is out of the map the limit goes back up. Its source has kept sending NORM, and with
    // no new packet it must be released at the next boundary and carry payload from the one after (a frame
    // later in revision B).
    wait_inside(removal(held_frame + 2), 20);
    expect_map(removal(held_frame + 2), '{5, 3, 4, 2});
    raised_frame = u_model.frame;
    expect_mst(0, ANY);
    reg_write(REG_DELAY_LIMIT, 32'd195);
    if (u_model.frame != raised_frame)
      fail($sformatf("read frame %0d ended while DELAY_LIMIT was written", raised_frame));
    u_model.release_member(0, removal(raised_frame + 1), removal(raised_frame + 1));
    u_model.mark_defined(0, removal(raised_frame + 2), FRAMES - 1);
    wait_done(removal(raised_frame + 2));
    expect_map(removal(raised_frame + 2), '{0, 5, 3, 4, 2});
    expect_mst(0, 2'd0);
    check_frame_registers();
    check_member_status();
    check_interrupts(7'b0100001, 7'h7F);
    clear_interrupts();

    // Members 6 and 7 are enabled together: 6 leads member 0 by 110 words and 7 trails member 5 by 50.
    // Each alone stays within the limit, but together they span 235 words. Neither is active when they are
    // judged, so they are let in by slot order: member 6 joins the map and member 7, the higher slot, is
    // held out with DELAY, although it was confirmed first.
    while (next_send[7] % BEATS != 10)
      @(posedge core_clk);
    entry_frame = u_model.frame;
    u_model.join_map(6, entry_frame + 1, FRAMES - 1);
    u_model.hold_out(7, entry_frame + 1, FRAMES - 1);
    for (int m = 6; m < 8; m++) begin
      expect_mst(m, ANY);
      expect_failed[m] = 2'd0;
      expect_confirmed[m] = ANY;
    end
    expect_held[7] = ANY;
    reg_write(REG_MEMBER_EN, member_enabled | 32'hC0);
    while (!(u_model.active_mask(u_model.frame) & (1 << 6)))
      @(posedge core_clk);
    joined_frame = u_model.frame;
    expect_map(joined_frame, '{0, 5, 3, 4, 2, 6});
    expect_mst(6, 2'd0);
    expect_mst(7, 2'd1);
    expect_held[7] = 2'd1;

    // a few scan pairs in which nobody else may be held out
    wait_cycles(300);
    reg_check(REG_MEMBER_0 + 12'd28, 32'h0002_0000, 32'h0003_0000, "MEMBER_7 after the joint entry");
    check_member_status();
    check_interrupts(7'b0000001, 7'h7F);
  endtask

  // A MEASURED MEMBER FAILING BEFORE A RETRY IS JUDGED
  // Member 0 leads members 1 to 3 by 150 words, and the retried member trails them by 100 words, so it is held out
  // for as long as member 0 is in the group. Member 0 fails on a defect record sent early in read frame f, after its
  // measuring slot and before the retried member's judging slot in the pair that the frame start began. Its lead
  // must then stop that pair's judgements, and the retried member must be released in the next pair of the same
  // frame. Judged against the range that still held member 0, it would stay held out until the next boundary.
  localparam int RETRIED   = MEMBERS - 1;
  localparam int FAIL_WAIT = 7;                // cycles from the first word of frame f to the defect record

  task automatic af2_case();
    int     f;
    longint word;
    longint failed_at;
    longint released_at;
    deadline_ns = $realtime + 55.0 * BEATS * MEMBERS * period_ns;
    power_up(100.0);
    for (int m = 0; m < MEMBERS; m++) begin
      full_rate(m);
      first_frame[m] = 0;
    end
    lag[0] = 0;
    for (int m = 1; m < 4; m++) begin
      lag[m] = 2 * 150;
      send_packets(m, 0, NORM, m);
    end
    lag[RETRIED] = 2 * 250;
    send_packets(0, 0, NORM, 0);

    // The retried member is IDLE until the group reads, so that the window of member 0 holds more payload
    // members than its own. Two windows of four, which the first version had, were chosen either way by the
    // sampled leads. Its EOS is accepted at the end of frame 31, while it is held out.
    send_packets(RETRIED, 0, IDLE, 4);
    send_packets(RETRIED, 1, EOS, 4);
    u_model.hold_out(RETRIED, 0, FRAMES - 1);
    expect_held[RETRIED] = ANY;
    use_members(32'h0F | 32'd1 << RETRIED);
    start_group(0);
    wait_done(removal(34));
    expect_map(removal(34), '{0, 1, 2, 3});
    expect_mst(RETRIED, 2'd1);
    expect_held[RETRIED] = 2'd1;
    clear_interrupts();

    // the failure, with defects long enough that member 0 leaves before it recovers
    f = u_model.frame + 2;
    hold_next_record(0, f - 1);
    for (int g = f; g < f + 5; g++)
      defect[0][g] = 1'b1;
    u_model.mark_undefined(0, f, removal(f + 2) - 1);
    u_model.leave_map(0, removal(f + 2), removal(f + 2));
    u_model.release_member(RETRIED, removal(f), removal(f + 1));
    frame_begun(f, word);
    if (!record_due[0] || record_frame[0] != f)
      fail($sformatf("stimulus: the record of frame %0d of member 0 is not held at read frame %0d", record_frame[0], f));
    expect_mst(0, ANY);
    expect_failed[0] = ANY;
    expect_confirmed[0] = ANY;
    expect_mst(RETRIED, ANY);
    expect_held[RETRIED] = ANY;
    record_time[0] = word + FAIL_WAIT;
    failed_at = -1;
    while (stat_mst[RETRIED] !== 1'b0 && cycle < word + 2 * PAIR + 200) begin
      @(posedge core_clk);
      if (failed_at < 0 && stat_mst[0] === 1'b1)
        failed_at = cycle;
    end
    released_at = cycle;
    record_mode[0] = RANDOM;
    $display("%0t member 0 failed %0d cycles and the retried member was released %0d cycles after the first word of read frame %0d",
             $realtime, failed_at - word, released_at - word, f);
    if (stat_mst[RETRIED] !== 1'b0 || released_at - word > 2 * PAIR + 16)
      fail($sformatf("retried member %0d is not released within two pairs of read frame %0d, in which measured member 0 failed",
                     RETRIED, f));
    expect_mst(RETRIED, 2'd0);
    expect_held[RETRIED] = 2'd0;
    wait_cycles(20);
    expect_mst(0, 2'd1);

    wait_done(removal(f + 2));
    expect_map(removal(f + 2), '{1, 2, 3, RETRIED});
    expect_interrupts(7'b0100000, 7'b0100011, "after member 0 failed before the retry was judged");
    check_member_status();
  endtask

  // DELAY TESTS
  // A lower DELAY_LIMIT takes one end of the group out. The write falls about 110 words into the
  // latest member's frame, away from a read frame boundary.
  task automatic lower_limit(input int leaving, input int latest, input logic [31:0] limit);
    int f;
    f = next_send[latest] / BEATS + 1;
    while (next_send[latest] < f * BEATS + 220)
      @(posedge core_clk);
    u_model.mark_undefined(leaving, f, FRAMES - 1);
    expect_mst(leaving, ANY);
    reg_write(REG_DELAY_LIMIT, limit);
    wait_cycles(400);
    expect_mst(leaving, 2'd1);
    reg_check(REG_MEMBER_0 + 12'(4 * leaving), 32'h0002_0000, 32'h0002_0000, "MEMBER after a lower limit");
    expect_interrupts(7'b0000001, 7'b0000001, "after a lower limit");
    wait_cycles(200);
  endtask

  task automatic test_delay_join();
    int outlier;
    int slow_frame;
    int held_frame;
    int leaving_frame;
    int back_frame;
    deadline_ns = 700000.0;
    outlier = MEMBERS - 1;
    power_up(100.0);

    // A beat every MEMBERS + 0.05 cycles, so that the slower member 2 does not push the others past the deframer's rate.
    for (int m = 0; m < MEMBERS; m++) begin
      rate_num[m] = 1000;
      rate_den[m] = 1000 * MEMBERS + 50;
    end
    lag[1] = 2 * 20;
    lag[2] = 2 * 190;

    // The limit saturates at 240 words, less than one frame. The outlier leads by 490 words, more than that
    // and less than the 511 written, with its confirming records early in its frames.
    lag[outlier] = -2 * 490;
    record_mode[outlier] = AT_BEAT;
    record_beat[outlier] = 20;
    reg_write(REG_DELAY_LIMIT, 32'h0000_01FF);
    reg_check(REG_DELAY_LIMIT, LIMIT_MOST, '1, "DELAY_LIMIT after a write of 511");

    // with no active member the early outlier is held out and the others align
    u_model.hold_out(outlier, 0, FRAMES - 1);
    expect_held[outlier] = 2'd1;
    send_packets(0, 1, NORM, 0);
    send_packets(1, 1, EOS, 1);
    send_packets(2, 1, ADD, 2);

    // member 2 joins 190 words behind both, with its records as late as allowed
    send_packets(1, 2, NORM, 1);
    send_packets(2, 2, EOS, 2);
    record_mode[2] = LATE;
    use_members(32'h7 | 32'd1 << outlier);
    start_group();
    settle_status(20);
    expect_mst(outlier, 2'd1);
    expect_stepping(0, "with an outlier 490 words ahead");
    wait_done(33);
    expect_map(33, '{0, 1});
    expect_toggles(1, "after the first period");
    check_frame_registers();
    expect_interrupts(7'b1000001, 7'h7F, "with an early outlier");
    clear_interrupts();
    newcomers_start();
    wait_done(49);
    expect_map(48, '{0, 1, 2});
    expect_map(49, '{0, 1, 2});
    check_frame_registers();
    expect_toggles(1, "in the period of the join");

    // Member 2 slows down until it lies beyond the default limit. Its bytes are undefined from then on, since
    // the block may measure it beyond the limit at any frame start after the slowdown.
    reg_write(REG_DELAY_LIMIT, 32'd195);
    record_mode[2] = RANDOM;
    rate_next_num[2] = 1000;
    rate_next_den[2] = 1000 * MEMBERS + 250;
    slow_frame = u_model.frame;
    u_model.mark_undefined(2, slow_frame, FRAMES - 1);
    expect_mst(2, ANY);
    expect_held[2] = ANY;
    while (stat_mst[2] !== 1'b1)
      @(posedge core_clk);
    held_frame = u_model.frame;
    $display("%0t member 2 is held out %0d words behind in read frame %0d", $realtime, (next_send[0] - next_send[2]) / 2,
             held_frame);
    if ((next_send[0] - next_send[2]) / 2 < 189)
      fail($sformatf("member 2 was held out %0d words behind", (next_send[0] - next_send[2]) / 2));

    // The limit is raised at once, while member 2 still stands in the map and has not started the next read
    // frame, and its source goes back to the group's rate. It stays held out while it is in the map, is
    // released at the boundary where it leaves and rejoins at the next one (two later in revision B), from the
    // frame start that it has recorded, and never overruns its SRAM.
    rate_next_num[2] = 1000;
    rate_next_den[2] = 1000 * MEMBERS + 50;
    fork watch_release(2); join_none
    reg_write(REG_DELAY_LIMIT, LIMIT_MOST);
    leaving_frame = removal(held_frame + 2);
    back_frame = removal(leaving_frame + 1);
    u_model.leave_map(2, leaving_frame, leaving_frame);
    u_model.join_map(2, back_frame, back_frame);
    u_model.mark_defined(2, back_frame, FRAMES - 1);
    wait_done(back_frame + 1);
    expect_map(back_frame + 1, '{0, 1, 2});
    expect_mst(2, 2'd0);
    expect_held[2] = 2'd0;
    check_frame_registers();
    check_member_status();
    check_interrupts(7'b1000001, 7'h7F);
    newcomers_check();
  endtask

  // SECOND TEST IN A RUN
  // Both resets are asserted and held for the power-up of the test that follows in the same run, the deframer
  // stops, and the bench and the model go back to their state at time 0.
  task automatic quiet_bench();
    core_rst_n = 1'b0;
    presetn = 1'b0;
    deframer_defaults();
    raw_packets = 0;
    raw_record = 0;
    raw_ctrl = IDLE;
    raw_sq = 8'd0;
    raw_bad = 1'b1;
    core_reset_bookkeeping();
    for (int m = 0; m < MEMBERS; m++) begin
      mst_expect[m] = 2'd1;
      expect_failed[m] = 2'd0;
      expect_held[m] = 2'd0;
      expect_confirmed[m] = 2'd1;
      u_model.join_map(m, 0, 0);
      u_model.mark_defined(m, 0, FRAMES - 1);
    end
    u_model.allow_restart(1'b0);
    check_delay = 1'b0;
    latency_members = 0;
    latency_limit = 13;
    latency_worst = -1;
    latency_checked = 0;
    figure_open = 1'b0;
    figure_first = -1;
    figure_last = -1;
    figure_words = 0;
    words_after_hold = 0;
    count_after_hold = 1'b0;
    ready_random = 1'b0;
    ready_percent = 100;
    ready_level = 1'b1;
    mst_reported = 0;
    toggles_model = 0;
    toggles_reported = 1'b0;
    toggles_mark = 0;
    last_word_cycle = -1;
    first_word_cycle = -1;
    pclk_paused = 1'b0;
    @(posedge core_clk);
  endtask

  // COUNTER TESTS
  task automatic send_raw_packets(input int count, input logic [3:0] ctrl, input bit bad);
    raw_ctrl = ctrl;
    raw_bad = bad;
    raw_packets = count;
    while (raw_packets > 0)
      @(posedge core_clk);
    wait_cycles(20);
  endtask

  // The records come one a cycle instead of one a frame, so that 65,535 packets take a millisecond. No shorter
  // stimulus reaches saturation, because every count needs a packet of 16 records and the sideband carries one a cycle.
  task automatic test_counters();
    deadline_ns = $realtime + 1200000.0;
    power_up(100.0);
    wait_cycles(20);
    use_members(32'h11);
    expect_mst(0, ANY);
    expect_failed[4] = ANY;
    reg_write(REG_IRQ_ENABLE, 32'd1 << IRQ_CRC);

    // The APB clock stops for the million cycles of records, since no access is due and its edges only cost run time.
    pclk_paused = 1'b1;
    send_raw_packets(65535, IDLE, 1'b1);
    pclk_paused = 1'b0;
    reg_check(REG_CRC_ERRORS, 32'h0000_FFFF, '1, "CRC_ERRORS after 65,535 bad packets");

    // member 4 is enabled but sends no frame, so it has failed for lack of din_sof
    reg_check(REG_MEMBER_0 + 12'd16, 32'h0001_0000, 32'h0001_0000, "MEMBER_4 after a millisecond without frames");
    send_raw_packets(3, IDLE, 1'b1);
    reg_check(REG_CRC_ERRORS, 32'h0000_FFFF, '1, "CRC_ERRORS past saturation");
    expect_interrupts(7'b0001000, 7'b0011000, "after bad packets");
    check_irq_line(7'h08);

    // clearing writes
    reg_write(REG_CRC_ERRORS, 32'h0000_0000);
    reg_check(REG_CRC_ERRORS, 32'd0, '1, "CRC_ERRORS after a write");
    reg_write(REG_MFI_ERRORS, 32'h0000_0000);
    reg_check(REG_MFI_ERRORS, 32'd0, '1, "MFI_ERRORS after a write");
    clear_interrupts();
    send_raw_packets(2, IDLE, 1'b1);
    reg_check(REG_CRC_ERRORS, 32'd2, '1, "CRC_ERRORS after a clear and two bad packets");

    // a reserved code is a sequence error and no CRC error, and the next good packet is acknowledged
    clear_interrupts();
    send_raw_packets(1, 4'h9, 1'b0);
    expect_interrupts(7'b0010000, 7'b0011000, "after a reserved code");
    expect_toggles(0, "before any change");
    send_raw_packets(1, ADD, 1'b0);
    wait_cycles(toggle_window);
    expect_toggles(1, "after a rejected packet");
    send_raw_packets(1, ADD, 1'b0);
    wait_cycles(toggle_window);
    expect_toggles(0, "after a repeated ADD");
    reg_check(REG_MEMBER_0, {28'd0, ADD}, 32'h0000_FF0F, "MEMBER_0");

    // an SQ of 16 or more breaks the sequence, judged at the next packet's third record
    clear_interrupts();
    raw_sq = 8'd20;
    send_raw_packets(2, NORM, 1'b0);
    wait_cycles(toggle_window);
    expect_toggles(1, "after NORM with SQ 20");
    expect_interrupts(7'b0010000, 7'b0011000, "after NORM with SQ 20");
    reg_check(REG_MEMBER_0, {16'd0, 8'd20, 4'd0, NORM}, 32'h0000_FF0F, "MEMBER_0");
    check_interrupts(7'd0, 7'b0011000, 1'b0);
    far_confirmed_last();
  endtask

  // FAR MEMBERS CONFIRMED LAST
  // After a core reset slots 0, 3 and 4 start level and slots 1 and 2 run 2,200 words ahead of them, past the
  // clamp. The records of each frame go out in one burst, the far members last, so that all five are confirmed
  // within a few cycles and the first measuring scan sees them together, with slot 0 as the reference. Three
  // members lie within the clamp and two beyond it, so slot 0 is no far reference and must never report FAIL,
  // and slots 1 and 2 are held out.
  task automatic far_confirmed_last();
    int lag_words [5] = '{0, -2200, -2203, 10, 20};
    int order [5] = '{0, 3, 4, 1, 2};
    int pulses;
    bit due;
    deadline_ns = $realtime + 60000.0;
    pulses = core_pulses + 1;
    core_reset_pulse(0.0, 100.0);
    wait_core_pulses(pulses);
    wait_cycles(20);
    use_members(32'h1F);
    for (int m = 0; m < 5; m++) begin
      full_rate(m);
      lag[m] = 2 * lag_words[m];
      first_frame[m] = 15;
      record_mode[m] = HELD;
      expect_failed[m] = 2'd0;
      expect_confirmed[m] = ANY;
      expect_held[m] = ANY;
    end
    clear_interrupts();
    start_group();

    // once confirmed, the members level with the reference stay OK
    for (int i = 0; i < 3; i++)
      fork
        automatic int m = order[i];
        begin
          while (stat_mst[m] !== 1'b0)
            @(posedge core_clk);
          expect_mst(m, 2'd0);
        end
      join_none
    for (int k = 0; k < 3; k++) begin
      do begin
        @(posedge core_clk);
        due = 1'b1;
        for (int m = 0; m < 5; m++)
          due &= record_due[m] && record_time[m] > cycle + 20;
      end while (!due);
      for (int i = 0; i < 5; i++)
        record_time[order[i]] = cycle + 2 + i;
      while (record_due[2])
        @(posedge core_clk);
    end
    wait_cycles(1000);
    for (int m = 0; m < 5; m++)
      expect_mst(m, m == 1 || m == 2 ? 2'd1 : 2'd0);
    reg_check(REG_MEMBER_0 + 12'd4, 32'h0002_0000, 32'h0002_0000, "MEMBER_1 2,200 words ahead");
    reg_check(REG_MEMBER_0, 32'h0000_0000, 32'h0002_0000, "MEMBER_0 level with slots 3 and 4");
    wait_cycles(2000);
    expect_interrupts(7'b0000001, 7'b0000011, "with far members confirmed last");
  endtask

  // REVIEW CASES
  task automatic wait_done_by(input int f, input longint last_cycle, output bit done);
    while (u_model.last_done < f && cycle < last_cycle)
      @(posedge core_clk);
    done = u_model.last_done >= f;
    if (!done)
      fail($sformatf("read frame %0d was not done by cycle %0d", f, last_cycle));
  endtask

  // After a loss of alignment the scoreboard would report every later word, so the run ends at the first one seen.
  task automatic loss_of_alignment_ends_run(input string when);
    logic [31:0] status;
    reg_read(REG_IRQ_STATUS, status);
    if (status[IRQ_LOA]) begin
      fail($sformatf("loss of alignment %s, IRQ_STATUS %h", when, status));
      finish_run();
    end
  endtask

  // TWO NEWCOMERS ON EITHER SIDE
  // Two members ask to join in one packet period, one 150 words ahead of the running group and one 150 words
  // behind it. Each lies within the limit of the group alone, but together they span 300 words.
  int newcomer_early = 3;
  int newcomer_late  = 4;

  // Both start at frame 47 and join with the packets of frames 48 to 63. The early one sends its records late in
  // each frame, so that it is confirmed only after read frame 48 has started and is never judged against the
  // member that joins there.
  task automatic newcomers_start();
    send_packets(newcomer_early, 3, NORM, 3);
    send_packets(newcomer_late, 3, EOS, 4);
    record_mode[newcomer_early] = LATE;
    u_model.join_map(newcomer_early, 48 + SWAP_DELAY, FRAMES);
    u_model.join_map(newcomer_late, 48 + SWAP_DELAY, FRAMES);
    next_token[newcomer_early] += 300;
    next_token[newcomer_late] -= 300;
    first_frame[newcomer_early] = 47;
    first_frame[newcomer_late] = 47;
    while (next_send[newcomer_early] < 47 * BEATS - 200)
      @(posedge core_clk);
    expect_mst(newcomer_early, ANY);
    expect_mst(newcomer_late, ANY);
    reg_write(REG_MEMBER_EN, member_enabled | 32'd1 << newcomer_early | 32'd1 << newcomer_late);
  endtask

  // At most one of them may join at frame 64, and the other is then held out.
  task automatic newcomers_check();
    int joined;
    int kept;
    int range;
    int join_frame;
    bit done;
    longint last_cycle;
    join_frame = 48 + SWAP_DELAY;
    clear_interrupts();
    last_cycle = cycle + 12 * BEATS * 12;
    while (u_model.frame < join_frame && cycle < last_cycle)
      if (u_model.last_done >= join_frame - 1)
        loss_of_alignment_ends_run($sformatf("after two members asked to join at read frame %0d", join_frame));
      else
        @(posedge core_clk);
    if (u_model.frame < join_frame) begin
      fail($sformatf("read frame %0d never started after two members asked to join", join_frame));
      return;
    end

    joined = 0;
    kept = -1;
    range = (next_send[newcomer_early] - next_send[newcomer_late]) / 2;
    for (int i = 0; i < 2; i++) begin
      int m;
      m = i == 0 ? newcomer_early : newcomer_late;
      if (u_model.active_mask(join_frame) & (1 << m)) begin
        joined++;
        kept = m;
      end else
        u_model.hold_out(m, join_frame + 1, FRAMES - 1);
    end
    $display("%0t read frame %0d took %0d of the two newcomers, %0d words apart", $realtime, join_frame, joined, range);
    if (joined == 2)
      fail($sformatf("both newcomers joined at read frame %0d, %0d words apart", join_frame, range));
    else if (joined == 0)
      fail($sformatf("neither newcomer joined at read frame %0d", join_frame));

    wait_done_by(join_frame + 1, cycle + 3 * BEATS * 12, done);
    loss_of_alignment_ends_run($sformatf("in read frames %0d and %0d", join_frame, join_frame + 1));
    if (joined == 1) begin
      expect_mst(kept, 2'd0);
      expect_mst(kept == newcomer_early ? newcomer_late : newcomer_early, 2'd1);
      wait_cycles(2);
    end
  endtask

  // SILENT TRACKED MEMBERS
  // A member outside the map, but enabled, confirmed and not held out, stops after some beats of a frame and sends
  // no record of it. The next read frame may wait for that record at most as long as the limit, counted from the
  // earliest active member, since that is what the SRAM depth covers.
  task automatic silent_member(input int m, input int beats, output longint silent_at);
    int f;
    int limit;
    int worst;
    int earliest;
    logic [31:0] data;
    reg_read(REG_DELAY_LIMIT, data);
    limit = int'(data[8:0]);
    record_mode[m] = HELD;
    f = next_send[m] / BEATS + 2;
    while (next_send[m] < (f - 1) * BEATS + beats)
      @(posedge core_clk);
    first_frame[m] = 2 * FRAMES;
    record_due[m] = 1'b0;
    silent_at = cycle;
    expect_mst(m, ANY);
    expect_failed[m] = ANY;
    expect_held[m] = ANY;
    expect_confirmed[m] = ANY;
    $display("%0t member %0d is silent after %0d beats of frame %0d", $realtime, m, next_send[m] - (f - 1) * BEATS, f - 1);

    while ((u_model.frame < f || !u_model.in_frame) && cycle < silent_at + 3 * BEATS * 12)
      if (u_model.last_done >= f - 1)
        loss_of_alignment_ends_run($sformatf("while read frame %0d waited for a silent member", f));
      else
        @(posedge core_clk);
    if (u_model.frame < f) begin
      fail($sformatf("read frame %0d had not started %0d cycles after member %0d went silent", f, cycle - silent_at, m));
      return;
    end

    // words of frame f that the active members have written when its first word leaves
    worst = -1;
    earliest = -1;
    for (int a = 0; a < MEMBERS; a++)
      if ((u_model.active_mask(f) >> a) & 1 && (next_send[a] - f * BEATS) / 2 > worst) begin
        worst = (next_send[a] - f * BEATS) / 2;
        earliest = a;
      end
    $display("%0t read frame %0d started %0d cycles after member %0d went silent, with %0d words of it from member %0d",
             $realtime, f, cycle - silent_at, m, worst, earliest);
    if (worst > limit + 2)
      fail($sformatf("read frame %0d started only when member %0d had written %0d words of it, with a limit of %0d",
                     f, earliest, worst, limit));
  endtask

  // One member stops just before its record, late in the frame, and the other right after its first beat. The
  // din_sof time-out then fails both.
  task automatic silent_members(input int late_stop, input int early_stop);
    longint late_at;
    longint early_at;
    clear_interrupts();
    expect_mst(late_stop, ANY);
    silent_member(late_stop, 940, late_at);
    silent_member(early_stop, 1, early_at);
    while (cycle < early_at + 16384 + 100)
      @(posedge core_clk);
    expect_mst(late_stop, 2'd1);
    expect_mst(early_stop, 2'd1);
    loss_of_alignment_ends_run("after two members went silent");
  endtask

  // PAYLOAD BEHIND A LARGER IDLE WINDOW
  // After a core reset every member is IDLE, and alignment runs long before the first packet. Slots 0 to 2 carry
  // NORM, NORM and EOS within 20 words, while slots 3 to 6 run 250 to 260 words behind them and form the larger
  // window. Slot 5 among them sends FIXED and the others stay IDLE. Once the packets are accepted the group must
  // still start with slots 0 to 2.
  function automatic bit first_word_of(input int f, input logic [127:0] data);
    for (int j = 0; j < 16; j++)
      if (data[127 - 8 * j -: 8] !== beat_data(j % 3, f, 0)[127 - 8 * (j / 3) -: 8])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic payload_window();
    // One lag for each of the twelve slots of the derivative. The list had eleven, and slot 11 then read past
    // its end and took a value from the random start: from one start it ran 176 frames ahead of the others.
    int lag_words [12] = '{0, 10, 20, 250, 253, 257, 260, 3, 7, 13, 17, 23};
    int f;
    bit done;
    logic [31:0] data;
    deadline_ns = $realtime + 400000.0;
    reg_write(REG_DELAY_LIMIT, 32'h0000_00C3);
    for (int m = 0; m < MEMBERS; m++) begin
      full_rate(m);
      lag[m] = 2 * lag_words[m];
    end
    send_packets(0, 1, NORM, 0);
    send_packets(1, 1, NORM, 1);
    send_packets(2, 1, EOS, 2);
    send_packets(5, 1, FIXED, 3);
    // Slots 3 to 6 lie beyond the limit from slots 0 to 2 and stay held out, so their late packets change nothing.
    for (int m = 0; m < 7; m++)
      u_model.hold_out(m, 0, FRAMES - 1);

    // The first word is held until the bench knows which frame it starts.
    ready_level = 1'b0;
    use_members(32'h7F);
    for (int m = 7; m < MEMBERS; m++)
      first_frame[m] = 30;
    start_group();
    while (!(dout_valid && dout_sof) && next_send[0] < 37 * BEATS)
      @(posedge core_clk);
    if (!(dout_valid && dout_sof)) begin
      reg_read(REG_STATUS, data);
      fail($sformatf("slots 0 to 2 carry payload since frame 32, but no read frame had members by frame 36 (STATUS %h)", data));
      for (int m = 0; m < 7; m++) begin
        reg_read(REG_MEMBER_0 + 12'(4 * m), data);
        $display("MEMBER_%0d reads %h", m, data);
      end
      ready_level = 1'b1;
      return;
    end
    f = 16;
    while (f < 48 && !first_word_of(f, dout_data))
      f++;
    if (f == 48) begin
      fail($sformatf("the first word %h is no frame of slots 0 to 2", dout_data));
      ready_level = 1'b1;
      return;
    end
    $display("%0t the group of slots 0 to 2 starts with read frame %0d", $realtime, f);
    for (int m = 0; m < 3; m++)
      u_model.join_map(m, f, f);
    ready_level = 1'b1;
    for (int m = 7; m < MEMBERS; m++)
      expect_mst(m, ANY);
    reg_write(REG_MEMBER_EN, 32'h7FF);
    wait_done_by(f, cycle + 2 * BEATS * 12, done);
    for (int m = 0; m < 3; m++)
      expect_mst(m, 2'd0);
    wait_cycles(2);
    fixed_alone();
  endtask

  // FIXED MEMBER ALONE BESIDE A LARGER IDLE WINDOW
  // Slots 7 to 10 send IDLE level with slots 0 to 2 and join the candidates once the group runs. Slots 0 to 3 are
  // then disabled, which leaves slot 5 the only member with a payload CTRL, and no member active. Its window of
  // three members must win over the four IDLE members 250 words ahead, so slot 5 rejoins with its FIXED packet
  // and the others are held out.
  task automatic fixed_alone();
    int d;
    int f;
    int leaving;
    bit done;
    longint last_cycle;
    logic [31:0] member_5;
    while (stat_mst[10:7] !== 4'b0000)
      @(posedge core_clk);
    d = u_model.frame + 1;
    leaving = removal(d + 2);
    wait_inside(d, 10);
    for (int m = 0; m < 4; m++) begin
      expect_mst(m, ANY);
      if (m < 3) begin
        u_model.mark_undefined(m, d, leaving - 1);
        u_model.leave_map(m, leaving, leaving);
      end
    end
    for (int m = 7; m < MEMBERS; m++)
      expect_mst(m, ANY);
    expect_mst(5, ANY);
    u_model.join_map(5, leaving, leaving + 3);
    reg_write(REG_MEMBER_EN, 32'h7F0);

    // The model reads MEMBER_EN as presence in the map, so it keeps slots 0 to 2 until leave_map takes them out.
    member_enabled[2:0] = 3'b111;
    $display("%0t slots 0 to 3 disabled in read frame %0d, slot 5 alone carries FIXED", $realtime, d);
    wait_done_by(leaving - 1, cycle + 4 * BEATS * 12, done);
    member_enabled[2:0] = 3'b000;
    last_cycle = cycle + 5 * BEATS * 12;
    while (!((u_model.active_mask(u_model.frame) >> 5) & 1) && cycle < last_cycle)
      @(posedge core_clk);
    if (!((u_model.active_mask(u_model.frame) >> 5) & 1)) begin
      reg_read(REG_MEMBER_0 + 12'd20, member_5);
      fail($sformatf("slot 5 carries FIXED alone, but no read frame took it by cycle %0d (MEMBER_5 %h)", cycle, member_5));
      return;
    end
    f = u_model.frame;
    $display("%0t slot 5 rejoins alone at read frame %0d", $realtime, f);
    while (u_model.word < 64)
      @(posedge core_clk);
    expect_mst(5, 2'd0);
    for (int m = 7; m < MEMBERS; m++)
      expect_mst(m, 2'd1);
    for (int m = 0; m < 4; m++)
      expect_mst(m, 2'd1);
    wait_cycles(2);
  endtask

  // WIDE WINDOW ACROSS A MAP CHANGE
  // dout_ready is low from about 500 cycles before the end of read frame f - 1 until the latest member of frame f
  // has written its first word. The backlog then runs the last decisions of frame f - 1 and the first of frame f
  // back to back while X changes into or out of 1 or 2, and the scoreboard checks the words on either side.
  task automatic backlog_across(input int f, input int old_latest, input int new_latest);
    longint low_at;
    longint high_at;
    longint last_old;
    while (next_send[old_latest] < f * BEATS - 46)
      @(posedge core_clk);
    ready_level = 1'b0;
    low_at = cycle;
    while (next_send[new_latest] < f * BEATS + 6)
      @(posedge core_clk);
    ready_level = 1'b1;
    high_at = cycle;
    if (u_model.last_done >= f - 1)
      fail($sformatf("stimulus: read frame %0d was done before dout_ready rose", f - 1));
    while (u_model.last_done < f - 1)
      @(posedge core_clk);
    last_old = cycle;
    while (u_model.frame < f)
      @(posedge core_clk);
    $display("%0t dout_ready low for %0d cycles, last word of read frame %0d %0d cycles after it rose, first of %0d %0d later",
             $realtime, high_at - low_at, f - 1, last_old - high_at, f, cycle - last_old);
  endtask

  // RECOVERY BEFORE THE SCHEDULED REMOVAL
  // Member m leads the read side by about 190 words. Its record of frame f, late in that frame, carries sb_defect,
  // and its next records come right after the first beats of their frames. If two clean records recover it, it
  // recovers at the record of f + 2, before read frame f + 2 starts, where its removal is due in revision A
  // (f + 3 in revision B). The interface, section Membership and the lane map, keeps a member in the map when its
  // recovering record comes 32 or more cycles before the last word of the frame before the removal frame. This
  // task judges by stat_mst instead, which is looser: the member must not be in the map of the removal frame while
  // it reports FAIL, and must not leave there if it reported OK more than 32 cycles before that frame started.
  // A member that stays has its bytes valid from the removal frame on.
  task automatic recovery_before_removal(input int m);
    int f;
    bit kept;
    bit done;
    longint last_cycle;
    longint failed_at;
    longint ok_at;
    int leaving;
    f = next_send[m] / BEATS + 1;
    leaving = removal(f + 2);
    defect[m][f] = 1'b1;
    record_mode[m] = LATE;
    u_model.mark_undefined(m, f, leaving - 1);
    u_model.leave_map(m, leaving, FRAMES);
    expect_mst(m, ANY);
    expect_failed[m] = ANY;
    expect_confirmed[m] = ANY;
    while (next_send[m] <= f * BEATS)
      @(posedge core_clk);
    record_mode[m] = AT_BEAT;
    record_beat[m] = 2;

    // stat_mst until the removal frame starts
    failed_at = -1;
    ok_at = -1;
    last_cycle = cycle + 4 * BEATS * 14;
    while (u_model.frame < leaving && cycle < last_cycle) begin
      @(posedge core_clk);
      if (stat_mst[m] === 1'b1 && failed_at < 0)
        failed_at = cycle;
      if (stat_mst[m] === 1'b0 && failed_at >= 0 && ok_at < 0)
        ok_at = cycle;
    end
    if (u_model.frame < leaving) begin
      fail($sformatf("read frame %0d never started", leaving));
      return;
    end
    kept = (u_model.active_mask(leaving) >> m) & 1;
    $display("%0t member %0d failed at cycle %0d and %s; read frame %0d started at cycle %0d %s it", $realtime, m,
             failed_at, ok_at < 0 ? "still reports FAIL" : $sformatf("reported OK again at cycle %0d", ok_at), leaving,
             cycle, kept ? "with" : "without");
    if (failed_at < 0)
      fail($sformatf("member %0d never reported FAIL after its defect record of frame %0d", m, f));
    else if (kept && ok_at < 0)
      fail($sformatf("member %0d is in the map of read frame %0d but reports FAIL", m, leaving));
    else if (!kept && ok_at >= 0 && ok_at < cycle - 32)
      fail($sformatf("member %0d left the map at read frame %0d, but had reported OK since %0d cycles before", m, leaving,
                     cycle - ok_at));
    if (kept)
      u_model.join_map(m, leaving + 1, leaving + 1);

    // Recovered by the end of frame f + 2 either way, since the record of f + 3 comes early as well.
    while (next_send[m] <= (f + 3) * BEATS)
      @(posedge core_clk);
    record_mode[m] = LATE;
    wait_done_by(f + 2, cycle + BEATS * 14, done);
    expect_mst(m, 2'd0);
    wait_cycles(2);
  endtask

  // TWO FAILURES BEFORE A PACKET FRAME
  // Member first fails in read frame p - 4 with nothing else waiting, and revision B holds its removal
  // through p - 2. Member second fails in that held frame, and its removal is named for p, whose MFI bits
  // 3:0 are 0 although no packet changes the map there. Revision B must load both removals at p - 1 with
  // the held change. Revision A takes first out at p - 2 and second at p.
  task automatic failures_before_packet_frame(input int first, input int second, input int p);
    int first_leaves;
    int second_leaves;
    bit done;
    deadline_ns = $realtime + real'(p + 3 - u_model.frame) * BEATS * 13.0 * period_ns;
    first_leaves = removal(p - 2);
    second_leaves = SWAP_DELAY == 16 ? p : p - 1;
    clear_interrupts();
    u_model.leave_map(first, first_leaves, first_leaves);
    u_model.mark_undefined(first, p - 4, first_leaves - 1);
    defect_in(first, p - 4);
    u_model.leave_map(second, second_leaves, second_leaves);
    u_model.mark_undefined(second, p - 2, second_leaves - 1);
    defect_in(second, p - 2);
    wait_done_by(p + 1, cycle + 5 * BEATS * MEMBERS, done);
    loss_of_alignment_ends_run($sformatf("after members %0d and %0d failed", first, second));
    for (int f = p - 3; f <= p + 1; f++)
      $display("read frame %0d: member %0d %s, member %0d %s", f, first, (u_model.active_mask(f) >> first) & 1 ? "in" : "out",
               second, (u_model.active_mask(f) >> second) & 1 ? "in" : "out");
    check_interrupts(7'b0100000, 7'b0100011);
  endtask

  // RECOVERY AND RELEASE BEFORE THE REMOVAL
  // Every member failed in the stall of read frame stalled and leaves the map at the second boundary after
  // it, or the third in revision B. A member that recovers before its removal frame starts may stay in the
  // map, but its unread words must never raise LOA. Revision B keeps the members a frame longer, so some of
  // them recover in time.
  task automatic recovery_after_stall(input int stalled, input int skipped);
    int recovered_in [MEMBERS];
    int early;
    int leaving;
    longint last_cycle;
    logic [31:0] status;
    leaving = removal(stalled + 2);
    for (int m = 0; m < MEMBERS; m++)
      recovered_in[m] = -1;
    last_cycle = cycle + 6 * BEATS * MEMBERS;
    while (u_model.frame < leaving + 1 && cycle < last_cycle) begin
      @(posedge core_clk);
      for (int m = 0; m < MEMBERS; m++)
        if (m != skipped && recovered_in[m] < 0 && stat_mst[m] === 1'b0)
          recovered_in[m] = u_model.in_frame ? u_model.frame : u_model.frame + 1;
    end
    early = 0;
    for (int m = 0; m < MEMBERS; m++)
      if (m != skipped && recovered_in[m] >= 0 && recovered_in[m] < leaving) begin
        early++;
        $display("%0t member %0d recovered in read frame %0d, before its removal at %0d", $realtime, m, recovered_in[m],
                 leaving);
      end
    if (early == 0 && SWAP_DELAY > 16)
      fail($sformatf("stimulus: no member recovered before its removal at read frame %0d", leaving));
    reg_read(REG_IRQ_STATUS, status);
    if (status[IRQ_LOA])
      fail($sformatf("loss of alignment after %0d members recovered before their removal at read frame %0d", early,
                     leaving));
  endtask

  // A lower limit holds out member m in read frame r, and the limit goes back up at once. The member starts
  // every frame after the others, so its frame start is never on record at a boundary while it is in the map.
  // It stays held out until it leaves at its removal frame, is released there and rejoins at the next
  // boundary with no packet. Nothing may raise LOA.
  task automatic release_before_removal(input int m, input int latest, input logic [31:0] limit);
    int r;
    int leave;
    int back;
    bit done;
    deadline_ns = $realtime + 7.0 * BEATS * 13.0 * period_ns;
    lower_limit(m, latest, limit);
    r = u_model.frame;
    fork watch_release(m); join_none
    reg_write(REG_DELAY_LIMIT, 32'd195);
    leave = removal(r + 2);
    back = removal(leave + 1);
    expect_mst(m, ANY);
    expect_held[m] = ANY;
    u_model.leave_map(m, leave, leave);
    u_model.join_map(m, back, back);
    u_model.mark_defined(m, back, FRAMES - 1);
    $display("%0t member %0d held out in read frame %0d and the limit raised again", $realtime, m, r);
    wait_done_by(back, cycle + longint'(back - r + 1) * BEATS * MEMBERS + 2000, done);
    loss_of_alignment_ends_run($sformatf("after member %0d was released before its removal", m));
    for (int f = r; f <= back; f++)
      $display("read frame %0d: member %0d %s", f, m, (u_model.active_mask(f) >> m) & 1 ? "in" : "out");
    expect_mst(m, 2'd0);
    expect_held[m] = 2'd0;
    check_frame_registers();
    check_interrupts(7'b0000001, 7'b0000011);
  endtask

  // MEMBER DISABLED IN MID FRAME
  // MEMBER_EN clears one member of the group halfway through read frame f. It leaves the map as a failed
  // member does, and until then the stream must go on with its bytes undefined and every other member's
  // bytes correct. A slice that kept waiting for the member's ignored beats would stall the stream once its
  // buffered words ran out, about 2,200 cycles later, and the others would then raise LOA.
  task automatic disabled_in_frame(input int m);
    int f;
    int leaving;
    bit done;
    deadline_ns = $realtime + 6.0 * BEATS * 13.0 * period_ns;
    f = u_model.frame + 1;
    leaving = removal(f + 2);
    wait_inside(f, 50);
    u_model.mark_undefined(m, f, leaving - 1);
    u_model.leave_map(m, leaving, leaving);
    expect_mst(m, ANY);
    expect_failed[m] = ANY;
    expect_held[m] = ANY;
    expect_confirmed[m] = ANY;
    clear_interrupts();
    reg_write(REG_MEMBER_EN, member_enabled & ~(32'd1 << m));

    // The model reads MEMBER_EN as presence in the map, so it keeps the member until leave_map takes it out.
    member_enabled[m] = 1'b1;
    $display("%0t member %0d disabled in read frame %0d, expected to leave at %0d", $realtime, m, f, leaving);
    wait_done_by(leaving, cycle + longint'(leaving - f + 1) * BEATS * MEMBERS + 2000, done);
    loss_of_alignment_ends_run($sformatf("after member %0d was disabled in read frame %0d", m, f));
    member_enabled[m] = 1'b0;
    expect_mst(m, 2'd1);
    $display("%0t read frame %0d done with member %0d %s the map", $realtime, leaving, m,
             (u_model.active_mask(leaving) >> m) & 1 ? "in" : "out of");
    check_frame_registers();
    check_interrupts(7'd0, 7'b0100011);
  endtask

  // FAILURE AT THE END OF A HELD FRAME
  // Member first fails in read frame r - 2, and revision B holds its removal through r. Member second fails
  // by a defect record sent a few cycles before the decision that ends r, timed from the first words of
  // frames r - 1 and r, since every member sends at a fixed rate. The documents give no window for a
  // failure this close to a boundary, so second may leave from the frame after the held change up to r + 3.
  task automatic failure_at_held_boundary(input int first, input int second);
    int r;
    int g;
    int earliest;
    int left;
    bit done;
    longint previous_start;
    longint held_start;
    longint predicted;
    deadline_ns = $realtime + 9.0 * BEATS * 13.0 * period_ns;
    r = u_model.frame + 3;
    earliest = SWAP_DELAY == 16 ? r + 2 : r + 1;
    clear_interrupts();
    u_model.leave_map(first, removal(r), removal(r));
    u_model.mark_undefined(first, r - 2, removal(r) - 1);
    u_model.leave_map(second, earliest, r + 3);
    u_model.mark_undefined(second, r, r + 2);
    defect_in(first, r - 2);

    while (u_model.frame < r - 1)
      @(posedge core_clk);
    previous_start = cycle;
    while (u_model.frame < r)
      @(posedge core_clk);
    held_start = cycle;
    predicted = 2 * held_start - previous_start;

    // the defect record goes out 10 cycles before the first word of r + 1 is expected
    g = (next_send[second] + int'((predicted - cycle) / MEMBERS)) / BEATS;
    record_mode[second] = HELD;
    defect[second][g] = 1'b1;
    expect_mst(second, ANY);
    expect_failed[second] = ANY;
    expect_confirmed[second] = ANY;
    while (!(record_due[second] && record_frame[second] == g))
      @(posedge core_clk);
    record_time[second] = predicted - 10;
    while (record_due[second])
      @(posedge core_clk);
    record_mode[second] = RANDOM;
    while (u_model.frame < r + 1)
      @(posedge core_clk);
    $display("%0t defect record of member %0d at cycle %0d, first word of read frame %0d at %0d (predicted %0d)", $realtime,
             second, record_sent[second], r + 1, cycle, predicted);
    wait_done_by(r + 3, cycle + 3 * BEATS * MEMBERS + 2000, done);
    loss_of_alignment_ends_run($sformatf("after member %0d failed at the end of read frame %0d", second, r));
    left = r;
    while (left <= r + 3 && (u_model.active_mask(left) >> second) & 1)
      left++;
    $display("member %0d left at read frame %0d (r = %0d), member %0d at %0d", second, left, r, first,
             (u_model.active_mask(removal(r)) >> first) & 1 ? -1 : removal(r));
    check_interrupts(7'b0100000, 7'b0100011);
  endtask

  // RELEASE TIMING
  // A held-out member is released in the first scan pair of a read frame, and stat_mst must show it within
  // the first 32 cycles of that frame. With dout_ready high the frame begins at the ports with its first word,
  // which leaves about 6 cycles after the boundary, so a release can show a few cycles before that word.
  task automatic watch_release(input int m);
    longint released_at;
    longint first_word;
    int offset;
    while (stat_mst[m] !== 1'b1)
      @(posedge core_clk);
    while (stat_mst[m] !== 1'b0)
      @(posedge core_clk);
    released_at = cycle;
    first_word = first_word_cycle;
    repeat (16) begin
      if (first_word_cycle != first_word)
        break;
      @(posedge core_clk);
    end
    if (first_word_cycle != first_word && first_word_cycle >= released_at)
      first_word = first_word_cycle;
    offset = int'(released_at - first_word);
    $display("%0t member %0d released %0d cycles after the first word of read frame %0d (X = %0d, scan of %0d cycles)",
             $realtime, m, offset, u_model.frame, u_model.count_of(u_model.frame), MEMBERS + 1);
    if (offset > 32)
      fail($sformatf("member %0d was released %0d cycles into a read frame", m, offset));
  endtask

  // SUSTAINED BACK-PRESSURE
  // At line rate the stream carries X x 9.995 Gb/s of the 128 Gb/s that the output takes, so dout_ready must
  // be high in at least X x 9.995 / 128 of the cycles over the long run. It is held low for the first cycles of
  // every 1,000, so that its share lies just above that bound, for the given number of read frames.
  task automatic sustained_ready(input int frames);
    int x;
    int first;
    int high_per_mille;
    longint cycles;
    longint high;
    x = u_model.count_of(u_model.frame);
    high_per_mille = (x * 9995 + 127) / 128;
    first = u_model.frame + 1;
    cycles = 0;
    high = 0;
    while (u_model.last_done < first + frames - 1) begin
      ready_level = (cycle % 1000) >= 1000 - high_per_mille;
      @(posedge core_clk);
      cycles++;
      high += dout_ready;
    end
    ready_level = 1'b1;
    $display("%0t dout_ready high in %0d of %0d cycles (%0.2f%%) to the end of read frame %0d at X = %0d, bound %0.2f%%",
             $realtime, high, cycles, 100.0 * real'(high) / real'(cycles), first + frames - 1, x, real'(x) * 999.5 / 128.0);
    if (real'(high) * 128.0 < real'(cycles * x) * 9.995)
      fail("stimulus: dout_ready was high in fewer cycles than the stream needs");
    expect_interrupts(7'd0, 7'b0000010, "after sustained back-pressure");
  endtask

  // EVENTS AGAINST THE SCAN
  // The alignment unit scans one member slot a cycle, in pairs of 2 x (MEMBERS + 1) cycles, and starts the pair
  // again in the cycle of the decision that starts a read frame. The cases below count their offsets in the pair
  // from a point that lies a fixed number of cycles from that restart, and meet every offset.
  localparam int PAIR      = 2 * (MEMBERS + 1);
  localparam int NEWCOMERS = MEMBERS - 2;      // slots 0 to MEMBERS - 3
  localparam int STEADY    = MEMBERS - 2;      // the group, FIXED from the first packet
  localparam int OUTSIDER  = MEMBERS - 1;      // stays IDLE
  localparam int SPACING   = 500;              // cycles between rises, over a window round of MEMBERS pairs
  localparam logic [31:0] NEWCOMER_SLOTS = (32'd1 << NEWCOMERS) - 1;

  localparam int FROM_RESET = 0;              // the scan runs freely until the block first aligns
  localparam int FROM_DATA  = 1;              // beat 1 of the steady member's frame, which starts a frame at X = 0
  localparam int FROM_WORD  = 2;              // first word of the read frame at the ports
  localparam int SETTLE     = 48;             // cycles after beat 1 in which the restart may still be due

  longint      scan_origin = 0;                // cycle in which the core reset ended
  int          origin_kind = FROM_RESET;
  bit          watch_outsider = 1'b0;
  longint      outsider_released = -1;         // first cycle with the outsider OK while it was watched
  logic [31:0] shift_enabled = '0;             // MEMBER_EN as the case wants it
  logic [31:0] shift_leaving = '0;             // disabled, but still in the map

  function automatic longint pair_origin();
    case (origin_kind)
      FROM_DATA: return beat1_cycle[STEADY];
      FROM_WORD: return first_word_cycle;
      default:   return scan_origin;
    endcase
  endfunction

  function automatic int pair_offset(input longint at);
    return int'((at - pair_origin()) % PAIR);
  endfunction

  always @(posedge core_clk)
    if (watch_outsider && stat_mst[OUTSIDER] === 1'b0 && outsider_released < 0)
      outsider_released = cycle;

  // lead over the group in words
  function automatic int shift_lead(input int m);
    return m == STEADY ? 0 : m == OUTSIDER ? -160 : 60 + 12 * m;
  endfunction

  // The model reads MEMBER_EN as presence in the map, so members on their way out stay enabled for it.
  task automatic write_members(input logic [31:0] mask);
    shift_enabled = mask;
    reg_write(REG_MEMBER_EN, mask);
    member_enabled |= shift_leaving[MEMBERS-1:0];
  endtask

  // cycle of the first word of read frame f, once f has begun and no later frame has
  task automatic frame_begun(input int f, output longint at);
    while (u_model.frame < f)
      @(posedge core_clk);
    @(posedge core_clk);
    at = first_word_cycle;
    if (u_model.frame != f)
      fail($sformatf("stimulus: read frame %0d began while the case waited for frame %0d", u_model.frame, f));
  endtask

  // Holds the record of the frame after f, once the record of f is out.
  task automatic hold_next_record(input int m, input int f);
    while (!record_out(m, f))
      @(posedge core_clk);
    record_mode[m] = HELD;
  endtask

  // Sends the held record of member m in the first cycle from 'from' on that lies 'offset' cycles after the
  // member's own slot in the pair, and returns the offset at which it went out, or -1 when it went out so soon
  // after beat 1 of the steady member that the restart may still have been due. The record waits for a few beats
  // of its frame, because a position sampled in the first cycles after din_sof is not yet valid and the member
  // would not be judged in that pair.
  task automatic record_at_offset(input int m, input longint from, input int offset, output int sent);
    longint at;
    while (!record_due[m] || next_send[m] < record_frame[m] * BEATS + 4 || cycle + 2 < from)
      @(posedge core_clk);
    at = cycle + 2;
    at += (offset + m - pair_offset(at) + 2 * PAIR) % PAIR;
    record_time[m] = at;
    while (record_due[m])
      @(posedge core_clk);
    record_mode[m] = AT_BEAT;
    if (origin_kind == FROM_DATA && record_sent[m] - pair_origin() < SETTLE)
      sent = -1;
    else
      sent = (pair_offset(record_sent[m]) - m + PAIR) % PAIR;
  endtask

  // CANDIDATES RISING AGAINST THE SCAN
  // With no active member the newcomers are confirmed one at a time in slot order, each 12 words ahead of the one
  // before and all within the limit of the group. Each confirming record is placed so that the newcomer becomes a
  // candidate at a chosen offset from its own slot, until every offset of the pair was met. A newcomer that the
  // judging scan meets in the cycle in which it rises must still wait for the window round on the new set of
  // candidates, so nobody may be held out, and DELAY stays clear.
  // The first wave runs before the block aligns, against the free scan. Once it is aligned, the read frames step
  // with no member in the map, and each starts when the steady member, the latest one tracked, has written its
  // first word, a fixed number of cycles after its beat 1. The later waves count from that beat.
  localparam int WAVES = 5;

  task automatic rises_against_scan();
    bit     met [PAIR];
    int     left;
    int     sent;
    int     first;                             // frame of the first records of a wave
    bit     more;
    longint earliest;
    foreach (met[d])
      met[d] = 1'b0;
    left = PAIR;

    // the group is confirmed first, early in frame 1
    first = 0;
    for (int m = 0; m < NEWCOMERS; m++)
      hold_next_record(m, first);
    while (!record_out(STEADY, 1))
      @(posedge core_clk);
    record_mode[STEADY] = RANDOM;
    earliest = record_sent[STEADY] + SPACING;
    wait_cycles(40);
    expect_mst(STEADY, 2'd0);

    for (int wave = 0; wave < WAVES; wave++) begin
      if (wave > 0)
        for (int m = 0; m < NEWCOMERS; m++)
          hold_next_record(m, first);

      // rises
      for (int m = 0; m < NEWCOMERS; m++) begin
        int d;
        d = 0;
        while (d < PAIR - 1 && met[d])
          d++;
        expect_mst(m, ANY);
        record_at_offset(m, earliest, d, sent);
        if (sent >= 0 && !met[sent]) begin
          left--;
          met[sent] = 1'b1;
        end
        earliest = record_sent[m] + SPACING;
        wait_cycles(40);
        if (stat_mst[m] !== 1'b0)
          fail($sformatf("newcomer %0d, confirmed %0d cycles after its slot in the pair, is held out", m, sent));
        expect_mst(m, 2'd0);
      end
      while (cycle < earliest)
        @(posedge core_clk);
      $display("%0t wave %0d of rises done, %0d of %0d offsets met %s", $realtime, wave, PAIR - left, PAIR,
               wave == 0 ? "from the core reset" : "from the read frame start");
      expect_interrupts(7'd0, 7'b0000001, $sformatf("after wave %0d of rises", wave));
      if (wave == 0) begin
        foreach (met[d])
          met[d] = 1'b0;
        left = PAIR;
        origin_kind = FROM_DATA;
      end
      more = left > 0 && wave < WAVES - 1;

      // all newcomers out, and back for the next wave
      for (int m = 0; m < NEWCOMERS; m++)
        expect_mst(m, ANY);
      write_members(shift_enabled & ~NEWCOMER_SLOTS);
      if (more) begin
        write_members(shift_enabled | NEWCOMER_SLOTS);
        first += 2;
        for (int m = 0; m < NEWCOMERS; m++)
          if (record_out(m, first))
            fail($sformatf("stimulus: newcomer %0d sent its record of frame %0d before it was enabled", m, first));
      end
      wait_cycles(10);
      for (int m = 0; m < NEWCOMERS; m++)
        expect_mst(m, 2'd1);
      if (!more)
        break;
    end
    if (left > 0)
      fail($sformatf("stimulus: the rises met %0d of %0d offsets of the restarted scan", PAIR - left, PAIR));
  endtask

  // Sends the held record that confirms newcomer m at the given offset from its slot, and returns the offset met
  // and the read frame that the newcomer joins.
  task automatic confirm_newcomer(input int m, input int offset, output int sent, output int entry);
    while (!record_due[m])
      @(posedge core_clk);
    if (record_frame[m] % 16 == 15)
      fail($sformatf("stimulus: the record of frame %0d confirms newcomer %0d and closes its packet", record_frame[m], m));
    record_at_offset(m, cycle, offset, sent);
    wait_cycles(40);
    expect_mst(m, 2'd0);
    entry = removal((u_model.in_frame ? u_model.frame : u_model.frame + 1) + 2);
    u_model.join_map(m, entry, entry);
  endtask

  // NEWCOMERS JOINING AGAINST THE SCAN
  // The group is one member. The outsider trails it by 160 words and the newcomers lead it by 60 words or more, so
  // each newcomer fits the group but holds the outsider out. The newcomers are confirmed one at a time, each in the
  // read frame in which the one before joins, and each is disabled early in the frame after its join frame, whose
  // bytes it carries. Its removal then goes with the next newcomer's join. The outsider thus has exactly one
  // candidate newcomer against it at every boundary, and is tried again at each join. Each confirming record goes
  // out at a chosen offset from the newcomer's slot, counted from the first word of the read frame, in which the
  // pair restarted, until every offset was met. The outsider must stay held out throughout, and DELAY is not
  // raised again.
  task automatic joins_against_scan();
    bit     met [PAIR];
    int     left;
    int     events;
    int     f;                                 // read frame in which the steps below are taken
    int     previous;                          // the newcomer that joined last
    int     newcomer;                          // confirmed in frame confirm_in, joins frame entry
    int     next;                              // enabled in frame next_in - 2, confirmed in next_in
    int     previous_entry;
    int     confirm_in;
    int     entry;
    int     next_in;
    int     leaving;
    int     target;
    int     offset;
    bit     joined;
    bit     last;
    longint word;
    foreach (met[d])
      met[d] = 1'b0;
    left = PAIR;
    events = 0;
    last = 1'b0;
    previous = -1;
    previous_entry = -1;
    entry = -1;
    next_in = -1;
    origin_kind = FROM_WORD;

    // the group reads, and the first newcomer is enabled
    while (!((u_model.active_mask(u_model.frame) >> STEADY) & 1))
      @(posedge core_clk);
    f = u_model.frame;
    wait_cycles(60);
    newcomer = 0;
    next = 1;
    confirm_in = f + 2;
    expect_mst(newcomer, ANY);
    write_members(shift_enabled | 32'd1 << newcomer);
    hold_next_record(newcomer, f + 1);

    // Each frame takes its steps in this order. A record that closes a packet would name the packet's frame for
    // the join, so a newcomer whose confirming record would do so is confirmed a frame later.
    f = confirm_in;
    while (1) begin
      frame_begun(f, word);

      // the join
      joined = f == entry;
      if (joined) begin
        events++;
        last = left == 0 || events == PAIR + 4;
        previous = newcomer;
        previous_entry = entry;
        newcomer = next;
        confirm_in = next_in;
        next = (next + 1) % NEWCOMERS;
        next_in = -1;
        entry = -1;
      end

      // the next newcomer rises at the chosen offset, early in the frame
      if (f == confirm_in) begin
        target = 0;
        while (target < PAIR - 1 && met[target])
          target++;
        confirm_newcomer(newcomer, target, offset, entry);
        if (!met[offset])
          left--;
        met[offset] = 1'b1;
        $display("%0t newcomer %0d confirmed %0d cycles after its slot in the pair of read frame %0d, joins %0d, %0d of %0d offsets met",
                 $realtime, newcomer, offset, f, entry, PAIR - left, PAIR);
        next_in = entry % 16 == 15 ? entry + 1 : entry;
        if (events == 0) begin
          wait_cycles(100);
          expect_mst(OUTSIDER, 2'd1);
          outsider_released = -1;
          watch_outsider = 1'b1;
          clear_interrupts();
        end
      end
      while (cycle < word + 60)
        @(posedge core_clk);

      // the outsider's retry in the first pair of a join frame
      if (joined) begin
        if (outsider_released >= 0)
          fail($sformatf("the outsider was released %0d cycles from the first word of read frame %0d, which newcomer %0d joined",
                         outsider_released - word, f, previous));
        outsider_released = -1;
      end

      // the newcomer that joined in the frame before leaves
      if (previous >= 0 && f == previous_entry + 1) begin
        leaving = last ? removal(f + 2) : removal(confirm_in + 2);
        u_model.mark_undefined(previous, f, leaving - 1);
        u_model.leave_map(previous, leaving, leaving);
        shift_leaving = 32'd1 << previous;
        expect_mst(previous, ANY);
        if (last)
          expect_mst(newcomer, ANY);
        write_members(shift_enabled & ~(32'd1 << previous) & ~(last ? 32'd1 << newcomer : 32'd0));
        wait_cycles(10);
        expect_mst(previous, 2'd1);
        if (last) begin
          expect_mst(newcomer, 2'd1);
          break;
        end
      end

      // the next newcomer is enabled two frames before its confirming record
      if (next_in >= 0 && f == next_in - 2) begin
        expect_mst(next, ANY);
        write_members(shift_enabled | 32'd1 << next);
        if (record_due[next] || record_frame[next] != f)
          fail($sformatf("stimulus: newcomer %0d was enabled away from its record of frame %0d", next, f));
        hold_next_record(next, f + 1);
      end
      f++;
    end
    if (left > 0)
      fail($sformatf("stimulus: the joins met %0d of %0d offsets", PAIR - left, PAIR));
    if (outsider_released >= 0)
      fail($sformatf("the outsider was released %0d cycles after the first word of the last join frame", outsider_released - word));
    watch_outsider = 1'b0;
    wait_cycles(300);
    reg_check(REG_MEMBER_0 + 12'(4 * OUTSIDER), 32'h0002_0000, 32'h0002_0000, "MEMBER of the outsider after the joins");
    check_member_status();
    check_interrupts(7'd0, 7'h7F);
  endtask

  localparam int LCAS_SHIFTS [4] = '{3, 6, 11, 16};

  task automatic test_frame_shifts();
    int widest;
    deadline_ns = real'(34 + (PAIR + 4) * (SWAP_DELAY - 13)) * BEATS * MEMBERS * period_ns;
    power_up(100.0);
    scan_origin = cycle;

    // Every member starts with frame 0, so that the first packet period ends at frame 15.
    widest = shift_lead(NEWCOMERS - 1);
    for (int m = 0; m < MEMBERS; m++) begin
      full_rate(m);
      first_frame[m] = 0;
      lag[m] = 2 * (widest - shift_lead(m));
      record_mode[m] = AT_BEAT;
      record_beat[m] = 20;
      if (m < NEWCOMERS) begin
        send_packets(m, 0, FIXED, m + 1);
        u_model.hold_out(m, 0, FRAMES - 1);
      end
    end
    send_packets(STEADY, 0, FIXED, 0);
    record_mode[OUTSIDER] = RANDOM;
    write_members(NEWCOMER_SLOTS | 32'd1 << STEADY);
    start_group(0);
    rises_against_scan();

    // the outsider joins the candidates before the first packet
    expect_mst(OUTSIDER, ANY);
    write_members(shift_enabled | 32'd1 << OUTSIDER);
    joins_against_scan();

    // test=lcas_fixed again, at the shifts that place member 1's defect record while read frame 60 still
    // reads member 1. Each repeat starts on the phase of both clocks at time 0 and from the first seeds, so it
    // runs exactly as a run of its own with the frame_shift plusarg. The records are placed at random, and from
    // other seeds they missed read frame 60 at every one of these shifts.
    shift_set = 1'b1;
    foreach (LCAS_SHIFTS[i]) begin
      quiet_bench();
      #(10.0 * $ceil(($realtime + 1.0) / 10.0) - $realtime);
      stimulus_seed = FIRST_STIMULUS_SEED;
      test_seed = FIRST_TEST_SEED;
      frame_shift = LCAS_SHIFTS[i];
      $display("%0t test=lcas_fixed at frame shift %0d", $realtime, frame_shift);
      test_lcas_fixed();
    end
  endtask

  // CASES AFTER A TEST
  // Each case runs in its host run, and alone with +case=NAME. Most start from power-up after quiet_bench(),
  // and full_stream, newcomer_after_disable and held_through_loss ride on the stimulus of their host test.

  // words that member m wrote and the stream has not yet taken
  function automatic int backlog_of(input int m);
    int x;
    x = u_model.count_of(u_model.frame);
    if (x <= 0)
      return 0;
    return next_send[m] / 2 - (u_model.frame * (BEATS / 2) + u_model.word / (2 * x));
  endfunction

  // OVERRUN AT A READ FRAME START
  // Every member sends at full bus occupancy, with leads of up to 200 words under a limit of 240. Once the group
  // reads, dout_ready is low in every second cycle until the leading member, member 0, holds OVERRUN_BACKLOG words
  // that the stream has not yet taken. Near the end of the read frame dout_ready drops once more, so that member 0
  // writes word 256 of the next frame, over that frame's first word, just before the frame starts. The block must
  // raise LOA before it offers any overwritten word, so LOA is allowed here and any wrong byte is not.
  localparam int OVERRUN_BACKLOG = 256;
  localparam int OVERRUN_NEAR    = 200;      // words before the end of the frame at which the reload is aimed
  localparam int OVERRUN_AIM     = 8;        // cycles low beyond the foreseen lead, for the pipeline to the write
  localparam int OVERRUN_TRIES   = 3;

  int overrun_watch = -1;                    // the attempt whose boundary is watched

  task automatic overrun_at_start();
    int lag_words [12] = '{0, 200, 37, 121, 88, 160, 12, 59, 143, 101, 176, 25};
    int f;
    int target;
    int lead;
    int drop;
    int stream_errors;
    bit loss;
    longint last_cycle;
    logic [31:0] status;
    deadline_ns = $realtime + real'(SWAP_DELAY + OVERRUN_TRIES + 4) * BEATS * MEMBERS * period_ns;
    power_up(100.0);
    for (int m = 0; m < MEMBERS; m++) begin
      full_rate(m);
      first_frame[m] = 0;
      lag[m] = 2 * lag_words[m];
      send_packets(m, 0, shuffled(m, MEMBERS) == MEMBERS - 1 ? EOS : NORM, shuffled(m, MEMBERS));
    end
    reg_write(REG_DELAY_LIMIT, LIMIT_MOST);
    start_group(0);
    while (u_model.frame < SWAP_DELAY)
      @(posedge core_clk);

    // back-pressure up to the backlog
    u_model.allow_restart(1'b1);
    expect_interrupts(7'd0, 7'b0000010, "before back-pressure");
    while (backlog_of(0) < OVERRUN_BACKLOG) begin
      ready_level = cycle % 2 == 1;
      @(posedge core_clk);
    end
    ready_level = 1'b1;
    f = u_model.in_frame && u_model.frame_words - u_model.word > 2 * OVERRUN_NEAR ? u_model.frame : u_model.frame + 1;
    $display("%0t member 0 holds %0d words not yet taken, %0d words into read frame %0d", $realtime, backlog_of(0),
             u_model.word, u_model.frame);

    // The words of read frame f leave one a cycle, and member 0 sends a beat every MEMBERS cycles, so both the
    // last word of f and the beat that completes word 256 of frame f + 1 can be foreseen. dout_ready drops for
    // as many cycles as put that word's write just before the next read frame starts. The write misses by a
    // cycle or two either way, so a boundary with neither LOA nor a wrong word is followed by another, aimed
    // two cycles later.
    loss = 1'b0;
    stream_errors = u_model.errors;
    for (int attempt = 0; attempt < OVERRUN_TRIES && !loss && u_model.errors == stream_errors; attempt++) begin
      while (!(u_model.frame == f && u_model.in_frame && u_model.frame_words - u_model.word <= OVERRUN_NEAR))
        @(posedge core_clk);
      target = (f + 1) * BEATS + BEATS / 2 + 37;
      lead = int'(last_beat[0] + longint'(target - next_send[0] + 1) * MEMBERS
                  - (cycle + u_model.frame_words - u_model.word));
      drop = lead + OVERRUN_AIM + 2 * attempt;
      $display("%0t beat %0d of member 0 due %0d cycles after the last word of read frame %0d, dout_ready low for %0d cycles",
               $realtime, target % BEATS, lead, f, drop);
      ready_level = 1'b0;
      wait_cycles(drop > 0 ? drop : 0);
      ready_level = 1'b1;

      // The model reports a wrong word at once, and the run stops 20 errors later, so the rule is named here first.
      overrun_watch = attempt;
      fork
        automatic int next = f + 1;
        automatic int mine = attempt;
        begin
          while (overrun_watch == mine && u_model.errors == stream_errors)
            @(posedge core_clk);
          if (overrun_watch == mine)
            fail($sformatf("read frame %0d started with a word overwritten in the SRAM of member 0, and no LOA before it",
                           next));
        end
      join_none

      // the next read frame start, or LOA
      last_cycle = cycle + 2 * BEATS * MEMBERS;
      while (!loss && u_model.errors == stream_errors && (u_model.frame <= f || u_model.word < 64) && cycle < last_cycle) begin
        wait_cycles(100);
        reg_read(REG_IRQ_STATUS, status);
        loss = status[IRQ_LOA];
      end
      overrun_watch = -1;
      $display("%0t read frame %0d, %0d words taken, LOA %s", $realtime, u_model.frame, u_model.word,
               loss ? "raised" : "not raised");
      if (!loss && u_model.frame <= f) begin
        fail($sformatf("read frame %0d never started and no LOA was raised", f + 1));
        break;
      end
      f++;
    end
  endtask

  // EVERY CYCLE AT FULL OCCUPANCY
  // In the figure window of test=workload every member sends at full bus occupancy and dout_ready is high, so a
  // word must leave in every cycle from the end of the window's first read frame on, across the two boundaries
  // that the window spans. Sampled on the falling edge, when the model has taken the word of the rising edge before.
  int gap_cycles = 0;
  int gaps_seen = 0;
  int gap_frame = -1;                        // the first read frame of the window, whose end the check starts at

  always @(negedge core_clk)
    if (figure_open && figure_first >= 0 && core_rst_n) begin
      if (gap_frame < 0)
        gap_frame = u_model.frame;
      if (u_model.last_done < gap_frame)
        gap_cycles = 0;
      else if (dout_valid !== 1'b1 || dout_ready !== 1'b1)
        gap_cycles++;
      else if (gap_cycles > 0) begin
        gaps_seen++;
        fail($sformatf("no word for %0d cycles %s read frame %0d, with every member at full bus occupancy and dout_ready high",
                       gap_cycles, dout_sof ? "before the first word of" : "inside", dout_sof ? u_model.last_done + 1 : u_model.frame));
        gap_cycles = 0;
      end
    end else begin
      gap_cycles = 0;
      gap_frame = -1;
    end

  task automatic full_stream();
    fork
      test_workload();
    join_none
    wait (figure_first >= 0);
    wait (!figure_open);
    $display("%0t %0d gaps in the stream of the figure window", $realtime, gaps_seen);
  endtask

  // A SLOW LEADER WITH NO GROUP
  // Three IDLE members send at full bus occupancy, member 0 leading the others by 4 and 8 words, and the block
  // aligns with X = 0. Member 0 then sends SLOW_BEATS beats SLOW_GAP cycles apart, within the bus rules, and drops
  // behind the others by about 25 words, far inside the limit. With no active member only a member outside the
  // largest set within the limit of each other may be held out, so all three must stay OK and DELAY stays clear.
  localparam int SLOW_BEATS = 6;
  localparam int SLOW_GAP   = 118;

  // Polls STATUS until the block is aligned.
  task automatic wait_aligned(input longint last_cycle);
    logic [31:0] status;
    status = '0;
    while (!status[0] && cycle < last_cycle) begin
      wait_cycles(200);
      reg_read(REG_STATUS, status);
    end
    if (!status[0])
      fail($sformatf("the block was not aligned by cycle %0d", last_cycle));
  endtask

  task automatic slow_leader();
    int first;
    int spread;
    int most;
    longint last_cycle;
    bit held [3];
    deadline_ns = $realtime + 8.0 * BEATS * MEMBERS * period_ns;
    power_up(100.0);
    for (int m = 0; m < 3; m++) begin
      full_rate(m);
      first_frame[m] = 0;
      lag[m] = 2 * 4 * m;
      held[m] = 1'b0;
    end
    use_members(32'h7);
    start_group(0);
    wait_aligned(cycle + 5 * BEATS * MEMBERS);
    wait_cycles(2 * PAIR * MEMBERS);
    for (int m = 0; m < 3; m++)
      if (stat_mst[m] !== 1'b0)
        fail($sformatf("member %0d reports FAIL once aligned, with all three members within 8 words", m));
    clear_interrupts();

    // the slow beats, and two window rounds after them
    first = next_send[0];
    rate_num[0] = 1;
    rate_den[0] = SLOW_GAP;
    accumulator[0] = 0;
    most = 0;
    last_cycle = -1;
    while (last_cycle < 0 || cycle < last_cycle) begin
      @(posedge core_clk);
      if (last_cycle < 0 && next_send[0] >= first + SLOW_BEATS) begin
        full_rate(0);
        accumulator[0] = 0;
        last_cycle = cycle + 2 * PAIR * MEMBERS;
      end
      spread = 0;
      for (int a = 0; a < 3; a++)
        for (int b = 0; b < 3; b++)
          if ((next_send[a] - next_send[b]) / 2 > spread)
            spread = (next_send[a] - next_send[b]) / 2;
      most = spread > most ? spread : most;
      for (int m = 0; m < 3; m++)
        if (stat_mst[m] === 1'b1 && !held[m]) begin
          held[m] = 1'b1;
          fail($sformatf("member %0d is held out with no active member, while the three members lie within %0d words of each other (limit 195)",
                         m, spread));
        end
    end
    $display("%0t member 0 sent %0d beats %0d cycles apart, the members were at most %0d words apart", $realtime,
             SLOW_BEATS, SLOW_GAP, most);
    expect_interrupts(7'd0, 7'b0000001, "after a slow leader with no active member");
  endtask

  // A NEWCOMER CONFIRMED AFTER A DISABLE
  // test=lcas_fail ends with members 0 and 2 active, 100 words apart, and member 1 in IDLE between them. A
  // silent, disabled member starts to send IDLE behind member 0 and is enabled just after its first record, so
  // that its next record sets its MFI and the one after confirms it. An active member is disabled DISABLE_LEAD
  // cycles before that confirming record. The newcomer would stretch the range beyond the limit, and the
  // decisions start again within 26 cycles of the change, so it must be held out within NEWCOMER_WAIT cycles
  // of its record.
  localparam int DISABLE_LEAD  = 60;
  localparam int NEWCOMER_WAIT = 100;

  task automatic newcomer_after_disable(input int newcomer, input int disabled, input int behind);
    int f;
    int range;
    longint confirm_at;
    longint ok_until;
    deadline_ns = $realtime + 6.0 * BEATS * MEMBERS * period_ns;

    // traffic from its next frame on, enabled after that frame's record
    next_token[newcomer] = next_token[0] - 2 * behind;
    next_send[newcomer] = next_token[newcomer];
    pending[newcomer] = 0;
    first_frame[newcomer] = next_token[newcomer] / BEATS + 1;
    record_mode[newcomer] = AT_BEAT;
    record_beat[newcomer] = BEATS / 2;
    while (next_send[newcomer] <= first_frame[newcomer] * BEATS + BEATS / 2 || record_due[newcomer])
      @(posedge core_clk);
    f = record_frame[newcomer];
    expect_mst(newcomer, ANY);
    reg_write(REG_MEMBER_EN, member_enabled | 32'd1 << newcomer);
    hold_next_record(newcomer, f + 1);
    while (!(record_due[newcomer] && next_send[newcomer] >= (f + 2) * BEATS + 200))
      @(posedge core_clk);

    // the disable, and the confirming record after it
    u_model.mark_undefined(disabled, u_model.frame, FRAMES - 1);
    expect_mst(disabled, ANY);
    expect_failed[disabled] = ANY;
    expect_held[disabled] = ANY;
    expect_confirmed[disabled] = ANY;
    reg_write(REG_MEMBER_EN, member_enabled & ~(32'd1 << disabled));

    // The model reads MEMBER_EN as presence in the map, and the case ends before the member leaves it.
    member_enabled[disabled] = 1'b1;
    record_time[newcomer] = cycle + DISABLE_LEAD;
    while (record_due[newcomer])
      @(posedge core_clk);
    confirm_at = record_sent[newcomer];
    ok_until = -1;
    while (cycle < confirm_at + 4 * NEWCOMER_WAIT) begin
      @(posedge core_clk);
      if (stat_mst[newcomer] === 1'b0)
        ok_until = cycle;
    end
    range = (next_send[0] - next_send[newcomer]) / 2;
    $display("%0t member %0d confirmed at cycle %0d, %0d words behind member 0, %s", $realtime, newcomer, confirm_at,
             range, ok_until < 0 ? "never OK" : $sformatf("OK until cycle %0d", ok_until));
    if (ok_until >= confirm_at + NEWCOMER_WAIT)
      fail($sformatf("member %0d, %0d words behind member 0 (limit 195), still reports OK %0d cycles after its confirming record, with member %0d disabled before it",
                     newcomer, range, ok_until - confirm_at, disabled));
  endtask

  // HOLD-OUTS THROUGH A LOSS OF ALIGNMENT
  // test=narrow ends with its group reading and two members held out: slot 3, with NORM accepted, 480 words
  // behind the earliest member, and slot MEMBERS - 1 ahead of the group. dout_ready then stays low until the
  // earliest member's SRAM is full, so the block raises LOA, and goes high for 3,000 cycles more. A loss of
  // alignment keeps every hold-out for the search to judge again, so both must report FAIL throughout.
  localparam int LOSS_LOW = 256 * 2 * 13;    // cycles in which a member at line rate writes 256 words

  task automatic held_through_loss(input int first, input int second);
    int held [2];
    longint low_at;
    bit reported [2];
    logic [31:0] status;
    deadline_ns = $realtime + real'(LOSS_LOW + 6000) * period_ns;
    held[0] = first;
    held[1] = second;
    for (int i = 0; i < 2; i++) begin
      reported[i] = 1'b0;
      if (stat_mst[held[i]] !== 1'b1)
        fail($sformatf("member %0d is not held out at the end of test=narrow", held[i]));
    end
    for (int m = 0; m < MEMBERS; m++)
      expect_mst(m, ANY);
    u_model.allow_restart(1'b1);
    clear_interrupts();
    ready_level = 1'b0;
    low_at = cycle;
    while (cycle < low_at + LOSS_LOW + 3000) begin
      @(posedge core_clk);
      if (cycle == low_at + LOSS_LOW) begin
        words_after_hold = 0;
        count_after_hold = 1'b1;
        ready_level = 1'b1;
      end
      for (int i = 0; i < 2; i++)
        if (stat_mst[held[i]] === 1'b0 && !reported[i]) begin
          reported[i] = 1'b1;
          fail($sformatf("member %0d, held out, reports OK %0d cycles after dout_ready fell, at the loss of alignment",
                         held[i], cycle - low_at));
        end
    end
    reg_read(REG_IRQ_STATUS, status);
    $display("%0t LOA %s, members %0d and %0d %s", $realtime, status[IRQ_LOA] ? "raised" : "not raised", first, second,
             reported[0] || reported[1] ? "not held out throughout" : "held out throughout");
    if (!status[IRQ_LOA])
      fail($sformatf("stimulus: dout_ready low for %0d cycles raised no LOA", LOSS_LOW));
  endtask

  // LOSS OF ALIGNMENT IN THE LAST CYCLE OF A JUDGING SCAN
  // Member LEVEL_GROUP forms the group alone, and the enabled IDLE member LEVEL_IDLE lies 1 word behind it. The
  // loss of alignment keeps every status and hold-out, and the IDLE member lies within the limit, so neither may
  // report FAIL or raise DELAY at any time, before the restart or after it. The overrun comes with a word of the
  // group member, one every 2 x MEMBERS cycles, and the moment at which dout_ready falls picks that word. The
  // offsets below put it in the last cycle of a judging scan, counted from the first word of read frame
  // LEVEL_FRAME at the ports. They were found by tracing the scan at each size, and a change in the alignment
  // unit's pipeline needs them found again.
  localparam int LEVEL_GROUP = 4;
  localparam int LEVEL_IDLE  = 6;
  localparam int LEVEL_FRAME = SWAP_DELAY + 18;
  localparam int LEVEL_DROP  = MEMBERS == 12 ? 220 : 276;

  task automatic loa_at_judging();
    longint first_word;
    longint dropped_at;
    longint failed_at;
    int     truncated;
    bit     done;
    deadline_ns = $realtime + 25.0 * BEATS * MEMBERS * period_ns;
    power_up(100.0);
    for (int m = 0; m < MEMBERS; m++)
      full_rate(m);
    lag[LEVEL_IDLE] = 2;
    send_packets(LEVEL_GROUP, 1, EOS, 0);
    use_members(32'd1 << LEVEL_GROUP | 32'd1 << LEVEL_IDLE);
    start_group();
    repeat (4) @(posedge pclk);
    reg_write(REG_IRQ_ENABLE, 32'd1 << IRQ_LOA);
    settle_status(20);
    expect_mst(LEVEL_GROUP, 2'd0);
    expect_mst(LEVEL_IDLE, 2'd0);
    wait_done(SWAP_DELAY + 16);
    expect_map(SWAP_DELAY + 16, '{LEVEL_GROUP});
    clear_interrupts();

    // dout_ready low from the chosen cycle until the LOA interrupt
    while (u_model.frame < LEVEL_FRAME)
      @(posedge core_clk);
    first_word = first_word_cycle;
    truncated = u_model.frame;
    u_model.allow_restart(1'b1);
    while (cycle < first_word + LEVEL_DROP)
      @(posedge core_clk);
    dropped_at = cycle;
    failed_at = -1;
    ready_level = 1'b0;
    while (apb_irq !== 1'b1 && cycle < dropped_at + 3 * 256 * 2 * MEMBERS) begin
      @(posedge core_clk);
      if (stat_mst[LEVEL_IDLE] === 1'b1 && failed_at < 0)
        failed_at = cycle;
    end
    words_after_hold = 0;
    count_after_hold = 1'b1;
    ready_level = 1'b1;
    $display("%0t LOA interrupt %0d cycles after dout_ready fell %0d cycles into read frame %0d", $realtime,
             cycle - dropped_at, LEVEL_DROP, truncated);
    if (apb_irq !== 1'b1) begin
      fail("stimulus: dout_ready held low raised no LOA interrupt");
      return;
    end

    // the restart, with both members OK throughout and no DELAY
    while (u_model.frame == truncated && cycle < dropped_at + 3 * BEATS * MEMBERS) begin
      @(posedge core_clk);
      if (stat_mst[LEVEL_IDLE] === 1'b1 && failed_at < 0)
        failed_at = cycle;
    end
    u_model.allow_restart(1'b0);
    if (failed_at >= 0)
      fail($sformatf("member %0d, 1 word behind the group, reports FAIL %0d cycles after dout_ready fell, at the loss of alignment",
                     LEVEL_IDLE, failed_at - dropped_at));
    wait_done_by(u_model.frame, cycle + 2 * BEATS * MEMBERS, done);
    expect_interrupts(7'b0000010, 7'b0000011, "after a loss of alignment with a member level with the group");
    reg_check(REG_MEMBER_0 + 12'(4 * LEVEL_IDLE), 32'h0004_0000, 32'h0007_0000,
              $sformatf("MEMBER_%0d after the loss of alignment", LEVEL_IDLE));
  endtask

  // AN OUTLIER'S PACKET CLOSES FIRST
  // After power-up five IDLE members are aligned with no group. Member FAR_FIRST leads the other four, which lie
  // within 9 words of each other, by 600 words, so the largest set within the limit is the four and the outlier
  // is held out. In the first packet period the four send NORM with SQ 0 to 3 and the outlier EOS with SQ 4, and
  // the outlier's packet closes first. The four must still form the group, and the outlier must stay held out.
  // The members start at MFAS 16, so that the period is not period 0, the value that the alignment unit's record
  // of the last closing period takes at reset.
  localparam int FAR_FIRST = 4;
  localparam int FAR_START = 16;

  task automatic far_packet_first();
    bit kept;
    bit held [4];
    deadline_ns = $realtime + real'(SWAP_DELAY + 4) * BEATS * MEMBERS * period_ns;
    power_up(100.0);
    for (int m = 0; m < 5; m++) begin
      full_rate(m);
      first_frame[m] = FAR_START;
      lag[m] = m == FAR_FIRST ? 0 : 2 * (600 + 3 * m);
      send_packets(m, FAR_START / 16, m == FAR_FIRST ? EOS : NORM, m);
    end
    u_model.hold_out(FAR_FIRST, 0, FRAMES - 1);
    use_members(32'h1F);
    start_group(FAR_START);

    // the IDLE window holds the outlier out
    while (stat_mst[FAR_FIRST] !== 1'b1 || stat_mst[3:0] !== 4'b0000)
      @(posedge core_clk);
    $display("%0t member %0d is held out and the other four are OK, before any packet", $realtime, FAR_FIRST);
    kept = 1'b0;
    for (int m = 0; m < 4; m++)
      held[m] = 1'b0;

    // through both closes and into the first read frame with members
    while (u_model.frame < FAR_START + SWAP_DELAY || u_model.word < 64) begin
      @(posedge core_clk);
      for (int m = 0; m < 4; m++)
        if (stat_mst[m] === 1'b1 && !held[m]) begin
          held[m] = 1'b1;
          fail($sformatf("member %0d, within 9 words of three other members, is held out after the packet of member %0d, 600 words ahead, closed first",
                         m, FAR_FIRST));
        end
      if (stat_mst[FAR_FIRST] === 1'b0 && !kept) begin
        kept = 1'b1;
        fail($sformatf("member %0d, 600 words ahead of four members within the limit of each other, reports OK once its packet closed first",
                       FAR_FIRST));
      end
    end
    expect_map(FAR_START + SWAP_DELAY, '{0, 1, 2, 3});
  endtask

  // REJECTED PACKETS STOP COUNTING
  // After power-up five IDLE members are aligned with no group. The three early members lie within 5 words of each
  // other and the two late ones 257 to 268 words behind them, so the IDLE window keeps the early three and holds out
  // the late two. In the first packet period the late two send NORM and EOS and the early three NORM with a wrong
  // CRC byte. The early packets close rejected about 260 words before the late ones are accepted, and the early
  // members start the next period about 5,500 cycles after that. Once the late packets are accepted the early
  // members no longer count, so the late two form the set and the early three are held out after the round.
  localparam int REJECT_START = 16;
  localparam int REJECT_ROUND = 600;         // cycles from the later closing record to the new set

  task automatic rejected_packets();
    int     early [3] = '{0, 2, 4};
    int     late [2] = '{1, 3};
    longint closed_at;
    logic [31:0] data;
    bit     done;
    deadline_ns = $realtime + real'(REJECT_START + 10) * BEATS * 13.0 * period_ns;
    power_up(100.0);
    for (int i = 0; i < 3; i++) begin
      lag[early[i]] = 2 * (2 * i + i / 2);
      send_packets(early[i], REJECT_START / 16, NORM, 2 + i);
      for (int g = REJECT_START / 16; g < 16; g++)
        packet_bad[early[i]][g] = 1'b1;
    end
    for (int i = 0; i < 2; i++) begin
      lag[late[i]] = 2 * (262 + 6 * i);
      send_packets(late[i], REJECT_START / 16, i == 0 ? NORM : EOS, i);
    end
    for (int m = 0; m < 5; m++) begin
      first_frame[m] = REJECT_START;
      record_mode[m] = AT_BEAT;
      record_beat[m] = 1;
    end
    use_members(32'h1F);
    start_group(REJECT_START);

    // the IDLE window keeps the early members once the late ones are confirmed
    wait_records(3);
    wait_cycles(1000);
    if (stat_mst[4:0] !== 5'b01010) begin
      fail($sformatf("stimulus: stat_mst reads %b before the late packets close, expected the early members kept",
                     stat_mst[4:0]));
      return;
    end
    for (int m = 0; m < 5; m++)
      expect_mst(m, {1'b0, m == late[0] || m == late[1]});
    clear_interrupts();

    // both late packets accepted, and the round that follows
    while (!record_out(late[0], REJECT_START + 15) || !record_out(late[1], REJECT_START + 15))
      @(posedge core_clk);
    closed_at = cycle;
    for (int m = 0; m < 5; m++)
      expect_mst(m, ANY);
    while (cycle < closed_at + REJECT_ROUND)
      @(posedge core_clk);
    $display("%0t stat_mst reads %b %0d cycles after the late packets closed", $realtime, stat_mst[4:0], REJECT_ROUND);
    if (stat_mst[4:0] !== 5'b10101)
      fail($sformatf("stat_mst reads %b %0d cycles after the late members' packets were accepted, expected the early members with rejected packets held out and the late members OK",
                     stat_mst[4:0], REJECT_ROUND));
    for (int m = 0; m < 5; m++)
      expect_mst(m, {1'b0, m != late[0] && m != late[1]});
    for (int i = 0; i < 3; i++)
      reg_check(REG_MEMBER_0 + 12'(4 * early[i]), 32'h0006_0000, 32'h0007_0000, $sformatf("MEMBER_%0d after the round", early[i]));
    expect_interrupts(7'b0000001, 7'b0000001, "after the early members were held out");

    // the late members form the group, past the early members' next frame start
    wait_done_by(REJECT_START + SWAP_DELAY, cycle + 3 * BEATS * 13, done);
    expect_map(REJECT_START + SWAP_DELAY, '{late[0], late[1]});
  endtask

  // A FAR MEMBER BACK WITH ITS OLD FRAME COUNT
  // Slots 0 to 3 are aligned with no group, and slot BACK_SLOT runs 2.5 frames ahead of them and is held out. It
  // is disabled in its frame BACK_FRAME - 1 before that frame's record, sends nothing more in that frame, and is
  // enabled again after its record of BACK_FRAME. Its next frame start is then labelled BACK_FRAME, the count from
  // before the disable, until its record sets the MFI. From its record of BACK_FRAME + 2 it is OK until the round
  // that the new candidate starts holds it out again. It never delivered a record of frame BACK_FRAME - 1, so read
  // frame BACK_FRAME must not start while it is OK, although slots 0 to 3 start that frame within the round.
  localparam int BACK_SLOT = MEMBERS / 2;   // slot 5 at eleven members, 6 at twelve
  localparam int BACK_FRAME = 18;

  task automatic far_member_back();
    longint ok_at;
    longint held_at;
    longint level_at;
    longint last_cycle;
    longint poll_start [$];
    longint poll_end [$];
    logic [7:0] poll_mfi [$];
    int judged;
    logic [31:0] status;
    deadline_ns = $realtime + 80000.0;
    power_up(100.0);
    use_members(32'h0F | 32'd1 << BACK_SLOT);
    for (int m = 0; m < MEMBERS; m++) begin
      full_rate(m);
      record_mode[m] = AT_BEAT;
      record_beat[m] = BEATS / 2;
      lag[m] = m == BACK_SLOT ? 0 : 2 * BEATS + BEATS / 2 + 4;
      first_frame[m] = m == BACK_SLOT ? BACK_FRAME - 3 : BACK_FRAME - 5;
    end
    start_group(BACK_FRAME - 3);
    expect_mst(BACK_SLOT, ANY);

    // disabled and silent from the start of frame BACK_FRAME - 1 to the end of it
    while (next_send[BACK_SLOT] <= (BACK_FRAME - 1) * BEATS + 8)
      @(posedge core_clk);
    reg_write(REG_MEMBER_EN, 32'h0F);
    first_frame[BACK_SLOT] = BACK_FRAME;
    record_due[BACK_SLOT] = 1'b0;

    // enabled again after its record of BACK_FRAME, with slots 0 to 3 aligned
    while (!record_out(BACK_SLOT, BACK_FRAME))
      @(posedge core_clk);
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b1 || status[7:4] !== 4'd0) begin
      fail($sformatf("stimulus: STATUS reads %h before slot %0d is enabled again, expected aligned with X 0", status,
                     BACK_SLOT));
      return;
    end
    reg_write(REG_MEMBER_EN, 32'h0F | 32'd1 << BACK_SLOT);
    last_mfas[BACK_SLOT] = -1;

    // STATUS read while the slot is OK
    ok_at = -1;
    held_at = -1;
    level_at = -1;
    last_cycle = cycle + 4 * BEATS * MEMBERS;
    fork
      begin
        while (stat_mst[BACK_SLOT] !== 1'b0 && cycle < last_cycle)
          @(posedge core_clk);
        ok_at = cycle;
        while (stat_mst[BACK_SLOT] !== 1'b1 && cycle < last_cycle)
          @(posedge core_clk);
        held_at = cycle;
      end
      begin
        while (ok_at < 0)
          @(posedge core_clk);
        while (held_at < 0) begin
          longint from;
          from = cycle;
          reg_read(REG_STATUS, status);
          poll_start.push_back(from);
          poll_end.push_back(cycle);
          poll_mfi.push_back(status[15:8]);
        end
      end
      begin
        bit behind;
        do begin
          @(posedge core_clk);
          behind = 1'b0;
          for (int m = 0; m < 4; m++)
            behind |= next_send[m] < BACK_FRAME * BEATS + 2;
        end while (behind);
        level_at = cycle;
      end
    join
    if (cycle >= last_cycle) begin
      fail($sformatf("slot %0d never reported OK and then FAIL after it was enabled again (ok at %0d, held at %0d)",
                     BACK_SLOT, ok_at, held_at));
      return;
    end
    $display("%0t slot %0d OK from cycle %0d to %0d, slots 0 to 3 have the first word of frame %0d at %0d",
             $realtime, BACK_SLOT, ok_at, held_at, BACK_FRAME, level_at);
    judged = 0;
    for (int i = 0; i < poll_start.size(); i++)
      if (poll_end[i] + 16 <= held_at) begin
        if (poll_start[i] > level_at)
          judged++;
        if (poll_mfi[i] == 8'(BACK_FRAME))
          fail($sformatf("read frame %0d started while slot %0d was OK with no record of frame %0d (STATUS read from cycle %0d to %0d, slot OK from %0d to %0d)",
                         BACK_FRAME, BACK_SLOT, BACK_FRAME - 1, poll_start[i], poll_end[i], ok_at, held_at));
      end
    if (judged == 0)
      fail($sformatf("stimulus: no STATUS read between cycle %0d, when slots 0 to 3 had the first word of frame %0d, and cycle %0d",
                     level_at, BACK_FRAME, held_at));

    // held out with DELAY, and the frame starts
    wait_cycles(100);
    reg_check(REG_STATUS, {16'd0, 8'(BACK_FRAME), 8'h01}, 32'h0000_FFF1, "STATUS after the slot is held out");
    reg_check(REG_MEMBER_0 + 12'(4 * BACK_SLOT), 32'h0006_0000, 32'h0007_0000,
              $sformatf("MEMBER_%0d after the round", BACK_SLOT));
  endtask

  // A FAR LEADER KEPT ALONE
  // After a core reset slot 1 starts alone and is aligned with no group. Slots 2, 3, 4 and 8, within 9 words of
  // each other, start 2,200 words behind it, after the din_sof time-out has failed them. Once they are confirmed
  // they are the largest set within the limit of each other, so slot 1 must be held out with DELAY, and the four
  // must form the group with their packets of frames 16 to 31, although the EOS packet of slot 1 closes first.
  // Each record of the four is held until slot 1 has written LEADER_PHASE words of the frame that it starts next.
  // The leads are measured from the read frame start, which follows slot 1 while it is kept alone, and a lead
  // beyond 2,047 words clamps. The four therefore measure as clamped from that start until slot 1 is about 150
  // words into its frame, and the round of scan pairs after the confirming records (at most 312 cycles, about
  // 12 words) is placed there, ending with slot 1 about 77 words in. A search that compares clamped leads as
  // they are would keep slot 1 there.
  localparam int LEADER = 1;
  localparam int LEADER_START = 8;           // the four are confirmed in frame 15 of slot 1, before its first EOS record
  localparam int LEADER_PERIOD = 16;
  localparam int LEADER_PHASE = 64;

  task automatic far_leader_alone();
    int     group [4] = '{2, 3, 4, 8};
    int     behind [4] = '{2209, 2200, 2203, 2206};
    logic [MEMBERS-1:0] group_mask;
    longint released;
    longint confirmed_at;
    int     leader_frame;
    int     leader_words;
    bit     due;
    deadline_ns = $realtime + (2.0 * 2209.0 + real'(LEADER_PERIOD + SWAP_DELAY + 3 - LEADER_START) * BEATS) * 12.81 * period_ns;
    power_up(100.0);
    group_mask = '0;
    line_rate(LEADER);
    first_frame[LEADER] = LEADER_START;
    send_packets(LEADER, LEADER_PERIOD / 16, EOS, 4);
    foreach (group[i]) begin
      line_rate(group[i]);
      first_frame[group[i]] = LEADER_START;
      lag[group[i]] = 2 * behind[i];
      record_mode[group[i]] = HELD;
      send_packets(group[i], LEADER_PERIOD / 16, NORM, i);
      group_mask[group[i]] = 1'b1;
    end
    u_model.hold_out(LEADER, 0, FRAMES - 1);
    use_members(32'(group_mask) | 32'd1 << LEADER);
    reg_write(REG_DELAY_LIMIT, 32'd195);
    start_group(LEADER_START);

    // the records of the four at the phase, the third confirming them
    for (int f = LEADER_START; f <= LEADER_START + 2; f++) begin
      do begin
        @(posedge core_clk);
        due = 1'b1;
        foreach (group[i])
          due &= record_due[group[i]] && record_frame[group[i]] == f;
      end while (!due);
      leader_frame = next_send[LEADER] / BEATS + 1;
      if (f == LEADER_START + 2) begin
        if (stat_mst[LEADER] !== 1'b0 || (stat_mst & group_mask) !== group_mask) begin
          fail($sformatf("stimulus: stat_mst reads %b before the confirming records, expected slot 1 alone OK", stat_mst));
          return;
        end
        clear_interrupts();
      end
      while (next_send[LEADER] < leader_frame * BEATS + 2 * LEADER_PHASE)
        @(posedge core_clk);
      released = cycle;
      leader_words = (next_send[LEADER] - leader_frame * BEATS) / 2;
      foreach (group[i]) begin
        if (!record_due[group[i]]) begin
          fail($sformatf("stimulus: slot %0d sent its record of frame %0d before the phase", group[i], f));
          return;
        end
        record_time[group[i]] = cycle + 1 + i;
      end
      foreach (group[i])
        while (!record_out(group[i], f))
          @(posedge core_clk);
    end
    confirmed_at = 0;
    foreach (group[i]) begin
      record_mode[group[i]] = RANDOM;
      if (record_sent[group[i]] > confirmed_at)
        confirmed_at = record_sent[group[i]];
    end
    $display("%0t slots 2, 3, 4 and 8 confirmed from cycle %0d to %0d, slot 1 %0d words into its frame %0d", $realtime,
             released + 1, confirmed_at, leader_words, leader_frame);

    // slot 1 held out within 1,000 cycles
    while (cycle < confirmed_at + 1000)
      @(posedge core_clk);
    if (stat_mst[LEADER] !== 1'b1 || (stat_mst & group_mask) !== '0)
      fail($sformatf("stat_mst reads %b 1,000 cycles after slots 2, 3, 4 and 8 were confirmed, expected slot 1, 2,200 words ahead of them, held out and the four OK",
                     stat_mst));
    expect_mst(LEADER, 2'd1);
    expect_held[LEADER] = 2'd1;
    foreach (group[i])
      expect_mst(group[i], 2'd0);
    reg_check(REG_MEMBER_0 + 12'(4 * LEADER), 32'h0002_0000, 32'h0003_0000, "MEMBER_1 once the four are confirmed");
    expect_interrupts(7'b0000001, 7'b0000001, "once slot 1 is held out");

    // the four form the group from the frame of their packets, and slot 1 stays out
    while (u_model.frame < LEADER_PERIOD + SWAP_DELAY || u_model.word < 64)
      @(posedge core_clk);
    expect_map(LEADER_PERIOD + SWAP_DELAY, '{2, 3, 4, 8});
    check_frame_registers();
    wait_done(LEADER_PERIOD + SWAP_DELAY);
    reg_check(REG_MEMBER_0 + 12'(4 * LEADER), 32'h0002_0000, 32'h0003_0000, "MEMBER_1 after the four formed the group");
  endtask

  // AN ANCHOR CATCHING UP
  // Members 0, 4, 8 and 9 are IDLE at line rate, within 9 words of each other, and the block searches with no
  // active member. Once their MFIs are confirmed and a window round has run on them, member 8 sends a beat every
  // CATCH_GAP cycles and then catches up in two runs of beats in consecutive cycles, while the other three hold
  // theirs. Each run spans both samples of member 8 in the scan pair in which it anchors the window. The samples lie
  // a scan of MEMBERS + 1 cycles apart, so the anchor moves 6 or 7 words between them. The first run starts so that
  // member 8 has sent an odd number of beats at its measuring sample, which gives 7 words at twelve members, and the
  // second, a round later, on the other parity in case the sample lies a cycle off. The four stay within the limit
  // of each other, so none may be held out and DELAY stays clear.
  // The block is not yet aligned, so the scan runs freely from the core reset with a pair end CATCH_END cycles into
  // every pair. The round on the four starts at the first pair end that sees the last confirming record, CATCH_SEEN
  // cycles after the record is sent, and a sample of slot s takes the beats sent up to s - 6 cycles after the end
  // of the pair before. These offsets were found with probes outside the tree, and the runs leave 12 cycles of
  // margin for them either way.
  localparam int CATCH_SLOT   = 8;
  localparam int CATCH_GAP    = 120;
  localparam int CATCH_SLOWED = 1040;        // cycles at CATCH_GAP that the two runs make up
  localparam int CATCH_MARGIN = 13;          // cycles of a run on either side of the samples
  localparam int CATCH_SEEN   = 2;
  localparam int CATCH_END    = 8;

  task automatic anchor_catches_up();
    int     members [4] = '{0, 4, CATCH_SLOT, 9};
    int     lag_words [4] = '{2, 0, 5, 9};
    int     spread;
    int     most;
    int     behind;
    longint confirmed_at;
    longint round_start;
    longint aim;                             // first beat after the measuring sample
    logic [31:0] mask;
    deadline_ns = $realtime + 2.0 * BEATS * 13.0 * period_ns;
    power_up(100.0);
    scan_origin = cycle;
    mask = '0;
    foreach (members[i]) begin
      line_rate(members[i]);
      first_frame[members[i]] = 0;
      lag[members[i]] = 2 * lag_words[i];
      record_mode[members[i]] = AT_BEAT;
      record_beat[members[i]] = 8;
      mask[members[i]] = 1'b1;
    end
    use_members(mask);
    reg_write(REG_DELAY_LIMIT, 32'd195);
    start_group(0);

    // the records of frame 1 confirm the four, and a round runs on them
    wait_records(2);
    confirmed_at = 0;
    foreach (members[i])
      if (record_sent[members[i]] > confirmed_at)
        confirmed_at = record_sent[members[i]];
    round_start = confirmed_at + CATCH_SEEN;
    round_start += (CATCH_END - pair_offset(round_start) + PAIR) % PAIR;
    while (cycle < round_start + MEMBERS * PAIR)
      @(posedge core_clk);
    foreach (members[i])
      if (stat_mst[members[i]] !== 1'b0)
        fail($sformatf("stimulus: member %0d reports FAIL a round after the four were confirmed", members[i]));
    foreach (members[i])
      expect_mst(members[i], 2'd0);
    clear_interrupts();

    // slowed from a beat on, then the runs a round apart
    while (last_beat[CATCH_SLOT] < cycle)
      @(posedge core_clk);
    rate_num[CATCH_SLOT] = 1;
    rate_den[CATCH_SLOT] = CATCH_GAP;
    accumulator[CATCH_SLOT] = 0;
    aim = round_start + CATCH_SLOT * PAIR + CATCH_SLOT - 5;
    while (aim - CATCH_MARGIN < cycle + CATCH_SLOWED)
      aim += MEMBERS * PAIR;
    most = 0;
    for (int run = 0; run < 2; run++) begin
      while (cycle + 1 < aim - CATCH_MARGIN || (next_send[CATCH_SLOT] + aim - 1 - cycle) % 2 != 1 - run) begin
        @(posedge core_clk);
        spread = 0;
        foreach (members[a])
          foreach (members[b])
            if ((next_send[members[a]] - next_send[members[b]]) / 2 > spread)
              spread = (next_send[members[a]] - next_send[members[b]]) / 2;
        most = spread > most ? spread : most;
      end
      $display("%0t member %0d sends beats in consecutive cycles from cycle %0d, %0d beats sent by cycle %0d",
               $realtime, CATCH_SLOT, cycle + 1, next_send[CATCH_SLOT] + aim - 1 - cycle, aim - 1);
      foreach (members[i])
        burst[members[i]] = members[i] == CATCH_SLOT ? 1 : BEATS;
      rate_num[CATCH_SLOT] = 1;
      rate_den[CATCH_SLOT] = 1;
      accumulator[CATCH_SLOT] = 0;
      while (cycle < aim + MEMBERS + CATCH_MARGIN)
        @(posedge core_clk);
      foreach (members[i])
        burst[members[i]] = 1;
      line_rate(CATCH_SLOT);
      accumulator[CATCH_SLOT] = 0;
      aim += MEMBERS * PAIR;
    end

    // two more rounds, with the four OK throughout
    wait_cycles(2 * MEMBERS * PAIR);
    behind = (next_send[members[0]] - next_send[CATCH_SLOT] - lag[CATCH_SLOT] + lag[members[0]]) / 2;
    $display("%0t member %0d ended %0d words behind its place, the four were at most %0d words apart", $realtime,
             CATCH_SLOT, behind, most);
    if (most >= 195 - 6)
      fail($sformatf("stimulus: the four were %0d words apart, against a limit of 195", most));
    expect_interrupts(7'd0, 7'b0000001, "after the anchor caught up with no active member");
    foreach (members[i])
      reg_check(REG_MEMBER_0 + 12'(4 * members[i]), 32'h0004_0000, 32'h0007_0000,
                $sformatf("MEMBER_%0d after the anchor caught up", members[i]));
    check_member_status();
  endtask

  // PAYLOAD MEMBERS AFTER AN IDLE GROUP
  // After a core reset five IDLE members are aligned with no group, each sending a beat every MEMBERS cycles. Slots
  // 0, MEMBERS - 2 and MEMBERS - 1 lie within 5 words of each other and slots 1 and 7 300 words behind them, so the
  // IDLE window keeps the first three and holds out the late two. Every record goes out at beat 1 of its frame, so
  // this is settled before the late two start packet period 1, whose packets carry FIXED with SQ 0 and 1 on them.
  // The first of these to be accepted is the first payload CTRL, and with no active member the round that it starts
  // chooses the late two. They are released in read frame 32, the early three are held out, and the late two form
  // the group at the next boundary.
  // While aligned, a held-out member is tried again only after a read frame boundary. The late two therefore send
  // their records of period 1 at beat PAYLOAD_RECORD, so that the first packet is accepted 140 to 150 cycles before
  // the boundary of read frame 32 and the round spans it. From beat 340 to 364 the release then falls in the middle
  // of frame 32 at both sizes. Without a boundary in the round the early three are held out first, the block aligns
  // again, and the search makes the release.
  localparam int PAYLOAD_START  = 14;
  localparam int PAYLOAD_PERIOD = 16;
  localparam int PAYLOAD_RECORD = 352;
  localparam int PAYLOAD_ROUND  = 400;       // cycles from the first closing record to the new set

  task automatic payload_after_idle_group();
    int     early [3];
    int     early_words [3] = '{0, 3, 5};
    int     late [2] = '{1, 7};
    int     joined;
    logic [MEMBERS-1:0] early_mask;
    logic [MEMBERS-1:0] late_mask;
    logic [31:0] status;
    longint closed_at;
    longint released [2];
    bit     done;
    deadline_ns = $realtime + real'((PAYLOAD_PERIOD + SWAP_DELAY + 4 - PAYLOAD_START) * BEATS * MEMBERS) * period_ns;
    power_up(100.0);
    early = '{0, MEMBERS - 2, MEMBERS - 1};
    early_mask = '0;
    late_mask = '0;
    foreach (early[i]) begin
      lag[early[i]] = 2 * early_words[i];
      early_mask[early[i]] = 1'b1;
    end
    foreach (late[i]) begin
      lag[late[i]] = 2 * (300 + 2 * i);
      send_packets(late[i], PAYLOAD_PERIOD / 16, FIXED, i);
      late_mask[late[i]] = 1'b1;
    end
    for (int m = 0; m < MEMBERS; m++) begin
      full_rate(m);
      first_frame[m] = PAYLOAD_START;
      record_mode[m] = AT_BEAT;
      record_beat[m] = 1;
    end
    use_members(32'(early_mask | late_mask));
    start_group(PAYLOAD_START);

    // the IDLE window keeps the early three before period 1
    while (next_send[late[0]] < PAYLOAD_PERIOD * BEATS)
      @(posedge core_clk);
    foreach (late[i])
      record_beat[late[i]] = PAYLOAD_RECORD;
    reg_read(REG_STATUS, status);
    if ((stat_mst & (early_mask | late_mask)) !== late_mask || status[7:0] !== 8'h01) begin
      fail($sformatf("stimulus: stat_mst reads %b and STATUS %h as slot %0d starts frame %0d, expected the early members kept at X = 0",
                     stat_mst, status, late[0], PAYLOAD_PERIOD));
      return;
    end
    foreach (early[i])
      expect_mst(early[i], 2'd0);
    foreach (late[i]) begin
      expect_mst(late[i], 2'd1);
      reg_check(REG_MEMBER_0 + 12'(4 * late[i]), 32'h0006_0000, 32'h0007_0000, $sformatf("MEMBER_%0d before period 1", late[i]));
    end
    clear_interrupts();

    // the first payload CTRL and the round after it
    while (!record_out(late[0], PAYLOAD_PERIOD + 15))
      @(posedge core_clk);
    closed_at = cycle;
    foreach (early[i])
      expect_mst(early[i], ANY);
    foreach (late[i])
      expect_mst(late[i], ANY);
    released = '{-1, -1};
    while (cycle < closed_at + PAYLOAD_ROUND) begin
      @(posedge core_clk);
      foreach (late[i])
        if (released[i] < 0 && stat_mst[late[i]] === 1'b0)
          released[i] = cycle - closed_at;
    end
    $display("%0t stat_mst reads %b %0d cycles after the first FIXED packet closed, slots %0d and %0d OK after %0d and %0d cycles",
             $realtime, stat_mst, PAYLOAD_ROUND, late[0], late[1], released[0], released[1]);
    if ((stat_mst & (early_mask | late_mask)) !== early_mask)
      fail($sformatf("stat_mst reads %b %0d cycles after the first FIXED packet was accepted, expected the IDLE members held out and the FIXED members OK",
                     stat_mst, PAYLOAD_ROUND));
    foreach (early[i]) begin
      expect_mst(early[i], 2'd1);
      expect_held[early[i]] = 2'd1;
    end
    foreach (late[i])
      expect_mst(late[i], 2'd0);
    reg_read(REG_STATUS, status);
    if (status[15:8] !== 8'(PAYLOAD_PERIOD + 16))
      fail($sformatf("stimulus: STATUS reads %h after the round, expected read frame %0d in progress", status,
                     PAYLOAD_PERIOD + 16));
    foreach (early[i])
      reg_check(REG_MEMBER_0 + 12'(4 * early[i]), 32'h0006_0000, 32'h0007_0000, $sformatf("MEMBER_%0d after the round", early[i]));
    expect_interrupts(7'b0000001, 7'b0000001, "after the IDLE members were held out");

    // the late two form the group at the next boundary, a frame later in revision B
    joined = PAYLOAD_PERIOD + SWAP_DELAY + 1;
    foreach (late[i])
      u_model.hold_out(late[i], 0, joined - 1);
    while (u_model.frame < joined || u_model.word < 64)
      @(posedge core_clk);
    expect_map(joined, '{late[0], late[1]});
    check_frame_registers();
    check_member_status();
    wait_done_by(joined, cycle + BEATS * 13, done);
    check_interrupts(7'b0000001, 7'h7F);
  endtask

  // SWAP CASES OF THE MODEL-CHECKING FINDINGS
  // Members 0 to 9 carry payload from the packets of frames 16 to 31, every member at full bus occupancy, and
  // member 10 joins as the new EOS with the packets of frames 32 to 47, which change the map from read frame
  // SWAP_DELAY + 32. Member 11 sends IDLE at twelve members.
  localparam int SWAP_GROUP  = 10;
  localparam int SWAP_ADDING = 10;

  logic [127:0] sof_data = '0;               // data of the last first word taken

  always @(posedge core_clk)
    if (dout_valid && dout_ready && dout_sof)
      sof_data = dout_data;

  function automatic int swap_sequence(input int m);
    return m == SWAP_ADDING ? SWAP_GROUP : shuffled(m, SWAP_GROUP);
  endfunction

  task automatic swap_group_start();
    int lag_words [12] = '{30, 80, 0, 120, 60, 20, 100, 10, 50, 90, 40, 70};
    int old_eos;
    power_up(100.0);
    for (int m = 0; m < MEMBERS; m++) begin
      full_rate(m);
      lag[m] = 2 * lag_words[m];
    end
    for (int m = 0; m < SWAP_GROUP; m++) begin
      send_packets(m, 1, swap_sequence(m) == SWAP_GROUP - 1 ? EOS : NORM, swap_sequence(m));
      if (swap_sequence(m) == SWAP_GROUP - 1)
        old_eos = m;
    end
    send_packets(SWAP_ADDING, 1, ADD, SWAP_GROUP);
    send_packets(SWAP_ADDING, 2, EOS, SWAP_GROUP);
    send_packets(old_eos, 2, NORM, SWAP_GROUP - 1);
    record_mode[SWAP_ADDING] = AT_BEAT;
    record_mode[old_eos] = AT_BEAT;
    start_group();
  endtask

  // Member m stays failed from its record of frame f on, so that no recovery keeps it in the map.
  function automatic void failed_from(input int m, input int f);
    for (int g = f; g < FRAMES; g++)
      defect[m][g] = 1'b1;
    expect_mst(m, ANY);
    expect_failed[m] = ANY;
    expect_confirmed[m] = ANY;
  endfunction

  // Sends the held record of member m that is due at cycle at, with a defect from it on.
  task automatic defect_record_at(input int m, input longint at);
    int f;
    f = (next_send[m] + int'((at - cycle) / MEMBERS)) / BEATS;
    record_mode[m] = HELD;
    failed_from(m, f);
    while (!(record_due[m] && record_frame[m] == f))
      @(posedge core_clk);
    if (at <= cycle)
      fail($sformatf("stimulus: member %0d frame %0d starts after cycle %0d", m, f, at));
    record_time[m] = at;
    while (record_due[m])
      @(posedge core_clk);
    record_mode[m] = RANDOM;
  endtask

  // The model's errors at the first word of read frame f mean that the word fits no map that it allows.
  task automatic judge_first_word(input int f, input string when);
    int seen;
    seen = u_model.errors;
    while (u_model.frame < f) begin
      seen = u_model.errors;
      @(posedge core_clk);
    end
    @(posedge core_clk);
    if (u_model.errors > seen)
      fail($sformatf("the first word of read frame %0d (%032h) fits no lane map allowed %s", f, sof_data, when));
  endtask

  function automatic string map_text(input int f);
    string text;
    text = "";
    for (int i = 0; i < u_model.count_of(f); i++)
      text = {text, $sformatf(" %0d", u_model.slot_of(f, i))};
    return text;
  endfunction

  // PACKET CHANGE AFTER A RESENT HOLD
  // Member first fails halfway through its frame 45, in read frame 45, and member second, 120 words ahead of
  // the read side, by a defect record RESEND_OFFSET cycles before the first word of read frame 47 is expected
  // from the first words of 45 and 46. Revision B holds the removal of first, named 47, through 47, and the
  // removal of second joins it. The packet change must still take effect at 49 in revision B and at 48 in
  // revision A. In revision B both members leave at 48 with the held change or at 49 with the packet change.
  // In revision A first leaves at 47 and second at 47 or 48.
  localparam int RESEND_OFFSET = 20;

  task automatic packet_after_resend();
    int first;
    int second;
    int late;
    int slots [$];
    longint previous_start;
    longint held_start;
    longint predicted;
    bit done;
    first = 5;
    second = 2;
    late = SWAP_DELAY - 16;
    deadline_ns = $realtime + 40.0 * BEATS * MEMBERS * period_ns;
    swap_group_start();
    u_model.leave_map(first, 47 + late, 47 + 2 * late);
    u_model.mark_undefined(first, 45, FRAMES - 1);
    u_model.leave_map(second, 47 + late, 48 + late);
    u_model.mark_undefined(second, 46, FRAMES - 1);
    settle_status(20);
    failed_from(first, 45);
    defect_in(first, 45);

    // the first word of 47 from those of 45 and 46
    while (u_model.frame < 45)
      @(posedge core_clk);
    @(posedge core_clk);
    previous_start = first_word_cycle;
    while (u_model.frame < 46)
      @(posedge core_clk);
    @(posedge core_clk);
    held_start = first_word_cycle;
    predicted = 2 * held_start - previous_start;
    defect_record_at(second, predicted - RESEND_OFFSET);
    judge_first_word(47, $sformatf("after members %0d and %0d failed", first, second));
    $display("%0t defect record of member %0d at cycle %0d, first word of read frame 47 at %0d (predicted %0d)",
             $realtime, second, record_sent[second], first_word_cycle, predicted);
    if (first_word_cycle - record_sent[second] < 10 || first_word_cycle - record_sent[second] > 24)
      fail($sformatf("stimulus: the defect record of member %0d came %0d cycles before the first word of read frame 47",
                     second, first_word_cycle - record_sent[second]));
    for (int f = 48; f <= 49; f++)
      judge_first_word(f, $sformatf("with the packet change of frames 32 to 47 at read frame %0d", 32 + SWAP_DELAY));
    wait_done_by(50, cycle + 4 * BEATS * MEMBERS, done);
    for (int f = 45; f <= 50; f++)
      $display("read frame %0d: slots%s", f, map_text(f));
    for (int index = 0; index <= SWAP_GROUP; index++)
      for (int m = 0; m <= SWAP_ADDING; m++)
        if (m != first && m != second && swap_sequence(m) == index)
          slots.push_back(m);
    for (int f = 48 + late; f <= 50; f++)
      expect_map(f, slots);
  endtask

  // REMOVAL AFTER A STALL BEFORE THE BOUNDARY
  // dout_ready goes low for STALL_CYCLES cycles while STALL_WORDS words of read frame 47 are left, so that 48 is
  // decided and the last decisions of 47 wait. Member first fails by a defect record STALL_FAILURE cycles into
  // that wait, before the boundary of 48 (R = 47), and member second fails halfway through its frame 48. Member
  // first must be out of the map from R+2 = 49 in revision A and from R+3 = 50 in revision B (Cromarty-VCAT
  // interface, Revision B timing, second row). Revision B takes it out at 49 with the packet change that it
  // holds through 48, a frame before the second row gives, and the case lets that through. Member second leaves
  // from 49 to R+2 of its own failure, R+3 in revision B. Member third fails halfway through read frame 50, when
  // every change has been applied and nothing waits, so it must leave at exactly R+2 = 52, R+3 = 53 in revision B.
  localparam int STALL_WORDS   = 12;
  localparam int STALL_CYCLES  = 60;
  localparam int STALL_FAILURE = 20;

  // dout_ready low at the end of read frame f, with a defect record of member m inside the wait
  task automatic failure_in_wait(input int m, input int f);
    int words_after;
    longint low_at;
    longint high_at;
    longint failed_at;
    while (!(u_model.frame == f && u_model.in_frame && u_model.word >= u_model.frame_words - STALL_WORDS))
      @(posedge core_clk);
    ready_level = 1'b0;
    low_at = cycle + 1;
    defect_record_at(m, low_at + STALL_FAILURE);
    failed_at = -1;
    while (cycle < low_at + STALL_CYCLES) begin
      if (stat_mst[m] === 1'b1 && failed_at < 0)
        failed_at = cycle;
      @(posedge core_clk);
    end
    ready_level = 1'b1;
    high_at = cycle + 1;
    words_after = u_model.frame == f ? u_model.frame_words - u_model.word : 0;
    wait_done(f);
    $display("%0t dout_ready low from cycle %0d to %0d, stat_mst of member %0d at %0d, %0d words of read frame %0d after it",
             $realtime, low_at, high_at, m, failed_at, words_after, f);

    // The boundary of f + 1 follows the last decision of f, which comes after dout_ready rose when more words
    // of f than the 9 credits of the output leave after that.
    if (failed_at < 0 || words_after <= 9)
      fail($sformatf("stimulus: member %0d did not fail inside the wait (stat_mst at %0d, %0d words after it)", m,
                     failed_at, words_after));
  endtask

  // Member m fails by a defect record halfway through its own frame f, which must fall well inside read frame f.
  task automatic failure_inside(input int m, input int f);
    failed_from(m, f);
    fork
      defect_in(m, f);
    join_none
    while (stat_mst[m] !== 1'b1)
      @(posedge core_clk);
    if (u_model.frame != f || !u_model.in_frame || u_model.word < 16 || u_model.word > u_model.frame_words - 64)
      fail($sformatf("stimulus: member %0d failed at word %0d of read frame %0d, not inside %0d", m, u_model.word,
                     u_model.frame, f));
  endtask

  task automatic removal_after_stall();
    int first;
    int second;
    int third;
    bit done;
    first = 5;
    second = 2;
    third = 8;
    deadline_ns = $realtime + 45.0 * BEATS * MEMBERS * period_ns;
    swap_group_start();
    record_mode[first] = HELD;
    u_model.leave_map(first, 49, removal(49));
    u_model.mark_undefined(first, 47, FRAMES - 1);
    u_model.leave_map(second, 49, removal(50));
    u_model.mark_undefined(second, 48, FRAMES - 1);
    u_model.leave_map(third, removal(52), removal(52));
    u_model.mark_undefined(third, 50, FRAMES - 1);
    settle_status(20);
    failure_in_wait(first, 47);
    failed_from(second, 48);
    defect_in(second, 48);
    fork
      failure_inside(third, 50);
    join_none
    judge_first_word(removal(49), $sformatf("with member %0d, failed in read frame 47 (R), out from R+%0d", first,
                                            removal(49) - 47));
    wait_done_by(removal(52), cycle + 6 * BEATS * MEMBERS, done);
    for (int f = 46; f <= removal(52); f++)
      $display("read frame %0d: slots%s", f, map_text(f));
  endtask

  // LATE FAILURE AFTER A HELD FRAME
  // Member first fails halfway through read frame 48, which revision B holds for the packet change of frames 32 to
  // 47, so it leaves with that change at 49 (R+1), and at 50 (R+2) in revision A. Its removal is named 50 and stays
  // pending, although revision B has already applied it. Member second then fails by a defect record inside the
  // wait at the end of 49, after 50 was decided, and joins that removal. It missed the decision, so it must leave
  // at exactly R+2 = 51, R+3 = 52 in revision B (Cromarty-VCAT interface, Revision B timing), and not a frame
  // earlier with the removal named 50.
  task automatic late_after_hold();
    int first;
    int second;
    int first_out;
    bit done;
    first = 2;
    second = 5;
    first_out = SWAP_DELAY == 16 ? 50 : 49;
    deadline_ns = $realtime + 45.0 * BEATS * MEMBERS * period_ns;
    swap_group_start();
    record_mode[second] = HELD;
    u_model.leave_map(first, first_out, first_out);
    u_model.mark_undefined(first, 48, FRAMES - 1);
    u_model.leave_map(second, removal(51), removal(51));
    u_model.mark_undefined(second, 49, FRAMES - 1);
    settle_status(20);
    failure_inside(first, 48);
    failure_in_wait(second, 49);
    wait_done_by(removal(51), cycle + 4 * BEATS * MEMBERS, done);
    for (int f = 47; f <= removal(51); f++)
      $display("read frame %0d: slots%s", f, map_text(f));
  endtask

  // RUN
  string case_name = "";

  task automatic run_case(input string name);
    $display("case %s", name);
    case (name)
      "overrun_at_start":       overrun_at_start();
      "full_stream":            full_stream();
      "slow_leader":            slow_leader();
      "rejected_packets":       rejected_packets();
      "loa_at_judging":         loa_at_judging();
      "newcomer_after_disable": begin test_lcas_fail(); newcomer_after_disable(3, 0, 340); end
      "held_through_loss":      begin test_narrow(); held_through_loss(3, MEMBERS - 1); end
      "far_packet_first":       far_packet_first();
      "far_member_back":        far_member_back();
      "far_leader_alone":       far_leader_alone();
      "anchor_catches_up":      anchor_catches_up();
      "payload_after_idle_group": payload_after_idle_group();
      "packet_after_resend":    packet_after_resend();
      "removal_after_stall":    removal_after_stall();
      "late_after_hold":        late_after_hold();
      default:                  fail($sformatf("no case named %s", name));
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, core clock %0.3f ns", test_name, period_ns);
    if ($value$plusargs("case=%s", case_name)) begin
      test_name = case_name;
      run_case(case_name);
    end else
      case (test_name)
        "workload":       test_workload();
        "late_sideband":  begin test_late_sideband(); quiet_bench(); overrun_at_start(); end
        "lcas":           begin test_lcas(); quiet_bench(); slow_leader(); quiet_bench(); removal_after_stall(); end
        "narrow":         begin test_narrow(); held_through_loss(3, MEMBERS - 1); end
        "latency":        begin test_latency(); quiet_bench(); far_packet_first(); quiet_bench(); far_member_back(); quiet_bench();
                                far_leader_alone(); end
        "outages":        begin test_outages(); quiet_bench(); loa_at_judging(); end
        "resets":         begin test_resets(); quiet_bench(); test_counters(); end
        "lcas_ack":       begin test_lcas_ack(); quiet_bench(); far_close_between(); end
        "lcas_fail":      begin test_lcas_fail(); newcomer_after_disable(3, 0, 340); end
        "lcas_fixed":     begin test_lcas_fixed(); quiet_bench(); packet_after_resend(); quiet_bench(); late_after_hold(); end
        "delay_join":     begin test_delay_join(); quiet_bench(); af2_case(); quiet_bench(); rejected_packets(); quiet_bench();
                                anchor_catches_up(); quiet_bench(); payload_after_idle_group(); end
        "counters":       test_counters();
        "frame_shifts":   test_frame_shifts();
        default:          fail($sformatf("no test named %s", test_name));
      endcase
    finish_run();
  end

endmodule
