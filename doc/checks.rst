Project checks
==============

The receive overflow buffer is built as eight copies of the bank partition
around a top level, with scan flops swapped in after the floorplan and chains
stitched after global placement. Sign-off covers its function, timing and
layout. Some properties lie outside it, and the project checks them with
short scripts of its own: no control output of ``ofb_top`` is unknown once
the resets have acted, SLVT cells stay within their share, every scan chain
shifts, flat timing meets across both levels, each bank's free rows are
those its ports show, and every reset asserts through a clocked flop. Each check runs from make, prints its progress as it goes, ends
with a line that says PASS or FAIL, and fails when it cannot run (a missing
netlist, a compile error or a time-out). Each has a second target that feeds
it a known bad input and succeeds only when the check fails.

The checks read what the layout flow has already built and never start it.
Run ``make bank-final`` (and ``make top-final`` for the top) first. Their
work files go to ``build/checks/``. The simulator's commands stand in
``tools/sim.mk``; the targets themselves stand in ``scripts/checks.mk``.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - target
     - checks
     - bad input
   * - ``make xcheck``
     - four-state run of the RTL from an unknown start
     - ``make xcheck-bad``: a reset never asserted
   * - ``make slvt``
     - SLVT share of the bank, the top and the whole
     - ``make slvt-bad``: ``tests/cases/slvt_bad.v``
   * - ``make scan-bank``
     - shift through the bank's four chains
     - ``make scan-bank-bad``: ``tests/cases/bank_scan_bad.sed``
   * - ``make scan-top``
     - shift through the top's 48 chains
     -
   * - ``make flat-timing``
     - flat setup and hold, the bank port budgets and the interface paths,
       at SS and FF in ``func`` and ``shift``
     - ``make flat-timing-bad``, ``make flat-budgets-bad``, ``make
       flat-interfaces-bad``
   * - ``make bank-rows``
     - every bench run with the bank row check bound to each bank
     - ``make bank-rows-bad``: a reset bound of 13 edges
   * - ``make reset-paths``
     - every reset synchronizer's asynchronous output reaches only a
       resample flop
     - ``make reset-paths-bad``: ``tests/cases/reset_paths_bad.v``

Bench runs
----------

``make sim`` runs the top-level testbench once for each entry of the bench's
plusargs in the design description, in the simulator's four-state mode from
an unknown start, with ``+period_ns`` set to the first clock's period
(0.914 ns). The file list is written by ``scripts/bench_files.py`` from the
design description: the RTL files, the macros' models from ``sim/`` (the
bank's RTL stands for the bank), the kit's sequential cell models
(``asap7sc7p5t_SEQ_RVT_TT_220101.v``, for the clock gate, read where the kit
keeps it), the bench files and the include folders. A run passes when the
simulator ends without an error and the last line of the bench's output is
``BENCH PASS``. The logs are ``build/sim/test=NAME.log``, with the
simulator's own messages beside them in ``.log.err``. There are twelve runs.
The bench itself, with the cycles and times of its runs, is described in
*Verification*.

Bank row check
--------------

A row lost from a bank's free map cannot be seen at the top's ports, and the
sign-off bench may watch nothing else. ``make bank-rows`` runs every bench run
of ``make sim`` with ``tb/ofb_bank_rows.sv`` added after the bench. The file
binds a checker to every ``ofb_bank`` instance that keeps its own copy of the
bank's free rows from the bank's ports and checks the rows and the free count
that the bank pushes in every cycle (*Verification*, Checks in every cycle),
and that every bank reset lasts two edges or more. A run fails on any
mismatch, and the target fails when a run does not show the checker armed.
``make bank-rows-bad`` runs ``resets`` with the reset bound raised to 13
edges, which the first reset (12 edges) misses, and succeeds only when the
run fails. Both run in CI; the logs are in ``build/checks/bank_rows``.

Four-state check
----------------

``tests/xcheck_tb.sv`` simulates ``ofb_top`` as RTL from an all-unknown start,
with no random initial values. Both resets are asserted from time 0 for 16
``clk_reg`` cycles (about 70 ``clk_core`` cycles) and then released. From the eighth
``clk_reg`` edge of the reset on, the bench checks at every rising edge of
the port's clock that none of these outputs is unknown:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - output
     - checked
   * - ``arr_a_ready``, ``arr_b_ready``
     - every ``clk_core`` cycle
   * - ``arr_x_done``, ``arr_x_hit``, ``arr_x_refuse``
     - every ``clk_core`` cycle
   * - ``drn_valid``
     - every ``clk_core`` cycle
   * - ``drn_data``, ``drn_queue``, ``drn_offset``, ``drn_bytes``,
       ``drn_end``, ``drn_poison``
     - while ``drn_valid`` is high
   * - ``reg_ack``
     - every ``clk_reg`` cycle
   * - ``reg_rdata``
     - while ``reg_ack`` is high

