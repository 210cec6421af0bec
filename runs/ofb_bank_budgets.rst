Bank port budgets against flat timing
=====================================

The bank's port budgets must hold in all eight copies. Flat timing measures,
for every copy and port group, the top's share of the cycle against that
copy's mean clock arrival and compares it with the budget that the bank's
constraints give (``make flat-timing``, *Bank port budgets*).

First split: 550, 400 and 450 ps, minimum 0
-------------------------------------------

On the layout of commit ``d28a479`` the top took more than the first split in
18 of 24 counted groups at SS in ``func`` (``make flat-slow-func``):

.. code-block:: text

   bank      group       budget     used   margin  worst port
   u_bank_7  write          550    647.1    -97.1  wb_data[218]
   u_bank_5  elbow_in       400    547.7   -147.7  ij_column_1[0]
   u_bank_5  elbow_out      450    621.6   -171.6  rt_data[29]

The bank itself had 76 ps to spare on its write inputs, and its own timing
report showed why it needed so much of the cycle there. Each write input passes
an input buffer and four hold buffers before its port register (156 ps of the
204 ps behind the pin at SS). The minimum delay of 0 asked for them, because
the port registers are on the ungated branch of the bank's tree and are
clocked 29 ps after the mean arrival at FF.

Second split: measured needs plus about 20 ps, with minimums
------------------------------------------------------------

Commit ``e4d68ee`` set each maximum to the worst copy's need plus about 20 ps,
each input minimum to the earliest copy at FF less about 10 ps, and the core
reset, which has no port register, to a group of its own: write 670/10 ps,
elbow inputs 570/25 ps, core reset 350/25 ps, elbow outputs 640 ps. The scan
budget in shift became the die scan ports' 4 ns plus the top's longest link,
4,520 ps. The flat check now reads these from the bank's constraints and checks
the minimums too.

The rebuilt bank closed against them: its sign-off run of commit ``d261c50``
gave setup +34.7 ps at SS and hold +17.7 ps at FF, and the hold buffers on its
input ports fell from 1,845 to 1,217 (``make cell-growth``). The top was
rebuilt on the new bank views. Flat timing of that layout (commit ``d261c50``,
``make flat-slow-func`` and ``make flat-fast-func``):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - case
     - setup WNS
     - hold WNS
     - budgets
   * - SS ``func``
     - +29.3 ps
     - +10.3 ps
     - 4 groups over their maximum
   * - FF ``func``
     - +231.1 ps
     - +3.0 ps
     - pass

.. code-block:: text

   bank      group         max     used   margin  latest port
   u_bank_0  elbow_in      570    574.9     -4.9  ij_column_0[7]
   u_bank_4  write         670    684.1    -14.1  wa_data[74]
   u_bank_5  elbow_in      570    596.0    -26.0  ij_column_1[1]
   u_bank_7  write         670    694.6    -24.6  wa_data[168]

Every minimum holds, with at least 23.0 ps to spare (``u_bank_4``, elbow
inputs), and every output group keeps 61 ps or more.

Diagnosis
---------

The whole path meets timing with 29 ps to spare, but the split between the
levels moved. The top's flow times its paths into a bank against the bank's
timing views, not against the budgets. Once the bank's input paths were
shorter, the top's repair stopped where the views were met, and the top took
up to 47.5 ps more on the write broadcast to ``u_bank_7`` than on the layout
of ``d28a479``. A budget that only the bank is closed against cannot hold at
the top, whatever its value.

Third attempt: the top's repair held to the budgets
---------------------------------------------------

Commit ``ba64e6b`` (with ``b46db84`` for the routed repair) gave every input
pin of every copy a maximum delay in the top's repair sessions, at the clock
tree and on the routed layout: the pin's required time moved to the copy's
mean register clock plus the group's maximum, less 10 ps. The mean is read in
the top as the copy's clock pin arrival plus the shortest tree path of the
bank's slow view without its early derate (216.8 ps); on the layout of
``e217239`` flat timing put the copies' means 214.1 to 215.2 ps past their
pins, and the top's reading of ``u_bank_7``'s write inputs (694.7 ps) matched
flat timing's (694.6 ps). The project's constraints stayed as they were.

Flat timing of that layout at SS in ``func`` (``make flat-slow-func``):

.. code-block:: text

   bank      group         max     used   margin  latest port
   u_bank_0  write         670    666.4      3.6  wa_link[13]
   u_bank_0  elbow_in      570    529.0     41.0  ij_column_1[4]
   u_bank_4  write         670    723.8    -53.8  wa_data[38]
   u_bank_7  write         670    723.7    -53.7  wb_data[72]
   corner slow mode func setup_wns_ps -23.8 setup_tns_ps -83.5 hold_wns_ps 9.3

