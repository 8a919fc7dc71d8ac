Layout of the twelve-member derivative
======================================

The derivative ``vcat_sink_twelve`` is the same RTL with VCAT_TWELVE
defined, which sets MEMBERS to 12 and names the top. It is laid out by the
same flow scripts as the eleven-member block, with the level chosen by
``LEVEL=vcat_sink_twelve`` and its results in build/twelve. Only the outline
in flow/config.mk depends on the level.

Synthesis
---------

Synthesis gave 57,369 cells, 18,191 of them registers, and twelve SRAMs,
with 1.5% SLVT. The twelfth slice adds about 2,580 cells, and the alignment,
LCAS and crossbar units grow with the member count (units.txt of the run).

Outline
-------

The floorplan step derives the outline from the netlist as it does for
eleven members. It printed::

   outline: cells 10287 + taps about 273 + SRAMs 33516 = 44076 um2
   outline: at 46% the core needs 95818 um2, so 936 rows, 379.08 x 252.72 um at 1.5:1
   outline: this core is 379.08 x 252.72 um (1.500:1), utilization 46.0%
   outline: six channels of 29.60 um

.. list-table::
   :header-rows: 1

   * - item
     - vcat_sink
     - vcat_sink_twelve
   * - die
     - 369.36 x 246.24 um (90,951 um2)
     - 385.56 x 257.04 um (99,104 um2)
   * - core
     - 362.88 x 241.92 um, 896 rows
     - 379.08 x 252.72 um, 936 rows
   * - utilization at the floorplan
     - 46.0%
     - 46.0% (46.1% with the taps as placed)
   * - channel
     - 26.90 um
     - 29.60 um
   * - SRAM columns
     - five of two and one of one
     - six of two, member 10 high and member 11 below it in the east column
   * - south band
     - 84 um, with the room below member 10
     - about 83 um
   * - pins
     - south edge, 316 pins
     - south edge, 317 pins (stat_mst[11:0]), same order and stretches

The bumps keep the 50 um pitch on the same M9 straps, which the wider die
extends by one VSS column and one VSS row (40 points for each rail).

Clock lead of the SRAMs
-----------------------

The first run (twelve-1) met setup and routed globally without overflow,
but three SRAMs ended the trim on the global routes with no move left and
short of the FF floor of 63 ps:

.. list-table::
   :header-rows: 1

   * - SRAM
     - after the tree (FF / SS)
     - on the global routes (FF / SS)
   * - member 3
     - 63.7 / 133.2
     - 62.2 / 139.8
   * - member 7
     - 64.7 / 137.5
     - 51.9 / 138.9
   * - member 10
     - 62.4 / 139.5
     - 60.1 / 139.3

Member 7's chain came out 25 ps faster at FF on the global routes than on
the placement estimate. A trim move changes the SS lead two to four times
as much as the FF lead, so once the SS lead stands near its ceiling no move
raises the FF lead. The route hook now builds such a chain again from the
next earlier net of the tree and trims once more (twelve-2). That closed
members 3 and 7, but member 10 was already fed from the root buffer's
output, had no earlier net, and ended the routed trim at 63.9 ps at FF
(3.9 ps inside the window on the sign-off parasitics, against the 5 ps
wanted). Its chain now taps the clock port's net beside the root buffer,
one stage earlier (twelve-3), and the trim takes the added lead back with
delay buffers, which lower the SS lead more than the FF lead.

.. list-table::
   :header-rows: 1

   * - run
     - FF lead after the routed trim
     - SS lead after the routed trim
     - setup (flow)
   * - twelve-2
     - 63.9 to 70.3 ps (member 10 lowest)
     - 120.0 to 142.5 ps
     - +52.4 ps
   * - twelve-3
     - 66.1 to 72.5 ps
     - 98.4 to 143.3 ps
     - +47.3 ps

The eleven-member block takes neither step: every SRAM of it ends the trim
on the global routes inside the window, and its layout rebuilds to the same
DEF as release 1.0.1.

Sign-off of revision A
----------------------

