// OPU2-Xv virtual concatenation sink for up to twelve ODU2 members.
`ifdef VCAT_TWELVE
module vcat_sink_twelve #(
`else
module vcat_sink #(
`endif
  parameter int MEMBERS = vcat_pkg::MEMBERS
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 pclk,
  input  logic                 presetn,

  input  logic                 din_valid,
  input  logic                 din_sof,
  input  logic [3:0]           din_member,
  input  logic [127:0]         din_data,

  input  logic                 sb_valid,
  input  logic [3:0]           sb_member,
  input  logic [7:0]           sb_mfas,
  input  logic [23:0]          sb_vcoh,
  input  logic                 sb_defect,

  output logic                 stat_valid,
  output logic                 stat_rs_ack,
  output logic [MEMBERS-1:0]   stat_mst,

  output logic                 dout_valid,
  output logic                 dout_sof,
  output logic [127:0]         dout_data,
  input  logic                 dout_ready,

  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,
  output logic                 apb_irq,

  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]          scan_in,         // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]          scan_out
);

  assign scan_out = '0;

  // RESETS
  logic core_rst;
  logic apb_rst;

  vcat_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  vcat_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .rst_n_async (presetn),
    .rst         (apb_rst)
  );

  // INGRESS
  logic                  beat_valid;
  logic [3:0]            beat_member;
  logic                  beat_sof;
  logic                  beat_last;
  logic [8:0]            beat_address;
  logic [127:0]          beat_data;
  logic [9*MEMBERS-1:0]  write_pointer;
  logic                  rec_valid;
  logic [3:0]            rec_member;
  logic [7:0]            rec_mfas;
  logic [23:0]           rec_vcoh;
  logic                  rec_defect;
  logic [MEMBERS-1:0]    member_en;
  logic [8:0]            delay_limit;

  vcat_ingress #(
    .MEMBERS (MEMBERS)
  ) u_ingress (
    .clk           (core_clk),
    .rst           (core_rst),
    .din_valid     (din_valid),
    .din_sof       (din_sof),
    .din_member    (din_member),
    .din_data      (din_data),
    .sb_valid      (sb_valid),
    .sb_member     (sb_member),
    .sb_mfas       (sb_mfas),
    .sb_vcoh       (sb_vcoh),
    .sb_defect     (sb_defect),
    .member_en     (member_en),
    .beat_valid    (beat_valid),
    .beat_member   (beat_member),
    .beat_sof      (beat_sof),
    .beat_last     (beat_last),
    .beat_address  (beat_address),
    .beat_data     (beat_data),
    .write_pointer (write_pointer),
    .rec_valid     (rec_valid),
    .rec_member    (rec_member),
    .rec_mfas      (rec_mfas),
    .rec_vcoh      (rec_vcoh),
    .rec_defect    (rec_defect)
  );

  // MEMBER SLICES
  logic                  release_pulse;
  logic [MEMBERS-1:0]    reload;
  logic                  frame_begin;
  logic [MEMBERS-1:0]    slice_filler;
  logic [9*MEMBERS-1:0]  start_address;
  logic [MEMBERS-1:0]    start_found;
  logic                  read_hold;
  logic [4*MEMBERS-1:0]  advance;
  logic [1:0]            width_code;
  logic [MEMBERS-1:0]    member_ok;
  logic [64*MEMBERS-1:0] head;
  logic [MEMBERS-1:0]    slice_ready;
  logic [MEMBERS-1:0]    next_ready;
  logic [MEMBERS-1:0]    overrun;
  logic [MEMBERS-1:0]    word_arrived;

  for (genvar i = 0; i < MEMBERS; i++) begin : g_member
    vcat_member_slice #(
      .INDEX (i)
    ) u_slice (
      .clk           (core_clk),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .beat_valid    (beat_valid),
      .beat_member   (beat_member),
      .beat_last     (beat_last),
      .beat_address  (beat_address[7:0]),
      .beat_data     (beat_data),
      .reload        (reload[i]),
      .frame_begin   (frame_begin),
      .start_address (start_address[9*i +: 9]),
      .start_found   (start_found[i]),
      .read_hold     (read_hold),
      .advance       (advance[4*i +: 4]),
      .width_code    (width_code),
      .member_ok     (member_ok[i]),
      .head          (head[64*i +: 64]),
      .ready         (slice_ready[i]),
      .next_ready    (next_ready[i]),
      .overrun       (overrun[i]),
      .filler        (slice_filler[i]),
      .word_arrived  (word_arrived[i])
    );
  end

  // ALIGNMENT
  logic                  frame_done;
  logic                  near_end;
  logic                  seamless;
  logic                  stream_waiting;
  logic                  frame_starting;
  logic                  map_switch;
  logic                  read_frame_start;
  logic [7:0]            next_mfi;
  logic                  stream_abort;
  logic [7:0]            rd_mfi;
  logic                  aligned;
  logic [MEMBERS-1:0]    member_present;
  logic [2*MEMBERS:0]    window_basis;
  logic [MEMBERS-1:0]    member_failed;
  logic [MEMBERS-1:0]    member_held;
  logic [MEMBERS-1:0]    member_mfi_ok;
  logic [9*MEMBERS-1:0]  member_delay;
  logic                  ev_delay;
  logic                  ev_loa;
  logic                  ev_mfi;
  logic                  ev_fail;
  logic [4*MEMBERS-1:0]  active_map;
  logic [3:0]            active_count;
  logic [MEMBERS-1:0]    active_mask;
  logic                  map_epoch;
  logic [3:0]            staged_count;
  logic [MEMBERS-1:0]    staged_mask;
  logic [4*MEMBERS-1:0]  staged_sequence;
  logic                  staged_epoch;
  logic [MEMBERS-1:0]    upcoming_mask;
  logic [MEMBERS-1:0]    read_mask;
  logic                  ev_swap;
  logic [MEMBERS-1:0]    payload_ctrl;
  logic [MEMBERS-1:0]    packet_live;
  logic [MEMBERS-1:0]    packet_idle;

  vcat_align #(
    .MEMBERS (MEMBERS)
  ) u_align (
    .clk            (core_clk),
    .rst            (core_rst),
    .member_en      (member_en),
    .delay_limit    (delay_limit),
    .beat_valid     (beat_valid),
    .beat_member    (beat_member),
    .beat_sof       (beat_sof),
    .beat_address   (beat_address),
    .write_pointer  (write_pointer),
    .rec_valid      (rec_valid),
    .rec_member     (rec_member),
    .rec_mfas       (rec_mfas),
    .rec_defect     (rec_defect),
    .slice_ready    (slice_ready),
    .next_ready     (next_ready),
    .overrun        (overrun),
    .word_arrived   (word_arrived),
    .payload_ctrl   (payload_ctrl),
    .packet_live    (packet_live),
    .packet_idle    (packet_idle),
    .active_mask    (active_mask),
    .upcoming_mask  (upcoming_mask),
    .staged_mask    (staged_mask),
    .read_mask      (read_mask),
    .slice_filler   (slice_filler),
    .frame_done     (frame_done),
    .near_end       (near_end),
    .seamless       (seamless),
    .frame_begin    (frame_begin),
    .stream_waiting (stream_waiting),
    .frame_starting (frame_starting),
    .next_mfi       (next_mfi),
    .release_pulse  (release_pulse),
    .reload         (reload),
    .map_switch     (map_switch),
    .read_frame_start (read_frame_start),
    .stream_abort   (stream_abort),
    .rd_mfi         (rd_mfi),
    .aligned        (aligned),
    .start_address  (start_address),
    .start_found    (start_found),
    .member_ok      (member_ok),
    .member_present (member_present),
    .window_basis   (window_basis),
    .member_failed  (member_failed),
    .member_held    (member_held),
    .member_mfi_ok  (member_mfi_ok),
    .member_delay   (member_delay),
    .ev_delay       (ev_delay),
    .ev_loa         (ev_loa),
    .ev_mfi         (ev_mfi),
    .ev_fail        (ev_fail)
  );

  // LCAS
  logic                  lcas_valid;
  logic [4*MEMBERS-1:0]  lcas_map;
  logic [3:0]            lcas_count;
  logic [MEMBERS-1:0]    lcas_mask;
  logic [7:0]            lcas_mfi;
  logic [4*MEMBERS-1:0]  member_ctrl;
  logic [8*MEMBERS-1:0]  member_sq;
  logic                  ev_crc;
  logic                  ev_seq;

  vcat_lcas #(
    .MEMBERS (MEMBERS)
  ) u_lcas (
    .clk            (core_clk),
    .rst            (core_rst),
    .rec_valid      (rec_valid),
    .rec_member     (rec_member),
    .rec_mfas       (rec_mfas),
    .rec_vcoh       (rec_vcoh),
    .rec_defect     (rec_defect),
    .member_en      (member_en),
    .member_ok      (member_ok),
    .member_present (member_present),
    .rd_frame_start (read_frame_start),
    .rd_mfi         (rd_mfi),
    .frame_starting (frame_starting),
    .active_mask    (active_mask),
    .packet_live    (packet_live),
    .packet_idle    (packet_idle),
    .next_valid     (lcas_valid),
    .next_map       (lcas_map),
    .next_count     (lcas_count),
    .next_mask      (lcas_mask),
    .next_mfi       (lcas_mfi),
    .member_ctrl    (member_ctrl),
    .member_sq      (member_sq),
    .ev_crc         (ev_crc),
    .ev_seq         (ev_seq),
    .stat_valid     (stat_valid),
    .stat_rs_ack    (stat_rs_ack),
    .stat_mst       (stat_mst)
  );

  always_comb begin
    for (int i = 0; i < MEMBERS; i++) begin
      payload_ctrl[i] = (member_ctrl[4*i +: 4] == vcat_pkg::CTRL_FIXED) || (member_ctrl[4*i +: 4] == vcat_pkg::CTRL_NORM)
                        || (member_ctrl[4*i +: 4] == vcat_pkg::CTRL_EOS);
    end
  end

  // SWAP CONTROL
  vcat_swap #(
    .MEMBERS (MEMBERS)
  ) u_swap (
    .clk             (core_clk),
    .rst             (core_rst),
    .next_valid      (lcas_valid),
    .next_map        (lcas_map),
    .next_count      (lcas_count),
    .next_mask       (lcas_mask),
    .next_mfi        (lcas_mfi),
    .frame_starting  (frame_starting),
    .frame_mfi       (next_mfi),
    .map_switch      (map_switch),
    .staged_count    (staged_count),
    .staged_mask     (staged_mask),
    .staged_sequence (staged_sequence),
    .staged_epoch    (staged_epoch),
    .active_map      (active_map),
    .active_count    (active_count),
    .active_mask     (active_mask),
    .map_epoch       (map_epoch),
    .upcoming_mask   (upcoming_mask),
    .ev_swap         (ev_swap)
  );

  // CROSSBAR
  logic                  word_valid;
  logic                  word_sof;
  logic [127:0]          word_data;
  logic                  word_taken;

  vcat_crossbar #(
    .MEMBERS (MEMBERS)
  ) u_crossbar (
    .clk             (core_clk),
    .rst             (core_rst),
    .release_pulse   (release_pulse),
    .stream_abort    (stream_abort),
    .active_map      (active_map),
    .map_epoch       (map_epoch),
    .staged_count    (staged_count),
    .staged_mask     (staged_mask),
    .staged_sequence (staged_sequence),
    .staged_epoch    (staged_epoch),
    .slice_ready     (slice_ready),
    .head            (head),
    .word_taken      (word_taken),
    .dout_valid      (dout_valid),
    .advance         (advance),
    .width_code      (width_code),
    .read_hold       (read_hold),
    .frame_done      (frame_done),
    .near_end        (near_end),
    .seamless        (seamless),
    .frame_begin     (frame_begin),
    .frame_mask      (read_mask),
    .stream_waiting  (stream_waiting),
    .word_valid      (word_valid),
    .word_sof        (word_sof),
    .word_data       (word_data)
  );

  // EGRESS
  logic fifo_empty;

  vcat_egress u_egress (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .flush      (stream_abort),
    .word_valid (word_valid),
    .word_sof   (word_sof),
    .word_data  (word_data),
    .word_taken (word_taken),
    .dout_valid (dout_valid),
    .dout_sof   (dout_sof),
    .dout_data  (dout_data),
    .dout_ready (dout_ready),
    .fifo_empty (fifo_empty)
  );

  // REGISTERS
  logic        acc_valid;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        acc_err;
  logic        irq_core;

  vcat_apb u_apb (
    .pclk        (pclk),
    .p_rst       (apb_rst),
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .acc_valid   (acc_valid),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_done    (acc_done),
    .acc_rdata   (acc_rdata),
    .acc_err     (acc_err),
    .irq_core    (irq_core)
  );

  vcat_regs #(
    .MEMBERS (MEMBERS)
  ) u_regs (
    .clk           (core_clk),
    .rst           (core_rst),
    .acc_valid     (acc_valid),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_done      (acc_done),
    .acc_rdata     (acc_rdata),
    .acc_err       (acc_err),
    .irq_core      (irq_core),
    .member_en     (member_en),
    .delay_limit   (delay_limit),
    .aligned       (aligned),
    .active_count  (active_count),
    .rd_mfi        (rd_mfi),
    .active_mask   (active_mask),
    .active_map    (active_map),
    .member_ctrl   (member_ctrl),
    .member_sq     (member_sq),
    .member_failed (member_failed),
    .member_held   (member_held),
    .member_mfi_ok (member_mfi_ok),
    .member_delay  (member_delay),
    .stat_mst      (stat_mst),
    .stat_rs_ack   (stat_rs_ack),
    .ev_delay      (ev_delay),
    .ev_loa        (ev_loa),
    .ev_mfi        (ev_mfi),
    .ev_crc        (ev_crc),
    .ev_seq        (ev_seq),
    .ev_fail       (ev_fail),
    .ev_swap       (ev_swap)
  );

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

  always @(posedge core_clk) begin
    reset_seen <= reset_seen || core_rst;
    checks_armed <= reset_seen;
  end

  // A frame that is released with members while the sequencer is idle and the FIFO is empty has
  // its first word at dout within eight cycles of the release, the SRAM read and the registered
  // ports included. The age counter only serves the check and is removed by synthesis.
  logic       awaiting_word;
  logic [3:0] release_age;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      awaiting_word <= 1'b0;
      release_age <= '0;
    end else if (release_pulse && frame_done && (staged_count != 4'd0) && fifo_empty && !dout_valid) begin
      awaiting_word <= 1'b1;
      release_age <= '0;
    end else if (dout_valid) begin
      awaiting_word <= 1'b0;
    end else if (awaiting_word && release_age != 4'd15) begin
      release_age <= release_age + 4'd1;
    end
  end

  first_word_on_time: assert property (
    @(posedge core_clk) disable iff ((core_rst !== 1'b0) || !checks_armed)
    awaiting_word |-> (release_age < 4'd8)
  );

  // A held-out member is released, and stat_mst shows it OK, within the first 2 x MEMBERS + 11
  // cycles of a read frame (33 at eleven members, 35 at twelve), the cycle of the decision that
  // starts the frame being the first. A change of the candidates, or of which of them count as
  // payload members, delays it to the next scan pair, at most 60 cycles after the change, or with
  // no active member to the pair after a new window round, at most 400 cycles after it. Every change
  // of the window search's basis starts such a round. While the block is not aligned there is no
  // read frame, and the search may release a member at any time, so those releases are not checked.
  localparam logic [5:0] RELEASE_BOUND = 6'(2 * MEMBERS + 11);

  logic [MEMBERS-1:0] hold_shown;        // stat_mst shows FAIL because of a hold-out
  logic [MEMBERS-1:0] present_seen;
  logic [2*MEMBERS:0] basis_seen;
  logic [5:0]         frame_age;
  logic [5:0]         frame_age_now;
  logic [8:0]         change_age;
  logic               change_groupless;  // the last change came with no active member

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      hold_shown <= '0;
      present_seen <= '0;
      basis_seen <= '0;
      frame_age <= '1;
      change_age <= '1;
      change_groupless <= 1'b0;
    end else begin
      hold_shown <= member_held | (hold_shown & member_present & stat_mst);
      present_seen <= member_present;
      basis_seen <= window_basis;
      if (frame_begin) begin
        frame_age <= 6'd1;
      end else if (frame_age != '1) begin
        frame_age <= frame_age + 6'd1;
      end
      if ((member_present != present_seen) || (window_basis != basis_seen)) begin
        change_age <= 9'd0;
        change_groupless <= active_mask == '0;
      end else if (change_age != '1) begin
        change_age <= change_age + 9'd1;
      end
    end
  end

  assign frame_age_now = frame_begin ? 6'd0 : frame_age;

  for (genvar i = 0; i < MEMBERS; i++) begin : g_release_check
    release_early_in_frame: assert property (
      @(posedge core_clk) disable iff ((core_rst !== 1'b0) || !checks_armed)
      (aligned && hold_shown[i] && $fell(stat_mst[i]))
        |-> ((frame_age_now < RELEASE_BOUND) || (change_age < 9'd60)
             || (change_groupless && (change_age < 9'd400)))
    );
  end

endmodule
