LCAS and swap model check
=========================

Two Murphi models cover the ordering rules of the block: the LCAS control
packets between a source and the sink, and the swap pipeline that turns a
membership change into a new lane map. Both are explored with rumur, at the
smallest size at which requests collide, and a run stops at its first
error. The swap pipeline is checked in the timing of each revision, through
its REVISION constant. ``make model`` builds and runs the three runs and
fails on any error, on a crash or on a run longer than five minutes. It runs
outside CI.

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
     - crossbar inputs, with the slot of each lane looked up in the active map
   * - d+3
     - lanes, written with the selects of decision d, checked when the last lane is written
   * - d+4
     - output FIFO of four words, emptied at random

The crossbar decision stalls on FIFO credit (the words already in flight
must fit) or on a slice that is not ready, which the model draws at random
every cycle. Every byte carries its slot, frame and index, and every word is
compared with the reference interleave of the map of its frame.

The read frame boundary is that of the RTL (*Cromarty-VCAT specification*,
section Pipeline):

- The read side decides the next frame, the target frame, once at most three
  decisions of the old frame are left, five cycles have passed since the
  last boundary and the middle of the old frame has passed.
- Swap control judges its pending map, or a map that arrives in the cycle of
  that decision, and loads it into the staged map one cycle later.
- The read side releases the target frame when the old frame is done, or at
  once when the new frame has the same width.
- The sequencer makes the first decision of the frame from the staged map in
  the cycle after the old frame's last decision, or at once when it is idle.
  The active map takes the staged map two cycles after that first decision.
- The LCAS unit takes the new read frame, and judges its pending map at its
  frame step, four cycles after the first decision.

The model's frames last a few cycles, where the RTL's last at least 1,904.
A rule "middle of frame" stands for the rest of a real frame. The next
decision waits for it, and every map sent before it is old at the next
frame step.

The LCAS unit sends its whole map each time, named by the frame from which
revision A uses it. A change can reach swap control in any cycle:

- A packet change names the target frame or the one after, because the
  packet of write frame m+15 can be accepted while the read side is still in
  frame m+14. One for the target frame comes before the middle of the frame
  before it, because the read side waits 24 cycles after the last record of
  that frame and the LCAS unit sends the map 8 cycles after the record. A
  packet change for another frame comes only after the first one is
  settled. In revision B packet frames are at least three frames apart,
  where the interface has 16.
- A failure removes the member and names the frame of the pending map while
  the LCAS unit has not settled it, or else the second frame after the read
  frame that the LCAS unit sees.
- At the frame step the LCAS unit settles a pending map named for the new
  frame once the map is old. A map that is still recent, or one more than
  three frames ahead or behind, is sent again for the next frame.

vcat_swap holds one pending map. Revision A loads it at the decision of its
frame or of any later frame. Revision B follows the table of
*Cromarty-VCAT specification*, section Revision B, as the patched RTL does.
It holds a map through its frame and loads it at the next decision, and a
map that arrives during the hold is loaded at the same decision, unless it
is a packet change whose frame differs from that of the pending map. In both
revisions a map whose decision has passed is loaded at the next decision,
with no hold.

The checks:

- Every lane of a word holds exactly the byte that the interleave gives for
  the word's frame, and no word mixes two frames or leaves with a lane
  unwritten.
- No word is lost or duplicated: every frame gives exactly X(F) words, and
  the FIFO never overflows.
- A frame starts only after its decision and with the map staged there, and
  every lane select reads the map of its own frame at d+2.
- Order: at every frame start the map without its failed members equals the
  source's order, which a packet change sets from exactly its named frame in
  revision A and from the frame after it in revision B.
- A pending change is never dropped. A failed member stays in the map
  through at most two frame starts in revision A and four in revision B, and
  never stays in the active map once nothing is pending. While no packet
  change waits, it stays through at most one frame start in revision A and
  two in revision B, the bounds R+2 and R+3 of *Cromarty-VCAT interface*,
  section Revision B timing.
- Deadlock: rumur's stuck-state check, and every pending change is applied
  in some reachable state.

Reductions
~~~~~~~~~~

