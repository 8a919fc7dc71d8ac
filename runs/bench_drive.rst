Gate simulation of test=late_sideband
=====================================

Gate simulation failed test=late_sideband on the synthesized and the final
netlist of final-2, from every start, while the run passed on the RTL. The
mutant check could not draw, because the same run failed on the RTL as the
mutant tool flattens it::

   ERROR 240962500 model: frame 33 word 3134 byte 0: got 91, expected eb from member 2 (sequence 6, byte 4558 of its frame)
   ERROR 240963500 model: frame 33 word 3135 byte 0: got eb, expected b9 from member 9 (sequence 0, byte 4560 of its frame)
   BENCH FAIL late_sideband: 38 errors

Cause
-----

The final-2 record blamed the clock gates of the output FIFO. We tested
that first: a copy of vcat_egress with plain enabled registers in place of
the gated entries, flattened the same way, failed with the same 38 errors.
The clock gates were therefore not the cause.

We then printed the dout ports and the FIFO pointers at every rising edge
on the RTL and on the flattened design, with the same seed. The two agree
up to the last cycle of the first back-pressure phase:

.. list-table::
   :header-rows: 1

   * - edge (ps)
     - dout_valid, dout_ready
     - RTL: read index, word taken
     - flattened: read index, word taken
   * - 240960500
     - 1, 0
     - 6, 0
     - 6, 0
   * - 240961500
     - 1, 1
     - 6, 0
     - 6, 0
   * - 240962500
     - 1, 1
     - 7, 1
     - 6, 0

At 240961500 dout_ready had been high for a whole cycle and the bench
counted the word as taken, but the flattened design did not take it. The
test sequence had raised dout_ready itself, with a non-blocking assignment
from its own process, when the phase ended. The simulator did not
re-evaluate the flattened design's logic behind dout_ready after that
update, so the design saw the old level for one more cycle, and the stream
stayed one word behind the scoreboard from then on. The RTL reads
dout_ready inside the clocked process of vcat_egress and was not affected.

Fix
---

The test sequence now sets a level (``ready_level``) and the bench's
clocked process is the only driver of dout_ready. The deframer and
sideband inputs were already driven from that process. The RTL is
unchanged, so the netlists and the layout of final-2 stand.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - bench, 12 runs in the simulator of the sign-off command
     - pass
     - pass, 127.97 Gb/s, 30.9 s of simulation
   * - gate simulation, synthesized and final-2 netlists
     - 2 of 24 items fail (late_sideband)
     - 24 of 24 pass
   * - mutants
     - not drawn
     - 24 of 30 over all modules (bar 26), 14 of 20 in control logic (bar 14)
   * - test=late_sideband in the four-state simulator (RTL)
     - not run
     - BENCH PASS

The gate simulation and mutant figures come from
``signoff run signoff/vcat_sink.toml --only gatesim`` and ``--only mutants``
on commit a63fe10 with the final-2 layout. The gate simulation check then
failed only on the two pending rows that no longer had a failure under
them, and those rows were removed.

Not done here: the APB master still drives its signals from the test
sequence's process. Gate simulation passes with it on both netlists, but
the same hazard applies in principle.
