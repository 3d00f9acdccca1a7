Whole sign-off runs
===================

signoff-l1
----------

The first whole run read route-l1, the layout of RTL 654f4d0 at depth 4, and ended SIGNOFF FAIL after
59 minutes with four threads. Placement, routing, grid, crossings, equivalence, the RTL check, LVS, clocks,
the constraint checks and the macros passed. The bench was not yet named in design.json, so design, bench,
gatesim, coverage, mutants, power, drop and the two bench goals could not run. The other misses::

    fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": axil_araddr[0], ...
    fail setup/func/SS: -0.01771 ns (at least 0), vd_mask[24] to u_sb.state_q[73]$_DFF_P_/D; 68 of 45549 endpoints miss
    fail removal/shift/SS: -0.11688 ns (at least 0), core_rst_n to u_clk_rst.u_core_rst_sync.sync_q1$_DFF_PN1_/SETN
    fail hold/shift/FF: -0.033816 ns (at least 0), g_port[7].u_fifo.rd_gray_q[1]$_DFFE_PP_/QN to
         g_port[7].u_fifo.u_rd_ptr_sync.sync_q1[1]$_DFF_P_/D; 32 of 45546 endpoints miss
    fail rule/M6.W.2: 300 of 'Max. vertical width of M6 : 640nm'
    fail rule/V7.M7.EN.1: 46 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

Causes and fixes:

- The byte-offset address bits and ``axil_wstrb`` are unread by design, since every register is a whole
  word and every write writes 32 bits. They are listed under ``[[allow]]``.
- The worst verdict path ran from the port through four hold buffers (about 140 ps at SS) into a
  scoreboard state register clocked 40 ps late. The ``vd_*`` inputs have a minimum delay of zero at the
  mean, so the late capture needed hold delay at FF, and repair put it on the shared input nets. The
  scoreboard group was taken out of the skew schedule. The flow's own extraction had read the same path
  at -0.3 ps, so the ECO now repairs setup to a 20 ps margin.
- In the shift mode the raw resets were timed as scan_clk inputs. The tester holds them inactive while
  shifting, and the shift constraints now say so by case analysis. The pointer synchronizers' D inputs are
  not captured while scan_en is high, so their hold checks in the shift mode are false paths. The scan
  shift simulation shows every chain shifting with those inputs live.
- The power grid ran vias from the M5 straps straight to the M8 straps, which left M6 pads as tall as an
  M8 strap and V7 cuts with too little M7. M6 and M7 now carry straps of their own, and each layer is
  joined to the next.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-l1
   * - Setup slack, SS (ps)
     - -17.7
   * - Hold slack, worst mode and corner (ps)
     - -116.9 (removal, shift)
   * - DRC markers outside the stock rules
     - 346
   * - Cell area (um2)
     - 15,956
   * - Wire length (m)
     - 1.06

Not run in signoff-l1: the bench and everything that needs it (gatesim, coverage, mutants, power and static
IR drop, the two bench goals), and the record of figures.

signoff-l2
----------

The second whole run read route-l3, with the scoreboard registers at the mean, M6 and M7 straps, the
shift-mode resets held by case analysis and the ECO's 20 ps margin, and ended SIGNOFF FAIL after 47
minutes. It started before the bench was named in design.json, so the bench and every check that needs
it errored again. DRC, LVS, routing, electrical, clocks and the constraint checks passed, and hold passed
in both modes at every corner. What remained::

    fail other/core_rst_n: core_rst_n, cfg_rst_n, tx_rst_n: matches no crossing that an earlier entry has not taken
    fail setup/func/SS: -0.009094 ns (at least 0), vd_valid to u_sb.ignore_q[14]$_SDFF_PP0_/D; 11 of 45549 endpoints miss

The shift-mode entry for the raw resets matched nothing once they were held in that mode, and it was
removed. The verdict path that still misses ends in the register of ignored selections that feeds
``IGNORED_VERDICTS``, not in the session state. It is open: the planned fix registers ``vd_*`` for the
counter and decodes the ignored selections a cycle later.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-l1
     - signoff-l2
   * - Setup slack, SS (ps)
     - -17.7
     - -9.1
   * - Failing setup endpoints, SS
     - 68
     - 11
   * - Hold slack, worst mode and corner (ps)
     - -116.9
     - +6.2
   * - DRC markers outside the stock rules
     - 346
     - 0
   * - Clock skew, clk_core (ps)
     - 87.2
     - 52.9
   * - Port skew (ps)
     - 45.6
     - 23.1
   * - Cell area (um2)
     - 15,956
     - 15,897

A coverage run on the same sources (signoff-cov) stopped because the workload run of the bench fails.
Not run yet in any whole run: the bench, gatesim, coverage, mutants, power and static IR drop, the two
bench goals, and the record of figures.

signoff-l3
----------

