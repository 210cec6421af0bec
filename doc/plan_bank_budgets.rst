Bank port budgets
=================

The bank partition is placed eight times from one abstract, so its port
budgets are written once and hold in every placement. A budget is the part of
the 914 ps cycle that is given to the top, counted from the mean clock arrival
at the bank's registers. Each input group has a maximum, which bounds the
latest arrival at SS, and a minimum, which the top promises as the earliest
arrival at FF. Each output group has a maximum, the top's need from the
bank's output pin to its capturing register. The budgets stand once, as the
``set budget_*`` lines of the bank's constraints, and flat timing reads them
back from there (``make flat-timing``).

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 28 30 10 10 11 11

   * - ports
     - source or destination at the top
     - maximum
     - minimum
     - left in the bank
     - bank's worst slack at SS
   * - ``wa_*``, ``wb_*``
     - the write command register of each port, its data part at the
       west edge
     - 700 ps
     - 10 ps
     - 184 ps
     - +4.7 ps
   * - ``rd_*``, ``fr_*``, ``al_take``, ``ij_*``
     - registers at the elbow
     - 620 ps
     - 25 ps
     - 264 ps
     - +88.3 ps
   * - ``rst_core_n``
     - the distributed core reset register at the elbow
     - 350 ps
     - 25 ps
     - 534 ps
     - +146.3 ps
   * - ``rt_*``, ``cr_retire``, ``al_valid``, ``al_row_*``, ``al_free``,
       ``st_*``
     - registers at the elbow and the register block, through the return OR
       of the channel
     - 640 ps
     -
     - 244 ps
     - +60.4 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - the top's chains and its scan ports
     - 400 ps in, 450 ps out (4,520 ps in shift)
     -
     - 484 ps, 434 ps
     - +281.2 ps, +174.7 ps

"Left in the bank" is the period less the 30 ps setup uncertainty and the
maximum. The bank's worst slack is that of its release layout against these
budgets, read with ``sta`` on its final netlist and SS parasitics, and for the
write inputs it equals the bank's sign-off setup slack. The bank's flow and
timing views keep tighter maximums for two groups, 670 ps for the write
inputs and 570 ps for the elbow inputs, so that the bank's side keeps its
margin once the top has taken its share. A rebuild of the bank against the
split itself gives the top a faster bank, which the top's flow then grows
into (*Bank port budgets against flat timing*, fifth attempt).

What the bank does at its ports
-------------------------------

The bank registers every write, read, free, take and injection input at its
port. The worst write input of the release bank at SS, from its sign-off run
against the budgets above (delays and times in ns), shows it:

.. code-block:: text

   0.7000    0.9424 v input external delay
   0.0017    0.9441 v wb_data[24] (in)
   0.0510    0.9951 v input509/Y (BUFx4_ASAP7_75t_R)
   0.0397    1.0348 v hold4588/Y (BUFx2_ASAP7_75t_R)
   0.0284    1.0632 v hold4589/Y (BUFx2_ASAP7_75t_R)
   0.0000    1.0632 v wb_data_q[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
             1.1158 ^ wb_data_q[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
             1.0679   data required time
             0.0047   slack (MET)

The path is an input buffer and two hold buffers in front of the port
register, 119 ps from the pin to the register's input, and the register is
clocked 40.6 ps ahead of the mean clock arrival, which the write buffer's
gated registers set.
The hold buffers hold the 10 ps minimum at FF. On the bank of ``616fd3a``,
with the earlier minimum of 0, the same path had four hold buffers, 156 ps of
the 204 ps behind the pin.

The core reset is the exception. ``rst_core_n`` drives the synchronous resets
inside the bank through logic, without a port register (to
``u_read_path.st_corrected[1]`` through an AND, an inverter, two ORs and an
OA211, 337 ps at SS), so it has a group of its own.

Every output is driven from a register, through an inverter (the scan
register has only QN) and the output buffer. On the bank of ``616fd3a`` that
took 270 ps at SS from the register's clock (``st_corrected[1]``,
``rt_poison``) with the small drivers that the earlier 450 ps budget allowed.

Derivation
----------

The write and elbow input maximums lie between the top's worst copy in flat
timing at SS and the most that the bank's own paths leave. The other
maximums are the worst copy in flat timing of the layout of commit
``d28a479`` plus about 20 ps, rounded up to 10 ps, and each input minimum is
the earliest arrival in any copy at FF on that layout, less about 10 ps. The
table gives the release layout's figures (``make flat-slow-func`` and
``make flat-fast-func``), against which every group holds.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 12 16 12

   * - group
     - latest at SS, worst copy
     - most the bank takes
     - maximum
     - earliest at FF, first copy
     - minimum
   * - write
     - 694.6 ps (``u_bank_7``)
     - 704.7 ps
     - 700 ps
     - 35.7 ps (``u_bank_0``)
     - 10 ps
   * - elbow inputs
     - 596.0 ps (``u_bank_5``)
     - 708.3 ps
     - 620 ps
     - 34.0 ps (``u_bank_4``)
     - 25 ps
   * - core reset
     - 248.8 ps (``u_bank_3``)
     - 496.3 ps
     - 350 ps
     - 49.0 ps (``u_bank_1``)
     - 25 ps
   * - elbow outputs
     - 579.0 ps (``u_bank_5``)
     - 700.4 ps
     - 640 ps
     -
     -

