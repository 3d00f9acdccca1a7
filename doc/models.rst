Umpqua-OFE protocol models
==========================

The session protocol and the fire pipeline that reads and writes it are checked in two Murphi models
(``model/murphi``) with the explicit-state checker Rumur. Both hold one port with two sessions, the
smallest size at which triggers, verdicts, releases and resets collide. ``make model`` generates each
verifier, compiles it with ``-O2 -mcx16``, runs it on two threads and fails when a model reports an
error, runs past five minutes, or when Rumur or the C compiler is missing. It runs outside CI.

Message model
-------------

``ofe_messages.m`` treats every message as one atomic event in any order: a trigger with any mask, a
commit or kill from the risk gate for the oldest verdict it owes a session, a verdict the gate never
sends, expiry, the guard time, frame start, the beat 0 write, the beat 15 write, the MAC taking beat
15, the assertion and release of the clk_tx reset, a clk_core reset, the end of the egress flush and
the end of the trigger guard. Cycles, timers and beats other than 0 and 15 are left out, and expiry
and the guard time are free events. The gate owes one verdict for each acceptance, and a verdict that
reaches a state which owes none is an error, as is a release, start or beat write in a state that
does not expect it.

Pipeline model
--------------

``ofe_pipeline.m`` takes one clk_core edge for each step, with the trigger, verdict, FIFO room and
registered clk_tx reset chosen freely at every edge. It holds the scoreboard with its state table,
verdict timer and ``st_inflight`` register, and the fire unit with its order queue, the read, patch and
write stages, the beat 15 hold and the release. The sizes are shrunk as follows.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Design
     - Model
   * - Beats in a frame
     - 16
     - 4
   * - Expiry after the beat 0 write
     - 34 cycles
     - 4 cycles
   * - ``GUARD_TIME``
     - 1024 cycles at reset
     - 3 cycles
   * - Sequence number
     - 32 bits, any payload length
     - modulo 4 (modulo 2 from release 1.1), payload length 1

The risk gate answers each rise of ``st_inflight`` at any later edge or never, but never after the guard
time that covers the rise. A clk_core reset is one step between two edges, and the egress flush and
AXI4-Lite are left out. A beat is read only when the FIFO will have room at its write, as the
implementation plan (section Pipeline) gives it, so the read, patch and write stages never stall, and
the only hold is the one of beat 15.

Properties
----------

The models check these properties.

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
   * - A session never holds two owed verdicts, and the verdict for a frame forgotten by a clk_core
       reset finds its session IDLE
     - Assertion at every rise and verdict
   * - ``st_inflight`` is high while a verdict for the current frame is owed
     - Invariant
   * - Every frame is released exactly once, and a session returns to IDLE only after its release and
       its verdict or guard time
     - Assertion at every release and return to IDLE
   * - ``SEQ[s]`` equals its initial value plus the payload lengths of the frames that left with
       ``eg_tuser`` low, and every such frame carries that value
     - Invariant and assertion at the beat 15 write
   * - A queued session is started before every session accepted at a later edge
     - Assertion at every frame start
   * - Beat 15 is written only after its session has left QUEUED and WAITING
     - Assertion at the write (pipeline model)
   * - Every state can reach the one in which all sessions are IDLE
     - Liveness

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (2 threads)
     - Result
   * - ``ofe_messages``
     - 45,536
     - 366,320
     - 1 s
     - No error
   * - ``ofe_pipeline``
     - 344,640
     - 14,601,728
     - 161 s
     - No error

Each model takes at most one clk_core reset. A reset returns every session to IDLE, so with more of
them the liveness property would hold from any state. The clean state after the one reset can repeat
every sequence of the run without it.

Two larger runs were made once, outside ``make model``. The message model with three sessions
(``SESSIONS`` 3, ``MASKS`` 8) explored 4,138,112 states in 160 s with no error. The pipeline model with
three sessions and without the liveness property, run before the reset was limited to one, had
explored 440,000 states without an error when it was stopped after 600 s on one thread, so it is not
a complete check.

Most of the pipeline model's time goes to the liveness proof. Each model also has covers for the hard
cases (beat 15 held, a session released before its verdict, a verdict owed after expiry, a skip at
the edge of a beat 15 write, a forgotten verdict still owed). A cover that is never reached is an
error, and every cover is reached.

Decisions
---------

The models had to settle these points, which the specification leaves open or states twice.

