Umpqua-OFE design review
========================

The plan was reviewed by reading it against the requirements and working concrete cases through it,
and nothing was run in the review itself. Cases R1 to R14 come from the first reading and F1 to F6 from
a second one; F7 and F8 come from sign-off runs of the layout. E1 to E7 come from the review of ECO 1,
the session kill of release 1.1, which was read against the interface specification and the release
layout in the same way. Each fix now stands in the interface specification or the implementation plan,
except that of E3, which stands in the ECO stage of the flow. G1 to G3 come from the review of the plan
for release 2.0's fast speed grade, read in the same way, and their fixes stand in that plan. S1 to S4
come from the review of the plan for release 2.1's spare-cell fabric, read in the same way, and their
fixes stand in that plan, the spare-cell check and the integration notes. N1 to N6 come from the review of
the plan for ECO 2, release 2.2, read in the same way, and are given in section Release 2.2 (ECO 2). T1 to
T5 come from the review of the plan for release 2.3, read in the same way, and are given in section Release
2.3. High
marks a wrong frame, a hung session or a missed target, medium a fault that costs function or margin in
some cases, and low an inconvenience with a simple rule.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A trigger fires sessions 0 to 3 of port 0. With the verdict timer started at acceptance, beat 15 of
       the first frame caps the limit near 40 cycles, yet the later frames can take verdicts up to about
       cycles 88, 131 and 175, so a commit for session 1 at cycle 60 was ignored.
     - High
     - QUEUED state. WAITING is entered at the session's own beat 0 write, which clears the timer, and
       the limit (34 cycles) counts from there.
     - ``test=races``, SBY proof (timer zero at every entry to WAITING)
   * - R2
     - Session 5 times out at cycle 41, is released at 44 and accepted again at 45. The late commit for
       the first frame arrives at 50 and commits the second one, whose real kill at 60 is then ignored.
     - High
     - Every rise of ``st_inflight[s]`` is owed exactly one verdict. An expired session keeps its status
       high until the verdict or ``GUARD_TIME``.
     - ``test=races``, SBY proof, Murphi message model
   * - R3
     - A kill with mask 0xF at cycle 20 skips sessions 1 to 3 of port 0. Release and the record followed
       only a beat 15 write, so the three stayed KILLED and dropped every later trigger.
     - Medium
     - One release event at a beat 15 write, a skip or an abandonment, with its outcome, and a not-sent
       record for a frame that did not leave.
     - ``test=order`` (kill of four queued sessions, new trigger, record readback)
   * - R4
     - Triggers at cycles 0, 1 and 2 select sessions 0, 1 and 2 of port 0. Two trigger slots stay taken
       until about cycle 33, so the third trigger was dropped although its session was IDLE.
     - Medium
     - One trigger slot for each session, so acceptance depends only on the session.
     - ``test=order``
   * - R5
     - The first ``eg_tvalid`` follows the FIFO write by two to three clk_tx cycles, which places the
       write only within about 2.7 clk_core cycles, and a trigger queued behind a frame waits 33 cycles
       or more.
     - Medium
     - The interface gives the exact clk_tx edge count from write to ``eg_tvalid``. The testbench
       times triggers into idle ports only, and an RTL assertion bounds the latency.
     - ``test=latency``, goal ``bench_max_trigger_latency_cycles`` at most 5
   * - R6
     - Two FIFOs, two clk_tx blocks and two crossbars (about 5,500 cells, 814 um2) filled a channel of
       about 22.6 x 42 um (947 um2) to 86% before hold buffers, beside 278 bank pins, while the region
       above the band was about 30% full.
     - High
     - The band is raised off the south edge, the FIFOs and clk_tx blocks take a full-width strip below
       it, and the channels keep only the crossbars and bank-pin hold buffers (planned at 23%).
     - Placed density and congestion map at global route, CI floorplan check
   * - R7
     - 5% derates on about 325 ps of clock path cost about 32 ps, so the verdict path has 269 ps
       (307 ps with the +40 ps offset), not 301 ps (341 ps). A status register capturing the verdict's
       next state had about 233 ps, and the +40 ps group with 25 ps tolerance can land 65 ps off the
       mean, outside the 47 ps port window.
     - High
     - Budgets restated with OCV. ``st_inflight`` comes from a register at the mean loaded one cycle
       after the state. The scoreboard group is listed under ``[[timing.offset]]``, and the clk_core
       mean is aimed at 325 ps.
     - Placed timing at SS on ``vd_*`` and ``st_*``, clock-tree script at each corner
   * - R8
     - With the divider at the clk_core mean, 300 ps to its clock pin, about 82 ps of clock to output
       at SS and one buffer level give 427 ps on clk_cfg against a limit of 420 ps. A two-level tree
       gives about 485 ps and up to 120 ps of skew on core-to-cfg paths.
     - Medium
     - The divider clock pin is a scheduled offset near the root (about -170 ps at SS), and the clk_cfg
       sinks are aimed at the clk_core mean.
     - Clock-tree script at each corner
   * - R9
     - At depth 4 a slot freed at clk_tx edge R must be refilled and seen by R plus four clk_tx cycles.
       The synchronizers each way and the E2 to E4 write leave 0.41 ns, so one added stage or a
       registered flag stretches a frame to about 20 clk_tx cycles.
     - Medium
     - No stage between E2 and E4, flags decoded from the synchronized pointers, and a minimum depth of
       4 derived in the interface and never undercut.
     - FIFO test at every depth with the clk_tx phase swept, ``frame_tx_cycles`` in ``test=workload``
   * - R10
     - About 876 bank inputs at about five buffers each, with the scan shift repair, come to about
       7,700 hold buffers, near 80% of the 8% budget, and the sizing rule would then push the FIFO depth
       to 4.
     - Medium
     - About 8,000 hold buffers counted in the estimate, bank clock pins scheduled 60 ps early, and the
       depth set by line rate first.
     - Hold-buffer script after routing
   * - R11
     - The locked ``cells = 100000`` lets the size check pass a netlist of up to 150,000 cells against a
       planned 50,000.
     - Medium
     - No change. The bar is twice the estimate because synthesis settings alone move the count by
       half. The planned size is held by setting ``EGRESS_FIFO_DEPTH`` at the first synthesis.
     - Cell count of the first synthesis in runs/
   * - R12
     - With write pointer 3 and read pointer 1 at depth 8, a clk_core reset alone cleared the write
       pointer, and the read side sent seven stale slots and closed a spliced frame with a good FCS. A
       clk_tx reset alone cleared the read pointer at write pointer 13, and the write side overwrote
       unread slots.
     - High
     - Both pointers are reset only by the clk_tx reset, in both clocks. A clk_core reset alone keeps
       them, and ``ofe_tx`` closes an open frame with poisoned beats.
     - ``test=core_reset``, ``test=tx_reset``, ``test=all_resets`` (each reset alone in mid-frame, at minimum length, in each cycle of a pointer
       crossing)
   * - R13
     - A clk_core reset held the divider, which froze the AXI4-Lite slave with ``bvalid`` high while
       the master kept its own divided clock, and the divider could restart in the opposite phase.
     - Medium
     - The divider and ``cfg_phase`` are reset only by the clk_cfg reset, brought into clk_core.
     - ``test=axil`` (clk_core reset during traffic, ``cfg_phase`` and every response checked)
   * - R14
     - ``fakeram_256x64`` has no write mask, so a write of one 32-bit half overwrote the other half of
       the template word.
     - Low
     - A staging register holds the low half, and the high half writes the word.
     - ``test=axil`` (template loads and readback)
   * - F1
     - Session 2 is WAITING at cycle 30 when a clk_tx reset abandons its frame and frees it. It is
       accepted again at cycle 60, and the commit owed for the first frame, arriving at cycle 62,
       releases the new order.
     - High
     - QUEUED and WAITING move to EXPIRED and then RELEASED, with ``st_inflight`` high until the verdict
       or guard time. After a clk_core reset alone, triggers are dropped for ``GUARD_TIME``.
     - ``test=core_reset``, ``test=tx_reset``, ``test=all_resets``, SBY proof (one verdict for each status rise), Murphi message model
   * - F2
     - A clk_core reset arrives after beats 0 to 5 of a frame have been written. The output stage sent
       those six beats, and the first ten beats of the next frame followed them as one 16-beat frame
       with a good FCS.
     - High
     - The output stage closes a started frame with poisoned zero beats and discards the rest of the
       FIFO. Writes resume only after the flush is reported back through a synchronizer.
     - ``test=core_reset``, ``test=tx_reset``, ``test=all_resets``
   * - F3
     - Session 7 expires 34 cycles after its beat 0 write, and beat 15 is written and released three
       edges later while the verdict is still owed. EXPIRED waited for the verdict and then for a release
       that had already passed, so the session never returned to IDLE.
     - High
     - EXPIRED and RELEASED record the release and the verdict or guard time separately, and the
       session returns to IDLE after both, in either order.
     - SBY proof (covers of both orders), ``test=races``, Murphi message model
   * - F4
     - ``tx_rst_n`` reached the clk_core units asynchronously. Falling just before an edge, it could be
       seen by the fire unit, which abandoned the frame, and missed by the scoreboard, which moved the
       session to WAITING, after which no release came.
     - High
     - One synchronized registered copy in clk_core, asserted and released at clk_core edges, drives
       acceptance, abandonment, release and the write pointers.
     - ``test=core_reset``, ``test=tx_reset``, ``test=all_resets`` (clk_tx reset in each phase against clk_core), sign-off crossing check
   * - F5
     - Session 3 of port 0 is committed in QUEUED from a trigger at cycle 0 while sessions 0 to 2 are
       retriggered in every frame time. In ascending order session 3 stays behind each new trigger, and
       its committed order never leaves.
     - Medium
     - A port finishes the sessions of an earlier trigger first, in ascending order within one trigger.
     - ``test=order``, Murphi pipeline model
   * - F6
     - At an FF-to-SS tree delay ratio of 0.6, the divider pin planned at -170 ps lands near -102 ps at
       FF, 68 ps from a single planned value, and the bank pins at -60 ps land near -36 ps, which leaves
       the bank-input hold at FF 24 ps larger than planned.
     - Medium
     - Each scheduled group has a planned arrival for each corner, derived from the tree delay there.
       The bank-input hold and the hold-buffer budget are recomputed from the FF values.
     - Clock-tree script at SS and FF, hold-buffer script
   * - F7
     - The first sign-off run (signoff-l1) missed setup by 18 ps on ``vd_mask`` into the scoreboard state
       registers, which were clocked 40 ps late. The ``vd_*`` inputs have a minimum delay of zero, so the
       late capture needed hold delay at FF, and four hold buffers on the shared input net cost about
       140 ps at SS, more than the offset gained.
     - High
     - The scoreboard group is taken out of the skew schedule, so the state and timer registers are
       clocked at the mean and the verdict path keeps its 269 ps without hold buffers.
     - Sign-off slack at SS on ``vd_*``, hold at FF, clock-tree script
   * - F8
     - The second sign-off run (signoff-l2) missed setup by 9.1 ps on ``vd_valid`` into the register of
       ignored selections behind ``IGNORED_VERDICTS``, which decoded the verdict against every session's
       state in the cycle of capture.
     - Medium
     - The verdict is registered apart for the counter, beside the registered sessions that would ignore
       it, and the two meet a cycle later; ``IGNORED_VERDICTS`` counts four edges after the verdict.
     - Sign-off slack at SS (signoff-l4 meets it by 24.1 ps), ``make formal``, bench final checks of
       ``IGNORED_VERDICTS``
   * - E1
     - Sessions 0 to 3 of port 0 are accepted at E1 and committed by one verdict at E8. Software clears
       ``SESSION_ENABLE`` and kills every session at E12, which finds none QUEUED or WAITING. The frames
       of sessions 1 to 3 still start near E45, E88 and E132 and leave clean, the last about 150 ns after
       the kill's response, so "disable then kill" did not stop the frames already committed.
     - High
     - The guarantee is restated: a frame of a selected session accepted before the kill's edge leaves
       unpoisoned only if its commit was captured at or before that edge, because the risk gate counts a
       committed frame as sent. The interface specification bounds, with ``eg_tready`` held high, when the
       last such frame leaves.
     - Patched testbench: a commit of four queued sessions, then the stop sequence, with the poison bit,
       outcome and ``SEQ`` of every frame compared with the model
   * - E2
     - Killing session 22 out of WAITING changes all three bits of ``u_sb.state_q[66..68]``, whose logic
       ends at the release's worst endpoint (``vd_mask[22]`` into ``u_sb.state_q[67]``, +4.7 ps at SS). An
       incremental route moves neighbouring wires and clock trunks, so a shift of 5 ps fails setup, and
       "no added gate" bounds only the logic depth.
     - High
     - The ECO routes only its new and changed nets and holds every other wire, the clock and ``vd_*``
       nets included. The SS slack of every ``vd_*`` endpoint is recorded before and after the ECO.
     - Sign-off run of the ECO, with the before-and-after table of ``vd_*`` endpoints in its run record
   * - E3
     - Fill takes every empty site of the released layout, so a new cell can only be placed where fill is
       removed, and the frozen-placement check counts each removed fill cell as a change.
     - Low
     - Fill is taken out where the new cells go and put back after them. Sign-off's frozen-placement
       check leaves fill cells out, and takes no exception for them, so the changed fill is listed in the
       ECO's run record instead.
     - Frozen-placement check of the ECO's sign-off run, and the fill list in its run record
   * - E4
     - About 8 cells a session and 10 for the register decode give about 270 cells before hold buffers,
       above the estimate of 100 to 200 cells.
     - Low
     - About 300 cells are planned, replaced by the count of a synthesis of the patched copy before the ECO
       script is written.
     - Goals of the ECO on cells added, set from a trial run
   * - E5
     - A frame starts at E2, but its session stays QUEUED until the beat 0 write at E4. A kill at E3 finds
       a QUEUED session whose beat 0 is written at E4, so QUEUED cannot stand for "not started", and the
       rules that time beat 15 after the session leaves QUEUED and WAITING and that enter WAITING at E4
       did not cover a kill.
     - Low
     - The interface specification counts a frame as started from its start edge (E2), and restates the
       beat 15 rule and the entry to WAITING for a kill.
     - Patched testbench: kills at E2, E3 and E4 of a frame
   * - E6
     - A QUEUED or WAITING session whose frame a clk_tx reset abandons and releases goes to RELEASED. Read
       literally, a kill at the same edge sent it to EXPIRED, where it would wait for a release that had
       already happened.
     - Low
     - A release at the kill's edge wins.
     - Patched testbench: a kill at the edge at which a clk_tx reset abandons the frame; Murphi pipeline
       model (cover of a kill beside an abandonment)
   * - E7
     - The clock section of the implementation plan still listed a +40 ps scoreboard group, which release
       1.0 had dropped from the skew schedule after F7. The verdict path's 4.7 ps is measured with the
       state registers at the clk_core mean.
     - Low
     - The clock section lists only the divider gate and the bank clock pins, as the skew schedule does.
     - Skew schedule script
   * - G1
     - Sign-off counts the ``vd_*`` and ``st_*`` budgets from the clock mean that it measures, so the
       verdict path of release 1.0 (``vd_mask[22]`` into ``u_sb.state_q[67]``, +4.7 ps at SS) gains nothing
       from its late 337.8 ps mean. At 1100 MHz the verdict window, 35% of the period less the 3% setup
       uncertainty, is 10.3 ps smaller, and the same path misses by about 5.6 ps at any mean. The plan
       listed a later clock mean as a lever, but in the chip, whose neighbours build 325 ps, a late mean
       takes the same time from ``st_*`` and ``cfg_phase``, and no check would see it.
     - High
     - The clk_core mean is aimed at 325 ps at both grades and is not a lever. The verdict path gains at
       least 5.6 ps from its own cells and wires, or from a scheduled late group of state registers whose
       hold buffers are placed on the short branches near the capturing flops and never on the shared
       ``vd_*`` nets. The integration notes give the slack of every port against the 325 ps reference at
       both clocks.
     - Sign-off run signoff-g1100 of the fast grade, port table of the integration notes at both clocks
   * - G2
     - The limits of the fast grade would have counted the SRAM banks at their power estimates for
       1062.5 MHz (1.5 and 0.6 mW). Limits files add up and cannot override one another, so the IR check
       at 1100 MHz would have been looser than the plan's own recomputation.
     - Low
     - The limits of the fast grade count the estimates scaled to 1100 MHz (1.553 and 0.621 mW). These are
       an upper bound, because template reads are paced by the line rate.
     - Power and IR checks of signoff-g1100
   * - G3
     - The outline was sized so that the depth-4 netlist at RTL freeze filled 54% (12,890 um2 of standard
       cells and the macros). The new netlist adds the cells of ECO 1 and whatever synthesis adds for
       909 ps, so the outline and a starting utilization of 54% cannot both hold.
     - Low
     - The outline of release 1.0 binds at both grades, as the locked die-area goal. The starting
       utilization is measured at the floorplan and reported beside 54% with the cause of any growth, and
       the floorplan check holds the fast-grade layout to the outline, pins, keep-outs and macro
       orientation.
     - Floorplan and scan check on the release 2.0 layout, utilization figure in the run record of
       release 2.0
   * - S1
     - The FIFOs' storage and write sides run on clk_core (about 275 flip-flops a port at depth 4, against
       about 100 on clk_tx), yet the egress strip's spare flip-flops were on clk_tx. A cell under the backs
       of banks 1 and 2, at x 66.3, y 0 um, is 35.6 um from the nearest channel and 60.9 um from the upper
       region, so a fix to a FIFO's write enable or full decode found no clk_core spare within 20 um. The
       west edge mixes clk_cfg and clk_core in the same way. The check measured the distance to any group
       and would have passed the fabric.
     - High
     - A group holds two spare flip-flops for each clock whose registers lie within its reach. The rule
       and the check are per clock, and a register of clock C must lie within its rule of a spare
       flip-flop on C. A fix that adds a clock-domain crossing is outside the fabric's scope, because a
       spare flip-flop on a scan chain cannot be the first stage of a synchronizer.
     - Spare-cell check on route-s1 (distance from each register to a spare flip-flop on its clock), and
       its bad case
   * - S2
     - The ``vd_*`` ports have a minimum input delay of zero, and hold repair put 28 buffers on their trees
       in release 2.0. A fix in the 12 um zone, such as a new term in one session's next state, makes an
       arc from a ``vd_*`` trunk through one or two spare gates into a state flip-flop, as short as the
       arcs that hold repair had to pad. The group offered only SLVT gates and one buffer, so the arc could
       not meet hold at FF. A new arc into a bank input in the channels has the same need.
     - High
     - Each group holds two ``BUFx2_ASAP7_75t_R``, the cell that hold repair uses, at its threshold, tied
       and counted like the other spares. The integration notes say that a new ``vd_*`` arc is padded with
       them on its own input.
     - Spare-cell check, count of each cell type in a group
   * - S3
     - A Manhattan radius r covers at most twice the square of r. At 20 um a 32.8 x 42 um channel needs
       four groups, the strip at least 13 and the upper region about 33 on a staggered grid, which makes at
       least 53 groups before the 12 um zones and about 75 to 80 with them (about 1,100 cells and 150 to
       200 flip-flops). The plan had about a hundred spare register bits and at least one group in each
       channel.
     - Low
     - The count is derived from the rules and the region outlines, and the spares are carried into the
       scan, clock-sink, area and SLVT figures.
     - The implementation plan's derivation in section Release 2.1, and the spare-cell check's coverage
       figures by region and clock
   * - S4
     - The check as planned wanted each spare input on a tie cell and each spare output open, which a
       correct fabric does not meet. A spare flip-flop's clock, scan input and scan enable are on their own
       nets, the last spare of a chain drives ``scan_out``, and hold repair in shift mode may buffer a spare
       flip-flop's output.
     - Low
     - The check works by pin class. Gate inputs and flip-flop data inputs must be on their group's tie
       cells, the clock pin on its clock's net ahead of the clock gates, the scan pins on the chain and
       ``scan_en``, and tie outputs on spare inputs only. A flip-flop output may drive only the next scan
       input or ``scan_out``, through buffers that the flow inserted.
     - Spare-cell check passing on route-s1 and failing on its bad cases

