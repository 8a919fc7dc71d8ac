Cromarty-VCAT integration notes
===============================

``vcat_sink`` is a hard block with a die of 369.36 x 246.24 um, derived from
the eleven-member netlist. RTL freeze fixes the outline. Its twelve-member
derivative ``vcat_sink_twelve`` has the same ports and pin order, with
``stat_mst`` one bit wider, in a die of 385.56 x 257.04 um derived the same
way. What follows holds for both sizes unless a size is named. Its data buses are on
the long south edge and its control on the west edge. It abuts the deframer
bank and the GFP demapper along the south edge, and both neighbours' pins line
up with ours. Every port is registered inside the block, so no combinational
path crosses it. The ports themselves are described in *Cromarty-VCAT
interface*, section Ports.

Pin order
---------

South pins are on M5 and west pins on M4. The south edge holds 316 pins
(317 in the derivative) in three groups, from west to east:

- deframer bus and sideband, in the deframer's order: ``din_valid``,
  ``din_sof``, ``din_member[3:0]``, ``din_data[127:0]``, ``sb_valid``,
  ``sb_member[3:0]``, ``sb_mfas[7:0]``, ``sb_vcoh[23:0]``, ``sb_defect``
- member status in the middle: ``stat_valid``, ``stat_rs_ack``,
  ``stat_mst[10:0]`` (``stat_mst[11:0]`` in the derivative)
- the stream to the demapper: ``dout_valid``, ``dout_sof``,
  ``dout_data[127:0]``, ``dout_ready``.

The west edge holds 119 pins: the APB bus and ``apb_irq``, the clocks and
resets, and the scan ports. ``core_clk`` enters at the height of the south
band, where the clock tree's root buffer sits.

The pin order file (``flow/pin_order.txt``) is kept by hand and read by the
pin placement. Each group has a line that gives its edge, layer and stretch
of the edge, and its pins are spread evenly over that stretch in the order
written, with every bus MSB first. ``stat_mst[*]`` stands for every bit of
that bus, so the one file serves both sizes. The stretches are fractions of
the edge, so the derivative's pins stand at the same fractions of its longer
edge, not at the same positions in um: its neighbours must follow its own
pin order view, and it does not drop into the eleven-member block's slot.
The bit order within each bus follows the neighbours' specifications. Any change of a neighbour's order must go into
this file before the floorplan is run again.

Clocks and resets
-----------------

``core_clk`` (1.0 GHz) and ``pclk`` (100 MHz) have no phase or frequency
relation, and the chip must not time paths between them.

Inside the block, the port ``core_clk`` drives only the clock tree's root
buffer and, where there is one, its copy described here. Every SRAM
clock chain starts at a buffer of the tree, or, where a chain needs the
root's input, at a copy of the root buffer beside it that all such chains
share. The SRAM clock lead therefore follows the chip's clock driver and
input slew in the same way as the registers' clock, and needs no bound on
them beyond the port budgets below. Neither size of release 1.1 needs the
copy. In scan shift both
run at 100 MHz with ``scan_en`` high, and ``scan_en`` must be held low in the
functional mode.

``core_rst_n`` and ``presetn`` may assert and release at any time, because
each is synchronized inside the block in its own domain. Each must stay low
for at least 40 ns. Either reset may be applied alone. What the block does
then is given in *Cromarty-VCAT interface*, section Resets.

Port budgets
------------

The constraints give the neighbours these external delays, in ns, and the
neighbours must keep within them. Inputs are driven by BUFx4_ASAP7_75t_R.
Outputs are loaded with 4 fF at the abutting demapper and 10 fF elsewhere.

.. list-table::
   :header-rows: 1

   * - ports
     - func input
     - func output
     - shift
     - output load
   * - ``din_*``, ``sb_*``
     - 0.4
     - 
     - 4.5
     - 
   * - ``dout_*``
     - 0.45
     - 0.45
     - 4.5
     - 4 fF
   * - ``stat_*``
     - 
     - 0.5
     - 4.5
     - 10 fF
   * - ``apb_*``
     - 4.5
     - 4.5
     - 4.5
     - 10 fF
   * - ``scan_*``
     - 0.5
     - 0.5
     - 4.5
     - 10 fF

The deframer and demapper abut the block, which is why their budgets are
tight. The status outputs travel farther, to the source side.

Power
-----

