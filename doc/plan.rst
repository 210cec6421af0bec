Receive overflow buffer: plan
=============================

The receive overflow buffer of a dual-port 200 Gb/s network adapter holds the
flits of receive queues whose host page is not present. The adapter does not
negatively acknowledge such a packet on its lossless fabric; the receive
pipeline parks its flits here, keyed by queue and byte offset, and later flits
of a parked queue are parked too, so nothing overtakes. Once address
translation reports the fault resolved, the block drains the queue in order to
the host DMA engine. It stores 2,048 slots of one 256-bit flit (64 KB) in eight
bank partitions of 256 slots, around a top level that holds the arrival
stages, 16 parking contexts, the slot allocator and write network, the drain
sequencer, the return path and the register port. The kit is ASAP7.

The behaviour at the ports and registers is specified in *Interface of the
receive overflow buffer*.
This page gives the structure, the pipeline, the floorplan and the clocking,
and derives the main sizes.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - sign-off configuration
   * - bank partition
     - ``ofb_bank``
     - ``u_bank_0`` to ``u_bank_7``, one abstract, R0 or MY
     - ``signoff/ofb_bank.toml``
   * - top
     - ``ofb_top``
     - the top
     - ``signoff/ofb_top.toml``

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk_core``
     - 0.914 ns (1.09375 GHz)
     - everything but the register front end
   * - ``clk_reg``
     - 4.0 ns (250 MHz)
     - register front end, asynchronous to ``clk_core``

The core clock is 1.4 times the 781.25 MHz flit rate of a 200 Gb/s port at
256 bits, so that the drain can share the banks with both arrival streams.
Modes are ``func`` and ``shift``; in ``shift`` both clocks run at 10 ns with
``scan_en`` and ``test_mode`` at 1. Uncertainty is 30 ps for setup and 8 ps
for hold in every mode. Setup is signed off at SS (0.63 V, 100 C) and hold at
SS and FF, at each level and in flat timing with extracted parasitics.

SRAMs, clock gates and synchronizers sit behind the wrappers
``ofb_sram_256x128``, ``ofb_sram_256x32``, ``ofb_clock_gate``, ``ofb_sync`` and
``ofb_reset_sync``. The macros are the platform's ``fakeram_256x128``
(16.72 x 84 um) and ``fakeram7_256x32`` (8.36 x 42 um), one access a cycle,
pins on the left edge on M4. Their Liberty has one typical corner only, which
sign-off derates by 10%; every figure that rests on it is an estimate. The
kit's simulation model of these macros ORs each write into the array, so the
project uses its own models in ``sim/``.

Slots, contexts and lanes
-------------------------

A slot number is 11 bits: bank (3) and row (8). Each context holds a queue
ID, the next park offset, a count of parked flits, a count of drained flits,
a drain limit, the resolved, open-packet and primed flags, and eight lanes,
each with a head and a tail slot. Flit *i* of a context lives in lane
*i* mod 8, and its link entry names the slot of flit *i* + 8, so the drain
always knows the next eight slots.

Lane *l* of context *n* takes its slots from bank (*n* + *l*) mod 8, and only
when that bank has no free slot from the next bank that has one. Consecutive
flits of a queue land in different banks, and the drain of one queue reads
each bank once in eight cycles.

Slots are allocated ahead. The tail slot of a lane is already allocated when
the flit that fills it arrives, so parking flit *i* writes data, check bits
and link entry to one bank at one row in one access, and allocates only the
slot of flit *i* + 8. Until the context's eighth flit has parked (the primed
flag), a flit also allocates its own slot; its bank, fallback included, is
chosen in the lookup stage before its write credit is spent. The primed flag
clears only when the context opens, so a wrapped 12-bit count is never taken
for a first flit. When a context closes, the drain frees its unused tail
slots.

Link entry (32 bits): next slot (11), byte count 1 to 32 (6), end of packet
(1), sequence number (12), even parity over these 30 bits (1), and a 0. The
sequence number is the context's base plus the flit's index, modulo 4,096.
Each context number keeps its base: 256 times the number after a core reset,
raised by the opening's count of parked flits when the drain has cleaned the
closed context. The drain expects the base plus its own count of issued
reads, so an entry that an earlier opening of the number or another number
wrote fails the check unless the two sequence numbers meet modulo 4,096. A
context number is allocated again only once its cleaning is done, and the
base rises in the cycle that ends the cleaning, so the first park of the next
opening reads the raised base. The bank's check covers all 32 bits of the
entry, bit 31 included.

Free rows reach the top ahead of need. Each bank pushes up to two free rows a
cycle into an eight-deep prefetch queue for it at the top, and counts the
queue's free places from the rows that the top takes. The top counts slots
that no context owns; 32 of them are held back from admission because they
may be in transit between a bank's free map and its queue.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - cycle
     - park path (transfer in cycle *t*, cycle 0 = *t* + 1)
     - drain path
   * - 0
     - port register at the west edge, skid buffer behind it
     - issue register: request accepted
   * - 1
     - lookup stage register (the registered queue ID)
     - bank input register
   * - 2
     - registered hit and context next state; credit spent, banks chosen
     - SRAM read
   * - 3
     - row popped and link entry assembled in cycle 2; write command
       register of the port at the elbow, broadcast to the banks
     - SRAM output register, link parity; link entry out of the bank
   * - 4
     - bank input register, the bank's write valid decoded at the bank;
       response at the west edge
     - SEC-DED correction, bank output register; link back at the drain
   * - 5
     - write buffer; the write retires to the SRAMs in the first cycle
       without a read
     - return register at the top; the lane's next read can issue
   * - 6
     - registered retire pulse back at the top
     - drain output register: ``drn_valid``

