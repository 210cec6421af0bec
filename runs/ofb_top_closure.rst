Top timing closure
==================

The layout of commit ``ad3701f`` missed setup at SS in ``func`` by 252.9 ps on
1,605 of 37,257 endpoints (TNS -125.5 ns), while the flow's own report read
-135.4 ps. Most failing paths ran from the write command registers into the
far banks and from the banks' returns into the elbow, through long chains of
small buffers (1,750 ps/mm against about 330 ps/mm that the best repeaters
reach on those layers). Four layouts were built from the same bank and
compared by the sign-off command's slack check alone
(``signoff run signoff/ofb_top.toml --only slack``, its own ``--out`` each).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - layout
     - change against the one before
     - setup SS ``func``
     - hold FF
   * - ``ad3701f``
     - stock router settings
     - -252.9 ps, 1,605 ends, TNS -125.5 ns
     - -12.0 ps, 4 ends
   * - A
     - the router aims timing and repair at sign-off, with crosstalk terms;
       repair may spend area (a price of 20 against 1.2); long late nets get
       spacing and width; every step at high effort
     - -102.3 ps, 114 ends, TNS -6.0 ns
     - +0.3 ps
   * - B
     - port budgets as fixed times for the aim; the outline of the freeze;
       the skid buffer split by what its registers feed; the cleaning lane
       read apart from the park decisions (RTL)
     - -62.6 ps, 92 ends, TNS -3.0 ns
     - -6.0 ps, 11 ends
   * - C
     - B, and registers that drive three or more banks moved to the point
       nearest to their farthest pin
     - global routing failed
     - not run
   * - D
     - B, and the data selects loaded every cycle (RTL)
     - -8.2 ps, 1 end
     - -2.5 ps, 3 ends

Layout A changed nothing but the router's settings. With the stock settings
the flow timed the top on estimated wires without crosstalk and repaired
little; the aimed flow read the same placement at -494 ps and repaired it
hard. A's worst paths then ran inside the arrival stage: the read select of
the skid buffer stood at the west edge with the buffer, the context table's
decision advanced it from the elbow, and the fields it selected went back to
the lookup registers at the elbow in the same cycle::

   fail setup/func/SS: -0.10234 ns (at least 0), u_control.u_arrival_a.read_select[5]$_DFFE_PP_/QN
        to u_control.u_arrival_a.look_offset_end[24]$_DFF_P_/D; 114 of 37257 endpoints miss

Layout B steers the buffer's fields, flags, read select and occupancy to the
elbow and keeps its data at the west edge. It also reads the tail slot that the
drain frees apart from the lane that every park decision reads, which took
``clean_lane`` off 48 paths into the data selects (-85.6 ps in A).

Layout C failed in global routing. The moved registers (625, on average
131 um nearer to their farthest pin) took their inputs from the west edge and
sent their outputs back west to ``u_bank_0`` and ``u_bank_5``, so the central
channel next to ``u_bank_1`` had to carry both::

   [WARNING GRT-1285] 3425 nets must cross the edge of the area from (102.0, 148.2) to (122.0, 177.3) um,
   but at these settings the router counts 2611 tracks across it, so the route can't finish.

The move was dropped. Layout D keeps B and has the data selects, which steer
the write data at the west edge, load every cycle, so the decision to leave
the lookup stage no longer crosses the die (-56.0 ps in B). One endpoint of D
missed setup, ``u_control.u_context_table.limit[1][4]`` to
``u_control.u_drain_sequencer.head_one_hot[7]`` (-8.2 ps), and three scan
inputs between skid buffer entries of different clock gates missed hold.

Repair on the routed top
------------------------

The aim read the routed layout B at -302 ps of setup, where sign-off read
-62.6 ps, so a repair that judges its rounds by the aim chases paths that
sign-off does not report. On layout B it undid three of four rounds. The stage
``top-eco`` therefore repairs against the functional constraints on extracted
parasitics, without the aim. On layout D it read -13.7 ps of setup and -3.5 ps
of hold before its first round, and +1.2 ps and +5.7 ps after it.

Layout of the commit
--------------------

Commit ``4f2ad74`` holds layout D with the repair stage; a build from a clean
``build/ofb_top`` at 8 threads gave the same DEF as the experiment. Its
sign-off slack check passes:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 2249 s

with setup +4.2 ps at SS in ``func`` (``drn_ready`` to
``u_control.u_drain_sequencer.credits[2]``), hold +22.9 ps at SS and +7.1 ps
at FF, and ``shift`` met. The rest of that run is in
*Top sign-off, first whole run*, flat timing in *Project checks*.

The repairs bought the timing with cells. The final top netlist has 118,486
cells, and 34.8% of them are SLVT, just under the 35% limit. The size check,
which leaves buffers and ties aside, counts 57,634. Timing at FF in ``func`` has +189 ps of
setup to spare, so a pass that swaps cells to slower thresholds where slack
allows is the first thing to try when the SLVT share or leakage needs room.

