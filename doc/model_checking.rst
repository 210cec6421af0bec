Model checking of the parking protocol
======================================

The main job of the receive overflow buffer is ordering. Flits of a queue
that are parked while its host page is absent must leave the drain port in
transfer order, with none lost or duplicated. No later flit of the queue may
overtake a parked one, on either path to the host, and no slot may ever have
two owners. These rules were checked in Murphi with the explicit-state model
checker Rumur before the context table and the drain sequencer were written
in RTL. Two models are used:

* ``model/messages.m`` describes the protocol as messages between the receive
  pipeline, the context table, the drain sequencer, the banks, address
  translation and the drain port. Every message that a state does not expect
  is an error.
* ``model/pipeline.m`` describes the lookup pipeline cycle by cycle, with its
  tables, write credits, resolve pipeline, drain issue, link loop and return
  pipeline, and only the stalls and bypasses that the specification
  (*Interface of the receive overflow buffer*) and the plan state.

Both are cut to the smallest size at which requests collide: two queues, two
contexts, two ports, two banks of three slots, two lanes and packets of one or
two flits. The counts that are 12 bits wide in the design wrap at 4 or 8.

Running the models
------------------

Run ``make -C model model`` from the top of the repository. It generates each
checker with ``rumur --threads 2``, compiles it with
``cc -O2 -mcx16 ... -lpthread`` and runs it, one run after the other. The good
configurations must pass. The plan-as-written variants and the deliberate bugs
must each fail with their own error, so a run that fails for another reason,
or that passes, fails ``make model``. A run that takes longer than 300 s fails
too. Each run prints its progress, and the generated models, checkers and
logs are placed in ``build/model/``, with one line per run in
``build/model/summary.txt``.

Variants are selected by constants at the top of each model (for example
``BUG_CLOSE_AT_ISSUE : false;``), which ``model/check.sh`` sets in a copy of
the model. ``make -C model model-extended`` runs the messages model at four
flits. It takes longer than the five-minute budget of ``make model`` and is
not part of it.

Messages model
--------------

The receive pipeline transfers flits into one ordered arrival channel, and
address translation adds resolves to the same channel. The context table takes
the next flit from the channel and answers with ``hit`` (parked), ``refuse`` or
neither (the pipeline delivers the flit itself). A resolve can be applied
before flits that were transferred ahead of it, which stands for a flit that
waits for a write credit, but never after a flit transferred behind it. The
drain sequencer sends drain reads to the banks, and the banks return the flit
and its link to the output FIFO, where the drain port accepts it. A context
closes when it is resolved, has no open packet and every parked flit has been
accepted, and it sends a free for the unused tail slot of each lane.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - message
     - modelled as
   * - park, with and without ``fault``
     - ``port: transfer``, then ``lookup: flit``. The park carries the flit,
       its link entry and its sequence number into the slot.
   * - hit, refuse, neither
     - outcome of ``lookup: flit``. A flit answered with neither reaches the
       host at once.
   * - resolve
     - ``translation: resolve`` (clears the fault of every flit of the queue
       sent so far, and covers the flits not looked up yet), then
       ``lookup: resolve``
   * - drain read
     - ``drain: issue read``, then ``bank: read`` (link back, flit into the
       output FIFO, slot freed)
   * - accept at the drain port
     - ``drain port: accept``
   * - close and free
     - ``lookup: close``, then ``bank: free``

Explicit error rules catch a read of a slot that does not hold the context's
flit, a free of a slot that is not an unused tail, and a flit in the output
FIFO whose context has closed. Inside the handlers, a park into a slot that is
not the context's unwritten slot, a read that returns to a closed context and
a link sequence number other than the read's are errors too.

The model checks:

* slot ownership: a slot is held by at most one parked flit or lane tail, and
  a held slot is allocated (invariant). Unexpected frees are error rules.
