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
     - test=latency adds an idle member 2,200 words ahead; the member 423
       words behind must report FAIL within 1,000 cycles

Remaining survivors
-------------------

These were read and tried, and no input that the specification allows
shows them:

- 20 (crossbar lane position, bit 3 of the subtraction of 2X): the copy for
  lane 7 never takes that branch on a written lane at any X, so the logic is
  dead in this instance.
- 30 (older frame record of member 7 inverted) and 96 (its load condition
  for member 5): they move the older record only where a member leads the
  latest by more than a frame, which needs no active member and a limit
  above 476 words. A trial at 490 words and a limit of 511 still passed,
  and that case meets fault TR1 of the design review.
- 94 (APB bridge armed flag stuck at 1): it matters only if the core side
  leaves reset while the pclk side still shows an old request, which needs
  a reset shorter than the 40 ns minimum or a stopped pclk.
- 110 (index of the highest lead one scan pair late): it shows only when
  two members enter at once in the pair where the range first exceeds the
  limit; releasing two held members at once meets fault TR2 instead.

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

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - mutants, all modules (bar 26 of 30)
     - 24 of 30
     - 28 of 30
   * - mutants, control logic (bar 14 of 20)
     - 14 of 20
     - 17 of 20
   * - coverage, lines and branches
     - 98.9%, 98.8%
     - 99.3%, 99.4%
   * - bench, 12 runs
     - pass
     - pass, 36.4 s of simulation on a loaded machine

The figures come from ``signoff run signoff/vcat_sink.toml --only mutants``
and ``--only design,bench,coverage`` on the RTL of commit 52ed7a7. The
simulation time of the twelve runs is measured in wall time and ranged from
about 30 s on an idle machine to 39 s under load, close to the 40 s
budget.
