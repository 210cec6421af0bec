Integration notes
=================

The receive overflow buffer (``ofb_top``) parks the flits of receive queues
whose host page is not present and returns them in order to the DMA write
engine once address translation reports the fault resolved. It holds 2,048
slots of one 256-bit flit (64 KB) in eight copies of the bank partition
(``ofb_bank``) and keeps 16 parking contexts. It runs at 1.09375 GHz (914 ps)
in the ASAP7 kit, parks one flit per arrival port per cycle while the two
ports' writes spread over the banks (see *Interface of the receive overflow
buffer*, Waiting) and drains one flit per cycle, 280 Gb/s each against a
200 Gb/s line. The behaviour at its ports and registers is specified in
*Interface of the receive overflow buffer*.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - result
     - figure
     - run
   * - park and drain rate
     - 2.000 and 1.000 flits a cycle over a 1,000-cycle window in which
       both ports park every cycle and released flits wait throughout
     - bench ``workload`` of ``eb06744`` on the RTL of ``9d62527``
   * - drain latency, every bank
     - 6 cycles, spread 0 (limit 8)
     - bench ``latency``
   * - bank sign-off
     - ``SIGNOFF PASS``; setup +5.7 ps (SS), hold +12.4 ps (FF)
     - bank sign-off run at ``ca744ae`` on the layouts of ``d61519e`` (the
       bank of ``ec5fa7e``; *Workload window*)
   * - top sign-off
     - ``SIGNOFF PASS``; setup +7.2 ps (SS), hold +1.8 ps (FF), port skew at
       most 34.8 ps of 45.7
     - top sign-off run at ``ca744ae`` on the layouts of ``d61519e``
       (*Workload window*)
   * - flat timing, both levels
     - setup and hold met in all four cases (+14.4 ps SS ``func``; hold
       +4.4 ps at SS, +2.9 ps at FF); every bank budget group met (least
       margin 6.9 ps)
     - ``make flat-timing`` on the layouts of ``d61519e``
   * - cells, final
     - top 121,934; bank 21,438
     - ``make slvt`` on the layouts of ``d61519e``
   * - SLVT share
     - top 29.9%, bank 0.5%, whole 12.7%
     - ``make slvt`` on the layouts of ``d61519e``
   * - power, banks included
     - 318.4 mW, each bank 33.9 mW of it, at the ``workload`` run's activity
     - sign-off ``power`` at ``ca744ae``

Both levels are signed off on the layouts of ``d61519e``, and flat timing
meets setup, hold and every bank budget. The layouts are not a release; the
open items are listed in the README's Sign-off section and in *Known limits*
below. Release 1.1 (commit ``4f7e632``) is the last release.

Outline and placement
---------------------

The top is an L. Its bounding box is 543.024 x 354.240 um, and the notch in
its northeast corner, a third of the width and half the height, belongs to
the host-interface block. The notch runs from (362.016, 177.12) to
(543.024, 354.24) um and is blocked for placement and on every layer, M1 to
M9 and the pad layer (release layout, commit ``e4c1eb3``). The outline was fixed at
the RTL freeze (commit ``6210d0d``) and will not grow. It stands in the top's
flow settings as ``TOP_FROZEN_OUTLINE``, and the top's limits hold its area
of 192,361 um\ :sup:`2` as a goal.

The bank is a rectangle of 82.104 x 146.880 um (12,059 um\ :sup:`2`), also
fixed at the freeze. One abstract is placed eight times, and it may be
mirrored about the vertical axis (MY). The release layout places all
eight in R0, pins up:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - instances
     - origins (um)
     - row
   * - ``u_bank_0`` to ``u_bank_4``
     - (14.688, 2.16), (101.52, 2.16), (187.92, 2.16), (274.32, 2.16),
       (360.72, 2.16)
     - south, pins on the central channel
   * - ``u_bank_5`` to ``u_bank_7``
     - (14.688, 177.12), (101.52, 177.12), (187.92, 177.12)
     - north, pins on the north channel

