RS-Ack toggled twice for one packet period
==========================================

The first release run of 1.2 (commit da5d97c, *Release 1.2*) signed off
three configurations and failed the gate simulation of the twelve-member
revision B: test=resets from random start 2 (``+verilator+rand+reset+2
+verilator+seed+2``) failed on the synthesized and the final netlist, and
the RTL bench of that configuration failed from the same start.

.. code-block:: text

   251963500 stat_rs_ack toggle 1 in read frame -1, 1 expected so far
   257152500 stat_rs_ack toggle 2 in read frame -1, 1 expected so far
   ERROR 257152500: stat_rs_ack toggled 2 times for 1 accepted changes

What the probes showed
----------------------

Probes in a scratch copy of the bench and the RTL (not committed) printed
every packet close of the LCAS unit. From that start, member 11 ran 176
frames (eleven packet periods) ahead of the others, and it was disabled.
Members 2 and 0 changed their packets in one period; member 2's close at
252.0 us toggled RS-Ack. Member 11's complete, CRC-good close of MFI 208
came at 252.7 us, and member 0's close of MFI 32 at 257.2 us toggled RS-Ack
again. The reference model expected one toggle.

Two faults met there:

- The bench. payload_window lists one lag for each slot, and the list had
  eleven entries. At twelve members slot 11 read past its end and took its
  lag from the random start. From the other starts its lag happened to be
  harmless.
- The design. The LCAS unit forgot the period that had toggled RS-Ack at any
  packet close with another MFI, so that the period 256 frames later would
  not be taken for it. A member far from the group, disabled as here or held
  out beyond the delay limit, closes its packets between the group's, and a
  second change in the same period then toggles RS-Ack again. The source
  sees two toggles as none. The interface specification says one toggle per
  packet period, and a disabled member's beats may be sent.

The failing case first
----------------------

Commit b4ede12 gave slot 11 a lag of its own (23 words, level with slots 7
to 10) and added a directed case to test=lcas_ack, far_close_between:
members 0 and 1 change their packets in one period, 60 words apart, while
disabled member 2 sends IDLE packets 16 frames ahead and 30 words behind
member 0, with every record at the middle of its frame, so that member 2's
close of another period falls between the two closes. On the RTL of that
commit, at eleven members, revision A (a local simulator build of the bench,
``+test=lcas_ack``):

.. code-block:: text

   1047648500 stat_rs_ack toggle 2 in read frame 47, 2 expected so far
   1048969500 stat_rs_ack toggle 3 in read frame 47, 2 expected so far
   ERROR 1048969500: stat_rs_ack toggled 3 times for 2 accepted changes
   ERROR 1059645500: stat_rs_ack toggled 3 times, expected 2
   ERROR 1085626500: stat_rs_ack toggled 2 times in the period of a joint change, with the far member's close between, expected 1
   BENCH FAIL lcas_ack: 3 errors

The fix
-------

Commit a829649 keeps the toggled period for 2^21 core cycles (2.1 ms) and
then forgets it; a close of another period no longer ends it. The closes of
one period by the members within the delay limit come within 480 beats of
each other, and 256 frames of any member take at least 256 x 952 x MEMBERS
cycles (2.7 ms at 11 members, 2.9 ms at 12), since the deframer sends a
member at most one beat every MEMBERS cycles on average. The interface
specification states the rule in its section Membership and the lane map,
the specification in its rules from model checking (section LCAS sink), and
*Cromarty-VCAT design review* has it as row RR1. The counter adds 21
registers to the LCAS unit: 52,934 cells after synthesis at eleven members,
against 52,782 before.

With the fix, the same local build passed all twelve runs at eleven members
in revision A, test=lcas_ack included (``BENCH PASS`` each, 2 to 18 s a
run). The scratch copy of release 1.2's twelve-member revision B bench,
with slot 11's lag still read past the list, passed test=resets from random
start 2 on the fixed RTL of that configuration:

.. code-block:: text

   251963500 stat_rs_ack toggle 1 in read frame -1, 1 expected so far
   1385344500 stat_rs_ack toggle 1 in read frame -1, 1 expected so far
   1409554500 stat_rs_ack toggle 2 in read frame -1, 2 expected so far
   BENCH PASS

So the design fix alone cures the release run's failure, and the bench fix
removes the stimulus that depended on the start. The release run of the
fixed RTL (*Release 1.2*) repeats the bench, the gate simulation (random
start 2 included) and the mutants of all four configurations.

Open
----

- No run reaches the end of the 2.1 ms hold: the longest bench run lasts
  1.5 ms, so a mutant that never forgets the period would survive the
  bench.
- A member whose frames lie near a multiple of 256 frames from the group's
  closes packets with the group's MFI, and its packet is counted into the
  group's period. An 8-bit MFI cannot tell them apart.
