Umpqua-OFE releases
===================

Release 2.4
-----------

Release 2.4 of ``ofe_top`` mends two faults of release 2.3 in a new layout (route-v9) with release 2.1's
floorplan, scan architecture and spare-cell fabric. A clk_core reset between the three writes of a commit
record left it part new and part old, and at ``EGRESS_FIFO_DEPTH`` 7 or 8 the last port of a session bank
could send the template's TCP checksum unchanged. The session bank now finishes a record that it has begun
and writes none that it has not, and the crossbar reads the zero flags with their addends. It is signed off
at 1100 MHz (``ofe_top_r24_g1100``) and at 1062.5 MHz (``ofe_top_r24_g1062``) on the same netlists, DEF and
GDS, and it replaces release 2.3 as the product layout. The implementation plan's section Release 2.4
derives the change, and ``runs/release24.rst`` records the runs. Its targets are in the README.

The closing run, ``make signoff`` with ``--record`` from a clean checkout of commit ceec817 with an empty
build folder, ended SIGNOFF PASS for both configurations on layout route-v9 (signoff-x1100 and signoff-x1062,
27 checks passed each), and every own check of a target passed. No release run (``signoff run --release``)
was made for release 2.4.

Closed in release 2.4
~~~~~~~~~~~~~~~~~~~~~

- Whole commit records across a clk_core reset (T5), in the RTL, the interface specification and the plan.
- The TCP checksum at every FIFO depth; the bench runs at depths 7 and 8, and in two states at depth 8.
- The bench's ``core_reset`` and ``latency`` runs extend to both faults, and fail on release 2.3's RTL.
- Release 2.3's layout rules leave the build, and run at commit 536fe7e.
- The skew schedule at every corner: the divider gate's clock at -168.0 ps at SS and -113.1 ps at FF (plan
  -170 and -102), set by a clock ECO on the routed database.

Open in release 2.4
~~~~~~~~~~~~~~~~~~~

- 114 hold buffers on ``vd_*`` paths within 30 ps of the worst ``vd_*`` setup slack, against none in the
  plan.
- Two arcs of the timing models, 5.37 and 5.43 ps pessimistic at both grades, from the layout tool's model
  writer (traced to two gates whose inputs carry one port through two branches).
- Typical-only SRAM views and the testbench's known limits, as in release 2.3.

Release 2.3
-----------

Release 2.3 of ``ofe_top`` mends two faults of release 2.2 in a new layout (route-v3) with release 2.1's
floorplan, scan architecture and spare-cell fabric. An AXI4-Lite access to a template bank waited for as long
as its port kept reading the bank, and a reset that fell near a clock edge could leave an egress FIFO's write
pointer, ``SEQ``, ``IPID``, a descriptor or the template staging register part old and part new. Each port
now reads its bank once for each beat and holds the pending beat while an access takes the macro, and no
register that a reset keeps sees that reset in its enable. It is signed off at 1100 MHz
(``ofe_top_r23_g1100``) and at 1062.5 MHz (``ofe_top_r23_g1062``) on the same netlists, DEF and GDS, and it
replaces release 2.2 as the product layout. The implementation plan's section Release 2.3 derives the
change, the design review gives findings T1 to T5, and ``runs/release23.rst`` records the runs.

The closing run, ``make signoff`` with ``--record`` from a clean checkout of commit 37f0831 with an empty
build folder, built route-v3 and ended SIGNOFF PASS for ``ofe_top_r23_g1100`` (signoff-v1100, 28 checks
passed) and for ``ofe_top_r23_g1062`` (signoff-v1062, 28 checks passed), each writing its figures to
``runs/signoff.csv``. Every project check on the build passed but the comparisons of the timing models,
which ``signoff/pending`` lists as tool rows, and the proofs, whose miter lacked the scoreboard's new
register in that run and passed on a clean checkout of commit 519ba08, which adds it. No release run
(``signoff run --release``) was made for release 2.3. The runs are recorded in ``runs/signoff.rst`` and
``runs/release23.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1100 MHz (signoff-v1100)
     - 1062.5 MHz (signoff-v1062)
   * - Setup at SS, functional mode
     - +10.3 ps
     - +20.6 ps
   * - Hold at SS and FF
     - +22.9 ps, +7.0 ps
     - +22.9 ps, +7.0 ps
   * - Power and leakage at TT
     - 90.97 mW, 1.462 mW
     - 88.00 mW, 1.461 mW
   * - Static drop on VDD
     - 1.35%
     - 1.31%
   * - Template access, worst from handshake to response
     - 14 clk_core cycles at depth 4 (bound 16)
     - the same runs

Closed in release 2.3
~~~~~~~~~~~~~~~~~~~~~

- The bound on a template access and the rule for registers that a reset keeps, in the interface
  specification; the plan's section on release 2.3; review findings T1 to T4.
- The RTL patch in its own folder, applied on top of ECO 2's: the fire unit's bank request for new beats
  alone, the bank wrapper's hold register, and enables that see no asynchronously asserted reset at the
  FIFO write pointers, ``SEQ``, ``IPID``, the descriptors, the staging register and the held access; the
  advance of ``SEQ`` and ``IPID`` takes the clk_core reset through a register of its own clock. The proof
  of the advance follows the mend.
