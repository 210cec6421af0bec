Workload window
===============

The top's goals hold the bench figures ``park_rate`` at 2.0 and
``drain_rate`` at 1.0, from the ``workload`` run. On the RTL of ``9d62527``
the run measured a drain rate of 0.778, and the goal stood in
``signoff/pending``. This record gives the cause, the change of the run
(``eb06744``), the checks that the measurement can fail, and the sign-off that
followed. No RTL, constraint or flow changed; the layouts are those of
``d61519e`` (the bank of ``ec5fa7e``).

The cause
---------

The run's window began 300 cycles after the register writes that set up its
traffic, and the traffic's queues were resolved 40 to 160 cycles after their
faults. In part of the window every queue that held parked flits still waited
for its resolve, so the drain had nothing to take; while released flits
waited it took one every cycle. The figure measured the traffic's resolve
pattern, not the drain.

The change
----------

The run now starts its measured traffic right after reset and one register
write (``max_packet_flits`` 16, the longest packet of this traffic):

* both ports send a flit with ``fault`` in every cycle, 16-flit packets of 32
  bytes at consecutive offsets, each packet of a queue drawn among the port's
  seven (0x1100 to 0x1106 on A, 0x1180 to 0x1186 on B);
* from traffic cycle 21 one queue is resolved every cycle, in turn among the
  fourteen whose context is live and cannot close before the resolve comes;
* the window is the 1,000 cycles from traffic cycle 150. In each of them the
  bench requires more released flits waiting than the drain's 8 read-ahead
  places, else the run fails, and it reports refusals, port cycles with
  ``ready`` low, resolves and the reference model's lower bound of free slots.

The earlier random traffic (held contexts that keep bank 0 empty, resolves 40
to 160 cycles after the fault, the drain at 70% at the end) follows,
unmeasured.

Two choices of the change came from runs of the simulator:

* A first version resolved every queue in turn, live or not. The window then
  held 1,996 parks with no refusal and ``ready`` high throughout: four flits
  of queues whose contexts had just closed were sent in the cycle of their
  queue's resolve or the one before, and the resolve sent them past the
  buffer unparked (the resolve's rules 1 and 4 in *Interface of the receive
  overflow buffer*). Skipping only queues with no context still left two
  such flits (1,998 parks), from a context that closed as the resolve came.
  The resolver now skips a context that could close before the resolve: one
  that is resolved, has no open packet and holds fewer than 4 unaccepted
  flits.
* With ``max_packet_flits`` at its reset value of 128, the reference model's
  lower bound of free slots fell to 149 at the window's end, below the 168
  that it requires to predict a new packet's admission, and a slower drain
  stopped the run on that uncertainty before the figure was printed. With 16
  the bound stays at 598 or more (seed 1).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - simulator, ``+test=workload``, seed 1
     - 2,000 parks, 1,000 drains, 1,000 resolves in the window; at least 168
       released flits waiting; no refusal, ``ready`` high throughout;
       ``park_rate`` 2.000, ``drain_rate`` 1.000; 7,555 cycles
   * - simulator, seeds 2 to 8
     - the same counts in each
   * - simulator, all twelve runs
     - BENCH PASS
   * - copy of the RTL whose drain sequencer issues no read in one cycle of
       eight (one line), ``signoff run signoff/ofb_top.toml --only
       design,bench,goals`` with no pending row
     - ``fail bench_drain_rate: 0.875 (at least 1)``, 875 drains in the
       window; the ``latency`` run fails too (one flit a cycle)
   * - copy of the bench whose resolves start at traffic cycle 200, simulator
     - the run fails: no released flit waits at the window's start

Sign-off
--------

Both levels ran whole at ``ca744ae`` on the layouts of ``d61519e``, in the
build that those layouts were made in: the bank first (``signoff run
signoff/ofb_bank.toml -j 4 --record``, 08:26 to about 08:47 UTC), whose
passing report the top's power and levels checks read, then the top
(``signoff run signoff/ofb_top.toml -j 4 --record``, 08:52 to 12:47 UTC).
CI (``.ci/run`` on a fresh clone of ``ca744ae``, empty ``HOME``) passed
beside them in about 24 minutes.

Bank, last lines:

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_park_rate=2 bench_drain_rate=1 bench_cycles=7555 ... power_mw=33.876 ...
   SIGNOFF PASS ofb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, excerpt:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 2535 s
   PASS  ir           2 of 2 items passed, 2615 s
   PASS  gatesim      24 of 24 items passed, 3211 s
   PASS  mutants      2 of 2 items passed, 7500 s
   PASS  drc          3 of 3 items passed, 10119 s
   PASS  clocks       16 of 16 items passed, 14057 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_park_rate=2 bench_drain_rate=1 bench_cycles=7555 ... power_mw=318.42 ...
   SIGNOFF PASS ofb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Goals: ``bench_park_rate`` 2 (at least 2), ``bench_drain_rate`` 1 (at least
1), ``bench_drain_latency_max`` 6 (at most 8), ``bench_drain_latency_spread``
0, ``die_area_um2`` 192,360 (at most 192,361). Setup +7.2 ps (SS ``func``),
hold +4.4 ps at SS and +1.8 ps at FF, port skew at most 34.8 ps of 45.7, IR
drop 1.42% (VDD) and 1.21% (VSS), mutants 29 of 30 with the argued
``cross_addr`` survivor, coverage 99.8% of lines and 98.9% of branches, DRC
on the default draw of 396 windows. The record's changed figures are the
bench's cycles and drain rate at both levels and the power (bank 33.38 to
33.88 mW, top 311.1 to 318.4 mW), from the new workload run's activity.

These are whole runs of each level, one after the other on layouts built at
``d61519e``; no single ``make signoff`` run from a clean checkout was made.
