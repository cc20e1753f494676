Sixth full pass: the rate status's hold at its source, free leaves on their nearest taps
========================================================================================

Run route-6 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
main at 50902ea with ``build/`` empty, every stage from synthesis to GDS, the
views, the sign-off and the own checks in one command. It is the release run
of 1.0. Figures come from that run's logs and reports unless a line says
otherwise.

Changes since route-5
---------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason, from route-5
   * - func10's hold repair keeps the time counter's logic behind the rate
       status's buffer tree from its repair, after joining the 25G request
       gate to the status register (a98f99a)
     - -80.5 ps of func25 setup on the counter's loop from about 300 ps of
       func10 hold buffers in its adder (review L9)
   * - the join of the switch's request gates walks past wire buffers
       (a98f99a)
     - route-5's global route joined nothing (review L1)
   * - shift's hold repair times the scan flops' D pins again (814ba5c)
     - -210.5 ps of hold in shift from the guard of 0265551
   * - free leaves on the nearest tap of their level, the free tree padded by
       its port registers' mean (50902ea)
     - port skew 72.3 ps against 42.7 ps and the advance flops' hold window
       (review L10)

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis to placement
     - 111,975 cells after synthesis, 52.48% starting utilization of the
       frozen outline, 16 chains of 1,864 or 1,865 flops, 2 lockup latches;
       the same databases as route-5's up to placement
   * - clock tree
     - 70 of 1,027 free leaves moved to a nearer tap (2,554 um of tap wire
       saved, 3 wire repeaters removed); the free tree's 872 port registers
       12.6 ps after its own mean before padding; 230 groups, median
       488.0 ps, 956 group delay buffers, mean core latency 510.4 ps at
       placement parasitics
   * - repair after the tree, func25
     - 192 hold buffers (route-5: 10,751); setup +0.03 ps, hold -24.9 ps
       against the margins on SI pins at its end
   * - hold in func10 and shift
     - func10: the 25G request gate joined to the rate status register past
       10 buffers, 2,145 nets of the counter's logic kept from the repair,
       473 buffers; shift: 489 buffers
   * - global route
     - setup -6.0 ps (TNS -7.6 ps) on 3 advance flops, hold -0.8 ps on one SI
       pin, no overflow, 139,659 cells (route-5: 141,818); the join found
       the request gates again
   * - detailed route
     - 0 violations, 1 h 07 min at 14 threads; the router's peak 47,817 MB,
       48.9 GB resident, up to 4.1 GB of swap in use