The write maximum has about 5 ps of margin on each side, so a change to the
top's write broadcast or to the bank's write inputs needs the flat check
again, which ``make signoff`` runs on every rebuild.

The scan groups count only in shift, where the chains carry data. There the
top's scan ports take 4,000 ps outside the die, and the top's longest link
from a die scan port to a bank scan port, or back, adds 464.4 ps (scan input
of ``u_bank_5`` and ``u_bank_6``, SS shift, layout of ``d28a479``). With
55.6 ps of margin the scan budget in shift is 4,520 ps, which leaves the bank
5,450 ps of the 10 ns scan period. In the other modes the scan groups keep
400 ps and 450 ps, since sign-off wants every budget above zero, and the
elbow budgets time the same wires.

How the top holds the budgets
-----------------------------

The bank's timing view grants the top the whole cycle less the bank's own side
at each pin, which is more than the group's budget wherever the bank's side has
slack, so the top's flow alone does not keep its side within the budget. The
repair on the routed top (``tools/hooks/top_eco.tcl``) and the two stages
after it (``tools/hooks/top_gates.tcl``, ``tools/hooks/top_skew.tcl``) bound the paths at
each bank pin by a path limit that ``flow/scripts/top_budgets.tcl`` derives
from the budget:

* an input pin's limit is the budget plus the bank registers' mean insertion
  delay plus the view's setup time at the pin;
* an output pin's limit, from the pin to the registers' data pins and the
  output ports, is the budget plus the view's clock to output less that mean
  insertion, plus the top's mean register arrival where the path ends at a
  port;
* the scan groups bound their links by the 520 ps that the shift budget leaves
  inside the die, counted from the scan ports' delay of 10 ps in the other
  modes.

The view's values are taken at the slow corner at a clock slew of 20 ps, a data
slew of 40 ps and a load of 10 fF. Every limit adds back the constraints' 30 ps
setup uncertainty, which the budgets do not hold, less a margin of 20 ps, since
flat timing read one group 12 ps later than the repair did. The bank registers'
mean insertion delay comes from the bank's abstract step, which writes it to
``ofb_bank_clock.txt`` beside the timing views (222.4 ps at SS). Only the
repairs read these limits; sign-off and flat timing read the constraints as
they are.

Limits alone did not hold the routes from the central channel to the north
row's pins, which go round by the west column: on the layout of ``59b4ca9``
the repair ended 39 ps short of them, and flat timing put four groups over
their maximum at SS. All four began at the INJECT column registers and the
write registers, which the tree clocked 22 to 88 ps after the mean register
arrival while their data inputs had over 230 ps of setup slack. The stage
``top-skew`` gives those registers earlier clocks: the INJECT and valid
registers a clock buffer of their own three tree levels up, the write
registers' gated trees one level fewer. Their launch then came 27 to 35 ps
earlier, the repair met every limit, and flat timing of the layout of
``ca7b26b`` meets every group at SS and FF (the least margin 7.0 ps, at
``u_bank_7``'s elbow inputs; *Project checks*, Flat timing), as does that of
``d61519e`` (6.9 ps there). The earlier
launch takes the same time from the minimums at FF, where the write inputs
of ``u_bank_0`` keep 22.2 ps and the elbow inputs of ``u_bank_4`` 27.8 ps.

How the budgets are checked
---------------------------

Every flat timing session measures, in each of the eight copies and each
group, the latest arrival at the first cell inputs inside the copy, the
earliest arrival there, and the output need, all against that copy's own
mean clock arrival. A group fails when its latest arrival or need exceeds its
maximum, or its earliest arrival falls below its minimum. The session ends
with a ``FLAT BUDGETS PASS`` or ``FLAT BUDGETS FAIL`` line, and
``make flat-budgets-bad`` shows the check failing on both sides.
