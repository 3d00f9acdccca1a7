Umpqua-OFE implementation plan
==============================

Umpqua-OFE (``ofe_top``) fires prebuilt TCP order frames on up to 32 sessions, four on each of eight
egress ports. A trigger is captured at the north edge and broadcast to eight fire units, one for each
port. Each fire unit reads a 128-byte template from its own template bank, patches it through a byte
crossbar and an incremental checksum unit, and writes 64-bit beats into an asynchronous FIFO that feeds
its MAC on clk_tx. A central scoreboard holds every session's state until the risk gate's verdict, and
two session banks hold the per-session TCP words and the commit records. An AXI4-Lite slave on the
divided clock clk_cfg loads the templates and the configuration.

The block is implemented flat in ASAP7 as one level with ten SRAM macros. It was planned at about 50,000
instances and counts about 85,000 (see Size).
Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF. What can be seen at the ports and
registers is fixed by the interface specification, and this plan gives the structure behind it.

Units
-----

Every module stands in its own file. SRAMs, clock muxes, clock gates, the clock divider, the reset
synchronizers and the bit synchronizers are used only through wrappers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Function
     - Estimated cells each
   * - ``ofe_trig_in``
     - 1
     - Trigger capture register and broadcast to the ports
     - 600
   * - ``ofe_scoreboard``
     - 1
     - 32 session state machines, verdict timers, ``SEQ`` and ``IPID``, status register
     - 4,500
   * - ``ofe_fire``
     - 8
     - A trigger slot for each of the port's four sessions, frame order, beat sequencer, template and
       session reads, release events and commit records
     - 1,700
   * - ``ofe_xbar``
     - 8
     - Byte crossbar of 8 lanes, each lane the template byte or a field byte
     - 1,200
   * - ``ofe_csum``
     - 8
     - Incremental IPv4 header and TCP checksums
     - 800
   * - ``ofe_egress_fifo``
     - 8
     - Asynchronous FIFO of 64 data bits with last and poison, Gray pointers
     - 1,300 at depth 8
   * - ``ofe_tx``
     - 8
     - AXI4-Stream master on clk_tx, closes a frame cut by a clk_core reset
     - 200
   * - ``ofe_tmpl_bank``
     - 8
     - Wrapper of ``fakeram_256x64``, write staging, frame reads before AXI4-Lite accesses
     - 200
   * - ``ofe_sess_bank``
     - 2
     - Wrapper of ``fakeregfile_64x64``, arbitration of four ports and AXI4-Lite
     - 400
   * - ``ofe_axil``
     - 1
     - AXI4-Lite slave, configuration registers, requests into clk_core
     - 2,500
   * - ``ofe_clk_rst``
     - 1
     - Clock muxes, divider, ``cfg_phase``, reset synchronizers
     - 100

The units add up to about 51,700 cells at depth 8, of which about 17,000 are flip-flops. Each FIFO
entry costs about 125 cells, 1,000 over the eight ports, so depth 4 gives about 47,700.

Pipeline
--------

Edge E0 is the clk_core edge that captures the trigger in ``ofe_trig_in``. In an idle port the frame
goes through these edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - E0
     - ``ofe_trig_in`` captures the trigger at the north edge
   * - E1
     - The scoreboard moves the accepted sessions to QUEUED, and each port loads their trigger slots
   * - E2
     - The template bank latches the address of beat 0, and its data arrives 218 ps later
   * - E3
     - The crossbar output register holds the patched beat 0
   * - E4
     - Beat 0 is written into the egress FIFO, and the session enters WAITING

The trigger latency is four cycles against the limit of five. The spare cycle can be spent only before
E2 on the broadcast, because E2 to E4 is also the refill path of the FIFO loop below, and spending it
changes the pipeline in the interface specification.

Beat b is read at E2+b, patched at E3+b and written at E4+b while the FIFO has room. The fire unit
issues a read only for a slot that will be free at the write, counting the two beats in the read and
patch stages, so the stages between E2 and E4 never stall. The fixed fields fall in beats 2 (IPv4
identification), 3 (IPv4 checksum), 4 and 5 (sequence number), 5 (acknowledgment) and 6 (window and
TCP checksum), and the payload fields in beats 6 to 15. Because the TCP checksum leaves in beat 6, the
checksum unit sums the payload fields from the trigger slot and the descriptor before E2 and adds the
session word 0 fields when the session bank returns them.

A port finishes the sessions accepted at an earlier edge before those of a later one, in ascending
order within one edge. Each port keeps the acceptance order of its four trigger slots, so sustained
retriggering of low sessions cannot starve an older one.

Egress FIFO loop
----------------

Each FIFO holds ``EGRESS_FIFO_DEPTH`` beats. Its Gray pointers cross through two-flop synchronizers
in each direction, and full and empty are decoded directly from the synchronized pointers. No register
is added between E2 and E4, because the refill loop at line rate has no cycle to spare.

.. list-table::
   :header-rows: 1

   * - Step after the MAC takes a slot at clk_tx edge R
     - Time after R
   * - Read pointer through two clk_core flops, with up to one cycle of phase
     - 3 clk_core cycles (2.82 ns)
   * - Template read and patch, E2 to E4
     - 5 clk_core cycles (4.71 ns)
   * - Written pointer through two clk_tx flops, refilled beat presented
     - Taken at R plus ``EGRESS_FIFO_DEPTH`` clk_tx cycles

With depth D the write must land one setup time before R plus D - 2 clk_tx cycles. Depth 4 gives
5.12 ns against 4.71 ns, which leaves 0.41 ns, and depth 3 gives 2.56 ns, which fails. The minimum
depth is therefore 4, and the depth is never set below it.

At depth 4 the 0.41 ns must also hold both pointer crossings and the arrival difference of the two
clocks at the FIFO. Each pointer crossing (clock to output and wire) is bounded to 150 ps, and with
two synchronizer setup times and up to 80 ps between the clk_core and clk_tx arrivals the loop closes.
At depth 5 and above the loop has at least one more clk_tx cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Contents
   * - Template bank
     - ``fakeram_256x64``, 16.72 x 42.0 um, single port, no write mask, pins on its west (42 um) edge in M4
     - 8, one for each port
     - 16 templates of 16 beats, four for each session of the port
   * - Session bank
     - ``fakeregfile_64x64``, 8.36 x 28.0 um, one read and one write port, bit write mask
     - 2
     - Bank 0 holds sessions 0 to 15 (ports 0 to 3), bank 1 sessions 16 to 31, four words each

Both banks run on clk_core. The project keeps its own simulation model of ``fakeregfile_64x64``,
because the kit model does not match the macro ports. Both Liberty views are typical only, so sign-off
derates their arcs and checks by 10%, and every figure that rests on them is an estimate.

Template words are written through one staging register shared by all banks. The low half is held, and
the write of the high half writes the whole word. A frame read takes the template bank before an
AXI4-Lite access. A port reads at most ten beats back to back (the FIFO fill and the two stages in
flight), then one beat in about 2.7 cycles at line rate, so an access waits for a few cycles at most.

The read port of a session bank serves the frame starts of its four ports in ascending port order and
then AXI4-Lite reads. After a trigger to all four ports the last read of word 0 is at E5, and the
acknowledgment is patched into beat 5 in the cycle that ends at E8, so word 0 arrives with a cycle
to spare.

The write port serves commit records first, in ascending port order, and then AXI4-Lite writes of word
0. A record takes three writes (words 1 to 3). Each fire unit captures the record into a record buffer
at the release edge, because the session can be accepted again at the next edge and reload its trigger
slot. At line rate with commits only, four ports write about 0.28 words a cycle.
Releases can come much faster. A clk_tx reset releases up to 16 sessions of one bank at one edge
(48 words), and a trigger to every session of a bank that kills three of four per port before their
start releases 16 sessions in every frame time of about 43.5 cycles, which asks for 1.1 words a cycle.
Neither case fits the 32-cycle bound for commit records in the interface specification, section
Commit record.

Scoreboard
----------

The scoreboard holds one state machine for each session, with the states, codes and transitions of
the interface specification, section Sessions. The state register takes only legal codes, which is
asserted in the RTL and proved. Each session has a 16-bit timer, cleared at every entry to WAITING and
to EXPIRED, which counts to 34 in WAITING and to ``GUARD_TIME`` in EXPIRED and RELEASED. EXPIRED and
RELEASED record the release and the verdict or guard time as separate events, and the session returns
to IDLE after both, in either order.

The verdict acts at its capture edge. ``vd_valid``, ``vd_kill`` and ``vd_mask`` go from the pins
through the mask, merge and next-state logic straight into the state registers, which is the verdict
path in the timing budgets. The registered state then fans out to the kill logic of the eight fire
units in the next cycle. ``st_inflight`` comes from a status register at the domain mean, loaded one
cycle after the state register, so the status path starts at a register and not at the verdict.

A fire unit writes beat 15 only after its session has left QUEUED and WAITING, with the poison flag
unless the session is COMMITTED, and then sends one release event with the outcome. A skipped or
abandoned frame sends the same event with a not-sent outcome. A committed release advances ``SEQ[s]``
by the descriptor's payload length and ``IPID[s]`` by one. These adds are single-cycle loops on
scoreboard registers that act on the registered release events, so they stay off the verdict path.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup and hold uncertainty
     - Sinks
   * - clk_core
     - Port, chip PLL
     - 941.18 ps
     - 28.2 ps, 8 ps
     - Scoreboard, fire units, crossbars, checksums, FIFO write sides, banks, divider
   * - clk_cfg
     - Divide-by-2 of clk_core
     - 1882.35 ps
     - 56.5 ps, 8 ps
     - AXI4-Lite slave and configuration registers
   * - clk_tx
     - Port, MAC subsystem
     - 2560 ps
     - 76.8 ps, 8 ps
     - FIFO read sides, output stages
   * - scan_clk
     - Port, tester
     - 10 ns
     - 300 ps, 8 ps
     - Every flip-flop, in scan shift only