- A release advances ``SEQ[s]`` and ``IPID[s]`` only with outcome 1. The state table advances every
  release from COMMITTED, and the clk_tx reset section releases an abandoned committed frame without
  advance. The table row is taken to mean outcome 1.
- A clk_tx reset abandons and releases every frame of the port at the edge at which the clk_core side
  sees it. A QUEUED or WAITING session then goes to RELEASED at that edge, and to IDLE when a verdict
  selects it at the same edge, since the verdict wins and the frame is released as not sent.
- The read of beat 15 is issued at the first edge with room after the registered state has left
  QUEUED and WAITING, so the write is the third edge after the state change when the FIFO has room.
  With ``eg_tready`` held low the write can come later.
- A skip needs no FIFO room, while a frame start does. A port can release two sessions at one edge,
  one by a beat 15 write and one by a skip.
- ``GUARD_TIME`` must be at least the risk gate's longest latency from a rise of ``st_inflight``. A
  clk_tx reset can enter EXPIRED at the very edge of the rise, so the guard time can end that early
  after it. After a clk_core reset the gate must answer every owed verdict within ``GUARD_TIME`` of the
  reset's release.

Failures shown
--------------

Each property was seen to fail once on a copy of a model with one rule of the specification broken.
The traces below are the shortest that Rumur found on one thread, except the liveness trace, which
Rumur does not shorten.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Rule broken
     - Error
     - Trace
   * - A clk_tx reset moves QUEUED and WAITING to IDLE (pipeline)
     - Session returns to IDLE with its verdict still owed
     - Edge 1 captures a trigger for session 0, edge 2 accepts it, and edge 3 sees the clk_tx reset
       before any verdict.
   * - Triggers accepted during the guard after a clk_core reset (pipeline)
     - Verdict for a forgotten frame reaches a new frame
     - Session 0 is accepted at edge 2 and reset after edge 3. A trigger is captured at the next edge
       and accepted at the one after, and the old commit arrives at the edge after that.
   * - The gate answers after the guard time (pipeline)
     - Session returns to IDLE with its verdict still owed
     - Session 0 is accepted at edge 2, the clk_tx reset is seen at edge 3, and the guard time ends
       three edges later with no verdict.
   * - An EXPIRED session returns to IDLE at its release (messages)
     - Session returns to IDLE with its verdict still owed
     - Trigger on session 0, clk_tx reset, abandoned release.
   * - A verdict returns an EXPIRED session to IDLE (messages)
     - Release in an unexpected state
     - Trigger on session 0, clk_tx reset, commit, abandoned release.
   * - Frames start in ascending session order only (pipeline, three sessions, safety only)
     - Queued session overtaken by a later trigger
     - Triggers for sessions 0, 1 and 2 at edges 1 to 3 with no FIFO room. Session 0 is killed at edge
       4, and session 1 at edge 5, where session 0 is triggered again. Sessions 0 and 1 are skipped at
       edges 5 and 6, and with room at edge 7 the new frame of session 0 starts ahead of session 2.
   * - Frames start in ascending session order only (messages)
     - Session started ahead of an earlier trigger
     - Trigger on session 1, trigger on session 0, frame start.
   * - A committed frame abandoned by a clk_tx reset advances ``SEQ`` (both)
     - ``SEQ`` counts the frames that left committed
     - Session 0 is accepted at edge 2 and committed at edge 4, and the clk_tx reset is seen at edge 5.
   * - Beat 15 written without the hold (pipeline)
     - Beat 15 written in an unexpected state
     - Session 0 is accepted at edge 2, with room at edges 3 to 6 and no verdict.
   * - No guard time (messages)
     - Liveness
     - The verdict for session 1 is lost, its frame starts and expires, and the session stays
       EXPIRED.

A copy in which a verdict after expiry commits an EXPIRED session passed every check, because the
models do not check the MAC's timing. The case "Expiry, verdict, release" below covers it.

Sequence gap after a reset
--------------------------

A committed frame is released, and ``SEQ[s]`` advanced, at the edge that writes its beat 15 into the
FIFO. A clk_tx reset then empties the FIFO, and a clk_core reset closes the frame with a poisoned beat
15, so the frame never reaches the exchange, yet its record holds outcome 1 and the session's next
frame carries the advanced sequence number. The message model reaches this with a check, kept out of
the model, that every frame taken by the MAC unpoisoned carries the payload lengths of the frames
taken before it:

