Four-state runs of a late join
==============================

The sign-off bench runs in two states, so it cannot show whether the
unknown read pointer and fill count of a slice matter before that slice is
reloaded from a frame start on record. We ran the directed cases that enable
members late, from power-up in four states, with every register, latch and
SRAM word starting unknown. Unknowns now reach decisions, and in
test=lcas_fixed they end in a loss of alignment that the two-state runs do
not show. The RTL was not changed.

The run
-------

``make fourstate-join`` runs tests/late_join/late_join_x_tb.sv, which
instantiates the sign-off bench unchanged and watches it. From the edge at
which both synchronized resets are released it checks that these are known:

- every output port (dout_sof and dout_data while dout_valid is high,
  apb_prdata on reads, apb_pslverr at the end of an access)
- each slice's ready, next_ready and overrun flags, and its head window
  while the member is active and a decision reaches the slice
- alignment: member OK, present, failed, held and MFI flags, tracked set,
  holding, fail_now, start_found, read state, all_started, any_overrun,
  frame_starting, release, abort, rd_mfi, target_mfi, window round and
  chosen window, and the DELAY, LOA, MFI and FAIL events
- LCAS and swap control: next map and mask, active and upcoming masks,
  count and epoch
- crossbar: all_ready, decide, advance, width_code, read_hold, frame_done,
  stream_waiting, lane write enables and each written lane's select

It also counts the words that reach each slice and checks that the slice's
write count trails them by at most two. This catches an unknown write enable
that the simulator resolves by leaving the count unchanged. The runs are
test=lcas_fixed, test=delay_join and test=lcas_ack on revision A and on
revision B (eco/revb_rtl.patch). A run passes only with ``LATEJOIN PASS`` and
``BENCH PASS`` in its log. The six runs take about 45 s of wall time on two
simulator threads.

Where the unknown comes from
----------------------------

The frame-start records of the alignment unit (newest_mfi, newest_address
and older_address) have no reset. Every slice is reloaded at every read frame
boundary, so a slice whose member has no record yet takes an unknown start
address, and its read pointer and fill count turn unknown at the first read
frame (33.4 us in lcas_fixed). The fill count feeds the read request, so once
the member is enabled and its words arrive, the port choice (sram_enable,
sram_write) is unknown too.

State of the late members' slices at their enable, and when it cleared
(revision A):

.. list-table::
   :header-rows: 1

   * - run, member
     - enabled
     - unknown then
     - known again
   * - lcas_fixed, 6 (joins)
     - 662.893 us
     - read_pointer, fill, sram_enable, returning
     - 682.628 us, at the reload of its join frame
   * - lcas_fixed, 7 (held out)
     - 662.893 us
     - read_pointer, fill, sram_enable, returning
     - 693.100 us, at the next reload
   * - delay_join, 3 and 4
     - 331.473 us
     - read_pointer, fill, sram_enable, returning
     - 351.716 us
   * - lcas_ack, 3 and 9
     - 33.763 us
     - read_pointer, fill
     - 43.501 us

Revision B gives the same picture, with member 6 of lcas_fixed enabled at
694.313 us and reloaded at 714.043 us.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - revision A
     - revision B
   * - lcas_fixed
     - fail: overrun of slices 6 to 8 from 33.4 us, next_ready of slice 6
       from 678.5 us, all_started and frame_starting at 682.624 us,
       any_overrun at 682.627 us, head of slice 6 at 682.630 us; write
       counts of slices 6 and 7 wrong; bench fails
     - fail: next_ready of slice 6 from 709.962 us; write counts of slices
       6 and 7 wrong; bench fails
   * - delay_join
     - fail: overrun of slices 3 to 9 from 36.1 us, next_ready of slice 3
       from 344.189 us; write counts of slices 3 and 4 wrong
     - fail: next_ready of slice 3 from 344.189 us; write counts of slices
       3 and 4 wrong
   * - lcas_ack
     - fail: overrun of slices 2 to 10 from 22.6 us
     - pass

In revision A the overrun flag of every slice without a record is unknown
from the first read frame. It is masked by the active and tracked sets
before it reaches the LOA decision, so it does no harm until the member
joins. Revision B clears it while the slice gives filler, which is why its
lcas_ack passes.

The fault in test=lcas_fixed
----------------------------

Member 6 is enabled at 662.893 us while five members carry payload. Its
words arrive while its port choice is unknown, and the write count stays at
0 after 3 words (662.956 us), because the simulator takes an unknown enable
as no write. The path is older_address (no reset), start_address, reload, read_pointer,
fill, readable, choose_read, choose_write, sram_write and written. Then:

- next_ready of slice 6 is unknown from 678.546 us, and all_started and
  frame_starting are unknown at 682.624 us, the edge at which the read side
  decides to start the frame in which member 6 joins
- at the reload of 682.627 us the read pointer becomes 0x0C8 while the write
  count reads 0x002, so the fill count is negative and slice 6 reports
  overrun; any_overrun is unknown for two edges, then the alignment unit
  raises LOA and returns to its search at 682.633 us
- the head window of slice 6 is unknown at 682.630 us, because a write
  under the unknown enable left its SRAM word unknown
- the bench then sees no word for the rest of the run
  (``first_word_on_time`` fails from 682.636 us), stat_mst of members 9
  and 10 reads OK where FAIL is expected, and the watchdog ends the run at
  761 us

In two states the write count counts every write whatever the read side
does, because a write waits at most one cycle behind a read. A separate run
of lcas_fixed on revision A, with the alignment unit alone started from
random values (seeds 1, 2 and 3) and the rest in four states, passed the
bench and this check with no unknown and no wrong count. This points to the
missing reset of the frame-start records as the only source. It does not
prove that every start value of those registers is safe.

Bad input
---------

``make fourstate-join-bad`` first runs revision B's lcas_ack, which passes,
and then the same run with the write count of slice 0 forced unknown for 20
cycles, 2,000 cycles after member 0's first reload from a recorded frame
start (190.787 us). The check fails as it must::

   LATEJOIN unknown align.any_overrun: first at 190788.500 ns, 730212 sampled edges
   LATEJOIN unknown slice[0].overrun: first at 190788.500 ns, 730212 sampled edges
   LATEJOIN unknown align.all_started: first at 199247.500 ns, 20944 sampled edges
   LATEJOIN unknown slice[0].next_ready: first at 199247.500 ns, 20944 sampled edges
   LATEJOIN FAIL: 4 checked signals unknown, 0 write counts wrong

Open
----

- ``make fourstate-join`` fails on both revisions and stays in as a listed
  miss. It is not part of ``make checks``.
- The paragraph for the specification's reset section that would say a late
  join is safe in four states was not written, because it is not.
- No netlist was run, and only the three directed cases with late members
  were.
