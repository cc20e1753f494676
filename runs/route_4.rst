Fourth full pass: chains by clock group and the new output stage
================================================================

Run route-4 is ``make signoff`` on a fresh clone of 1865d74, with ``build/``
empty: every stage from synthesis to GDS, the whole sign-off run, then the
own checks and the hand-off views. Its RTL is b86716f, the frozen RTL with
the output stage of the specification. A second sign-off run on the same
routed database, from a clone of 100caf1 with ``--record``, judged it again
with the corrected sign-off configuration and the testbench of bfd7f6b
(section Second sign-off run). Figures come from those runs' logs and
reports unless a line says otherwise.

Changes since route-3
---------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason, from route-3
   * - RTL: the output stage of the specification (b86716f), reviewed before
       its RTL (review rows O1 to O7)
     - setup -72 ps at SS into the output clock gates' enables (review L2),
       after two earlier attempts had made it worse
   * - Scan chains by clock group (4eaa639)
     - 32,597 of 41,608 hold buffers drove SI pins (review L5, trial grt-5)
   * - ``hresetn`` as a synchronous AHB input (aee64b2)
     - the RTL uses it without a synchronizer (review L4)
   * - A tie cell for each tied pin (53f00d3)
     - one TIEHIx1 drove 67 reset synchronizer pins at 0.507 ns of slew
   * - The outline kept as frozen (145b903)
     - the die-area goal of the limits
   * - ``make signoff`` also builds the views (1865d74)
     - the hand-off set comes from the signed database

The flow, stage by stage
------------------------

Times are the save times of each stage's database, from the start of
``make signoff`` at 05:46:14 (8 threads, detailed routing 10).

.. list-table::
   :header-rows: 1

   * - Stage
     - Done
     - Figures
   * - synthesis to floorplan
     - 05:49
     - 19,251.4 um2 of cells after scan replacement (326 um2 more than the
       frozen RTL), 52.55% of the frozen core of 203.472 x 285.120 um
   * - scan replacement, global placement, stitching
     - 05:56
     - 29,824 scan flops in 16 chains of 1,864, 441 joins between clock
       groups, 2 lockup latches
   * - placement
     - 06:00
     - 67 TIEHIx1 and 2 TIELOx1, one a tied pin
   * - clock tree
     - 06:07
     - 230 register groups, median 484.5 ps before padding, 924 group delay
       buffers, mean 504.1 ps before the root delay (none added)
   * - repair after the tree, hold in func10 and shift
     - 06:20
     - 15,098 hold buffers in func25 (8,273 endpoints), 10 in func10, 327 in
       shift
   * - global route
     - 06:30
     - setup +2.4 ps, hold -6.1 ps (TNS -13), no overflow, 139,171 cells; the
       same figures as trial grt-6, whose tree stage saved a bit-identical
       database at 6 threads
   * - detailed route
     - 08:10
     - 0 violations after its iterations, 1 h 33 min; the router's peak
       47,776 MB, and 48.3 GB used on the machine with 0.9 GB of swap
   * - fill, extraction, GDS
     - 08:13
     -
   * - sign-off run
     - 08:55
     - below
   * - own checks and views (two at a time)
     - 09:53
     - ``make signoff`` ended at 09:53:35 after 4 h 07 min 20 s, with a
       resident peak of 48.9 GB; views_check passed 10 of 10 on route-4's
       views

The hold buffers of the final netlist, traced to their loads as for route-3
(``runs/closure.rst``):

.. list-table::
   :header-rows: 1
   :widths: 50 18 18

   * - Loads of a hold buffer chain
     - route-3
     - route-4
   * - SI pins only
     - 26,098
     - 1,822
   * - SI pins and logic
     - 6,499
     - 880
   * - D pins only
     - 2,329
     - 2,587
   * - SRAM input pins
     - 1,428
     - 1,918
   * - other logic
     - 5,254
     - 9,041
   * - total
     - 41,608
     - 16,248

The scan share fell by a factor of 12. The rest serves functional paths
between clock groups, whose skew the tree leaves (review L3), so the total
fell by a factor of 2.6, not ten.

Sign-off
--------

The first run (``make signoff``, 1865d74) ended SIGNOFF FAIL, 23 passed;
failed: crossings, clocks, sdc, record; open: slack, electrical. Three of the
failures were in the configuration, not in the layout:

- crossings: the entry for ``scan_out`` in the functional modes matched
  nothing, since every chain now ends on a core flop. The entry is gone
  (294f438).
- sdc: ``hresetn`` had no port entry giving its 2.0 ns (the limits' AHB
  entry lists the AHB signals without it). It has one in the project's
  configuration now (9493c9b).
- clocks: every item passed, and the pending row for clocks had to go.
- record: ``runs/signoff.csv`` held route-3's figures.

