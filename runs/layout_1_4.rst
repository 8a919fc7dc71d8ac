Layouts after release 1.3: runs final-9, final-10 and twelve-8
==============================================================

The mends of rows MF1, MF2, RF8 and RF9 of the design review changed the
RTL of both sizes and revision B's patch, so both sizes were synthesized,
placed, clocked, routed and streamed to GDS again on the kept outlines,
pins, pin order, SRAM slots and bumps, and revision B of both was rebuilt
as a metal-only ECO on the spares. The layouts final-9 and twelve-8 are
those of commit 0ce1b69. The eleven-member layout was redone once more as
final-10 (commit 9ad5c90, section Run final-10 below), since final-9 broke
the floorplan check's rule for the swap group; twelve-8 stands.

Revision B's ECO on each new base is made by the same scripts as before
(``make eco``: the patched RTL, the cone script and the ECO stage of the
flow), so no ECO script, patch or metal change of an earlier layout was
left unused by these layouts.

RTL changes
-----------

- LCAS unit (MF2, both revisions): a map sent in or after the cycle in
  which the read side decides the next frame is marked, and at the frame
  step a marked map is sent again for the next frame. This replaces the
  test of the map's age (15 cycles), which a stall of the last decisions
  before a boundary defeated.
- Swap control, revision B's patch (MF1): the frame of the decision that
  starts a hold is kept (``held_mfi``, eight registers), and a packet change
  is compared with it rather than with the pending map's frame, which a
  resend advances.
- LCAS unit (RF8, both revisions): a packet rejected at its close reports
  idle to the alignment unit until the member's next record, so its open
  mark goes.
- Alignment unit (RF9, both revisions): the search reference keeps the read
  frame's position when no member position was taken in the scan, so a
  loss of alignment in the load cycle no longer measures the restarted pair
  against the last search's reference.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - figure
     - ``vcat_sink``
     - ``vcat_sink_twelve``
   * - cells (release 1.3)
     - 54,342 (54,241)
     - 59,220 (59,243)
   * - registers
     - 17,166
     - 18,442
   * - revision B's RTL
     - 54,394 cells, 17,176 registers
     - 59,293 cells, 18,452 registers
   * - synthesis' own estimate of the clock
     - met with 5 ps to spare
     - met with 1 ps to spare

Spares
------

Revision B's cones grew by the held frame: on the new RTL they take 10
flops, AO32 29, AND2 16, INV 17, OAI22 12, AND3 11, AO221 4, OR2 4, OR3 4
and AND4 4 at eleven members, and no more of any type at twelve, counted by
the ECO's cone script with the synthesized base netlist standing in for the
routed one. The swap group keeps twice that of each type and grew from 308
to 352 cells (20 flops, 58 AO32, 32 AND2, 8 AO221, 8 OR2).

Revision B at twelve members
----------------------------

The first twelve-member base, laid out like the eleven-member one, left
revision B short on one path, from the read side's frame MFI
(``u_align.target_mfi``) through swap control's frame comparison to
``u_swap.upcoming_mask``. In the base that path ends in one multiplexer
after the comparison's full adder, which it reaches at 1.168 ns at SS
behind 0.19 ns of fanout buffering of the frame MFI. Revision B puts four
gates on spares and a select buffer for the twelve mask bits after it.

.. list-table::
   :header-rows: 1

   * - attempt
     - ECO's own extraction, worst changed path
     - sign-off slack check
   * - first base, ECO as in release 1.3
     - -96.3 ps (the setup selection buffered 19 nets, 15 of them driven
       by spares, each adding a stage)
     - not run
   * - setup selection on base nets and on spare-driven nets with more
       than four pins only
     - -27.5 ps
     - -13.5 ps setup (``u_swap.upcoming_mask[6]``), +4.0 ps hold
   * - selection buffer also required in the driver's half of the way
     - -49.0 ps (the buffer after the full adder went), not kept
     - not run
   * - second base, 220 ps of setup headroom at ``upcoming_mask``
     - -95.3 ps, now at ``g_member[1].u_slice.overrun``: the base repair
       had left the overrun registers 19.8 ps
     - not run
   * - third base (twelve-8), headroom at every register whose input
       revision B changes
     - +50.2 ps setup, +1.4 ps hold
     - +71.0 ps setup, +6.7 ps hold