After the release the inputs stay idle for 40 cycles, every valid low and
every data input unknown. Then port A sends a packet of three flits that
faults and one flit that misses, and port B a packet of two flits that
faults. Queue, offset, bytes, end and data are unknown whenever valid is low.
Both queues are resolved, with ``res_queue`` unknown outside the resolve, and
drain with ``drn_ready`` high. A read of PARKS follows, with ``reg_wdata`` and
the ignored ``reg_addr[1:0]`` unknown. The bench also expects 5 parks, no
refusal, 5 drained flits and PARKS reading 5, so that a run in which nothing
moves cannot pass. ``scan_en`` and ``test_mode`` are 0 and ``scan_in`` is
unknown. The run ends with ``XCHECK PASS`` or ``XCHECK FAIL``, and the RTL's
own assertions run with it.

``make xcheck-bad`` runs the same bench twice with ``+skip_reset=core`` and
``+skip_reset=reg``, which hold that reset pin high from time 0. Each run must
end with ``XCHECK FAIL``. Without the core reset every control output of the
core is unknown from the first check on and the RTL's assertions fire.
Without the register reset ``reg_ack`` stays 0, because the state of the
register front end stays unknown and the acknowledge is an AND with the
synchronized acknowledge, so the register read is never answered and the
bench fails on that instead.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - run
     - result
     - time
   * - ``make xcheck``
     - PASS, no unknown output, 5 parks and 5 drains
     - 0.3 s
   * - ``make xcheck-bad``, core
     - FAIL, 4,302 unknown output values
     - 0.6 s for both
   * - ``make xcheck-bad``, register
     - FAIL, no ``reg_ack`` for the read
     - 

What it does not check:

* The netlists. An unknown condition sends the RTL's ``if`` to its ``else``
  branch and matches no ``case`` item, which can hide an unknown that the
  gates would show, as it hides the missing register reset above.
* Unknowns inside the design that no checked output shows, and ``scan_out``.
* Any reset sequence but this one, a reset in mid-traffic, waits, refusals,
  error injection and the drain port held low.

SLVT share
----------

``scripts/slvt_share.py`` counts the standard cells of each level's netlist by
the suffix of their names (``_SL`` SLVT, ``_L`` LVT, ``_R`` RVT) and fails when
SLVT cells are more than 35% of a level's cells or of the whole, as the plan
asks (*Receive overflow buffer: plan*, Targets). Tap, filler and decap cells
have no logic and are left out, so the share is the higher one. Macros are
not counted. The whole is the top with each bank instance counted with the
bank's cells.

``make slvt`` reads the bank's final netlist ``build/ofb_bank/final.v`` and
the top's ``build/ofb_top/final.v``. Where the top has no final netlist yet,
it says so and reads the placed top ``build/ofb_top/place.def`` (its
components) instead. A level whose netlist is missing fails the check.
``make slvt-bad`` reads ``tests/cases/slvt_bad.v``, with 4 SLVT cells among 11
logic cells (36.4%) and three taps that would bring the share under the limit
if they were counted.

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 18 18

   * - level
     - netlist read
     - cells
     - SLVT
     - share
   * - bank
     - ``final.v``
     - 21,569
     - 238
     - 1.1%
   * - top
     - ``place.def`` (no ``final.v``)
     - 82,263
     - 14,410
     - 17.5%
   * - whole
     - top and 8 banks
     - 254,815
     - 16,314
     - 6.4%

On the final netlists of commit ``4f2ad74`` the top has 118,486 cells, 41,245
of them SLVT (34.8%), and the whole 291,038 with 43,149 SLVT (14.8%); the bank
is unchanged.

On the final netlists of commit ``be10171`` (built with the repair stage of
``8b79e46``, which swaps SLVT cells with 300 ps of setup slack to LVT) the top
has 122,312 cells, 38,056 of them SLVT (31.1%), and the whole 294,864 with
39,960 SLVT (13.6%). Before the swaps that top stood at 36.2%.

On the final netlists of commit ``d28a479`` the top has 113,832 cells, 32,763
of them SLVT (28.8%), and the whole 286,384 with 34,667 SLVT (12.1%).

Both targets take under a second. ``make slvt-bad`` fails the bad netlist at
36.4%, as it must.