The third whole run read route-l4b: RTL 5d93680 (the verdict registered apart from the ignored-selection
decode), the outline at 54% and scan flops sized after the tree, with the sources of commit 6c94b74 and
its ten-run bench. It ran with four threads in a checkout of that commit and ended SIGNOFF FAIL after
52 minutes, with every measured item met except gate-level simulation. The failures were pending
rows that had gone stale (setup at SS, power, static drop), and these::

    fail synth/test=order,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL session 16 SEQ
         b6cc4e5b IPID c4b8, expected 00000000 0000
    fail synth/test=cfg_reset,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL st_inflight[9]
         is 1, expected 0 (state 0)
    fail synth/test=stress,seed=2: ... session 8 SEQ 5e7f20d7 IPID a627, expected 00000000 0000

The same three runs failed on the final netlist, and the seven others passed on both netlists from every
start. ``SEQ`` and ``IPID`` have no reset value, and the bench expected zero in sessions that the run
never wrote; the bench now reads those as found. The cfg_reset miss is a trigger that meets a
``SESSION_ENABLE`` write while the access is in flight, where the specification leaves the order free;
random traffic now leaves sessions whose enable is changing alone (commit 164513b).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup slack, func, SS / TT / FF (ps)
     - +24.1 / +64.3 / +83.8, on a Gray pointer bound at SS
   * - Hold slack, func, SS / TT / FF (ps)
     - +17.5 / +11.6 / +5.7
   * - Setup slack, shift, SS (ns)
     - +3.85
   * - Clock arrival at SS, clk_core / clk_tx / clk_cfg (ps)
     - 324.5 / 324.3 / 320.4
   * - Clock skew, worst domain (ps)
     - 73.7
   * - Port skew at SS (ps)
     - 28.1 (limit 47.1)
   * - Power at TT on the workload run (mW)
     - 85.76, of which macros 48.88 and clock 12.08
   * - Static IR drop, VDD / VSS
     - 1.19% / 1.19% (limit 3%)
   * - DRC markers outside the stock rules
     - 0
   * - Cell area (um2)
     - 15,868
   * - Wire length (m)
     - 1.03
   * - Coverage, lines / branches
     - 97.5% / 95.7%
   * - Mutants caught, all / control
     - 29 of 30 / 16 of 20, with the ten-run bench of 6c94b74; the later bench catches 30 of 30 and 18 of 20
       (so-fn3)

signoff-l4
----------

The fourth whole run read the same layout, route-l4b, with the sources of commit f357ddb: the bench of
eleven runs with the fixes above, and no pending row of sign-off's own. It ran with four threads and
``--record`` in a checkout of that commit and ended SIGNOFF PASS after 51 minutes, with 28 checks passed
and six not applicable (no frozen view, no antenna rules in the kit, no rebuilt view, no hardened block,
no planted fault, and the record written rather than compared). Its figures are in ``runs/signoff.csv``.