The arrival port registers fill a 12.528 um column along the west edge. The
elbow block (contexts, allocator, drain sequencer, return merge and drain
output) stands between ``u_bank_7`` and the notch, next to the drain port. A
logic channel of 28.08 um runs between the rows from the west edge to the east
edge, and another along the top of the north row. The derivation is in *Top
floorplan*.

Pins
----

Every pin of the top is fixed after the floorplan step. The positions below
are those of the release layout. The layers follow from
``flow/scripts/top_pins.tcl``: edge pins use M4 and M6 on the west edge and M5
and M7 on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - ports
     - edge and position
     - layers
   * - ``arr_a_*``
     - west edge, north half (y 177.12 to 352.08 um), north of port B
     - M4, M6
   * - ``arr_b_*``
     - west edge, south half (y 2.16 to 177.12 um)
     - M4, M6
   * - ``drn_data``
     - west inner edge of the notch (x 361.67 um, y 182.8 to 351.4 um)
     - M4
   * - other ``drn_*``
     - south inner edge of the notch (y 176.77 um, x 368.0 to 418.0 um)
     - M5
   * - ``clk_core``
     - south edge, x 272.172 um, in the plain channel between ``u_bank_2``
       and ``u_bank_3``
     - M5
   * - ``res_*``, ``reg_*``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``,
       ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - south edge, a window of x 263.9 to 280.5 um around ``clk_core``
     - M5, M7
   * - ``VDD``, ``VSS``
     - the M9 mesh, fed at the bump points below
     - M9

The bank's signal pins all stand on its north edge on M5, grouped from west to
east in the order of the top's channel (``flow/scripts/bank_pins.tcl``):
write command A, write command B, injection, read, clock, reset and scan,
allocation and free, credits and status, link return and data return. A
mirrored copy has the same groups in the opposite order.

Power
-----

The block has one supply, VDD and VSS. The top's grid is built by
``flow/scripts/top_pdn.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 40

   * - layer
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - 0.018
     - 0.54
     - rails
   * - M5
     - 0.12
     - 5.4
     - channels, elbow and column
   * - M6
     - 0.288
     - 5.4, bands at 0.768 on the bank midlines
     - down to the banks' M5 straps
   * - M7
     - 0.544
     - 5.4
     - over every bank strap pair
   * - M8
     - 1.6
     - 5.832
     - mesh, a pair on each bank midline
   * - M9
     - 1.6
     - 5.4
     - mesh, fed from the bumps

M8 and M9 carry power only, and the top routes its signals on M2 to M7. Over
the banks it keeps off M1 to M4 and uses M5 only for the banks' straps and
pins, so crossbar wires cross the banks on M6 and M7. The bank uses M1 to M5
only: M1 and M2 rails, signals on M2 to M5, and M5 straps of 0.12 um at a
5.4 um pitch, which are its supply pins.

The grid is fed at the points in ``signoff/ofb_top.bumps.toml``, which
``flow/scripts/top_bumps.tcl`` writes from the floorplan. The bumps stand in
rows along the two bank midlines and at a quarter of the distance between
them (43.74 um), each rail at a pitch of 43.2 um along a row with the rails
alternating, under 16 um pads. That gives 80 VDD bumps with 720 feed points
and 80 VSS bumps with 480 feed points on M9 (*Top floorplan*, Power grid). Your
bumps must feed the M9 mesh at these points, or the IR drop below no longer
applies.

The specification allows a static IR drop of 2.5% per rail, and it is shared
out between the levels because their drops add. The limits files give the
bank 0.5% and the top 2.0%.

.. list-table::
   :header-rows: 1
   :widths: 20 16 34 30

   * - level
     - limit
     - measured
     - run
   * - bank
     - 0.5%
     - VDD 0.315% (2.2 mV), VSS 0.270% (1.9 mV)
     - release run, commit ``e4c1eb3``
   * - top
     - 2.0%
     - VDD 1.26% (8.84 mV), VSS 1.16% (8.13 mV)
     - release run, commit ``e4c1eb3``