Layout E: the grid at the bank midlines
---------------------------------------

Sign-off's IR check takes each bank's current at the middle of its M5 supply
straps, and on the layout of ``4f2ad74`` most of the 24.5 mV lay between that
point and the mesh: in the bank's 0.12 um strap to the nearest M6 strap
2.3 um away, in the two-cut V5 arrays there, in the M6 run to M7 straps up
to 5.4 um away, and in M9 over the 10.8 um to the nearest bump row. Trials on
a copy of the routed top with the grid rebuilt, judged by the drop at the
bank instances with the banks at 33.55 mW each, compared M6 bands on the
midlines, M7 at 5.4 um, M8 aligned to the midlines and bump rows along them;
each helped, the bumps most, and the rail with a bump near a bank's middle
gained most. Layout E takes all four (*Top floorplan*).

Layout E was rebuilt from the floorplan at 8 threads. The repair stage
asked for 8 ps of setup margin, since flat timing had read the drain port's
input path 7 ps slower than the repair. With it the SLVT share of the top
came to 36.2% (44,305 of 122,312 cells), over the limit of 35%.
``repair_timing -recover_power`` swapped nothing there, so the stage now
swaps each SLVT cell whose outputs keep 300 ps of setup slack for its LVT
twin. LVT is 18 to 22% slower than SLVT on the slow corner's tables
(``BUFx2``, ``NAND2x1``), so such a path keeps over 150 ps. A first version
also swapped 976 clock network cells, moved the register that the port
budgets reference by 20 ps and lowered the worst slack from -0.7 ps to
-20.3 ps; the stage's own check stopped it. Without them:

.. code-block:: text

   threshold recovery: 6249 SLVT cells to LVT, worst setup slack -0.7 ps before, -0.7 ps after

and the SLVT share is 31.1% (38,056 cells), 13.6% over both levels. The
flow's report reads the final top at +2.4 ps of setup and +20.2 ps of hold at
SS, +5.1 ps of hold at FF. Sign-off: *Top sign-off, first whole run*; flat
timing: *Project checks*.

Layout F: port A's write data in its column
-------------------------------------------

On layout E sign-off read one endpoint 2.9 ps short: ``u_write_register_a.data[72]``
into ``u_bank_4/wa_data[72]``, launched 314 ps after the bank's clock pin (the
bank's own insertion delay, which the views carry) and carried by 20
``BUFx12f`` over about 580 um: the flop stood at (18.5, 343.2) um, at the north
end of port A's column, by its skid buffer entry. The repair stage had ended
with ``RSZ-0062`` on it. A try with 10 ps more setup uncertainty on the banks'
clock pins during the repair left it at +2.6 ps in the flow's report (+2.4
before), so the path was at what buffering can do, and the fix had to be its
length (*Top floorplan*, regions).

Both tries were rebuilt from the floorplan at 8 threads (about 11 minutes to
the final GDS) and judged by sign-off's ``slack`` and ``electrical`` checks
alone, each with its own ``--out``:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - data registers of the write commands
     - setup SS ``func``
     - hold
     - electrical
   * - both ports at the central channel's west end
     - +6.1 ps
     - +4.2 ps
     - 11 pins over the 320 ps slew limit (up to 458 ps), on nets that
       climb between ``u_bank_5`` and ``u_bank_6`` to the north row
   * - port A in the south half of its column (commit ``d28a479``)
     - +18.4 ps
     - +3.6 ps
     - pass

For the second, the repair stage read the routed top at -33.7 ps (layout E:
-135.8 ps) and kept its first round:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -33.743, total -69.024, hold slack -21.533, pins at or over limits 75.
   [INFO RCX-0911] Round 1 kept: setup slack 10.621, total 0.000, hold slack 3.304, pins at or over limits 38.
   threshold recovery: 5397 SLVT cells to LVT, worst setup slack 10.7 ps before, 10.7 ps after

The flow's report reads the final top at +10.4 ps of setup and +10.9 ps of
hold at SS and +0.04 ps of hold at FF (``clear_queue[13]``); sign-off reads
hold at FF at +3.6 ps, on a path into a scan input between skid buffer entries
(``u_control.u_arrival_b.g_entry[4].entry_fields[32]`` to its neighbour's
``SI``), and ``clear_queue`` above it. The top's SLVT share is 28.8% (32,763 of
113,832 cells), 12.1% over both levels (``make slvt`` on this layout).

Flat timing across both levels on this layout (``make flat-timing``'s four
runs) meets setup everywhere (+10.5 ps at SS) and hold at SS (+17.2 ps), and
misses hold at FF by 5.8 ps on four input paths into ``clear_queue``
(*Project checks*).
