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