Sign-off takes each bank's current (33.5 mW) at the middle of its M5 straps
and counts the SRAM macros as their Liberty states, so the bank's figure and
the bank share of the top's figure are estimates.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - clock
     - functional
     - notes
   * - ``clk_core``
     - 914 ps (1.09375 GHz)
     - every port but the register port, ``clk_reg`` and ``rst_reg_n``
   * - ``clk_reg``
     - 4.0 ns (250 MHz)
     - register port, asynchronous to ``clk_core``

In scan shift both clocks run at 10 ns (100 MHz). The uncertainty is 30 ps
for setup and 8 ps for hold in every mode. ``clk_core`` is balanced inside the
block, the eight bank clock pins against the top's own registers, with each
bank's insertion delay taken from its timing view. The register port's
handshake crosses between the domains through two-flop synchronizers, and the
crossings are bounded by a 914 ps maximum delay in each direction with no hold
check.

``rst_core_n`` and ``rst_reg_n`` are active low, assert asynchronously and
are released through a reset synchronizer in their own domain. They have no
port budget and are timed by a 914 ps maximum delay alone. The core reset
takes effect at the third ``clk_core`` edge after the pin falls, and after
the release the fifth edge is the first normal one.

A reset of one domain alone does this at the ports:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_core_n`` alone
     - ``arr_a_ready``, ``arr_b_ready``, ``arr_a_done``, ``arr_b_done`` and
       ``drn_valid`` are 0, resolves are ignored and ``reg_ack`` stays low.
       Everything parked is lost, with its contexts and counters. A flit
       transferred up to and including the third edge and not yet answered
       gets no response and must be treated as refused. A register request
       waits and is served once 16 cycles have passed after the fifth edge.
       An access that the core completed just before its reset can still be
       acknowledged in the first three ``clk_reg`` cycles of the reset. The
       ready outputs rise after the fifth edge, so the first flit can be
       transferred at the sixth.
   * - ``rst_reg_n`` alone
     - ``reg_ack`` is 0 from the second ``clk_reg`` edge after the pin falls,
       and parking and draining go on. An access that had reached the core is
       performed there but not acknowledged. A request presented in the first
       ``clk_reg`` cycle after the release is served.

No port accepts a transfer while the logic behind it is in reset. The full
rules are in *Interface of the receive overflow buffer*, Resets.

Scan and test mode
------------------

Scan flops are mux-D. They are swapped in after the floorplan and stitched by
location after global placement, so ``scan_out[47:32]`` is 0 in the RTL and
you must use the final netlists for any scan work. No chain mixes clock
domains. In shift, hold ``scan_en`` and ``test_mode`` at 1. ``scan_en`` is
also the test enable of every clock gate, and ``test_mode`` holds both reset
synchronizers released so that scan controls every flop.

.. list-table::
   :header-rows: 1
   :widths: 26 24 16 34

   * - ports
     - chains
     - clock
     - flops a chain
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - 4 in each bank; bank *k*, chain *j* is bit 4\ *k* + *j*
     - ``clk_core``
     - 885 to 887
   * - ``scan_in[46:32]``, ``scan_out[46:32]``
     - 15 of the top
     - ``clk_core``
     - 1,084
   * - ``scan_in[47]``, ``scan_out[47]``
     - 1 of the top
     - ``clk_reg``
     - 79

On the layouts of commit ``d61519e`` (run record *Link sequence repair*)
``make scan-top`` shifted all 48 chains of the top, 44,707 flops, on the final
netlists, which gave the chain lengths above, and ``make scan-bank`` the bank's
4 chains of 3,546 flops. The four flops of the two reset synchronizers have
asynchronous resets and no scan twin, and are the only flops off the chains.

Timing views and corners
------------------------

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, in the
modes ``func`` and ``shift``, with extracted parasitics and a 5% OCV derate
on every cell and net. The SRAM macros have timing views at one typical
corner only, which the constraints derate by 10%, so every figure that rests
on them is an estimate. The timing views of both levels are written without
clock uncertainty and without an input driver, and you add your own when you
time against them.

