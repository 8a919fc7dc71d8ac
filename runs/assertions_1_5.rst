Assertion bounds on final-11 and twelve-9
=========================================

Two RTL assertions fired on legal input after row RF10's mend. Both are
checks only, so the mends leave the netlists and the layouts final-11 and
twelve-9 as they were, and the sign-off runs below are on those layouts.

anchor_level
------------

``anchor_level`` in ``vcat_align`` bounded the anchor's move between its
two samples by LEVEL, 6 words. The two samples lie a scan of MEMBERS + 1
cycles apart, and a member that gets a beat in each of those cycles can
complete (MEMBERS + 2) / 2 words, 6 at eleven members and 7 at twelve. At
twelve members the assertion stopped runs in which the anchor caught up
with beats in consecutive cycles, which the payload bus allows. The check
now takes that bound. LEVEL, which sets how far ahead another member may
lie and still count as level, is unchanged, since another member's sample
lies at most MEMBERS cycles from the anchor's.

The case anchor_catches_up in test=delay_join slows member 8 of four IDLE
members to a beat every 120 cycles and lets it catch up in two runs of
beats in consecutive cycles, each spanning both of its samples in the scan
pair in which it anchors the window. It checks that no member is held out,
that DELAY stays clear and that the member registers show the four kept.
The run offsets against the free-running scan were found with probes
outside the tree and have 12 cycles of margin either way.

release_early_in_frame
----------------------

``release_early_in_frame`` in ``vcat_sink`` restarted its change age only
when the candidates changed. The window search also starts a new round
when the counted set or the payload flag changes, as on the first payload
CTRL after an IDLE group, and the check stopped a run on a release 368
cycles after such a change with no active member, within the 400 cycles
that the interface allows. ``vcat_align`` now brings ``window_basis`` out,
and the change age restarts on a change of it as well.

The case payload_after_idle_group in test=delay_join aligns three IDLE
members with two members 300 words behind them held out, then lets the
late two send FIXED packets. It checks that the first payload CTRL
releases the late two in the middle of a read frame, that the early three
are held out and that the late two form the group at the next boundary.

Cases before and after the mends
--------------------------------

Each case was run alone (``+case=``) in the four-state simulator and in
Verilator, on the RTL before the mends (commit b273110) and after them, in
all four configurations:

.. list-table::
   :header-rows: 1

   * - case
     - before the mends
     - after the mends
   * - anchor_catches_up
     - ``u_align.anchor_level`` fails at 14,300,500 ps at twelve members in
       revision A and revision B; passes at eleven members, where no legal
       input can fail the former bound
     - passes in all four configurations
   * - payload_after_idle_group
     - ``g_release_check[1].release_early_in_frame`` and
       ``g_release_check[7]`` fail in all four configurations (exit 1)
     - passes in all four configurations; slots 1 and 7 show OK 304 and
       310 cycles after the first FIXED packet at eleven members, 355 and
       361 at twelve

At commit 0b5d21d both cases run in test=delay_join of the sign-off bench.
The bench item passes 16 of 16 in all four configurations: in the whole
run of ``vcat_sink_twelve_revb`` and in runs with ``--only
lock,design,bench`` of the other three (simulation 109.6 s at eleven
members, 101.5 s for revision B, 133.4 s at twelve, on a loaded machine).
In every configuration the anchor ended 2 or 6 words behind its place and
the four lay at most 46 words apart.

Netlists and layouts
--------------------

Synthesis of the mended RTL gives the netlists of the earlier RTL by MD5
at both sizes, for revision A and for revision B's RTL; the new flops and
the new port have no load outside the checks. The layouts were rebuilt
from the committed files in an empty build folder, on eight pinned
threads, and the ECO logs give the figures of final-11 and twelve-9 (270
and 279 nets rerouted, own extraction +80.5 / +6.2 ps and +15.5 / +2.1 ps
setup / hold).

.. list-table::
   :header-rows: 1

   * - file
     - MD5
   * - final-11, 6_final.def
     - 099180d92b415ec40c50b29d6411a45d
   * - ECO on final-11, 6_final.def
     - 4dc6253761b5a0bf8ea7485338aa2bf5
   * - twelve-9, 6_final.def
     - 7a04106f28b821cf44f7e762f9e4441c
   * - ECO on twelve-9, 6_final.def
     - 5b306fe2a5ee82b02a5d47697c5a49b3

A second ``make final eco`` after the RTL change redid synthesis and, at
eleven members, revision B's ECO, since the ECO's patch follows the
netlist's date; the DEFs and GDS files came out equal by MD5.

Sign-off runs
-------------

The first run of ``vcat_sink_twelve_revb``, at commit a469571 (before the
two cases), was stopped after 65 minutes: its coverage item had failed on
the 60-minute time-out of the simulator build (``make had not finished
after 60 minutes``) while four other builds of the testbench ran beside
it, two of them bench runs of the new cases. The testbench now compiles
to one C++ file of 28 MB (34 MB with coverage), and each build takes
about an hour on this machine. The sign-off configurations set
``patience = 2``, which doubles every tool's time-out and changes no check
or limit.