.. code-block:: text

   OPEN  slack        53 of 63 items passed, 849 s
         fail output_setup/func25/SS: -0.018492 ns (at least 0), gen_merge[1].u_merge.u_egress.next_valid$_SDFFE_PN0P_/QN to agg1_valid; 6 of 304 endpoints miss, by 0.03221 ns in all
         fail hold/func25/SS: -0.040059 ns (at least 0), ing7_valid to gen_port[7].u_ingress.port_valid$_DFF_P_/D; 6 of 61025 endpoints miss, by 0.09014 ns in all
         fail hold/func25/FF: -0.034263 ns (at least 0), ing7_valid to gen_port[7].u_ingress.port_valid$_DFF_P_/D; 108 of 61025 endpoints miss, by 0.4466 ns in all
         fail hold/shift/SS: -0.028591 ns (at least 0), scan_in[2] to u_registers.gen_port_counters[0].gen_counter[2].low[10]$_SDFF_PN0_/SI; 2 of 60711 endpoints miss, by 0.03688 ns in all
   OPEN  electrical   16 of 19 items passed, 831 s
         fail slew/func25/SS: 2 pins over; worst _111253_/A2 0.3388 ns (at most 0.32), _111225_/Y 0.3351 ns (at most 0.32)

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - route-3
     - route-4
   * - setup, func25 SS / TT / FF (ps)
     - -72.2 / +21.1 / +72.0
     - -18.5 / +33.6 / +63.8
   * - setup, func10 SS and shift SS (ps)
     - +166.0 and +342.5
     - +220.4 and +450.2
   * - hold, worst (ps)
     - -28.2 (func10 FF)
     - -40.6 (func10 SS)
   * - hold endpoints missing at FF, func25 / func10 / shift
     - 306 / 310 / 340
     - 108 / 116 / 44
   * - slew over 0.32 ns
     - 38 pins (tied pins of the reset synchronizers)
     - 2 pins (one signal net)
   * - clock-pin slew at TT (limit 60 ps)
     - 70.0 ps, 5 pins over
     - 57.9 ps, none over
   * - mean clock arrival, ref25 in func25 at SS (ps)
     - 514.5
     - 472.0
   * - placed cells, cell area with SRAMs
     - 161,840, 23,863 um2
     - 139,171, 22,329 um2
   * - wire, power, IR drop
     - 100.8 mW, 1.01%
     - 961 mm, 100.9 mW, 1.06%

Setup. The output clock gates are gone and every register-to-register path
meets setup at every corner. Six output endpoints miss by up to 18.5 ps.
The worst launches at ``next_valid``, whose clock arrives 28 ps after the
reference pin, and which also feeds the advance and load logic, so its net
carries four buffers before the valid select. A copy of ``next_valid`` for
the select alone would take them off the port path.

Hold. The worst miss is an input: ``ing7_valid`` into its port flop, which
hangs on a leaf (``clkbuf_leaf_894``, 31.5 fF) whose clock comes 95 ps after
the reference pin at SS. The repair after the tree saw a shorter leaf at
placement. The misses at FF are fewer than in route-3 in every mode, and
the worst at SS is larger. Both are the skew of review L3 again, and the
routed-database repair (``make eco``) stays off the way to ``final``.

Not run or not judged here: ``make eco`` on this database; hold at TT was
judged by sign-off (the items above) but not repaired.

Second sign-off run
-------------------

``signoff run --record`` on route-4's database, from a clone of 100caf1 (the
corrected configuration, the ``egress`` testbench run, the pending rows of
route-4), ended SIGNOFF FAIL with 25 checks passed; failed: gatesim; open:
slack and electrical. It renewed ``runs/signoff.csv``. Crossings, sdc and
clocks pass. Gatesim passed 22 of 24 items: the ``egress`` run fails on both
netlists on its own scenario guard, not on a frame.

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 882 s
         fail final/test=egress: fails from seed1, ones: BENCH FAIL egress: testbench: 48 and 48 stalls on eop words, 43 and 15 rises of ready with no word offered (at 18794615 ps, core cycle 22034)
   egress: 312 and 307 frames checked, 0 and 0 in order checks, 47 AHB transfers, 29515 core cycles

The guard asks for at least 20 rises of ``aggM_ready`` while the port offers
no word, on each merge. On the RTL the run meets it; on the netlists merge 1
had 15. The count depends on the traffic that the run happens to see, so the
scenario has to reach it by construction. The mutant check of this run left
18, 32 and 101; the ``resets`` run of 9e7b6c1 kills 32 (sign-off's bench,
coverage and mutants on that testbench: 29 of 30 and 19 of 20), not judged on
the netlists yet.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Route-4
     - Route-3
   * - scan shift, chain balance
     - pass, 16 chains of 1,864
     - pass, 1,845 and 1,846
   * - four-state
     - pass, both straps
     - pass
   * - rate switch, zero delay
     - pass, 427 ps
     - pass, 427 ps
   * - rate switch, SS and FF SDF (reported)
     - SS: 442 and 412 ps at the switch output, 461 and 393 ps at a register
       clock; FF: 434 and 420 ps, 441 and 413 ps
     - SS 412 and 389 ps, FF 420 and 414 ps
   * - clock tree figures (``make signoff`` ran the script of 1865d74,
       which missed ``aggM_ready``'s port registers; the figures are from
       the script of f577607 on the same database)
     - fail: mean 484.4 ps, skew 87.2 ps, port registers +29.0 ps at SS
     - fail: 490.8, 90.8, +23.6 ps
   * - design figures (``make signoff`` ran the script of 1865d74; the
       script of 100caf1 lists the utilization miss from signoff/pending)
     - utilization 52.55% (listed), SLVT 8.70%, aspect 1.4013
     - 51.99%, 7.28%, 1.4013
   * - every failing case
     - refused
     - refused
