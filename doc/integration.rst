Umpqua-OFE integration notes
============================

Umpqua-OFE (``ofe_top``) is delivered as one flat hard block in ASAP7 with ten SRAM macros inside. The
die is 269.46 x 136.89 um and the core 265.14 x 132.57 um (|run|). The decision block and the risk gate
meet it on the north edge, the eight MACs on the south edge, and the AXI4-Lite master, clocks, resets and
test on the west edge. The east edge has no pins. The function at the ports is given in the interface
specification, and the structure in the implementation plan.

Every figure below names the run that measured it. |run| is the sign-off run of layout route-l7, and
|views| is the build and read of the hand-off views on the same layout. Figures from the block's own
checks on that layout name route-l7. Figures that rest on the typical-only SRAM views are marked as
estimates.

Pins
----

Signal pins sit on the die edge, on M4 on the west edge and on M5 on the north and south edges, as
placed in |views|. Positions are pin centres along the edge, from the south-west corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pins
     - Position (um)
   * - ``trig_data``, ``trig_valid``
     - North
     - M5
     - 257
     - x 31.1 to 245.7, on both sides of the verdict pins
   * - ``vd_valid``, ``vd_kill``, ``vd_mask``, ``st_inflight``
     - North
     - M5
     - 66
     - x 114.8 to 154.7
   * - ``eg_*`` of port p
     - South
     - M5
     - 68 a port
     - Under the port's bank column, ports 0 to 7 from west to east: x 16.2 to 34.4, 38.2 to 55.6,
       80.8 to 98.0, 103.1 to 119.9, 149.3 to 167.2, 170.7 to 188.5, 212.7 to 230.0, 235.2 to 252.8
   * - ``clk_core``, ``clk_tx``, ``scan_clk``, ``core_rst_n``, ``cfg_rst_n``, ``tx_rst_n``
     - West
     - M4
     - 6
     - y 67.0 to 67.5
   * - ``cfg_phase``, ``axil_*``
     - West
     - M4
     - 115
     - y 69.0 to 111.7
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - West
     - M4
     - 34
     - y 112.8 to 133.7

The supply pins are the VDD and VSS straps on M9 (vertical, 14.4 um pitch for a pair) and M8
(horizontal, 10.8 um pitch): VDD has 18 shapes on M9 and 12 on M8, VSS 19 and 13 (|views|). M1 to M7
are blocked over the whole die. M8 and M9 carry nothing but these straps, and the abstract leaves the
space between them free.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup and hold uncertainty
     - Expected from the chip
   * - ``clk_core``
     - 941.18 ps (1062.5 MHz), and 909.09 ps (1100 MHz) at the fast grade of releases 2.0 and 2.1
     - 28.2 ps, 8 ps (27.3 ps, 8 ps at the fast grade)
     - Chip PLL. Jitter and duty-cycle error must fit in the uncertainty.
   * - ``clk_tx``
     - 2560 ps (390.625 MHz)
     - 76.8 ps, 8 ps
     - The MAC subsystem clock, asynchronous to ``clk_core``, shared by all eight ports
   * - ``scan_clk``
     - 10 ns (100 MHz)
     - 300 ps, 8 ps
     - Tester clock, used only with ``scan_mode`` high

clk_cfg (1882.35 ps, 56.5 ps and 8 ps, or 1818.18 ps, 54.6 ps and 8 ps at the fast grade) is the block's
own divide-by-2 of clk_core, defined on the output
of its clock mux, and leaves the block only as ``cfg_phase``. clk_core and clk_tx must keep running
while any reset is held and when it is released, because each reset is also synchronized into the other
domains.

The constraints come in two modes, which fix these ports by case analysis.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``core_rst_n``, ``cfg_rst_n``, ``tx_rst_n``
     - Clocks
   * - ``func``
     - 0
     - 0
     - free
     - clk_core, clk_cfg, clk_tx
   * - ``shift``
     - 1
     - 1
     - 1
     - scan_clk at every flip-flop

Scan capture (``scan_mode`` high, ``scan_en`` low) has no constraint set of its own, and these views do
not time it.

Clock insertion
---------------

Port budgets count from the mean clock arrival at the block's registers. The block aims each tree at a
mean insertion of 325 ps at SS, and the neighbours must build their clocks to the same 325 ps, so that a
budget below is what the neighbour's logic may use outside the block. At FF the reference is the block's
measured mean. A neighbour whose clock arrives earlier than the reference spends hold slack on the ports
that it drives and setup slack on those that it samples, and one whose clock arrives later the reverse.

.. list-table::
   :header-rows: 1

   * - Clock
     - Layout
     - Mean insertion, SS
     - Skew, SS
     - Mean insertion, FF
     - Skew, FF
   * - clk_core
     - route-l7
     - 337.8 ps
     - 63.2 ps
     - 212.6 ps
     - 41.6 ps
   * - clk_cfg
     - route-l7
     - 329.0 ps
     - 6.6 ps
     - 193.7 ps
     - 6.7 ps
   * - clk_tx
     - route-l7
     - 319.1 ps
     - 10.1 ps
     - 197.7 ps
     - 11.6 ps
   * - clk_core
     - route-g3
     - 326.6 ps
     - 60.1 ps
     - 205.4 ps
     - 40.4 ps
   * - clk_cfg
     - route-g3
     - 330.9 ps
     - 3.3 ps
     - 194.6 ps
     - 2.7 ps
   * - clk_tx
     - route-g3
     - 312.3 ps
     - 16.7 ps
     - 196.4 ps
     - 14.1 ps

These are the clock-tree check's figures on release 1.0's layout route-l7 (release 1.1 keeps its tree) and
on release 2.0's layout route-g3, with the scheduled pins left out. The tree does not depend on the grade,
so route-g3's figures hold at both. The divider gate and the twelve SRAM clock pins are clocked early on
purpose. Their planned and measured arrivals at both corners on release 2.0, beside the means and skews of
the three functional trees, are tabled in the document Umpqua-OFE skew schedule, measured, generated from
the clock-tree check of route-g3. The arrivals at the SRAM clock pins are estimates, because the pins'
loads come from the typical views.

Port budgets
------------