The runs must end within five minutes on four threads. rumur gives each
thread a queue of its own, so the states explored before the first error
vary from run to run. With the age counted as in the RTL, revision A
reached its error after 12.6 million states and 451 s. With the first two
reductions below, one run failed after 5.0 million states and 135 s and
another found no error in 400 s. The model therefore takes three
reductions:

- The age of the last map sent is read only at the frame step that follows
  the middle of a frame, and only while a map is pending. At every other
  time the model sets it to the threshold, as it does once the frame step is
  too far off for the map to be recent there. This changes no outcome.
- A cycle draws its stall only while a frame is being read and its FIFO
  drain only while the FIFO holds a word, and a packet change names no slot
  past its size. These choices made no difference to the next state, so
  only the number of rules fired drops.
- The age threshold is 9 cycles, where the RTL has 15. The threshold decides
  two things: whether a map sent shortly before the decision is still recent
  at the frame step, so that it is sent again, and whether a map sent after
  the decision is already old there, so that it is settled although swap
  control missed it. The model's shortest span from the decision to the
  frame step is 7 cycles, against 8 in the RTL, so both outcomes remain for
  any threshold of 8 or more. With 9, a map sent in the 2 cycles before the
  decision is recent, and a map sent after it is old once the last decisions
  of the frame stall for 3 cycles (7 and 8 cycles in the RTL). The faults
  below need one outcome each. A lower threshold shortens the stall in the
  counterexample of revision A. With 12, one of six runs of revision A
  passed the limit at 16 million states, and with 9 none of five did. In
  exchange the model settles a map sent 9 to 14 cycles before the frame
  step, which the RTL sends again, so a fault that needs such a map to be
  sent again is not covered.

The cycle counts of a counterexample are therefore those of the model and
not of the RTL, and each fault is confirmed at the ports in simulation.

Left out:

- the SRAMs and the write side (a slice is assumed to hold its bytes when
  ready), and the dout register after the FIFO
- alignment, loss of alignment and realignment. The model never skips a
  frame, so revision B's rule for a frame that has already started after a
  realignment is not checked here.
- a recovery that cancels a removal (row AR5 of *Cromarty-VCAT design
  review*). A failed member recovers in the model only once it has left the
  map and nothing is pending.

The slots are a symmetric set, so that rumur reduces states that differ only
by slot names.

Results
-------

The runs used four threads, rumur 2025.02.02 and C compiled with -O2 -mcx16,
on a shared machine under load from other runs. ``make model`` took 5
minutes in all and failed on both swap runs.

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
     - 16 s
     - no error
   * - swap_pipeline, revision A
     - 3 slots, 4 lanes, 4 bytes a member a frame, FIFO of 4
     - 460
     - 8,735,539
     - 40,208,468
     - 134 s
     - "failed member outstays its removal"
   * - swap_pipeline, revision B
     - as revision A
     - 463
     - 7,646,256
     - 36,623,355
     - 131 s
     - "map differs from the source's order"

The states explored before the first error vary with the threads' order.
Five runs of the swap model as committed took 11 s to 134 s in revision A
and four took 55 s to 173 s in revision B, each ending on the assertion in
the table. The time limit is met, but with a margin of less than half in
the slowest run.

The first version of the LCAS model allowed any number of rejected packets in
one period. With the decisions below it passed in 239 s with 12,047,335
states, close to the limit, so we cut it to one rejection a period.

We checked that each property of the swap model can fail by breaking a
scratch copy of it on purpose, one change at a time, in revision A unless
noted. Each bad model stopped on the property in its row, on four threads
unless noted. The bad model for "frame starts inside a word" stopped on
"frame ends early" on four threads, because the threads' order decides
which error is met first, and on its own row with one thread.