``signoff run signoff/vcat_sink_twelve_revb.toml --record`` at commit
0b5d21d, on twelve-9's ECO, ended in SIGNOFF PASS after 154 minutes, with
bench runs of the other three configurations and of the cases beside it
for most of that time. Its check lines::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 53 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  placement    4 of 4 items passed, 80 s
   PASS  grid         7 of 7 items passed, 144 s
   PASS  design       14 of 14 items passed, 176 s
   PASS  frozen       7 of 7 items passed, 257 s
   PASS  electrical   13 of 13 items passed, 289 s
   PASS  parasitics   3 of 3 items passed, 292 s
   PASS  slack        42 of 42 items passed, 299 s
   PASS  corners      11 of 11 items passed, 300 s
   PASS  crossings    7 of 7 items passed, 344 s
   PASS  lvs          7 of 7 items passed, 494 s
   PASS  macros       7 of 7 items passed, 4038 s
   PASS  exceptions   3 of 3 items passed, 4432 s
   PASS  constrained  19 of 19 items passed, 4433 s
   PASS  clocks       16 of 16 items passed, 4433 s
   PASS  sdc          21 of 21 items passed, 4434 s
   PASS  bench        16 of 16 items passed, 4447 s
   PASS  equiv        6 of 6 items passed, 4510 s
   PASS  rtl          6 of 6 items passed, 5009 s
   PASS  coverage     3 of 3 items passed, 5306 s
   PASS  routing      5 of 5 items passed, 5780 s
   PASS  drc          3 of 3 items passed, 6585 s
   PASS  mutants      2 of 2 items passed, 7035 s
   PASS  power        4 of 4 items passed, 8769 s
   PASS  ir           2 of 2 items passed, 9031 s
   PASS  gatesim      24 of 24 items passed, 9256 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vcat_sink_twelve_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks on the same layout followed: ``make checks-revb``
(reset4, scan with 16 chains and 18,603 flops, slvt, clock at FF and SS),
``make check-floorplan-revb`` (0 failed, 352 of 352 swap-group spares
within 20 um), ``make eco-paths`` on the run's parasitics, ``make
spares-report`` and ``make eco-layers`` (13 mask layers, metal only). All
passed.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO on twelve-8 (runs/layout_1_4.rst)
     - ECO on twelve-9, commit 0b5d21d
   * - setup, func (SS / TT / FF)
     - +71.0 / +203.3 / +274.1 ps
     - +43.7 / +205.6 / +277.6 ps
   * - hold, func (SS / TT / FF)
     - +7.5 / +10.2 / +6.7 ps
     - +5.6 / +14.4 / +6.2 ps
   * - IR drop, power at TT on test=workload
     - 2.58%, 92.8 mW
     - 2.56%, 92.6 mW
   * - bench, coverage (lines / branches)
     - 16 of 16, 99.7% / 99.0%
     - 16 of 16 (133.9 s), 99.7% / 99.2%
   * - mutants (all / control)
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20 (survivors 15, 27, 29, 93)
   * - SRAM clock lead, least margin (FF / SS)
     - 8.6 ps at FF
     - 6.3 ps (member 0) / 9.3 ps (member 2)
   * - spares used, nets rerouted (ECO log)
     - 98, 275
     - 97 (10 flops, 87 gates), 279
   * - eco-paths, changed endpoints, setup (SS / TT / FF)
     - +104.8 / +353.0 / +489.0 ps
     - 38 endpoints, +29.7 / +327.5 / +484.0 ps
   * - eco-paths, hold (SS / TT / FF)
     - +58.2 / +39.3 / +26.3 ps
     - +58.4 / +36.7 / +20.8 ps
   * - DRC, LVS, gate-level simulation
     - 0, 7 of 7, 24 of 24
     - 0, 7 of 7, 24 of 24

The least setup slack at SS, +43.7 ps, lies on a path that revision B's
ECO changed; eco-paths, which times the changed endpoints with the
project's own setup, gives +29.7 ps there, the more pessimistic of the
two.

Also run on the RTL of 0b5d21d: ``make known-faults`` (2 cases within
their bounds at each size), ``make fourstate-join`` (6 runs at each size),
``make model`` (revision B's swap model in 317 s) and ``make
handoff-level`` at both sizes. ``make model`` needs Debian's ``rumur``,
which this machine lacked until it was installed for the run.

Not run at 0b5d21d: whole sign-off runs of ``vcat_sink``,
``vcat_sink_revb`` and ``vcat_sink_twelve`` (each has only its sign-off
bench item there), a release run and ``make ci``. So the four
configurations are not signed off at one commit.
A whole run of ``vcat_sink`` at commit 5cb205f, whose sign-off inputs are
those of 0b5d21d, was started with ``-j 12`` and stopped after 46 minutes
with no verdict (grid, equiv, lvs, electrical, slack and corners had
passed), since its remaining simulator builds could not end in the time
that was left. The option did not start more builds at once than the
default had.