Every elbow input group now holds (worst 529.0 ps of 570), but the write
broadcast to the two far copies took 29 to 40 ps more than before, and the
whole design missed setup by 23.8 ps on nine endpoints (``drn_ready`` into the
drain sequencer's credits, an input path that flat timing already read slower
than the top). At the clock tree the repair reached -264.5 ps against -191.4
ps without the held budgets, and on the routed layout it stopped with 105
endpoints open, all of them bank write pins (``u_bank_4/wa_data[65]`` at
-52.4 ps in the top's own reading): sizing and buffering on a routed layout
cannot shorten the wire from the one write data register of each port at
the west edge to ``u_bank_4`` and ``u_bank_7``. The attempt was reverted
(``ae06e37``, ``1293709``); the release layout is that of ``e217239``.

Fourth attempt: write registers nearer the banks
------------------------------------------------

The write data of each port came from one register at the west edge, in the
south half of port A's column, and each data bit drove all eight copies.
After the RTL freeze the data were given registers nearer the banks, which
load in the same cycle as the command register, so that the banks see the
same command in the same cycle (the lockstep simulation and the bench gave
identical bank inputs in use). Each variant went through the top's flow, and
the bank is unchanged. No variant was taken into the design, and the commits
named for this attempt are not in the repository. This record describes each
change, from the first variant's RTL difference and from the notes of the
runs, so that it can be built again from the release RTL.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - commit (not in the repository)
     - change
     - result
   * - ``27ea309``
     - a copy of both ports' data and of the injection columns at every
       bank, in its write channel (3,584 more flops)
     - the clock tree's repair was taken back (setup -296.9 ps at SS, -191.4
       in the release flow), and global routing stopped with an overflow of
       79,290 (1,855 in the release flow), 3,527 nets across the edge from
       (355.7, 148.2) to (380.8, 177.3) um at the notch's corner
   * - ``64c58a2``
     - one data register for each row of banks, in the channel of the row's
       middle bank (``u_bank_2``, ``u_bank_6``), injection columns at every
       bank
     - global routing overflowed (17,922, then 87,808 after its repair):
       the data crossed the central channel's west part twice, to the
       register and back to ``u_bank_0`` and ``u_bank_1``
   * - ``3d1a29b``
     - the row registers at the west end of each row (``u_bank_0``,
       ``u_bank_5`` channels)
     - routed clean; setup +4.0 ps in the flow, flat +4.7 ps at SS ``func``,
       hold +16.4 ps; 2 groups over (below)
   * - ``d107687``, ``db941b3``
     - as ``3d1a29b``, with one write command register for each row by
       ``u_bank_3`` and ``u_bank_7``, and the top's repair held to the
       budgets as in the third attempt
     - setup -116.4 ps in the flow (held reset budget of ``u_bank_6``; the
       elbow's own paths -89.2 ps)
   * - ``6c213da``, ``226f5e6``
     - as ``d107687`` without the held budgets, and a copy of the drain
       sequencer's read row for each row
     - detailed routing left 31 violations and extraction stopped on 28
       layout faults; the top's mutant check failed (25 of 30, and one
       control mutant, the row command valid without its reset, survives)
   * - ``eb0fb34``
     - as ``3d1a29b``, with the two write command registers placed in the
       elbow
     - routed clean; setup -97.4 ps in the flow on the drain output's clock
       gate enables

The first variant (``27ea309``) changed four modules of the release RTL:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - module
     - change
   * - ``ofb_write_register``
     - The ports ``next_data`` and ``data`` (256 bits each) are removed,
       and with them the data flops on the gated command clock. Valid, bank,
       row, link and inject stay.
   * - ``ofb_registers``
     - The outputs ``inject_column_0``, ``inject_column_1`` and
       ``inject_double`` give way to the write of INJECT, ``inject_load``
       (``write_inject``) with ``inject_load_column_0``
       (``access_wdata[8:0]``), ``inject_load_column_1``
       (``access_wdata[24:16]``) and ``inject_load_double``
       (``access_wdata[30]``). The INJECT register stays, now internal.
   * - ``ofb_write_channel``
     - Gains the registers below. New inputs are ``clk_core``,
       ``rst_core_n``, ``scan_en``, ``next_write_a_valid``,
       ``next_write_a_bank``, ``next_write_a_data``, the same three for
       port B and the four ``inject_load`` signals. New outputs are
       ``wa_data``, ``wb_data``, ``ij_column_0``, ``ij_column_1`` and
       ``ij_double``. The valid decode is unchanged.
   * - ``ofb_top``
     - The broadcast ``write_a_data`` and ``write_b_data`` are removed.
       Each ``u_write_channel_N`` is reset by ``bank_rst_n[N]``, takes the
       ``next_write_*`` signals ahead of the command registers, and drives
       its bank's ``wa_data``, ``wb_data`` and ``ij_*`` pins. Row, link,
       inject and valid still come from the command registers at the elbow.

