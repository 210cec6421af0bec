Bank partition
==============

The bank partition (``ofb_bank``) stores 256 slots of one flit each. A slot
is one row of four SRAM macros that share one address and make one access a
cycle: two 256x128 data macros (``u_data_0``, ``u_data_1``), a 256x32 check
macro (``u_check``) holding the SEC-DED check bits, and a 256x32 link macro
(``u_link``) holding the slot's link entry. Around them the bank has a write
buffer with one input for each arrival port, a read path with SEC-DED
correction, and a free-slot map that feeds the top's prefetch queue of free
rows. The top places eight copies of the same abstract.

Reads always win the SRAMs, so a read returns at a fixed latency. Writes wait
in the write buffer and retire to the SRAMs in cycles without a read. A read
of a row whose write is still buffered is served from the buffer at the same
latency.

Cycles below are ``clk_core`` cycles. A signal "presented in cycle *t*" is
high at the rising edge that ends cycle *t*.

Ports
-----

The command inputs (``wa_``, ``wb_``, ``ij_``, ``rd_``, ``fr_`` and
``al_take``) are registered at the port before any logic, and every output
except ``scan_out`` comes straight from a register.

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 62

   * - port
     - dir
     - width
     - function
   * - ``clk_core``
     - in
     - 1
     - core clock, 914 ps
   * - ``rst_core_n``
     - in
     - 1
     - synchronous reset, active low, already synchronized by the top
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of the write buffer's clock
       gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains, stitched in the layout (``scan_out`` is 0 in the RTL)
   * - ``wa_valid``, ``wa_row``, ``wa_data``, ``wa_link``, ``wa_inject``
     - in
     - 1, 8, 256, 30, 1
     - write command from port A: row, flit, link entry bits 29 to 0, and
       error injection for this write
   * - ``wb_valid``, ``wb_row``, ``wb_data``, ``wb_link``, ``wb_inject``
     - in
     - 1, 8, 256, 30, 1
     - write command from port B, as port A
   * - ``ij_column_0``, ``ij_column_1``, ``ij_double``
     - in
     - 9, 9, 1
     - injection columns, sampled with each write (see `Error injection`_)
   * - ``rd_valid``, ``rd_row``
     - in
     - 1, 8
     - read request
   * - ``fr_valid``, ``fr_row``
     - in
     - 1, 8
     - free a row that was taken and never read
   * - ``fr_read``
     - in
     - 1
     - free the row of the read presented five cycles before, once the top
       has checked its link entry
   * - ``al_take``
     - in
     - 3
     - rows (0 to 4) that the top popped from its queue of this bank's rows
       in this cycle
   * - ``al_valid``
     - out
     - 2
     - rows pushed into the top's queue: ``00``, ``01`` (``al_row_0``) or
       ``11`` (both); never ``10``
   * - ``al_row_0``, ``al_row_1``
     - out
     - 8, 8
     - pushed rows
   * - ``al_free``
     - out
     - 9
     - rows in the free map, 0 to 256
   * - ``cr_retire``
     - out
     - 1
     - one-cycle pulse for each write retired to the SRAMs (the top's write
       credit)
   * - ``rt_link_valid``, ``rt_link_next``, ``rt_link_seq``, ``rt_link_error``
     - out
     - 1, 11, 12, 1
     - link fields of a read, one cycle ahead of the flit; ``rt_link_error``
       is set on a link parity error
   * - ``rt_valid``, ``rt_data``, ``rt_bytes``, ``rt_end``, ``rt_poison``
     - out
     - 1, 256, 6, 1, 1
     - corrected flit with its byte count and end flag from the link entry;
       ``rt_poison`` is set when a word had an uncorrectable error
   * - ``st_corrected``
     - out
     - 3
     - words corrected in this flit, 0 to 4, with ``rt_valid``
   * - ``st_uncorrectable``
     - out
     - 1
     - equal to ``rt_poison``

All ``rt_`` and ``st_`` outputs are 0 in a cycle without their valid,
because the top merges the returns of the eight banks with an OR.

``WB_DEPTH`` (default 6, legal 4 to 6) is the only parameter. It sets the
write buffer's entries and the top's write credits for the bank.

