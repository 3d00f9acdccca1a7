Umpqua-OFE interface specification
===================================

Umpqua-OFE (``ofe_top``) sends prebuilt TCP order frames on up to 32 sessions, four on each of eight
egress ports, when the decision block fires a trigger. Each frame leaves speculatively, and its last
beat is held until the risk gate commits or kills it. A killed frame leaves with ``eg_tuser`` set on its
last beat, so the MAC poisons its FCS. This document gives everything that can be seen at the block's
ports and registers, to the cycle where the ports allow it. The structure behind it is in the
implementation plan.

This document describes releases 1.1 to 2.4. Release 1.1 differs from release 1.0 only by the
write-only register ``SESSION_KILL``, through which software kills sessions whose verdict is still
pending, and by the transition from QUEUED or WAITING to EXPIRED that a kill causes. Both are marked
"release 1.1" below, and everything else holds for release 1.0 as well.

Release 2.0 has the function of release 1.1 and adds a fast speed grade, at which clk_core runs at
1100 MHz. Every count of clock cycles and edges below holds at both grades. Where a time follows from the
clk_core period, its value at 1100 MHz is given beside the one at 1062.5 MHz and marked "release 2.0".

Release 2.1 is release 2.0 in a new layout, with the same behaviour at every port and register. Release 2.2
differs from release 2.1 only in that an AXI4-Lite write with every byte strobe low has no effect. That rule
is marked "release 2.2" in section AXI4-Lite, and everything else holds for releases 2.0 and 2.1 as well.

Release 2.3 is release 2.2 in a new layout with two rules added, each marked "release 2.3": an AXI4-Lite
access to a template bank waits a bounded time for the frame reads (section Where requests meet), and a
reset asserted near a clock edge leaves every register and memory word that it keeps whole (section Clocks
and resets).

Release 2.4 is release 2.3 in a new layout with one rule changed, marked "release 2.4": a commit record that
a clk_core reset meets is left whole (section Clocks and resets).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, at the frequency of the speed grade
   * - ``clk_tx``
     - in
     - 1
     -
     - Egress clock from the MAC subsystem, asynchronous to ``clk_core``
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, used only when ``scan_mode`` is high
   * - ``core_rst_n``, ``cfg_rst_n``, ``tx_rst_n``
     - in
     - 1 each
     - async
     - Active-low resets of the clk_core, clk_cfg and clk_tx domains
   * - ``trig_valid``, ``trig_data``
     - in
     - 1, 256
     - clk_core
     - Trigger, valid only (no ready)
   * - ``vd_valid``, ``vd_kill``, ``vd_mask``
     - in
     - 1, 1, 32
     - clk_core
     - Verdict from the risk gate, one mask bit per session
   * - ``st_inflight``
     - out
     - 32
     - clk_core
     - Bit s is high while session s is owed a verdict
   * - ``eg_tdata``
     - out
     - 512
     - clk_tx
     - Port p uses bits ``[64p+63:64p]``
   * - ``eg_tvalid``, ``eg_tready``, ``eg_tlast``, ``eg_tuser``
     - out, in, out, out
     - 8 each
     - clk_tx
     - AXI4-Stream handshake, last beat and poison of port p on bit p
   * - ``axil_*``
     - in/out
     -
     - clk_cfg
     - AXI4-Lite slave, 16-bit byte address, 32-bit data, no PROT
   * - ``cfg_phase``
     - out
     - 1
     - clk_core
     - High in the clk_core cycle that ends with a rising edge of clk_cfg
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - Test mode select and scan shift enable, both low in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan_clk
     - Scan chain ends; ``scan_out[c]`` follows the last flip-flop of chain c and carries no function in
       operation

The block runs at one of two speed grades, which differ only in the clk_core frequency. Releases 1.0 and
1.1 run at the standard grade, and release 2.0 meets this document at both.

.. list-table::
   :header-rows: 1

   * - Clock
     - Standard grade
     - Fast grade (release 2.0)
   * - clk_core
     - 1062.5 MHz (941.18 ps)
     - 1100 MHz (909.09 ps)
   * - clk_cfg
     - 531.25 MHz (1882.35 ps)
     - 550 MHz (1818.18 ps)
   * - clk_tx
     - 390.625 MHz (2560 ps)
     - 390.625 MHz (2560 ps)
   * - scan_clk
     - 100 MHz (10 ns)
     - 100 MHz (10 ns)

