Mutant draw and the tests that answer it
========================================

Once test=late_sideband passed on the RTL as the mutant tool reads it
(runs/bench_drive.rst), the mutant check drew for the first time. It caught
24 of the 30 mutants drawn over all modules, two short of the bar of 26, and
14 of the 20 drawn in control logic, which meets the bar of 14.

We read each survivor in the RTL, worked out from the specification what it
would change at the ports or registers, and sharpened the run where that
shows. The runs stay twelve, and only test=lcas_fixed got longer (550 to
560 us of simulated time).

Answered survivors
------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - run that now catches it, and how
   * - 2
     - LCAS sequence period with MFAS bit 7 set
     - test=narrow runs from MFAS 143, so packet periods have bit 7 set; a
       member far behind renumbers late in its frames, and the mutant gives
       a false SEQ interrupt
   * - 16
     - second-highest lead of the range scan
     - test=lcas_fixed lowers DELAY_LIMIT to 60 under a map of members at
       0, 30, 45, 60 and 75 words; the member with the wider gap must go
   * - 17
     - slice 4 ready stuck at 1
     - test=latency runs its lone member at X = 1 in slot 4, paced by a
       member 7 us behind; the mutant sends bytes not yet received
   * - 21, 105
     - strict re-confirmation and MFI state when a member is enabled
     - test=lcas_ack enables two members with no active member; each must
       report OK after its second record with no MFI error
   * - 93
     - frame-boundary wait of a stopped member
     - test=late_sideband stops a member at the end of its frame during the
       restart after LOA; it must report FAIL within 400 cycles
   * - 104
     - reference taken from the wrong candidate
     - test=lcas_fixed holds an idle member 2,200 words ahead in slot 10;
       the member 423 words behind must report FAIL within 1,000 cycles
       (test=latency did this until its far member moved to slot 0)
   * - 110
     - index of the highest lead one scan pair late
     - test=lcas_fixed enables members 6 and 7 together; each alone stays
       within the limit, both join at one boundary with a range of 235
       words, and member 6 must be held out; the mutant holds out member 0

Remaining survivors
-------------------

The draw on the present RTL caught 27 of 30 mutants over all modules and
17 of 20 in control logic, so both bars were met. Its numbers differ from
the first draw's. Six mutants survived it. The four below were read, and
no input that the specification allows was found to show them. This is
reasoning and a count of branch hits, not a proof, and they remain
survivors of the draw. The other two, 12 and 97, are now caught, which
gives 28 of 30 and 18 of 20.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - mutant
     - what was tried
     - why it cannot be reached
   * - 21 (crossbar, bit 3 of the subtraction of 2X, lane 7)
     - every X from 3 to 11 with the lane start and base that the
       decisions step through, and a check on a copy of the RTL in the
       simulator: in test=workload written lanes took the branch 188,496
       times and lane 7 never, and test=narrow never took it
     - Lane 7 never takes that branch on a written lane. At X of 3 to 8
       every decision starts at sequence index 0 and a written lane lies
       below 2X. At X of 9 or more the lane start stays 0, so lane 7 holds
       base + 7, which is below 2X. The first draw held the same site as
       mutant 20.
   * - 31 (older frame record of member 7 inverted) and 96 (its load
       condition for member 5)
     - test=delay_join, the TR1 case with an outlier 490 words ahead and a
       limit of 511 written
     - The older record is read only where a member has started the frame
       after the one that the read side starts. With DELAY_LIMIT saturating
       at 240 words (TR1), that member has then written more than 256 words
       since the frame it is read from. It raises LOA if it is active, and
       its SRAM holds nothing of that frame otherwise, so the design and the
       mutants end alike. The outlier is held out before its older record
       matters. Mutant 96 further differs only in the frame after a member's
       MFI is set, where the older record is either invalid or the true
       one. These were 30 and 96 of the first draw. The argument misses
       the read side's wait for a tracked member, through which a later
       draw's mutant 94, the same load condition, is now caught (see
       `Draw on the RTL with the open-packet marks`_).
   * - 94 (APB bridge armed flag stuck at 1)
     - test=resets, the core reset at the minimum length in every
       nanosecond of a write
     - It matters only if the core side leaves reset while the pclk side
       still shows a request. At the 40 ns minimum the pclk side has
       cleared its toggle 32 ns after core_rst_n falls, and the core side
       stays in reset for at least 43 ns, so it needs a shorter reset or a
       stopped pclk.

