Top level, first placement
==========================

The top was built with the flow in ``flow/ofb_top`` (``make top-place``, then
``top-cts`` and ``top-route``, 8 threads) against the bank abstract of the
bank's first layout (82.104 x 146.88 um, slow and fast views). The RTL was
that of commit ``dc5e7d7`` with the control RTL (``ofb_top``, ``ofb_control``
and its modules) still being written and not yet committed; the synthesis
inputs had the digest ``ef101605076c`` (``sha256sum build/ofb_top/synth.inputs``).
The stage of record is placement: its target is a setup slack no worse than
-46 ps at SS (0.63 V, 100 C) with scan flops, clock gates, 5% derates and
30/8 ps uncertainty. It was met, at -4.3 ps. The clock tree was built; global
routing overflowed and the run stopped there.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 14 12 34

   * - stage
     - setup WNS
     - TNS
     - hold WNS (SS, FF)
     - cells
     - note
   * - synthesis
     - -98 ps
     - 
     - 
     - 61,759
     - estimate of the layout; 19,777 registers
   * - placement
     - -4.3 ps
     - -5.5 ps
     - +21.5, +4.3 ps
     - 82,263
     - ideal clock; 17.5% SLVT
   * - clock tree
     - -52.3 ps
     - -1.97 ns
     - +6.0, +1.5 ps
     - 91,448
     - ``clk_core`` latency 339 to 615 ps, skew 277 ps
   * - global route
     - 
     - 
     - 
     - 
     - 27,651 tracks of overflow, 107,573 after repair: stopped (GRT-0232)

Cells exclude the banks and 10,340 taps. The die is 537.84 x 354.24 um, the
L's core 154,935 um\ :sup:`2`; the top's cells take 13,043 um\ :sup:`2`, 25% of
its rows, because the space east of ``u_bank_4`` stays nearly empty (see
the top floorplan). ``make top-check`` passed every item but the chain
length: the fifteen ``clk_core`` chains hold 1,313 flops each, over the
1,200 allowed, and the ``clk_reg`` chain 78.

Synthesis took 10 s. The floorplan and placement steps, with their DEFs and
reports, took 66 s: the floorplan with the outline, pins, scan swap and grid
about 8 s, global placement 20 s, slew repair 3 s, legalization 2 s and setup
repair 23 s. The clock tree took 30 s, and global routing with its repair
about 2 minutes.

Worst paths at placement
------------------------

::

  u_control.u_allocator.rows_two[4]$_DFF_P_/D           852.63  856.88  -4.25 (VIOLATED)
  u_control.u_allocator.free_slots[11]$_DFF_P_/D        845.28  846.50  -1.23 (VIOLATED)
  u_control.u_allocator.rows_two[6]$_DFF_P_/D           852.63  846.75   5.88 (MET)
  u_control.u_drain_sequencer.order_count[4]$_DFF_P_/D  852.34  840.27  12.07 (MET)

The worst starts at ``u_control.u_context_table.g_context[6].queue_entry[0]``
and runs through 27 gates, 800 ps of logic with almost no wire, to
``u_control.u_allocator.rows_two[4]``: a queue compare in the context table
(``ofb_context_table``) that decides the allocator's rows (``ofb_allocator``)
in the same cycle.

How the floorplan came about
----------------------------

Each row below is a run of the whole floorplan and placement, placed timing
at SS. The RTL was rewritten where a row says so, so compare neighbouring
rows rather than the ends of the table.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 34

   * - floorplan
     - WNS
     - TNS
     - what bound it
   * - no regions, no setup repair at placement
     - -1,107 ps
     - -2,228 ns
     - arrival port registers pulled 300 um from their pins into the elbow:
       1.5 ns of wire from ``arr_a_queue[10]``
   * - arrival stages fenced west, elbow in two arms around the notch
     - -6,781 ps
     - -13,495 ns
     - lookup registers 300 um from the context table
   * - lookup registers with the elbow
     - -2,913 ps
     - -3,499 ns
     - the lookup's wait goes back to the skid buffers in the west in the
       same cycle
   * - setup repair at placement, slews repaired after it
     - -692 ps
     - -544 ns
     - allocator to lookup logic; before the second slew pass, repair had
       left 2.4 ns slews on the drain's row buses to the banks
   * - write channels fenced at their banks (next RTL)
     - -328 ps
     - -230 ns
     - global route 423k over, up to 2,993% at the notch's corner
   * - elbow in one piece, channel 10.8 um
     - -312 ps
     - -25 ns
     - global route 484k over
   * - channel 21.6 um, drain pins off the notch's corner
     - -92 ps
     - -6.1 ns
     - global route 89k over; lookup (elbow) to skid buffer control (west)
   * - channel 27 um (next RTL)
     - -806 ps
     - -107 ns
     - lookup logic fenced into the arrival column: one path crossed the die
       three times
   * - only the arrival registers fenced
     - -15 ps
     - -0.07 ns
     - skid buffer control registers, fenced west, read by the lookup (-48 ps
       on the next RTL)
   * - skid buffer controls free (of record)
     - -4.3 ps
     - -0.006 ns
     - logic depth in the context table and allocator

The decisive fixes were to steer only the port registers to the west edge,
since the lookup mixes the skid buffers' state into its decisions, and to
keep the elbow block in one piece. The channel height was raised for routing,
not timing.

Open problems
-------------

* Global routing overflows where the wires from the west meet the elbow:
  3,728 nets must cross the channel beside ``u_bank_7`` (x 208 to 249 um),
  which has 2,893 tracks. The return merge (``ofb_return_merge``) ORs all
  eight banks' 300-bit returns in one place, so every return wire runs to the
  elbow; ORing them along each channel, as the plan intends, would remove
  about 1,200 of them.
* The fifteen ``clk_core`` chains are 1,313 flops long, over the limit of
  1,200: the top has 19,773 scan flops, and the interface gives it fifteen
  core chains.
* The clock tree's skew on ``clk_core`` is 277 ps; the tree was built with
  the stock settings and not yet balanced against the banks' insertion delay.
* After the tree, setup is -52 ps at SS. Hold is met but close at FF
  (+1.5 ps).
* Not run: detailed routing, sign-off (``signoff run --early`` needs the top's
  sign-off configuration), IR drop on the bump feed points.
