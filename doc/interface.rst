Cromarty-VCAT interface
=======================

``vcat_sink`` takes up to ``MEMBERS`` ODU2 members of one OPU2-Xv group from
the deframer bank, removes their differential delay, follows LCAS membership
changes and delivers the reassembled payload to the GFP demapper. This note
gives everything that can be seen at its ports and registers. A testbench
written from it alone must be able to check the block, so every rule that
verification needs is stated here once.

The block has one parameter, ``MEMBERS``. It is 11 in ``vcat_sink``, the least
that carries 100GbE, chosen because the first synthesis was nearer the planned
50,000 cells with it. The derivative ``vcat_sink_twelve`` is built from the
same RTL with ``MEMBERS`` = 12. Member slots are numbered 0 to ``MEMBERS``-1
and are the values of ``din_member`` and ``sb_member``. Where a width, reset
value or range depends on ``MEMBERS``, it is given in terms of ``MEMBERS``,
followed by its values at 11 and 12.

Ports
-----

All ports except the clocks and resets are sampled or driven on the rising
edge of their clock. Every input except ``dout_ready`` is registered inside the
block before any logic, and every output comes straight from a register.
``dout_ready`` reaches only the load enables of the dout registers and the
read side of the output FIFO, because a word must leave in the cycle in which
it is taken.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - core_clk
     - in
     - 1
     - 
     - core clock, 1.0 GHz in the functional mode
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, low active
   * - pclk
     - in
     - 1
     - 
     - APB clock, 100 MHz, asynchronous to core_clk
   * - presetn
     - in
     - 1
     - async
     - APB reset, low active
   * - din_valid
     - in
     - 1
     - core_clk
     - a payload beat is on the bus
   * - din_sof
     - in
     - 1
     - core_clk
     - the beat is the first of a frame of this member
   * - din_member
     - in
     - 4
     - core_clk
     - member slot of the beat
   * - din_data
     - in
     - 128
     - core_clk
     - 16 payload bytes, first byte in bits 127:120
   * - sb_valid
     - in
     - 1
     - core_clk
     - a sideband record is on the bus
   * - sb_member
     - in
     - 4
     - core_clk
     - member slot of the record
   * - sb_mfas
     - in
     - 8
     - core_clk
     - MFAS of the frame that the record belongs to
   * - sb_vcoh
     - in
     - 24
     - core_clk
     - VCOH1 in bits 23:16, VCOH2 in 15:8, VCOH3 in 7:0
   * - sb_defect
     - in
     - 1
     - core_clk
     - the deframer reports a defect on this member in this frame
   * - stat_valid
     - out
     - 1
     - core_clk
     - one-cycle strobe: stat_mst or stat_rs_ack has a new value
   * - stat_rs_ack
     - out
     - 1
     - core_clk
     - RS-Ack bit to send back to the source
   * - stat_mst
     - out
     - MEMBERS
     - core_clk
     - member status to send back, bit m for slot m, 1 = FAIL
   * - dout_valid
     - out
     - 1
     - core_clk
     - a word is offered to the demapper
   * - dout_sof
     - out
     - 1
     - core_clk
     - the word is the first of a reassembled frame
   * - dout_data
     - out
     - 128
     - core_clk
     - 16 bytes of the reassembled payload, first byte in bits 127:120
   * - dout_ready
     - in
     - 1
     - core_clk
     - the demapper takes the word
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - pclk
     - APB3 control
   * - apb_paddr
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - apb_pwdata
     - in
     - 32
     - pclk
     - write data
   * - apb_prdata
     - out
     - 32
     - pclk
     - read data, valid with apb_pready
   * - apb_pready
     - out
     - 1
     - pclk
     - ends the access phase
   * - apb_pslverr
     - out
     - 1
     - pclk
     - error response, valid with apb_pready
   * - apb_irq
     - out
     - 1
     - pclk
     - interrupt, high while any enabled IRQ_STATUS bit is set, following
       IRQ_STATUS and IRQ_ENABLE within four pclk cycles
   * - scan_en
     - in
     - 1
     - 
     - scan shift enable, held low in the functional mode
   * - scan_in
     - in
     - 16
     - 
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - 
     - scan chain outputs, low whenever scan_en is low

Deframer payload bus
--------------------

Each member delivers frames of 952 beats of 16 bytes (15,232 payload bytes,
the four rows of an OPU2 payload area in transmission order). The first beat
of a frame carries ``din_sof``. Beats of different members may interleave in
any order, and one member may send beats in consecutive cycles. The bus
carries at most one beat a cycle. The deframer guarantees:

- exactly 952 beats of a member between two of its ``din_sof`` beats;
- on average no more than one beat every ``MEMBERS`` cycles for each member, or one
  every cycle for the whole bus, over any window of 952 beats of that member;
