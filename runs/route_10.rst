Tenth full pass: route-9's flow from a clean clone, signed off with the new time run
====================================================================================

Run route-10 is ``make final`` on a fresh clone of main at 8942e4f with
``build/`` empty, every stage from synthesis, and then ``make signoff
SIGNOFF_FLAGS=--record`` in the same clone and build folder with main at
7e19eec. The commits between them change the testbench and the interface
manual, which no stage reads, so ``make`` rebuilt nothing. 8942e4f has the
RTL, constraints and flow of route-9, and the run was made to sign off the
testbench's new ``time`` case (the steps below second 0 after a core reset)
on the routed database.

Stages
------

Every stage repeated route-9 at the pinned thread counts: 112,451 cells
after synthesis, 243 setup and 59 hold buffers at global route with no
overflow, detailed routing through the same violation counts (38,016,
5,228, 3,364, 146, 7, 0) in 1 h 31 min at 14 threads with a router peak of
47,510 MB, and the same ECO (func25 0 faster and 64 slower swaps, func10's
hold end on merge 0's ``advance[1]`` at +2.73 ps, shift 4 slower swaps) to
138,559 cells. ``make final`` took 2 h 53 min. ``make picture`` on the final
database wrote a ``runs/layout.png`` identical to route-9's.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at 7e19eec ran in 63 min, beside a
CI run for part of it:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 327 s
   PASS  coverage     3 of 3 items passed, 352 s
   PASS  crossings    15 of 15 items passed, 600 s
   PASS  slack        63 of 63 items passed, 1227 s
   PASS  gatesim      24 of 24 items passed, 1245 s
   PASS  mutants      2 of 2 items passed, 1554 s
   PASS  routing      5 of 5 items passed, 3315 s
   figures: bench_latency_cycles=16 bench_line_rate_pct=100
   bench_switch_time_error_ps=979 synth_cells=1.1245e+05 die_area_um2=60143
   core_area_um2=58014 cell_area_um2=22403 wire_length_um=9.5392e+05
   power_mw=101.6 period_ns=0.85333 setup_slack_ns=0.003307
   hold_slack_ns=0.0027 timed_endpoints=1.8373e+05 exceptions=43
   excepted_endpoints=14733 max_delays_ns=14.46
   SIGNOFF PASS tarsier_tsi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make: *** [Makefile:180: signoff] Error 1

The gate-level bench ran the new ``time`` case on both netlists from three
random starts and from all ones. Mutants: 30 of 30 and 19 of 20 in control,
survivor 101 as before. Coverage: 99.66% of lines and 98.97% of branches.
The record wrote the same 16 figures as route-9, so ``runs/signoff.csv`` is
unchanged.

The own checks gave route-9's figures: scan shift and chain balance (16
chains of 1,864 and 1,865 flops), four-state in both straps, the rate switch
(no phase under 427 ps with zero delay; 412 ps at SS and 420 ps at FF with
SDF, none under 50 ps), design figures (starting utilization 52.55% listed,
SLVT 9.49%), views_check 10 of 10, and every failing case refused. The clock
tree figures failed as on route-9 (skew 85.8 ps, mean 489.1 and 491.3 ps,
port registers +25.6 ps at SS), which is the error that ``make signoff``
exits with.

Not checked
-----------

- The stages were built at 8942e4f and the sign-off ran at 7e19eec, in one
  clone and build folder. No single ``make signoff`` ran at one commit from
  an empty build folder.
- ``.ci/run`` on a clean clone of 7e19eec passed in 36 min (2,171 s) beside
  the end of ``make final`` and this sign-off, over the 20-minute aim.