Mutants 12 and 97 can both be reached within the specification, and each
now has a case inside one of the twelve runs (see `Mutants 12 and 97`_).

What the merge found
--------------------

The two sets of test changes were written apart and passed apart. Merged,
test=latency failed on the frozen RTL::

   ERROR 40670500: stat_mst[9] is 0, expected 1

A trace of the alignment unit showed the cause. At alignment the first pair
of scans took the read frame's position as its reference while rd_mfi still
held the frame before the common frame. Every lead clamped to 2,047 words,
every member looked level, and the held-out member was released for one
pair (24 cycles). The fix keeps the search's reference until the read
frame's position has been sampled after rd_mfi took the common frame. It is
row TR6 of the design review, and it adds four flops (52,265 cells after
synthesis, against 52,201).

The same work reproduced four faults that the frozen RTL keeps (TR1, TR2,
TR3 and TR5 of the design review). They are listed there and not fixed.

Directed cases for the open faults
----------------------------------

TR1, TR2, TR3 and TR5 of the design review, and the late rejoin of a
held-out member (TR7), each got a directed case inside one of the twelve
runs. Each case was written from the outcome that the fix must give, and
each was seen to fail on the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 12 16 42 30

   * - fault
     - run
     - expected
     - frozen RTL
   * - TR1
     - test=resets, test=delay_join
     - writes of 241, 421 and 511 read back 240; with no active member an
       outlier 490 words ahead is held out with DELAY, and STATUS.MFI
       steps once a frame
     - reads back f1, 1a5 and 1ff; the outlier is counted and member 2 is
       held out instead (stat_mst[10] is 0 at 57 us)
   * - TR2
     - test=delay_join
     - DELAY_LIMIT goes to 240 just after member 2 was held out 195 words
       behind; no LOA, and member 2 is back in the map within three read
       frames with its bytes checked
     - LOA: the stream restarts in read frame 52
   * - TR3
     - test=latency, test=lcas_fixed
     - a far member (2,200 words ahead) in slot 0, and in slot 10 for the
       mirror case; the member 423 words behind reports FAIL from 1,000
       cycles after its confirming record
     - test=latency: stat_mst[9] is 0 at 27.3 us; the mirror case passes
   * - TR5
     - test=outages
     - MFI_ERRORS stays 0 during a cut of defect records without frame
       starts, and the MFI bit and count are checked after the cut
     - MFI_ERRORS reads 3 during the cut and 15 at 368 us
   * - TR7
     - test=lcas_fixed
     - member 0, held out under a limit of 60 and out of the map, carries
       payload two read frames after the limit goes back to 195, with no
       new packet
     - read frame 72 comes without member 0

The bench counts no MFI error for a record with sb_defect and lets the
next record set the MFI again. The reference model takes the rejoin rule
through ``release_member``.

The runs were also tried on the RTL with these faults fixed, before the
fix was committed. All twelve passed in the simulator of the sign-off
command. Note that test=lcas_fixed then fails in the four-state simulator:
members 6 and 7 are enabled long after reset, and until their second
frame start the slice reloads its read pointer from ``older_address``,
which has no reset, so the write count of the slice stays unknown.

APB master
----------

The test sequence used to assign the APB inputs itself, right after a
pclk edge, which is the hazard found at dout_ready (runs/bench_drive.rst).
It now posts each access, and a process on the falling pclk edge alone
drives psel, penable, pwrite, paddr and pwdata, and takes pready, prdata
and pslverr half a cycle before the edge that ends the access. A presetn
assertion drops psel at once, as before. All twelve runs passed unchanged
on the frozen RTL with the new master.

Bench time
----------

