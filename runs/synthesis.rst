First synthesis and FIFO depth
==============================

The first synthesis of the complete RTL, at ``EGRESS_FIFO_DEPTH`` 8, gave 90,463 cells, 23,561 of them
registers, in 19,896 um2 with the ten macros (13,810 um2 of standard cells). The synthesis estimate missed
clk_core by 250 ps and clk_cfg by 287 ps. The outline was frozen on this run: 13,810 um2 of cells and
6,086 um2 of macros at 54% on a 2:1 core give 271.62 x 135.81 um (503 rows of 5,030 sites), with channels
of 34.47 um between the bank pairs. Since route-l4a the outline holds the depth-4 netlist of RTL 5d93680
(84,687 cells, 12,890 um2 of standard cells as the floorplan counts them) at 54.0%: a core of
265.14 x 132.57 um (491 rows) and a die of 269.46 x 136.89 um, with channels of 32.85 um.

Cell counts
-----------

Each depth was synthesized from a copy of the RTL with only ``EGRESS_FIFO_DEPTH`` changed
(``make depth-counts``), with the same script and constraints.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Registers
     - Area with macros (um2)
   * - 4
     - 86,001
     - 21,305
     - 18,902.5
   * - 5
     - 87,344
     - 21,929
     - 19,181.0
   * - 6
     - 87,629
     - 22,441
     - 19,348.9
   * - 7
     - 89,128
     - 23,017
     - 19,611.7
   * - 8
     - 90,463
     - 23,561
     - 19,896.2

Every depth is far above the planned 50,000 instances. Depth 4 comes nearest, and it keeps line rate. The
units at depth 8, counted by the instance path that begins each cell's name, against the plan's estimates:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (all instances)
     - Cells each
     - Planned each
   * - ``ofe_fire``
     - 25,680
     - 3,210
     - 1,700
   * - ``ofe_scoreboard``
     - 13,312
     - 13,312
     - 4,500
   * - ``ofe_xbar``
     - 11,434
     - 1,429
     - 1,200
   * - ``ofe_csum``
     - 9,260
     - 1,158
     - 800
   * - ``ofe_egress_fifo``
     - 8,020
     - 1,003
     - 1,300
   * - ``ofe_tx``
     - 3,590
     - 449
     - 200
   * - ``ofe_tmpl_bank``
     - 2,577
     - 322
     - 200
   * - ``ofe_axil``
     - 2,161
     - 2,161
     - 2,500
   * - ``ofe_sess_bank``
     - 1,634
     - 817
     - 400
   * - ``ofe_trig_in``
     - 258
     - 258
     - 600
   * - ``ofe_clk_rst``
     - 28
     - 28
     - 100
   * - cells at the top level
     - 12,509
     -
     -

Of the cells at the top level 7,566 are INVx1, mostly behind the QN outputs of the flops. Two trials showed
that the register settings do not explain the size: without ``-same_polarity`` the count stayed at 90,463,
and without the keep policy it fell only to 89,794.

Long paths in the estimate
--------------------------

The estimate's worst paths run through the checksum sums, which are built as chains of full adders (17 FAx1
in a row in ``g_port[7].u_csum`` ahead of ``price_pair_q[32]``), and into ``u_axil``. These were read again
after placement (see the placement record).

Constraints at synthesis (route-l6, then synth-l7)
--------------------------------------------------

Reading the synthesis log of signoff-l5 showed that synthesis did not apply three lines of the functional
constraints: the generated clk_cfg clock (``constraints/clocks.sdc``, line 10) found no pin and reached
nothing, and the two Gray pointer bounds (``constraints/crossings.sdc``, lines 17 and 19) named nothing and
were dropped. The synthesis tool reports such a line as a warning and goes on; the excerpt stands in
``tools/README.rst``.

The constraints name cells as the layout and sign-off see them, in a flat netlist whose names join the
levels of hierarchy with a dot. Synthesis still keeps the modules and joins a module's level with a slash,
so the clk_cfg clock reached no register there and the two Gray pointer bounds were dropped. The clk_cfg
registers were then timed on clk_core, the AXI4-Lite inputs (50% of the clk_cfg period) missed by about
190 ps, and synthesis took the clock to be out of reach and aimed only at what it took to be in reach. It built the SEQ advance adder of the scoreboard as a ripple chain of full adders, which is the
worst path at placement (-191.6 ps in place-l4 and in signoff-l5's rebuild); repair after the clock tree
closes it (+24.1 ps in signoff-l4).

Trial route-l6 named those cells at synthesis with a slash between module levels (a variable that the
synthesis script sets before it reads the constraints) and ran ``make signoff`` on it in a scratch checkout,
with no other change:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-l5 (committed flow)
     - route-l6 / signoff-l6
   * - Synthesis estimate
     - clock missed by 249 ps (clk_core), 84,687 cells, 18,853 um2
     - met with 9 ps to spare, 85,990 cells, 18,953 um2
   * - Utilization at the floorplan
     - 54.0%
     - 54.3%
   * - Worst slack after placement, SS
     - -191.6 ps (SEQ advance adder)
     - -28.8 ps (a Gray pointer bound), clk_core -20.4 ps
   * - Sign-off setup at SS / hold at SS and FF
     - +24.1 / +17.5 and +5.7 ps
     - +28.8 / +16.6 and +4.7 ps
   * - Static drop, power at TT
     - 1.19%, 85.73 mW
     - 1.59%, 85.71 mW
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL on the record check alone: wire length 1.0653e+06 um against the recorded 1.034e+06
       (2% band); every other check passed
   * - clk_core skew at SS (own check)
     - 69.8 ps
     - 81.8 ps, over the limit of 80

The skew miss comes from the egress FIFO's gated word registers (six behind each clock gate), which the tree
builder balanced only coarsely against the free registers: they arrived from 306.7 ps to 388.5 ps, around a
mean of 336.8 ps after routing; after the tree, before routing, the free registers lay within 314.7 to
362.7 ps and the gated ones from 306.8 to 394.3 ps. Three changes to the tree were
tried and judged after the tree, each from the same placement, where route-l6 had read 87.7 ps of skew and
route-l4b 72.8 ps:

- hanging every gate whose registers lay more than 25 ps off the mean higher up the tree: about a hundred
  gates moved, loaded the upper tree nets and delayed the others, 157.1 ps;
- delay buffers ahead of each gate whose registers lay more than 20 ps before the mean: those came within
  3 ps of the mean, but the leaf nets they left got lighter and other registers earlier, 86.4 ps;
- hanging only the 34 gates whose registers lay later than the latest free register: the latest arrival
  fell from 394.3 to 376.6 ps and the earliest from 306.7 to 289.9 ps, 86.7 ps.

The tree builder's option to balance levels behind gates changed nothing (it reports that it always does so).
None of the three came near, so the trial was stopped and not adopted at the time.

In synth-l7 the three queries try the flat name and then the kept-module name of each cell, and stop the
constraints where neither matches, so the same lines resolve in the synthesis netlist and in the flat
layout netlist. Synthesis then wrote the same netlist as synth-l6 (85,990 cells, clock met by 9 ps in its
estimate), its log holds no constraint warning (``make synth-constraints``, now in CI), and place-l7 reads
the same -28.8 ps at SS as place-l6, before any repair after the tree. The skew of the gated branches was
traced to the tree stage and mended there (``runs/clock_tree.rst``, cts-l7).
