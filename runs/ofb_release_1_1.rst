Release 1.1 sign-off run
========================

The release run is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
of commit ``4f7e632`` with an empty ``build/``, an empty ``HOME`` and the
specification's lock beside the clone, so that the ``lock`` check compares
the limits at both levels. Both layouts were built from RTL. The final DEF and
netlist of both levels are identical to those of the clean run of
``eff5407`` and of Release 1.0; the top's GDS is new (every cell defined once).

A first release run of ``68d9418``, started at 01:29, was stopped at 01:55:
its bank sign-off failed the design check (``bench/inside``: the bank row
check was bound into the bank from the sign-off bench). The check was moved
beside the bench (``make bank-rows``) in ``fad2e71``, the design and bench
checks passed at both levels on the change, and the run was started again.

Run
---

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - step
     - time (UTC)
     - result
   * - bank flow beside the top's synthesis
     - 01:58 to 01:59
     - both made
   * - bank sign-off beside the top's flow
     - 01:59 to 02:18
     - ``SIGNOFF PASS`` (bank); top flow made
   * - top sign-off beside the project's checks
     - from 02:18
     - ``SIGNOFF PASS`` (top, 2 h 37 min); the project's checks beside it,
       all passed
   * - the whole run
     - 01:58 to 04:55
     - 10,583 s; ``signoff: every run passed``, make exits 0

The closing summary of ``make signoff``:

.. code-block:: text

   SIGNOFF PASS ofb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ofb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   xcheck: PASS, no control output unknown after reset
   slvt: PASS, every level and the whole at most 35%
   scan-bank: scan: PASS, 4 chains, 3513 flops, 1.6 s
   scan-top: scan: PASS, 48 chains, 44044 flops, 10.5 s
   flat-timing: setup and hold met at SS and FF in func and shift
   signoff: took 10583 s
   signoff: every run passed

Bank
----

.. code-block:: text

   SIGNOFF PASS ofb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +4.7 ps at SS (``wb_data[24]`` at its 700 ps write budget), hold
+17.7 ps at FF, IR drop 0.315% VDD and 0.270% VSS (limit 0.5%), power
33.49 mW at TT on ``workload``, 14,678 cells (buffers and ties aside, 40,000
planned), mutants 28 of 30 (93.3%; control 20 of 20), lines and branches
100% (208 and 57), DRC on 36 of the bank's 135 windows with no marker beyond
the rules that stock blocks break, LVS traced, ``record`` within its bars on
all 19 figures, ``lock`` compared (2 of 2). The two surviving mutants are the
free map's clear-mask mutants that only the bank row check sees
(*Verification*, Mutants and code coverage). The equivalence of the bank's
netlist with its RTL rests on 20,000 random cycles for 308 of 11,225 compare
points.

Top
---

.. code-block:: text

   SIGNOFF PASS ofb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +36.6 ps at SS in ``func`` (``release_close_last`` into
``unreserved`` in the context table), hold +11.1 ps at SS and +3.2 ps at FF,
IR drop 1.26% VDD and 1.16% VSS (limit 2.0%), power 315.9 mW at TT with each
bank at its own run's 33.49 mW, 57,865 synthesized cells (57,634 buffers and
ties aside), mutants 28 of 30 (93.3%; control 20 of 20, one set aside by the
sign-off's rule for RAM pins), lines 99.768% (1,289 of 1,292) and branches
98.911% (454 of 459), DRC on 396 windows in 9,352 s with no marker beyond the
16 rules that stock blocks break (618,314 markers, as on the release GDS
before the merge change), LVS traced, ``record`` within its bars on all 20
figures, ``lock`` compared (2 of 2). The two surviving mutants are the
register front end's ``cross_addr`` load and bank 7's ``read_valid`` reset,
both argued in *Verification*. The equivalence of the top's netlist with its
RTL rests on 20,000 random cycles for 11 of 53,291 compare points.

Project checks
--------------

Every project check passed. Flat timing, both netlists with their extracted
parasitics (961, 956, 861 and 740 s for the four cases):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - case
     - setup WNS
     - hold WNS
     - budgets
   * - SS ``func``
     - +29.3 ps
     - +10.3 ps
     - pass; least margin 5.4 ps (``u_bank_7`` write, 694.6 of 700)
   * - SS ``shift``
     - +375.3 ps
     - +10.3 ps
     - pass
   * - FF ``func``
     - +231.1 ps
     - +3.0 ps
     - pass
   * - FF ``shift``
     - +607.4 ps
     - +3.0 ps
     - pass

The interface paths pass in all four cases. ``make slvt``: bank 0.4%, top
30.0%, whole 12.6% (limit 35%). ``make scan-bank``: 4 chains, 3,513 flops;
``make scan-top``: 48 chains, 44,044 flops. ``make xcheck``: no control
output unknown after reset.

Hand-off and a new user's checkout
----------------------------------

In the release clone, after the run, ``make handoff`` (as the README's step
3 says, with an empty ``HOME``) took 3 min 50 s and wrote every view. Its
check gave 25 passed and 1 failed, and make exited 2:

.. code-block:: text

   handoff: PASS gds ofb_bank: top cell ofb_bank, 82.104 x 146.880 um, 220160 shapes of its own, 183 cells, each defined once, 172 kit cells with the kit's shape counts
   handoff: PASS gds ofb_top: top cell ofb_top, 543.024 x 354.240 um, 1835714 shapes of its own, 404 cells, each defined once, 372 kit cells with the kit's shape counts, ofb_bank placed 8 times with 220160 shapes of its own and 184 child cells, geometry equal to the bank's GDS, flattened
   handoff: PASS pin layers ofb_bank: 967 pins under 1 layer rule, every pin on its layers
   handoff: PASS pin layers ofb_top: 1131 pins under 6 layer rules, every pin on its layers
   handoff: FAIL arcs ofb_bank slow: 6 port groups, largest difference +5.26 ps (reset, rst_core_n), tolerance 2.0 ps
   handoff: PASS arcs ofb_bank fast: 6 port groups, largest difference -0.18 ps (scan out, scan_out[1]), tolerance 2.0 ps
   handoff: PASS arcs ofb_top slow: 10 port groups, largest difference +1.35 ps (drn out, drn_data[104]), tolerance 2.0 ps
   handoff: PASS arcs ofb_top fast: 10 port groups, largest difference -0.47 ps (drn out, drn_data[119]), tolerance 2.0 ps
   handoff: 25 passed, 1 failed

The failing item is the listed miss of the *Integration notes* (one
``AO33x2`` cell read 5.26 ps apart by the two timers). ``make ci`` on a fresh
clone of ``01a1380`` with an empty ``HOME`` (``.ci/run``, ``JOBS=4``) gave
``CI PASS`` in 25 min 32 s. The README's step for ``make handoff`` now says
that it exits 2 on this item; its other steps served as written.