We did not bring the twelve runs under 30 s on a loaded machine. They
simulate 6,074 us (5,979 us before), and nearly all of the processor time
goes into the design itself, so only fewer simulated cycles would help:

- An idle cycle of the design costs about 4.5 us, and a cycle with eleven
  members in traffic about 7 us. The bench and the reference model take
  less than a tenth.
- test=counters needs 65,535 failed packets of 16 records at one record a
  cycle, 1.05 million cycles.
- Every other run needs 16 frames of at least 10,472 cycles before its
  first map, because the first map comes from a whole LCAS packet.
- The sign-off command builds the bench with fixed optimisation. The
  project can only set defines and the time scale, which leave the
  generated model unchanged. A clock gate model without the latch, tried
  as well, gave no change.

These fixed parts come to about 3 million cycles, about 17 s on an idle
machine. The LCAS runs then need one packet period of 16 frames for each
change that they check. We found no idle frames that a check does not
need, so 30 s under load cannot be reached without dropping scenarios.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - first draw
     - after the first round
     - after the directed cases
   * - mutants, all modules (bar 26 of 30)
     - 24 of 30
     - 28 of 30
     - 28 of 30
   * - mutants, control logic (bar 14 of 20)
     - 14 of 20
     - 17 of 20
     - 18 of 20
   * - coverage, lines and branches
     - 98.9%, 98.8%
     - 99.3%, 99.4%
     - not run
   * - bench on the frozen RTL, 12 runs
     - pass
     - pass
     - 7 pass, 5 fail as above
   * - bench on the fixed RTL, 12 runs
     - 
     - 
     - pass
   * - rtl_simulation_s, under load
     - 
     - 31 to 42 s
     - 36 to 53 s
   * - instructions of test=workload
     - 
     - 7.07 billion
     - 7.27 billion

The first two columns come from ``signoff run signoff/vcat_sink.toml
--only mutants`` and ``--only design,bench,coverage`` on the RTL of commit
52ed7a7. The mutant check needs every run to pass, so the last column of
mutants comes from the same command on the RTL with the fixes, in 737 s.
Its draw differs from the frozen RTL's where the fixes changed the text:
it still left 20, 30, 94 and 96, and it no longer holds the mutant 110 of
the table above. That mutant was put into the fixed RTL by hand, and
test=lcas_fixed caught it. Coverage needs the fixed RTL too and was not
run. The time is the processor time of the twelve runs, as the sign-off
report gives it (rtl_simulation_s), four runs at a time while eight other
processes kept the machine busy: five times for each bench from the
program that the sign-off command builds, and once with ``--only
design,bench``, which gave 35.3 s and 53.2 s. The earlier bench ran on the frozen RTL and this one on the fixed
RTL. The processor time moved by a quarter between repeats with the load
of the machine, so the instruction count of one run, which does not
depend on it, is given as well. It grew by 2.8%, 1.7% of it from the
bench and the rest from the fixed RTL.

Mutants 12 and 97
-----------------

Both mutants were reached with cases inside existing runs. Each case was
run on the RTL and on a copy of the RTL with the mutant written in by hand,
and the mutant check of the final runs below counts both as caught, 12 by
test=resets and 97 by test=counters.

Mutant 12 needs member 5 to be the only candidate with a FIXED, NORM or EOS
CTRL while no member is active, beside a larger set of IDLE members beyond
the limit. The payload window case of test=resets (row AR3) already starts
a group with slots 3 to 6 250 to 260 words behind slots 0 to 2, so the new
case reuses that start. Slot 5 now sends FIXED with SQ 3 from the first
packet, which leaves the AR3 case as it was, since slots 0 to 2 still carry
three payload members against one. Slots 7 to 10 start sending at frame 30,
level with slots 0 to 2, and are enabled once the group runs. When they are
confirmed, slots 0 to 3 are disabled. Slot 5 is then the only payload
member, with slots 4 and 6 in its window, and four IDLE members lie 250
words ahead.

- RTL: slots 0 to 2 leave at read frame 36 and slot 5 joins there alone,
  with its bytes checked. In revision B the group starts at 33 and slot 5
  joins at 38.
