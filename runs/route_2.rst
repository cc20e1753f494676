Second full pass, from a clean checkout
=======================================

Run route-2 is ``make signoff`` on a fresh clone of a48b452, with ``build/``
empty: every stage from synthesis to GDS, the whole sign-off run in one
command, then the project's own checks and their failing cases. Its figures
below come from that run's logs and reports unless a line says otherwise.
Route-3 (``route_3.rst``) then ran the frozen RTL the same way.

Changes since route-1
---------------------

Each change answers a miss of route-1 (``route.rst``, ``signoff.rst``).

.. list-table::
   :header-rows: 1

   * - Change
     - Reason, from route-1
   * - RTL: the output flops of each merge load through their own enables
       instead of behind a clock gate (9f31a8e)
     - setup -83 ps at SS where ``aggM_ready`` enabled the output clock gate,
       whose clock pin sat about 180 ps ahead of its registers (design review
       L2)
   * - Pin buffers for ``test_mode`` and ``scan_en``, and both freed of their
       case analysis while repair buffers them (placement, after the tree,
       global route)
     - ``test_mode`` drove six pins across the core unbuffered: slew up to
       0.78 ns against 0.32 ns on 129 pins at SS, among them the pins that it
       reaches through the reset synchronizers' bypass and the clock gates'
       test enables. The route-1 notes blamed ``scan_clk``; the pin names show
       ``test_mode`` on B2 of both test muxes.
   * - A second BUFx12f per reference beside the switch
     - 162 ps of clock slew at TT against 60 ps on the switch's 13 clock pins,
       at the end of the 142 um run from the pin buffer
   * - Hold repair in ``func10`` and in ``shift``, each in a session of its
       own mode after the ``func25`` repair (``flow/mode_hold.tcl``)
     - hold -186 ps in ``func10`` (the 10G enable into the time counter) and in
       ``shift`` (the core tree into the ``hclk`` tree), paths that the
       ``func25`` flow never times
   * - The request gate of each switch branch joined to the other branch's
       stages past their fanout buffers (global route)
     - design review L1: the 25G request read the 10G second stage past 11
       buffers
   * - Stitch: where no ``hclk`` flop of a strip may end its chain, the
       ``hclk`` flops go first (a48b452)
     - with the new RTL the stitch stopped, since two strips had only
       first-stage cones among their ``hclk`` flops

A trial of these stages from the clock tree to global route on the frozen
RTL (475874f in the working tree, at 6 threads) showed what the mode sessions
give: the ``func10`` session found 9,117 hold misses (worst -141 ps) and left
+3.9 ps, and at global route the ``func25`` hold was -12.7 ps (TNS -497 ps)
against -42.5 ps (TNS -24,492 ps) in grt-1, because the ``func10`` session
also mends the ingress inputs that the ``func25`` repair leaves.

The flow, stage by stage
------------------------

Times are the save times of each stage's database in the clean build (8
threads, detailed routing 10), from the start of ``make signoff`` at
18:29:57.

.. list-table::
   :header-rows: 1

   * - Stage
     - Done
     - Figures
   * - synthesis
     - 18:32
     - 18,994.3 um2 of cells after scan replacement, core 203.904 x 285.120 um
   * - floorplan, taps, grid, scan replacement, global placement
     - 18:37
     -
   * - stitch
     - 18:38
     - 16 chains of 1,845 or 1,846 flops, five lockup latches; chains 1 and 2
       take their ``hclk`` flops first
   * - placement
     - 18:44
     - 30,924 um2 with the SRAMs (53%)
   * - clock tree
     - 18:50
     - 232 register groups, median 502.2 ps, 992 group delay buffers; mean
       core latency 531.9 ps at SS; each reference's buffer beside the switch
       drives 6 clock pins
   * - repair after the tree, ``func25``
     - 19:01
     - 28,311 hold buffers for 25,589 endpoints (RSZ-0064: some left within
       the margin); setup -151.7 ps (TNS -47,375 ps), hold -62.9 ps
   * - hold in ``func10``
     - 19:06
     - 9,642 endpoints, worst -129.6 ps before and +4.2 ps after
   * - hold in ``shift``
     - 19:07
     - 49 endpoints, worst -292.5 ps before and +10.1 ps after
   * - global route
     - 19:27
     - no overflow, 22.1% of the tracks; setup -139.5 ps (TNS -34,162 ps),
       hold -14.0 ps (TNS -219 ps); the 25G request gate joined to the 10G
       stage past 8 buffers
   * - detailed route
     - 21:00
     - 0 violations after 7 iterations (39,908, 5,137, 3,410, 117, 1, 1, 0);
       1 h 27 min at 10 threads, peak 47.8 GB; 955,625 um of wire,
       1,532,712 vias; no antenna violation
   * - fill, netlist, extraction, GDS
     - 21:03
     - 163,907 cells with the SRAMs and without taps, 43,200 of them hold
       buffers; 179,385 fill cells

