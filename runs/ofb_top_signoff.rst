Top sign-off, first whole run
=============================

The top's whole sign-off run (``signoff run signoff/ofb_top.toml -j 3
--record``) was started at commit ``528ddc3`` on the top routed at commit
``3341373`` (*Scan port budgets and bank clock balance*). Two earlier starts were ended
by the machine running out of memory while flat timing ran beside them; the
run needs about 25 GB, and ``make signoff`` now runs one level at a time.

Its verdicts, as printed:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 70 s
           fail cells: 56924 cells (at most 51000), buffers and ties aside; 34000 planned
   PASS  placement    4 of 4 items passed, 70 s
   PASS  structure    7 of 7 items passed, 89 s
   PASS  design       14 of 14 items passed, 112 s
   PASS  grid         7 of 7 items passed, 272 s
   PASS  equiv        6 of 6 items passed, 866 s
   PASS  crossings    5 of 5 items passed, 1310 s
   PASS  lvs          7 of 7 items passed, 1608 s
   PASS  macros       7 of 7 items passed, 2486 s
   PASS  power        4 of 4 items passed, 2575 s
   PASS  coverage     3 of 3 items passed, 2693 s
   PASS  electrical   13 of 13 items passed, 2727 s
   PASS  parasitics   3 of 3 items passed, 2729 s
   PASS  bench        14 of 14 items passed, 2730 s
   FAIL  slack        38 of 39 items passed, 2733 s
           fail setup/func/SS: -0.1819 ns (at least 0), u_write_register_a.data[12]$_DFF_P_/QN to u_bank_4/wa_data[12]; 1601 of 37257 endpoints miss, by 87.49 ns in all
   PASS  corners      11 of 11 items passed, 2733 s
   FAIL  ir           0 of 2 items passed, 2958 s
           fail drop/VDD: 3.9951 % (at most 2), 28 mV at u_bank_2 (227.724, 75.6)
           fail drop/VSS: 4.1613 % (at most 2), 29.1 mV at u_bank_0 (54.3, 75.603)
   PASS  rtl          7 of 7 items passed, 2974 s
   PASS  routing      6 of 6 items passed, 3915 s
   PASS  gatesim      20 of 20 items passed, 4353 s
   OPEN  mutants      1 of 2 items passed, 10685 s
           fail all: 76.667 % (at least 85), 23 of 30 caught

The run had not finished the timing audit (``clocks``, ``sdc``,
``constrained``, ``exceptions``) or ``drc`` when this record was written:
``drc`` runs on 396 windows of 10 um, and had checked 152 of them after about
two hours. Those five checks are not judged for this layout. In the windows
checked, the router-clean layout shows markers of rules that are not among
the kit's stock markers (``M4.W.5``, ``GCUT.AUX.1``, ``V1.M2.EN.2``,
``M2.A.1``, ``M5.W.5``, ``M6.W.5``); they are read from the run's marker
files, not from its verdict, and their cause is not traced yet.

Timing
------

Setup fails only at SS in ``func``: -181.9 ps, 1,601 endpoints, TNS
-87.5 ns. The worst paths run from the elbow's write command registers into
the far banks and from the far banks' return data into the elbow, as flat
timing shows too (*Project checks*). Each port has one write command
register at the elbow, which drives all eight banks, so the path into bank 4
crosses about 790 um of buffered wire. Hold is met at every corner in both
modes, least +12.3 ps at SS and +2.0 ps at FF. ``shift`` meets setup with
+389 ps at SS.

IR drop
-------

The drop is largest at the middle of the banks, where sign-off puts each
bank's current (its own run's 33.6 mW) on the middle of its M5 straps. From
there the current reaches the bumps through the M8 and M9 mesh, and M9 is
thin. With the M8 and M9 straps at half the pitch (5.4 um, commit
``39f19fe``), an IR-only run (``--only ir``) on the rebuilt top gave:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD and VSS drop
   * - M8 and M9 at 10.8 um (``3341373``)
     - 4.00%, 4.16% (28 mV, 29.1 mV)
   * - M8 and M9 at 5.4 um (``39f19fe``)
     - 1.09% (7.6 mV)

The rebuilt top's route report reads setup WNS -142.8 ps and TNS -25.8 ns at
SS, against -132.6 ps and -29.6 ns before. The other checks of that layout
are in the section below.

Mutants
-------

This run's bench was that of commit ``528ddc3``, which caught 23 of 30 of
the top's mutants. The bench of commit ``82e6872`` adds the injection sweep
and the corner cases of ``bank_stress`` and ``resets``; its function run
(``--only lock,design,bench,mutants,coverage,gatesim``) passed every check,
with 27 of 30 mutants caught (90%) and 20 of 20 in control logic.

Layout of commit ``ad3701f``
----------------------------