clk_cfg is the block's own divide-by-2 of clk_core and is not a port. The AXI4-Lite master runs on its own
divided clock, kept in step by ``cfg_phase``: the master's rising edges are the clk_core rising edges that
end a cycle in which ``cfg_phase`` is high, and every ``axil_*`` signal changes and is sampled only there.
This relation is the same at both grades, with ``cfg_phase`` high in every second clk_core cycle.
``cfg_phase`` comes from a clk_core register, and its budget outside the block is 50% of the clk_core
period, 470.6 ps at 1062.5 MHz and 454.5 ps at 1100 MHz (release 2.0), counted as in the integration
notes, section Port budgets.

Trigger
-------

A trigger is one cycle of ``trig_valid`` high. The block captures it at edge E0 and never stalls it.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Session mask; session s belongs to port s/4 and is session s mod 4 within it
   * - 39:32
     - Template select; 0 to 3 choose one of the session's four templates, other values reject the trigger
   * - 103:40
     - Price (64 bits)
   * - 135:104
     - Quantity (32 bits)
   * - 143:136
     - Side (8 bits)
   * - 255:144
     - Client tag (14 bytes)

Session s is accepted at edge E1 when all of these hold in the cycle between E0 and E1:

- mask bit s is set;
- bit s of ``SESSION_ENABLE`` is set;
- session s is IDLE;
- the template select is below 4;
- port s/4 is ready (``PORT_STATUS`` bit s/4): its clk_core logic and its clk_tx logic are out of reset,
  the egress side has finished the flush that follows a clk_core reset, and every session that a clk_tx
  reset abandoned on the port has been released;
- the trigger guard that follows a clk_core reset has ended (``PORT_STATUS`` bit 8 low).

Every other selected session is dropped, which adds one to ``DROP_COUNT``, and its ``st_inflight`` bit
stays low. An accepted session enters QUEUED at E1 and its ``st_inflight`` bit rises at E2.

Frames
------

A frame is always 128 bytes, sent as 16 beats of 8 bytes. Byte ``8b+i`` of the frame travels in beat b
on ``eg_tdata[64p+8i+7:64p+8i]`` of port p. ``eg_tlast`` is high on beat 15 only, and ``eg_tuser``
is high only on a beat 15 whose session was not committed.

The frame is the session's template with patched fields. Template t of session s is the 16 words at
addresses ``{s mod 4, t, b}`` (bits 7:6, 5:4 and 3:0) of the template bank of port s/4, word b giving
beat b bit for bit, so frame byte 8b+i is bits 8i+7:8i of the word. Templates hold untagged Ethernet II, a 20-byte IPv4 header and a 20-byte TCP header, followed
by the TCP payload from byte 54. Every patched byte is zero in the template, and the template's IPv4
and TCP checksums are computed over that image. Multi-byte fields are written most significant byte
first.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 18 to 19
     - IPv4 identification
     - ``IPID[s]``
   * - 24 to 25
     - IPv4 header checksum
     - Template checksum updated by the IPv4 identification
   * - 38 to 41
     - TCP sequence number
     - ``SEQ[s]``
   * - 42 to 45
     - TCP acknowledgment number
     - Bits 31:0 of session word 0
   * - 48 to 49
     - TCP window
     - Bits 47:32 of session word 0
   * - 50 to 51
     - TCP checksum
     - Template checksum updated by every patched TCP field
   * - op to op+7
     - Price
     - Trigger bits 103:40
   * - oq to oq+3
     - Quantity
     - Trigger bits 135:104
   * - os
     - Side
     - Trigger bits 143:136
   * - ot to ot+13
     - Client tag
     - Trigger bits 255:144
   * - Others
     - Template
     - Template byte unchanged

The payload offsets op, oq, os and ot come from the descriptor of the trigger's template select. Each
field must lie within bytes 54 to 127 and must not overlap another field; otherwise the frame's content
is not specified.

Both checksums are updated by one's complement addition. With S the sum, as an integer, of the 16-bit
addends below, the folded sum F is 0 when S is 0 and ``((S - 1) mod 65535) + 1`` otherwise, and the
field is written as the bitwise complement of F.

- IPv4 header checksum: the complement of the template's checksum and ``IPID[s]``.
- TCP checksum: the complement of the template's checksum, the two halves of the sequence number, the
  two halves of the acknowledgment number, the window, and for each payload field byte x at frame offset
  o, the addend ``x * 256`` when o is even and x when o is odd.

The frame's sequence number, identification and session word 0 are read when the frame starts, and the
descriptor is read at the same time, so a later change affects only later frames.

Frame order
~~~~~~~~~~~

