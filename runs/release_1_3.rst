Release 1.3: the read side and alignment mends on new layouts
============================================================

Release 1.3 is commit e991ee2. It carries the mends of the six read side
and alignment faults found after release 1.2 (*Read side and alignment
faults after release 1.2*), the hand-off and floorplan-check fixes, and the
new layouts final-8 and twelve-7 with revision B rebuilt on each as a
metal-only ECO (*Layouts after release 1.2*). Release 1.2 (commit 6452190)
stays buildable from its own commit.

We cloned it into an empty folder, with build/ a plain folder, HOME empty,
and the locked files beside the clone where the lock check looks for them,
and ran::

   make release

It ended with exit 0 in 288 min 23 s, with SIGNOFF PASS for all four
configurations, one after another.

The lock check was judged and passed in all four runs. The rebuilt DEFs
have the MD5 prefixes b655acea (final-8), bed53a34 (its ECO), 3a43dc7d
(twelve-7) and bd880829 (its ECO), equal to those of the working runs.

While the eleven-member sign-off ran, ``make final eco
LEVEL=vcat_sink_twelve`` was started by hand in the same clone, so that
the twelve-member layouts were built beside it. When ``make release``
reached that level it found them up to date by content and went on to its
sign-off runs. Nothing else was run in the clone.

``vcat_sink``
~~~~~~~~~~~~~

::

   SIGNOFF PASS vcat_sink: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   4 passed, 0 failed   (check-reset4, check-scan, check-slvt, check-clock)
   PASS utilization    46.4% (cells 9753, taps 300, SRAMs 30723 um2) at the floorplan, 46% wanted
   PASS utilization    47.1% (cells 10369, taps 300, SRAMs 30723 um2) after placement
   PASS swap-spares    308 of 308 swap-group spares within 20 um of the swap control's cells, 200 or more wanted

Gate simulation 24 of 24 items, bench 16 of 16 items (103.4 s of runs),
coverage lines 99.3% and branches 99.3%, mutants 28 of 30 and 18 of 20,
goals 2 of 2 items, record 16 of 16 items, static IR drop 2.61% (18.3 mV),
power 85.2 mW. check-clock: SRAM lead 66.2 to 73.9 ps at FF and 110.0 to
138.8 ps at SS, least margin 6.1 ps; port registers spread 8.1 ps at FF
and 19.9 ps at SS. 17,253 scan flops on 16 chains, 104 of them spares,
shifted without a wrong bit.

``vcat_sink_revb``
~~~~~~~~~~~~~~~~~~

::

   SIGNOFF PASS vcat_sink_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   4 passed, 0 failed   (check-reset4, check-scan, check-slvt, check-clock)
   PASS utilization    48.0% (cells 11124, taps 300, SRAMs 30723 um2) after placement
   PASS swap-spares    308 of 308 swap-group spares within 20 um of the swap control's cells, 200 or more wanted
   eco paths: slow, 30 changed endpoints, worst setup 70.8 ps, worst hold 83.7 ps
   eco paths: typical, 30 changed endpoints, worst setup 342.1 ps, worst hold 52.0 ps
   eco paths: fast, 30 changed endpoints, worst setup 462.7 ps, worst hold 34.5 ps
   spares: vcat_sink revision A: greatest distance from a register to the nearest group 31.3 um (u_core_reset_sync.retime_stage[1]$_DFF_P_ to group t01_00)
   spares: vcat_sink revision A: used 0, free 1145
   spares: vcat_sink revision B: used 92, free 1053
   layers: top vcat_sink, 1137639 and 1139604 instances, 5677 placed in one file only, 0 cells defined differently
   layers: metal and via layers that differ: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   layers: other layers that differ: none
   layers: PASS, a metal-only difference of 13 mask layers

Gate simulation 24 of 24 items, bench 16 of 16 items (77.8 s of runs),
coverage lines 99.7% and branches 99.5%, mutants 28 of 30 and 18 of 20,
goals 6 of 6 items, record 17 of 17 items, static IR drop 2.61%, power
85.0 mW.

``vcat_sink_twelve``
~~~~~~~~~~~~~~~~~~~~

::

   SIGNOFF PASS vcat_sink_twelve: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   4 passed, 0 failed   (check-reset4, check-scan, check-slvt, check-clock)
   PASS utilization    46.4% (cells 10549, taps 362, SRAMs 33516 um2) at the floorplan, 46% wanted
   PASS utilization    47.0% (cells 11161, taps 362, SRAMs 33516 um2) after placement
   PASS swap-spares    308 of 308 swap-group spares within 20 um of the swap control's cells, 200 or more wanted

