Verification
============

The top-level testbench ``ofb_tb`` drives ``ofb_top`` through its ports only
and checks every response and every drained flit against a reference model,
together with the register reads that a run compares. The model is written
from *Interface of the receive overflow buffer* alone, without the RTL. A
checker bound to every bank also watches the bank's allocation ports. The
bench has twelve runs, selected with ``+test=NAME``. A run prints its
progress as it goes, ``FIGURE`` lines for the figures it measures, and ends
with ``BENCH PASS``. The first mismatch
prints the cycle and the expected and seen values, then ``BENCH FAIL``, and
stops the run through ``$error``.

Running the bench
-----------------

The bench runs in Verilator and in the four-state simulator named in
``tools/``. The design files, the SRAM models in ``sim/`` and the kit's
sequential cell models (for the clock gate) are compiled with the bench, for
example:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -Itb $(RTL) \
     sim/fakeram_256x128.sv sim/fakeram7_256x32.sv \
     $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
     tb/ofb_tb_pkg.sv tb/ofb_tb.sv --top-module ofb_tb -o ofb_tb
   obj_dir/ofb_tb +test=workload +period_ns=0.914

The kit's model of ``ICGx1_ASAP7_75t_R`` compiles and gates correctly in
Verilator, so the bench needs no model of its own. ``-Wno-fatal`` keeps
Verilator from stopping on the warnings that the bench and the kit's model
raise (widths, timescales, specify blocks).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - plusarg
     - effect
   * - ``+test=NAME``
     - the run (default ``workload``). ``+test=third_refusal`` runs the
       third-refusal sequence of ``meet_cases`` alone, and
       ``+test=drain_errors`` the drain sequences at the end of
       ``errors_and_waits``. Neither is among the twelve runs of the design
       descriptions.
   * - ``+period_ns=P``
     - period of ``clk_core`` in ns (0.914 in sign-off)
   * - ``+seed=N``
     - seed of the stimulus generator (default 1)
   * - ``+watchdog=N``
     - cycles after which the run fails (default 40,000)
   * - ``+debug``
     - prints every response and register acknowledge
   * - ``+meet_invert=NAME``
     - in ``meet_cases``, expects the opposite result from the check
       ``NAME``, so that the run ends in ``BENCH FAIL`` (``met_1`` to
       ``met_10`` for the checks that each case occurred)

The stimulus comes from the bench's own xorshift generator, so a run gives the
same stimulus in every simulator and from any start state.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``tb/ofb_tb.sv``
     - bench top: clocks, resets, the design as ``dut``, port drivers and
       monitors, register port tasks, background traffic
   * - ``tb/ofb_tb_tests.svh``
     - the runs' sequences, included in ``ofb_tb``
   * - ``tb/ofb_tb_bank_tests.svh``
     - the sequences aimed at bank 0, the bank under test in the bank
       partition's sign-off, included in ``ofb_tb``
   * - ``tb/ofb_tb_top_tests.svh``
     - the injection sweep and the corner sequences that ``bank_stress`` and
       ``resets`` call, included in ``ofb_tb``
   * - ``tb/ofb_tb_meet_tests.svh``
     - ``meet_cases`` and ``third_refusal``, included in ``ofb_tb``
   * - ``tb/ofb_tb_drain_tests.svh``
     - the drain sequences that end ``errors_and_waits``, included in
       ``ofb_tb``
   * - ``tb/ofb_bank_rows.sv``
     - the bank row check (module ``ofb_tb_bank_rows``), bound to every
       ``ofb_bank`` instance; not part of the sign-off bench, and run by
       ``make bank-rows``
   * - ``tb/ofb_tb_pkg.sv``
     - flit type, the failure report, and the classes below
   * - ``tb/ofb_model.svh``
     - reference model and scoreboard (class ``ofb_model``)
   * - ``tb/ofb_context.svh``
     - the model's parking context (class ``ofb_context``)
   * - ``tb/ofb_random.svh``
     - seeded stimulus generator (class ``ofb_random``)

``clk_core`` runs at ``+period_ns``. ``clk_reg`` runs at 4 ns with its first
rising edge at 3.37 ns, so its rising edges never meet the core clock's. The
bench drives every input at the falling edge of its clock and samples the
outputs at the rising edge. Both resets are held from time 0 for ten core
cycles and released a fraction of a cycle apart. Checking starts at the sixth
core edge, while the core reset is in effect, so nothing is judged before the
reset has acted. From then on the ports are checked in every cycle, in reset
too.