A port sends one frame at a time. It finishes the sessions accepted at an earlier edge before those of a
later one, and takes the sessions accepted at one edge in ascending order. A session that is KILLED in the
cycle in which its frame would start is skipped: nothing is sent for it, and it is released as not sent.
A queued frame's turn comes in the cycle after the previous frame's beat 15 is read or the previous frame
is skipped. It starts then, or once the FIFO has room, and a skipped frame is released then, but not before
the port's previous record has been taken (see Commit record). Every other
session is started, including one that a kill has left EXPIRED before its start (release 1.1), whose
frame is then sent poisoned.

Each beat is written into the port's egress FIFO in one clk_core cycle while the FIFO has room. In an
idle port (no session queued, no frame in progress, FIFO and output stage empty) the pipeline is:

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - E0
     - The trigger is captured
   * - E1
     - Accepted sessions enter QUEUED
   * - E2
     - The frame starts: beat 0 is read from the template bank
   * - E3
     - Beat 0 is patched
   * - E4
     - Beat 0 is written into the egress FIFO, and the session enters WAITING if it is still QUEUED and no
       verdict, clk_tx reset or kill (release 1.1) acts at this edge

A frame has started from the edge at which its beat 0 is read (E2 above), although its session stays
QUEUED until the beat 0 write. The trigger latency is E4 minus E0, exactly 4 clk_core cycles (3.76 ns,
and 3.64 ns at 1100 MHz in release 2.0), against a limit of 5. Beats 1 to 15 follow one per cycle while
the FIFO has room, except that beat 15 is held until the session has left QUEUED and WAITING, by a
verdict, an expiry, a clk_tx reset or a kill (release 1.1). A held beat 15 is written at most three
clk_core edges after the edge at which the session left those states, provided the FIFO has room. A
session is released at the edge that writes its beat 15.

Egress
~~~~~~

The output stage on clk_tx registers every ``eg_*`` output. A beat written into an empty FIFO of an idle
port appears with ``eg_tvalid`` high after the third rising clk_tx edge that comes strictly after the
clk_core write edge. Edges that coincide count as clk_tx first, so a clk_tx edge at the same time as the
write edge is not one of the three. Beats then follow at every clk_tx edge at which the previous one is
taken (``eg_tvalid`` and ``eg_tready`` high), so with ``eg_tready`` held high a frame takes 16 clk_tx
cycles from its first beat to its last, inclusive. ``eg_tvalid``, ``eg_tdata``, ``eg_tlast`` and
``eg_tuser`` hold while ``eg_tready`` is low.

The FIFO depth is ``EGRESS_FIFO_DEPTH`` beats, legal from 4 to 8. Line rate needs at least 4: a slot
taken at clk_tx edge R is seen free in clk_core after two synchronizer flops and at most one cycle of
phase (R plus up to 3 clk_core cycles), is refilled two cycles later through the template read and the
patch stage (R plus up to 5 cycles, 4.71 ns), and the written pointer reaches the output stage through
two clk_tx flops. The refilled beat is then taken at R plus 4 clk_tx cycles (10.24 ns) when the write
lands at least one setup time before R plus 2 clk_tx cycles (5.12 ns), which leaves 0.41 ns. At
1100 MHz (release 2.0) the refill lands by R plus 4.55 ns and leaves 0.57 ns, so a depth of 4 still
keeps line rate.

Sessions
--------

Each session has one state machine in the scoreboard, with these states (encoding in ``SESSION_STATE``):

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Meaning
     - ``st_inflight``
   * - IDLE
     - 0
     - No frame
     - low
   * - QUEUED
     - 1
     - Accepted, beat 0 not written
     - high
   * - WAITING
     - 2
     - Beat 0 written, no verdict yet
     - high
   * - COMMITTED
     - 3
     - Commit captured, frame not released
     - low
   * - KILLED
     - 4
     - Kill captured, or an expired session's verdict or guard time seen, frame not released
     - low
   * - EXPIRED
     - 5
     - Timed out, abandoned or killed (release 1.1), verdict still owed, frame not released
     - high
   * - RELEASED
     - 6
     - Frame released, verdict still owed
     - high

Code 7 is never held. ``st_inflight[s]`` is a register loaded at every edge from the state that the
session held in the cycle before that edge, so it follows the state by one cycle. Each rise of
``st_inflight[s]`` is owed exactly one verdict.