- no gap of more than 128 cycles between two beats of an enabled member that
  has not failed;
- at most 16,384 cycles from one ``din_sof`` beat of an enabled member that
  has not failed to the next (12,191 at the line rate), which the din_sof
  time-out needs (see Member failure);
- beats of a slot that ``MEMBER_EN`` disables, or with ``din_member`` of
  ``MEMBERS`` or more, may be sent and are ignored.

Byte k of a beat (k = 0 first) is ``din_data[127-8k -: 8]``. Beats 2w and
2w+1 of a frame form word w (0 to 475) of that frame.

Sideband
--------

The sideband carries one record per member per frame. The record of frame F
of member m arrives after m's ``din_sof`` of frame F and at least 64 cycles
before m's last beat (beat 951) of frame F. A real deframer sends it after
the second row, about half way through the frame. It carries the MFAS of frame F, the three
VCOH bytes of frame F and the deframer's defect flag for frame F. Records of
different members may interleave freely. Records with ``sb_member`` of
``MEMBERS`` or more are ignored.

The MFAS counts frames modulo 256. We use it as the multiframe indicator
(MFI) of a frame, since the delays that the block accepts are far below 256
frames (3.1 ms).

LCAS control packet
~~~~~~~~~~~~~~~~~~~

Each member carries its own LCAS control packet in the VCOH1 byte of 16
consecutive frames, from a frame whose MFAS bits 3:0 are 0 to one whose bits
3:0 are 15, as the OPUk-Xv overhead is laid out in *Interfaces for the optical
transport network* (ITU-T G.709), clause 18.1.2.2, and as *Link capacity
adjustment scheme (LCAS) for virtual concatenated signals* (ITU-T G.7042),
clause 6, defines the fields. The block reads these positions:

.. list-table::
   :header-rows: 1

   * - MFAS bits 3:0
     - VCOH1 content used by the block
   * - 2
     - CTRL in bits 7:4 (bits 3:0 are covered by the CRC and otherwise ignored)
   * - 14
     - SQ, the member's sequence indicator, 8 bits
   * - 15
     - CRC-8 over the VCOH1 bytes of positions 0 to 14
   * - 0, 1, 3 to 13
     - covered by the CRC and otherwise ignored

The CRC-8 has the generator x^8 + x^2 + x + 1, starts from zero, and takes
the bytes most significant bit first. A packet passes when the CRC of
positions 0 to 14 equals the byte at position 15. VCOH2 and VCOH3 are not
used by the sink. The CTRL codes are:

.. list-table::
   :header-rows: 1

   * - CTRL
     - name
     - member carries payload
   * - 0000
     - FIXED
     - yes (a source without LCAS)
   * - 0001
     - ADD
     - no
   * - 0010
     - NORM
     - yes
   * - 0011
     - EOS
     - yes
   * - 0101
     - IDLE
     - no
   * - 1111
     - DNU
     - no
   * - others
     - reserved
     - no, and the packet is rejected as a sequence error

A packet is accepted only when it passes its CRC and all 16 records of it
arrived for that member with consecutive MFAS values. A record with
``sb_defect`` set counts as missing, so its packet is dropped without an
interrupt. A rejected packet
leaves the member's accepted CTRL and SQ as they were and sets the CRC
interrupt bit (a CRC failure) or the SEQ bit (a reserved CTRL code). A
packet that fails its CRC is a CRC failure whatever its CTRL.

The sink takes any valid CTRL code whatever the member's previous CTRL. A
rejected ADD packet, for example, is followed by NORM or EOS, and the member
then goes from IDLE straight into the map.

Packets are taken from every member slot whatever ``MEMBER_EN`` holds. A
disabled member's packets therefore set its CTRL and SQ, count in
CRC_ERRORS, raise CRC and SEQ and take part in RS-Ack. A source that answers
FAIL with DNU and OK with NORM needs them acknowledged, or it waits for ever
once the member is enabled again.

Membership and the lane map
---------------------------

A member *carries payload* when its accepted CTRL is FIXED, NORM or EOS and it
is OK (enabled in ``MEMBER_EN``, not failed, with a confirmed MFI and not held
out by the delay check, see Member status). These members, within the joining
rules below, ordered by their SQ (ties by slot number), form the next lane
map. A change of it reaches the lane map of the read frames at a frame
boundary, by the rules below, so the lane map of a frame can lag the members
that carry payload by a few frames. X is the number of members in the lane map
of a frame. A member is *active* in a read frame when it is in that frame's
lane map and is OK. The SQ values of the members whose accepted CTRL is FIXED,
NORM, EOS or DNU must be 0 to N-1, N being their number, because a DNU member
keeps its SQ. A sequence that is not, or that has a duplicate, sets the SEQ
interrupt bit, and the members that carry payload are still used in SQ order.
The sequence is judged once for each packet period in which an accepted packet
changes a CTRL or SQ, after every packet of that period has closed, so a
renumbering spread over the packets of one period raises nothing. This is at
the start of the read frame in which the change takes effect in revision A
(m+16 below, in both revisions), or at a later read frame start while a member
held out far behind still collects its packet, and at the latest at the next
record with MFAS bits 3:0 of 2.