Checks in every cycle
---------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - port
     - check
   * - ``arr_x_done``, ``hit``, ``refuse``
     - ``hit`` and ``refuse`` are never high together and are low without
       ``done``; no value is unknown. Each ``done`` answers the oldest
       unanswered flit of its port, never earlier than 5 cycles after its
       transfer, and the answer equals the model's. A flit with no answer
       after 256 cycles fails the run.
   * - response timing
     - in every run without waits, each answer comes exactly 5 cycles after
       the transfer, and a missing answer fails in cycle *t* + 5
   * - ``arr_x_ready``
     - never unknown after reset; high in every cycle of a run without waits
   * - ``drn_valid`` and fields
     - while ``drn_valid`` is high and ``drn_ready`` low, ``drn_valid`` stays
       high and every field holds. Each accepted flit equals the next parked
       flit of its queue (queue, offset, bytes, end, poison, and data unless
       poisoned), was released by a resolve, and is accepted once.
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_ack`` only with a request, for one cycle, low while the register
       reset is in effect and after the first three ``clk_reg`` cycles of a
       core reset. Read data is compared with the model where a run reads a
       register against an expected value and at the end of every run.
   * - core reset
     - from the fourth edge after ``rst_core_n`` falls, ``arr_x_ready``,
       ``arr_x_done`` and ``drn_valid`` stay low until the release; no answer
       comes later for a flit transferred before the reset
   * - direct delivery
     - a flit answered without ``hit`` or ``refuse`` must find every parked
       flit of its queue already accepted at the drain port, so nothing the
       pipeline delivers itself overtakes a parked flit
   * - each bank's ``al_valid``, ``al_row_0``, ``al_row_1``, ``al_free``
       (``make bank-rows`` only)
     - equal to the bank row check's own copy of the bank's free rows, kept
       from ``al_take``, ``fr_valid``, ``fr_read`` with the row read five
       cycles before it (a ``fr_read`` without that read fails), and the
       bank's reset. The
       bank pushes the lowest free even and odd rows, as many as the top's
       queue has places for (*Bank partition*, section *Free-slot map*). A
       row returned while it is free fails, and so does an ``al_take`` larger
       than the rows in the queue. The check arms at the first bank reset
       after the bench's checks start, because a random start can leave the
       bank's reset copy low and then high before the bench's reset reaches
       it. Every bank reset must last two edges or more.

At the end of every run the bench waits until every context has closed and
compares all thirteen registers with the model: CONTROL, STATUS (free slots
2,048 less any lost to link errors), CONTEXTS, the eight counters, INJECT and
ERROR_CLEAR.

Reference model
---------------

The model keeps the contexts, the unanswered flits of each port, the refused
packets that each port remembers, the free-slot count, the counters and the
writable registers. It decides each flit in the order in which the design
looks flits up, which is the order of the answers: port A before port B within
a cycle, and transfer order otherwise, since both ports wait together. Flits
park, refuse or pass as the table under *Parking* says. A resolve applies in
its transfer cycle and covers every flit of its queue transferred in that
cycle or earlier, so a covered flit parks without its fault even when it is
answered later. The drain side keeps the parked flits of each queue in park
order with a drain limit; a drained flit must be the next one of its queue and
lie below that limit. A context closes once it is resolved, has no open packet
and every parked flit has been accepted. Injected errors are applied to the
next flit that parks and turn into corrected words, a poisoned flit, or a
link error with its final flit and the dropped rest. Three rules of the
specification are missing from the model, and three outcomes cannot be seen
at the ports. The runs that reach them set the model's state themselves, as
listed under `What is not covered`_.