.. list-table::
   :header-rows: 1

   * - From
     - Event at an edge
     - To
   * - IDLE
     - Acceptance
     - QUEUED
   * - QUEUED, WAITING
     - Verdict selecting the session, ``vd_kill`` low
     - COMMITTED
   * - QUEUED, WAITING
     - Verdict selecting the session, ``vd_kill`` high
     - KILLED
   * - QUEUED
     - Beat 0 written, no verdict, clk_tx reset or kill at this edge
     - WAITING
   * - WAITING
     - Timer reaches the limit, no verdict at this edge
     - EXPIRED
   * - QUEUED, WAITING
     - clk_tx reset seen in clk_core, no verdict at this edge
     - EXPIRED
   * - QUEUED, WAITING
     - clk_tx reset seen in clk_core together with the release of the abandoned frame, no verdict
     - RELEASED
   * - QUEUED, WAITING
     - Kill by ``SESSION_KILL`` (release 1.1), no verdict or release at this edge
     - EXPIRED
   * - COMMITTED
     - Release of a sent frame
     - IDLE, and the session advances
   * - COMMITTED
     - Release of a frame not sent
     - IDLE
   * - KILLED
     - Release
     - IDLE
   * - EXPIRED
     - Verdict selecting the session, or the guard time
     - KILLED
   * - EXPIRED
     - Release
     - RELEASED
   * - EXPIRED
     - Release together with a verdict or the guard time
     - IDLE
   * - RELEASED
     - Verdict selecting the session, or the guard time
     - IDLE

A verdict captured at an edge acts at that edge. A verdict that selects a session in IDLE, COMMITTED or
KILLED is ignored and adds one to ``IGNORED_VERDICTS`` for each such session. A verdict for an EXPIRED or
RELEASED session is consumed without effect on its frame, which leaves poisoned or not at all. A verdict
at the edge at which a session would expire wins. A session accepted at E1 cannot take a verdict
captured at E1, which is ignored for it and counted in ``IGNORED_VERDICTS``.

The verdict timer of a session is cleared at every entry to WAITING and to EXPIRED, and counts clk_core
cycles in WAITING, EXPIRED and RELEASED. A session expires at the edge 34 cycles after the edge that wrote
its beat 0, unless a verdict has been captured by then. The limit is set by the MAC: beat 0 is taken at the
earliest one clk_tx cycle after its write, so beat 15 must be written within 14 clk_tx cycles (35.84 ns,
38.08 clk_core cycles) of beat 0. Expiry at 34 cycles and the write three edges later leave 1.08 cycles.
At 1100 MHz (release 2.0) the 14 clk_tx cycles are 39.42 clk_core cycles, so the same 37 cycles
(33.64 ns) leave 2.42 cycles (2.20 ns). The timer runs out earlier in time at the faster clock, which
is the safe side for the MAC.
The guard time (``GUARD_TIME``, in clk_core cycles, where 0 acts as 1) counts from the entry to EXPIRED. It must be longer
than the risk gate's longest latency from a rise of ``st_inflight`` to its verdict, because a clk_tx reset
or a kill can expire a session in the cycle in which its status rises, and the same bound protects new
frames after a clk_core reset. Because ``GUARD_TIME`` counts clk_core cycles, its reset value of 1024
lasts 963.8 ns at 1062.5 MHz and 930.9 ns at 1100 MHz (release 2.0), and a setting derived from a
risk-gate latency given in time must use the period of the grade. A write of ``GUARD_TIME`` also applies to
guard times already running, and to the trigger guard after a clk_core reset.

A frame is released at the edge that writes its beat 15, or when it is skipped or abandoned. A port
releases at most one session at an edge. The release of a committed frame that was sent advances its
session: ``SEQ[s]`` grows by the descriptor's payload length (modulo 2^32)
and ``IPID[s]`` by one (modulo 2^16). No other release changes them. A session released at edge R can be
accepted again by a trigger captured at R or later.

Commit record
~~~~~~~~~~~~~

Each release writes a commit record into session words 1 to 3. A port holds one record at a time, so a
release waits until the bank has taken the port's previous record. The session banks take pending records
of their four ports in turn, three words each, so a record is taken within 12 clk_core cycles. A frame
lasts longer than that, so a beat 15 write never waits for a record, and only a skip or an abandonment
that follows another release of the port can wait.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 31:0
     - TCP acknowledgment number (written by software)
   * - 0
     - 47:32
     - TCP window (written by software)
   * - 0
     - 63:48
     - Reserved, written by software and not used
   * - 1
     - 31:0
     - Sequence number of the frame (for a frame not sent, the one it would have used)
   * - 1
     - 47:32
     - IPv4 identification of the frame, likewise
   * - 1
     - 63:48
     - Zero
   * - 2
     - 63:0
     - Client tag, trigger bits 255:192
   * - 3
     - 47:0
     - Client tag, trigger bits 191:144
   * - 3
     - 55:48
     - Template select
   * - 3
     - 63:56
     - Outcome: 1 sent and committed, 2 sent and poisoned, 3 not sent because killed before its start,
       4 not sent because a clk_tx reset abandoned it

