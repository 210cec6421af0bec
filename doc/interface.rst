Interface of the receive overflow buffer
=========================================

The receive overflow buffer (``ofb_top``) parks the flits of receive queues
whose host page is not present, and returns them in order to the DMA write
engine once address translation reports the fault resolved. This page
describes everything that can be seen at its ports and registers. The
design behind it is described in *Receive overflow buffer: plan*.

Cycles are counted in ``clk_core`` cycles. A transfer on a valid/ready port
happens in a cycle in which both are high at the rising edge that ends the
cycle. "Cycle *t* + *n*" is the *n*-th cycle after the transfer cycle *t*.

Ports
-----

Every port except the register port, ``clk_reg`` and ``rst_reg_n`` belongs to
``clk_core``. A row that names an ``arr_a_`` and an ``arr_b_`` port describes
both arrival ports, which are alike.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 62

   * - port
     - dir
     - width
     - function
   * - ``clk_core``
     - in
     - 1
     - core clock, 1.09375 GHz (914 ps)
   * - ``clk_reg``
     - in
     - 1
     - register port clock, 250 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, asynchronous (see `Resets`_)
   * - ``rst_reg_n``
     - in
     - 1
     - register front-end reset, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - holds both reset synchronizers released, so that scan controls every
       flop
   * - ``scan_in[47:0]``
     - in
     - 48
     - scan chain inputs (see `Scan`_)
   * - ``scan_out[47:0]``
     - out
     - 48
     - scan chain outputs; bits 47 to 32 are 0 in the RTL, because those
       chains are stitched in the layout
   * - ``arr_a_valid``, ``arr_b_valid``
     - in
     - 1
     - a flit is offered
   * - ``arr_a_ready``, ``arr_b_ready``
     - out
     - 1
     - registered, the block takes the flit
   * - ``arr_a_fault``, ``arr_b_fault``
     - in
     - 1
     - the flit's host page is not present
   * - ``arr_a_data``, ``arr_b_data``
     - in
     - 256
     - flit data, byte *k* is ``data[8k+7:8k]``
   * - ``arr_a_queue``, ``arr_b_queue``
     - in
     - 16
     - receive queue
   * - ``arr_a_offset``, ``arr_b_offset``
     - in
     - 25
     - byte position of the flit in the queue's receive stream
   * - ``arr_a_bytes``, ``arr_b_bytes``
     - in
     - 6
     - valid bytes, 1 to 32
   * - ``arr_a_end``, ``arr_b_end``
     - in
     - 1
     - last flit of a packet
   * - ``arr_a_done``, ``arr_b_done``
     - out
     - 1
     - registered, one-cycle response to one earlier transfer, in transfer
       order
   * - ``arr_a_hit``, ``arr_b_hit``
     - out
     - 1
     - registered, with ``done``: the flit was parked
   * - ``arr_a_refuse``, ``arr_b_refuse``
     - out
     - 1
     - registered, with ``done``: the flit had to be parked and was not
   * - ``drn_valid``
     - out
     - 1
     - registered, a flit is offered to the DMA write engine
   * - ``drn_ready``
     - in
     - 1
     - the DMA write engine takes the flit
   * - ``drn_data``
     - out
     - 256
     - flit data, corrected, 0 in the final flit of a link error
   * - ``drn_queue``
     - out
     - 16
     - receive queue of the flit
   * - ``drn_offset``
     - out
     - 25
     - byte position of the flit in the queue's receive stream
   * - ``drn_bytes``
     - out
     - 6
     - valid bytes, 1 to 32, or 0 in the final flit of a link error
   * - ``drn_end``
     - out
     - 1
     - last flit of a packet
   * - ``drn_poison``
     - out
     - 1
     - the data is not usable (see `Data errors`_ and `Link errors`_)
   * - ``res_valid``
     - in
     - 1
     - fault resolve from address translation, at most one a cycle, never
       stalled
   * - ``res_queue``
     - in
     - 16
     - queue whose faults are resolved
   * - ``reg_req``
     - in
     - 1
     - register request, held until ``reg_ack``
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - byte address, bits 1 and 0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - registered, high for one ``clk_reg`` cycle when the access is done
   * - ``reg_rdata``
     - out
     - 32
     - registered, read data in the cycle of ``reg_ack``, 0 for a write