Some outcomes hang on timing that the ports do not show. The model settles
each as below, and a run that reaches a case it cannot settle fails with a
message that starts with ``stimulus:``, so that every check in a passing run is
certain.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - how the model settles it
   * - flit of a queue whose context has just become closable
     - within 16 cycles of the event that made it closable, either a park into
       the old context or a direct delivery is accepted, and the model follows
       the design; later, the context counts as closed
   * - reuse of a closed context
     - a context number freed within the last 100 cycles may not be reusable
       yet; a context opened then has an uncertain number, and CONTEXTS is
       compared by its count of live contexts only. Runs that need exact
       numbers wait until no close is that recent.
   * - admission
     - the model bounds the free slots from the contexts' parked, accepted and
       released flits and from the last STATUS reading, with a packet's
       released reservation counted two cycles after its end flit's answer.
       A packet whose admission falls between the bounds fails the run as a
       stimulus fault.
   * - resolve of a queue with no context while its faulting flits are still
       unanswered
     - a flit transferred before the resolve's cycle may have opened a
       context first: both a park into a resolved context and a direct
       delivery are accepted, and STRAY_RESOLVES is checked within a range.
       A faulting flit transferred in the resolve's own cycle must be
       delivered directly.
   * - counters read in mid-traffic
     - the value must lie between the model's count at the request and at the
       acknowledge plus the flits still unanswered; an acknowledge in the
       first ``clk_reg`` cycles of a core reset may carry the count from
       before it
   * - slots lost to a link error
     - between the dropped flits less 8 (at least one, the slot read at the
       damaged entry) and the dropped flits, since reads of the lanes behind
       the damaged entry may already be issued
   * - two flipped next-slot bits in one link entry
     - the parity passes, so the context stops at the lane's next flit, 8
       after the injected one, with its final flit. The model takes the row
       that the damaged entry names to hold another sequence number, which
       the ports do not show. A row that matched would fail the run at the
       drain port.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - run
     - what it does and checks
     - design review
   * - ``workload``
     - ``max_packet_flits`` 16, ``drn_ready`` high. From reset, both ports
       send a flit with ``fault`` in every cycle, 16-flit packets of 32 bytes,
       each of a queue drawn among the port's seven (0x1100 to 0x1106 on A,
       0x1180 to 0x1186 on B). From traffic cycle 21 one queue is resolved
       every cycle, in turn among those whose context is live and cannot
       close before the resolve. The park and drain rates are measured over
       the 1,000 cycles from traffic cycle 150; in each of them more released
       flits must wait than the drain's 8 read-ahead places, else the run
       fails. The counters are polled in mid-traffic. Then contexts 1 to 7
       are filled so that their flits skip bank 0, which is left empty; both
       ports offer a flit in every cycle for 1,300 cycles, in packets of 1 to
       16 flits to about 20 queues that fault, get resolved 40 to 200 cycles
       later, drain and close, while every flit parks; the contexts that kept
       bank 0 empty are resolved half-way, and the end drains with
       ``drn_ready`` at 70%. Strict timing.
     - R9
   * - ``latency``
     - Contexts 0 to 7 get 16 flits each, so that context *k* starts in bank
       *k*. Each is resolved alone with the drain idle: its first flit must
       be valid exactly 10 cycles after the resolve and the 16 flits must
       leave one a cycle. A queue of 64 flits drains one flit a cycle through
       every bank. Three contexts resolved in consecutive cycles, against
       their numbering, drain one at a time in resolve order, and a flit
       added to the first while the last drains comes after it. Strict
       timing.
     - R3
   * - ``ordering``
     - Back-to-back flits of a new queue on one port, with and without fault
       after the first; on both ports in one cycle, alternating and a cycle
       apart; 32 flits of one queue on both ports in 16 consecutive cycles,
       so that from the ninth flit port B's flit goes to the tail row of the
       lane after port A's, in whichever bank that row lies; A's end flit with B's next packet in one cycle; port A's flit
       that misses beside port B's that opens; B's flit carrying A's offset
       (refused). A flit of the queue sent from 6 cycles before to 12 after
       its context's last accepted flit, with and without fault: it either
       parks and drains after the others or is delivered directly, and once
       delivered directly a later one never parks. ``drn_ready`` held low
       across the close of a 6-flit and a 12-flit context, then a flit and a
       faulting flit of the same queue: both park, and the faulting one waits
       for the next resolve. The end flit sent from 3 cycles before to 2
       after the resolve, with and without fault. Faulting flits of both
       ports in their resolve's cycle are delivered directly, and the next
       one opens a context. Stray resolves in consecutive cycles. Strict
       timing.
     - R1, R6, R7
   * - ``bank_stress``
     - Contexts 0 and 8 take flits in the same bank in the same cycle for
       320 cycles while context 0 drains: parking must stay at two flits a
       cycle. Then sixteen contexts all point at one bank and get 16 rounds
       of two writes a cycle to that bank while all of them drain: both ports
       must wait at some point, and every flit is answered once, in order,
       and drained. Port B's flits fault one in seven from its seventeenth
       on, eight in all, so that a faulting flit waits in every entry of B's
       arrival buffer: each faulted context must stay unresolved. Last,
       sixteen contexts of at least eight flits (parking into tail slots
       allocated ahead) point at one bank. One flit on A leaves the bank five
       credits, then both ports ask in every cycle for 16 rounds, B's
       contexts turning by one each round and the ports swapping after
       eight, so that B asks for each context once when the bank has one
       credit left and A parks there too. Every flit must drain intact.
     - R2, R4, R5
   * - ``errors_and_waits``
     - Injection of one data column, two adjacent data columns (two
       corrected words), one check column, two data columns of a word, two
       check columns of a word, a data and a check column of a word, a double
       error with flits on both ports in one cycle (only port A's is
       poisoned), injections on port B's flits, and columns written without
       the arm bit. The flit that does not park must not take the injection;
       INJECT bit 31 clears. A link parity error and a link sequence error on
       flit 5 of 12, in contexts 9 and 6: flits 0 to 4, then the final flit;
       STATUS shows the context; flits of the queue are refused until
       ERROR_CLEAR, then the context closes. Sixteen contexts aimed at one
       bank with a resolve in the cycle after each faulting flit of two
       contexts, so that the resolve reaches the flit while it waits for a
       credit: the flit parks as not faulting and drains. Last, contexts 9
       and 1 are stopped by link errors in consecutive reads with the drain
       credits spent, and ERROR_CLEAR is moved across the two stops in three
       attempts (see `Mutants and code coverage`_). Then eight 40-flit
       packets write the low rows of every bank, and two next-slot bits of
       flit 2 of 14 are flipped (columns 289 and 290, then 297 and 298, which
       name another bank) while six contexts hold 12 flits each: the context
       stops at flit 10 with its final flit, LINK_ERRORS and STATUS show it,
       and four (then two) rounds of eight new 40-flit packets drain whole.
       Last, 40 rounds with *k*, the link column and the counts drawn at
       random: queues B, C and A open contexts 0 to 2, A drains its first
       flits, then takes flits on port B with a link error on the *k*-th, B
       is resolved as the next one is sent, and ERROR_CLEAR releases A while
       B drains at one flit in four. D then opens context 2 after C is
       resolved, and every flit of C must leave before D's. Then, twice from
       a core reset, columns 288 and 290 on flit 2 of a 16-flit queue in
       context 0 send the read of its flit 10 to a row that holds a link
       entry for flit 10 with the same parity: first the row of an earlier
       queue in context 0, which has drained, then the live row of a queue
       in context 8. The queue stops at flit 10 with its final flit,
       LINK_ERRORS reads 1, the other queues drain whole, and four (then two)
       rounds of eight 40-flit packets follow. STATUS is read after each of
       these cases.
     - R11, R14
   * - ``refusals``
     - Sixteen live contexts and a seventeenth faulting queue (refused with
       the rest of its packet). ``max_packet_flits`` 2,047: mid-packet flits
       still park, new packets are refused, two refused packets interleaved
       on one port are refused to their ends. Admission at its exact limit:
       free slots read from STATUS, ``max_packet_flits`` set so that a packet
       passes at the limit and fails one slot below. Slots filled with
       one-flit packets until admission fails, with one bank fuller than the
       rest and a new context's first flits in it; one-flit packets back to
       back on both ports, whose released slots count two cycles later. An
       offset error in mid-packet (cut, rest refused, parked part drains
       without ``end``, context closes, packet resent from its start); an
       offset error on a packet's first flit; a cut packet restarted at the
       next park offset. Stray resolves.
     - R12, R15
   * - ``wrap``
     - One context is kept open while 4,405 flits park and drain, with
       ``drn_ready`` at 92%; every flit leaves in order past the 4,096-flit
       wrap of its count.
     - R13
   * - ``resets``
     - Background traffic with ``drn_ready`` at 85%. A core reset in
       mid-traffic with flits offered and resolves sent while it is held;
       registers back to reset values after it, the first read presented at
       once. A register reset with a write under way (it may or may not take
       effect) and one with a read under way, each followed by a request in
       the first ``clk_reg`` cycle after the release; parking and draining
       go on with strict checks. A register write presented during a core
       reset is served after it. A read under way when a core reset takes
       effect. ``rst_reg_n`` pulled low in test mode and released 0.6 ns
       before ``test_mode`` falls, with a read open: the read must return
       CONTROL no later than the longest of six undisturbed reads plus five
       cycles. ``rst_core_n`` pulsed the same way in mid-traffic: parking
       goes on and no reset is seen.
     - R8, R16
   * - ``registers``
     - Reset value of every register and of unlisted addresses; CONTROL keeps
       bits 10 to 0; address bits 1 and 0 are ignored; INJECT fields; writes
       to read-only, write-only and unlisted addresses are ignored; back to
       back requests; exact counters after parks, refusals, drains, a stray
       resolve and an offset error, and after writes to them.
     -
   * - ``bank_sweep``
     - ``max_packet_flits`` 16. One context is held unresolved while it
       parks 1,600 flits, so that it keeps about 200 rows of bank 0, and in
       every round a short context of 8 or 16 flits opens on port B, is
       resolved, drains and closes. The short contexts' rows in bank 0 come
       back through the read and through the free of unused tail slots while
       the rows around them stay held, and are taken again. The held context
       then drains, and the whole is repeated with 60 rounds. Every data and
       check column is then injected into a flit written to bank 0 (with
       ports A and B taking turns), each paired with the neighbouring column
       of another word, so that both words are corrected. Then two columns
       of one word on every ninth column (poisoned), single columns with the
       second column field set but not armed, and eight link columns
       (parity bit, next slot, byte count, end, sequence number and three at
       random), each stopping its context until ERROR_CLEAR. CORRECTED,
       UNCORRECTABLE and LINK_ERRORS are read after every group.
     -
   * - ``injection_sweep``
     - A context whose next flit goes into bank 5 takes 144 flits with
       INJECT armed, columns *c* + 1 and *c* for every even *c* up to 286,
       so that every data and check column is flipped once alone in its
       word. A context on bank 6 takes 288 such flits, columns (*c* + 4) mod
       288 and *c* for every *c* below 288, so that every column is the
       second of a double error in one word. Seven more flits follow each
       injected one, to come back to the bank, and a packet ends and the next
       starts inside each group of eight so that the context stays open.
       Every flit is checked at the drain port (corrected data, or poison),
       and CORRECTED, UNCORRECTABLE and INJECT after each bank.
     -
   * - ``meet_cases``
     - The ten cases of *Requests that meet* that no other run drives,
       listed in `Coverage of requests that meet`_. Each of its 30 directed
       checks has a name and prints it when it passes. Each case is counted
       from the ports when it occurs, and the run fails at its end if a case
       did not occur.
     -

