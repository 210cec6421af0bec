Clean sign-off run
==================

The clean run is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``eff5407`` with an empty ``build/``: both layouts from RTL, the
sign-off command at both levels, and the project's checks. Commit ``eff5407``
changes only the bank's budget split (*Bank port budgets against flat
timing*, sixth attempt), so the layouts are those of the release. The clone's
final DEF and netlist of both levels, the bank's ``final.odb`` and its three
timing views have the same checksums as those of the release build.

Run
---

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - step
     - time (UTC)
     - result
   * - bank flow beside the top's synthesis
     - 15:49 to 15:51
     - both made
   * - bank sign-off beside the top's flow
     - 15:51 to 16:15
     - ``SIGNOFF PASS`` (bank); top flow 24 minutes
   * - top sign-off beside the project's checks
     - from 16:15
     - ``SIGNOFF PASS`` (top, 3 h 20 min); every project check passed by 17:20
   * - the whole run
     - 15:49 to 19:35
     - 13,576 s; ``signoff: every run passed``, make exits 0

The summary lines:

.. code-block:: text

   SIGNOFF PASS ofb_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ofb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``record`` is not applicable with ``--record``, which writes the run's
figures to ``runs/signoff.csv`` in place of comparing them, and ``lock`` is
not applicable in a clone without the specification lock beside it.
``signoff lock`` and ``--only lock`` at both levels, run in the project's own
checkout on ``c9aac28`` (whose limits files are those of ``eff5407``), gave
``LOCK PASS`` and passed.

Bank figures: setup +4.7 ps at SS (``wb_data[24]`` into its port register,
against the write budget of 700 ps), hold +17.7 ps at FF, power 33.49 mW at
TT, 14,684 cells at synthesis, 17 figures recorded. The only recorded figure
that changed from the release is the setup slack (+34.7 ps against the
earlier 670 ps write budget).

Top figures: setup +36.6 ps at SS in ``func``, hold +3.2 ps at FF, power
315.9 mW at TT with each bank counted at its own run's 33.49 mW, 57,865 cells
at synthesis, die 192,361 um\ :sup:`2`, 18 figures recorded, all equal to
those of the release record. DRC took 11,969 s on the default draw of 396
windows and passed with no marker beyond the stock rules; the timing audit
(clocks, SDC, constrained, exceptions) ended at 10,657 s and mutants at
9,382 s.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - result in the clean run
   * - ``make xcheck``
     - ``XCHECK PASS``: no control output unknown after reset
   * - ``make slvt``
     - pass: every level and the whole at most 35%
   * - ``make scan-bank``
     - pass: 4 chains, 3,513 flops
   * - ``make scan-top``
     - pass: 48 chains, 44,044 flops
   * - ``make flat-timing``
     - pass in all four cases, budgets and interfaces included, below

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 44

   * - case
     - setup WNS
     - hold WNS
     - time
     - least budget margin
   * - SS ``func``
     - +29.3 ps
     - +10.3 ps
     - 1,039 s
     - write 694.6 ps of 700 (``u_bank_7``)
   * - SS ``shift``
     - +375.3 ps
     - +10.3 ps
     - 860 s
     - write 694.6 ps of 700 (``u_bank_7``)
   * - FF ``func``
     - +231.1 ps
     - +3.0 ps
     - 788 s
     - elbow input minimum, earliest 34.0 ps of 25 (``u_bank_4``)
   * - FF ``shift``
     - +607.4 ps
     - +3.0 ps
     - 862 s
     - elbow input minimum, earliest 34.0 ps of 25 (``u_bank_4``)

Every case ends with ``FLAT PASS``, ``FLAT BUDGETS PASS`` and
``FLAT INTERFACES PASS``, with no unconstrained or unannotated endpoint. The
flat slacks are those of the release run, since the layouts are the same.

Worst budget group of each copy at SS ``func`` (least margin, maximum or
minimum):

.. code-block:: text

   u_bank_0  write (min)     47.4 ps of 10    margin 37.4
   u_bank_1  write (min)     47.4 ps of 10    margin 37.4
   u_bank_2  reset (min)    107.4 ps of 25    margin 82.4
   u_bank_3  elbow_in (min)  65.5 ps of 25    margin 40.5
   u_bank_4  write (max)    684.1 ps of 700   margin 15.9
   u_bank_5  elbow_in (max) 596.0 ps of 620   margin 24.0
   u_bank_6  write (max)    604.1 ps of 700   margin 95.9
   u_bank_7  write (max)    694.6 ps of 700   margin 5.4

What was not run
----------------

The run has no release bars (``--release``), since the bank's recorded setup
slack changed and a release run compares its figures with
``runs/signoff.csv``. DRC ran on the command's default draw of the top's
windows, the same draw as the release run's, on the same layout.

A fourth draw ran beside the clean run on the same layout (``make drc-seeds
DRC_SEEDS=4``, ``-j 3``, 7,280 s): ``PASS drc``, with 614,327 markers in 16
rules that stock blocks break too, not judged. ``make drc-windows`` at first
could not count its windows and failed with ``389 clips map to 388 windows``.
As the layer boxes of the clips show, a clip holds every shape that touches
its window and a 0.6 um halo, kept whole. The clip ``window364`` holds only
shapes below the notch that end near the lower halo edge of window (39, 18),
and one long wire among them runs down to 171.3 um. The script placed each
clip by the median centre of its layer boxes of about a window's size, and
that wire's layer was the only one, so the clip was placed in window (39, 17),
which ``window296`` holds.

Since commit ``fccf520`` the script also places each axis by the edges of the
cut box (window and halo) on which three or more layer boxes end within
0.05 um. A clip whose centres and cut edges give different windows is listed
and counted apart, and the script still fails when two clips of a draw land on
one window, when such clips have fewer free windows left than clips, when a
clip can't be read, or when a folder has no clips. The default draw and seeds
2, 3 and 4 were counted together with ``scripts/drc_windows.py``:

.. code-block:: text

   drc windows: .../ofb_top-drc-seed4/drc/window361.gds: not placed (no row), counted apart
   drc windows: .../ofb_top-drc-seed4/drc/window364.gds: not placed (row 17 by centres, 18 by cut edges), counted apart
   drc windows: .../ofb_top-drc-seed4: 396 clips, 388 windows placed, 55 not drawn before, 2 not placed, 6 with next to nothing drawn
   drc windows: 670 distinct placed windows of 1980 (33.8%) in 4 draws, besides 2 clips not placed and 39 with next to nothing drawn

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - draws
     - before ``fccf520``
     - from ``fccf520``
   * - default, seeds 2 and 3
     - 615 of 1,980 placed, 33 clips with next to nothing drawn
     - the same, and every clip in the same window
   * - default, seeds 2, 3 and 4
     - fails, ``389 clips map to 388 windows``
     - 670 of 1,980 placed, 2 clips not placed, 39 with next to nothing drawn

The two clips of seed 4 that are not placed are left out of the count, so a
window that only they drew is not counted. ``window361`` holds a like strip
with no layer box of a window's height and too few layer edges on a row's halo
edge, so it has no row. It was counted with the clips with next to nothing
drawn before. The 0.05 um limit was set on these draws. At 0.15 um the cells
that end at a macro edge near the halo of the next column outvote the centres
in seven clips (three each of seeds 2 and 3, one of seed 4), and the three
earlier draws then give 609 windows. For two of the seven the other window is
held by another clip of the same draw, so their centres were right. The
failures were each seen once on inputs made for the purpose: two copies of one
clip, a file that is not a layout, a folder without clips, and two copies of
``window364`` beside ``window296``.
