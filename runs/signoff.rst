Sign-off of the first routed pass
=================================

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
@ROWS@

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
     - @SDF@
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
