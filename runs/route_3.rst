Third full pass: the frozen RTL from a clean checkout
=====================================================

Run route-3 is ``make signoff`` on a fresh clone of 0a3b8ea, with ``build/``
empty: every stage from synthesis to GDS, the whole sign-off run in one
command, then the project's own checks and their failing cases. Its RTL is
the frozen RTL (``rtl/`` equal to 922603e). Its figures below come from that
run's logs and reports unless a line says otherwise.

Changes since route-2
---------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason, from route-2
   * - RTL: back to the frozen RTL (b659ae5)
     - the output flops on their own enables (9f31a8e) made setup worse
       (``route_2.rst``)
   * - Constraints: ``scan_in`` bounded by one core period in ``func25`` and
       ``func10`` instead of cut (3f0df24)
     - sign-off's constrained check found the two chains that start on the
       ``hclk`` tree without a bound
   * - Hold repair in ``shift``: the case analysis sits on the scan flops'
       SE pins instead of the ``scan_en`` port (``flow/mode_hold.tcl``)
     - OpenSTA passes no clock edge through an ICG whose SE is held at 1, so
       in the flow's ``shift`` session every register behind a clock gate was
       untimed, while sign-off times them: route-2 missed hold by 110 ps at
       SS from ``scan_in[7]`` into a gated holding register that the flow had
       never seen. On route-2's database after its own ``shift`` repair,
       a session with the pins' case analysis found 13 failing endpoints
       (worst -98.9 ps at SS, at that register) where the port's case
       analysis found none.
   * - Slew and capacitance margins (25% and 15%) in the repair at global
       route
     - route-2's sign-off read 56 pins over the 0.32 ns slew limit at SS
       (up to 0.43 ns) where that repair had met the limit on global route's
       estimate

The flow, stage by stage
------------------------

Times are the save times of each stage's database in the clean build (8
threads, detailed routing 10), from the start of ``make signoff`` at
23:18:02.

.. list-table::
   :header-rows: 1

   * - Stage
     - Done
     - Figures
   * - synthesis
     - 23:20
     - 18,925.1 um2 of cells after scan replacement, with the SRAMs
       (11,235.8 um2) a core of 203.472 x 285.120 um at 52.0%, as in route-1
   * - floorplan, taps, grid, scan replacement, global placement
     - 23:25
     -
   * - stitch
     - 23:26
     - 16 chains of 1,845 or 1,846 flops, four lockup latches
   * - placement
     - 23:30
     - 30,843 um2 with the SRAMs (53%)
   * - clock tree
     - 23:37
     - 235 register groups, median 486.9 ps, 970 group delay buffers; mean
       core latency 511.0 ps at SS before the root delay
   * - repair after the tree, ``func25``
     - 23:46
     - 27,815 hold buffers for 25,181 endpoints (RSZ-0064: some left within
       the margin); setup -95.2 ps (TNS -144 ps) at the two output clock
       gates, hold -38.1 ps
   * - hold in ``func10``
     - 23:51
     - 9,117 endpoints, worst -141.3 ps before and +3.9 ps after (189
       buffers)
   * - hold in ``shift``
     - 23:53
     - 763 endpoints, worst -175.1 ps before and +8.6 ps after (1,128
       buffers); route-2's session, blind to the gated registers, saw 49
   * - global route
     - 00:06
     - no overflow, 21.65% of the tracks; 388 buffers on 189 nets and 114
       cells resized for 296 slew misses under the new margins; setup
       -92.5 ps (TNS -157 ps; the output clock gates of both merges at -92.5
       and -64.4 ps, then -0.1 ps), hold -15.0 ps (TNS -652 ps); the 25G
       request gate joined to the 10G stage past 12 buffers
   * - detailed route
     - 01:50
     - 0 violations after 9 iterations (39,579, 4,931, 3,433, 126, 9, 2, 1,
       1, 0); 1 h 36 min at 10 threads, peak 47.8 GB; 934,944 um of wire,
       1,509,386 vias; no antenna violation
   * - fill, netlist, extraction, GDS
     - 01:53
     - 161,840 cells with the SRAMs and without taps and fill, 41,608 of them
       hold buffers; 179,560 fill cells

Sign-off
--------

The whole sign-off command ran once on the route-3 database, as the second
step of ``make signoff`` (from about 01:54 to 02:34). Its last line:

