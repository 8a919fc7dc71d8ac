Release 1.2: spare cells and a metal-only revision B
====================================================

Release 1.2 is commit 6452190. It puts spare cells into the base layout of
both sizes (runs final-7 and twelve-6) and rebuilds revision B of both as a
metal-only ECO on them (*Layouts of release 1.2*), closes the function
items that release 1.1 left open (*Function items after release 1.1*), and
fixes the LCAS unit's RS-Ack fault that the first release run found (*RS-Ack
toggled twice for one packet period*). Release 1.1 (commit 983ec90) stays
buildable from its own commit.

We cloned it into an empty folder, with build/ a plain folder, HOME empty,
and the locked files beside the clone where the lock check looks for them,
and ran::

   make release

It ended with exit 0 in 181 min 46 s. The lock check was judged and passed
in all four runs. The rebuilt DEFs have the checksums aa22c65a (final-7),
cdf1adb9 (its ECO), 4a5a1be0 (twelve-6) and 7308d4cb (its ECO), equal to
those of the working runs.

``vcat_sink``
~~~~~~~~~~~~~

::

   SIGNOFF PASS vcat_sink: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: 4 passed, 0 failed
   PASS utilization    46.2% (cells 9567, taps 300, SRAMs 30723 um2) at the floorplan, 46% wanted
   PASS utilization    47.3% (cells 10502, taps 300, SRAMs 30723 um2) after placement
   PASS swap-spares    260 of 260 swap-group spares within 20 um of the swap control's cells, 200 or more wanted

Gate simulation 24 of 24 items, bench 16 of 16 items (65.1 s of runs), coverage lines 99.3% and branches 99.3%, mutants 28 of 30 and 18 of 20, goals 2 of 2 items, record 16 of 16 items. check-clock: least margin 6.5 ps at FF and 10.5 ps at SS. 17061 scan flops on 16 chains, 104 of them spares.

``vcat_sink_revb``
~~~~~~~~~~~~~~~~~~

::

   SIGNOFF PASS vcat_sink_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks: 4 passed, 0 failed
   PASS utilization    47.7% (cells 10894, taps 300, SRAMs 30723 um2) after placement
   PASS swap-spares    260 of 260 swap-group spares within 20 um of the swap control's cells, 200 or more wanted
   eco paths: slow, 28 changed endpoints, worst setup 101.2 ps, worst hold 87.4 ps
   eco paths: typical, 28 changed endpoints, worst setup 369.4 ps, worst hold 59.5 ps
   eco paths: fast, 28 changed endpoints, worst setup 519.0 ps, worst hold 41.9 ps
   spares: vcat_sink revision A: greatest distance from a register to the nearest group 31.2 um (u_align.retry[9]$_SDFFE_PP0P_ to group t01_00)
   spares: vcat_sink revision A: used 0, free 1097
   spares: vcat_sink revision B: greatest distance from a register to the nearest group 31.2 um (u_align.retry[9]$_SDFFE_PP0P_ to group t01_00)
   spares: vcat_sink revision B: used 72, free 1025
   layers: top vcat_sink, 1114306 and 1116076 instances, 5460 placed in one file only, 0 cells defined differently
   layers:   M1      drawing    19/0       1048 shapes or instances differ
   layers:   M2      drawing    20/0       5484 shapes or instances differ
   layers:   V1      drawing    21/0       1048 shapes or instances differ
   layers:   V2      drawing    25/0       1981 shapes or instances differ
   layers:   M3      drawing    30/0       5556 shapes or instances differ
   layers:   V3      drawing    35/0       1317 shapes or instances differ
   layers:   M4      drawing    40/0       3203 shapes or instances differ
   layers:   V4      drawing    45/0        644 shapes or instances differ
   layers:   M5      drawing    50/0       1782 shapes or instances differ
   layers:   V5      drawing    55/0        306 shapes or instances differ
   layers:   M6      drawing    60/0        724 shapes or instances differ
   layers:   V6      drawing    65/0        164 shapes or instances differ
   layers:   M7      drawing    70/0        249 shapes or instances differ
   layers: metal and via layers that differ: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   layers: other layers that differ: none
   layers: PASS, a metal-only difference of 13 mask layers

