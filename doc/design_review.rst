Cromarty-VCAT design review
===========================

The architecture was reviewed before any design work, by reading it against
the requirements and working concrete cases through it step by step, with its
area, pin, timing, clock and power budgets recomputed. Only faults shown by a
failing case were kept. Rows DR1 to DR13 come from that review, and the
architecture was then fixed. *Cromarty-VCAT specification* is the result.

A second reading of the failure, delay, SRAM port, hold-out, latency and
reset rules, done the same way, gave rows SR1 to SR6. Their fixes are part of
the specification.

Rows TR1 to TR6 came after the RTL freeze, from runs of the testbench
written while sharpening it against surviving mutants. Each was reproduced
in simulation. TR4 meets the interface and is kept as a note. TR6 failed a
committed run and was fixed in the RTL. TR1, TR2, TR3 and TR5 were faults of
the frozen RTL that no committed run exercised, and each row says whether it
is fixed. Row TR7, a held-out member that rejoined only through a new
packet, was listed as open at the freeze and was fixed with them. Each
fixed row names the directed case that covers it. The cases were written
from *Cromarty-VCAT interface* by someone other than the RTL's author, and
each was seen to fail on the RTL before its fix.

Rows AR1 to AR5 come from a fresh review of the architecture as it stood
after the TR rows, made from the documents alone in the same way. Each
failing case was then run against the RTL in a scratch copy of the
testbench. Where it did not fail, the documents were missing a rule that the
RTL already follows, and they now state it.

Rows RB1 to RB5 come from a review of revision B, made from the documents
alone in the same way. Their fixes are in revision B's RTL patch and in the
documents. Their directed cases are in the base testbench and take the
expected frames from the revision, so each revision's bench checks its own
rule.