Excerpt of the report::

    PASS  slack        39 of 39 items passed, 1324 s
    PASS  bench        16 of 16 items passed, 1566 s
    PASS  ir           2 of 2 items passed, 1748 s
    PASS  gatesim      22 of 22 items passed, 2721 s
    PASS  drc          3 of 3 items passed, 2946 s
    PASS  mutants      2 of 2 items passed, 3074 s
            note: control: set aside by rule, without proof, and redrawn: 95. ...
            note: survivor 106 (control): rtl/ofe_fire.sv:345: 's2_beat_q == 4'd0' stuck at 1, in the
                  logic of g_port[1].u_fire.beat0_valid
    SIGNOFF PASS ofe_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack, clocks, drop and DRC equal those of signoff-l3 on the same layout. What changed:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-l4
   * - Gate-level simulation
     - 11 runs on the synthesized and the final netlist, each from three random starts and all ones
   * - Mutants caught, all / control
     - 30 of 30 / 19 of 20 (mutant 95 set aside by sign-off's rule and redrawn)
   * - Coverage, lines / branches
     - 97.5% / 95.7%
   * - Power at TT on the workload run (mW)
     - 85.73, of which macros 48.87 and clock 12.08
   * - Static IR drop, VDD / VSS
     - 1.19% / 1.19%

signoff-l5
----------

The fifth whole run was ``make signoff`` in a fresh checkout of commit cbf8fd8 on a replaced machine, with
an empty build folder: every stage from synthesis to the GDS was rebuilt from committed files (eight
threads), and the sign-off, the own checks, their bad inputs, the scan shift simulation, the four-state
simulation, the formal proof and the FIFO test ran after it. The sources of the layout are those of
route-l4b, and the rebuilt layout, route-l5, gave the same figures: the record check, which holds a run's
main figures within 2% of ``runs/signoff.csv`` (written by signoff-l4), passed on all 18 items, and the
slacks, drop, power and clock figures below equal signoff-l4's to the digits reported. It ended SIGNOFF
PASS with 29 checks passed and five not applicable, 54 minutes from the first stage to the last script.

Excerpt of the report::

    PASS  bench        16 of 16 items passed, 157 s
    PASS  slack        39 of 39 items passed, 529 s
    PASS  gatesim      22 of 22 items passed, 1082 s
    PASS  drc          3 of 3 items passed, 1120 s
    PASS  mutants      2 of 2 items passed, 1189 s
            note: survivor 95 (control): rtl/ofe_fire.sv:209: '!halt' stuck at 1, in the logic of
                  g_port[4].u_fire.need_head
            note: survivor 106 (control): rtl/ofe_fire.sv:345: 's2_beat_q == 4'd0' stuck at 1, in the
                  logic of g_port[1].u_fire.beat0_valid
    PASS  ir           2 of 2 items passed, 1356 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ofe_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks in the same run::

    clk_cfg     405 registers  mean  322.9  min  320.1  max  327.2  skew   7.2
    clk_core  20896 registers  mean  326.6  min  308.7  max  378.5  skew  69.8
    clk_tx      708 registers  mean  323.6  min  315.7  max  332.3  skew  16.6
    PASS: all 16 chains of build/ofe_top/stitched.v shift at their reported lengths
    xcheck: 0 of 1187 samples unknown, on 0 signals, checked from 22.706 ns to 839.529 ns

Setup +24.1 ps (func, SS), hold +17.5 ps at SS and +5.7 ps at FF, static drop 1.19%, power 85.73 mW at TT,
coverage 97.5% of lines and 95.7% of branches, and mutants 30 of 30: all as in signoff-l4. What differs is
the control draw: mutant 95, which sign-off's rule set aside in signoff-l4, was not set aside this time and
counts as a survivor, so 18 of 20 control mutants were caught (90%, within the bar). Both survivors are
reasoned equivalent in the README; neither was proven.

signoff-l7
----------

Three runs read route-l7, the layout of the timing-driven netlist (synth-l7) with the tree of cts-l7, from
the flow of commit c55aad6 with an empty pending list.

signoff-l7a ran the logic, layout, decks and timing checks alone, in the working tree while the bench was
being edited. Every check that it ran passed but three: power and static drop stopped, because the
workload run of the bench being edited failed on the final netlist, and the record failed on setup
(4.7 ps against the 24.1 ps recorded from route-l4b, outside the band of 18.8 ps). signoff-l7p ran power
and drop alone in a clean checkout with the bench then committed, and both passed (84.92 mW, 1.19% and
1.25%), so the stop was the bench's, not the netlist's.

signoff-l7 was the whole run, with ``--record``, in a clean checkout of commit c55aad6 with the finished
bench, on the same build. It ended SIGNOFF PASS with 28 checks passed and six not applicable (no frozen
view, no antenna rules in the kit, no rebuilt view, no hardened block, no planted fault, and the record
written rather than compared), in 45 minutes::

    PASS  bench        17 of 17 items passed, 197 s
    PASS  coverage     3 of 3 items passed, 280 s
    PASS  slack        39 of 39 items passed, 908 s
    PASS  power        4 of 4 items passed, 1394 s
    PASS  mutants      2 of 2 items passed, 1396 s
    PASS  ir           2 of 2 items passed, 1617 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ofe_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +4.7 ps at SS, on ``vd_mask[22]`` into ``u_sb.state_q[67]``: the verdict's input budget counts
from a register's derated arrival, and the clk_core mean came out at 337.8 ps routed against the 325 ps that
the root pads aim at with placement estimates, so the verdict path has about 13 ps less than in route-l4b
(whose mean was 326.6 ps). The layout tool's own timing read +24.7 ps on the same endpoint. Hold is +21.1 ps
at SS and +5.7 ps at FF, in both modes. Power is 84.94 mW at TT, static drop 1.19% on VDD and 1.25% on VSS,
coverage 97.5% of lines and 95.7% of branches, mutants 30 of 30 and 18 of 20 in control logic (survivors 95
and 106, both proved equivalent in ``make formal``). The figures in ``runs/signoff.csv`` are this run's.

signoff-l8, the closing run
---------------------------

``make signoff`` in a clean checkout of commit e525c01, with an empty build folder and eight threads, rebuilt
every stage from the RTL to the GDS and the hand-off views in 8 minutes, and its synthesis netlist, placed
and final DEF, final netlist and parasitics were byte for byte those of the route-l7 build. The sign-off run
ended SIGNOFF PASS with 29 checks passed and five not applicable, the record check passing on all 18 figures
of signoff-l7; the whole target took 65 minutes and ended with exit 0::

    PASS  bench        17 of 17 items passed, 149 s
    PASS  slack        39 of 39 items passed, 905 s
    PASS  gatesim      24 of 24 items passed, 926 s
    PASS  power        4 of 4 items passed, 1069 s
    PASS  mutants      2 of 2 items passed, 1100 s
    PASS  ir           2 of 2 items passed, 1255 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ofe_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own script in it passed: the clock-tree check in both modes at SS and FF, hold buffers, SLVT share and
utilization, each of them failing on its broken input; 11 of 11 reads of the hand-off views, and the three
broken views failing; all 16 chains shifting at their reported lengths in the stitched and the placed
netlist; the four-state simulation (0 of 1,187 samples unknown); every proof and cover of ``make formal``,
and ``make formal-bad`` failing on each broken copy; and the FIFO test with its reset sweep.

signoff-rel1, the release run
-----------------------------

``signoff run signoff/ofe_top.toml --release`` on the build of signoff-l8, in the same checkout of commit
e525c01, started once that run's sign-off had ended and took 36 minutes. It ended SIGNOFF PASS with 29 checks
passed and five not applicable, the same figures as signoff-l7 and signoff-l8, and its release bars found
nothing open::

    PASS  sdc          22 of 22 items passed, 2134 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ofe_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

signoff-r11a and signoff-e1, the closing run of release 1.1
-----------------------------------------------------------

``make signoff ECO_SIGNOFF_ARGS=--record`` in a clean checkout of commit 6853ca3, with an empty build folder and
eight threads, rebuilt release 1.0 and ran its sign-off and own checks, then built ECO 1 on its routed
database and ran the ECO's sign-off and own checks. Release 1.0's stages took 6 minutes to the GDS, and its
synthesis netlist, placed and final DEF, final netlist and parasitics were byte for byte those of route-l7.
The release 1.0 part, signoff-r11a, ended SIGNOFF PASS with 29 checks passed and its record check equal to
signoff-l7's figures, in 36 minutes::

    PASS  slack        39 of 39 items passed, 806 s
    PASS  gatesim      24 of 24 items passed, 1101 s
    PASS  mutants      2 of 2 items passed, 1185 s
    PASS  ir           2 of 2 items passed, 1293 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ofe_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its own checks passed as in signoff-l8, and the comparison of the timing models failed on the four shift
arcs that ``signoff/pending`` lists, so the target counted it open.

The ECO part, signoff-e1, read the ECO database in both modes at every corner with ``--record``, in 30
minutes, and ended::

    PASS  equiv        6 of 6 items passed, 356 s
    PASS  frozen       6 of 6 items passed, 492 s
    PASS  slack        39 of 39 items passed, 733 s
    PASS  gatesim      24 of 24 items passed, 1132 s
    PASS  mutants      2 of 2 items passed, 1234 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ofe_top_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS is +5.2 ps and hold +21.7 ps at SS and +5.7 ps at FF; power is 84.98 mW at TT and static drop
1.19% on VDD and 1.25% on VSS; coverage 98.1% of lines and 96.4% of branches; mutants 30 of 30 and 18 of
20 in control logic; the frozen check counts 592 cells added, none removed, resized or moved and 1,081 nets
rerouted. The figures in ``runs/signoff.csv`` for ``ofe_top_eco1`` are this run's. ``make eco-verdict``
read both runs' timing tables: 128 verdict endpoints, the worst at +4.7 ps before and +5.2 ps after, each
changed by -3.5 to +2.5 ps (``runs/eco1.rst``).

The own checks on the ECO database, each run with release 1.0's scripts on release 1.1's build, passed: the
clock-tree check in both modes at SS and FF (clk_core at a mean of 343.9 ps with 64.9 ps of skew at SS), hold
buffers 1.65%, SLVT 6.65%, the utilization of the kept floorplan 54.3%, 11 of 11 reads of release 1.1's
views, all 16 chains shifting at the release's lengths through the ECO's final netlist, the four-state
simulation of the patched RTL (0 of 1,187 samples unknown), every proof and cover of ``make formal`` on the
patched copy with ``make formal-bad`` failing on each broken copy, the FIFO test, and the verdict endpoints'
check. The comparison of release 1.1's timing models failed on five shift arcs at SS, 6.7 to 7.1 ps
pessimistic; the checkout's pending list had a row for release 1.0's comparison only, so the target ended
with exit 1 after 129 minutes. The fifth arc was traced to the same gate as release 1.0's four, the row
``eco_views_compare`` was added, and the check run again on the same build read it as open.

signoff-rel11, the release run of release 1.1
---------------------------------------------

``signoff run signoff/ofe_top_eco1.toml --release`` on the build of the closing run, in the same checkout of
commit 6853ca3, started once signoff-e1 had written its figures and ran beside the ECO's own checks, for 40
minutes. It ended SIGNOFF PASS with 30 checks passed and four not applicable, its record check equal to
signoff-e1's figures, and its release bars found nothing open::

    PASS  frozen       6 of 6 items passed, 438 s
    PASS  slack        39 of 39 items passed, 771 s
    PASS  gatesim      24 of 24 items passed, 1823 s
    PASS  mutants      2 of 2 items passed, 1985 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ofe_top_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

signoff-g1100 and signoff-g1062, the closing run of release 2.0
----------------------------------------------------------------

``make signoff R2_SIGNOFF_ARGS=--record`` in a clean checkout of commit 5eb4d39, with an empty build folder,
built release 2.0 from the RTL to the GDS in 9 minutes (synthesis at 18:38, GDS at 18:47), wrote the views
of both grades, ran the sign-off command on ``ofe_top_g1100`` and then on ``ofe_top_g1062``, and then every
own check on the build. The synthesized netlist, final DEF and parasitics were byte for byte those of
route-g3 in the working tree. CI (``.ci/run`` with an empty HOME on a clean clone of the same commit, beside
the closing run) passed its 12 steps in 24.7 minutes.

signoff-g1100 read route-g3 at 1100 MHz in both modes at every corner and ended, in 46 minutes beside CI::

    PASS  bench        17 of 17 items passed, 214 s
    PASS  slack        39 of 39 items passed, 1126 s
    PASS  gatesim      24 of 24 items passed, 1341 s
    PASS  mutants      2 of 2 items passed, 1411 s
    PASS  ir           2 of 2 items passed, 1625 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ofe_top_g1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +23.6 ps (``vd_mask[12]`` into ``u_sb.state_q[36]``) in the functional mode and +3.78 ns in
shift; hold is +26.5 ps at SS and +9.4 ps at FF (``g_port[7].u_fifo.storage_q[103]``, a shift path, in both
modes). Power is 88.90 mW at TT on the workload run, whose clk_core runs at 910 ps because the testbench
rounds the half period to whole picoseconds, and the static drop is 1.33% on VDD and 1.23% on VSS against
3%. Coverage is 98.1% of lines and 96.4% of branches, and the mutants 30 of 30 and 18 of 20 in control logic,
the survivors being mutants 95 and 106, which ``make eco-formal`` proves equivalent. The trigger latency is
4 clk_core cycles and the frame time 16 clk_tx cycles.

signoff-g1062 then read the same build at 1062.5 MHz with the specification's limits, in 42 minutes, and
ended::

    PASS  bench        17 of 17 items passed, 214 s
    PASS  slack        39 of 39 items passed, 1078 s
    PASS  gatesim      24 of 24 items passed, 1172 s
    PASS  mutants      2 of 2 items passed, 1292 s
    PASS  ir           2 of 2 items passed, 1615 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ofe_top_g1062: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +32.1 ps, on a Gray pointer bound whose 150 ps does not follow the period, and +33.8 ps on the
verdict endpoint that binds at 1100 MHz; shift is +3.78 ns. Hold is the same as at 1100 MHz, +26.5 ps at SS
and +9.4 ps at FF. Power is 85.99 mW at TT, with the bench's clk_core at 942 ps, and the static drop 1.28%
on VDD and 1.18% on VSS. Coverage and mutants are as in signoff-g1100. The figures in ``runs/signoff.csv``
for both configurations are these runs'.

The own checks on the build (checks-g3) then passed: the clock-tree check in both modes at SS and FF
(clk_core at a mean of 326.6 ps with 60.1 ps of skew at SS, the divider gate at -176.8 ps and the bank clocks
at -71.1 to -40.9 ps against -170 and -60 ps planned), hold buffers 2.11%, SLVT 7.81%, utilization 54.3%, each
check's broken case, the floorplan and scan check with its two broken layouts, all 16 chains shifting
through the routed netlist, 11 of 11 reads of each grade's views, the four-state simulation (0 of 1,187
samples unknown), every proof and cover with each broken copy failing, and the FIFO test at 909.091 and
941.176 ps. The comparison of each grade's timing models failed on the ten shift arcs that
``signoff/pending`` lists, which the target counted open. ``make signoff`` ended with exit 0 after 148
minutes.