What it does not check: cells that the placed top still lacks (clock tree and
hold buffers, until the final netlist is read), the share by area or by
leakage, and the threshold of the macros.

Scan shift
----------

``scripts/scan_chains.py`` reads a netlist, traces each chain backwards from
``scan_out[i]`` through buffers and inverters to the ``SI`` pin of each
``SDFH`` scan flop in turn, until it reaches an input port. That gives each
chain's length, the port it starts from, its polarity and the clock of its
flops (followed back through buffers and clock gates to a port). ASAP7's
``SDFH`` has only ``QN``, so every flop inverts, and a chain inverts when it
holds an odd number of flops and inverters. The trace fails a chain that
starts anywhere but ``scan_in[i]``, passes through any other cell, mixes
clocks or has no flop, and it fails when a scan flop lies on no chain.

The script then writes a bench and runs the netlist in the simulator with
delays and timing checks off, from an all-unknown start. Cells come from a
run-time copy of the kit's Verilog models (``$FLOW_HOME/platforms/asap7/
verilog/stdcell``) under ``build/checks/``, with the RVT modules copied under
the LVT and SLVT names, and the SRAMs from the project's models in ``sim/``.
``scan_en`` and ``test_mode`` are held at 1, every clock port that a chain
uses toggles at the shift period of 10 ns, and every other input is unknown.
Each ``scan_in[i]`` gets a marker (``11101``, the chain's number in six bits,
then ``0``) followed by ``0011`` repeated, for the longest chain's length
plus 64 bits. After every shift, each ``scan_out[i]`` must be unknown one
shift before its chain's length and, from then on, equal the bit shifted in
that many shifts before, inverted where the chain inverts. The marker carries
the chain's number, so a chain that arrives at another chain's output fails
even at the same length.

``make scan-bank`` runs it on ``build/ofb_bank/final.v``. ``make scan-top``
runs it on ``build/ofb_top/final.v`` with the bank's final netlist as
``ofb_bank``, so that chains 0 to 31 run through the banks' own chains.
Another netlist can be given with ``SCAN_BANK_NETLIST`` or
``SCAN_TOP_NETLIST``. ``make scan-bank-bad`` applies
``tests/cases/bank_scan_bad.sed`` to a copy of the bank's netlist, which swaps
the first links of chains 0 and 3, and succeeds only when the shift
simulation itself ends with ``SCAN FAIL``.

Results on the bank's final netlist of commit ``ec5fa7e`` (run record *Drain
and reset repairs*), in 1.7 s for the whole target:

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 18 32

   * - chain
     - flops
     - polarity
     - clock
     - shift
   * - 0
     - 887
     - inverting
     - ``clk_core``
     - 951 bits, 65 checked, ok
   * - 1
     - 887
     - inverting
     - ``clk_core``
     - 951 bits, 65 checked, ok
   * - 2
     - 887
     - inverting
     - ``clk_core``
     - 951 bits, 65 checked, ok
   * - 3
     - 885
     - inverting
     - ``clk_core``
     - 951 bits, 67 checked, ok