Session kill
~~~~~~~~~~~~

From release 1.1 software can end the frames of sessions whose verdict is still pending. A write of
``SESSION_KILL`` is taken by the scoreboard at one clk_core edge, the kill's edge, which is the edge at
which a write of ``SEQ`` or ``IPID`` loads: the second clk_core edge after the edge at which the write's address
and data are both accepted. It is answered after that edge. At the kill's edge every session whose bit is
set and that is QUEUED or WAITING moves to EXPIRED, and its timer is cleared, unless a verdict, a release
or the clk_tx reset acts on it at that edge (see the table below). Sessions in
other states are left alone. A COMMITTED session keeps its commit even when its frame has not started,
because the risk gate has counted that frame as sent.

A killed session is then handled as an expired one. Its ``st_inflight`` bit stays high, its verdict is
still owed and is consumed without effect when it comes, and its guard time runs from the kill. Its
frame leaves poisoned or not at all, and does not advance ``SEQ`` or ``IPID``.

.. list-table::
   :header-rows: 1

   * - Frame at the kill's edge
     - What is sent
     - Outcome
   * - Started (the kill at E2 or later)
     - The rest of the frame at line rate, beat 15 poisoned. A beat 15 held at the kill's edge is written
       at most three edges after it.
     - 2
   * - Not started, session still EXPIRED in the cycle of its start
     - The whole frame at its turn, beat 15 poisoned
     - 2
   * - Not started, session KILLED by then (its verdict or its guard time came first)
     - Nothing, the frame is skipped
     - 3

A kill at E3 leaves the session EXPIRED when beat 0 is written at E4, so it never enters WAITING. The
table below gives the outcome for a selected session when the kill meets another event at its edge.
Every case is fixed, and none leaves the order free.

.. list-table::
   :header-rows: 1

   * - Event at the kill's edge
     - Outcome for a selected session
   * - Verdict selecting the session
     - The verdict wins, as it does over expiry. A commit gives COMMITTED and a clean frame, a kill gives
       KILLED.
   * - Acceptance
     - The session was IDLE. It enters QUEUED and is not killed.
   * - Frame start (E2)
     - The frame has started. The session goes to EXPIRED and the frame leaves poisoned.
   * - Beat 0 write (E4)
     - The kill wins. The session goes to EXPIRED, not to WAITING.
   * - Expiry of a WAITING session
     - EXPIRED with the timer cleared, as for either event alone.
   * - End of a guard time
     - The guard time ends only in EXPIRED or RELEASED, which the kill leaves alone, so it acts as in
       release 1.0.
   * - Release
     - A QUEUED or WAITING session is released only when a clk_tx reset abandons its frame. The release
       wins and the session goes to RELEASED, or to IDLE with a verdict at the same edge. A release in
       another state is not affected.
   * - clk_tx reset seen in clk_core, no release
     - EXPIRED, as for either event alone.
   * - clk_core reset
     - The write is not taken and is answered SLVERR. Every session returns to IDLE.
   * - Session already EXPIRED, for example by an earlier kill
     - No effect. The timer keeps counting, so the guard time is not restarted.

Of the frames of the selected sessions accepted before the kill's edge, the only ones that can leave
without ``eg_tuser`` on their last beat are those whose commit was captured at or before the kill's edge.
A session accepted at the kill's edge itself is not killed. Every rise of ``st_inflight`` is still owed
exactly one verdict.

To stop every session, software writes 0 to ``SESSION_ENABLE``, waits for its response, and then writes
0xFFFFFFFF to ``SESSION_KILL``. No session is accepted at or after the kill's edge. Each port then sends
at most the frames that were queued or in progress at that edge, four at most, one after another.
Without a reset, the ones that leave unpoisoned are exactly those committed at or before the kill's
edge, and with ``eg_tready`` held high every frame of the port has left, its last beat taken, by the
68th clk_tx edge after the kill's edge (174.08 ns). The bound follows from the sections Frames and
Egress:

- The last acceptance comes before the kill's edge, so in a port that was idle when its sessions were
  accepted the first frame starts at the kill's edge at the latest, and its beat 0 is written two edges
  later (E4), 1.88 ns after the kill's edge.