.. code-block:: text

   trigger (session 0), verdict (commit), frame start, beat 0 write, beat 15 write,
   tx reset asserted, tx reset released, trigger (session 0), verdict (commit), frame start,
   beat 0 write, beat 15 write, beat 15 taken: gap in the sequence numbers at the exchange

With the clk_tx reset disabled, the same check fails with a clk_core reset, the end of the flush and
the end of the guard in place of the clk_tx reset.

The specification does not yet say how this case ends, so the check stays out of ``make model`` until
it does.

Testbench cases
---------------

Each counterexample becomes a case of the top-level testbench. Cycles count clk_core edges from the
edge E0 that captures the first trigger, on an idle port with ``GUARD_TIME`` at its reset value.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Case
     - Stimulus
     - Expected
   * - clk_tx reset before the verdict
     - Trigger session 0 at E0. Assert ``tx_rst_n`` so that the clk_core side sees it before the beat 0
       write at E4, then release it. Send no verdict until E0+100, then a commit. Trigger session 0 again at E0+50 and at
       E0+110.
     - Record outcome 4 and ``SEQ[0]`` unchanged. ``st_inflight[0]`` high until the commit, state
       RELEASED (6) in between. The trigger at E0+50 is dropped, the commit changes no frame and is not
       counted as ignored, and the trigger at E0+110 is accepted.
   * - Verdict owed across a clk_core reset
     - Trigger session 0 at E0. Hold ``core_rst_n`` low for 24 cycles from E0+3. Trigger session 0 in
       the first cycle after the release, send the commit for the first trigger 10 cycles after the
       release, and trigger session 0 again after ``GUARD_TIME``.
     - The first trigger after the reset is dropped (``PORT_STATUS`` bit 8 high). The commit is ignored
       and counted. The last trigger is accepted, and a kill for it poisons its frame.
   * - Expiry, release, verdict
     - Trigger session 0 at E0 and send no verdict until E0+60, then a kill.
     - Expiry at E38, beat 15 poisoned by E41, state RELEASED until the kill, then IDLE with one record
       (outcome 2).
   * - Expiry, verdict, release
     - Trigger session 0 at E0 and send a commit at E39, after the expiry at E38 and before the beat 15
       write.
     - Beat 15 poisoned, one record (outcome 2), state IDLE after both, ``SEQ[0]`` and
       ``IGNORED_VERDICTS`` unchanged.
   * - Expiry and guard time
     - Trigger session 0 at E0 and send no verdict.
     - State RELEASED after beat 15, IDLE ``GUARD_TIME`` cycles after the expiry at E38.
   * - Older trigger under retriggering
     - Trigger session 3 at E0 and hold ``eg_tready`` low so that its frame stalls. Trigger sessions 0,
       1 and 2 at E0+1, E0+2 and E0+3, and kill sessions 0 and 1 at E0+5. Trigger session 0 in every
       cycle from E0+6 on, then set ``eg_tready`` high.
     - Sessions 0 and 1 skipped with outcome 3. The frame of session 2 leaves right after that of
       session 3, ahead of every new frame of session 0.
   * - Committed frame abandoned
     - Trigger session 0 at E0, commit at E3, and have the clk_core side see ``tx_rst_n`` at E5.
     - Record outcome 4, ``SEQ[0]`` and ``IPID[0]`` unchanged. The next frame of session 0 carries the
       old values.
   * - Beat 15 held
     - Trigger session 0 at E0 with ``eg_tready`` high, and commit at E30.
     - Beat 15 leaves unpoisoned, written three edges after E30 at the latest. No ``eg_tlast`` before the
       commit.
   * - Reset after a committed release
     - Trigger session 0 at E0, commit at E3, and hold ``eg_tready`` low once beat 12 is taken. After
       beat 15 is written, assert ``tx_rst_n`` (and, in a second run, ``core_rst_n``). Trigger session
       0 again after the reset and commit it.
     - Record outcome 1 and ``SEQ[0]`` advanced for the first frame, which never leaves clean. The
       second frame carries the advanced sequence number.

Session kill (release 1.1)
--------------------------

Release 1.1 adds the session kill of the interface specification, section Session kill. Its models are
those of release 1.0 with the patch in ``eco/``, which the build applies to a copy of the sources, and
the committed models stay as release 1.0 has them.