Each Liberty view is written at its corner with the derates of its level's
constraints in force:

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - view
     - OCV derate, early and late
     - SRAM derate, early and late
     - clock uncertainty
   * - ``ofb_bank``, SS and FF
     - 0.95, 1.05 on every cell and net
     - 0.90, 1.10 on the SRAM cell delays
     - none
   * - ``ofb_top``, SS and FF
     - 0.95, 1.05 on every cell and net
     - none of its own, the banks' views hold theirs
     - none

The setup and hold arcs hold the derated values. The clock-to-output arcs
leave the OCV derate to the level that reads the view. By default a timer
applies ``set_timing_derate`` to a block's delay arcs but not to its check
arcs, so the top's own derate of 0.95 and 1.05 on every cell, the banks
included, brings the banks' clock-to-output arcs back to their derated
values. Time against the views with the same derates, or scale the
clock-to-output arcs yourself.

``make handoff`` builds these views from the release layouts:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - view
     - ``ofb_bank``
     - ``ofb_top``
   * - layout
     - GDS
     - GDS, banks included
   * - abstract
     - LEF
     - LEF
   * - timing
     - Liberty at SS and FF
     - Liberty at SS and FF
   * - netlist
     - Verilog
     - Verilog
   * - parasitics
     - SPEF
     - SPEF
   * - constraints
     - SDC for ``func`` and ``shift``
     - SDC for ``func`` and ``shift``

Port budgets of the top
-----------------------

The budgets below stand in ``constraints/ofb_top.sdc`` and are the part of the
cycle that is given to the logic outside the block. A maximum input delay is
the latest arrival at the pin, and a maximum output delay is what the
neighbour needs from the pin to its capturing register, setup included.

.. list-table::
   :header-rows: 1
   :widths: 28 22 14 14 22

   * - ports
     - edge, neighbour
     - input
     - output
     - clock
   * - ``arr_a_*``, ``arr_b_*``
     - west, receive pipeline
     - 410 ps
     - 410 ps
     - ``clk_core``
   * - ``drn_*``
     - notch, DMA write engine
     - 370 ps
     - 370 ps
     - ``clk_core``
   * - ``res_*``
     - south, address translation
     - 500 ps
     -
     - ``clk_core``
   * - ``reg_*``
     - south, management block
     - 1.6 ns
     - 1.6 ns
     - ``clk_reg``
   * - ``scan_*`` in ``shift``
     - south, tester
     - 4 ns
     - 4 ns
     - both, bit 47 on ``clk_reg``

Every minimum delay is 0. In ``func`` the scan ports get a nominal 10 ps,
because the tester holds them, and the functional ports keep their budgets in
``shift``. Every input was timed with a ``BUFx4_ASAP7_75t_R`` driving it and
every output with a 10 fF load.

Every budget is counted from the mean arrival of the clock at the block's port
registers, not from the clock pin. The SDC that ``make handoff`` writes names
that reference as the clock pin of a register of the block
(``-reference_pin``). For you this means:

* On an input, your launch register's clock-to-output, your logic and your
  wire must bring the signal to the pin within the budget after the edge
  reaches that reference. If your register is clocked later than the
  reference, the difference comes out of your budget.
* On an output, you get the budget from the pin to your capturing register.
  A capture clock earlier than the reference takes the difference from you.
* The minimum delays of 0 mean that the block fixed hold against inputs that
  change no earlier than the reference edge, and that its outputs may change
  from that edge on. A launch clock earlier than the reference, or a capture
  clock later than it, must be covered by hold delay on your side.
* Drive every input at least as strongly as a ``BUFx4_ASAP7_75t_R``, and keep
  each output's load, wire included, within 10 fF or buffer it next to the
  pin.

Port budgets of the bank
------------------------