Every input must hold its value until the reference arrival (minimum delay 0). Every input is assumed to
be driven by a BUFx4_ASAP7_75t_R, and every output to drive 10 fF. A stronger driver or a lighter load
only adds margin, and a longer wire on the chip side counts against the neighbour's budget. The reset
inputs are asynchronous: their path to the synchronizers is bounded by one clk_core period and has no
hold check.

The hand-off constraints write each budget out as a number against the ideal clock edge, with the
reference added: at SS an input delay of 325 ps plus the budget, an output delay of the budget less
325 ps. The slack columns are the worst of the group's paths read with those constraints, the netlist and
the parasitics in |views|.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
     - Input or output delay at SS
     - Worst setup slack, SS
     - Worst hold slack, FF
   * - ``trig_*`` in
     - clk_core
     - 45%, 423.5 ps
     - 748.5 ps
     - 216.7 ps
     - 44.3 ps
   * - ``vd_*`` in
     - clk_core
     - 65%, 611.8 ps
     - 936.8 ps
     - 45.1 ps
     - 29.7 ps
   * - ``st_inflight`` out
     - clk_core
     - 65%, 611.8 ps
     - 286.8 ps
     - 84.6 ps
     - 44.0 ps
   * - ``eg_tready`` in
     - clk_tx
     - 40%, 1,024 ps
     - 1,349 ps
     - 594.9 ps
     - 35.6 ps
   * - ``eg_tdata``, ``eg_tvalid``, ``eg_tlast``, ``eg_tuser`` out
     - clk_tx
     - 40%, 1,024 ps
     - 699 ps
     - 443.1 ps
     - 51.1 ps
   * - ``axil_*`` in
     - clk_cfg
     - 50%, 941.2 ps
     - 1,266.2 ps
     - 291.1 ps
     - 37.1 ps
   * - ``axil_*`` out
     - clk_cfg
     - 50%, 941.2 ps
     - 616.2 ps
     - 471.0 ps
     - 71.1 ps
   * - ``cfg_phase`` out
     - clk_core
     - 50%, 470.6 ps
     - 145.6 ps
     - 180.5 ps
     - 66.7 ps
   * - ``scan_mode``, ``scan_en``, ``scan_clk`` in operation
     - clk_core
     - 50%, 470.6 ps
     - 795.6 ps
     - 152.4 ps (with ``scan_in``)
     - 39.8 ps (with ``scan_in``)
   * - ``scan_in[c]``, ``scan_out[c]`` in operation
     - The clock of chain c
     - 50% of its period
     - As for that clock
     - 44.7 ps (``scan_out``)
     - 60.5 ps (``scan_out``)
   * - Every port in scan shift
     - scan_clk
     - 50%, 5,000 ps
     - 5,355.3 ps in, 4,644.7 ps out
     - 3,695.2 ps
     - 28.7 ps

The ``axil_*`` delays count from the clk_cfg edge without its generated clock's source latency, which
the hand-off constraints mark as included. The shift-mode reference is the measured scan_clk mean,
355.3 ps at SS and 217.4 ps at FF, and the functional references at FF are 212.6 ps (clk_core),
193.7 ps (clk_cfg) and 197.7 ps (clk_tx) (|views|).

Sign-off counted the same budgets from one register's derated clock arrival, on parasitics of its own
extraction, and the hand-off constraints count them from the reference alone. For clk_core at SS that
register's late arrival is 361.2 ps, 36.2 ps after the reference, so sign-off reads the setup slack of
the inputs about that much lower. The worst setup slack at SS is 28.6 ps here and 4.7 ps in sign-off,
where it lies on ``vd_mask[22]`` into the session state. Hold at FF is 6.1 ps against 5.7 ps, and the
``st_inflight`` output hold at FF 44.0 ps against 58.2 ps (|views| against |run|).

Port budgets of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is one layout that is signed off at both grades, so its ports are read with the hand-off
constraints of each grade. The budgets follow the clk_core period (the table above gives them at
1062.5 MHz; at 1100 MHz ``trig_*`` has 409.1 ps, ``vd_*`` and ``st_*`` 590.9 ps, ``cfg_phase`` 454.5 ps and
``axil_*`` 909.1 ps), and every budget counts from the 325 ps reference at SS, which the neighbours build,
and from the block's measured mean at FF. The worst slack of each group of the functional mode, read from
the netlist, parasitics and hand-off constraints of layout route-g3 (|views2|), is 0 ps or more at both
grades, so a neighbour built to 325 ps meets every port of the block at either speed.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS, 1100 MHz
     - Setup at SS, 1062.5 MHz
     - Hold at FF, both grades
   * - ``trig_*`` in
     - 193.6 ps
     - 210.3 ps
     - 27.6 ps
   * - ``vd_*`` in
     - 49.6 ps
     - 59.9 ps
     - 27.6 ps
   * - ``st_*`` out
     - 76.5 ps
     - 86.7 ps
     - 40.4 ps
   * - ``eg_*`` in
     - 558.3 ps
     - 558.3 ps
     - 29.2 ps
   * - ``eg_*`` out
     - 806.0 ps
     - 806.0 ps
     - 50.4 ps
   * - ``axil_*`` in
     - 308.2 ps
     - 338.4 ps
     - 42.6 ps
   * - ``axil_*`` out
     - 469.2 ps
     - 499.4 ps
     - 78.2 ps
   * - ``cfg_phase`` out
     - 189.8 ps
     - 204.9 ps
     - 61.5 ps
   * - ``scan_*`` in operation
     - 148.6 ps
     - 163.7 ps
     - 41.7 ps
   * - ``scan_*`` out in operation
     - 84.7 ps
     - 99.8 ps
     - 58.9 ps

The clk_core mean of release 2.0 is 326.6 ps at SS by the layout's own extraction (checks-g3), 1.6 ps after
the reference, so sign-off's port slacks and those against the reference differ by little. The clk_cfg and
clk_tx means are 330.9 ps and 312.3 ps at SS.

.. |views2| replace:: views of route-g3, ``make views`` in the closing run of release 2.0

