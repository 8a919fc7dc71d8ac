LCAS and swap model check
=========================

Two Murphi models cover the ordering rules of the block: the LCAS control
packets between a source and the sink, and the swap pipeline that turns a
membership change into a new lane map. Both are checked exhaustively with
rumur, at the smallest size at which requests collide. The swap pipeline is
checked in the timing of each revision, through its REVISION constant.
``make model`` builds and runs the three runs and fails on any error, on a
crash or on a run longer than five minutes. It runs outside CI.

LCAS messages
-------------

The model has one LCAS source and the sink, with three members. One step is
one packet period of 16 frames, in which the source sends the packet of every
member. Between steps the operator may add or remove a member, and any member
may fail or recover at the sink.

- The source keeps CTRL and SQ per member. It adds a member as ADD with the
  next SQ, turns it to EOS (and the old EOS to NORM) once its MST is OK, and
  then waits for an RS-Ack toggle. It removes a member by sending IDLE,
  renumbering the members above it and moving EOS, and waits for RS-Ack. A
  member whose MST shows FAIL goes to DNU at once, and back to NORM or EOS,
  as a change that waits for RS-Ack, once its MST is OK again. One change is
  in progress at a time.
- The source may instead be a non-LCAS source that sends FIXED with a fixed
  SQ from reset on.
- In each period at most one packet may be rejected (CRC failure or reserved
  code). The sink then keeps that member's CTRL and SQ.
- The sink reads its lane map, MST and RS-Ack as the interface specification
  defines them, with the decisions listed below.

The checks, made at every step for the read frames that follow it:

- Every CTRL change that the sink sees is one the source can make in one
  period, unless a packet of that member was rejected since the last one
  taken.
- Ownership: after a period with no rejected packet, the sink takes payload
  only from members in which the source sends payload.
- No two members of the sink's map share a sequence index after a period
  with no rejected packet.
- Order: after a period with no rejected packet, no failure or recovery and
  no failed member, the sink's map equals the source's sequence order, and
  SEQ is not raised.
- Deadlock: a change in progress completes within three such clean periods,
  and from every state a state with no change in progress can be reached.

Left out: the frame-level timing inside a period (the model applies a packet
and a failure to the next period, and the swap model covers the frames), the
return path of MST and RS-Ack (the source reads the sink's latest values once
a period, with no loss), simultaneous adds, and the delay check and MFI
confirmation, which the model folds into the member's failure. A recovered
member whose accepted CTRL carries no payload is stored as healthy, which
changes no outcome and saves states.

Swap pipeline
-------------

The model follows the read side cycle by cycle with three member slots, four
byte lanes and frames of four bytes per member, so that a read frame is X
words and a crossbar cycle takes min(2X, 4) bytes, as 16 lanes take
min(2X, 16). Its registers follow the pipeline of the plan:

.. list-table::
   :header-rows: 1

   * - end of cycle
     - model register
   * - d
     - decision: frame start, frame, advance per slot, select and write enable per lane, word complete
   * - d+1
     - head window of two bytes per advancing slot, read at the slice pointer, which then advances
   * - d+2
     - crossbar inputs
   * - d+3
     - lanes, written with the selects of decision d, checked when the last lane is written
   * - d+4
     - output FIFO of four words, emptied at random

The decision is the only stage that stalls, on FIFO credit (the words already
in flight must fit) or on a slice that is not ready, which the model draws at
random every cycle. Every byte carries its slot, frame and index, and every
word is compared with the reference interleave of the map of its frame.

The LCAS unit sends its whole map each time, named by the frame from which
revision A uses it, and keeps it as waiting until that frame starts:

- A packet change names the next frame start or the one after, because the
  packet of write frame m+15 can be accepted while the read side is still in
  frame m+14. A packet change of another frame comes only after the first one
  has started.
- A failure removes the member and names the frame of the waiting map, or the
  second frame start if none waits.
