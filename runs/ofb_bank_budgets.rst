Bank port budgets against flat timing
=====================================

The bank's port budgets must hold in all eight copies. Flat timing measures,
for every copy and port group, the top's share of the cycle against that
copy's mean clock arrival and compares it with the budget that the bank's
constraints give (``make flat-timing``, *Bank port budgets*).

First split: 550, 400 and 450 ps, minimum 0
-------------------------------------------

On the layout of commit ``d28a479`` the top took more than the first split in
18 of 24 counted groups at SS in ``func`` (``make flat-slow-func``):

.. code-block:: text

   bank      group       budget     used   margin  worst port
   u_bank_7  write          550    647.1    -97.1  wb_data[218]
   u_bank_5  elbow_in       400    547.7   -147.7  ij_column_1[0]
   u_bank_5  elbow_out      450    621.6   -171.6  rt_data[29]

The bank itself had 76 ps to spare on its write inputs, and its own timing
report showed why it needed so much of the cycle there. Each write input passes
an input buffer and four hold buffers before its port register (156 ps of the
204 ps behind the pin at SS). The minimum delay of 0 asked for them, because
the port registers are on the ungated branch of the bank's tree and are
clocked 29 ps after the mean arrival at FF.

Second split: measured needs plus about 20 ps, with minimums
------------------------------------------------------------

Commit ``e4d68ee`` set each maximum to the worst copy's need plus about 20 ps,
each input minimum to the earliest copy at FF less about 10 ps, and the core
reset, which has no port register, to a group of its own: write 670/10 ps,
elbow inputs 570/25 ps, core reset 350/25 ps, elbow outputs 640 ps. The scan
budget in shift became the die scan ports' 4 ns plus the top's longest link,
4,520 ps. The flat check now reads these from the bank's constraints and checks
the minimums too.

The rebuilt bank closed against them: its sign-off run of commit ``d261c50``
gave setup +34.7 ps at SS and hold +17.7 ps at FF, and the hold buffers on its
input ports fell from 1,845 to 1,217 (``make cell-growth``). The top was
rebuilt on the new bank views. Flat timing of that layout (commit ``d261c50``,
``make flat-slow-func`` and ``make flat-fast-func``):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - case
     - setup WNS
     - hold WNS
     - budgets
   * - SS ``func``
     - +29.3 ps
     - +10.3 ps
     - 4 groups over their maximum
   * - FF ``func``
     - +231.1 ps
     - +3.0 ps
     - pass

.. code-block:: text

   bank      group         max     used   margin  latest port
   u_bank_0  elbow_in      570    574.9     -4.9  ij_column_0[7]
   u_bank_4  write         670    684.1    -14.1  wa_data[74]
   u_bank_5  elbow_in      570    596.0    -26.0  ij_column_1[1]
   u_bank_7  write         670    694.6    -24.6  wa_data[168]

Every minimum holds, with at least 23.0 ps to spare (``u_bank_4``, elbow
inputs), and every output group keeps 61 ps or more.

Diagnosis
---------

The whole path meets timing with 29 ps to spare, but the split between the
levels moved. The top's flow times its paths into a bank against the bank's
timing views, not against the budgets. Once the bank's input paths were
shorter, the top's repair stopped where the views were met, and the top took
up to 47.5 ps more on the write broadcast to ``u_bank_7`` than on the layout
of ``d28a479``. A budget that only the bank is closed against cannot hold at
the top, whatever its value.

Next step
---------

Time the top's paths into and out of each bank copy against the budgets in
the top's repair as well as against the views, for example with a maximum
delay from the launch register to each bank pin equal to the budget less the
clock's offset at that copy. The miss stays in ``signoff/pending`` as
``bank_budgets``.