Port budgets of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's ports are read in the same way from the netlist, parasitics and hand-off constraints of layout
route-s1 (|views21|). Every group's worst slack against the 325 ps reference is 0 ps or more at both grades.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS, 1100 MHz
     - Setup at SS, 1062.5 MHz
     - Hold at FF, both grades
   * - ``trig_*`` in
     - 202.1 ps
     - 218.8 ps
     - 31.9 ps
   * - ``vd_*`` in
     - 58.4 ps
     - 68.7 ps
     - 18.8 ps
   * - ``st_*`` out
     - 88.2 ps
     - 98.5 ps
     - 34.8 ps
   * - ``eg_*`` in
     - 501.5 ps
     - 501.5 ps
     - 35.6 ps
   * - ``eg_*`` out
     - 609.4 ps
     - 609.4 ps
     - 53.4 ps
   * - ``axil_*`` in
     - 382.7 ps
     - 412.9 ps
     - 45.1 ps
   * - ``axil_*`` out
     - 485.1 ps
     - 515.3 ps
     - 77.9 ps
   * - ``cfg_phase`` out
     - 179.5 ps
     - 194.6 ps
     - 53.7 ps
   * - ``scan_*`` in operation
     - 157.2 ps
     - 172.3 ps
     - 41.8 ps
   * - ``scan_*`` out in operation
     - 87.3 ps
     - 102.4 ps
     - 61.8 ps

The clk_core mean of release 2.1 is 329.6 ps at SS by the layout's own extraction (checks-s1), 4.6 ps after
the reference, and sign-off measured 329.5 ps. The clk_cfg and clk_tx means are 330.4 ps and 313.5 ps at SS.

.. |views21| replace:: views of route-s1, ``make views`` in the closing run of release 2.1

Port budgets of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2's ports are read as release 2.1's were, from the netlist, parasitics and hand-off constraints of
layout eco2-r1 (|views22|). Every group's worst slack against the 325 ps reference is 0 ps or more at both
grades. The ``axil_*`` inputs lose up to 65 ps of setup at SS, on ``axil_awvalid`` and ``axil_wvalid``,
whose path to the staging register now passes the staging gate 16 um away, and still keep 335.2 ps. The
strobes, which had no load in release 2.1, meet setup at SS with 459.4 ps at 1100 MHz and hold at FF with
79.4 ps. The hand-off parasitics come from a database read back from the spliced DEF, whose wires the
extraction splits differently from release 2.1's routed database, so paths that the change does not touch
read a few ps apart from release 2.1's views (``vd_*`` hold at FF 18.1 ps against 18.8 ps).

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS, 1100 MHz
     - Setup at SS, 1062.5 MHz
     - Hold at FF, both grades
   * - ``trig_*`` in
     - 206.3 ps
     - 223.1 ps
     - 31.4 ps
   * - ``vd_*`` in
     - 61.2 ps
     - 71.5 ps
     - 18.1 ps
   * - ``st_*`` out
     - 81.4 ps
     - 91.7 ps
     - 34.5 ps
   * - ``eg_*`` in
     - 503.2 ps
     - 503.2 ps
     - 35.2 ps
   * - ``eg_*`` out
     - 597.9 ps
     - 597.9 ps
     - 52.9 ps
   * - ``axil_*`` in
     - 335.2 ps
     - 365.3 ps
     - 45.8 ps
   * - ``axil_*`` out
     - 480.3 ps
     - 510.5 ps
     - 78.3 ps
   * - ``cfg_phase`` out
     - 174.5 ps
     - 189.6 ps
     - 51.6 ps
   * - ``scan_*`` in operation
     - 155.1 ps
     - 170.2 ps
     - 45.3 ps
   * - ``scan_*`` out in operation
     - 78.1 ps
     - 93.2 ps
     - 62.2 ps

.. |views22| replace:: views of eco2-r1, ``make views`` on the release 2.2 build

Port budgets of release 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.3 is a new layout, and its ports are read in the same way from the netlist, parasitics and
hand-off constraints of layout route-v3 (|views23|). Every group's worst slack against the 325 ps reference
is 0 ps or more at both grades. The ``vd_*`` inputs keep the least setup margin, 46.0 ps at 1100 MHz, and
every hold at FF is 23.4 ps or more.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS, 1100 MHz
     - Setup at SS, 1062.5 MHz
     - Hold at FF, both grades
   * - ``trig_*`` in
     - 149.4 ps
     - 166.1 ps
     - 32.4 ps
   * - ``vd_*`` in
     - 46.0 ps
     - 56.3 ps
     - 23.4 ps
   * - ``st_*`` out
     - 69.5 ps
     - 79.8 ps
     - 33.7 ps
   * - ``eg_*`` in
     - 623.7 ps
     - 623.7 ps
     - 35.4 ps
   * - ``eg_*`` out
     - 693.8 ps
     - 693.8 ps
     - 52.0 ps
   * - ``axil_*`` in
     - 298.0 ps
     - 328.2 ps
     - 45.7 ps
   * - ``axil_*`` out
     - 394.1 ps
     - 424.3 ps
     - 71.3 ps
   * - ``cfg_phase`` out
     - 154.3 ps
     - 169.4 ps
     - 59.9 ps
   * - ``scan_*`` in operation
     - 121.6 ps
     - 136.7 ps
     - 47.5 ps
   * - ``scan_*`` out in operation
     - 113.7 ps
     - 128.8 ps
     - 56.0 ps

The clk_core mean of release 2.3 is 335.4 ps at SS by the layout's own extraction (checks-v3), 10.4 ps after
the 325 ps aim, within the 300 to 350 ps window.

.. |views23| replace:: views of route-v3, ``make views`` in the closing run of release 2.3

Port budgets of release 2.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.4's ports are read in the same way from the views of route-v9 (``make views`` in its closing run).
Every group's worst slack against the 325 ps reference is 0 ps or more at both grades. The ``vd_*`` inputs
keep the least setup margin, 33.9 ps at 1100 MHz and 44.2 ps at 1062.5 MHz; ``trig_*`` inputs have 211.5 and
228.2 ps, ``st_*`` outputs 40.5 and 50.8 ps. Every hold at FF is 28.6 ps or more (``eg_*`` inputs). The
clk_core mean is 333.4 ps at SS (checks-v9).

Verdict and status
------------------