- Mutant: slot 5 stays held out (MEMBER_5 reads 0fd60300) and no read frame
  takes it within five frames::

     ERROR 340013300: slot 5 carries FIXED alone, but no read frame took it by cycle 340013 (MEMBER_5 0fd60300)

Mutant 97 adds 4 to the far balance when a clamped lead arrives at a
balance of 0 to 3. It shows only if the far members are tracked in a
measuring scan before any window is chosen. The earlier attempt failed
because a member 2,200 words ahead begins sending at frame 20 while the
others begin at 15, so the level members were confirmed, judged and
aligned long before the far ones joined. The new case runs at the end of
test=counters, after a core reset. Slots 0, 3 and 4 start level and slots 1
and 2 2,200 words ahead, and the records of each frame are sent in one
burst, far members last, so that all five are confirmed within six cycles.
With slot 0 as the reference the balance ends at -1 in the design and at 3
in the mutant.

- RTL: slot 0 never reports FAIL after it is confirmed, and slots 1 and 2
  are held out with DELAY.
- Mutant: slot 0 is taken for a far reference and held out, slot 1 becomes
  the reference, and the far members win the window::

     ERROR 1101333500: stat_mst[0] is 1, expected 0
     ERROR 1112843500: MEMBER_1 2,200 words ahead (044) reads 00240005, expected 00020000 under mask 00020000

Register timing of the held frame (RB3)
---------------------------------------

test=lcas_ack now reads STATUS, MAP_LOW, MAP_HIGH and every MEMBER_m in
read frame 48, which the joint change of its second period names, and the
SWAP bit there and once frame 49 is done. The expected values come from the
reference model, so revision A must show the new map and SWAP in frame 48,
and revision B the map of frame 47 with SWAP still clear. Revision B's
testbench against revision A's RTL stops on the scoreboard at the first
word of frame 48, before the registers are read. The case was therefore
shown on a copy of revision B's RTL in which the register file takes the
upcoming mask of the swap control instead of the active one::

   ERROR 349453300: STATUS reads 00033011 in frame 48, expected aligned, X 1, MFI 30, active 001
   ERROR 349453300: MEMBER_1 reads 03cc0103, expected 00040103 under mask 000fff0f

Both revisions' RTL pass the run, which keeps its 707 us.

Revision B's draw
-----------------

Revision B's RTL gives a draw of its own. On the testbench before this
round it caught 26 of 30 over all modules (survivors 4, 12, 21 and 31) and
17 of 20 in control logic (94, 96 and 97). Mutants 12, 21, 31, 94, 96 and
97 sit at the same sites as in revision A's draw, so the notes above hold
for them. Survivor 4 is revision B's own:

- 4 (``u_swap.pending_late`` stuck at 0 where ``judged_late`` picks it,
  that is when no map arrives in the cycle of the decision): a pending map
  whose frame has passed is then never loaded at the first decision after
  it. The LCAS unit sends such a map again, named for the next frame, only
  at its own frame step 4 cycles later, so revision B then holds it through
  that frame and the change comes two frames late. The interface gives the
  case in its table of revision B timing: the read side starts again after
  a loss of alignment at a frame G later than the named one, and the change
  applies from G. The mutant passed all twelve runs. A copy of revision
  B's RTL with a print in the swap control was run on test=late_sideband,
  test=outages, test=resets, test=lcas and test=narrow, and no decision met
  a late map with no map held. The LOA of test=late_sideband restarts at
  the frame after the lost one, and its late maps arrived while an earlier
  one was held, which loads them by the hold.

Revision B's testbench now ends test=late_sideband with such a case. Member
6 fails in read frame 43 and stays failed, so its removal is named for 45.
dout_ready then drops at 90% of read frame 44 and the block loses
alignment, and since the members are well into frame 45 by then, the read
side starts again at 46. Member 6 must be out of frame 46. A first version
failed the member a frame earlier, and its removal joined a map still
pending in the LCAS unit for frame 43, which revision B held across the
LOA, so it missed the path. In the final version the print shows the map
named 45 pending, with no hold, at the decision that starts 46. The case is
in revision B's testbench only, because revision A loads every map that is
due at its own frame or later through one comparison.

