# Tarsier-TSI

Tarsier-TSI is the timestamp and trailer insertion block of a trading
visibility broker. Eight 32-bit ingress ports stamp each frame at its first
word, check its FCS and store it whole in a 4 KB SRAM of their own. Two merges
send the frames of four ports each, earliest stamp first, on a 128-bit
valid/ready aggregation port, with a 16-byte trailer (time, source port, FCS
status) and a new FCS. A time counter with step, load and 1PPS capture, an
AHB-Lite register block and a glitch-free switch between the 25G and 10G
references complete it. The block is implemented flat on ASAP7 as the level
`tarsier_tsi`, at 1171.875 MHz in the `func25` mode, with `func10` and
`shift` as its other modes.

**The design is not signed off.** Run route-5 ran the flow of this
session's changes on a clean clone (synthesis to the clock tree from
df812cb, the repair after the tree and global route four times as its
faults showed, detailed routing and `make signoff` at 0265551;
`runs/route_5.rst`). Its sign-off gave SIGNOFF FAIL with 25 checks passed: slack open in all
three modes, clocks failing on port skew and clock-pin slew (both passed in
route-4), and electrical failing only because its pending row was left
standing after the slew misses were fixed. It fixed route-4's gate-level
bench failure, its two slew pins and its hold misses on the ingress ports,
but its own repair faults made setup and hold worse elsewhere: func10's hold
repair put about 300 ps of buffers into the time counter's adder (func25
setup -80.5 ps, review L9), and a guard that kept shift's repair off the
scan flops' D pins left -210.5 ps of hold in shift. Both are understood;
the shift guard is taken out again on main (814ba5c), and the func10 fix is
the next pass's. The clock tree came out worse than route-4's (skew 129 ps
against 87). Route-4 (`runs/route_4.rst`) remains the better database.

![Routed layout of tarsier_tsi, cells coloured by unit](runs/layout.png)

The picture shows the routed design of run route-4 (`make picture` on its
final database), cells only: SRAMs in dark grey, ingress ports blue, frame
buffers cyan, descriptor queues green, merges red, register file purple, time
counter orange, and cells without a unit name (clock and repair buffers
among them) light grey.

## Targets and results

