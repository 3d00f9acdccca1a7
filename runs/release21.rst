Release 2.1: spare cells for metal-only changes
===============================================

Release 2.1 is release 2.0's netlist in a new layout that carries a spare-cell fabric. Each run below starts
from ECO 1's patched copy of the sources, with the constraints at the fast grade (``SPEED_GRADE=g1100``),
eight threads and the layout variant ``r21`` (``make r21-TARGET``). The figures are also in ``runs.csv``.

Synthesis
---------

Synthesis is release 2.0's synth-g1. The netlist that the release 2.1 build synthesizes is release 2.0's byte
for byte::

    f85025f7502e5bac959d6a162e2b95b45011ae0a157f600aa17c84f0b1e0bb73  build/ofe_top_r21/synth.v
    f85025f7502e5bac959d6a162e2b95b45011ae0a157f600aa17c84f0b1e0bb73  build/ofe_top_r2/synth.v

Fabric and placement (place-s1)
-------------------------------

The fabric stage (``flow/spares.tcl``) runs after scan insertion on release 2.0's floorplan and laid out 132
groups: 13 in the egress strip, four in each channel and 103 in the upper region, with 2,194 cells, 346
flip-flops (264 on clk_core, 50 on clk_tx, 32 on clk_cfg) and 276.2 um2. Sampled coverage needed no added
group. A first run showed that placement's tie repair gave every tied spare input a tie cell of its own
(2,326 of them, up to 28.8 um from their group), which the spare-cell check failed on all 132 groups::

    [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 2410, moved 1, removed 0 buffers behind them.

The spare gates, ties and tie nets are now marked dont-touch in the fabric stage, and repair leaves them::

    [WARNING RSZ-9918] 264 constant output(s), such as spare_000_tiehi/H, hold too many pins or too much wire and were left so.

The spare-cell check then passed on the placed design, with every cell 2.14 um or more inside its rule
and every register 1.15 um or more inside its clock's rule. The chains came out as planned (clk_core 14
chains of 1,508 or 1,509 flip-flops, clk_cfg 435, clk_tx 730), and the floorplan and scan check passed.

Timing at SS after detailed placement, with ideal clocks, scan flops, clock gates, OCV derates and the setup
uncertainty in, and before any repair after the tree, beside place-g2:

.. list-table::
   :header-rows: 1

   * - Group
     - place-g2 (release 2.0)
     - place-s1
     - Worst endpoint of place-s1
   * - clk_core
     - +8.6 ps
     - -27.6 ps
     - ``g_port[1].u_fire.frame_ack_q[15]`` into ``g_port[1].u_csum.total_q[17]``
   * - Gray pointer bounds
     - +4.3 ps
     - -36.5 ps
     - ``g_port[1].u_fifo.rd_gray_q[1]`` into its first synchronizer stage
   * - clk_cfg
     - +290.0 ps
     - +350.4 ps
     -
   * - clk_tx
     - +421.9 ps
     - +678.4 ps
     -

Both misses are within 5% of the 909.09 ps period (45 ps), so the placement went on to the tree. Neither
path runs through a spare group. The checksum path is the 16-bit sum chain of full adders that limits
release 2.0 after routing as well. Its first net, the QN of ``frame_ack_q[15]``, now also carries the next
scan input and a repair buffer's wire (11.9 fF, 189 ps slew, 156.7 ps from the clock), because the chains
are stitched afresh round the spare flip-flops. The Gray pointer bound missed because the read pointer's
inverter, which also feeds an AO221 of the fire unit's level logic, was placed above the band next to that
gate (66.5, 65.9 um), 47 um from the pointer register and its synchronizer in the strip. In place-g2 the
same AO221 stood just below the band at (47.5, 21.1 um). Repair after the tree and the closure ECO brought
both groups back, as below.

Clock tree, routing and closure (route-s1)
------------------------------------------

The clock tree, repair, routing and the closure ECO are release 2.0's stages, with one change in the repair
and ECO stages for the verdict paths. After the tree the clk_core mean was 328.1 ps at SS by the flow's
estimate (aim 325 ps), with a skew of 73.1 ps, the spare flip-flops among the sinks. After routing and the
ECO the flow read +25.7 ps of setup at SS and +3.0 ps of hold at FF, with no router violation.

The verdict paths took four trials, each judged by sign-off's slack check on the routed layout
(``signoff run --only slack,electrical``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold repair on the verdict paths
     - Sign-off setup at SS
     - Sign-off hold at FF
   * - route-t1
     - the nets of every vd_* path within 30 ps of the worst kept dont-touch during hold repair (on the fabric
       before its ties were kept from repair)
     - not run
     - the flow read -0.9 ps
   * - try-s1
     - hold buffers off those paths, and hold repair keeping every path's setup slack at the window's top
     - +21.0 ps
     - -1.0 ps, ``vd_mask[28]`` into ``u_sb.verdict_q[28]``
   * - try-s2
     - as try-s1, and short arcs padded on their own gate inputs where a buffer keeps out of the window
     - +25.2 ps
     - -0.2 ps in shift mode, ``vd_mask[16]`` into ``u_sb.state_q[50]``
   * - route-s1
     - as try-s2, and a hold buffer at the input with the most setup slack where an arc stays under 3 ps
     - +26.2 ps
     - +3.4 ps

In route-t1 hold repair kept putting buffers onto verdict paths that its own buffers had brought into the
window, so each round took about 47 buffers off and put as many back. Kept dont-touch, the trunk nets also
shut out the place where the plan wants the delay, a buffer from the trunk to a short arc's own gate input.
In try-s1 hold repair respected the setup margin for most paths but still let 17 buffers in (the worst
verdict path fell from 7.8 to 3.0 ps before they came off again), and it would not take a trunk branch. The
remaining misses were arcs such as ``vd_mask[16]`` through its input buffer into the B input of an AND2
whose A input carries ``vd_valid``'s trunk. Every pin after the AND2 lies on a path within 30 ps of the
worst, and the pin's own branch has about 12 ps of setup to give, less than a BUFx2 takes at SS (16 to 26 ps
with its wire).

In route-s1 the ECO took 145 hold buffers off the verdict paths, padded 66 short arcs on their own inputs
and placed 8 buffers where no other place was found. Read on the routed database with its extraction, 16 hold
buffers sit on vd_* paths within 30 ps of the worst vd_* setup slack (the 8 placed where no other place was
found, and 8 pads that later buffers and the routing brought into the window). They lie on paths with 33.5 to
51.1 ps of setup slack at the flow's timing, against 25.7 ps for the worst, and none is on the worst verdict
path. This misses the plan's rule, which allows none. Release 2.0's route-g3 had 28 hold buffers on the
verdict inputs' trees, two of them (64 ps) on its worst verdict path.

Verdict endpoints against release 2.0
-------------------------------------

Each row groups the endpoints whose worst setup path at SS, or whose worst hold path at FF, starts at a
verdict input, by that input's bus and the capturing register's bus, with the group's worst slack and its
count of endpoints. The tables come from sign-off's timing tables of the functional mode in the closing runs
of release 2.0 (signoff-g1100 and signoff-g1062, route-g3) and of release 2.1 (signoff-s1100 and
signoff-s1062, route-s1).

At 1100 MHz:

.. include:: verdict_groups_g1100.rst

At 1062.5 MHz:

.. include:: verdict_groups_g1062.rst

The verdict paths gained 2.6 ps of setup at 1100 MHz (+26.2 against +23.6 ps), and the hold buffers that
came off them took hold at FF from +12.0 ps at the least to +3.8 ps, which sign-off passes.
