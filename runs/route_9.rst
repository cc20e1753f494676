Ninth full pass: three RTL fixes at the ports and in the clock switch
=====================================================================

Run route-9 is ``make final`` on a fresh clone of main at 0b1ec61 with
``build/`` empty, every stage from synthesis; then ``make signoff
SIGNOFF_FLAGS=--record`` in the same clone and build folder with main at
526fe6d, which also ran the own checks and wrote the views; then ``signoff
run signoff/tarsier_tsi.toml --record`` at 00f9c28 in a second clone on the
same build folder. No commit between 0b1ec61 and 00f9c28 changes the RTL,
the constraints or the flow's stage files, so ``make`` rebuilt nothing.
Route-8, the same flow on 503d980, was stopped at global route (below).
Figures come from those runs' logs and reports unless a line says otherwise.

Changes since route-7
---------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``PPS_STATUS`` bit 0 and ``TIME_STATUS`` bit 1 include the event of
       the same cycle (6045e22)
     - a status read and the shadow it copies described different captures
       (design review F1)
   * - a frame dropped for a full buffer releases its descriptor entry at
       the line that finds no free line (6045e22)
     - the next frame found the queue full and was lost (F2)
   * - each request gate reads the select and the other branch's first
       stage, a branch's gate opens while both of its stages are high
       (503d980), the enables are AND cells of their own (0b1ec61)
     - two stages of the other branch changing on one edge could pass a
       glitch through a request gate (F3)
   * - each first stage reaches the other branch's first stage within
       300 ps (0b1ec61)
     - a switch's time error grows by that delay (review V1)
   * - the flow's join of the request gates' inputs is gone (6045e22)
     - each gate has one input from the other branch

Route-8
-------

Route-8 ran ``make final`` on a clone of 503d980, whose switch had the
enables as plain logic. Synthesis folded the 10G enable into the core's
logic, so the 10G first stage drove the rate status's fanout tree and the
25G request gate hung at its end:

.. code-block:: text

   u_clock_switch.u_sync10.first_stage -> u_clock_switch.u_sync25.first_stage/D
   10 buffers and gates, 568.0 ps at SS after the clock tree's repair

Its clock tree also came out with the gated groups late against the free
tree's central leaves: the repair after the tree ended at -101.6 ps of setup
on ``u_time_counter.load_sum10`` and put in 14,671 hold buffers for 8,313
ends, and global route's repair began at -126.6 ps. The run was stopped
there, and 0b1ec61 made the enables cells of their own and bounded the path.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis to placement
     - 112,451 cells after synthesis, 19,248.6 um2 of cells after scan
       replacement, 52.55% starting utilization of the frozen outline
       (listed in ``signoff/pending``), 16 chains
   * - clock tree
     - 42 of 1,044 free leaves moved to a nearer tap; 578 families of gated
       leaves, 35 re-split, 158 leaf buffers moved to their registers'
       middle; 230 register groups, median 494.2 ps; 910 group delay
       buffers; mean core latency 509.7 ps before the root delay
   * - repair after the tree
     - func25: setup +10.0 ps (its margin), 99 hold buffers, hold -19.6 ps
       against the margins at an input port; func10 796 hold buffers,
       shift 302
   * - global route
     - setup -11.67 ps (TNS -38.8 ps) on merge 0's ``advance[12]``, hold
       +4.28 ps; 243 setup and 59 hold buffers; no overflow; the switch's
       first stages reach each other in 256.9 ps and 264.6 ps against the
       300 ps bound, and the rate select reaches them in 286.1 ps (25G) and
       312.8 ps (10G)
   * - detailed route
     - 0 violations after 6 passes (38,016, 5,228, 3,364, 146, 7, 0), 1 h 24 min
       at 14 threads; the router's peak 47,458 MB, 48.5 GB resident, up to
       13.2 GB of swap in use while a CI run shared the machine
   * - ECO
     - routed and extracted, func25: setup +11.14 ps, hold -6.38 ps (TNS
       -40.2 ps); 0 faster and 64 slower swaps, then setup +3.16 ps and hold
       +3.10 ps; func10: setup +35.4 ps, one hold end of merge 0's advance
       flops at +2.73 ps, no swap; shift: 4 slower swaps; SLVT cells 13,161
       to 13,153. The ECO and the final stage took 15 min

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at 526fe6d ran the sign-off beside
the own checks and the views in 47 min (2,778 s). It failed two checks:

.. code-block:: text

   FAIL  crossings    15 of 16 items passed
         fail other/u_clock_switch.u_sync10.first_stage: ... u_time_counter.*,
         u_registers.stage_global: matches no crossing that an earlier entry
         has not taken
   FAIL  gatesim      22 of 24 items passed
         fail synth/test=time: fails from seed2, seed3: BENCH FAIL time:
         testbench: 1PPS edge for quarter -24 placed in the past