Every ``drn_*`` output is held while ``drn_valid`` is high and ``drn_ready``
is low.

Port budgets (from the clock's mean arrival at the port registers, minimum
delay 0): ``arr_*`` 410 ps in and out, ``drn_*`` 370 ps in and out,
``res_*`` 500 ps in, ``reg_*`` 1.6 ns in and out of ``clk_reg``, ``scan_*``
4 ns in shift mode. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded
with 10 fF.

Parking
-------

A context is the parking state of one queue. There are 16 contexts. A flit
is looked up against the live contexts by its queue:

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - flit
     - response
     - effect
   * - queue hits a live context, offset equal to the context's next park
       offset, admission passes
     - ``hit``
     - parked in the context
   * - queue misses, ``fault`` set, a context is free, admission passes
     - ``hit``
     - opens the lowest-numbered free context and is parked there
   * - queue misses, ``fault`` clear
     - neither
     - the receive pipeline delivers the flit itself
   * - queue hits, offset differs from the next park offset
     - ``refuse``
     - counted in OFFSET_ERRORS (see `Offset errors`_), but not when the flit
       is refused as the rest of a refused packet or for a stopped context
   * - admission fails (slots or contexts)
     - ``refuse``
     - the rest of the packet on that port is refused too
   * - queue hits a context stopped by a link error
     - ``refuse``
     - see `Link errors`_

Every flit gets exactly one response (``done`` high for one cycle, with
``hit``, ``refuse`` or neither), in transfer order on each port. ``hit`` and
``refuse`` are never high together and are low when ``done`` is low. A flit
transferred in cycle *t* gets its response in cycle *t* + 5 when it does not
wait. A flit waits in the lookup stage only for a write credit, a free row or
the other port's waiting flit (see `Waiting`_), and its response and those
behind it are then delayed by the cycles waited. Neither ``hit`` nor
``refuse`` means that the receive pipeline delivers the flit itself, and
``refuse`` tells it to negatively acknowledge the packet.

A parked flit's queue and offset are its context's. The context's next park
offset starts at the opening flit's offset and advances by ``bytes`` with
each parked flit, modulo 2\ :sup:`25`.

**Both ports on one queue.** Flits of both ports that name one queue in the
same lookup cycle are handled as if port A's flit came first, and B's lookup
sees A's update. When the queue has no context and A's flit carries
``fault``, A opens the context and B's flit is parked behind it if its offset
is A's offset plus A's ``bytes``; otherwise B's flit is an offset error. When
A's flit has no ``fault`` and B's has, A's flit is delivered directly and B's
opens the context. A flit is always looked up against every earlier flit's
update, on both ports, so flits of one queue are never parked out of order
and never open two contexts.

