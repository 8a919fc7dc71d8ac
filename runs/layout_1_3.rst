Layouts after release 1.2: runs final-8 and twelve-7
====================================================

The mends of *Read side and alignment faults after release 1.2* changed the
RTL of both sizes, so both were synthesized, placed, clocked, routed and
streamed to GDS again on the kept outlines, pins, pin order, SRAM slots and
bumps, with spare cells in the base, and revision B of both was rebuilt as
a metal-only ECO on the spares. The layouts are those of commit 70dcc0e.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - figure
     - ``vcat_sink``
     - ``vcat_sink_twelve``
   * - cells (release 1.2)
     - 54,241 (52,934)
     - 59,243 (57,541)
   * - registers
     - 17,157
     - 18,432
   * - revision B's RTL
     - 54,834 cells
     - 59,174 cells
   * - synthesis' own estimate of the clock
     - met with 4 ps to spare
     - met with 3 ps to spare

The read side's staged map, the frame decided ahead and the open-packet
marks of the window search add about 1,300 cells at eleven members and 1,700
at twelve. The starting utilization without the spares is 46.4% and 46.3%
(46.2% and 46.0% before).

Spares
------

The swap group now takes twice what revision B's cones use of each type at
either size, counted on this RTL: AO32 27, INV 21, OAI22 12, AND3 15, OR3 8,
NOR2 7, XOR2 6, AND4 5, OA332 4, OR5 3, NAND2 3. It grew from 260 to 308
cells. ``make check-floorplan`` finds all 308 within 20 um of the swap
control's cells at both sizes.

.. list-table::
   :header-rows: 1

   * - figure
     - final-8
     - twelve-7
   * - spare cells
     - 1,145 (2.11% of 54,241)
     - 1,111 (1.88% of 59,243)
   * - greatest distance from a register to a group (``make spares-report``)
     - 31.3 um
     - 31.0 um

Revision B
----------

The ECO took three rounds of the spare plan on the new bases, each judged
on the ECO's own extraction:

- The first stopped for want of spares: an OR5 and an AND4 at eleven
  members, an XOR2 at twelve. Revision B's cones had changed with the read
  side. Where they ran, the slices' overrun comparisons had been rebuilt
  from revision B's netlist (nine gates a slice on spares of the swap and
  APB groups), which read -441.6 ps of setup.
- A register whose new next state is its old one gated by a signal of the
  base now keeps its old input behind one gate, one AND2 a slice, and AO
  and OA gates are rebuilt from their pin groups. The swap group was sized
  for the new cones. Eleven members then read -58.5 ps on
  ``u_swap.upcoming_mask[5]``, through a base INVxp33 that drove the new
  loads 20 um away and a spare OAI22 of a spread group; twelve members
  wanted a third OR5.
- With six OR5 both bases were laid out again. The ECO read +47.6 ps of
  setup at both sizes, and +6.3 ps and +4.8 ps of hold. The changed path of
  the second round moved with the new placement; nothing in the script
  mended it. The setup selection added to the slew repair picked no net,
  since no changed path had less than 20 ps. Sign-off then read +75.5 ps
  and +51.9 ps of setup on the two revision B layouts, against +121.6 ps
  and +117.6 ps on their bases.

.. list-table::
   :header-rows: 1

   * - figure
     - eleven members
     - twelve members
   * - spares used
     - 92 (2 flops, 83 gates, 7 slew buffers)
     - 120 (2 flops, 108 gates, 10 slew buffers)
   * - nets rerouted
     - 270
     - 355
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - base nets left without loads
     - 12
     - 13
   * - layers that differ from revision A (``make eco-layers``)
     - M1 to M7, V1 to V6 (13 masks)
     - M1 to M7, V1 to V6 (13 masks)

Sign-off runs on these layouts
------------------------------

