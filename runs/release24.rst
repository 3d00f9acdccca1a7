Release 2.4: whole commit records and the TCP zero flag
=======================================================

Release 2.4 mends two faults of release 2.3's RTL and is a new layout of the patched RTL. Each run below
starts from the patched copy of ``eco4/`` on release 2.3's copy, with the constraints at the fast grade
(``SPEED_GRADE=g1100``), eight threads and the layout variant ``r24``, which is ``r21`` with the spare-cell
fabric and the closure settings below (``make r24-TARGET``). The figures are also in ``runs.csv``.

The faults
----------

A clk_core reset that fell between the grants of a commit record left it torn. The ``core_reset`` run of the
patched bench, on release 2.3's RTL at depth 4 and the fast grade, sweeps the reset over 48 edges from
E0 + 14 to E0 + 61 after a trigger that starts one frame on each port, and reads every record after each::

    ERROR ... session 6 record after a reset at E0 + 49 is torn, words 1 to 3 new old old
    records after 48 clk_core resets: 316 old, 52 new

It found 16 torn records in 48 resets. At ``EGRESS_FIFO_DEPTH`` 7 and 8 the same RTL sent the template's TCP
checksum unchanged on the last port of a bank whose four ports started together, after a frame whose sum was
zero. The latency run, which now ends with 24 zero-sum rounds, fails at depth 8 in two states::

    BENCH FAIL port 3 session 12 beat 6 is d60b0000e3010000, expected d60b0000359a0000

and the twelve runs at depths 7 and 8 in four states failed eight runs (``workload``, ``latency``,
``core_reset``, ``tx_reset``, ``cfg_reset``, ``all_resets``, ``axil``, ``reconfig``), every error a TCP
checksum in beat 6 on port 3 or 7, where the flag is unknown from power-up.

RTL and tests
-------------

``eco4/rtl.patch`` gives the session bank and the fire unit a register of the clk_core reset each and clears
the record path two edges after it; the crossbar applies the zero flags at the write. The patched bench keeps
its twelve runs: ``core_reset`` ends with the record sweep and ``latency`` with the zero-sum rounds. On
release 2.4's RTL at the fast grade (the simulator, four states, seed 1):

.. list-table::
   :header-rows: 1

   * - Run
     - Release 2.3
     - Release 2.4
   * - ``core_reset`` record sweep, depth 4
     - 16 torn; 316 old, 52 new
     - none torn; 308 old, 76 new; 8 resets fell between two words, one after word 1 and one after word 2
       on each port
   * - ``latency`` at depth 8, two states
     - fails, port 3 beat 6
     - passes; 24 rounds, 96 frames whose checksum differs from the template's
   * - Twelve runs at depths 7 and 8, four states
     - 8 of 12 fail at each depth
     - 12 of 12 pass at each depth

``make eco4-bench-r23`` and ``make eco4-bench-r23-depth`` keep the failures on release 2.3 as checks. The
session bank's assertion that a port's session word arrives by the fifth edge after its request
(``word0_in_time``) fired on a bad copy whose bank served the requests in descending order with a cycle
between them (the simulator, ``latency`` at depth 8), and holds in every run of release 2.4.

Synthesis (synth-v4, synth-v5)
------------------------------

The first RTL gave each fire unit its own reset register and delay (synth-v4): 87,535 cells, 22,568 of them
registers, and 19,214.8 um2::

    Note: [FLOW-040] 87535 cells, 22568 of them registers, area 19214.8; the clock of 909 ps is met with 1 ps
    to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

Its layouts met timing, but utilization at the floorplan came to 55.02% (13,252.3 um2 of cells and 6,086.1
um2 of macros over 35,149.6 um2 of core), over the plan's 54% within one point, and the floorplan check of a
closing run failed on it. The fire units now take the bank's two registers (synth-v5): 87,437 cells, 22,544
registers and 19,200.9 um2, 109 cells, 6 registers and 1.5 um2 more than release 2.3's synth-v3, and 54.98% at
the floorplan (13,238.5 um2 of cells)::

    Note: [FLOW-040] 87437 cells, 22544 of them registers, area 19200.9; the clock of 909 ps is met with 1 ps
    to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

Layouts of synth-v4
-------------------

The floorplan and placement are the same in route-v4 to route-v7, and the settings that changed act from the
ECO stage on. Each routed with no violation.