Read pipeline
-------------

A read presented in cycle *r* returns its link fields in cycle *r* + 3 and its
flit in cycle *r* + 4, from the SRAMs or from the write buffer alike.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - read
   * - *r*
     - ``rd_valid`` and ``rd_row`` at the port
   * - *r* + 1
     - The bank input register holds the request and drives the SRAM address
       and enable. The row is compared with the write buffer and the write
       input registers, and the matching entry is registered. The SRAMs read
       at the edge ending the cycle.
   * - *r* + 2
     - The SRAM outputs arrive. A buffered copy replaces them, the link
       parity is computed, and all 320 bits go into the SRAM output
       register.
   * - *r* + 3
     - ``rt_link_*`` come straight from the SRAM output register. The four
       words are taken out of the interleave, decoded and corrected into the
       bank output register.
   * - *r* + 4
     - ``rt_valid``, ``rt_data``, ``rt_bytes``, ``rt_end``, ``rt_poison``
       and ``st_*``

The budget of cycle *r* + 2 sets the pipeline. The SRAM clock-to-output
delay is 218 ps at the slow corner, 240 ps with the 10% derate. With 30 ps of
uncertainty and about 50 ps for the setup of the capturing register, about
590 ps are left for the forwarding mux and the 32-bit parity tree, which
need about eight gate levels. Correction has a whole cycle from a register
for 27-input syndrome trees, 72 syndrome matches, the correcting XOR and the
count, about twelve gate levels.

Write path and write buffer
---------------------------

A write presented in cycle *w* is in the write input register in cycle
*w* + 1. There it is encoded (check bits, link parity, interleave), the
injected columns are flipped, and the 320-bit stored word enters the write
buffer at the end of the cycle. From cycle *w* + 2 the entry can retire.

The buffer is a ring of ``WB_DEPTH`` entries, each holding a row and its
stored word. Port A's write goes to the tail and port B's behind it, so B is
the younger of two writes in one cycle. The oldest entry retires in every
cycle in which the bank input register holds no read: the four macros write
it at the edge ending that cycle, and ``cr_retire`` pulses in the next cycle.
A write presented in cycle *w* therefore retires in cycle *w* + 2 at the
earliest and raises ``cr_retire`` in cycle *w* + 3. Each entry's data
registers sit behind their own clock gate (``ofb_clock_gate``), which opens
only in the cycle the entry is loaded, or while ``scan_en`` is high.

The top keeps ``WB_DEPTH`` credits for the bank, spends one for each write
and gets one back with each ``cr_retire``. The buffer never holds more than
``WB_DEPTH`` entries, and an assertion checks this.

Forwarding
~~~~~~~~~~

A write presented in cycle *w* is seen by every read presented in cycle *w*
or later. In cycle *r* + 1 the read's row is compared with every buffer entry
and with both write input registers, so a write presented in the same cycle
as the read is found too. One row can sit in the buffer twice when it was
read, freed, taken again and rewritten before its first write retired. The
youngest copy then wins: a write that enters the buffer marks every older
entry of its row as no longer live, and only live entries are forwarded.
Entries retire oldest first, superseded ones included, so the SRAM ends with
the youngest copy.

Free-slot map
-------------

The map holds one bit a row, set for a row that is free in the bank. After
reset every row is free, ``al_free`` is 256, and the bank's count of free
places in the top's queue is 8.

In each cycle the bank finds the lowest free even row and the lowest free odd
row, each with a seven-level tree over 128 bits. It pushes as many of them as
the free places allow, at most two. With one free place it pushes the even
row, or the odd row when no even row is free. A single push always uses
``al_row_0``. With two pushes, ``al_row_0`` holds the even row and
``al_row_1`` the odd row. Pushed rows leave the map in the same cycle, and
``al_valid``, ``al_row_*`` and ``al_free`` show them in the next.

The count of free places starts at 8, drops by each push when it is decided,
and rises by ``al_take`` one cycle after the top's pop, because ``al_take`` is
registered, so the places of a take presented in cycle *p* serve the pushes
decided in cycle *p* + 1. The bank's count is never above the true one, so
the queue never overflows. After reset the bank pushes rows 0 and 1, 2 and 3,
4 and 5, 6 and 7 in its first four cycles out of reset, and then waits for
``al_take``.