A packet accepted at the end of frame m+15 (m a multiple of 16) changes the
lane map from read frame m+16 on (revision A). The change is hitless: every
byte of frame m+15 leaves under the old map and every byte of frame m+16
under the new one.
This holds for every change of X, into and out of X = 1 and 2 included, and
when the words of the two frames leave back to back, as they do after
``dout_ready`` was low near the boundary. When two packets of different members change the map for
the same frame, the map of that frame includes both. A member that fails or
is held out leaves the map at the second read frame boundary after the
failure is declared, or with a packet change that is pending before that
boundary. A packet change always takes effect at its own frame, so a failed
member that meets one named for a later frame leaves one frame late.
Revision B applies every change later, as `Revision B timing`_ gives.

A member that is OK again (see Member status) before the read frame from
which it would leave has started stays in the map. The removal is dropped, no
SWAP event is raised, and the member's bytes are correct again from the first
read frame that starts after it became OK. With ``dout_ready`` high, a
failed member whose recovering record (see Member failure) arrives 32 or more
cycles before the last word of the read frame before the removal frame is
offered stays in the map, and its bytes are correct from the removal frame
on. One whose recovering record arrives after the first word of the removal
frame is offered leaves. Between the two either outcome is allowed, but a
member that has left never comes back without a packet.

A member that leaves the map because it failed, lost its MFI or was disabled
rejoins only through an accepted packet of its own that carries FIXED, NORM or
EOS and was accepted after it lost its place (see below). A member that leaves
it only because it was held out needs no new packet. When it is released (its
MST turns OK) with an accepted CTRL of FIXED, NORM or EOS, it rejoins at the
next read frame boundary after the release, or with a change already pending
for a later frame. The release comes in the first scan pair of a read frame r
(see Alignment and the delay check), and ``stat_mst`` of the member in slot m
shows it MEMBERS + m + 11 cycles after the decision that starts r. That is
within the first 2 x MEMBERS + 11 cycles of r, counting the decision as the
first (33 at eleven, 35 at twelve). A measured member that fails, is disabled
or loses its MFI in that pair delays the release to the next pair, at most 60
cycles after the change. With no active member any change of the candidates,
or of which of them count as payload members, delays it until a new set is
chosen, at most 400 cycles after the change. Either way the member is in the
map from read frame r+1 on.
A held-out member that is released while it is still in the map stays in it.
If it failed, lost its MFI or was disabled while it was held out, it needs a
packet as above. The text of *Link capacity adjustment scheme (LCAS) for
virtual concatenated signals* (ITU-T G.7042/Y.1305) on a member whose delay
comes back within range was not available when this rule was set, so the rule
rests on the meaning of the CTRL codes in its clause 6: a member whose
accepted CTRL is FIXED, NORM or EOS carries payload.

A member holds its place from an accepted packet until it stops being
enabled, not failed and MFI-confirmed, whether it is held out or not. Only
then does it lose the place, and only a packet accepted after that gives it
a new one. A failure of a member whose MFI is not yet confirmed therefore
keeps the place of a packet accepted earlier.

A member whose packet was accepted while it was not yet OK (see Member
status) joins at the second read frame boundary after it becomes OK, or at
the next one when it becomes OK by its release from a hold-out, and in
either case with a packet change that is pending before that boundary.

``stat_rs_ack`` toggles once for each packet period (the 16 frames of one
control packet) in which at least one accepted packet changes a member's CTRL
or SQ where the old or the new CTRL is NORM, EOS or DNU. The packets of
several members that change together therefore give one toggle, because two
would cancel at the source. The first packet of a member that is accepted
after one or more rejected packets of that member counts as such a change,
since the rejected packet may have hidden a change that the source still
waits to see acknowledged. This is how the sink acknowledges a renumbering or
a change in the number of members to the source, and a source must ignore a
toggle that it does not wait for.

A packet period is named by its MFI. After a toggle the sink counts every
later packet with the same MFI into that period for 2^21 core cycles
(2.1 ms), and then forgets it. The closes of one period by the members
within the delay limit come within 480 beats of each other, and 256 frames
of any member take at least 256 x 952 x ``MEMBERS`` cycles (2.7 ms at 11
members), so the period with the same MFI 256 frames later is a new one.
The packets of other periods do not end a period: a disabled or held-out
member far from the group closes its packets between those of the group,
and its packets, which belong to other periods, leave the group's toggle
alone.