The databases up to placement are route-5's, since the RTL and the stages
before the tree did not change. The tree and every stage after it differ.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` started at 17:43 on the empty build
folder. Detailed routing ended at 19:34, and the sign-off ended with:

.. code-block:: text

   SIGNOFF OPEN tarsier_tsi (not signed off): 26 passed; open: slack, clocks
   fail output_setup/func25/SS: -0.001513 ns (at least 0), gen_merge[0].u_merge.u_egress.advance[15]$_SDFF_PN1_/QN to agg0_data[123]; 1 of 304 endpoints miss
   fail hold/func25/FF: -0.016769 ns (at least 0), agg0_ready to gen_merge[0].u_merge.u_egress.advance[5]$_SDFF_PN1_/D; 29 of 61029 endpoints miss, by 0.1128 ns in all
   fail hold/func10/FF: -0.017223 ns (at least 0), agg0_ready to gen_merge[0].u_merge.u_egress.advance[5]$_SDFF_PN1_/D; 29 of 61030 endpoints miss, by 0.1173 ns in all
   fail hold/shift/FF: -0.006259 ns (at least 0), gen_port[5].u_buffer.u_return.q[6]$_DFF_P_/QN to gen_merge[1].u_merge.gen_port[1].u_holding.gen_entry[0].stored[6]$_DFF_P_/D; 19 of 60715 endpoints miss
   fail slew/func25/TT: 74.205 ps (at most 60), gen_port[1].u_buffer.u_return.q[110]$_DFF_P_/CLK; 5 of 29896 pins over

No check failed: slack and clocks are open under their pending rows, and
electrical, which route-5 failed on its stale row, passes.
``runs/signoff.csv`` is this run's record. Power 101.7 mW, IR drop 0.77%.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - route-4
     - route-5
     - route-6
   * - setup, ``func25`` SS
     - -18.5 ps, 6 outputs
     - -80.5 ps, 21 endpoints of the time counter
     - -1.5 ps, 1 output
   * - hold, ``func25``
     - -40.1 ps SS, -34.3 ps FF, 108 at FF
     - -7.9 ps SS, -20.9 ps FF, 14 at FF
     - -3.7 ps SS, -16.8 ps FF, 29 at FF (10 advance flops, 19 register
       paths)
   * - hold, ``func10``
     - -40.6 ps SS, 116 at FF
     - -45.3 ps SS, 33 at FF
     - -4.2 ps SS, -17.2 ps FF, 29 at FF (the same)
   * - hold, ``shift``
     - -28.6 ps SS, 44 at FF
     - -210.5 ps SS, 47 at FF
     - +9.9 ps SS, -6.3 ps FF, 19 at FF
   * - port skew, SS
     - 33.4 ps
     - 72.3 ps
     - 36.0 ps
   * - clock-pin slew, TT
     - 57.9 ps
     - 64.4 ps, 4 pins
     - 74.2 ps, 5 pins
   * - core skew, mean latency, port registers at SS (own figures)
     - 87.2 ps, 484.4 ps, +29.0 ps
     - 129.2 ps, 499.4 ps, +73.7 ps
     - 111.4 ps, 494.1 ps, +35.3 ps
   * - cells at global route, hold buffers after the tree in func25
     - 139,171, 15,098
     - 141,818, 10,751
     - 139,659, 192

The time counter's setup and func10's hold on the rate status are closed
(review L9), and shift's large miss went with the guard. The port registers
are within sign-off's band. Two hold classes are left. At FF in every mode
19 register paths miss by up to 6.3 ps: 3 from a frame buffer's return
register into a holding register, 15 from port 3's ingress slot into its
frame buffer and one SI in the time counter. Global route read no hold
miss in ``func25`` but one SI pin at -0.8 ps, so these moved with the
extracted wires, past the 10 ps that the repair keeps. In ``func25`` and
``func10`` the ready paths into 10 advance flops miss by up to 16.8 ps
(9 from ``agg0_ready``): they took no hold margin after the tree, because
their setup slack is under the 100 ps that the margin asks, and their hold at
FF moved by about -18 ps from global route to the extracted wires (+2.0 ps at
global route on the worst of them). The five slew pins are one leaf of the
gated tree of a frame buffer's return registers: a BUFx12f whose 5
registers spread over 43 by 38 um (``gen_port[1].u_buffer.u_return``). The
builder clusters gated registers by its own diameter, which the nearest-tap
move does not touch, and route-4's and route-5's trees had other leaves over
or near the limit.

Own checks
----------

From the same ``make signoff``: the scan shift simulation passed (16
chains of 1,864 and 1,865 flops, 0 wrong bits, chains 7 and 15 invert) and so
did chain balance; four-state passed in both straps; the rate switch gave
427 ps with zero delay, with SS SDF 442 and 412 ps at the switch output and
462 and 392 ps at a register clock; the design figures met every limit
(52.48% starting utilization, SLVT 9.07% of 139,659 cells); the clock tree
figures failed 6 of their limits (skew 111.4 ps, mean 494.1 and 493.1 ps,
port registers +35.3 ps at SS); views_check passed 10 of 10, and every
failing case of the own checks and the views was refused.

Not checked
-----------

- ``make eco`` did not run: the remaining misses (the advance flops' hold,
  the slew leaf, one output path) are ECO-sized, and a second sign-off did
  not fit this pass.
- The flow's port budgets take their reference register when the
  constraints are read, before the session's parasitics are estimated. On
  route-5's global-route database that register sat 13 ps after the mean at
  SS once parasitics were estimated, which makes the flow's setup on input
  paths pessimistic by about that much. Not changed.