The whole sign-off run on twelve-3, with the locked limits beside the
tree, ended in ``SIGNOFF FAIL vcat_sink_twelve (not signed off): 24
passed; failed: record; open: bench, coverage, mutants, gatesim``. Every
layout, timing, power, equivalence and structure check passed. The open
checks are the rows of signoff/pending for TW1 and TW2. The record check
failed because runs/signoff.csv had no row for the derivative yet; it
needs a run with ``--record``. A second whole run with ``--record`` on the
same layout recorded the figures and ended in ``SIGNOFF OPEN
vcat_sink_twelve (not signed off): 24 passed; open: bench, coverage,
mutants, gatesim``, with the same checks passing. The first run's lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 98 s
   PASS  lvs          7 of 7 items passed, 261 s
   PASS  slack        42 of 42 items passed, 500 s
   PASS  power        4 of 4 items passed, 1420 s
   OPEN  bench        14 of 16 items passed, 1437 s
   PASS  clocks       16 of 16 items passed, 1504 s
   PASS  rtl          6 of 6 items passed, 1504 s
   OPEN  coverage     1 of 2 items passed, 1669 s
   PASS  ir           2 of 2 items passed, 1983 s
   OPEN  mutants      0 of 1 items passed, 2058 s
   PASS  routing      5 of 5 items passed, 2158 s
   OPEN  gatesim      20 of 24 items passed, 2547 s
   PASS  drc          3 of 3 items passed, 2729 s
   PASS  goals        1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - figure
     - twelve-3
   * - setup, func, at SS / TT / FF
     - +49.4 / +189.3 / +264.5 ps
   * - hold, func, at SS / TT / FF
     - +8.3 / +12.1 / +5.7 ps
   * - setup in shift at SS
     - +752 ps
   * - port skew, clock slew
     - 13.9 ps, 31.2 ps
   * - IR drop, power
     - 2.58%, 92.3 mW
   * - cells (synthesis, placed)
     - 57,357 and 74,944 with taps, fill and the tree
   * - utilization, final
     - 47.7%
   * - payload
     - 127.97 Gb/s with X = 12
   * - DRC
     - 0 markers beyond the 16 rules that stock blocks break

The project's own checks on the same layout, with check-clock on this
run's parasitics: 4 passed, 0 failed. SLVT is 1.5% after synthesis and
2.0% final. Scan has 16 chains and 18,183 flops. The SRAM leads are 66.1 to
72.5 ps at FF (least margin 6.1 ps, member 9) and 98.4 to 143.3 ps at SS
(least margin 6.7 ps, member 7). check-floorplan passes on the floorplan
and the placement, with 70.5% of the sites free within 20 um of u_swap.

Revision B
----------

``make eco LEVEL=vcat_sink_twelve`` runs the same ECO script with the same
patches on twelve-3's routed database::

   eco: cells added 75 (2 scan flops, 73 gates), at most 150
   eco: base cells moved 0 of 74944 (0.000%), at most 1%; resized 11
   eco: nets rerouted 291
   eco: after, worst setup 47.3 ps, worst hold 1.9 ps, setup TNS 0.0 ps

The eleven-member ECO added 87 cells. Thirty base cells were left without
loads and removed.

``make eco-equiv LEVEL=vcat_sink_twelve`` ended INCONCLUSIVE after 16
minutes on the ECO of twelve-2 (tools/logs/equivalence.txt), as the
eleven-member one now does. The sign-off command's equiv and rtl checks
prove the routed netlist against revision B's synthesized netlist and that
against revision B's RTL at twelve members.

Sign-off of revision B
----------------------

The whole sign-off run on the ECO of twelve-3, with ``--record``, ended in
``SIGNOFF OPEN vcat_sink_twelve_revb (not signed off): 25 passed; open:
bench, coverage, mutants, gatesim``. The frozen check passed (6 of 6: ports,
pins, pin order, outline and clock tree kept beyond the two new flops) and
the goals passed (3 of 3: cells_added 75, cells_moved_pct 0.0 and the
payload of 127.97 Gb/s)::

   PASS  frozen       6 of 6 items passed, 151 s
   PASS  equiv        6 of 6 items passed, 548 s
   PASS  rtl          6 of 6 items passed, 962 s
   OPEN  coverage     1 of 2 items passed, 968 s
   OPEN  bench        15 of 16 items passed, 1122 s
   PASS  slack        42 of 42 items passed, 1281 s
   PASS  ir           2 of 2 items passed, 2034 s
   OPEN  mutants      0 of 1 items passed, 2204 s
   PASS  routing      5 of 5 items passed, 2321 s
   OPEN  gatesim      22 of 24 items passed, 2472 s
   PASS  drc          3 of 3 items passed, 2730 s
   PASS  goals        3 of 3 items passed, 0 s

Setup is +49.4 ps at SS and hold +5.7 ps at FF and +8.3 ps at SS, IR drop
2.58% at 92.2 mW, port skew 13.3 ps. ``make checks-revb
LEVEL=vcat_sink_twelve`` on the same layout, with check-clock on this run's
parasitics: 4 passed, 0 failed, with 16 chains and 18,185 scan flops and
the same SRAM leads as revision A (66.1 to 72.5 ps at FF, 98.4 to 143.3 ps
at SS). A second ECO built from scratch in another folder gave the same
DEF (md5 5fbd3d6a). Revision A's routed DEF is md5 4cf8e437.

What was not done
-----------------

- The bench fails on the RTL at twelve members (TW1, TW2), so gate
  simulation, coverage and mutants of the derivative are open, and neither
  revision ends in SIGNOFF PASS. Release 1.1 was not made.
- ``make eco-equiv`` is inconclusive at both sizes, as above.
- No clean-clone ``make signoff`` of all four configurations was run; the
  derivative's runs above ran in the working tree.