Revision B timing
~~~~~~~~~~~~~~~~~

Revision B applies each change one read frame later than revision A, with the
exceptions below, which come from its single pending map. A boundary is the
decision that starts a read frame. Read frame R is the last one whose
boundary came before the block declared the failure, hold-out, MFI loss or
recovery, or before ``MEMBER_EN`` changed, and "leaves at R+3" means that R+2
is the last frame with the member in the map. A change waits from the moment it is named until it takes
effect. In revision B it is held through the frame for which it was named,
the frame in which revision A applies it.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - case
     - revision A
     - revision B
   * - packet accepted at the end of frame m+15
     - from read frame m+16
     - from read frame m+17
   * - a member fails, is held out, loses its MFI or is disabled in read
       frame R, and nothing else waits
     - leaves at R+2
     - leaves at R+3
   * - as above, while a change named for R+1 waits (a packet change for
       m+16 = R+1, or a member that failed in R-1)
     - leaves at R+1 with it
     - leaves at R+2 with it
   * - as above, while revision B holds a change named for R (a packet change
       for m+16 = R, or a member that failed in R-2)
     - leaves at R+2
     - leaves at R+1 with the held change
   * - as above, and a packet change for a later frame is accepted before the
       member has left
     - leaves with that change, at R+3 at the latest
     - leaves with that change, at R+5 at the latest
   * - member that becomes OK after its packet was accepted
     - joins at R+2, or with a waiting change
     - joins at R+3, or as a leaving member does
   * - the read side starts again after a loss of alignment, and its first
       frame G is later than the frame for which a change was named
     - the change applies from G
     - the change applies from G
   * - as above, with G equal to the frame for which a change was named
     - the change applies from G
     - the change applies from G+1

Any change that meets a held change takes effect with it, except a packet
change for a later frame, which takes effect as the first row gives, also
when a failure joined the held change after its frame was decided. A member
that leaves waits for such a packet change, and its bytes stay undefined
until then.

The frame for which a change was named is compared modulo 256, and counts
as passed when G lies 1 to 127 frames after it. Should a realignment last
128 frames or more, the named frame can seem to lie ahead of G. If it is
one of G+1 to G+3 the change waits for it. Otherwise the block names the
change again for G+1 at the start of G, and revision B applies it a frame
later than revision A, as in the first row.

At each boundary the read side waits for the first word of the new frame
from every OK member of the lane map that the boundary starts or, when no
member of that map is OK, from every enabled member that has not failed, has
a confirmed MFI and is not held out. In revision B
a member that joins at m+17 is therefore waited for from the boundary of
m+17 on, and not at m+16.

A change reaches swap control 4 cycles after ``stat_mst`` shows it. The
block takes a new read frame as R 4 cycles after its boundary, so a change
that ``stat_mst`` shows in the first 5 cycles of a frame, the boundary's
cycle included, counts as declared in the frame before. Swap control takes
the map of the next frame when the read side decides that frame, once at
most three decisions of the current frame are left. This is 3 cycles before
the boundary when those three decisions follow one another, as they do at
full bus occupancy with ``dout_ready`` high, and earlier by every cycle in
which they wait. A change that ``stat_mst`` shows less than 4 cycles before
that decision, at full occupancy in the last 6 cycles before the boundary,
is therefore named as in R but misses that boundary. It does not take effect
with a change that the boundary loads, and the member leaves as in the
second row (R+2 in revision A, R+3 in revision B), or in revision B with a
change that the boundary starts to hold (R+2), however long the last
decisions of R wait after the decision.

With ``dout_ready`` held high, a change for which ``stat_mst`` shows the new
value 11 or more cycles before the last word of read frame R is offered, and
more by every cycle in which the last three decisions of R wait for a
member's word, follows the table. One that shows it after the first word of
R+1 is offered counts as declared in R+1. Between the two, the table for R,
its second row, or the table for a change declared in R+1 applies.

A member that is OK again before the read frame from which it would leave
has started stays in the map, in revision B as in revision A, with the
cycle bounds given in `Membership and the lane map`_. This holds whether it
had failed, been held out or lost its MFI. Its bytes are correct from the
first read frame that starts after it is OK, and it raises no LOA before
that frame.

A core reset in either revision drops every change that waits or is held. The
group restarts from X = 0 with every member IDLE, and members rejoin only
through packets accepted after the reset. An APB reset alone changes none of
this timing. SWAP, STATUS, MAP and bit 19 of MEMBER_m follow the lane map,
so in revision B they change one frame later as well. ``stat_rs_ack``,
``stat_mst``, the SEQ check and every other register field do not depend on
the lane map and are the same in both revisions.