The block has an M8 and M9 mesh and no pads of its own. We assume that the
chip's bumps land on it at a 50 um pitch for each rail, VDD and VSS
interleaved, 40 for VDD and 28 for VSS over the block (40 for each rail over
the derivative), and feed the IR analysis only
at those points. The block's IR figure is therefore the drop from ideal
sources at those bumps to the cells, within the 3% per rail of the block's
budget. It leaves out the drop in the package, the bumps and any chip grid
above the block, which adds to it. The chip's own budget must cover those, and
a sparser bump pattern over the block invalidates the figure.

Each SRAM counts at its Liberty power plus 3 mW. The SRAM Liberty view is
typical only, so the SRAM power and timing figures are estimates.

Hand-off views
--------------

Both revisions of both sizes ship. ``make handoff`` writes each revision's
views from its routed layout into a folder of its own, build/handoff/revision_a/
and build/handoff/revision_b/ for ``vcat_sink``, and
build/twelve/handoff/revision_a/ and build/twelve/handoff/revision_b/ for
``vcat_sink_twelve``. Each file carries the level's name, shown here for
``vcat_sink``, and so does every cell, macro and design name inside them, so
that both sizes can stand in one library:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - vcat_sink.gds
     - merged layout with the SRAM and standard-cell layouts
   * - netlist
     - vcat_sink.v
     - routed Verilog netlist with scan stitched
   * - SPEF
     - vcat_sink_slow.spef, vcat_sink_typical.spef, vcat_sink_fast.spef
     - parasitics for the timing model of each corner
   * - Liberty
     - vcat_sink_slow.lib, vcat_sink_typical.lib, vcat_sink_fast.lib
     - timing model of the block at SS, TT and FF
   * - LEF
     - vcat_sink.lef
     - abstract with pins and blockages
   * - SDC
     - vcat_sink_func.sdc, vcat_sink_shift.sdc
     - constraints of the func and shift modes as sign-off reads them,
       written on the routed database with the port budgets expanded
   * - pin order
     - vcat_sink_pins.txt
     - every signal pin with its edge, position along the edge and layer,
       written from the routed database

Each timing model is written with one corner loaded, because with several
corners loaded the fast model takes the slow clock-to-output and hides
hold misses at the top. The models are written without the SDC's driving
cells, so the chip's own drivers are not counted twice. They leave out the
block's internal exceptions between core_clk and pclk, which have no arc at
the boundary. The SRAM view is typical only, so SRAM arcs are the same in
all three models. The kit has one extraction model, so the three SPEF files
hold the same extraction.

Choosing a revision
-------------------

Revision B applies every lane-map change one read frame later than revision
A, to match sources that change their members one ODU2 frame later. The
timing at the ports is in *Cromarty-VCAT interface*, section Revision B
timing. Everything else at the ports and in the registers is the same.

Revision B is a metal-only ECO on revision A's routed database. It uses
spare cells that the base layout of both sizes carries, and adds, removes,
moves or resizes no cell, so the two revisions share every base layer and
revision B costs a set of metal and via masks on revision A's base: M1 to M7
and V1 to V6, 13 masks, in both sizes (runs/layout_1_2.rst). A change
approved after the base layers are ordered therefore costs those masks only.
``make eco-layers`` compares the two GDS files layer by layer. ``make
handoff`` compares the two revisions' LEF and pin order and stops if they
differ, so the chip can take either revision into the same floorplan. The
GDS, netlist, SPEF and Liberty differ and must be taken together from one
folder. The chip picks a revision by the line cards that it serves: revision
A for sources that change members at the frame after the packet period,
revision B for the installed cards that change one frame later.

Choosing a size
---------------

``vcat_sink`` carries up to eleven members, the least that give 100GbE its
bandwidth, so a group of eleven loses its client when one member fails.
``vcat_sink_twelve`` carries twelve, the most that the 128-bit output word
takes, and LCAS can then remove a failed member and keep 100GbE. The
derivative costs 8,150 um2 more die (99,104 against 90,951 um2), 4,230 more
cells and one SRAM more. Its registers differ only in their member count
(MEMBER_EN, MEMBER_STATUS, STATUS and MAP widths and MEMBER_11), as
*Cromarty-VCAT interface*, section Registers, gives for each size.

The chip takes ``vcat_sink_twelve`` where the service must survive the loss
of one member, and ``vcat_sink`` where the group of eleven is enough. The two
do not share a slot: the derivative has its own outline and pin positions.
Within either size the revision is chosen as above.

