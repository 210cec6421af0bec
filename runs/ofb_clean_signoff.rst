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
rules that stock blocks break too, not judged. ``make drc-windows`` could not
count its windows: it failed with ``389 clips map to 388 windows``, because
the clip ``window364``, which holds only a few small shapes near the boundary
of rows 17 and 18, is placed by one 5.8 um box in the same window as
``window296``. The script was not changed, so the count of distinct windows
stays at 615 of 1,980 from the three earlier draws, and the fourth draw's
new windows are not counted.
