Interface of the receive overflow buffer
=========================================

The receive overflow buffer (``ofb_top``) parks the flits of receive queues
whose host page is not present, and returns them in order to the DMA write
engine once address translation reports the fault resolved. This page
describes everything that can be seen at its ports and registers. The
design behind it is described in the plan (``plan.rst``).

Cycles are counted in ``clk_core`` cycles. A transfer on a valid/ready port
happens in a cycle in which both are high at the rising edge that ends the
cycle. "Cycle *t* + *n*" is the *n*-th cycle after the transfer cycle *t*.

Ports
-----

All ports except the register port and ``clk_reg`` belong to ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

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
     - core reset, active low, asynchronous assertion and release
   * - ``rst_reg_n``
     - in
     - 1
     - register front-end reset, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - holds both reset synchronizers released so that scan controls
       every flop
   * - ``scan_in[47:0]``, ``scan_out[47:0]``
     - in, out
     - 48
     - scan chains (see `Scan`_)
   * - ``arr_a_*``, ``arr_b_*``
     - 
     - 
     - arrival ports A and B, one flit per cycle each (see below)
   * - ``drn_*``
     - 
     - 
     - drain port to the DMA write engine
   * - ``res_valid``, ``res_queue[15:0]``
     - in
     - 17
     - fault resolve from address translation, one per cycle at most,
       never stalled
   * - ``reg_*``
     - 
     - 
     - register port on ``clk_reg``

Arrival port ``arr_x_`` (x is ``a`` or ``b``):

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``arr_x_valid``
     - in
     - 1
     - a flit is offered
   * - ``arr_x_ready``
     - out
     - 1
     - registered; the block takes the flit
   * - ``arr_x_fault``
     - in
     - 1
     - the flit's host page is not present
   * - ``arr_x_data``
     - in
     - 256
     - flit data; byte *k* is ``data[8k+7:8k]``
   * - ``arr_x_queue``
     - in
     - 16
     - receive queue
   * - ``arr_x_offset``
     - in
     - 25
     - byte position of the flit in the queue's receive stream
   * - ``arr_x_bytes``
     - in
     - 6
     - valid bytes, 1 to 32
   * - ``arr_x_end``
     - in
     - 1
     - last flit of a packet
   * - ``arr_x_done``
     - out
     - 1
     - one-cycle response to one earlier transfer, in transfer order
   * - ``arr_x_hit``
     - out
     - 1
     - with ``done``: the flit was parked
   * - ``arr_x_refuse``
     - out
     - 1
     - with ``done``: the flit had to be parked and was not

Drain port ``drn_``: ``drn_valid`` (out), ``drn_ready`` (in), ``drn_data[255:0]``,
``drn_queue[15:0]``, ``drn_offset[24:0]``, ``drn_bytes[5:0]``, ``drn_end`` and
``drn_poison`` (out). The outputs are registered and held while ``drn_valid``
is high and ``drn_ready`` low.

Register port: ``reg_req``, ``reg_write``, ``reg_addr[15:0]``,
``reg_wdata[31:0]`` (in), ``reg_ack``, ``reg_rdata[31:0]`` (out, registered).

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
     - counted in OFFSET_ERRORS (see `Offset errors`_)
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
wait. A flit waits in the lookup stage only while the bank of its slot has no
write credit (see `Waiting`_); its response and those behind it are then
delayed by the cycles waited. Neither ``hit`` nor ``refuse`` means that the
receive pipeline delivers the flit itself; ``refuse`` tells it to negatively
acknowledge the packet.

A parked flit's queue and offset are its context's. The context's next park
offset starts at the opening flit's offset and advances by ``bytes`` with
each parked flit.

**Both ports on one queue.** Flits of both ports that name one queue in the
same lookup cycle are handled as if port A's flit came first: A's update is
seen by B's lookup. When neither has a context and both carry ``fault``, A
opens the context and B's flit is looked up against it. A flit is always
looked up against every earlier flit's update, on both ports, so flits of one
queue are never parked out of order and never open two contexts.