Registers of each write channel:

.. list-table::
   :header-rows: 1
   :widths: 24 8 40 12 16

   * - register
     - bits
     - clock and load
     - reset
     - drives
   * - ``wa_data``
     - 256
     - ``clk_core`` through a clock gate of its own (``u_gate_a``, test
       enable ``scan_en``), enabled by ``next_write_a_valid`` with
       ``next_write_a_bank`` equal to the channel's ``BANK``, loads
       ``next_write_a_data``
     - none
     - bank pins ``wa_data``
   * - ``wb_data``
     - 256
     - the same for port B (``u_gate_b``)
     - none
     - bank pins ``wb_data``
   * - ``ij_column_0``, ``ij_column_1``, ``ij_double``
     - 9, 9, 1
     - ``clk_core``, loads the ``inject_load_*`` fields when
       ``inject_load`` is asserted
     - to 0
     - bank pins of the same names

A data copy loads at the same edge as the command register at the elbow,
from the same signals, but only for a command to its own bank. It can keep
an older command's data while the elbow's register moves on, which is
harmless because the bank reads the data only with its write valid. The
injection copies load with every write of INJECT and reset with their bank.
Every bank and top copy of the core reset is a register loaded from the
same synchronizer output, so the copies switch in the same cycle and each
injection copy equals INJECT in every cycle. The
channel's cells went into the existing region of each write channel, the
half of the channel along its bank's pins. Eight copies hold 4,096 data
flops where the elbow held 512, which is the 3,584 of the table, and the 152
injection flops come on top. Whether the region and the floorplan check for
port A's data registers, which look for them in ``u_write_register_a``, were
changed with it is not known.

The later variants are known only from the notes of their runs. As changes
to the first:

* ``64c58a2``: one copy of each port's data for each row of banks instead of
  one at every bank, for the south row (``u_bank_0`` to ``u_bank_4``) in the
  channel region of ``u_bank_2`` and for the north row (``u_bank_5`` to
  ``u_bank_7``) in that of ``u_bank_6``. The injection columns stay copied
  at every bank.
* ``3d1a29b``: as ``64c58a2``, with the row registers at the west end of each
  row, in the regions of ``u_bank_0`` and ``u_bank_5``.
* ``d107687`` with ``db941b3``: as ``3d1a29b``, with one write command
  register for each row, by ``u_bank_3`` for the south row and by
  ``u_bank_7`` for the north row. The top's repair was held to the second
  split (write 670 ps, elbow inputs 570 ps, core reset 350 ps), 10 ps inside
  each maximum, as in the third attempt.
* ``6c213da`` with ``226f5e6``: as ``d107687`` without the hold, and with a
  copy of the drain sequencer's read row register, which drives the banks'
  ``rd_row``, for each row.
  The row command's valid had a reset, which the surviving mutant removes.
* ``eb0fb34``: as ``3d1a29b``, with the two write command registers at the
  elbow (``u_write_register_a`` and ``u_write_register_b``) placed in the
  elbow's region.

For these variants the following is not known any more: the module that
held the row registers, their load enables and resets, the fields and the
port split of the row command registers, the placement commands, and how
each pair of commits divided its change.

Flat timing of ``3d1a29b`` at SS in ``func`` (``make flat-slow-func``):

.. code-block:: text

   bank      group         max     used   margin  latest port
   u_bank_0  elbow_in      570    603.8    -33.8  rd_row[0]
   u_bank_4  write         670    620.4     49.6  wb_data[31]
   u_bank_7  write         670    710.1    -40.1  wb_link[11]
   corner slow mode func setup_wns_ps 4.7 setup_tns_ps 0.0 hold_wns_ps 16.4