Rows come back to the map in two ways:

* ``fr_read`` in cycle *r* + 5 returns the row of the read presented in
  cycle *r* at the end of cycle *r* + 6, and ``al_free`` counts it from cycle
  *r* + 7. The top raises it only when the row's own link entry passed the
  parity and sequence checks. Sequence numbers run on across the openings of
  a context number and start 256 apart for the 16 context numbers, so a read
  at a damaged next slot frees nothing unless the row it names holds an entry
  with the expected sequence number (*Interface of the receive overflow
  buffer*, Link errors, gives these cases).
* ``fr_valid`` in cycle *f* frees a row that was taken but never written or
  read, and ``al_free`` counts it from cycle *f* + 2.

A row must never be in the map and in the top's queue, or taken, at once.
Assertions check that a returned row is not already free and that the two
returns of one cycle name different rows.

Stored format
-------------

Link entry
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [10:0]
     - next slot (``rt_link_next``)
   * - [16:11]
     - byte count, 1 to 32 (``rt_bytes``)
   * - [17]
     - end of packet (``rt_end``)
   * - [29:18]
     - sequence number (``rt_link_seq``)
   * - [30]
     - even parity, the XOR of bits 29 to 0
   * - [31]
     - written 0

``wa_link`` and ``wb_link`` carry bits 29 to 0. On a read, ``rt_link_error``
is the XOR of all 32 stored bits, which is the parity check with bit 31
included, so a flipped bit 31 is reported too.

SEC-DED code
~~~~~~~~~~~~

Each 64-bit word *w* of the flit (``data[64w+63:64w]``) has 8 check bits from
a (72,64) Hsiao code. Every column of the H matrix has odd weight. The check
bits have the 8 unit columns. The data bits take their columns by a fixed
rule, computed by a constant function in the RTL:

* data bits 0 to 55 take the 56 bytes of weight 3 in ascending numeric order
  (``0x07``, ``0x0b``, ``0x0d``, ``0x0e``, ``0x13``, and so on to ``0xe0``);
* data bits 56 to 63 take ``0x1f`` rotated left by 0 to 7 (``0x1f``, ``0x3e``,
  ``0x7c``, ``0xf8``, ``0xf1``, ``0xe3``, ``0xc7``, ``0x8f``).

Bit *i* of a column marks the data bits that check bit *i* covers. Every
check bit covers 26 data bits.

On a read the decoder computes the 8-bit syndrome of each word. A syndrome of
0 is a clean word. A syndrome equal to one of the 72 columns is a single
error: the data bit is flipped back (a check bit error needs no change) and
the word counts in ``st_corrected``. Any other syndrome, which includes every
double error, makes the word uncorrectable and sets ``rt_poison`` and
``st_uncorrectable`` for the flit. The data of a poisoned flit is undefined.

Column interleave
~~~~~~~~~~~~~~~~~

Bits are interleaved across the macro columns as in *A Space-Rated Soft
IP-Core Compatible with the PIC Hardware Architecture and Instruction Set*
(slides, sections "Radiation effects on digital integrated circuits" and
"MCU core radiation hardening"), so that adjacent columns belong to different
words and a multiple-cell upset over neighboring columns meets each word only
once.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - physical column *c*
     - macro and bit
     - holds
   * - 0 to 127
     - ``u_data_0`` bit *c*
     - data bit *c* / 4 of word *c* mod 4
   * - 128 to 255
     - ``u_data_1`` bit *c* - 128
     - data bit *c* / 4 of word *c* mod 4
   * - 256 to 287
     - ``u_check`` bit *c* - 256
     - check bit (*c* - 256) / 4 of word (*c* - 256) mod 4
   * - 288 to 319
     - ``u_link`` bit *c* - 288
     - link entry bit *c* - 288

Division rounds down.

Error injection
---------------