signoff-rel20-g1100 and signoff-rel20-g1062, the release runs of release 2.0
-----------------------------------------------------------------------------

``signoff run`` with ``--release`` on each configuration, in the checkout and on the build of the closing
run, once both had written their figures, one after the other and each in a folder of its own.
signoff-rel20-g1100 ran beside the closing run's own checks, for 36 minutes, and ended with its record
check equal to signoff-g1100's figures and nothing open::

    PASS  slack        39 of 39 items passed, 498 s
    PASS  gatesim      24 of 24 items passed, 1112 s
    PASS  mutants      2 of 2 items passed, 1172 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ofe_top_g1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

signoff-rel20-g1062 followed, once signoff-rel20-g1100 had ended, for 45 minutes beside CI's check of commit
121abf8, and ended with its record check equal to signoff-g1062's figures and nothing open::

    PASS  slack        39 of 39 items passed, 1130 s
    PASS  gatesim      24 of 24 items passed, 1160 s
    PASS  mutants      2 of 2 items passed, 1292 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ofe_top_g1062: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off views of the closing run were written before the views carried the measured skew schedule.
``make views`` at commit cfcf218 in the same checkout then wrote only the schedule into each grade's views,
in 31 seconds, every other view and stage being up to date, and the table equals ``doc/skew_schedule.rst``.