**Admission.** A park that opens a packet (the first parked flit of a packet,
that is, a park into a context whose packet is not open) takes a reservation
of ``max_packet_flits`` + 8 slots. It passes when the slots that are neither
owned by a context nor reserved are at least ``max_packet_flits`` + 8 + 32
(32 slots are held back for rows in transit to the allocator) and, when it
opens a context, a context is free. The reservation is used up by the packet's
slot allocations and the rest is released when the packet's ``end`` flit
parks; the released slots count for admission two cycles later. A parked flit never fails for lack of slots in mid-packet. A packet
that would need more than its reservation is refused from that flit on (set
``max_packet_flits`` to at least the fabric's longest packet). After any
refusal of a flit without ``end``, every further flit of that queue on that
port is refused up to and including the next flit with ``end``. Each port
remembers two such queues.

When both ports' flits need one shared resource in the same cycle (the credits
of one bank, or the admission room), port B's flit is taken only if the
resource serves both flits; otherwise it waits (credits) or is refused
(admission). A context that closes can be opened again once its unused slots
are freed, about 8 cycles later.

Waiting
-------

A parked flit's write takes one credit of its bank. Each bank has ``WB_DEPTH``
credits (6), returned as the bank's write buffer retires writes to the SRAMs.
A flit whose bank has no credit waits in the lookup stage. The two ports
move in step: a wait on either port holds both ports' lookup stages, so that
the flits of one transfer cycle are decided together and port A's later flits
never pass port B's waiting flit of the same queue. The flits behind wait in
the arrival stage, and ``arr_x_ready`` falls, registered, early enough that no
flit already transferred is lost. A flit also waits in the rare case that no
bank has a free row ready for it while free slots are in transit. While nothing waits,
``arr_x_ready`` is high except in reset. Parking sustains one flit per port
per cycle with both ports active, also while the drain port is busy.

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

Resolves of different queues can come in consecutive cycles; none is ever
lost or delayed by a waiting flit.

Drain
-----

A context is drainable while it is resolved, or has a drain limit above its
count of issued reads. The drain serves drainable contexts one at a time, in
the order in which they became drainable, and moves on when the current
context has issued reads up to its drain limit. A context that later gets a
higher limit joins the back of the order again. Contexts that become drainable
in the same cycle are served in any order among themselves. Flits of one context leave
in park order. Each drained flit carries its context's queue, its offset (the
context's next drain offset, starting at the opening flit's offset and
advancing by ``bytes``), ``bytes``, ``end`` and ``drn_poison``.

The drain issues at most one read a cycle. For a resolve in cycle *c* of a
context whose parked flits have all been written, with the drain idle and its
output empty, the first read issues in cycle *c* + 4 and its flit is valid at
the drain port in cycle *c* + 10. The drain latency, from the read's issue to
``drn_valid``, is 6 cycles for every bank. A single context drains at one flit
a cycle while ``drn_ready`` is high.

A flit counts as drained when the drain port accepts it. A context closes when
it is resolved, has no open packet and every parked flit has been accepted at
the drain port, and no flit of its queue is in the lookup stage. The next
flit of its queue then misses. Its unused slots are freed.

Data errors
-----------

Each 64-bit word of a flit is protected by a (72,64) Hsiao code. A single bit
error in a word is corrected and counted in CORRECTED (one count a word). A
double error in any word of a flit is counted once in UNCORRECTABLE and the
flit leaves with ``drn_poison`` set; its data is then undefined.

Link errors
-----------