Setup at global route is set by the output data flops of the merges, which
the RTL of this run loads through their enables: ``aggN_ready`` arrives at
65% of the period after the mean clock and reaches 160 D inputs through an
OR3, three buffer levels and the select logic (319 ps at SS), while those
free-tree registers come 61 ps before the mean. The same stages on the frozen
RTL (a trial of 475874f in the working tree at 6 threads, from clock tree to
global route) had -87 ps on the two gate enables and -0.4 ps elsewhere at
global route. The RTL change is reverted.

Sign-off
--------

The whole sign-off command ran once on the route-2 database, as the second
step of ``make signoff`` (21:04 to 21:45). Its last line:

::

   SIGNOFF FAIL tarsier_tsi (not signed off): 21 passed; failed: routing, drc, lvs,
   constrained, record; open: slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and notes
   * - lock, design, bench, coverage, mutants
     - pass
     - 11 runs; latency 16 cycles, line rate 100%, switch time error 479 ps;
       99.65% of lines, 98.9% of branches; mutants 96.7% of all and 95% of
       control, survivors 18 and 100
   * - gatesim, equiv, rtl
     - pass
     - 22 of 22 runs on both netlists; final netlist equal to synthesis and
       to the RTL
   * - size, structure, crossings, placement, macros, grid, parasitics,
       corners, sdc, exceptions, power, ir, goals
     - pass
     - 110,335 cells after synthesis, 163,899 placed; 17 of 17 crossing
       schemes; 101.1 mW on the workload, static drop 0.76% (4.8 mV)
   * - routing, drc, lvs
     - fail
     - nothing fails under their pending rows, which route-1 left: 0 router
       violations, 0 judged DRC markers (55,698 markers in the 16 rules that
       stock blocks also break are not judged), LVS clean as far as the
       GDS's metal and vias traced to the cells' pins (the kit has no LVS
       deck). The rows are removed.
   * - slack
     - open
     - setup -122.1 ps in ``func25`` at SS (322 endpoints, TNS -25.4 ns),
       from ``agg0_ready`` into the output data flops of the reverted RTL;
       -18.5 ps at TT, +28.9 ps at FF; ``func10`` +116.4 ps and ``shift``
       +457.0 ps at SS. Hold: ``func25`` -19.8 ps at SS (3 endpoints) and
       -17.9 ps at FF (124, ingress inputs such as ``ing3_data[5]``);
       ``func10`` -45.4 ps at FF (134, ``rate_10g`` into the time counter);
       ``shift`` -110.2 ps at SS (14) and -69.3 ps at FF (132), from
       ``scan_in[7]`` into its chain's first flop
   * - clocks
     - open
     - no clock-pin slew item: the switch's pins pass at TT with the second
       buffer. Port registers: 63 of 614 more than 42.7 ps from the mean at
       SS, up to 66.7 ps (``agg_data`` flops at 568.5 ps against a mean of
       501.9 ps), 47 at TT and FF, all output data flops that the reverted
       RTL moved into the free tree
   * - electrical
     - open
     - 56 pins over 0.32 ns at SS, up to 0.43 ns (``_098946_/A``, the
       ``hrdata`` flops and their scan neighbours, queue entries), against 129
       pins and 0.78 ns in route-1; ``test_mode`` and ``scan_en`` no longer
       appear
   * - constrained
     - fail
     - ref25 and ref10 to ``hclk``: no bound on the paths from ``scan_in`` to
       ``u_ahb_slave.hrdata[14]`` and ``hrdata[22]`` SI, the first flops of
       chains 1 and 2, which start on the ``hclk`` tree; the functional
       modes cut ``scan_in``
   * - record
     - fail
     - ``runs/signoff.csv`` held route-1's figures: setup -122.1 ps against
       -83.1 ps and hold -110.2 ps against -186.4 ps, more than 2% of the
       period apart, and 11 figures were not recorded

