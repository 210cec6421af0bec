Link sequence repair
====================

A fault was shown at the ports of the RTL of ``f00dc22``: a damaged next slot
that names a row whose stale link entry holds the sequence number the drain
expects is taken as the context's flit. The mend (``9d62527``) gives each
context number a sequence base that runs on across its openings, 256 times
the number after a core reset (*Interface of the receive overflow buffer*,
Link errors; *Receive overflow buffer: plan*, Slots, contexts and lanes).
This record gives the tests, the layout runs that followed on top of the
drain and reset repairs of *Drain and reset repairs*, and the sign-off of the
result.

The fault
---------

Flit *i* of a context carried the sequence number *i*, whatever the opening.
From a core reset, queue P opens context 0 and stores its flit 10 in bank 2,
row 1; after P drains, queue Q opens context 0 again and stores its flit 10 in
bank 2, row 4. INJECT columns 288 and 290 (next-slot bits 0 and 2) on Q's
flit 2 make its link entry name row 1, and the parity still passes. The
drain read row 1 for Q's flit 10, found P's entry with sequence number 10,
took it as Q's flit, freed the row (``fr_read``) and followed its next slot.
The same held for a live row of the context eight numbers away, whose flit
*i* shares the home bank.

Tests
-----

Both sequences run at the end of ``errors_and_waits`` (and of
``+test=drain_errors``), each from a core reset.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - test
     - on the RTL of ``f00dc22``
     - on the mended RTL
   * - P drains 16 flits in context 0; Q opens context 0 again and takes
       columns 288 and 290 on flit 2; then four rounds of eight 40-flit
       packets
     - ``drain port: final flit of a link error on queue f48e seen as poison
       0 end 0 bytes 32 offset 01a62e0, expected poison, end, 0 bytes, data
       0``: Q's flit 10 left with P's data and no stop
     - passes: Q stops at flit 10 with its final flit, LINK_ERRORS 1, every
       later queue drains whole, one slot lost
   * - Q opens context 0, seven one-flit queues contexts 1 to 7, R parks 16
       flits in context 8 (its flit 10 in bank 2, row 3); columns 288 and
       290 on Q's flit 2 send Q's read of flit 10 from row 6 to row 3; then
       two rounds
     - fails alike; so does a copy of the mended RTL with every sequence base
       0 after reset (``queue 2ff3 ... seen as poison 0 end 0 bytes 32``),
       which the first sequence does not catch
     - passes

The rows were read once from a simulation that printed each write command
(bank, row, link entry); the bench itself does not look inside the design.
All thirteen bench runs pass in the simulator, and ``signoff run
signoff/ofb_top.toml --only design,bench,coverage,mutants`` passed all four
groups on ``9d62527`` (the mutant run keeps the one argued survivor on
``cross_addr``).

Layout runs
-----------