Each clock root has a scan mux at the west edge, selected by ``scan_mode``. The divider is a clock gate
on clk_core whose enable register toggles every cycle, so the gate passes every other clk_core pulse.
clk_cfg is defined as a generated clock on the gate's output, rising and falling with the first and
second edges of clk_core and rising again with its fifth, and then passes the cfg clock mux. A gate is
used rather than a toggle flop because its output rises in the same simulation step as clk_core, so
transfers between the two clocks behave in simulation as they do in silicon. clk_core and clk_cfg are
timed together without exceptions. ``cfg_phase`` is the gate's enable register itself, on clk_core, so
no clock is sampled as data.

Only the egress FIFOs and the reset synchronizers cross between clk_core and clk_tx.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized into
     - Drives
   * - ``core_rst_n``
     - clk_core
     - Sessions, frames in progress, ``DROP_COUNT``, ``IGNORED_VERDICTS``, the trigger guard, and the
       flush requests to the output stages
   * - ``cfg_rst_n``
     - clk_core, clk_cfg
     - Divider and ``cfg_phase`` (clk_core), AXI4-Lite slave and registers (clk_cfg)
   * - ``tx_rst_n``
     - clk_tx, clk_core
     - Output stages and read pointers (clk_tx), acceptance, abandonment, release and write pointers
       (clk_core)

In its own clock a reset passes a synchronizer of two flops with an asynchronous reset, so it is
asserted at once and released on the second edge. Into another clock it passes a plain two-flop bit
synchronizer, so both of its edges are synchronous there, and the minimum reset length lets that
synchronizer see it. Synchronizers stay off the scan chains. Behind them the logic uses
synchronous resets, because the ASAP7 library has no scan flop with an asynchronous reset, and datapath
registers have no reset.

The clk_tx reset enters clk_core through one bit synchronizer followed by one register, and that single
registered copy drives acceptance, abandonment, release and the write pointers. It is asserted and
released at clk_core edges, so every clk_core unit sees it in the same cycle. On the clk_tx side
``eg_tvalid`` is gated by the reset synchronizer output, which falls as soon as ``tx_rst_n`` does, so the
outputs drop at once although their registers have no asynchronous reset. The FIFO pointers on both
sides are reset only by the clk_tx reset, and writes stay held until the read side is out of reset.

A clk_core reset leaves the FIFO pointers as they are. Each port has a flush request register in
clk_core, set by the reset, which crosses to clk_tx through a bit synchronizer. The output stage then
closes a frame whose first beat it has presented with zero beats up to beat 15, with ``eg_tlast`` and
``eg_tuser`` on the last, moves its read pointer to the synchronized write pointer, which is stable
because the write side is held, and raises flush done. Flush done comes back through a bit synchronizer
and clears the request, and the port becomes ready (``PORT_STATUS`` bit p) once flush done has fallen
again. A clk_tx reset clears the request as well, since it resets the pointers anyway.

Scan
----

Scan flops are swapped in after the floorplan and stitched by location after the first global
placement. There are 16 chains, and no chain crosses a clock domain, so no lockup latches are needed.
Clock gates take ``scan_en`` on their test enable. In shift mode ``scan_mode`` and ``scan_en`` are held
high by case analysis, every flop runs on scan_clk through the root muxes, and every port is timed
against scan_clk.

The chains are divided by flop count. The clk_cfg and clk_tx flops fill one chain each, and clk_core
takes the other 14 chains, balanced to within 10% of each other (the shortest holds at least 90% of the
flops of the longest). The two small chains are shorter than the others. The longest chain sets the shift
time, and it is reported against an even share of all scan flops over the 16 chains.

The placed design has 21,941 scan flops, of which 403 are on clk_cfg and 680 on clk_tx (output stages
and read sides), so each clk_core chain holds 1,489 or 1,490. The longest chain is 8.7% above the even
share of 1,371.3 flops, and a load takes 14.9 us at 100 MHz.

Size
----

The cell counts above are estimates. The first synthesis replaces them, and ``EGRESS_FIFO_DEPTH``
(legal 4 to 8, planned 8) is then set to the depth whose count comes nearest 50,000 instances, since
every depth from 4 keeps line rate. By the estimates, depth 6 (about 49,700) comes nearest. If the
design is still far from 50,000, the planned size is corrected and no function is cut. The counts of
each synthesis are recorded in runs/.

The first synthesis counted 90,463 cells at depth 8 and 86,001 at depth 4 (runs/synthesis.rst), so the
depth is set to 4, the nearest, and the planned size is corrected to about 85,000 cells. The fire units
(about 3,200 cells each, with four trigger slots of 218 bits) and the scoreboard (about 13,800 cells,
with 32 sequence numbers, identifications and 16-bit timers) account for most of the difference. At
depth 4 the refill loop keeps line rate only while the two Gray pointer crossings take under about
410 ps together, so each is held to 150 ps by constraint. The outline was first frozen on the depth-8
count (13,810 um2 of cells), which left the depth-4 netlist at 51.5%; it was then derived again from the
depth-4 netlist (12,890 um2), which gives a core of 265.14 x 132.57 um at 54.0% (route-l4b).

Floorplan
---------

The standard cells are estimated at 9,000 um2, and the macros take 6,086 um2 (8 x 702.2 plus 2 x
234.1). At 54% starting utilization, counting macros, the core needs 15,086 / 0.54 = 27,937 um2, which
at 2:1 is 236.4 x 118.2 um. On the row and site grid (0.27 and 0.054 um) this is 438 rows by 4,380
sites, a core of 236.52 x 118.26 um at 53.9%. The first synthesis sets the exact outline.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Contents
     - Estimated density
   * - Egress strip
     - Full width, 18.9 um (70 rows) above the south core edge
     - Eight FIFOs and ``ofe_tx`` blocks, each under its port's pins
     - 2,390 um2 in 4,470 um2, 54%
   * - Template-bank band
     - Full width, 42 um, above the strip
     - Eight template banks and four channels
     - 
   * - Channel
     - 25.7 x 42 um, four of them
     - Two crossbars and the hold buffers of two banks' pins
     - 250 um2 in 1,080 um2, 23%
   * - Upper region
     - Full width, 57.4 um, above the band
     - Session banks, fire units, checksums, scoreboard, trigger register, AXI4-Lite slave, clock entry
     - 5,700 um2 in 13,100 um2, 44%

The densities take 0.36 um2 for a scan flop (SDFHx1) and about 0.08 um2 for other cells, which
matches the 9,000 um2 estimate. The strip is raised to 70 rows, more than the 15 um minimum, because a
FIFO at depth 8 is mostly flops and would reach 67% at 15 um.

Within the band the banks stand in pairs. Port 2k stands in MY with its pins east and port 2k+1 in R0
with its pins west, so the pins of a pair face each other across one channel. The backs abut between
pairs, and ports 0 and 7 stand against the west and east core edges, so the channel width is
(236.52 - 8 x 16.72) / 4 = 25.7 um. The channel must stay at least 22 um wide if the outline changes, for the two
crossbars, the pin-side hold buffers and pin access to 278 bank pins. Each fire unit and checksum unit
sits in the column above its bank.

The session banks sit directly above the band, bank 0 over the seam between ports 1 and 2 (centred
over ports 0 to 3) and bank 1 over the seam between ports 5 and 6. The scoreboard and the trigger
register sit at the middle of the north edge. The AXI4-Lite slave and the clock entry with its muxes
and divider sit at the west edge, just above the band.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Placement
   * - North
     - ``vd_*``, ``st_*``, ``trig_*``
     - ``vd_*`` and ``st_*`` at the middle, ``trig_*`` on both sides of them
   * - South
     - ``eg_*``
     - Each port's 68 pins under its own bank column
   * - West
     - Clocks, resets, ``axil_*``, ``cfg_phase``, ``scan_*``
     - Above the band, clocks and resets lowest
   * - East
     - None
     -

Power grid and IR drop
----------------------

The cell rails on M1, with M2 followpins, are tied to straps on every layer from M5 to M9, each layer
joined to the next. The M8 and M9 straps are the block's supply pins. Each bank has a macro grid of M5
straps over its M4 supply pins, joined to the M6 straps. A via stack from M5 straight to M8 left M6 pads
as tall as an M8 strap, over the 640 nm width limit of M6, so M6 and M7 carry straps of their own. Signal routing uses M1 to
M7 only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Planned pitch of a VDD and VSS pair
   * - M1, M2
     - Horizontal, on the rows
     - 0.54 um
   * - M5
     - Vertical
     - 5.4 um
   * - M6
     - Horizontal
     - 4.32 um
   * - M7
     - Vertical
     - 12.96 um
   * - M8
     - Horizontal
     - 10.8 um (40 rows)
   * - M9
     - Vertical
     - 14.4 um

Static IR drop is held to 3% per rail, 21 mV at the 0.7 V typical supply of the power analysis. The
analysis counts 1.5 mW for each template bank and 0.6 mW for each session bank (13.2 mW in all), both
estimates, and takes the cell power from the workload run. Each net is fed over its M9 pins, so every
M9 strap is a feed point along its whole length. The M9 pitch is below the 16.72 um bank width, so at
least one VDD and one VSS strap cross every template bank, which at 1.5 mW in 702 um2 is the densest
load. The measured drop is recorded in runs/.

Timing budgets
--------------