route-v4, release 2.1's closure settings. The layout tool read setup +17.9 ps at SS and hold +3.6 ps at FF
after the ECO. Sign-off's slack check at 1100 MHz failed hold at FF on one arc that the verdict window had
padded only to its 3 ps floor::

    fail hold/shift/FF: -0.001262 ns (at least 0), vd_mask[13] to u_sb.state_q[40]$_DFF_P_/D

route-v5, the ECO's floor at 7 ps (``flow/settings_r24.tcl``). The layout tool read the worst ``vd_*`` hold
at +7.0 ps; sign-off failed a different arc at both grades::

    fail hold/func/FF: -0.000226 ns (at least 0), vd_mask[16] to u_sb.verdict_q[16]$_SDFF_PP0_/D
    fail hold/shift/FF: -0.000907 ns (at least 0), vd_mask[16] to u_sb.verdict_q[16]$_SDFF_PP0_/D

Its path reports show why: sign-off takes the input delay from a register that its tree reaches 3.1 ps
earlier than the register that the layout tool takes (``g_port[2].u_tmpl.cfg_rdata_q[7]`` at 195.4 ps
against a spare flip-flop at 198.5 ps), and clocks the capturing register 3.2 ps later (229.3 against
226.1 ps).

route-v6, a hold stage after the ECO that times hold with the fast corner alone (``flow/hold.tcl``), at a
4 ps floor: it read the same arc at +6.2 ps and added nothing, so the two corners in one session were not
the cause there.

route-v7, the hold stage at a 10 ps floor: 12 buffers on the arcs' own branches, worst ``vd_*`` hold +10.2 ps
with the fast corner alone. Sign-off's slack check passed at both grades (setup +25.5 ps, hold +3.2 ps), and
its electrical check at 1100 MHz; 13 hold buffers sat in the verdict window. Its closing run, from a clean
checkout of 7923b7a, failed the floorplan check on utilization, and at 1100 MHz sign-off's design check on
the bench, which then read the bank's grants inside the design, so that the bench could not be built for the
mutants, the netlists and the power run (design FAIL; mutants, gatesim, power and ir ERROR); it was stopped
before the standard grade's sign-off.

Layout of synth-v5 (route-v8)
-----------------------------

synth-v5 with the settings of route-v7. It routed with no violation. The layout tool's timing after its
stages, with its own extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - Repair, before routing
     - +17.9 ps
     - +10.7 ps
     - +5.7 ps
   * - Detailed route
     - -13.6 ps
     - +19.0 ps
     - +1.7 ps
   * - ECO stage
     - +24.8 ps
     - +12.0 ps
     - +3.1 ps
   * - Hold stage, FF alone
     -
     -
     - -4.8 ps before, +8.9 ps after

Here the ECO, with both corners in one session, read the worst ``vd_*`` hold at +7.2 ps, and the fast corner
alone read it at -4.8 ps; the hold stage added 136 buffers on the arcs' own branches. Sign-off's slack check
passed at both grades: setup +0.2 ps at 1100 MHz (``vd_mask[17]`` into ``u_sb.state_q[51]``) and +10.5 ps at
1062.5 MHz, hold +9.3 ps; its electrical check passed at 1100 MHz. On the final database, by the layout tool's
timing with both corners, 67 hold buffers sit on ``vd_*`` paths within 30 ps of the worst ``vd_*`` setup
slack (6.7 ps), 64 of them padding arcs on their own branches, against 18 on route-v3: the verdict window is
missed by more than in release 2.3, and the ``vd_*`` paths keep the least setup margin of the block.

Closing run of route-v8
-----------------------

``make signoff`` with ``--record`` from a clean checkout of commit 10bb0ad, with an empty
build folder, built route-v8 (the same ``final.def`` as the working build) and ran both sign-offs on it, with
every own check beside them, in 101 minutes:

- signoff-w1100: SIGNOFF PASS, 27 checks passed; setup +0.2 ps at SS (``vd_mask[17]`` into
  ``u_sb.state_q[51]``), +3.76 ns in shift; hold +24.1 ps at SS, +9.3 ps at FF; 89.06 mW, leakage 1.445 mW;
  static drop 1.64%; coverage 98.2% of lines and 96.8% of branches; mutants 28 of 30 and 18 of 20, the
  survivors 20 and 25 in the scoreboard's kill logic and 95 and 107 in the fire unit, whose two are the
  mutants that the proofs' miters show equivalent.
- signoff-w1062: SIGNOFF PASS, 27 checks passed; setup +10.5 ps; hold as above; 86.15 mW; static drop 1.58%;
  coverage 98.2% and 96.5%; mutants 30 of 30 and 18 of 20.

