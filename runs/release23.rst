Release 2.3: template bank access and reset assertion
=====================================================

Release 2.3 mends two faults of release 2.2's RTL and is a new layout of the patched RTL. Each run below
starts from the patched copy of ``eco3/`` on ECO 2's copy, with the constraints at the fast grade
(``SPEED_GRADE=g1100``), eight threads and the layout variant ``r21`` with the spare-cell fabric
(``make r23-TARGET``). The figures are also in ``runs.csv``.

The faults
----------

An AXI4-Lite access to a template bank waited until the port stopped reading, because the fire unit asked
for its bank in every cycle of a frame. With ``eg_tready`` of port 0 held low behind one committed frame,
a read of port 0's template 1 was not answered; once the MAC took beats again it was answered 58 clk_core
cycles after its handshake, against 8 at an idle port. Under back-to-back frames on one port the worst was
168 cycles, and 368 with ``eg_tready`` high half the time (release 2.2's RTL with the patched bench, fast
grade, seed 1).

The clk_core reset reached the write enable of each egress FIFO's pointer registers through its
asynchronously asserted synchronizer output. The FIFO bench models a spread of the reset's arrival by a twin
FIFO whose reset falls 10 ps after the write edge while the real one falls 10 ps before it, and gives one
pointer register the twin's value after the edge. On release 2.2's FIFO every one of the 96 cuts at each
depth left the pointer torn, with 10,420 to 15,180 wrong beats a depth after the reset::

    depth 8: 96 cases, pointer torn in 96, 9080 beats in 576 frames checked after the reset, 288 timed,
    longest 17 clk_tx cycles, 10420 errors
    FIFO RESET TEST FAIL: 60887 errors

Reading every register that a reset keeps found the same pattern in the writes and the advance of ``SEQ``
and ``IPID`` and in the clk_cfg handshake that loads the descriptors and the template staging register.
The implementation plan's section Release 2.3 tables them with the mends, and the design review gives
T1 to T5.

First layout (synth-v1, route-v1)
---------------------------------

The first RTL freed the FIFO write enable, the ``SEQ`` and ``IPID`` writes and their advance of the reset
altogether. Synthesis gave 87,178 cells, 22,537 registers and 19,191.3 um2, 1,169 cells and 237.1 um2 more
than ECO 2's synthesis, most of them the eight banks' hold registers and multiplexers (528 registers). The
stages ran from synthesis to the GDS in 8.3 minutes with a clean route, and every sign-off check at
1100 MHz passed but ``record``, which no run had yet written (signoff-r23-try2: setup +20.1 ps, hold
+7.8 ps, 90.58 mW, static drop 1.74% on VDD). Its mutant draw left mutant 98 of the new logic alive::

    note: survivor 98 (control): ofe_tmpl_bank.sv:80: g_port[4].u_tmpl.ce_q inverted in
    'ce_q && !frame_pins_q', in the logic of g_port[4].u_tmpl.hold_data_q

That run had no test of template accesses during frames. With the patched bench, whose ``axil`` run gained
them, the same draw (signoff-r23-mut) caught mutant 98.

Its own checks found the FIFO test of release 1.0 failing on the new FIFO (1,058 errors at 1062.5 MHz,
"write pointer moved during a core reset"), because the test took the write at the first edge of a clk_core
reset as lost. Its patch in ``eco3/`` records that write as a beat of the frame before the reset. A closing
run on route-v1 (closing-v1, ``make signoff`` with ``--record`` from a clean checkout of c845c22) then passed
both sign-offs (28 checks each; setup +20.1 ps at 1100 MHz and +30.4 ps at 1062.5 MHz) and every own check,
but its mutant draw at 1062.5 MHz left control mutant 109 alive, the output stage's beat count after a taken
last beat, which matters only when a clk_core reset closes a presented frame::

    note: survivor 109 (control): ofe_tx.sv:45: g_port[4].u_tx.last_q stuck at 1 as the condition of
    'beat_next = 4'd0;', in the logic of g_port[4].u_tx.beat_next

The ``core_reset`` run now cuts a frame on each port after its first beats have left and checks that it is
closed.

Running the locked runs in the simulator at 1062.5 MHz then showed route-v1's RTL failing ``all_resets``,
which sign-off's bench had passed::

    ERROR 29438000 ps edge 31250: port 5 session 21 beat 2 is 064000407f1b7200, expected 064000407e1b7200
    BENCH FAIL port 5 session 21 beat 2 is 064000407f1b7200, expected 064000407e1b7200

The frame's IPv4 identification is one ahead: a release at the first edge of a clk_core reset advanced its
session, which the reference model drops. The advance now takes the reset through one register of clk_core,
so it is dropped whole at that edge, and every locked run passes at both grades.

Second layout (route-v2)
------------------------