The verdict path is the tightest interface of the block. ``vd_valid``, ``vd_kill`` and ``vd_mask`` go
from the pins through the mask, merge and next-state logic straight into the session state registers,
and a verdict acts at the clk_core edge that captures it. The risk gate has 65% of the period from the
reference, and the block closes the rest with 45.1 ps to spare at SS (|views|). Sign-off, which counts
from a later register arrival, leaves 4.7 ps (|run|).

``st_inflight[s]`` comes from a status register loaded at every edge from the state that session s held
in the cycle before, so it follows the state by one cycle. A session accepted at E1 raises its bit at E2.
The register is clocked at the clk_core mean, and its output reaches the pin 84.6 ps inside its budget at
SS (|views|). Each rise of a bit is owed exactly one verdict. ``GUARD_TIME`` must be set longer than the
risk gate's longest latency from a rise of ``st_inflight`` to its verdict, and a session expires 34
clk_core cycles after the edge that wrote its beat 0 if no verdict has been captured by then. The
verdict inputs are ignored during ``core_rst_n``.

AXI4-Lite and cfg_phase
-----------------------

The AXI4-Lite slave runs on clk_cfg, which the master cannot see. The master runs on its own divided
clock and keeps it in step with ``cfg_phase``. Its rising edges must be the clk_core rising edges that
end a cycle in which ``cfg_phase`` is high, and every ``axil_*`` signal changes and is sampled only at
those edges. The master must follow ``cfg_phase`` again after every ``cfg_rst_n``, since the divider
restarts when that reset ends. A clk_core reset alone never stops or shifts clk_cfg.

Resets
------

``core_rst_n``, ``cfg_rst_n`` and ``tx_rst_n`` are active low. Each is asserted asynchronously and
released through a synchronizer inside the block, so the chip needs no synchronizer of its own. Each must
be held low for at least 24 clk_core cycles (22.6 ns, or 21.8 ns at the fast grade, so 22.6 ns serves
both), so that every synchronizer into another clock sees it. After power-up all three must be applied. Later they may be applied alone or together, in any order
and overlap.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect seen by the chip
   * - ``core_rst_n``
     - Every session returns to IDLE and ``st_inflight`` falls, without a record. A frame that a MAC has
       started is closed with zero beats and a poisoned last beat, and the other queued beats are
       discarded. Triggers are dropped until ``GUARD_TIME`` cycles after the release, and ``vd_*`` is
       ignored while the reset is held. clk_cfg, ``cfg_phase``, the configuration, ``SEQ``, ``IPID`` and
       the memories are kept.
   * - ``cfg_rst_n``
     - The AXI4-Lite slave and the configuration registers return to their reset values, so
       ``SESSION_ENABLE`` becomes 0. ``cfg_phase`` is low from the third clk_core edge after
       ``cfg_rst_n`` falls, and clk_cfg stops low with it, so the master can see up to two more rising
       edges of clk_cfg. The slave accepts no address at them, and a response that was pending when the
       reset fell can still be taken at the first. Both stay low until the reset ends and restart together
       after it. Traffic already accepted continues.
   * - ``tx_rst_n``
     - ``eg_tvalid`` falls at once and ``eg_tready`` is ignored. Every egress FIFO is emptied and every
       frame in progress or queued is abandoned, and triggers to a port are dropped until its egress side
       is out of reset and its abandoned sessions are released.

After a clk_core or clk_tx reset, software must load ``SEQ`` and ``IPID`` of every session again before
it enables sessions, because either reset can lose a committed frame whose session has already advanced.

Supply and power
----------------

At the workload run (``test=workload``, TT, clk_core at 1062.5 MHz) the block draws 84.94 mW (|run|).
The ten SRAMs take 48.87 mW of it: their typical views give about 3.0 mW for each template bank and
5.8 mW for each session bank, and the specification's limits add an estimated 1.5 mW and 0.6 mW, so the
total is an estimate. Of the rest, the clock network takes 11.35 mW, the sequential cells 20.39 mW and
the combinational cells 4.33 mW. Leakage is 1.40 mW of the total. Release 2.0 draws 88.90 mW on the same run at 1100 MHz, 1.43 mW of it
leakage, with the SRAM estimates scaled to 1.553 mW and 0.621 mW (signoff-g1100).

The static drop is held to 3% per rail, 21 mV at the 0.7 V typical supply. The analysis feeds each net
over its M9 pins, 18 straps for VDD and 19 for VSS, each one a feed point along its whole length, which
stand for the chip grid's connections. It measured 8.36 mV (1.19%) on VDD at session bank 1 and 8.73 mV
(1.25%) on VSS at a clk_core leaf buffer (x 114.6, y 21.1 um), 40% and 42% of the budget, with the SRAM
power of the estimate above, so both are estimates (|run|). The rest belongs to the chip: its own drop to
the block's M9 pins adds to the block's, and must stay within 12.6 mV on VDD and 12.2 mV on VSS. Release
2.0 at 1100 MHz measured 9.28 mV (1.33%) on VDD at a clk_core tree buffer (x 87.8, y 21.3 um) and 8.58 mV
(1.23%) on VSS at session bank 0 (signoff-g1100), which leaves the chip 11.7 mV on VDD and 12.4 mV on VSS
for that release.

Test
----

With ``scan_mode`` high every flip-flop runs on ``scan_clk``. With ``scan_en`` also high the 16 chains
shift from ``scan_in[c]`` to ``scan_out[c]``, and with ``scan_en`` low the flip-flops capture. In
operation both are held low and ``scan_out`` carries no function. No chain crosses a clock domain, so no
chain has a lockup latch, and the synchronizers' first stages are left off the chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock in operation
     - Scan flip-flops
   * - 0
     - clk_cfg
     - 403
   * - 1 to 14
     - clk_core
     - 1,490 each, but 1,489 in chains 1 and 8
   * - 15
     - clk_tx
     - 680

The chains hold 21,941 scan flip-flops (route-l7). The longest chain, 8.7% above an even share of
1,371.3, sets the shift time: 1,490 ``scan_clk`` cycles a load, 14.9 us at 100 MHz. The chains are
stitched by placement, so their order follows from the scan inputs in the netlist.

Spare cells and metal-only changes
----------------------------------