The bank's RTL did not change, so its build of ``ec5fa7e`` stands (LEF,
views and GDS the same). The top was laid out again from synthesis with the
flow of ``f00dc22``, on 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - run
     - change
     - result
   * - L1
     - ``9d62527``, the flow as it was
     - synthesis to final in about 19 minutes. Tree latency 289 to 573 ps
       (skew 284 ps), mean register arrival 540.6 ps (bank pin target
       267.3 ps, against 237.4 ps on ``ec5fa7e``). Routed without overflow.
       The repair on the routed top started at -106.0 ps setup and -65.7 ps
       hold; its pass with the budget limits ended 40.1 ps short of them on
       ``u_bank_7/ij_column_0[1]``, and its pass on the constraints at
       -20.5 ps, on the enables of five of the seven clock gates of the
       drain output's buffer (``drn_ready`` through five cells; gate clocks
       at 405 to 437 ps against a mean of about 590 ps); hold +3.2 ps
   * - e1
     - a scratch session on L1's repaired database: a BUFx2 before the
       clock pins of the gates of each of their two clock leaves, then the
       routed repair
     - read again in a new session: setup +10.1 ps, hold +3.0 ps. Read in
       the same session it showed -24.7 ps, since the port delays count
       from the register nearest the mean arrival, which the constraints had
       chosen among the buffer entries behind those gates
   * - L2
     - ``27d5cb4``/``425d696``: that step as a stage of its own
       (``tools/hooks/top_gates.tcl``) between the repair and the final
       stage, the buffers placed before the constraints are read
     - the stage's reading +10.2 ps, hold +3.0 ps. Flat timing: SS ``func``
       setup -1.4 ps on ``arr_b_offset[0]`` (many hold buffers from the
       input hold margin, and a reference register 5.5 ps later than the
       top's own reading), hold +5.8 ps; SS ``shift`` +464.2 / +5.8 ps; FF
       ``func`` +186.1 / +2.9 ps; FF ``shift`` +673.0 / +2.9 ps; five budget
       groups over at SS
   * - L3
     - ``a74dcc3``/``7963445``: the stage repairs against input delays 15 ps
       later than the constraints', then again with the budget limits
     - the limits' pass ended 39.9 ps short on ``u_bank_7/ij_column_0[1]``
       (110 endpoints); the stage's reading +8.3 ps with the later inputs,
       hold +3.0 ps. Flat timing below
   * - e2
     - a scratch session on L3's database: the 19 INJECT registers and the
       inverters behind them moved to x = 60 um in the central channel, the
       427 buffers of their fanout trees removed, their clock pins hung on
       the nearest clock leaf (7 um away), then the routed repair with and
       without the budget limits
     - the repair started at -1,641.4 ps with 773 pins at their slew and
       load limits, and undid four of its rounds for routing violations (best
       -402.6 ps); stopped. Such a move needs buffering before routing, that
       is at placement, where each change gave the top a different tree
       (*Flat timing closure*)

Flat timing of L3
-----------------

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS
     - hold WNS
     - budget groups over
   * - SS, ``func``
     - +10.0 ps
     - +5.7 ps
     - 5
   * - SS, ``shift``
     - +463.0 ps
     - +5.7 ps
     - 6
   * - FF, ``func``
     - +181.7 ps
     - +3.0 ps
     - 0
   * - FF, ``shift``
     - +672.3 ps
     - +3.0 ps
     - 0

The interface table passes in every case. The groups over at SS::

    u_bank_3  write         700    708.4     -8.4  wa_data[203]
    u_bank_4  write         700    703.2     -3.2  wa_valid
    u_bank_5  elbow_out     640    640.6     -0.6  rt_link_next[4]
    u_bank_7  write         700    714.3    -14.3  wa_link[5]
    u_bank_7  elbow_in      620    666.9    -46.9  ij_column_0[1]
    u_bank_5  scan_in      4520   4521.1     -1.1  scan_in[0]      (shift only)

``ij_column_0[1]`` runs from the INJECT register at x = 431 um west along the
central channel to x = 64 um, north over ``u_bank_5`` to the north channel
and east to ``u_bank_7``, about 690 um through 17 buffers; ``wa_link[5]``
from port A's write register at x = 296 um takes the same way, about 550 um.
The repair with the budget limits read ``u_bank_7/ij_column_0[1]`` 39.9 ps
short and 110 endpoints over their limits, and changed nothing more. The
budgets stay open.

The top's sign-off of L3
------------------------

``signoff run signoff/ofb_top.toml -j 4 --record`` on L3 (03:38 UTC) passed
lock, size, design, structure, placement, equivalence, crossings, rtl, grid,
bench, LVS, coverage, macros, electrical, parasitics, corners, power, IR drop
and routing, and failed slack::

    FAIL  slack        38 of 39 items passed, 1919 s
          fail setup/func/SS: -0.000528 ns (at least 0), arr_a_data[244] to
          u_control.u_arrival_a.port_data[244]$_DFF_P_/D; 1 of 38063 endpoints miss

The port delays count from the register nearest the mean clock arrival,
which the constraints choose when they are read. The clock gate stage read
them before any parasitics and so counted from
``u_control.u_arrival_a.look_fields[0]`` (586.8 ps at SS), where sign-off,
on extracted wires, counts from ``tail_n[2]`` of context 9's lane 1
(610.0 ps). Read again on the extracted wires, the path had +0.6 ps against
+23.8 ps before. The run was stopped after 55 minutes, with DRC, the gate
simulations and the mutants still to come, to lay out L4.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - run
     - change
     - result
   * - L4
     - ``59b4ca9``: the clock gate stage reads the constraints again once the
       first repair has routed and the wires are extracted, and repairs
       against input delays 5 ps later than the constraints', within the
       budget limits, then on the constraints alone
     - the port delays now count from ``tail_n[2]`` of context 9's lane 1;
       the limits' pass ended 39.2 ps short of them; the last pass ended at
       +0.4 ps with the later inputs, on the enable of a drain output gate,
       hold +3.0 ps. Read afresh on the final wires: setup +5.4 ps, the
       input paths +8.4 ps and more

Flat timing of L4:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS
     - hold WNS
     - budget groups over
   * - SS, ``func``
     - +15.1 ps
     - +5.8 ps
     - 4
   * - SS, ``shift``
     - +463.9 ps
     - +5.8 ps
     - 4
   * - FF, ``func``
     - +186.8 ps
     - +2.9 ps
     - 0
   * - FF, ``shift``
     - +672.8 ps
     - +2.9 ps
     - 0

The groups over at SS, in both modes::

    u_bank_3  write         700    708.2     -8.2  wa_data[203]
    u_bank_4  write         700    701.6     -1.6  wa_data[71]
    u_bank_7  write         700    712.1    -12.1  wb_valid
    u_bank_7  elbow_in      620    666.3    -46.3  ij_column_0[1]

A scratch session (e3) on L4's database took the 426 buffers out of the
INJECT registers' fanout trees, buffered those nets again from placement
estimates (``repair_design``) and let the routed repair route them, then
repaired within the budget limits. ``ij_column_0[1]`` then reached
``u_bank_7`` at 1,043 ps against 1,199 ps on L4, but other bits of the same
trees stayed over their limits (worst ``u_bank_5/ij_column_0[2]``, 26.4 ps
over a limit that keeps 20 ps of margin, where flat timing has read these
paths up to 26 ps later than the limits). It was not laid out further.

Sign-off of L4
--------------

* Bank: ``SIGNOFF PASS``, 28 checks passed, figures written by ``--record``
  (setup +5.7 ps, hold +12.4 ps, 33.4 mW); the bank of ``ec5fa7e``.
* Top: ``signoff run signoff/ofb_top.toml -j 4 --record``, started 04:44 UTC.
  By 07:30 UTC lock, size, design, structure, placement, equivalence,
  crossings, LVS, grid, rtl, power, coverage, bench, electrical, parasitics,
  slack (39 of 39), corners, IR drop, gate simulation (24 of 24), routing,
  mutants (the argued ``cross_addr`` survivor) and DRC (the default draw)
  had passed, and rebuilt, frozen and antenna were not applicable. The
  timing audit of both modes at SS, behind clocks, SDC, constrained,
  exceptions, levels, goals, faults and the record, was still running,
  a third of the way through its second pass over the ports. Worst slacks
  from its reports: setup +7.2 ps (SS ``func``), hold +6.4 ps at SS and
  +1.8 ps at FF. IR drop 1.38% (VDD) and 1.17% (VSS).
* Project checks on the final netlists: ``make xcheck``, ``make slvt`` (top
  29.9%, whole 12.7%), ``make scan-bank``, ``make scan-top`` (48 chains,
  44,707 flops), ``make reset-paths`` and ``make bank-rows`` pass.
* ``make handoff``: 24 items pass, the bank's ``rst_core_n`` arcs fail as on
  the layouts of ``ec5fa7e``.
* CI: ``.ci/run`` on a fresh clone of ``af7d29e`` with an empty ``HOME``,
  ``CI PASS`` in 23 minutes.

Launch clocks (L5)
------------------

The four budget groups over at SS on L4 all end in paths from two kinds of
top register that drive every bank: the INJECT column registers and the
write registers. L4's tree clocked them late, the INJECT registers at
594 ps and the write registers, behind their clock gates, at 629 to 660 ps
(SS), against a mean register arrival of 572 ps, while their data inputs had
323 ps and 237 ps of setup slack. Earlier clocks there shorten every one of
those paths without costing a data input anything. The hold at their
outputs (scan links, the banks' minimum budgets, 30.6 ps of margin at FF on
``u_bank_0``'s write inputs and 30.8 ps on ``u_bank_4``'s elbow inputs)
bounds how much earlier.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - run
     - change
     - result
   * - s1
     - a scratch session on L4's database: the tree repair of the layout
       tool with 120 ps of useful skew, within the budget limits
     - its round on ``clk_core`` changed 840 clock cells and connections,
       read setup -69.5 ps and hold -8.1 ps, and was undone; nothing gained
   * - s2 A
     - a scratch session on L4's database: the 21 ungated INJECT and valid
       registers on a new ``BUFx4f`` driven from the tree net three levels
       above their leaves, each leaf of the two write registers' gated trees
       driven from the net above its parent (8 parents removed); the routed
       repair, then the repair within the budget limits
     - INJECT registers clocked at 565 to 569 ps, write registers at 612 to
       641 ps; the pass within the limits ended with every bank pin inside
       them (worst bank pin +8.3 ps, against -39.4 ps on L4); last pass
       +4.0 ps setup, +3.1 ps hold
   * - s2 B
     - s2 A, and the INJECT fanout's 426 buffers taken out and the nets
       buffered again from placement estimates (as e3)
     - the limits' pass ended at -22.0 ps; dropped
   * - L5
     - ``c7cc55a``/``ca7b26b``: s2 A as a stage of its own (``top-skew``,
       ``tools/hooks/top_skew.tcl``) between the clock gate stage and the
       final step, which reads the constraints as the clock gate stage does
       and stops on a wiring fault; the stages before it as on L4
     - the stage took about 4 minutes on 8 threads: port delays still from
       ``tail_n[2]`` of context 9's lane 1, worst setup +0.9 ps against
       inputs 5 ps later than the constraints', hold +3.1 ps, no wiring
       fault. The final step's report: setup +14.9 ps (SS), hold +5.8 ps
       (SS) and +2.9 ps (FF); 121,829 cells

Flat timing of L5 (``make flat-slow-func`` and the other three cases on the
build of ``ca7b26b``):

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS
     - hold WNS
     - budget groups over
   * - SS, ``func``
     - +14.5 ps
     - +5.8 ps
     - 0
   * - SS, ``shift``
     - +464.3 ps
     - +5.8 ps
     - 0
   * - FF, ``func``
     - +187.6 ps
     - +2.9 ps
     - 0
   * - FF, ``shift``
     - +672.8 ps
     - +2.9 ps
     - 0

Every case prints ``FLAT PASS``, ``FLAT BUDGETS PASS`` and ``FLAT INTERFACES
PASS``. The groups nearest their maximum at SS ``func``::

    u_bank_7  elbow_in      620    613.0      7.0  ij_column_1[0]
    u_bank_4  write         700    682.2     17.8  wa_data[84]
    u_bank_0  write         700    679.6     20.4  wb_data[0]

and nearest their minimum at FF ``func``: ``u_bank_1``'s core reset 34.6 ps
of 25, ``u_bank_0``'s write inputs 32.2 ps of 10 (``wb_data[123]``),
``u_bank_4``'s elbow inputs 52.8 ps of 25. In ``shift`` the scan inputs keep
57.0 ps of their 4,520 ps. ``ij_column_0[1]``, 666.3 ps at ``u_bank_7`` on
L4, is no longer the worst of its group.

A second whole run of the top's sign-off on L4 (``--record``, from 08:34 UTC)
had passed lock, size, design, structure, placement, equivalence, crossings,
grid, LVS, macros, rtl, coverage, bench, electrical, parasitics, slack,
corners and power when it was stopped at 09:22 UTC for L5.

Sign-off of L5
--------------

* Bank: the bank of ``ec5fa7e`` and its ``SIGNOFF PASS`` run (above).
* Top: ``signoff run signoff/ofb_top.toml -j 4 --record``, 09:24 to 12:50
  UTC: ``SIGNOFF FAIL ofb_top (not signed off): 27 passed; failed: clocks;
  open: goals``. Passed: lock, size, design, structure, placement,
  equivalence, crossings, grid, LVS, macros, rtl, coverage (lines 99.8%,
  branches 98.9%), bench, electrical, parasitics, slack (39 of 39), corners,
  power (311.1 mW), IR drop, routing, gate simulation (24 of 24), mutants
  (29 of 30; the survivor ``load_fields`` inverted in the logic of
  ``cross_addr``, the argued one), DRC (396 windows, 616,633 markers in the
  16 stock rules, none elsewhere), exceptions, constrained, SDC and levels.
  Goals open on the pending drain rate (0.778). Clocks failed one of 16
  items::

      fail port_skew/func/SS/clk_core: 0.050582 ns (at most 0.0457),
      u_drain_output.g_buffer[0].entry[78]$_DFF_P_/CLK at 0.6141, mean 0.5635;
      2 of 998 port registers over

  The same item passes at TT (34.2 ps) and FF (35.0 ps) and in ``shift``
  (its limit 0.5 ns there). The late entries are behind the clock gates that
  ``top-gates`` delays with a buffer on each clock leaf; no run before this
  one reached the clocks group on a layout with that stage (L3's run was
  stopped, L4's two runs stopped before it). Read by the layout tool on the
  final databases of L4 and L5 with the same constraints,
  ``g_buffer[0].entry[78]`` takes its clock at 668.7 ps on both, the drain
  output's buffer entries at 639.1 to 682.6 ps (L4) and 639.4 to 682.8 ps
  (L5), and the 612 arrival port registers at 627.0 to 640.4 ps and 627.0 to
  640.7 ps: the launch clock stage moved none of them, and the miss comes
  with the clock gate stage. Worst slacks: setup +6.8 ps (SS
  ``func``), hold +6.4 ps at SS and +1.8 ps at FF; IR drop 1.39% (VDD) and
  1.19% (VSS). ``--record`` wrote the run's figures to ``runs/signoff.csv``;
  they were not kept there, since the run failed.
* Project checks on the final netlists: ``make xcheck``, ``make slvt`` (top
  121,829 cells, 29.9% SLVT; whole 12.7%), ``make scan-bank``, ``make
  scan-top`` (48 chains, 44,707 flops), ``make reset-paths`` and ``make
  bank-rows`` pass.
* ``make handoff``: 24 items pass, the bank's ``rst_core_n`` arcs fail
  (4.02 ps at SS, 2.54 ps at FF); the top's largest difference is 1.70 ps.
* CI: ``.ci/run`` on a fresh clone of ``730167f`` with an empty ``HOME``,
  ``CI PASS`` in 1,457 s.

Scan-end entries (L6)
---------------------

The two entries over the port skew are port registers only as ends of scan
chains: ``g_buffer[0].entry[78]`` takes ``scan_in`` at its scan input and
``entry[76]`` drives ``scan_out[34]``; ``entry[166]`` and ``entry[193]`` end
two more chains in the same gate's tree. The layout tool, on the final
database of ``66efa68`` rebuilt from scratch (the same stages as
``ca7b26b``; its skew stage's rounds read the same slacks), clocks the four
at 654.8 to 668.6 ps at SS against a mean of 616.0 ps over the 998 port
registers (its own derated reading, 52.6 ps for the 50.6 ps of sign-off).
Their path from the clock root runs through the delay buffer of the clock
gate stage (403 to 474 ps), the gate (474 to 516 ps) and four levels of the
gate's own tree, and the tree nets two levels above their leaves take the
clock at 574 to 581 ps. Their data inputs have over 440 ps of setup slack.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - run
     - change
     - result
   * - L6 a
     - ``a91ab80``: in ``top-skew``, the four entries, found by the timer's
       fanout from ``scan_in`` and fanin from ``scan_out``, on a new
       ``BUFx4f`` for each pair, driven from the tree net two levels above
       their leaves, moved before the stage's repairs
     - entries at 612.8 to 618.7 ps, widest port register +34.5 ps (an
       arrival entry); but the repair within the budget limits undid its
       new routes for late nets (on L5 it kept 363 of them), and flat timing
       at SS ``func`` read ``u_bank_7``'s elbow inputs at 625.7 ps of 620
       (``ij_column_0[1]``): ``FLAT BUDGETS FAIL``, 1 group. Dropped
   * - L6
     - ``d61519e``: the same move after the stage's last repair, then one
       more ``repair_routed_timing`` that routes the two new clock nets and
       mends hold
     - the stage's repairs read the same slacks as on L5, round by round;
       after the move hold read -45.8 ps and the last repair took it to
       +3.1 ps, setup +0.9 ps against inputs 5 ps late. Entries at 613.5 to
       619.7 ps against the port delays' register at 610.2 ps; in the port
       register reading, mean 615.8 ps, latest +34.2 ps (arrival A's
       ``g_entry[4].entry_fields[29]``), earliest -44.2 ps
       (``drn_data[170]``, -44.4 ps on L5). Final step: setup +14.8 ps (SS),
       hold +4.5 ps (SS) and +2.9 ps (FF); 121,934 cells

Flat timing of L6 (``make flat-slow-func`` and the other three cases on the
build of ``d61519e``):

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS
     - hold WNS
     - budget groups over
   * - SS, ``func``
     - +14.4 ps
     - +4.4 ps
     - 0
   * - SS, ``shift``
     - +464.3 ps
     - +4.4 ps
     - 0
   * - FF, ``func``
     - +187.6 ps
     - +2.9 ps
     - 0
   * - FF, ``shift``
     - +672.8 ps
     - +2.9 ps
     - 0

Every case prints ``FLAT PASS``, ``FLAT BUDGETS PASS`` and ``FLAT INTERFACES
PASS``. The groups nearest their maximum at SS ``func``::

    u_bank_7  elbow_in      620    613.1      6.9  ij_column_1[0]
    u_bank_4  write         700    682.2     17.8  wa_data[84]
    u_bank_0  write         700    679.6     20.4  wb_data[0]

and nearest their minimum at FF ``func``, as on L5: ``u_bank_1``'s core
reset 34.6 ps of 25, ``u_bank_0``'s write inputs 32.2 ps of 10
(``wb_data[123]``), ``u_bank_4``'s elbow inputs 52.8 ps of 25. In ``shift``
the scan inputs keep 57.0 ps of their 4,520 ps.

Sign-off of L6
--------------

The build was rebuilt from an empty ``build/`` at ``66efa68`` and then
``d61519e`` (both levels, synthesis on).

* Bank: ``signoff run signoff/ofb_bank.toml -j 4 --record``, 03:13 to
  03:40 UTC: ``SIGNOFF PASS``, 28 checks passed; the figures written to
  ``runs/signoff.csv`` equal the record's.
* Top: ``signoff run signoff/ofb_top.toml -j 4 --record``, 03:47 to 07:49
  UTC: ``SIGNOFF OPEN ofb_top (not signed off): 28 passed; open: goals``.
  Clocks passed 16 of 16; the port skew items read::

      pass port_skew/func/SS/clk_core: 0.034789 ns (at most 0.0457),
      u_drain_output.drn_data[170]$_DFFE_PP_/CLK at 0.5289, mean 0.5637;
      0 of 998 port registers over
      pass port_skew/func/FF/clk_core: 0.034849 ns (at most 0.0457),
      u_control.u_arrival_a.g_entry[4].entry_fields[29]$_DFF_P_/CLK at
      0.3777, mean 0.3428; 0 of 998 port registers over

  and the timer's clock arrival at SS of the four moved entries is 563.4 to
  569.4 ps (``entry[78]`` 614.1 ps on L5). Slack 39 of 39: setup +7.2 ps
  (SS ``func``, ``arr_a_data[114]``), hold +4.4 ps at SS and +1.8 ps at FF
  (``drn_data[255]`` to ``g_buffer[3].entry[277]``'s scan input). Mutants
  29 of 30, the survivor the argued ``cross_addr`` load; gate simulation
  24 of 24; DRC on the default draw of 396 windows; IR drop 1.39% (VDD)
  and 1.19% (VSS); 311.1 mW. Goals open on the pending drain rate (0.778).
  ``--record`` wrote 18 figures: cell area 17,102.6 um\ :sup:`2` (16,161.4
  before), synthesis cells 60,076 (55,891), setup +7.2 ps (+14.3), hold
  +1.8 ps (+1.6), power 311.1 mW (308.8), 76,920 timed endpoints (76,152),
  wire 2.060 m (2.041); the recorded figures were from the layouts of
  ``d342586``, before the link sequence repair's RTL.
* Project checks on the final netlists: ``make xcheck``, ``make slvt`` (top
  121,934 cells, 29.9% SLVT; whole 12.7%), ``make scan-bank``, ``make
  scan-top`` (48 chains, 44,707 flops), ``make reset-paths`` and ``make
  bank-rows`` pass.
* ``make handoff``: 24 items pass, the bank's ``rst_core_n`` arcs fail
  (4.02 ps at SS, 2.54 ps at FF); the top's largest difference is 1.70 ps.
* CI: ``.ci/run`` on a fresh clone of ``d61519e`` with an empty ``HOME``,
  ``CI PASS`` in about 24 minutes (04:03 to 04:27 UTC).
