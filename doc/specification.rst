Cromarty-VCAT specification
===========================

Cromarty-VCAT (``vcat_sink``) is one of the four VCAT sink slices of our
Ethernet-over-OTN chip. It takes up to eleven ODU2 members of one OPU2-Xv
group from the deframer bank and writes each member into its own 256x256
SRAM, which removes up to 5 us of differential delay. It follows the LCAS
membership changes of the group and hands the reassembled OPU2-Xv payload to
the GFP demapper as a 128-bit valid/ready stream.

We build it as one flat level on ASAP7 at 1.0 GHz (``core_clk``), with APB at
100 MHz (``pclk``). The eleven ``fakeram7_256x256`` SRAMs are its only macros.
The member count ``MEMBERS`` is the one sizing parameter. It was planned at
12, the most that the output word carries. Synthesis gave 55,845 cells at
twelve members and 51,528 at eleven (*Synthesis of the full RTL*, section
Cell count), so we set it to 11, the least that carries 100GbE, which comes
nearer the planned 50,000 cells. The derivative ``vcat_sink_twelve`` is built
from the same RTL with ``MEMBERS`` = 12. Where a figure below depends on the
member count it is given in terms of ``MEMBERS``, with its values at eleven
and twelve. The figures of synthesis and layout are those of the eleven-member
block.

What is seen at the ports and registers is given in *Cromarty-VCAT
interface*. This note gives the design behind it. The OTN and LCAS facts come
from *Interfaces for the optical transport network* (ITU-T G.709), clause 18.1
for the OPUk-Xv frame and clause 18.1.2.2 for its overhead, and from *Link
capacity adjustment scheme (LCAS) for virtual concatenated signals* (ITU-T
G.7042), clause 6.

Rates and sizes
---------------

An ODU2 frame lasts 12.191 us and carries 4 x 3808 = 15,232 payload bytes per
member. We derive the main sizes from that.

- A member carries 15,232 x 8 / 12.191 us = 9.995 Gb/s, or 1.249 bytes per
  core cycle.
- A frame is 952 beats of 16 bytes, or 476 SRAM words of 32 bytes. Frame
  starts fall on word boundaries. A read frame of X members is 952X output
  words, so no output word straddles a frame.
- One SRAM holds 256 x 32 = 8,192 bytes, which is 6.56 us of one member.
- 5 us of differential delay is 5,000 x 1.249 / 32 = 195 words. That leaves
  61 words (1.5 us) for the read latency, the deframer's bursts and output
  back-pressure.
- The output carries 16 bytes a cycle (128 Gb/s) against MEMBERS x 9.995
  Gb/s arriving at line rate, 109.95 Gb/s at eleven and 119.94 Gb/s at
  twelve.
- The MFAS of a frame is known at its start, but the VCOH3 byte follows two
  rows (238 words) of payload. The sideband record of a frame therefore
  arrives late in that frame.

With X active members an output word takes 16/X bytes from each. A member
gives at most two bytes a cycle when X is 3 or more, so its SRAM is read at
most once every 2X cycles at X of 8 or more (22 cycles at X = 11, 24 at X =
12) and once every 16 cycles at X = 3 to 8.
At X = 1 and 2 a member gives eight and four bytes a decision (see
`Crossbar`_), which is one read every 4 and every 8 cycles. Words are written
at most every second cycle, because a word is two beats.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 18 46 14 8

   * - unit
     - module
     - contents
     - placed
     - cells
   * - ingress
     - ``vcat_ingress``
     - din and sb port registers, member tag decode, write word pointer per
       member, registered broadcast of each beat to the slices
     - south-west
     - 2,000
   * - member slice (x MEMBERS)
     - ``vcat_member_slice``
     - packing of two beats into a word, one-word write buffer, SRAM wrapper,
       read request, two-word read buffer, 8-byte head window, 9-bit fill
       count
     - channel, against its SRAM's pin edge
     - 2,400 each
   * - alignment
     - ``vcat_align``
     - frame-start records, MFI check, common-frame release, delay check and
       alarm, read frame count, loss-of-alignment check
     - south band, west of centre
     - 2,000
   * - LCAS sink
     - ``vcat_lcas``
     - packet assembly per member, CRC-8, member state, sequence checks, next
       lane map and its target frame, MST and RS-Ack
     - south band, west of centre
     - 4,000
   * - swap control
     - ``vcat_swap``
     - pending map, one registered swap enable into the staged map of the
       next read frame, active map loaded from the staged map two cycles
       after the frame's first decision
     - beside the lane select registers
     - 400
   * - crossbar
     - ``vcat_crossbar``
     - sequencer (base index b, X, advance per member, lane selects and
       write enables), wide window, sixteen byte lanes
     - south centre
     - 4,700
   * - egress
     - ``vcat_egress``
     - 8-word output FIFO that gives the crossbar credit, dout port registers
     - south, east of centre
     - 2,200
   * - registers
     - ``vcat_apb``, ``vcat_regs``
     - APB slave in pclk, toggle handshake, register file and interrupt in
       core_clk
     - west edge
     - 3,500

Every SRAM sits in a ``vcat_sram`` wrapper, and the clock gates,
synchronizers and reset synchronizers are ``vcat_clock_gate``, ``vcat_sync``
and ``vcat_reset_sync``. The cell counts are the plan's estimates, which come
to about 46,600 cells at eleven members before the clock tree and repair.
Synthesis gave 51,528 cells and 16,988 flops. The alignment unit is three
times its estimate and carries most of the excess.

Crossbar
--------

The stream is the members' bytes in sequence order, one byte from each active
member in turn. Byte n of a read frame comes from the member at sequence index
n mod X and goes to lane n mod 16.

Each decision takes the next bytes of the stream and writes them into the
lanes they fall on. The fill wraps into the next word, and a word leaves when
its lane 15 is written. The number of bytes a decision takes is:

.. list-table::
   :header-rows: 1

   * - X
     - bytes per decision
     - bytes from each member
   * - 1
     - 8
     - 8
   * - 2
     - 8
     - 4
   * - 3 to 7
     - 2X
     - 2
   * - 8 to MEMBERS
     - 16
     - 1 or 2

For X of 3 and more this is min(2X, 16), so no member gives more than the two
bytes that a normal lane can choose from. Lane j then takes the member at
sequence index (b + j) mod X, where b is the index at lane 0, through the
active lane map (sequence index to slot). The members feeding a lane rotate
every word. Each lane is a 2 x MEMBERS:1 choice of the members by 2 head
bytes, 22:1 at eleven and 24:1 at twelve.

At X = 1 and 2 the 2X rule gives only 2 and 4 bytes a decision, and the first
word would take 8 and 4 decisions. We widen these two cases instead. The head
window of every slice holds the member's next 8 bytes. At the crossbar inputs
an 8-byte wide window is selected from the head windows of sequence indices 0
and 1. It holds the eight bytes of the single member at X = 1, and four bytes
of each member, interleaved, at X = 2. A decision then fills lanes 0 to 7 or 8
to 15, so lane j takes byte j mod 8 of the wide window and its choice grows to
2 x MEMBERS + 1 inputs (23 at eleven, 25 at twelve). The wide window's form
(X = 1 or 2) is registered with each decision and travels with it like the
lane selects. Its two slots are looked
up in the active map at the crossbar inputs, in the same cycle as the lane
selects, so the choice stays off the decision path. That cycle still holds
the decision's map, as the next section shows.

At every X a decision moves more than the 1.25X bytes that arrive in a cycle
(16 against 13.7 at X = 11 and 15.0 at X = 12), and with X of 8 or more a word
leaves every cycle.
A frame of 15,232X bytes is a whole number of decisions at every X, so a frame
boundary is always both a decision and a word boundary.

Pipeline
~~~~~~~~

The pipeline runs forward only. In cycle d the sequencer decides whether to
advance, from the output FIFO's credit and every active slice's ready flag. It
computes from X, b and the map each slice's advance and each lane's select
and write enable. These travel with the data through matched registers:

.. list-table::
   :header-rows: 1

   * - end of cycle
     - registered
   * - d
     - decision, advance counts and lane selects, at the sequencer
   * - d+1
     - head window for decision d, at each slice
   * - d+2
     - head bytes and wide window at the crossbar inputs, after up to 350 um
       of wire
   * - d+3
     - lanes, with the selects of decision d
   * - d+4
     - dout registers, the output FIFO bypassed while it is empty