- That beat is presented after the third clk_tx edge strictly after the write. The first clk_tx edge
  after the kill's edge can come before the write, so this is at the latest the fourth clk_tx edge after
  the kill's edge, and the beat is taken at the fifth.
- A frame takes 16 clk_tx cycles and the next one follows without a gap, so the last beat of the fourth
  frame is taken 63 cycles after the first beat, at the 68th clk_tx edge after the kill's edge.

A port with a frame in progress at the kill's edge finishes sooner. A held beat 15 is written within
three edges of the kill and presented by the fifth clk_tx edge, with at most three frames behind it, and
a skipped frame waits at most 12 clk_core cycles for the port's previous record, which is less than the
frame it replaces. The bound also assumes that the port's egress path holds no beat of a frame released
before the kill's edge. Such beats leave first and add one clk_tx cycle each.

At 1100 MHz (release 2.0) beat 0 is written 1.82 ns after the kill's edge and a held beat 15 at most
2.73 ns after it, so each still lands before the second and the third clk_tx edge after the kill's edge
respectively, as the steps above assume. The bound stays at the 68th clk_tx edge (174.08 ns), and the
wait of a skipped frame, 12 cycles or 10.91 ns, stays below a frame's 40.96 ns.

Clocks and resets
-----------------

Each reset is asserted asynchronously and released through a synchronizer in its own clock. Each must be
held low for at least 24 clk_core cycles (22.6 ns), which covers more than 8 clk_tx cycles and 12 clk_cfg
cycles; this lets every synchronizer into another clock see it. At 1100 MHz (release 2.0) the 24 cycles
last 21.8 ns, which still covers 8 clk_tx cycles (20.48 ns) and 12 clk_cfg cycles, so a reset held for
22.6 ns serves both grades. After power-up all three must be applied.
The resets may be applied alone or together, in any order and overlap.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - Every session returns to IDLE and ``st_inflight`` falls at the first clk_core edge after
       ``core_rst_n`` falls, without any record. Frames in progress,
       queued sessions, ``DROP_COUNT`` and ``IGNORED_VERDICTS`` are cleared. The egress FIFO pointers are
       kept. Each port's output stage closes a frame whose first beat it has presented with beats of zero
       data, the last with ``eg_tlast`` and ``eg_tuser``, and discards every other beat in the FIFO. The
       output stage sees the reset through a clk_tx synchronizer, so beats that it loads at the first two
       clk_tx edges after ``core_rst_n`` falls are still real ones, and a frame that starts there is closed
       the same way. Writes resume only after the output stage has reported this flush back. Triggers are dropped until
       ``GUARD_TIME`` cycles after the release, so that a verdict still owed for a forgotten frame cannot
       land on a new one. A commit record whose first word the session bank has taken when the reset
       falls is finished in the next two clk_core cycles; a record not yet begun is not written, and the
       session keeps its previous record. Each record is therefore
       whole, the old one or the new one (release 2.4). Up to release 2.3 a record that the bank was
       writing when the reset fell could be left with its first words new and the others old. ``clk_cfg``, ``cfg_phase``, the configuration registers, ``SEQ``, ``IPID`` and
       the memories are not affected.
   * - ``cfg_rst_n``
     - The AXI4-Lite slave and the configuration registers return to their reset values, so
       ``SESSION_ENABLE`` becomes 0. ``cfg_phase`` is low from the third clk_core edge after
       ``cfg_rst_n`` falls, and clk_cfg stops low with it, so the master can see up to two more rising
       edges of clk_cfg. The slave accepts no address at them, and a response that was pending when the
       reset fell can still be taken at the first. Both stay low until the reset ends and restart together
       after it. Traffic already accepted continues.
   * - ``tx_rst_n``
     - ``eg_tvalid`` falls at once. Every egress FIFO is emptied and every frame in progress or queued is
       abandoned: its session is released with outcome 4 and without advance. A session that was QUEUED or
       WAITING moves to EXPIRED or RELEASED, keeping ``st_inflight`` high until its verdict or guard time.
       Triggers are dropped for a port until its egress side is out of reset and every abandoned session
       of the port has been released.

During ``cfg_rst_n`` the AXI4-Lite slave accepts no address. It sees ``core_rst_n`` at clk_cfg edges, so
it accepts no address from the second clk_cfg edge after ``core_rst_n`` falls until the reset ends, and an
access accepted at the first that has a part in clk_core is answered SLVERR. These are reads of
``PORT_STATUS``, the counters, ``SESSION_STATE``, ``SEQ``, ``IPID``, session words and template words, and
writes with a strobe set of ``SESSION_KILL``, ``SEQ``, ``IPID``, session word 0 and a template word's high
half. Every other access is served in clk_cfg alone. From release 2.2 a null write
has no such part (section AXI4-Lite). ``vd_*`` is ignored
during ``core_rst_n``. ``eg_tready`` is ignored during ``tx_rst_n``.

