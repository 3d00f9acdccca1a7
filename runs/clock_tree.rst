Clock trees and the skew schedule
=================================

The trees are built on the placed design of place-r2 by the tree builder, and the scheduled offsets are then
made by hand: the divider gate's clock pin is moved up the clk_core tree, each bank clock pin gets a buffer
of its own taken from a higher tree net, and the scoreboard state and timer registers get one or two delay
buffers on each of their leaf nets. Delay buffers after each root mux bring the domain means to 325 ps, and
clk_cfg to the clk_core mean. Arrivals below are the midpoint of the early and late arrival at SS, with
placement estimates unless marked as routed.

Tree cells
----------

With RVT tree cells the clk_core tree reached a mean of 412 ps at SS, 62 ps over the insertion range. LVT
cells gave 326 ps and SLVT cells 286 ps, on the same placement (an earlier one of the same netlist, core
310 x 155 um). SLVT cells were kept, so that the tree comes in below the aim and the root delay buffers set
the mean.

.. list-table::
   :header-rows: 1

   * - Tree cells
     - clk_core mean (ps)
     - clk_core skew (ps)
     - clk_tx mean (ps)
     - Worst register clock slew (ps)
   * - RVT
     - 412.4
     - 69.2
     - 321.0
     - 97.9
   * - LVT
     - 325.9
     - 47.0
     - 264.0
     - 61.8
   * - SLVT
     - 285.5
     - 43.6
     - 230.4
     - 80.8

Leaf slew
---------

On the place-r2 placement the tree builder left 954 clk_core registers over 360 ps, against a mean of
339.5 ps, and a register clock slew of 133 ps at SS. The latest of them sat behind the clock gates that
synthesis inferred for the egress FIFO storage. The tree builder takes its leaf slew from a clock-path max
transition, which the constraints do not set. With ``set_max_transition -clock_path 60`` set before the
tree, skew and slew fell::

    [INFO CTS-0901]  Latency 270.6 - 345.7 ps, skew 75.1 ps, largest slew at a register 133.2 ps
    [INFO CTS-0901]  Latency 280.8 - 325.5 ps, skew 44.7 ps, largest slew at a register 49.8 ps

The flow now sets that limit before the tree. It must also stand in the constraints, because the own
clock slew check reads it from there and fails without it.

Root delay
----------

In route-r2-b the root delay buffers were added before the offsets, which then loaded the tree and raised
the clk_core mean from 335 to 347 ps at placement. The buffers are now added last, each of the size that
brings the mean nearest 325 ps. They sit above every offset, so the offsets keep their distance from the
mean. In route-r2-c the means came to 322.5 (clk_core), 324.2 (clk_cfg) and 325.0 ps (clk_tx) at placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Leaf slew limit
     - Root delay
     - clk_core mean, placed / routed (ps)
     - clk_core skew, placed / routed (ps)
   * - route-r2-a
     - none
     - before the offsets
     - 339.5 / 345.1
     - 75.9 / 75.0
   * - route-r2-b
     - 60 ps
     - before the offsets
     - 347.1 / not measured
     - 53.7 / not measured
   * - route-r2-c
     - 60 ps
     - last
     - 322.5 / 326.5
     - 53.7 / 52.5

Offsets and slew
----------------

In route-r2-c and -d the bank clock buffers had been picked by arrival alone. Each bank clock pin loads 25 fF, and
the BUFx2 cells picked drove them at 162 ps at SS. From route-r2-e on, a candidate whose slew at the pin is
over the 60 ps aim is taken only if nothing else is left, for the bank pins, the divider gate and the
scoreboard leaves alike. A buffer that meets the aim adds only about 15 ps at SS, so in route-r2-e the
scoreboard timers came to +13 ps and the divider gate, hung directly, to -140 ps, both off the schedule.
From route-r2-f on, a scoreboard leaf may take two buffers in a row, and each choice is judged by its worst
register rather than by the mean. The divider gate may take a buffer of its own. The scoreboard group then
landed at +34 to +47 ps, and the divider gate at -183 ps placed and -199 ps routed, 29 ps past its plan.

Shift mode
----------

In shift mode scan_clk reaches each tree through the second input of its mux, and the clk_cfg tree misses
the divider path. A sign-off run on route-r2-e (``--only slack,electrical``) found 729 hold misses in shift
mode at FF, most from the AXI4-Lite registers into clk_core registers. From route-r2-g on, each scan_clk
branch into a mux is delayed until every tree's registers see scan_clk as late as the latest tree does. The
clk_cfg branch took five buffers::

    align_scan_branches clk_cfg: 172.6 at the mux against 179.7, 5 buffers

Clock gates
-----------

In route-r2-g five FIFO registers behind one inferred clock gate arrived 67 ps after the clk_core mean on
the routed layout, and clk_core skew reached 94.7 ps, against 53.2 ps after the tree::

     30.99  802.12 v clkbuf_leaf_57__19184_/Y (BUFx6f_ASAP7_75t_SL)
     67.21  869.33 v g_port[4].u_fifo.clockgate$_91/GCLK (ICGx1_ASAP7_75t_SL)
     47.33  916.67 v clkbuf_0_g_port_4__u_fifo__0116_/Y (BUFx12f_ASAP7_75t_SL)

A step that hung every gate more than 30 ps off the mean again found none after the tree, so the lateness
was taken to come from a later stage, and the step was taken out again. The diagnosis below, on the
timing-driven netlist, places it in the tree stage itself.