Reassembled stream
------------------

Read frame F with X members in its lane map holds the bytes of frame F of
every member in the map, interleaved one byte per member in sequence order: byte
n of the frame (n from 0 to 15,232X - 1) is byte floor(n / X) of frame F of
the member at sequence index n mod X. Byte n goes to word floor(n / 16) in
byte position n mod 16. A frame is therefore exactly 952X words, the first of
which carries ``dout_sof``. With X = 0 a read frame has no words, and the read
side still steps from frame to frame, so that members can join at any frame.

``dout_valid`` and ``dout_data`` hold until the word is taken in a cycle with
``dout_ready`` high. With ``dout_ready`` high and all ``MEMBERS`` members at
full bus occupancy the block delivers a word in every cycle once aligned,
except early in the first read frame with words after alignment. That frame
offers no word in up to two cycles, about 20 words in, while the latest
member writes its second word. A read frame boundary costs no cycle, the
first word of a frame following the last word of the frame before in the
next cycle.

``dout_ready`` may be low for any number of cycles, and the delay margin of
the SRAMs then sets how long before a loss of alignment. With the members
spread over the default limit, the margin absorbs an episode of about 1.5 us with ``dout_ready``
low. Beyond that episode, ``dout_ready`` must be high in at least
X x 9.995 / 128 of the cycles over a frame, because X members at line rate
deliver X x 9.995 Gb/s and the stream drains a backlog only at the rest of
the 128 Gb/s that it can carry:

.. list-table::
   :header-rows: 1

   * - X
     - dout_ready high, at least
     - drain rate of a backlog
     - recovery after a 1.5 us episode, dout_ready high
   * - 11
     - 85.9% of the cycles
     - 18.06 Gb/s
     - 9.1 us
   * - 12
     - 93.7% of the cycles
     - 8.06 Gb/s
     - 22.3 us

A second episode that comes before the backlog of the first has drained
meets a smaller margin.

Which frame the stream starts with after alignment is free. From there on the
read frames follow in MFI order with no frame missed, until a loss of
alignment. The bytes of a member that has failed, is held out, has lost
its MFI confirmation or is disabled, in the read frames before it leaves the
map, are undefined (its received bytes or 0x00), and after a defect record
they may be 0x00 from the middle of the read frame before the record's frame
(see Member failure). Every other member's bytes stay correct and in order.

Alignment and the delay check
-----------------------------