The bank's budgets are written once, for all eight copies, as the ``set
budget_*`` lines of ``constraints/ofb_bank.sdc`` (commit ``e4d68ee``, and
``eff5407`` for the write and elbow input maximums). Each is
the top's share of the cycle at a group of the bank's ports, counted from the
mean clock arrival at the bank's own registers. ``make flat-timing`` reads
these lines back and checks every group in every copy against its maximum and
minimum. The derivation is in *Bank port budgets*.

.. list-table::
   :header-rows: 1
   :widths: 44 20 18 18

   * - ports
     - group
     - maximum
     - minimum
   * - ``wa_*``, ``wb_*``
     - write
     - 700 ps
     - 10 ps
   * - ``rd_*``, ``fr_*``, ``al_take``, ``ij_*``
     - elbow inputs
     - 620 ps
     - 25 ps
   * - ``rst_core_n``
     - core reset
     - 350 ps
     - 25 ps
   * - ``rt_*``, ``cr_retire``, ``al_valid``, ``al_row_*``, ``al_free``,
       ``st_*``
     - elbow outputs
     - 640 ps
     - 0
   * - ``scan_en``, ``scan_in``
     - scan in
     - 400 ps, 4,520 ps in ``shift``
     - 0
   * - ``scan_out``
     - scan out
     - 450 ps, 4,520 ps in ``shift``
     - 0

The bank's own flow and timing views are built against 670 ps on the write
inputs and 570 ps on the elbow inputs, inside these maximums, and its
sign-off holds it to the table. In the layouts of ``d61519e`` the top's side
keeps 6.9 ps of the elbow input maximum at ``u_bank_7`` and 17.8 ps of the
write maximum at ``u_bank_4``, and the bank meets its side with +5.7 ps, so run
``make flat-timing`` again after any change to the top's INJECT or write
broadcast.

Request and return paths
------------------------

The table gives, for each copy, the worst setup path through its request pins
(``wa_*``, ``wb_*``, ``rd_*``, ``fr_*``) and through its return pins (``rt_*``,
``al_valid``, ``al_row_*``, ``al_free``, ``st_*``, ``cr_retire``) in flat
timing at SS in ``func``. Stages count the cells on the top side between the
top register and the bank pin. The route is the routed length of those top
nets, branches included, so it bounds the path's own wire from above. It is
the layouts of commit ``d61519e`` (``make flat-slow-func``; run record *Link
sequence repair*, Scan-end entries).

========  ==========  ======  ==========  ==========  ======  ==========
          request                         return
bank      slack (ps)  stages  route (um)  slack (ps)  stages  route (um)
========  ==========  ======  ==========  ==========  ======  ==========
u_bank_0  63.4        15      705.4       155.0       13      594.7
u_bank_1  205.3       11      455.1       195.1       10      383.8
u_bank_2  171.1       10      303.4       225.3       11      422.1
u_bank_3  68.8        13      536.1       221.1       10      196.4
u_bank_4  51.2        15      534.0       179.6       11      332.4
u_bank_5  81.4        15      773.0       157.9       12      641.3
u_bank_6  121.6       14      884.2       166.2       15      680.0
u_bank_7  54.4        16      630.9       258.6       12      575.6
========  ==========  ======  ==========  ==========  ======  ==========

Every copy returns a read in the same 6 cycles, and no path to or from a bank
has a multicycle exception.

Known limits
------------

* The top's RTL check rests on 20,000 random cycles, not a proof, for 11 of
  54,496 compare points (the allocator's free-slot count; sign-off run at
  ``ca744ae``).
* The bank's budgets have little margin on the top's side in the layouts of
  ``d61519e``: 6.9 ps of the elbow input maximum at ``u_bank_7`` and 17.8 ps
  of the write maximum at ``u_bank_4``, at SS. The top meets them only with
  the INJECT and write registers clocked earlier than its other registers
  (``top-skew``), and the bank meets its side with +5.7 ps.
* The SRAM macros have typical-only timing views, derated by 10%, so setup and
  hold on SRAM paths, the bank's power and the IR drop are estimates.
