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

Only ``vcat_sink`` on final-11 got a whole run of the sign-off command
with ``--record`` in this round (109 minutes), followed by the project's
own checks. runs/signoff.csv therefore holds final-11's figures for
``vcat_sink`` and those of final-10, twelve-8 and their ECOs for the other
three configurations. The benches of all four configurations passed 16 of
16 on the mended RTL in sign-off bench items, and ``make known-faults``
passed at both sizes.

.. list-table::
   :header-rows: 1

   * - figure
     - final-10 (before)
     - final-11
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - setup, func (SS / TT / FF)
     - +91.6 / +228.2 / +287.8 ps
     - +130.8 / +251.7 / +304.7 ps
   * - hold, func (SS / TT / FF)
     - +17.3 / +15.6 / +8.8 ps
     - +14.5 / +12.0 / +6.3 ps
   * - IR drop, power at TT on test=workload
     - 2.78%, 85.7 mW
     - 2.74%, 85.7 mW
   * - bench, coverage (lines / branches)
     - 16 of 16 (121.9 s), 99.7% / 99.7%
     - 16 of 16 (112.4 s), 99.7% / 99.7%
   * - mutants (all / control)
     - 29 of 30, 19 of 20
     - 28 of 30, 18 of 20 (survivors 27, 29, 93, 104)
   * - own checks
     - checks 4 of 4, check-floorplan passes
     - checks 4 of 4 (reset4, scan 16 chains, slvt, clock at FF and SS),
       check-floorplan passes (352 of 352)

Survivor 27 (``u_align.anchor_folded[10]`` stuck at 1 in the reach
compare) changes the window only for a member about 1,020 to 1,220 words
behind an anchor, which no case sets up. Survivor 104
(``u_align.reference_taken`` inverted) is new in this draw, since the
window search no longer reads the reference. Neither has a case yet.

Not run on these layouts: whole sign-off of ``vcat_sink_revb``,
``vcat_sink_twelve`` and ``vcat_sink_twelve_revb``, the hand-off views,
``make fourstate-join``, ``make equiv-place`` and eco-paths.