The block records each member's frame starts at ``din_sof`` with the MFI that
the frame must carry (the last record's MFAS plus one) and confirms it when
the frame's record arrives. A mismatch is an MFI error: the member is not
aligned again until its MFI has been confirmed in two consecutive frames.
The first record of a member after reset, after a failure or after
``MEMBER_EN`` enables it again sets its MFI. Only records that carry no
defect, of members that have not failed, count MFI errors in
``MFI_ERRORS`` and set the MFI interrupt bit. A record with ``sb_defect``
set, and every record of a member while it is failed, counts none, whatever
MFAS it carries.

Delay is measured in words of the same MFI: when member B starts frame F and
member A has written w words of frame F+k, B is 476k + w words behind A.
The limit is ``DELAY_LIMIT`` (195 words, 5.0 us, by default, and at most
240 words, 6.15 us).

- With no active member, alignment waits until every enabled member that has
  not failed has a confirmed MFI. It keeps the largest set of these members
  whose frame starts lie within the limit of each other, and holds out the
  rest, which raise DELAY. Of two sets of equal size it keeps the one whose
  earliest member is earlier. It then takes the next frame that the latest
  kept member starts as the common frame, and releases reading once that
  member's first word of the frame is in its SRAM.
- Once any of these members has an accepted CTRL of FIXED, NORM or EOS,
  only such members count in the size of a set. When such a CTRL is
  accepted, every other member still in that packet period or an earlier one
  counts as well while its packet of the period can still close with FIXED,
  NORM or EOS. It stops counting when that packet is accepted or rejected
  (a CRC error or a reserved CTRL), when the packet carries another CTRL or
  lacks the record of its first frame, and when the member starts a frame of
  a later period. The sets are formed again whenever the
  members that count change, so IDLE members kept after a reset give way to
  the payload members once their packets are accepted, and the group formed
  by the packets of one period is the largest set of its payload members
  within the limit of each other, whatever the order in which their packets
  close. For example, of five members after a reset, one 600 words ahead of
  four that lie within 9 words of each other stays held out although its
  packet closes first, and the four form the group.
- A member more than 2,047 words from the members that are kept is never
  kept, in whatever slot it sits. With no active member it is held out with
  DELAY at the latest when the set is chosen, and the set is chosen among
  the others. For example, with a member 2,200 words ahead of the others in
  slot 0 and another member 423 words behind the rest, both are held out
  with DELAY at most 1,000 cycles after the last candidate's MFI is
  confirmed, and the common frame is taken without the member 423 words
  behind.
- With active members, a member that is not active is held out while adding
  it would stretch the delay range beyond the limit, whether it is early or
  late. The range covers the active members and every member in a lower
  slot that is not active and not held out, so the members that can carry
  payload never span more than the limit. Of two members that are not
  active and do not fit together, the higher slot is therefore held out,
  even if it was let in first. Active members are measured only against
  each other. When their range exceeds the limit, the member at the end of the
  range that lies further from its nearest neighbour is held out and raises
  DELAY, the later one when both gaps are equal.
- With no active member, once the set is chosen its members take the place
  of the active members in the rule above until the candidates change, or a
  CTRL changes which of them count as payload members, and a set is chosen
  again. A member within the limit of every kept member is therefore not
  held out when one of them slows or catches up within the rules of the
  payload bus.
- A held-out member is tried again at every read frame boundary, and
  released if it lies within the limit. A member that is still in the lane
  map of the read frame that starts there is released only if its
  ``din_sof`` of that frame arrived before the read frame started.
  Otherwise it stays held out, with no LOA, and is tried again at the next
  boundary. For example, a member of the map that is held out in read
  frame r, lies within a limit raised at once but starts every frame after
  the others, stays held out at the start of r+1, leaves the map at r+2 and
  is released there, and it rejoins the map at r+3 (see Membership and the
  lane map).

Positions are sampled one member a cycle, so a delay within 6 words of the
limit may be judged either way. They are taken in pairs of scans of
MEMBERS + 1 cycles each (24 cycles a pair at eleven members, 26 at twelve).
The first scan of a pair measures, and the second judges the members in slot
order. The sampling starts again with a new pair at the decision that starts
each read frame, and a member that joins the lane map there is measured with
the members already active before any held-out member is tried against them.
With active members, a member that was measured in the scan pair in progress
and then fails, is disabled or loses its MFI stops the judgements of that
pair, and the next pair makes them against the changed set. A member that
becomes a candidate is judged in its own slot, in the pair in progress or the
next one. Either way the judgement comes within 60 cycles of the change. With
no active member, a change of the candidates, or of which of them count as
payload members, stops every judgement until a new set is chosen, after a
round of MEMBERS scan pairs (264 cycles at eleven members, 312 at twelve). No
member is held out or released against a window or range that was measured
without a member that is a candidate at the time of the decision.

Read frame f starts only when every enabled member that has not failed, has a
confirmed MFI and is not held out has delivered its sideband record of frame
f-1, and at least 24 cycles after the latest of these records. This gives the
LCAS unit time to turn a packet that closes in frame f-1 into the map of
frame f. It matters for a member that joins while it lags every active member
by up to the limit, because its record arrives after the active members have
started frame f. The wait for a member that sends is never longer than the
limit, which the SRAM depth covers.

A tracked member that stops sending before its record of frame f-1 (a cut
with no records) keeps the position of the last word it wrote, so its delay
behind the active members grows while they write. It is held out with DELAY
once that delay passes the limit, and read frame f then starts. If the
din_sof time-out comes first, the member fails and read frame f starts at
that point. Either way no active member holds more than DELAY_LIMIT + 6
unread words when frame f starts, so no LOA follows for a limit up to 249.
With no active member the wait can last until the time-out.

An SRAM holds 256 words. When the unread words of a member reach 256 while
it is OK (see Member status) and in the lane map of the frame being read, the
block raises LOA (loss of alignment), stops the stream after the current
word, and aligns again as after reset. The lane map, the changes that wait,
the accepted CTRL and SQ and the status of every member and every hold-out
are kept, and the search judges the held-out members again. The loss of
alignment holds out no member by itself, whichever cycle of a scan pair it
falls in, so a member within the limit of every other candidate raises no
DELAY. When the block
pauses at a read frame boundary, the words of the next frame that it has
already read count as unread, because it reads them again when that frame
starts. An overrun found at a read frame start stops the stream before the
first word of that frame is offered. The stream restarts with ``dout_sof``
on a frame boundary. A
member that is not in the lane map, such as one that joins at the next
boundary, never raises LOA. In revision B a member that becomes OK while it
is in the map counts only from the next read frame start.

With no member in the lane map, the block aligns again as after reset once
no member is OK. STATUS bit 0 reads 0 until the new common frame, from which
the read frames count again.

Latency
-------

The first word of a read frame after alignment reaches ``dout_valid`` at most
8 cycles after the read release, counting the registered ports and the SRAM
read. Measured at the ports, with ``dout_ready`` high, ``dout_valid`` of the
first word rises at most 14 cycles after the cycle in which the beat that
completes the latest member's first word of the common frame is on ``din``.
The first word takes one decision of the crossbar at X of 8 or more, three at
X = 3 and two otherwise, so the two figures are 6 and 12 cycles, 8 and 14, or
7 and 13.

Member failure
--------------

A member fails when its record has ``sb_defect`` set, when it is active and
its slice has held up the stream for 256 consecutive cycles in which no word
of it arrived (missing data), or when no ``din_sof`` has arrived from it for
16,384 cycles while enabled. Note that a deframer that breaks the 128-cycle
gap rule (see Deframer payload bus), or a cut, can therefore fail an active
member when the stream is waiting for it, as it does at small X.
A failed member reports FAIL in ``stat_mst``, sets FAIL in IRQ_STATUS and
leaves the lane map as stated above. While it is still in the map its slice
supplies filler, so the other members keep flowing.

The filler starts at the failure, also in a read frame that started before
it. A member that leads the others can send its defect record of frame F
while read frame F-1 still reads its bytes. Its bytes in read frame F-1 are
then its own bytes up to a point and 0x00 from there to the end of the frame,
and every byte of it that leaves the block before the record is on ``sb`` is
its own. The read side is never further back than F-1 when the record
arrives, because the member would then hold 256 unread words, which is a
loss of alignment. At most 255 words of the member (6.5 us at line rate) are
lost in this way, besides its bytes in the frames up to its removal. The GFP
demapper loses the client frames that carry these bytes, as it does for the
frames after the failure, and regains frame delineation by its cHEC hunt once
the member's bytes are correct again or the member has left the map. The first record after
the failure sets its MFI again. Two consecutive records after it that carry
no defect and the expected MFI recover the member, and the second of them is
its recovering record. When the member lies within the delay limit,
``stat_mst`` shows OK within 6 cycles of the recovering record. A member that
recovers before it has left the map stays in it, as stated above. Otherwise
it rejoins the map only through an accepted packet that carries NORM, EOS or
FIXED.

A member that is disabled in ``MEMBER_EN`` while it is in the map is treated
like a failed one, although it does not count as failed. A disable also
clears an earlier failure, so bit 16 of MEMBER_m reads 0 while the member is
disabled. From the write on its beats are ignored and its records set no
MFI, while its control packets are taken as for any member. Its slice
supplies filler (0x00) and never holds up the stream, it raises no LOA, and
``stat_mst`` shows FAIL. It leaves the map by the rule of a failed member,
the write taking the place of the failure.

Member status
-------------

``stat_mst`` bit m is 0 (OK) when member m is enabled, has not failed, has a
confirmed MFI and is not held out, and 1 (FAIL) otherwise. ``stat_valid`` is
high for one cycle whenever ``stat_mst`` or ``stat_rs_ack`` has just taken a
new value; both hold their values between strobes. After a core reset
``stat_mst`` is all ones, ``stat_rs_ack`` is 0 and ``stat_valid`` is low.

Registers
---------

Registers are 32 bits wide at word addresses. Bits not listed read as 0 and
ignore writes. The register file runs on ``core_clk`` and is reset by the
core reset only.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5643_0100
     - block identifier and version
   * - 0x004
     - MEMBER_EN
     - RW
     - 2^MEMBERS - 1 (0x0000_07FF, 0x0000_0FFF)
     - [MEMBERS-1:0] member enable, bit m for slot m ([10:0], [11:0])
   * - 0x008
     - DELAY_LIMIT
     - RW
     - 0x0000_00C3
     - [8:0] delay limit in words (195), at most 240
   * - 0x00C
     - SCRATCH
     - RW
     - 0
     - [31:0] no function
   * - 0x010
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] DELAY, [1] LOA, [2] MFI, [3] CRC, [4] SEQ, [5] FAIL, [6] SWAP
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0
     - same bits as IRQ_STATUS
   * - 0x018
     - STATUS
     - RO
     - 0
     - [0] aligned (1 while read frames start from a common frame, X = 0
       included, and 0 while the block searches after a reset, a loss of
       alignment or the loss of every OK member with none in the lane map),
       [7:4] X, [15:8] MFI of the read frame, [MEMBERS+15:16] members in the
       lane map ([26:16], [27:16])
   * - 0x01C
     - MEMBER_STATUS
     - RO
     - 2^MEMBERS - 1 (0x0000_07FF, 0x0000_0FFF)
     - [MEMBERS-1:0] stat_mst ([10:0], [11:0]), [16] stat_rs_ack
   * - 0x020
     - CRC_ERRORS
     - RW
     - 0
     - [15:0] packets that failed their CRC, saturating; any write clears
   * - 0x024
     - MFI_ERRORS
     - RW
     - 0
     - [15:0] MFI errors, saturating; any write clears
   * - 0x028
     - MAP_LOW
     - RO
     - 0
     - slot of sequence index i in bits 4i+3:4i, i = 0 to 7, and 0 in the
       fields of sequence indices X and above
   * - 0x02C
     - MAP_HIGH
     - RO
     - 0
     - slot of sequence index 8 + i in bits 4i+3:4i, i = 0 to MEMBERS-9 (2, 3),
       and 0 in the fields of sequence indices X and above
   * - 0x040 + 4m
     - MEMBER_m (m = 0 to MEMBERS-1, so up to 0x068 or 0x06C)
     - RO
     - 0x0000_0005
     - [3:0] accepted CTRL, [15:8] accepted SQ, [16] failed, [17] held out,
       [18] MFI confirmed, [19] in the lane map, [28:20] words behind the
       earliest member that is enabled, has not failed and has a confirmed
       MFI, held out or not, taken when the member was last judged (0 for
       that member), saturating at 511