All 3,546 scan flops of the bank lie on the chains, and the bank has no other
flop. With the links swapped, chains 0 and 3 fail on bits 9 and 10 (the
chain's number in the marker), and the trace reports that ``scan_out[0]`` is
reached from ``scan_in[3]``.

``make scan-top`` fails while the top has no final netlist. A netlist written
from the placed top (``build/ofb_top/place.odb``), given as
``SCAN_TOP_NETLIST``, shifted through all 48 chains in 7 s: chains 0 to 31 as
in the bank, chains 32 to 46 with 1,313 flops each on ``clk_core``, and chain
47 with 78 flops on ``clk_reg``. The four flops of the two reset
synchronizers, which have asynchronous clears and no scan twin, are the only
flops off the chains.

What it does not check:

* Timing of the shift path. Delays are off, so hold on the chains is left to
  sign-off's shift mode.
* Capture. ``scan_en`` stays at 1, so the functional path into each flop, the
  clock gates' enables and the ``test_mode`` bypass of the reset
  synchronizers are not exercised.
* Chain length against the plan's limit, which the floorplan checks judge.
* The order of flops within a chain, which any stitching may choose.

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in OpenSTA, one session for each corner and
mode, so that no view mixes corners. It reads the corner's cell libraries, the
SRAM views, the bank's and the top's final netlists, links ``ofb_top``, reads
the top's extracted parasitics and then the bank's for each of the eight copies
with ``read_spef -path``, and applies the top's constraints in the mode with
propagated clocks. The SRAMs have only a typical view, so their cell delays get
a further 10%. Sequential libraries are read from a run-time copy in which the
clock gate's output arc has no condition, so that the registers behind a gate
stay clocked when ``test_mode`` is held. The check fails on an unlinked or
missing file, a driver with loads but no parasitics, an unconstrained endpoint,
an unreadable report, or negative setup or hold slack. Adders leave their
``CON`` output on a net without loads, and those drivers are not counted.

``make flat-timing`` runs SS and FF in ``func`` and ``shift``; ``make
flat-slow-func`` and the like run one. ``make flat-timing-bad`` cuts the clock
to 300 ps in a copy of the constraints and succeeds only when the check fails.
The first run (SS, ``func``, commit ``2900f07``) failed with setup WNS
-315.8 ps over 1,701 endpoints and hold +11.6 ps. ``make flat-timing-bad``
then failed as it should (setup WNS -929.8 ps at 300 ps).

At commit ``3341373`` all four runs were made:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS
     - setup TNS
     - failing endpoints
     - hold WNS
   * - SS, ``func``
     - -193.0 ps
     - -111.8 ns
     - 1,893
     - +14.6 ps
   * - SS, ``shift``
     - +392.6 ps
     - 0
     - 0
     - +14.6 ps
   * - FF, ``func``
     - +167.5 ps
     - 0
     - 0
     - +2.6 ps
   * - FF, ``shift``
     - +633.1 ps
     - 0
     - 0
     - +2.6 ps

The worst SS paths cross the levels: the top's write command registers into
a bank's write register (``u_write_register_b.data[39]`` to
``u_bank_4/wb_data_q[39]``, -193.0 ps) and a bank's return data into the
top's return register (``u_bank_0/u_read_path.rt_data[241]`` to
``u_return.return_data[241]``, -190.3 ps). On the first, the write register
is clocked behind its clock gate 118 ps later than the bank's register, so
flat timing is worse than the top's own analysis with the bank's views.

At commit ``4f2ad74``, whose top closes setup and hold at sign-off
(*Top timing closure*), the runs gave:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS
     - setup TNS
     - failing endpoints
     - hold WNS
   * - SS, ``func``
     - -2.7 ps
     - -2.7 ps
     - 1
     - +23.8 ps
   * - SS, ``shift``
     - +616.5 ps
     - 0
     - 0
     - +23.8 ps
   * - FF, ``func``
     - +198.8 ps
     - 0
     - 0
     - +5.5 ps
   * - FF, ``shift``
     - +747.4 ps
     - 0
     - 0
     - +5.5 ps

The one failing path runs from ``drn_ready`` (370 ps outside) to
``u_control.u_drain_sequencer.credits[2]``. The top's own sign-off reads the
same path with the bank's views and about 7 ps more slack, and its worst setup
slack is +4.2 ps. Each run took 830 to 1,020 s.

On the layout of ``be10171`` (the midline grid, the repair aiming 8 ps past
zero, and the threshold swaps; *Top timing closure*) the runs gave:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS
     - failing endpoints
     - hold WNS
   * - SS, ``func``
     - +2.4 ps
     - 0
     - +20.2 ps
   * - SS, ``shift``
     - +498.6 ps
     - 0
     - +20.2 ps
   * - FF, ``func``
     - +190.4 ps
     - 0
     - +5.1 ps
   * - FF, ``shift``
     - +691.6 ps
     - 0
     - +5.1 ps

The runs took 771 to 895 s. The top's own sign-off of this layout reads
one path 2.9 ps short (the write data into ``u_bank_4``), which flat timing
reads at +2.4 ps; each reads the bank differently, the sign-off by its views.
On this layout 20 of the 24 counted budget groups are over in ``func``: write
672.3 ps of 550 (``u_bank_4``), elbow inputs 639.6 ps of 400 and elbow outputs
625.6 ps of 450 (both ``u_bank_5``); in ``shift`` the scan groups use up to
4,515.3 ps of 4,000. All 16 interface paths have positive flat slack, least
+2.4 ps (``u_bank_4`` request, 19 stages, 976 um).

On the layout of ``d28a479`` (port A's write data registers in the south half
of its column; *Top timing closure*, layout F) the runs gave:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS
     - failing endpoints
     - hold WNS
   * - SS, ``func``
     - +10.5 ps
     - 0
     - +17.2 ps
   * - SS, ``shift``
     - +367.3 ps
     - 0
     - +17.2 ps
   * - FF, ``func``
     - +232.6 ps
     - 4 (hold)
     - -5.8 ps
   * - FF, ``shift``
     - +615.9 ps
     - 4 (hold)
     - -5.8 ps

