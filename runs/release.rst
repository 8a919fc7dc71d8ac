Release 1.0: both revisions from a clean clone
==============================================

Release 1.0 is commit ad897d3. We cloned it into an empty folder, with
build/ a plain folder and no lock folder beside the clone, and ran::

   make release

which is ``make signoff`` with the release bars: synthesis, revision A's
layout, revision B's ECO on it, the whole sign-off command on each revision
with ``--release``, and the project's own checks on each revision's layout.
It ended with exit 0 in 66 minutes 32 seconds. The rebuilt DEFs equal the
ones of final-4 and of revision B's ECO in the working tree by checksum
(0eaebb7c and a6b34a59).

Revision A
----------

``SIGNOFF PASS vcat_sink: 28 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults``. The record check compared 16 figures with
runs/signoff.csv and passed. The check lines, without the lock line (no
locked files beside the clone, nothing compared)::

   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  grid         7 of 7 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  parasitics   3 of 3 items passed, 192 s
   PASS  electrical   13 of 13 items passed, 192 s
   PASS  slack        42 of 42 items passed, 195 s
   PASS  corners      11 of 11 items passed, 195 s
   PASS  crossings    7 of 7 items passed, 226 s
   PASS  lvs          7 of 7 items passed, 232 s
   PASS  rtl          6 of 6 items passed, 609 s
   PASS  macros       7 of 7 items passed, 834 s
   PASS  bench        16 of 16 items passed, 836 s
   PASS  exceptions   3 of 3 items passed, 1097 s
   PASS  constrained  19 of 19 items passed, 1097 s
   PASS  clocks       16 of 16 items passed, 1097 s
   PASS  sdc          21 of 21 items passed, 1098 s
   PASS  coverage     3 of 3 items passed, 1257 s
   PASS  routing      5 of 5 items passed, 1356 s
   PASS  power        4 of 4 items passed, 1369 s
   PASS  gatesim      24 of 24 items passed, 1562 s
   PASS  drc          3 of 3 items passed, 1592 s
   PASS  ir           2 of 2 items passed, 1651 s
   PASS  mutants      2 of 2 items passed, 1753 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s

Own checks: 4 passed, 0 failed (check-reset4, check-scan, check-slvt,
check-clock on this run's parasitics).

Revision B
----------

``SIGNOFF PASS vcat_sink_revb: 29 passed; not applicable: lock, antenna,
rebuilt, levels, faults``. The record check compared 17 figures and passed.
The check lines, without the lock line::

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 61 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  frozen       6 of 6 items passed, 183 s
   PASS  parasitics   3 of 3 items passed, 196 s
   PASS  electrical   13 of 13 items passed, 197 s
   PASS  slack        42 of 42 items passed, 200 s
   PASS  corners      11 of 11 items passed, 200 s
   PASS  macros       7 of 7 items passed, 239 s
   PASS  equiv        6 of 6 items passed, 285 s
   PASS  crossings    7 of 7 items passed, 337 s
   PASS  lvs          7 of 7 items passed, 383 s
   PASS  exceptions   3 of 3 items passed, 592 s
   PASS  constrained  19 of 19 items passed, 592 s
   PASS  clocks       16 of 16 items passed, 592 s
   PASS  sdc          21 of 21 items passed, 593 s
   PASS  bench        16 of 16 items passed, 638 s
   PASS  coverage     3 of 3 items passed, 857 s
   PASS  rtl          6 of 6 items passed, 899 s
   PASS  power        4 of 4 items passed, 1341 s
   PASS  routing      5 of 5 items passed, 1493 s
   PASS  ir           2 of 2 items passed, 1581 s
   PASS  gatesim      24 of 24 items passed, 1622 s
   PASS  drc          3 of 3 items passed, 1641 s
   PASS  mutants      2 of 2 items passed, 1792 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vcat_sink_revb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Own checks (``make checks-revb``): 4 passed, 0 failed.

Not run here
------------

- The lock check is not applicable in a clone without the lock folder beside
  it. In the working tree it passed on both revisions (runs/final4.rst,
  runs/eco_revb.rst).
- ``make check-floorplan`` is not part of ``make signoff``. It passed on
  final-4 in the working tree and runs in CI.
- ``make model`` (outside CI) was not run in this clone.
- ``make handoff`` was not run in this clone. In the working tree it built
  both revisions' views from the same layouts, and their LEF and pin order
  compared equal.
- The bench's twelve runs took 43 s of simulation in each revision's run,
  over the 40 s that the sign-off command notes and the 30 s asked.