Release 2.1 is release 2.0's netlist, outline, pins, macros, power grid, scan architecture and skew
schedule in a new layout, route-s1, that carries spare cells, so that a logic fix found after the base
masks are made can be built by a change to metal alone. The spares stand in 132 groups: 13 in the egress
strip, four in each of the four channels between bank pairs and 103 in the upper region. They come to
2,194 cells and 276.2 um2, and 346 of them are flip-flops, 264 on clk_core, 50 on clk_tx and 32 on clk_cfg
(place-s1). Each spare is named ``spare_`` with its group's number and its kind, for example
``spare_042_nand21`` or ``spare_042_ff_clk_core_0``.

.. list-table:: Cells of one group
   :header-rows: 1

   * - Cell
     - Count
     - Inputs held
     - Use
   * - ``TIEHIx1_ASAP7_75t_R``
     - 1
     -
     - Holds the group's high inputs
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     -
     - Holds the group's low inputs
   * - ``NAND2x1_ASAP7_75t_SL``
     - 2
     - High
     - Logic
   * - ``NOR2x1_ASAP7_75t_SL``
     - 2
     - Low
     - Logic
   * - ``INVx1_ASAP7_75t_SL``
     - 2
     - Low
     - Logic
   * - ``AO21x1_ASAP7_75t_SL``
     - 1
     - Low
     - Logic
   * - ``OA21x2_ASAP7_75t_SL``
     - 1
     - High
     - Logic
   * - ``XOR2x1_ASAP7_75t_SL``
     - 1
     - Low
     - Logic
   * - ``BUFx4_ASAP7_75t_SL``
     - 1
     - Low
     - Drive for a long wire or a heavy load
   * - ``BUFx2_ASAP7_75t_R``
     - 2
     - Low
     - Hold delay, the buffer that hold repair uses
   * - ``SDFHx1_ASAP7_75t_R``
     - 2 for each clock whose registers lie within the group's reach
     - D low
     - Register, the scan flip-flop of the design's registers

The logic gates are SLVT, because a metal-only change cannot give a cell another threshold later. The
hold buffers and flip-flops are the RVT cells that they stand in for. The outputs are left open, and a
spare flip-flop's QN drives only the next scan input.

The groups were placed and fixed before global placement, so that the logic was placed around them. They
stand on a staggered grid laid out for each region 1 um inside its rule, 0.108 um clear of the M5 straps'
via columns, and in the channels 2.16 um beyond the banks' halos on their pin sides. Coverage was sampled
on a 1 um grid, and no group had to be added for a point that the grid missed.

Distances are Manhattan, from a cell's centre to the nearest edge of a complete group's box.

.. list-table::
   :header-rows: 1

   * - Cells
     - Rule
   * - Standard cells in the egress strip, the channels and the upper region
     - 20 um
   * - Cells of the scoreboard (``u_sb``) and the trigger register (``u_trig``), anywhere in the upper
       region
     - 12 um

The scoreboard and the trigger register have the tighter rule because their fixes land on the verdict and
trigger paths, and it holds over the whole upper region because release 2.0's placement spread both units
over all of it. The rules also hold for each clock, and a register of clock C lies within its rule of a
spare flip-flop on C.

A spare flip-flop is clocked from its clock's root net ahead of the clock gates, and the clock-tree stage
balances it with the domain's registers. Its SE is on ``scan_en``, and it is stitched by location into a
chain of its clock. With the spares, each of the 14 clk_core chains holds 1,508 or 1,509 flip-flops, the
clk_cfg chain 435 and the clk_tx chain 730 (place-s1). The equivalence proof of the stitched netlist
against the RTL, with ``scan_en`` held at 0, passes with the spares in the netlist and no exception written
for them.

The spare-cell check, ``scripts/spare_check.tcl``, holds the layout to the rules and the group's contents.
It also fails on a spare that is not fixed, a spare input off its group's tie, a spare clock off its root
or behind a clock gate, scan pins off the chain or ``scan_en``, and a spare output that drives anything but
the next scan input or ``scan_out``. ``make r21-spare-check`` runs it on the placed design in CI,
``make r21-spare-check-final`` on the routed database within ``make signoff``, and
``make r21-spare-check-bad`` on the broken layouts in ``tests/cases/spare_check_bad``, where it must fail.

Making a change
~~~~~~~~~~~~~~~

A metal-only change may alter the wiring of M1 to M7 and the vias between those layers, and nothing else.
No cell is added, removed, moved, flipped, resized or given another threshold, and fill, taps, macros,
pins and the M8 and M9 straps stay, so the abstract does not change. A change is built in these steps:

1. The spares are taken from the spare-cell map of the grade's views. Gates come from the group nearest
   the logic that the fix changes, and flip-flops from the nearest group with spares on that logic's clock
   (column ``clock``). By the rules that group is within 20 um, or 12 um at the scoreboard and the trigger
   register.
2. Each input that the fix uses is cut from its tie and routed from the logic, and the output is routed to
   its loads. Inputs that the fix leaves unused stay tied.
3. A spare flip-flop stays on its chain. Its D is cut from the low tie and routed from the fix, and its
   QN, which keeps driving the next scan input, is also routed to the fix's loads. CLK, SI and SE stay as
   they are, so the flip-flop keeps its balanced clock, and scan still shifts through it and tests it.
   QN is its only output, so the fix takes the register's value inverted.
4. Hold is padded where a new arc needs it (below).
5. The changed layout is signed off again at both grades, 1100 MHz and 1062.5 MHz, as route-v3 of
   release 2.3 was in signoff-v1100 and signoff-v1062.

The ``vd_*`` ports have a minimum input delay of zero, so a short new arc from them needs hold delay at
FF. It is padded with the group's two hold buffers on the arc's own input, and not on the pin's net, the
input buffer's trunk or a D pin that the long verdict arcs share, because those nets carry the setup
margin of the verdict paths. Release 2.1's repair and ECO stages aim to keep every hold buffer off the
``vd_*`` paths within 30 ps of the worst ``vd_*`` setup slack, and pad the short arcs on their own inputs
instead. On route-v3 of release 2.3, 18 hold buffers still sit on such paths, 12 of them on arcs whose own
branch had no other place (``runs/release23.rst``), and route-s1 of releases 2.1 and 2.2 had 16, none of
them on the worst verdict path (``runs/release21.rst``). Release 2.0's
worst verdict path carried two hold buffers, 64 ps in all, one on the pin's net ahead of its input buffer
and one at the shared D pin.