Port delays count from the mean clock arrival at the registers, and the clk_core mean is aimed at
325 ps, the insertion that the neighbours build. A path inside the block has the period, less the
outside budget, the setup uncertainty and the on-chip variation. 5% derates on about 325 ps of clock
path, late on launch and early on capture, cost about 32.5 ps. The SRAM arcs take 10%, so the 218 ps
read becomes 240 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Taken outside or by the macro
     - Left inside at SS
   * - ``trig_*`` to the capture register
     - 45% of clk_core
     - 457 ps
   * - ``vd_*`` to the scoreboard state and timer registers
     - 65% of clk_core
     - 269 ps
   * - Status register to ``st_*``
     - 65% of clk_core
     - 269 ps
   * - Template bank clock to the crossbar register
     - 240 ps access
     - 704 ps with the bank clock at -60 ps, 641 ps at the mean
   * - E1 registers to the bank inputs
     - 55 ps setup
     - 768 ps
   * - Scoreboard state to the fire units and the status register
     - 
     - 838 ps
   * - ``eg_*`` in and out
     - 40% of clk_tx
     - 1,427 ps
   * - ``axil_*`` in and out
     - 50% of clk_cfg
     - 852 ps
   * - ``cfg_phase`` out
     - 50% of clk_core
     - 410 ps

SLVT cells are used only where these budgets need them (the verdict, status and trigger paths, the
broadcast and the single-cycle loops) and stay at or below 25% of the cells.

Clock tree and skew schedule
----------------------------

Outside the scheduled offsets every domain has an insertion delay of 300 to 350 ps and a skew of at
most 80 ps. The clk_core and clk_tx means are aimed at 325 ps. The clk_cfg sinks are aimed at the
clk_core mean, so core-to-cfg paths see no added skew, and their insertion stays under 420 ps. clk_core
enters at the west edge, passes its scan mux and is driven to the centre of the core before it
branches. clk_tx enters at the west edge and runs along the egress strip.

Each scheduled group has a planned arrival at SS and at FF, and must land within 25 ps of both. An
offset built of buffers and wire shrinks at FF, so the FF values take an FF-to-SS delay ratio of 0.6.
This ratio is an assumption that the measured tree replaces after clock-tree synthesis. The Liberty
tables give about 0.5 for buffers and flops alone (BUFx2 and DFFHQNx1 at light load), and wire delay,
which does not scale with the cell corner, raises it.

.. list-table::
   :header-rows: 1

   * - Group
     - SS, against the mean and absolute
     - FF, against the mean and absolute
     - Reason
   * - clk_core mean
     - 0, 325 ps
     - 0, 195 ps
     - Reference of every port budget
   * - Divider gate clock pin
     - -170 ps, 155 ps
     - -102 ps, 93 ps
     - Taken near the root, so the clk_cfg tree reaches the clk_core mean under 420 ps
   * - Template and session bank clock pins
     - -60 ps, 265 ps
     - -36 ps, 159 ps
     - Removes most of the 55 ps hold on bank inputs and helps the template read

At the divider, 155 ps to the gate's clock pin and the gate's own delay at SS leave the rest of the
170 ps for the clk_cfg mux and tree to reach 325 ps, with 95 ps below the 420 ps ceiling.

The scoreboard state and timer registers were first scheduled 40 ps late (24 ps at FF) to lengthen the
verdict path. The ``vd_*`` inputs have a minimum delay of zero against the mean, so the late capture
needed hold delay at FF, and hold repair put it on the shared input nets, where each buffer costs about
2.5 times its FF delay at SS. In the first sign-off run (signoff-l1) the worst verdict path carried four
hold buffers, about 140 ps at SS, and missed setup by 18 ps, more than the offset gained. The group was
taken out of the schedule, and the verdict path now has its 269 ps at the mean.

The bank offset is rechecked at FF, where hold is set. A bank input needs the 55 ps hold of the
derated view plus 8 ps of uncertainty. With the launch register at the mean, early derate on launch
and late derate on capture, the data path must take 82.5 ps without the offset and 44.7 ps with the
bank pins 36 ps early, so the offset removes about 38 ps at FF (32 ps at a ratio of 0.5). A DFFHQNx1
gives about 37 ps from clock to output at FF, so most bank inputs need one or two buffers instead of
about five. At
SS the same offset lowers the need to 32.5 ps, which the launch register alone meets.

Each further offset is added to this schedule with its reason and its FF arrival, and the hold that it
costs at FF counts against the hold-buffer budget. The measured arrivals at both corners replace the
planned ones in the hand-off.

Hold buffers
------------

Hold buffers must stay under 8% of the standard-cell area, 720 um2 of the 9,000 um2 estimate. The
smallest buffer that the flow allows is BUFx2_ASAP7_75t_R at 0.0729 um2, because the don't-use list
takes out the xp cells and the HB hold buffers with them, so the budget is about 9,900 buffers.

.. list-table::
   :header-rows: 1

   * - Source
     - Planning estimate
     - With the FF arrivals
   * - Bank inputs (876)
     - 4,400, about five each
     - 900 to 1,750, one or two each
   * - Scan shift
     - 3,600
     - 3,600
   * - Tree and repair
     - 2,000
     - 2,000
   * - Total
     - 10,000, 729 um2, 8.1%
     - 6,500 to 7,350, 474 to 536 um2, 5.3% to 6.0%

The planning estimate alone leaves no margin. The FF arrivals of the bank clock pins bring the estimate
back under the budget, and the hold-buffer script measures the real figure after routing.

Verification
------------

The interface specification and a SystemVerilog reference model come before the RTL. The top-level
testbench is self-checking and written from the specification by someone other than the RTL's author.
It compares every egress beat and every commit record with the model, and has at most twelve runs that
take under 40 seconds together.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``test=workload``
     - Sustained traffic on every port, prints ``FIGURE frame_tx_cycles`` and gives the power activity
   * - ``test=latency``
     - Triggers into idle ports, prints ``FIGURE trigger_latency_cycles`` for those alone and reports
       queueing delay apart
   * - ``test=races``
     - Verdicts at E1, at expiry, after expiry, late for later frames of one trigger, and with a
       timeout, a new trigger and the late verdict
   * - ``test=order``
     - Back-to-back triggers on one port, skips after kills, and an older trigger finishing under
       sustained retriggering
   * - ``test=core_reset``, ``test=tx_reset``, ``test=cfg_reset``
     - Each reset alone in mid-traffic at its minimum length, in each cycle of a pointer crossing, and an
       access in the first cycle after it
   * - ``test=all_resets``
     - All three resets together from a random state of traffic
   * - ``test=stress``
     - Random traffic with random and bursty ``eg_tready`` on every port
   * - ``test=reconfig``
     - Random traffic while ``SESSION_ENABLE`` bits and ``GUARD_TIME`` are rewritten, with guard times
       short enough to end under traffic and verdicts placed around their end
   * - ``test=axil``
     - Every register, template loads and readback, SLVERR after a clk_core reset, and clk_core reset
       during AXI4-Lite traffic; from release 2.3, template accesses timed against their bound at idle
       ports, behind a full FIFO and during single and back-to-back frames
   * - ``test=scan_mode``
     - ``scan_mode`` high without shifting, with clk_core and clk_tx still running: one frame from trigger
       to egress on ``scan_clk`` alone, and no output change between ``scan_clk`` edges

From release 1.1 the same twelve runs also carry the session kill, as the patch in ``eco/`` adds it:
``races`` kills at one edge with a commit or a kill verdict, an acceptance, a frame's start (E2), the edge
after it, its beat 0 write, an expiry, a guard-time end and a second kill, and kills of frames not yet
started that leave poisoned or skipped; ``tx_reset`` kills around the clk_tx reset and its abandonment
releases; ``core_reset`` kills that a clk_core reset meets; ``order`` the stop-everything sequence after a
commit of four queued sessions of one port under traffic on three others, checking each frame's poison
bit, outcome and ``SEQ`` and the 68-edge bound of the interface specification; ``reconfig`` random kills
in its random traffic; and ``axil`` that ``SESSION_KILL`` reads 0. The bench places a kill's edge two
clk_core edges after its AXI4-Lite handshake, as a ``SEQ`` write's.

The testbench cannot see a FIFO write, so it uses the clk_tx edge count of the interface specification,
section Egress, to place the write edge from the first ``eg_tvalid``. An assertion in the RTL bounds
the same latency.

The FIFO is tested alone with ``ofe_tx`` at every depth from 4 to 8, at line rate, with the clk_tx
phase swept in 16 steps across one clk_core period. It checks 16 clk_tx cycles a frame and the
three-edge rule from write to ``eg_tvalid``. At each phase this FIFO test (``make fifo-test``) also
applies the clk_core and clk_tx resets at their minimum length, alone and together, in each clk_core
cycle of a write pointer crossing, a read pointer crossing and a flush report crossing of the depth-4
port, 720 cases in all. After each one every port must turn ready only on a flush report that follows
every reset that clk_core has seen, and traffic must resume with every beat in order.

Every run with random traffic also triggers sessions that wait for a release, a skip or the end of a
guard time, and sessions whose ``SESSION_ENABLE`` bit is being written. The model predicts acceptance
exactly where the interface specification fixes the edge. Where the order is free, the testbench takes
the outcome from ``st_inflight``, whose bit after E1 shows the state that met the trigger and whose bit
after E2 shows an acceptance, so each selected session is either a new frame or one drop. A verdict that
meets the end of a guard time counts as ignored exactly when ``st_inflight`` fell before its edge. Both
counters are then compared exactly.

The edges that bound these windows come from the specification and from egress. A skipped frame of an
idle port is released at its start edge, or later while the port's previous record is pending. A sent
frame is released only after beat 15 minus ``EGRESS_FIFO_DEPTH`` (beat 11) has left the FIFO, and by the
later of three edges after its verdict and five clk_core cycles after that beat left. A frame queued behind
another starts at least 16 edges after each frame ahead that will surely be sent. Its beat 0 write lies
after the frame ahead made room for it and at least three clk_tx edges before beat 0 is presented, and a
commit near its expiry must leave it clean before that window and poisoned after it. A guard time that a
``GUARD_TIME`` write meets ends at the old limit, at the new one or at the write, for any write edge
within the access, and a ``SESSION_ENABLE`` bit takes either value until the write's response. Every
frame that the model places exactly must show its beat 0 at the clk_tx edge that the three-edge rule
gives.