A session advances when its beat 15 is written into the FIFO, not when the MAC takes it, except at the
first clk_core edge of a clk_core reset (release 2.3, below). A clk_tx reset
empties the FIFOs and a clk_core reset discards the beats that the output stage has not started, so either
can lose a committed frame whose session has already advanced, and its record then says outcome 1.
After a clk_core or clk_tx reset, software must therefore load ``SEQ`` and ``IPID`` of every session again
before it enables sessions.

From release 2.3 a reset asserted near a clock edge leaves every register and memory word that it keeps
whole. The egress FIFO pointers, ``SEQ``, ``IPID``, the descriptors, the template staging register and the
memories each keep their old value or take their new one, never a mix of the two. A write of ``SEQ`` or
``IPID`` that a clk_core reset cuts takes effect whole or not at all. The egress FIFO takes the beat that is
written at the first clk_core edge after ``core_rst_n`` falls, but a beat 15 written at that edge does not
advance its session, so its frame can still leave whole without the advance. A write of a
descriptor or of a template word's low half whose acceptance the fall of ``cfg_rst_n`` cuts can still load
its register, whole, at the first clk_cfg edge after the fall, although the slave does not accept it.

The clk_tx reset reaches the clk_core logic through one synchronizer, asserted and released in step with
clk_core, and that one registered copy drives acceptance, abandonment, release and the write pointers, so
every clk_core unit sees it in the same cycle.

AXI4-Lite
---------

The slave serves one access at a time. It accepts a write when both its address and its data are present,
in either order, and answers it on ``axil_b*``. It accepts a read on ``axil_ar*`` and answers it on
``axil_r*``. When a write and a read are both pending, the write is served first. A write with any bit of
``axil_wstrb`` set writes all 32 bits. A write with all four bits low, a null write, also writes all 32
bits up to release 2.1, and has no effect from release 2.2 (below). Every response is OKAY (0), except
that an access accepted before a clk_core reset and cut by it is answered SLVERR (2), with read data zero;
whether such a write took effect is not specified. A write to a read-only or unused address is ignored,
and a read of an unused address returns zero. A write takes effect in clk_core before its response. A read
of ``PORT_STATUS``, ``DROP_COUNT``, ``IGNORED_VERDICTS``, ``SESSION_STATE``, ``SEQ`` or ``IPID`` returns the
register as it stands after the first clk_core edge that follows the edge at which the read's address is
accepted.

From release 2.2 a null write is accepted and answered OKAY like any other write, and does nothing else. It
writes no register or memory word, not even the template staging register, and sends no request to
clk_core. A null write of ``SESSION_KILL`` therefore kills no session. Having no part in clk_core, it goes
from its acceptance straight to its response, as a write of ``SESSION_ENABLE`` does, and a clk_core reset
cannot cut it. It is answered OKAY even when it is accepted at the first clk_cfg edge after ``core_rst_n``
falls (section Clocks and resets).

The rule serves the 64-to-32-bit width converter through which the chip reaches this port. When the host
writes one 32-bit half of an aligned 8-byte pair, the converter passes the other half on as a null write to
the other word of the pair. Up to release 2.1 that write takes effect with whatever data the converter
drives. A write of ``SEQ[s]`` then also writes ``IPID[s]``, a write of ``DESC_OFFSETS[t]`` writes
``DESC_LENGTH[t]``, and a write of one half of session word 0 writes the other half. A write of a template
word's high half comes after a null write of its low half, which loads the staging register with the
converter's data, and the word reaches the bank with a wrong low half. ``SESSION_ENABLE``, ``GUARD_TIME``
and ``SESSION_KILL`` pair with read-only or unused words, but the rule holds at every address. Strobes of
single bytes are not honoured, because the converter sends only whole 32-bit halves. ``BLOCK_ID`` is the
same in every release, and software tells release 2.2 from release 2.1 by the chip's revision register
outside the block.