- RTL: the stream restarts with frame 46 without member 6.
- Mutant, written into a copy of revision B's RTL:

  ::

     395230500 stream restarted with frame 46 after frame 44, member 6 still in the map
     ERROR 395230500: member 6 is in the map of read frame 46, the first after the restart, past its removal at 45

The case went into revision B's testbench after the final mutant run of
revision B below had started, so that run still lists survivor 4. The case
was run on revision B's RTL and on the mutant by hand only, and the mutant
check of revision B has not been run with it.

Bench time of these cases
-------------------------

Only test=resets and test=counters grew in both revisions, and
test=late_sideband in revision B. The times are simulated time and the
wall time of each run as the bench check's log gives it. The runs before
are from ``signoff run ... --only design,bench`` on the testbench before
this round, with the machine nearly idle. The runs after are from the
final runs below, while other jobs loaded the machine, so their wall times
carry that load.

.. list-table::
   :header-rows: 1

   * - run
     - revision A, us
     - revision A, s
     - revision B, us
     - revision B, s
   * - test=workload
     - 444.5
     - 2.42 / 2.51
     - 444.5
     - 2.57 / 2.42
   * - test=late_sideband
     - 346.5
     - 1.82 / 1.89
     - 346.5 / 407.4
     - 1.90 / 1.83
   * - test=lcas
     - 645.4
     - 3.53 / 3.70
     - 666.3
     - 3.62 / 3.64
   * - test=narrow
     - 466.8
     - 2.54 / 2.61
     - 466.8
     - 2.47 / 2.52
   * - test=latency
     - 327.9
     - 1.71 / 1.87
     - 327.9
     - 1.72 / 1.70
   * - test=outages
     - 379.5
     - 1.94 / 2.27
     - 379.5
     - 1.98 / 2.05
   * - test=resets
     - 254.3 / 291.6
     - 1.26 / 1.49
     - 264.8 / 312.6
     - 1.36 / 1.68
   * - test=lcas_ack
     - 707.1
     - 3.67 / 3.72
     - 707.1
     - 3.46 / 3.46
   * - test=lcas_fail
     - 875.5
     - 4.42 / 4.62
     - 875.5
     - 4.22 / 4.29
   * - test=lcas_fixed
     - 683.3
     - 3.87 / 3.71
     - 735.6
     - 3.92 / 3.83
   * - test=delay_join
     - 541.3
     - 3.08 / 3.09
     - 551.9
     - 2.75 / 2.78
   * - test=counters
     - 1,086.6 / 1,115.0
     - 5.14 / 5.18
     - 1,086.6 / 1,115.0
     - 4.98 / 5.17
   * - total
     - 6,758.8 / 6,824.5
     - 35.39 / 36.65
     - 6,853.1 / 6,990.2
     - 34.94 / 35.38

The figures of revision B's test=late_sideband after this round (407.4 us)
come from the scratch run of the case above, and its wall time and the
total wall time of revision B are those of the final run, which did not
yet hold the case. That run alone took 2.16 s in the scratch run. The
simulated time grows by 1.0% in revision A and 2.0% in revision B.

Results of this round
---------------------

``signoff run signoff/vcat_sink.toml --only design,bench,coverage,mutants``
and the same on revision B's configuration, one after the other, each with
its own output folder, on commit 3d7a7e7 (the cases of mutants 12 and 97
and of RB3). Revision B's case for survivor 4 came later and was not in
these runs.

.. list-table::
   :header-rows: 1

   * - check
     - revision A
     - revision B
   * - bench, 12 runs
     - pass
     - pass
   * - rtl_simulation_s, as reported
     - 35.8 s
     - 35.3 s
   * - coverage, lines
     - 99.38% (1,443 of 1,452)
     - 99.32% (1,452 of 1,462)
   * - coverage, branches
     - 99.44% (537 of 540)
     - 99.45% (542 of 545)
   * - mutants, all modules (bar 26 of 30)
     - 28 of 30, survivors 21 and 31
     - 27 of 30, survivors 4, 21 and 31
   * - mutants, control logic (bar 14 of 20)
     - 18 of 20, survivors 94 and 96
     - 18 of 20, survivors 94 and 96
   * - mutant 12
     - caught by test=resets
     - caught by test=resets
   * - mutant 97
     - caught by test=counters
     - caught by test=counters