These are the bench's known limits, found by reading the model and the bench:

- The FIFO write itself is not visible at the ports. Its edge is placed from the first ``eg_tvalid``, as
  above, and bounded from the beats that egress presents.
- ``DROP_COUNT`` is a range for a trigger that meets the release of a clk_core reset, because the
  specification does not fix the edge at which the synchronized reset ends. ``test=core_reset`` and
  ``test=all_resets`` send such triggers.
- Random traffic leaves a session alone for the two cycles in which ``st_inflight`` has not yet told
  whether its last trigger was accepted, and while its frame before the last is still unseen at egress. A
  verdict for a session whose acceptance is not yet told waits one edge, and a verdict at E1 goes ahead.
- A session that meets two ``GUARD_TIME`` writes within one guard time keeps no window for its end, which
  is then taken from ``st_inflight`` unchecked. Each run reports how often this happens, and it has not
  happened in the runs so far.

The session state machine is proved with SBY: legal codes only, the timer zero at every entry to
WAITING and to EXPIRED, bounded WAITING, exactly one verdict owed for each rise of ``st_inflight``,
IDLE only after both release and verdict or guard time, and a cover for every state and transition.
An undecided proof counts as a failure.

Two Murphi models are checked before the scoreboard RTL, at one port with two sessions and two
triggers, the smallest size at which requests collide. The message model holds triggers, verdicts,
releases and the clk_tx reset, and treats an unexpected message as an error. The pipeline model follows
the fire unit that reads the session state at frame start and writes it at release, cycle by cycle.
They check that each status rise owes one verdict, that ``SEQ`` advances only on a committed release,
the frame order, and freedom from deadlock. Expiry and the guard time are free events in both, and
AXI4-Lite is left out. Each counterexample becomes a testbench case.

Mutants and coverage run in sign-off. A scan shift simulation pushes a pattern through each of the 16
chains of the final netlist, and a short four-state simulation checks that no control output is
unknown after reset. A short script counts SLVT cells and hold-buffer area, and the clock-tree script
reports the insertion, skew and scheduled arrivals at each corner.

Sign-off
--------

The block is signed off by the machine's ``signoff`` command with the locked limits, together with the
scan shift simulation, the four-state simulation and the scripts above. CI runs the lock, design and
testbench checks, the flow through global placement and an equivalence check of its netlist, and the
early sign-off checks. A miss that is not yet fixed stands in signoff/pending with its figure.

Change after release 1.0: software session kill (ECO 1)
-------------------------------------------------------

Release 1.0 lets software stop new acceptances through ``SESSION_ENABLE`` but gives it no way to act on
frames whose verdict is still pending. ECO 1, release 1.1, adds the write-only register ``SESSION_KILL``
(0x0018) and one transition of the session state machine, from QUEUED or WAITING to EXPIRED. It adds no
state or encoding, no port, no new register bit in another clock, no scan flop and no clock sink. Its
behaviour is given in the interface specification, section Session kill.

The write reaches the scoreboard on the clk_core request that already carries ``SEQ`` and ``IPID``
writes, and is answered like them. In the scoreboard a kill of a QUEUED or WAITING session, taken without
the clk_tx reset, sets the candidate without a verdict to EXPIRED and leaves the verdict free to commit or
kill, so ``vd_*`` still selects among three candidates and the verdict path gains no gate.

The change is built as an ECO on the release database. The committed RTL, testbench, models and proofs
stay as release 1.0 has them, and every change to them is a patch in ``eco/``. ``make eco-src`` copies the
sources under ``build/`` and applies the patches in name order, and the ECO's sign-off reads that copy.

The size of the change is estimated from a synthesis of the patched copy with the synthesis script of
release 1.0, compared with release 1.0's count from the same script (eco1-synth). It gave 86,174 cells
against 85,990, so the change costs 184 cells and 14.3 um2 of cell area, within the estimate of about 300
cells. The ECO script does not copy that netlist, because its gates would replace the verdict's, and adds
592 cells (eco1-t1). Most of them serve timing and the held verdict gates. Each session's kill is decoded
beside its data register at the register interface and driven to the session's state logic, up to 215 um
away, through repeaters every 70 um. There it holds inputs of the session's own verdict gates at constants
that make those gates give COMMITTED or KILLED on a verdict and EXPIRED without one, and an input of its
timer's gates that clears the timer. About ten inputs a session are held, one gate each. The cells are SLVT,
because with RVT cells the kill missed setup at SS by 77 ps. The run record ``runs/eco1.rst`` gives the
trials.

The ECO is a scripted stage on the routed release database. It adds the new cells and routes only the
new and changed nets, and it holds every other wire, the clock and ``vd_*`` nets included, because the
verdict path (``vd_mask[22]`` into ``u_sb.state_q[67]``) had only +4.7 ps of setup at SS in release 1.0
and must gain no gate and no wire change. The slack of every ``vd_*`` endpoint at SS is recorded before
and after the ECO in its run record.

Release 2.0: the 1100 MHz speed grade
-------------------------------------