The runs took 739 to 822 s. At FF the check fails: hold misses by 5.8, 4.5,
3.6 and 1.7 ps on the paths from the inputs ``res_queue[13]``, ``[0]``,
``[9]`` and ``[15]`` to ``u_control.u_context_table.clear_queue``, one
buffer each, whose minimum input delay is 0 ps against the clock of the
register that the port budgets reference. The top's own sign-off of this
layout reads its worst hold at +3.6 ps on another path, so these at least as
well, and the repair stage's report read ``clear_queue[13]`` at +0.04 ps: the
repair held them at its 3 ps margin by its own reading and no further. The
miss stands in ``signoff/pending`` (``flat_timing``). On this layout 18 of the
24 counted budget groups are over in ``func``: write 647.1 ps of 550
(``u_bank_7``), elbow inputs 547.7 ps of 400 and elbow outputs 621.6 ps of 450
(both ``u_bank_5``); in ``shift`` the scan groups use up to 4,464.4 ps of
4,000. All 16 interface paths have positive flat slack at SS, least +35.8 ps
(``u_bank_5`` return, 13 stages, 754 um) and, of the requests, +45.6 ps
(``u_bank_7``, 15 stages, 599 um).

On the release layout (the release run of commit ``e4c1eb3``, the layout of
``d261c50`` rebuilt unchanged; *Release 1.0 sign-off run*), with the second
budget split and the routed repair's 10 ps input hold margin:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS
     - failing endpoints
     - hold WNS
   * - SS, ``func``
     - +29.3 ps
     - 0
     - +10.3 ps
   * - SS, ``shift``
     - +375.3 ps
     - 0
     - +10.3 ps
   * - FF, ``func``
     - +231.1 ps
     - 0
     - +3.0 ps
   * - FF, ``shift``
     - +607.4 ps
     - 0
     - +3.0 ps

Setup and hold now hold in every case; the hold miss at FF of ``d28a479`` is
gone. Against that split the budget check failed at SS, with 4 of 32 counted
groups over (write 694.6 ps of 670 at ``u_bank_7``, elbow inputs 596.0 ps of
570 at ``u_bank_5``), and passed at FF. All 16 interface paths are positive,
least +34.3 ps (``u_bank_7`` request, 19 stages, 768 um).

The sixth split (commit ``eff5407``) leaves both layouts as they are and
moves the write and elbow input maximums to 700 and 620 ps. Flat timing of
the same layout then reads the same slacks, and ``FLAT BUDGETS PASS`` at SS
and FF in ``func``: the worst groups are the write inputs of ``u_bank_7``,
694.6 ps of 700, and the elbow inputs of ``u_bank_5``, 596.0 ps of 620.

On the layouts of ``ec5fa7e`` (*Drain and reset repairs*) the flat runs met
setup in all four cases but missed hold at FF by up to 17.1 ps on 183 of the
top's arrival port registers, and put 7 counted budget groups over at SS in
``func`` and 12 in ``shift``. The layouts of ``d342586`` keep those up to the
routed top and repair it against the budgets as well (*Flat timing closure*):

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS
     - failing endpoints
     - hold WNS
     - budget groups over
   * - SS, ``func``
     - +8.4 ps
     - 0
     - +5.1 ps
     - 1 (``u_bank_5`` elbow inputs, 630.7 ps of 620)
   * - SS, ``shift``
     - +327.8 ps
     - 0
     - +5.1 ps
     - 3 (the same, and the scan outputs of ``u_bank_5`` and ``u_bank_6``,
       up to 4,529.7 ps of 4,520)
   * - FF, ``func``
     - +207.8 ps
     - 0
     - +3.1 ps
     - 0
   * - FF, ``shift``
     - +601.6 ps
     - 0
     - +3.1 ps
     - 0

The layouts of ``ca7b26b`` carry the link sequence repair: the bank as on
``ec5fa7e``, the top laid out again from synthesis, with two stages after the
repair on the routed top. The first clocks the drain output's buffer gates
through a delay buffer, reads the constraints again on the extracted wires
and repairs within the budget limits and then on the constraints; the second
(``top-skew``) clocks the INJECT column registers and the write registers,
which drive every bank, earlier and repairs the same way (run record *Link
sequence repair*, Launch clocks). ``make flat-timing`` on them, each case in
the working build:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS
     - failing endpoints
     - hold WNS
     - budget groups over
   * - SS, ``func``
     - +14.5 ps
     - 0
     - +5.8 ps
     - 0
   * - SS, ``shift``
     - +464.3 ps
     - 0
     - +5.8 ps
     - 0
   * - FF, ``func``
     - +187.6 ps
     - 0
     - +2.9 ps
     - 0
   * - FF, ``shift``
     - +672.8 ps
     - 0
     - +2.9 ps
     - 0