- A map sent just before a frame start may reach the swap control after the
  decision, so when its frame starts the LCAS unit may send it again for the
  next frame. The model allows this after any failure sent just before the
  start. The RTL does it for maps sent within 15 cycles of the frame, and the
  read side's wait for records leaves that to failures only.

vcat_swap holds one pending map. Revision A loads it at the decision that
starts its frame, or at a later one. Revision B follows the table of
*Cromarty-VCAT specification*, section Revision B: it holds the map through
its frame and loads it at the next decision, and a new map that arrives
during the hold is loaded at the same decision unless it is a packet change
for another frame. The model passes the LCAS unit's packet flag with every
map. In revision B packet frames are at least three frames apart, where the
interface has 16.

The checks:

- Every lane of a word holds exactly the byte that the interleave gives for
  the word's frame, and no word mixes two frames or leaves with a lane
  unwritten. The lane selects of one decision all come from one map.
- No word is lost or duplicated: every frame gives exactly X(F) words, and
  the FIFO never overflows.
- Order: at every frame start the map without its failed members equals the
  source's order, which a packet change sets from exactly its named frame in
  revision A and from the frame after it in revision B.
- A pending change is never dropped. A failed member stays in the map
  through at most two frame starts in revision A and four in revision B, and
  never stays in the active map once nothing is pending. While no packet
  change waits, it stays through at most one frame start in revision A and
  two in revision B.
- Deadlock: rumur's stuck-state check, and every pending change is applied
  in some reachable state.

Left out: the SRAMs and the write side (a slice is assumed to hold its bytes
when ready), the dout registers after the FIFO, alignment and loss of
alignment. The model therefore never skips a frame, and a map never reaches
the swap control after its own frame has started, so the rule that loads such
a map at once in revision B is not checked here. A failed member recovers in
the model only once it has left the map and nothing is pending, so the model
does not cover a recovery that cancels a removal (row AR5 of the design
review). Changes and failures are
offered only just before a frame start, because one that arrives earlier in
the frame reaches the sequencer at the same frame start. The slots are a
symmetric set, so that rumur reduces states that differ only by slot names.

The model's frame start is one decision, at which swap control loads the map
and the frame starts with it. The RTL decides the next read frame while at
most three decisions of the old frame are left, keeps the map taken there as
a staged map, makes the frame's first decision from it in the cycle after
the old frame's last decision, and loads the active map two cycles after
that first decision (*Cromarty-VCAT specification*, section Pipeline). These
statements of this section describe a one-decision frame start and are not
re-checked against the RTL:

- the pipeline table at a frame start, where one decision starts the frame
  and loads its map
- the loads of the pending map by vcat_swap, at the decision that starts its
  frame in revision A and at the decision that ends a hold in revision B
- the map that reaches swap control after the decision and is sent again,
  and the 15 cycles within which the RTL does that
- changes and failures offered only just before a frame start

The model does not cover the staged map, the frame decision ahead of the
boundary, the slices that carry on into the next frame without a reload, or
a frame released before the old frame's last decision. The swap pipeline
results below are of the model as described here and were not run again.

Results
-------

The runs used four threads, rumur 2025.02.02 and C compiled with -O2 -mcx16,
on a shared machine. ``make model`` took 6 minutes in all.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - state bits
     - states
     - rules fired
     - time
     - result
   * - lcas_messages
     - 3 members, one rejection a period
     - 57
     - 837,103
     - 6,343,405
     - 18 s
     - no error
   * - swap_pipeline, revision A
     - 3 slots, 4 lanes, 4 bytes a member a frame, FIFO of 4
     - 356
     - 813,170
     - 25,619,179
     - 134 s
     - no error
   * - swap_pipeline, revision B
     - as revision A
     - 359
     - 1,496,523
     - 26,307,666
     - 184 s
     - no error

The first version of the LCAS model allowed any number of rejected packets in
one period. With the decisions below it passed in 239 s with 12,047,335
states, close to the limit, so we cut it to one rejection a period.