A fix that adds a crossing between clock domains is outside the fabric's scope, because a spare flip-flop
on a scan chain cannot serve as the first stage of a synchronizer.

Given the change's mapping (``SPARE_MAPPING``), the spare-cell check passes only if exactly the spares that
the mapping joins are in use and every other spare is still tied, open and fixed. It also reports, for each
cell type, the standard cells that no longer have an unused spare of that type within their region's reach.
Without a mapping it expects an unused fabric.

Spare-cell map
~~~~~~~~~~~~~~

``make views`` writes the map with the views of each grade, as ``views/ofe_top_spares.csv``, generated by
``scripts/spare_check.tcl`` from the routed database. After a comment line that names the generator, it
has one line for each spare cell.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``instance``
     - Instance name
   * - ``cell``
     - Master cell
   * - ``x_um``, ``y_um``
     - Lower-left corner of the cell (um)
   * - ``region``
     - ``strip``, ``channel_0`` to ``channel_3`` or ``upper``
   * - ``clock``
     - For a flip-flop, the clock whose root reaches its clock pin, and empty for the other cells
   * - ``chain``
     - For a flip-flop, the scan chain that holds it
   * - ``use``
     - Only with a change's mapping: ``used`` for a spare that the change takes and ``unused`` for the
       others. Release 2.2's map has it, and release 2.3's, with every spare unused, has no such column

Release 2.2 (ECO 2)
~~~~~~~~~~~~~~~~~~~

Release 2.2 is release 2.1 with ECO 2, which makes a null write (every ``axil_wstrb`` bit low) have no
effect (interface specification, section AXI4-Lite). It was built in metal alone on release 2.1's layout:
the cells, their places and thresholds, fill, taps, macros, pins, the power grid above M7, the clock trees
and the scan chains are release 2.1's, and the abstract is unchanged. The masks that change are the 13
layers of M1 to M7 and V1 to V6. Every other layer, from the wells to V0 and from V7 to M9, is release 2.1's
byte for byte in its geometry (``views/ofe_top_masks.csv``, written by ``scripts/layout_sums.py`` from the
GDS of eco2-r1 against the recorded checksums of release 2.1's released GDS).

The change takes 14 spares of groups 029, 068 and 081, all gates and buffers near the AXI4-Lite slave on the
west edge, and no spare flip-flop (spare-cell map, column ``use``). The ``axil_wstrb`` pins now have loads:
each enters through a spare buffer, ``axil_wstrb[2:0]`` near their pins at y 100.6 to 100.9 um and
``axil_wstrb[3]`` near its pin at y 69.1 um. After the change, 11 standard cells have no unused NAND2, NOR2,
buffer or hold buffer within reach (the scoreboard's ``cfg_rdata`` registers near group 068, under the 12 um
rule), and every other cell keeps a spare of every type within its rule (spare-cell check, checks-e1).

Release 2.3
~~~~~~~~~~~

Release 2.3 is a new layout of release 2.2's function with two faults mended (interface specification,
sections Where requests meet and Clocks and resets). Outline, pins, macros, power grid, scan architecture,
the skew schedule's groups and the spare-cell fabric are release 2.1's, but every cell is placed again, so
every mask changes and release 2.2's spare-cell map does not apply. Its own map, in each grade's views, lists
the 2,194 spares of the 132 groups, none of them in use. Software sees two changes: a template access is answered within a few
cycles while its port sends or is paused, and a reset that falls near a clock edge leaves ``SEQ``,
``IPID``, the descriptors and the egress FIFO pointers whole. A write of a descriptor or of a template word's
low half that the fall of ``cfg_rst_n`` cuts can still take effect at the first clk_cfg edge after the fall,
so software that writes one around a clk_cfg reset writes it again after the reset.

Release 2.4
~~~~~~~~~~~

Release 2.4 is a new layout of release 2.3's function with two faults mended (interface specification,
sections Frames and Clocks and resets). Outline, pins, macros, power grid, scan architecture, the skew
schedule's groups and the spare-cell fabric are release 2.1's, every cell is placed again, and release 2.4's
own spare-cell map, in each grade's views, lists the 2,194 spares of the 132 groups, none of them in use.
Software sees one change: after a clk_core reset each commit record is whole, the record from before the
reset or the new one. A block built with ``EGRESS_FIFO_DEPTH`` 7 or 8 now sends the TCP checksum of section
Frames on every port; the delivered block is built at depth 4, as before.

Hand-off views
--------------

``make views`` writes the views from the routed database, and ``make views-read`` reads each of them once
with the tool that integration uses. Both run within ``make signoff``. The timing models and the
constraints are written one mode and corner at a time, each in a session of its own, so that each model
has its own corner's clock-to-output times.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Read by
   * - GDS
     - The routed block merged with the cell layouts, with the SRAMs as empty cells
     - KLayout
   * - LEF abstract
     - Outline, signal pins as placed, VDD and VSS pins on the M8 and M9 straps, M1 to M7 blocked over
       the whole die. It is written by the layout tool from the routed database.
     - OpenROAD
   * - Liberty, ``func`` at SS and FF
     - Timing model of the routed block with its clock trees, written from the constraints without the
       input driver
     - OpenSTA
   * - Liberty, ``shift`` at SS and FF
     - The same in scan shift, where every port is timed on ``scan_clk``. The functional models hold no
       ``scan_clk`` arc, so the chip's scan timing needs these.
     - OpenSTA
   * - Netlist
     - Verilog of the final netlist, without taps and fillers
     - OpenSTA
   * - Power netlist
     - The same with the VDD and VSS ports and every cell's supply pins, taps included, for the chip's LVS
     - OpenROAD
   * - SPEF
     - Extracted parasitics of the routed block. The kit has one RC set, so one file serves both corners.
     - OpenSTA, at both corners
   * - SDC, ``func`` and ``shift`` at SS and FF
     - Constraints of each mode, standing alone: they source no file, and every port budget is a number
       against the reference of that corner
     - OpenSTA, with the netlist and the SPEF