The early run of CI then failed the constraint check on the scan ports' 0 ps
func budget, since sign-off wants every port budget above zero. Commit
``ad3701f`` gives them a nominal 10 ps in func. The top was rebuilt from
synthesis with that budget and the 5.4 um M8 and M9 pitch: setup WNS at SS
+18.2 ps after placement, -5.1 ps after the clock tree and -135.4 ps at route
(TNS -35.5 ns), hold +13.1 ps at route, 0 violations after detailed routing.
CI passed on this commit (``make ci`` in a clean clone with an empty HOME).
A sign-off run of the layout checks (``--only
sdc,constrained,grid,routing,power,ir,corners,parasitics,slack,electrical,lvs``)
gave, before this record was written:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 244 s
   PASS  lvs          7 of 7 items passed, 856 s
   PASS  power        4 of 4 items passed, 1103 s
   PASS  electrical   13 of 13 items passed, 1178 s
   PASS  parasitics   3 of 3 items passed, 1180 s
   FAIL  slack        36 of 39 items passed, 1183 s
           fail setup/func/SS: -0.25295 ns (at least 0), u_write_register_b.data[245]$_DFF_P_/QN to u_bank_4/wb_data[245]; 1605 of 37257 endpoints miss, by 125.5 ns in all
           fail hold/func/FF: -0.012022 ns (at least 0), u_return.return_data[193]$_DFF_P_/QN to u_control.u_arrival_a.g_entry[4].entry_data_n[18]$_DFF_P_/SI; 4 of 37255 endpoints miss, by 0.03306 ns in all
           fail hold/shift/FF: -0.012022 ns (at least 0), same path
   PASS  corners      11 of 11 items passed, 1183 s

This layout misses setup by more than the layout of ``3341373`` (-252.9 ps
against -181.9 ps, on the same write paths into bank 4), and misses hold at
FF by 12.0 ps on four scan inputs. Its IR result, ``drc``, ``equiv``, ``rtl``
and the timing audit were not in hand when this record was written.

Layout of commit ``4f2ad74``
----------------------------

The top of ``4f2ad74`` (*Top timing closure*) had a run of every check
but ``drc`` (``--only``, ``-j 3``, ``--record``) and a run of ``drc`` alone
(``-j 5``, its own ``--out``), side by side, so that the DRC windows did not
wait for the rest. Verdicts as printed, in the order they ended:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 43 s
           fail cells: 57634 cells (at most 51000), buffers and ties aside; 34000 planned
   PASS  placement    4 of 4 items passed, 60 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  crossings    5 of 5 items passed, 179 s
   PASS  grid         7 of 7 items passed, 513 s
   PASS  macros       7 of 7 items passed, 1619 s
   PASS  equiv        6 of 6 items passed, 1662 s
   PASS  lvs          7 of 7 items passed, 1716 s
   PASS  coverage     3 of 3 items passed, 1877 s
   PASS  bench        15 of 15 items passed, 1936 s
   PASS  power        4 of 4 items passed, 2130 s
   PASS  rtl          7 of 7 items passed, 2227 s
   PASS  electrical   13 of 13 items passed, 2242 s
   PASS  parasitics   3 of 3 items passed, 2244 s
   PASS  slack        39 of 39 items passed, 2249 s
   PASS  corners      11 of 11 items passed, 2249 s
   FAIL  ir           0 of 2 items passed, 2450 s
           fail drop/VDD: 3.4936 % (at most 2), 24.5 mV at u_bank_2 (227.292, 75.6)
           fail drop/VSS: 3.7173 % (at most 2), 26 mV at u_bank_3 (313.5, 75.603)
   PASS  routing      6 of 6 items passed, 2524 s
   PASS  gatesim      22 of 22 items passed, 2682 s
   PASS  drc          3 of 3 items passed, 3952 s
           note: the deck ran on 396 of the die's 1980 windows; --seed draws others
           note: 416129 markers lie in 16 rules that stock blocks break too, and are not judged

The timing audit (``clocks``, ``sdc``, ``constrained``, ``exceptions``) and
the checks after it (``levels``, ``goals``, ``faults``, ``record``) had not
finished when this record was written, two and a half hours into the run. The
audit traces the paths of each of the 1,113 ports before and after the
constraints are applied, and on the routed netlist of 118,486 cells it went at
about four ports a minute. Those checks are not judged on this layout, and the
run's figures are not in ``runs/signoff.csv``. The early run of CI, on the
synthesized netlist, passes ``constrained``, ``exceptions`` and ``sdc``.

The markers of rules beyond the stock ones that the first run's window files
showed (``GCUT.AUX.1``, ``M4.W.5`` and others) were read from the raw files,
which also hold the markers that a window's cut edges make and the check does
not count. On this layout the check passes. KLayout runs of the same deck on
nine 20 um clips, six of them centred on the places of those markers, found
none of these rules away from the clips' edges.