With the reset's register ANDed into each session's advance, synthesis grew to 88,114 cells and 19,280.2
um2. The layout missed two plan targets: utilization at the floorplan was 55.2% against 54% within one
point (CI's floorplan check), and the divider gate's clock offset at FF was -129.0 ps against -102 ps within
25 ps. The layout tool kept no hold buffer in the verdict window, and its worst ``vd_*`` setup was 0.1 ps.
The layout was dropped before its sign-off ended.

Final layout (synth-v3, route-v3)
---------------------------------

The same function with the reset's register applied once for each port gave 87,328 cells and 19,199.4 um2::

    Note: [FLOW-040] 87328 cells, 22538 of them registers, area 19199.4; the clock of 909 ps is met with 4 ps
    to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

The stages ran from synthesis to the GDS with a clean route. The layout tool's timing after its stages, with
its own extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - Repair, before routing
     - +18.2 ps
     - +17.3 ps
     - +3.0 ps
   * - Detailed route
     - +5.6 ps
     - +16.8 ps
     - -4.7 ps
   * - ECO stage (final)
     - +18.7 ps
     - +19.5 ps
     - +2.5 ps

The verdict window kept 18 hold buffers on ``vd_*`` paths within 30 ps of the worst ``vd_*`` setup slack
(20.4 ps by the layout tool), 12 of them on arcs whose own branch had no other place, against 44 on route-v1
and 16 on route-s1; ``signoff/pending`` keeps the open item.

The own checks of the closing run on route-v3 (checks-v3): clk_core mean 335.4 ps and skew 57.3 ps at SS,
clk_tx 314.8 and 15.2 ps, clk_cfg 328.3 and 7.1 ps; the divider gate at -182.7 ps (plan -170) at SS and
-125.0 ps (plan -102) at FF, the bank clocks at -77.3 to -48.8 ps (plan -60) at SS and -55.7 to -30.4 ps
(plan -36) at FF; hold buffers 2.48% of the standard-cell area (2.44% with the spares); SLVT 8.17% (9.23%
with the spares); utilization at the floorplan 55.0% against 54% within one point. The timing models
differ from flat timing by 5.37 to 6.68 ps on four arcs at SS at both grades (the hold of ``axil_awaddr[3]``
in both modes, the hold and setup of ``eg_tready[6]`` in shift mode), tool rows in ``signoff/pending``.

Tests of the mends
------------------

The ``axil`` run of the patched bench times each template access from its handshake to its response, with
the master ready at once, and fails one answered later than 16 clk_core cycles at depth 4: 8 cycles at an
idle bank, ``EGRESS_FIFO_DEPTH`` + 1 for the frame reads and two of margin, rounded to a clk_cfg edge.
Worst times at the fast grade, seed 1:

.. list-table::
   :header-rows: 1

   * - Case
     - Release 2.2
     - Release 2.3
   * - Idle ports
     - 8
     - 8
   * - FIFO full
     - 58, only once ``eg_tready`` rose
     - 8
   * - Single frames, around a held beat 15
     - 52
     - 14
   * - Back-to-back frames
     - 168
     - 10
   * - Back-to-back frames, ``eg_tready`` half the time
     - 368
     - 10

Read data are compared with what was written, and every frame is checked as in the other runs. Frames at
``eg_tready`` high took 16 clk_tx cycles (130 timed). With ``eg_tready`` high at depth 4, beat 15 is never
held in practice, because the session expires before the FIFO has room for it; the single-frames case,
committed at the last edge before expiry, holds it only at depth 8.

The FIFO reset bench passes on release 2.3 at depths 4 to 8 and both clocks, with no torn pointer and
9,216 beats a depth checked after the reset::

    depth 4: 96 cases, pointer torn in 0, 9216 beats in 576 frames checked after the reset, 288 timed,
    longest 16 clk_tx cycles, 0 errors

What the tests leave out
------------------------

- The FIFO bench tears the pointer between two groups of registers at a write edge. A bit that resolves
  apart from the rest of its register is not modelled.
- No test drives a reset inside a cycle at the ``SEQ``, ``IPID``, descriptor and staging registers, so
  their mends rest on the RTL review alone.
- With ``EGRESS_FIFO_DEPTH`` at 7 or 8 the bench fails its workload, latency, reset and reconfiguration runs
  on releases 2.2 and 2.3 alike, before any template access: beat 6 of a frame on port 3 or 7, the last port
  of each session bank, carries a wrong TCP checksum when ports start together. Found while the access bound
  was checked at depth 8, and open in release 2.3, which is built at depth 4, where every run passes (mended
  in release 2.4, ``runs/release24.rst``)::

      FAIL: +test=workload +seed=1 +period_ns=0.941176: port 3 session 12 beat 6 is 11750000b30365e8,
      expected 11750000c33065e8