.. list-table::
   :header-rows: 1
   :widths: 34 48 18

   * - property
     - bad model
     - states to the error
   * - word leaves with a lane unwritten
     - a word counted complete at lane 1
     - 1,463
   * - frame starts inside a word
     - every decision marked as the first of a frame
     - 4,593 (one thread)
   * - lane takes a byte of another frame
     - slice pointers that keep the old frame at a frame start
     - 3,514
   * - word of a frame that has not started
     - lanes that miss the start flag of a frame's first word
     - 1,800
   * - frame ends early
     - a frame of three members that starts the next one a decision early
     - 1,997,002
   * - frame runs long
     - a frame of one member counted one word short
     - 1,561
   * - lane byte differs from the interleave
     - every lane takes the first byte of its window
     - 2,235
   * - output FIFO overflows
     - decisions that ignore FIFO credit
     - 2,895,184
   * - lane select reads another frame's map
     - an active map that is never loaded
     - 1,443
   * - frame starts without a decision
     - a sequencer that starts a frame whenever it is idle
     - 5
   * - frame starts with another map than it was decided with
     - swap control that loads a map arriving after the decision
     - 334,330
   * - frame tag in use
     - one frame tag in place of three
     - 21,603
   * - active map holds a failed member past its frame (invariant)
     - swap control that drops a map whose decision has passed
     - 2,828,366
   * - newest map holds a failed member (invariant)
     - an LCAS unit that sends nothing for a failure while a map is pending
     - 36
   * - held map is missing (invariant, revision B)
     - a pending map cleared when its hold starts
     - 887
   * - deadlock
     - a sequencer that stops while a frame is decided and not yet released
     - 41

The order check and "failed member outstays its removal" fail on the RTL's
own faults in the committed runs. "Word mixes two frames" was not seen to
fail. It follows from "frame starts inside a word" and "lane takes a byte of
another frame", so no bad model reaches it first. "Failed member stays too
long", the looser bound that applies while a packet change waits, failed
only on a scratch copy without the order check and the tighter bound and
with recoveries turned off, on the RTL's own faults after 21,443,217
states and 425 s. The one bad model tried for it alone, which named a
removal two frames ahead while a packet change waited, failed the tighter
bound first. The liveness property "map change takes effect" is checked
only after a run without errors (see Open points).

Present results
---------------

Both swap runs end on a fault of the RTL, so ``make model`` fails. Each fault
was then driven at the ports of the RTL by a directed case of ``make
known-faults`` and fails there at eleven and twelve members. Neither is
fixed, and both are rows MF1 and MF2 of *Cromarty-VCAT design review*. The
counterexample found first depends on the threads' order, and the excerpts
below come from single runs. F is the frame that is decided first in the
excerpt, and the slot lists are maps in sequence order.

