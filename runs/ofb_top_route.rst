First route of the top
======================

The top was taken from synthesis to a routed, filled database and a GDS with
the bank's layout merged in (``make top-final`` at commit ``2900f07``, eight
threads). Detailed routing ended with no violation, and the total wire length
is 1.998 m. The core holds 110,660 um2 of cells and macros (59%).

.. list-table::
   :header-rows: 1

   * - report
     - setup WNS
     - setup TNS
     - hold WNS
   * - routed database, slow corner
     - -286.7 ps
     - -36.3 ns
     - +12.4 ps
   * - routed database, fast corner
     - -29.7 ps
     - -68.9 ps
     - +1.6 ps
   * - flat timing, SS, func (``make flat-slow-func``)
     - -315.8 ps
     - -150.0 ns, 1,701 endpoints
     - +11.6 ps

Most of the worst endpoints in the flow's report are scan paths: the links from
top flops into the banks' ``scan_in`` pins and from the last flops to
``scan_out``, which cross the die and are timed at 914 ps in the flow's mode
(``u_bank_5/scan_in[3]``, -286.7 ps). The first functional path is the context
table's reservation count (``u_control.u_context_table.unreserved[14]``,
-197.4 ps). The next run should stitch the top's chains so that each bank's
chain is entered from a flop beside its pins, and restructure the reservation
count.

The final report of this run read a constraint file written at the floorplan,
whose port budgets had been fixed before the clock tree existed, so its figures
(-729 ps setup, -390 ps hold) are not used. The routed stage now keeps its own
constraint file for the final stage.

Not done in this run: an ECO stage on the routed database, a clock trunk
balanced against the banks' insertion delay, flat timing at FF and in shift,
and the whole top sign-off run, which was stopped after its first checks
(lock, size, placement, design, structure, crossings).