* data: each accepted flit is the flit parked at that index of that context.
* order: when a flit reaches the host, every earlier flit of its queue has
  reached the host or was refused, and no flit reaches it twice.
* no loss and deadlock freedom: from every reachable state, a state can be
  reached in which every transferred flit has reached the host or was refused,
  every context has closed and every slot is free (Rumur ``liveness``). The
  run may stop new packets at any point, after which open packets are
  finished and resolves still come for outstanding faults. The drain port
  accepts whenever it is enabled, which stands for a fair ``drn_ready``.

The model leaves out cycle timing, write credits and the arrival stage, which
the pipeline model covers. Offsets are reduced to one flag for a flit with the
wrong offset, used at most once a run. Contexts never run out, because two
queues can hold at most two contexts. Link and SEC-DED errors, the register
port and the resets are not modelled.

Pipeline model
--------------

One rule is one ``clk_core`` cycle. Its inputs are each port's transfer (idle,
or a flit with queue, ``fault`` and ``end``), the resolve (none or a queue)
and ``drn_ready``. Every register takes its next value from the current ones,
and the context table is written once a cycle, from both ports' lookups (port
A first) and then the resolve. The model holds every table: contexts with
their lanes (tail bank, tail slot, drain head, link out), the drain order,
slot ownership, the SRAM rows, the write buffers, the write credits and their
retire pulses, the read pipeline and the output FIFO.

.. list-table:: Stages, with the plan's cycle numbers for a flit transferred in cycle *t*
   :header-rows: 1
   :widths: 12 12 76

   * - cycle
     - plan
     - model
   * - *t* + 1
     - 0
     - port register, or the skid entry behind it while the lookup stage is
       held. ``arr_x_ready`` is registered and high while fewer than two
       entries are held.
   * - *t* + 2
     - 1
     - lookup stage: hit, admission, bank of the own slot with fallback,
       credit check, context update, drain limit
   * - *t* + 3
     - 2
     - allocation stage: rows taken, lane slot fields written at the end of
       the cycle, write command registered
   * - *t* + 4
     - 3
     - write command at the bank, response at the west edge (the design
       answers one cycle later, at *t* + 5)
   * - *t* + 5
     - 4
     - write buffer entry, retired when the SRAM is not read; the retire pulse
       returns the credit two cycles later
   * - *c* + 2
     - 
     - resolve of cycle *c* applied in the same table update as the flits
       transferred in *c*, after their parks
   * - *c* + 4 to *c* + 8
     - 
     - drain: issue register, bank input register, SRAM read (the newest
       buffered write of the row wins), return stage with the link back at
       the sequencer, output FIFO with ``drn_valid``. The link loop is five
       cycles as in the design. The return path is two cycles shorter than
       the design's, which changes no order.

The model checks the properties of the messages model and also that a write
buffer never overflows, that write credits are never lost (credits, writes in
flight, buffered writes and retire pulses add up to ``WB_DEPTH`` for every
bank), that a context never closes while one of its flits is in the read
pipeline, that responses come once and in transfer order on each port, and
that the write of a flit goes to the bank whose credit it spent. The count of
parked flits wraps, and the first ``LANES`` flits of a context take their own
slot only while the context is not primed. An invariant stops the run if a
context ever holds as many flits in flight as the count can tell apart, which
would mean that the model is too small rather than that the design is wrong.

Deadlock freedom is checked without Rumur's liveness pass, which is too slow
for this model. The run may stop new packets at any point. From then on the
inputs are fixed: open packets are finished with flits that do not fault, the
lowest queue with an outstanding fault is resolved, and ``drn_ready`` is high.
The rest of the run is therefore deterministic. A state in which everything
has drained restarts the model, and any other state that a cycle leaves
unchanged is reported as a deadlock. A cycle through several states without
progress would not be reported. The model has none, because every register
either moves forward or holds.