In |views| every read passed. OpenROAD read the abstract and found 1,022 signal pins on the die edge and
the layers above, the supply pins on M8 and M9 only, and M1 to M7 blocked. KLayout read the GDS with
``ofe_top`` as its one top cell, drawing on M1 to M9, every pin label on a pin shape, and no cell without
layout but the two SRAM masters. OpenROAD linked the power netlist from the cells' LEF, with every one of
its 104,476 instances on VDD and VSS. OpenSTA read the netlist, the SPEF and the constraints of each mode
and corner, with parasitics on every loaded net and the slacks given above, and instanced each timing
model under a top with the netlist's ports, all 1,022 of them linked. The abstract, the GDS and the
netlists name the same ports, and the abstract and the GDS the same outline. The reads fail on a broken
view: a truncated abstract and constraints that source an installed file are kept as bad cases.

Not read: the GDS was not compared with the power netlist, since the kit has no LVS deck (sign-off traced
the GDS metal to the cells' pins instead), and the model writer leaves out path exceptions given with
``-through`` or ``-to``, which in these constraints bind only paths inside the block. The timing models are
compared with flat timing below. The scan chain order is not a view of its own.

Timing models against flat timing
---------------------------------

``make views-compare`` times the routed netlist with its SPEF flat, one mode and corner a session, and
compares every arc and check of the timing model of that mode and corner with the same arc measured there.
Each comparison is written to ``reports/views_compare_MODE_CORNER.rpt``, every arc with its difference. An
arc further from flat timing than the bound fails the target, and so does an arc found on one side only.
The flat timing runs in the layout tool, which also writes the models, so that a difference belongs to the
model and not to a second timer. ``COMPARE_BUILD`` points the target at another build with files of the
same names. ``make views-compare-bad`` runs two broken cases, where each must fail. The first is a copy of
the functional SS model with the setup of ``vd_valid`` 200 ps longer and the hold of ``trig_valid`` left
out. The second is the functional SS flat timing with the reset wire of ``core_rst_n`` into clk_tx
1,000 ps long and the reset wires of ``tx_rst_n`` left out.

Both sides are taken under the model writer's conditions. The constraints are read without
``set_driving_cell``, and every clock is propagated from an ideal edge at its port. Every output carries
10 fF, the load of the port budgets, and every input has a transition of 0 ps. The model is read at 10 fF
plus its output pin's own capacitance, which is how OpenSTA loads it. The writer does not treat every kind
of arc alike, so flat timing measures each kind as the writer does, and the chip must add what the model
leaves out.

.. list-table::
   :header-rows: 1

   * - Arc in the model
     - Contains
     - Measured flat
     - The chip adds
   * - Clock to output, latest and earliest (``rising_edge`` tables, the early ones in the group with an
       ``sdf_cond``)
     - Delay from the edge at the clock port through the clock tree and the register to the output,
       without the derates of the constraints
     - Latest and earliest arrival at the output, with the derates removed
     - The block's derates, 0.95 early and 1.05 late
   * - Output transition (transition tables of the same groups)
     - Slew at the output
     - Slew at the output, with the derates removed
     - Nothing
   * - Clock tree (``min_clock_tree_path``, ``max_clock_tree_path``)
     - Earliest and latest clock arrival at a register or macro clock pin, without derates
     - The same arrivals, with the derates removed
     - The block's derates, as for clock to output
   * - Setup and hold of the other inputs (``setup_rising``, ``hold_rising``)
     - Latest and earliest arrival at the input, after the edge of its clock at the port, that the block
       accepts, with the derates and without the clock uncertainty
     - The same, with an input delay of 0 on that clock and the paths into other clocks' registers cut
     - Its own clock uncertainty
   * - Setup of ``core_rst_n``, ``cfg_rst_n`` and ``tx_rst_n`` (``recovery_rising`` or ``setup_rising``,
       functional models only)
     - The recovery or setup check at the reset synchronizers, with the clock latency counted and against
       the next edge of the related clock, as for any other input
     - The same, with the block's latency-free bound on the reset pins removed
     - Nothing from these arcs, which are not budgets. The chip bounds each reset wire itself (below).
   * - Minimum period
     - The clock's own register paths, with the derates and the uncertainty of the constraints
     - The same
     - Nothing
   * - Minimum pulse width
     - The shortest pulse at the clock port that meets every register's pulse check, with derated edges and
       without clock reconvergence pessimism removal
     - The same, with the removal turned off
     - Nothing. The requirement is pessimistic.

The delay arcs carry no derate while the checks do, so the chip's timing must derate the model's
clock-to-output and clock tree arcs by the block's factors (``set_timing_derate -cell_delay`` on the
block's instance) and must not derate its checks. Without that, the latest clock-to-output times are up to
5% early and the earliest up to 5% late, which is optimistic for setup and for hold at the chip. In
|views| that is up to 63.9 ps at SS and 33.0 ps at FF on the latest, and 45.9 ps and 25.3 ps on the
earliest. Whether the chip's timer applies a cell derate to the clock tree arcs of a model was not checked.

The minimum pulse widths keep the spread between the derated early and late edges of a pin that clock
reconvergence pessimism removal would take out. They ask 18.4 to 33.9 ps more than the block needs
(|views|), and the widest, 132.6 ps at SS, is 28% of clk_core's high phase.

The block bounds each reset wire, from the pin to the synchronizer with the recovery or setup time, to one
clk_core period with the clock latency ignored (``set_max_delay -ignore_clock_latency``). A Liberty check
always counts from the related clock pin through the model's clock tree, so the model cannot state such a
bound, and its reset arcs come out as ordinary recovery checks against the clock latency. They are compared
as such. The bound itself is checked flat as the reset wire check, which fails on a wire above its bound
and on a reset pin that has arcs on one side only. In |views| the block's part of a reset wire is 16.2 to
52.7 ps at SS and 7.5 to 25.5 ps at FF, and at least 888.5 ps of the period are left. The chip must bound
the wire to each reset pin with its own ``set_max_delay -ignore_clock_latency``, so that the whole path to
the synchronizers stays within one clk_core period. In shift mode the resets are held by case analysis, and
neither side has a reset arc.

The model has no clk_cfg, so its ``axil_*`` arcs refer to clk_core, and flat timing measures them with the
input delay on clk_core, one clk_core period from launch to capture. A chip that times these ports on its
own divided clock must give the paths to and from them two clk_core periods for setup.

The bound is 5 ps on every arc, in either direction. Between two index points a table lookup is only as
good as the line between them. In |views| the clock-to-output arcs agree within 1.8 ps and the output
transitions within 2.3 ps, so lookup costs about 2 ps at these conditions. The thinnest margin that
integration keeps at the block's edge is the hold slack of its ports at FF, 5.7 ps in sign-off (see Port
budgets). A model error beyond that could hide a hold miss at the chip, or show one that flat timing does
not have. The writer's other known simplification, the exceptions with ``-through`` or ``-to`` that it
leaves out, binds only paths inside the block and adds nothing at the ports.

