Scan port budgets and bank clock balance
========================================

The first route of the top (*First route of the top*) ended with a setup
WNS of -286.7 ps at SS, set by scan paths. The top's constraints gave the scan
ports a 400 ps outside delay in func, the same figure that the bank keeps for
the outside of its own scan ports, so a link from a south-edge port into a
bank's chain had nothing left for the wire across the die
(``scan_in[23]`` to ``u_bank_5/scan_in[3]``, -286.7 ps). In func the tester
holds the scan ports and reads nothing from them, so the top's func budget for
them is now 0 ps. The 4 ns budgets of shift are unchanged.

The same run clocked the eight bank pins between 225 and 335 ps, since the tree
builder gives them a tree of their own. The clock tree stage now reads the
bank's insertion delay from its slow timing view (240.7 ps at a 20 ps clock
slew) and puts delay buffers ahead of any bank clock pin that arrives more
than 12 ps before the top's mean register arrival less that insertion delay.
In this run the tree builder itself placed all eight pins between 390.4 and
399.1 ps, against a target of 369.3 ps, so no buffer was added.

Both changes are in commit ``3341373``; the top was rebuilt from synthesis
(``make top-final``, eight threads, about six minutes).

.. list-table::
   :header-rows: 1

   * - stage, slow corner
     - first route (``2900f07``)
     - this run (``3341373``)
   * - placement, setup WNS
     - -130.5 ps
     - -11.8 ps
   * - clock tree, setup WNS
     - -206.9 ps
     - -87.5 ps
   * - routed, setup WNS
     - -286.7 ps
     - -132.6 ps
   * - routed, setup TNS
     - -36.3 ns
     - -29.6 ns
   * - routed, hold WNS (SS, FF)
     - +12.4, +1.6 ps
     - +4.9, +3.3 ps
   * - failing scan endpoints at route
     - 63
     - 1 (-14.6 ps)

The routed top has 0 violations after detailed routing, 2.000 m of wire and a
utilization of 59% (111,539 um2). The tree has 1,203 clock buffers, 15 levels,
and an insertion delay of 390 to 645 ps.

What is left is functional: 1,091 endpoints fail at route, all in the control
block and the drain output. By block, the worst are:

.. list-table::
   :header-rows: 1

   * - block
     - failing endpoints
     - worst endpoint
     - slack
   * - context table
     - 243
     - ``admit_one``, from ``release_b_last[0]``
     - -132.6 ps
   * - allocator
     - 29
     - ``free_slots[11]``, from ``queue_count[6][3]``
     - -110.4 ps
   * - drain sequencer
     - 39
     - ``order_count[2]``, from the context table's ``limit[6][5]``
     - -98.8 ps
   * - arrival stage A
     - 350
     - ``read_select[0]``, from ``look_fields[44]``
     - -93.2 ps
   * - arrival stage B
     - 362
     - ``occupancy[1]``, from stage A's ``look_fields[15]``
     - -87.5 ps

The context table's admission flags and reservation count sit behind a chain
of full adders that sums the reservation count and the four release counts
of the previous cycle. The arrival stages' selects come from the context
table in the middle of the die to the arrival registers in the west column,
and a data select there takes ten buffers on the way. The next causes to fix
are that adder chain, in the RTL, and the distance between the context table
and the arrival registers.