Before this round revision B's draw gave 26 of 30 and 17 of 20. Survivors
21, 31, 94 and 96 are the four of `Remaining survivors`_. They were read and
no input was found that shows them, but no proof or assertion stands for
any of them. The load condition of 96 was later reached by a new case (see
`Draw on the RTL with the open-packet marks`_).

Draw on the RTL with the open-packet marks
------------------------------------------

The mutant check on the present RTL, at eleven members and revision A,
left four survivors. We read each against the specification and the
interface. Two are now caught by cases inside test=latency, and the other
two sit at sites argued above, where the arguments still hold.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - mutant
     - change
     - outcome
   * - 22
     - the alignment unit's record of the last closing period is loaded
       from candidates whose payload CTRL was accepted before, instead of
       from the one just accepted (vcat_align.sv, line 472)
     - caught by test=latency, whose case of an outlier that closes first
       now runs in packet period 1
   * - 26
     - bit 3 of the subtraction of 2X inverted for lane 7
       (vcat_crossbar.sv, line 338)
     - survives, the site of 21 in `Remaining survivors`_
   * - 93
     - APB bridge armed flag stuck at 1 (vcat_apb.sv, line 177)
     - survives, the flag of 94 in `Remaining survivors`_
   * - 94
     - slot 5's older frame-start record loaded in every cycle without a
       frame start instead of at one, so that its valid flag follows the
       newest record's (vcat_align.sv, line 145)
     - caught by test=latency, by a new case of a far member that comes
       back with its old frame count

Each case was run in the simulator on the RTL of both revisions at eleven
and twelve members, where it passes, and on copies of revision A's RTL with
the mutant written in by hand, at eleven and twelve members, where it
fails. The lines below are those of test=latency at eleven members.

Mutant 22
~~~~~~~~~

The period record resets to 0, and the case of an outlier 600 words ahead
whose EOS packet closes first ran in period 0, so the record held the right
period at the first payload close in the design and in the mutant alike.
The members now start at MFAS 16 and the packets close in period 1. In the
mutant the record still reads 0 when member 4's EOS is accepted, members 0
to 3 are not marked open, and member 4's window wins::

   ERROR 487753500: member 0, within 9 words of three other members, is held out after the packet of member 4, 600 words ahead, closed first
   ERROR 487781500: member 4, 600 words ahead of four members within the limit of each other, reports OK once its packet closed first

The case keeps its length, since only the frame numbers change.

Mutant 94
~~~~~~~~~

The argument for 31 and 96 holds that the older record matters only for
words that a member has already overwritten. The same record also decides
whether the read side has found a tracked member's start of the next frame,
and with no member in the map the read side waits for every tracked
member. For one frame after a member's MFI is set the older record is
invalid, and it carries the label that its frame start took before the
member's record, which after a disable is the count from before it. The
mutant takes that record as valid.

The new case runs after the outlier case in test=latency. Slots 0 to 3 are
aligned with no group, and slot 5 runs 2.5 frames ahead and is held out.
Slot 5 is disabled in its frame 17 before that frame's record, sends
nothing more in that frame, and is enabled again after its frame 18 record.
Its frame 19 start is labelled 18 until its record sets the MFI, and from
its record of frame 20 it is OK until the round that it started holds it
out again, about 290 cycles at eleven members. Slots 0 to 3 start frame 18
within that round. By *Cromarty-VCAT interface*, section Alignment and the
delay check, read frame 18 may not start while slot 5 is OK, because slot 5
never delivered a record of frame 17. The bench reads STATUS throughout and
fails a read that shows frame 18, ended 16 cycles or more before
``stat_mst[5]`` showed the hold-out and started after ``stat_mst[5]``
showed OK. The design starts frame 18 only after the hold-out, while the
mutant starts it with slots 0 to 3::

   ERROR 567453300: read frame 18 started while slot 5 was OK with no record of frame 17 (STATUS read from cycle 567173 to 567243, slot OK from 567100 to 567398)

