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

Third attempt: the top's repair held to the budgets
---------------------------------------------------

Commit ``ba64e6b`` (with ``b46db84`` for the routed repair) gave every input
pin of every copy a maximum delay in the top's repair sessions, at the clock
tree and on the routed layout: the pin's required time moved to the copy's
mean register clock plus the group's maximum, less 10 ps. The mean is read in
the top as the copy's clock pin arrival plus the shortest tree path of the
bank's slow view without its early derate (216.8 ps); on the layout of
``e217239`` flat timing put the copies' means 214.1 to 215.2 ps past their
pins, and the top's reading of ``u_bank_7``'s write inputs (694.7 ps) matched
flat timing's (694.6 ps). The project's constraints stayed as they were.

Flat timing of that layout at SS in ``func`` (``make flat-slow-func``):

.. code-block:: text

   bank      group         max     used   margin  latest port
   u_bank_0  write         670    666.4      3.6  wa_link[13]
   u_bank_0  elbow_in      570    529.0     41.0  ij_column_1[4]
   u_bank_4  write         670    723.8    -53.8  wa_data[38]
   u_bank_7  write         670    723.7    -53.7  wb_data[72]
   corner slow mode func setup_wns_ps -23.8 setup_tns_ps -83.5 hold_wns_ps 9.3

Every elbow input group now holds (worst 529.0 ps of 570), but the write
broadcast to the two far copies took 29 to 40 ps more than before, and the
whole design missed setup by 23.8 ps on nine endpoints (``drn_ready`` into the
drain sequencer's credits, an input path that flat timing already read slower
than the top). At the clock tree the repair reached -264.5 ps against -191.4
ps without the held budgets, and on the routed layout it stopped with 105
endpoints open, all of them bank write pins (``u_bank_4/wa_data[65]`` at
-52.4 ps in the top's own reading): sizing and buffering on a routed layout
cannot shorten the wire from the one write register of each port at the
elbow to ``u_bank_4`` and ``u_bank_7``. The attempt was reverted
(``ae06e37``, ``1293709``); the release layout is that of ``e217239``.

Result after three attempts
---------------------------

The best layout is that of the second split (``d261c50``, rebuilt unchanged
at ``e217239``): 4 of 32 counted groups over their maximum at SS, by up to
26.0 ps, with every minimum, every FF group and the whole paths met. The
limit is the write broadcast: each arrival port has one write command
register at the elbow, which drives all eight copies, and the wire to the far
copies alone takes most of the top's share. Holding the budget there needs
the write command registered once more per half of the die or per copy, a
change to the top's RTL after the freeze, or a split that gives the write
inputs more of the cycle, which the bank cannot give (it has 214 ps left
behind a 670 ps budget and needed 258 ps before its inputs were rebuilt).
The miss stays in ``signoff/pending`` as ``bank_budgets``.
