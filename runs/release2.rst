Release 2.0: the 1100 MHz layout
================================

Release 2.0 is one new layout of release 1.1's function, built against clk_core at 909.091 ps and signed off
at 1100 and 1062.5 MHz. Each run below starts from ECO 1's patched copy of the sources, with the constraints
at the fast grade (``SPEED_GRADE=g1100``) and eight threads. The figures are also in ``runs.csv``.

Synthesis (synth-g1)
--------------------

Synthesis against the fast clock gave 86,335 cells, 22,009 of them registers, and 18,963.1 um2 as it counts
area, against 86,174 cells for the patched copy at 1062.5 MHz (eco1-synth) and 85,990 for release 1.0
(synth-l7). Its own estimate met the clock with 2 ps to spare (the log line is quoted in the tools'
notes). Every constraint line applied (``make r2-synth-constraints``), at both grades.

Placement (place-g1)
--------------------

On release 1.0's floorplan (outline, pins, macros, grid, guides and scan architecture, all from the same
scripts) the netlist fills the core to 54.3%, as release 1.0's did. The cause of the growth against the 54%
of the specification is ECO 1's 184 cells and the 161 that synthesis adds for 909 ps, both small against the
12,890 um2 that the outline was sized for. Timing at SS after detailed placement, with ideal clocks, scan
flops, clock gates, OCV derates and the setup uncertainty in, and before any repair after the tree:

.. list-table::
   :header-rows: 1

   * - Group
     - Slack at SS
     - Worst endpoint
   * - clk_core
     - +8.6 ps
     - ``vd_kill`` into ``u_sb.state_q[17]``
   * - Gray pointer bounds
     - +4.3 ps
     - a read pointer bit into its first synchronizer stage
   * - clk_cfg
     - +290.0 ps
     -
   * - clk_tx
     - +421.9 ps
     -

Setup met everywhere, so the placement was judged good for the tree. The worst clk_core paths are all verdict
paths, and synthesis had already built them for the faster clock, with an SLVT input buffer and SLVT gates at
the head of the cone::

    input335/Y (BUFx6f_ASAP7_75t_SL)      21.28  618.10
    u_sb._13945_/Y (OR2x2_ASAP7_75t_SL)   27.15  654.45
    u_sb._19323_/Y (OA331x1_ASAP7_75t_R)  64.60  782.28
    u_sb._21833_/Y (AO32x1_ASAP7_75t_R)   36.19  843.55
    slack (MET)                                    8.59

The floorplan check then failed on the scan enable's buffer tree, whose nets must drive at most 64 loads::

    FAIL: a net of the scan enable's tree drives 65 loads

Two nets had 65 loads after setup repair had moved loads onto them. Placement now splits any such net after
setup repair, so that its eastern half goes to a buffer of its own. In place-g2 two nets were split, the
check passed, and the slack above did not change.

Clock tree, routing and the closure ECO (route-g1 to route-g3)
---------------------------------------------------------------

The tree is release 1.0's method: root pads aimed at 325 ps for clk_core and clk_tx, clk_cfg at the clk_core
mean, the divider gate and the twelve bank clock pins on their scheduled offsets. In route-g1 the clk_core
mean came to 324.5 ps at SS with placement estimates and 325.4 ps after routing, by the clock-tree check on
the routed database, so the aim of 325 ps (review finding G1) holds without a correction. No new scheduled
group was needed.

route-g1 routed with no overflow and no router violation. After the closure ECO the flow read +21.3 ps of
setup at SS and +3.5 ps of hold at FF. Sign-off's timing of that layout (run try-g1, slack and electrical
checks only) met setup at SS with +22.7 ps, on ``vd_valid`` into ``u_sb.state_q[38]``, but missed hold at FF
on one input port in both modes::

    fail hold/func/FF: -0.002007 ns (at least 0), trig_data[122] to u_trig.trig_data_q[122]$_DFF_P_/D
    fail hold/shift/FF: -0.003477 ns (at least 0), trig_data[122] to u_trig.trig_data_q[122]$_DFF_P_/D

The flow times a port's hold at FF with both corners in one session. It took its reference register at
193.6 ps (``u_sb.adv_ipid_base_q[114]``) where sign-off took 191.8 ps, read the capturing clock 2.3 ps earlier
and the input buffer slower, and so read the path +3.5 ps where sign-off read -2.0 ps. The closure ECO of
release 2.0 therefore repairs hold to 10 ps (``flow/settings_r2.tcl``) instead of 0. In route-g2 it added
1,155 hold buffers, and the flow read +21.4 ps of setup at SS and +10.5 ps of hold at FF. Sign-off of
route-g2 at 1100 MHz (try-g2, every check) then passed everything but the record, which needs a first run
with ``--record``:

.. list-table::
   :header-rows: 1

   * - Figure at 1100 MHz
     - route-g1 (try-g1)
     - route-g2 (try-g2)
     - route-g3 (checks-g3, signoff-g1100)
   * - Flow's setup at SS and hold at FF after the ECO
     - +21.3 and +3.5 ps
     - +21.4 and +10.5 ps
     - +18.6 and +10.1 ps
   * - Sign-off setup at SS, functional
     - +22.7 ps
     - +22.9 ps
     - +23.6 ps
   * - Sign-off hold at FF, functional and shift
     - -2.0 and -3.5 ps
     - +9.7 and +8.8 ps
     - +9.4 and +9.4 ps
   * - Hold buffers of the closure ECO, and in all
     -
     - 1,155, 2.06% of the standard-cell area
     - 1,302, 2.11%
   * - SLVT share
     -
     - 7.57%
     - 7.81%
   * - clk_core mean and skew at SS
     - 325.4 and 56.5 ps
     -
     - 326.6 and 60.1 ps

The verdict path
----------------

The worst verdict path of release 1.0 kept +4.7 ps at 1062.5 MHz (signoff-l7), which on the same cells and
wires would be about -5.6 ps at 1100 MHz. In try-g2 the worst verdict endpoint at 1100 MHz keeps +22.9 ps,
so the verdict cone gained about 28.5 ps from its own cells and wires. Release 1.0's path ran through an RVT
input buffer and a hold buffer on the pin's own net before the mask gate, and the new one has neither::

    signoff-l7, 1062.5 MHz                        try-g2, 1100 MHz
    vd_mask[22] (in)                   0.9865     vd_valid (in)                      0.9481
    input350/Y (BUFx4_ASAP7_75t_R)     1.0364     input368/Y (BUFx12f_ASAP7_75t_SL)  0.9694
    hold31097/Y (BUFx4_ASAP7_75t_R)    1.0791     u_sb._14073_/Y (AND2x4_ASAP7_75t_SL) 0.9959
    u_sb._13719_/Y (AND2x2_ASAP7_75t_SL) 1.1021  rebuffer10089/Y (BUFx4_ASAP7_75t_SL) 1.0383

Synthesis against 909 ps sized the input buffers of the verdict pins up and in SLVT, and no scheduled offset
was used. Hold repair still put 28 buffers on nets of the ``vd_*`` inputs' buffer trees in route-g3 (counted
on the database). The closure ECO places them only where its 20 ps setup margin remains, and the worst
verdict path of try-g2 carries none, but that of the closing run on route-g3 (``vd_mask[12]`` into
``u_sb.state_q[36]``, +23.6 ps at 1100 MHz) carries two, one on the pin's net ahead of its input buffer
and one at the D pin, 64 ps in all. These are the shared nets that the plan keeps a scheduled group's hold
buffers off, and a later layout can take them off the verdict inputs to gain setup margin there.

Timing models (views-g3)
------------------------

The hand-off views of route-g3 were written for both grades and each model compared with flat timing of the
routed netlist (``make r2-views-compare``). Every functional arc is within the 5 ps bound at both grades, and
ten shift-mode arcs are not::

    FAIL: views-compare shift slow: setup axil_awvalid scan_clk rise rise max: model 184.73 ps, flat 172.55 ps, +12.18 ps
    FAIL: views-compare shift fast: setup axil_awvalid scan_clk rise rise max: model 72.73 ps, flat 66.25 ps, +6.48 ps
    FAIL: views-compare shift slow: hold eg_tready[6] scan_clk rise fall min: model 196.09 ps, flat 190.88 ps, +5.21 ps