The twelve-member release draw puts its mutant 94 on slot 6 instead, and
the case with slot 5 passed on it. The case now uses slot MEMBERS / 2,
which is 5 at eleven members and 6 at twelve. On a copy of the RTL with
slot 6's condition inverted, test=latency at twelve members fails::

   ERROR 577093300: read frame 18 started while slot 6 was OK with no record of frame 17 (STATUS read from cycle 576743 to 576813, slot OK from 576677 to 577025)

and it passes on the RTL of both revisions at twelve members (simulator,
test=latency). At eleven members nothing changed.

Mutant 26
~~~~~~~~~

This is the site of 21 above and of 20 in the first draw, and no input was
found that reaches it. A copy of the RTL that counts the branch was run on
all twelve runs at eleven members. Written lanes took it 988,980 times in
test=workload, test=late_sideband, test=lcas and test=outages, and lane 7
never. A k-induction run on a scratch copy of the crossbar alone, outside
the project, with free inputs and X at most MEMBERS, passed the property
that lane 7 never takes the branch on a written lane, at eleven and twelve
members. It needed five invariants of the sequencer as helpers. The same
property failed at step 6 on a copy that keeps the base across a frame
start and ends every frame after two decisions. The run covers every input
sequence of the crossbar, so the mutant changes no written lane, but it was
made outside the project and is not one of its checks.

Mutant 93
~~~~~~~~~

The present draw's 93 is the flag of 94 above. Line 177 of vcat_apb.sv
opens the core side's handshake registers, which hold ``armed``, and neither
vcat_apb.sv nor vcat_reset_sync.sv changed after that argument was written.
Its figures were checked against them: the core side is in reset from the
second core edge after ``core_rst_n`` falls to the fourth edge after it
rises, at least 43 ns at the minimum length, and the request toggle reaches
the core side as 0 at most 34 ns after ``core_rst_n`` falls. With
``presetn`` the toggle clears one pclk edge after the APB side enters
reset, and the core side is held until two core edges after the APB side
leaves it. The argument therefore applies to the present line. It still
needs a shorter reset or a stopped pclk, which the interface does not
allow, since each reset must stay low for four pclk periods.

Bench time of this draw's cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only test=latency grew, by the new case: 58.4 us at eleven members and 63.7
us at twelve, in both revisions. The outlier case keeps its length. The
runs before are the last bench runs on the present RTL and testbench before
this round, and the runs after are ``signoff run ... --only
lock,design,bench`` with ``-j 2`` on commit 7642518, two at a time, while
other jobs kept the machine at a load of about 10. The processor time is
rtl_simulation_s as the bench check reports it, and it moves with that
load.

.. list-table::
   :header-rows: 1

   * - configuration
     - runs passed
     - test=latency, us
     - twelve runs, us
     - rtl_simulation_s, before / after
   * - eleven members, revision A
     - 12 of 12
     - 509.3 / 567.7
     - 11,538.0 / 11,596.4
     - 104.2 / 109.5
   * - twelve members, revision A
     - 12 of 12
     - 513.6 / 577.3
     - 12,405.6 / 12,469.2
     - 131.4 / 103.2
   * - eleven members, revision B
     - 12 of 12
     - 519.8 / 578.2
     - 12,258.7 / 12,317.1
     - 98.0 / 72.6
   * - twelve members, revision B
     - 12 of 12
     - 537.2 / 600.9
     - 13,232.8 / 13,296.4
     - 117.3 / 105.8

The simulated time grows by about 0.5% in every configuration. Under this load
three of the four runs exceed the bench's declared time (75 s at eleven
members, 90 s at twelve), as the runs before did, and the bench check
passed all four.

The mutant check was not run with these cases.