Coverage of requests that meet
------------------------------

The table follows the cases of *Requests that meet* in *Interface of the
receive overflow buffer* and names the runs that drive each case. The runs
other than ``meet_cases`` were found by reading their sequences, and each was
confirmed by counting the case's events inside the design during the eleven
runs of commit 143bcdb in the simulator. ``meet_cases`` counts its own cases
from the ports and fails when one did not occur.

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - case
     - outcome
     - bench run
   * - both arrival ports name one queue in one transfer cycle
     - A first, B looked up against A's update
     - ``ordering``
   * - back-to-back flits of a new queue
     - the first opens, the next ones hit
     - ``ordering``
   * - both ports hit one context in one cycle
     - B parks behind A, or is an offset error
     - ``ordering``
   * - both ports open a context, one context free
     - A opens it, B is refused
     - ``meet_cases`` at 5b84752: A answered hit twice and B refuse twice, and
       with two free, A's context is number 14 and B's 15 (checks ``both_open``
       and ``lower_number``). Each named check of ``meet_cases`` was seen to
       fail once with ``+meet_invert=NAME``, which expects the opposite value,
       and so was the check that each case occurred.
   * - both ports open a packet, room for one reservation
     - A admitted, B refused
     - ``meet_cases`` at 5b84752, with ``max_packet_flits`` set 60 below the
       free slots read from STATUS (check ``one_reservation``)
   * - both ports write one bank with one credit left
     - A parks, B waits
     - ``bank_stress``, ``errors_and_waits``
   * - A's flit refused as the rest of a refused packet while it hits its
       context at the next park offset
     - B judged as if A parked
     - ``meet_cases`` at 5b84752 for admission and write credits. B's packet is
       refused with room for one reservation while A's flit takes none (check
       ``counted_refusal``). With both ports writing one bank in every cycle, B
       waits one cycle beside A's refused flit wherever it waits beside a
       parking flit and not beside a direct delivery, and where the bank has no
       credit, as long as beside a direct delivery (check ``counted_credit``).
       The model does not count A's flit, so the run holds A's reservation in
       the model for B's lookup.
   * - third refused packet on one port
     - the queue remembered first is forgotten
     - ``meet_cases`` at 5b84752, also alone as ``third_refusal``: the
       forgotten packet's next flit is counted as an offset error in a live
       context (on each port), is delivered directly, and with ``fault``
       opens a context whose two flits drain (checks ``forgotten_live``,
       ``forgotten_live_b``, ``forgotten_direct``, ``forgotten_opens``). The
       run drops the forgotten queue from the model, which fails a third
       refused packet as stimulus.
   * - resolve in cycle *c* and a park of its queue
     - flits sent in *c* or earlier count in the limit
     - ``ordering``, also met in ``resets`` and ``bank_stress``
   * - resolve in the cycle of a packet's ``end`` flit
     - the ``end`` flit counts, the context closes after it
     - ``ordering``
   * - resolve that meets its context in the closing cycle
     - no effect, not counted
     - ``meet_cases`` at 5b84752: a second resolve from 2 cycles before to 2
       after the last acceptance, STRAY_RESOLVES read after each (check
       ``closing_resolve``)
   * - resolve of a queue with no context
     - counted as stray, covered flits delivered directly
     - ``ordering``, ``refusals``, ``registers``
   * - resolve of a context stopped by a link error
     - no effect, not counted
     - ``meet_cases`` at 5b84752: STRAY_RESOLVES, CONTEXTS and STATUS
       unchanged, the queue's next flit refused (check ``stopped_resolve``)
   * - resolve while a covered faulting flit waits for a credit
     - the flit parks as not faulting
     - ``errors_and_waits``
   * - flit of a queue in its context's closing cycle
     - parks behind the others, a later one misses
     - ``ordering``
   * - park that raises the limit as the drain moves on from its context
     - the context joins the back of the order
     - ``latency`` checks the order for a later park. The same-cycle race is
       met in ``injection_sweep``, ``resets`` and ``bank_stress``, where
       only the order within each queue is checked.
   * - drain read of a flit still in the bank's write buffer
     - the buffered flit, same latency
     - ``errors_and_waits``, ``ordering``, ``injection_sweep`` (data checked,
       latency not)
   * - resolve while ``drn_ready`` is low
     - applied at once, outputs held
     - ``ordering``, ``resets``, ``refusals``
   * - contexts that become drainable in the same cycle
     - order free
     - nothing to check
   * - write to CONTROL while packets are open or contexts drain
     - new packets use the new value
     - ``resets``, ``refusals``
   * - write to ERROR_CLEAR while the final flit waits at the drain port
     - released, closes once the final flit is accepted
     - ``meet_cases`` at 5b84752, written with ``drn_ready`` low: STATUS shows
       no stopped context after the write, and the context closes once
       ``drn_ready`` rises (check ``clear_before_final``). The model applies
       the write when the final flit is accepted.
   * - write to ERROR_CLEAR during traffic
     - releases only the context shown in STATUS
     - ``meet_cases`` at 5b84752: with contexts 0 and 1 stopped, three writes
       during traffic release context 0, then 1, then nothing (check
       ``clear_in_traffic``). ``errors_and_waits`` releases a stopped
       context while it waits behind another in the drain order, and a new
       context with its number must drain behind the context that became
       drainable before it.
   * - write to INJECT as a flit takes an armed injection
     - the write stays, the flit gets the new columns
     - ``meet_cases`` at 5b84752: one flit sent 2 to 10 cycles into the write,
       which replaces one armed column by two. CORRECTED and INJECT show
       whether the flit was taken before the write, in its cycle or after it.
       The write's cycle in the core is not seen at the ports, so each of the
       three outcomes passes if they come in that order, and the one in the
       write's cycle must occur (checks ``inject_write`` and
       ``inject_write_order``).
   * - new context while closed contexts are being cleaned
     - free for a flit sent 10 cycles after the last acceptance, 9 more for
       each context ahead
     - ``refusals``, ``bank_sweep`` (reuse within 100 cycles accepted, the
       timing is not checked)
   * - two writes to one bank in one cycle
     - both taken
     - ``bank_stress``
   * - core reset alone in mid-traffic
     - everything parked lost, requests wait
     - ``resets``
   * - register reset alone in mid-traffic
     - ``reg_ack`` 0, parking and draining go on
     - ``resets``
   * - first access after the core reset
     - resolve at the fifth edge applied, first flit at the sixth edge,
       register request after 16 cycles
     - ``resets`` for the flit, answered exactly 5 cycles later, and the
       register read. ``meet_cases`` at 5b84752 for the resolve, which it
       drives itself: STRAY_RESOLVES reads 0 after a resolve at the fourth
       edge and 1 after one at the fifth (checks ``reset_resolve_early`` and
       ``reset_resolve``).
   * - first access after the register reset
     - served
     - ``resets``

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - figure
     - run
     - goal
     - measured
   * - ``park_rate``
     - ``workload``
     - 2.0
     - 2.000
   * - ``drain_rate``
     - ``workload``
     - 1.0
     - 1.000
   * - ``drain_latency_max``
     - ``latency``
     - at most 8
     - 6
   * - ``drain_latency_spread``
     - ``latency``
     - 0
     - 0
   * - ``cycles``
     - every run
     -
     - 7,555 in ``workload``