Gate simulation 24 of 24 items, bench 16 of 16 items (62.0 s of runs), coverage lines 99.7% and branches 99.6%, mutants 28 of 30 and 18 of 20, goals 6 of 6 items, record 17 of 17 items. check-clock: least margin 6.5 ps at FF and 10.5 ps at SS. 17061 scan flops on 16 chains, 104 of them spares.

``vcat_sink_twelve``
~~~~~~~~~~~~~~~~~~~~

::

   SIGNOFF PASS vcat_sink_twelve: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: 4 passed, 0 failed
   PASS utilization    46.1% (cells 10323, taps 362, SRAMs 33516 um2) at the floorplan, 46% wanted
   PASS utilization    47.3% (cells 11391, taps 362, SRAMs 33516 um2) after placement
   PASS swap-spares    260 of 260 swap-group spares within 20 um of the swap control's cells, 200 or more wanted

Gate simulation 24 of 24 items, bench 16 of 16 items (65.9 s of runs), coverage lines 99.3% and branches 98.8%, mutants 27 of 30 and 18 of 20, goals 2 of 2 items, record 16 of 16 items. check-clock: least margin 6.2 ps at FF and 10.4 ps at SS. 18316 scan flops on 16 chains, 100 of them spares.

``vcat_sink_twelve_revb``
~~~~~~~~~~~~~~~~~~~~~~~~~

::

   SIGNOFF PASS vcat_sink_twelve_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks: 4 passed, 0 failed
   PASS utilization    47.8% (cells 11896, taps 362, SRAMs 33516 um2) after placement
   PASS swap-spares    260 of 260 swap-group spares within 20 um of the swap control's cells, 200 or more wanted
   eco paths: slow, 30 changed endpoints, worst setup 13.4 ps, worst hold 70.7 ps
   eco paths: typical, 30 changed endpoints, worst setup 325.1 ps, worst hold 43.6 ps
   eco paths: fast, 30 changed endpoints, worst setup 491.8 ps, worst hold 27.0 ps
   spares: vcat_sink_twelve revision A: greatest distance from a register to the nearest group 30.9 um (u_crossbar.lane_4[6]$_DFFE_PP_ to group t04_01)
   spares: vcat_sink_twelve revision A: used 0, free 1063
   spares: vcat_sink_twelve revision B: greatest distance from a register to the nearest group 30.9 um (u_crossbar.lane_4[6]$_DFFE_PP_ to group t04_01)
   spares: vcat_sink_twelve revision B: used 93, free 970
   layers: top vcat_sink_twelve, 1218507 and 1220544 instances, 6489 placed in one file only, 0 cells defined differently
   layers:   M1      drawing    19/0       1231 shapes or instances differ
   layers:   M2      drawing    20/0       6698 shapes or instances differ
   layers:   V1      drawing    21/0       1231 shapes or instances differ
   layers:   V2      drawing    25/0       2444 shapes or instances differ
   layers:   M3      drawing    30/0       6599 shapes or instances differ
   layers:   V3      drawing    35/0       1495 shapes or instances differ
   layers:   M4      drawing    40/0       3676 shapes or instances differ
   layers:   V4      drawing    45/0        749 shapes or instances differ
   layers:   M5      drawing    50/0       2034 shapes or instances differ
   layers:   V5      drawing    55/0        344 shapes or instances differ
   layers:   M6      drawing    60/0        883 shapes or instances differ
   layers:   V6      drawing    65/0        226 shapes or instances differ
   layers:   M7      drawing    70/0        342 shapes or instances differ
   layers: metal and via layers that differ: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   layers: other layers that differ: none
   layers: PASS, a metal-only difference of 13 mask layers

