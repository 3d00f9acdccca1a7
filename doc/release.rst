Umpqua-OFE release 1.0
======================

Release 1.0 of ``ofe_top`` is the flat ASAP7 block of commit e525c01, with the RTL frozen at commit
5d93680 and the layout route-l7. The closing run signoff-l8, ``make signoff`` from a clean checkout of that
commit, rebuilt every stage from the RTL to the GDS and the hand-off views and ended SIGNOFF PASS with the
record check, and every project check in it passed. The release run signoff-rel1, ``signoff run`` with
``--release`` on the same build, ended SIGNOFF PASS with 29 checks passed, and its release bars found
nothing open. Both runs are recorded in ``runs/signoff.rst`` as they ended.

Closed
------

- Every target of the requirements and of the implementation plan, with the figures of the README's
  targets table: setup at SS +4.7 ps, hold +21.1 ps at SS and +5.7 ps at FF, clk_core skew 63.2 ps at a
  mean insertion of 337.8 ps, hold buffers 1.66% of standard-cell area, static drop 1.25%, SLVT 6.10%.
- Synthesis applies every constraint line, and CI fails if it does not.
- Placement at SS reads -28.8 ps before any repair after the tree (place-l7).
- The clock gates' branches are built by the tree stage within the skew limit.
- The scan chains keep to one clock each, and the fourteen clk_core chains are within 0.1% of each other.
- The two control mutants that sign-off's check leaves alive are proved equivalent in ``make formal``.
- The testbench races triggers against releases, guard ends and enable writes in random traffic, and the
  FIFO test applies each reset in each cycle of a crossing.
- The hand-off views are built by ``make views`` and each is read once by the tool that integration uses.

Open
----

Nothing stands in ``signoff/pending``. These remain, none of them a target:

- Sign-off's mutant check still counts mutants 95 and 106 of the fire unit as survivors (18 of 20 control
  mutants caught, within the bar), because its prover does not decide them. ``make formal`` proves both
  equivalent.
- Setup at SS has 4.7 ps to spare on the verdict path (``vd_mask`` into the scoreboard state). Its input
  budget counts from the registers' clock arrival, and the clk_core mean came out at 337.8 ps routed, 12.8 ps
  above the 325 ps that the root pads aim at with placement estimates.
- The testbench keeps four known limits, listed in the implementation plan, section Verification: the FIFO
  write is not visible at the ports, ``DROP_COUNT`` is a range for a trigger that meets the release of a
  clk_core reset, random traffic leaves a session alone while its last acceptance is not yet told, and a
  guard time that meets two ``GUARD_TIME`` writes is not timed. No run reaches the scoreboard's branches for
  an abandonment at the clk_tx reset edge in QUEUED or WAITING, or EXPIRED with release and guard end at
  one edge; coverage is 97.5% of lines and 95.7% of branches.
- The SRAM macros have typical views only, so power, static drop and the timing at the SRAM clock pins are
  estimates.
- Of the hand-off views, the GDS is not compared with the power-aware netlist by the project's own reads
  (sign-off's LVS compares it with the database), the timing models are not compared with flat timing of
  the netlist, the model writer leaves out the ``-through`` and ``-to`` exceptions, which bind only internal
  paths, and scan capture has no constraint set of its own.