Bits outside the fields that the table gives read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``BLOCK_ID``
     - RO
     - 0x4F464531
     - Identifies the block
   * - 0x0004
     - ``SESSION_ENABLE``
     - RW
     - 0 (cfg)
     - Bit s enables session s for acceptance
   * - 0x0008
     - ``GUARD_TIME``
     - RW
     - 1024 (cfg)
     - Bits 15:0, guard time in clk_core cycles
   * - 0x000C
     - ``PORT_STATUS``
     - RO
     -
     - Bits 7:0, port ready; bit 8, trigger guard after a clk_core reset
   * - 0x0010
     - ``DROP_COUNT``
     - RO
     - 0 (core)
     - Dropped session selections, wrapping at 2^32, counted at the second edge after the drop (E1 + 2)
   * - 0x0014
     - ``IGNORED_VERDICTS``
     - RO
     - 0 (core)
     - Ignored verdict selections, wrapping at 2^32, counted at the third edge after the verdict's capture edge
   * - 0x0018
     - ``SESSION_KILL``
     - WO
     -
     - Release 1.1. Bit s kills session s if it is QUEUED or WAITING (section Session kill); reads 0
   * - 0x0040 + 4k
     - ``SESSION_STATE[k]``
     - RO
     - 0 (core)
     - k = 0 to 3; bits 4j+2:4j hold the state code of session 8k+j
   * - 0x0100 + 8t
     - ``DESC_OFFSETS[t]``
     - RW
     - none
     - t = 0 to 3; bits 6:0 op, 14:8 oq, 22:16 os, 30:24 ot (byte offsets in the frame)
   * - 0x0104 + 8t
     - ``DESC_LENGTH[t]``
     - RW
     - none
     - Bits 15:0, TCP payload length added to the sequence number on commit
   * - 0x0200 + 8s
     - ``SEQ[s]``
     - RW
     - none
     - s = 0 to 31; next TCP sequence number of session s
   * - 0x0204 + 8s
     - ``IPID[s]``
     - RW
     - none
     - Bits 15:0, next IPv4 identification of session s
   * - 0x4000 + 32s + 8w + 4h
     - Session word
     - RW (w = 0), RO
     - none
     - Half h (0 low, 1 high) of word w of session s in its session bank
   * - 0x8000 + 2048p + 8a + 4h
     - Template word
     - RW
     - none
     - Half h of word a (0 to 255) of port p's template bank

A write of a template word's low half is held in a staging register that all banks share. A write of the
high half writes the whole word, with the staged low half, so software writes the low half first. Reads
return either half directly. Writes to session words 1 to 3 are ignored.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Template bank
     - Frame read and AXI4-Lite access in one cycle
     - The frame read goes first, and the access waits for a cycle without one. A port reads its bank once
       for each beat, so the access waits at most ``EGRESS_FIFO_DEPTH`` + 1 clk_core cycles for it, and
       not at all while the FIFO is full or beat 15 is held (release 2.3). A template word written while a
       frame that uses it is being read may appear in that frame old or new.
   * - Session bank read port
     - Frame starts of the bank's four ports and AXI4-Lite reads
     - Frame starts first, in ascending port order, then AXI4-Lite.
   * - Session bank write port
     - Commit records of the four ports and AXI4-Lite writes of word 0
     - Records first, one record of three words for each port in turn, then AXI4-Lite, which waits while
       records are pending. While the bank's ports skip or abandon frames back to back, this wait has no
       bound.
   * - Session word
     - Read and write of one word in one cycle
     - The read returns the word as it was before the write.
   * - Session word 0
     - AXI4-Lite write and a frame start of that session
     - Order free: the frame uses the old or the new value.
   * - ``SEQ[s]``, ``IPID[s]``
     - AXI4-Lite write at a committed release of the session or at the edge after it
     - The write wins, and the advance is lost. At other times the order is free, so software writes them
       only while the session is IDLE and disabled.
   * - ``SESSION_ENABLE``, descriptors
     - AXI4-Lite write and a trigger or frame start
     - Order free within the access; a change affects acceptance and frame starts after the response.
   * - Session state
     - Verdict and expiry at one edge
     - The verdict wins.
   * - Session state
     - Release and acceptance
     - A trigger captured at the release edge or later can be accepted; one captured earlier is dropped.
   * - Session state
     - Verdict and acceptance at E1
     - The verdict is ignored for the session being accepted.
   * - Session state
     - Verdict and clk_tx reset at one edge
     - The verdict wins; the frame is then abandoned and released as not sent.
   * - Session state
     - A write of ``SESSION_KILL`` and any other event at one edge (release 1.1)
     - As given in section Session kill.

Scan
----

With ``scan_mode`` high every flip-flop runs on ``scan_clk``, and with ``scan_en`` also high the 16 scan
chains shift from ``scan_in[c]`` to ``scan_out[c]``. Chain lengths and their order are given with the
netlist. Both inputs must be low in operation.
