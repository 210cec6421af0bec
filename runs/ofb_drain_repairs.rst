Drain and reset repairs
=======================

Three faults were shown at the ports of the RTL of Release 1.1 and mended in
``2735260``: a read freed its row before its link entry was checked, a context
released by ERROR_CLEAR stayed in the drain order, and the register domain's
reset synchronizer drove synchronous resets straight from its asynchronously
cleared stages. The changes are listed in *Receive overflow buffer: plan*, RTL
freeze. This record gives the tests that show each fault, the layout runs that
followed, and the sign-off of the result.

Tests
-----

Each test was run on the RTL of ``c5e7840`` (Release 1.1) and failed, and on
the mended RTL and passed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - test
     - on ``c5e7840``
     - on the mended RTL
   * - ``errors_and_waits``, double next-slot flips by INJECT (columns 289
       and 290, and 297 and 298) followed by four rounds of eight queues
     - ``queue 03dd flit 16 seen offset 0284ee0 bytes 0 end 1 poison 1``
       against 32 bytes; with columns 297 and 298 the free map's assertion
       that a returned row was not free
     - passes
   * - ``errors_and_waits``, ERROR_CLEAR while the stopped context waits
       behind another, then a new queue in its number (40 rounds)
     - the drain sequencer's assertion that no queued context closes, then
       ``D's flit 25 left before C's flit 32``; D came first in 18 of 60
       rounds with the assertion off
     - passes
   * - ``make reset-paths`` on the synthesized top
     - ``FAIL, 38 endpoints reached unclocked`` (``reg_ack``, ``state``,
       ``cross_req``, ``req_port``, ``settle[1]``, ``reg_rdata``)
     - ``PASS``, two resample flops

``errors_and_waits`` now takes 28,636 cycles, 23,743 of them for these
sequences. The bench's ``design`` check allows twelve runs, so they run at the
end of an existing one; ``+test=drain_errors`` runs them alone.

Layout
------

Both levels were built again from RTL on eight threads. The first three top
layouts overflowed global routing (GRT-0232), and each later run changed one
cause that the reports named.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - run
     - change
     - result
   * - 1
     - the mended RTL, flow of Release 1.1
     - bank 82.392 um wide (derived); top synthesis 74 ps short of the clock
       by its estimate (58,441 cells); 7,645 long wires after global
       placement; the repair after global routing sharpened 29,219 nets
       into or over the banks with 62,057 buffers; GRT-0232
   * - 2
     - top synthesized at high effort; bank repaired on its routed database
     - synthesis meets the clock by its estimate with 55,899 cells; the
       bank's sign-off setup from -12.9 to +3.0 ps; clock tree 335 to 621 ps,
       hold repair stopped at its buffer limit; 29,121 nets sharpened;
       GRT-0232
   * - 3
     - bank output paths on LVT cells
     - ``al_row_0`` and ``rt_link_*`` from 333 to 299 ps after the bank's
       clock pin (292 ps on Release 1.1); 28,238 nets sharpened; GRT-0232
   * - 4
     - register port fenced above ``u_bank_4``
     - placement read -800 ps against -361 ps without the fence; stopped,
       dropped
   * - 5
     - the aim without crosstalk terms from global routing on
     - 28,998 nets sharpened, GRT-0232; dropped
   * - 6
     - bank outline frozen at 82.104 x 146.880 um
     - 1,811 long wires, 11,508 nets sharpened with 13,570 buffers; hold
       repair again stopped at its buffer limit (17,630), the repair on the
       routed top closed it; routed, setup +9.4 ps and hold +3.1 ps by the
       repair's reading

To find the cause, the top of ``c5e7840`` was placed once with its own bank and
once with the bank of run 3. With its own bank it had 1,733 long wires after
global placement and routed; with the new bank 7,364. The bank's outline, derived
from its netlist at every run, had grown by one step to 82.392 um with the 33
registers that the repair adds, which moved every bank east of ``u_bank_0`` by up
to 1.15 um in the top's frozen floorplan. The plan fixes both outlines with the
RTL freeze, and the bank's sign-off goal bounds its die area to 12,060 um2 (its
run at 82.392 um failed it with 12,102 um2), so the bank's flow now keeps the
frozen outline.

The changes of runs 2, 3 and 6 stay. The top's synthesis at high effort and the
bank's repair stage were each justified by their own reports; the LVT output
paths keep the views that the top's critical paths read close to those of
Release 1.1.

The bank's repair stage read the routed bank of run 6 at -0.47 ps of setup and
+14.8 ps of hold against the functional constraints, and left +5.4 ps and
+12.8 ps after resizing 29 cells. It then gave 950 cells of the output paths
their LVT twins.