The drain latency is 6 cycles against a limit of 8, the same for every bank.
The two spare cycles are for wire stages that the far bank may need; every
bank then gets them. Long paths are cut in the RTL, never by multicycle
exceptions on bank paths.

Main sizes
----------

**Link loop.** A lane's read issues in cycle 0, its link entry is back at the
drain in cycle 4, and the lane's next read can issue in cycle 5. The loop of
5 cycles is within the 8 lanes, so one queue drains at one flit a cycle. A
wire stage on the request or link path adds one cycle each; the loop stays
within the lanes up to 8 cycles.

**Write credits and** ``WB_DEPTH``. A credit is spent with the registered
decision (the edge that ends cycle 1), the write is at the bank's pins in
cycle 3, in its input register in cycle 4 and in the write buffer in cycle 5,
retires at the earliest in cycle 5, and the registered retire pulse is at the
top in cycle 6; the credit counter takes it at the end of that cycle and the
lookup can spend it again at the end of cycle 7: a loop of 6 cycles. A bank
that one port writes every cycle therefore needs 6 credits, and a bank retires
one write in every cycle without a read. The drain reads each bank once in
eight cycles, so with ``WB_DEPTH`` = 6 a burst into one bank waits about one
cycle in eight, and the lane rule spreads ordinary traffic over all eight banks
(a quarter of a write a bank a cycle). At 4 or 5, a burst that lands on a bank
being drained waits for every second or third credit. The accepted range is
4 to 6; 6 is chosen.

**Skid buffer.** ``arr_x_ready`` is registered at the west edge, and a wait is
known in the lookup stage, a cycle's wire away at the elbow. The skid buffer
holds the flits that are transferred before the lowered ready is seen.

**Output FIFO.** A read is issued only while the drain output has room for
every read in flight. A read issued in cycle 0 reaches the drain output
register in cycle 6 and its credit returns after the drain port accepts it,
so the output holds 8 flits (``OUTPUT_DEPTH``) to sustain one flit a cycle.

**Admission.** 2,048 slots less the 32 held back leave 2,016 for
reservations. At the reset value of ``max_packet_flits`` (128, a 4 KB packet)
a packet reserves 136 slots, so 14 packets can be open at once.

Floorplan
---------

The top is an L, with its northeast corner notched by the adapter's
host-interface block (a third of the width and half the height). The outline
is fixed at RTL freeze and never grows. Plain channels between partitions are
at most 12 um wide.

* Bank. A rectangle sized at 53% starting utilization (cells, taps and macros
  over the core) and fixed at the RTL freeze. Signal pins on the north edge on M5. ``u_data_0`` and ``u_check``
  stand on the west edge, mirrored (MY) so that their pins face east;
  ``u_data_1`` and ``u_link`` stand on the east edge (R0), pins facing west.
  The logic fills the middle column, write buffer and SEC-DED near the north
  edge. The bank routes M1 to M5 and has its power straps up to M5.
* Top. Five banks in the south row (``u_bank_0`` to ``u_bank_4``, west to
  east), pins up against a central logic channel that runs from the west edge
  to the east edge at the notch's south edge. Three banks (``u_bank_5`` to
  ``u_bank_7``) in the north row above the channel, pins up against a north
  channel. The elbow block, between the north row and the notch, holds the
  contexts, allocator, drain sequencer, return merge and drain output stage,
  next to the drain port on the notch's inner edges. The arrival port
  registers sit at the west end of the central channel.
* Buses. Both arrival flits are broadcast along the central channel and, over
  the east north-row bank on M7, along the north channel, so the 2-to-8 write
  crossbar is the broadcast plus a per-bank write valid. The write command is
  registered once a port, its data near the arrival column at the west end of
  the central channel and its row, link and bank near the elbow, and captured by
  each bank's own input registers next to its north edge. Returns are ORed along
  each channel towards the elbow, so about 1,200 wires rather than 4,500 reach
  it. Crossbar wires cross partitions on M6 and M7 only.
* Layers. The top routes M1 to M7; M8 and M9 carry power. The notch is blocked
  for placement and every layer.

The outline figures and their derivation from the first synthesis are in
*Top floorplan*, and the bank's port budgets in *Bank port budgets*.

Clocks, resets and scan
-----------------------