The drain latency of bank *k* is the cycle of the first ``drn_valid`` less the
resolve's cycle less 4, the cycles before the first read issues. Every bank
is measured. The park rate counts flits answered with ``hit`` whose transfer
lies in the window, and the drain rate flits accepted in the window.

The window measures the block, not the traffic: both ports park in every
cycle of it and released flits wait for the drain throughout, so the drain
rate is the drain's sustained rate. The resolver skips a queue whose context
has closed or could close before the resolve arrives: such a resolve would
send the queue's next faulting flits past the buffer unparked (the resolve's
rules 1 and 4 in the interface description), and the park rate would count
the traffic's gaps. In the simulator, seed 1, the window holds 2,000 parks,
1,000 drains and 1,000 resolves, with at least 168 released flits waiting, no
refusal and both ``ready`` high throughout; seeds 2 to 8 give the same counts.

The measurement fails when the drain is slower. In a copy of the RTL whose
drain sequencer issues no read in one cycle of eight (one line changed), the
window holds 875 drains and the sign-off's goal fails at 0.875 (the
``latency`` run fails as well). In a copy of
the bench whose resolves start at traffic cycle 200, no released flit waits
at the window's start and the simulator's run fails. Neither copy is in the
tree; the run record *Workload window* gives the runs.

Run times
---------

