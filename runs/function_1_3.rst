Read side and alignment faults after release 1.2
================================================

Six faults of the RTL stood in both sizes and both revisions of release 1.2
(commit 6452190). Each got a directed case in the testbench first, written
from the specification and the interface and run inside an existing run, and
each case failed on the release 1.2 RTL in all four configurations (sign-off
bench, Verilator) before the mend:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - case
     - run
     - failure on the release 1.2 RTL
   * - overrun_at_start
     - test=late_sideband
     - read frame 17 started with a word overwritten in the SRAM of member
       0, and no LOA before it (read frame 18 in revision B)
   * - full_stream
     - test=workload
     - no word for 3 cycles before the first word of read frames 33 and 34
   * - far_packet_first
     - test=latency
     - members 0 to 3, within 9 words of each other, held out after the
       packet of member 4, 600 words ahead, closed first; member 4 OK
   * - slow_leader
     - test=lcas
     - member 1 held out with no active member, while the three members lie
       within 8 words of each other (limit 195)
   * - newcomer_after_disable
     - test=lcas_fail
     - member 3, 340 words behind member 0 (limit 195), still OK 400 cycles
       after its confirming record, with member 0 disabled 60 cycles before
   * - held_through_loss
     - test=narrow
     - both held-out members report OK at the loss of alignment

The cases add about 0.42 ms of simulated time to the bench (4%). They use
full bus occupancy where the fault text names line rate, to shorten frames,
and each can be run alone with ``+case=NAME``. The 200-frame variant of the
frame-boundary fault and the 90-frame back-pressure variant of the overrun
fault were run once in a scratch copy (below), not in the bench.

Mends
-----

- Overrun at a read frame start. The slice's fill count took words fetched
  ahead past the end of the read frame as read, although the reload at the
  frame start reads them again, and the alignment unit ignored an overrun
  in the settle cycles after the frame start. While the sequencer waits at
  a boundary the count now runs from the next frame's start address once it
  is on record, and LOA is taken in every running cycle but the release
  cycle, so an overrun that a reload reveals stops the stream before the
  frame's first word reaches the dout registers. A scratch run that steered
  the leading member to 257 words past the next frame start read
  overwritten words with no LOA before, and gave LOA with no wrong byte
  after, at both sizes and revisions.
- Three cycles at every read frame boundary. The next read frame is now
  decided when at most three decisions of the old one are left, released
  two cycles later, and its first decision follows the old frame's last one
  in the next cycle. Swap control keeps the next frame's map as a staged
  map, and the lanes take it at the frame's first decision, so all sixteen
  lanes still change in one cycle (``lane_map_matches_decision`` held in
  every run). A slice that is still reading the old frame is not reloaded
  and keeps the words it read ahead. Throughput at full occupancy went from
  127.97 to 128.00 Gb/s. With members 234 words apart at DELAY_LIMIT 240,
  the release 1.2 RTL raised LOA after about 174 frames in a scratch run;
  the mended RTL ran 200 frames with no LOA. One empty cycle remains early
  in the first read frame after alignment, while the latest member's first
  word is being written; ``full_stream`` checks from the second frame on.
- Far member whose packet closes first. With no active member, once any
  candidate's payload packet is accepted, every other candidate whose packet
  of that period is still open (and can still carry FIXED, NORM or EOS)
  counts as a payload member in the window search until its packet closes
  or its next period starts. The four members level with each other then
  stay the largest set and the far member is held out. A member whose
  packet announces a payload CTRL and then fails its CRC still counts until
  its next period starts.
- Slowed anchor. With no active member the chosen window judged each member
  against its anchor's position, which moves with the anchor's traffic. The
  kept members are now measured like a group, by their range, once the
  chosen window has judged the changed set.
- Measured flag after a disable. A disable cleared the member's frame-start
  records, so its measuring slot never became valid again, its measured flag
  stayed set and every judgement stopped until the next read frame start.
  Every measuring slot now updates the flag, valid or not. Scratch runs
  before the mend showed the newcomer OK for 5,182 cycles (5,652 at twelve);
  after it, it is held out 16 and 2 cycles after its confirmation.
- Hold-outs at a loss of alignment. A loss of alignment cleared every hold.
  The holds are now kept, and the search judges the held-out members again.

Each case passes on the mended RTL at eleven and twelve members in both
revisions (48 runs in the simulator, and the sign-off bench of all four
configurations below).

Release of a held-out member
----------------------------

The README's targets table gave "RTL assertions in every run" for the
release of a held-out member within 32 cycles of its frame, and no RTL
assertion checked it. ``release_early_in_frame`` in ``vcat_sink`` now does,
for every member at both sizes and in both revisions. Written to the 32
cycles first, it failed in three runs:

- test=delay_join (case af2): a member that fails in the first scan pair
  stops that pair's judgements, and the retried member showed OK 56 cycles
  into the frame at eleven members (60 at twelve), 39 and 43 cycles after
  the failure.
- test=latency at twelve members: slot 9 showed OK at cycle 32. The scan
  pair restarts at the frame's first decision, and slot m shows the release
  MEMBERS + m + 11 cycles after it, so slot 10 at eleven members (32) and
  slots 9 to 11 at twelve (32 to 34) always miss 32.
- test=lcas_fail: the newcomer of ``newcomer_after_disable`` shows OK at its
  confirmation, 63 cycles into a frame, before it is judged.

The assertion now checks what the RTL gives: the first 2 x MEMBERS + 11
cycles of the frame (33 at eleven, 35 at twelve), or 60 cycles after the
last change of the candidates, or 400 after a change that came with no
active member (a new window round of 264 or 312 cycles comes first). The 32
cycles of the former interface text are a miss, which the README lists.
The assertion was seen to fail on a scratch copy of the alignment unit that
sets the retry flags 32 cycles late: test=lcas and test=resets failed on
it, and test=resets' own checks passed there.

Flow
----

- The repair at global route sets a fanout limit of 16 on the design, and
  the routed SDC kept it. The hand-off delivered that SDC as the functional
  one, and revision B's ECO read it as its base SDC. The hand-off now writes
  both modes' SDC from the constraints that sign-off reads, on the routed
  database, and the ECO drops the line. ``make handoff`` fails on a fanout
  limit in a delivered SDC; on final-7's routed SDC (release 1.2 layout,
  rebuilt here to the same DEF) the grep finds ``set_max_fanout 16.0000
  [current_design]``.
- The floorplan check ended at an unconditional exit, and 326 lines of an
  older copy of four checks followed it. They are removed; the checks that
  ran are unchanged.
- Revision B's cones changed with the read side. Synthesis of revision B's
  slice rebuilt the overrun comparison (nine gates a slice, on spares of
  the swap and APB groups), and the first ECO on the new base read -441.6 ps
  of setup. A changed register whose new next state is its old one ANDed
  or ORed with a signal of the base now keeps its old input behind one
  gate: one AND2 a slice. AO and OA gates without a spare type are rebuilt
  from their pin groups (OA33 as two OR3 and an AND2) where the truth tables
  agree, rather than from the kit's sum of products (nine AND2 and two OR5).
  The swap group takes twice what the new cones use at either size.

What was not run
----------------

- The frame-boundary and overrun faults' long variants (200 frames and 90
  frames) ran only as scratch runs, once each.
- The models of *Cromarty-VCAT model checking* were not run again after the
  read side started deciding the next frame ahead; that document lists the
  statements that describe the old boundary.