The row registers fix the data broadcast (``u_bank_4``'s write inputs took
620.4 ps, against 684.1 in the release layout), and no injection column is
the latest elbow input any more. The write command register (valid, row,
link), now free of the data, stood where its link reached ``u_bank_7`` over
1,169 um of route, and the drain sequencer's read row reached ``u_bank_0``
over 719 um. Placing the command registers by their rows or in the elbow
moved the elbow's own paths out of setup (-89 to -97 ps), whose slack after
the clock tree varied between -189 and -361 ps over these runs against -191
in the release flow.

The surviving control mutant of ``6c213da`` shows a limit of this kind of
change: a copy of a valid register whose reset value matters in no cycle
(its input is itself reset from the second cycle of a core reset) is a
mutant that no functional test can tell from the design, so every copied
valid adds such a candidate to the draw. This is a reading of the RTL, not a
proof.

Fifth attempt: a split from the release layout, the bank closed against it
--------------------------------------------------------------------------

The maximums were derived again, from flat timing of the release layout at SS
``func`` plus about 25 ps (write 694.6 to 720 ps, elbow inputs 596.0 to 620
ps), and the write minimum from the earliest write input at FF less about 10
ps (35.7 to 25 ps). The other groups kept their values and the RTL is
unchanged. The attempt changed constraints and flow settings only, and its
commits (``7df6cda``, ``9624ec3`` and ``77dcbe5``) are not in the
repository. The bank's constraints set these budgets in place of 670, 10
and 570 ps:

.. code-block:: tcl

   set budget_write_max 720
   set budget_write_min 25
   set budget_elbow_in_max 620

The bank's sign-off configuration gave the two input groups the same values:

.. code-block:: toml

   [[timing.port]]
   name = ["rd_*", "fr_*", "al_take*", "ij_*"]
   input_ns = [0.025, 0.620]

   [[timing.port]]
   name = ["wa_*", "wb_*"]
   input_ns = [0.025, 0.720]

The bank's flow and timing views used these budgets themselves. The
constraints as they now stand keep the flow and abstract modes at 670 and
570 ps (commit ``eff5407``), so to build this attempt again from them you
must also set ``write_input_max`` and ``elbow_input_max`` to the budgets in
every mode.

The bank closed against the new split (``7df6cda``). Its write inputs still
pass the input buffer and two hold buffers, 102 ps behind the pin at SS
against 121 ps before, and its flow read setup +3.6 ps at SS, all of it on
the write inputs, with hold +18.1 ps at FF. Its sign-off run passed 28
checks (setup +5.3 ps, hold +17.3 ps) and failed only the record, as a
changed layout does without ``--record``. The top was then built twice on
the new bank views:

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - commit (not in the repository)
     - change
     - result
   * - ``7df6cda``
     - the new split, with the top's repair held to it as in the third
       attempt, 10 ps inside each maximum
     - setup -295.5 ps after the clock tree (-191.4 in the release flow),
       -18.2 ps in the flow on the allocator's row registers and eight write
       pins; flat timing at SS ``func`` -14.8 ps, at FF ``func`` hold -9.1 ps
       on 259 endpoints (die inputs into the arrival registers); 3 groups
       over (below)
   * - ``9624ec3``, ``77dcbe5``
     - the new split, the top's repair against the bank's views only;
       the routed repair's threshold swaps keep 30 ps of slack at the
       drivers of a swapped cell (without it they moved the worst path from
       +8.3 to +5.7 ps and the stage stopped)
     - clock tree -186.2 ps; flat timing met: SS ``func`` setup +14.2 ps,
       hold +23.6 ps, FF ``func`` hold +2.3 ps; 2 groups over (below)

In ``7df6cda`` the top's repair at the clock tree and on the routed layout
gave every bank input pin the third attempt's maximum delay. That delay reads
the maximums from the bank's constraints, so it held the write inputs to
710 ps, the elbow inputs to 610 ps and the core reset to 340 ps past each
copy's mean register clock. The third attempt's hold is in the repository as
commits ``ba64e6b`` and ``b46db84``, reverted by ``ae06e37`` and
``1293709``, and reverting those two reverts gives it back. Whether the
fifth attempt's copy differed from it in any line is not known.

``9624ec3`` and ``77dcbe5`` ran the release flow's repair, against the bank's
views only. In the routed repair the threshold recovery swaps an SLVT cell
for its LVT twin only while the cell's own outputs keep 150 ps of setup
slack, and stops the stage if the worst setup slack falls by more than
0.5 ps. In ``9624ec3`` the swaps moved the worst path from +8.3 to +5.7 ps
and the stage stopped. ``77dcbe5`` added a second condition, under which a
cell is swapped only while the cells that drive its inputs keep 30 ps of
setup slack. Its code is not kept, so it is not known whether the drivers'
slack was read again before each swap or at which corners.