signoff-s1100 and signoff-s1062, the closing run of release 2.1
---------------------------------------------------------------

``make signoff R21_SIGNOFF_ARGS=--record`` in a clean checkout of commit 42edf48, with an empty build folder,
built release 2.1 from the RTL to the GDS in 10 minutes (synthesis at 00:17, GDS at 00:27), wrote the views and spare-cell maps of both grades, ran the
sign-off command on ``ofe_top_r21_g1100`` and then on ``ofe_top_r21_g1062``, and then every own check on the
build. The synthesized netlist was release 2.0's, and the final DEF was byte for byte that of route-s1 in the
working tree. CI (``.ci/run`` with an empty HOME on a clean clone of commit fa1c81d, beside the closing run)
passed its 14 steps in 24.7 minutes.

signoff-s1100 read route-s1 at 1100 MHz in both modes at every corner and ended, in 48 minutes beside CI::

    PASS  bench        17 of 17 items passed, 224 s
    PASS  equiv        6 of 6 items passed, 338 s
    PASS  slack        39 of 39 items passed, 1204 s
    PASS  gatesim      24 of 24 items passed, 1477 s
    PASS  mutants      2 of 2 items passed, 1598 s
    PASS  ir           2 of 2 items passed, 1667 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ofe_top_r21_g1100: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare, because the copy of the locked files was put beside the checkout only