Release 2.0 is one new layout of release 1.1's function, built from ECO 1's patched sources with no change
to the RTL, the parameters or the testbench. ``EGRESS_FIFO_DEPTH`` stays 4. The block is synthesized and
laid out against 1100 MHz and signed off on the same netlists, DEF and GDS at 1100 MHz (configuration
``ofe_top_g1100``, the fast grade's limits) and at 1062.5 MHz (configuration ``ofe_top_g1062``, the
specification's limits), because a chip carries one layout of a block into every speed bin.

At the fast grade clk_core has a period of 909.09 ps and 27.3 ps of setup uncertainty (941.18 ps and
28.24 ps at 1062.5 MHz), and clk_cfg 1818.18 ps and 54.6 ps (1882.35 ps and 56.5 ps). clk_tx (2560 ps,
76.8 ps), scan_clk (10 ns, 300 ps) and the 8 ps hold uncertainty are the same at both grades. The
constraints are one set. The clock constraints read the grade (``g1062`` or ``g1100``) from the
environment variable ``SPEED_GRADE``, which sets the clk_core period and the setup uncertainties of
clk_core and clk_cfg at 3% of each period, rounded up. The port budgets are percentages of their clock's
period, and the crossings between clk_core and clk_tx and the reset wires are bounded by one clk_core
period, so they follow the grade. The two Gray pointer bounds of 150 ps are fixed.

Timing budgets at 909.09 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are derived as in section Timing budgets, which rounds the 1062.5 MHz figures to whole
picoseconds. A path has the period, less the outside budget, the capturing clock's setup uncertainty and
32.5 ps of on-chip variation. A path from a template bank also gives up the 218 ps access, 239.8 ps with
the 10% derate.

.. list-table::
   :header-rows: 1

   * - Path
     - Taken outside or by the macro
     - Left inside, 1062.5 MHz
     - Left inside, 1100 MHz
   * - ``trig_*`` to the capture register
     - 45% of clk_core, 423.5 and 409.1 ps
     - 456.9 ps
     - 440.2 ps
   * - ``vd_*`` to the state registers, and the status register to ``st_*``
     - 65% of clk_core, 611.8 and 590.9 ps
     - 268.7 ps
     - 258.4 ps
   * - Template bank clock to the crossbar register
     - 240 ps access
     - 703.6 ps with the bank clock at -60 ps, 640.6 ps at the mean
     - 672.5 ps with the bank clock at -60 ps, 609.5 ps at the mean
   * - A full clk_core cycle, and clk_cfg to clk_core
     -
     - 880.4 ps
     - 849.3 ps
   * - clk_core to clk_cfg
     -
     - 852.2 ps
     - 822.0 ps
   * - ``axil_*`` in and out
     - 50% of clk_cfg, 941.2 and 909.1 ps
     - 852.2 ps
     - 822.0 ps
   * - ``cfg_phase`` out
     - 50% of clk_core, 470.6 and 454.5 ps
     - 409.8 ps
     - 394.7 ps

The E1 registers keep 737.3 ps to the bank inputs (768.4 ps at 1062.5 MHz), paths within clk_cfg
1,731.1 ps (1,793.4 ps), and the ``eg_*`` paths 1,426.7 ps at both grades, since clk_tx does not change.

The verdict and status windows are 35% of the period less the uncertainty and the derate, 10.3 ps less
than at 1062.5 MHz. The worst verdict path of release 1.0 (``vd_mask[22]`` into ``u_sb.state_q[67]``) kept
+4.7 ps at SS in signoff-l7 and +5.2 ps after ECO 1 in signoff-e1. On the same cells and wires it would
miss at 1100 MHz by about 5.6 ps (5.1 ps after ECO 1), wherever the clock mean lies, and four of the 128
verdict endpoints of signoff-e1 have less than 10.3 ps.

A full clk_core cycle leaves 849.3 ps, 31.1 ps less than at 1062.5 MHz. It bounds the paths from the
scoreboard state to the fire units and the status register, the trigger broadcast, and the scoreboard's
single-cycle loops (the ``SEQ`` add of the payload length, the ``IPID`` increment and the update of each
session's state and timer). Section Timing budgets gives 838 ps from the state registers, counted 40 ps
late. They have been at the mean since the first sign-off run, so their paths have the full cycle. The
broadcast runs from the trigger register at the middle of the north edge to the eight ports, whose
crossbars stand in the channels of the bank band along the south side, the outer two about 99 um to each
side of the centre. A register on it would change the pipeline of the interface specification, so it
closes in one cycle through its buffers.

Paths between clk_core and clk_cfg have half a clk_cfg cycle, one clk_core period, and see no added skew,
because the clk_cfg sinks are aimed at the clk_core mean. The crossings between clk_core and clk_tx and the
three reset wires are bounded by 909.1 ps instead of 941.2 ps. In views-l7 the block's part of a reset wire
was at most 52.7 ps at SS, which would leave the chip 856.4 ps at the fast grade.

Refill loop at 909.09 ps
~~~~~~~~~~~~~~~~~~~~~~~~

The loop of section Egress FIFO loop is counted in clk_core and clk_tx cycles, so its clk_core part
shortens at the fast grade and its clk_tx part stays. At depth 4 the write must land one setup time before
R plus 2 clk_tx cycles (5.12 ns).

.. list-table::
   :header-rows: 1

   * - After the MAC takes a slot at clk_tx edge R
     - 1062.5 MHz
     - 1100 MHz
   * - Refill written (3 clk_core cycles to see the slot free, 2 to read and patch)
     - 4.71 ns
     - 4.55 ns
   * - Room for both pointer crossings, the clock arrival difference and two setup times
     - 414.1 ps
     - 574.5 ps
   * - Left after two crossings of 150 ps and up to 80 ps between the clk_core and clk_tx arrivals
     - 34.1 ps
     - 194.5 ps

The room grows by 160.4 ps, 32.1 ps for each of the five clk_core cycles, so the fixed 150 ps bound of
each pointer crossing still fits at 909.09 ps, with 194.5 ps left for the two synchronizer setup times.
Depth 3 would need the write by 2.56 ns and still fails, so the minimum depth stays 4.

Hold, cell flavours and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold needs do not depend on the period. A hold check compares launch and capture at one edge, and the
8 ps uncertainty, the FF corner and the planned FF arrivals are the same at both grades, so sign-off at
either grade reads the same hold slacks on the one layout. Hold buffers stay under 8% of the standard-cell
area (release 1.0 used 1.66%, release 1.1 1.65%). The fast grade adds hold need only where faster cells on
a critical cone also shorten a short path at FF, and on the paths into a scheduled late group, by the
group's FF offset. Both count against the same 8%.

Synthesis reads the RVT, LVT and SLVT libraries and picks the flavour of each cell. Repair after the clock
tree may use every flavour, and the clock trees use SLVT buffers. SLVT cells stay at or below 25% of the
cells, about 21,580 at the 86,335 cells of synth-g1 (release 1.0 used 6.10%, release 1.1 6.65%).

Power scales with the clock, by 1100 / 1062.5 = 1.0353. The fast grade's limits count the SRAM power
estimates scaled to 1100 MHz, 1.553 mW for each template bank and 0.621 mW for each session bank, which are
an upper bound because template reads are paced by the line rate. The fast column below is the plan's
scaled estimate, not a measurement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 at 1062.5 MHz (signoff-e1)
     - Release 2.0 at 1100 MHz, scaled
   * - Power at TT on the workload run
     - 84.98 mW
     - 87.98 mW
   * - Static drop, VDD and VSS (limit 3%, 21 mV)
     - 1.19% and 1.25%
     - 1.23% and 1.29%

Static drop follows the current, so both rails stay near 41% and 43% of the limit on the unchanged grid.
Leakage (1.40 mW of release 1.0's total in signoff-l7) does not scale with the clock, but it grows with
every cell moved to LVT or SLVT, which the scaled figure does not count.

Starting utilization
~~~~~~~~~~~~~~~~~~~~

The outline is release 1.0's at both grades, a core of 265.14 x 132.57 um in a die of 269.46 x 136.89 um,
held by the locked die-area goal of 36,887 um2. The new netlist (synth-g1) has 86,335 cells, 22,009 of them
registers, and 18,963.1 um2 as synthesis counts area, against 85,990 cells and 18,952.9 um2 for release
1.0's synth-l7 and 86,174 cells for ECO 1's patched copy (eco1-synth). It fills the outline to 54.3% at the
floorplan (place-g1), against the specification's 54% and release 1.0's 54.3%. The small growth comes from
ECO 1's logic (184 cells) and from synthesis for 909 ps (161 cells more than the patched copy at
1062.5 MHz).

Levers
~~~~~~

Each lever answers a path that release 1.0's layout shows short of time at 909.09 ps. They are taken in
this order, and none is swept.

1. Synthesis against the fast clock with the fast constraints (``SPEED_GRADE=g1100``), so that the netlist
   is built for 909 ps, and release 1.0's netlist is not reused. Synthesis sets the structure of the adders
   and checksum chains for the clock that it is given (with the clocks misread in an earlier flow, the
   ``SEQ`` advance came out as a ripple chain that missed by 191.6 ps in place-l4). Release 1.0's netlist
   met its estimate by 9 ps (synth-l7), and the layout tool read a checksum sum register of route-l7
   (``g_port[4].u_csum.price_sum_q[16]``) at +28.5 ps, less than the 31.1 ps that a full cycle loses.
2. Threshold voltage and sizing on the critical cones, the verdict cone first and then the full-cycle cones
   that the new netlist leaves short. LVT is not capped, and neither LVT nor SLVT costs area, since the
   flavours share footprints. SLVT stays at or below 25% of the cells. ECO 1's kill shows the size of the
   step, as it missed setup at SS by 77 ps with RVT cells and met with SLVT.
3. Placement of the scoreboard's verdict cone and the status register against their pins, which stand at
   x 114.8 to 154.7 um on the north edge (integration notes, section Pins). Both windows are 258.4 ps, and
   wire between the pins and the mask, merge and next-state gates or the status register is taken from
   them. The state registers' paths to the fire units have the full cycle and can take the longer wire.
4. Scheduled offsets, each entered in the schedule with its reason and its FF arrival, and each with its
   hold cost at FF counted against the 8% budget. The only one in view is a late group of scoreboard state
   registers, added only if levers 1 to 3 leave the verdict path short. Its offset also comes off the
   full-cycle paths that start at those registers.

A later clk_core mean is no lever, and the mean is aimed at 325 ps at both grades. Sign-off counts the
``vd_*`` and ``st_*`` budgets from the mean that it measures, so a late mean gives the verdict path nothing
there, as release 1.0's routed mean of 337.8 ps gave it nothing. In the chip the neighbours build 325 ps,
and a late mean takes the same time from ``st_*`` and ``cfg_phase``, which no check sees. The verdict path
must therefore gain at least 5.6 ps from its own cells and wires, or from a scheduled late group of
scoreboard state registers whose hold buffers sit on the short branches near the capturing flops, never on
the shared ``vd_*`` nets. Release 1.0's first attempt at such a group lost about 140 ps to hold buffers on
those nets (section Clock tree and skew schedule).

Release 1.0's groups are kept, because no report shows that one of them limits the grade, and no new group
is planned for the grade unless a report shows the need. The planned arrivals are those of section Clock
tree and skew schedule at both grades. The clk_core mean is at 325 ps at SS and 195 ps at FF. The divider
gate's clock pin comes 170 ps and 102 ps before it (155 ps and 93 ps), and the template and session bank
clock pins 60 ps and 36 ps before it (265 ps and 159 ps).

Release 2.1: spare cells for metal-only changes
-----------------------------------------------

Release 2.1 is release 2.0 in a new layout that carries a spare-cell fabric, so that a logic fix found after
the base masks are made can be built in M1 to M7 and their vias alone. The sources, parameters,
constraints and synthesized netlist are release 2.0's (synth-g1, the same netlist byte for byte), and so
are the outline, pins, macro placement, power grid, scan architecture and skew schedule. The layout is
signed off at both grades, as configurations ``ofe_top_r21_g1100`` and ``ofe_top_r21_g1062``, and becomes
the product layout. A metal-only change may not add, remove, move, flip, resize or re-threshold a cell, so
everything that a fix needs must stand on the base, including the threshold voltage of its gates and the
clock of its registers.

The fix that the fabric is sized for
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric serves one fix of up to two register bits and about ten gates, built within 20 um of the logic
that it changes and on that logic's clock. A fix that adds a clock-domain crossing is out of scope, because
a spare flip-flop on a scan chain cannot serve as a synchronizer's first stage.

The group
~~~~~~~~~

The fabric is made of groups. Every spare is named ``spare_NNN_KIND`` (group number and kind), and every
spare is placed fixed.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Inputs held by
   * - ``tiehi``, ``tielo``
     - TIEHIx1, TIELOx1 (RVT)
     - 1 each
     -
   * - ``nand2``
     - NAND2x1 (SLVT)
     - 2
     - tie-high
   * - ``nor2``
     - NOR2x1 (SLVT)
     - 2
     - tie-low
   * - ``inv``
     - INVx1 (SLVT)
     - 2
     - tie-low
   * - ``ao21``
     - AO21x1 (SLVT)
     - 1
     - tie-low
   * - ``oa21``
     - OA21x2 (SLVT)
     - 1
     - tie-high
   * - ``xor2``
     - XOR2x1 (SLVT)
     - 1
     - tie-low
   * - ``buf``
     - BUFx4 (SLVT)
     - 1
     - tie-low
   * - ``hold``
     - BUFx2 (RVT)
     - 2
     - tie-low
   * - ``ff_CLOCK``
     - SDFHx1 (RVT)
     - 2 for each clock in reach
     - data input tie-low

The logic gates are SLVT, because a fix can no longer change a threshold and most fixes land on
timing-critical logic. The two hold buffers are the cell that hold repair uses, at its threshold (review
finding S2). A new arc from a ``vd_*`` trunk or into a bank pin is as short as the arcs that hold repair
padded in release 2.0, and the SLVT gates cannot stand in for them. The flip-flops are the scan flip-flop
and threshold of the design's registers. A group carries two of them for each clock whose registers lie
within its reach (finding S1). Spare outputs are open, and a flip-flop's output drives only the next scan
input.

A group without flip-flops takes 4.21 um of row (1.14 um2), and each flip-flop 1.35 um (0.36 um2). Its
cells are packed into the free stretches of the rows nearest its grid point, widest first, and none of them
covers an M5 strap with 0.108 um on each side, where the via stacks from the rails to the grid stand.

Spacing
~~~~~~~

Distances are Manhattan, from a cell's centre to the nearest edge of a complete group's box, and for a
register from its centre to the nearest spare flip-flop on its clock.

.. list-table::
   :header-rows: 1

   * - Region
     - Outline (from the database)
     - Rule
     - Clocks of its groups
   * - Egress strip
     - core bottom to 2.16 um below the band, 265.14 x 17.28 um
     - every cell within 20 um
     - clk_core and clk_tx
   * - Channels
     - between the halos of a bank pair, 28.52 x 46.32 um each
     - every cell within 20 um
     - clk_core, and clk_tx within 20 um of the strip
   * - Upper region
     - 2.16 um above the band to the core top, 265.14 x 68.97 um, less the session banks and their halos
     - every cell within 20 um, and every cell of the scoreboard and the trigger register within 12 um
     - clk_core, and clk_cfg and clk_tx within 20 um of the AXI4-Lite slave and the clock entry

The rule is per clock: every register of a clock lies within its region's distance of a spare flip-flop
on that clock. The strip's FIFOs have their storage and write sides on clk_core and their read sides and
output stages on clk_tx, so each strip group carries both. The clocks of a group are found by query: those
of the registers of each placement guide within 20 um of its grid point, and in the upper region those of
the registers that no guide holds (all on clk_core). The 12 um zone is the whole upper region, because in
release 2.0's placement (place-g2) cells of the scoreboard and the trigger register lie from x 12 to 246 um
and from y 66 to 134 um, and the placer is free to put them anywhere there.

Grid and count
~~~~~~~~~~~~~~

A Manhattan disc of radius r covers at most 2r squared, and the staggered lattice (rows r apart, points 2r
apart in a row, each row shifted by r) covers the plane with exactly that. In a strip narrower than r a
single row of rectangles does better: with half height h, points 2(r - h) apart. The fabric stage lays out
each region with whichever of the two needs fewer groups, at r 1 um inside the rule, pulls each point into
the region (which keeps every point of the region as close as before) and out of a macro's halo, and keeps
channel groups 2.16 um beyond the banks' halos on their pin sides. It then samples every region on a 1 um
grid and adds a group wherever a point lies beyond the rule, until none does.

.. list-table::
   :header-rows: 1

   * - Region
     - Area (um2)
     - Radius (um)
     - Lower bound (area / 2r squared)
     - Groups
   * - Egress strip
     - 4,582
     - 19
     - 6.3, but a strip of 17.28 um needs points 2 x (19 - 8.64) = 20.7 um apart
     - 13
   * - Channels
     - 4 x 1,321
     - 19
     - 1.8 each
     - 4 x 4
   * - Upper region
     - 18,287 less 2 x 410 of session banks and halos
     - 11
     - 72.2
     - 103
   * - All
     -
     -
     -
     - 132

The sampled coverage needed no added group (place-s1). The fabric holds 132 groups, 2,194 cells and 346
flip-flops (264 on clk_core, 50 on clk_tx, 32 on clk_cfg) in 276.2 um2. That is about 1.5 times the fabric
that a 20 um rule alone would need (about 53 groups before the 12 um zone, finding S3), because the 12 um
rule covers the whole upper region.

Cost
~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the spares
     - With the spares
   * - Cells and macros over the core at the floorplan (specification 54%)
     - 54.3%
     - 55.1%
   * - clk_core chains (14)
     - 1,489 to 1,490 flip-flops
     - 1,508 to 1,509
   * - clk_tx chain, clk_cfg chain
     - 680, 403
     - 730, 435
   * - Clock sinks (clk_core, clk_tx, clk_cfg)
     - release 2.0's
     - 264, 50 and 32 more
   * - SLVT share of cells (route-s1, specification 25% at most)
     - 7.19%
     - 8.31%
   * - Hold buffers, share of standard-cell area (route-s1, 8% at most)
     - 1.87%
     - 1.84%

The fourteen clk_core chains stay within one flip-flop of each other. The own checks count the spares apart
in hold-buffer area, SLVT share and utilization, and give each figure with them as well. Sign-off's power and
leakage include the spares, whose flip-flops load the clock trees, and are not split.

Hold on the verdict paths
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's hold repair put 28 buffers on nets of the ``vd_*`` input trees, and its worst verdict path
carried two of them (64 ps), one on the pin's net ahead of its input buffer and one at a D pin that the
long arcs share. The ``vd_*`` ports have no minimum input delay, so the short arcs of the verdict cone need
hold delay, but on their own gate inputs. Release 2.1's repair and ECO stages take every hold buffer off
the ``vd_*`` paths whose setup slack lies within 30 ps of the worst ``vd_*`` setup slack, and then repair
hold while keeping every path's setup slack at the top of that window. No buffer can then go onto such a
path or bring another path into the window, while a buffer can still drive a short arc's own gate input
from the trunk.

Release 2.2: null writes ignored, a metal-only change (ECO 2)
-------------------------------------------------------------

The chip reaches the AXI4-Lite port through a 64-to-32-bit width converter. When the host writes one 32-bit
half of an aligned 8-byte pair, the converter passes the other half on as a write with every strobe low (a
null write) to the other word of the pair. Release 2.1 ignores ``axil_wstrb`` and writes all 32 bits, so each
null write takes effect with whatever data the converter drives. The pairs that this harms are ``SEQ[s]`` and
``IPID[s]``, ``DESC_OFFSETS[t]`` and ``DESC_LENGTH[t]``, the two halves of session word 0, and a template
word, whose high half is preceded by a null write of its low half that loads the staging register with the
converter's data. ``SESSION_ENABLE``, ``GUARD_TIME`` and ``SESSION_KILL`` pair with read-only or unused words.
Release 2.2 answers a null write OKAY and does nothing else (interface specification, section AXI4-Lite).
The base masks of release 2.1 are made, so the fix is built in M1 to M7 and their vias alone, on the spare
cells of release 2.1's layout, and release 2.2 (release 2.1 with ECO 2) becomes the product layout.

.. list-table::
   :header-rows: 1

   * - Configuration
     - What is signed off
   * - ``ofe_top_r22_g1100``
     - release 2.2 against the fast grade's limits and constraints, 1100 MHz
   * - ``ofe_top_r22_g1062``
     - the same GDS, DEF and netlists against the specification's limits and constraints, 1062.5 MHz

RTL change
~~~~~~~~~~

The change is a patch set of its own (``eco2/``), which make applies to ECO 1's patched copy. The RTL patch
ORs the four strobes into one term and ANDs it into the write enables of ``session_enable_q``,
``guard_time_q``, the descriptors and ``staging_q``, and into the access sequencer's choice of the clk_core
wait. A null write to a clk_core target then takes the local write's path from WRITE_ACCEPT to WRITE_RESP
and raises no request. The term cannot go on the request flag alone: the sequencer would wait in CORE_WAIT
for an answer that never comes (finding N1). Nor can it go on the capture of the held access alone, which
would replay the previous access. The handshake, which also returns the sequencer to idle, is not gated, and
the held access is captured as before, since nothing reads it without a request. The fix adds no register.
A write with any strobe set writes all 32 bits as before, because the converter sends only whole halves.

Netlist patch
~~~~~~~~~~~~~

No tool computes the patch. The patched copy is synthesized at the fast grade (``make eco2-synth``), which
gives the netlist that equivalence compares against, and the change is mapped by hand onto release 2.1's
netlist, whose cones of the affected enables were read from its synthesis. In that netlist each enable is a
decode gate whose output feeds only that register group's select logic, so one AND on each decode serves:

.. list-table::
   :header-rows: 1

   * - Enable
     - Decode gate (output net)
     - Its loads
     - How the AND goes in
   * - ``session_enable_q``, ``guard_time_q``
     - ``u_axil._2183_`` (``_0810_``)
     - ``_2189_/A3``, ``_2535_/A2``
     - the driver's output moves onto the gate's input
   * - descriptors, all eight
     - ``u_axil._1576_`` (``_0203_``, the page decode)
     - ``_2165_/A`` and ``_2167_/A`` of its five loads
     - those two loads move onto the gate's output
   * - ``staging_q``
     - ``u_axil._2340_`` (``_0967_``)
     - the staging select logic only
     - the driver's output moves onto the gate's input
   * - the sequencer's clk_core wait (``state_q``, ``req_q``)
     - ``u_axil._2096_`` (``_0723_``, any write target)
     - ``_2514_/C``, ``_2516_/A``
     - the driver's output moves onto the gate's input

The page decode also feeds the write target decode, whose bits the held access captures, so only its two
descriptor loads move. A gate between a driver and its loads cannot simply join the old net, which would
then have two drivers (finding N6), so the mapping names every existing pin that moves.

The mapping (``eco2/mapping.txt``) names each spare used and, for each of its pins, the instance pin of a
synthesized cell whose net it joins, or a port, another spare's output or a new net. It never names a net:
the routed database carries hold and repair buffers that the placed one lacks, and its nets have other names
and pins (finding N2). ``scripts/eco2_map.tcl`` resolves every target on the database that it is given
before it changes anything, first checks that the four ``axil_wstrb`` pins stand on the west edge with no
instance pin on their nets (without them the change could not be made in metal), then takes each used
input off its tie, connects the outputs, moves the listed pins, and fails unless every touched net has one
driver and a load. In CI it runs on release 2.1's placed database, and equivalence of the netlist written
from it with the patched synthesis tests the mapping before a routed database is touched; sign-off's
equivalence of the routed netlist is the proof of record. A mapping that joins a gate's output to the
decode's net without moving the driver is kept in tests/cases and must fail.

Spares
~~~~~~

The gates come from groups 068 and 081, the two groups nearest the slave's write logic, and the strobe pin
that stands apart (``axil_wstrb[3]``, 31 um south of the other three) takes the buffer of group 029. No
spare flip-flop is used, so that half of the fabric stays untried by a change. Sign-off requires a buffer
between each input port and logic, so each strobe enters through a spare buffer (group 068's BUFx4 and two
hold buffers, group 029's BUFx4). The AND gates are an OA21 with both OR inputs on the strobe term and
NAND2 and INV pairs. The group's AO21, with its B input left on the tie, was tried first and dropped: the
router could not part the new net on its A input from the tie's wire on B (runs/eco2.rst, eco2-t1 and
eco2-t2).

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Distance (um, Manhattan between centres)
   * - input buffers
     - ``spare_068_buf``, ``spare_068_hold0``, ``spare_068_hold1``, ``spare_029_buf``
     - 8.2 to 8.5 from their pins
   * - strobe OR (two NOR2 and a NAND2)
     - ``spare_068_nor20``, ``spare_068_nor21``, ``spare_068_nand20``
     - beside the buffers, 13.2 from group 081
   * - ``session_enable_q``, ``guard_time_q``
     - ``spare_081_oa21``
     - 2.4 from ``u_axil._2183_``
   * - descriptors
     - ``spare_081_nand20``, ``spare_081_inv0``
     - 2.3 from ``u_axil._1576_``, 2.3 and 2.4 from the two loads
   * - ``staging_q``
     - ``spare_068_nand21``, ``spare_068_inv0``
     - 16.2 from ``u_axil._2340_``, 15.8 from the staging inverter
   * - sequencer
     - ``spare_081_nand21``, ``spare_081_inv1``
     - 6.0 from ``u_axil._2096_``, 8.0 and 8.6 from its two loads

Every spare lies within the fabric's 20 um reach of the logic that it changes. The strobe pins have an
input delay of 50% of the clk_cfg period at setup and 0 at hold. Against the 325 ps reference the strobes
meet setup at SS with 459.4 ps to spare at 1100 MHz, and the worst setup slack of the design stays on the
verdict paths (signoff-e1100). The staging gate, 16 um from its decode, costs ``axil_awvalid`` and
``axil_wvalid`` 65 ps of their setup slack, which leaves 335.2 ps. Hold at FF on the new arcs is met with
79.4 ps or more by the input buffers, the OR and the route from the pins, so no hold buffer was added beyond
the two used as input buffers, which stand on the strobe's own branch; none sits on the handshake or address
nets that other paths share (runs/eco2.rst).

Metal-only rules
~~~~~~~~~~~~~~~~

The ECO runs on release 2.1's routed layout, rebuilt by make from the unchanged scripts. Masks are made from
the released layout, so the checksum of release 2.1's DEF and of each layer of its GDS were recorded from a
build of its release commit (``eco2/release21_layout.sums``, written by ``scripts/layout_sums.py`` from the
closing build of release 2.1 at commit 42edf48), and the ECO stage stops unless the rebuilt start matches
them (finding N3). A GDS layer's checksum is taken over the shapes of each cell on that layer and the
placements of the cells that carry it, sorted, so that order and time stamps do not count and a moved cell
changes every layer that it carries. The check is shown failing on a copy of the record with two
checksums changed.

The mapping is applied to the released DEF. No cell is added, removed, moved, resized or given another
threshold, and fill, taps, macros, the power grid, the clock nets and the scan chains stay. The router
routes only the nets that the script touched, on M2 to M7 with pin access on M1, in a scratch session in
which every other net is held as special wiring, and their wiring is spliced into the patched DEF (as in
ECO 1). The kit has no antenna rules, and none of the touched nets needs a diode, which would be a new cell.
If setup or hold could not close, the fix would be another choice of spares or another route, never a base
layer.

Sign-off
~~~~~~~~

Each configuration includes its locked limits and release 2.1's settings, drops ``axil_wstrb`` from the
unread inputs, compares the final netlist with the patched synthesis with no exception for spares, used or
unused, and has a ``[frozen]`` table whose start is release 2.1's DEF. It keeps ports, pins, pin order,
outline, clock tree, placement and base layers, and the supply layers above M7 (V7, M8, V8 and M9). Its
goals are 0 cells added, removed, moved and resized, and at most 27 nets rerouted. The 27 are what the
mapping gives, listed by name in runs/eco2.rst (finding N5): the four strobe nets, 14 new nets, the four
decode nets whose pins changed, and the tie nets of groups 068, 081 and 029 that lost pins (five). A moved
neighbour, a ``vd_*`` wire among them, fails the check instead of raising a ceiling taken from a trial.
Every own check of release 2.1 runs on release 2.2, and the spare-cell check takes the mapping: it passes only
if exactly the mapped spares are used and every other spare is still tied, open and fixed, and it reports,
for each cell type, the standard cells that no longer have an unused spare of that type within reach.

The hand-off gains the mask list: the GDS layers that differ between releases 2.1 and 2.2, from a
layer-by-layer comparison of release 2.2's GDS with the recorded checksums of release 2.1's released GDS,
which must hold no layer below M1 and none above M7 (V1 to V6 lie between them). The spare-cell map marks
the spares used.

What stays open
~~~~~~~~~~~~~~~

Release 2.1's open items carry over unchanged, because a metal-only change cannot move a cell: the 16 hold
buffers within the ``vd_*`` window and the timing-model writer's rows. Release 2.1 gave power and leakage
with the spares in; release 2.2 gives both with and without the spares that it leaves unused, counting the
spare flip-flops' clock pins on the trees (``scripts/spare_power.py`` on each grade's sign-off run). The model
of the testbench needs no patch, because it holds register values that the bench writes into it, and the
bench simply writes nothing for a null write. No proof covers the AXI4-Lite slave, so the proofs are
unchanged.

Release 2.3: template bank access and reset assertion, a new layout
---------------------------------------------------------------------

Release 2.3 mends two faults of the RTL of release 2.2, present at every FIFO depth and at both grades. Both
change registers, so the release is a new layout of the patched RTL with the spare-cell fabric of release
2.1, built for the fast grade and signed off at both grades like release 2.1. The change is a patch set of
its own (``eco3/``) that make applies to ECO 2's patched copy, and the sources of releases 1.0 to 2.2 stay as
they are. ECO 2's mapping, start check and route scripts are no longer part of the build.

Template bank access
~~~~~~~~~~~~~~~~~~~~

The fire unit requested its bank in every cycle of a frame, including the cycles in which it issued no beat,
because the repeated read kept the pending beat at the macro's output. The bank gives an AXI4-Lite access a
cycle only when the frame does not request it, so an access waited for as long as the port kept sending,
and for as long as its MAC held ``eg_tready`` low with a frame in the FIFO. The slave serves one access at a
time, so the whole port stopped with it.

The fire unit now requests the bank only for a new beat: at the cycle in which it takes a new frame and at
each beat that it issues. The bank wrapper keeps the pending beat when an access takes the macro. At the
edge at which the macro reads for an access, the wrapper copies the macro's output, which is the pending
beat, into a 64-bit hold register and gives that register to the fire unit until the next frame read. The
access's own read data are taken from the macro's output. Each bank gains 66 registers and a 64-bit 2:1
multiplexer, whose select is a register, in the read path to the crossbar.

A port's frame reads come in runs. The longest starts in an idle port: the cycle that takes the frame and
then one issue a cycle while the FIFO has room, which is at most ``EGRESS_FIFO_DEPTH`` issues, because the
first slot that the MAC frees reaches clk_core about twelve cycles after the first issue. At line rate a
slot frees once in 2.7 clk_core cycles, so later issues leave at least one cycle free between them. While
the FIFO is full or beat 15 is held, the port reads nothing. An access therefore waits at most
``EGRESS_FIFO_DEPTH`` + 1 cycles for the bank, and line rate and the four-cycle trigger latency are
unchanged, since the fire unit issues exactly as before.

Registers that a reset keeps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset is asserted asynchronously. A register that the reset clears may see the assertion at one edge
or the next, and every such register is cleared one edge later in any case. A register that the reset keeps
must not see it at all, or only through a register of its own clock, because its bits can otherwise see the
assertion at different edges and keep a value that is part old and part new. Release 2.2 broke this rule in
three places, which release 2.3 mends:

.. list-table::
   :header-rows: 1

   * - Registers kept
     - Reset
     - Release 2.2
     - Release 2.3
   * - Egress FIFO write pointer (count, Gray code, slot)
     - clk_core
     - Write enable ANDed with the synchronizer's output ``core_rst``
     - Write enable from the fire unit's second write stage alone, which the reset clears at the first edge
   * - ``SEQ[s]``, ``IPID[s]``
     - clk_core
     - Register write and advance ANDed with ``core_rst``
     - The write does not see the reset, so a write pending at the first edge takes effect whole. The
       advance sees it through one register of clk_core, so the advance of a release at the first edge is
       dropped whole, as in release 2.2
   * - Descriptors, template staging register, held access
     - clk_cfg
     - Loaded by the handshake, which contains ``cfg_rst`` through the ready outputs
     - Loaded by the same terms with the ready registers in place of the ready outputs

The ready outputs still fall at once when ``cfg_rst_n`` falls, so the slave accepts no address at the edges
of clk_cfg that follow (interface specification, section Clocks and resets). A write of a descriptor or of
a template word's low half whose acceptance the fall cuts can still load its register, whole, at the first
of them.

The other registers that a reset keeps were checked and stay as they are:

- The egress FIFO storage is written by the write stage and the slot register, both registers.
- The issue pointer is loaded from the write count at every edge of a clk_core reset, so a value torn at
  the first edge is overwritten, and the reset is released at an edge.
- The read pointer and the output stage see the clk_core reset only through their clk_tx synchronizer.
- The template and session banks see a reset only through their pin registers. Address, data and mask are
  loaded without reset, and the enables are single registers, so a word is written whole or not at all.
- Trigger slots, frame fields and record contents are loaded without reset, and a reset returns every
  session that uses them to IDLE. In this release a clk_core reset between the three writes of a commit
  record can leave that record with some words of the new record and some of the old one; release 2.4
  finishes such a record (section Release 2.4).

The clk_tx reset was mended the same way in release 1.0 (design review F4), through one synchronized copy in
clk_core.

Tests and proofs
~~~~~~~~~~~~~~~~

The bench patch of release 2.3 adds timed template accesses to the ``axil`` run, so the bench keeps its
twelve runs. Each access counts from its handshake to its response, which must come within 16 clk_core
cycles at depth 4: 8 at an idle bank, ``EGRESS_FIFO_DEPTH`` + 1 for the frame reads and two of margin,
rounded up to a clk_cfg edge. The cases are idle ports, a full FIFO behind a paused MAC, single frames
committed late, and back-to-back frames with ``eg_tready`` high and high half the time, with read data
checked against what was written. A FIFO bench of its own (``tests/fifo/fifo_reset_tb.sv``) cuts each write
of three frames with a clk_core reset that reaches the slot register, or the count and Gray registers, later
than the others, modelled by a twin FIFO whose reset falls after the edge, and checks every beat after it at
every depth and both clocks. Both fail on release 2.2's RTL (``make eco3-bench-r22``, ``make
eco3-fifo-reset-r22``).

