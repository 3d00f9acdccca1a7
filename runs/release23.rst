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

Synthesis (synth-t1)
--------------------

From the synthesis log::

    Note: [FLOW-040] 87178 cells, 22537 of them registers, area 19191.3; the clock of 909 ps is met with 3 ps
    to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

Against the synthesis of ECO 2's patched copy (eco2-synth, 86,009 cells and 18,954.2 um2) the netlist has
1,169 cells and 237.1 um2 more, most of them the eight banks' hold registers and multiplexers (528
registers).

Layout (route-t1)
-----------------

The stages ran from synthesis to the GDS in 8.3 minutes. The fabric is release 2.1's, 132 groups
with 2,194 cells and 346 flip-flops, and the spare-cell check passes on the placed and the routed design.
The route left no violation. The layout tool's timing after its ECO stage, with its own extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - Repair, before routing
     - +25.9 ps
     - +9.8 ps
     - +3.9 ps
   * - Detailed route
     - +13.0 ps
     - +19.2 ps
     - +5.7 ps
   * - ECO stage (final)
     - +26.2 ps
     - +18.1 ps
     - +2.9 ps

The repair inserted 1,403 hold buffers at its ECO stage. The verdict window kept 44 hold buffers on
``vd_*`` paths within 30 ps of the worst ``vd_*`` setup slack (36.6 ps by the layout tool), 27 of them on
arcs whose own branch had no other place, against 16 on route-s1. This is the open item of releases 2.1 and
2.2, now on a new layout, and ``signoff/pending`` gives it.

The own checks on route-t1 (working build, the same DEF as the closing run's): clk_core mean 330.8 ps and
skew 76.0 ps at SS, clk_tx 323.8 and 13.3 ps, clk_cfg 330.4 and 5.8 ps; hold buffers 2.24% of the standard
cell area (2.21% with the spares); SLVT 10.37% (11.40% with the spares); utilization at the floorplan
55.0% against 54% within one point; 16 chains shift through the routed netlist. The timing models differ
from flat timing by 5.36 to 5.83 ps on three shift-mode arcs of ``eg_tready`` at SS at both grades, the
layout tool's writer fault of the earlier releases, now tool rows in ``signoff/pending``.

Sign-off trials
---------------

signoff-r23-try1 (``--only slack,electrical`` at 1100 MHz on route-t1) passed both, with setup +20.1 ps and
hold +7.8 ps. signoff-r23-try2, every check at 1100 MHz on the same build before the bench patch, passed 28
checks and failed only ``record``, since no run had yet written release 2.3's row. Its mutant draw left
mutant 98 of the new logic alive::

    note: survivor 98 (control): ofe_tmpl_bank.sv:80: g_port[4].u_tmpl.ce_q inverted in
    'ce_q && !frame_pins_q', in the logic of g_port[4].u_tmpl.hold_data_q

That run had no test of template accesses during frames. With the patched bench, whose ``axil`` run gained
them, the same draw (signoff-r23-mut) caught mutant 98 and kept the four survivors of the earlier releases,
two in the scoreboard's kill logic and mutants 95 and 106 of the fire unit, which the proofs show
equivalent.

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
  was checked at depth 8, and open; the release is built at depth 4, where every run passes::

      FAIL: +test=workload +seed=1 +period_ns=0.941176: port 3 session 12 beat 6 is 11750000b30365e8,
      expected 11750000c33065e8