Gate simulation 24 of 24 items, bench 16 of 16 items (73.4 s of runs), coverage lines 99.7% and branches 99.1%, mutants 27 of 30 and 18 of 20, goals 6 of 6 items, record 17 of 17 items. check-clock: least margin 6.2 ps at FF and 10.5 ps at SS. 18316 scan flops on 16 chains, 100 of them spares.

Run alongside
~~~~~~~~~~~~~

CI (``make ci``) from a clean clone of the release commit ran beside the
first 42 minutes of the release run: 15 passed, 0 failed in 41 min 54 s.
The benches took 65.1, 62.0, 65.9, 73.4 s of runs in the release run (A and B at eleven
members, A and B at twelve). In the working tree at the release commit,
with the same layouts, ``make handoff`` built both sizes and both
revisions (LEF and pin order of revision B equal to revision A's at both
sizes), and ``make fourstate-join`` passed six runs at each size, on the
fixed RTL and before the last change of the spare sets, which changed no
RTL.

First release run (commit da5d97c)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record of the first release run, on layouts final-6 and twelve-5, before the RS-Ack fix:

The first release run was of commit da5d97c. It puts spare cells into the base layout of
both sizes (runs final-6 and twelve-5) and rebuilds revision B of both as a
metal-only ECO on them (*Layouts of release 1.2*), and closes the function
items that release 1.1 left open in the bench and the documents (*Function
items after release 1.1*). The RTL is release 1.1's. Release 1.1 (commit
983ec90) stays buildable from its own commit.

We cloned it into an empty folder, with build/ a plain folder, HOME empty,
and the locked files beside the clone where the lock check looks for them,
and ran::

   make release

It ended with exit 2 in 197 min 38 s, with CI running beside it for 40
minutes. The lock check was judged and passed in all four runs. The rebuilt DEFs have the checksums d3b67f58 (final-6), 1e3016d0 (its ECO), f2a98be7 (twelve-5) and 1d5f3d95 (its ECO), equal to those of the working runs.

``vcat_sink``
^^^^^^^^^^^^^

::

   SIGNOFF PASS vcat_sink: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: 4 passed, 0 failed
   PASS utilization    46.2% (cells 9551, taps 300, SRAMs 30723 um2) at the floorplan, 46% wanted
   PASS utilization    47.4% (cells 10580, taps 300, SRAMs 30723 um2) after placement
   PASS swap-spares    218 of 218 swap-group spares within 20 um of the swap control's cells, 200 or more wanted

Gate simulation 24 of 24 items, bench 16 of 16 items (64.1 s of runs), coverage lines 99.4% and branches 99.5%, mutants 28 of 30 and 18 of 20, goals 2 of 2 items, record 16 of 16 items. check-clock: least margin 7.3 ps at FF and 16.2 ps at SS. 17040 scan flops on 16 chains, 104 of them spares.

``vcat_sink_revb``
^^^^^^^^^^^^^^^^^^

