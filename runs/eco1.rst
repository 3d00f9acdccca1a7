ECO 1: session kill on the release database
============================================

ECO 1 adds ``SESSION_KILL`` to release 1.0 as a scripted stage on its routed database (route-l7), as the
implementation plan's section on ECO 1 describes. The runs below were made on the build of the release
database that ``make`` rebuilds from the unchanged sources, with the patches of ``eco/`` applied to a copy.

Cell count before the script
----------------------------

Synthesis of the patched copy with the release's script gave 86,174 cells against 85,990 (eco1-synth), 184
more and within the plan's estimate of about 300. The ECO script does not copy that netlist. It adds, per
session, a kill select beside the session's data register, repeaters every 70 um to the session, the
QUEUED-or-WAITING decode, the kill taken and its complement, and one gate for each input that the kill holds
in the session's verdict gates and in its timer; and once, the address decode with two buffers for each
eight sessions, and four cells that send a write of 0x0018 to the scoreboard's target. That is 592 cells
(eco1-t1), 327 of them holding gates.

How the kill enters the state logic
-----------------------------------

The verdict inputs reach each session's three state registers through a few gates of their own (14 to 26
gates with 10 to 16 other inputs, found by tracing the release netlist). Those gates keep their place and
wires. ``scripts/eco1_overrides.py`` finds, for each session, constants for some of their other inputs that
make them give COMMITTED or KILLED on a verdict and EXPIRED without one, whatever the remaining inputs carry,
by trying every value; about ten inputs a session are held. It finds one or two nets of the session's timer
logic whose hold clears every timer bit, nearest the registers first, screened with 4,096 random patterns.
Sign-off's equivalence check proves the result against the patched RTL's synthesis.

The first script moved each session's clk_tx reset pins to the reset ORed with the kill, since the kill
acts as that reset does in QUEUED and WAITING. Equivalence failed on 59 state bits: synthesis had merged the
reset with the beat-0 and release decodes of each port, so the moved pins met those decodes at input values
that never occur together in the release.

Timing trials
-------------

Each trial was sign-off's ``slack`` and ``electrical`` checks on the ECO database, at SS in the functional
mode.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Worst setup
     - Endpoints missed
     - Cause found
   * - eco1-t0
     - reset pins moved, kill on one trunk
     - -398 ps
     - 515
     - 550 ps slew on one buffer driving 200 um; equivalence failed
   * - eco1-t2
     - held inputs, decode read the reset at a far branch
     - -534 ps
     - 608
     - the reset tree's branch near the decode arrives 300 ps late
   * - eco1-t3
     - reset register's own output, data bit taken from its tree near the session
     - -80 ps
     - 83
     - the data tree's near branches arrive at 0.98 ns
   * - eco1-t4
     - kill select beside each data register, one buffer to the session
     - -136 ps
     - 243
     - 510 ps slew at the far sessions
   * - eco1-t5
     - repeaters every 70 um
     - -58 ps
     - 77
     - the timer hold six gates ahead of the registers
   * - eco1-t6, eco1-t7
     - timer held at its last shared control, decode buffers, NOR3 select
     - -89 ps, -78 ps
     - 146, 124
     - RVT cells over about 215 um and eight gates
   * - eco1-t8
     - three-input holds taking the kill directly
     - no route
     -
     - 38 violations at the scoreboard's congested north edge
   * - eco1-t1
     - SLVT kill cells
     - +5.2 ps
     - 0
     -

The SLVT cells add 592 to the 6.10% SLVT share of release 1.0.

Placement and route
-------------------

The script places each new cell on the run of fill nearest its aim that is wide enough, removes that fill,
and fills the rest of the run after routing: 2,225 fill cells were taken and 51 put back in eco1-t1, and
sign-off's frozen check, which leaves fill out, found no placed cell moved or removed. The changed nets are
routed in a session where the other 103,003 nets are special wiring; the router reported a pin of one new
cell without an access point in the first round (that spot was avoided in the second), and a spacing
violation beside held net ``net24192`` in the second, which was released and routed again in the third.
Sign-off counted 1,081 nets rerouted: the 1,080 that the ECO changed and that one.

Verdict endpoints
-----------------

Sign-off's slack at SS, in the functional mode, of every endpoint whose worst path starts at a ``vd_*``
input, in release 1.0 (signoff-r11a) and after the ECO (signoff-e1), from ``make eco-verdict``: 128
endpoints, the worst at +4.7 ps before (``vd_mask[22]`` into ``u_sb.state_q[67]``) and +5.2 ps after, each
changed by -3.5 to +2.5 ps. Since no verdict gate or wire moved, the changes come from the coupling of new
wires beside held ones and from the loads that the holding gates put on the verdict gates' other inputs;
they were not traced path by path.

.. include:: eco1_verdict.rst

Sign-off of the ECO
-------------------

The closing run of release 1.1 rebuilt this ECO from a clean checkout of commit 6853ca3 with the same 592
cells, 2,225 fill cells taken and the same three route rounds, and its sign-off signoff-e1 ended SIGNOFF
PASS with 29 checks passed (``runs/signoff.rst``). The frozen check, whose start is release 1.0's final DEF,
kept ports, pins, pin order, outline, clock tree and placement, and the goals set from eco1-t1 held::

    PASS  frozen       6 of 6 items passed, 492 s
    PASS  goals        7 of 7 items passed, 0 s

Its report gives 592 cells added, none removed, resized or moved, and 1,081 nets rerouted.

Setup at SS is +5.2 ps with the release's setup margin, uncertainties, derates and port budgets, and hold at
FF +5.7 ps, as before the ECO. The own checks passed on the ECO database, but for the comparison of its
timing models, which ``signoff/pending`` lists with its cause.
