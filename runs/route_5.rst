Fifth full pass: the valid copy, repair margins from route-4's misses
======================================================================

Run route-5 is ``make`` on a fresh clone of main with ``build/`` empty,
from synthesis through the clock tree, then the repair after the tree and
global route four times as its faults showed (section Repair after the
tree), then detailed routing and ``make signoff SIGNOFF_FLAGS=--record`` on
the same clone at 0265551. It was meant as the release run and is not one:
it is worse than route-4 in setup, in hold in func10 and shift, and in the
clock tree. Figures come from that run's logs and reports unless a line says
otherwise.

Changes since route-4
---------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason, from route-4
   * - RTL: the port's valid select reads a copy of next valid (fbfe6c5)
     - ``agg1_valid`` -18.5 ps at SS, next valid four buffers deep
   * - Hold margins of 40 ps on input paths and 20 ps on SI pins fed across
       clock gates, as minimum delays in the repair sessions (b574cfb)
     - hold after routing to -40.6 ps at SS on input paths and -13 ps on SI
       joins
   * - A 20 ps setup margin at global route and a buffer on wires over
       60 um (4655bed)
     - aggregation outputs +2.4 ps at global route and -18.5 ps after
       routing; an 81 um net at 0.339 ns of slew
   * - The hold cuts on the rate select into the first synchronizer stages
       removed (df812cb)
     - an exception within one clock with no proof; the path holds by
       300 ps without it
   * - The egress run meets its scenario guard by construction (7d1a269)
     - gatesim failed on the guard in both netlist simulations
   * - Detailed routing at 14 threads, and the sign-off beside the own checks
       (020290d)
     - the router's peak does not follow its threads (trials mem-arena and
       mem-jemalloc)

Repair after the tree
---------------------

The repair after the tree and global route ran four times from route-5's
clock tree database, and the first three passes were stopped at the figure
that showed a fault:

1. Clock uncertainty of 50 ps on the capture clock pins of the 413 registers
   that capture input ports, and 30 ps on the 311 registers whose SI comes
   from behind another clock gate (4655bed). The advance flops behind
   ``aggM_ready``, with about 10 ps of setup, could not take the margin, and
   the repair left them at -80 ps against it (-40 ps against the
   constraints' 10 ps), where route-4's repair had fixed them.
2. The same, only on pins with 100 ps of setup slack at SS (b7bd528, and
   de360ca after a crash: OpenSTA's paths go stale once a slack is asked
   for). func10's hold repair would have timed the advance flops' hold
   against 1,600 ps of setup room and spent func25's setup on it, so it was
   stopped, and the func10 and shift repairs now leave the ready nets alone
   and put no margin on input paths (123dc04). Global route then read
   -94.4 ps of setup on the time counter's loop into
   ``u_time_counter.nanoseconds``.
3. Taking the loop for the margins' work, the margins became minimum delays
   on the paths themselves (b574cfb), and then went only to ends whose
   worst setup path starts at a port (3073f71). Both passes read the same
   -94.3 ps at global route, and a pass of the tree repair without any extra
   margin, from the same tree, read the same -309.9 ps on the loop after
   func10's session.
4. The loop had +45.5 ps after func25's repair and -309.9 ps after the
   sessions of the other modes. Taking shift's hold repair of the D pins for
   the cause, shift's repair now leaves the scan flops' D pins alone
   (0265551), and this pass went on to detailed routing. Global route read
   -94.1 ps again, and the databases of the stages showed the buffers in
   ``10_cts_repair_func10`` and not in ``10_cts_repair_func25``: func10's
   hold repair had fixed the rate status (``u_clock_switch.u_sync10.q`` on
   ref10, about 280 ps ahead of the core registers at FF, -107.6 ps before
   the repair) into the time counter, which in func10 is a path within one
   clock, with about 300 ps of buffers in the adder logic that the loop
   shares (review L9). Detailed routing was not stopped for it, since a
   fifth pass would not have finished in the session.

The margins that route-5 carries are minimum delays, which OpenSTA checks
like hold, shifted by the delay: ``set_min_delay 40`` from the input ports to
the 343 ends whose worst setup path starts at a port and that have 100 ps of
setup slack, and ``set_min_delay 20`` to the 311 SI pins across clock gates.

The flow, stage by stage
------------------------

Synthesis to the clock tree ran as ``make global_route`` on the clone at
df812cb (8 threads). The repair after the tree ran from the clock tree
database: func25's session at 3073f71 (8 threads), func10's at 3073f71 (8
threads), shift's and global route at 0265551 (14 threads), each by its
stage script with the Makefile's environment. The stage databases were then
given new dates in stage order, since the flow files that changed after
df812cb were not inputs of the earlier stages except for procedures that
only the repair sessions call, and ``make final`` and ``make signoff`` went
on from global route on the same clone at 0265551.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis to floorplan
     - 19,209.3 um2 of cells after scan replacement, 52.48% of the frozen
       core of 203.472 x 285.120 um (route-4: 19,251.4 um2, 52.55%)
   * - scan replacement, global placement, stitching
     - 16 chains of 1,864 or 1,865 flops, 432 joins between clock groups, 2
       lockup latches
   * - clock tree
     - 230 register groups, median 488.0 ps, 957 group delay buffers
   * - repair after the tree, func25
     - 10,751 hold buffers, hold -31.0 ps against the margins at the end
       (TNS -4,810 ps); the advance flops at -29 ps against the
       constraints' 10 ps
   * - hold in func10 and shift
     - func10's repair reported 3 buffers and grew the area by 0.1%, and put
       about 300 ps into the time counter's adder (review L9); shift's, 60
       buffers (route-4: 327)
   * - global route
     - setup -94.1 ps (TNS -1,521 ps) at ``u_time_counter.nanoseconds``,
       hold -16.3 ps at the advance flops, no overflow, 141,818 cells
   * - detailed route
     - 0 violations after five passes and no antenna repair, 1 h 09 min at
       14 threads (route-4: 1 h 33 min at 10); the router's peak 47,815 MB,
       48.9 GB resident, and up to 5.2 GB of swap in use

At global route the ten worst setup endpoints were all in the time counter
and the worst hold endpoints were the advance flops. The repair's
``-max_wire_length 60`` drew the tool's warning that a wire limit under
151 um adds wire delay.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the clone at 0265551 started at
15:02 on the routed database, with the own checks and the views beside it.

It ended at 15:50 with SIGNOFF FAIL, 25 checks passed; failed: clocks,
electrical; open: slack. The electrical check found no pin over a limit and
failed only on route-4's pending row, which the run still carried. The
clocks check failed on port skew (72.3 ps at SS against 42.7 ps, 70 of 870
port registers over, at merge 0's output stage) and on clock-pin slew
(64.4 ps at TT on 4 pins against 60 ps), both of which route-4 had passed.
``runs/signoff.csv`` is this run's record. Power 102.0 mW, IR drop 0.77%.

.. code-block:: text

   OPEN  slack        53 of 63 items passed, 1149 s
   fail setup/func25/SS: -0.080489 ns (at least 0), u_time_counter.addend25[32]$_DFF_P_/QN to u_time_counter.nanoseconds[11]$_SDFF_PN0_/D; 21 of 61054 endpoints miss, by 1.183 ns in all
   fail hold/func25/FF: -0.020873 ns (at least 0), agg0_ready to gen_merge[0].u_merge.u_egress.advance[1]$_SDFF_PN1_/D; 14 of 61029 endpoints miss, by 0.1387 ns in all
   fail hold/func10/SS: -0.045294 ns (at least 0), u_clock_switch.u_sync10.q$_DFF_P_/QN to u_time_counter.nanoseconds[10]$_SDFF_PN0_/D; 13 of 61030 endpoints miss, by 0.2042 ns in all
   fail hold/shift/SS: -0.2105 ns (at least 0), u_register_bridge.request$_SDFFE_PN0P_/QN to u_register_bridge.u_request_sync.first_stage$_DFF_P_/D; 44 of 60715 endpoints miss, by 4.857 ns in all
   FAIL  electrical   19 of 20 items passed, 1135 s
   fail pending/*: nothing fails under the pending row tarsier_tsi:electrical: remove the row

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - route-4
     - route-5
   * - setup, ``func25`` SS
     - -18.5 ps, 6 outputs
     - -80.5 ps, 21 endpoints of the time counter (L9)
   * - hold, ``func25``
     - -40.1 ps SS, -34.3 ps FF, 108 endpoints at FF (ingress ports, ready,
       SI joins, functional)
     - -7.9 ps SS, -20.9 ps FF, 14 endpoints at FF (the advance flops)
   * - hold, ``func10``
     - -40.6 ps SS, 116 endpoints at FF
     - -45.3 ps SS, 33 endpoints at FF (the rate status into the time
       counter, L9)
   * - hold, ``shift``
     - -28.6 ps SS, 44 endpoints at FF
     - -210.5 ps SS, 47 endpoints at FF (the bridge's request; shift's
       repair kept off the D pins)
   * - signal slew
     - 2 pins at 0.339 ns
     - none over
   * - gate-level bench
     - 22 of 24
     - 24 of 24
   * - core skew, mean latency, port registers at SS
     - 87.2 ps, 484.4 ps, +29.0 ps
     - 129.2 ps, 499.4 ps, +73.7 ps

The ingress ports no longer miss hold: the minimum-delay margin on the input
paths held through routing. The SI joins no longer appear among the misses.
The two new classes come from the repair sessions of the other modes, and
the shift class from a guard that this pass added and that is taken out on
main (814ba5c) without a run of its own. The clock tree is worse on a
netlist that differs from route-4's by one flop a merge: the builder's tree
and its group padding (review L3) moved with the placement, and the late
port registers narrowed the ready window of the advance flops.

Own checks
----------

From the same ``make signoff``: the scan shift simulation passed (16
chains of 1,864 and 1,865 flops, 0 wrong bits) and so did chain balance;
four-state passed in both straps; the rate switch gave 427 ps with zero
delay, and with SS SDF 443 and 411 ps at the switch output and 464 and
390 ps at a register clock (route-4: 442/412, 461/393), and with FF SDF
435 and 419 ps, 442 and 412 ps (route-4: 434/420, 441/413), none under
50 ps;
the design figures met every limit (52.48% starting utilization, SLVT
9.50%); the clock tree figures failed 6 of their limits (skew 129.2 ps,
mean 499.4 and 497.6 ps, port registers +73.7 ps at SS); views_check passed
10 of 10, and every failing case of the own checks and the views was
refused. ``make signoff`` ended after 59 min 09 s (sign-off, own checks and
views together, a resident peak of 15.9 GB) with its only failures the
sign-off verdict and the clock tree figures.

Not checked
-----------

- The flow on main after 0265551 differs from route-5's by the shift guard
  taken out (814ba5c); no run covers that commit.
- func10's repair of the rate status is not fixed; its two candidate fixes
  are in review L9.
- Stages up to the clock tree ran at df812cb; the later flow commits
  changed only procedures that the repair sessions call, and the stage
  databases were given new dates so that ``make`` went on from global route.
  The repair after the tree and global route ran by their stage scripts at 8
  and 14 threads, not through ``make``.
