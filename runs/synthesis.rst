First synthesis and the planned sizes
=====================================

Both levels were synthesized at the slow corner (SS, 0.63 V, 100 C) with LVT,
RVT and SLVT cells, registers kept as written, by ``make bank-synth`` and
``make top-synth``. The planned sizes were about 20,000 cells a bank and
17,000 at the top.

Bank partition
--------------

.. list-table::
   :header-rows: 1

   * - ``WB_DEPTH``
     - cells
     - registers
     - source
   * - 4
     - 12,875
     - 
     - trial synthesis of the bank RTL at commit ``ffc0d8e``
   * - 6
     - 14,666
     - 3,513
     - same, at ``ffc0d8e``
   * - 6
     - 14,705
     - 3,513
     - ``make bank-synth`` at ``e51d555``

``WB_DEPTH`` is set to 6, the value nearest 20,000 cells within the accepted
range of 4 to 6, and the one that the credit loop asks for. The bank comes out
at about 14,700 cells from synthesis and about 21,600 placed and routed,
scan flops, the clock tree and 3,600 hold buffers included. Each register is a
scan flop and an inverter, because ASAP7's scan flop has only an inverted
output.

Top
---

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - registers
     - source
   * - first complete top, write-command registers in the channel at each bank
     - 62,888
     - 20,082
     - top synthesis at ``f12f3d8``
   * - one write-command register a port at the elbow, returns ORed along the
       channels
     - 57,105
     - 15,944
     - ``make top-synth`` at ``e51d555``

The top's registers are the 16 contexts with their eight lanes (about 4,500),
the two arrival stages with their skid buffers (about 3,900), the drain output
stage with its eight flits and per-context offsets (about 3,100), the two
write-command registers (600), the prefetch queues and the rest of the
control. With an inverter for each register, the registers alone come to
about 32,000 cells. The planned 17,000 cells did not cover these fields
(the review of the plan counted 9,800 flops for the listed fields alone), and
the sign-off size limit of 34,000 planned cells, 51,000 for the synthesized
netlist, is 6,100 cells short of the function. The planned size of the top is
therefore corrected to 57,000 cells. Nothing was added or removed to reach
it, and the limit's miss stands in ``signoff/pending``.