**Admission.** A park that opens a packet (the first parked flit of a packet,
that is, a park into a context whose packet is not open) takes a reservation
of ``max_packet_flits`` + 8 slots. It passes when the slots that are neither
owned by a context nor reserved are at least ``max_packet_flits`` + 8 + 32
(32 slots are held back for rows in transit to the allocator) and, when it
opens a context, a context is free. The reservation is used up by the packet's
slot allocations and the rest is released when the packet's ``end`` flit
parks. The released slots count for admission two cycles later. A parked
flit never fails for lack of slots in mid-packet. A packet that would need
more than its reservation is refused from that flit on, and is cut as after an
offset error (see `Offset errors`_), without a count (set
``max_packet_flits`` to at least the fabric's longest packet). A write to
CONTROL applies to every packet whose first flit is transferred after the
write's ``reg_ack``. Packets already open keep the reservation they took.

**Refused packets.** After any refusal of a flit without ``end``, every
further flit of that queue on that port is refused up to and including the
next flit with ``end``. Each port remembers two such queues. A third refusal
of a flit without ``end`` on the same port replaces the one remembered first,
and the rest of the forgotten packet is then looked up like any other flit. In a
live context it is refused as an offset error, but with no context it is
delivered directly, or opens a context in mid-packet when it carries
``fault``. The receive pipeline must therefore never leave more than two
refused packets open on one port.

**Shared resources.** When both ports' flits need one shared resource in the
same cycle, port A's flit is served first and port B's flit is taken only if
the resource also serves it:

* Contexts. When both flits open a context for different queues, A takes the
  lowest-numbered free context and B the next one. With one free context, B's
  flit is refused.
* Admission room. When both flits open a packet, B's needs room for both
  reservations, otherwise it is refused.
* Write credits. B's flit needs two credits in its bank when A's flit parks in
  the same cycle, otherwise it waits one cycle or more.

For this decision A's flit counts as parking whenever it could park. A flit
refused as the rest of a refused packet counts only when it hits its context
at the next park offset.

**Reuse of a closed context.** A closed context is free again once its unused
tail slots are freed. When the close follows the last acceptance (see
`Drain`_) and nothing waits, a flit transferred 10 or more cycles after that
acceptance can open it. Closed contexts are cleaned one at a time, lowest
number first, so each context closed ahead of it adds 9 cycles. A flit that
would open a context while none is free is refused.

Waiting
-------

A parked flit's write takes one credit of its bank. Each bank has ``WB_DEPTH``
credits (6), returned as the bank's write buffer retires writes to the SRAMs.
A flit whose bank has no credit waits in the lookup stage. The two ports
move in step: a wait on either port holds both ports' lookup stages, so that
the flits of one transfer cycle are decided together and port A's later flits
never pass port B's waiting flit of the same queue. The flits behind wait in
the arrival stage, and the ready outputs fall, registered, early enough that
no flit already transferred is lost. A flit also waits in the rare case that
no bank has a free row ready for it while free slots are in transit. Port B's
flit also waits when its bank has exactly one credit left and port A's flit
parks in the same cycle (see `Parking`_). While nothing waits,
``arr_a_ready`` and ``arr_b_ready`` are high except in reset.

Parking sustains one flit per port per cycle while the two ports' writes
spread over the banks, also while the drain port is busy. A bank retires at
most one write a cycle, and none in a cycle in which it is read, so writes
that bunch on one bank wait once its ``WB_DEPTH`` credits are spent. Both
ports writing one bank cycle after cycle park little more than one flit a
cycle between them.

Resolve
-------

``res_valid`` with ``res_queue`` in cycle *c* resolves every fault of that
queue up to and including the flits transferred on either port in cycle *c*.
The translation unit sends it only once no fault of the queue is outstanding
among those flits. The block applies it as follows:

1. A flit of the queue transferred in cycle *c* or earlier that has not parked
   yet parks as if its ``fault`` were clear. A flit that then misses is
   answered with neither ``hit`` nor ``refuse``: nothing of its queue is
   parked ahead of it.
2. The context of the queue becomes resolved, and its drain limit becomes its
   count of parked flits, including every flit of the queue transferred in
   cycle *c* or earlier.
3. A flit parked into a resolved context raises the drain limit by one,
   unless it carries ``fault``; that flit clears the resolved flag, and it and
   all later flits of the queue wait for the next resolve.
4. A resolve whose queue has no live context is counted in STRAY_RESOLVES and
   has no other effect, unless a flit covered by it is still parking, in which
   case rule 1 applies.
5. A resolve of a context stopped by a link error has no effect and is not
   counted.

The resolve acts on the lookup stage in cycle *c* + 2. Without waits, a
faulting flit transferred in cycle *c* − 2 or earlier is looked up before
that. If its queue has no context, such a flit opens one, which the resolve
then resolves. A faulting flit transferred in *c* − 1 or *c* is delivered
directly instead, and the resolve is then counted as stray. A resolve that
meets its context in the context's closing cycle has no effect and is not
counted (see `Drain`_). Resolves of different queues can come in consecutive
cycles, and none is ever lost or delayed by a waiting flit.

Drain
-----

A context is drainable while it is resolved, or has a drain limit above its
count of issued reads. The drain serves drainable contexts one at a time, in
the order in which they became drainable, and moves on when the current
context has issued reads up to its drain limit. A context that later gets a
higher limit joins the back of the order again, also when the limit rises in
the cycle in which the drain moves on from it. Contexts that become drainable
in the same cycle are served in any order among themselves. Flits of one
context leave in park order. Each drained flit carries its context's queue,
its offset (the context's next drain offset, starting at the opening flit's
offset and advancing by ``bytes`` modulo 2\ :sup:`25`), ``bytes``, ``end`` and
``drn_poison``.

The drain issues at most one read a cycle. For a resolve in cycle *c* of a
context whose parked flits have all been written, with the drain idle and its
output empty, the first read issues in cycle *c* + 4 and its flit is valid at
the drain port in cycle *c* + 10. The drain latency, from the read's issue to
``drn_valid``, is 6 cycles for every bank, and a read of a flit whose write
is still in the bank's write buffer takes the same time. A single context
drains at one flit a cycle while ``drn_ready`` is high.

At most 8 flits are read ahead of the drain port. While ``drn_ready`` is low
the drain fills these 8 places and then pauses, and resolves and parking go
on as usual. A resolve that comes while the places are taken is applied at
once, and its context's flits follow in order once ``drn_ready`` rises, so
the *c* + 10 timing above holds only with the output empty.

A flit counts as drained when the drain port accepts it. A context closes when
it is resolved, has no open packet and every parked flit has been accepted at
the drain port, and no flit of its queue is in the lookup stage. The next flit
of its queue then misses, and the context's unused slots are freed. When the
last acceptance is what completes these conditions and nothing waits, a flit
of the queue transferred in or before the cycle of that acceptance is parked
behind the others, and one transferred a cycle later or after misses. A
resolve of the queue sent in or before that cycle meets the live context, and
one sent a cycle later or after is stray.

Data errors
-----------

Each 64-bit word of a flit is protected by a (72,64) Hsiao code. A single bit
error in a word is corrected and counted in CORRECTED (one count a word). A
double error in any word of a flit is counted once in UNCORRECTABLE and the
flit leaves with ``drn_poison`` set, and its data is then undefined. Both
counters count at the read, so a flit that is read and then dropped after a
link error (see below) is counted too.

Link errors
-----------

Each parked flit has a link entry with even parity and a 12-bit sequence
number. The sequence numbers of a context number run on across its openings.
Flit *i* of an opening takes the context number's base plus *i*, modulo
4,096. After a core reset the base of context *n* is 256 x *n*, and a new
opening of the context number starts at the number after the last flit that
the opening before it parked.
When a read finds a parity error or a sequence number other than the
expected one, the drain of that context stops: no flit of it at or after the
damaged entry leaves, and one final flit is sent for the queue with
``drn_poison`` and ``drn_end`` set, ``drn_bytes`` 0, data 0 and the offset the
next flit would have had. The final flit is sent when the stop is found, and
can leave among the flits of the context that the drain serves next.
LINK_ERRORS counts the event. Until the final flit is accepted and you write 1
to ERROR_CLEAR bit 0, the context stays live, every flit of its queue is
refused and a resolve of it has no effect. The two can come in either order,
and the context closes once both have happened.

STATUS shows the lowest-numbered context that is stopped and not yet
released, and a write to ERROR_CLEAR releases the context that STATUS shows
when the write is performed. A context that stops between your STATUS read
and the write is released instead if its number is lower, so read STATUS
again after the write. A write with no context shown has no effect. Other
contexts, parking and draining are never affected by a link error that the
drain finds.

The slot read at the damaged entry and the slots of the dropped flits that
were not read before the stop stay lost until the core is reset. Dropped
flits that were already read behind the damaged entry return their slots.

The parity check covers all 32 bits of a link entry and finds an odd number
of flipped bits. These even numbers of flipped bits pass unseen:

* Flips that stay within the byte count, the end flag, the parity bit and
  bit 31. The flit leaves with the byte count and end flag that the entry
  then holds.
* Flips in the next slot of one of the last eight entries that a context's
  drain reads. The drain never follows those next slots, and the tail slots
  that they name are freed from the context's own state.
* Flips in any other next slot, with or without flips among the bits above,
  when the row that the damaged next slot names holds an entry with good
  parity and the sequence number that the read there expects. Flit *i* of
  context *n* expects its base plus *i*, modulo 4,096, and every entry holds
  the number that its writer gave it. Such an entry can be one that the same
  context number wrote a multiple of 4,096 numbers away (an earlier opening,
  or an opening that parked more than 4,096 flits). It can be one of another
  context number: after a core reset, flit *i* of context *n* and flit *j* of
  context *m* carry the same number when *i* - *j* = 256 x (*m* - *n*)
  modulo 4,096 (flit 256 of context 0 and flit 0 of context 1, say), and
  later bases depend on the traffic. It can be one written before the last
  core reset, since the reset sets every base back to 256 times the context
  number and the rows keep their entries. And it can be a row never written
  since power-up, or one whose own entry has flipped sequence bits that give
  the expected number. The read then takes that row's flit as the context's,
  frees the row and follows its next slot. A context that owned the row
  later reads a row that was freed under it, and stops with a link error if
  the row has been written since, or frees it a second time.

Every other row that a damaged next slot names gives a parity or sequence
error, and its read frees nothing. Flips that include a bit of the sequence
number give a sequence error at the flit whose entry holds them.

Offset errors
-------------

A flit whose offset differs from its context's next park offset is refused
and counted. When that context's packet is open (some of its flits are already
parked), the packet is cut: its open flag is cleared, its reservation released,
and the rest of the packet on that port is refused up to and including its
``end`` flit. The parked part of a cut packet reaches the drain port with no
flit marked ``end``; the DMA engine sees the next packet of the queue start at
a lower or equal offset. The context can then drain and close normally.