::

   SIGNOFF FAIL tarsier_tsi (not signed off): 25 passed; failed: record; open: slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and notes
   * - lock, design, bench, coverage, mutants
     - pass
     - 17 bench items; latency 16 cycles, line rate 100%, switch time error
       479 ps
   * - gatesim, equiv, rtl
     - pass
     - 22 of 22 runs on both netlists; final netlist equal to synthesis and
       to the RTL (with ``scan_en`` and ``test_mode`` at 0)
   * - size, structure, crossings, placement, macros, grid, parasitics,
       corners, constrained, sdc, exceptions, power, ir, goals
     - pass
     - 109,667 cells after synthesis (103,278 logic cells against a ceiling
       of 156,000), 29,596 registers; 17 of 17 crossing schemes; constrained
       26 of 26 with ``scan_in`` bounded; 100.8 mW on the workload at SS,
       static drop 0.95% on VDD and 1.01% on VSS (6.3 mV)
   * - routing, drc, lvs
     - pass
     - 0 router violations, 0 judged DRC markers; LVS as far as the GDS's
       metal and vias trace to the cells' pins (the kit has no LVS deck)
   * - slack
     - open
     - setup -72.2 ps in ``func25`` at SS, 3 of 60,465 endpoints (TNS
       -117 ps): ``agg1_ready`` and ``agg0_ready`` into the output clock gate
       enables of design review L2 (-72.2 and -43.8 ps), and -1.0 ps from
       ``u_aligner.crc[8]`` to ``word_data[30]`` in merge 0; +21.1 ps at TT,
       +72.0 ps at FF; ``func10`` +166.0 ps and ``shift`` +342.5 ps at SS.
       Hold: ``func25`` -12.0 ps at SS (22 endpoints, scan neighbours into the
       merges' holding registers), -11.3 ps at TT (52), -25.2 ps at FF (306,
       ``time_seconds`` into the 1PPS capture among them); ``func10`` -12.0,
       -14.0 and -28.2 ps (22, 55, 310; ``rate_10g`` into the time counter at
       FF); ``shift`` -12.0, -11.3 and -25.2 ps (21, 52, 340)
   * - clocks
     - open
     - port registers pass in every mode and corner (0 of 568 core and 0 of
       80 ``hclk`` port registers over, the farthest 23.1 ps from the mean at
       SS). Clock-pin slew at TT: 5 of 29,600 pins over 60 ps, up to 70.0 ps,
       at the clock pins of a merge holding register group
       (``gen_merge[0].u_merge.gen_port[2].u_holding.gen_entry[0]``)
   * - electrical
     - open
     - capacitance passes. Slew: 38 pins over 0.32 ns in every mode and
       corner, up to 0.507 ns at SS, all of them tied-off set and reset pins
       of reset synchronizers: one TIEHIx1 drives their 67 tied pins (32 set,
       32 reset, 3 data inputs) across the die. Route-2's 56 misses on routed signal nets are gone
       under the repair margins.
   * - record
     - fail
     - ``runs/signoff.csv`` held route-2's figures: setup -72.2 ps against
       -122.1 ps and hold -28.2 ps against -110.2 ps, excepted endpoints
       14,274 against 14,592, and the new figure ``wire_length_um`` was not
       recorded

Two sign-off runs on the route-3 database with ``--record`` renewed
``runs/signoff.csv``: slack, exceptions and routing (02:35 to 03:10), then
size, placement, power and bench (03:10 to 03:17). Both ran from the clean
clone of 0a3b8ea, each with its own output folder, and gave the same items
as the whole run.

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
     - 16 chains of 1,845 or 1,846 flops, four lockup latches, 2,102 shift
       cycles with 0 wrong bits
   * - chain balance (``chain_balance.py``)
     - pass
     - spread of 1 flop (0.05%)
   * - four-state reset (``four_state.sh``)
     - pass
     - no control output unknown after reset at either strap; 13 of 312 data
       output bits unknown, all ``scan_out``
   * - rate switch (``rate_switch.sh``)
     - pass
     - zero delay: shortest phase 427 ps at the switch output and at a
       register clock, 64 switches each way and 16 core resets in a switch
   * - rate switch with SDF
     - reported
     - SS: shortest high 442 ps and low 412 ps at the switch output, 465 ps
       and 389 ps at a register clock; FF: 434 ps and 420 ps, 440 ps and
       414 ps; no phase under 50 ps, core resets in a switch included
   * - design figures (``design_figures.tcl``)
     - pass
     - SLVT 7.28% (11,778 of 161,832), starting utilization 51.99%, aspect
       1.4013
   * - clock tree figures (``clock_tree_figures.tcl``)
     - fail
     - SS: mean 490.8 ps (``func25``) and 493.6 ps (``func10``), skew 90.8 ps
       (456.3 ps at an ingress register to 547.0 ps at a merge holding
       register), port registers up to +23.6 ps; FF: mean 297.3 and 299.5 ps,
       skew 66.0 ps, port registers +23.7 ps. Against route-2: skew 128.6 to
       90.8 ps, mean 514.5 to 490.8 ps, port registers +67.0 to +23.6 ps