.. list-table:: Configurations
   :header-rows: 1
   :widths: 22 78

   * - run
     - size
   * - ``pipeline``
     - 2 queues, 3 flits, 2 banks of 3 slots, ``WB_DEPTH`` 1, counts wrap at
       8, output FIFO 2
   * - ``pipeline_wrap``
     - 1 queue, 5 flits, counts wrap at 4, output FIFO 1. The fifth flit
       parked into one context sees its count back at 0.
   * - ``pipeline_full_bank``
     - 1 queue, 4 flits, 2 banks of 4 slots, with all 4 slots of bank 1 held
       by other contexts, so that lane 1 falls back to bank 0
   * - ``plan_port_wait``
     - 2 queues, 4 flits, 2 banks of 4 slots. Admission needs 8 slots before
       a flit of one port can overtake a waiting flit of the other.

``WB_DEPTH`` is 1 so that credits run out with few flits. Both ports then
cannot write one bank in the same cycle, so one run with ``WB_DEPTH`` 2 was
made by hand (see `Results`_).

The model leaves out the 32 slots that admission holds back for rows in
transit to the allocator (free rows reach the lookup at once), offset errors,
context exhaustion, link and SEC-DED errors, the register port, resets, and
wire stages. With two lanes, the next flit of a lane can be looked up one
cycle after the previous one, so the model chooses the bank of the tail slot
in the lookup stage. With eight lanes, the allocation stage has three cycles
to spare.

Results
-------

Every run uses two threads. Times are wall-clock times of the checker alone.
States differ slightly from run to run when a run stops at its first error,
because the two threads search in a different order.

.. list-table::
   :header-rows: 1
   :widths: 30 22 14 10 24

   * - run
     - expected
     - states
     - time
     - result
   * - ``messages``
     - pass
     - 238,924
     - 8 s
     - pass
   * - ``pipeline``
     - pass
     - 241,982
     - 27 s
     - pass
   * - ``pipeline_wrap``
     - pass
     - 817,324
     - 45 s
     - pass
   * - ``pipeline_full_bank``
     - pass
     - 169,218
     - 9 s
     - pass
   * - ``plan_port_wait``
     - order error
     - 638,805
     - 59 s
     - caught (finding 1)
   * - ``plan_head_early``
     - read before slot
     - 8,547
     - 1 s
     - caught (finding 2)
   * - ``bug_messages_close_at_issue``
     - closed context
     - 8,443
     - 0 s
     - caught
   * - ``bug_messages_no_cover``
     - liveness
     - 242,218
     - 11 s
     - caught
   * - ``bug_close_at_issue``
     - order error
     - 13,437
     - 1 s
     - caught
   * - ``bug_limit_before_parks``
     - deadlock
     - 17,493
     - 1 s
     - caught
   * - ``bug_count_for_own``
     - slot ownership
     - 472,840
     - 23 s
     - caught
   * - ``bug_credit_before_fallback``
     - credit bank
     - 6,770
     - 0 s
     - caught
   * - ``messages_4`` (extended)
     - pass
     - 1,864,172
     - 78 s
     - pass
   * - ``pipeline`` with ``WB_DEPTH`` 2 (by hand)
     - pass
     - 243,602
     - 28 s
     - pass

``make model`` takes about 4 minutes in all, including generation and
compilation.

The deliberate bugs show that each kind of check can fail:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - switch
     - bug, and the check that catches it
   * - ``BUG_CLOSE_AT_ISSUE`` (both models)
     - a context closes once its last read is issued rather than accepted.
       In the messages model the read then returns to a closed context. In
       the pipeline model the next flit of the queue misses and reaches the
       host ahead of the flits still in the read pipeline.
   * - ``BUG_NO_COVER`` (messages)
     - a resolve does not cover flits not yet looked up. Such a flit parks
       with its fault, clears the resolved flag and is never drained
       (liveness).
   * - ``BUG_LIMIT_BEFORE_PARKS`` (pipeline)
     - the resolve takes the drain limit before the parks of its own cycle.
       The flit parked in that cycle is never drained (deadlock).
   * - ``BUG_COUNT_FOR_OWN`` (pipeline)
     - the own-slot rule tests the count rather than the primed flag. After
       the count wraps, a flit takes a new slot although its lane already
       holds one, and that slot is lost (slot ownership).
   * - ``BUG_CREDIT_BEFORE_FALLBACK`` (pipeline)
     - the credit is spent on the lane's preferred bank before the fallback
       chooses another one, so the write lands in a bank whose credit was not
       spent.

