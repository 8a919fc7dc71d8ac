Alignment fix: rows TW1, TW2 and FJ1
====================================

Three faults of the alignment unit stood in both sizes. TW1 and TW2 are
races that depend on where the scan stands when a change arrives, and FJ1
is the unknown start address that four-state runs of a late join showed.
We made each fail in committed runs first, had the planned fix reviewed
(rows AF1 to AF4 of *Cromarty-VCAT design review*), and then changed the
RTL of both sizes.

Failing runs before the fix
---------------------------

The bench's frame_shift plusarg starts every member's frames later by a
number of beats, which moves every event of a run against the free-running
scan. At eleven members, with the RTL of release 1.0.1, test=lcas_fixed and
test=outages were run for each shift from 0 to 25:

.. list-table::
   :header-rows: 1

   * - run
     - shifts that fail
     - first failing line
   * - test=lcas_fixed
     - 1, 5, 7, 9, 12, 14, 18, 20, 22, 23, 25 (TW1)
     - ``ERROR 682645500: stat_mst[7] is 0, expected 1`` (shift 1)
   * - test=lcas_fixed
     - 3, 6, 11, 16
     - ``ERROR 483022500 model: frame 60 word 3563 byte 1: got 00, expected
       51 from member 1`` (shift 3)
   * - test=outages
     - 4, 6, 7, 17 (TW2)
     - ``ERROR 368143300: IRQ_STATUS reads 00000061, expected 60 under mask
       7f`` (shift 4)

test=frame_shifts now stands for the probe in the bench, as a run of its
own, in place of test=counters, which runs at the end of test=resets. It
meets every offset of the scan pair, 24 at eleven members and 26 at twelve,
which takes in every shift above. Newcomers are confirmed one at a time with
no active member, each confirming record placed at a chosen offset from
the newcomer's slot (TW2). Then newcomers join a one-member group one at a
time against an outsider that only the joining newcomer holds out, with a
bank stop of up to a pair before each join so that the boundary meets every
offset (TW1). On the RTL before the fix it fails at both sizes and in both
revisions::

   ERROR 55264500: newcomer 1, confirmed 19 cycles after its slot in the pair, is held out
   the outsider was released 11 cycles from the first word of read frame 20, which newcomer 0 joined 0 cycles after its slot
   ERROR 60012500: newcomer 0, confirmed 20 cycles after its slot in the pair, is held out

TW1 failed at 12 of the 24 offsets at eleven members and 13 of 26 at twelve,
and TW2 at one offset at each size. The offsets are counted from the core
reset, which is the scan's phase only while the scan runs freely. On the
fixed RTL the pair restarts at each read frame start, so the joins meet one
scan position, and the rises of TW2 are not swept against the restarted
scan, because no port shows the read frame start while no member is active.

The four lcas_fixed failures in read frame 60 are not TW1. Member 1 fails
on its defect record while the read side is still in the last words of read
frame 60, and its slice gives filler from then on, as the specification's
Member failure section says; the bench expects filler only from frame 61.
They stay after the fix and are a limit of that run's timing assumptions
at shifted frames, not of the RTL: defect_in waits until every enabled member
has started frame 60, member 9 423 words behind included, and at those
shifts member 1's randomly placed record of frame 61 is then already out, so
the defect lands early in frame 61 while read frame 60 still reads member 1.
The committed run uses shift 0 and passes.

``make fourstate-join`` on the same RTL::

   FOURSTATE-JOIN FAIL vcat_sink: 6 of 6 runs
   FOURSTATE-JOIN FAIL vcat_sink_twelve: 5 of 6 runs
   LATEJOIN unknown slice[2].overrun: first at 24583.500 ns, 746730 sampled edges
   LATEJOIN miscount slice[6].written = 0 after 3 words, first at 757470.500 ns

The fix
-------

- The scan pair starts again with a measuring scan in the cycle of the
  decision that starts a read frame, and after a loss of alignment. Slots
  already in the scan pipeline are dropped, and the partial counts of the
  range, the window and the far-reference balance are cleared. The map
  changes only at a read frame start, so no pair measures one map and
  judges another (TW1, AF1, AF3).
- A member counts as measured in the judging scan only if its own measuring
  slot of the pair counted it. A measured member that stops being a
  candidate stops the judgements of that pair (AF2).
- With no group, a window judges only while the present candidate and
  counted sets equal those of its round, compared in the cycle of the
  judgement (TW2).
- The frame-start records and the expected MFI reset to zero (FJ1).

After the fix
-------------

At eleven members test=lcas_fixed and test=outages pass at every shift from
0 to 25, except the four lcas_fixed shifts above. All twelve runs, with
test=frame_shifts, pass at eleven and twelve members in both revisions, and ``make fourstate-join`` passes at both sizes
in both revisions. The release of a held-out member, measured from the
first word of its read frame, took 15, 17 and 13 cycles at eleven members
(test=delay_join, test=lcas, test=lcas_fixed) and 16, 18 and 14 at twelve,
within the 32 cycles of the interface.
