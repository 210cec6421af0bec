Flat timing closure
===================

The layouts of ``ec5fa7e`` (run record *Drain and reset repairs*) met setup and
hold at sign-off on both levels but failed flat timing in two ways: at FF the
top's arrival port registers missed hold by up to 17.1 ps on 183 endpoints in
both modes, and at SS seven bank budget groups were over their maximum in
``func`` and twelve in ``shift`` while every path met setup. This record gives
the layout runs that followed, what was kept, and the checks on the result.
Every run used the flow's own thread counts (bank 8, top 8) unless the table
says otherwise; the figures are from the flow's logs.

Causes
------

*Hold at FF.* Flat timing gives the ports' reference arrival as the mean clock
arrival over all registers, the banks' included. The banks' trees are of RVT
buffers (the tree builder's own choice) and take 0.55 of their SS insertion at
FF (min clock tree path 209 ps at SS, 116 ps at FF), the top's tree of SLVT
buffers about 0.72. At FF the banks' registers therefore run ahead of the
top's, the flat mean comes earlier than the top's own reference, and the input
ports' hold paths lose the difference. The repair on the routed top already
held the core clock's inputs against a 10 ps earlier arrival, which had covered
the 9.4 ps seen on the layout of ``d28a479``; here it did not.

*Budgets at SS.* The bank's timing view grants the top the whole cycle less the
bank's own side at each pin, which exceeds the group's budget wherever the
bank's side has slack, so nothing in the top's flow held its side to the
budget. The worst group, ``u_bank_0``'s elbow inputs at 706.5 ps of 620, ran
through ``ij_column_0`` from INJECT's register, which placement had put beside
the register port east of ``u_bank_4``.

Layout runs
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - run
     - change against the flow of ``ec5fa7e``
     - result
   * - A
     - bank tree of SLVT buffers (``CTS_BUF_LIST``), insertion 148 to 170 ps
       at SS and 94 to 113 at FF; the top's bank clock pins balanced
       against the bank registers' mean insertion (156.8 ps, from a new file
       of the bank's abstract step) instead of the view's largest (an SRAM
       clock pin); INJECT's column and double registers and the banks' reset
       registers moved after global placement to the free spot nearest their
       farthest bank pin
     - bank flow setup +27.2 ps, hold +11.4 ps, 21,091 cells; bank sign-off
       ``SIGNOFF PASS`` (setup +8.4 ps, hold +11.2 ps). Top: hold repair after
       the tree at its buffer limit (17,246); global routing's repair added
       17,055 buffers (3,132 long wires, 11,561 nets sharpened) and global
       routing overflowed (GRT-0232; 2,780 nets across the edge of the area
       at the notch's corner above ``u_bank_4`` against 2,386 tracks)
   * - R1
     - A, with path limits from the bank port budgets in the tree stage
     - the moved INJECT register had left its output inverter behind at
       x = 426 um (1,264 ps to ``u_bank_0``); the scan outputs' limits lacked
       the top's mean arrival (-705.5 ps); overflow as A (2,687 nets against
       2,378 tracks)
   * - R2
     - R1 mended, and a placement keep-out over the channel at the notch's
       corner
     - detailed placement refused the 45 tap cells under the keep-out
       (DPL-0033)
   * - R3
     - R2 with the keep-out cut around the tap columns
     - hold repair at its limit; the north banks' scan links led the tree
       stage's repair (``scan_out[25]`` at -597 ps); global routing
       overflowed at the west column (1,716 nets against 1,582 tracks)
   * - X1
     - R3, and global routing's repair without the aim's crosstalk terms
     - global routing's repair added 368 buffers, but its setup repair was
       taken back (-263 ps); routed; the repair on the routed top stopped at
       -198.7 ps
   * - nb
     - A with the keep-out, no limits; 7 threads
     - passed global routing after rerouting; detailed routing left 85 shorts
       and the report stopped (RCX-0577)
   * - Y
     - R3 without the scan links' limits; the moved registers take along the
       multiplexer that holds their value
     - hold closed after the tree; global routing's repair read -497 ps,
       with a launching clock of 844 ps and 123 ps of slew beside the
       keep-out; stopped in detailed routing
   * - pb
     - the RVT bank again, the registers moved, the bank pins balanced
       against the registers' mean (222.4 ps); 7 and 8 threads
     - mean register arrival of the top's tree 576.9 ps (510.7 at
       ``ec5fa7e``); on 7 threads routed, and the repair on the routed top
       ended at -164 ps of setup and -124.7 ps of hold with 2,338 routing
       violations; stopped
   * - F
     - the flow of ``ec5fa7e``; the repair on the routed top holds the core
       clock's inputs against a 30 ps earlier arrival and bounds the paths at
       the bank pins by their budgets
     - placement, tree, routing identical to ``ec5fa7e`` (the tree's bank pin
       target 237.4 ps, ``u_bank_0`` at 258.4 ps, as then); the repair's
       first try set the limits before any extraction, read the top's mean
       arrival as 287.3 ps against 540.7 ps and stopped on the scan outputs'
       limits (-314.5 ps); with the limits on extracted wires it closed
       (below)

Each variant of the top's tree stage came out with a different tree (mean
register arrival from 430 to 577 ps), and none of A to pb both routed and
closed. Their changes were taken out again (``212c1dd``), except the bank's
file of its registers' mean insertion, which the budget limits read.

The repair on the routed top
----------------------------

``tools/hooks/top_eco.tcl`` now:

* extracts the routed wires, then sets the budget limits of
  ``flow/scripts/top_budgets.tcl``: 7,712 bank pins under 71 limits (inputs:
  budget + 222.4 ps + the view's setup; outputs: budget + the view's clock to
  output - 222.4 ps, plus the top's mean arrival where the path ends at a
  port; scan links bounded by the 520 ps that shift leaves inside the die),
  each with the 30 ps setup uncertainty added back less a 20 ps margin;
* holds the core clock's inputs against a 40 ps earlier arrival;
* repairs with ``-all_gains -more_rounds``, takes the limits back and repairs
  a second time against the constraints alone.

Each step answered a reading of the one before, on the same routed database
(placement, tree and routing of ``ec5fa7e``):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - repair
     - the repair's own reading at its end
     - flat timing
   * - limits set before extraction (top mean read as 287.3 ps)
     - -314.5 ps, on the scan outputs' limits
     - not run
   * - limits on extracted wires, no margin, input margin 30 ps
     - +4.6 ps, hold +2.8 ps
     - SS ``func`` +4.9 / +5.7 ps; FF ``func`` +219.5 / +0.2 ps;
       ``u_bank_5`` elbow inputs 627.7 ps of 620
   * - margin 20 ps
     - stopped at once at -156.3 ps (too far from its target)
     - not run
   * - margin 20 ps, ``-all_gains -more_rounds`` (``13b698d``)
     - -10.8 ps by the limits, hold +3.1 ps
     - all four cases' budgets within their groups; setup +0.3 ps at SS
       ``func``; hold -0.0 ps at FF in both modes (``arr_b_queue[7]``)
   * - input margin 40 ps (``f227dc1``)
     - -17.1 ps by the limits, hold +3.1 ps
     - hold +3.1 ps at FF; setup -5.6 ps at SS ``func`` on two of the
       register file's counters (``counter[159]``, ``counter[191]``)
   * - a second repair on the constraints alone (``d342586``)
     - first -17.1 ps; second from -5.5 to +8.6 ps, hold +3.1 ps
     - below

The layout of ``d342586``
-------------------------

The bank is the bank of ``ec5fa7e`` (its LEF and three timing views are the
same files, byte for byte); the top has the placement, tree and routing of ``ec5fa7e`` and the new
repair. The repair added 769 hold buffers and gave 15,471 SLVT cells their LVT
twins, leaving the top at 30.0% SLVT (115,547 cells).

Flat timing (``make flat-slow-func`` and the like, one session at a time
beside the top's sign-off run):

.. list-table::
   :header-rows: 1

   * - case
     - setup WNS
     - hold WNS
     - budgets
   * - SS ``func``
     - +8.4 ps
     - +5.1 ps
     - **1 group over**: ``u_bank_5`` elbow inputs 630.7 ps of 620
       (``ij_column_0[6]``); least margin otherwise 6.2 ps (``u_bank_6``
       elbow inputs)
   * - FF ``func``
     - +207.8 ps
     - +3.1 ps
     - pass
   * - SS ``shift``
     - +327.8 ps
     - +5.1 ps
     - **3 groups over**: ``u_bank_5`` elbow inputs as above, and the scan
       outputs of ``u_bank_5`` (4,529.7 ps of 4,520) and ``u_bank_6``
       (4,525.9 ps)
   * - FF ``shift``
     - +601.6 ps
     - +3.1 ps
     - pass

The interface table passes in all four cases. Each session took 790 to 830 s.
The budget misses run from the INJECT register, which placement puts beside
the register port (x = 441 um), about 540 um from ``u_bank_5``'s pins, and
along the scan links of the north banks to the scan ports on the south edge.
The first repair's reading of the limits ended 17.1 ps short of them with the
20 ps margin, and the second repair, on the constraints alone, does not guard
them.

Project checks on this layout: ``make slvt`` (top 30.0%, whole 12.4%),
``make scan-top`` (48 chains, 44,515 flops) and ``make reset-paths`` pass;
``make xcheck``, ``make scan-bank`` (4 chains, 3,546 flops) and ``make
bank-rows`` passed on the same bank and RTL earlier in the session.

``make handoff`` on this layout: 23 items pass and the same three arcs fail as
on ``ec5fa7e`` (bank ``rst_core_n`` setup at SS +4.02 ps and hold at FF
+2.54 ps, top ``reg_wdata[24]`` hold at FF +8.32 ps, each more pessimistic in
the view), 190 s. The bank's sign-off (``signoff run signoff/ofb_bank.toml -j
4``): ``SIGNOFF PASS``, 29 passed, the record compared; setup +5.7 ps, hold
+12.4 ps, 33.4 mW, as recorded. CI (``.ci/run``, empty ``HOME``, ``JOBS=4``)
on a fresh clone of ``f227dc1``: ``CI PASS``.

Top sign-off (``signoff run signoff/ofb_top.toml -j 4 --record``, 22:29 to
01:07 UTC, 9,520 s, the flat sessions and the hand-off check running one at a
time beside it):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1198 s
   PASS  mutants      2 of 2 items passed, 6373 s
   PASS  drc          3 of 3 items passed, 8358 s
   OPEN  goals        4 of 5 items passed, 0 s
   SIGNOFF OPEN ofb_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Setup +14.3 ps, hold +1.6 ps, IR drop 1.16%, power 308.8 mW; the open goal is
the drain rate of ``signoff/pending`` (0.778). The mutant survivor is the
``cross_addr`` mutant argued in *Verification*; DRC ran on the default draw of
396 windows, with 601,802 markers only in the 16 stock rules. The figures are
in ``runs/signoff.csv``.