Each case prints ``FLAT PASS``, ``FLAT BUDGETS PASS`` and ``FLAT INTERFACES
PASS``, so ``make flat-timing`` passes. The group nearest its maximum is the
elbow inputs of ``u_bank_7`` at SS, 613.0 ps of 620 (``ij_column_1[0]``),
then the write inputs of ``u_bank_4`` (682.2 ps of 700) and ``u_bank_0``
(679.6 ps). Nearest their minimum at FF are the core reset of ``u_bank_1``
(34.6 ps of 25) and the write inputs of ``u_bank_0`` (32.2 ps of 10). On the
layouts of ``59b4ca9``, before the second stage, the same cases met setup and
hold but put four groups over their maximum at SS, the worst ``u_bank_7``'s
elbow inputs at 666.3 ps through ``ij_column_0[1]``, a route of about 690 um
round by the west column.

The layouts of ``d61519e`` add to the second stage a move of the drain
output's four scan-end buffer entries to an earlier clock after its repairs,
and one more repair. ``make flat-timing`` on them passes: setup +14.4 ps and
hold +4.4 ps at SS (``func``; +464.3 ps and +4.4 ps in ``shift``), +187.6 ps
and +2.9 ps at FF (``func``; +672.8 ps and +2.9 ps in ``shift``), no budget
group over; the nearest is the elbow inputs of ``u_bank_7`` at SS, 613.1 ps
of 620, and the minimums at FF are those of ``ca7b26b``. With the entries
moved before the stage's repairs instead (``a91ab80``), the repair took
another course and flat timing at SS read those elbow inputs at 625.7 ps,
one group over (run record *Link sequence repair*, Scan-end entries).

Bank port budgets
~~~~~~~~~~~~~~~~~

The bank's constraints give each group of its ports a budget outside the
bank, counted from the mean clock arrival at the bank's flops: a maximum for
every group and, for the inputs, a minimum. The session reads them from the
``set budget_*`` lines of ``constraints/ofb_bank.sdc`` and fails if one is
missing. It measures how much of each budget the top takes in each of the
eight copies, and writes the table to ``port_budgets.txt`` in the report
folder (``build/checks/flat/slow-func/`` and the like). The values and their
derivation are in *Bank port budgets*.

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - group
     - ports
     - maximum, minimum
   * - write
     - ``wa_*``, ``wb_*``
     - 700 ps, 10 ps
   * - elbow_in
     - ``rd_valid``, ``rd_row``, ``fr_valid``, ``fr_row``, ``fr_read``,
       ``al_take``, ``ij_column_0``, ``ij_column_1``, ``ij_double``
     - 620 ps, 25 ps
   * - reset
     - ``rst_core_n``
     - 350 ps, 25 ps
   * - elbow_out
     - ``rt_*``, ``cr_retire``, ``al_valid``, ``al_row_0``, ``al_row_1``,
       ``al_free``, ``st_*``
     - 640 ps
   * - scan_in
     - ``scan_en``, ``scan_in``
     - 400 ps, 4,520 ps in ``shift``
   * - scan_out
     - ``scan_out``
     - 450 ps, 4,520 ps in ``shift``

The reference is the mean over the copy's own flops (``u_bank_N/...``) of
each clock pin's rising-edge arrival, midway between early and late. For an input, the
top's share is the latest arrival at the first cell inputs inside the copy
that the port drives, less that mean. The arrival is taken there because a
hierarchical pin has no timing node, so the bank's short wire from its port
to the input buffer is counted as the top's. For an output, the top's share
is its delay from the copy's driver to the capturing register, plus the
register's setup time (or the output delay of a top port), less the capture
clock's lead over the copy's mean. The setup uncertainty is left out, because
the bank's own timing applies it, and no CRPR credit is taken. The drivers of
a group are ranked by their required time, and the three latest are measured
along their worst path.

The scan groups count only in ``shift``, where the chains carry data. In
``func`` they are listed as not counted. A group with no timed path, such as
``scan_en`` under case analysis, is listed without figures. For an input
group with a minimum, the earliest arrival at the same pins, less the copy's
mean, must not fall below it. The check fails with a ``FLAT BUDGETS FAIL``
line that counts the groups over their maximum and under their minimum.
``make flat-budgets-bad`` caps every maximum at 5 ps (``FLAT_BUDGET_CAP``) and
raises every input minimum to 900 ps (``FLAT_BUDGET_FLOOR``) in an FF
session, and succeeds only when both counts are above zero. Run on the layout
of ``d28a479``, the capped check reported 32 groups over their maximum and 24
under their minimum.