The FIFO test of release 1.0 took a write at the first edge of a clk_core reset as lost and checked that the
pointer held from that edge, which only an enable that sees the reset can give. Its patch in ``eco3/``
records that write as a beat of the frame before the reset and checks the pointer from the next edge. The
reference model drops the advance of a release at the first edge of a clk_core reset, and the RTL keeps
that rule, so a beat 15 that the FIFO takes at that edge can leave in a whole frame whose session has not
advanced. Software loads ``SEQ`` and ``IPID`` again after every clk_core reset, so no sequence number is
used twice. The proof of the advance reads it after the new register and keeps its property. The model needs
no patch. The ``core_reset`` run also cuts a frame on each port after its first beats have left and checks
that the output stage closes it.

What stays open
~~~~~~~~~~~~~~~

The verdict window of release 2.1 is missed again on the new layout: 18 hold buffers sit on ``vd_*`` paths
within 30 ps of the worst ``vd_*`` setup slack, 12 of them on arcs whose own branch had no other place. The
timing-model writer leaves four arcs above the 5 ps bound, the hold of ``axil_awaddr[3]`` in both modes and
the hold and setup of ``eg_tready[6]`` in shift mode. Release 2.4 mends the commit record that a
clk_core reset could cut, and the TCP checksum at FIFO depths 7 and 8.