Revision B's draw: the resend rule of the LCAS unit
---------------------------------------------------

The whole sign-off of revision B at eleven members left two survivors in
the rule that fixed MF2 (*Cromarty-VCAT design review*), where revision A's
draw had killed the same logic.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - mutant
     - change
     - outcome
   * - 94
     - ``sent_late`` of the LCAS unit inverted (vcat_lcas.sv, line 747 of
       revision B)
     - caught by test=lcas_fixed, case late_after_hold
   * - 111
     - ``decided`` of the LCAS unit stuck at 1 (vcat_lcas.sv, line 708 of
       revision B)
     - caught by test=lcas_fixed, case late_after_hold, and by test=lcas,
       case removal_after_stall

In revision B swap control holds a map through the frame that it names, and
loads a map that arrives during the hold with the held one. An extra resend
of a held map, or a missing resend of a late map that joins a held one,
therefore changes nothing at the ports, and that is all the old cases
reached. A resend matters in two places. One is a late map that joins a
removal which revision B has already applied but which is still pending.
The other is a map that was loaded with a held change and then sent again,
because the copy is then held on its own for a frame.

We wrote both mutants by hand into copies of revision B's RTL and ran all
twelve runs on them at eleven members. Every run passed, and a hash of
``stat_mst``, ``stat_rs_ack``, the interrupt, the APB read data and the
stream, taken at every first word, matched the design in every run. Two
changes to the cases followed.

- removal_after_stall also fails member 8 halfway through read frame 50,
  when nothing waits. It must leave at exactly R+2 (52) in revision A and
  R+3 (53) in revision B. With ``decided`` stuck at 1, the map of member
  2's removal, which was loaded with the held change at 49, is sent again
  for 50 and held through 50. Member 8 then leaves with it at 51.
- late_after_hold, new at the end of test=lcas_fixed, fails member 2 in
  read frame 48, which revision B holds for the packet change. Its removal
  is named 50 and applied at 49. Member 5 then fails inside a wait of
  ``dout_ready`` at the end of 49, after 50 was decided. It must leave at
  exactly R+2 (51) in revision A and R+3 (52) in revision B
  (*Cromarty-VCAT interface*, section Revision B timing). With
  ``sent_late`` inverted the late map is not sent again, and swap control
  loads it a frame early, at 51. With ``decided`` stuck at 1 the packet
  change is sent again for 49, the removal of member 2 joins that copy and
  is itself sent again for 50, and member 5 leaves with it at 51.

The lines below are from test=lcas_fixed at eleven members, the same on
both mutants::

   ERROR 1495164500 model: frame 51 word 0 byte 8: got 39, expected ae from member 8 (sequence 8, byte 0 of its frame)
   ERROR 1495165500 model: frame 51 word 1 byte 0: got 3e, expected 65 from member 9 (sequence 6, byte 1 of its frame)

The inverted ``sent_late`` also inverts the register's hold, so the flag
alternates from cycle to cycle. Whether the mutant sends the late map again
therefore depends on the parity of the cycles from the send to the frame
step. The case uses the wait of removal_after_stall (a failure 20 cycles
into a wait of 60), where the late map is sent 40 cycles before the frame
step and is not sent again. A wait of odd length would let the mutant
through.

Runs in the simulator, two-state at 1.0 ns:

.. list-table::
   :header-rows: 1

   * - RTL
     - test=lcas, 11 / 12 members
     - test=lcas_fixed, 11 / 12 members
   * - revision A
     - pass / pass
     - pass / pass
   * - revision B
     - pass / pass
     - pass / pass
   * - revision B, ``sent_late`` inverted
     - pass / pass
     - fail / fail
   * - revision B, ``decided`` stuck at 1
     - fail / fail
     - fail / fail

The simulated time of test=lcas_fixed grows from 1,063.0 to 1,453.3 us at
eleven members in revision A (1,115.4 to 1,516.1 us in revision B), since
the new case starts the group again from power-up. test=lcas grows by about
21 us. The mutant check was not run with these cases, and the Verilator
bench had not finished when this was written.