Own checks (checks-v8): every check passed, and every bad input failed, but two. The clock-tree check failed
at FF in both modes and grades on the divider gate's offset, -127.4 ps against the plan's -102 ps within
25 ps (at SS -192.6 ps against -170 ps passes); clk_core mean 333.4 ps and skew 70.9 ps at SS, clk_tx 317.7 and
14.9 ps, clk_cfg 324.5 and 6.3 ps; bank clocks -68.4 to -45.7 ps at SS and -48.4 to -32.3 ps at FF. The
comparison of the timing models found two shift-mode hold arcs at SS 5.37 and 5.43 ps above flat timing
(``eg_tready[2]``, ``eg_tready[4]``) at both grades. Both stand in ``signoff/pending``. Hold buffers are 2.08%
of the standard-cell area, SLVT 7.49%, utilization at the floorplan 54.98%; the worst template access 14
cycles at depth 4; the FIFO reset case 0 of 96 torn at each depth; port slack at SS +31.9 ps at worst
(``vd_*``, 1100 MHz) and +42.2 ps at 1062.5 MHz, hold at FF +28.6 ps at worst. The bench at depths 7 and 8,
the latency run in two states, the extended runs on release 2.3 and the proofs with their broken copies gave
the results above.

The skew schedule at FF (route-v9)
----------------------------------

The clock-tree check of checks-v8 failed on the divider gate at FF, and the README called release 2.4
signed off although the requirements make the schedule a condition of sign-off. The gate's clock path on
route-v8, by the layout tool at SS with route-v8's parasitics (late arrival, ps): the clock port's buffer
26.0, the clk_core mux 48.8, two clk_core root pads (BUFx3 and BUFx4, LVT) 68.2 and 96.1, the tree's root
buffer 115.9 and the gate's own offset buffer (BUFx4, LVT) 150.1, at the gate 150.7. The gate's mean arrival
is 140.8 ps at SS and 81.6 ps at FF, 0.58 of its SS time, while the clk_core registers' mean is 333.4 and
209.0 ps, 0.63: the low-Vt buffers that make most of the gate's branch lose more delay from SS to FF than
the super-low-Vt tree. The tree stage sets the gate by its SS offset alone (-176.2 ps there, -192.6 ps
after routing), so it lands early at FF. The gate comes within 25 ps of its plan at both corners if it
arrives 0.4 to 50.4 ps later at FF and no more than 47.6 ps later at SS, which a delay ahead of the gate gives;
that delay moves clk_cfg behind the gate as well, so a clk_cfg root pad comes out with it, and a buffer in
front of the cfg mux's scan input stands in for the pad in shift mode.

Trials on route-v8's routed database, the edits applied as a case of the clock-tree check, with route-v8's
parasitics for the old nets and none for the new ones; the last clk_cfg root pad (BUFx2, LVT) out and a
BUFx2 (LVT) at the scan input in each:

.. list-table::
   :header-rows: 1

   * - In front of the gate
     - Gate at SS
     - Gate at FF
     - clk_cfg, functional, SS / FF
   * - nothing (route-v8)
     - -192.6 ps
     - -127.4 ps
     - 324.5 / 191.0 ps
   * - BUFx2 LVT
     - -171.9 ps
     - -116.1 ps
     - 323.1 / 191.6 ps
   * - BUFx4 LVT
     - -167.7 ps
     - -113.1 ps
     - 327.1 / 194.6 ps
   * - BUFx2 LVT and BUFx2 SLVT
     - -157.7 ps
     - -107.6 ps
     - 337.0 / 200.2 ps
   * - BUFx4 LVT and BUFx2 RVT
     - -141.6 ps (outside)
     - -100.0 ps
     - 353.6 / 207.9 ps

The BUFx4 is one cell, keeps clk_cfg within 4 ps, and leaves the gate 2.3 ps from its plan at SS and 11.1 ps
at FF. In shift mode clk_cfg moved -3.5 and -0.3 ps with it. Paths between clk_core and clk_cfg moved by at
most 3.7 ps, where the least slack at 1100 MHz by the layout tool was 42.4 ps (hold at FF, clk_core into
clk_cfg) and 51.6 ps (setup at SS, clk_cfg into clk_core).