Revision B applies a packet change one frame early ("map differs from the
source's order"). A removal named F waits in the LCAS unit, and a second
failure joins it shortly before F is decided, so swap control holds it
through F. At the frame step of F the map is still recent, and the LCAS
unit sends it again for F+1. The pending map of swap control now names F+1
while the hold stays, so a packet change named F+1 compares equal, keeps the
hold and is loaded at the decision of F+1, where revision B gives F+2.

::

   member 2 fails       nothing pending: map [0] named F
   member 0 fails       2 cycles before the decision of F: map [] named F
   cycle, go            F is decided, and the map [] is held through F
   cycles               F starts with [2, 0], both failed
   cycle                frame step of F at age 8: map [] sent again for F+1
   packet change [1]    named F+1, the frame of the pending map: the hold stays
   cycle, go            F+1 is decided and loads [1], which the source gives F+2

In simulation (``packet_after_resend``, revision B) member 5 fails in read
frame 45 and member 2 by a defect record 14 cycles before the boundary of
47, its ``stat_mst`` 8 cycles before it. The LCAS unit sends the removal of
both for 47 one cycle before 47 is decided, and at the frame step of 47,
with an age of 9 cycles, sends it again for 48. The packets of frames 32 to
47 add member 10, and their map arrives 3,468 cycles into 47 with the packet
flag and frame 48, equal to the pending frame. Read frame 48 then has X = 9
with member 10 in its first word, and the case prints::

   KNOWN FAULT packet_after_resend FAIL: the packet change of frames 32 to 47
   took effect at read frame 48, revision B gives 49 (X = 9 at 48, 9 at 49,
   first word of 48 is that of slots 1 4 7 0 3 6 9 8 10)

Member 2's defect records 8 to 24 cycles before the expected first word of
47 fail the case, and records 6 cycles before it or 26 and more cycles
before it pass. A record 8 cycles before it is seen after the frame step of
47, so its removal is named 48 on its own and reaches the hold with the same
effect.

Revision A keeps a failed member a frame too long ("failed member outstays
its removal"). A map named F is staged at the decision of F while the LCAS
unit has not yet settled it. A member of that map fails right after the
decision, so its removal is named F as well and misses F's decision. The
last decisions of F-1 then stall, and at the frame step of F the removal is
old, so the LCAS unit settles it instead of sending it again. Swap control
still holds it as a late map, due at F+1, until a failure in F names F+2
and replaces it. F+1 is then read with the first member, which leaves at
R+3 where *Cromarty-VCAT interface*, section Revision B timing, gives R+2.

::

   packet change [0, 1] named F
   cycle, go            F is decided, and [0, 1] is staged
   member 0 fails       F is not settled yet: map [1] named F
   cycle x 2, hold      the last decision of F-1 stalls
   cycles               F starts with [0, 1], member 0 failed
   cycle                frame step of F at age 9: the map is settled
   member 1 fails       nothing pending: map [] named F+2 replaces [1]
   cycle, go            F+1 is decided with nothing due and starts with [0, 1]

In simulation (``removal_after_stall``, revision A) the packets of frames 32
to 47 add member 10 at read frame 48. ``dout_ready`` is low for 60 cycles
while 11 words of read frame 47 are left, 48 is decided 4 cycles later, and
member 5 fails by a defect record about 20 cycles into the wait
(``stat_mst`` 26 cycles into it). Its removal, named 48, reaches swap
control 26 cycles after the decision. The last decisions of 47 come after
``dout_ready`` rises, 10 words of 47 leave after that, and at the frame step
of 48 the removal is 39 cycles old and is settled. Member 2 fails early in
48, its removal is named 50 and replaces the late one, and read frame 49
still has member 5::

   KNOWN FAULT removal_after_stall FAIL: member 5 failed in read frame 47 (R)
   and left at read frame 50, the bound is 49 (R+2)

With scratch changes to the RTL, which are not committed, both cases pass
with no stream error at both sizes: swap control that keeps the frame of the
held map for the packet test, and an LCAS unit that sends a map again when
it was sent after the decision of its frame, instead of testing its age.

What the models found
---------------------

Each counterexample below was found with the model as the interface
specification first read, and the specification now carries the decision.
Those of the swap pipeline came from its earlier version, whose frame start
was a single decision.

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
   * - packet change after a held removal sent again
     - Revision B. Members 0 to 9 in NORM and EOS, member 10 in ADD, and in
       the period of frames 32 to 47 member 10 goes to EOS and the old EOS
       to NORM. Member 5 fails by its record of frame 45, and member 2 by a
       record 20 cycles before the first word of read frame 47 is expected.
     - Member 10 joins at exactly read frame 49. Members 5 and 2 leave at 48
       or 49. Fails on the RTL (``make known-faults``, case
       packet_after_resend).
   * - removal inside a stall before its boundary
     - Revision A. The group and packets as in the case above.
       ``dout_ready`` is low for 60 cycles from the point where 11 words of
       read frame 47 are left, member 5 fails by a record 20 cycles into that
       wait, and member 2 fails by its record of frame 48.
     - More than 9 words of 47 leave after ``dout_ready`` rises, so the
       failure came before the boundary of 48 (R = 47). Member 5 leaves at
       exactly read frame 49, member 2 at 49 or 50. Fails on the RTL
       (``make known-faults``, case removal_after_stall).

Open points
-----------

- A member that joins while it lags every active member by up to the delay
  limit delivers the packet of write frame m+15 late in read frame m+15. The
  models do not cover this. The LCAS model offers every change before its
  frame, and the swap model offers a packet change for the next frame only
  before the middle of the frame before it.
  The read frame start rule of *Cromarty-VCAT specification*, section Read
  frame start, covers it, and ``test=delay_join`` checks that such a member
  joins at exactly m+16, or m+17 in revision B.
- The models never skip a frame, so revision B's rule for a map whose frame
  has already started after a realignment rests on review, and no testbench
  run has a change waiting across a loss of alignment.
- rumur checks the liveness property only once the whole state space has
  been explored. The swap runs stop at the faults above, so "map change
  takes effect" is not checked in them.
- The return path of MST and RS-Ack to the far source is not modelled, so
  the loss of a return packet between two toggles is unchecked.