The SystemVerilog reference model of release 1.1 takes a write of ``SESSION_KILL`` at the kill's edge and
applies the specification's order there. A clk_core reset drops the write, a verdict for the session
wins, then a release, and otherwise a QUEUED or WAITING session goes to EXPIRED with its timer cleared.
It places the frames of killed sessions by the fire unit's rules: a frame started by the kill's edge is
sent poisoned, a frame not yet started is sent poisoned at its turn, or skipped with outcome 3 when its
session has become KILLED by its start, and only a sent and committed frame advances ``SEQ`` and
``IPID``. The reference model has no check of its own. It is checked only by the runs of the patched
testbench, which compare every egress beat, every commit record and both counters with it.

In the Murphi models the kill is a free event. The message model kills any nonzero mask in one atomic
step. The pipeline model takes a kill mask as one more input of every edge, where a verdict goes first,
then a release, and then the kill, which goes before the beat 0 write and acts with expiry and the clk_tx
reset as either does alone. A frame start takes an EXPIRED session and sends it poisoned, and a KILLED
one is skipped as in release 1.0. The pipeline model fires only the bits of QUEUED and WAITING sessions,
and the message model only masks that select one of them, because a bit of any other session changes
nothing, so its successor is already reached by the mask without it.

The models then check every property of release 1.0 with killed sessions in the queue, in the pipeline
and in EXPIRED, and two more points:

- A frame whose session a kill found QUEUED or WAITING never leaves with ``eg_tuser`` low (message model,
  assertion at the beat 15 write).
- Each kill case is reached: a kill between frame start and the beat 0 write, the frame of a killed
  session started and skipped (message model), and a kill beside a verdict, beside an abandonment, at the
  beat 0 write, at expiry and at the frame start, the frame of a killed session started, and a killed
  session KILLED before its start (pipeline model).

They leave out:

- The AXI4-Lite path. The kill's edge is an input, and its place within the access is not modelled.
- A clk_core reset at the kill's edge, since the reset is a step between two edges.
- In the pipeline model, a kill of a session being accepted at the kill's edge and a second kill of an
  EXPIRED session. Neither bit is fired, and the state table makes both do nothing.
- A kill beside a clk_tx reset without a release. The pipeline model releases every abandoned frame at
  the reset's edge, so a QUEUED or WAITING session never sees the reset without its release.
- The bound after which no unpoisoned frame leaves, since no model counts clk_tx cycles.
- A per-frame record of the kill in the pipeline model. There the guarantee of the interface
  specification, section Session kill, rests on the state table and the poison rule, and the message
  model checks it directly.

The pipeline model takes sequence numbers modulo 2 from release 1.1. ``SEQ`` and the count of clean
frames each move by one at a step, so they first differ by exactly one, and modulo 2 still finds it. With
modulo 4, as in release 1.0, the pipeline model with the kill had explored about 600,000 states after
164 s on two threads when it was stopped.

Both models passed on the patched copy with ``make model``, the sources taken from the copy:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (2 threads)
     - Result
   * - ``ofe_messages``
     - 110,816
     - 1,008,400
     - 3 s
     - No error
   * - ``ofe_pipeline``
     - 141,904
     - 12,850,784
     - 225 s
     - No error

Each new check was seen to fail once on a copy of the patched models with one rule broken, on one
thread:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Rule broken
     - Error
     - Trace
   * - A verdict commits an EXPIRED session (messages)
     - Frame found QUEUED or WAITING by a kill leaves clean
     - Trigger on session 0, kill of session 0, commit, frame start, beat 0 write, beat 15 write.
       Release 1.0's models pass every check with the same rule broken.
   * - A kill wins over the release of a frame abandoned by a clk_tx reset (pipeline)
     - Liveness
     - Session 0 is QUEUED when a clk_tx reset and a kill of session 0 meet at one edge. It goes to
       EXPIRED instead of RELEASED, becomes KILLED when its guard time ends, and waits for a release
       that came at the reset's edge.
   * - A committed frame abandoned by a clk_tx reset advances ``SEQ`` (pipeline, modulo 2)
     - ``SEQ`` counts the frames that left committed
     - Session 0 is accepted at edge 2 and committed at edge 4, and the clk_tx reset is seen at edge 5,
       as with modulo 4.
   * - The guarantee taken to cover a session accepted at the kill's edge (pipeline)
     - Frame accepted at or before a kill leaves clean
     - A trigger for session 0 is captured at edge 1, and session 0 is accepted at edge 2, where a kill
       selects it. It is committed at edge 5 and its frame leaves clean, so the guarantee holds only for
       sessions accepted before the kill's edge.
