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
   :widths: 30 30 10 10 10 10

   * - ports
     - source or destination at the top
     - maximum
     - minimum
     - left in the bank
     - needed in the bank
   * - ``wa_*``, ``wb_*``
     - the write command register of each port, its data part at the
       west edge
     - 670 ps
     - 10 ps
     - 214 ps
     - 258 ps
   * - ``rd_*``, ``fr_*``, ``al_take``, ``ij_*``
     - registers at the elbow
     - 570 ps
     - 25 ps
     - 314 ps
     - 229 ps
   * - ``rst_core_n``
     - the distributed core reset register at the elbow
     - 350 ps
     - 25 ps
     - 534 ps
     - 398 ps
   * - ``rt_*``, ``cr_retire``, ``al_valid``, ``al_row_*``, ``al_free``,
       ``st_*``
     - registers at the elbow and the register block, through the return OR
       of the channel
     - 640 ps
     -
     - 244 ps
     - 270 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - the top's chains and its scan ports
     - 400 ps in, 450 ps out (4,520 ps in shift)
     -
     - 484 ps, 434 ps
     -

"Left in the bank" is the period less the 30 ps setup uncertainty and the
maximum. "Needed in the bank" is what the bank used for that group at SS
before these budgets, on the signed-off bank of commit ``616fd3a`` (its
slack against the earlier budgets of 550, 400 and 450 ps, read back with
``sta`` on its final netlist and parasitics). It includes the capture setup time and, for the write
inputs, the 37 ps by which their registers are clocked ahead of the mean at
SS. The bank's flow closes against the new budgets when it is rebuilt: its
write inputs must lose about 44 ps of hold buffers, and its output drivers
must gain about 26 ps. Rebuilt at commit ``d261c50``, the bank meets them with
34.7 ps of setup slack at SS and 17.7 ps of hold slack at FF. In flat timing
of that layout the top then takes more than four of the maximums at SS
(*Bank port budgets against flat timing*), so the split still has to be held
at the top's side. Holding the top's repair to the budgets (commit
``ba64e6b``, reverted) met the elbow inputs but not the write broadcast to the
far copies, which one data register per port drives from the west edge. Data
registers for each row of banks (a fourth attempt, after the RTL freeze, not
taken into the design) fixed the broadcast but left the write command's link
and the read row over their budgets. A wider split of 720 ps for the write
inputs and 620 ps for the elbow inputs (a fifth attempt, branch
``budget-attempt-5``), against which the bank closes with 3.6 ps to spare,
still left two groups over at SS, because the top's share grows to whatever
the bank's shorter inputs give up; the miss is open after these five
attempts.

What the bank does at its ports
-------------------------------

The bank registers every write, read, free, take and injection input at its
port. The worst write input of the bank of ``616fd3a`` at SS shows it:

.. code-block:: text

   550.0  797.2 v input external delay
    45.8  845.0 v input65/Y (BUFx4_ASAP7_75t_R)
    44.0  889.0 v hold3626/Y (BUFx4_ASAP7_75t_R)
    40.7  929.7 v hold3627/Y (BUFx4_ASAP7_75t_R)
    40.7  970.4 v hold3628/Y (BUFx4_ASAP7_75t_R)
    30.7 1001.1 v hold6298/Y (BUFx2_ASAP7_75t_R)
          1001.2 v wa_data_q[116]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

The path is an input buffer and four hold buffers in front of the port
register, so of the 204 ps between the pin and the register, 156 ps is hold
repair, not logic. Those hold
buffers come from the earlier minimum delay of 0. The port registers are on
the ungated branch of the bank's tree, and at FF they are clocked 29 ps after
the mean arrival, which the write buffer's gated registers set. With a
minimum of 0, every port register needed about 45 ps of delay behind its pin.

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

Each maximum is the top's need in the worst of the eight copies in flat
timing at SS, plus about 20 ps, rounded up to 10 ps. Each input minimum is
the earliest arrival in any copy at FF, less about 10 ps. The figures come
from ``make flat-slow-func`` and ``make flat-fast-func`` on the layout of
commit ``d28a479`` (SS func and FF func), with the core reset measured as a
group of its own in a second SS session.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - group
     - latest at SS, worst copy
     - maximum
     - earliest at FF, first copy
     - minimum
   * - write
     - 647.1 ps (``u_bank_7``)
     - 670 ps
     - 21.0 ps (``u_bank_3``)
     - 10 ps
   * - elbow inputs
     - 547.7 ps (``u_bank_5``)
     - 570 ps
     - 38.9 ps or more (``u_bank_7``)
     - 25 ps
   * - core reset
     - 327.1 ps (``u_bank_2``)
     - 350 ps
     - 38.9 ps (``u_bank_7``)
     - 25 ps
   * - elbow outputs
     - 621.6 ps (``u_bank_5``)
     - 640 ps
     -
     -

The FF session measured the elbow inputs and the core reset as one group, so
38.9 ps bounds the elbow inputs from below.

The scan groups count only in shift, where the chains carry data. There the
top's scan ports take 4,000 ps outside the die, and the top's longest link
from a die scan port to a bank scan port, or back, adds 464.4 ps (scan input
of ``u_bank_5`` and ``u_bank_6``, SS shift, layout of ``d28a479``). With
55.6 ps of margin the scan budget in shift is 4,520 ps, which leaves the bank
5,450 ps of the 10 ns scan period. In the other modes the scan groups keep
400 ps and 450 ps, since sign-off wants every budget above zero, and the
elbow budgets time the same wires.

How the budgets are checked
---------------------------

Every flat timing session measures, in each of the eight copies and each
group, the latest arrival at the first cell inputs inside the copy, the
earliest arrival there, and the output need, all against that copy's own
mean clock arrival. A group fails when its latest arrival or need exceeds its
maximum, or its earliest arrival falls below its minimum. The session ends
with a ``FLAT BUDGETS PASS`` or ``FLAT BUDGETS FAIL`` line, and
``make flat-budgets-bad`` shows the check failing on both sides.