Rows TW1 and TW2 come from the first runs of the testbench on the
twelve-member derivative ``vcat_sink_twelve``. Both are races in the
alignment unit that depend on where a scan stands when a change arrives.
The scan timing of twelve members hit them in committed runs, and the same
runs at eleven members, with every member's frames shifted by 0 to 25
beats (the bench's frame_shift plusarg), failed in the same way: 11 shifts
for TW1 and 4 for TW2. Row FJ1 is the unknown that four-state runs of a late
join showed. All three are fixed in the RTL of both sizes, and the shift
cases became the run test=frame_shifts.

Rows AF1 to AF4 come from a fresh review of the planned fix of TW1, TW2 and
FJ1, made from the requirements and the documents alone before the fix
landed. Its commonest case, a member that joins the map between its two
slots, changed the fix. The plan judged such a member like a member that is
not active, which still let a lower slot be judged against a range without
it. The scan pair now starts again at each read frame start instead.

Rows TD1 to TD5 come from a fresh review of the changes that twelve members
bring, made from the requirements and the documents alone, before the
derivative was laid out. It found one serious fault and four moderate ones.
Each became a document fix, a floorplan rule with its check, or a case in
the bench at twelve members.

Rows SC1 to SC5 come from a fresh review of the spare-cell plan and of
revision B as a metal-only change on the spares, made from the requirements
and the documents alone before the base was laid out again. Each fix is in
the spare sets, the ECO scripts or the documents, and each row names the
run that covers it or says that none does.

Row RR1 comes from the release run of 1.2, whose gate simulation of the
twelve-member revision B failed from one random start. The bench had left
one member's lag to that start; the design fault that it showed is fixed in
the RTL of both sizes, and its directed case runs at both.

Rows RF1 to RF6 are faults of the read side and the alignment unit, each
shown by a directed case at the ports that failed on the RTL at both sizes
and in both revisions. RF1 to RF6 are fixed in the RTL of both
sizes, which revision B takes with its patch. Row RF7 is the
release bound of a held-out member, which the targets table of
*Cromarty-VCAT*, section Targets, gave as checked by RTL assertions in every
run while no assertion covered it.

Rows RF8 and RF9 are two more faults of the alignment rules, a case of the
counting rule of RF3 that its fix left and a loss of alignment that meets the
load of the search reference. Each is shown by a directed case at the ports
that failed on the RTL at both sizes and in both revisions, and each is
fixed in the RTL of both sizes, which revision B takes unchanged.

Row RF10 is a case of the far-member rules of TR3 and RF3 that their fixes
left: a member far ahead of the others kept alone after alignment with no
group. It is shown by a directed case at the ports that failed on the RTL at
both sizes and in both revisions, and it is fixed in the RTL of both sizes,
which revision B takes unchanged.

Rows MF1 and MF2 come from the swap pipeline model once it followed the
read frame boundary of the RTL cycle by cycle (*Cromarty-VCAT model
checking*, section Present results). Each was confirmed by a directed case
at the ports that failed on the RTL at both sizes. Both are fixed, MF1 in
revision B's patch and MF2 in the RTL of both sizes, and ``make
known-faults`` passes both cases at both sizes.

The cases were worked for the twelve members of the plan. Where a figure
depends on the member count it is given here for the eleven members that the
block now has. The LCAS and swap rules were settled later by model checking,
and their findings are kept in *Cromarty-VCAT model checking*.

A run named ``test=NAME`` is a run of the top-level testbench with that
plusarg. Every run also evaluates the RTL assertions, and a check named
``check-NAME`` is one of the project's own make targets.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - The record of frame F carries VCOH3, which follows 238 words of
       payload. A frame start labelled only when its record arrives is known
       238 words late. At any delay above 0.46 us the earliest member has
       overwritten its own start of F by then, and the block never aligns.
     - serious
     - Frame starts are labelled at din_sof with the expected MFI and
       confirmed by the record. A mismatch is an MFI error.
     - test=late_sideband, with delays up to 194 words, every record 68
       cycles before the end of its frame and one wrong MFAS
   * - DR2
     - X falls from 11 to 10 at frame F. One swap enable for both sequencer
       and lanes lets three words of F-1 pass under the new map, or three
       words of F advance under the old one. 48 bytes are misordered at every
       change.
     - serious
     - The change is a decision-stage event that travels with the words. All
       sixteen lane selects of the new frame change together.
     - test=lcas, test=lcas_ack and test=lcas_fixed scoreboards across every
       map change, and the assertion lane_map_matches_decision
   * - DR3
     - With loosely matched stages the lanes get their selects one cycle
       before or after the slices shift. Every word then carries the
       previous word's head bytes (at X = 11, lane 0 of word 1 repeats byte 0
       of SQ5).
     - serious
     - The pipeline table fixes every stage: decision d, head window d+1,
       crossbar inputs d+2, lanes d+3.
     - scoreboards of test=workload (X = 11), test=lcas (X = 9 to 11),
       test=narrow (X = 8 and 7) and test=latency (X = 1 and 2)
   * - DR4
     - A sequencer that waits for the head bytes closes a loop of 2 or 3
       cycles. The stream is capped at 96 or 64 Gb/s and the SRAMs overflow
       within about 8 us.
     - serious
     - The pipeline runs forward only. Decisions use the FIFO credit and the
       ready flags, never returned bytes.
     - test=workload, figure bench_payload_gbps
   * - DR5
     - At X = 7 a word needs three bytes from two members. With two bytes
       per member and a fresh start every word, a word takes two cycles. That
       is 64 Gb/s against 70 Gb/s arriving, and every SRAM overflows within
       18 to 77 us.
     - serious
     - Each decision takes the next min(2X, 16) bytes and the fill wraps into
       the next word.
     - test=narrow (X = 8 and 7) and test=latency (X = 1 and 2), at line
       rate for several frames
   * - DR6
     - After a core reset X = 0 and a read frame of 952X words never ends.
       The swap that adds the first members never fires, and the same holds
       after every member goes DNU.
     - serious
     - The read side steps its frame count on the common frame whatever X is
       and reloads each read pointer at every frame boundary.
     - every run, which starts from X = 0 after reset, and test=outages, in
       which every member fails and all but one join again
   * - DR7
     - 8-bit pointers wrap at 256 words. dout_ready low for 1.6 us at 5 us of
       delay overruns the earliest SRAM unseen, and a 7 us delay reads as
       0.44 us. The output is corrupt with no alarm.
     - serious
     - A 9-bit fill count per slice raises LOA at 256, and delay is measured
       in words with the MFI.
     - test=late_sideband, back-pressure past the margin expecting LOA and a
       restart, and test=latency, a member 7 us behind that is held out until
       it catches up
   * - DR8
     - A core reset alone clears the core's handshake toggle. On release it
       sees a stale request and repeats the last APB write, and a later access
       completes at once with stale data. presetn alone gives the core a
       phantom access to address 0.
     - serious
     - Either reset holds both ends of the handshake. APB answers PSLVERR
       while the core is in reset. Each reset lasts at least 40 ns.
     - test=resets, each reset at the minimum length and at every nanosecond
       of a write, with an access in the first cycle after release, and
       test=outages, each reset alone in traffic and both together
   * - DR9
     - A SRAM clock lead of up to 200 ps at SS was allowed. Read data change
       no sooner than 196 ps after the SRAM clock, so hold on all 5,632
       read-buffer inputs fails by about 20 ps.
     - serious
     - The lead is 60 to 80 ps at FF and at most 150 ps at SS.
     - check-clock
   * - DR10
     - With 11 members the line rate is 109.95 Gb/s, so a limit of 119.9
       measured at line rate can never pass. With 12 it leaves 0.036%, lost
       to the alignment wait.
     - serious
     - The workload drives the deframer bus at full occupancy and the figure
       counts from the first output word.
     - test=workload, figure bench_payload_gbps
   * - DR11
     - Six columns with 28 um channels take 367.5 um of a 368 um core. No
       halo is left, and they do not fit the 11-member outline.
     - minor
     - The channel width is derived from the outline as (W - 201.5) / 6.
     - check-floorplan
   * - DR12
     - The tap rule was inverted ("no cell closer than 30 um to a tap").
     - minor
     - Every cell lies within 30 um of a tap, with taps every 25 um.
     - sign-off placement check, and the early sign-off run in CI
   * - DR13
     - The rates gave a read every 2 cycles at X = 1. At two bytes a cycle it
       is every 16.
     - minor
     - Corrected. With SR5 the figure is every 4 cycles, which the SR3 port
       rule serves.
     - none needed
   * - SR1
     - One member fails (sb_defect, or no data). Its slice never raises
       ready, so the sequencer stops, every other member's SRAM fills and the
       whole group loses alignment.
     - serious
     - A failed member reports MST FAIL, its slice supplies 0x00 and counts
       as ready, and it leaves the alignment at once and the map at the
       second read frame boundary.
     - test=lcas, test=lcas_fail and test=lcas_fixed (sb_defect in traffic),
       and test=outages (a fibre cut, and the whole deframer bank stopped for
       6 us). The din_sof time-out is not tested on its own.
   * - SR2
     - Delay compared as frame-relative words (0 to 475) aliases modulo one
       frame. A member that leads by 480 words reads as 4 words and passes
       the check.
     - serious
     - Delay is 476 x dMFI + dword for the same MFI, compared in full with
       the limit.
     - test=narrow, a member 480 words behind the earliest, expecting DELAY
   * - SR3
     - Two reads in consecutive cycles (at the release, or at X = 1) keep a
       write waiting for two cycles. The next word lands in the one-word
       write buffer and a word is lost.
     - serious
     - After any read a waiting write gets the next SRAM cycle. The first
       read keeps its priority.
     - test=latency and test=lcas_ack scoreboards at X = 1 across the
       release, and the assertion write_buffer_free
   * - SR4
     - A newcomer arrives far ahead of the live members. Measured against
       the earliest member, the live members appear late and are held out,
       and the stream stops.
     - serious
     - Active members are measured only against each other. A newcomer,
       early or late, is held out if it would stretch their range beyond the
       limit.
     - test=narrow, a newcomer 3 us ahead of a running group, and
       test=delay_join, an early outlier before the group forms and an
       active member that drifts beyond the limit, each expecting DELAY on
       that member only
   * - SR5
     - At X = 1 the first word needs 8 decisions of 2 bytes and reaches
       dout_valid 13 cycles after the release. At X = 2 it takes 9 cycles.
       Both miss the limit of 8.
     - serious
     - At X = 1 a decision takes 8 bytes and at X = 2 four from each member,
       through an 8-byte head window and a wide window at the lanes. X = 3
       needs 3 decisions and meets the limit with no margin.
     - the assertion first_word_on_time in every run, and the latency check
       at the ports in test=workload, test=lcas (X = 10 and 11) and
       test=latency (X = 1 and 2)
   * - SR6
     - A reset synchronizer with an asynchronous output drops the reset into
       synchronously reset registers at any phase. Some registers see it one
       cycle before others, and the path is untimed.
     - serious
     - Each reset synchronizer has two flops of asynchronous clear followed
       by two plain flops. The 40 ns minimum length was rechecked and holds.
     - test=resets at every nanosecond of an access, check-reset4, and setup
       and hold on the synchronized reset at SS and FF in sign-off
   * - TR1
     - With no active member and DELAY_LIMIT at 511 words (more than the
       476 words of a frame), a member 490 words ahead whose confirming
       record comes early in its frame is counted for alignment. The read
       side then waits for a frame start that it holds only as an invalid
       older record, and STATUS.MFI stayed unchanged for over 70 us.
     - moderate
     - DELAY_LIMIT saturates at 240 words: a write of a larger value
       stores 240, and a read returns 240. Leads then stay within 246 words,
       below one frame, and with dout_ready high the fill count stays at or
       below 248 (*Cromarty-VCAT specification*, section Fill count and
       loss of alignment).
     - test=resets (write of 241 and 421, read-back 240) and test=delay_join
       (an outlier 490 words ahead under a write of 511), directed cases
   * - TR2
     - DELAY_LIMIT is raised just after a member was held out. The member is
       released at the next read frame boundary while it has not yet started
       that frame, so its slice reloads from the older record, its fill count
       passes 256 and the block raises LOA and realigns.
     - moderate
     - A held-out member in the map of the read frame that starts at a
       boundary is released there only if its record of that frame's start
       exists. Otherwise it stays held out and is tried again at the next
       boundary, after it has left the map. A member outside the map needs
       no record, because the read side waits for its first word where it
       joins. No LOA results.
     - test=delay_join, the limit raised just after a hold-out (directed case)
   * - TR3
     - The leads are clamped at 2,047 words. If the first candidate in slot
       order is more than 2,047 words from the others, their leads all clamp
       to one value and the window search sees them as level. A member 423
       words behind then stays counted until alignment, and the common frame
       and the release wait for it.
     - minor
     - A member whose lead from the reference is beyond the clamp is never
       counted within the limit of another member, and is held out when it
       is judged. Before a window is chosen, a reference that lies beyond
       the clamp from more candidates than within it is held out with DELAY,
       the round starts again, and the next candidate becomes the
       reference. The member 423 words behind is then held out with DELAY
       in whatever slot the far member sits, and the common frame does not
       wait for it. The assertion window_within_clamp checks in every run
       that no member is counted in a window with a clamped lead. Row RF10
       later measured the windows from the anchor, with no clamp, and the
       assertion anchor_level took the place of window_within_clamp.
     - test=latency (far member in slot 0) and test=lcas_fixed (far member in
       slot 10), directed cases, and the assertion window_within_clamp in
       every run
   * - TR4
     - A member that stops right after the last beat of a frame is failed
       before its last bytes leave, because a slice needs the next frame's
       first word before the frame's last decision. The frame's last word
       carries filler in that member's columns.
     - minor
     - None. A failed member's bytes are undefined, so the interface is met.
       The failure clause of the frame-boundary wait therefore acts only in
       the wait for the common frame after a loss of alignment.
     - test=late_sideband (the wait after LOA)
   * - TR5
     - A cut member that keeps sending defect records without frame starts
       counts an MFI error on every record after the first.
     - minor
     - A record that carries sb_defect, and every record of a member while
       it is failed, counts no MFI error. MFI_ERRORS and the MFI interrupt
       count only records of members that have not failed and carry no
       defect.
     - test=outages, MFI_ERRORS read during the cut (directed case)
   * - TR6
     - At alignment the first pair of scans takes the read frame's position
       as its reference while rd_mfi still holds the frame before the common
       frame. Every lead clamps to the same value, every member looks level,
       and a held-out member is released for one pair (24 cycles): stat_mst
       of a member 423 words behind showed OK for 24 cycles.
     - moderate
     - The read frame's position becomes the reference only when it was
       sampled after rd_mfi took the common frame. Until then the pair keeps
       the reference of the search.
     - test=latency, a member 423 words behind that must stay FAIL from
       1,000 cycles after its confirming record until it catches up
   * - TR7
     - A member of the map is held out when its delay passes the limit, and
       comes back within it, or the limit is raised. Its accepted CTRL is
       still NORM. The LCAS unit saw one OK flag per member and treated the
       hold-out as a failure, so the member rejoined only with its next
       accepted packet, up to 16 frames (195 us) after its release, while
       its MST already read OK.
     - moderate
     - The LCAS unit also sees each member's flag without the hold-out. A
       hold-out alone keeps the member's place, so at its release with CTRL
       FIXED, NORM or EOS it rejoins at the next read frame boundary through
       swap control, the change named for that frame. A failure, a lost MFI
       or a disable still needs a packet.
     - test=lcas_fixed, the released member carries payload again within two
       read frames (directed case)
   * - AR2
     - Members 0 to 2 are active and level, and member 3 is in ADD, tracked
       and 150 words late. Member 3 sends its din_sof of frame f-1 and then
       goes silent, with no records. Read frame f waits for its record of
       f-1, and the documents named no release before the din_sof time-out
       16,384 cycles later, by which time the active members would hold 256
       unread words and lose alignment.
     - none, documents only
     - None in the RTL. A silent member keeps its last write position, so
       the delay check holds it out once the others are DELAY_LIMIT words
       ahead of it, and the frame starts. In simulation member 3 was held out
       1,205 cycles after it stopped and read frame f started on time.
       Stopped just before a late record, the worst place, it left the
       active members with 164 unread words at the frame start when level
       (ended by the time-out), and with 190 when 150 words late (ended by the
       hold-out), or 235 under a limit of 240, with no LOA. The documents now
       give the bound of DELAY_LIMIT + 6 unread words, which holds for a
       limit up to 249.
     - test=lcas, two members that go silent without a defect record
       (directed case)
   * - AR1
     - Members 0 and 1 are active and level. Member 2 starts its frames 150
       words ahead of them and member 3 150 words behind. Each newcomer was
       measured only against the active members, so both lay within the
       limit, both reported MST OK and both joined at read frame m+16, 300
       words apart. That frame waits for member 3's first word, by which
       time member 2 has written 300 words of it and overwritten its first
       44. In simulation both joined at read frame 64 and the block lost
       alignment when it started.
     - serious
     - Members that are not active are let in one at a time in slot order.
       The judging scan starts from the range of the active members and
       widens it by each member that it lets in, so of two newcomers that do
       not fit together the higher slot is held out. A first version that
       kept the member let in first, by measuring it with the active
       members, held out every such member once one of them drifted, and
       failed test=lcas. In simulation, with the newcomers in slots 3 (early)
       and 4 (late), slot 3 joined at read frame 64, slot 4 stayed held out
       and there was no LOA.
     - test=delay_join (directed case)
   * - AR3
     - After a core reset every member is IDLE, and alignment runs about two
       frames later, long before the first packet. Members 0 to 2 carry NORM,
       NORM and EOS within 20 words of each other, and IDLE members 3 to 6
       run 250 to 260 words behind them. The largest window keeps members 3
       to 6 and holds out 0 to 2. Once the packets are accepted, members 0 to
       2 are still held out and 3 to 6 carry no payload, and every retry ran
       the same window search again, so X stayed 0 until a MEMBER_EN write.
       In simulation no read frame had members by frame 36.
     - serious
     - The LCAS unit flags every member whose accepted CTRL is FIXED, NORM or
       EOS. Once a confirmed member has such a CTRL, a window's size counts
       only these members, every candidate still anchoring one, and a new
       round starts whenever the set changes. Anchors without payload keep
       the window of the first accepted member wide, which matters because
       test=delay_join failed when only payload members anchored: member 1's
       EOS came first and its window held out member 0, 20 words ahead.
       In simulation members 3 to 6 were held out with DELAY and read frame
       32 started with members 0 to 2 at X = 3.
     - test=resets (directed case)
   * - AR4
     - The wide window's select was said to be set with the map. The map
       swaps at the decision that starts a frame, but a decision forms its
       wide window two stages later. At X = 1 with a backlog, so that the
       decisions run back to back, a member joins and X becomes 2. The last
       decision of the old frame would then build its wide window with the
       new select, and part of lanes 8 to 15 of the frame's last word would
       take the new member's bytes.
     - none, documents only
     - None in the RTL. The wide window's form is registered with each
       decision, and its slots are read from the active map at d+2, which
       the swap changes at d+3 at the earliest. In simulation X went from 1
       to 2 after 58 back-to-back decisions and from 2 to 1 after 134, with
       the swap two cycles after the last decision and every word correct.
       Loading the map one cycle earlier failed lane_map_matches_decision
       and put a wrong byte in lane 9 of the last word before X = 1. The
       specification now states the timing.
     - test=lcas_ack, dout_ready low across the changes into and out of
       X = 1 and 2 (directed case)
   * - AR5
     - A member fails on missing data or on the din_sof time-out just before
       a record of its own. Records may fall anywhere in their frame, so its
       recovering record can come about 480 words later, while its removal
       at the second read frame boundary comes up to 952 words after the
       failure. The member then showed OK but left the map anyway and came
       back only with its next packet. In simulation member 0, 150 words
       ahead of members 1 and 2, failed in read frame 49 and recovered 3,832
       cycles before read frame 51 started. It was missing from read frames
       51 to 63 and came back at 64. A source that never saw the short FAIL
       sends X members while the sink reads X-1, so the whole group is wrong
       for up to 16 frames.
     - moderate
     - A member that is OK again while it is still in the map stays in the
       next map. A recovery before the removal frame starts cancels the
       removal with no SWAP event, and the member's bytes are correct from
       the first read frame that starts after it is OK. After that the member
       leaves and needs a packet. In simulation member 0 stayed at X = 3 for
       recoveries up to 16 cycles before read frame 51 started, with its
       bytes correct from frame 51, and left until frame 64 for later ones.
     - test=late_sideband, a failed member that recovers before its removal
       (directed case)
   * - RB2
     - Every member stalls for 6 us in read frame 38 and fails, and the read
       side reads frames 39 and 40 as filler from stale read pointers.
       Revision B keeps the members in the map until 41, so one that
       recovers late in read frame 40 stays in the map, as row AR5 wants,
       with a fill count of 256 against its stale pointer. In simulation
       member 4 raised LOA 1.3 us before read frame 41 started. A held-out
       member released before it leaves meets the same stale pointer.
     - serious
     - A slice that gives filler raises no overrun, since its read pointer
       is set again only at the next reload. In simulation six members
       recovered before read frame 41, stayed in the map with their bytes
       correct from 41, and no LOA followed. The released member's reload
       from an older record is row TR2, whose fix in the base covers both
       revisions.
     - test=outages (recovery after the 6 us stall, no LOA) and test=lcas
       (release before the removal, no LOA), directed cases in both
       revisions
   * - RB1
     - Member 3 fails in read frame 60 with nothing else waiting, so its
       removal is named 62 and revision B holds it through 62. Member 7
       fails in 62, and its removal is named 64, whose MFI bits 3:0 are 0.
       The swap control took it for a packet change, ended the hold and
       loaded both removals at 65. Both members stayed in the map two frames
       longer than the interface allows.
     - moderate
     - The LCAS unit sends a packet flag with every map, and only a flagged
       map for another frame ends a hold. The swap model now bounds a failed
       member that meets no packet change to two frame starts in revision B.
       The rule by MFI bits fails that bound after 20,307 states.
     - test=workload, two failures around a held frame before a packet frame
       (directed case, both revisions), and the swap pipeline model in
       revision B
   * - RB3
     - A packet accepted at the end of write frame 63 changes the lane map
       at read frame 65 in revision B. The interface said that register
       fields other than STATUS and MAP were the same in both revisions, so
       SWAP and the active bit of MEMBER_10 at 64, and also that SWAP comes
       when the lane map changes, at 65. Its definition made the active
       members of a frame its lane map, which does not hold in 64.
     - moderate
     - None in the RTL, whose SWAP, STATUS, MAP and bit 19 of MEMBER_m all
       come from the active map of the swap control. The interface now
       separates the members that carry payload from the lane map, names
       bit 19 "in the lane map", and lists these four fields as following
       the lane map, one frame later in revision B.
     - test=lcas_ack, STATUS, MAP, MEMBER_m and the SWAP bit read in read
       frame 48, which the joint change names and revision B holds, and SWAP
       read again after frame 49 (directed case, both revisions)
   * - RB4
     - At X = 11, MEMBER_EN = 0x3FF is written in read frame R. Member 10's
       beats are ignored, but it stays in the map up to R+1 (revision A) or
       R+2 (revision B). The interface gave filler and "counts as ready" only
       for failed members, and the missing-data failure only for active
       ones, so it left open whether the slice stalls the stream once its
       buffered words run out, after about 2,200 cycles.
     - none, documents only
     - None in the RTL, in either revision. Clearing the enable clears the
       member's MFI and failed flags in the alignment unit, so it is no
       longer OK, and its slice then supplies 0x00 and counts as ready, as
       for a failed member. Its fill count is not checked for LOA, and the
       LCAS unit drops it from the next map. The interface now states this
       and lists a disabled member's bytes as undefined until it leaves.
     - test=workload, a member disabled in mid frame at X = 11 (directed case,
       both revisions)
   * - RB5
     - A packet change named 64 is held through read frame 64. Member 7
       fails on missing data 4 cycles before the decision that starts 65.
       The LCAS unit still reads frame 64 and names 66, and the map reaches
       swap control after that decision, so the hold ends without the
       removal, which is then held through 66 and loaded at 67. The
       interface gave 65.
     - moderate
     - None in the RTL. A change reaches swap control 8 cycles after it is
       declared (one cycle to the failed flag, one to the status, one into
       the LCAS unit, four through its map pipeline, one to send), 4 cycles
       after ``stat_mst`` shows it. *Cromarty-VCAT interface*, section
       Revision B timing, gives the changes that miss a boundary and leave
       as though nothing waited, and the window at the ports.
     - test=workload, a failure a few cycles before the boundary that ends a
       held frame (directed case, both revisions)
   * - TD1
     - At X = 12 the output word has 8.06 Gb/s above the line rate, against
       18.05 at eleven, so a backlog drains more than twice as slowly.
       ``dout_ready`` low in 1 cycle of 12 gives 117.3 Gb/s, which at
       eleven members costs nothing and at twelve fills the SRAMs to LOA in
       about 300 us. The interface said ``dout_ready`` may be low for any
       number of cycles.
     - serious
     - None in the RTL. *Cromarty-VCAT interface*, section Reassembled
       stream, now bounds ``dout_ready`` to high in at least X x 9.995 / 128
       of the cycles over a frame, beyond the 1.5 us episode that the SRAM
       margin absorbs, and gives the recovery after that episode (9.1 us at
       X = 11, 22.3 us at X = 12).
     - test=late_sideband, ``dout_ready`` high 93.89% of cycles at X = 12
       (bound 93.70%) and 86.16% at X = 11 (85.89%) for about 2.6 read
       frames, with no LOA
   * - TD2
     - The specification put member 2k low and 2k+1 high in column k and
       member 10 alone and high in the east column. At twelve members the
       first rule puts member 10 low, the plan puts the twelfth SRAM below
       member 10, and slice regions taken from one rule and SRAMs from the
       other would hang each of the two slices on the other's pin edge.
     - moderate
     - One rule in the floorplan script and the specification: member 10
       high in the east column at both sizes, member 11 below it. SRAMs and
       slice regions come from the same placement.
     - check-floorplan, sram-slots on every SRAM and slices on every slice
       cell (seen to fail with member 10 moved to the low slot,
       check-floorplan-bad)
   * - TD3
     - The pin order file listed ``stat_mst[10:0]``, so the derivative's
       ``stat_mst[11]`` had no place, and its wider die moves every south
       pin, since the stretches are fractions of the edge.
     - moderate
     - The pin order writes ``stat_mst[*]``, which takes the level's width.
       The integration notes say that the derivative has its own pin
       positions and does not drop into the eleven-member block's slot.
     - check-floorplan, pins (436 ports of the derivative in order and in
       their stretches)
   * - TD4
     - The interface gave MEMBER_EN and MEMBER_STATUS as [10:0] with reset
       0x7FF, STATUS bits 26:16, MAP_HIGH for i = 0 to 2 and MEMBER_m for
       m = 0 to 10, so software written from it leaves member 11 disabled
       and takes 0x06C for an unlisted offset.
     - moderate
     - None in the RTL, whose widths follow MEMBERS. The interface and the
       specification now give every width, reset value and range in terms
       of MEMBERS, with the values at eleven and at twelve.
     - test=resets at both sizes: MEMBER_EN and MEMBER_STATUS read all ones
       over MEMBERS bits, every MEMBER_m reads without PSLVERR, and
       0x040 + 4 x MEMBERS answers PSLVERR
   * - TD5
     - At twelve members a scan takes 13 cycles and a pair 26, so the
       release of a held-out member might pass the 32 cycles of a read frame
       that the interface promises. No run measured it.
     - moderate
     - None in the RTL. The bound of the present RTL, which twelve members
       miss, is in row RF7.
     - test=delay_join, test=lcas and test=lcas_fixed measure the release
       from the frame's first word at the ports and fail above 32 cycles:
       3, 10 and 20 cycles at eleven members, 16, 20 and 22 at twelve
   * - TW1
     - Member 7 is held out because it and member 6, let in first, span
       235 words. Member 6 joins the map at read frame 80 in the cycle in
       which a measuring scan ends. The range of the group was measured
       without member 6, and the judging scan does not widen the range by
       member 6 because it is now active, so member 7 is judged against a
       range without member 6 and released. ``stat_mst[7]`` showed OK for
       26 cycles, and DELAY was raised again a pair later.
     - moderate
     - Fixed in the RTL. The scan pair starts again with a measuring scan
       in the cycle of the decision that starts a read frame, dropping the
       slots in flight, so the map cannot change between the two scans of
       a pair. A member that enters the group between its slots by a
       recovery is judged like a member that is not active.
     - test=frame_shifts at both sizes and in both revisions, which failed
       on the RTL before the fix at every TW1 shift while it counted its
       offsets from the core reset; it now confirms each joining newcomer
       at every offset of the pair restarted by the read frame;
       test=lcas_fixed at twelve members, and at eleven members with
       frame_shift 0 to 25, of which shifts 3, 6, 11 and 16 run inside
       test=frame_shifts
   * - TW2
     - With no active member, member 6 recovers after the 6 us stall in the
       cycle before its own slot is judged. The flag that stops judging
       while a new window round runs is registered a cycle after the
       candidate set changes, so member 6 is judged against the window
       chosen without it and held out with DELAY for 338 cycles, although it
       lies within 100 words of every other member.
     - moderate
     - Fixed in the RTL. A window judges only while the present candidate
       and counted sets equal those of its round, compared in the cycle of
       the judgement.
     - test=frame_shifts at both sizes and in both revisions, which failed
       on the RTL before the fix at the TW2 offset; once the block is
       aligned its rises now meet every offset of the pair restarted by the
       read frame, and with the set comparison taken out of the judgement
       they fail at offset 20 at eleven members; test=outages at twelve
       members, and at eleven members with frame_shift 0 to 25
   * - FJ1
     - The frame-start records of the alignment unit (newest_mfi,
       newest_address, older_mfi, older_address) and the expected MFI had no
       reset. Every slice is reloaded from them at each read frame boundary,
       so the slice of a member without a record took an unknown start
       address. In four states its read pointer and fill count, and then the
       SRAM port choice, were unknown, and test=lcas_fixed lost alignment
       when member 6 joined.
     - serious
     - Fixed in the RTL. The records reset to zero with their valid flags.
     - make fourstate-join at both sizes, each with the three late-join runs
       on both revisions: 6 of 6 failed at eleven members and 5 of 6 at
       twelve before the fix, all pass after it
   * - AF1
     - The plan judged a member that joined the map between its two slots
       like a member that is not active. Members are let in in slot order,
       so a newcomer in a lower slot was judged before it, against a range
       without it, and let in. With an active member 6 joining 100 words
       ahead and member 3 retried 150 words behind, member 3 was let in and
       member 6, although active, was then held out. The interface keeps
       member 6 and holds out member 3.
     - serious
     - The scan pair starts again at each read frame start, where the map
       changes, so the joining member is measured with the group before
       any retry is judged.
     - test=frame_shifts, whose joins against a held-out member failed on
       the RTL before the fix at 12 of 24 offsets at eleven members and 13
       of 26 at twelve; the order of this row's case, a newcomer in a lower
       slot than the joining member, has no directed run of its own
   * - AF2
     - A member measured in the group that fails, is disabled or loses its
       MFI before its judging slot keeps its lead in the range. A retried
       member 100 words behind the group, judged against a range that still
       holds a member 150 words ahead that has just failed, stays held out
       for a frame with DELAY, although the specification says that a failed
       member no longer holds out others.
     - moderate
     - Removals from the map are covered by the restart at the read frame
       start. For a failure in any other cycle, nobody is judged for the
       rest of that pair once a measured member stops being a candidate,
       and the retries are judged in the next pair.
     - test=delay_join at both sizes and in both revisions: member 0,
       measured in the group, shows FAIL 12 cycles after the first word of
       a read frame, and the retried member in the highest slot is
       released in the next pair, 47 cycles after that word at eleven
       members and 51 at twelve; with the stop of the judgements taken out
       of a scratch copy of the RTL it stays held out and the run fails
       (*Function items after release 1.1*)
   * - AF3
     - A loss of alignment or a core reset in the middle of a pair or a
       window round could leave partial counts of the interrupted scan, and
       the new per-member flags must be reset for four-state runs.
     - serious
     - The pair starts again after a loss of alignment as at a read frame
       start, the partial counts of the window and the range are cleared,
       and the new flags reset with the core reset. Window rounds were
       already started again by a core reset. The reset length is
       unchanged: the records need one edge of the synchronized reset,
       which lasts at least 40 core cycles.
     - test=outages and test=resets (core resets in traffic) and
       test=late_sideband (a loss of alignment), at one offset of the pair
       each; make fourstate-join and check-reset4 for the reset values
   * - AF4
     - A slice reloaded from the reset address 0 before its member's first
       record still counts fill from a wrong address, as an arbitrary
       power-up value would.
     - moderate
     - None in the RTL. The fill count of a member that is not tracked
       raises no LOA and holds up no read frame, and a member is tracked
       only once its records confirm it, after which every reload uses its
       own frame start.
     - make fourstate-join (no unknown and no miscount at the ports or the
       decisions), and the two-state late-join runs test=lcas_fixed,
       test=delay_join and test=lcas_ack
   * - SC1
     - A cone gate whose function no spare type has, or a type that runs
       short near its cone, stops the metal-only change after the base
       layers are fixed. Synthesis of revision B varies between netlists,
       and a slice gate that maps to AND2 would need one in each slice.
     - serious
     - Every spread group holds the simple gates (INV, NAND2, NOR2, AOI21,
       OAI21, AOI22, AO22, AND2, AND3, XOR2, XNOR2), and the swap group
       twice revision B's use at either size plus AND and OR gates. A cone
       gate of any other function is rebuilt from its Liberty function with
       spare AND, OR, XOR and inverter cells. The ECO stops with the type
       named when a type runs out, and prints each gate's spare and its
       distance.
     - make eco at both sizes (the log lists every assignment); the rebuild
       was run once with AO32 taken out of the spare sets, and turned each
       AO32 into AND3, AND2 and OR2 (runs/layout_1_2.rst); no run forces a
       type to run out
   * - SC2
     - New pins join the driving net of a signal and not a leaf of its
       buffer tree, gates left without loads keep loading their inputs, and
       one x1 spare may drive a select that many spares read, so slew,
       capacitance or hold can fail where no new cell may mend them.
     - serious
     - A signal that the base carries on several equal nets is taken from
       the copy whose driver lies nearest the spare. The swap group holds 8
       BUFx2, 4 BUFx4 and 8 HB1 delay cells for slew and hold. After the
       first route the ECO puts the new loads of a net over 280 ps of slew
       behind the free spare that buffers nearest to its driver (BUF, HB1,
       or an AND or OR gate with its inputs joined), never one farther from
       the driver than the loads, and routes again.
       Gates left without loads stay connected, since no cell may be
       removed, and the ECO counts them.
     - the sign-off run of revision B at both sizes (slack and electrical
       on the routed ECO): at twelve members a full adder's sum output that
       gained a swap-group spare 50 um away failed the slew limit (335 ps
       at SS) until the ECO buffered it. On the layouts of the fixed RTL a
       first version that took buffers beside the loads left 82 pins over
       the limit at eleven members (624 ps); with the rule above, 13 nets
       were buffered at twelve members and the sign-off runs passed the
       slew limit at both sizes. Disconnecting the unloaded gates' inputs
       is not done
   * - SC3
     - A setup miss on a changed path cannot be mended by sizing, because
       every spare is an RVT cell of fixed size, and the frame-start terms
       of the hold decision reach the swap enable late.
     - serious
     - No RTL change. The ECO reports setup and hold of the changed paths
       on its own extraction, and the sign-off run judges them at every
       corner. A miss would be mended by a nearer spare or a spare buffer,
       or stays open.
     - runs/layout_1_2.rst (the changed paths at each corner) and the
       sign-off run of revision B at both sizes
   * - SC4
     - A gate whose inputs and loads are all new has no base pins to place
       it by, and a greedy assignment lets a slice gate take a swap-group
       spare that the swap cone needs.
     - moderate
     - A gate is placed at the median of the base registers that its
       output reaches through the patch, counted twice, and of the drivers
       of the base nets that it reads, so every gate has a place. Registers
       are assigned first. Slice gates take their nearest spread group.
     - make eco at both sizes (each gate's spare and distance in the log)
   * - SC5
     - A second change of like size in the APB registers or the output
       stage finds too few spares of its types near it, and a new register
       behind a clock gate cannot take a spare flop that sits on an ungated
       leaf without losing its enable.
     - serious
     - Every 45 um tile has a spread group with two core_clk spare flops,
       the register region and the output stage included, and the APB
       group holds four pclk flops. A new register behind a clock gate must
       take its enable into D through a spare AO22. The cone script stops
       on a register whose clock is not a port, so that rule is applied by
       hand.
     - make spares-report (the greatest register distance to a group, by
       unit); no trial of a second change was run
   * - RR1
     - A disabled member runs 176 frames ahead of the group (11 packet
       periods), so its packet closes fall between those of the group.
       Members 2 and 0 change their packets in one period; member 11's close
       of another MFI comes between their closes, and the LCAS unit, which
       forgot the toggled period at any close of another MFI, toggled
       RS-Ack again for member 0, which the source reads as no toggle.
     - serious
     - Fixed in the RTL. The toggled period is kept for 2^21 cycles
       (2.1 ms), longer than one period's closes take within the delay
       limit and shorter than 256 frames of any member, and packets of
       other periods leave it alone.
     - test=lcas_ack (its far-member case, which failed on the RTL before
       the fix at eleven members) at both sizes and in both revisions;
       test=resets from random start 2 at twelve members in revision B
       (the release run's failure)
   * - RF1
     - Every member at full bus occupancy, the leading member up to 200
       words ahead under a limit of 240, and ``dout_ready`` low in single
       cycles until the leading member holds 256 unread words. The slice
       had read the next frame's first words past the end of the frame, and
       its fill count took them as read, so it showed 255 when the member
       overwrote the next frame's first word. The reload read the
       overwritten word, the overrun that it revealed was ignored in the
       settle cycles after the release, and the word left as data with no
       LOA.
     - serious
     - Fixed in the RTL. While the sequencer waits at a boundary, the fill
       count runs from the next frame's start once it is on record and the
       read pointer has passed it. LOA is taken in every running cycle but
       the release, so an overrun found at a reload stops the stream before
       the frame's first word reaches dout.
     - test=late_sideband, case overrun_at_start, which failed on the RTL
       before the fix at both sizes and in both revisions: the first word
       of read frame 17 (18 in revision B) carried member 0's word 256 of
       that frame, with no LOA before it
   * - RF2
     - The next read frame was decided only after the frame's last decision
       d, and the alignment unit passed a starting state before the release,
       so the first decision of the new frame came at d+4. At full bus
       occupancy with ``dout_ready`` high, ``dout_valid`` was low for three
       cycles before the first word of every read frame. With the members
       up to 234 words apart under a limit of 240, the leading member's
       unread words passed 256 after 150 to 170 frames.
     - serious
     - Fixed in the RTL. The read side decides the next frame while at most
       three decisions are left, swap control keeps its map as the staged
       map, and the sequencer starts the frame from it in the cycle of the
       old frame's last decision. Slices that read the old frame with their
       own data carry on without a reload (*Cromarty-VCAT specification*,
       section Pipeline).
     - test=workload, case full_stream, a word in every cycle across the
       two boundaries of the measuring window, which failed on the RTL
       before the fix at both sizes and in both revisions with no word for
       3 cycles before the first word of read frames 33 and 34 (34 and 35
       in revision B)
   * - RF3
     - Five IDLE members after power-up. Member 4 leads the other four,
       which lie within 9 words of each other, by 600 words and is held out
       by the IDLE window. In the first packet period the four send NORM
       with SQ 0 to 3 and member 4 sends EOS with SQ 4, and member 4's
       packet closes first. The window search then counts only member 4 as
       a payload member, holds out the four with DELAY and lets member 4
       in. Once member 4 is active, the four are judged against it and stay
       held out when their packets close, so the map is member 4 alone.
     - serious
     - Fixed. With no active member, once a candidate's payload packet is
       accepted, every other candidate whose packet of that period is still
       open and can still carry FIXED, NORM or EOS counts as a payload
       member in the window search, until its packet closes or its next
       period starts. The four then stay the largest set and member 4 is
       held out. A packet rejected at its close stops the count too (row
       RF8).
     - test=latency, case far_packet_first, which failed on the RTL at both
       sizes and in both revisions when it was written
   * - RF4
     - Three IDLE members at full bus occupancy, member 0 4 and 8 words
       ahead of members 1 and 2, aligned with X = 0. Member 0 then sends six
       beats 118 cycles apart, which the 128-cycle gap rule allows, and
       falls about 25 words behind. With no active member every candidate
       was judged against the chosen window's anchor, with only 6 words
       ahead of it counted as inside, while the anchor's lead moved with its
       own traffic. Members 1 and 2 were held out with DELAY while the three
       lay within 12 words of each other.
     - moderate
     - Fixed in the RTL. The chosen window judges only in the first pair
       after the round that chose it. From the next pair on, the kept
       members are measured as a range, like a running group, and a kept
       member is held out only as the outlier of a range wider than the
       limit.
     - test=lcas, case slow_leader, which failed on the RTL before the fix
       at both sizes and in both revisions
   * - RF5
     - Members 0 and 2 are active, 100 words apart. Member 3 starts to send
       340 words behind member 0 and is enabled after its first record, and
       member 0 is disabled 60 cycles before member 3's confirming record.
       The measured flag of a member was updated only at a valid measuring
       slot. The disable dropped member 0's frame-start records, so its flag
       stayed set and every judgement stopped until the next read frame
       start, while member 3 showed OK.
     - moderate
     - Fixed in the RTL. Every measuring slot updates the flag, valid or
       not, so a member that leaves the candidates by a disable, a failure
       or a lost MFI stops the judgements only for the rest of its pair.
     - test=lcas_fail, case newcomer_after_disable, which failed on the RTL
       before the fix at both sizes and in both revisions: member 3 still
       showed OK 400 cycles after its confirming record
   * - RF6
     - Slot 3 (NORM, 480 words behind) and slot MEMBERS - 1 (ahead of the
       group) are held out, and ``dout_ready`` stays low until the earliest
       member overruns. The loss of alignment cleared every hold, so both
       showed OK on ``stat_mst`` at the LOA until the search held them out
       again.
     - moderate
     - Fixed in the RTL. A loss of alignment keeps every hold-out, and the
       search judges the held-out members again and releases only those
       within the limit.
     - test=narrow, case held_through_loss, which failed on the RTL before
       the fix at both sizes and in both revisions: both members showed OK
       4,138 cycles after ``dout_ready`` fell at eleven members (4,140 at
       twelve), at the LOA
   * - RF7
     - The targets table of *Cromarty-VCAT* gave RTL assertions in every
       run as the evidence for the release of a held-out member within the
       first 32 cycles of a read frame, but no assertion concerned the
       release. Three directed
       cases measured it, each for one member, so a late release of any
       other member or in any other run failed nothing.
     - moderate
     - The assertion ``release_early_in_frame`` in ``vcat_sink`` checks
       every release while the block is aligned: within the first 2 x
       MEMBERS + 11 cycles of the read frame (33 at eleven members, 35 at
       twelve), or within 60 cycles of the last change of the candidates
       or of which of them count as payload members, 400 when that change
       came with no active member. The former bound
       of 32 cycles is missed for slot 10 at eleven members and slots 9 to
       11 at twelve, and after such a change. It failed on a scratch copy
       of the alignment unit that sets the retry flags 32 cycles late.
     - every run, through the assertion; test=delay_join, a retried member
       released 56 cycles after the decision that starts the frame at
       eleven members and 60 at twelve, 39 and 43 cycles after a measured
       member failed, and test=latency at twelve members, slot 9 released
       32 cycles after that decision. test=delay_join, case
       payload_after_idle_group, releases two FIXED members in the middle
       of a read frame, 304 cycles (eleven members) and 355 (twelve) after
       the first payload CTRL with no active member. It failed the
       assertion at both sizes and in both revisions while only a change
       of the candidates restarted the count, and passes now that every
       new round restarts it.
   * - RF8
     - Five IDLE members at the line rate after a core reset, every record
       at the start of its frame, ``DELAY_LIMIT`` 195. Slots 0 to 2 lie
       within 4 words of each other and 265 words ahead of slots 3 and 4,
       so the IDLE window keeps 0 to 2. In one packet period slots 3 and 4
       send NORM with SQ 0 and EOS with SQ 1, and slots 0 to 2 send NORM
       with SQ 2 to 4 and a wrong CRC byte. Their packets close, rejected,
       before those of 3 and 4 are accepted. The LCAS unit kept
       packet_live set after the last record and did not report the
       rejection, so slots 0 to 2 still counted as open payload packets.
       In a scratch copy of the testbench, 600 cycles after the packets of
       3 and 4 were accepted, 0 to 2
       showed OK and 3 and 4 FAIL, and 3 and 4 were released only about
       5,750 cycles after their packets, when 0 to 2 started the next
       period.
     - moderate
     - Fixed in the RTL. A packet rejected at its close (a CRC error or a
       reserved CTRL) reports idle on packet_idle until the member's next
       record, so the open mark goes at the rejection. Slots 0 to 2 are
       then held out 226 to 277 cycles after the packets of 3 and 4, and
       3 and 4 form the set.
     - test=delay_join, case rejected_packets, which failed on the RTL
       before the fix at both sizes and in both revisions (the early members
       OK 600 cycles after the late packets, and ``release_early_in_frame``
       failed) and passes after it; test=latency (cases far_packet_first
       and far_member_back of RF3) still passes at both sizes
   * - RF9
     - A group of slots 0 and 1 at full bus occupancy, slot 0 160 words
       ahead, two IDLE members level with slot 1, ``DELAY_LIMIT`` 195.
       ``dout_ready`` is low until the LOA and high until the stream
       restarts, and each LOA comes about six read frames after the last
       realignment. The search reference is loaded at the end of each
       judging scan, from the read frame while aligned and otherwise from
       the member position taken in the scan. An LOA in the cycle of that
       load found aligned low and no position taken since the last search,
       so the reference was that search's, frames old. Every lead clamped
       in the restarted pair, and both IDLE members were held out with
       DELAY for one scan pair. In a scratch copy of the testbench, with
       the lag set so that the LOA falls on the load cycle, each of three
       LOAs did so at both sizes, and other cycles of the pair showed
       nothing.
     - moderate
     - Fixed in the RTL. The reference keeps the read frame's position,
       sampled while aligned, when no member position was taken in the
       scan, so a loss of alignment in the load cycle measures the
       restarted pair against the last read frame.
     - test=outages, case loa_at_judging (a group of one member and an
       IDLE member 1 word behind it, the LOA placed in the load cycle),
       which failed on the RTL before the fix at both sizes and in both
       revisions and passes after it
   * - RF10
     - After a core reset slot 1 is aligned alone with no group. Slots 2, 3,
       4 and 8 lie within 9 words of each other and 2,200 words behind slot
       1, and are confirmed together while slot 1 is 64 words into its
       frame. The leads were measured from the read frame start, which
       followed slot 1, so the leads of the four clamped at -2,047 words
       while slot 1 had written fewer than about 150 words of its frame.
       Every window then held one member, the tie kept slot 1, and the four
       were held out with DELAY. The far reference rule of TR3 acts only
       while the block searches, so nothing undid the choice. The packets
       of frames 16 to 31 chose no new set either: all five members counted
       before them as IDLE members and after them as payload members, so
       the map stayed slot 1 alone.
     - serious
     - Fixed in the RTL. The window search measures every position from
       the anchor's own position, folded over the MFI span and not clamped,
       and the chosen window holds out the candidates that were not within
       its reach in that measure. A new round also starts when a CTRL change
       changes which candidates count as payload members. The assertion
       anchor_level checks in every run that the anchor lies within the
       words that it can complete in one scan (6 at eleven members, 7 at
       twelve) of its position in the measuring scan.
     - test=latency, case far_leader_alone, which failed on the RTL before
       the fix at both sizes and in both revisions (slot 1 OK and the four
       FAIL 1,000 cycles after their confirming records) and passes after
       it. The case confirms the four together and covers the window
       measure only. The new round on the CTRL change was seen in a scratch
       copy of the testbench, at the first EOS packet with the counted
       members unchanged, and no case checks it.
       The bound of one scan is reached by test=delay_join, case
       anchor_catches_up, in which an IDLE anchor slows and then catches up
       with beats in consecutive cycles (7 words between its samples at
       twelve members). It failed anchor_level at twelve members in both
       revisions with the former bound of 6 words, and passes with the new
       bound at both sizes and in both revisions.
   * - MF1
     - Revision B. Member 5 fails in read frame 45, so its removal is named
       47 and held through 47. Member 2 fails by a defect record 14 cycles
       before the boundary of 47, and its removal joins the one named 47.
       At the frame step of 47 that map is 9 cycles old, so the LCAS unit
       sends it again for 48, and the pending map of swap control names 48
       while the hold stays. The packets of frames 32 to 47 then add member
       10 with the packet flag and frame 48. vcat_swap compares that frame
       with the pending map's, finds them equal, keeps the hold and loads
       the packet change at 48, where revision B gives 49. Read frame 48
       has X = 9 with member 10 in its first word, so every byte of the
       group in that frame is read under another map than the source's.
     - serious
     - Fixed in revision B's patch. Swap control keeps the frame of the
       decision that starts a hold and compares a packet change with that
       frame, so that a packet change for the next frame ends the hold, as
       the table of revision B gives, also after the held map was sent
       again.
     - test=lcas_fixed, case packet_after_resend (member 2's record 20
       cycles before the first word of 47), which failed on revision B's
       RTL before the fix at both sizes and passes after it in both
       revisions; make known-faults, case packet_after_resend (revision B),
       which failed on the RTL before the fix at both sizes and passes
       after it.
       The case now sends member 2's record 14 cycles before the first
       word of 47, because with the fix of MF2 alone the records 8 to 18
       cycles before it still fail and the former 20 passes. With both
       fixes records 6 to 26 cycles before it pass at eleven members, and
       8, 14, 18 and 20 at twelve
   * - MF2
     - Revision A. The packets of frames 32 to 47 add member 10 at read
       frame 48. ``dout_ready`` is low for 60 cycles while 11 words of read
       frame 47 are left, so 48 is decided and its map staged before the
       last decisions of 47. Member 5 fails inside that wait, before the
       boundary of 48 (R = 47), and its removal, named 48 because the
       packet change is not yet settled, reaches swap control 26 cycles
       after the decision. At the frame step of 48 the removal is 39 cycles
       old, so the LCAS unit settles it instead of sending it again.
       Member 2 fails early in 48, its removal is named 50 and replaces the
       late one, and member 5 stays in the map of 49, leaving at 50 (R+3)
       where *Cromarty-VCAT interface*, section Revision B timing, gives
       R+2.
     - moderate
     - Fixed in the RTL. The LCAS unit marks a map that it sends in or
       after the cycle in which the read side decides the next frame, and
       at the frame step sends a marked map again for the next frame, in
       place of the test of its age, which a stall before the boundary
       defeats.
     - test=lcas, case removal_after_stall, which failed on revision A's
       RTL before the fix at both sizes and passes after it in both
       revisions (revision B takes the member out at R+2 there, with the
       packet change that it holds); make known-faults, case
       removal_after_stall (revision A), which failed on the RTL before the
       fix at both sizes and passes after it.
       At eleven members, with ``dout_ready`` low for 30, 60 or 100 cycles
       and member 5 failing 0 to 50 cycles into the wait, the 15 runs in
       which it failed inside the wait all pass, where the RTL before the
       fix failed 13 of them