Register port
-------------

A request is presented by holding ``reg_req`` high, with ``reg_write``,
``reg_addr`` and ``reg_wdata`` stable, until ``reg_ack`` is high for one
``clk_reg`` cycle. ``reg_rdata`` is valid in that cycle and is 0 for a write.
``reg_req`` high in the cycle after ``reg_ack`` is a new request. Every
register lives in the core domain, so an access completes in about 8
``clk_reg`` cycles plus 4 ``clk_core`` cycles. Addresses are byte addresses of
32-bit registers, and ``reg_addr[1:0]`` is ignored. An address not listed reads 0
and ignores writes, and is acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - CONTROL
     - RW
     - 0x0000_0080
     - [10:0] ``max_packet_flits``; other bits read 0
   * - 0x0004
     - STATUS
     - RO
     - 0x0800_0000
     - [0] a context is stopped by a link error and not yet released;
       [7:4] the lowest-numbered such context, 0 when bit 0 is clear;
       [27:16] slots neither owned nor reserved (2048 after reset), exact when
       the block is idle and a few cycles late in traffic (see below)
   * - 0x0008
     - ERROR_CLEAR
     - WO
     - 
     - write 1 to bit 0 to release the context that STATUS shows; reads 0
   * - 0x000C
     - CONTEXTS
     - RO
     - 0
     - [15:0] live contexts; [31:16] resolved contexts
   * - 0x0010
     - PARKS
     - RO
     - 0
     - flits answered with ``hit``
   * - 0x0014
     - REFUSALS
     - RO
     - 0
     - flits answered with ``refuse``
   * - 0x0018
     - DRAINS
     - RO
     - 0
     - flits accepted at the drain port, final flits of link errors included
   * - 0x001C
     - STRAY_RESOLVES
     - RO
     - 0
     - resolves that met no live context
   * - 0x0020
     - OFFSET_ERRORS
     - RO
     - 0
     - flits refused for their offset, not counted when the flit is refused as
       the rest of a refused packet or for a stopped context
   * - 0x0024
     - CORRECTED
     - RO
     - 0
     - 64-bit words corrected, counted at the read
   * - 0x0028
     - UNCORRECTABLE
     - RO
     - 0
     - flits read with a double error, counted at the read
   * - 0x002C
     - LINK_ERRORS
     - RO
     - 0
     - contexts stopped by a link error
   * - 0x0030
     - INJECT
     - RW
     - 0
     - [8:0] first column; [24:16] second column; [30] flip both; [31] armed;
       other bits read 0