::

   SIGNOFF PASS vcat_sink_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks: 4 passed, 0 failed
   PASS utilization    47.8% (cells 10950, taps 300, SRAMs 30723 um2) after placement
   PASS swap-spares    218 of 218 swap-group spares within 20 um of the swap control's cells, 200 or more wanted
   eco paths: slow, 29 changed endpoints, worst setup 90.5 ps, worst hold 69.7 ps
   eco paths: typical, 29 changed endpoints, worst setup 365.0 ps, worst hold 46.7 ps
   eco paths: fast, 29 changed endpoints, worst setup 515.5 ps, worst hold 31.3 ps
   spares: vcat_sink revision A: greatest distance from a register to the nearest group 30.9 um (u_egress.g_entry[4].stored[66]$_DFF_P_ to group t04_01)
   spares: vcat_sink revision A: used 0, free 1055
   spares: vcat_sink revision B: greatest distance from a register to the nearest group 30.9 um (u_egress.g_entry[4].stored[66]$_DFF_P_ to group t04_01)
   spares: vcat_sink revision B: used 85, free 970
   layers: top vcat_sink, 1115620 and 1117175 instances, 4847 placed in one file only, 0 cells defined differently
   layers:   M1      drawing    19/0        867 shapes or instances differ
   layers:   M2      drawing    20/0       4902 shapes or instances differ
   layers:   V1      drawing    21/0        867 shapes or instances differ
   layers:   V2      drawing    25/0       1832 shapes or instances differ
   layers:   M3      drawing    30/0       5014 shapes or instances differ
   layers:   V3      drawing    35/0       1194 shapes or instances differ
   layers:   M4      drawing    40/0       2857 shapes or instances differ
   layers:   V4      drawing    45/0        557 shapes or instances differ
   layers:   M5      drawing    50/0       1567 shapes or instances differ
   layers:   V5      drawing    55/0        272 shapes or instances differ
   layers:   M6      drawing    60/0        619 shapes or instances differ
   layers:   V6      drawing    65/0        125 shapes or instances differ
   layers:   M7      drawing    70/0        192 shapes or instances differ
   layers: metal and via layers that differ: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   layers: other layers that differ: none
   layers: PASS, a metal-only difference of 13 mask layers

Gate simulation 24 of 24 items, bench 16 of 16 items (73.8 s of runs), coverage lines 99.8% and branches 99.8%, mutants 28 of 30 and 18 of 20, goals 6 of 6 items, record 17 of 17 items. check-clock: least margin 7.3 ps at FF and 16.2 ps at SS. 17040 scan flops on 16 chains, 104 of them spares.

``vcat_sink_twelve``
^^^^^^^^^^^^^^^^^^^^

::

   SIGNOFF PASS vcat_sink_twelve: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: 4 passed, 0 failed
   PASS utilization    46.1% (cells 10306, taps 362, SRAMs 33516 um2) at the floorplan, 46% wanted
   PASS utilization    47.2% (cells 11345, taps 362, SRAMs 33516 um2) after placement
   PASS swap-spares    218 of 218 swap-group spares within 20 um of the swap control's cells, 200 or more wanted

Gate simulation 24 of 24 items, bench 16 of 16 items (78.1 s of runs), coverage lines 99.4% and branches 98.9%, mutants 27 of 30 and 18 of 20, goals 2 of 2 items, record 16 of 16 items. check-clock: least margin 8.2 ps at FF and 8.3 ps at SS. 18295 scan flops on 16 chains, 100 of them spares.

``vcat_sink_twelve_revb``
^^^^^^^^^^^^^^^^^^^^^^^^^

::

   SIGNOFF FAIL vcat_sink_twelve_revb (not signed off): 29 passed; failed: gatesim; not applicable: antenna, rebuilt, levels, faults
   own checks: 4 passed, 0 failed
   PASS utilization    47.8% (cells 11912, taps 362, SRAMs 33516 um2) after placement
   PASS swap-spares    218 of 218 swap-group spares within 20 um of the swap control's cells, 200 or more wanted
   eco paths: slow, 30 changed endpoints, worst setup 56.1 ps, worst hold 81.9 ps
   eco paths: typical, 30 changed endpoints, worst setup 361.5 ps, worst hold 50.9 ps
   eco paths: fast, 30 changed endpoints, worst setup 530.0 ps, worst hold 32.0 ps
   spares: vcat_sink_twelve revision A: greatest distance from a register to the nearest group 31.0 um (u_align.range_high_index[2]$_DFFE_PP_ to group t02_01)
   spares: vcat_sink_twelve revision A: used 0, free 1021
   spares: vcat_sink_twelve revision B: greatest distance from a register to the nearest group 31.0 um (u_align.range_high_index[2]$_DFFE_PP_ to group t02_01)
   spares: vcat_sink_twelve revision B: used 85, free 936
   layers: top vcat_sink_twelve, 1217071 and 1218929 instances, 5476 placed in one file only, 0 cells defined differently
   layers:   M1      drawing    19/0       1054 shapes or instances differ
   layers:   M2      drawing    20/0       5454 shapes or instances differ
   layers:   V1      drawing    21/0       1054 shapes or instances differ
   layers:   V2      drawing    25/0       1928 shapes or instances differ
   layers:   M3      drawing    30/0       5436 shapes or instances differ
   layers:   V3      drawing    35/0       1277 shapes or instances differ
   layers:   M4      drawing    40/0       3172 shapes or instances differ
   layers:   V4      drawing    45/0        680 shapes or instances differ
   layers:   M5      drawing    50/0       1839 shapes or instances differ
   layers:   V5      drawing    55/0        309 shapes or instances differ
   layers:   M6      drawing    60/0        824 shapes or instances differ
   layers:   V6      drawing    65/0        228 shapes or instances differ
   layers:   M7      drawing    70/0        349 shapes or instances differ
   layers: metal and via layers that differ: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   layers: other layers that differ: none
   layers: PASS, a metal-only difference of 13 mask layers