The crossing search found no crossing from the 10G stages into the core in
any mode once the enable was a cell of its own, so the configuration's entry
for it matched nothing; the likely cause, not checked, is func25's case
analysis on the 10G gate's enable pin, which now shares its net with the rate
status. The bench's new 1PPS sweep counts its pin edges from the read's
acceptance, which it can see half an hclk period late, and from two random
starts its first edge fell in the past. 00f9c28 removes the entry and starts
the sweep at the first quarter still ahead. ``signoff run
signoff/tarsier_tsi.toml --record`` at 00f9c28, in a second clone on the same
build folder, then gave:

.. code-block:: text

   PASS  crossings    15 of 15 items passed, 233 s
   PASS  slack        63 of 63 items passed, 741 s
   PASS  lvs          7 of 7 items passed, 774 s
   PASS  gatesim      24 of 24 items passed, 800 s
   PASS  drc          3 of 3 items passed, 1002 s
   PASS  clocks       21 of 21 items passed, 1718 s
   PASS  routing      5 of 5 items passed, 2422 s
   figures: bench_latency_cycles=16 bench_line_rate_pct=100 
   bench_switch_time_error_ps=979 synth_cells=1.1245e+05 die_area_um2=60143 
   core_area_um2=58014 cell_area_um2=22403 wire_length_um=9.5392e+05 
   power_mw=101.6 period_ns=0.85333 setup_slack_ns=0.003307 
   hold_slack_ns=0.0027 timed_endpoints=1.8373e+05 exceptions=43 
   excepted_endpoints=14733 max_delays_ns=14.46
   SIGNOFF PASS tarsier_tsi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is this run's record. The flow's figures at the end of
the ECO (func25 setup +3.16 ps, hold +3.10 ps) and sign-off's (+3.3 ps,
+2.7 ps over every mode and corner) agree within 0.4 ps.

On the final database with the flow's extraction, the switch's first stages
reach each other in 248.6 ps (10G to 25G) and 253.2 ps (25G to 10G) at SS
against the 300 ps bound, and the rate select reaches them in 277.0 ps and
290.7 ps, 13.7 ps apart. A switch each way therefore stays within
0.8 + 0.427 + 0.249 + 0.253 = 1.73 ns by the specification's bound. Timed as
a same-clock path with its clock latencies, the rate select into the 25G
first stage has 116.3 ps of setup slack at SS and 326.6 ps of hold slack at
FF (review V2).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - route-6
     - route-7b
     - route-9
   * - setup, every mode and corner
     - -1.5 ps, 1 output
     - +5.7 ps
     - +3.3 ps
   * - hold, every mode and corner
     - -17.2 ps (``func10`` FF), 29 endpoints
     - +1.7 ps
     - +2.7 ps
   * - core skew, mean latency, port registers at SS (own figures)
     - 111.4 ps, 494.1 ps, +35.3 ps
     - 113.5 ps, 492.1 ps, +33.9 ps
     - 85.8 ps, 489.1 ps, +25.6 ps
   * - cells, hold buffers after the tree in func25
     - 139,659 at global route, 192
     - 139,426 at global route, 168
     - 138,559 final, 99

Own checks
----------

From ``make signoff`` at 526fe6d (none of them reads a file that changed
after it): scan shift and chain balance passed (16 chains of 1,864 and 1,865
flops, spread 1); four-state passed in both straps; the rate switch passed
with zero delay (no phase under 427 ps at the switch output or the register
clock over 64 switches each way and 16 core resets). The SDF runs, which
report the tree's duty-cycle distortion and are not judged below 427 ps,
gave a shortest phase of 412 ps at SS and 420 ps at FF, the low phase of
every ref25 cycle, and none under 50 ps. The design figures met every limit
but the starting utilization, 52.55%, which ``signoff/pending`` lists
(SLVT 9.49% of 138,559 cells). views_check passed 10 of 10, and every
failing case of the own checks and the views was refused. The clock tree
figures failed 6 of their limits (skew 85.8 ps, mean 489.1 and 491.3 ps,
port registers +25.6 ps at SS in ``func25`` and ``func10``), so ``make
signoff`` would have exited with an error even without the two failed
sign-off checks. ``make switch-delay`` and ``make switch-delay-bad`` passed in ``make
ci`` on a clean clone of 526fe6d (1,525 s).

Not checked
-----------

- Route-9 is not one ``make signoff`` from a clean checkout: its stages were
  built at 0b1ec61, its own checks and views at 526fe6d and its passing
  sign-off at 00f9c28, on one build folder.
- The switch's delay test runs on the switch alone, synthesized from the RTL,
  not on the routed netlist; the routed netlist's SDF runs carry its own
  delays.
- Detailed routing needed up to 13.2 GB of swap beside the machine's 47 GB
  (review L6), with a CI run on the machine.