The ECO cannot size or move a cell, so the margin has to be in the base.
The twelve-member layout reads a layout SDC made of the functional
constraints and constraints/vcat_sink_twelve_headroom.sdc, which gives the
base repair 250 ps of setup uncertainty at ``upcoming_mask`` and 150 ps at
the slices' overrun registers and the swap load, against 30 ps everywhere
else. A trial repair of the clocked first base with that headroom made the
frame comparison path 240 ps faster. Sign-off, the hand-off views and
revision B's own timing read the functional constraints alone. The
eleven-member base needs no headroom: its revision B read +5.5 ps by the
ECO's own extraction and +23.8 ps in a sign-off slack run.

The setup selection of the ECO script (changed paths under 20 ps) met its
first paths in these trials. It now buffers a base net, so that the base
driver loses the wire to the new loads, and a spare-driven net only when it
has more than four pins. On the final layouts neither size selected a net.

.. list-table::
   :header-rows: 1

   * - figure
     - eleven members
     - twelve members
   * - spares in the base
     - 1,189
     - 1,155
   * - spares used
     - 119 (10 flops, 109 gates)
     - 98 (10 flops, 88 gates)
   * - nets rerouted
     - 326
     - 275
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - base nets left without loads
     - 12
     - 13
   * - ECO's own extraction, changed paths
     - setup +5.5 ps, hold +8.2 ps
     - setup +50.2 ps, hold +1.4 ps

Sign-off runs on these layouts
------------------------------

Each configuration was to get one whole run of the sign-off command with
``--record``, one at a time, followed by the project's own checks on the
same layout (``make checks`` or ``checks-revb`` with the run's parasitics,
``check-floorplan`` or ``check-floorplan-revb``, and for revision B
``eco-paths``, ``spares-report`` and ``eco-layers``). The runs wrote
runs/signoff.csv. Each whole run took 92 to 112 minutes on a machine
shared with simulation runs, so the twelve-member revision B got its whole
run in the next round: about 110 minutes on the same layout, with the
bench cases added after the first three runs (late_after_hold and the
second failure of removal_after_stall, runs/mutant_tests.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - final-9
     - revision B on final-9
     - twelve-8
     - revision B on twelve-8
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - setup, func (SS / TT / FF)
     - +42.1 / +198.2 / +268.7 ps
     - +23.8 / +198.1 / +268.1 ps
     - +71.0 / +203.1 / +274.2 ps
     - +71.0 / +203.3 / +274.1 ps
   * - hold, func (SS / TT / FF)
     - +22.2 / +15.9 / +8.5 ps
     - +22.2 / +15.9 / +8.5 ps
     - +7.4 / +10.2 / +6.6 ps
     - +7.5 / +10.2 / +6.7 ps
   * - IR drop, power at TT on test=workload
     - 2.75%, 85.8 mW
     - 2.75%, 85.6 mW
     - 2.59%, 93.0 mW
     - 2.58%, 92.8 mW
   * - bench, coverage (lines / branches)
     - 16 of 16 (97.6 s), 99.7% / 99.7%
     - 16 of 16 (87.7 s), 99.7% / 99.5%
     - 16 of 16 (150.9 s), 99.7% / 99.7%
     - 16 of 16 (193.2 s), 99.7% / 99.0%
   * - mutants (all / control)
     - 29 of 30, 19 of 20 (survivors 26, 93)
     - 29 of 30, 17 of 20 (26, 93, 94, 111)
     - 28 of 30, 19 of 20 (2, 26, 93)
     - 28 of 30, 19 of 20 (2, 26, 93)
   * - own checks
     - checks 4 of 4; check-floorplan fails swap-spares (322 of 352
       within 20 um, the rest within 22.1 um), every other rule passes
     - checks-revb 4 of 4; check-floorplan-revb the same; eco-paths setup
       +23.1 / +325.7 / +461.9 ps, hold +72.9 / +49.0 / +34.1 ps; spares
       30.9 um; eco-layers 13 masks
     - checks 4 of 4; check-floorplan passes (352 of 352 swap-group spares within 20 um); SRAM lead least margin 8.6 ps at FF
     - checks-revb 4 of 4; check-floorplan-revb passes (352 of 352
       within 20 um); eco-paths setup +104.8 / +353.0 / +489.0 ps, hold
       +58.2 / +39.3 / +26.3 ps; spares 31.4 um; eco-layers 13 masks; SRAM
       lead least margin 8.6 ps at FF

Outside the sign-off runs: ``make fourstate-join`` passed 6 runs at each
size, ``make handoff-level`` built both revisions at each size, and the
equivalence of the placed eleven-member netlist with the RTL
(``make equiv-place``) ended EQUIVALENT.

Run final-10 (eleven members)
-----------------------------

On final-9, check-floorplan's swap-spares rule failed: 322 of the 352
swap-group spares stood within 20 um of the swap control's cells, the
other 30 up to 22.1 um west of them, and the landing check's
check-floorplan step at eleven members failed on the same placement. The
group is placed after the first placement, at the middle of each half's
registers and their fan-in, and stands FIRM through the main global
placement, which moved the swap control's cells 17 um east (their box ran
from x = 129.1 um after the first placement and from 146.4 um after the
main one). The half beside the frame-distance registers, whose fan-in
reaches into the alignment and LCAS units, was left behind.

