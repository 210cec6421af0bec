Bank partition, first layout
============================

The bank partition was built from the RTL of commit ``01a9fa0`` with the flow
in ``flow/ofb_bank``, 8 threads, from synthesis through placement, the clock
tree, routing, the GDS and the timing views (``make bank-final
bank-abstract``). The stage of record is placement. Its target is a setup
slack no worse than -46 ps at SS (0.63 V, 100 C) with scan flops, clock gates,
5% derates and 30/8 ps uncertainty. It was met with 94 ps to spare.

Floorplan
---------

The outline comes from the synthesized netlist: 2,316 um2 of cells, 256 um2
more once the 3,513 flops become scan flops, 3,511 um2 of macros and about
44 um2 of taps and endcaps, at 53%. The core is as tall as the macro columns
(84 + 42 um) plus an 18 um strip along the north edge, where the 965 pins turn
from M5 onto M4 and M2, so 144.720 um high and 79.920 um wide. The die is
82.104 x 146.880 um. The floorplan measured 52.97% utilization, and 54.49%
after placement.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 11 7 16 10 42

   * - stage
     - setup WNS
     - TNS
     - hold WNS (SS, FF)
     - cells
     - note
   * - synthesis
     - +5 ps
     - 0
     -
     - 14,628
     - estimate of the layout; 3,513 registers; 1.5% SLVT
   * - placement
     - +94.0 ps
     - 0
     - -8.6, -10.6 ps
     - 16,809
     - ideal clock; hold is repaired on the tree
   * - clock tree
     - +34.5 ps
     - 0
     - +37.8, +13.9 ps
     - 20,516
     - latency 235 to 247 ps, skew 11.8 ps; 3,667 hold buffers
   * - routing
     - +35.1 ps
     - 0
     - +47.6, +15.7 ps
     - 21,346
     - no router violations, no overflow
   * - final
     - +31.1 ps
     - 0
     - +50.5, +16.3 ps
     - 21,346
     - extracted parasitics at each corner; 0.3% SLVT

Cells exclude the four macros, taps and fill. The port paths had 151 ps
(inputs) and 167 ps (outputs) of setup slack at placement, and 55 and 107 ps in
the final layout. The four chains hold 879, 879, 879 and 876 flops, and
``make bank-check`` passed on the placed bank. The whole build took 58 s:
synthesis 2 s, floorplan 7 s, placement 11 s, clock tree 8 s, routing 12 s,
fill, GDS and reports 11 s, and the two timing views 5 s.

Worst paths at placement
------------------------

::

  u_free_map.map[197]$_SDFF_PP1_/D   841.53  747.57   93.96 (MET)
  u_free_map.map[5]$_SDFF_PP1_/D     841.61  746.57   95.04 (MET)
  u_free_map.map[37]$_SDFF_PP1_/D    841.63  746.09   95.54 (MET)
  u_free_map.map[196]$_SDFF_PP1_/D   841.71  745.91   95.80 (MET)
  u_free_map.map[4]$_SDFF_PP1_/D     841.75  745.83   95.92 (MET)
  u_free_map.map[148]$_SDFF_PP1_/D   841.46  745.51   95.95 (MET)

The worst path runs in ``ofb_bank_free_map`` from ``map[149]`` to ``map[197]``:
the search for the lowest free row of a half map, the decision to push it, the
decode of the pushed row into the clear mask and the update of the map. It is
14 levels of logic with short wires, and it meets. In the final layout the
worst path is the SEC-DED count in ``ofb_bank_read_path``, from
``check_columns[56]`` to ``st_corrected[0]`` (+31 ps): the syndrome of a 64-bit
word, its match against the columns, the corrected flag of each word and the
3-bit count of the four flags. Neither needs an RTL change.

Clock tree
----------

Each SRAM clock pin is taken off the clock net before the tree is built, and
afterwards given a leaf buffer of its own on the net of the nearest leaf of
the register tree. An SRAM clock pin loads 25 fF. In a first run it was hung
directly on a leaf net beside 24 flops, which slowed the last flop's clock
edge to 61 ps at the typical corner, over the 60 ps that sign-off allows. The
hold margin of the repair was raised from 10 to 20 ps, because the fast corner
ended at 6 ps of hold slack on extracted wires with 10.

Open items
----------

* The sign-off run ``signoff run signoff/ofb_bank.toml --early`` waits for the
  bank's sign-off configuration, which does not exist yet.
* Hold repair added 3,667 buffers: 1,719 in front of the port registers,
  whose inputs have a minimum delay of 0, 1,107 on the scan paths between
  neighbouring flops and 841 at the SRAM inputs, which need 50 ps of hold.
* Placement leaves the south half of the middle column, between the data
  macros, nearly empty: the cells gather towards the pins.