We checked that the swap model has teeth by breaking it on purpose. Lanes
that take the selects one decision late fail at once (a word leaves with a
lane unwritten), and a decision that ignores FIFO credit overflows the FIFO
in its eighth cycle. In revision B the two rejected swap rules below fail the
order check after 97 and 5,555 states, and a bound of three frame starts for
a failed member fails after 106,672 states. The swap control that told a
packet change by its MFI bits 3:0 fails the bound for a member that meets no
packet change after 20,307 states.

What the models found
---------------------

Each counterexample below was found with the model as the interface
specification first read. The specification now carries the decision, and
the models pass with it.

- RS-Ack toggled once per changed packet. Adding a member to a running group
  changes two packets in one period (the old EOS to NORM, the new member to
  EOS), so the two toggles cancelled and the source waited for ever. The
  sink now toggles once per packet period.
- A rejected packet can hide a change and its reversal. A member in EOS
  fails, its DNU packet is rejected, it recovers, and the source sends EOS
  again. The sink sees EOS followed by EOS, does not toggle, and the source
  waits for ever. An accepted ADD, rejected EOS packets and then IDLE hide a
  change in the same way. The first packet of a member accepted after a
  rejection now counts as a change.
- The SEQ check ran over the active members only. A member that fails keeps
  its SQ under DNU, so the remaining SQs had a gap and SEQ was raised on
  every failure. The check now runs over the members in FIXED, NORM, EOS and
  DNU.
- A recovered member of a non-LCAS source never came back, because only
  NORM and EOS readmitted it. The specification already allowed FIXED when
  the model was run.
- With one pending map, a failure waiting for its frame and a packet change
  named for a later frame cannot both be met. Keeping the earlier frame
  applies the packet change a frame early and misorders every member.
  Keeping the packet's frame leaves the failed member in the map one frame
  longer, which costs only that member's already undefined bytes. We chose
  the packet's frame.
- Revision B as first written ended the hold whenever a new map arrived. A
  packet change named F is held through read frame F, and a member fails in
  F. The LCAS unit settled the packet change at the start of F, so it names
  the removal for F+2, and the packet change took effect at F+3 instead of
  F+1, which misorders two frames. A map sent again just after the decision
  did the same. A new map now stays held.
- Keeping the hold for every new map fails the other way. A removal held
  through F meets a packet change named F+1, which then takes effect at F+1,
  a frame early. A packet change for another frame now ends the hold.
- The swap control first knew a packet change by MFI bits 3:0 of 0. A
  removal that nothing else waits for names a packet frame as well, one time
  in sixteen. A removal held through F then met a second failure named F+2,
  a packet frame, and both members stayed two frames too long. The LCAS unit
  now flags packet changes, and the swap control tests the flag.
- A packet change that names the second frame after a held removal keeps the
  failed member in the map through four frame starts, so the bound of
  revision B is four, where revision A's is two.

A rejected packet during a change has effects that no sink can avoid, and the
models confirm that they last one period only: the sink takes payload from a
member that the source has just removed, or keeps two members on one SQ, and
the next period's packets repair both, because the source repeats every
packet.

Directed tests
--------------