The resize hook (flow/resize.tcl), which frees the spares for
legalization, now first measures every swap-group spare against the swap
control's cells. If any stands beyond the rule's 20 um, the whole group
moves by one offset so that it stands within 10 um; otherwise it stays.
At eleven members the group moved 12.51 um east, and check-floorplan then
passed at placement with 352 of 352 spares within 20 um. At twelve
members the group stood within 18.5 um after global placement and was
left in place: a placement of twelve members with the new hook gave a
database equal by MD5 to twelve-8's, so twelve-8 and its sign-off runs
stand.

.. list-table::
   :header-rows: 1

   * - figure
     - final-9
     - final-10
   * - swap-group spares within 20 um of the swap control (placement)
     - 322 of 352
     - 352 of 352
   * - own timing at global route, after repair and power recovery,
       setup / hold
     - +17.8 / +8.5 ps
     - +77.5 / +4.7 ps
   * - SRAM clock lead at FF, least margin (check-clock, slack run's
       parasitics)
     - 3.4 ps (member 9)
     - 7.1 ps (member 2)
   * - revision B's ECO: spares used, nets rerouted, base nets left without
       loads
     - 119, 326, 12
     - 119, 331, 20
   * - ECO's own extraction, changed paths, setup / hold
     - +5.5 / +8.2 ps
     - +58.9 / +8.9 ps
   * - sign-off slack check (setup / hold, worst of the corners)
     - A +42.1 / +8.5 ps, B +23.8 / +8.5 ps (whole runs)
     - A +91.6 / +8.8 ps, B +71.3 / +8.8 ps
   * - eco-paths on the slack check's parasitics (SS / TT / FF)
     - setup +23.1 / +325.7 / +461.9, hold +72.9 / +49.0 / +34.1 ps
       (sign-off parasitics)
     - setup +96.2 / +344.2 / +470.2, hold +33.4 / +21.0 / +13.8 ps

The ECO left no cell added, removed, moved or resized, and its GDS
differs from revision A's in 13 mask layers (eco-layers). The equivalence
of the placed netlist with the RTL (``make equiv-place``) ended EQUIVALENT,
and ``make handoff-level`` built both revisions' views on final-10.

Sign-off runs on final-10
~~~~~~~~~~~~~~~~~~~~~~~~~

Each revision got one whole run of the sign-off command with
``--record``, one at a time, after the twelve-member revision B's, each
followed by the project's own checks on the run's parasitics, as above.
These runs replace the final-9 runs above in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - final-10
     - revision B on final-10
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - setup, func (SS / TT / FF)
     - +91.6 / +228.2 / +287.8 ps
     - +71.3 / +227.6 / +287.7 ps
   * - hold, func (SS / TT / FF)
     - +17.3 / +15.6 / +8.8 ps
     - +17.3 / +15.6 / +8.8 ps
   * - IR drop, power at TT on test=workload
     - 2.78%, 85.7 mW
     - 2.78%, 85.5 mW
   * - bench, coverage (lines / branches)
     - 16 of 16 (121.9 s), 99.7% / 99.7%
     - 16 of 16 (123.0 s), 99.7% / 99.5%
   * - mutants (all / control)
     - 29 of 30, 19 of 20 (survivors 26, 93)
     - 29 of 30, 19 of 20 (survivors 26, 93)
   * - own checks
     - checks 4 of 4; check-floorplan passes (352 of 352 swap-group spares
       within 20 um); SRAM lead least margin 7.1 ps at FF, 17.2 ps at SS;
       port registers spread 5.4 ps at FF, 11.3 ps at SS
     - checks-revb 4 of 4; check-floorplan-revb passes; SRAM lead least
       margin 7.0 ps at FF, 17.4 ps at SS; port registers spread 5.4 ps at
       FF, 11.3 ps at SS; eco-paths and eco-layers as above
