Bank port budgets
=================

The bank partition is placed eight times from one abstract, so its port
budgets are written once and hold in every placement. A budget is the part of
the 914 ps cycle that is given to the top, counted from the mean clock arrival
at the bank's port registers, with a minimum delay of 0. The bank registers
every input at its port and drives every output from a register, so inside the
bank a port path is one flop, a wire from the north edge and, where the fanout
asks for it, a buffer. The budgets therefore give the top most of the cycle.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 12 12

   * - ports
     - source or destination at the top
     - input
     - output
     - left in the bank
   * - ``wa_*``, ``wb_*``
     - the write command register of each port at the elbow, up to
       450 um away
     - 550 ps
     -
     - 334 ps
   * - ``rd_*``, ``fr_*``, ``al_take``, ``ij_*``, ``rst_core_n``
     - registers at the elbow, up to 450 um away
     - 400 ps
     -
     - 484 ps
   * - ``rt_*``, ``cr_retire``, ``al_valid``, ``al_row_*``, ``al_free``,
       ``st_*``
     - registers at the elbow and the register block, up to 450 um away,
       through the return OR of the channel
     -
     - 450 ps
     - 434 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - test controls and the top's chains
     - 400 ps
     - 450 ps
     - 484 ps, 434 ps

The last column is the period less the 30 ps setup uncertainty and the budget.
In the shift mode ``scan_in`` and ``scan_out`` have 4 ns each way at the 10 ns
scan clock, as at the top's scan ports.

Derivation
----------

The figures below are for the slow corner (SS, 0.63 V, 100 C) with the 5% late
derate, from the kit's Liberty and the platform's wire values (M6 at
0.0119 kohm and 0.176 fF per um).

* A scan flop that drives one repeater has a clock-to-output delay of about
  90 ps. Driving a 30 um wire and a pin directly it takes about 110 ps.
* A repeated wire on M6 or M7 with ``BUFx12f`` (LVT) every 150 um takes about
  62 ps a hop: 37 ps of buffer and 25 ps of wire.
* An OR stage of the return merge takes about 30 ps, and a capturing register
  needs about 20 ps of setup.
* 40 ps is held for the skew between the top's tree and the bank's, and for
  detours around the banks.

Write commands come from one register a port at the elbow and are captured
by the bank's own input registers next to its north edge. To the bank at the
far end of the long leg the broadcast takes three hops and the per-bank valid
decode: 90 + 3 x 62 + 30 + 40 = 346 ps, against a budget of 550 ps. The budget
keeps room for a fourth hop where the bus detours around the notch.

Requests, frees, takes, injection columns and the distributed core reset come
from registers at the elbow. From the bank at the far end of the long leg
that is 450 um, three hops: 90 + 3 x 62 + 40 = 316 ps, against a budget of
400 ps.

Returns, credits, allocations and status pulses go back to the elbow through
the OR of the channel, in which the return of the farthest bank passes four
stages: 3 x 62 + 4 x 30 + 20 + 40 = 366 ps, against a budget of 450 ps.

Inside the bank the input paths need a wire from the north edge to the port
register, up to 150 um, and a setup time, which is under 150 ps; the output
paths need a clock-to-output delay, a buffer and a wire to the pin, under
250 ps. Both fit the time that the budgets leave, so either side can
absorb a wire stage that the top's floorplan may still need.