Every run above used eight threads; the figures are from the flow's logs.

Bank sign-off
-------------

``signoff run signoff/ofb_bank.toml -j 4 --record`` on the bank of run 6 (the
flow files of ``a37e2a4``, unchanged since):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 477 s
   PASS  mutants      2 of 2 items passed, 1106 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ofb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +5.7 ps at SS, hold +12.4 ps at FF, die 12,059 um2, power 33.4 mW. The
mutant check caught 28 of 30, the survivors being the free map's two
clear-mask mutants that only ``make bank-rows`` sees, as before.

Project checks
--------------

``make bank-rows`` failed at first on every run: its own copy of the bank's
free rows still returned each read's row at *r* + 2. It now returns the row of
the read five cycles before each ``fr_read`` and fails a ``fr_read`` without
one; seen failing on a copy whose drain sequencer sends ``fr_read`` a cycle
late. Flat timing failed at first because ``fr_read`` was in no budget group.

Results of the project checks on these layouts (``make`` in the working
build at ``ec5fa7e`` and ``f84fca3``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``make xcheck``, ``make slvt``
     - PASS; SLVT bank 0.5%, top 30.0%, whole 12.4%
   * - ``make scan-bank``, ``make scan-top``
     - PASS; 4 chains of 3,546 flops, 48 chains of 44,515 flops
   * - ``make reset-paths``
     - PASS on the routed top, two resample flops, four endpoints
   * - ``make bank-rows``, ``make bank-rows-bad``
     - PASS, and the 13-edge bound fails as it must
   * - ``make flat-timing``
     - FAIL. Setup and hold met at SS (``func`` +9.4 ps and +0.5 ps,
       ``shift`` +328.8 ps and +0.5 ps); at FF setup met (+235.1 ps) and
       hold missed at 183 endpoints by up to 17.1 ps in both modes
       (``arr_b_queue[8]`` to ``u_control.u_arrival_b.port_queue[8]``); bank
       budgets over their maximum in 7 groups at SS ``func`` and 12 in
       ``shift``, met at FF; the interface table passes in all four cases
   * - ``make handoff``
     - 23 passed, 3 failed (arcs, below)

The flat hold misses come from the bank's clock. The top's tree drives each
bank clock pin so that the bank meets the top's mean arrival by the largest
insertion in the bank's timing view. In this bank that is an SRAM clock pin
(``u_check``, 266 ps at the view's least slew), while its registers average
246 ps, so the banks' registers run about 20 ps ahead of the top's. Flat timing
takes the ports' reference arrival as the mean over the banks' registers too,
which are most of the die's, and the top's input port registers then miss
hold. The release layouts had the SRAM clocks within 10 ps of the registers.
A top balanced against the registers' mean, or an SRAM clock pin no later than
the registers, would answer it; neither was built in this session.

The budget misses at SS are on paths that meet setup in flat timing. The
worst, ``u_bank_0``'s elbow inputs at 706.5 ps of 620, runs through
``ij_column_0`` from the INJECT register, which placement put east of
``u_bank_4`` (about 436 um from ``u_bank_0``).

The hand-off check's three misses are each on the pessimistic side of the
views: the bank's ``rst_core_n`` setup at SS (view 182.56 ps, OpenSTA
178.54 ps) and hold at FF (90.54 and 88.00 ps), and the top's ``reg_wdata``
hold at FF (-36.99 and -45.31 ps). They were not traced to their cells.

Top sign-off
------------

A first whole run of the top (``signoff run signoff/ofb_top.toml -j 4
--record``, started at 14:45 UTC) was killed by the kernel's out-of-memory
killer after its first five checks, while a partial run, flat timing, the
hand-off check and CI ran beside it. A second whole run ran alone from 16:18 to
18:54 UTC:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1671 s
   PASS  ir           2 of 2 items passed, 1909 s
   PASS  gatesim      24 of 24 items passed, 3075 s
   PASS  mutants      2 of 2 items passed, 6106 s
   PASS  drc          3 of 3 items passed, 7941 s
           fail bench_drain_rate: 0.778 (at least 1) [open: ...]
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ofb_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Setup +15.5 ps at SS, hold +1.8 ps at FF, IR drop 1.16%, power 308.8 mW with
the eight banks, 55,673 cells by the size count. The mutant check caught 29 of
30 (control 20 of 20); the survivor is the mutant on ``cross_addr``'s load,
which has a written argument. Coverage 99.8% of lines and 98.9% of branches.
DRC found no marker beyond the 16 stock rules on the default draw of 396
windows (601,307 markers there).