Each parked flit has a link entry with even parity and a 12-bit sequence
number. When a read finds a parity error or a sequence number other than the
expected one, the drain of that context stops: no flit of it at or after the
damaged entry leaves, and one final flit is sent for the queue with
``drn_poison`` and ``drn_end`` set, ``drn_bytes`` 0, data 0 and the offset the
next flit would have had. LINK_ERRORS counts the event, and STATUS shows the
lowest-numbered stopped context, which ERROR_CLEAR releases. Until the final flit is accepted and software writes 1
to ERROR_CLEAR bit 0, the context stays live and every flit of its queue is
refused. The context then closes. The slots of the flits that were dropped
stay lost until the core is reset.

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
``clk_reg`` cycle; ``reg_rdata`` is valid in that cycle. ``reg_req`` high in
the cycle after ``reg_ack`` is a new request. Every register lives in the core
domain, so an access completes in about 8 ``clk_reg`` cycles plus 4
``clk_core`` cycles. Addresses are byte addresses of 32-bit registers;
``reg_addr[1:0]`` is ignored. An address not listed reads 0 and ignores
writes, and is acknowledged.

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
     - [0] a context is stopped by a link error; [7:4] that context;
       [27:16] slots neither owned nor reserved (2048 after reset)
   * - 0x0008
     - ERROR_CLEAR
     - WO
     - 
     - write 1 to bit 0 to release a context stopped by a link error; reads 0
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
     - resolves that matched no context
   * - 0x0020
     - OFFSET_ERRORS
     - RO
     - 0
     - flits refused for their offset
   * - 0x0024
     - CORRECTED
     - RO
     - 0
     - 64-bit words corrected
   * - 0x0028
     - UNCORRECTABLE
     - RO
     - 0
     - flits sent with ``drn_poison`` for a double error
   * - 0x002C
     - LINK_ERRORS
     - RO
     - 0
     - contexts stopped by a link error
   * - 0x0030
     - INJECT
     - RW
     - 0
     - [8:0] first column; [24:16] second column; [30] flip both; [31] armed

Counters are 32 bits wide, wrap, and are cleared only by the core reset.

Error injection. While INJECT bit 31 is set, the next flit that parks (port A
first in a cycle) is stored with the chosen column flipped, and with both when
bit 30 is set; bit 31 then clears. Columns 0 to 255 are the data columns
(column *c* holds bit *c*/4 of word *c* mod 4, word *w* being data bits
64\ *w* + 63 to 64\ *w*), 256 to 287 the check columns (column 256 + *c* holds
check bit *c*/4 of word *c* mod 4), and 288 to 319 the bits of the link entry
(288 + *b* is bit *b*: next slot [10:0], byte count [16:11], end [17], sequence
number [29:18], parity [30]). Two adjacent data columns belong to different
words, so flipping both gives two corrected words.

Resets
------

``rst_core_n`` and ``rst_reg_n`` each reset one domain. Both are synchronized
in their own domain. In the core domain two more flops follow the synchronizer,
so that assertion is timed like release: the core reset takes effect at the
third ``clk_core`` edge after ``rst_core_n`` falls, and after it rises the
fifth edge is the first normal one.

While the core reset is in effect, ``arr_a_ready``, ``arr_b_ready``,
``arr_x_done`` and ``drn_valid`` are 0, resolves are ignored, and ``reg_ack``
stays low. Everything parked is lost, with its contexts and counters. A flit
transferred before the reset took effect and not yet answered gets no
response; the receive pipeline treats it as refused. A register request waits
and is served once the core reset has ended, on the reset register state. The
core side takes no request in the first 16 ``clk_core`` cycles after the
release. An access that the core had completed just before its reset took
effect can still be acknowledged, with its data, in the first three
``clk_reg`` cycles of the reset; an access whose acknowledge was lost is
performed again after the release.

While ``rst_reg_n`` alone is asserted, ``reg_ack`` is 0 and parking and
draining go on. An access whose request had reached the core domain is
completed there (a write takes effect) but is not acknowledged. After the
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

Ordering rules at a glance
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - both ports name one queue in one cycle
     - A first, B sees A's update; one context at most
   * - back-to-back flits of a new queue, one or both ports
     - the first opens, the next hit; in order
   * - resolve and park of the queue in one cycle
     - the park counts in the limit unless it carries ``fault`` and was
       transferred after the resolve
   * - resolve while a faulting flit waits for a credit
     - the flit parks as not faulting and is drained
   * - park of a queue in its context's closing cycle
     - the context stays open and the flit is drained after the others
   * - two writes to one bank in one cycle
     - both are taken (one write input a port)
   * - read of a slot whose write is still buffered
     - returns the buffered flit at the same latency
   * - refusal in mid-packet
     - only for an offset error or a too-long packet; the rest is refused
   * - register access during a core reset
     - waits, served after the release
   * - first access after either reset
     - served normally