Figures come from run route-5 (`runs/route_5.rst`): the sign-off run of
`make signoff SIGNOFF_FLAGS=--record` on the clone at 0265551, which renewed
`runs/signoff.csv`, and the own checks of the same command. Route-4's figure
follows in brackets where route-5 moved.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS, every mode | no negative slack | `func25` -80.5 ps on 21 endpoints of the time counter's loop (TNS -1,183 ps) [-18.5 ps at 6 outputs]; +69.9 ps at TT, +105.3 ps at FF; `func10` +98.0 ps, `shift` +98.0 ps | signoff slack |
| Hold, every corner | no negative slack | `func25` -7.9 ps SS, -15.9 ps TT, -20.9 ps FF (14 endpoints), `aggM_ready` into the advance flops [-40.1 ps SS, 108 endpoints at FF, ingress ports]; `func10` -45.3 ps SS, -29.9 ps FF (33), the rate status into the time counter; `shift` -210.5 ps SS (44), the bridge's request into its synchronizer [-28.6 ps] | signoff slack |
| Size | about 52,000 cells (ceiling 1.5 times 104,000) | 111,980 after synthesis, 141,818 at global route with 10,751 hold buffers after the tree in func25 | signoff size, `runs/route_5.rst` |
| Starting utilization | 52% | 52.48% of the frozen outline [52.55%] | `design_figures.tcl` |
| Core aspect | height 1.4 times width | 203.472 x 285.120 um, 1.4013 | `design_figures.tcl` |
| SLVT share | at most 28% of instances | 9.50% (13,477 of 141,818) | `design_figures.tcl` |
| Core skew, SS | at most 80 ps | 129.2 ps in `func25` and `func10` [87.2 ps] (FF: 88.5 ps) | `clock_tree_figures.tcl` |
| Core insertion delay, SS | 420 ps | 499.4 ps (`func25`), 497.6 ps (`func10`) [484.4 ps]; FF 303.5 ps | `clock_tree_figures.tcl` |
| Port registers against the mean | within 10 ps | up to +73.7 ps at SS (+62.3 ps at FF) at the output stage of merge 0 [+29.0 ps] | `clock_tree_figures.tcl` |
| Clock-pin slew at TT | 60 ps | 64.4 ps on 4 pins of a holding register group [57.9 ps]; port skew 72.3 ps at SS against sign-off's 42.7 ps band, 70 of 870 port registers [33.4 ps] | signoff clocks |
| Signal slew | 0.32 ns | no pin over the limit in any mode or corner [2 pins at 0.339 ns]; the check failed only on its stale pending row | signoff electrical |
| Scan chains | 16, within 10% in length | 16 of 1,864 and 1,865 flops, two lockup latches, shift simulation passes with 0 wrong bits | `scan_shift.sh`, `chain_balance.py` |
| Control outputs after reset | never unknown | known in both straps | `four_state.sh` |
| Shortest core clock phase in a switch | 427 ps, zero-delay netlist | 427 ps at the switch output and a register clock, both directions and across core resets in a switch, with SS SDF 443 and 411 ps at the switch output, 464 and 390 ps at a register clock, with FF SDF 435 and 419 ps, 442 and 412 ps (reported), none under 50 ps | `rate_switch.sh` |
| Signal routing | M1 to M7 | M2 to M7, no global overflow, detailed routing to 0 violations in 1 h 09 min; DRC and LVS pass | signoff routing, drc, lvs |
| Static IR drop | 3% per rail | 0.77% (4.8 mV); 102.0 mW | signoff ir, power |
| Latency of a 64-byte frame | at most 20 cycles | 16 | bench `single`, figure latency_cycles |
| Line rate, 64-byte frames on all ports | 100% | 100% | bench `workload`, figure line_rate_pct |
| Time error after a rate switch | at most 2000 ps | 479 ps | bench `rate_switch`, figure switch_time_error_ps |
| Coverage | 90% of lines and branches | 99.66% lines, 98.95% branches | signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% | signoff mutants |
| Equivalence | final netlist equal to synthesis and RTL | passes | signoff equiv, rtl |
| Gate-level bench | every run on both netlists | 24 of 24 [22 of 24] | signoff gatesim |

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`, with the output stage, the clock tree
  budget and the scan rules), the interface manual (`doc/interface.rst`),
  the integration notes (`doc/integration.rst`) and the review table
  (`doc/design_review.rst`: plan, specification, layout findings L1 to L9
  and the review of the output stage, O1 to O7).
- The output stage (review L2): `aggM_ready` reaches only the D pins of 17
  advance flops, and the port's valid select has a copy of next valid of its
  own (fbfe6c5). Route-4's -18.5 ps at the aggregation outputs is gone.
- The scan chains run by clock group (review L5), `hresetn` as a synchronous
  AHB input (review L4), and a tie cell for each tied pin.
- Signal slew: route-4's two pins are gone with a buffer on wires over
  60 um, and no pin is over the limit.
- Hold on the ingress ports (review L7): the repair's minimum-delay margins
  on input paths removed route-4's -40.1 ps and 108 FF endpoints there.
- The gate-level bench: the `egress` run reaches its scenario guard by
  construction, and all 24 runs pass on both netlists.
- The hold cuts on the rate select within one clock are gone; the path holds
  by about 300 ps without them (review L8).
- The reference model and the self-checking testbench (12 runs), coverage and
  mutants; the whole flow from synthesis to GDS in own stages; `make signoff`
  to a verdict in all three modes on one routed database, with the views
  read back by their own check.
- Detailed routing to no violations; DRC, LVS and the routing rules pass.

Open, each with its figure in `signoff/pending` and its cause in
`runs/route_5.rst`:

- Setup -80.5 ps at SS on the time counter's loop, and hold -45.3 ps in
  `func10` on the rate status into the counter: func10's hold repair fixed
  that path, which in `func10` lies within ref10 with its launch about
  280 ps ahead, in the adder that the loop shares (review L9). The fix is to
  meet that hold where the rate status leaves its register, or to keep
  func10's repair off the loop's nets with the path proved safe by the
  switch sequence.
- Hold in `shift` -210.5 ps on the bridge's request into its synchronizer:
  route-5 ran with a guard that kept shift's repair off the scan flops' D
  pins, taken out again on main (814ba5c) without a run.
- Hold -20.9 ps at FF on the ready paths into the advance flops: their setup
  and hold windows leave the repair no room, and the port registers came
  +73.7 ps from the mean.
- Clock tree (review L3): skew 129.2 ps and mean 499.4 ps at SS against 80
  and 420 ps, port registers +73.7 ps against 10 ps; route-5's tree is worse
  than route-4's (87.2 ps, 484.4 ps, +29.0 ps) on a netlist that differs by
  one flop a merge.
- Detailed routing peaks at 47.8 GB (review L6), and route-5 used up to
  5.2 GB of swap beside the machine's 47 GB; the peak follows the router's batches, not its threads.
- `make eco` is not on the way to `final`.
- The functional hold repair inserts about 11,000 buffers, and the netlist
  has 141,818 cells at global route against the requirement's estimate of
  52,000, as the specification's size table explains. Placement is not
  fenced.
- Mutants 18 and 101 survive as before: 18 (the switch's turn-back) cannot
  be reached from the pins, and 101 changes only bytes of a line that the
  aligner never sends.
- Release 1.0 (hand-off views from the closed database) waits for a pass
  that is at least as good as route-4 in every class.

## RTL freeze

The RTL was frozen at 922603e, and the outline with it: 18,925.1 um2 of
cells after scan replacement and 11,235.8 um2 of SRAMs at 52% starting
utilization and height 1.4 times width gave a core of 203.472 by 285.120 um
and a die of 207.792 by 289.440 um. The limits hold that outline as a goal,
and the floorplan keeps it for every later netlist. A later RTL change needs
a reason from a report, a review or a failing test. Two attempts at the
ready path into the output clock gates (review L2) made it worse: the output
flops on enables (route-2, reverted) and one gate per slice (grt-l2, not
committed). The third, for route-3's slack report, changed the architecture:
the output stage of the specification, reviewed before its RTL, is in
b86716f. It adds 326 um2, so the netlist starts at 52.55% of the frozen
outline. Route-4's slack report gave the next change, a copy of next valid
for the port's valid select (fbfe6c5), after which synthesis gives
19,209.3 um2 and 52.48%.

## Building

Tools: the `signoff` command installed on this machine is the project's
sign-off and is required; OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD, Yosys with `read_slang`, Icarus Verilog,
Verilator, KLayout with its Python module (`$PYTHON_EXE`), and Python 3.

| Command | Does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, the flow to stitched placement with the floorplan check and its failing case, and `signoff run --early` |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow stage by stage into `build/flow`, each stage from the previous stage's database |
| `make eco` | the repairs on the routed database's extracted wires, one session a mode, and a reroute of the touched nets into `13_eco.odb`; not on the way to `final`, since its detailed route passes over the whole design |
| `make` | every stage to GDS and the hand-off views in `build/views`: GDS, LEF abstract, Liberty per mode and corner, netlists with and without supply pins, SPEF per corner, the signed-off SDC and a boundary budget per mode, pin table, clock tree figures and chain lengths, read back by `scripts/views_check.sh` (`doc/integration.rst`) |
| `make signoff` | every stage to GDS, the whole `signoff` run beside the project's own checks, the views and their failing cases; fails if any of them fails |
| `make own-checks`, `make own-checks-bad` | the project's own checks alone, and the cases that each must refuse |
| `make picture` | `runs/layout.png` from the final database |

The flow uses 8 threads (`THREADS=N`), and detailed routing 14
(`ROUTE_THREADS`, pinned so that runs repeat). Route-5's detailed routing
took 1 h 09 min at 14 threads to 0 violations, with a router peak of
47.8 GB and up to 5.2 GB of swap in use, so the machine needs swap beside
its 47 GB (review L6). `make signoff` runs the sign-off command beside the
own checks and the views: on route-5's routed database that part took
59 minutes. Route-4's whole `make signoff` took 4 h 07 min on
a clean clone (detailed routing then at 10 threads, 1 h 33 min). `make ci`
took 25 minutes on a clean clone of 2ea5a65 beside route-5's sign-off, and
22 minutes on 7d1a269. `build/` is created by the first run and holds every result.
