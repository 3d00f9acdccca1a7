Placement guides and timing at placement
========================================

The design was taken through floorplan, grid, scan insertion, global placement, chain stitching and detailed
placement with setup repair. Timing is at SS with ideal clocks, OCV derates of 5% (10% on the SRAMs) and the
setup uncertainty of each clock. The figures are in ``runs.csv``.

Fences
------

The first layout (place-fenced) fenced every unit: the channels, the egress strip, the scoreboard and trigger
register, the AXI4-Lite slave, the clock entry, and a column above each bank for the fire unit, checksum and
bank logic. Global placement keeps every cell that is not a member out of a region, so the 12,509 cells
without a unit name (mostly the inverters behind the flops) were pressed into the gaps, and the columns,
sized by their members' area, overlapped the north guide. Global routing reported::

    44% of the die asks for more than detailed routing can fill, up to 537% near (177.8, 111.7) um

and clk_core missed by 350 ps. With only the channels and the egress strip fenced (place-free) clk_core met
by 18.6 ps. The fire units of ports 3 and 4 then sat beside the scoreboard rather than above their banks,
and the AXI4-Lite slave sat at the middle of the die, 130 um from its pins. Fencing the slave and the clock
entry along the west edge, each box from its own cell area at 50% density (place-west), put them beside
their pins and cost clk_core 67 ps. Routability-driven global placement (place-routable) then gave
-34.9 ps with no overflow left after global routing. The flow keeps these settings.

.. list-table::
   :header-rows: 1

   * - Run
     - Guides
     - clk_core WNS (ps)
     - clk_cfg WNS (ps)
     - TNS (ps)
   * - place-fenced
     - every unit
     - -350.0
     - -278.5
     - -164,743
   * - place-free
     - channels, egress strip
     - +18.6
     - -170.4
     - -508
   * - place-west
     - and the west edge
     - -48.8
     - -253.5
     - -1,714
   * - place-routable
     - same, routability-driven
     - -34.9
     - -251.9
     - -1,449
   * - place-r2
     - same, scoreboard RTL updated
     - -4.95
     - -200.8
     - -607

Remaining misses
----------------

In place-r2 three clk_core endpoints miss, all in the checksum units, by up to 4.95 ps
(``g_port[1].u_csum.price_pair_q[15]``, ``g_port[0].u_csum.tag_pair_q[49]``,
``g_port[5].u_csum.tag_pair_q[15]``). In place-routable the worst was ``u_sb.seq_q[24]`` at -34.9 ps. Both run
from ``g_port[p].u_fire.read_sess_q`` through the session word select and then a chain of full adders (17 FAx1
in a row ahead of ``price_pair_q[32]``, a chain of FAx1, MAJx2 and AO32x1 ahead of ``seq_q``).

Three clk_cfg endpoints miss by about 200 ps: the outputs ``axil_awready``, ``axil_wready`` and
``axil_arready``. Each is an AND of the clk_core reset synchronizer's output
(``u_clk_rst.u_core_rst_sync.sync_q2``), so it is launched on every clk_core edge and has to meet the clk_cfg
output budget of 941 ps from the clk_core edge half a clk_cfg period before the capture. No placement can
mend this. The ready outputs need a clk_cfg register, or a reset seen in clk_cfg.

Unchecked
---------

Hold at the FF corner, the clock tree and detailed routing come after this stage and were not run. The
overflow of place-free and place-west was not recorded: the congestion report of place-fenced was still in
place and was read by mistake, and the flow now deletes it before each global route.

Timing-driven netlist (place-l7)
--------------------------------

place-l7 places synth-l7, whose constraints synthesis applies in full (``runs/synthesis.rst``). At SS, with
scan flops, clock gates, OCV and uncertainty in and before any repair after the tree, the worst slack is
-28.8 ps, 3.1% of the period, on a Gray pointer bound; 8 clk_core endpoints miss, the worst by 20.4 ps.
From ``make reports``:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Path
   * - ``g_port[1].u_fifo.u_rd_ptr_sync.sync_q1[2]``
     - -28.8
     - Gray pointer bound of 150 ps from ``g_port[1].u_fifo.rd_gray_q[2]``
   * - ``u_sb.seq_q[619]``
     - -20.4
     - SEQ advance of the scoreboard
   * - ``u_sb.seq_q[555]``, ``u_sb.seq_q[523]``
     - -11.1, -10.6
     - SEQ advance of the scoreboard
   * - ``g_port[1].u_tmpl.addr_q[7]``, ``addr_q[4]``, ``addr_q[5]``, ``addr_q[3]``
     - -10.5 to -2.5
     - template address of port 1
   * - ``u_sb.ipid_q[267]``
     - -3.0
     - IP identification advance

clk_cfg has 319.0 ps to spare and clk_tx 461.2 ps. The total negative slack is -155.0 ps, and hold at SS
+30.0 ps before the hold repair.