IR drop
~~~~~~~

The IR-only run on commit ``39f19fe`` (1.09%) was made without the power
check, so it counted the top's own 39.5 mW and none of the banks' current. In a
run with the power check each bank counts with its own run's 33.55 mW, 311 mW
in all, and the drop is 3.49% on VDD and 3.72% on VSS, at the middle of the
banks (the run on ``ad3701f`` read 3.58%). The top's own cells see at most
0.7%. The largest currents in ``ir/VDD.current.csv`` are in the M6 to M7 vias
on the banks' middle row (y 251.46 um in the north row), up to 4.23 mA a via,
and in the M8 straps above the south row's middle. M7 stood at 10.8 um, twice
the pitch of M6, M8 and M9.

A trial grid with M7 at 5.4 um and M8 and M9 straps of 2.0 um (the layer's
widest) in place of 1.6 um was built from the same netlist in a scratch
worktree, through the repair stage, and judged with ``--only
power,ir,slack`` and ``--only power,ir`` (the second with the bank's run at
hand, so that each bank counted its 33.55 mW):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
     - slack
   * - M7 at 10.8 um, M8 and M9 1.6 um (``4f2ad74``)
     - 3.49%
     - 3.72%
     - pass
   * - M7 at 5.4 um, M8 and M9 2.0 um (trial)
     - 2.97%
     - 3.17%
     - pass

Over ``u_bank_2`` most of the current runs sideways in M8 and M9 (0.69 A and
0.56 A summed over their segments, against 0.08 A in M7), away from the one
point at the middle of each bank where sign-off puts the bank's current. A
wider mesh only thins that crowding, so the next step is feed points nearer to
the banks' middles (a finer bump pitch over the banks) rather than more metal.
The trial grid was not taken into the design, since its DRC, LVS and the other
layout checks were not run.

Timing audit of the layout of ``4f2ad74``
-----------------------------------------

The audit then ran alone on that layout (``--only
clocks,sdc,constrained,exceptions,levels``, ``-j 5``, its own ``--out``) and
took 7,324 s, the two modes side by side:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 7324 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_reg_n
   PASS  exceptions   3 of 3 items passed, 7324 s
   PASS  clocks       16 of 16 items passed, 7324 s
   PASS  sdc          21 of 21 items passed, 7324 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail ofb_bank: build/signoff/ofb_bank/report.json says PASS, but changed since: rtl/ofb_arrival.sv, rtl/ofb_context_table.sv

``levels`` failed because the bank's whole run dated from ``528ddc3``, before
the two RTL changes after the freeze, which touch top files only. The bank's
whole run was repeated at ``616fd3a`` (same bank RTL, same bank GDS) and
passed: ``SIGNOFF PASS ofb_bank: 28 passed``, with ``record`` within 2% of
``runs/signoff.csv``.

Layout of commit ``be10171``
----------------------------

Commit ``be10171`` gathers the top's grid and bumps at the bank midlines
(*Top floorplan*), and commit ``8b79e46`` has the repair stage aim
8 ps past zero setup and swap SLVT cells with 300 ps of slack to LVT
(*Top timing closure*). The top was rebuilt from its floorplan; the
bank was rebuilt too, and its GDS, LEF and Liberty views came out equal to
those that signed off.

An IR run on the netlist before the threshold swaps (``--only power,ir``)
read VDD 0.84% and VSS 1.16%; its ``ir`` check failed only on the stale
pending row, which is gone. The layout checks then ran in three runs, since a
first run with ``-j 3`` beside flat timing and the audit was ended by the
machine running out of memory (its driver held 20 GB) and its successor lost
one routing tile the same way:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 38 s
           fail cells: 57634 cells (at most 51000), buffers and ties aside; 34000 planned
   PASS  structure    7 of 7 items passed, 59 s
   PASS  placement    4 of 4 items passed, 88 s
   PASS  design       14 of 14 items passed, 93 s
   PASS  crossings    5 of 5 items passed, 173 s
   PASS  equiv        6 of 6 items passed, 867 s
   PASS  power        4 of 4 items passed, 910 s
   PASS  grid         7 of 7 items passed, 1121 s
   PASS  ir           2 of 2 items passed, 1327 s
   PASS  macros       7 of 7 items passed, 1334 s
   PASS  bench        15 of 15 items passed, 1338 s
   PASS  rtl          7 of 7 items passed, 1347 s
   --- second run (-j 2)
   PASS  lvs          7 of 7 items passed, 788 s
   ERROR routing      5 of 6 items passed, 1831 s
           error rules: openroad exited with -9 (out of memory on tile 21-2)
   PASS  coverage     3 of 3 items passed, 1844 s
   PASS  electrical   13 of 13 items passed, 1921 s
   PASS  parasitics   3 of 3 items passed, 1927 s
   FAIL  slack        38 of 39 items passed, 1927 s
           fail setup/func/SS: -0.002931 ns (at least 0), u_write_register_a.data[72]$_DFF_P_/QN to u_bank_4/wa_data[72]; 1 of 37257 endpoints miss, by 0.002931 ns in all
   PASS  corners      11 of 11 items passed, 1928 s
   PASS  gatesim      22 of 22 items passed, 2002 s
   --- drc alone (-j 5)
   PASS  drc          3 of 3 items passed, 3137 s
   --- third run (-j 2)
   PASS  bench        15 of 15 items passed, 297 s
   PASS  routing      6 of 6 items passed, 899 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s

