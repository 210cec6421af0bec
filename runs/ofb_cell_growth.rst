Cell growth from synthesis to layout
====================================

The layout flow adds about 6,900 standard cells to each bank and about 56,000
to the top between the synthesized netlist and the final one. Most of them are
hold buffers in the bank, and hold buffers, slew buffers and setup repair in
the top. You can break the growth of both levels down by class with ``make
cell-growth``, and ``make cell-growth-bad`` shows that the breakdown fails on a
netlist cut off inside an instance.

How the cells are counted
-------------------------

The script (``scripts/cell_growth.py``) reads ``synth.v``, ``final.v`` and
``final.def`` of a level. A cell of the final netlist whose instance name
synthesis did not write is counted as added, and a synthesized name that is
gone is counted as removed. A cell that kept its name with another master
(sized, swapped to another threshold, or swapped to a scan register) is not
counted. Only standard cells are counted, so the SRAM macros and the banks,
which are in both netlists, stay out. Fill, tap and decap cells are only in the
DEF, and the script states their number apart.

Added cells are classed by the instance names that the flow gives them
(``clkbuf*``, ``hold*``, ``rebuffer*``, ``max_length*`` and ``wire*``,
``load_slew*``, ``input*`` and ``output*``, ``remap*``), and tie cells by their
master. A hold buffer is classed by the ends of its chain, which the script
finds by walking the final netlist back through buffers to the driver and
forward through buffers to every sink.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - hold class
     - chain
   * - scan link
     - starts at a scan register's output, and one of its ends is a scan
       input (SI)
   * - SRAM pin
     - one of its ends is an SRAM macro pin
   * - input port
     - starts at an input port of the level
   * - other
     - every other chain

The DEF gives the routed length of the net that each rebuffer, repeater and
slew buffer drives, and the placement of the scan registers. Note that the
sign-off size count of the top (57,634 cells) leaves buffers and ties aside, so
the synthesized top counts 57,865 standard cells here. The run reads both
levels in about 23 s and peaks at 360 MB.

Bank
----