The setup arcs of ``axil_awvalid``, ``axil_arvalid`` and ``axil_wvalid`` share one worst path, into
``u_axil.acc_addr_q[2]`` through ``u_axil._2680_`` (AO332x1). It was traced on route-g2, whose arcs were the
same to 0.1 ps. A model written with the same commands in a scratch session gave the release's 183.80 ps,
while the same session's own timer read 171.50 ps, and the table is read at its first index (0 ps), so
neither interpolation nor the comparison adds anything. Holding one gate's delay equal on both sides at a
time left the 12.3 ps in place at every stage but ``u_axil._2680_`` from C2 to Y, where it fell to 0.6 ps.
That gate's input B3 carries the same signal as C2, inverted and about 94 ps earlier, through another
branch. With B3 floated in a scratch copy, or with the ``scan_en`` case analysis lifted, model and flat
agree within 0.01 ps at SS and FF. This is release 1.0's model-writer fault, on another gate. Writing the
models without the writer's joint-input handling is no workaround, as that model had 118 arcs up to 24 ps
optimistic. The hold arc of ``eg_tready[6]`` also needs the case analysis to differ, but its gate was not
found. Both grades' comparisons stand in ``signoff/pending`` as tool rows.

Timing models tried again (views-retry)
---------------------------------------

The sign-off command's notes on closing (``signoff help closing`` in version 1.6d) say that a partition's
timing view must be written one corner a session, since with several corners loaded the fast view takes the
slow clock-to-output, and that the model writer counts the clock port's driving cell into every arc.
``flow/views.tcl`` did both from the start: one mode and corner a session, from constraints without
``set_driving_cell``. The shift-mode models were written again in fresh sessions that way, from the same
databases, and compared with the flat timing that the comparison had measured:

.. list-table::
   :header-rows: 1

   * - Build
     - Shift SS
     - Shift FF
   * - Release 2.0, route-g3, 1100 MHz
     - the same 7 arcs, +5.08 to +12.19 ps
     - the same 3 arcs, +6.48 ps
   * - Release 2.0, route-g3, 1062.5 MHz
     - the same 7 arcs, +5.08 to +12.19 ps
     - the same 3 arcs, +6.48 ps
   * - Release 1.0 (route-l7)
     - the same 4 arcs, +6.52 to +6.91 ps
     - none
   * - Release 1.1 (signoff-e1's build)
     - the same 5 arcs, +6.69 to +7.07 ps
     - none

Every rewritten model was equal byte for byte to the one in its build's views. The
hold arc of ``eg_tready[6]`` was then traced. Its earliest flat path runs from the port's input buffer
through ``g_port[6].u_tx._0325_`` (AND2) into A1 of ``g_port[6].u_tx._0341_`` (AO32x1) and on to
``g_port[6].u_tx.beat_q[0]``, and the same AND2 drives B1 and B2 of that gate, which share one net, through
``g_port[6].u_tx._0335_`` (NOR2). In scratch sessions that wrote the shift SS model and measured the arc flat
in the same session:

.. list-table::
   :header-rows: 1

   * - Session
     - Model (ps)
     - Flat (ps)
   * - As the views are written
     - 196.09
     - 190.88
   * - B1 and B2 of ``_0341_`` floated
     - 189.77
     - 189.77
   * - A1 of ``_0341_`` floated
     - 187.20
     - 184.64
   * - ``scan_en`` case analysis lifted
     - 190.88
     - 190.88

So the arc carries the same writer fault as ``u_axil._2680_``, on a gate whose inputs take one signal by two
branches, and only under shift mode's case analysis. The four tool rows stand, with these findings in their
text. OpenSTA's own model writer was tried on the same database as a stand-in for shift SS and was no better:
it wrote no minimum clock-to-output arcs, and its setup and hold arcs were up to 73 ps optimistic against
the layout tool's flat timing (OpenSTA's own flat timing was not measured for this).

FIFO test at 909.091 ps
-----------------------

The FIFO test took the clk_core period as a parameter for release 2.0, and at 909.091 ps it failed at
depths 5 to 8 (605 errors each, none at depth 4)::

    ERROR: tests/fifo/fifo_port.sv:227: depth 5, 4501101822: beat 80004f04a09bf720, expected 80004e14885047d2

The fault was the bench's. Its egress checker lets the one beat on the output when a core-reset flush
begins be matched against the previous epoch's entries, but kept that allowance on when the beat was a zero
beat of an earlier flush, so entries that the earlier flush dropped stayed at the head of the reference
queue and every later beat compared one place off. At 941.176 ps no flush began on a zero beat. The
allowance now covers exactly one transfer, and the dropped entries are cleared first. The test passes at
909.091 and 941.176 ps, and at 42 periods from 900 to 950 ps with two seeds each. Two broken copies of the
output stage, run from scratch folders and not kept, still failed the repaired checker at 909.091 ps: the
first beat after each flush lost (256,226 errors) and one FIFO beat let into a flush (1,943 errors).