Counters are 32 bits wide, wrap, and are cleared only by the core reset.

STATUS [27:16] follows the traffic a few cycles late. A reservation counts
from one cycle before the response of the flit that takes it, and a release
from the response of the flit that ends or cuts the packet. The slots of a
parked flit leave its reservation with the response but count as owned only
3 cycles later, so the field can read up to 12 slots high while flits park.
The slot of a drained flit counts as free 11 cycles after the flit's read, and
the unused tail slots of a closed context 6 cycles after they are freed, so
the field reads low by those slots while contexts drain or close. Rows in
transit to the allocator are missed for one cycle.

Error injection. While INJECT bit 31 is set, the next flit that parks (port A
first in a cycle) is stored with the chosen column flipped, and with both when
bit 30 is set; bit 31 then clears. Columns 0 to 255 are the data columns
(column *c* holds bit *c*/4 of word *c* mod 4, word *w* being data bits
64\ *w* + 63 to 64\ *w*), 256 to 287 the check columns (column 256 + *c* holds
check bit *c*/4 of word *c* mod 4), and 288 to 319 the bits of the link entry
(288 + *b* is bit *b*: next slot [10:0], byte count [16:11], end [17], sequence
number [29:18], parity [30]). Two adjacent data columns belong to different
words, so flipping both gives two corrected words. Write INJECT only while
bit 31 is clear or no flit parks. A write that is performed in the cycle in
which a flit takes an armed injection stays as written, arm bit included, and
that flit is stored with the newly written columns.