Flat timing at SS ``func`` (``make flat-slow-func``), groups over their
maximum:

.. code-block:: text

   layout   bank      group         max     used   margin  latest port
   7df6cda  u_bank_0  elbow_out     640    659.5    -19.5  rt_data[67]
   7df6cda  u_bank_3  write         720    722.8     -2.8  wa_data[75]
   7df6cda  u_bank_7  write         720    740.5    -20.5  wa_data[196]
   77dcbe5  u_bank_0  elbow_out     640    669.1    -29.1  rt_data[62]
   77dcbe5  u_bank_4  write         720    726.6     -6.6  wa_data[46]

Without the hold, the elbow inputs now fit (worst 617.9 ps of 620 at
``u_bank_0``) and six of eight write groups keep 46 ps or more, but the top
again took what the bank's shorter inputs gave up: ``u_bank_4``'s write
inputs went from 684.1 to 726.6 ps, 42.5 ps more, against the 19 ps that the
bank's own input paths shrank. The elbow outputs of ``u_bank_0``, whose
budget did not change, went from 549.5 to 669.1 ps on the rebuilt bank;
this group was not read further. With the hold, the repair again paid for
the held pins on the top's own paths, as in the third attempt.

Sixth attempt: the split between the two measured sides
--------------------------------------------------------

Each earlier split was followed by a rebuild of the bank against it, and each
rebuild gave the top a new bank to grow into. This split is placed between
the two sides as they stand in the release layout, and the flow keeps the
targets that built that layout. The bank's own paths were read from its
release sign-off database at SS ``func``, with the worst path from each group
(``sta`` on the final netlist and SS parasitics):

.. code-block:: text

   group       budget  worst bank path                         slack
   write          670  wb_data[24] -> wb_data_q[24]            +34.7 ps
   elbow_in       570  ij_column_1[8] -> ij_column_1_q[8]     +138.3 ps
   elbow_out      640  al_free[0]                              +60.4 ps

So the bank takes a write maximum up to 704.7 ps and an elbow input maximum
up to 708.3 ps, while the top's worst copies need 694.6 ps (``u_bank_7``) and
596.0 ps (``u_bank_5``). Commit ``eff5407`` sets the split to 700 ps for the
write inputs (5.4 ps above the top's worst copy, 4.7 ps inside the bank's
side) and 620 ps for the elbow inputs (24.0 ps above, 88.3 ps inside). The
other groups keep their values. In the bank's flow and timing views the two
input maximums stay at 670 and 570 ps, so the bank's layout, views and
netlist are those of the release, byte for byte (``final.odb``, ``final.def``
and the three views have the release's checksums), and the top is not
rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - run (commit ``eff5407``)
     - result
     - worst group
   * - bank sign-off, ``make signoff-record`` (bank part)
     - ``SIGNOFF PASS``, 27 passed; setup +4.7 ps at SS, hold +17.7 ps at FF
     - write inputs (``wb_data[24]``)
   * - flat timing SS ``func``
     - setup +29.3 ps, hold +10.3 ps; ``FLAT BUDGETS PASS``
     - write 694.6 ps of 700 (``u_bank_7``), elbow inputs 596.0 of 620
       (``u_bank_5``)
   * - flat timing FF ``func``
     - hold +3.0 ps; ``FLAT BUDGETS PASS``
     - elbow input minimum 34.0 ps of 25 (``u_bank_4``)

The write margins are small on both sides, about 5 ps. They hold for these
two layouts, and the flat check in ``make signoff`` measures them again on
every rebuild; a change on either side that moves a write path by more than
that needs a new split or a closure of that side.

Result
------

After five attempts the best layout was still that of the second split
(``d261c50``, rebuilt unchanged at ``e217239``, the release layout), with 4
of 32 counted groups over by up to 26.0 ps. The fifth attempt's layout had
fewer groups over but a worse worst group, and neither it nor the held
variants were taken into the design. Every rebuild showed the same limit: the
top's flow repairs against the bank's timing views, so its share of each path
grows to whatever the bank leaves, and holding the repair to the budgets cost
the top's own paths each time it was tried (third and fifth attempts).

The sixth attempt keeps the release layout and moves only the split, to
where both sides meet it: every counted group holds in all eight copies at
SS and FF ``func``, and the bank signs off against its side. The
``bank_budgets`` row left ``signoff/pending`` with the clean run, which
confirmed it at SS and FF in both modes (*Clean sign-off run*).
