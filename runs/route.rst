Routing, ECO and the first GDS
==============================

The place-r2 placement was taken through the clock trees, repair after the tree, global and detailed routing
on M2 to M7, the ECO stage, fill, the final views and the GDS merge. Timing is read after extraction at SS
and FF in one session, with the constraints sourced again once the tree is built. The figures are in
``runs.csv``.

Routing
-------

Global routing left no overflow in any run (route-r2-d kept the routes of route-r2-c up to its ECO). A few
hundred gcell edges went past the adjusted capacity and still had free tracks::

    [INFO GRT-9010] 397 gcell edges exceed the adjusted capacity by 426 tracks; all have free tracks.

Detailed routing ended with no violation in every run, and so did the reroute of the ECO. The routed signal
wire is about 1.16 m long with 1.26 million vias (route-r2-c).

ECO
---

After route-r2-c, clk_core still missed by 37 ps on the verdict paths from ``vd_kill`` and ``vd_valid`` into
the scoreboard state registers. These registers are clocked 40 ps late at SS and 24 ps late at FF, so their
inputs need hold delay at FF, and the hold repair after the tree had put two or three buffers in front of
the D pin of each, on the long path as well as the short one::

     39.30 1023.03 ^ hold27859/Y (BUFx2_ASAP7_75t_R)
     ...
     28.79 1241.25 v hold25587/Y (BUFx2_ASAP7_75t_R)
     28.31 1269.56 v hold25588/Y (BUFx2_ASAP7_75t_R)
     ...
    -37.42   slack (VIOLATED)

The ECO stage now takes out every hold buffer on a path that still misses setup after its own setup repair
(38 in route-r2-d), and repairs hold again with the setup slack kept, on the extracted routes. clk_core then
met by 2.2 ps, and hold still met at both corners.

.. list-table::
   :header-rows: 1

   * - Run
     - clk_core WNS, SS (ps)
     - Hold WNS, SS / FF (ps)
     - Setup TNS, SS (ps)
     - Router violations
   * - route-r2-c
     - -37.4
     - 22.4 / 2.5
     - -1,197
     - 0
   * - route-r2-d
     - +2.2
     - 22.4 / 6.6
     - -809
     - 0

Sign-off's slack and electrical checks
--------------------------------------

``signoff run signoff/ofe_top.toml --only slack,electrical`` was run on route-r2-e, -f, -g and -h, each with
its own ``--out``. Each took 12 to 14 minutes. On route-r2-h the electrical checks passed and the misses were
these. Besides the scan input, the functional setup misses at SS were verdict paths into the scoreboard
state registers, by 2.9 ps at most.

.. list-table::
   :header-rows: 1

   * - Item
     - Worst (ps)
     - Endpoints
     - Path
   * - setup/func/SS
     - -60.5
     - 5
     - ``scan_in[15]`` to the scan input of ``g_port[7].u_tx.data_q[59]``
   * - output_setup/func/SS, TT, FF
     - -244.1, -210.2, -193.8
     - 3
     - ``u_clk_rst.u_core_rst_sync.sync_q2`` to ``axil_awready``, ``axil_wready`` and ``axil_arready``
   * - removal/shift/SS
     - -90.4
     - 6
     - ``core_rst_n`` to the core reset synchronizer
   * - hold/shift/FF
     - -56.0
     - 33
     - ``tx_rst_n`` and the other raw resets into their bit synchronizers

Two of them cannot be mended by layout. A clk_core register drives the three AXI4-Lite ready outputs, which
are timed against clk_cfg with half a clk_cfg period (941 ps) outside the block, and the launching clk_core
edge comes 941 ps before the capturing clk_cfg edge, so nothing is left for the path inside. The scan input
is timed in the functional mode as a clk_core input into a clk_tx register under the 941 ps crossing bound,
which starts at the mean clock arrival (363 ps) plus the 471 ps input delay and leaves 107 ps to cross the
die. The reset inputs in shift mode are timed against scan_clk as inputs with no hold budget.

The scan_en buffer tree broke the 320 ps slew limit at 38 pins in route-r2-e and 101 in route-r2-g (447 ps
at ``load_slew29695``). Both modes hold scan_en constant by case analysis, so the repair after the tree saw
no transition there, even with ``repair_design -case_ports``. From route-r2-h on, each repair of the limits
lifts that case analysis, and the electrical checks passed.

In shift mode the hold misses fell from 729 endpoints at FF in route-r2-e to 36 in route-r2-g and 33 in
route-r2-h, once the scan_clk branch into the cfg mux was delayed (see the record on clock trees).

Not checked
-----------

The other sign-off checks (function, logic, layout, decks) have not read these layouts. The DRC figure is
the router's own count. The clock-pin slew check has no limit to judge by, because the constraints set no
clock-path max transition.

Timing-driven netlist (route-l7)
--------------------------------

route-l7 routes place-l7 with the tree of cts-l7 (``runs/clock_tree.rst``). Before the ECO, the extracted
layout read +28.5 ps of setup at SS and -1.2 ps of hold at FF (4.6 ps in all); the ECO's hold repair left
+24.7 ps of setup at SS and +0.3 ps of hold at FF, with no hold buffer on a path that misses setup. The
router ended with no violation. The worst setup endpoints after the ECO (``make routed-reports``):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Clock
     - Slack at SS (ps)
   * - ``u_sb.state_q[67]``
     - clk_core
     - +24.7
   * - ``g_port[4].u_csum.price_sum_q[16]``
     - clk_core
     - +28.5
   * - ``u_sb.state_q[84]``, ``u_sb.state_q[55]``, ``u_sb.state_q[85]``
     - clk_core
     - +28.6 to +30.0
   * - ``u_axil.state_q[1]``
     - clk_cfg
     - +233.3
   * - ``eg_tvalid[7]``
     - clk_tx
     - +453.8

The Gray pointer bounds, which were the worst paths at placement, close with 31.5 ps or more.