IR drop, VDD 0.84% (5.89 mV) and VSS 1.16% (8.15 mV) against 2.0%, at
313.6 mW. Hold is met at every corner in both modes (worst +5.4 ps at FF).
Setup misses at SS in ``func`` by 2.9 ps on one endpoint: the write data
from the elbow's write command register into ``u_bank_4``, 20 buffers over
about 780 um, with the last net's slew at 76 ps at the bank pin. The repair
stage's own reading met that path, and its worst endpoint was a clock gate's
enable at -0.7 ps. The next step is to have the repair ask the paths that end
in a bank for more margin (a setup uncertainty on the banks' clock pins during
repair); it was not run in this session.

The timing audit ran alone on this layout (``--only
clocks,sdc,constrained,exceptions``, ``-j 4``) and passed:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 7978 s
   PASS  constrained  19 of 19 items passed, 7978 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_reg_n
   PASS  exceptions   3 of 3 items passed, 7978 s
   PASS  sdc          21 of 21 items passed, 7979 s

So every check of the top has been judged on this layout except ``record``
(no whole run with ``--record``) and ``lock``, which the runs in a scratch
checkout could not compare and CI runs on every landing. ``mutants`` was not
repeated: the RTL is that of ``4f2ad74``, whose function
run caught 27 of 30 (20 of 20 in control logic).

Layout of commit ``d28a479``: SIGNOFF OPEN
------------------------------------------

Commit ``d28a479`` steers port A's write data registers into the south half
of its column (*Top timing closure*, layout F). The top was rebuilt
from its floorplan at 8 threads; the bank is that of the sign-off above. One
whole run, ``signoff run signoff/ofb_top.toml --record -j 4``, alone on the
machine, took 9,336 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 33 s
           fail cells: 57634 cells (at most 51000), buffers and ties aside; 34000 planned
   PASS  placement    4 of 4 items passed, 56 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  crossings    5 of 5 items passed, 252 s
   PASS  equiv        6 of 6 items passed, 506 s
   PASS  grid         7 of 7 items passed, 881 s
   PASS  coverage     3 of 3 items passed, 954 s
   PASS  rtl          7 of 7 items passed, 1105 s
   PASS  macros       7 of 7 items passed, 1166 s
   PASS  lvs          7 of 7 items passed, 1200 s
   PASS  electrical   13 of 13 items passed, 1554 s
   PASS  parasitics   3 of 3 items passed, 1556 s
   PASS  slack        39 of 39 items passed, 1559 s
   PASS  corners      11 of 11 items passed, 1561 s
   PASS  power        4 of 4 items passed, 1988 s
   PASS  bench        15 of 15 items passed, 2005 s
   PASS  ir           2 of 2 items passed, 2484 s
   PASS  routing      6 of 6 items passed, 3606 s
   PASS  gatesim      22 of 22 items passed, 3905 s
   PASS  mutants      2 of 2 items passed, 8227 s
   PASS  exceptions   3 of 3 items passed, 8356 s
   PASS  clocks       16 of 16 items passed, 8357 s
   PASS  constrained  19 of 19 items passed, 8357 s
   PASS  sdc          21 of 21 items passed, 8358 s
   PASS  drc          3 of 3 items passed, 9336 s
           note: the deck ran on 396 of the die's 1980 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ofb_top (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

Setup +18.4 ps at SS in ``func`` (``admit_one`` in the context table), hold
+3.6 ps at FF in ``func`` (a path into a skid buffer entry's scan input), over
75,308 timed endpoints. IR drop VDD 0.91% (6.39 mV) and VSS 1.16% (8.15 mV)
against 2.0%, at 315.1 mW. Mutants: 27 of 30 caught (90%), 20 of 20 in
control logic. DRC: no marker outside the 16 rules that stock blocks break too
on the 396 windows drawn. The only open item is the top's size, pending with
its reason. The run's 18 figures are in ``runs/signoff.csv``; ``record``
compares against them from the next run on. Flat timing of this layout,
which the command does not judge, misses hold at FF by 5.8 ps on four input
paths (*Project checks*).
