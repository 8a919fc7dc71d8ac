LCAS and swap model check
=========================

Two Murphi models cover the ordering rules of the block: the LCAS control
packets between a source and the sink, and the swap pipeline that turns a
membership change into a new lane map. Both are explored with rumur, at the
smallest size at which requests collide, and a run stops at its first
error. The swap pipeline is checked in the timing of each revision, through
its REVISION constant. ``make model`` builds and runs the three runs and
fails on any error, on a crash or on a run longer than ten minutes. It runs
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
A rule "middle of frame" stands for the rest of a real frame, and the next
decision waits for it.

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
- At the frame step the LCAS unit sends a pending map named for the new
  frame again for the next frame when it sent the map in or after the cycle
  of that frame's decision, and otherwise settles it. A map more than three
  frames ahead or behind is sent again as well.

vcat_swap holds one pending map. Revision A loads it at the decision of its
frame or of any later frame. Revision B follows the table of
*Cromarty-VCAT specification*, section Revision B, as the patched RTL does.
It holds a map through its frame and loads it at the next decision, and a
map that arrives during the hold is loaded at the same decision, unless it
is a packet change whose frame differs from the held one, which swap control
keeps from the decision that starts the hold. In both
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

The LCAS unit's mark of a map sent after the decision is one bit, as in the
RTL, and the model clears it while no map is pending, where it is not read.
A cycle draws its stall only while a frame is being read and its FIFO drain
only while the FIFO holds a word. These choices change no next state, so
only the number of rules fired drops. The model's cycle counts are not those
of the RTL, and each fault that it finds is confirmed at the ports in
simulation.

The following reductions merge states that no rule or property can tell
apart. None of them changes a size, range or bound of the model, and rumur
runs without ``--bound``.

- Frame tags. A tag only names a frame in flight. Every use compares two
  tags or indexes the frame maps, and the next tag is the read frame's tag
  plus one, modulo three. After every frame start the model renumbers all
  tags (read frame, slice pointers, pipeline registers, the bytes in flight,
  the word check and the frame maps) by one step, so that the read frame
  keeps tag 0. A rotation of the tags maps every run onto a run of the
  unrotated model with the same assertions, so the checks are the same, and
  states that differed only in their tag names become one. The frame of the
  lanes is now a variable of the cycle rule, because it was always written
  before it was read.
- Frame starts of a failed member. The count is read only while the member
  is in the LCAS output, pending, staged or active map. Once it has left all
  four it cannot come back before it recovers, because every later map is
  either the newest map less a member or a packet without failed members,
  and its recovery clears the count. The model clears it as soon as the
  member leaves.
- Word counts. After the last word of a frame both counts are cleared. Until
  the next frame start they are read only by "frame ends early" and "frame
  runs long", which give the same result for two equal counts of zero as for
  two equal counts of X.
- Packet change rule. It has one instance per ordered group of one to three
  slots, where it had one per choice of three slots with a size. The empty
  group has a rule of its own, because the three slot choices of the old
  rule gave it the same next state. The guard tests ``next_valid`` and the
  slot parameters before it reads more of the state, which brought the
  guard's share of the run time from about a third to about a tenth. The states are the same (3,443,613
  in revision A before and after this change).
- The verifier is compiled with -O3 in place of -O2, which explored revision
  A in 51 s in place of 63 s on three threads. No target-specific flag is
  used.

rumur's exhaustive symmetry reduction was tried on revision A and dropped.
On three threads it had 2.79 million states after 133 s and was still
growing, where the default heuristic explores all 3.44 million in 51 s.
Turning off the scalarset schedules gave no measurable gain, and they keep
the counterexample traces readable.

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

Liveness proof
~~~~~~~~~~~~~~

rumur proves the liveness property after the exploration, on one thread.
While it explores, it marks a state as live only when the property holds in
it, together with the states on the path by which that state was first
reached. The quiet states (nothing in the LCAS output, pending or staged) are
few and are found early, so at the end of the exploration almost every state
is still to be proved, 3,429,184 of 3,443,613 in revision A and 6,159,167
of 6,185,094 in revision B. The proof then
expands every such state again and looks up its successors. It converges in
about one pass, so its time is about that of the exploration on one thread,
four times the exploration on four threads. The reductions above shorten
both phases alike. We kept the property and its proof.

Results
-------

The runs used rumur 2025.02.02 and C compiled with -O3 -mcx16, on four
threads, on a shared machine under load from other runs. The figures below
are those of one ``make model`` run on the model as it stands, which passed
in 514 s in all. An earlier run of the same model with a longer limit took
15 s, 181 s and 342 s.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - state bits
     - states
     - rules fired
     - exploration
     - total
     - result
   * - lcas_messages
     - 3 members, one rejection a period
     - 57
     - 837,103
     - 6,343,405
     - 4 s
     - 13 s
     - no error
   * - swap_pipeline, revision A
     - 3 slots, 4 lanes, 4 bytes a member a frame, FIFO of 4
     - 461
     - 3,443,613
     - 15,792,168
     - 37 s
     - 171 s
     - no error, liveness proved
   * - swap_pipeline, revision B
     - as revision A
     - 464
     - 6,185,094
     - 27,211,729
     - 59 s
     - 312 s
     - no error, liveness proved