Findings
--------

Two rules of the plan as first written fail in the pipeline model. The
switches ``PLAN_PORT_WAIT`` and ``PLAN_HEAD_EARLY`` bring the first rules back,
and ``make model`` expects both to fail.

**1. A waiting flit is overtaken by the other port.** The plan holds only the
port of a flit that waits for a write credit, while the other port goes on.
Trace (``plan_port_wait``, cycles of transfer):

#. Cycle 0: port A, queue 1, ``fault``, ``end``. The flit opens context 0.
#. Cycle 2: port A, queue 1, no fault, ``end``, parks as flit 1 of context 0
   (lane 1, bank 1) and spends bank 1's only credit. In the same cycle,
   port B, queue 0, ``fault``, ``end``, opens context 1, whose lane 0 is in
   bank 1. It has no credit and waits. A resolve of queue 1 arrives as well.
#. Cycle 3: port A, queue 0, no fault, ``end``. Its lookup finds no context
   for queue 0, because port B's flit has not parked yet, so the flit is
   answered with neither.
#. The pipeline delivers port A's flit to the host. Port B's earlier flit
   parks later and is drained after the resolve. The host receives queue 0
   out of order.

With a faulting flit on port A instead, the later flit opens the context and
parks ahead of the waiting one, or both wait and port A takes the earlier
index once the credit returns.

*Decided rule:* the lookup stage takes the flits of both ports that were
transferred in one cycle together. Port A's flit is decided first, and port
B's flit is decided only when port A's flit of the same cycle is done. While
either flit waits, neither port moves a flit from the arrival stage into the
lookup stage, and ``arr_a_ready`` and ``arr_b_ready`` fall together. The
arrival stages of both ports advance in step, with an empty entry for a port
that had no transfer, so the lookup stage always holds flits of one transfer
cycle. A wait therefore also delays the other port's responses, and the
specification's Waiting section should say so. The good models pass with this
rule.

**2. The drain reads a flit before its slot is written into its lane.** The
first ``LANES`` flits of a context take their own slot in the allocation
stage, one cycle after the lookup stage has raised the drain limit. When such
a flit parks into a resolved context while the drain waits on that context,
the drain wants to issue its read in the cycle in which the lane's slot field
is written. Trace (``plan_head_early``):

#. Cycle 0: port B, queue 0, no fault, not ``end``. It misses and the pipeline
   delivers it.
#. Cycle 1: port B, queue 0, ``fault``, ``end``. It opens context 0 as flit 0.
#. Cycle 3: resolve of queue 0, applied in cycle 5 with a drain limit of 1.
#. Cycle 4: port B, queue 0, no fault, ``end``. It parks in cycle 6 as flit 1
   of the resolved context, in its own slot, and raises the limit to 2.
#. Cycle 6: the drain issues flit 0. In cycle 7 it wants flit 1, whose lane 1
   slot field is written only at the end of cycle 7, so it would read
   whatever slot the field held before.

*Decided rule:* each lane has a valid bit for its next slot, which the
allocation stage sets when it writes the slot field and the drain clears when
it issues the lane's read. A read is issued only for a lane whose valid bit
is set. A flit of the first eight of its context that parks into a resolved
context is then read one cycle later than the others. This fits the
specification's first-read timing, which is stated for a context whose parked
flits have all been written.

Other decisions
---------------

The models needed rules that the specification leaves open. The RTL must
follow them, or the model must be changed with it.