Measured in Verilator 5.046 at commit 68d9418, built with the command under
`Running the bench`_ and one thread a run. The seconds are the CPU time that
Verilator prints at the end of each run, taken while the machine ran other
jobs. ``third_refusal`` takes 886 cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - cycles
     - seconds
   * - ``workload``
     - 4,540
     - 0.66
   * - ``latency``
     - 1,209
     - 0.18
   * - ``ordering``
     - 2,934
     - 0.44
   * - ``bank_stress``
     - 3,091
     - 0.46
   * - ``errors_and_waits``
     - 5,424
     - 0.76
   * - ``refusals``
     - 6,619
     - 0.95
   * - ``wrap``
     - 5,424
     - 0.79
   * - ``resets``
     - 3,892
     - 0.59
   * - ``registers``
     - 3,997
     - 0.57
   * - ``bank_sweep``
     - 29,187
     - 4.32
   * - ``injection_sweep``
     - 18,851
     - 2.78
   * - ``meet_cases``
     - 8,706
     - 1.36
   * - all twelve
     - 93,874
     - 13.9

``errors_and_waits`` has since gained the drain sequences at its end. In the
sign-off's bench group at commit 5f389bd (Verilator 5.046, one thread a run)
it takes 28,636 cycles and 2.3 s of CPU time, of which the drain sequences
(``+test=drain_errors`` alone) take 23,743 cycles.

Readings of the specification
-----------------------------