A write with ``wa_inject`` (or ``wb_inject``) set is stored with physical
column ``ij_column_0`` flipped, and column ``ij_column_1`` as well when
``ij_double`` is set. Columns are numbered as in the table above, and a
column of 320 or more flips nothing. When both name the same column it is
flipped once. The injection columns are registered with the write command,
so they must be valid in the cycle the write is presented.

The flip is applied after encoding, when the write enters the write buffer,
so a read forwarded from the buffer shows it exactly as a read from the SRAMs
does. The outcome follows from the code:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - flipped columns
     - result
   * - one data or check column
     - ``st_corrected`` 1, data correct
   * - two columns of different words (for example two adjacent data
       columns)
     - ``st_corrected`` 2, data correct
   * - two columns of one word (*c* and *c* + 4, or a data and a check
       column of that word)
     - ``rt_poison`` and ``st_uncorrectable``
   * - one link column
     - ``rt_link_error``, with the field that holds the bit flipped
   * - two link columns
     - no ``rt_link_error``, both bits flipped in the fields

Reset
-----

``rst_core_n`` is sampled at the clock. At the first edge with it low the
control registers reset: the write buffer empties, every row is free, the
queue count is 8, ``al_free`` shows 256, and every other output except
``rt_data`` is 0.
``rt_data`` and the write and read data registers have no reset. They are
0 at the output from the second edge of the reset on, because the output
register takes 0 when its valid is low. Writes and reads in flight are lost.
The SRAM contents are not cleared and are undefined to the top, because every
row must be written before it is read.

Invariants
----------

The RTL carries these assertions. A failure in simulation points at a top
that breaks the contract, or at a bank fault.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - module
     - assertion
   * - ``ofb_bank``
     - ``WB_DEPTH`` is 4 to 6
   * - ``ofb_bank_write_buffer``
     - the entries plus the writes arriving in a cycle never exceed
       ``WB_DEPTH``; a write is never loaded into a valid entry; the two
       writes of one cycle take different entries; at most one entry is
       forwarded; the count of entries matches the valid flags
   * - ``ofb_bank_free_map``
     - a row returned by a read or by ``fr_valid`` was not free; the two
       returns of one cycle name different rows; ``al_take`` is at most 4
       and never makes the free places exceed 8; ``al_free`` is 0 exactly
       when the map is empty

Implementation
--------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - module
     - contents
   * - ``ofb_bank``
     - port registers, injection decode, SRAM address and enable, the four
       macros
   * - ``ofb_bank_encode``
     - check bits, link parity, interleave and injection for one write
   * - ``ofb_bank_write_buffer``
     - ring of entries, clock gates, forwarding, retirement, ``cr_retire``
   * - ``ofb_bank_read_path``
     - SRAM output register, link parity, decode and output registers
   * - ``ofb_bank_decode``
     - SEC-DED decoder of one 72-bit word
   * - ``ofb_bank_free_map``
     - free map, row search, queue count, ``al_`` outputs
   * - ``ofb_bank_hsiao_pkg``
     - constant functions for the H matrix
   * - ``ofb_sram_256x128``, ``ofb_sram_256x32``
     - wrappers around ``fakeram_256x128`` and ``fakeram7_256x32``

The macros sit one level down, at ``u_data_0.u_macro`` and so on. For
simulation, ``sim/fakeram_256x128.sv`` and ``sim/fakeram7_256x32.sv`` model
them with true writes and read-before-write on one address. Their output
changes only at an enabled clock edge and holds while ``ce_in`` is low. An
unknown enable, write enable or address spoils the output and, when a write
is possible, the whole array.

The package ``ofb_bank_hsiao_pkg`` is referred to by its full name, so it
needs no place of its own in a file list.

At ``WB_DEPTH`` 6 the bank has 3,546 flip-flops:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - registers
     - bits
   * - write input registers (two ports) and injection columns
     - 611
   * - read, free and take input registers
     - 22
   * - rows of reads waiting for the top's check, 5 x 8
     - 40
   * - write buffer entries, 6 x (8 + 320)
     - 1,968
   * - write buffer control
     - 29
   * - request held in cycle *r* + 2, SRAM output register, link fields
     - 321
   * - bank output register
     - 268
   * - free map, queue count and ``al_`` outputs
     - 287

Each entry less takes away 328 bits.