after this run had started; signoff-s1062 and the release runs compared it. Setup at SS is +26.2 ps
(``vd_valid`` into ``u_sb.state_q[86]``) in the functional mode and +3.73 ns in shift; hold is +18.6 ps at
SS and +3.8 ps at FF in the functional mode and +3.4 ps at FF in shift (``vd_mask[16]`` into
``u_sb.state_q[48]``). Power is 88.39 mW at TT on the workload run, and the static drop is 1.44% on VDD and
1.22% on VSS against 3%. Coverage is 98.1% of lines and 96.4% of branches, and the mutants 30 of 30 and 18 of
20 in control logic. Equivalence passed with the spare cells in the netlist and no exception written for them.
The trigger latency is 4 clk_core cycles and the frame time 16 clk_tx cycles.

signoff-s1062 then read the same build at 1062.5 MHz with the specification's limits, in 42 minutes, and
ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 895 s
    PASS  rtl          7 of 7 items passed, 1273 s
    PASS  mutants      2 of 2 items passed, 1298 s
    PASS  ir           2 of 2 items passed, 1445 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ofe_top_r21_g1062: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +36.5 ps on the same verdict path, and +3.73 ns in shift. Hold is the same as at 1100 MHz.
Power is 85.51 mW at TT, and the static drop 1.39% on VDD and 1.18% on VSS. Coverage and mutants are as in
signoff-s1100. The figures in ``runs/signoff.csv`` for both configurations are these runs'.

The own checks on the build (checks-s1) then passed: the clock-tree check in both modes at SS and FF
(clk_core at a mean of 329.6 ps with 70.3 ps of skew at SS, the divider gate at -182.1 ps and the bank clocks
at -69.6 to -54.7 ps against -170 and -60 ps planned), hold buffers 1.87%, SLVT 7.19% (the spares apart),
utilization 54.3% (55.1% with the spares), each check's broken case, the floorplan and scan check with its
two broken layouts, the spare-cell check on the routed database with its two broken inputs, all 16 chains
shifting through the routed netlist, 11 of 11 reads of each grade's views, the four-state simulation (0 of
1,187 samples unknown), every proof and cover with each broken copy failing, and the FIFO test at 909.091 and
941.176 ps. The comparison of each grade's timing models failed on the one shift arc that ``signoff/pending``
lists, which the target counted open. ``make signoff`` ended without error after 163 minutes.

signoff-rel21-g1100 and signoff-rel21-g1062, the release runs of release 2.1
----------------------------------------------------------------------------

``signoff run`` with ``--release`` on each configuration, in the checkout and on the build of the closing
run, once both had written their figures, one after the other and each in a folder of its own.
signoff-rel21-g1100 ran beside the closing run's own checks, for 44 minutes, and ended with its record check
equal to signoff-s1100's figures and nothing open::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 872 s
    PASS  gatesim      24 of 24 items passed, 1053 s
    PASS  mutants      2 of 2 items passed, 1304 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ofe_top_r21_g1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

signoff-rel21-g1062 followed, once signoff-rel21-g1100 had ended, for 53 minutes beside CI's check of a
clean clone of commit c31a44f (14 of 14 steps in 24.8 minutes), and ended with its record check equal to signoff-s1062's figures and
nothing open::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 1198 s
    PASS  gatesim      24 of 24 items passed, 1465 s
    PASS  mutants      2 of 2 items passed, 1524 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ofe_top_r21_g1062: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

signoff-e1100 and signoff-e1062, the closing run of release 2.2
---------------------------------------------------------------

``make signoff R22_SIGNOFF_ARGS=--record`` in a clean checkout of commit 69cf752, with an empty build folder
and a copy of the locked files beside it, built release 2.1 from the RTL to the GDS in 10 minutes, passed the
start check against the recorded checksums of release 2.1's released layout, applied ECO 2's mapping and
routed its 27 nets, synthesized the patched copy, wrote the views, spare-cell maps and mask list of both
grades, and then ran the sign-off command on ``ofe_top_r22_g1100`` and on ``ofe_top_r22_g1062`` with every
own check beside them. The final DEF equals that of eco2-r1 in the working tree byte for byte. A first attempt
on commit 17d25b6 was stopped: its sign-off could not run the size, equivalence and gate-level checks,
because the target did not yet synthesize the patched copy (runs/eco2.rst).