Where the specification leaves a detail open, the bench takes the reading
below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - specification
     - reading in the bench
   * - "A resolve whose queue has no live context is counted in
       STRAY_RESOLVES and has no other effect, unless a flit covered by it is
       still parking"
     - with a covered flit still unanswered, the count may or may not rise
   * - "A flit whose offset differs from its context's next park offset is
       refused and counted"
     - only the flit that breaks the offset is counted; the rest of its
       packet is refused by the rest-of-packet rule, and the runs send the
       rest at the offsets that the context expects, so that both readings
       give the same count
   * - "Each port remembers two such queues"
     - the model remembers every refused packet and fails a third one on a
       port as a stimulus fault. Only ``meet_cases`` and ``third_refusal``
       send a third, and they drop the forgotten queue from the model
       themselves.
   * - "A single bit error in a word is corrected and counted"
     - an error in a check column counts as a corrected word
   * - INJECT fields
     - only bits 31, 30, 24 to 16 and 8 to 0 are compared; two link columns
       are injected only as a sequence bit with the parity bit
   * - STATUS fields
     - all 32 bits are compared at reset; afterwards bits 0, 7 to 4 and 27 to
       16, and bits 7 to 4 only while bit 0 is set
   * - "While ``rst_reg_n`` alone is asserted, ``reg_ack`` is 0"
     - checked from the fourth ``clk_reg`` edge after the pin falls, for the
       synchronizer
   * - context reuse "about 8 cycles later"
     - up to 100 cycles when many contexts close together
   * - ``test_mode`` "holds both reset synchronizers released"
     - a reset pin that toggles in test mode leaves its domain running, also
       when it is released just before ``test_mode`` falls

What is not covered
-------------------

Every case of *Requests that meet* is driven by a run. Where a run meets a
case without checking its whole outcome, the table in `Coverage of requests
that meet`_ says so.

The reference model does not know three rules of the specification, and in
three cases it cannot know the outcome. In these places the run sets the model's
state itself. This is a weakness, because the model is then only as right as
the run's patch, and an error in the design that the patch takes over, or
that the run's named checks do not look at, would pass.

* A third refused packet on a port forgets the queue remembered first.
  ``meet_cases`` and ``third_refusal`` delete that queue from the model at
  the third refusal.
* Port A's flit refused as the rest of a refused packet counts for port B's
  lookup as if it parked when it hits its context at the next park offset.
  For case 3 of *Requests that meet*, ``meet_cases`` holds A's reservation in
  the model's free-slot reading until A's flit is answered, and runs the
  write-credit part with the timing checks off.
* ERROR_CLEAR written while a stopped context's final flit waits at the
  drain port releases the context. The model takes ERROR_CLEAR only for a
  context whose final flit has been accepted. ``meet_cases`` (case 7)
  applies the write to the model once the final flit is accepted, and the
  link-stop sequence of ``errors_and_waits`` leaves its writes out of the
  model and releases both contexts there after their final flits drain.
* For INJECT written as an armed injection is taken (case 9), the write's
  cycle in the core is not seen at the ports. After each flit ``meet_cases``
  checks that the outcome is one of the three that the specification allows
  and then copies CORRECTED and INJECT from the design into the model.
* The cycle in which a link error stops a context is not seen at the ports.
  For a context whose damaged entry was released while its flits still
  park, the rounds at the end of ``errors_and_waits`` mark the context in
  the model, which then accepts parks up to the first refusal and refusals
  only after it.
* Which dropped flits were read before a stop is not seen either, so the
  model's bounds on the lost slots widen with each link error. After each
  drain sequence of ``errors_and_waits``, with no context live, the run
  takes the lost slots from STATUS.

The random traffic never sends one queue's flits on both ports at once: a
port's generator skips a queue that the other port has queued or is sending.
One queue on both ports in one cycle is driven only by the directed
sequences of ``ordering``, with at most 32 flits of the queue.

``WB_DEPTH`` is not varied, because the bench never overrides a parameter;
the write buffer's own overflow assertion lives in the bank. A packet longer
than its reservation is never sent. The scan ports are held at 0 and
``scan_out`` is not checked. Counters are not run to their 32-bit wrap.

A row lost from a bank's free map cannot be seen at the top's ports. The top
takes its rows from the next bank that has them, and admission holds back at
least 32 slots, so the buffer never needs its last row. Only the bank row
check sees it. That check is bound to the bank module, which means it looks
inside the design, and the sign-off's design check fails a bench that does
(``bench/inside``, seen on the release run of ``68d9418``). So it is not part
of the sign-off bench: ``make bank-rows`` runs all twelve bench runs with it,
in CI, and the sign-off's mutant checks never see it.
``refusals`` takes all 256 rows of bank 0 out of its map and ``bank_sweep``
more than 192, so a row dropped from the map shows as a wrong ``al_row_*``
once the search passes it.

Every injection column is flipped alone in banks 0 and 5 and as the second
column of a double error in bank 6. Bank 0 sees double errors on every ninth
column only, and the other banks see only the random columns of
``errors_and_waits`` and ``meet_cases``.

When the simulator starts every register from a random value
(``+verilator+rand+reset+2``), the top's assertion that at most one bank
returns in a cycle fires at 1 ns, before the first reset, because its disable
condition reads registers that are not reset yet. The runs start from zeros,
so this is a known miss of the assertion's guard, not of the design.

Mutants and code coverage
-------------------------