Resets
------

``rst_core_n`` and ``rst_reg_n`` each reset one domain. Both are synchronized
in their own domain, and in each a clocked flop resamples the synchronizer's
output, so that assertion is timed like release. In the core domain one more
flop distributes the reset: the core reset takes effect at the
third ``clk_core`` edge after ``rst_core_n`` falls, and after it rises the
fifth edge is the first normal one.

While the core reset is in effect, ``arr_a_ready``, ``arr_b_ready``,
``arr_a_done``, ``arr_b_done`` and ``drn_valid`` are 0, resolves are ignored,
and ``reg_ack`` stays low. Everything parked is lost, with its contexts and
counters. A flit transferred up to and including the third edge and not yet
answered gets no response, and the receive pipeline treats it as refused. A
register request waits and is served after the core reset, on the reset
register state. An access that the core had completed just before its reset
took effect can still be acknowledged, with its data, in the first three
``clk_reg`` cycles of the reset. An access whose acknowledge was lost is
performed again after the release.

After the core reset the block starts from the reset state, which has no
context, 2,048 free slots and the reset register values:

* A resolve present at the fifth edge, the first normal one, is applied (with
  no context, it is counted as stray). Resolves at earlier edges are ignored.
* ``arr_a_ready`` and ``arr_b_ready`` rise after the fifth edge, so the first
  flit can be transferred at the sixth edge. It is answered 5 cycles later
  like any other flit.
* The core side takes no register request in the 16 cycles after the fifth
  edge, so a request presented during or right after the reset is served
  after them.

While ``rst_reg_n`` alone is asserted, ``reg_ack`` is 0 from the second
``clk_reg`` edge after ``rst_reg_n`` falls, and parking and draining go on. An
access whose request had reached the core domain is completed there (a write
takes effect) but is not acknowledged. After the
release the front end starts the next request only once the core side has
returned to idle, so both sides of the handshake restart cleanly. The first
request presented in the first ``clk_reg`` cycle after the release is served.

Scan
----

