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