signoff-e1100 ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 450 s
    PASS  frozen       11 of 11 items passed, 595 s
    PASS  slack        39 of 39 items passed, 844 s
    PASS  gatesim      24 of 24 items passed
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ofe_top_r22_g1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS is +26.2 ps (``vd_valid`` into ``u_sb.state_q[86]``) and +3.73 ns in shift, hold +16.5 ps at SS
and +3.4 ps at FF, as in release 2.1. The frozen check found 0 cells added, removed, moved or resized and 27
nets rerouted, the mapping's count. Power is 88.41 mW at TT and the static drop 1.44% on VDD and 1.23% on VSS.

signoff-e1062 followed on the same build::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 421 s
    PASS  frozen       11 of 11 items passed, 596 s
    PASS  slack        39 of 39 items passed, 856 s
    PASS  gatesim      24 of 24 items passed, 1439 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ofe_top_r22_g1062: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS is +36.5 ps on the same path, hold as at 1100 MHz, power 85.52 mW and the static drop 1.39% on VDD
and 1.18% on VSS. The figures in ``runs/signoff.csv`` for both configurations are these runs'.

The own checks on the build (checks-e1), run beside the two sign-off runs, passed: the start check and its
changed record, the mask list (13 of 45 layers changed, all within M1 to M7 and V1 to V6) and its small bad
cases, the broken mapping refused, the clock-tree checks in both modes at SS and FF at both grades, hold
buffers 1.87%, SLVT 7.19% and utilization 54.3% with their bad cases, the floorplan and scan check on the
mapped placed database with its two broken layouts, the spare-cell check with the mapping (14 spares in use)
and its four broken inputs, all 16 chains shifting through the routed netlist, 11 of 11 reads of each grade's
views with their bad cases, the patched bench's 12 runs on release 2.2 and its failure on release 2.1's RTL,
the four-state simulation (0 of 1,187 samples unknown), every proof and cover with each broken copy failing,
and the FIFO test at both clocks. The comparison of each grade's timing models failed on the one shift arc
that ``signoff/pending`` lists, which the target counted open. The clock-tree check reads clk_core at a mean
of 335.2 ps with 72.0 ps of skew at SS, against 329.6 ps and 70.3 ps on route-s1: the layout's own
extraction of the database read back from the spliced DEF splits the wires differently, while sign-off, which
extracts both releases from their DEFs, measured the clk_core mean at 329.5 ps in both. The divider gate stands
at -186.8 ps (plan -170) and the bank clocks at -70.8 to -56.1 ps (plan -60) at SS.

signoff-rel22-g1100 and signoff-rel22-g1062, the release runs of release 2.2
----------------------------------------------------------------------------

``signoff run`` with ``--release`` on each configuration, in the checkout and on the build of the closing
run, once both had written their figures, one after the other and each in a folder of its own.
signoff-rel22-g1100 ran for 46 minutes, beside CI's check of a clean clone of commit 56e3bbb (19 of 19
steps in 25.6 minutes), and ended with its record check equal to signoff-e1100's figures and nothing open::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       11 of 11 items passed, 647 s
    PASS  slack        39 of 39 items passed, 773 s
    PASS  gatesim      24 of 24 items passed, 1370 s
    PASS  mutants      2 of 2 items passed, 1521 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ofe_top_r22_g1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

signoff-rel22-g1062 followed, once signoff-rel22-g1100 had ended, for 43 minutes, and ended with its record
check equal to signoff-e1062's figures and nothing open::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       11 of 11 items passed, 624 s
    PASS  mutants      2 of 2 items passed, 727 s
    PASS  slack        39 of 39 items passed, 865 s
    PASS  gatesim      24 of 24 items passed, 1333 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ofe_top_r22_g1062: 30 passed; not applicable: antenna, rebuilt, levels, faults

signoff-v1100 and signoff-v1062, the closing run of release 2.3
----------------------------------------------------------------

``make signoff R23_SIGNOFF_ARGS=--record`` from a clean checkout of commit 37f0831 with an empty build
folder and the locked files beside it. The build (synth-v3, route-v3 to the GDS, and the views of both
grades) gave the same DEF as the working build's route-v3. signoff-v1100 then wrote its figures and ended::

    PASS  bench        17 of 17 items passed, 195 s
    PASS  coverage     3 of 3 items passed, 282 s
    PASS  lvs          7 of 7 items passed, 602 s
    PASS  slack        39 of 39 items passed, 775 s
    PASS  drc          3 of 3 items passed, 1219 s
    PASS  gatesim      24 of 24 items passed, 1228 s
    PASS  mutants      2 of 2 items passed, 1304 s
    PASS  ir           2 of 2 items passed, 1355 s
    PASS  clocks       16 of 16 items passed, 2153 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ofe_top_r23_g1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +10.3 ps (``vd_kill`` into ``u_sb.state_q[80]``) in the functional mode and +3.84 ns in