- The bench patch, whose ``axil`` run times template accesses in five cases and whose ``core_reset`` run cuts
  a frame on each port, and the FIFO reset case with one pointer register late. The access checks and the
  FIFO reset case fail on release 2.2 and pass on release 2.3, and the mutant of the new logic that sign-off
  drew without them is caught. The FIFO test of release 1.0 follows the FIFO's write at the first edge of a
  clk_core reset.
- ECO 1's and ECO 2's layout rules leave the build, and run at commit 13ce53f.

Open in release 2.3
~~~~~~~~~~~~~~~~~~~

- 18 hold buffers on ``vd_*`` paths within 30 ps of the worst ``vd_*`` setup slack (16 in releases 2.1 and
  2.2), against none in the plan.
- Four arcs of the timing models, 5.37 to 6.68 ps pessimistic at both grades, from the layout
  tool's model writer.
- Wrong TCP checksums in beat 6 on the last port of a session bank at ``EGRESS_FIFO_DEPTH`` 7 and 8, found in
  release 2.2 and 2.3 alike; the release is built at depth 4. Mended in release 2.4.
- A commit record cut by a clk_core reset (T5), stated in the interface specification. Mended in release 2.4.
- Typical-only SRAM views and the testbench's known limits, as in release 2.2.

Targets of release 2.3
~~~~~~~~~~~~~~~~~~~~~~

The sign-off figures come from the closing run of release 2.3, ``make signoff`` from a clean checkout of
commit 37f0831, whose sign-off runs signoff-v1100 and signoff-v1062 read the one build of layout route-v3; the
other figures come from the project's own checks in the same run (checks-v3). Every run is in ``runs/``.

.. csv-table::
   :header: Target, Limit, 1100 MHz, 1062.5 MHz

   "Template bank access", "waits a few cycles at most for the frame reads", "at most 14 clk_core cycles from handshake to response at depth 4 in every case of the axil run, against 8 at an idle bank (the axil run, checks-v3)", "measured at the fast grade only"
   "Registers that a reset keeps", "never part old and part new", "FIFO reset case: 0 of 96 pointers torn at each depth from 4 to 8, both clocks (checks-v3)", the same
   "Setup at SS, every mode", 0 ps or more, "+10.3 ps (``vd_kill`` into the scoreboard state), +3.84 ns in shift (signoff-v1100)", "+20.6 ps on the same path, +3.84 ns in shift (signoff-v1062)"
   "Hold at SS and FF, both modes", 0 ps or more, "+22.9 ps at SS, +7.0 ps at FF (signoff-v1100)", "+22.9 ps at SS, +7.0 ps at FF (signoff-v1062)"
   "Port slack against the 325 ps reference", 0 ps or more, "+46.0 ps at worst (``vd_*`` setup at SS), hold +23.4 ps at FF (views of route-v3)", "+56.3 ps at worst (``vd_*`` setup at SS), hold +23.4 ps at FF"
   "Power at TT on the workload", none, "90.97 mW, leakage 1.462 mW (signoff-v1100)", "88.00 mW, leakage 1.461 mW (signoff-v1062)"
   "DRC and LVS", no marker beyond a stock block's, "0 DRC markers outside the stock rules, LVS clean", the same GDS
   "Static IR drop per rail", 3% at most, "1.35% on VDD, 1.22% on VSS at 90.97 mW (signoff-v1100)", "1.31% on VDD, 1.18% on VSS at 88.00 mW (signoff-v1062)"
   "Spare-cell fabric", "every cell within 20 um of a group, 12 um at the scoreboard and trigger register, per clock", "132 groups, 2,194 cells, 346 flip-flops, all unused; spare-cell check passes (checks-v3)", the same layout
   "Hold buffers on ``vd_*`` paths within 30 ps of the worst", none, "18, 12 of them where the arc's own branch had no other place (route-v3, open)", the same layout
   "Utilization at the floorplan", 54%, "55.0% (checks-v3)", the same
   "SLVT share of cells", 25% at most, "8.17%, 9.23% with the spares (checks-v3)", the same
   "Insertion delay outside scheduled offsets, SS", "300 to 350 ps, clk_core aimed at 325 ps", "clk_core mean 335.4 ps, clk_tx 314.8 ps, clk_cfg 328.3 ps (checks-v3)", the same
   "Skew per domain outside scheduled offsets", 80 ps at most, "clk_core 57.3 ps, clk_cfg 7.1 ps, clk_tx 15.2 ps at SS", the same
   "Skew schedule at every corner", within 25 ps of plan, "divider gate -182.7 ps (plan -170) at SS, -125.0 ps (plan -102) at FF; bank clocks -77.3 to -48.8 ps (plan -60) at SS, -55.7 to -30.4 ps (plan -36) at FF", the same
   "Hold buffers", under 8% of standard-cell area, "2.48% (2.44% with the spares)", the same
   "Testbench, coverage and mutants", "every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants", "every run passes on the RTL and both netlists; 98.2% and 96.7%; 28 of 30 and 18 of 20 (signoff-v1100)", "the same runs; 98.2% and 96.4%; 30 of 30 and 18 of 20 (signoff-v1062)"
   "Trigger capture to first FIFO write", 5 clk_core cycles at most, 4 (3.64 ns), 4 (3.76 ns)
   "Frame time at line rate", 16 clk_tx cycles, "16 in the workload and axil runs", 16
   "Cells after synthesis", "100,000 at most", "87,328 (synth-v3)", the same netlist

Outline, pins, macros, power grid, routing layers, scan architecture and the skew schedule's groups are
release 2.1's. The measured skew schedule of route-v3 goes with each grade's views.