The bank's layout was built in the session of commit ``528ddc3`` and signed
off again at commit ``616fd3a`` (*Bank sign-off, whole run*). Every file that
the bank's stage stamps list is as committed at ``616fd3a``, and at ``528ddc3``
only the make include of the tools differs, in lines for the top alone. The
figures below are from ``make cell-growth`` on that layout.

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - class
     - cells
     - comes from
   * - clock tree buffers
     - 176
     - design (172 for the tree's 3,513 sinks, 4 on the SRAM clock pins)
   * - hold buffers, scan links
     - 1,799
     - design (chain order), and the hold margin
   * - hold buffers, SRAM pins
     - 906
     - constraint (50 ps SRAM hold)
   * - hold buffers, input ports
     - 1,845
     - constraint (0 ps input minimum)
   * - hold buffers, other paths
     - 40
     - design
   * - rebuffers from placement and timing repair
     - 1,172
     - design (nets 29.2 um median, 131.0 um at most)
   * - slew, load and fanout buffers
     - 4
     - design
   * - input and output port buffers
     - 956
     - flow (one on each port bit)
   * - logic rebuilt by timing repair
     - 58
     - design
   * - added
     - 6,956
     -
   * - synthesized cells removed
     - -88
     - 35 of them buffers and inverters
   * - growth, 14,701 to 21,569
     - 6,868
     -

The DEF holds 29,830 fill, tap and decap cells besides, and 5,135 cells kept
their name with another master.

Hold buffers make up 4,590 of the growth. The repair after clock tree synthesis
inserted 3,693 and stopped at its buffer limit, and the repair after global
routing added 897. The bank's flow repairs hold with a 20 ps margin over the
8 ps hold uncertainty of the constraints.

Of the 1,845 input port buffers, 1,820 end at 625 register data pins. In the
constraints of this layout every input group carries a minimum input delay of
0 ps against the mean clock arrival at the bank's registers, so a port register must see its hold time, the
uncertainty and the margin from a port that changes at the mean arrival. A
register clocked later than the mean needs its lateness on top of that. The
path from a port is one input buffer, so the repair adds about three buffers a
pin. For example, ``wa_data[116]`` passes ``input65``, ``hold3626``,
``hold3627``, ``hold3628`` and ``hold6298`` to the D pin of ``wa_data_q[116]``.
This class comes from the constraint, not from the bank's logic. Commit
``e4d68ee`` raises the minimums to 10 ps (write commands) and 25 ps (the other
inputs and the core reset). The bank has not been rebuilt with them, so how
much of this class they remove is not known yet.

The 906 SRAM buffers sit on 321 macro input pins. Every hold check of the SRAM
views asks for 50 ps, the same at every corner because the macros have one
typical view. This class comes from the macro views.

The 1,799 scan link buffers sit on 1,791 of the 3,509 links from a register to
a scan input. The chains are stitched by location after global placement,
before the clock tree is built. The two registers of a link are close in either
case, but the clock paths of a buffered link part higher in the tree. A link
counts as across clock gates when its registers hang under different clock
gates, or one under a gate and the other not.

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 12 18 16

   * - links
     - count
     - apart (median)
     - on one leaf buffer
     - clock paths part (median)
     - across clock gates
   * - with hold buffers
     - 1,791
     - 1.2 um
     - 34
     - 4 levels up
     - 1,652
   * - without
     - 1,718
     - 1.4 um
     - 1,295
     - 2 levels up
     - 163

A link has no logic, so the skew between the two branches, the uncertainty and
the margin fall on it directly. This class comes from the chain order, which
ignores clock gates and leaf buffers, and in part from the margin.

The 1,172 rebuffers are already in the placed layout, where timing-driven global
placement builds them. Their nets are short (29.2 um median), so they buffer
fanout rather than long wires. The 956 port buffers are the flow's one buffer on
each of the 634 input and 322 output bits.

Top
---

The top is the layout of commit ``d28a479`` (*Top sign-off, first whole run*),
after its timing repair on the routed layout. Every file that its stage stamps
list is as committed at ``d28a479``. The figures below are from ``make
cell-growth`` on that layout.

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - class
     - cells
     - comes from
   * - clock tree buffers
     - 1,422
     - design (1,399 for 15,872 ``clk_core`` sinks, 23 for 80 ``clk_reg`` sinks)
   * - hold buffers, scan links
     - 14,616
     - design (chain order), and the hold margin
   * - hold buffers, input ports
     - 3,874
     - constraint (0 ps input minimum)
   * - hold buffers, other paths
     - 4,426
     - design, and the hold margin
   * - rebuffers from placement and timing repair
     - 13,338
     - design (nets 38.6 um median, 276.0 um at most)
   * - repeaters on long wires
     - 293
     - design (nets 50.1 um median, 204.2 um at most)
   * - slew, load and fanout buffers
     - 15,777
     - flow rule for nets over the banks (nets 47.0 um median, 254.6 um at
       most)
   * - input and output port buffers
     - 898
     - flow (one on each port bit)
   * - tie cells
     - 36
     - flow
   * - logic rebuilt by timing repair
     - 6,389
     - design
   * - added
     - 61,069
     -
   * - synthesized cells removed
     - -5,102
     - 944 of them buffers and inverters
   * - growth, 57,865 to 113,832
     - 55,967
     -

The DEF holds 193,223 fill, tap and decap cells besides, and 36,076 cells kept
their name with another master. The top has no SRAM pins, and no hold buffer
chain ends at a bank's scan input.

Hold buffers make up 22,916 of the growth. The repair after clock tree synthesis
inserted 15,294, the repair after global routing 7,737, and the repair on the
routed layout 9. The top's flow repairs hold with a 10 ps margin. After clock
tree synthesis, 4,139 of the 8,446 ends that the repair worked on met hold and
missed only the margin, and after global routing 2,564 of 6,291 did. A large
share of the top's hold buffers therefore pays for the margin, which is a
setting of the flow and not a need of the design.

The 14,616 scan link buffers sit on 6,237 of the 15,924 links from a register
to a scan input, 2.3 buffers a link on average. The top's chains are stitched
in a serpentine by location, over 10.8 um bands, after global placement. The
buffered links are as short as the others, so the buffers do not pay for wire.
Their registers hang from branches of the clock tree that part far above them,
and nearly all of them lie across clock gates:

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 12 18 16

   * - links
     - count
     - apart (median)
     - on one leaf buffer
     - clock paths part (median)
     - across clock gates
   * - with hold buffers
     - 6,237
     - 2.9 um
     - 57
     - 9 levels up
     - 5,932
   * - without
     - 9,687
     - 2.9 um
     - 4,615
     - 2 levels up
     - 3,062

This class comes from the chain order. Stitching each chain within the
registers of one clock gate, or ordering the chains again after clock tree
synthesis, would be expected to remove most of it (not tried).

The 3,874 input port buffers sit on 610 register data pins. In the constraints
of this layout every input group of the top (arrival, drain, resolve, register
and scan ports) carries a minimum input delay of 0 ps against the mean clock
arrival, as in the bank. The routed repair of commit ``5de71ee``, which asks
for hold into the core clock inputs against a 10 ps earlier arrival, came after
this layout. This class
comes from the constraint. Of the 4,426 other hold buffers, 2,802 sit on paths
from registers and logic into register data pins, 689 from registers into
logic, and 693 on the banks' outputs into the top's logic. These are functional
paths. Their clock branches were not examined.

The 15,777 slew, load and fanout buffers come from the design-rule repair. It
inserted 6,399 buffers after placement and 13,049 in 12,557 nets after global
routing, where it counted 11,142 nets that enter or pass over a bank and set
them a sharper slew limit. Most of this class therefore follows that rule of
the flow rather than the design's timing. The 13,338 rebuffers come from
timing-driven global placement and the setup repair, and the 6,389 cells of
rebuilt logic and the 5,102 removed synthesized cells from the setup repair
alone. Synthesis left the top 196.5 ps short of the 914 ps period with ideal
clocks, and repair after placement began with 4,222 failing ends. These classes
come from the design's long paths across the die.

Release layout
--------------

Both levels were rebuilt at commit ``d261c50`` with the bank budgets of
``e4d68ee`` (input minimums of 10 and 25 ps in place of 0), the top's hold
margin on its core clock inputs and its SLVT recovery. ``make cell-growth`` on
that layout:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - class
     - bank before
     - bank, ``d261c50``
     - top, ``d261c50``
   * - hold buffers, input ports
     - 1,845
     - 1,217
     - 3,913
   * - hold buffers, scan links
     - 1,799
     - 1,920
     - 12,581
   * - hold buffers, SRAM pins
     - 906
     - 821
     -
   * - hold buffers, other paths
     - 40
     - 31
     - 5,293
   * - rebuffers
     - 1,172
     - 1,141
     - 14,972
   * - slew, load and fanout buffers
     - 4
     - 4
     - 18,905
   * - final cells (synthesized)
     - 21,569 (14,701)
     - 20,900 (14,684)
     - 117,054 (57,865)

The input minimums took 628 hold buffers off each bank copy, 5,024 over the
eight. The bank keeps 1,217 on its inputs because its hold repair still works
to a 20 ps margin and the port registers are clocked up to 29 ps after the
mean at FF. The top grew by 3,222 cells: slew buffers (+3,128), rebuffers
(+1,634) and rebuilt logic (+2,448) rose, and hold buffers on scan links fell
(-2,035). Where in the top the added buffers sit was not traced.

What was not checked
--------------------

- The classes rest on the instance names of the flow. A hold buffer's class
  rests on the ends of its chain in the netlist, not on the timing check that
  asked for it (mode, corner or margin). A chain that ends both at a scan input
  and elsewhere (1,373 buffers in the top) counts as a scan link.
- The skew behind the scan link class is read from the structure of the clock
  tree. No clock arrivals were read.
- The counts per step of the flow are from its logs. Later steps remove part
  of what earlier steps insert, so those counts do not add up to the final
  ones.
- A net length is the routed length of the one net that a buffer drives, not
  of the path it sits on.
- ``make cell-growth-bad`` covers a cut netlist only. A missing netlist and a
  line of unknown text were seen to fail once by hand.
