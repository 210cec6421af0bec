Top floorplan
=============

The top level (``ofb_top``) is an L: a rectangle whose northeast corner, a third
of the width and half the height, belongs to the adapter's host-interface block.
The eight banks stand in two rows, five in the south and three in the north,
with their pins up against a logic channel. The arrival port registers fill a
column along the west edge at the west end of the central channel, and the
elbow block fills the space between the north row and the notch, next to the
drain port. This page derives the outline and gives the positions, pins,
layers, power grid and scan chains that the floorplan scripts produce.

The outline was computed, not typed in. At the floorplan step the flow reads
the bank abstract's size and the synthesized top netlist, and the outline
script derives every dimension below from them. The outline is fixed at the RTL
freeze (commit ``6210d0d``): a die of 543.024 x 354.240 um with an arrival
column of 12.528 um, and banks of 82.104 x 146.880 um. From the freeze on, the
configurations name these figures (``TOP_FROZEN_OUTLINE``,
``BANK_FROZEN_OUTLINE``), and the outline steps keep them and report the
derived outlines beside them, in ``build/ofb_top/outline.txt`` and the bank's
floorplan log.

Outline
-------

The die is the full rectangle *W* x *H*. The notch is the rectangle from
(2\ *W*/3, *H*/2) to (*W*, *H*); it has no rows, a placement blockage, and an
obstruction on every routing layer, so that nothing of the top enters it. The
core is the L inset by the margin *m*.

The derivation uses the bank's width *w* and height *h*, and the top's own
cell area, with every flop counted at the area of its scan twin. Synthesis
keeps module names on registers only, so each other cell is counted with the
module that most of its neighbours on shared nets belong to. The area splits
into three parts:

* the arrival port registers (port registers, skid buffer entries and
  responses of ``u_control.u_arrival_a`` and ``u_arrival_b``);
* the elbow block (``u_control`` without those, and ``u_drain_output``);
* the rest, the return merge ``u_return`` and the skid buffers' controls
  included, which both ends read.

Every region is planned at a utilization *u* of 50%. Then:

#. The central channel runs from the arrival column to the east edge at the
   notch's south edge, and the north channel along the top of the north row.
   Because the notch is exactly half the height, both channels are *c* high,
   and *H* = 2 (*m* + *h* + *c*), rounded up to 4.32 um. *c* is the larger of
   27 um and the rest's area over *u* and the channels' length. The 27 um
   come from global routing: at 10.8 and 21.6 um the channel beside
   ``u_bank_7``, where the wires from the west meet the elbow, overflowed.
#. The arrival column is *a* = *A*\ :sub:`arrival` / *u* / (*H* - 2\ *m*) wide,
   plus a 2.16 um strip along the pins for the port buffers.
#. The elbow is *e* = *A*\ :sub:`elbow` / *u* / (*H*/2 - *m*) wide, plus a
   2.16 um strip along the notch for the drain port's buffers, and ends at
   the notch, so 2\ *W*/3 = *m* + *a* + 3 (*w* + *g*) + *e*, with plain
   channels *g* between the banks.
#. *W* is the larger of that and the south row, 2\ *m* + *a* + 5\ *w* + 4\ *g*,
   rounded up to 1.296 um so that the notch lies on the site and track grids.

