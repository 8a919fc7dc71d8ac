Layouts for row RF10: runs final-11 and twelve-9
================================================

The mend of row RF10 of the design review changed the alignment unit of
both sizes, so both sizes were synthesized, placed, clocked, routed and
streamed to GDS again on the kept outlines, pins, pin order, SRAM slots and
bumps, and revision B of each was rebuilt as a metal-only ECO on the
spares by the same ``make eco`` scripts. Revision B's patch does not touch
the alignment unit and applies unchanged. No ECO script, patch or metal
change of an earlier layout is left unused.

The directed case far_leader_alone in test=latency failed on the RTL
before the mend at both sizes and in both revisions (slot 1 still OK and
the four FAIL 1,000 cycles after their confirming records). It holds each
record of the four until slot 1 has written 64 words of its next frame. In
a scratch copy with that phase as a plusarg, the RTL before the mend failed
from 4 to 144 words and passed at 0 and from 152 to 280 words, so the case
depends on where the read frame starts against slot 1 and on the length of
a round.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - figure
     - ``vcat_sink``
     - ``vcat_sink_twelve``
   * - cells (before the mend)
     - 54,431 (54,342)
     - 59,029 (59,220)
   * - registers
     - 17,216 (17,166)
     - 18,495 (18,442)
   * - synthesis' own estimate of the clock
     - met with 1 ps to spare
     - met with 1 ps to spare, latest path from ``u_align.lead_5`` to
       ``u_align.held``

Layout and revision B
---------------------

Each layout took about 7 minutes at the pinned eight threads, and a trial
of the same RTL in a scratch copy gave the same final DEF by MD5 at both
sizes.

.. list-table::
   :header-rows: 1

   * - figure
     - final-11
     - twelve-9
   * - own timing at global route / final, setup
     - +30.0 / +105.3 ps
     - +30.7 / +59.1 ps
   * - revision B: spares used, nets rerouted
     - 95 of 1,189, 270
     - 97 of 1,155, 279
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - ECO's own extraction after the ECO, setup / hold
     - +80.5 / +6.2 ps
     - +15.5 / +2.1 ps
   * - check-floorplan(-revb), swap-group spares within 20 um
     - pass, 352 of 352
     - pass, 352 of 352
   * - eco-layers
     - 13 mask layers, metal only
     - 13 mask layers, metal only
   * - greatest distance from a register to a spare group
     - 30.8 um
     - 31.1 um

Sign-off runs on these layouts
------------------------------

Whole runs of the sign-off command with ``--record``, one at a time, each
followed by the project's own checks on the same layout. ``vcat_sink`` and
``vcat_sink_revb`` took 109 and 121 minutes, ``vcat_sink_twelve``
111 minutes.

The first run of ``vcat_sink_twelve`` stopped after 58 minutes with no
verdict, since the disk filled while the DRC check wrote its windows
(``No space left on device``), and the run of ``vcat_sink_twelve_revb``
queued behind it failed in its first seconds for the same reason. Build
folders of earlier rounds were removed and ``vcat_sink_twelve`` was run
again from the start. ``vcat_sink_twelve_revb`` had its whole run on
twelve-9's ECO later, at commit 0b5d21d with the assertion bounds of
runs/assertions_1_5.rst, and passed.

.. list-table::
   :header-rows: 1

   * - figure
     - final-11
     - ECO on final-11
     - twelve-9
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 28 passed
   * - setup, func (SS / TT / FF)
     - +130.8 / +251.7 / +304.7 ps
     - +86.6 / +252.9 / +304.3 ps
     - +65.9 / +205.4 / +278.4 ps
   * - hold, func (SS / TT / FF)
     - +14.5 / +12.0 / +6.3 ps
     - +14.5 / +12.0 / +6.3 ps
     - +5.6 / +14.4 / +6.2 ps
   * - IR drop, power at TT on test=workload
     - 2.74%, 85.7 mW
     - 2.74%, 85.5 mW
     - 2.56%, 92.7 mW
   * - bench, coverage (lines / branches)
     - 16 of 16 (112.4 s), 99.7% / 99.7%
     - 16 of 16 (116.6 s), 99.7% / 99.5%
     - 16 of 16 (101.0 s), 99.7% / 99.7%
   * - mutants (all / control)
     - 28 of 30, 18 of 20 (survivors 27, 29, 93, 104)
     - 28 of 30, 18 of 20 (survivors 27, 29, 93, 105)
     - 27 of 30, 19 of 20 (survivors 15, 27, 29, 93)
   * - SRAM clock lead, least margin (FF / SS)
     - 8.5 / 10.4 ps
     - 8.5 / 10.4 ps
     - 6.3 / 9.3 ps
   * - own checks
     - checks 4 of 4 (reset4, scan 16 chains, slvt, clock at FF and SS),
       check-floorplan passes (352 of 352)
     - checks 4 of 4, check-floorplan-revb passes, eco-paths setup
       +85.8 / +343.2 / +470.3 ps and hold +38.5 / +23.5 / +13.3 ps on 36
       changed endpoints, 95 spares used, 13 mask layers
     - checks 4 of 4 (scan 16 chains, 18,603 flops), check-floorplan passes (352 of 352)

In revision B's draw the inverted ``u_align.reference_taken`` is mutant
105; it is the same change as 104 of revision A's draw.

Also run on these layouts and the mended RTL, outside the sign-off runs:
``make fourstate-join`` (6 of 6 runs at each size), ``make equiv-place``
(equivalent at both sizes) and ``make handoff-level`` at both sizes (both revisions' views, after the
sign-off runs).

Survivor 27 (``u_align.anchor_folded[10]`` stuck at 1 in the reach
compare) changes the window only for a member about 1,020 to 1,220 words
behind an anchor, which no case sets up. Survivor 104
(``u_align.reference_taken`` inverted) is new in this draw, since the
window search no longer reads the reference. Neither has a case yet.

A release run has not been made on these layouts.