``clk_core`` enters at the south edge near the elbow and is distributed by a
balanced trunk to the eight bank clock pins and the top's clusters. Each bank
builds its own tree, with the SRAM clock pins on the register tree, and the top
balances against the insertion delay in the bank's timing view. Clock gates
(``ofb_clock_gate``, the kit's ICG with its test enable on ``scan_en``) gate
the write-buffer entries and the context lanes.

Both resets are asserted asynchronously at the pins and released through a
reset synchronizer in their own domain. In the core domain two more plain
flops follow the synchronizer and drive every synchronous reset, banks
included, so assertion is timed like release; the core reset takes effect
at the third ``clk_core`` edge after the pin falls. All other flops reset synchronously,
because no ASAP7 scan flop has an asynchronous reset. ``test_mode`` holds both
synchronizers released so that scan controls every flop.

Scan flops are mux-D, swapped in after the floorplan and stitched by location
after global placement. No chain mixes clock domains or is longer than 1,200
flops. Each bank has four chains on its own scan ports; the top has fifteen
``clk_core`` chains and one ``clk_reg`` chain, and passes the banks' chains
to its own ports.

Power
-----

The top grid is an M8 and M9 mesh fed from bumps on a regular pitch, with M6
and M7 straps between the crossbar buses down to the banks' M5 straps. The
2.5% static IR-drop limit is split 2.0% for the top and 0.5% inside the bank,
since the drops of the two levels add. Macro power is taken as 6 mW for each
256x128 and 2 mW for each 256x32 macro at full access rate, 16 mW a bank.
The M8 and M9 straps are 1.6 um wide at a 5.4 um pitch for each rail. M9 is
thin, and sign-off takes each bank's current at the middle of its M5 straps,
so at a 10.8 um pitch the drop at the bank midlines was 4.2%; at 5.4 um it is
1.09% (*Top sign-off, first whole run*).

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
     - measured by
   * - setup at SS, hold at SS and FF
     - each bank, the top, and flat timing with extracted parasitics
     - sign-off at each level; the flat-timing script
   * - SLVT share
     - at most 35% of cells, per level and overall
     - project script
   * - IR drop
     - top 2.0%, bank 0.5%
     - sign-off at each level
   * - drain latency
     - at most 8 cycles, equal for every bank
     - bench figures ``drain_latency_max`` and ``drain_latency_spread``
   * - throughput
     - two parks and one drain a cycle, sustained
     - bench figures ``park_rate`` and ``drain_rate``
   * - lookup
     - one cycle from the registered queue to the registered hit
     - assertion in the RTL, run by every bench run
   * - cells
     - first planned at about 20,000 a bank and 17,000 at the top; corrected
       from the first synthesis to 14,700 a bank (``WB_DEPTH`` = 6) and
       57,000 at the top
     - synthesis, recorded in *First synthesis and the planned sizes*

RTL freeze
----------

The RTL is frozen at commit ``6210d0d``, the last commit that changed
``rtl/``. The first full pass ran on it: both levels to GDS, the sign-off
command at each level, flat timing and the project's checks. Coverage meets
90% of lines and branches at both levels, and CI runs the coverage check on
every landing from the freeze on. After the freeze, an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

The first pass leaves the top's timing and IR drop open. The reports name the
causes that a later RTL change may answer: the full-adder chain of the
context table's reservation count (``admit_one``, -132.6 ps at route) and the
single write register of each port at the elbow, which drives all eight banks
across the die (-181.9 ps at sign-off into ``u_bank_4``). The outline is fixed
with the freeze: a die of 543.024 x 354.240 um with the notch described in
*Top floorplan*, and banks of 82.104 x 146.880 um.

These RTL changes followed the freeze. Each commit names the report line or
the failing test that asked for it, and the run records *Top timing closure*
and *Drain and reset repairs* hold the runs.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - the RTL
     - its test
   * - The context table reads the tail slot of the lane that the drain frees
       through a read of its own, apart from the lane that every context's
       park decision reads. Only closed contexts are cleaned, and the
       decisions read only live ones. An assertion checks that no context is
       live and being cleaned at once.
     - the bench, coverage and the mutant run
   * - The arrival stage's data selects load the read select every cycle. A
       write command reads them only in the cycle after a flit left the
       lookup stage, when both agree.
     - the bench, coverage and the mutant run
   * - The bank holds each read's row for five cycles and frees it only on
       ``fr_read``, which the top raises when the row's own link entry passed
       the parity and sequence checks.
     - ``errors_and_waits``: double next-slot flips by INJECT followed by
       traffic on other queues
   * - A link entry's sequence number is the context number's base plus the
       flit's index; the bases start 256 apart after a core reset and run on
       across the openings of each context number (see *Slots, contexts and
       lanes* above).
     - ``errors_and_waits``: a damaged next slot that names an earlier
       opening's row of the same flit index, and one that names a live row of
       context 8
   * - The drain order is an age matrix over the queued contexts, and a
       context leaves it when it is popped or when it closes.
     - ``errors_and_waits``: ERROR_CLEAR while the stopped context waits
       behind another, then a new queue in its number
   * - The reset synchronizer ends in a clocked resample flop, in both
       domains, so assertion reaches synchronous resets only through clocked
       flops.
     - ``make reset-paths`` on the top's netlist

The outline stays as frozen, and from the freeze on the configuration names
it (see *Top floorplan*).