shift, hold +22.9 ps at SS and +7.0 ps at FF (shift mode, ``vd_mask[15]`` into ``u_sb.state_q[46]``),
+8.1 ps at FF in the functional mode. Power is 90.97 mW at TT on the workload, leakage 1.462 mW, and the
static drop 1.35% on VDD and 1.22% on VSS. Coverage is 98.2% of lines and 96.7% of branches, and the mutant
draw caught 28 of 30 and 18 of 20, the survivors being the four of the earlier releases.

signoff-v1062 then read the same build at 1062.5 MHz with the specification's limits and ended::

    PASS  bench        17 of 17 items passed, 167 s
    PASS  coverage     3 of 3 items passed, 266 s
    PASS  lvs          7 of 7 items passed, 486 s
    PASS  slack        39 of 39 items passed, 618 s
    PASS  gatesim      24 of 24 items passed, 1003 s
    PASS  drc          3 of 3 items passed, 1030 s
    PASS  mutants      2 of 2 items passed, 1108 s
    PASS  ir           2 of 2 items passed, 1163 s
    PASS  clocks       16 of 16 items passed, 1990 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ofe_top_r23_g1062: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +20.6 ps on the same verdict path and +3.84 ns in shift, hold as at 1100 MHz, power 88.00 mW
and leakage 1.461 mW at TT, and the static drop 1.31% on VDD and 1.18% on VSS. Its mutant draw caught 30 of
30, and 18 of 20 in control logic, among them mutant 109, which survived this draw on route-v1 before the
``core_reset`` run cut a frame on each port; the two survivors are mutants 95 and 106 of the fire unit,
which the proofs show equivalent. The closing run took 82 minutes, and ``make signoff`` ended with exit 1
on the failed proof below.

The own checks (checks-v3), run beside the two sign-off runs, passed but one: the clock-tree check in both
modes at SS and FF, hold buffers 2.48%, SLVT 8.17% and utilization 55.0% at both grades with their bad cases,
the floorplan and scan check with its two broken layouts, the spare-cell check (every spare unused) and its
four broken inputs, all 16 chains shifting through the routed netlist, the reads of each grade's views with
their bad cases, the patched bench's 12 runs on release 2.3 and its failure on release 2.2's RTL, the FIFO
reset case on release 2.3 and its failure on release 2.2's FIFO, the four-state simulation (0 of 1,187
samples unknown), the broken proof copies, and the patched FIFO test at both clocks. The comparison of each
grade's timing models failed on the four arcs that ``signoff/pending`` lists, which the target counted open.
The proofs failed in the fire unit's miter of mutant beat0 at its first step::

    Assert failed in ofe_fire_miter: a_same_outputs
    Assert failed in ofe_fire_miter: a_same_scoreboard

The miter holds the two copies equal register by register, and its list lacked the scoreboard's new reset
register, so the copies could start apart. Commit 519ba08 adds it, and ``make eco3-formal eco3-formal-bad``
on a clean checkout of that commit then passed every proof and cover, with each broken copy failing. The
clock-tree check reads clk_core at a mean of 335.4 ps with 57.3 ps of skew at SS.

Release 2.4's closing run (signoff-w1100, signoff-w1062)
--------------------------------------------------------

``make signoff`` with ``--record`` from a clean checkout of commit 10bb0ad with an empty build folder, 101
minutes. It built route-v8, whose ``final.def`` equals the working build's, and ran both configurations on it::

    SIGNOFF PASS ofe_top_r24_g1100: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ofe_top_r24_g1062: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``record`` wrote 17 figures a configuration to ``runs/signoff.csv``, and ``lock`` found no locked files beside
the clean checkout; ``signoff lock`` in the working tree passes. The make command ended with status 2, for
the own checks that ``signoff/pending`` lists: the clock-tree check on the divider gate at FF (-127.4 ps
against -102 ps within 25 ps) and the timing-model comparison (two arcs 5.37 and 5.43 ps over the bound).
Every other own check passed, and each bad input failed. Figures are in ``runs/release24.rst``.

An earlier closing run, from a clean checkout of 7923b7a on route-v7, was stopped: its bench read two nets
inside the design, which the design check refused and the netlist, mutant and power builds could not resolve,
and its floorplan check failed on utilization (55.02%).

Release 2.4's closing run on route-v9 (signoff-x1100, signoff-x1062)
--------------------------------------------------------------------

``make signoff`` with ``--record`` from a clean checkout of commit ceec817 with an empty build folder, 84
minutes. It built route-v9, route-v8 with the clock ECO stage, whose ``final.def`` equals the working build's,
and ran both configurations on it::

    SIGNOFF PASS ofe_top_r24_g1100: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ofe_top_r24_g1062: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``record`` wrote the figures of both configurations to ``runs/signoff.csv``, in place of route-v8's. The make
command ended with status 0: the clock-tree check passed in both modes, at both corners and grades, and the
only own check that failed, the comparison of the timing models (two arcs 5.37 and 5.43 ps over the bound),
is listed in ``signoff/pending``. Every bad input failed. Figures are in ``runs/release24.rst``.