Release 2.2
-----------

Release 2.2 of ``ofe_top`` is release 2.1 with ECO 2, by which a write with every ``axil_wstrb`` bit low (a
null write, which the chip's 64-to-32-bit width converter sends for the unused half of a host write) is
answered OKAY and has no effect. Release 2.1's base masks are made, so ECO 2 is a change to M1 to M7 and the
vias between them alone, on 14 spare cells of release 2.1's fabric (groups 029, 068 and 081), with no cell
added, removed, moved or resized. It is signed off at 1100 MHz (``ofe_top_r22_g1100``) and at 1062.5 MHz
(``ofe_top_r22_g1062``) on the same netlists, DEF and GDS, and it replaces release 2.1 as the product
layout. Its layout is eco2-r1. The implementation plan's section Release 2.2 derives the change, the design
review gives findings N1 to N6, and ``runs/eco2.rst`` records the runs, the failed trials too.

The closing run, ``make signoff`` with ``--record`` from a clean checkout of commit 69cf752 with an empty
build folder, rebuilt release 2.1 (its DEF and every GDS layer equal to the recorded release build), applied
ECO 2 and ended SIGNOFF PASS for ``ofe_top_r22_g1100`` (signoff-e1100, 29 checks passed) and for
``ofe_top_r22_g1062`` (signoff-e1062, 29 checks passed), each writing its figures to ``runs/signoff.csv``.
Every project check on the build passed but the comparisons of the timing models, which ``signoff/pending``
lists as tool rows. The release runs, ``signoff run`` with ``--release`` on each configuration and the same
build, ended SIGNOFF PASS with 30 checks passed, their record checks equal to the closing run's figures and
nothing open (signoff-rel22-g1100 and signoff-rel22-g1062). The runs are recorded in ``runs/signoff.rst``
and ``runs/eco2.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1100 MHz (signoff-e1100)
     - 1062.5 MHz (signoff-e1062)
   * - Cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 27
     - the same layout
   * - Setup at SS, functional mode
     - +26.2 ps
     - +36.5 ps
   * - Hold at SS and FF
     - +16.5 ps, +3.4 ps
     - +16.5 ps, +3.4 ps
   * - Power at TT, with and without the unused spares
     - 88.41 mW, 87.92 mW
     - 85.52 mW, 85.04 mW
   * - Leakage at TT, with and without the unused spares
     - 1.440 mW, 1.424 mW
     - 1.440 mW, 1.424 mW
   * - Static drop on VDD
     - 1.44%
     - 1.39%

Closed in release 2.2
~~~~~~~~~~~~~~~~~~~~~

- The null write in the interface specification (section AXI4-Lite), with its OKAY answer when a clk_core
  reset meets it; the plan's section on ECO 2; review findings N1 to N6.
- The RTL patch in its own folder, applied on top of ECO 1's: the strobes' OR in the write enables of the
  configuration and staging registers and in the sequencer's choice of the clk_core wait.
- The testbench patch: random non-zero strobes on ordinary writes, null writes to every register class in
  the AXI4-Lite run and in random traffic, and one at the first clk_cfg edge after ``core_rst_n`` falls. The
  patched bench passes its twelve runs (11.4 s) on release 2.2 and fails on release 2.1's RTL, and the one
  mutant of the new logic that sign-off drew was caught.
- The mapping by instance pins, with the five pins that move, applied by one script that first checks the
  strobe pins on the west edge. CI applies it to the placed database and proves the netlist equal to the
  patched copy's synthesis, and the script refuses a mapping that gives a net two drivers.
- The metal-only stage: a start check of the rebuilt release 2.1 against the checksums recorded from its
  release build (shown failing on a changed record), the route of the 27 touched nets alone with every other
  wire held, no antenna diode, and hold at FF met on the new arcs without a hold pad beyond the strobes'
  input buffers.
- The mask list: M1 to M7 and V1 to V6 change, no other layer.
- Power and leakage with and without the unused spares at both grades (below), and for release 2.1 from its
  closing run: 88.39 and 87.90 mW at 1100 MHz, 85.51 and 85.03 mW at 1062.5 MHz, leakage 1.440 and 1.424 mW.

Open in release 2.2
~~~~~~~~~~~~~~~~~~~

- Release 2.1's 16 hold buffers on ``vd_*`` paths within 30 ps of the worst ``vd_*`` setup slack, which a
  metal-only change cannot move.
- One shift-mode arc of the timing models, 10.80 ps pessimistic at both grades, from the layout tool's model
  writer, as in release 2.1.
- The patched bench's check of the answer to a null write at the first clk_cfg edge after ``core_rst_n``
  falls was seen failing on release 2.1's RTL only in a scratch run; in the project's failing run on that
  RTL, earlier checks fail first.
- Typical-only SRAM views and the testbench's known limits, as in release 2.1.

Targets of release 2.2
~~~~~~~~~~~~~~~~~~~~~~

The sign-off figures come from the closing run of release 2.2, ``make signoff`` at commit 69cf752, whose
sign-off runs signoff-e1100 and signoff-e1062 read the one build of layout eco2-r1; the other figures come
from the project's own checks in the same run (checks-e1). Every run is in ``runs/``.

.. csv-table::
   :header: Target, Limit, 1100 MHz, 1062.5 MHz

   "Metal-only change", "0 cells added, removed, moved or resized; no layer below M1 or above M7", "0, 0, 0, 0; 27 nets rerouted, the mapping's count; masks M1 to M7 and V1 to V6 (signoff-e1100)", the same GDS
   "Null write", "answered OKAY, no effect", "every register class, in the bench's runs on the RTL and both netlists (signoff-e1100)", "the same (signoff-e1062)"
   "Setup at SS, every mode", 0 ps or more, "+26.2 ps (``vd_valid`` into the scoreboard state), +3.73 ns in shift (signoff-e1100)", "+36.5 ps on the same path, +3.73 ns in shift (signoff-e1062)"
   "Hold at SS and FF, both modes", 0 ps or more, "+16.5 ps at SS, +3.4 ps at FF (signoff-e1100)", "+16.5 ps at SS, +3.4 ps at FF (signoff-e1062)"
   "Port slack against the 325 ps reference", 0 ps or more, "+61.2 ps at worst (``vd_*`` setup at SS), hold +18.1 ps at FF; strobes +459.4 and +79.4 ps (views of eco2-r1)", "+71.5 ps at worst (``vd_*`` setup at SS), hold +18.1 ps at FF"
   "Power at TT on the workload", "none; spares apart", "88.41 mW, 87.92 mW without the unused spares; leakage 1.440 and 1.424 mW (signoff-e1100)", "85.52 mW, 85.04 mW without the unused spares; leakage 1.440 and 1.424 mW (signoff-e1062)"
   "DRC and LVS", no marker beyond a stock block's, "0 DRC markers outside the stock rules, LVS clean", the same GDS
   "Static IR drop per rail", 3% at most, "1.44% on VDD at 88.41 mW (signoff-e1100)", "1.39% on VDD at 85.52 mW (signoff-e1062)"
   "Spare cells left", "a spare of each type within reach of every cell", "2,180 unused; 11 scoreboard cells lost their last NAND2, NOR2, buffer and hold buffer in reach (spare-cell check, checks-e1)", the same layout
   "Hold buffers on ``vd_*`` paths within 30 ps of the worst", none, "16, none on the worst verdict path (route-s1, open; a metal-only change cannot move them)", the same layout
   "Outline, pins, placement, clock trees, chains", release 2.1's, "unchanged (frozen check, signoff-e1100)", the same
   "Testbench, coverage and mutants", "every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants", "every run passes on the RTL and both netlists; 98.1% and 96.7%; 28 of 30 and 18 of 20 (signoff-e1100)", "the same runs; 98.1% and 96.4%; 30 of 30 and 17 of 20 (signoff-e1062)"
   "Trigger capture to first FIFO write", 5 clk_core cycles at most, 4 (3.64 ns), 4 (3.76 ns)

Release 2.1's other targets (outline, utilization, routing layers, SLVT share, clock insertion and skew, the
skew schedule, hold-buffer area, scan chains) hold unchanged in release 2.2, because the change moves no cell
and keeps the clock trees; the own checks on eco2-r1 give the same figures, but for clock means and skews that
the layout's own extraction of the spliced database reads up to 5.6 ps later (``runs/signoff.rst``).

