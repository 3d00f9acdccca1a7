Umpqua-OFE integration notes
============================

Umpqua-OFE (``ofe_top``) is delivered as one flat hard block in ASAP7 with ten SRAM macros inside.
Its planned core is 236.52 x 118.26 um, with the decision block and the risk gate on the north edge,
the eight MACs on the south edge, and the AXI4-Lite master, clocks, resets and test on the west edge.
The east edge has no pins. The function at the ports is given in the interface specification, and the
structure in the implementation plan.

Ports and budgets
-----------------

Every port delay counts from the mean clock arrival at the block's registers. The block aims its
clock trees at a mean insertion of 325 ps, and the neighbours are expected to build the same, so a
budget given here is what the neighbour's logic may use outside the block. Every input must hold its
value until the mean clock arrival (minimum delay 0).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay, at most
     - Output delay, at most
   * - ``trig_valid``, ``trig_data``
     - North
     - clk_core
     - 45%, 423.5 ps
     -
   * - ``vd_valid``, ``vd_kill``, ``vd_mask``
     - North
     - clk_core
     - 65%, 611.8 ps
     -
   * - ``st_inflight``
     - North
     - clk_core
     -
     - 65%, 611.8 ps
   * - ``eg_tdata``, ``eg_tvalid``, ``eg_tready``, ``eg_tlast``, ``eg_tuser``
     - South
     - clk_tx
     - 40%, 1,024 ps
     - 40%, 1,024 ps
   * - ``axil_*``
     - West
     - clk_cfg
     - 50%, 941.2 ps
     - 50%, 941.2 ps
   * - ``cfg_phase``
     - West
     - clk_core
     -
     - 50%, 470.6 ps
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out`` in operation
     - West
     - clk_core
     - 50%, 470.6 ps
     - 50%, 470.6 ps
   * - Every port in scan shift
     - 
     - scan_clk
     - 50%, 5,000 ps
     - 50%, 5,000 ps

The 68 egress pins of port p sit under that port's column, ports 0 to 7 from west to east. The reset
inputs are asynchronous. Their path from the pin to the synchronizers is bounded by one clk_core period
and has no hold check.

Every input is assumed to be driven by a BUFx4_ASAP7_75t_R, and every output to drive 10 fF. A
stronger driver or a lighter load only adds margin. A longer wire on the chip side must be counted in
the neighbour's budget.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Expected from the chip
   * - ``clk_core``
     - 1062.5 MHz
     - Chip PLL. Jitter and duty-cycle error must fit in the 3% setup uncertainty (28.2 ps) and the
       8 ps hold uncertainty.
   * - ``clk_tx``
     - 390.625 MHz
     - The MAC subsystem clock, asynchronous to ``clk_core``. All eight egress ports share it.
   * - ``scan_clk``
     - 100 MHz
     - Tester clock, used only with ``scan_mode`` high.

clk_cfg is the block's own divide-by-2 of clk_core and leaves the block only as ``cfg_phase``. The
clock trees are built inside the block and are part of its timing views. clk_core and clk_tx must keep
running while any reset is held and when it is released, because each reset is also synchronized into
the other domains.

Resets
------

``core_rst_n``, ``cfg_rst_n`` and ``tx_rst_n`` are active low. Each is asserted asynchronously and
released through a synchronizer inside the block, so the chip needs no synchronizer of its own. Each
must be held low for at least 24 clk_core cycles (22.6 ns). After power-up all three must be applied,
and later they may be applied alone or together, in any order and overlap. What each reset does alone
is given in the interface specification, section Clocks and resets. For the chip the main points are
these:

- After ``tx_rst_n`` every egress port drops ``eg_tvalid`` at once, and triggers to its sessions are
  dropped until its egress side is out of reset.
- After ``core_rst_n`` a frame that a MAC has started is closed with a poisoned last beat, and triggers
  are dropped for ``GUARD_TIME`` cycles after the release.
- During ``cfg_rst_n`` clk_cfg stops low and ``cfg_phase`` stays low, and both restart after it.

AXI4-Lite and cfg_phase
-----------------------

The AXI4-Lite slave runs on clk_cfg, which the master cannot see. The master runs on its own divided
clock and keeps it in step with ``cfg_phase``. Its rising edges must be the clk_core rising edges that
end a cycle in which ``cfg_phase`` is high, and every ``axil_*`` signal changes and is sampled only at
those edges. The master must follow ``cfg_phase`` again after every ``cfg_rst_n``, since the divider
restarts when that reset ends. A clk_core reset alone never stops or shifts clk_cfg.

The ``axil_*`` budgets are half a clk_cfg period against the clk_cfg mean, which the block aims at the
clk_core mean. ``cfg_phase`` itself is timed on clk_core.

Scan
----

.. list-table::
   :header-rows: 1

   * - ``scan_mode``
     - ``scan_en``
     - Mode
   * - 0
     - 0
     - Operation. Both must be held low, and ``scan_out`` carries no function.
   * - 1
     - 1
     - Scan shift. Every flip-flop runs on ``scan_clk``, and the 16 chains shift from ``scan_in[c]`` to
       ``scan_out[c]``.
   * - 1
     - 0
     - Scan capture on ``scan_clk``.

No chain crosses a clock domain. Chain lengths and their order are given with the netlist, because the
chains are stitched by placement.

Supply
------

The supply pins are the VDD and VSS straps on M8 (horizontal) and M9 (vertical). Signal routing inside
the block uses M1 to M7, and M8 and M9 carry only the supply straps.

Static IR drop inside the block is held to 3% per rail. This is the block's own share, measured from
its M9 pins to the cells and macros, and the chip must keep its own drop to those pins within its part
of the chip budget, since the two add. The analysis feeds each net over its M9 pins, which stand for
the chip grid's connections. The pitch below is planned, and the flow fills in the measured figures.

.. list-table::
   :header-rows: 1

   * - Net
     - Feed layer
     - Planned pitch of the feed straps
     - Reason
   * - VDD
     - M9
     - 14.4 um
     - Below the 16.72 um width of a template bank, so a strap crosses each of the densest loads
   * - VSS
     - M9
     - 14.4 um, offset by half a pitch
     - As for VDD

The analysis counts 1.5 mW for each template bank and 0.6 mW for each session bank, both estimates,
and the cell power of the workload run. The measured drop is recorded in runs/: in signoff-l4, 1.19% on
VDD and on VSS at 85.73 mW (TT), worst under the session banks.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - The routed block, merged with the cell and SRAM layouts
   * - LEF
     - Abstract with pins, obstructions and the supply straps
   * - Liberty
     - Timing model of the routed block at SS and FF, clock trees included
   * - Netlist
     - Verilog of the final netlist, with scan
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - Constraints for operation and for scan shift
   * - Skew schedule
     - Planned and measured arrivals of every scheduled group at SS and FF
   * - Scan chains
     - Length and order of each chain

The two SRAM macros have typical Liberty views only. Sign-off derates their arcs and checks by 10%, and
every figure that rests on them, the template read and the bank-input hold among them, is an estimate.