* The bank of a flit's own slot is chosen in the lookup stage, with fallback,
  and its credit is spent on that bank. The choice counts rows that the
  allocation stage takes in the same cycle and rows that port A's flit has
  claimed. The allocation stage then takes a row of that bank.
* "The first eight flits of a context" is a primed flag, set when flit 7
  parks. The 12-bit count wraps at 4,096, so a test of the count would take
  own slots again after the wrap. At close, the unused tail slot of every lane
  that has one is freed.
* A read of a row with buffered writes returns the newest buffered write of
  that row, and the write buffer retires in order. The models never hold two
  buffered writes to one row. That needs a slot to be read from the buffer,
  freed, allocated again and written before the first write retires, which
  can happen only while the drain keeps the bank busy for longer than these
  sizes allow. The bank should assert or handle the case.
* Rule 1 of the resolve is applied by clearing the fault of every flit of the
  queue in the port register, the skid buffer and the lookup stage, and of
  the flit transferred in the resolve's cycle. The resolve pipeline is as long
  as the park pipeline, so the resolve updates the table in the same cycle as
  the flits transferred with it, after their parks.
* A context closes on its counts after the parks and the accept of the same
  cycle. A flit of its queue in the lookup stage keeps it open, whether it
  waits or is being decided.
* A context stays in the drain order while its limit differs from its count
  of issued reads. If its limit rises in the cycle in which it reaches the old
  limit, it stays at the head.
* Admission counts the rows claimed in the same cycle, including those of
  port A's flit.

Cases for the testbench
-----------------------

The top-level testbench should contain these directed cases. The first two
come from the findings. The others cover decisions that the models rely on.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - case
     - stimulus
     - expected at the ports
   * - waiting flit and the other port
     - Use up the write credits of bank *b*, for example by draining a
       context whose remaining slots all lie in *b* while both ports park
       into *b*. Transfer a flit of a new queue *Q* with ``fault`` on port B
       whose own slot lies in *b*, then, one cycle later, a flit of *Q*
       without ``fault`` on port A. Repeat with ``fault`` on port A's flit.
       Resolve *Q*.
     - Both ``arr_a_ready`` and ``arr_b_ready`` fall during the wait. Port B's
       flit gets ``hit``, port A's flit gets ``hit``, never neither. The drain
       port delivers *Q*'s flits in transfer order with their own data and
       offsets, and only one context holds *Q* (CONTEXTS register).
   * - new flit parked into a resolved context
     - Transfer a flit of queue *Q* with ``fault``, resolve *Q*, and transfer
       a second flit of *Q* without ``fault`` 0 to 10 cycles after the
       resolve, with the drain idle and ``drn_ready`` high. Repeat for flits 2
       to 7 of the context.
     - Both flits leave the drain port in order, with their own data,
       ``bytes`` and offsets, and without ``drn_poison``. LINK_ERRORS stays
       0. The second flit's read may come one cycle later than a flit whose
       slot was allocated ahead.
   * - resolve while a flit waits
     - While a faulting flit of *Q* waits for a credit, send a resolve of *Q*
       and then no further resolve.
     - The flit is answered with ``hit``, is drained, and *Q*'s context
       closes. No further resolve is needed.
   * - count wrap in one context
     - Keep one context live across more than 4,104 parked flits (for
       example, a resolved queue streamed on both ports while ``drn_ready``
       toggles, so that the context never empties), then let it close.
     - Every flit is drained in order. STATUS shows 2,048 free slots after
       the close, so no slot is lost at the wrap. LINK_ERRORS stays 0.
   * - own slot in a full bank
     - Fill the preferred bank of lane *l* of a context (for example with
       unresolved flits of other queues), then open the context with a packet
       of eight flits while the other banks have room.
     - Every flit is parked and drained with its own data. No write buffer
       overflows (bank assertion) and parking keeps its rate once credits
       return.