IRQ_STATUS bits are set by events: DELAY when a member is held out, LOA on a
loss of alignment, MFI on an MFI error, CRC and SEQ on a rejected packet or a
bad sequence, FAIL when a member that has not failed fails (a further defect
record or time-out of a failed member sets nothing), and SWAP at the boundary
from which a different lane map is read. STATUS, MAP and bit 19 of MEMBER_m show the
lane map of the frame being read, so they change with SWAP. The IRQ_ENABLE mask
does not stop a bit from being set.

``DELAY_LIMIT`` saturates at 240 words. A write whose bits 8:0 exceed 240
stores 240, and a read then returns 0x0000_00F0. Up to that bound, with
``dout_ready`` held high, no active member's unread words reach 256.

APB accesses
~~~~~~~~~~~~

The block is an APB3 slave with wait states. An access completes within 8
``pclk`` cycles of its access phase. An access to an offset that the table
does not list completes with ``apb_pslverr`` high and read data 0, and has no
effect. The first of these after the last MEMBER_m is 0x040 + 4 x MEMBERS
(0x06C, 0x070). A write to a read-only register is ignored without an
error.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - an IRQ_STATUS write of 1 and an event on the same bit in the same core cycle
     - the bit stays set
   * - a write to CRC_ERRORS or MFI_ERRORS and an increment in the same core cycle
     - the counter reads 1 afterwards
   * - an APB access while the core reset is active, as seen in the pclk domain
     - completes at once with ``apb_pslverr`` high, read data 0 and no effect
   * - an APB access in flight when the core reset asserts
     - completes with ``apb_pslverr`` high, or normally if the core took it
       first; a write is then cleared by the reset
   * - an APB access in flight when presetn asserts
     - abandoned; APB starts again after presetn
   * - an SRAM read and a write in the same slice and cycle
     - the read takes the port, and the write follows in the next cycle; no
       word is lost, even when two reads follow each other
   * - a membership change and a read frame boundary
     - the new map takes effect at the decision that starts the named frame
       (revision A) or the frame after it (revision B), for every lane at
       once
   * - two accepted packets that change the map for the same frame
     - both changes take effect in that frame
   * - a member failure and a pending packet change named for a later frame
     - the packet change takes effect at its own frame, and the failed member
       leaves with it
   * - a member's recovery and its pending removal from the map
     - a recovery before the removal frame starts keeps the member in the
       map with no SWAP event; after it the member leaves and rejoins only
       through a packet (see Membership and the lane map)
   * - a member failure in the frame in which revision B holds a change
     - the failed member leaves with the held change, unless ``stat_mst``
       shows the failure too late for the decision of the next frame (see
       Revision B timing)
   * - ``din`` beat and sideband record of the same member in one cycle
     - both are taken

Resets
------

Both resets assert asynchronously and are released inside the block through
a reset synchronizer in their own clock domain. Each reset must stay low for
at least 40 ns (four ``pclk`` periods), which clears every synchronizer and
the APB handshake.

- Core reset alone: ``dout_valid``, ``dout_sof`` and ``stat_valid`` drop
  within 4 core cycles of ``core_rst_n`` falling. Beats and records are
  ignored from then up to the fourth rising edge of ``core_clk`` after
  ``core_rst_n`` rises, and those sampled at the fifth edge and later are
  taken. Alignment,
  LCAS state and the register file return to their reset values. APB accesses
  meanwhile complete with ``apb_pslverr``.
- APB reset alone: the datapath keeps running and the registers keep their
  values. An access started within 8 ``pclk`` cycles after ``presetn`` rises
  is held with wait states until the block's reset has ended, and then
  completes normally.
- Both together: the block starts as after power-up.

After a core reset the group has X = 0 and every member IDLE. Members join
through accepted packets as described above.