Before the reductions the swap runs of the mended model did not finish
within the limit. Those runs were made on three threads with -O2 and a
longer limit:

.. list-table::
   :header-rows: 1

   * - model
     - before
     - after
   * - revision A, states
     - about 29.0 million
     - 3,443,613
   * - revision A, time
     - about 760 s of exploration, then the liveness proof stopped after
       177 s with 28.7 million states to prove
     - 171 s with the liveness proof
   * - revision B, states
     - more than 38.8 million, stopped at 1,000 s with 73,605 queued
     - 6,185,094
   * - revision B, time
     - more than 1,000 s
     - 312 s with the liveness proof

Revision B still takes more than the five minutes that ``make model`` first
allowed, so the limit is now ten minutes. Its slower measured run, 342 s,
leaves a margin of 1.75 on a loaded machine. A run that reaches the limit
still fails.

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

The bad models in the table were made on the model before rows MF1 and MF2
were mended and were not run again since. On the present model we undid each
mend in a scratch copy, on three threads:

.. list-table::
   :header-rows: 1

   * - bad model
     - property
     - states to the error
   * - revision A, the LCAS unit settles a map at its frame step although it
       was sent after the decision (the mend of row MF2 undone)
     - failed member outstays its removal
     - 429,233, in 3 s
   * - revision B, swap control compares a packet change with the frame of
       its pending map, not that of the hold (the mend of row MF1 undone)
     - map differs from the source's order
     - 2,619,623, in 31 s
   * - revision A, swap control that never loads its pending map, with
       every assertion turned off so that the run reaches the liveness proof
     - map change takes effect (liveness)
     - 10,659, in 0.3 s

The order check and "failed member outstays its removal" failed on the RTL's
own faults before the mends.
"Word mixes two frames" was not seen to fail. It follows from "frame starts inside a word" and "lane takes a byte of
another frame", so no bad model reaches it first. "Failed member stays too
long", the looser bound that applies while a packet change waits, failed
only on a scratch copy without the order check and the tighter bound and
with recoveries turned off, on the RTL's own faults after 21,443,217
states and 425 s. The one bad model tried for it alone, which named a
removal two frames ahead while a packet change waited, failed the tighter
bound first. The liveness property "map change takes effect" is checked
only after a run with no other error, so its bad model runs without
assertions.

Present results
---------------

Both swap runs ended on a fault of the RTL, rows MF1 and MF2 of
*Cromarty-VCAT design review*, which are now mended in the RTL and in
revision B's patch, and the model follows the mended RTL. Each fault was
driven at the ports by a directed case of ``make known-faults``, which
failed on the RTL before the mend at eleven and twelve members and passes
after it. The faults and their counterexamples are the last two entries of
`What the models found`_.

On the mended model both swap runs explore their whole state space with no
error, and rumur proves the liveness property in both. ``make model``
passes (see Results).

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
- Revision B applied a packet change a frame early after a held removal was
  sent again ("map differs from the source's order"). A removal named F was
  held through F, and a second failure joined it shortly before or after F
  was decided. The LCAS unit sent that map again for F+1 at the frame step
  of F, so the
  pending map of swap control named F+1 while the hold stayed, and a packet
  change named F+1 compared equal, kept the hold and was loaded at F+1. Swap
  control now keeps the frame of the hold and compares a packet change with
  it.
- Revision A kept a failed member a frame too long ("failed member outstays
  its removal"). The LCAS unit sent a map again at the frame step only while
  it was younger than a fixed age. A removal that reached swap control just
  after the decision of its frame F was old at the frame step when the last
  decisions of F-1 stalled, so it was settled, missed F, and a later failure
  named F+2 replaced it. The LCAS unit now marks every map sent in or after
  the cycle of the decision and sends a marked map again, whatever its age.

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
       record 14 cycles before the first word of read frame 47 is expected.
     - Member 10 joins at exactly read frame 49. Members 5 and 2 leave at 48
       or 49. Failed on the RTL before row MF1 was mended, and passes
       (``make known-faults``, case packet_after_resend).
   * - removal inside a stall before its boundary
     - Revision A. The group and packets as in the case above.
       ``dout_ready`` is low for 60 cycles from the point where 11 words of
       read frame 47 are left, member 5 fails by a record 20 cycles into that
       wait, and member 2 fails by its record of frame 48.
     - More than 9 words of 47 leave after ``dout_ready`` rises, so the
       failure came before the boundary of 48 (R = 47). Member 5 leaves at
       exactly read frame 49, member 2 at 49 or 50. Failed on the RTL before
       row MF2 was mended, and passes (``make known-faults``, case
       removal_after_stall).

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
- The return path of MST and RS-Ack to the far source is not modelled, so
  the loss of a return packet between two toggles is unchecked.