Release 2.4: whole commit records and the TCP zero flag, a new layout
----------------------------------------------------------------------

Release 2.4 mends two faults of the RTL of release 2.3. A clk_core reset could leave a commit record with
its first words from the new release and the others from the one before, at any FIFO depth and either
grade, and at ``EGRESS_FIFO_DEPTH`` 7 or 8 the last port of a session bank could send the template's TCP
checksum unchanged. Both change registers, so the release is a new layout of the patched RTL with the
spare-cell fabric of release 2.1, built for the fast grade and signed off at both grades like release 2.3.
The change is a patch set of its own (``eco4/``) that make applies to release 2.3's patched copy, and the
sources of releases 1.0 to 2.3 stay as they are. Release 2.3's layout rules are no longer part of the build.

Whole commit records
~~~~~~~~~~~~~~~~~~~~

A session bank writes a record at three grants in a row, and its turn and lock registers, with the port's
record buffer in the fire unit, keep the record between them. The clk_core reset cleared all of them at its
first edge, so a record whose first word had been written lost the others, while the write enable register
still wrote a word granted at that edge.

The bank now sees the clk_core reset only through a register of its own clock (``rst_q``), as ``SEQ`` and
``IPID`` do since release 2.3, and the record path is cleared by that register delayed two more edges. The
bank gives both registers to the record buffers of its four ports, so a bank and its ports act on the same
edges:

