Layouts of release 1.1: runs final-5 and twelve-4
=================================================

The alignment fix changed the RTL of both sizes, so both were synthesized,
scanned, placed, clocked, routed and streamed to GDS again on the kept
outlines, and revision B was rebuilt on each new routed base by the same
patches and ECO script. The outlines, pins, pin order, SRAM slots and bumps
are those handed to chip integration.

Synthesis and outline
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``vcat_sink``, 1.0.1
     - ``vcat_sink``, 1.1
     - ``vcat_sink_twelve``, twelve-3
     - ``vcat_sink_twelve``, 1.1
   * - cells after synthesis
     - 53,139
     - 52,793
     - 57,369
     - 57,498
   * - registers
     - 16,933
     - 16,944
     - 18,191
     - 18,203
   * - cell area at the floorplan
     - 9,407 um2
     - 9,551 um2
     - 10,287 um2
     - 10,306 um2
   * - starting utilization in the kept outline
     - 46.0%
     - 46.2%
     - 46.0%
     - 46.0%

The floorplan script prints the starting utilization, for example::

   outline: cells 9551 + taps about 261 + SRAMs 30723 = 40536 um2
   outline: this core is 362.88 x 241.92 um (1.500:1), utilization 46.2%
   outline: this core is 379.08 x 252.72 um (1.500:1), utilization 46.0%

The fix added 11 and 12 registers (the measured flags) and a reset to the
frame-start records, and synthesis gave 346 fewer cells at eleven members
for 144 um2 more area.

Runs
----

Each stage was judged at global route before the detailed route, as in
earlier runs: no overflow remained after repair (2 and 3 tracks on as many
gcell edges before the last pass), and setup was met at the flow's estimate.

- First run of each size: the eleven-member block closed every SRAM lead
  with margin. The derivative's member 5 ended at 66.7 ps at FF and 145.9 ps
  at SS with no move left, 4.1 ps inside the SS ceiling on the sign-off
  parasitics (check-clock on a partial sign-off run). The trim's moves were
  steps of whole Vt swaps and BUFx2 delays, too coarse where a chain sits at
  both edges of the window.
- Second run: the trim may now swap a delay buffer to BUFx3 or BUFx4 of its
  Vt and add an SLVT delay. The derivative's fill step then stopped on an
  overlap (DPL-0005): the routed trim legalizes only cells it lists as new,
  and a BUFx2 that became a BUFx3 stayed where it was.
- Third run (final-5 and twelve-4): a delay buffer swapped to another width
  is listed and placed again. Both sizes closed.

On global routes the derivative retapped members 3, 8, 10 and 11 onto the
root buffer's output net, ``clknet_0_core_clk``, and no chain of either
size taps the clock port's net. A chain that has to move there now starts
at a copy of the root buffer beside it, shared by all such chains, so that
its lead follows the same driver and input slew as the tree (flow
sram_lead.tcl, root_input_tap). Neither layout needed it.

Figures on the sign-off parasitics
----------------------------------

From partial sign-off runs (parasitics, slack, electrical, clocks) on the
final DEFs, and check-clock on their parasitics. The release run repeats
them.

.. list-table::
   :header-rows: 1

   * - figure
     - final-5
     - twelve-4
   * - setup slack SS / TT / FF
     - 41.7 / 216.0 / 278.5 ps
     - 108.8 / 260.2 / 313.4 ps
   * - hold slack SS / TT / FF
     - 16.9 / 12.4 / 6.3 ps
     - 9.6 / 14.3 / 6.2 ps
   * - SRAM lead at FF (window 60 to 80 ps)
     - 66.6 to 71.0 ps, least margin 6.6 ps
     - 66.8 to 71.5 ps, least margin 6.8 ps
   * - SRAM lead at SS (at most 150 ps)
     - 104.3 to 139.3 ps, least margin 10.7 ps
     - 114.2 to 142.0 ps, least margin 8.0 ps
   * - final utilization
     - 47.7%
     - 47.6%
   * - DEF md5 (revision A)
     - 699aca87
     - 35df21d5

Setup at SS fell from 99.1 ps (final-4) to 41.7 ps at eleven members. The
worst path now runs from an anchor lead through the window comparison to
window_count, which the restart clears; it is met with that margin, and the
derivative's worst path is elsewhere.

Revision B
----------

``make eco`` on each new base: 85 cells added at eleven members (2 scan
flops, 83 gates) and 80 at twelve (2 and 78), 28 and 29 base cells left
without loads removed, 0 of 68,460 and 0 of 75,265 base cells moved, none
resized, 226 and 246 nets routed again. Setup at SS on the sign-off
parasitics is +41.7 ps at eleven members and +37.6 ps at twelve, where the
worst path runs from member 0's filler flag to its head register. The new
flops sit on existing clock leaves and are chained into existing scan
chains, as before. DEF md5: c7b7b8de (eleven) and 5eb7b038 (twelve).