.. list-table::
   :header-rows: 1

   * - Run
     - clk_core mean / skew, SS routed (ps)
     - Divider gate, SS / FF (ps)
     - Scoreboard group, SS (ps)
     - Bank clocks, SS (ps)
   * - route-r2-c
     - 326.5 / 52.5
     - -164.3 / -98.1
     - +15.5 to +45.2
     - -71.1 to -55.8
   * - route-r2-e
     - 329.9 / 55.8
     - -140.0 / -85.5
     - +13.2 to +42.2
     - -65.1 to -48.0
   * - route-r2-f
     - 342.0 / 70.0
     - -198.6 / -134.8
     - +34.1 to +47.3
     - -65.6 to -48.6
   * - route-r2-g
     - 341.9 / 94.7
     - -198.2 / -134.5
     - +30.6 to +50.7
     - -69.9 to -45.4
   * - route-r2-h
     - 336.8 / 82.2
     - -192.7 / -129.2
     - +33.5 to +47.3
     - -66.1 to -47.1

Gated branches on the timing-driven netlist
-------------------------------------------

With the constraints that synthesis applies (synth-l6, the same netlist as synth-l7), route-l6 read 81.8 ps
of clk_core skew at SS, over the limit of 80. ``scripts/gate_report.tcl`` lists every clock gate of clk_core
with its cell, place, the load and length of its output net, its own delay and its registers' arrivals,
against the free registers. It was run after the tree, after routing (route-l6, with the extraction before
the ECO) and after the ECO (with the extraction after it).

No gate changes cell or place from the tree to the ECO, and no gate's load changes: the stage that sets
the gated branches is the tree itself. Two things in it do so:

- Without a bound on skew, the tree builder spends skew on timing. With ``-max_skew`` given, it reports that
  nothing is gained by skew on purpose, and the free registers after the tree span 24.0 ps (264.1 to
  288.1 ps) in place of 42.1 ps (253.6 to 295.7 ps).
- It gives each gate's own net a root buffer (BUFx12f), even for the six registers that each gate clocks,
  and where the egress strip's rows are full, legalizing puts that buffer up to 31 um from the gate. The gate
  (ICGx1) then drives that wire and the buffer's input. 382 of the 936 gates got such a buffer; their
  registers arrive 54.6 ps after the gate's clock pin on average, against 27.9 ps where the gate drives its
  registers itself, and 35 of the 36 branches that arrived later than every free register after the tree
  had one. The tree builder hangs gates by its own estimate of the branch, so some buffered branches land
  at the level of the free leaves, 35 to 41 ps of gate delay and the buffer later.

Excerpt of the report after the tree (the committed flow of route-l6, arrivals at SS in ps)::

    gate                            cell   loads  wire_um  slew  clock_pin  gate_delay  registers
    g_port[6].u_fifo.clockgate$_33  ICGx1  1      26.8     70.3  252.7      38.0        320.4-320.6
    g_port[5].u_fifo.clockgate$_43  ICGx1  1      18.1     54.7  260.6      31.2        316.7-316.9
    g_port[2].u_fifo.clockgate$_45  ICGx1  4      5.2      32.5  236.9      23.3        260.3-260.4

The tree stage now bounds skew on purpose at 50 ps (``clock_skew_bound``, the bound that the tree builder's
own report named as leaving room), and then builds each gated branch again on its own
(``even_gated_branches``): the gate's own buffer is taken out, and each branch gets the choice that brings its
registers nearest the free registers' mean within the 60 ps slew aim, among the gate in its SLVT, LVT or RVT
flavour with no buffer, and an offset buffer at the registers or beside the gate. A choice changes only its
gate's output load, so every branch is tried at once, one choice at a time. Where legalizing moves a new
buffer more than 10 um from where it was put, it is taken out again and the branch keeps its best choice
without one (200 of 928 in cts-l7). A first version (cts-l7a) put buffers only at the registers: three
fire-unit gates that stand 19 to 23 um from their registers then drove that wire into the buffer, and their
branches came 15 to 18 ps later than every free register once routed (75.1 ps of skew in route-l7a), so a
buffer beside the gate became a choice too.

.. list-table:: clk_core at SS, ps (estimates after the tree and the offsets, extracted after routing)
   :header-rows: 1

   * - Stage
     - route-l6: free registers
     - route-l6: gated registers
     - route-l6: skew
     - route-l7: free registers
     - route-l7: gated registers
     - route-l7: skew
   * - After the tree
     - 253.6 to 295.7
     - 251.3 to 327.3
     - 76.0
     - 264.1 to 288.1
     - 247.2 to 304.7
     - 57.5
   * - After the offsets and root pads
     - not recorded
     - not recorded
     - 87.7
     - 307.9 to 340.6
     - 299.1 to 357.6
     - 58.6
   * - Routed, before the ECO
     - 313.3 to 355.2
     - 306.7 to 388.5
     - 81.8
     - 316.1 to 358.1
     - 298.7 to 361.9
     - 63.2
   * - After the ECO
     - 313.3 to 355.2
     - 306.7 to 388.5
     - 81.8
     - 316.1 to 358.1
     - 298.7 to 361.9
     - 63.2

On route-l7 the clock-tree check passes in both modes at SS and FF: clk_core 337.8 ps mean and 63.2 ps skew
at SS (41.6 ps at FF), clk_cfg 329.0 and 6.6 ps, clk_tx 319.1 and 10.1 ps, the divider gate at -181.8 ps
against -170 at SS and -120.7 against -102 at FF, and the bank clocks from -64.6 to -46.2 ps against -60 at
SS and from -45.3 to -31.7 ps against -36 at FF. The lower end of clk_core is now set by FIFO word gates that
the tree hung high, whose full rows leave no room for a delay buffer; the upper end by free registers.

Not checked
-----------

The FF values of the schedule rest on the assumed delay ratio of 0.6. Routed, route-r2-a gave 219.5 ps
against 345.1 ps for the clk_core mean, a ratio of 0.64, and every group stayed within 25 ps of its FF
value, so the schedule was left as planned.