- the bank grants a record that has not begun only while ``rst_q`` is low, and keeps granting the locked
  port, so a record begun before the reset reaches the register takes its last two words in the next two
  cycles;
- a fire unit loads its record buffer at a release only while the bank's ``rst_q`` is low;
- the turn, lock and write enable registers and the record buffers are cleared by the delayed copy, one edge
  after the last word of a begun record has reached the pin registers, which the macro writes at that edge;
- an AXI4-Lite write of session word 0 is issued only while ``rst_q`` is low, since the write enable no
  longer clears at the reset's first edge, and the bank's other registers clear with ``rst_q``.

A record buffered but not begun when the reset comes is dropped, so the session keeps its previous record.
The advance of ``SEQ`` and ``IPID`` keeps its own rule, so a session can have advanced while its record is
the previous one; software loads both again after every clk_core reset. At power-up the record path holds
unknown values for three edges after the reset register first sets, which the reset of at least 24 cycles
covers. The change adds three registers to each bank and none to the fire units.

TCP zero flag
~~~~~~~~~~~~~

The checksum unit gives the crossbar the TCP addend and the flag for a zero sum from one register each. The
crossbar registered the flag with the beat a cycle before it wrote beat 6, while the addend entered the sum
at the write. The acknowledgment and window reach the checksum unit from the session word, which the bank
reads for the four ports of a bank in ascending order, so the last port's word arrives at the fifth edge
after its frame starts when all four start together. The sum then reaches the addend register at the
seventh edge, and beat 6, issued at the sixth edge at depth 7 or 8, is written at the eighth. The flag,
taken at the seventh edge, still belonged to the previous frame.

The crossbar now registers only the beat and applies the flag in the cycle of the write, as it does the
addend, for the IP checksum as well, whose flag comes from the identification captured at the frame's start.
The session bank asserts that each port's session word arrives by the fifth edge after its request, which
the order of reads gives and the timing above needs (``word0_in_time``). The other fields of a frame were
checked for the same pattern: the field bytes and their select are registered together, the acknowledgment
and window bytes are taken in the cycle after their beat's read from registers loaded by the fifth edge,
and the record contents are copied at the beat 15 read by design.

Tests
~~~~~

The bench patch of release 2.4 extends two runs, so the bench keeps its twelve. The ``core_reset`` run ends
with a sweep of 48 clk_core resets: each round sends one committed frame on every port, so that each bank
writes four records in a row, and drops the reset one edge later than the round before, from E0 + 14 to
E0 + 61 after the trigger, for the minimum 24 cycles. Every round starts at one clk_tx phase, so the offsets
meet the same steps of the record writes, and each port's record is cut once after its first word and once
after its second. After each reset every half of session words 1 to 3 of all 32 sessions is read, and each
record must be the one from before the round or the new one, whole; the run also fails if no reset fell
between two words of a record. The ``latency`` run ends with 24 rounds on one session of each port, whose
frames start at one edge: rounds with every patched TCP field and session word 0 at zero alternate with
rounds with a non-zero acknowledgment, window or both.

Both extensions fail on release 2.3's RTL: the record sweep at every depth (``make eco4-bench-r23``), and the
zero-sum rounds at ``EGRESS_FIFO_DEPTH`` 8, in two-state simulation (``make eco4-bench-r23-depth``), and in
four states, where the flag is unknown from power-up. Every run of the bench passes on release 2.4's RTL at
the built depth 4 and in copies at depths 7 and 8, and the latency run at depth 8 in two states
(``make eco4-bench-depth``). The proofs need no new property; the fire unit's miter lists the new registers.

Layout closure
~~~~~~~~~~~~~~

The layout is release 2.1's floorplan and fabric. The layout tool's hold at FF on ``vd_*`` arcs differs
from sign-off's by several ps either way: sign-off takes an input's reference at the register of the clock
that its tree reaches first, which need not be the one that the layout tool takes, and with both corners in
one session the layout tool read some arcs up to 12 ps kinder than with the fast corner alone. The ECO
therefore pads arcs without another place to 7 ps, and a stage after it, which times hold with the fast
corner alone, pads every ``vd_*`` arc below 10 ps on its own branch. Those pads cost the ``vd_*`` paths setup
margin, and the verdict window on the final layout holds 114 hold buffers by the layout tool's timing, 108 of
them such pads, against 18 in release 2.3.

The tree stage sets the divider gate's branch by its offset at SS alone. That branch is mostly low-Vt
buffers (two clk_core root pads and an offset buffer of its own), whose delay falls more from SS to FF than
the super-low-Vt tree's does: the gate arrives at 0.58 of its SS time at FF, the registers' mean at 0.63. A
gate placed near -190 ps at SS therefore lands more than 25 ps early at FF. A clock ECO after the hold stage
(``flow/schedule.tcl``) puts a BUFx4 (LVT) in front of the gate's clock pin and takes the last of the three
clk_cfg root pads out of the tree behind the gate, so that clk_cfg stays within a few ps of where the tree
put it; a BUFx2 in front of the cfg mux's scan input stands in for that pad in shift mode. The gate lands
at -168.0 ps at SS and -113.1 ps at FF. The ECO's new wires cost the worst ``vd_*`` path 0.04 ps at 1100 MHz;
a regular-Vt gate on that path goes to low Vt after the route, and the worst setup at 1100 MHz is then +2.3 ps
on another ``vd_*`` path (signoff-x1100).

What stays open
~~~~~~~~~~~~~~~

The verdict window is missed by more than in release 2.3, and the ``vd_*`` paths keep the least setup
margin of the block at 1100 MHz. A flow whose input references follow sign-off's would need fewer pads. A
record buffered but not yet begun when a clk_core reset comes is dropped, so a session can have advanced
while its record is the previous one; the specification states it. No test drives a reset inside a cycle at
the record path; the sweep moves it by whole edges.
