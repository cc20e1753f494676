Runs
====

Each row is one run of the project flow on the full design. Slack is setup
at SS in ``func25``, with ideal clocks and placement parasitics up to
placement, with propagated clocks after the tree, and from the sign-off
command's own extraction for the routed run. Hold is the worst hold slack at
FF, with its TNS. Cell area counts the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-1
     - first complete RTL, depth 8
     - synthesis
     -
     -
     -
     -
     -
     - 16,536
     - ``first_synthesis.rst``
   * - place-1
     - synth-1
     - placement
     - -366
     -
     - not run
     - not run
     - not run
     -
     - ``first_placement.rst``
   * - place-2
     - 9e15905, depth 8
     - placement
     - -180.1
     - -479,066
     - not run
     - not run
     - not run
     - 29,813 with SRAMs
     - ``first_placement.rst``
   * - place-3
     - 922603e, depth 4
     - placement
     - +0.4
     - 0
     - not run
     - not run
     - not run
     - 31,024 with SRAMs
     - ``timing_rtl.rst``
   * - cts-5
     - 922603e, chains stitched again
     - clock tree and repair
     - -101.6
     - -157
     - -42.1 (TNS -27,124)
     -
     -
     - 34,505
     - ``clock_tree.rst``, ``route.rst``
   * - grt-1
     - cts-5
     - global route
     - -113.2
     - -179
     - -42.5 (TNS -24,492)
     - 0
     -
     - 34,521
     - ``route.rst``
   * - route-1
     - cts-5
     - detailed route (two passes), fill, GDS, sign-off
     - -83.1
     - -138
     - -40.9 (TNS -30,930)
     - 0
     - 4,799 router, 67 deck
     - 34,521
     - ``route.rst``, ``signoff.rst``
   * - route-2
     - 9f31a8e (output flops on enables, reverted at b659ae5)
     - ``make signoff`` from a clean checkout of a48b452: every stage, the
       whole sign-off, the own checks
     - -122.1
     - -25,410
     - -17.9 (TNS -386); -110.2 in ``shift`` at SS
     - 0
     - 0 router, 0 deck
     - 35,274
     - ``route_2.rst``
   * - route-3
     - 922603e (frozen)
     - ``make signoff`` from a clean checkout of 0a3b8ea: every stage, the
       whole sign-off, the own checks
     - -72.2
     - -117
     - -25.2 (TNS -1,883); -28.2 in ``func10``
     - 0
     - 0 router, 0 deck
     - 35,099
     - ``route_3.rst``
   * - grt-l2
     - 922603e with the output gate of each merge split into ten (not
       committed)
     - global route, from a clone of 0a3b8ea at 6 threads
     - -163.6
     - -2,464
     - -15.8 (TNS -492), both corners
     - 0
     -
     -
     - ``route_3.rst``
   * - grt-4
     - 922603e (frozen)
     - global route with the flow of 74dbe07 (a tie cell for each tied pin),
       from route-3's stitched database at 8 threads
     - -92.5
     - -156
     - -14.9 (TNS -627), both corners
     - 0
     -
     -
     - ``route_3.rst``
   * - grt-5
     - 922603e (frozen)
     - global route with the chains by clock group (4eaa639), from route-3's
       global placement at 6 threads
     - -118.8
     - -201
     - -11.3 (TNS -34), both corners
     - 0
     -
     -
     - ``closure.rst``
   * - cts-clone
     - 922603e (frozen)
     - clock tree and repair, with every clock gate cloned to its register
       clusters (not committed), from route-3's placement at 6 threads;
       stopped in the func10 hold session
     -
     -
     - 27,085 hold buffers in func25
     -
     -
     -
     - ``closure.rst``
   * - route-hold
     - 922603e (frozen)
     - hold repair at global route on global route's parasitics (not
       committed), on grt-5's database; stopped after 11 minutes in its
       first pass
     -
     -
     -
     -
     -
     -
     - ``closure.rst``
   * - grt-6
     - b86716f (output stage of the specification)
     - global route, synthesis to global route with the flow of 1865d74 at
       6 threads
     - +2.4
     - 0
     - -6.1 (TNS -13), both corners
     - 0
     -
     - 33,852 with SRAMs
     - ``closure.rst``
   * - route-4
     - b86716f (output stage)
     - ``make signoff`` from a clean checkout of 1865d74: every stage, the
       whole sign-off, the own checks and the views; sign-off again with
       ``--record`` from 100caf1
     - -18.5
     - -32
     - -34.7 (TNS -479), ``func10``; -40.6 at SS
     - 0
     - 0 router, 0 deck
     - 22,329
     - ``route_4.rst``
   * - mem-arena
     - route-4's global-route database
     - first routing pass with glibc's arenas limited to two; stopped in pin
       access after 15 min
     -
     -
     -
     -
     -
     -
     - ``closure.rst``
   * - mem-jemalloc
     - route-4's global-route database
     - first routing pass with jemalloc at 6 threads; stopped at 80%, peak
       41.1 GB
     -
     -
     -
     -
     -
     -
     - ``closure.rst``
   * - route-5
     - fbfe6c5 (valid copy)
     - stages to the clock tree by ``make`` at df812cb; the repair after the
       tree and global route four times (three stopped); detailed routing
       and ``make signoff`` at 0265551
     - -80.5
     - -1,183
     - -20.9 (TNS -139), ``func25``; -45.3 ``func10`` and -210.5 ``shift`` at
       SS
     - 0
     - 0 router, 0 deck
     - 34,173 with SRAMs at global route
     - ``route_5.rst``
   * - l9-cone, l9-trunk, l9-join
     - route-5's tree database
     - func10's hold repair off the time counter's logic, with the 25G
       request gate moved to the rate status's first buffers (l9-trunk) or
       joined to its register (l9-join); shift's repair without the D-pin
       guard; global route (l9-cone, l9-trunk)
     - +0.32 (l9-trunk, global route)
     -
     - -17.5 at the advance flops (TNS -85)
     - 0
     -
     -
     - ``closure.rst``
   * - tree-taps, tree-strong, tree-clusters, tree-rehang, tree-ports
     - route-5's placement
     - the clock tree stage with free leaves on their nearest taps, and
       variants for the late leaves; tree-ports pads the free tree by its port
       registers; tree-taps and tree-ports through the repair after the tree,
       tree-ports through global route
     - -6.0 (tree-ports, global route, 3 advance flops)
     - -7.6
     - -0.8 (tree-ports, global route; 192 hold buffers after the tree in
       func25)
     - 0
     -
     -
     - ``closure.rst``
   * - route-6
     - fbfe6c5 (valid copy)
     - ``make signoff`` on a clean clone of 50902ea, every stage to GDS, the
       views, the sign-off and the own checks; the release run of 1.0
     - -1.5
     - -1.5
     - -16.8 (TNS -113), ``func25``; -17.2 ``func10``; -6.3 ``shift``
     - 0
     - 0 router, 0 deck
     - 33,722 with SRAMs (sign-off: 22,486 of cells and 11,236 of SRAMs)
     - ``route_6.rst``
   * - route-7
     - fbfe6c5 (valid copy)
     - ``make signoff`` on a clean clone of 06bdc00, every stage to GDS; its
       sign-off stopped after DRC and LVS failed on the ECO's reshaped wires
     - +5.7 (route-7b)
     - 0
     - met (route-7b)
     - 0
     - 0 router; deck: 28,347 V1 enclosures and 5 more rules
     - as route-7b
     - ``route_7.rst``
   * - route-7b
     - fbfe6c5 (valid copy)
     - route-7's clone and build folder at edb457f and ef0d96d: ``make eco``,
       ``make final``, ``make signoff``; SIGNOFF PASS
     - +5.7
     - 0
     - +1.7 over every mode and corner
     - 0
     - 0 router, 0 deck
     - 33,706 with SRAMs (sign-off: 22,470 of cells and 11,236 of SRAMs)
     - ``route_7.rst``
   * - route-8
     - 503d980 (the three fixes, enables as plain logic)
     - ``make final`` on a clean clone of 503d980, stopped in global route's
       repair
     - -126.6 (start of global route's repair)
     - -8,272
     - -25.9 after the tree's repair, with 14,671 hold buffers
     - not reached
     - not run
     -
     - ``route_9.rst``
   * - route-9
     - 0b1ec61 (the three fixes, enables as cells)
     - ``make final`` on a clean clone of 0b1ec61; ``make signoff`` at
       526fe6d (crossings and gatesim failed); ``signoff run --record`` at
       00f9c28: SIGNOFF PASS
     - +3.3
     - 0
     - +2.7 over every mode and corner
     - 0
     - 0 router, 0 deck
     - 33,639 with SRAMs (sign-off: 22,403 of cells and 11,236 of SRAMs)
     - ``route_9.rst``
   * - route-10
     - 8942e4f (route-9's RTL, constraints and flow)
     - ``make final`` on a clean clone of 8942e4f; ``make signoff`` at
       7e19eec in the same clone (new ``time`` case): SIGNOFF PASS
     - +3.3
     - 0
     - +2.7 over every mode and corner
     - 0
     - 0 router, 0 deck
     - 33,639 with SRAMs (sign-off: 22,403 of cells and 11,236 of SRAMs)
     - ``route_10.rst``

RTL freeze
----------

The RTL is frozen at 922603e, the RTL of every run from place-3 on but
route-2. Its standard-cell area after scan replacement is 18,925.1 um2 and
the eight SRAMs take 11,235.8 um2, so 52% starting utilization with height
1.4 times width gives a core of 203.472 by 285.120 um and a die of 207.792 by
289.440 um (``build/flow/logs/floorplan.log`` of route-1). Later RTL changes
need a reason from a report, a review or a failing test. Route-2 ran one, for
design review L2: the output flops of the merges on their own enables
(9f31a8e, 18,994.3 um2 and a core of 203.904 by 285.120 um). Setup got worse
(``route_2.rst``), and b659ae5 takes the RTL back to 922603e. Route-3 ran
the frozen RTL through ``make signoff`` from a clean checkout. A second
attempt at L2, one output clock gate per slice of at most 21 flops, ran to
global route (grt-l2) and was worse still, so it was not committed
(``route_3.rst``). The third attempt at L2 changed the architecture: the
output stage of the specification, reviewed before its RTL (review rows O1
to O7), is in b86716f, for route-3's slack report. Its cells after scan
replacement take 19,251.4 um2, 326 um2 more, which is 52.55% of the frozen
outline. The outline stays as frozen (the floorplan keeps it for every
netlist), so the starting utilization is now over the own check's 52 +- 0.5%.
L3 stands as a reason for a later change.
Route-4's slack report gave the next change: its valid output missed setup
by 18.5 ps, because next valid also drives every advance copy and load
enable, so fbfe6c5 gives the port's valid select a copy of its own.
Three failing tests gave the fixes of 6045e22 to 0b1ec61 (design review F1
to F3). Synthesis then gives 19,248.6 um2 after scan replacement, 52.55% of
the frozen outline, which ``signoff/pending`` lists.
