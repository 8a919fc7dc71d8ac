Layouts of release 1.2: spare cells, runs final-6 and twelve-5
==============================================================

Both sizes were placed, clocked, routed and streamed to GDS again with spare
cells in the base, on the kept outlines, pins, pin order, SRAM slots and
bumps. The RTL and its synthesis are those of release 1.1: the function
items of this release changed the bench and the documents only
(runs/function_1_2.rst). Revision B of both sizes was then rebuilt as a
metal-only ECO on the spares.

Spares
------

flow/spares.tcl inserts them after the first global placement, as the
specification's section Spare cells gives. The floorplan script still prints
the starting utilization without them::

   outline: this core is 362.88 x 241.92 um (1.500:1), utilization 46.2%
   outline: this core is 379.08 x 252.72 um (1.500:1), utilization 46.0%

.. list-table::
   :header-rows: 1

   * - figure
     - ``vcat_sink``, final-6
     - ``vcat_sink_twelve``, twelve-5
   * - spread groups
     - 48
     - 46
   * - spare cells (spread, swap and APB groups)
     - 1,055
     - 1,021
   * - share of the synthesized cells
     - 2.00% of 52,782
     - 1.78% of 57,486
   * - spare area
     - 134.5 um2 (1.2% of the cell area)
     - 130.0 um2
   * - spare flops on a clock tree and in a chain (check-spares)
     - 104 of 104
     - 100 of 100
   * - greatest distance from a register to the nearest group
     - 30.9 um (u_egress)
     - 31.0 um (u_align)

Both counts include 218 swap-group cells and 21 in the APB group, with 104
and 100 spare flops, and 175 and 169 TIELO cells come on top. ``make
spares-report`` prints the distance for each unit: at eleven members no unit
has a register more than 31 um from a group, the slices 27.8 um at most.

.. list-table::
   :header-rows: 1

   * - final-6
     - twelve-5
   * - .. image:: ../doc/figures/spares.png
          :width: 380
     - .. image:: ../doc/figures/spares_twelve.png
          :width: 397

The pictures (``make spares-figure``, from the routed DEFs of final-6 and
twelve-5) show the spread groups in blue, the swap group in red beside the
swap control, the APB group in amber at the west edge and the tie cells in
white, over the other cells and the SRAMs.

Runs
----

Each layout was judged at global route before detailed routing. The spare
plan took four runs of each size, all judged on revision B's ECO, since the
spare sets only matter there:

- First run, spread groups at the centroid of the registers of each 40 um
  tile of the first placement. That placement still bunched the slices at
  the middle of their channels, so the channels' top tiles had no group
  and a crossbar register lay 52 um from the nearest one. The groups now
  stand on a fixed grid of 45 um tiles, each at the widest clear stretch of
  the tile's centre line.