* DRC ran on four draws of 396 of the top's 1,980 windows, 670 distinct
  windows placed, besides 39 clips in the notch with next to nothing drawn
  and 2 that could not be placed (*Clean sign-off run*, fourth draw); the
  rest of the die was not checked. The bank's RTL check rests on 20,000
  random cycles, not a proof, for 298 of 11,324 compare points (the read
  path's return data; sign-off run at ``ca744ae``).
* Each arrival port remembers two refused packets. If the receive pipeline
  leaves a third open on one port, the oldest is forgotten and the rest of it
  is looked up like any other flit, so it can open a context in mid-packet.
  Never leave more than two refused packets open on one port.
* Set ``max_packet_flits`` to at least the fabric's longest packet, because a
  packet that outgrows its reservation is refused from that flit on.
* After a link error, the slots of dropped flits that were not read stay lost
  until the core reset.
* Every case of *Interface of the receive overflow buffer*, Requests that
  meet, is driven by a bench run, but for four of them (a third refused
  packet, port A's refused flit counted for port B, ERROR_CLEAR before the
  final flit is accepted, and INJECT written as an armed injection is taken)
  the run sets the reference model's state from the test, because the model
  does not know the rule (*Verification*, What is not covered). The bench
  holds the scan ports at 0 and does not check ``scan_out``. The scan check
  shifts every chain but does not check capture.
* A row lost from a bank's free map is seen only by the bank row check
  (``make bank-rows``), which binds into the bank and so stands outside the
  sign-off bench; the sign-off's mutant check of the bank counts its two
  free-map mutants as survivors.
* The hand-off check fails the bank's ``rst_core_n`` arcs against its 2 ps
  tolerance, each more pessimistic in the view than in OpenSTA: setup at SS
  (4.02 ps) and hold at FF (2.54 ps) (*Hand-off views*, Arcs against the
  timer).
* When the simulator starts every register from a random value, the top's
  assertion that at most one bank returns a cycle fires before the first
  reset. Start the RTL from zeros or ignore it before reset.

Hand-off views
--------------

``make handoff`` builds the views of both levels into ``build/handoff`` from
the release layouts in ``build/``, without rerunning a layout stage, and then
reads each one back with the open tools. It keeps the check's output in
``build/handoff/work/check.txt``. ``make handoff-bad`` puts eleven defects into
nine views of a copy and shows that each defect fails its own check item and
that no other item fails, apart from items that fail on the good views too.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - view
     - checked
     - not checked
   * - GDS
     - KLayout reads it, the top cell has the level's name and the outline's
       box, every cell name is defined once in the stream, every kit cell
       holds the kit's shape count on each layer, and at the top ``ofb_bank``
       is placed eight times with geometry equal to the bank's own GDS, layer
       by layer, both its own shapes and flattened
     - DRC and LVS (sign-off runs them), labels, the L shape (the box is a
       rectangle)
   * - LEF
     - size equal to the outline, pins inside the macro, supplies present; the
       bank's signal pins on its north edge; the top's pins on the edges of
       *Pins*, none in the notch, the notch obstructed on every
       routing layer; every pin on the layers of *Pins*
     - pin order, antenna data
   * - Liberty, SS and FF
     - every connected input is a clock or has setup and hold (the resets
       recovery and removal), every output has a clock-to-output arc, the
       corner's voltage and temperature, outputs faster at FF than at SS;
       the worst arc of each port group against the timer on the routed
       layout, within 2 ps (below)
     - arcs at other slews and loads than the views are timed at, each input
       of the top on its own, power, transition and capacitance limits
   * - netlist
     - links, and its ports equal the LEF's signal pins and the Liberty ports
     - function (sign-off proves it equal to the RTL)
   * - SPEF
     - every net with a driver and a load appears, none partly annotated
     - the parasitic values
   * - SDC, ``func`` and ``shift``
     - standalone (no sourced file), port delays on reference pins, reads
       against the final netlist at SS and FF with no unconstrained endpoint
     - the budget values and the slack

The top's GDS is merged from a copy of the bank's GDS in which the kit's
cells are left empty, once they are found equal to the kit's, and the bank's
vias carry the prefix ``ofb_bank_``, so that every cell is defined once. The
top's GDS of the releases before 1.1 held the shapes of 179 of the bank's 184
child cells twice (the kit's copy and the bank's), which the shape count check
finds on it.

Twelve inputs of the top are unconnected in its netlist (``reg_addr[1:0]``
and some bits of ``reg_wdata``) and have no arcs. The SDC check reads the
sequential libraries with the clock gate's output condition removed, as flat
timing does, because with the kit's stock condition the registers behind a
clock gate are unclocked in ``shift``.

Arcs against the timer
~~~~~~~~~~~~~~~~~~~~~~

The timer (OpenSTA) reads each level's routed netlist and SPEF with only the
corner's libraries (at the top, the bank's view of the same corner), the
level's constraints in the ``abstract`` mode that the views are written in,
and propagated clocks. It times the views' boundary as they assume it: an
ideal clock and data edge at every input and the constraints' 10 fF at every
output. For each port group of *Port budgets of the top* and *Port budgets of
the bank* the check compares the worst arc of the view with the timer's:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - corner
     - inputs
     - outputs
   * - SS
     - largest setup
     - latest clock-to-output
   * - FF
     - largest hold
     - earliest clock-to-output