An ECO stage, tried on route-2's database
-----------------------------------------

``make eco`` (``flow/eco_repair.tcl``, ``flow/eco_route.tcl``) repairs the
routed database on its own extracted wires, one session a mode, and routes
again the nets that the repairs touched. It is not on the way to ``final``.
It ran on route-2's routed database (commit 730d9e4's scripts, 4 threads for
the repairs, 6 for routing) before route-3's detailed routing:

.. list-table::
   :header-rows: 1

   * - Session
     - Routed and extracted
     - After the repairs (new nets without parasitics)
   * - ``func25``: slew, setup, hold (8 min 39 s with the extraction)
     - setup -115.3 ps (TNS -23.3 ns), hold -28.9 ps; the slew list equal
       to sign-off's at SS, first pin ``_098946_/A`` at 0.4287 ns
     - 120 buffers on 70 slew nets, 88 cells resized, 4 cloned, setup
       -97.8 ps; 584 hold buffers for 548 endpoints, hold -23.4 ps left at
       output data flops that setup also binds (RSZ-0064)
   * - ``func10``: hold (2 min 41 s)
     - hold -65.9 ps, setup +134.2 ps
     - 96 hold buffers for 87 endpoints, hold +5.0 ps, setup +34.0 ps
   * - ``shift``: hold (2 min 7 s)
     - hold -96.5 ps
     - 60 hold buffers for 15 endpoints, hold +5.0 ps

The extraction (OpenRCX with the platform's rules) agreed with sign-off's
on route-2: -115.3 ps of setup against sign-off's -122.1 ps, and the same
slew figures pin for pin. The routing session found 932 cells new, moved or
resized and 1,989 nets to route again, and its incremental global route
ended without error; but ``detailed_route`` then passed over the whole
design (track assignment of all 663,827 vertical wires, 20% of the first
pass after 5 min 23 s at 45 GB), which is the cost of a first routing. It
was stopped there, since route-3's detailed routing needed the memory. The
stage stays out of the chain until its routing is confined to the touched
nets. The ``func10`` repair also took 100 ps of ``func10`` setup slack, and
what the ``func10`` and ``shift`` buffers cost ``func25`` setup was not
timed.

On route-3's routed database, the ``shift`` session of ``make eco`` (9c7155c,
as its first session, with the extraction) read +342.5 ps of setup and
-25.25 ps of hold, as sign-off's ``shift`` figures (+342.5 ps at SS, -25.2 ps
at FF). Its hold repair reported 881 endpoints under its 5 ps margin, 2
hold buffers and +0.2% of area, and +5.0 ps after (new nets without
parasitics). The routing was not run there.

Design review L2 again: one output gate per slice
-------------------------------------------------

Trial grt-l2 split each merge's output clock gate into ten: eight gates for
16-bit slices of ``agg_data``, one for the read pointer and select, one for
the flags; none drives more than 21 flops, so that no tree sits below a
gate. That RTL passed lock, design, bench, coverage and mutants in the
previous session. It ran from synthesis to global route in a worktree of
0a3b8ea with the change applied, at 6 threads, with route-3's flow:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3 (one gate a merge)
     - grt-l2 (ten gates a merge)
   * - register groups, group delay buffers, mean core latency at SS before
       the root delay
     - 235, 970, 511.0 ps
     - 252, 1,108, 521.6 ps
   * - setup after the tree (``func25``)
     - -95.2 ps (TNS -144 ps)
     - -146.6 ps (TNS -2,114 ps)
   * - setup at global route
     - -92.5 ps (TNS -157 ps), two gate enables
     - -163.6 ps (TNS -2,464 ps), all 20 gate enables
   * - worst gate enable at global route: required, arrival
     - 1,174.6 ps, 1,267.1 ps
     - 1,209.0 ps, 1,372.6 ps

Each slice gate's clock pin came 35 ps later, as intended, but the enable
now reaches ten gates spread over the merge's output flops and arrives
105 ps later, so the miss grew by 71 ps. The change was not committed. The
single gate's enable path is what remains: in route-3 it misses by 72 ps at
SS and passes at TT and FF. Sign-off's path: ``agg1_ready`` arrives
554.7 ps after the reference register's clock (514.5 ps), then a hold buffer
(27.0 ps), the pin buffer (24.8 ps) and an OR3 (48.8 ps) reach the gate's
enable, while the gate's own clock pin sits at 346.9 ps, 168 ps ahead of the
reference, above the tree of its 160 flops. Candidates, none tried: the gate and its
enable logic placed beside the ``aggN_ready`` pin buffer, a later clock at
the gate with a shallower tree below it (useful skew), or fewer logic levels
between ``aggN_ready`` and the enable in the RTL.