Gate simulation 22 of 24 items, bench 16 of 16 items (96.3 s of runs), coverage lines 99.8% and branches 99.3%, mutants 27 of 30 and 18 of 20, goals 6 of 6 items, record 17 of 17 items. check-clock: least margin 8.3 ps at FF and 8.4 ps at SS. 18295 scan flops on 16 chains, 100 of them spares.

The failure of ``vcat_sink_twelve_revb``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Gate simulation passed 22 of 24 items. test=resets failed from random
start 2 on both netlists::

   fail synth/test=resets: fails from seed2: BENCH FAIL resets: 2 errors, after: 251963500 stat_rs_ack toggle 1 in read frame -1, 1 expected so far
   fail final/test=resets: fails from seed2: BENCH FAIL resets: 2 errors, after: 251963500 stat_rs_ack toggle 1 in read frame -1, 1 expected so far
   ERROR 257152500: stat_rs_ack toggled 2 times for 1 accepted changes

After the release run we ran the release's RTL bench of that configuration
(build/twelve/signoff/vcat_sink_twelve_revb/bench) with
``+test=resets +verilator+rand+reset+2`` and seeds 1 to 5. Seed 2 fails with
the same errors and the other four pass, so the netlists and the layout are
not the cause. The RTL benches of ``vcat_sink_twelve`` and
``vcat_sink_revb`` pass from seed 2. The random start sets every register
that the reset does not clear, in the design and in the bench alike, and
the bench and its model changed in this release, which changes the values
that each variable draws. A scratch copy of that RTL and bench with display probes (not committed)
showed the sequence. Member 2 closes the packet of MFI 32 at 251.96 us and
RS-Ack toggles once, as the model expects. At 252.72 us member 11 closes a
complete packet with a good CRC whose MFI is 208, while every other member
is at 32; member 11 runs 176 MFIs ahead of the others from the first
frames on (192 against 16 at 70 us). That close of another period makes the
LCAS unit forget period 32, as its rule for a period 256 frames later
says, and member 0's close of MFI 32 at 257.15 us toggles RS-Ack a second
time. Seed 2 thus sends member 11 with an MFI that the other starts and the
plain bench do not, which points at a bench variable of member 11 that the
random start sets, since member 11 exists only at twelve members. It also
shows that one far-misaligned member can make RS-Ack toggle twice for one
period, which the source reads as no acknowledgement. Neither the bench
variable nor the design question was settled, so the item stays open with
a row in signoff/pending. The release's other checks of that configuration
all passed.

Run alongside
^^^^^^^^^^^^^

CI (``make ci``) from a clean clone of commit 29aa498, which differs from
the release commit in documents and figures only, ran beside the release
run: 15 passed, 0 failed in 39 min 41 s. The benches took 64.1, 73.8, 78.1
and 96.3 s of runs in the release; the last is over the 90 s declared at
twelve members, and the sign-off command passed it.
