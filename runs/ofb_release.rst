Release 1.0 sign-off run
========================

The release run is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone of commit ``e4c1eb3`` with an empty ``build/``: both layouts from RTL,
the sign-off command at both levels with the release bars, and the project's
checks. The layouts are those of ``d261c50``, rebuilt unchanged: the commits
since change records, documents and make recipes, and no design, constraint
or flow input. The final DEF and netlist of the release build are identical
to those of the build of ``e217239``.

Run
---

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - step
     - time (UTC)
     - result
   * - bank flow beside the top's synthesis
     - 01:28 to 01:29
     - both made
   * - bank sign-off beside the top's flow
     - 01:29 to 01:52
     - ``SIGNOFF PASS`` (bank, 20 minutes); top flow 23 minutes
   * - top sign-off beside the project's checks
     - from 01:52
     - ``SIGNOFF PASS`` (top, 3 h 18 min); the project's checks beside it,
       flat timing failing on the bank budgets
   * - the whole run
     - 01:28 to 05:10
     - 13,338 s; ``signoff: failed: flat-timing``, make exits 1

The bank's summary line:

.. code-block:: text

   SIGNOFF PASS ofb_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in the clone, which has no specification lock
beside it. ``signoff lock`` and ``--only lock`` at both levels, run in the
project's own checkout during the release run (the limits files are those of
``e4c1eb3``), gave ``LOCK PASS`` and passed.

Bank figures (release run): setup +34.7 ps at SS (``wb_data[24]`` into its
port register), hold +17.7 ps at FF (a scan link in the write buffer), IR
drop 0.315% VDD and 0.270% VSS (limit 0.5%), power 33.49 mW at TT on the
``workload`` test, 14,678 cells (buffers and ties aside), mutants 28 of 30
(93.3%; control 20 of 20), line and branch coverage 100%, DRC on 36 of the
bank's 135 windows with no marker beyond the stock rules.

The top's summary line:

.. code-block:: text

   SIGNOFF PASS ofb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Top figures (release run): setup +36.6 ps at SS in ``func`` (the context
table's ``release_close_last`` into ``unreserved``), hold +11.1 ps at SS and
+3.2 ps at FF, IR drop 1.26% VDD and 1.16% VSS (limit 2.0%), power 315.9 mW
at TT with each bank counted at its own run's 33.49 mW, 57,634 cells
(buffers and ties aside, limit 114,000), die 192,361 um\ :sup:`2` (goal met
at the frozen outline), mutants 27 of 30 (90%; control 20 of 20), lines
99.6% and branches 98.5% covered, the timing audit (clocks, SDC,
constrained, exceptions) in 10,327 s, DRC on 396 windows in 11,846 s with no
marker beyond the stock rules, LVS traced, ``record`` within 2% on all 20
figures. The equivalence of the top's netlist with its RTL rests on 20,000
random cycles for 11 of 53,291 compare points. Three mutants survive, the
same three that *Verification* shows no functional test can tell from the
design (the register front end's field load, context 9's final flit, and bank
7's ``read_valid`` reset).

Record before the run
---------------------

A release run compares its main figures with ``runs/signoff.csv`` (within
2%) and cannot write it. ``make signoff-record`` on the build of ``e217239``
wrote them (commit ``a018c8d``), but it ran the bank with ``--only`` into a
folder of its own, and the top counts each bank copy's power from the bank's
whole run under ``build/signoff/ofb_bank``: the top's record gave 48.0 mW,
the top alone. The release's own ``ir`` check read 316 mW, banks included.
The top's power was recorded again in the release clone once its bank run
had passed there (``--record --only power``, 315.9 mW, commit ``fdc083e``),
before the release's top run reached its ``record`` check, and
``make signoff-record`` now runs the bank whole first.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - result in the release run
   * - ``make xcheck``
     - pass: no control output unknown after reset
   * - ``make slvt``
     - pass: bank 0.4% (85 of 20,900 cells), top 30.0% (35,116 of 117,054),
       the whole 12.6% (limit 35%)
   * - ``make scan-bank``
     - pass: 4 chains, 3,513 flops
   * - ``make scan-top``
     - pass: 48 chains, 44,044 flops
   * - ``make flat-timing``
     - fails on the bank budgets alone, below

Flat timing, both netlists with their extracted parasitics (972, 818, 739
and 669 s for the four cases):

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 20 32

   * - case
     - setup WNS
     - hold WNS
     - budgets
     - least budget margin
   * - SS ``func``
     - +29.3 ps
     - +10.3 ps
     - 4 groups over
     - write 694.6 ps of 670 (``u_bank_7``)
   * - SS ``shift``
     - +375.3 ps
     - +10.3 ps
     - the same 4 over
     - scan shift 4,481.1 ps of 4,520 (``u_bank_5``), met
   * - FF ``func``
     - +231.1 ps
     - +3.0 ps
     - pass
     - earliest 34.0 ps against a 25 ps minimum (``u_bank_4``)
   * - FF ``shift``
     - +607.4 ps
     - +3.0 ps
     - pass
     -

Every case meets setup and hold with no unconstrained or unannotated
endpoint. The per-bank request and return table passes (all 16 paths
positive, least +34.3 ps at ``u_bank_7``'s request); it stands in the
*Integration notes*. The budget miss is the one of *Bank port budgets
against flat timing*, open after three attempts.

DRC coverage
------------

The sign-off DRC of a die this size runs the deck on a drawn fifth of its
windows: 396 of 1,980 (55 by 36 windows of 9.87 x 9.84 um). Two more draws
ran on the same layout with the command's own ``--seed`` option, each with its
own ``--out`` (``make drc-seeds``, ``-j 3`` each, side by side with the release
run, on the build of ``e217239``, whose final DEF and netlist are those of the
release build):

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - draw
     - windows
     - time
     - result
   * - release run (default draw)
     - 396
     - 11,846 s
     - pass: no marker beyond the stock rules (618,314 markers in 16 such
       rules)
   * - ``--seed 2``
     - 396
     - 6,822 s
     - pass: no marker beyond the rules that stock blocks break (617,556
       markers in 16 such rules, not judged)
   * - ``--seed 3``
     - 396
     - 7,636 s
     - pass: no marker beyond the stock rules (615,960 markers in 14 such
       rules)

``make drc-windows`` places each draw's window clips on the die's grid by the
layers cut to them:

.. code-block:: text

   drc windows: build/signoff/ofb_top (release clone): 396 clips, 386 windows placed, 386 not drawn before, 10 with next to nothing drawn and not placed
   drc windows: build/signoff/ofb_top-drc-seed2: 396 clips, 386 windows placed, 148 not drawn before, 10 with next to nothing drawn and not placed
   drc windows: build/signoff/ofb_top-drc-seed3: 396 clips, 383 windows placed, 81 not drawn before, 13 with next to nothing drawn and not placed
   drc windows: 615 distinct placed windows of 1980 (31.1%) in 3 draws, besides 33 clips with next to nothing drawn

The draws overlap far more than independent draws of a fifth would (seed 3
shares 249 of its 383 placed windows with seed 2, and only 81 of them were
new to all three draws; 15 shared windows compared
layer by layer were identical), so the command's draw is not uniform. Clips
of windows with next to nothing drawn, in the notch, can't be placed and are
counted apart. Each draw took about two hours at three cores, not the 1,000 s
that was expected.

Hand-off and a new user's checkout
----------------------------------

A fresh clone of ``3fd7f9a`` (the release's design files, with the README's
new steps), run with an empty ``HOME`` as the README tells a new user:

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - step
     - time
     - result
   * - ``make ci JOBS=4``
     - 24 m 48 s
     - ``CI PASS``
   * - ``make bank-final bank-abstract top-final``
     - 23 m 13 s
     - both layouts; final DEF and netlists identical to the release run's
   * - ``make handoff``
     - 2 m 3 s
     - ``handoff: 20 passed, 0 failed``, ``PASS every view of both levels``

The README's steps served as written; nothing in them had to change. The
hand-off check read back, among others:

.. code-block:: text

   handoff: PASS gds ofb_top: top cell ofb_top, 543.024 x 354.240 um, 1835714 shapes of its own, ofb_bank placed 8 times with 220160 shapes of its own and 184 child cells, geometry equal to the bank's GDS
   handoff: PASS lef ofb_top: 543.024 x 354.240 um L with the notch obstructed, 1129 signal pins on their edges, supply pins VDD VSS, read back by the database
   handoff: PASS liberty ofb_top slow: 734 inputs (2 clocks: clk_core clk_reg; 2 asynchronous, 12 unconnected in the netlist), 395 outputs, every connected port timed
   handoff: PASS spef ofb_top: 120592 of 120592 nets with a driver and a load in the SPEF (120604 nets in the file); the timer lists 16 drivers without parasitics, 0 of them loaded
   handoff: PASS sdc ofb_top func: 2248 port delays, 2246 against a reference pin; slow: 2 clocks, 0 unconstrained endpoints; fast: 2 clocks, 0 unconstrained endpoints

The merged top GDS holds the shapes of 179 of the bank's 184 child cells
twice (KLayout, cell by cell against the bank's GDS), the kit's copy and the
bank's copy laid on each other; the check compares the placed bank's geometry
and passes, and sign-off's DRC and LVS pass on it.
