Release 1.0.1: the open test items of release 1.0
==================================================

Release 1.0.1 is commit bafd03c. It changes the testbench, revision B's
bench patch, the four-state late-join runs, the pending list and the
documents. rtl/, constraints/, flow/ and the layout are those of release 1.0.

We cloned it into an empty folder, with build/ a plain folder and the
locked files beside the clone where the lock check looks for them, and
ran::

   make release

It ended with exit 0 in 59 minutes 11 seconds. The lock check was judged
and passed in both runs. The rebuilt DEFs equal release 1.0's by checksum:
0eaebb7c for revision A (final-4) and a6b34a59 for revision B.

Revision A
----------

``SIGNOFF PASS vcat_sink: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``. Against release 1.0 the lock check now passes
(2 of 2 items) instead of N/A. The lines that moved::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 544 s
   PASS  bench        16 of 16 items passed, 553 s
   PASS  gatesim      24 of 24 items passed, 1383 s
   PASS  mutants      2 of 2 items passed, 1543 s
   PASS  record       16 of 16 items passed, 0 s

Own checks: 4 passed, 0 failed. check-clock on this run's parasitics gave
a least margin of 5.5 ps at FF (member 10, 65.5 ps) and 6.0 ps at SS
(member 4, 144.0 ps).

Revision B
----------

``SIGNOFF PASS vcat_sink_revb: 30 passed; not applicable: antenna, rebuilt,
levels, faults``, with frozen 6 of 6, goals 4 of 4 and record 17 of 17.
Own checks: 4 passed, 0 failed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - revision A, 1.0
     - revision A, 1.0.1
     - revision B, 1.0
     - revision B, 1.0.1
   * - mutants, all modules
     - 27 of 30
     - 28 of 30
     - 26 of 30
     - 28 of 30
   * - mutants, control logic
     - 17 of 20
     - 18 of 20
     - 17 of 20
     - 18 of 20
   * - lines / branches
     - 99.4% / 99.4%
     - 99.4% / 99.4%
     - 99.3% / 99.4%
     - 99.8% / 99.8%
   * - bench simulation (rtl_simulation_s)
     - 40.5 s
     - 34.7 s
     - 38.3 s
     - 39.0 s
   * - setup at SS, hold at FF
     - +99.1 / +4.9 ps
     - +99.1 / +4.9 ps
     - +98.3 / +4.8 ps
     - +98.3 / +4.8 ps

The new cases added 1% of simulated time to revision A's runs and 2% to
revision B's (runs/mutant_tests.rst). The wall figures depend on the load:
both releases ran with other jobs on the machine, and revision A's 1.0.1
figure is lower than 1.0's although its runs simulate more time.

What stays open
---------------

- The four-state late-join runs fail on both revisions
  (runs/fourstate_join.rst): the frame-start records of the alignment unit
  have no reset. The fault is listed in signoff/pending, and rtl/ stays as
  released. ``make fourstate-join`` was not part of the release run.
- Survivors 21, 31, 94 and 96 are argued unreachable, not proved.
- The bench's simulation time is under the 40 s that the design declares,
  not the 30 s asked.
- Two races of the alignment unit (design review, rows TW1 and TW2) were
  found on the twelve-member runs and by a scratch probe at eleven members.
  No run of this release shows them.
- ``make eco-equiv`` ended INCONCLUSIVE on revision B's netlist when rerun on
  this tree; the sign-off command's equiv and rtl checks, which passed,
  prove the routed netlist against the synthesized one and that against
  revision B's RTL.