A second sign-off run on the route-2 database, with the constraints and RTL
of 3f0df24 (``scan_in`` bounded in the functional modes, the frozen RTL for
the bench), ran lock, size, placement, constrained, sdc, exceptions, slack,
clocks, electrical, power, ir, bench, coverage and mutants with
``--record``. Constrained then passed (26 of 26), sdc and exceptions passed,
slack, clocks and electrical gave the same items as above, and
``runs/signoff.csv`` holds that run's figures.

Own checks
----------

The third step of ``make signoff`` (``make -k own-checks own-checks-bad``)
ran on the same database.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - scan shift (``scan_shift.sh``)
     - pass
     - 16 chains of 1,845 or 1,846 flops, two of them starting on the
       ``hclk`` tree; refuses a chain tied off mid-way
   * - chain balance (``chain_balance.py``)
     - pass
     - spread of 1 flop (0.05%); refuses a list 11.2% apart
   * - four-state reset (``four_state.sh``)
     - pass
     - no control output unknown after reset at either strap; refuses an
       undriven ``agg0_valid``
   * - rate switch (``rate_switch.sh``)
     - pass
     - zero delay: shortest phase 427 ps at the switch output and at a
       register clock, 64 switches each way and 16 core resets in a switch
   * - rate switch with SDF
     - reported
     - SS: shortest high 443 ps and low 411 ps at the switch output, 466 ps
       and 388 ps at a register clock; FF: 436 ps and 418 ps, 442 ps and
       412 ps; no phase under 50 ps, core resets in a switch included
       (design review L1)
   * - design figures (``design_figures.tcl``)
     - pass
     - SLVT 7.56% (12,389 of 163,899), starting utilization 52.00%, aspect
       1.3983
   * - clock tree figures (``clock_tree_figures.tcl``)
     - fail
     - SS: mean 514.5 ps (``func25``) and 512.8 ps (``func10``), skew 128.6
       and 128.4 ps (475.5 ps to 604.1 ps, the latest a scan lockup latch),
       port registers up to +67.0 ps; FF: mean 312.3 and 310.6 ps, skew 83.7
       ps, port registers +52.8 ps

What stays open
---------------

- The ready path of design review L2. On flop enables it got worse, so the
  next attempt keeps the clock gate and splits it into one per slice of at
  most 21 flops, so that no tree sits below a gate. That RTL passes lock,
  design, bench, coverage (99.65% and 98.9%) and mutants (96.7% and 95%);
  its timing has not been run.
- Hold after routing, 3 to 134 endpoints a mode and corner, and slew on 56
  routed nets: a repair on the routed database with its own extraction,
  then incremental routing, as a stage of its own.
- Skew, insertion and port registers of the clock tree (L3).
- The cell count: 110,335 after synthesis and 163,899 placed, with about
  43,000 hold buffers.
- Route-2 ran the reverted RTL, so the frozen RTL with this flow has yet to
  run ``make signoff`` from a clean checkout.

Report excerpts
---------------

Detailed routing (``build/flow/logs/detail_route.log``)::

   [INFO DRT-0199]   Number of violations = 39908.
   [INFO DRT-0199]   Number of violations = 5137.
   [INFO DRT-0199]   Number of violations = 3410.
   [INFO DRT-0199]   Number of violations = 117.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 13:14:26, elapsed time = 01:26:50, memory = 44660.21 (MB), peak = 47823.16 (MB)

Clock tree figures (``make clock-tree-figures``)::

   mode    corner reference   mean ps   min ps   max ps  skew ps  port ps  registers parasitic
   func25  SS     ref25_clk     514.5    475.5    604.1    128.6    +67.0      29504      spef
   func10  SS     ref10_clk     512.8    473.8    602.2    128.4    +67.0      29504      spef
   func25  FF     ref25_clk     312.3    286.5    370.2     83.7    +52.8      29504      spef
   func10  FF     ref10_clk     310.6    284.7    368.4     83.7    +52.8      29504      spef

``make signoff`` ended at 22:35:32 after 4 h 5 min 36 s with exit status 2,
since the sign-off command and the clock tree figures failed; every other own
check passed, and every failing case was refused.