.. list-table:: Largest difference, model less flat timing (ps), |views|
   :header-rows: 1

   * - Arcs
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - Clock to output, latest (1,252)
     - +1.8
     - +0.9
     - +1.0
     - +0.7
   * - Clock to output, earliest (1,252)
     - -0.8
     - -0.5
     - -0.8
     - -0.5
   * - Output transition (2,504)
     - -2.3
     - -1.2
     - -2.3
     - -1.2
   * - Setup of the resets (8, functional mode only)
     - 0.0
     - 0.0
     - none
     - none
   * - Setup of the other inputs (760)
     - +1.2
     - +0.7
     - +6.9
     - +3.0
   * - Hold (760)
     - +0.2
     - +1.0
     - +0.4
     - +1.0
   * - Minimum period
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - Minimum pulse width
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - Clock tree, latest and earliest
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - Arcs above the bound
     - 0 of 6,552
     - 0 of 6,552
     - 4 of 6,536
     - 0 of 6,536
   * - Reset wires within one clk_core period (9, functional mode only)
     - 9 of 9
     - 9 of 9
     - none
     - none

One difference stays above the bound, and the comparison fails on it. In shift mode at SS, four setup
checks of ``axil_awaddr`` bits are 6.5 to 6.9 ps larger than flat timing, which is pessimistic. All four
end at ``u_axil.req_q`` through ``u_axil._2399_`` (AO32x1), whose A2 and B2 inputs carry one signal, once
through an inverter. The layout tool takes the gate's two inputs together (joint inputs), which adds about
0.4 ps in flat timing, while its model writer adds 6.9 ps with the data falling and 3.5 to 3.7 ps rising,
and only while shift mode holds ``scan_en`` at 1. With joint inputs off on both sides, or the gate's arcs
fixed at one value on both, model and flat timing agree within 0.6 ps, and with the case analysis taken
from the writer alone the model matches flat timing, so the error lies in how the writer times that gate
under the case analysis. The four rows stand in the pending list as a tool row. Two other
registers show smaller differences, by up to 4.9 ps (``g_port[2].u_tx.data_q[27]``, from ``eg_tready[2]``)
and 3.7 ps (``u_axil.state_q[2]``), whose gates were not traced. In functional mode the same ports differ
by 1.2 ps at most, and scan shift keeps 3,695.2 ps of setup slack.

Release 1.1's models, written from the ECO database in the closing run of release 1.1 (signoff-e1's build),
compare in the same way: every arc within the bound but five shift-mode setup arcs at SS, 6.7 to 7.1 ps
pessimistic, the four above and ``axil_awaddr[8]``, whose worst path ECO 1's page decode joins to the same
gate and register.

Release 2.0's models, written from the database of layout route-g3 for each grade, compare in the same way
at both grades: every functional arc is within the bound, and ten shift-mode arcs are not. The setup of
``axil_awvalid``, ``axil_arvalid`` and ``axil_wvalid`` is 12.2 ps (data rising) and 5.1 ps (falling)
pessimistic at SS and 6.5 ps at FF, through ``u_axil._2680_`` (AO332x1), whose input B3 carries the
signal of C2 by another branch. The hold of ``eg_tready[6]`` at SS is 5.2 ps pessimistic, through
``g_port[6].u_tx._0341_`` (AO32x1), whose inputs B1 and B2 share one net that carries the signal of A1 by
another branch. For each gate, model and flat timing agree once the other branch's inputs are floated in a
scratch copy or the ``scan_en`` case analysis is lifted, which places the error in the writer, as for
release 1.0. The models were written one corner a session from constraints without ``set_driving_cell``
from the start; written so again (views-retry), every model gave the same arcs to 0.01 ps, on release 1.0's
and 1.1's builds too. All these arcs are pessimistic: a chip that times scan shift with the models sees up
to 12.2 ps less margin than flat timing gives, and misses no check.

Not compared: each table was read at one point only, the writer's own input transition and the port
budgets' load, so other slews and loads are not covered. The model's pin capacitances and its transition and
capacitance limits were not compared. Flat timing in OpenSTA, the tool that integration uses, was not
compared either, and it differs from the layout tool's. In a trial at func SS, OpenSTA gave the hold of
``vd_mask[11]`` as 203.8 ps, 20.1 ps below the model and the layout tool.

What the figures rest on
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Rests on
   * - Outline, pins, supply straps
     - |views|
     - The routed layout
   * - Clock insertion and skew, skew schedule
     - route-l7
     - The routed layout and its extraction. The arrivals at the SRAM clock pins are estimates, because
       the pins' loads come from their typical views.
   * - Port slacks
     - |views|
     - The hand-off constraints, netlist and SPEF at SS and FF. Paths that pass through an SRAM take its
       typical arcs with the 10% derates of sign-off and are estimates.
   * - Power
     - |run|
     - Estimate: the SRAM power comes from their typical views
   * - Static drop
     - |run|
     - Estimate: the SRAM currents come from the power estimate
   * - Scan chains
     - route-l7
     - The stitched netlist
   * - Spare cells and release 2.1's scan chains
     - place-s1
     - The placed layout with the spare-cell fabric, and its stitched netlist
   * - Timing models against flat timing
     - |views|
     - The routed netlist and SPEF, timed flat in the layout tool under the model writer's conditions, each
       kind of arc as the writer measures it

.. |run| replace:: signoff-l7
.. |views| replace:: views-l7