Channel height, column width and die width depend on each other, so the
script iterates them to a fixed point. The figures of the synthesis of record
(see the run record of the top's placement) are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - quantity
     - value
     - source
   * - bank *w* x *h*
     - 82.104 x 146.88 um
     - bank abstract
   * - top cells
     - 61,751
     - synthesis
   * - top cell area, scan twins counted
     - 11,474 um\ :sup:`2`
     - synthesis
   * - *A*\ :sub:`arrival` (A and B)
     - 1,765 um\ :sup:`2`
     - synthesis
   * - *A*\ :sub:`elbow`
     - 7,184 um\ :sup:`2`
     - synthesis
   * - *A*\ :sub:`rest`
     - 2,525 um\ :sup:`2`
     - synthesis
   * - margin *m*, plain channel *g*
     - 2.16 um, 4.32 um
     - plan
   * - channel height *c*
     - 27 um (28.08 um once *H* is rounded)
     - derived
   * - arrival column *a*
     - 12.528 um
     - derived
   * - elbow width
     - 84.6 um
     - derived
   * - die *W* x *H*
     - 537.84 x 354.24 um
     - derived
   * - notch
     - 179.28 x 177.12 um from (358.56, 177.12)
     - derived
   * - area of the L
     - 158,771 um\ :sup:`2`
     - derived

The plan's first estimate was 452 x 324 um for about 17,000 top cells. The
RTL has over three times as many, and the elbow block alone is 63% of the
top's area, so the elbow sets the width. The south row is then 89 um shorter
than the die, and the space east of ``u_bank_4`` holds little logic. Placing
part of the elbow block there, south of the notch, gave a 494 um die, but the
block then straddled the notch's corner: global routing overflowed there, and
the total negative slack at placement was nine times that of a single elbow,
so the elbow stays in one piece.

Partitions and regions
----------------------

Every bank is R0, pins up. ``place_macro`` puts each on the tracks of its pins.
The plain channels between neighbours are 4.3 to 4.7 um.

.. list-table::
   :header-rows: 1

   * - instance
     - origin (um)
     - row
   * - ``u_bank_0`` to ``u_bank_4``
     - (14.688, 2.16), (101.52, 2.16), (187.92, 2.16), (274.32, 2.16),
       (360.72, 2.16)
     - south, pins on the central channel
   * - ``u_bank_5`` to ``u_bank_7``
     - (14.688, 177.12), (101.52, 177.12), (187.92, 177.12)
     - north, pins on the north channel

The top's logic is steered into regions during global placement. Regions in
OpenROAD close their rows to every other cell, repair buffers and clock cells
included, so the placement hook removes them again right after global
placement, and repair and legalization keep the cells near where global
placement put them.

.. list-table::
   :header-rows: 1

   * - region
     - box (um)
     - holds
   * - arrival column, A
     - x 4.32 to 14.688, y 177.12 to 352.08
     - port registers, the skid buffer's data, write select and clock gates,
       the data selects and the responses of port A
   * - arrival column, B
     - x 4.32 to 14.688, y 2.16 to 177.12
     - the same of port B
   * - write channel *k*
     - the half of the channel along the pins of ``u_bank_k``
     - registers of ``u_write_channel_k``
   * - write data, A
     - x 4.32 to 14.688, y 177.12 to 264.6
     - the data registers of port A's write command (``u_write_register_a``)
   * - elbow
     - x 274.344 to 356.4, y 177.12 to 352.08
     - the elbow block, its logic included, and of both arrival stages the
       lookup registers and the skid buffer's fields, flags, read select and
       occupancy

Of the arrival stages, only the registers are steered into the column. The skid buffer is
split by what its registers feed. Its data feeds the write command, so it stays
at the west edge. Its fields feed the lookup registers, and the context
table's decision advances its read select in the same cycle, so fields, flags,
read select and occupancy stand at the elbow. A split at the buffer's edge made
paths that crossed the die twice in one cycle, from the decision to the read
select at the west edge and back through the fields to the lookup registers
(-102.3 ps at sign-off). Logic that is not steered follows its registers.

Each data bit of a write command drives all eight banks, and a net's length
hardly changes where its driver stands inside the span of its sinks, so global
placement left each of port A's bits by its skid buffer entry. A bit at the
column's north end reached ``u_bank_4`` over about 580 um and missed setup at
sign-off by 2.9 ps (layout of be10171). In the south half of the column each
bit is at most 88 um from the central channel and still reaches the north row
along the north channel. A first attempt put the data registers of both ports at
the west end of the central channel: setup then passed, but 512 nets climbed
to the north row through the 4.7 um channel between ``u_bank_5`` and
``u_bank_6`` with no repeater between the channels, and 11 pins broke the slew limit of
320 ps (up to 458 ps at SS). Port B's bits already stand on the way from their
column to both rows and stay free.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layers
   * - ``arr_a_*``
     - west, in the north half (y 177.12 to 352.08)
     - M4, M6
   * - ``arr_b_*``
     - west, in the south half (y 2.16 to 177.12)
     - M4, M6
   * - ``drn_data``
     - west inner edge of the notch, from 5 um above its corner, 0.66 um
       apart
     - M4
   * - other ``drn_*``
     - south inner edge of the notch, from 5 um east of its corner, 1 um
       apart
     - M5
   * - ``clk_core``
     - south, in the plain channel between ``u_bank_2`` and ``u_bank_3``
       (x 272.17), just west of the elbow
     - M5
   * - ``res_*``, ``reg_*``, ``clk_reg``, ``rst_*``, ``scan_*``,
       ``test_mode``
     - south, a window of 16.5 um centred on ``clk_core``
     - M5, M7

The drain pins stand one spacing short of the notch, because the notch is
obstructed on every layer, and keep clear of its corner, where the cells of
the router's grid lie half in the notch. All pins are fixed after the
floorplan step.

Layers
------

The top routes signals on M2 to M7 and the clock on M4 to M7. Over the banks
it keeps off M1 to M4 entirely and off M5 everywhere but on the banks' own
supply straps and in the strip of their pins, so crossbar wires cross the
banks on M6 and M7 only. The top reaches the banks' pins on M5 from the
channel. M8 and M9 carry power only.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - where
   * - M1, M2
     - 0.018
     - 0.54 (rails)
     - rows
   * - M5
     - 0.12
     - 5.4
     - channels, elbow and column
   * - M6
     - 0.288
     - 5.4, and bands of 0.768 on the bank midlines
     - everywhere, over the banks between the buses
   * - M7
     - 0.544
     - 5.4
     - everywhere
   * - M8
     - 1.6
     - 5.832
     - mesh fed from the bumps, a pair on each bank midline
   * - M9
     - 1.6
     - 5.4
     - mesh fed from the bumps

The M6 straps cross the banks' M5 straps and are tied to them where they
cross. The V6 cuts are placed 80 nm apart and the V8 cuts 114 nm apart,
because the default via arrays break the kit's cut spacing.

A bank's supply pins are its M5 straps, which run its full height, and the
static drop analysis of sign-off takes each bank's current (33.6 mW) at the
middle of those straps, on the midline of the bank row. The grid gathers
there (``flow/scripts/top_pdn.tcl``, which finds the midlines from the placed
banks):

- an M6 band of two or three VDD and VSS pairs at a pitch of 0.768 um across
  each midline, so that a strap of each net crosses the bank straps at their
  middle or within 0.4 um of it (pairs that would come within 0.5 um of the
  regular M6 straps are left out: three pairs on the south row, two on the
  north);
- M7 at 5.4 um, so that each bank strap pair has an M7 pair within 0.4 um;
- M8 at 5.832 um, the finest pitch from 5.4 um on the 1 nm grid that divides
  the distance between the two midlines (174.96 um), with VDD 1.3 um below
  and VSS 1.3 um above each midline.

The bumps stand in rows along the bank midlines and at a quarter of the
distance between them (43.74 um); along a row the two rails alternate, each
rail at 43.2 um, 10.8 um either side of the middle of a bank. Each bump feeds
the M9 straps of its net under a 16 um pad at three points a strap. The
floorplan step writes these feed points for sign-off to
``build/ofb_top/bumps.toml`` (80 VDD bumps with 720 points and 80 VSS bumps
with 480 points on this outline: a VSS pad covers two M9 straps of its net,
a VDD pad three). The top's share of the IR-drop limit is 2.0%.

Clock and scan
--------------

``clk_core`` enters at the south edge in the plain channel west of the elbow.
The tree builder balances the eight bank clock pins, whose insertion delay
comes from the bank's timing view, against the top's registers.

The floorplan swaps every flop without asynchronous reset for its mux-D scan
twin (``SDFHx1`` to ``SDFHx3``), and ties their scan enables to ``scan_en``.
After global placement the ``clk_core`` flops are ordered in a serpentine over
10.8 um bands and cut into fifteen chains on ``scan_in[46:32]`` and
``scan_out[46:32]``; the ``clk_reg`` flops form the chain on bit 47. A chain
never ends on a synchronizer's first stage. The four flops of the reset
synchronizers have asynchronous resets and no scan twin, and stay out.

Checking the floorplan
----------------------

``make top-check`` holds the placed top to this page with
``scripts/check_floorplan_top.py``: the notch (no rows, no cells, blocked for
placement and on every routing layer), the bank rows, their order and
orientation, plain channels of at most 12 um, M1 to M5 obstructed over each
bank, the elbow block between the north row and the notch, the arrival port
registers at the west end, each write channel at its bank, the pin edges with
A north of B, the routing layers, and the scan chains (each from its
``scan_in`` to its ``scan_out``, one clock each, at most 1,200 flops, every
scan flop on a chain, and the banks' chains passed through).
``tests/cases/top_floorplan_bad.def`` is a floorplan that breaks these rules,
and the check fails on it.
