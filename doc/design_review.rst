Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each worked concrete cases through it and reported
the faults that they could show. The plan was then changed. A second review
of the plan, also from the requirements and the plan alone, added the cases
R11 to R16, and a review of the link entry's sequence bases, from the
requirements, the plan and the interface's link errors, added R17 to R21. The table gives each failing case, its severity, the fix, and the
test or run that covers it. Bench runs are named as in *Verification*, model
checks as in *Model checking of the parking protocol*.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Flit *n* of a new queue opens a context; flit *n* + 1 is looked up a
       cycle later against the old table, misses, and is delivered ahead of
       *n* or opens a second context. A flit that hits a context in its
       closing cycle parks into freed slots.
     - serious
     - The lookup stage is one read-modify-write of the context table for
       both ports and the resolve, compared against the contexts and each
       other; lane slot fields follow a cycle later.
     - bench ``ordering`` (back-to-back new queue on one port and on both,
       park in the closing cycle); pipeline model
   * - R2
     - Both ports' next slots lie in one bank in one cycle; one write input a
       bank loses a flit, and stalling caps parking at 1.875 a cycle.
     - serious
     - Each bank takes one write from each port a cycle into its write
       buffer.
     - bench ``bank_stress`` (both ports on one bank, park rate measured)
   * - R3
     - With four lanes the link loop of five cycles limits one queue to 0.8
       flit a cycle.
     - serious
     - Eight lanes; a link entry names flit *i* + 8; the reservation is
       ``max_packet_flits`` + 8.
     - bench ``latency`` (single-queue drain rate through the far bank)
   * - R4
     - A full flag from the write buffer comes too late; two to five writes
       are already past the check and the buffer overflows.
     - serious
     - Per-bank write credits at the top, spent at the lookup decision and
       returned by a registered retire pulse.
     - bench ``bank_stress``; assertion in the bank that the buffer never
       overflows; pipeline model
   * - R5
     - A combinational ``arr_x_ready`` cannot meet the 410 ps budget.
     - serious
     - Registered ``arr_x_ready`` with a skid buffer a port; one response a
       flit, in transfer order.
     - bench ``bank_stress`` (wait in mid-burst on each port)
   * - R6
     - A resolve and the end flit's park in one cycle: the limit takes the old
       count and the last flit never drains.
     - serious
     - The limit takes the count after the same cycle's parks.
     - bench ``ordering`` (resolve in the end flit's cycle); pipeline model
   * - R7
     - A context closes at its last read issue while its flits wait behind a
       low ``drn_ready``; the next flit of the queue overtakes them.
     - serious
     - A flit counts as drained only when accepted; close needs every parked
       flit accepted and no flit of the queue in the lookup stage.
     - bench ``ordering`` (``drn_ready`` low across a close); message model
   * - R8
     - During a core reset the register front end answered by itself and
       dropped writes.
     - serious
     - Every register lives in the core domain; ``reg_ack`` stays low during
       a core reset.
     - bench ``resets``
   * - R9
     - An allocator that prefers the emptiest bank concentrates one queue in
       one bank, whose drain then starves parking.
     - serious
     - Lane *l* of context *n* takes slots from bank (*n* + *l*) mod 8, with
       fallback only when that bank has none.
     - bench ``workload``, whose second part starts with one bank empty
       and fails on any cycle with a port's ``ready`` low
   * - R10
     - The listed fields give about 9,800 flops at the top and 3,200 in a
       bank, against estimates of 17,000 and 20,000 cells.
     - minor
     - Estimates are corrected from the first synthesis, with ``WB_DEPTH``
       set first; nothing padded or cut.
     - first synthesis, ``runs/``
   * - R11
     - A resolve overtakes a faulting flit that waits for a write credit; the
       flit then parks with ``fault``, clears the resolved flag, and its queue
       never drains.
     - serious
     - A resolve covers every flit transferred in its cycle or earlier, also
       flits still waiting; such a flit parks as not faulting. The translation
       unit never sends a resolve ahead of a flit it covers.
     - bench ``errors_and_waits``; pipeline model
   * - R12
     - The write credit is spent before the bank of an own-slot flit is known;
       the fallback then writes to a bank whose credit was not spent.
     - serious
     - The lookup stage chooses the final bank, fallback included, before the
       credit is spent; cycle 3 chooses only the row.
     - pipeline model; bench ``refusals`` (near-full banks)
   * - R13
     - After 4,096 flits the 12-bit count wraps and the context treats the
       next flit as one of its first eight, breaking its lanes.
     - serious
     - A primed flag a context, set when its eighth flit parks and cleared
       only when the context opens.
     - bench ``wrap``; pipeline model
   * - R14
     - A link error drops the rest of a context silently; a later flit of the
       queue is delivered directly and the host sees a packet with a hole.
     - serious
     - A final flit with ``drn_poison`` and ``drn_end``; the context stays
       live and refuses its queue until that flit is accepted and software
       clears the error.
     - bench ``errors_and_waits`` (link error by injection)
   * - R15
     - An offset error in mid-packet leaves the packet open for ever, so the
       context never closes and its queue is refused until reset.
     - serious
     - The packet is cut: open flag cleared, reservation released, rest of
       the packet refused. The drain port sees the cut packet without
       ``end``.
     - bench ``refusals`` (offset error in mid-packet, then drain and close)
   * - R16
     - The asynchronous assertion of the core reset reaches synchronous-reset
       flops untimed, so ``done`` can be captured without ``hit``.
     - serious
     - Two more ``clk_core`` flops after the reset synchronizer drive every
       synchronous reset, so assertion is timed like release.
     - timing of the reset tree in sign-off; bench ``resets``
   * - R17
     - A core reset sets every sequence base back to 256 times the context
       number, and the link rows keep their entries, so the first opening of
       a context number after a reset writes the numbers of the first
       opening after the previous reset. A double next-slot flip that names
       such a row passes.
     - moderate
     - None in the RTL: clearing the link rows after a reset would take a
       sweep in every bank. The case is stated in *Interface of the receive
       overflow buffer*, Link errors.
     - not tested
   * - R18
     - Bases 256 apart separate two context numbers only while their flit
       indices differ by less than 256 times the difference of the numbers:
       flit 256 of context 0 carries the number of flit 0 of context 1.
     - moderate
     - None in the RTL. The interface states the exact rule and the effect
       on the owner of the row.
     - bench ``errors_and_waits`` (a live row of context 8 for the same
       index, inside the separation)
   * - R19
     - A context number reopened before its cleaning is done would see its
       base rise in mid-opening, and a healthy queue would stop with a link
       error.
     - minor
     - A context number is free only when neither live nor being cleaned,
       and the base rises in the cycle that ends the cleaning; the plan
       states it.
     - the context table's assertion that no context is live and being
       cleaned at once; every bench run that reuses context numbers under
       traffic (``workload``, ``wrap``) passes with the model's data checks
   * - R20
     - Next-slot flips in the last eight entries that the drain reads are
       never followed, so they cause no link error, where the interface said
       every damaged next slot did.
     - minor
     - The interface lists the case.
     - not tested
   * - R21
     - The plan gave the parity over 30 bits and did not say whether the
       check includes bit 31, so a single flip there could pass.
     - minor
     - The bank's check is the XOR of all 32 bits, as *Bank partition*
       states; the plan says so too.
     - not tested (INJECT has no column for bit 31)