The timer's setup of an input is its data delay to the register less the
capture clock's latency, plus the register's setup, and its hold the other
way round. The clock-to-output arcs are multiplied by the derate before the
comparison (1.05 at SS, 0.95 at FF), and read at the pin's own capacitance
plus the 10 fF. Each group fails if the worst arcs differ by more than 2 ps,
or if one port's arc differs from its own path by more than that. The bank's
inputs and every output are compared port by port. The top's inputs are
compared at the worst port of each group on either side, because a search
from each of its 732 inputs alone takes about half an hour at SS.

The tolerance comes from how the views are written. Setup and hold are read
at the first point of their tables (zero slew), where the view holds the
timer's own figure to the two decimals it prints. The clock-to-output tables
are read between load points up to 20 fF apart, which costs about 1 ps on
the kit's output buffers. The views are written by the layout tool's timer
and read back by OpenSTA, and the two differ by more than this on one path
(below).

The figures are from ``make handoff`` on the layouts of commit ``d61519e``
(run record *Link sequence repair*; the bank is that of ``ec5fa7e``), with
the top's views written without clock uncertainty. Each cell gives the view's worst
arc, the timer's, and the largest difference of one port from its own path,
in ps:

.. list-table::
   :header-rows: 1
   :widths: 14 16 35 35

   * - level
     - group
     - SS: setup or latest output
     - FF: hold or earliest output
   * - ``ofb_bank``
     - write
     - -64.77, -64.77, +0.08
     - 97.47, 97.43, -0.08
   * -
     - elbow inputs
     - -84.27, -84.24, +0.07
     - 109.99, 110.03, -0.08
   * -
     - reset
     - 182.56, 178.54, **+4.02**
     - 90.54, 88.00, **+2.54**
   * -
     - scan in
     - 151.75, 151.73, +0.02
     - 84.83, 84.85, -0.05
   * -
     - elbow outputs
     - 400.52, 400.10, +0.65
     - 166.81, 166.95, -0.22
   * -
     - scan out
     - 423.04, 422.84, +0.20
     - 198.87, 198.89, -0.20
   * - ``ofb_top``
     - ``arr_*`` in
     - -111.37, -111.28, -0.09
     - 252.51, 252.45, +0.06
   * -
     - ``arr_*`` out
     - 855.19, 854.17, +1.45
     - 411.09, 411.15, -0.19
   * -
     - ``drn_*`` in
     - -89.07, -89.15, +0.08
     - 246.03, 244.33, +1.70
   * -
     - ``drn_*`` out
     - 842.99, 841.60, +1.45
     - 359.62, 359.80, -0.40
   * -
     - ``res_*`` in
     - -240.81, -240.82, +0.01
     - 252.95, 252.87, +0.08
   * -
     - ``reg_*`` in
     - 1001.81, 1001.80, +0.01
     - -92.06, -92.17, +0.11
   * -
     - ``reg_*`` out
     - 1018.25, 1017.39, +1.01
     - 382.81, 382.86, -0.23
   * -
     - resets
     - -48.57, -48.79, +0.22
     - no hold arc, no hold path
   * -
     - ``scan_*`` in
     - 342.61, 342.71, -0.10
     - 215.20, 215.17, +0.03
   * -
     - ``scan_*`` out
     - 1195.83, 1194.91, +1.02
     - 445.41, 445.51, -0.34