Interface paths
~~~~~~~~~~~~~~~

The same session finds each copy's worst setup path through its request pins
(``wa_*``, ``wb_*``, ``rd_*``, ``fr_*``) and through its return pins
(``rt_*``, ``al_valid``, ``al_row_*``, ``al_free``, ``st_*``, ``cr_retire``).
It counts the cells on the top side of each path, between the top register
and the bank pin, and lists the top nets of that side in
``interface_paths.tsv``. A second session in the router's OpenROAD shell
(``$(ODB_SHELL)``, see ``tools/``) reads the routed top database, adds up the
routed wire length of those nets and writes ``interface_paths.rst``. A net's
length is that of its whole route, branches to other loads included, so the
figure bounds the path's own wire from above. The check fails with a ``FLAT
INTERFACES FAIL`` line when a path's slack is below
``FLAT_INTERFACE_SLACK_MIN`` (0 ps), or a net is missing or unrouted in the
database. ``make flat-interfaces-bad`` reads the path list of the last ``make
flat-slow-func`` run, raises the floor to 2 ns and succeeds only when all 16
paths fail.


The first run of both checks (SS, ``func``, top and bank of commit
``3341373``) took 1,476 s with the flat timing itself, whose setup WNS there is
-193.0 ps. Every counted group of every copy is over its budget (24 of 24),
so the budget check fails. The copies' flops have a mean clock arrival of 600
to 637 ps. The worst flat path (``u_write_register_b.data[39]`` into
``u_bank_4``) is launched by a top flop behind a clock gate at 697 ps, and
takes about 790 ps from its clock pin to the copy's input buffer, most of it
in the buffered route across the die. The other groups have not been traced
yet.

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 18 38

   * - group
     - budget
     - copies over
     - worst used
     - worst copy and port
   * - write
     - 550 ps
     - 8 of 8
     - 883.3 ps
     - ``u_bank_4``, ``wb_data[195]``
   * - elbow_in
     - 400 ps
     - 8 of 8
     - 849.2 ps
     - ``u_bank_0``, ``rd_row[5]``
   * - elbow_out
     - 450 ps
     - 8 of 8
     - 865.8 ps
     - ``u_bank_0``, ``rt_data[221]``

The interface check fails on 11 of its 16 paths:

========  ==========  ======  ==========  ==========  ======  ==========
          request                         return
bank      slack (ps)  stages  route (um)  slack (ps)  stages  route (um)
========  ==========  ======  ==========  ==========  ======  ==========
u_bank_0  -163.4      16      789.3       -190.3      14      802.4
u_bank_1  3.5         14      560.8       -73.6       10      471.2
u_bank_2  9.0         11      560.7       39.9        8       253.7
u_bank_3  -143.1      16      732.5       50.9        9       282.0
u_bank_4  -193.0      16      786.2       -141.9      13      500.1
u_bank_5  -171.0      17      810.7       -122.0      16      427.6
u_bank_6  -89.3       13      670.7       -46.3       12      615.0
u_bank_7  -134.2      21      738.0       165.9       10      138.1
========  ==========  ======  ==========  ==========  ======  ==========

``make flat-interfaces-bad`` then failed all 16 paths, as it should.

On the layout of ``4f2ad74`` (SS, ``func``) 20 of the 24 counted groups are
over their budgets, by up to 135.3 ps (``u_bank_7``, ``write``, 685.3 ps of
550 at ``wa_valid``). The elbow inputs use up to 527.6 ps of 400 and the elbow
outputs up to 568.9 ps of 450, both at ``u_bank_5``. The bank's own sign-off
leaves 77.0 ps of slack on its write inputs and more than 160 ps on the others,
and that conclusion was wrong: the bank already registers every write input
at its port, and the time behind its write pins was hold buffers that the
minimum delay of 0 asked for (*Bank port budgets*, What the bank does at its
ports). Every interface path has positive slack:

========  ==========  ======  ==========  ==========  ======  ==========
          request                         return