Release 2.2 (ECO 2)
-------------------

ECO 2 changes release 2.1's layout in metal alone so that an AXI4-Lite write with all four byte strobes low
is answered OKAY and has no other effect. The fixes of N1 to N6 stand in the interface specification, the
implementation plan, the ECO's netlist mapping and the ECO stage of the flow. The review found no fault in
the pairs of the address map that null writes reach, in a fix that needs no register, in setup from the
strobe pins with their input delay of 50% of the clk_cfg period, in hold padding on the strobe's own
branch, in acceptance around the resets, or in the supply of spare cells near the slave.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The access sequencer decides in one branch both to raise the clk_core request and to wait for its
       answer. With the strobe term on the request flag alone, a null write of ``SEQ[3]``, which the
       converter sends ahead of a host write of ``IPID[3]``, waits for a clk_core answer that never comes,
       and ``axil_bvalid`` never rises. With the term on the held access alone, the sequencer replays the
       access held before it, a ``SESSION_KILL`` or a read answered on ``axil_r*``.
     - High
     - The strobe term goes into the sequencer's choice of the clk_core wait, and a null write goes to
       its response as a write of ``SESSION_ENABLE`` does. The next-state bits of the state register are
       part of the netlist patch.
     - Patched testbench: a null write to every clk_core target, each answered within the write task's
       limit
   * - N2
     - The plan's mapping named nets, for use on the placed and the routed database alike. The routed
       database carries 3,593 hold buffers and the repair buffers that the placed one lacks, and hold
       repair padded the ``axil_*`` cones, whose minimum input delay is zero. A net that a spare must drive
       in one database is then missing in the other or has other pins, so CI would fail a correct mapping
       or test another patch than the one that is routed.
     - High
     - The mapping names instance pins of synthesized cells (a driver's output, a load pin taken over),
       and the script resolves them on each database. CI tests the mapping on the placed database, and
       sign-off's equivalence of the routed netlist is the proof of record.
     - Mapping applied in CI with its equivalence check, sign-off's equivalence at both grades
   * - N3
     - The frozen start was release 2.1's layout rebuilt by the flow, not the released one. A flow that
       repeats today does not show that the rebuild equals the layout whose base masks were made, and a
       later change to a shared script or tool would move a cell under the new metal and pass both the
       rebuild and the frozen check.
     - High
     - Checksums of release 2.1's DEF and of each GDS layer are recorded from a build of its release
       commit. The ECO stops unless the rebuilt start matches them, and the list of changed masks is
       compared against the released GDS.
     - Start check of the ECO stage, seen to fail once on a changed start
   * - N4
     - A null write that a clk_core reset meets had two answers. Release 2.1 answers SLVERR to an access
       with a part in clk_core that is accepted at the first clk_cfg edge after ``core_rst_n`` falls,
       while the plan answered every null write OKAY.
     - Low
     - A null write has no part in clk_core and is always answered OKAY, as the interface specification
       now gives it.
     - Patched testbench: a null write at that edge in the clk_core reset run
   * - N5
     - The plan set the ceiling on rerouted nets from a trial. An incremental route moves neighbouring
       wires, among them ``vd_*`` nets in ECO 1's trials, so a ceiling taken from a trial would pass
       whatever that trial moved.
     - Low
     - The ceiling is the count that the mapping gives: nets that gain or lose a pin, tie nets that lose
       pins, and the nets of hold pads. The run record lists them by name.
     - ``nets_rerouted`` goal of the frozen check at both grades
   * - N6
     - Every gate of the fix but the strobe OR stands between an existing driver and its loads, in the
       decodes that enable ``session_enable_q``, ``guard_time_q``, the descriptors and ``staging_q`` and
       in the sequencer's choice of the clk_core wait. Joining a spare's output to the old net gives that
       net two drivers, and a new net for the output has no load on it, so a mapping of spare pins alone
       cannot put the gate in.
     - High
     - The mapping also names every existing pin that moves to a new net, either a load that the gate
       takes over or the old driver's output, which moves onto the gate's input. The script moves them,
       and the derived ceiling on rerouted nets counts them.
     - Equivalence of the mapping in CI, sign-off's equivalence and LVS at both grades

Release 2.3
-----------

Release 2.3 requests a template bank only for a new beat, keeps the pending beat in the bank wrapper, and
keeps every reset out of the enables of the registers that it keeps. The review found no fault in line rate
or trigger latency, which the fire unit's issue logic sets unchanged, in the bound on an access's wait, or
in the memories' pin registers, which write a word whole or not at all.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The wrapper gives the fire unit its hold register from the edge at which the macro reads for the
       access until the next frame read. An access's read data, captured two edges after its issue, would
       then take the held frame beat instead of the word that it reads.
     - High
     - The access's read data are captured from the macro's output, and only the fire unit sees the hold
       register.
     - Patched testbench: template reads during frames, each checked against the word written
   * - T2
     - With the write pointer free of the clk_core reset, the beat 15 of a committed frame that is in the
       write stage at the first edge after ``core_rst_n`` falls is written, while the advance of its
       session, ANDed with ``core_rst``, is lost or torn. Freeing the advance of the reset as well would
       advance such a session, which the reference model does not allow.
     - Medium
     - The advance takes the reset through one register of clk_core and is dropped whole at that edge. The
       interface specification states that such a frame can leave without its advance, and software
       loads ``SEQ`` and ``IPID`` again after the reset in any case.
     - Proof of the advance, ``all_resets`` and ``core_reset`` runs at both grades
   * - T3
     - The proof of the sequence number advance takes the advance from the copied operands' register. With
       the reset's register after it, the proof would fail on the mend at the first edge of a reset.
     - Low
     - The proof reads the advance after the reset's register and keeps its property.
     - Scoreboard proofs on the patched copy
   * - T4
     - The descriptors and the template staging register have no reset and were loaded by the handshake,
       which contains ``cfg_rst`` through the ready outputs. A handshake that meets the fall of
       ``cfg_rst_n`` can leave a descriptor part old and part new.
     - Medium
     - They are loaded by the handshake's terms with the ready registers in place of the outputs. A write
       whose acceptance the fall cuts can then load its register whole, which the interface specification
       states.
     - Sign-off's crossing check does not judge reset crossings, and no test drives a reset inside a cycle;
       the rule stands in the RTL review alone
   * - T5
     - A clk_core reset between the three writes of a commit record leaves that record with some words of
       the new record and some of the old one.
     - Low
     - None in release 2.3, whose interface specification states it. Release 2.4 finishes a record that
       the bank has begun and writes none that it has not (implementation plan, section Release 2.4).
     - The ``record_reset`` run of release 2.4's bench, which fails on release 2.3's RTL