Each configuration had one run of the sign-off command with ``--record
--only design,structure,size,slack,power,routing,exceptions,constrained``,
and frozen and goals for revision B. Those runs wrote runs/signoff.csv.
Frozen passed on both revision B layouts. Goals passed on cells added (0)
and cells moved (0) and could not judge the throughput, the die area and
the share of cells moved, whose figures only a whole run measures, so it
failed in those runs. The
twelve-member revision A's first run lost its routing check to the
machine's memory (three runs side by side), and a second run of that check
alone passed. Figures with sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - final-8
     - revision B on final-8
     - twelve-7
     - revision B on twelve-7
   * - setup, func (SS / TT / FF)
     - +121.6 / +237.5 / +294.6 ps
     - +75.5 / +237.4 / +294.5 ps
     - +117.6 / +240.3 / +298.1 ps
     - +51.9 / +240.3 / +298.2 ps
   * - hold, func (SS / TT / FF)
     - +12.5 / +11.0 / +5.8 ps
     - +12.5 / +11.0 / +5.9 ps
     - +10.3 / +9.3 / +4.5 ps
     - +10.2 / +9.3 / +4.4 ps
   * - power at TT on test=workload
     - 85.2 mW
     - 85.0 mW
     - 92.6 mW
     - 92.4 mW
   * - wire length
     - 821,661 um
     - 825,199 um
     - 913,833 um
     - 918,777 um

The whole command was not run in these working runs; the release run of
commit e991ee2 ran it on the same layouts (*Release 1.3*). Not run here: gatesim, equiv, rtl, crossings,
placement, macros, grid, antenna, ir, drc, lvs, corners, parasitics, clocks,
electrical, sdc, rebuilt, levels and faults in these runs. At eleven
members, runs limited to those checks then passed lock, placement, grid,
macros, crossings, equiv, rtl, parasitics, electrical, corners, lvs, clocks
and sdc in both revisions. A whole run at eleven members, revision A, was
killed by the machine's out-of-memory handler after 4.5 minutes, with
three heavy runs side by side, and a later run of gatesim, ir, drc, levels
and faults had not finished DRC (134 of 185 windows) or gatesim when the
work landed. The bench passed
in all four configurations (sign-off bench, 16 of 16 items each), and
mutants (28 of 30, 18 of 20) and coverage (lines 99.3%, branches 99.3%)
passed at eleven members, revision A.

The project's own checks on the same layouts, with the record runs'
parasitics for the clock check:

.. list-table::
   :header-rows: 1

   * - check
     - final-8 and its ECO
     - twelve-7 and its ECO
   * - check-reset4, check-scan, check-slvt, check-clock (revision A)
     - 4 passed; 16 chains, 17,253 flops with 104 spares; SLVT 1.0% and
       4.4%; SRAM lead 66.2 to 73.9 ps at FF (least margin 6.1 ps), 110.0
       to 138.8 ps at SS (11.2 ps)
     - 4 passed; 16 chains, 18,524 flops with 100 spares; SLVT 0.9% and
       3.4%; SRAM lead 67.0 to 71.1 ps at FF (7.0 ps), 105.3 to 141.4 ps at
       SS (8.6 ps)
   * - check-floorplan, check-floorplan-revb
     - pass; 46.4% at the floorplan, 308 swap-group spares within 20 um
     - pass
   * - spares-report
     - 31.3 um; 92 used, 1,053 free
     - 31.0 um; 120 used, 991 free
   * - eco-layers
     - pass, 13 masks
     - pass, 13 masks
   * - eco-paths (revision B's changed paths on its record run's parasitics)
     - 30 endpoints; setup +70.8 / +342.1 / +462.7 ps, hold +83.7 / +52.0 /
       +34.5 ps at SS / TT / FF
     - 32 endpoints; setup +51.4 / +320.5 / +466.4 ps, hold +72.3 / +45.1 /
       +27.6 ps

Not run on these layouts: ``make checks-revb``, ``fourstate-join``,
``handoff``.