bank      slack (ps)  stages  route (um)  slack (ps)  stages  route (um)
========  ==========  ======  ==========  ==========  ======  ==========
u_bank_0  105.4       15      690.0       133.7       11      468.1
u_bank_1  177.2       13      571.6       176.6       13      361.8
u_bank_2  232.9       11      631.8       232.3       10      192.6
u_bank_3  113.5       15      907.2       225.6       13      178.3
u_bank_4  55.8        16      908.6       176.5       12      453.5
u_bank_5  96.2        17      961.9       121.7       14      529.1
u_bank_6  108.9       16      822.9       200.9       10      453.7
u_bank_7  14.3        19      969.5       266.4       9       268.0
========  ==========  ======  ==========  ==========  ======  ==========

In ``shift`` 36 groups are over at SS and 16 at FF, the scan groups by up to
565.6 ps (``u_bank_5``, ``scan_out``, SS), for the reason given above.

In SS ``shift`` (1,103 s) the flat timing passes (setup WNS +392.6 ps) and
every interface path has more than 8.8 ns of slack, but the budget check fails
all 40 groups. The functional groups keep their ``func`` figures, since the
bank's constraints apply the same budgets in every mode. The scan groups use
4,285 to 4,804 ps of their 4 ns, because the worst scan path into or out of
each copy runs from or to a die scan port, whose own budget outside the die
is 4 ns as well.

Reset paths
-----------

Each reset input (``rst_core_n``, ``rst_reg_n``) is synchronized by
``ofb_reset_sync``. Its two stages are cleared asynchronously, and a clocked
flop resamples their output, so a reset's assertion reaches every synchronous
reset one clock edge later and never inside a setup window (*Interface*,
Resets). Static timing cannot show a path that bypasses the resample flop,
because the constraints time the reset pins as if they were launched by their
clock. ``scripts/reset_paths.py`` checks the structure instead.

The script reads the top's gate-level netlist with the project's netlist
reader and the kit's SS Liberty files (AO, INVBUF, OA, SIMPLE and SEQ, at
every threshold). From the Liberty files it takes each sequential cell's
clock, data, clear and preset pins, and each clock gate's enable. A scan
flop's enable and scan input are found from its next-state function. The rule
is:

* Every flop whose clear or preset is driven, through combinational cells,
  from a top-level input is an asynchronous flop.
* The output of each asynchronous flop is followed through combinational
  cells. Every pin that it reaches must be a data input (a flop's D or a
  clock gate's enable).
* The whole data-input cone of that flop may start only at asynchronous flops
  and at the static input ``test_mode``. A flop that is not asynchronous and
  passes is counted as a resample flop.
* A scan flop is judged in capture, so its scan input is not followed and its
  scan enable must be driven from ``scan_en`` alone.

A bank instance is a black box at this level. Its outputs are start points,
and an input reached by an asynchronous flop counts as a violation, because
the bank's own logic behind it is not read. A top-level output reached the
same way is a violation too. Each violation is printed with the flop, the pin
and the start points of its cone. The check fails on a cell that is in no
Liberty file, a netlist statement that the reader would pass over, a
sequential pin of no known role, or when it finds no asynchronous flop or no
reset input.

``make reset-paths`` reads ``build/ofb_top/final.v`` when it exists and
``build/ofb_top/synth.v`` otherwise, and says which. ``make reset-paths-bad``
reads ``tests/cases/reset_paths_bad.v``, a hand-written netlist in the kit's
cells with the structure that the register domain had before its resample
flop was added: a two-stage synchronizer whose output drives the synchronous
resets of ``req_port`` and ``reg_ack`` directly. It passes only when the check
fails and names ``reg_ack``. Both targets take about 10 seconds.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 14 14 12

   * - netlist read
     - asynchronous flops
     - resample flops
     - endpoints
     - violations
     - result
   * - synthesized top, commit ``2735260``
     - 4
     - 2
     - 4
     - 0
     - PASS
   * - routed top, commit ``ec5fa7e``
     - 4
     - 2
     - 4
     - 0
     - PASS
   * - synthesized top, commit ``c5e7840``
     - 4
     - 2
     - 42
     - 38
     - FAIL
   * - ``reset_paths_bad.v``
     - 2
     - 0
     - 3
     - 2
     - FAIL

At ``c5e7840`` the register domain's synchronizer reaches 39 flops of
``ofb_register_front``. One of them (``settle[0]``) loads the reset alone and
is itself a resample flop. The other 38 (``state``, ``cross_req``,
``req_port``, ``settle[1]``, ``reg_ack`` and ``reg_rdata``) mix the reset with
other flops and inputs, and fail. The core domain's synchronizer already
passed there.

What it does not check: the release of a reset (the second stage's
synchronizing delay), resets inside the bank, which is a black box here, paths
in scan shift, and glitches on the clear pins themselves.
