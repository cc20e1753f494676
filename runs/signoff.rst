Sign-off of the first routed pass
=================================

This is the record of route-1. The sign-off of route-2, one whole run from a
clean checkout, is in ``route_2.rst``, and that of route-3, the frozen RTL
from a clean checkout, in ``route_3.rst``.

The sign-off command ran on the database of route-1 (``runs/route.rst``) in
groups side by side, each with ``signoff run signoff/tarsier_tsi.toml
--only GROUP``, because one whole run did not fit in the session. Every
check ran once. The bench group ran on the testbench before the last three
mutant checks were added, and that testbench passed lock, design, bench and
mutants again afterwards.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and notes
   * - lock
     - pass
     - the limits equal the locked copy
   * - design, bench
     - pass
     - 11 runs; latency 16 cycles, line rate 100%, switch time error 479 ps
   * - coverage
     - pass
     - 99.65% of lines, 98.9% of branches
   * - mutants
     - pass
     - 96.7% of all and 80% of control mutants before the new checks, 96.7% and 95% after them, with survivors 18 and 100
   * - gatesim
     - pass
     - 22 of 22 runs on the synthesized and final netlists
   * - size
     - pass
     - 109,675 cells after synthesis, under 1.5 times the plan
   * - equiv, rtl
     - pass
     - final netlist equal to synthesis (6 of 6) and to the RTL (7 of 7); 64 of 91,197 points of the aligner CRC rest on 20,000 random cycles
   * - structure
     - pass
     - ``htrans[0]`` listed as unread, four lockup latches listed
   * - crossings
     - pass
     - 17 of 17 schemes, with chains no longer ending on a first stage
   * - placement, macros, grid
     - pass
     - 
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - parasitics, corners
     - pass
     - one set of RC rules serves both corners
   * - power, ir
     - pass
     - 100 mW on the workload (SRAMs 58 mW, an estimate from their Liberty and 4 mW each), static drop 0.93% (5.9 mV) with ideal supplies on the M7 pins
   * - slack
     - fail
     - setup -83 ps in ``func25`` at SS on 7 endpoints (``aggM_ready`` into the output clock gate); hold -55 ps at SS, -40 ps at TT and -41 ps at FF in ``func25`` (3,551 endpoints at FF), -186 ps in ``func10`` (10G enable into the time counter), -186 ps in ``shift`` (bridge request into its synchronizer)
   * - electrical
     - fail
     - slew up to 0.78 ns against 0.32 ns on ``scan_clk`` into the hclk test mux, 129 pins at SS
   * - drc
     - fail
     - 67 markers on M4, V4 and V5 in 122 of 609 windows; 56,238 markers in rules that stock blocks also break are not judged
   * - lvs
     - fail
     - 150 shorts, from the unfinished routing; no device extraction for ASAP7
   * - clocks
     - fail
     - port registers within the sign-off's band; clock slew up to 162 ps at TT against 60 ps on the 13 clock pins of the switch (the reference wire from the pin buffer)
   * - sdc
     - pass
     - 32 of 32
   * - constrained, exceptions
     - pass
     - 42 exceptions on 14,242 endpoints, each with its reason
   * - routing
     - fail
     - 3 of 26 rule items pass: 1,509 end-of-line keep-out markers on M2, 299 end-of-line spacing on M2, cut spacing on V3 and V4, two cut shorts on V2, all from the unfinished routing
   * - goals
     - error
     - the group that ran goals had no bench figures; the bench group measured latency 16, line rate 100% and switch time error 479 ps, within every goal, but goals was not run beside it
   * - frozen, rebuilt, levels, faults
     - not applicable
     - nothing is frozen, no committed view is listed, no hardened block, no project fault
   * - record
     - written
     - ``runs/signoff.csv`` from a run of lock, size, slack, power and ir with ``--record``: setup -0.083 ns, hold -0.186 ns, power 99.96 mW, 109,667 synthesized cells


The own checks ran on the same database (``make own-checks``), and each was
seen to refuse its bad input (``make own-checks-bad``):

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - scan shift (``scan_shift.sh``)
     - pass
     - 16 chains of 1,845 or 1,846 flops, 2,102 shift cycles, no wrong bit; refuses a chain tied off mid-way
   * - chain balance (``chain_balance.py``)
     - pass
     - spread of 1 flop (0.05%); refuses a list 11.2% apart
   * - four-state reset (``four_state.sh``)
     - pass
     - no control output unknown after reset at either strap; 13 of 312 data bits unknown, all on ``scan_out``; refuses an undriven ``agg0_valid``
   * - rate switch (``rate_switch.sh``)
     - pass
     - shortest phase 427 ps at the switch output and at a register clock, both directions and across core resets; refuses a bypassed hold-off and a 400 ps reference
   * - rate switch with SDF
     - reported
     - SS: shortest high 447 ps and low 407 ps at the switch output, 471 ps and 383 ps at a register clock, no phase under 50 ps. FF: 440 ps and 414 ps at the switch output, 448 ps and 406 ps at the register clock. An earlier SS run on the tree database showed a 61 ps low phase after a core reset in the middle of a switch (design review L1).
   * - design figures (``design_figures.tcl``)
     - pass
     - SLVT 7.77%, starting utilization 51.99%, aspect 1.4013
   * - clock tree figures (``clock_tree_figures.tcl``)
     - fail
     - SS: mean 498.4 ps (``func25``) and 499.8 ps (``func10``), skew 94.2 ps, port registers up to 26.5 ps from the mean; FF: mean 311.7 ps, skew 58.6 ps

Causes and next steps
---------------------

The routing misses (DRC, LVS) come from stopping the detailed router after
its second pass with 4,799 violations. The setup miss is the ready path of
design review L2. The hold misses have three causes: the ingress inputs,
whose port registers sit in the free tree after the mean; the shift paths
between clock groups, which a stitch by clock group would shorten; and
constraints that still time paths which only change while the core clock is
stopped (the 10G enable into the core in ``func10``) or which shift never
captures (the functional D inputs and the crossings between the core and
``hclk`` trees in ``shift``). These need exceptions with their proofs in the
next pass. The slew miss is ``scan_clk``, which needs a buffer at its pin
like the two references.