The sign-off's mutant check of the bank partition's bench catches 28 of 30
drawn mutants and 20 of 20 in control logic (release run of ``4f7e632``).
The two survivors are in the free map's clear mask: the push of odd row 229
also clearing row 231, and every odd push clearing row 135. A row lost so
cannot be seen at the top's ports, which are the only ports the sign-off
bench may watch. The bank row check catches both: with each mutation written
into a copy of ``rtl/ofb_bank_free_map.sv`` at commit ``4f7e632``,
``make bank-rows`` failed in ``refusals`` (``al_row_0 233, expected row 231,
the lowest free row of its parity``) and in ``workload`` (``al_row_0 137,
expected row 135``). With the check bound into the sign-off bench, the
sign-off's mutant check caught 30 of 30 (commit ``62e5f78``), before the
design check showed that a bench may not bind into the design.

In the sign-off's mutant check of the bench at commit 62e5f78, the top's
bench catches 28 of 30 and 20 of 20 in control logic, where one more was set
aside by the sign-off's rule for RAM pins. It caught 27 before the link-stop sequence of ``errors_and_waits``. The
two survivors and the mutant that the sequence catches are described below.

The sign-off's coverage check of the bench at commit 5b84752 reports 99.613%
of lines and 98.693% of branches for the top, and 100% of both for the bank.
The top's uncovered lines and branches are not analysed here.

Two of the top's drawn mutants survive every run, and no test at the ports
can tell them from the design.

* Loading the register front end's ``cross_addr`` only while a request is up,
  rather than only while none is, loads it at the ``clk_reg`` edge that
  raises ``cross_req`` and at the edges after, instead of at the edge before.
  The port holds ``reg_addr`` for the whole request, so both load the
  request's address, and the core captures it at least two ``clk_core``
  edges after ``cross_req`` rises, when both hold the same value. The mutant
  only loses timing margin, because the address then settles together with
  the request level instead of a ``clk_reg`` cycle ahead of it, and zero-delay
  simulation cannot show that.
* Bank 7's ``read_valid`` in the read path without its reset differs only in
  the cycle after the first edge of a bank reset, where it can repeat a read
  presented just before the reset. Every flop that it feeds is reset at the
  second edge, the free map ignores returned rows while in reset, and the
  write buffer's count is already 0 after the first edge, so ``retire`` and
  the SRAM enable do not change either. A bank reset always lasts at least
  two edges, because the core reset synchronizer releases two edges after
  ``rst_core_n`` rises and its output is resampled, so even a pulse on
  ``rst_core_n`` shorter than a cycle reaches the banks for two edges. Only a
  glitch on ``test_mode`` around a single ``clk_core`` edge while
  ``rst_core_n`` is low could give a one-edge bank reset, and the bench
  drives none. The bank row check (``make bank-rows``) holds the claim in
  every run: it fails a bank reset of fewer than two edges
  (``+bank_reset_edges=N`` sets the bound). At commit ``21ab355`` all twelve runs pass with the bound at 11
  edges, and ``resets`` with ``+bank_reset_edges=13`` fails at its first
  reset (``bank reset lasted 12 edges, fewer than 13``). The runs drive no
  core reset pulse shorter than a cycle, so the two-edge bound itself is
  reached by reading the synchronizer, not by a run.

A one-line change outside the sign-off's draw, in the context table, takes
the bank of port A's next tail slot from bits 9 to 8 of the slot number
instead of bits 10 to 8. It acts only when port B's flit follows port A's
into the same context in one cycle after the context's first eight flits,
and then writes B's flit into bank *k* - 4 when the tail row lies in bank
*k* of 4 to 7. The ``ordering`` sequence of 32 flits of one queue on both
ports (above) catches it. With the change written into a copy of
``rtl/ofb_context_table.sv`` and this bench, the simulator's ``ordering``
run fails (``drain port: drn_valid unknown``), and the sign-off's bench fails
``ordering`` alone (flit 13 of the queue seen where flit 30 was expected)
while its other eleven runs pass.

A third top mutant survived without the sequence below. It counts context
9's final flit as sent where the drain sequencer reports a stopped context's
final flit as done, so it closes context 9 as soon as ERROR_CLEAR releases it,
even before the final flit is issued. ERROR_CLEAR can release a context in
the third cycle after its stop at the earliest, and the final flit usually
issues within two cycles of the stop. It does not when a lower-numbered
context stops in the next cycle with no drain credit left. Both final flits
then wait for the credits that the dropped reads give back, the lower
context's goes first, and context 9's issues three cycles after its stop. An
ERROR_CLEAR that acts two cycles after the stop, while STATUS still shows
context 9, releases it before that. The last sequence of
``errors_and_waits`` builds this case. Context 0's flits hold all eight drain
credits at a held drain port, and contexts 9 and 1, each with one flit whose
link entry has a parity error, are resolved. Two acceptances, timed from the
``clk_reg`` edge that starts an ERROR_CLEAR write, let their reads go in
consecutive cycles. Three attempts one cycle apart make the write act before
both stops, between them (releasing context 9) and after both (releasing
context 1), and in each CONTEXTS must show both contexts live while their
final flits wait. The run fails if no attempt lands between the stops. The
mutant closes context 9 in the middle attempt and is caught there.