Release 2.1
-----------

Release 2.1 of ``ofe_top`` is release 2.0's netlist in a new layout that carries a spare-cell fabric for
metal-only changes: 132 fixed groups of spare gates, hold buffers, ties and scan flip-flops on every clock in
reach (2,194 cells, 276.2 um2). It is signed off at 1100 MHz (``ofe_top_r21_g1100``, with the fast grade's
limits) and at 1062.5 MHz (``ofe_top_r21_g1062``, with the specification's limits) on the same netlists, DEF
and GDS, and it replaces release 2.0 as the product layout. Its sources, parameters, constraints and
synthesized netlist are release 2.0's (the netlist byte for byte), and so are the outline, pins, macros,
power grid, scan architecture and skew schedule. Its layout is route-s1. The implementation plan's section
Release 2.1 derives the fabric, and ``runs/release21.rst`` records the runs.

The closing run, ``make signoff`` with ``--record`` from a clean checkout of commit 42edf48 with an empty
build folder, rebuilt route-s1 byte for byte in 10 minutes and ended SIGNOFF PASS for ``ofe_top_r21_g1100``
(signoff-s1100, 27 checks passed, the lock not yet beside the checkout) and for ``ofe_top_r21_g1062``
(signoff-s1062, 28 checks passed), each writing its figures to ``runs/signoff.csv``. Every project check on
the build passed but the comparisons of the timing models, which ``signoff/pending`` lists as tool rows.
The release runs, ``signoff run`` with ``--release`` on each configuration and the same build,
ended SIGNOFF PASS with 29 checks passed, their record checks equal to the closing run's figures and nothing
open (signoff-rel21-g1100 and signoff-rel21-g1062). The runs are recorded in ``runs/signoff.rst`` and ``runs/release21.rst``.

Closed in release 2.1
~~~~~~~~~~~~~~~~~~~~~

- The fabric's plan: the fix it is sized for, the group, the spacing by region and by clock, the count
  derived from the region outlines, its cost in utilization (54.3% without the spares, 55.1% with them),
  SLVT share, chain lengths and clock sinks; review findings S1 to S4.
- A floorplan-stage script lays out the groups by query on a staggered grid, clear of the M5 via columns and
  the banks' pin sides, with sampled coverage; the spares are fixed, tied, clocked ahead of every clock gate
  and on their clock's chains, and the 14 clk_core chains hold 1,508 or 1,509 flip-flops.
- The spare-cell check by pin class, per-clock distance and cell-type count passes on the placed and the
  routed database and fails on its two broken inputs.
- Equivalence passes with the spares in the netlist and no exception written for them.
- The hand-off views carry a spare-cell map for each grade, and the integration notes say how a metal-only
  change uses the fabric.

Open in release 2.1
~~~~~~~~~~~~~~~~~~~

- 16 hold buffers on ``vd_*`` paths within 30 ps of the worst ``vd_*`` setup slack, against none in the
  plan (runs/release21.rst).
- One shift-mode arc of the timing models, 10.81 ps pessimistic at both grades, from the layout tool's model
  writer.
- Power and leakage include the spares and are not split.
- Mutants 95 and 106, typical-only SRAM views and the testbench's known limits, as in release 2.0.

Targets of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

The sign-off figures come from the closing run of release 2.1, ``make signoff`` (now ``make signoff-r21``)
from a clean checkout, whose sign-off runs signoff-s1100 and signoff-s1062 read the one build of layout
route-s1; the other figures come from the project's own checks in the same run (checks-s1). Spare cells are
counted apart where a figure is judged. Every run is in ``runs/``.

.. csv-table::
   :header: Target, Limit, 1100 MHz, 1062.5 MHz

   "Setup at SS, every mode", 0 ps or more, "+26.2 ps (``vd_valid`` into the scoreboard state), +3.73 ns in shift (signoff-s1100)", "+36.5 ps on the same path, +3.73 ns in shift (signoff-s1062)"
   "Hold at SS and FF, both modes", 0 ps or more, "+18.6 ps at SS, +3.4 ps at FF (signoff-s1100)", "+18.6 ps at SS, +3.4 ps at FF (signoff-s1062)"
   "Hold buffers on ``vd_*`` paths within 30 ps of the worst", none, "16, none on the worst verdict path (route-s1, open)", the same layout
   "Port slack against the 325 ps reference", 0 ps or more, "+58.4 ps at worst (``vd_*`` setup at SS), hold +18.8 ps at FF (views of route-s1)", "+68.7 ps at worst (``vd_*`` setup at SS), hold +18.8 ps at FF"
   "Spare-cell fabric", "every cell within 20 um of a group, 12 um at the scoreboard and trigger register, per clock", "132 groups, 2,194 cells, 346 flip-flops; spare-cell check passes (checks-s1)", the same layout
   "DRC and LVS", no marker beyond a stock block's, "0 DRC markers outside the stock rules, LVS clean", the same GDS
   "Outline", "2:1, long edges north and south", "Core 265.14 x 132.57 um, die 269.46 x 136.89 um", the same
   "Utilization at the floorplan", 54%, "54.3%, 55.1% with the spares", the same
   "Signal routing", M1 to M7, "M2 to M7, no router violation", the same
   "Static IR drop per rail", 3% at most, "1.44% on VDD, 1.22% on VSS at 88.39 mW (signoff-s1100)", "1.39% on VDD, 1.18% on VSS at 85.51 mW (signoff-s1062)"
   "SLVT share of cells", 25% at most, "7.19%, 8.31% with the spares", the same
   "Insertion delay outside scheduled offsets, SS", "300 to 350 ps, clk_core aimed at 325 ps", "clk_core mean 329.6 ps, clk_tx 313.5 ps, clk_cfg 330.4 ps (420 ps at most) (checks-s1)", the same
   "Skew per domain outside scheduled offsets", 80 ps at most, "clk_core 70.3 ps, clk_cfg 5.4 ps, clk_tx 8.7 ps at SS", the same
   "Skew schedule at every corner", within 25 ps of plan, "divider gate -182.1 ps (plan -170) at SS, -120.6 ps (plan -102) at FF; bank clocks -69.6 to -54.7 ps (plan -60) at SS, -49.5 to -37.8 ps (plan -36) at FF", the same
   "Hold buffers", under 8% of standard-cell area, "1.87% (1.84% with the spares)", the same
   "Trigger capture to first FIFO write", 5 clk_core cycles at most, 4 (3.64 ns), 4 (3.76 ns)
   "Frame time at line rate", 16 clk_tx cycles, "16 in the workload run", 16
   "Testbench, coverage and mutants", "every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants", "every run passes on the RTL and both netlists; 98.1% and 96.4%; 30 of 30 and 18 of 20 (signoff-s1100)", "the same, at 1062.5 MHz (signoff-s1062)"
   "Cells after synthesis", "100,000 at most", "86,325, release 2.0's netlist byte for byte", the same netlist
   "Scan chains", "16, one clock each, the 14 clk_core chains within 10% of each other", "435, 730 and 1,508 to 1,509 flip-flops, each shifting through the routed netlist", the same

Release 2.0
-----------

Release 2.0 of ``ofe_top`` is one layout of release 1.1's function for two speed grades: it is built against
a clk_core of 1100 MHz and signed off at 1100 MHz (``ofe_top_g1100``, with the fast grade's limits) and at
1062.5 MHz (``ofe_top_g1062``, with the specification's limits) on the same netlists, DEF and GDS. Its sources
are ECO 1's patched copy, with no RTL, parameter or testbench change, and its layout is route-g3, built from
those sources by the release 1.0 flow on release 1.0's floorplan. The implementation plan's section Release
2.0 derives its budgets, and ``runs/release2.rst`` records the runs.

The closing run, ``make signoff`` with ``--record`` from a clean checkout of commit 5eb4d39 with an empty
build folder, rebuilt route-g3 byte for byte in 9 minutes and ended SIGNOFF PASS for ``ofe_top_g1100``
(signoff-g1100, 28 checks passed) and for ``ofe_top_g1062`` (signoff-g1062, 28 checks passed), each writing
its figures to ``runs/signoff.csv``. Every project check on the build passed but the comparisons of the timing
models, which ``signoff/pending`` lists as tool rows. The release runs, ``signoff run`` with ``--release`` on
each configuration and the same build, ended SIGNOFF PASS with 29 checks passed, their record checks equal to
the closing run's figures and nothing open (signoff-rel20-g1100 and signoff-rel20-g1062). The runs are
recorded in ``runs/signoff.rst`` and ``runs/release2.rst``.

Closed in release 2.0
~~~~~~~~~~~~~~~~~~~~~

- Both grades' clocks, and every figure of the interface specification that depends on the clk_core
  period, restated at 1100 MHz; the plan's budgets at 909.09 ps; review findings G1 to G3.
- One set of constraints chooses the grade, and synthesis applies every line at both grades.
- The verdict path keeps +23.6 ps at 1100 MHz without a scheduled offset, about 29 ps gained from its own
  cells and wires against release 1.0's path (G1), and the clk_core mean is 326.6 ps at SS against the
  325 ps aim. Every port group has 0 ps or more against the 325 ps reference at both grades (integration
  notes, section Port budgets of release 2.0).
- The fast grade's limits count the SRAM power estimates scaled to 1100 MHz (G2), and the outline of
  release 1.0 holds the new netlist at 54.3% (G3).
- The hand-off views, with Liberty for each mode, corner and grade and constraints for each, are built by
  ``make views``, and the measured skew schedule is that of route-g3.
- The FIFO test runs at both clocks, and its checker no longer keeps entries that a flush dropped when the
  flush begins on a zero beat.

Open in release 2.0
~~~~~~~~~~~~~~~~~~~

- ``signoff/pending`` holds two tool rows for release 2.0, one for each grade's timing models: the layout
  tool's model writer times one gate of the AXI4-Lite unit, whose inputs B3 and C2 carry one signal, about
  12 ps later than its own flat timing while shift mode holds ``scan_en`` at 1, so ten shift-mode arcs are
  5.1 to 12.2 ps pessimistic against the 5 ps bound. The hold arc of ``eg_tready[6]`` among them comes from
  the same fault on a gate of port 6's output stage. The models written again one corner a session gave
  the same arcs (views-retry). Release 1.0's and 1.1's rows of the same fault stay.
- Hold repair placed 28 buffers on nets of the ``vd_*`` inputs' trees, where the closure ECO found 20 ps of
  setup margin. Two stand on the worst verdict path, which keeps +23.6 ps at 1100 MHz, and a later layout
  can take them off the shared nets to widen that margin.
- CI runs sign-off's function checks at the fast grade only. The standard grade's bench, coverage and
  mutants run in ``make signoff``.
- The testbench rounds clk_core's half period to whole picoseconds, so at the fast grade its runs, and the
  activity for power, have clk_core at 910 ps rather than 909.09 ps (942 ps for 941.18 ps at the standard
  grade). Sign-off's power check reports both periods and passes.
- The FIFO test's repaired checker was seen to fail on two broken copies of the output stage, run from
  scratch folders. No broken case of the FIFO test is kept in ``tests/cases``.
- The open items of release 1.1 below still hold, but for the comparison of its timing models, which
  ``make signoff`` no longer runs (``make signoff-r11`` does).

Targets of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

The sign-off figures come from the closing run of release 2.0, whose sign-off runs signoff-g1100 and
signoff-g1062 read the one build of layout route-g3; the other figures come from the project's own checks
in the same run (checks-g3).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1100 MHz
     - 1062.5 MHz
   * - Setup at SS, every mode
     - 0 ps or more
     - +23.6 ps (func, ``vd_mask[12]`` into the scoreboard state), +3.78 ns (shift) (signoff-g1100)
     - +32.1 ps (func, a Gray pointer bound; +33.8 ps on the same verdict endpoint), +3.78 ns (shift) (signoff-g1062)
   * - Hold at SS and FF, both modes
     - 0 ps or more
     - +26.5 ps at SS, +9.4 ps at FF (signoff-g1100)
     - +26.5 ps at SS, +9.4 ps at FF (signoff-g1062)
   * - Verdict path (review finding G1)
     - gains 5.6 ps or more from its own cells and wires
     - +23.6 ps where release 1.0's cells and wires would leave about -5.6 ps, a gain of about 29 ps, with no scheduled offset (signoff-g1100)
     - the same layout
   * - Port slack against the 325 ps reference, every port group
     - 0 ps or more
     - +49.6 ps at worst (``vd_*`` setup at SS), hold +27.6 ps at FF (views of route-g3)
     - +59.9 ps at worst (``vd_*`` setup at SS), hold +27.6 ps at FF (views of route-g3)
   * - DRC and LVS
     - no marker beyond a stock block's
     - 0 DRC markers outside the stock rules, LVS clean
     - the same GDS
   * - Outline
     - 2:1, long edges north and south
     - Core 265.14 x 132.57 um, die 269.46 x 136.89 um (36,886 um2 against the goal of 36,887)
     - the same
   * - Starting utilization
     - 54%
     - 54.3% at the floorplan (ECO 1's cells and synthesis for 909 ps, review finding G3)
     - the same
   * - Signal routing
     - M1 to M7
     - M2 to M7, no router violation
     - the same
   * - Static IR drop per rail
     - 3% at most
     - 1.33% on VDD and 1.23% on VSS at 88.90 mW (TT, workload run) (signoff-g1100)
     - 1.28% on VDD and 1.18% on VSS at 85.99 mW (TT, workload run) (signoff-g1062)
   * - SLVT share of cells
     - 25% at most
     - 7.81%
     - the same
   * - Insertion delay outside scheduled offsets, SS
     - 300 to 350 ps, clk_core aimed at 325 ps
     - clk_core mean 326.6 ps, clk_tx 312.3 ps
     - the same
   * - Insertion delay of clk_cfg
     - 420 ps at most
     - 330.9 ps at SS
     - the same
   * - Skew per domain outside scheduled offsets
     - 80 ps at most
     - clk_core 60.1 ps, clk_cfg 3.3 ps, clk_tx 16.7 ps at SS
     - the same
   * - Skew schedule at every corner
     - within 25 ps of plan
     - divider gate -176.8 ps (plan -170) at SS and -118.1 ps (plan -102) at FF; bank clocks -71.1 to
       -40.9 ps (plan -60) at SS and -44.1 to -27.8 ps (plan -36) at FF (``doc/skew_schedule.rst``)
     - the same
   * - Hold buffers
     - under 8% of standard-cell area
     - 2.11% (4,167 buffers, 336.0 um2)
     - the same
   * - Trigger capture to first FIFO write
     - 5 clk_core cycles at most
     - 4 (3.64 ns)
     - 4 (3.76 ns)
   * - Frame time at line rate
     - 16 clk_tx cycles
     - 16 in the workload run and at every FIFO depth from 4 to 8 in the FIFO test
     - 16, the same
   * - A verdict acts in its capture cycle
     - same edge
     - proved for the scoreboard (``make eco-formal``)
     - the same RTL
   * - Testbench, coverage and mutants
     - every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants
     - every run passes on the RTL and on both netlists (17 of 17 and 24 of 24 items); 98.1% of lines, 96.4% of branches; 30 of 30 and 18 of 20 (signoff-g1100)
     - every run passes on the RTL and on both netlists (17 of 17 and 24 of 24 items); 98.1% of lines, 96.4% of branches; 30 of 30 and 18 of 20 (signoff-g1062)
   * - Cells
     - 100,000 at most after synthesis
     - 86,325 (sign-off's count of synth-g1)
     - the same netlist
   * - Scan chains
     - 16, one clock each, the 14 clk_core chains within 10% of each other
     - 403, 680 and 1,489 to 1,490 flops, each shifting through the routed netlist
     - the same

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

Targets of releases 1.0 and 1.1
-------------------------------

Release 1.0's figures come from the whole sign-off run signoff-l7 on layout route-l7, which the closing runs
signoff-l8 (commit e525c01) and signoff-r11a (commit 6853ca3) repeated from clean checkouts, and from the
project's own checks on route-l7. Release 1.1's come from signoff-e1, the whole sign-off run with ``--record``
of ECO 1 on that layout in the closing run of commit 6853ca3, and from the project's own checks on the ECO
database in the same run (eco1). runs/ holds every run and its record.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
     - Release 1.1
     - Met
   * - Setup at SS, every mode
     - 0 ps or more
     - +4.7 ps (func, ``vd_mask[22]`` into the scoreboard state), +3.77 ns (shift) (signoff-l7)
     - +5.2 ps (func, ``vd_mask[22]`` into the scoreboard state), +3.77 ns (shift) (signoff-e1)
     - Yes
   * - Hold at SS and FF, both modes
     - 0 ps or more
     - +21.1 ps at SS, +5.7 ps at FF (signoff-l7)
     - +21.7 ps at SS, +5.7 ps at FF (signoff-e1)
     - Yes
   * - DRC and LVS
     - no marker beyond a stock block's
     - 0 DRC markers outside the stock rules, LVS clean (signoff-l7)
     - 0 DRC markers outside the stock rules, LVS clean (signoff-e1)
     - Yes
   * - Outline
     - 2:1, long edges north and south
     - Core 265.14 x 132.57 um, die 269.46 x 136.89 um (36,886 um2 against the goal of 36,887) (signoff-l7)
     - unchanged (signoff-e1 frozen check)
     - Yes
   * - Starting utilization
     - 54%
     - 54.3% (route-l7)
     - the release floorplan; 592 cells added on fill (eco1)
     - Yes
   * - Signal routing
     - M1 to M7
     - M2 to M7, no router violation (signoff-l7)
     - M2 to M7, no router violation (signoff-e1)
     - Yes
   * - Static IR drop per rail
     - 3% at most
     - 1.19% on VDD and 1.25% on VSS, fed over the M9 pins, at 84.94 mW (TT, workload run) (signoff-l7)
     - 1.19% on VDD and 1.25% on VSS at 84.98 mW (signoff-e1)
     - Yes
   * - SLVT share of cells
     - 25% at most
     - 6.10% (route-l7)
     - 6.65%, ECO 1 adding 592 SLVT cells (eco1)
     - Yes
   * - Insertion delay outside scheduled offsets, SS
     - 300 to 350 ps
     - clk_core mean 337.8 ps, clk_tx 319.1 ps (route-l7)
     - clk_core mean 343.9 ps, clk_tx 322.9 ps (eco1)
     - Yes
   * - Insertion delay of clk_cfg
     - 420 ps at most
     - 329.0 ps at SS (route-l7)
     - 332.2 ps at SS (eco1)
     - Yes
   * - Skew per domain outside scheduled offsets
     - 80 ps at most
     - clk_core 63.2 ps, clk_cfg 6.6 ps, clk_tx 10.1 ps at SS (route-l7)
     - clk_core 64.9 ps, clk_cfg 7.0 ps, clk_tx 11.3 ps at SS (eco1)
     - Yes
   * - Skew schedule at every corner
     - within 25 ps of plan
     - divider gate -181.8 ps (plan -170) at SS and -120.7 ps (plan -102) at FF; bank clocks -64.6 to
       -46.2 ps (plan -60) at SS and -45.3 to -31.7 ps (plan -36) at FF (``doc/skew_schedule.rst``) (route-l7)
     - the release tree, unchanged (signoff-e1 frozen check); divider gate -186.5 ps at SS and -125.9 ps at FF, bank clocks -66.3 to -46.6 ps at SS (eco1)
     - Yes
   * - Hold buffers
     - under 8% of standard-cell area
     - 1.66% (3,120 buffers, 262.4 um2) (route-l7)
     - 1.65% (the same 3,120 buffers) (eco1)
     - Yes
   * - Trigger capture to first FIFO write
     - 5 clk_core cycles at most
     - 4 (``trigger_latency_cycles``) (signoff-l7, bench run latency)
     - 4 (signoff-e1)
     - Yes
   * - Frame time at line rate
     - 16 clk_tx cycles
     - 16 in the workload run; 16 at every depth from 4 to 8 with the clk_tx phase swept (signoff-l7, FIFO test)
     - 16 (signoff-e1), FIFO test
     - Yes
   * - A verdict acts in its capture cycle
     - same edge
     - proved for the scoreboard (``make formal``)
     - proved for the patched scoreboard (``make eco-formal``)
     - Yes
   * - Testbench
     - every run passes, on the RTL and on both netlists
     - 12 of 12 runs on the RTL, and on the synthesized and the final netlist from three random starts
       and from all ones (signoff-l7)
     - 12 of 12 runs with the kill cases, on the RTL and on both netlists (signoff-e1)
     - Yes
   * - Coverage, lines and branches
     - 90%
     - 97.5% of lines, 95.7% of branches (signoff-l7)
     - 98.1% of lines, 96.4% of branches (signoff-e1)
     - Yes
   * - Mutants caught, all and control logic
     - 26 of 30, 14 of 20
     - 30 of 30, 18 of 20, both survivors proved equivalent (below) (signoff-l7)
     - 30 of 30, 18 of 20, the same two survivors proved equivalent (signoff-e1)
     - Yes
   * - Cells
     - planned about 85,000 at ``EGRESS_FIFO_DEPTH`` 4, as the plan corrected it after the first synthesis
       (sign-off bar 100,000)
     - 85,980 after synthesis (signoff-l7)
     - 86,164 after synthesis of the patched copy (signoff-e1)
     - Yes
   * - Scan chains
     - 16, one clock each, the 14 clk_core chains within 10% of each other
     - 403 (clk_cfg), 680 (clk_tx) and 1,489 to 1,490 (clk_core) flops, a clk_core spread of 0.1%; the
       longest is 8.7% above an even share of all 21,941 scan flops (route-l7)
     - the release chains, no register added (eco1)
     - Yes
   * - Kill: no unpoisoned frame of a stopped port after
     - 68 clk_tx edges with ``eg_tready`` high
     - not applicable
     - last unpoisoned beat at edge 61 (signoff-e1, bench run order)
     - Yes
   * - ECO: no placed cell moved, verdict path without a gate
     - 0 moved; every ``vd_*`` endpoint at 0 ps or more
     - not applicable
     - 0 cells moved or removed, 592 added; verdict endpoints +5.2 ps at worst, from -3.5 to +2.5 ps against release 1.0 (signoff-e1)
     - Yes

ECO 1 keeps the clock tree, as sign-off's frozen check shows. The project's clock-tree check reads the layout
tool's own extraction, which puts every clock of the ECO database 3 to 7 ps later than on route-l7 (its DEF is
read back after the ECO's route), while sign-off's extraction moves the clk_core mean by 0.3 ps and clk_tx not
at all.

Two mutants of sign-off's control draw survive (18 of 20 caught, within the bar): ``beat0_valid`` stuck at 1
in the fire unit of port 1 (mutant 106), and ``!halt`` stuck at 1 in the head request of the fire unit of
port 4 (mutant 95). Both are proved equivalent in ``make formal``. The jobs ``prove_port1`` and
``prove_port4`` of ``formal/ofe_fire.sby`` run the fire unit with the scoreboard from a core reset, with
every other input free, and prove by induction that a beat write after beat 0 never finds its session
QUEUED, and that a halted port outside a clk_tx reset cycle holds no queued session and accepts no trigger.
The jobs ``miter_beat0`` and ``miter_halt`` compare the same pair with a copy of the fire unit carrying each
mutant, and prove every output and every register of the two equal in every cycle. ``make formal-bad`` shows
each property failing on a broken copy of the fire unit. Sign-off's own prover does not decide them within
its time, so the mutant check still counts both as survivors.