What stays open
---------------

- Setup at the two output clock gates (design review L2), -72 ps at SS.
- Hold after routing: -12 ps at SS on about 22 endpoints a mode and up to
  -28 ps at FF on 306 to 340, far less than route-2's -110 ps. What is left
  comes from the difference between the flow's parasitics and the routed
  wires; ``make eco`` mends it on the extracted wires but costs a second
  full detailed route.
- Slew on tied pins: one TIEHIx1 drove all 67 tied pins of the reset
  synchronizers (32 set, 32 reset and 3 data inputs). 53f00d3 gives each tied pin its own tie cell
  at placement (on route-3's stitched database: 67 TIEHI and 2 TIELO cells,
  placed slack unchanged); it has not yet run to sign-off. The flow of
  74dbe07 ran from route-3's stitched database to global route (trial
  grt-4, 8 threads, 03:36 to 04:16): no overflow (21.64%), setup -92.5 ps
  (TNS -156 ps) at the same two gates, hold -14.9 ps (TNS -627 ps), as
  route-3 at global route.
- Clock-pin slew at TT: the leaf net with the 70 ps pins spans about
  41 x 42 um with six flops; a smaller sink cluster diameter in the tree
  builder is the next step, not tried.
- Skew, insertion and port registers of the own clock tree figures (L3).
- The cell count: 109,667 after synthesis and 161,840 placed, with 41,608
  hold buffers.

Report excerpts
---------------

Detailed routing (``build/flow/logs/detail_route.log``)::

   [INFO DRT-0199]   Number of violations = 39579.
   [INFO DRT-0199]   Number of violations = 4931.
   [INFO DRT-0199]   Number of violations = 3433.
   [INFO DRT-0199]   Number of violations = 126.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 14:44:31, elapsed time = 01:36:21, memory = 44694.10 (MB), peak = 47799.40 (MB)

Sign-off, setup in ``func25`` at SS (``build/signoff/timing/func25/SS/setup.rpt``)::

   Startpoint: agg1_ready (input port clocked by ref25)
   Endpoint: gen_merge[1].u_merge.u_egress.u_output_gate.u_cell
             (rising clock gating-check end-point clocked by ref25)
                                 0.5547    1.0692 v input external delay
        1    8.6144    0.0408    0.0229    1.0921 v agg1_ready (in)
        1    5.8769    0.0161    0.0270    1.1191 v hold40228/Y (BUFx6f_ASAP7_75t_SL)
        2    4.4330    0.0125    0.0248    1.1439 v input2/Y (BUFx6f_ASAP7_75t_SL)
        1    8.7333    0.0493    0.0488    1.1927 v _175998_/Y (OR3x2_ASAP7_75t_SL)
                       0.0538    0.0083    1.2010 v gen_merge[1].u_merge.u_egress.u_output_gate.u_cell/ENA (ICGx2_ASAP7_75t_L)
                       0.0166    0.0003    1.2003 ^ gen_merge[1].u_merge.u_egress.u_output_gate.u_cell/CLK (ICGx2_ASAP7_75t_L)
                                           1.1288   data required time
                                          -0.0722   slack (VIOLATED)

Clock tree figures (``build/figures/clock_tree.csv``)::

   mode,corner,reference_pin,mean_ps,min_ps,max_ps,skew_ps,port_register_spread_ps,registers,sram_min_ps,sram_max_ps,parasitics
   func25,SS,ref25_clk,490.8,456.3,547.0,90.8,23.6,29505,507.8,521.4,spef
   func10,SS,ref10_clk,493.6,459.1,549.8,90.8,23.6,29505,510.6,524.3,spef
   func25,FF,ref25_clk,297.3,275.6,341.6,66.0,23.7,29505,309.2,322.4,spef
   func10,FF,ref10_clk,299.5,277.8,343.8,66.0,23.7,29505,311.4,324.6,spef

``make signoff`` ended at 03:29:37 after 4 h 11 min 34 s with exit status
2, since the sign-off command and the clock tree figures failed; every other
own check passed, and every failing case was refused. Its largest process
peaked at 48.9 GB (detailed routing), with swap beside the machine's 47 GB.