route-v9, ``flow/schedule.tcl`` on route-v8's hold stage: the two buffers placed, the pad out, eight nets
rerouted with no violation. The clock-tree check passed in both modes and at both corners: the gate at
-168.0 ps at SS and -113.1 ps at FF; clk_cfg 324.0 and 192.3 ps, clk_core 333.4 and 209.1 ps, clk_tx 317.8
and 198.8 ps, skews unchanged. In shift mode the scan clock's input buffer drives 2.1 ps later at SS, so
clk_core and clk_tx moved +2.5 ps there while clk_cfg stayed at 342.1 ps. Sign-off's slack check at 1100 MHz
then read setup +0.12 ps, against +0.16 ps on route-v8, on the same path, ``vd_mask[17]`` into
``u_sb.state_q[51]``: the new wires had changed the capacitance of that path's clock nets by a fraction of a
fF. Its AO32 ``u_sb._21838_`` in regular Vt goes to low Vt after the route, with the same outline and no wire
change; the layout tool read 11.9 ps more setup at that register and the same hold. Sign-off's slack and
electrical checks then passed at 1100 MHz with setup +2.33 ps on another ``vd_*`` path and at 1062.5 MHz with
+12.62 ps, hold +9.32 ps at both, on the working build.

A count of the verdict window from the final layout (``make r24-verdict-window``, the layout tool with both
corners at 1100 MHz): route-v9 114 hold buffers within 30 ps of the worst ``vd_*`` setup slack, 108 of them
padding arcs, worst ``vd_*`` setup -3.72 ps; route-v8 by the same script 120 and 114, worst -3.57 ps. The 67
that release 2.4's records gave route-v8 came from a count that was not kept, and this script does not repeat
it.

The comparison of the timing models found the same two shift-mode hold arcs as on route-v8, +5.37 and +5.43
ps. Each path enters an OA33 gate, ``g_port[2].u_tx._0338_`` and ``g_port[4].u_tx._0333_``, at A1, and the
gate's B1 carries the same ``eg_tready`` port through another branch. With B1 of both gates floated in a
scratch copy, in the model's session and in the flat netlist alike, no arc of the shift model at SS was above
the bound and the two flat arcs were unchanged: the writer fault of release 2.0's rows.

Closing run of route-v9
-----------------------

``make signoff`` with ``--record`` from a clean checkout of commit ceec817, with an empty build folder, built
route-v9 (the same ``final.def`` as the working build) and ran both sign-offs on it, with every own check
beside them, in 84 minutes; make ended with status 0:

- signoff-x1100: SIGNOFF PASS, 27 checks passed; setup +2.3 ps at SS (``vd_mask[8]`` into
  ``u_sb.state_q[26]``), +3.76 ns in shift; hold +24.1 ps at SS, +9.3 ps at FF; 89.06 mW (89.058, against
  89.056 on route-v8), leakage 1.445 mW; static drop 1.64%; coverage 98.2% of lines and 96.8% of branches;
  mutants 28 of 30 and 18 of 20, the same survivors as on route-v8.
- signoff-x1062: SIGNOFF PASS, 27 checks passed; setup +12.6 ps; hold as above; 86.15 mW (86.149, against
  86.147); static drop 1.58%; coverage 98.2% and 96.5%; mutants 30 of 30 and 18 of 20.

Own checks (checks-v9): every check passed, and every bad input failed, but the comparison of the timing
models, which found the same two arcs as on route-v8 and stands in ``signoff/pending``. Clock trees at SS
(functional mode): clk_core mean 333.4 ps and skew 70.9 ps, clk_tx 317.8 and 14.9 ps, clk_cfg 324.0 and
6.3 ps; divider gate -168.0 ps at SS and -113.1 ps at FF in both modes and at both grades; bank clocks -68.4
to -45.4 ps at SS and -48.3 to -32.3 ps at FF. Hold buffers 2.08% of the standard-cell area, SLVT 7.49%,
utilization at the floorplan 54.98%; the worst template access 14 cycles at depth 4; the FIFO reset case 0
of 96 torn at each depth; port slack at SS +33.9 ps at worst (``vd_*``, 1100 MHz) and +44.2 ps at 1062.5
MHz, hold at FF +28.6 ps at worst. The bench at depths 7 and 8, the latency run in two states, the extended
runs on release 2.3 and the proofs with their broken copies gave the results of route-v8's closing run.

Against route-v8, no figure of the README's table is worse: setup, port slack and the verdict window count
are better, the schedule is met, and the others are equal to their stated precision. clk_cfg's mean moved
0.5 ps earlier at SS and clk_tx's 0.1 ps later, both within the insertion window.