The check fails on two groups, so ``make handoff`` fails. The bank's
``rst_core_n`` arcs are 4.02 ps (setup at SS) and 2.54 ps (hold at FF) more
pessimistic in the views than in OpenSTA. On the layouts of Release 1.1 the
whole setup difference (5.26 ps) lay in one stage, an ``AO33x2_ASAP7_75t_R``
whose ``A1`` and ``B1`` inputs share a net, which the layout tool's timer
gives 65.53 ps and OpenSTA 60.36 ps at the same input slew and load, and the
layout tool's timer reproduced the view; the layout of ``ec5fa7e`` has not
been traced that far. Both differences lie on the pessimistic side of the
views, and they stay listed as misses rather than widening the tolerance.
Every arc of the top is within the tolerance.

``scan_en`` and ``test_mode`` have setup and hold arcs in the top's views, but
the top's constraints give them no input delay, so the timer has no path to
compare them with and the check lists them as not compared. The top's resets
have no hold arc, because their hold check is dropped in the constraints.

Pin layers
~~~~~~~~~~

Every pin of both LEFs is checked against the layers of *Pins*: every pin of
the bank on M5, supplies included; at the top ``arr_*`` on M4 and M6,
``drn_data`` on M4, the other ``drn_*`` and ``clk_core`` on M5, the south
window's pins on M5 and M7, and ``VDD`` and ``VSS`` on M9. Both LEFs pass:
968 pins of the bank and 1,131 of the top. The edges are checked by the LEF
item above.

Bad views
~~~~~~~~~

``make handoff-bad`` (at commit ``a6a4ef5``) breaks these views and passes,
with every defect failing its own item. ``arcs ofb_bank slow`` fails on the
good views already (the reset above), so it is not counted for the dropped
``wb_valid`` arcs, which the Liberty item catches.

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - view
     - defect
     - item that fails
   * - ``ofb_top.lef``
     - ``arr_a_valid`` moved into the middle of the die
     - ``lef ofb_top``
   * - ``ofb_bank.lef``
     - the abstract 6.48 um shorter than the outline
     - ``lef ofb_bank``
   * - ``ofb_bank_slow.lib``
     - every arc of ``wb_valid`` left out
     - ``liberty ofb_bank slow``
   * - ``ofb_bank.spef``
     - the parasitics of ``wa_valid`` left out
     - ``spef ofb_bank``
   * - ``ofb_bank.func.sdc``
     - the output delays of ``cr_retire`` left out
     - ``sdc ofb_bank func``
   * - ``ofb_top.gds``
     - the bank cell emptied
     - ``gds ofb_top``
   * - ``ofb_bank_fast.lib``
     - the hold of ``rd_row[3]`` lowered by 6 ps
     - ``arcs ofb_bank fast`` (-5.96 ps)
   * - ``ofb_top_slow.lib``
     - the clock-to-output of ``drn_valid`` raised by 6 ps
     - ``arcs ofb_top slow`` (+7.40 ps)
   * - ``ofb_bank.lef``
     - ``wa_valid`` moved from M5 to M4
     - ``pin layers ofb_bank``
   * - ``ofb_top.lef``
     - ``scan_in[3]`` moved from M5 to M6
     - ``pin layers ofb_top``

An arc of a top input that is wrong but stays below the worst of its group is
not caught, because the top's inputs are compared at the worst port only.
