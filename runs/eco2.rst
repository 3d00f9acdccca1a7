ECO 2: null writes ignored, on release 2.1's layout
===================================================

ECO 2 is a metal-only change of release 2.1's routed layout (route-s1). Every run below starts from the
released DEF, rebuilt by make and checked against the recorded checksums, applies a version of the mapping
(``scripts/eco2_map.tcl``), routes the touched nets with every other net held, and splices their wiring
into the patched DEF (``make r22-eco``, eight threads). The figures are also in ``runs.csv``.

Patched synthesis
-----------------

The patched copy (ECO 1's copy with ``eco2/rtl.patch``) synthesizes at the fast grade to 86,009 cells and
18,954.2 um2, against release 2.1's 86,335 and 18,963.1. The netlist is only the reference of equivalence;
the layout keeps release 2.1's cells.

Trials
------

eco2-t1 put the ``SESSION_ENABLE`` and ``GUARD_TIME`` gate on group 081's AO21 (A1 on the strobe term, A2
on a new net from the decode, B left on the group's tie) and the staging gate on its OA21. The four strobe
pins drove the NOR2 gates directly. The router left three violations that three further calls of the
detailed router, each going on from the last one's wires, did not clear::

    violation type: Lef58EolKeepOut
            srcs: net:eco2_spare_081_ao21_A2 net:spare_081_lo
            bbox = (4.9550, 109.9980) - (4.9810, 109.9980) on Layer M2
    violation type: Lef58SpacingEndOfLine
            srcs: net:eco2_spare_081_ao21_A2 net:spare_081_lo
            bbox = (4.9550, 109.9980) - (4.9810, 110.0160) on Layer M2

The pin access of the AO21's A2 input and the tie's wire to its B input cannot be parted at that spot.
eco2-t2 swapped the AO21's A inputs and met the same three violations, now between the strobe term's net
and the tie. eco2-t3 dropped the AO21, so that no used cell keeps an input on a tie: the OA21 took the
``SESSION_ENABLE`` and ``GUARD_TIME`` gate and group 068's second NAND2 and an INV the staging gate. Its
route was clean at the first call. Sign-off's timing and frozen checks on it (signoff-r22-try1) passed, with
the new arcs' hold at FF 56.8 ps or more, but the electrical check failed::

    fail port_buffers: 4 ports meet logic with no buffer or pad between: axil_wstrb[0], axil_wstrb[1], axil_wstrb[2], axil_wstrb[3]

eco2-r1 puts a spare buffer between each strobe pin and the OR: group 068's BUFx4 and its two hold buffers
for ``axil_wstrb[2:0]``, and group 029's BUFx4 for ``axil_wstrb[3]``, which stands 31 um south of the
others.

.. list-table::
   :header-rows: 1

   * - Run
     - Spares
     - Nets touched
     - Route
     - Outcome
   * - eco2-t1
     - 9
     - 21
     - 3 violations left (M2, AO21 A2 beside its tied B)
     - dropped
   * - eco2-t2
     - 9
     - 21
     - the same 3
     - dropped
   * - eco2-t3
     - 10
     - 22
     - clean
     - no buffer at the strobe ports
   * - eco2-r1
     - 14
     - 27
     - clean
     - release 2.2

Nets touched
------------

The nets that each run routed, as the mapping script listed them. A net of the list gained or lost a pin;
every other net kept its wires.

eco2-t1 (eco2-t2 has ``eco2_spare_081_ao21_A1`` in place of ``eco2_spare_081_ao21_A2``)::

    axil_wstrb[0] axil_wstrb[1] axil_wstrb[2] axil_wstrb[3] eco2_spare_068_nand20_Y eco2_spare_068_nor20_Y
    eco2_spare_068_nor21_Y eco2_spare_081_ao21_A2 eco2_spare_081_inv0_Y eco2_spare_081_nand20_Y
    eco2_spare_081_nand21_B eco2_spare_081_nand21_Y eco2_spare_081_oa21_B spare_068_hi spare_068_lo
    spare_081_hi spare_081_lo u_axil._0203_ u_axil._0723_ u_axil._0810_ u_axil._0967_

eco2-t3::

    axil_wstrb[0] axil_wstrb[1] axil_wstrb[2] axil_wstrb[3] eco2_spare_068_nand20_Y eco2_spare_068_nand21_B
    eco2_spare_068_nand21_Y eco2_spare_068_nor20_Y eco2_spare_068_nor21_Y eco2_spare_081_inv0_Y
    eco2_spare_081_nand20_Y eco2_spare_081_nand21_B eco2_spare_081_nand21_Y eco2_spare_081_oa21_B
    spare_068_hi spare_068_lo spare_081_hi spare_081_lo u_axil._0203_ u_axil._0723_ u_axil._0810_
    u_axil._0967_

eco2-r1, the 27 nets of the ``nets_rerouted`` ceiling::

    axil_wstrb[0] axil_wstrb[1] axil_wstrb[2] axil_wstrb[3]
    eco2_spare_029_buf_Y eco2_spare_068_buf_Y eco2_spare_068_hold0_Y eco2_spare_068_hold1_Y
    eco2_spare_068_nand20_Y eco2_spare_068_nand21_B eco2_spare_068_nand21_Y eco2_spare_068_nor20_Y
    eco2_spare_068_nor21_Y eco2_spare_081_inv0_Y eco2_spare_081_nand20_Y eco2_spare_081_nand21_B
    eco2_spare_081_nand21_Y eco2_spare_081_oa21_B
    spare_029_lo spare_068_hi spare_068_lo spare_081_hi spare_081_lo
    u_axil._0203_ u_axil._0723_ u_axil._0810_ u_axil._0967_

The four strobe nets gain their first instance pin, the 14 ``eco2_*`` nets are new, the five tie nets lose
the inputs that the spares took (``spare_081_hi`` loses all of them and keeps its tie alone, with no wire),
and the four ``u_axil`` nets change driver or lose loads.

Hold on the new arcs
--------------------

The strobe pins have a minimum input delay of zero. In eco2-t3, with the pins straight on the NOR2 gates, the
new arcs met hold at FF by 56.8 ps or more (signoff-r22-try1, ``u_axil.guard_time_q[13]`` from
``axil_wstrb[2]``), because each path passes the OR, an AND 13 um away and the existing enable logic. eco2-r1
adds the input buffers, and the strobes' worst hold at FF against the 325 ps reference is 79.4 ps in the views
at both grades (table below), so no hold buffer was added beyond the two that serve as input buffers on the
strobe's own branch. Setup at SS from the strobes is 459.4 ps at 1100 MHz and 489.6 ps at 1062.5 MHz.

Sign-off
--------

signoff-r22-try1 (timing and frozen only, eco2-t3) and signoff-r22-try2 (logic, layout, decks and timing,
eco2-r1) were read in the working tree. The closing run, ``make signoff R22_SIGNOFF_ARGS=--record`` in a clean
checkout of commit 69cf752 with an empty build folder, rebuilt release 2.1, passed the start check, applied the
mapping and routed the 27 nets as eco2-r1 did, and ran signoff-e1100 and signoff-e1062 on the one build. Its
first attempt, on commit 17d25b6, ended with sign-off's size, equivalence and gate-level checks unable to run,
because ``make signoff`` did not yet synthesize the patched copy that they compare against; it was stopped
during its second sign-off, and the target now builds that netlist. From signoff-e1100::

    PASS  equiv        6 of 6 items passed, 450 s
    PASS  frozen       11 of 11 items passed, 595 s
    PASS  lvs          7 of 7 items passed, 788 s
    PASS  slack        39 of 39 items passed, 844 s
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed, 1610 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS ofe_top_r22_g1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-s1100 (release 2.1)
     - signoff-e1100 (release 2.2)
   * - Cells added, removed, moved, resized
     - (start)
     - 0, 0, 0, 0
   * - Nets rerouted (ceiling 27)
     - (start)
     - 27
   * - Setup at SS, functional and shift
     - +26.2 ps, +3.73 ns
     - +26.2 ps, +3.73 ns
   * - Hold at SS and FF
     - +16.5 ps, +3.4 ps
     - +16.5 ps, +3.4 ps
   * - Power and leakage at TT
     - 88.39 mW, 1.440 mW
     - 88.41 mW, 1.440 mW
   * - Static drop, VDD and VSS
     - 1.436%, 1.225%
     - 1.436%, 1.225%
   * - Coverage, lines and branches
     - 98.1%, 96.4%
     - 98.1%, 96.7%
   * - Mutants, all and control
     - 30 of 30, 18 of 20
     - 28 of 30, 18 of 20

Sign-off draws its mutants from the sources, so release 2.2's draw differs from release 2.1's. Its one
mutant of the new logic (``write_hs && write_any`` inverted in the descriptor enables) was caught by the
AXI4-Lite run; the survivors are two in the scoreboard's kill logic and two in ``ofe_fire``, release 2.1's
logic.

signoff-e1062 then read the same build at 1062.5 MHz with the specification's limits and ended SIGNOFF PASS,
29 passed. Setup at SS is +36.5 ps on the same verdict path (release 2.1: +36.5 ps), hold as at 1100 MHz,
power 85.52 mW and leakage 1.440 mW at TT, and the static drop 1.389% on VDD and 1.184% on VSS. Its mutant
draw caught 30 of 30, and 17 of 20 in control logic, again with no survivor in the new logic. The frozen
check gave 0 cells added, removed, moved and resized and 27 nets rerouted at both grades, and the final DEF
of the closing run equals that of eco2-r1 in the working tree byte for byte.

Verdict and AXI4-Lite paths before and after
--------------------------------------------

Every ``vd_*`` endpoint group's worst setup slack at SS and hold slack at FF, from sign-off's timing tables of
release 2.1's closing run and of release 2.2's (worst slack, and in brackets the count of endpoints). ECO 2
touches no verdict net, and no group moved.

1100 MHz:

.. include:: verdict_groups_r22_g1100.rst

1062.5 MHz:

.. include:: verdict_groups_r22_g1062.rst

Every AXI4-Lite port's worst setup at SS and hold at FF against the 325 ps reference, from the views' timing
reads of route-s1 (the working tree's views of release 2.1's layout) and of eco2-r1 (the closing run). The
strobes had no load before. ``axil_awvalid`` and ``axil_wvalid`` lose 65 ps of setup through the staging gate
16 um away, and the other ports move by the few ps that the views' extraction of a database read back from DEF
gives (integration notes, Port budgets of release 2.2).

.. include:: axil_ports_g1100.rst

.. include:: axil_ports_g1062.rst

Spares and power
----------------

The spare-cell check with the mapping passed on the routed database: the 14 mapped spares in use and the
other 2,180 tied, open and fixed. After the change, 11 standard cells, all scoreboard ``cfg_rdata``
registers under the 12 um rule near group 068, have no unused NAND2, NOR2, buffer or hold buffer within reach
(12.4 to 14.0 um); every other cell keeps a spare of each type, and every register a spare flip-flop on its
clock.

Power and leakage at TT with and without the spares that ECO 2 leaves unused, from each sign-off run's
power table (``scripts/spare_power.py``). The unused spares' share counts their own power and their
flip-flops' clock pins on the trees (0.5 C V squared at each annotated clock transition), but not the tree
wire that reaches those pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Power, all cells
     - Unused spares (2,180 in release 2.2, 2,194 in 2.1)
     - Of which flip-flop clock pins
     - Power without the unused spares
     - Leakage, all cells
     - Leakage without the unused spares
   * - signoff-s1100 (release 2.1)
     - 88.390 mW
     - 0.488 mW
     - 0.076 mW
     - 87.902 mW
     - 1.4402 mW
     - 1.4237 mW
   * - signoff-s1062 (release 2.1)
     - 85.507 mW
     - 0.473 mW
     - 0.074 mW
     - 85.033 mW
     - 1.4404 mW
     - 1.4239 mW
   * - signoff-e1100 (release 2.2)
     - 88.405 mW
     - 0.488 mW
     - 0.076 mW
     - 87.917 mW
     - 1.4403 mW
     - 1.4239 mW
   * - signoff-e1062 (release 2.2)
     - 85.516 mW
     - 0.473 mW
     - 0.074 mW
     - 85.043 mW
     - 1.4402 mW
     - 1.4239 mW

The 14 spares that ECO 2 uses draw 0.0012 mW at both grades and are part of the function. Nearly all of the
unused spares' power is their flip-flops' internal clock power, 346 flip-flops on the three trees.