No decision waits for bytes to come back. A sequencer that waited for the head
bytes would close a loop of 2 or 3 cycles and cap the stream at 64 or 96 Gb/s,
and the SRAMs would overflow within about 8 us. A slice instead raises ready
while it holds bytes for every decision already in flight, which its two-word
read buffer covers. ``dout_ready`` reaches only the egress registers, and the
FIFO's 8 words of credit cover the pipeline's depth.

A membership change is a decision-stage event. The new map and X take effect
at the decision that starts the new read frame, for the slices' advance and
for all sixteen lane selects together. The selects reach the lanes with that
frame's first word, in one cycle.

The read side decides the next frame once at most three decisions of the
current one are left and the frame's wait conditions are met (see `Read
frame start`_), and releases it two cycles later. Swap control takes the map
of the next frame at that decision and holds it as the staged map, and the
read frame's MFI, which STATUS shows, changes at the release. The sequencer
starts the released frame in the cycle of the old frame's last decision d,
or at once when it is idle, taking X, the sequence indexes and the member
mask from the staged map, so the first decision of the new frame follows at
d+1. The lane selects and the wide window's slots of decision d read the
active map in cycle d+2, so the active map takes the staged map at the end
of d+2, in one register load for all sixteen lanes, and the first decision
of the new frame reads it in d+3. The assertion
``lane_map_matches_decision`` compares the map of every decision with the
map seen at d+2. The alignment unit passes the new frame to the LCAS unit as
the read frame at d+3, and the LCAS unit names changes by it from d+5.

Swap control judges a map that arrives up to and including the cycle of the
decision. A map that the LCAS unit sends from that cycle on, for the frame
being decided, misses it, however long the last decisions of the old frame
then wait. The LCAS unit therefore marks every map that it sends after the
decision, and at d+5 of the named frame it sends a marked map again for the
next frame. An unmarked map is settled there.

A member's frame starts in its SRAM where the one before ends, so at a
release a slice that reads the old frame with its own data carries on into
the new one, whose first words it has already read. Every other slice is
reloaded from its frame-start record at the release and holds its words until
the first advance of the new frame. A frame released while the sequencer is
idle reloads every slice. So does a frame that changes the bytes per
decision, into or out of X = 1 and 2, which is therefore released only once
the old frame is done. With every member at full bus occupancy a frame
boundary costs no cycle.

The read side steps its frame count on the alignment unit's common frame at
each frame boundary, whether or not any member is active. A group therefore
starts from X = 0, and a member can join at any frame.

Memories and the SRAM port
--------------------------

Each member owns one ``fakeram7_256x256``. It measures 33.25 x 84 um and has
523 signal pins on its west edge, on M4. It is single port, with read data
registered 218 ps after the clock and 50 ps of setup and hold. The kit gives
only a typical Liberty view, so we derate the SRAM's timing by 10%. Every
figure below that rests on this model is an estimate.

- The write address is the member's write word pointer, which wraps every 256
  words.
- Read data are valid only in the cycle after the read, so the read buffer
  captures them then.
- The wrapper holds chip enable low while ``scan_en`` is high.
- We simulate with our own behavioural model of the SRAM, because the kit's
  model ORs write data into the stored word.

A read takes the port first. After any read, a write that is waiting gets the
next SRAM cycle, and a read requested in that cycle waits one cycle. A write
therefore waits at most one cycle, and the one-word write buffer never
overflows even when two reads follow each other. The first read after the
release follows no read, so it takes the port at once and the release latency
below holds. The busiest port is at X = 1, with a read every
4 cycles and a write every 2.

Release latency
~~~~~~~~~~~~~~~

Reading starts only after the latest member's first word of the common frame
is in its SRAM. The release is registered at the end of cycle 0. The slices
register the read address and chip enable at the end of cycle 1, and the SRAM
samples them at the end of cycle 2. The sequencer makes its first decision in
cycle 2, timed to that read. With one decision the first word is in the dout
registers at the end of cycle 6, and ``dout_valid`` is seen in cycle 7, six
cycles after the release. Each further decision for the first word adds a
cycle.

.. list-table::
   :header-rows: 1

   * - X
     - decisions for the first word
     - cycles from release to dout_valid
   * - 1, 2
     - 2
     - 7
   * - 3
     - 3
     - 8
   * - 4 to 7
     - 2
     - 7
   * - 8 to MEMBERS
     - 1
     - 6

The specification's limit is 8 cycles. X = 3 meets it with no margin.

Alignment
---------

Each member's frame start is recorded at ``din_sof``. The record holds the MFI
that the frame must carry (the last MFI plus one), the word address of the
frame's first word and its frame-relative time in words (0 to 475). We keep
the records of the last two frames of every member, because a frame's MFI is
confirmed only when its sideband record arrives late in the frame. A
mismatch is an MFI error. Alignment therefore starts one frame after every
member has delivered a record.

A record that carries ``sb_defect``, and every record of a member while it
is failed, counts no MFI error. A cut member that keeps sending defect
records without frame starts would otherwise count one on every record
after the first, while its failure is already reported (row TR5 of
*Cromarty-VCAT design review*). The record still acts on the member's MFI
as before, so its recovery is unchanged.

Delay is computed between frame starts of the same MFI as
476 x dMFI + dword and compared in full with ``DELAY_LIMIT``. A member that
leads by one frame and 4 words is 480 words away and raises DELAY, where a
comparison of the frame-relative times alone would see 4 words. The
definition in words and the default limit (195 words) are in *Cromarty-VCAT
interface*, section Alignment and the delay check.

Hold-out rules
~~~~~~~~~~~~~~

The rules for holding a member out are given at the ports in *Cromarty-VCAT
interface*, section Alignment and the delay check. Five of them shape the
design:

- A new group is aligned by its largest window. With no active member,
  alignment keeps the largest set of confirmed members whose frame starts lie
  within the limit of each other and holds out the rest. One early outlier is
  therefore held out alone, where measuring against the earliest member would
  hold out all the others.
- The window search counts only members that carry payload once there are
  any. With no active member, as soon as a confirmed member has an accepted
  CTRL of FIXED, NORM or EOS, a window's size is the number of such members
  in it. Every candidate still anchors a window, and the others are judged
  against the chosen window like any candidate. The LCAS unit gives
  alignment this flag for every member. Without it a larger window of IDLE
  members, chosen after reset before any packet, would hold out the payload
  members and keep the group at X = 0.
- A member whose packet of the same period is still open counts as a payload
  member. When a payload CTRL is accepted, alignment marks every other
  candidate that is still in that packet period or an earlier one, unless
  its packet of the period already shows a CTRL without payload or cannot
  close because it lacks the record of its first frame. The LCAS unit gives both facts
  of the packet in progress for every member, and reports a packet that was
  rejected at its close (a CRC error or a reserved CTRL) as one without
  payload until the member's next record. The mark is cleared when the
  member's payload CTRL is accepted, when its packet shows another CTRL, has
  lost its first record or was rejected at its close, and at its first frame
  start of a later period. Every member that can still
  close a payload packet of the period is thus counted, and the order in
  which the packets close does not change the set. Without the mark a member
  more than the limit ahead of the others, whose packet closes first, would
  be kept alone, join as X = 1 and then hold out every member behind it.
- A running group is measured only against itself. An active member that
  drifts beyond the limit from the others is held out. With no active member
  the members kept by the chosen window stand in for the group once the
  window has judged.
- Members that are not active are let in one at a time, in slot order. The
  judging scan starts from the delay range of the active members and widens
  it by each member that it lets in, and a member, early or late, is held out
  if it would stretch that range beyond the limit. Measuring each newcomer
  against the active members alone would let in two newcomers 150 words
  ahead and 150 words behind, and the group would span 300 words once both
  join. Of two members that do not fit together the lower slot is let in
  and the higher one is held out, even if it was let in first.

A held-out member raises DELAY and is tried again at every read frame
boundary, in the first scan pair of the new frame. A member that is still in
the map of that frame had its slice reloaded when the frame was released, from
the record of the frame's start, or from a stale address when the member had
not started the frame yet. Released in that state it would be tracked with a
fill count that can pass 256 at once, and the block would raise LOA (row TR2
of *Cromarty-VCAT design review*). Such a member is therefore released only if
the start of the frame was on record when the frame was released. Otherwise it
stays held out and is tried again at the next boundary, by which time it has
normally left the map. A member outside the map of the new frame needs no such
record, because the read side waits for its first word at the boundary where
it joins. A rule that asked every member for the record would never release a
member that lags the group, since the read frames start without waiting for a
held-out member.

The positions are compared by one scan that takes a member a cycle,
MEMBERS + 1 cycles for the members and the read frame (12 at eleven, 13 at
twelve). Scans come in pairs under one reference, 24 or 26 cycles. The
reference is the first candidate of the scan before while the block
searches, and the start of the read frame once it is aligned. The read
frame's start takes over only after rd_mfi holds the common frame, so the pair
that straddles alignment keeps the search's reference. A loss of alignment in
the cycle in which the reference is loaded keeps the read frame's start, since
no member position was taken in that scan. The search's last reference is
frames old by then, and every lead would clamp against it, so the restarted
pair held out members level with the group (row RF9 of *Cromarty-VCAT design
review*). Of the two scans, the
first measures and the second judges.

The map changes only when a read frame starts, so the pair starts again with
a measuring scan in the cycle of the decision that starts a read frame, and
after a loss of alignment. The slots already in the scan pipeline are
dropped, and no judgement is made until the new pair's judging scan. Without
this a member that joined the map after its measuring slot was judged as
part of a range measured without it, and a held-out member that did not fit
it was released (row TW1). The first pair of a new read frame therefore
measures the new map, and the retries of held-out members are judged
against it.

A member counts as measured in the judging scan only if its own measuring
slot of the same pair counted it in the group. A member that entered the
group between its two slots, by a recovery while in the map, is judged like
a member that is not active, and if it is let in the range widens by it. A
measured member that stops being a candidate before the judging scan ends
(a failure, a disable, a lost MFI) still widens the measured range, so
nobody is judged for the rest of that pair. Retries then wait for the next
pair, about 24 or 26 cycles later. With no active member each slot in turn
is the anchor of a window that reaches back by the limit from its position,
one anchor per pair. The judging scan counts the members in the window, and
after a round over every slot (MEMBERS pairs, 264 cycles at eleven and 312
at twelve) the largest window is chosen. Alignment waits for a round on an
unchanged set of members, and nobody is held out or released while a new
round is running. The sets are compared in the cycle of each judgement, so a
member that becomes a candidate in the cycle of its own judging slot is not
judged against a window chosen without it (row TW2 of *Cromarty-VCAT design
review*). A change of the candidates or of which of them count as payload
members starts a new round. This includes the first payload CTRL of a
period when every candidate counts both before it, as an IDLE member, and
after it, as a payload member or one whose packet is still open. The packets
of a group are accepted one by one, and the members whose packets are still
open count meanwhile, so the set changes only by members that leave it.
Windows anchored at members without payload keep the window as wide as it
was, so members level with it are not held out meanwhile. Because the
positions are sampled up to MEMBERS cycles apart, a member up to 6 words
ahead of the anchor counts as level with it.

The chosen window judges every candidate in the first pair after the round
that chose it on a changed set. It holds out every candidate that was not in
its reach in the anchor's own pair, so the judgement rests on the same
measures as the choice. From the next pair on, the candidates that
are not held out form the measured range in place of the group, and the
rules of a running group apply: a kept member is held out only as the
outlier of a range wider than the limit, and a held-out member is let in
when it fits the range. The anchor's position moves with its own traffic,
so a member level with it would otherwise be held out whenever the anchor
slowed within the legal gaps of the payload bus or was overtaken. A pair measures
the kept members only when no candidate is active and not held out as its
measuring scan starts, and both of its scans use the same set.

Leads more than 2,047 words (about 4.3 frames) from the reference are
clamped, and a clamped lead tells only on which side of the reference the
member lies. Two clamped members look level however far apart they are, so
a member with a clamped lead is held out whenever it is judged against a
range. Once the block is aligned the reference is the read frame, which
follows the tracked members, so only a member far from them clamps. When a
set is chosen with no active member, the read frame follows the new kept
members only from the next read frame boundary. Until then they may clamp,
which narrows their measured range and holds none of them out.

The window search does not use the leads. In the judging scan every
position is also taken against the anchor's last sampled position and
folded over the MFI span like the leads, with no clamp. A window
therefore holds exactly the candidates within the limit of its anchor,
wherever the reference lies and in whatever part of a frame the round ends.
The same gap breaks a tie between two windows of equal size in favour of
the anchor that lies ahead. The anchor's position is taken a pipeline stage
ahead of the leads, where the first slot of a pair arrives in the cycle that
ends the pair before, so that slot is taken for the anchor that the pair end
sets.

While the block searches, the reference is itself a member and may be the
far one. If the first candidate in slot order lies more than 2,047 words
from the others, all their leads clamp to one value, and the latest kept
member, whose next frame becomes the common frame, cannot be found among
them (row TR3 of *Cromarty-VCAT design review*). A measuring scan that runs
before a window is chosen for the present candidates therefore also counts
the candidates that are not held out on each side of the clamp. When more
lie beyond it than within it, the reference counting as within, the
reference is the far member. It is held out with DELAY, the round starts
again, and the next candidate in slot order becomes the reference. The
window search holds out a member 423 words behind the others with DELAY
when the round ends, and the common frame is taken from exact leads without
it, in whatever slot the far member sits.

Read frame start
~~~~~~~~~~~~~~~~

The read side decides read frame f only when every tracked member (enabled,
not failed, MFI confirmed, not held out) has delivered its record of frame
f-1, and 24 cycles after the latest of these records. The rule at the ports
is in *Cromarty-VCAT interface*, section Alignment and the delay check.

It is needed for a member that joins while it lags every active member by up
to the limit. Its packet of frame m+15 arrives after the active members have
started frame m+16, and a read side that waited only for the members in the
map could start read frame m+16 before the LCAS unit knows of the join.

- The LCAS unit takes up to 8 cycles from a packet's last record to the new
  map, and swap control 2 more to show it in the upcoming map, which the read
  side uses to wait for the joining member's first word. The 24 cycles leave
  14 of margin.
- A record arrives at least 64 cycles before the end of its frame, so the
  wait never delays a frame for a member whose first word is awaited anyway,
  and the release latency is unchanged.
- A late member that is not held out lies within the limit, so the wait is
  at most the limit, which the SRAM depth covers.
- A tracked member that stops sending before its record, in a cut that the
  deframer does not flag, keeps its last write position. Its delay behind
  the active members then grows by a word for every word that they write,
  and the delay check holds it out once the delay passes the limit, which
  ends the wait. The din_sof time-out may fail it first. The record comes at
  least 64 cycles before the member's last beat, so the member stopped at
  most 473 words into frame f-1. Allowing 6 words for the sampled positions
  and two scans for the judgement, the earliest active member holds at most
  DELAY_LIMIT + 6 unread words when frame f starts, 201 at the default
  limit. The SRAM covers this for any limit up to 249, so the missing-data
  failure, which applies only to active members, is not needed here. With no
  active member the hold-out rule of a running group does not apply, and the
  wait can last until the time-out, which only delays the frame count.

Fill count and loss of alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice keeps a 9-bit fill count, words written less words read. A slice
reads up to two words past the end of a read frame. When the next frame follows
at once, they are its first words and the slice keeps them. When the sequencer
waits at the boundary instead, every slice is reloaded at the release and reads
them again, so while it waits the count runs from the start of the next frame
once that start is on record and the read pointer has passed it. A count of 256
is an overrun, because the member would overwrite unread data. It raises LOA,
stops the stream after the current word and restarts alignment as after reset,
keeping every member's accepted CTRL and SQ and every hold-out, which the
search then judges again. The count of the reload cycle is not used, because a
member that joins the map there still has a stale read pointer. An overrun that
a reload reveals stops the stream three cycles after the reload, before the
frame's first word reaches the dout registers. At the default limit the count
reaches 256 only after the 61 words of margin are spent, which is about 1.5 us
of ``dout_ready`` held low.

With ``dout_ready`` high the count of a tracked active member is its lead
over the member that the stream waits for, plus what the read side still
owes that member. We bound the terms one by one:

- The delay check lets a lead reach ``DELAY_LIMIT`` plus 6 words, because
  the positions are sampled up to MEMBERS cycles apart.
- A read frame starts once the latest member's first word is in its SRAM,
  so the count starts one word above the lead.
- The crossbar takes each member's bytes at least as fast as the bus can
  deliver them, and a slice reads its next word as soon as its read buffer
  has room. The member that the stream waits for therefore has at most one
  word written and not yet read.

The count thus stays at or below the limit plus 8 words. ``DELAY_LIMIT``
saturates at 240 words (6.15 us), which gives at most 248 and leaves 8
words (16 beats) for a burst of the deframer that moves the earliest member
further ahead of the latest. The register once took any 9-bit value. Above
one frame (476 words) a member could then be counted whose start of the
common frame the read side held only as an older, invalid record, and the
read side stopped (row TR1 of *Cromarty-VCAT design review*). With leads of
at most 246 words, the start of the read frame of every counted member is
one of its two records.

LCAS sink
---------

The LCAS unit assembles each member's control packet from the VCOH1 bytes of
16 frames, MFAS bits 3:0 running from 0 to 15. It keeps one CRC-8 register
per member, which is cleared at position 0 and updated with each byte. The
packet is accepted at position 15 when the CRC matches and all 16 records
arrived with consecutive MFAS values. The byte positions, the generator and
the CTRL codes are listed in *Cromarty-VCAT interface*, section LCAS control
packet.

Each member holds its accepted CTRL and SQ and its flags (failed, held out,
MFI confirmed, active). The state follows the CTRL codes of G.7042 (FIXED,
ADD, NORM, EOS, IDLE, DNU), and any valid code is taken whatever the previous
one was. A member carries payload when its CTRL is FIXED, NORM or EOS, it is
enabled, it has not failed and it is not held out. A reserved code rejects
the packet as a sequence error.

The active members, ranked by SQ with ties broken by slot number, form the
next lane map. The rank is computed from the MEMBERS x (MEMBERS - 1) / 2
pairwise SQ comparisons, 55 at eleven members and 66 at twelve. The pending
map must be in the swap control by the read side's decision of the target
frame, up to three crossbar decisions before that frame starts. The read side
waits 24 cycles after the last record of the previous frame from every tracked
member (see `Read frame start`_), so the CRC check, state update and rank must
deliver the map within 22 cycles. They take 8.

A packet accepted at the end of frame m+15 (m a multiple of 16) changes the
map from read frame m+16 in revision A and from m+17 in revision B. The LCAS
unit passes the new map with its target MFI, which is the same in both
revisions, to the swap control. Revision A applies the map from the decision
that starts the target frame, and revision B from the decision that starts the
frame after it (see `Revision B`_). Two packets that change the map for the
same frame are merged into one pending map. The SEQ check runs at the start of
read frame m+16 in both revisions.

MST and RS-Ack leave on the stat ports. A member reports MST FAIL while it is
disabled, failed, unconfirmed or held out.

Rejoin after a hold-out
~~~~~~~~~~~~~~~~~~~~~~~

The alignment unit gives the LCAS unit two flags per member: OK (enabled, not
failed, MFI confirmed, not held out) and the same flag without the hold-out. A
member loses its place only when it stops being enabled, not failed and
MFI-confirmed, whether it is held out or not, and it then rejoins only through
a new accepted packet. A hold-out alone keeps the place. A failure of a member
whose MFI is not yet confirmed keeps the place of a packet accepted earlier as
well. When the member is released its MST turns OK, and if its accepted CTRL
is FIXED, NORM or EOS it rejoins through swap control, in the way a failed
member leaves. A release comes in the first judging scan of the read frame.
The pair starts again at the decision that starts the frame, and with the
scan's five stages and the four registers from the hold to ``stat_mst``,
``stat_mst`` of the member in slot m shows the release MEMBERS + m + 11 cycles
after that decision. That is within the first 33 cycles of the frame at eleven
members and 35 at twelve, counting the decision as the first. A measured
member that leaves the candidates in that pair stops its judgements, and the
release then comes in the next pair, at most 60 cycles after the change. With
no active member any change of the candidates, or of which of them count as
payload members, holds the release until a new window is chosen (see
`Alignment`_), at most 400 cycles after the change. Either way the rejoin is named for the
next frame rather than the second, unless it joins a change already pending
for a later one. With one OK flag per member a
hold-out looked like a failure, and a released member waited for its next
accepted packet, up to 16 frames (row TR7 of *Cromarty-VCAT design review*).

A source that answers MST FAIL with DNU, and MST OK with NORM or EOS, as
the source of *Cromarty-VCAT model checking* does, still works: its DNU
packet removes the member at the packet's own frame, and its next NORM or
EOS packet is a change like any other. A member whose accepted CTRL is
still FIXED, NORM or EOS carries payload in the source's view, which is the
meaning that *Link capacity adjustment scheme (LCAS) for virtual
concatenated signals* (ITU-T G.7042/Y.1305), clause 6, gives these codes.
This covers a source without LCAS, which never answers MST, and a hold-out
shorter than the source's answer. The text of the recommendation on a
member whose delay comes back within range was not available when this
rule was set, so the rule rests on the meaning of the codes and not on a
clause for this case.

Rules from model checking
~~~~~~~~~~~~~~~~~~~~~~~~~

We model-checked the LCAS messages between a source and the sink, and the
swap pipeline cycle by cycle, before fixing these rules. The counterexamples
and what the models leave out are in *Cromarty-VCAT model checking*, section
What the models found. The LCAS unit and swap control follow six rules
that came out of it:

- RS-Ack toggles once per packet period in which an accepted packet changes a
  member's CTRL or SQ with NORM, EOS or DNU on either side. Adding a member
  changes two packets in one period (the old EOS to NORM and the new member to
  EOS), and two toggles would cancel at the source. The period is named by
  its MFI and kept for 2^21 cycles (2.1 ms) after its toggle, less than 256
  frames of any member; a packet of another period, such as that of a
  disabled or held-out member far from the group, does not end it.
- The first packet of a member accepted after a rejected one counts as such a
  change. The rejected packet may have hidden a change and its reversal that
  the source still waits to see acknowledged.
- The SEQ check runs over the members in FIXED, NORM, EOS and DNU, because a
  failed member keeps its SQ under DNU. A check over the active members alone
  would raise SEQ on every failure.
- A recovered member rejoins through an accepted packet with NORM, EOS or
  FIXED, so a member of a source without LCAS comes back too.
- Swap control keeps one pending map. When a failure waits for its frame and
  a packet change names a later frame, the packet's frame is kept and the
  failed member leaves with that change, one frame late. Its bytes in that
  frame are already undefined. Keeping the earlier frame would apply the
  packet change a frame early and misorder every member.
- In revision B a map that arrives while another is held for its frame is
  loaded with it, because the LCAS unit always sends its whole map. The
  exception is a packet change for another frame than the held one, which
  keeps its own frame.
  The LCAS unit flags packet changes, since a removal can name a packet frame
  as well. Dropping the hold for every new map put a packet
  change two frames late when a member failed in its held frame. Keeping the
  hold for every new map applied a packet change a frame early when it met a
  held removal.

The wording at the ports is in *Cromarty-VCAT interface*, sections Membership
and the lane map and Member failure. A rejected packet during a change can
still give one period of wrong payload or a shared SQ, which no sink can
avoid. The source repeats every packet, so the next period repairs it.

Member failure
--------------

A member fails on any of three events:

- its sideband record carries ``sb_defect``
- it is active and its slice has held up the stream for 256 consecutive
  cycles
- no ``din_sof`` has arrived from it for 16,384 cycles while it is enabled,
  which is 1.34 frames.

A failed member reports MST FAIL and sets FAIL in IRQ_STATUS. From then on its
slice supplies filler bytes of 0x00 and counts as ready, so the other members
carry on.

The filler starts at the failure and not at a read frame boundary. The
defect record of frame F comes after the member's frame F has started, and
when the member leads the member that the stream waits for, the read side
can still be in read frame F-1. The member's bytes in the rest of that frame
are then 0x00. It cannot be further back, because the member would then hold
256 unread words and raise LOA, so a failure reaches back at most 255 words of
the member, 6.5 us at line rate. We accept this. Those bytes are lost to the
GFP demapper just as the member's bytes are in the frames up to its removal,
and the demapper finds the frame boundaries again by its cHEC hunt, so the
cost is the client frames in that span and the hunt after it. Keeping the
member's bytes to the end of F-1 would need the failure to be staged with the
read frame count in every slice. The rule at the ports is in *Cromarty-VCAT
interface*, section Member failure. It leaves the alignment at once, so its fill count no longer raises
LOA and its delay no longer holds out others. It leaves the map at the second
read frame boundary after the failure, or with a packet change that is
pending before that boundary, which can be one frame later (see `Rules from
model checking`_). The first record after the failure sets its MFI again,
and two consecutive clean records with the expected MFI after that one
recover it. In revision B a failed member leaves at the third boundary,
with the cases listed in `Revision B`_. A member that has left the map rejoins only through an accepted
packet, as *Cromarty-VCAT interface*, section Member failure, states.

A member can recover before its removal has taken effect, because a failure
on missing data or on the din_sof time-out can come just before a record,
and records may fall anywhere in their frame. The recovering record can then
arrive about 480 words after the failure, where the removal comes up to 952
words after it (a frame more in revision B). Such a member stays in the map.
The LCAS unit keeps a member in its next map while the member is OK and
still in the active map, whether or not a packet was accepted since it
dropped out. The recovery reaches the LCAS unit 4 cycles after the record
on ``sb`` and the new map reaches swap control 5 cycles later. A recovering
record that arrives 9 or more cycles before the read side decides to start
the removal frame therefore replaces the pending removal, and the frame is
read with the member. A later one lets the removal load.
The member has then left, so the LCAS unit drops it from the next map again
well before the following frame, and only a packet brings it back. Its bytes
are filler until the first read frame that starts after it is OK, because
the slice clears its filler flag only at a reload.

Clocks, resets and modes
------------------------

``core_clk`` runs at 1.0 ns in the functional mode and at 10 ns in scan
shift. ``pclk`` runs at 10 ns in both and is asynchronous to ``core_clk``.

.. list-table::
   :header-rows: 1

   * - mode
     - scan_en
     - core_clk
     - pclk
   * - func
     - 0
     - 1.0 GHz
     - 100 MHz
   * - shift
     - 1
     - 100 MHz
     - 100 MHz

Resets
~~~~~~

``core_rst_n`` and ``presetn`` assert asynchronously. Each enters a
``vcat_reset_sync`` in its own domain, with two flops of asynchronous clear
followed by two plain flops. The clear captures a reset of any phase, and the
plain stages hand both assertion and release to the logic on a clock edge.
The synchronized reset is active from the second edge after assertion until
the fourth edge after release, and it is timed as an ordinary path. All other
registers reset synchronously, because the ASAP7 scan flops have no
asynchronous reset. The reset synchronizers stay out of the scan chains.

Each reset must stay low for at least 40 ns (four ``pclk`` periods, forty core
cycles). The longest chain that a reset must complete while it is still low
is a core reset reaching the APB side of the handshake:

.. list-table::
   :header-rows: 1

   * - step
     - latest after core_rst_n falls
   * - core synchronizer output low, second core edge
     - 2 ns
   * - core reset state through the pclk synchronizer, second pclk edge
     - 22 ns
   * - APB request toggle and acknowledge synchronizer cleared, next pclk edge
     - 32 ns

For ``presetn`` the pclk registers are reset by 30 ns and the core side sees
the APB reset two core edges after the pclk synchronizer, by about 24 ns.
Both stay within 40 ns, with most of a pclk period to spare, so the extra
stages leave the minimum length unchanged.

Either reset holds both ends of the APB handshake. While the synchronized core
reset is active the APB side clears its toggle and answers PSLVERR at once.
The core side holds its handshake registers until the synchronized
``presetn`` is released.

- A core reset alone drops ``dout_valid``, ignores din and sb, and clears
  alignment, the LCAS state and the register file. The group restarts from
  X = 0 with every member IDLE. APB accesses meanwhile end in PSLVERR.
- An APB reset alone leaves the datapath running and the registers as they
  are. An access that starts just after ``presetn`` rises is held with wait
  states until both ends of the handshake have left reset.
- Both together start the block as after power-up.

The frame-start records of the alignment unit (MFI and address of the newest
and the older frame start, and the expected MFI) are reset to zero with
their valid flags. Every slice is reloaded from them at each read frame
boundary, also while its member has no record yet. Without the reset such a
slice took an unknown start address, and in four-state runs of a late join
the unknown reached the read frame start and LOA decisions (row FJ1 of
*Cromarty-VCAT design review*). The address that a reset gives is never
used as data, because a member is tracked only after its records confirm it,
and the fill count of an untracked member raises no LOA. The registers of the
scan pipeline have no reset. Every use of them is qualified by a slot index
or valid flag that is reset, and they are flushed within six cycles.
``make fourstate-join`` runs the late-join cases in four states at both
sizes and in both revisions.

The cycle counts that these give at the ports are in *Cromarty-VCAT
interface*, section Resets.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - APB request toggle
     - pclk
     - core_clk
     - synchronizer
   * - address, write data, write flag
     - pclk
     - core_clk
     - qualified, held until acknowledged
   * - acknowledge toggle
     - core_clk
     - pclk
     - synchronizer
   * - read data and error flag
     - core_clk
     - pclk
     - qualified, held until the next request
   * - core reset state
     - core_clk
     - pclk
     - synchronizer
   * - APB reset state
     - pclk
     - core_clk
     - synchronizer
   * - interrupt
     - core_clk
     - pclk
     - synchronizer
   * - core_rst_n
     - port
     - core_clk
     - reset synchronizer
   * - presetn
     - port
     - pclk
     - reset synchronizer

Scan and clock gating
---------------------

We use sixteen scan chains. Fifteen are on ``core_clk`` with about 1,100 flops
each at eleven members, and one is on ``pclk``. They are stitched by location
after the first placement. No chain mixes clocks or ends on the first stage of
a synchronizer. ``scan_en``, ``scan_in`` and ``scan_out`` are RTL ports, and
``scan_out`` is tied low in the RTL. After stitching each chain reaches its
port through an AND with ``scan_en``, so the outputs stay low in the
functional mode.

ICGx1 gates in ``vcat_clock_gate``, with SE on ``scan_en``, gate the wide
registers: the pack and write buffers, the read buffers and the output FIFO.

Floorplan
---------

The outline is a 1.5:1 rectangle at 46% starting utilization, counting cells,
taps and SRAMs over the core. The floorplan script derives it from the
netlist's area and prints the derivation on every run. For the eleven-member
netlist of *Synthesis of the full RTL* (51,528 cells) it printed::

   outline: cells 9407 + taps about 261 + SRAMs 30723 = 40392 um2
   outline: at 46% the core needs 87808 um2, so 896 rows, 362.88 x 241.92 um at 1.5:1
   outline: this core is 362.88 x 241.92 um (1.500:1), utilization 46.0%
   outline: six channels of 26.90 um

.. list-table::
   :header-rows: 1

   * - quantity
     - vcat_sink
     - vcat_sink_twelve
     - derivation
   * - standard cells
     - 9,407 um2
     - 10,287 um2
     - netlist area, with every flop counted as its SDFH scan twin
   * - taps
     - about 261 um2
     - about 273 um2
     - one every 50 um in each row plus two end caps
   * - SRAMs
     - 30,723 um2
     - 33,516 um2
     - 11 or 12 x 33.25 x 84 um
   * - core
     - 362.88 x 241.92 um
     - 379.08 x 252.72 um
     - area / 0.46, height rounded to an even number of 0.27 um rows (896
       and 936), width 1.5 times the height
   * - die
     - 369.36 x 246.24 um
     - 385.56 x 257.04 um
     - core plus 3.24 um at the west and east and 2.16 um at the south and north
   * - SRAM columns
     - 168.96 um high, y 75.12 to 244.08 um
     - 168.96 um high, y 85.92 to 254.88 um
     - two SRAMs of 84 um, 0.96 um apart, flush with the north edge
   * - channel width
     - 26.90 um, 22.90 um between halos
     - 29.60 um, 25.60 um between halos
     - (W - 201.5) / 6, six SRAM widths and a 2 um halo at the east edge
   * - slices
     - about 12 um of channel
     - about 12 um of channel
     - about 500 um2 with scan flops, at 50% density over the 84 um of its SRAM
   * - south band
     - 72.96 um high, and the room below member 10
     - 83.76 um high
     - H less the column height

For the twelve-member netlist of the derivative (57,369 cells) the script
printed::

   outline: cells 10287 + taps about 273 + SRAMs 33516 = 44076 um2
   outline: at 46% the core needs 95818 um2, so 936 rows, 379.08 x 252.72 um at 1.5:1
   outline: this core is 379.08 x 252.72 um (1.500:1), utilization 46.0%
   outline: six channels of 29.60 um

*Floorplan of the first synthesis* records the same derivation for the first
netlist, at twelve members, which gave a core of 378.27 x 252.18 um and
channels of 29.46 um. A netlist that moves the utilization at the floorplan
outside 45% to 47% fails the floorplan check, and the outline is then derived
again. RTL freeze fixes it.

All SRAMs are placed in R0, so every pin edge faces west, with a channel west
of each column. Member 2k sits low and member 2k+1 high in column k, counted
from the west, except in the east column, where member 10 stands high, flush
with the north edge, in both sizes. In ``vcat_sink`` it stands alone and the
room below it joins the south band. In ``vcat_sink_twelve`` member 11 takes
the slot below it. The floorplan check tests this rule for every SRAM. The two SRAMs of a column
are placed 0.96 um (20 M4 tracks) apart, because the lowest read data pin lies
48 nm above the SRAM's bottom edge and the router broke M4 spacing to the
SRAM below when the two abutted. The floorplan script finds the SRAMs by
query and gives them a 2 um halo. Each channel holds the slices of its
column, each kept against its own SRAM's pin edge by a region.

The south band holds, from west to east, the APB registers at the west edge
(a region of 50 x 71 um at the south-west corner), ingress under the din and
sb pins, LCAS and alignment west of centre, the crossbar and swap control at
the centre below the channel mouths, and egress under the dout pins east of
centre.

Routing blockages cover M1 to M4 over the SRAMs and leave M5 to M7 free. The
broadcast bus (about 140 bits) and the head-window buses (about 74 bits a
slice) run over the columns. A column pitch of 60.15 um offers about 1,250
vertical M5 tracks at the 48 nm pitch against under 300 of these wires.
South pins are on M5 and west pins on M4. A script places them in the pin
order file's sequence.

Every cell lies within 30 um of a tap along both wells, with the kit's taps
every 25 um in every row, the channels included. The channel rows must stay
wider than 14 um beside the SRAMs, because tap insertion skips narrower rows
beside a macro. They are 22.90 um wide between the halos (25.60 um in the
derivative), and 2 um more in the west channel, which has no column to its
west.

Spare cells
~~~~~~~~~~~

The base layout of both sizes carries spare cells, so that a change found or
approved after the base layers are ordered costs metal masks only. Revision
B is made that way. The spares are placed in three kinds of group:

.. list-table::
   :header-rows: 1

   * - type
     - spread group
     - swap group
     - APB group
   * - SDFHx1 scan flop
     - 2
     - 20
     - 4 (on ``pclk``)
   * - INVx1
     - 2
     - 42
     - 4
   * - BUFx2
     - 1
     - 8
     - 1
   * - BUFx4
     - none
     - 4
     - none
   * - HB1xp67 (delay)
     - 1
     - 8
     - 1
   * - NAND2x1
     - 1
     - 6
     - 2
   * - NOR2x1
     - 1
     - 14
     - 2
   * - AOI21x1
     - 1
     - 2
     - none
   * - OAI21x1
     - 1
     - 2
     - none
   * - AOI22x1
     - 1
     - 2
     - 2
   * - AO22x1 (the kit has no MUX2)
     - 1
     - 2
     - 2
   * - OAI22x1
     - 1
     - 24
     - none
   * - XOR2x1
     - none
     - 12
     - 1
   * - XNOR2x1
     - 1
     - 8
     - none
   * - MAJx2
     - 1
     - none
     - none
   * - AND2x2
     - 1
     - 32
     - 1
   * - OR2x2
     - none
     - 8
     - 1
   * - AND3x1
     - 1
     - 40
     - none
   * - OR3x1
     - none
     - 12
     - none
   * - AND4x1
     - none
     - 10
     - none
   * - AND5x1
     - none
     - 6
     - none
   * - OR5x1
     - none
     - 6
     - none
   * - AO21x1
     - none
     - 4
     - none
   * - AO32x1
     - none
     - 58
     - none
   * - AO221x1
     - none
     - 8
     - none
   * - OA331x1
     - none
     - 2
     - none
   * - OA332x1
     - none
     - 8
     - none
   * - OA222x2
     - none
     - 4
     - none
   * - cells
     - 17
     - 352
     - 21

- The swap group holds at least twice what revision B's mapped cones use of
  each type at either size, every simple gate, the AND and OR gates that a
  gate of another function is rebuilt from, and buffers for slew and hold
  repair. It stands in two halves, each with half of every count, one at
  each end of the swap control's decision: beside the frame-distance
  registers (the pending map's MFI, its valid flag and the load) and beside
  the map registers (the pending, active and upcoming masks), which sit by
  the crossbar enable. Each half stands at the centroid of its registers
  and the gates of their fan-in up to four levels back, where revision B's
  cones read the base. A single group at the centroid of all the unit's
  registers, used first, lay about 30 um from the frame-distance side, and
  revision B's new loads there then needed slew repair on a dozen nets.
  The halves are placed after the first placement and stand fixed while
  the main global placement moves the swap control; before legalization,
  if any spare of the group stands more than 20 um from the swap control's
  cells, the whole group moves by one offset to within 10 um (at eleven
  members by 12.5 um on final-10; at twelve members it stays). Every spare
  of the group is within 20 um of the swap control's cells after
  placement, which check-floorplan checks.
  Its gates are SLVT, because revision B's cones there end on the
  frame-distance paths into the upcoming map, which a metal-only change
  cannot size. Every other spare is RVT.
- The core is cut into 45 um tiles, and each tile gets one spread group. It
  stands at the middle of the widest stretch of the tile's centre line that
  is clear of the SRAMs and their halos, so a channel tile puts its group in
  the channel. A register then lies about 32 um at most from a group.
- The APB group stands at the centroid of the ``pclk`` registers.

The spares are inserted by flow/spares.tcl after the first global placement
and stay FIRM through the main one. Their names begin with ``spare_``. Every
input is tied low through a TIELOx1 cell of the group, one for each 8 spares,
and every output is left open. Gates and tie nets are dont_touch, so repair
leaves them alone. The spare flops are connected to their clock port before
the tree is built, so they are sinks of the tree, and to ``scan_en``, so
that the stitching puts them in the chains by location like every other
flop. A spare flop has no reset of its own, like every scan flop of the
design, whose resets are synchronous and lie in the D logic. Unused, it
loads a 0 at every edge and passes the chain in shift.

The floorplan's utilization is taken before the spares go in. The spare
count, share and area of both sizes, and the greatest distance from any
register to the nearest group, are given in the layout record of release 1.2.

Power
-----

- Rails on M1 and M2, straps on M5 and M6 over the core and the SRAMs, whose
  supply pins are M4 rails, and a mesh on M8 and M9.
- Signals stay on M2 to M7.
- The block is fed from the chip's bumps, which we assume at a 50 um pitch
  for each rail, 40 VDD and 28 VSS points over the block and 40 of each over
  the derivative. The IR analysis feeds only those points.
- Each SRAM counts at its Liberty power plus 3 mW (estimate). Cell activity
  comes from the sustained workload.
- The limit is 3% drop per rail.

Clock plan
----------

``core_clk`` enters on the west edge at the height of the south band. Its
tree is the layout tool's own, built from LVT BUFx12 buffers and balanced
with no skew allowance, so that the repairs after it leave the tree alone.
Registers on port paths arrive within the ASAP7 port-skew window of the
mean. ``pclk`` has a small tree of its own at the west edge.

The tree of layout final-6 (release 1.2, with the spare flops among its
sinks), on the parasitics of its sign-off run, with the arrivals at the
register clock pins taken without the OCV derate:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - levels
     - buffers
     - clock gates
     - insertion, first / mean / last (ps)
     - skew (ps)
   * - ``core_clk``
     - SS
     - 8 to 10
     - 625
     - 52
     - 444 / 463 / 476
     - 32
   * - ``core_clk``
     - TT
     - 8 to 10
     - 625
     - 52
     - 347 / 360 / 369
     - 21
   * - ``core_clk``
     - FF
     - 8 to 10
     - 625
     - 52
     - 292 / 302 / 311
     - 19
   * - ``pclk``
     - SS
     - 2
     - 7
     - 0
     - 94 / 95 / 97
     - 3
   * - ``pclk``
     - TT
     - 2
     - 7
     - 0
     - 67 / 68 / 70
     - 3
   * - ``pclk``
     - FF
     - 2
     - 7
     - 0
     - 52 / 54 / 55
     - 3

Levels count the buffers and clock gates from the clock port to a register,
and the 60 cells of the SRAM clock chains are not among the buffers. ``make
sram-lead`` reports these figures for any stage and corner.

This is the tree that is built: the tree builder's own, balanced with no skew
allowance, with one clock chain for each SRAM hung on it after the tree (see
SRAM clocks). A chain that must start at the root's input takes a shared copy
of the root buffer beside the root, and neither size needs one in release
1.2. The first plan had a trunk along the south band with a branch up each
channel. It was not built, because the tree builder's tree with the SRAM
chains meets the SRAM window at both corners on every layout since, with at
least 5 ps to spare up to final-8 and twelve-7, 3.4 ps at FF on final-9,
7.1 ps on final-10 and 8.6 ps on twelve-8, and a trunk drawn by hand would replace a balanced tree
for a shorter chain to the far SRAMs only.

SRAM clocks
~~~~~~~~~~~

The SRAM clock pins arrive early against the slice registers, by 60 to 80 ps
at the FF corner and by no more than 150 ps at the SS corner. The lead of an
SRAM is the mean arrival at the slice registers that launch into its inputs
or capture its read data, less the arrival at its clock pin, early arrivals
at FF and late ones at SS. These bounds are estimates, because they rest on
the typical SRAM model.

- The lower bound meets the hold of the SRAM inputs by skew. Hold there is
  50 ps, or 55 ps with the derate, plus 8 ps of uncertainty, which is 63 ps.
  A lead of 60 ps plus the launching flop's clock-to-output covers it. Without
  the lead about 2,900 SRAM input pins (11 x 267) would need hold buffers.
- The upper bound keeps hold on the read data. They change no sooner than
  218 ps less 10%, or 196 ps, after the SRAM clock. The read buffer captures
  on a clock that is the lead later, so a lead of 150 ps leaves 196 - 150 - 8
  = 38 ps for the register's own hold. The derate on the SRAM's own clock
  path takes part of that, most for an SRAM fed from the root, so the layout
  also keeps that hold at 5 ps or more itself.
- The lead costs setup on the SRAM inputs. At 150 ps it leaves 1,000 - 150 -
  55 - 30 = 765 ps for a path from a slice that sits against the pin edge.

Each SRAM has a clock chain of its own: an RVT BUFx12f driver beside the pin,
BUFx16f relays at most 150 um apart, spaced evenly back to a net of the
register tree, and BUFx2 delay buffers at the driver input. The chain taps
the latest net that reaches the SRAM about 70 ps ahead of its registers at
FF. A chain that is left without a delay buffer after the first trim is
built again from an earlier net, because only the delay buffers, which slow
down from FF to SS more than the tree, can lower the SS lead without
lowering the FF lead as much. Note that the even spacing hangs each chain
on its tree net by a stub of up to 150 um. The stubs delay the registers
below the upper tree nets by 20 to 30 ps at FF, and the far SRAMs fed from
the root need that delay for their lead.

A chain that the trim on the global routes leaves short of the FF floor,
with no move left, is built again from the next earlier net and trimmed
once more. A chain already on the root's output net moves onto the clock
port's net beside the root buffer, one stage earlier. The eleven-member
block never takes this step. The derivative takes it for members 3, 5 and
10 (runs/twelve_layout.rst), and members 5 and 10 then hang on the port's
net.

The lead is trimmed three times: after the tree and after global routing on
estimates, and on the routed layout on the parasitics of the same extractor,
rules and via resistances that sign-off uses. Each trim swaps the threshold
of a chain cell or adds or removes a delay buffer, one or two moves at a
time. The routed trim holds every SRAM at 66 to 74 ps at FF and at most
144 ps at SS, which is 5 ps inside the window and 1 ps more.

``make check-clock`` reads the final DEF with the parasitics that the
sign-off run extracted from it (SS.spef and FF.spef of that run, which
``make signoff`` names). It fails when they are missing or belong to another
layout, and reports the lead at both corners and hold on both path groups.

Revision B
----------

Revision B applies each membership change one ODU2 frame later, to match the
sources on the customer's installed line cards. Both revisions ship.

The LCAS unit names every new map by the read frame from which revision A
uses it: the frame after the packet period (m+16) for a packet change, and
for any other change the second read frame boundary after it is seen, or the
frame of the latest map that it sent if that frame has not started. In
revision B it also sends a packet flag with every map, set when the map
carries an accepted packet, and the swap enable in ``vcat_swap`` gains one
flop that holds a map for one frame. In the table the decision of a frame is
the read side's decision to start it, at which swap control loads the
frame's map into the staged map (see `Pipeline`_):

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - swap control in revision B
   * - the decision of the named frame
     - holds the map through that frame and loads it at the decision of the
       next one
   * - the first decision after the map arrives is of a later frame, after a
       realignment or for a map that came after its own decision
     - loads the map at that decision, with no hold
   * - a new map arrives while a map is held, up to and including the cycle
       of the decision that ends the hold
     - the new map replaces the held one and is loaded at the same decision
   * - as above, but the new map has the packet flag and names another frame
       than the one held
     - ends the hold, and the new map waits for its own frame as in the first
       two rows
   * - a new map arrives while none is held, the decision's own cycle
       included
     - the new map replaces the pending one and is judged on its own frame
   * - a core reset
     - clears the pending map, the hold, the staged map and the active map
   * - an APB reset
     - none

A map that arrives during a hold still carries the held change, because the
LCAS unit always sends its whole map, so loading it at the same decision
keeps that change on time. A packet change must take effect at exactly its
own frame, and a removal that meets it waits, as in revision A. The swap
control tells the two apart by the packet flag and not by the MFI, because
a removal can name a packet frame too: a failure in read frame 62 names 64.
Judged by MFI bits 3:0, that removal ended the hold of a removal named 62,
and both failed members stayed two frames too long.

Swap control keeps the frame of the hold from the decision that starts it
and compares a packet change with that frame, not with the frame of the
pending map. A removal that joins the held map after its decision is sent
again for the next frame during the hold (see `Pipeline`_), so the pending
map can name the frame after the held one, and a packet change for that
frame must still end the hold.

The timing at the ports is given in *Cromarty-VCAT interface*, section
Revision B timing. In short:

- A packet change takes effect one frame later than in revision A, at read
  frame m+17.
- A failed, held-out, unconfirmed or disabled member leaves at the third read
  frame boundary after the change is seen, against the second in revision A.
  A change that is held in that frame takes it out at the next boundary, and
  a packet change named for a later frame can keep it in the map up to two
  frames longer. A member that becomes OK joins by the same rule.
- After a realignment both revisions use the same map from the first frame,
  unless that frame is exactly the named frame of a waiting map, which
  revision B then holds for one frame.
- A core reset drops every waiting change in both revisions. The group
  restarts from X = 0 and every member rejoins through a packet.

A failed member stays in the map for a frame longer in revision B, so it is
more likely to recover before it leaves. As in revision A (row AR5 of the
design review), a member that is OK again before the frame from which it
would leave has started stays in the map. This holds for a held-out member
that is released as well. Its slice gives filler until the next reload,
because only the reload sets its read pointer again, and until then its fill
count reads from a stale pointer. In ``test=outages`` every member stalls for
6 us in read frame 38, the read side reads frames 39 and 40 as filler, and
six members recover during the wait for read frame 41. Member 4 then showed
256 unread words and raised LOA. In revision B a slice that gives filler
therefore raises no overrun, which costs one gate in each slice. From the
reload on its fill count is true again and raises LOA as usual.

A held-out member that is released at the next boundary can still reload
from an older record and raise LOA, in both revisions (row TR2). Revision B
keeps it in the map a frame longer, which widens that window but adds no new
case. The fix of TR2, which releases a member only once it has recorded the
frame that starts, is made in the base RTL, so revision B takes it too.

Synthesis of revision B's RTL with the base script, on the RTL of revision A
that final-4 is built from, gives these units:

.. list-table::
   :header-rows: 1

   * - unit
     - base cells, flops
     - revision B cells, flops
   * - swap control
     - 962, 228
     - 985, 229
   * - LCAS unit
     - 5,138, 1,113
     - 5,132, 1,114
   * - netlist
     - 53,139, 16,933
     - 52,927, 16,935

The change is one flop in the swap control with its logic, the packet flag
in the LCAS unit and one gate in each slice. The other differences are
synthesis' own variation, which the ECO does not take over, since it copies
only the cones of the changed registers. On final-4 the ECO added 87 cells,
2 of them flops, and removed 27 (runs/eco_revb.rst). The frame distances
of the new and the pending map are worked out side by side and next_valid
only picks the result, because next_valid comes late from the LCAS unit. The
slice gates lie beside the SRAMs, away from the swap control, so the ECO
script places them inside their slices' regions.

Revision B is a metal-only change of revision A. It uses the spare cells of
the base layout (see Spare cells), so it shares every base layer with
revision A and costs metal and via masks only. The change is a patch in eco/
and a script on the routed base database:

- Revision B's RTL is synthesized by the base script. The registers whose
  next state differs from the base netlist, and their fan-in cones, are
  copied from that netlist. Register names match between the two netlists,
  while gate and net names do not.
- Each gate of a cone is mapped onto the spare type of its function, the
  cell name less drive and threshold (an SLVT AND2x2 becomes the spare
  AND2x2 in RVT). A gate whose function no spare type has is rebuilt from
  its Liberty function with spare AND, OR, XOR and inverter cells. A new
  register becomes a spare SDFHx1 on its clock.
- Each new instance takes the nearest free spare of its type, measured from
  the median of the base pins that it connects to. Registers are assigned
  first.
- The spare's inputs leave their tie net and its output drives the new net.
  Base gates that are left without loads stay placed and connected, since
  no cell may be removed. Tie cells that no longer drive anything stay too.
- Only the nets whose pins changed lose their wires. They are routed again
  by the global and detailed routers, and every other wire is kept.
- After the first route, a touched net over 280 ps of slew (the kit's
  limit is 320 ps at SS) gets the free spare that buffers nearest to its
  driver (a BUF or HB1, or an AND or OR gate with every input on the net,
  the x2 ones preferred by 5 um), worst net first, its new loads move
  behind it, and those nets are routed once more. A spare no nearer the
  driver than the new loads is not taken, since it would leave the long
  wire on the driver. A
  setup or hold miss on a changed path would be mended the same way, with a
  spare buffer or HB1 delay cell or a nearer spare of the same function.
  The script does that for slew only; neither size has a setup or hold
  miss on a changed path.

No cell is added, removed, moved or resized. Macros, pins, outline, power
grid, clock tree and placement stay fixed, and the new flops sit on the
clock leaves and scan chains that their spares were built with. The result
is proved equivalent to revision B's RTL.

Revision B has its own sign-off configuration. Its [frozen] table holds
ports, pins, pin order, outline, clock tree, placement and base layers to
revision A's routed DEF with no exception, and its goals hold cells added
and cells moved at 0, inside the mission's 150 cells and 1%. The targets are
the base's. The
testbench of revision B is the base testbench with a patch in eco/ that sets
its expectations to revision B's timing.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - core_clk, functional
     - 1.0 ns, setup at SS 0.63 V 100 C with 5% OCV
   * - hold
     - SS and FF
   * - uncertainty
     - setup 30 ps on core_clk and 300 ps on pclk, hold 8 ps
   * - corners and modes
     - SS, TT and FF, func and shift
   * - port budgets
     - *Cromarty-VCAT integration notes*, section Port budgets
   * - throughput (bench_payload_gbps)
     - at least 119.9 Gb/s with ``MEMBERS`` members, eleven or twelve
   * - release to first word
     - at most 8 cycles
   * - lane map swap
     - all sixteen lane selects in one cycle
   * - outline
     - 1.5:1 at 46% starting utilization
   * - routing
     - signals on M1 to M7
   * - static IR drop
     - 3% per rail, each SRAM at 3 mW over its Liberty power
   * - SLVT share
     - at most 32% of cells
   * - revision B
     - at most 150 cells added and 1% moved

The sustained workload drives the deframer bus at full occupancy, a beat every
cycle with every member in turn and differential delays up to 5 us. This is
the deframer's worst burst and measures the block's capacity rather than the
stimulus rate. At line rate eleven members carry only 109.95 Gb/s and could
never reach the limit, and twelve carry 119.94 Gb/s, which leaves 0.036% for
the alignment wait. The figure counts the payload bits delivered from the
first output word to the end of the window, divided by that time at the run's
period.

Six rules are assertions in the RTL, which every testbench run evaluates
and synthesis drops:

.. list-table::
   :header-rows: 1

   * - assertion
     - module
     - rule
   * - ``first_word_on_time``
     - ``vcat_sink``
     - the first word of a frame released with members while the sequencer
       is idle and the output FIFO empty raises ``dout_valid`` within 8
       cycles of the release
   * - ``release_early_in_frame``
     - ``vcat_sink``
     - while aligned, ``stat_mst`` shows the release of a held-out member
       within the first 2 x MEMBERS + 11 cycles of the read frame (33 at
       eleven members, 35 at twelve), counting the decision that starts the
       frame as the first, or within 60 cycles of the last change of the
       candidates or of which of them count as payload members, 400 when
       that change came with no active member
   * - ``lane_map_matches_decision``
     - ``vcat_crossbar``
     - every lane of a decision uses that decision's map
   * - ``anchor_level``
     - ``vcat_align``
     - in the judging scan, a candidate that anchors the window lies at most
       the limit behind its position in the measuring scan and at most the
       words that a scan of MEMBERS + 1 cycles can complete ahead of it (6 at
       eleven members, 7 at twelve)
   * - ``write_buffer_free``
     - ``vcat_member_slice``
     - no word completes while the write buffer still waits for the port
   * - ``fifo_never_overflows``
     - ``vcat_egress``
     - no word is pushed into a full output FIFO

Port budgets and the skew of the port registers are checked by the sign-off
command. The project's own checks cover the rest, each as a make target:

.. list-table::
   :header-rows: 1

   * - target
     - checks
   * - check-floorplan
     - utilization, aspect ratio, halos and keep-outs, SRAM orientation and
       columns, pin edges and order, slice regions, scan chains, south band
       placement, the swap group of spares beside the swap control, routing
       layers
   * - check-slvt
     - SLVT share of the synthesized netlist and of the layout
   * - check-clock
     - SRAM clock lead at FF (60 to 80 ps) and SS (at most 150 ps) on the
       sign-off run's parasitics, with hold on both path groups
   * - check-scan
     - chains traced in the stitched netlist, spare flops counted on them,
       then a shift through every chain
   * - check-spares
     - every spare flop of the placed block on a clock port's tree and in a
       chain on ``scan_en`` (in CI at both sizes)
   * - check-reset4
     - four-state simulation of both resets at their minimum length, on the
       RTL and the netlist, in which no control output may stay unknown

The limits of revision B have no check yet.

Implementation status
---------------------

The RTL is frozen with ``MEMBERS`` = 11. The frozen netlist had 52,201
cells and 16,830 registers, and the 46% starting utilization gave a core of
362.88 x 241.92 um in a die of 369.36 x 246.24 um. After the freeze an RTL
change needs a reason from a report, a review or a failing test, given in
its commit. The changes that followed are rows TR6, TR1 to TR3, TR5, TR7,
AR1, AR3 and AR5 of the design review: the reference of the scan pair at
alignment, the bound on ``DELAY_LIMIT``, the release of a held-out member
only with its frame start on record, the clamped leads in the window search,
no MFI error counted during a cut, the rejoin of a released member, the
newcomers let in one at a time, the payload members' window and the recovery
before a removal. Synthesis of that RTL gives 53,139 cells and 16,933
registers. Revision A is the layout of this netlist, and its routed database
is the base of revision B's ECO. The outline was kept.

The run records give the figures of synthesis and layout, with what was run
and what was not. The first placement runs (place-1 to place-8) used the
twelve-member netlist and its outline, so their figures do not carry over
to the present floorplan. This is a single flat level, so flat timing
across a hierarchy does not apply.