Each counterexample becomes a testbench case. A period P is the 16 frames
whose MFAS bits 3:0 run from 0 to 15, and a packet accepted at the end of
period P takes effect at the first read frame of period P+1 (revision A).
Every member is enabled, aligned and without defect unless stated.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected
   * - one toggle for a joint change
     - Member 0 EOS SQ 0 alone in the group. In P1 member 1 sends ADD SQ 1.
       In P2 member 0 sends NORM SQ 0 and member 1 sends EOS SQ 1.
     - stat_rs_ack toggles exactly once after P2. From P3 the map is
       slot 0 then slot 1, X = 2.
   * - toggle after a hidden change
     - Member 0 EOS SQ 0 alone. In P1 member 0 has sb_defect in one frame.
       In P2 it sends DNU SQ 0 with a bad CRC byte and no defect. In P3 it
       sends EOS SQ 0.
     - CRC is set and CRC_ERRORS reads 1 after P2. stat_rs_ack toggles once
       after P3, although the accepted CTRL is EOS before and after. Member 0
       is in the map again from P4.
   * - SEQ with a DNU member
     - Members 0, 1 and 2 in NORM SQ 0, NORM SQ 1 and EOS SQ 2. Member 1
       has sb_defect in P1. In P2 member 1 sends DNU SQ 1.
     - Member 1 leaves the map at the second read frame boundary after the
       defect, X = 2 with slots 0 and 2. SEQ is not set by the packets of P2
       or later. A second run that sends IDLE for member 1 in P2 without
       renumbering member 2 sets SEQ.
   * - removal with a rejected IDLE
     - Members 0 and 1 in NORM SQ 0 and EOS SQ 1. In P2 member 0 sends IDLE
       with a bad CRC byte and member 1 sends EOS SQ 0. In P3 both repeat
       with good CRCs.
     - After P2, CRC and SEQ are set, and the read frames of P3 use slot 0
       then slot 1 (ties by slot number), X = 2. stat_rs_ack toggles after
       P2 and again after P3. From P4 the map is slot 1 alone, X = 1.
   * - recovery of a FIXED member
     - Non-LCAS source: members 0, 1 and 2 send FIXED with SQ 1, 2 and 0.
       Member 0 has sb_defect in one frame of P1, then none.
     - The map is slots 2, 0, 1. Member 0 leaves at the second read frame
       boundary after the defect and is back in the map from the read frame
       after the first FIXED packet accepted after its recovery. stat_rs_ack
       does not toggle on FIXED packets, except after a rejected one.
   * - failure meets a later packet change
     - Revision A. Members 0 and 1 in NORM SQ 0 and EOS SQ 1, member 2 in
       ADD SQ 2. Member 1 has sb_defect in the record that arrives while
       the read side is in frame m+13. In the period of frames m to m+15
       members 1 and 2 send NORM SQ 1 and EOS SQ 2, and every record of
       frame m+15 is sent right after its din_sof, so that the packet is
       accepted while the read side is still in frame m+14.
     - Member 1 leaves at read frame m+15 or, with the packet change, at
       m+16, never later. Member 2 joins at exactly m+16 (slots 0 and 2,
       X = 2), and every byte of members 0 and 2 is correct in read frames
       m+14 to m+17. In revision B member 1 leaves at m+16 or m+17 and
       member 2 joins at exactly m+17.
   * - failure in a held frame
     - Revision B. In P1 ten members are in NORM and EOS and member 10 is in
       ADD. In P2 member 10 goes to EOS and the old EOS to NORM, and in P3
       member 10 goes to DNU and the EOS moves back. Member 7 has sb_defect
       in the record of frame 64, sent halfway through that frame, while the
       change of P3 is held through read frame 64.
     - The change of P3 and the removal of member 7 both take effect at
       exactly read frame 65, X = 9 (``test=lcas``). With the first version
       of the hold the failure ended the hold, and the run failed at the
       first word of read frame 65.

Open points
-----------

- A member that joins while it lags every active member by up to the delay
  limit delivers the packet of write frame m+15 late in read frame m+15. The
  models do not cover this, since they offer every change before its frame.
  The read frame start rule of *Cromarty-VCAT specification*, section Read
  frame start, covers it, and ``test=delay_join`` checks that such a member
  joins at exactly m+16, or m+17 in revision B.
- The models never skip a frame, so revision B's rule for a map whose frame
  has already started, after a realignment or for a map that came after its
  own decision, rests on review and no testbench run has a change waiting
  across a loss of alignment.
- The return path of MST and RS-Ack to the far source is not modelled, so
  the loss of a return packet between two toggles is unchecked.
