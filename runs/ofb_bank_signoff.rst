Bank sign-off, whole run
========================

The bank partition's whole sign-off run (``signoff run signoff/ofb_bank.toml
-j 2 --record``) was made at commit ``528ddc3`` on the bank built in the same
session (``make bank-final bank-abstract``), after the bench gained the
``bank_sweep`` run. It ended ``SIGNOFF PASS``:

.. code-block:: text

   PASS  size         2 of 2 items passed, 30 s
   PASS  grid         7 of 7 items passed, 30 s
   PASS  lvs          7 of 7 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 853 s
   PASS  ir           2 of 2 items passed, 1263 s
   PASS  slack        36 of 36 items passed, 1417 s
   PASS  coverage     3 of 3 items passed, 1770 s
   PASS  drc          3 of 3 items passed, 2382 s
   PASS  gatesim      20 of 20 items passed, 2416 s
   PASS  mutants      2 of 2 items passed, 2500 s
   SIGNOFF PASS ofb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A second whole run on the same bank at commit ``6fc5d76`` (three jobs) also
passed. The recorded figures are in ``runs/signoff.csv``; they did not move
from the previous record.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS, ``func``
     - +77.0 ps
   * - hold slack, FF (SS)
     - +15.9 ps (+35.1 ps)
   * - setup slack, SS, ``shift``
     - +5.711 ns
   * - clock latency, skew, port skew
     - 225 ps, 15 ps, 8 ps
   * - static IR drop
     - 0.41% (2.85 mV)
   * - power (of which SRAM macros)
     - 33.6 mW (28.4 mW)
   * - die, core
     - 82.104 x 146.880 um (12,059 um2), 11,566 um2
   * - mutants caught, control logic
     - 28 of 30 (93.3%), 20 of 20
   * - wire length
     - 0.180 m

The comparison of the final netlist with the RTL (``rtl``) notes that 295 of
11,225 compare points (the read path's return data) rest on 20,000 random
cycles and not on a proof. Power and IR drop include the SRAM macros only as
their Liberty states, so those two figures are estimates.