Gate simulation 24 of 24 items, bench 16 of 16 items (111.2 s of runs),
coverage lines 99.3% and branches 99.3%, mutants 27 of 30 and 18 of 20
(survivors 2, 22, 26, 93 and 94), goals 2 of 2 items, record 16 of 16
items, static IR drop 2.60% (18.2 mV), power 92.6 mW. check-clock: SRAM
lead 67.0 to 71.1 ps at FF and 105.3 to 141.4 ps at SS, least margin
7.0 ps; port registers spread 8.2 ps at FF and 9.2 ps at SS. 18,524 scan
flops on 16 chains, 100 of them spares, shifted without a wrong bit.

``vcat_sink_twelve_revb``
~~~~~~~~~~~~~~~~~~~~~~~~~

::

   SIGNOFF PASS vcat_sink_twelve_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   4 passed, 0 failed   (check-reset4, check-scan, check-slvt, check-clock)
   PASS utilization    47.9% (cells 11967, taps 362, SRAMs 33516 um2) after placement
   PASS swap-spares    308 of 308 swap-group spares within 20 um of the swap control's cells, 200 or more wanted
   eco paths: slow, 32 changed endpoints, worst setup 51.4 ps, worst hold 72.3 ps
   eco paths: typical, 32 changed endpoints, worst setup 320.5 ps, worst hold 45.1 ps
   eco paths: fast, 32 changed endpoints, worst setup 466.4 ps, worst hold 27.6 ps
   spares: vcat_sink_twelve revision A: greatest distance from a register to the nearest group 31.0 um (u_crossbar.lane_4[9]$_DFFE_PP_ to group t05_01)
   spares: vcat_sink_twelve revision A: used 0, free 1111
   spares: vcat_sink_twelve revision B: used 120, free 991
   layers: top vcat_sink_twelve, 1245682 and 1247974 instances, 6812 placed in one file only, 0 cells defined differently
   layers: metal and via layers that differ: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   layers: other layers that differ: none
   layers: PASS, a metal-only difference of 13 mask layers

Gate simulation 24 of 24 items, bench 16 of 16 items (78.9 s of runs),
coverage lines 99.7% and branches 99.0%, mutants 27 of 30 and 18 of 20
(the same survivors), goals 6 of 6 items, record 17 of 17 items, static
IR drop 2.60%, power 92.4 mW. check-clock: SRAM lead 67.1 to 71.1 ps at FF
and 105.4 to 141.4 ps at SS, least margin 7.1 ps.

The benches ran on a machine loaded with other simulation runs beside the
release, so their times (103.4, 77.8, 111.2 and 78.9 s) say little of a
quiet run; the declared times are 75 s at eleven members and 90 s at
twelve.

Mutants of the release draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both eleven-member draws left the same four survivors: 22 (the close
strobe of the open-packet marks), 26 (bit 3 of the crossbar's lane 7
position), 93 (the APB bridge's armed flag stuck at 1) and 94 (member 5's
frame-start condition of the older record). Both twelve-member draws left
those four, with 94 on member 6, and 2 (bit 2 of range_latest_index, argued
equivalent at twelve members in *Cromarty-VCAT*, section Status). The testbench after the release
commit catches 22 and 94 (*Draw on the RTL with the open-packet marks* in
runs/mutant_tests.rst); 26 and 93 stay argued there, not proved. With
those cases, a run of the function checks (lock, design, bench, mutants,
coverage) at eleven members, revision A, on the same draw gave::

   96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
   95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

with survivors 26 and 93, coverage lines 99.3% and branches 99.3%, and the
bench at 16 of 16 items. The same checks at twelve members, revision A,
gave 28 of 30 and 19 of 20 (survivors 2, 26 and 93), lines 99.3% and
branches 99.3%, and revision B's bench at twelve members passed 16 of 16
items with the new cases.

Not part of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a working tree at the release commit, with the same layouts (equal
DEFs), ``make handoff`` built the views of both revisions of both sizes:
each corner's timing model in a session of its own, without the driving
cells, and the functional and shift SDC without a fanout limit (the
target's grep for ``set_max_fanout`` passed). Revision B's LEF and pin
order equal revision A's at both sizes. The fast models give a
clock-to-output of 347 ps for ``dout_valid`` against 430 ps typical and
578 ps slow. ``make fourstate-join`` passed six runs at each size.

CI of the release commit passed on the landing check (91 min).