Scan flops are mux-D. ``scan_in[31:0]`` and ``scan_out[31:0]`` are the
banks' chains, four a bank (bank *k*, chain *j* is bit 4\ *k* + *j*);
``scan_in[46:32]`` and ``scan_out[46:32]`` are the top's ``clk_core`` chains,
and bit 47 its ``clk_reg`` chain. No chain mixes clock domains. In shift mode
both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` at 1.


Requests that meet
------------------

The table gives the outcome wherever two requests meet on one queue, context,
slot, bank or register, and says where the order is free. Cycle numbers
assume that nothing waits, and the sections above give the rules in full.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - both arrival ports name one queue in one transfer cycle
     - A's flit is decided first and B's is looked up against A's update. The
       queue never gets two contexts and its flits park in order.
   * - back-to-back flits of a new queue, on one port or both
     - the first opens the context and the next ones hit it, in order.
   * - both ports hit one context in one cycle
     - A parks at the next park offset, and B parks behind A when its offset
       follows A's flit, or else is refused as an offset error. When A's flit
       ends a packet, B's can open the next packet in the same context.
   * - both ports open a context in one cycle, one context free
     - A's flit opens it and B's flit is refused with the rest of its packet.
       With two free, A takes the lower number.
   * - both ports open a packet in one cycle, room for one reservation
     - A's flit is admitted and B's is refused with the rest of its packet.
   * - both ports write one bank that has one credit left
     - A's flit parks and B's waits, holding both ports, until a credit
       returns.
   * - A's flit refused as the rest of a refused packet, while it hits its
       context at the next park offset
     - B's flit is still judged as if A's parked, for admission and credits.
   * - third refused packet on one port
     - the queue remembered first is forgotten. A later flit of that packet is
       an offset error in a live context, and with no context it is delivered
       directly or, with ``fault``, opens a context in mid-packet.
   * - resolve in cycle *c* and a park of its queue
     - flits transferred in *c* or earlier park without their fault and count
       in the drain limit. A faulting flit transferred in *c* + 1 or later
       leaves the context waiting for the next resolve.
   * - resolve in the cycle of a packet's ``end`` flit
     - the ``end`` flit counts in the drain limit, and the context drains and
       closes after it is accepted. An ``end`` flit transferred a cycle later
       with ``fault`` waits for the next resolve.
   * - resolve that meets its context in the closing cycle
     - no effect and not counted. A resolve sent in or before the cycle of the
       last acceptance meets the live context, and one sent later is stray.
   * - resolve of a queue with no context
     - counted in STRAY_RESOLVES. Covered flits still to be looked up are
       delivered directly. A faulting flit transferred in *c* − 2 or earlier
       opens a context first, and the resolve resolves it.
   * - resolve of a context stopped by a link error
     - no effect and not counted.
   * - resolve while a covered faulting flit waits for a credit
     - the flit parks as not faulting and is drained.
   * - flit of a queue in its context's closing cycle
     - the context stays live and the flit parks and drains after the others.
       A flit transferred in or before the cycle of the last acceptance parks,
       and one transferred later misses.
   * - park that raises the drain limit in the cycle in which the drain moves
       on from its context
     - the context joins the back of the drain order.
   * - drain read of a flit whose write is still buffered in the bank
     - the buffered flit is returned at the same latency.
   * - resolve while ``drn_ready`` is low
     - applied at once. The drain reads up to 8 flits ahead and pauses, the
       ``drn_*`` outputs hold, and parking goes on.
   * - contexts that become drainable in the same cycle
     - the order among them is free.
   * - write to CONTROL while packets are open or contexts drain
     - packets whose first flit is transferred after ``reg_ack`` use the new
       value. Open packets keep their reservation and the drain is not
       affected.
   * - write to ERROR_CLEAR while the stopped context's final flit waits at
       the drain port
     - the context is released and closes once the final flit is accepted.
       Either order gives the same result.
   * - write to ERROR_CLEAR during traffic
     - releases only the context that STATUS shows when the write is
       performed. Other contexts, parking and draining are not affected, and
       with no context shown the write has no effect.
   * - write to INJECT in the cycle in which a flit takes an armed injection
     - the write stays, arm bit included, and the flit is stored with the new
       columns.
   * - new context while closed contexts are being cleaned
     - a flit transferred 10 or more cycles after the last acceptance can open
       the context, plus 9 cycles for each context closed ahead of it. With
       none free, the flit is refused.
   * - two writes to one bank in one cycle
     - both are taken, one write input for each port.
   * - core reset alone in mid-traffic
     - parked flits, contexts and counters are lost. Unanswered flits get no
       response, resolves are ignored, and register requests wait.
   * - register reset alone in mid-traffic
     - ``reg_ack`` stays 0 and parking and draining go on. An access that
       reached the core is performed but not acknowledged.
   * - first access after the core reset
     - a resolve at the fifth edge is applied, the first flit transfers at the
       sixth edge and is answered normally, and a register request is served
       after the core side's 16-cycle wait.
   * - first access after the register reset
     - a request presented in the first ``clk_reg`` cycle after the release is
       served.