- Second run, revision B synthesized on the spare types alone. Its cones
  no longer matched the base's nets in slice 10, which then took 12 AO32
  from the swap group 300 um away (setup -1396 ps on the ECO's extraction).
  Synthesis of revision B stays on the whole library, and a gate of a
  function that no spare has is rebuilt from spare AND, OR, XOR and
  inverter cells instead. Run once with AO32 taken out of the spare sets,
  that turned each AO32 into AND3, AND2 and OR2.
- Third run, RVT swap group. The frame-distance paths into the upcoming map
  missed setup by 67.1 ps at eleven members: an x1 NAND2 spare drove the 11
  upcoming-map gates (111 ps), behind an OR3 and an AND2. With the swap
  group in SLVT the same cone met with 79 ps to spare, while the twelve-
  member block missed by 26.9 ps on slice 3's MAJ, rebuilt from three AND2
  and an OR3 taken from the swap group 195 um away. Every spread group now
  holds a MAJ in place of an XOR2.
- Fourth run (final-6 and twelve-5). The sign-off command's netlist reader
  refused a tie cell and its net of the same name, so the tie nets are now
  named apart.

.. list-table::
   :header-rows: 1

   * - figure
     - final-6
     - twelve-5
   * - setup after placement, flow estimate
     - +83.5 ps
     - +90.5 ps
   * - global route: overflow after repair, setup, hold
     - 1 track on 1 gcell edge, +42.9 ps, +8.3 ps
     - 8 tracks on 8 gcell edges, +56.2 ps, +8.1 ps
   * - setup at the final report (flow extraction)
     - +58.5 ps
     - +77.9 ps
   * - setup SS / TT / FF, sign-off parasitics
     - +50.7 / +193.0 / +266.3 ps
     - +73.2 / +211.6 / +284.8 ps
   * - hold SS / TT / FF, sign-off parasitics
     - +14.1 / +12.6 / +7.4 ps
     - +13.4 / +13.5 / +3.7 ps
   * - final utilization
     - 47.8%
     - 47.8%

The sign-off figures come from working runs before the release: a whole
sign-off run on final-6 (SIGNOFF PASS, 29 checks) and partial runs with
``--record`` on the other three, which wrote runs/signoff.csv. The release
run repeats all of them (*Release 1.2*).

Revision B
----------

``make eco`` on each base adds, removes, moves and resizes no cell. Its log
lists every register and gate of the patch with the spare that it took and
the distance from its place.

.. list-table::
   :header-rows: 1

   * - figure
     - eleven members
     - twelve members
   * - spares used
     - 85 of 1,055
     - 85 of 1,021 (with the slew buffer)
   * - by type
     - SDFH 2, INV 21, AO32 18, AND3 12, OAI22 12, AND2 3, AO221 3,
       OA332 3, AND4 2, OR3 2, and AND5, AO21, NAND2, OA222, OA331, OR5 and
       XNOR2 1 each
     - SDFH 2, AO32 18, AND3 14, OAI22 12, INV 11, XNOR2 5, MAJ 4, AND2 3,
       AO221 3, OA332 3, AND5 2, OR3 2, and AO21, BUF, NAND2, OA222, OA331 and
       OR5 1 each
   * - base nets left without loads (drivers kept)
     - 23
     - 25
   * - nets rerouted by the ECO
     - 248
     - 279
   * - changed paths, setup SS / TT / FF
     - +90.5 / +365.0 / +515.5 ps (29 endpoints)
     - +56.1 / +361.5 / +530.0 ps (30 endpoints)
   * - changed paths, hold SS / TT / FF
     - +69.7 / +46.7 / +31.3 ps
     - +81.9 / +50.9 / +32.0 ps
   * - slew repair
     - none needed
     - u_swap._0875_ (a full adder's sum output, 325.6 ps) behind
       spare_t02_00_bufx2_0
   * - whole block, setup SS / TT / FF, sign-off parasitics
     - +51.0 / +192.2 / +265.5 ps
     - +65.7 / +211.5 / +284.2 ps
   * - whole block, hold SS / TT / FF
     - +14.2 / +12.6 / +7.4 ps
     - +13.4 / +13.5 / +3.7 ps
   * - layers that differ from revision A's GDS
     - M1 to M7 and V1 to V6 (13 masks)
     - M1 to M7 and V1 to V6 (13 masks)

The changed paths are the register inputs that the patch drives, timed by
``make eco-paths`` one corner a session on revision B's sign-off parasitics.
``make eco-layers`` compares the two GDS files layer by layer; below M1
nothing differs, and V0 neither.

The router could not hold the upper layers. Of the 264 nets whose wiring
differs at eleven members, 123 run on M5 to M7 in one revision or the other,
and 166 of 281 at twelve: a rerouted net loses its wires, and many of the
base nets that gain a spare as a load ran on M5 and above (a one-off count
on the two DEFs). Holding those layers would need the changed nets' old
wiring kept and only their new branches routed, which the router's
incremental mode does not do. Revision B therefore costs 13 metal and via
masks at either size.

Layouts of the fixed RTL: runs final-7 and twelve-6
----------------------------------------------------

The first release run failed the gate simulation of the twelve-member
revision B on a design fault of the LCAS unit (*RS-Ack toggled twice for one
packet period*). Its fix changes the RTL of both sizes (21 registers more),
so both sizes were synthesized, placed, clocked, routed and streamed again
on the kept outlines, pins, pin order, SRAM slots and bumps, and revision B
was rebuilt on each. The new placements put the swap control elsewhere
than final-6 and twelve-5 did, and the spare plan took four more runs, each
judged on revision B's ECO and, from the third on, on sign-off runs of its
slack, electrical and frozen checks:

- First run, the spare plan of final-6. At twelve members the ECO missed
  setup by 68.9 ps in its own timing (frame-distance paths into swap_load
  and the upcoming map), after 16 slew repairs whose buffers lay up to
  62 um from their drivers; at eleven members it kept +19.0 ps. The swap
  group stood at the centroid of all of u_swap's registers, 15 to 20 um
  east of the swap control and about 30 um from the frame-distance logic
  that revision B's cones read.
- Second run, the swap group at the centroid of the upcoming map's and the
  load's registers and their fan-in. Twelve members now met (+37.3 ps in
  the ECO's timing), but eleven members needed 21 slew repairs, and the
  sign-off run of its ECO failed the slew limit on 82 pins at SS (624 ps at
  worst): the repair had taken buffers beside the new loads once the
  drivers' groups had none, which left the long wire on the driver.
- Third run, the swap group in two halves, one by the frame-distance
  registers and one by the map registers, and a slew repair that takes the
  buffering spare nearest the driver (a BUF or HB1, or an AND or OR gate
  with its inputs joined) and refuses one no nearer the driver than the
  loads. Eleven members needed no repair (+53.0 ps), twelve members 13
  (+8.6 ps, +37.2 ps at SS in the sign-off run). The sign-off command's
  netlist reader refused the eleven-member layout, whose SRAM lead tuning
  had for the first time added the root buffer's copy with a net of the
  same name; the net is now named apart.
- Fourth run (final-7 and twelve-6). The fixed RTL's revision B uses 27
  AO32, 20 AND3, 7 AND2 (with the slew repairs), 4 OA332 and 3 AND5, more
  than half of the swap group's 36, 28, 6, 6 and 4, so the group was
  enlarged to 54, 40, 14, 8 and 6 (260 cells) to hold twice the use again.
  The ECO's own timing read +48.0 ps at eleven members with no slew repair
  and -4.5 ps at twelve (swap_load, behind a full adder's sum output) with
  13; the sign-off runs read +42.6 ps and +24.6 ps at SS, and their slew
  checks passed. The ECO's extraction has been pessimistic against the
  sign-off run's at twelve members in every run of this release.

Spares of final-7 and twelve-6, from the flow's log and ``make
spares-report``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``vcat_sink``, final-7
     - ``vcat_sink_twelve``, twelve-6
   * - starting utilization without the spares
     - 46.2%
     - 46.0%
   * - spare cells (48 or 46 spread groups, the swap group's two halves of
       130 cells, the APB group)
     - 1,097
     - 1,063
   * - share of the synthesized cells
     - 2.07% of 52,934
     - 1.85% of 57,541
   * - spare area
     - 138.9 um2
     - 134.4 um2
   * - greatest distance from a register to the nearest group
     - 31.2 um (u_align)
     - 30.9 um (u_crossbar)

.. list-table::
   :header-rows: 1

   * - figure
     - final-7
     - twelve-6
   * - setup and hold after placement, flow estimate
     - +79.7 ps, -6.5 ps (ideal clocks)
     - +51.7 ps, -6.1 ps (ideal clocks)
   * - global route: overflow after repair, setup, hold
     - 2 tracks on 2 gcell edges, +49.4 ps, +5.6 ps
     - 3 tracks on 3 gcell edges, +76.1 ps, +5.4 ps
   * - setup SS / TT / FF, sign-off parasitics
     - +42.2 / +184.3 / +261.0 ps
     - +106.8 / +217.2 / +280.5 ps
   * - hold SS / TT / FF, sign-off parasitics
     - +9.5 / +8.1 / +5.5 ps
     - +7.9 / +8.2 / +4.0 ps
   * - final utilization
     - 48%
     - 48%

Revision B on them, from ``make eco``, ``make eco-paths`` and ``make
eco-layers`` on the working layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - eleven members
     - twelve members
   * - spares used
     - 72 of 1,097
     - 93 of 1,063 (with 13 slew buffers)
   * - by type
     - AO32 27, AND3 15, INV 8, AND2 4, OA332 4, AO221 3, SDFH 2, OR3 2,
       and AND4, AND5, AO21, OA331, OR2, OR5 and XNOR2 1 each
     - AND3 21, AO32 18, OAI22 12, INV 10, AND2 8, BUF 3, AO221 3, OA332 4,
       SDFH 2, AND5 2, OR3 2, and AO21, HB1, MAJ, NAND2, OA331, OR5, XNOR2
       and XOR2 1 each
   * - left free after revision B (``make spares-report``)
     - INVx1 134, AND3x1 73, OAI22x1 72, AND2x2 59, BUFx2 57, HB1xp67 57,
       XNOR2x1 55, AO22x1 52, AOI22x1 52, NAND2x1 52, NOR2x1 52, AOI21x1
       50, OAI21x1 50, MAJx2 48, AO32x1 27, SDFH 102 (5 of them sized to x2
       by the base's repair), AND5x1 5, BUFx4 4, OA332x1 4, OR2x2 4, AND4x1
       3, AO221x1 3, XOR2x1 3, OA222x2 2, OR3x1 2, AO21x1, OA331x1 and
       OR5x1 1 each
     - INVx1 128, AND3x1 65, OAI22x1 58, BUFx2 54, HB1xp67 54, AND2x2 53,
       XNOR2x1 53, AO22x1 50, AOI22x1 50, NOR2x1 50, NAND2x1 49, AOI21x1
       48, OAI21x1 48, MAJx2 45, AO32x1 36, SDFH 98 (1 sized to x2), OR2x2
       5, AND4x1 4, AND5x1 4, OA332x1 4, AO221x1 3, BUFx4 2, OA222x2 2,
       OR3x1 2, XOR2x1 2, AO21x1, OA331x1 and OR5x1 1 each
   * - base nets left without loads (drivers kept)
     - 23
     - 25
   * - nets rerouted by the ECO
     - 252
     - 328
   * - slew repair
     - none needed
     - 13 nets behind a spare BUF, HB1, AND2 or AND3 12.4 to 30.8 um from
       the driver; one net of 299.5 ps left as it was, since no buffering
       spare stood nearer its driver than its loads
   * - changed paths, setup SS / TT / FF
     - +101.2 / +369.4 / +519.0 ps (28 endpoints)
     - +13.4 / +325.1 / +491.8 ps (30 endpoints)
   * - changed paths, hold SS / TT / FF
     - +87.4 / +59.5 / +41.9 ps
     - +70.7 / +43.6 / +27.0 ps
   * - whole block, setup SS / TT / FF, sign-off parasitics
     - +42.6 / +184.3 / +261.0 ps
     - +24.6 / +218.3 / +280.0 ps
   * - whole block, hold SS / TT / FF
     - +9.6 / +8.1 / +5.5 ps
     - +7.8 / +8.2 / +4.0 ps
   * - layers that differ from revision A's GDS
     - M1 to M7 and V1 to V6 (13 masks)
     - M1 to M7 and V1 to V6 (13 masks)

The sign-off figures come from the ``--record`` runs of the working layouts
(design, structure, size, slack, power, routing, exceptions and
constrained, with frozen and goals for revision B), which wrote
runs/signoff.csv; the changed paths and the layers from ``make eco-paths``
on those runs' parasitics and ``make eco-layers``. At twelve members the
project's report of the changed paths reads 13.4 ps at SS, less than the
sign-off run's +24.6 ps for the whole block: the two timers differ, and the
sign-off figure is the one judged. The release run (*Release 1.2*) repeats
all of them on a clean clone. The earlier sections of this record describe final-6 and
twelve-5, the layouts of the first release run.
