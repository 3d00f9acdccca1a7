Umpqua-OFE releases
===================

Release 1.1
-----------

Release 1.1 of ``ofe_top`` is release 1.0 with ECO 1, the software session kill: the write-only register
``SESSION_KILL`` (0x0018) and the move of a killed QUEUED or WAITING session to EXPIRED, as the interface
specification's section Session kill gives them. It is the block of commit 6853ca3. The committed RTL,
testbench, models and proofs are release 1.0's, and ECO 1 is the patches in ``eco/``, applied by make to a
copy, and a scripted stage on release 1.0's routed database that adds 592 cells on fill, moves no placed cell,
routes only the 1,081 nets that it changed or that the router needed, and holds every other wire, the clock
and ``vd_*`` nets included.

The closing run, ``make signoff`` from a clean checkout of that commit with an empty build folder, rebuilt
release 1.0 byte for byte and then ECO 1. It ended SIGNOFF PASS for ``ofe_top`` (signoff-r11a, 29 checks
passed) and for ``ofe_top_eco1`` with ``--record`` (signoff-e1, 29 checks passed), and every project check
passed on both but the comparisons of the timing models. Release 1.0's stood in ``signoff/pending``; release
1.1's failed on five arcs of the same cause, which that checkout did not yet list, so the target ended with
exit 1. The fifth arc was traced, its row added, and the check run again on the same build read it as open.
The release run signoff-rel11, ``signoff run`` with ``--release`` on the ECO configuration and the same build,
ended SIGNOFF PASS with 30 checks passed, its record check equal to signoff-e1's 19 figures. The runs are
recorded in ``runs/signoff.rst`` and ``runs/eco1.rst``.

Closed in release 1.1
~~~~~~~~~~~~~~~~~~~~~

- The kill, specified with the outcome of every event that meets it at one edge, the stop-everything
  sequence and its bound of 68 clk_tx edges (61 measured), and review findings E1 to E7.
- The testbench, reference model, Murphi models and proofs follow it on the patched copy: twelve runs in
  9.3 seconds, coverage 98.1% of lines and 96.4% of branches, mutants 30 of 30 and 18 of 20, the session state machine's proof with the kill as a free
  input, and the fire unit's invariants.
- The ECO's verdict path keeps its gates and wires: setup at SS is +5.2 ps after the ECO, every ``vd_*``
  endpoint's slack before and after is tabulated in ``runs/eco1.rst``, and sign-off's equivalence check
  proves the ECO's netlist against a synthesis of the patched RTL.
- The hand-off views are built for both releases, and the timing models are compared with flat timing of
  the routed netlist at SS and FF.
- The own checks' broken cases write reports of their own.

Open in release 1.1
~~~~~~~~~~~~~~~~~~~

- ``signoff/pending`` holds two tool rows, one for each release's timing models: the layout tool's model
  writer times one gate of the AXI4-Lite unit, whose two inputs carry one signal, 3.5 to 6.9 ps later than
  its own flat timing when shift mode holds ``scan_en`` at 1, so four setup arcs of release 1.0's shift
  model at SS are 6.5 to 6.9 ps pessimistic against the 5 ps bound (views-l7), and five of release 1.1's,
  6.7 to 7.1 ps. Every other arc of the models is within the bound.
- The timing models' delay arcs carry no OCV derate, so the chip derates them (integration notes).
- The ECO adds 592 SLVT cells, about ten a session on the held verdict and timer inputs, to reach the
  state logic across the block in time; setup at SS keeps +5.2 ps.
- Release 1.0's open items below still hold, but for the comparison of the timing models, now made.

Release 1.0
-----------

Release 1.0 of ``ofe_top`` is the flat ASAP7 block of commit e525c01, with the RTL frozen at commit
5d93680 and the layout route-l7. The closing run signoff-l8, ``make signoff`` from a clean checkout of that
commit, rebuilt every stage from the RTL to the GDS and the hand-off views and ended SIGNOFF PASS with the
record check, and every project check in it passed. The release run signoff-rel1, ``signoff run`` with
``--release`` on the same build, ended SIGNOFF PASS with 29 checks passed, and its release bars found
nothing open. Both runs are recorded in ``runs/signoff.rst`` as they ended.

Closed in release 1.0
~~~~~~~~~~~~~~~~~~~~~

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

Open in release 1.0
~~~~~~~~~~~~~~~~~~~

At release 1.0 nothing stood in ``signoff/pending``. These remained, none of them a target:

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
