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

**The design is not signed off.** Release 1.0 is commit 50902ea. Run
route-6 is its `make signoff SIGNOFF_FLAGS=--record` on a clean clone, every
stage from synthesis to GDS, the hand-off views, the sign-off and the own
checks in one command (`runs/route_6.rst`). Its sign-off gave SIGNOFF OPEN
with 26 checks passed and none failed: slack and clocks stay open under
their rows in `signoff/pending`. Slack misses by 1.5 ps of setup on one
output path and by up to 16.8 ps of hold at FF on the ready paths into
the advance flops (10 endpoints in `func25` and `func10`), and by up to
6.3 ps at FF on 19 register paths that miss in all three modes. Clocks miss only the
clock-pin slew limit, 74.2 ps at TT on 5 pins of one leaf against 60 ps.
Route-5's setup miss on the time counter (-80.5 ps), its large hold misses in
`func10` and `shift` and its port skew (72.3 ps) are closed. The clock tree
still misses the specification's skew, insertion and port-register figures.

![Routed layout of tarsier_tsi, cells coloured by unit](runs/layout.png)

The picture shows the routed design of run route-6 (`make picture` on its
final database), cells only: SRAMs in dark grey, ingress ports blue, frame
buffers cyan, descriptor queues green, merges red, register file purple, time
counter orange, and cells without a unit name (clock and repair buffers
among them) light grey.

## Targets and results

Figures come from run route-6 (`runs/route_6.rst`): the sign-off run of
`make signoff SIGNOFF_FLAGS=--record` on a clean clone of 50902ea, which
renewed `runs/signoff.csv`, and the own checks of the same command. Route-5's
figure follows in brackets where route-6 moved.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS, every mode | no negative slack | `func25` -1.5 ps on one output path, merge 0's advance flop to `agg0_data[123]` [-80.5 ps on 21 endpoints of the time counter]; +67.5 ps at TT, +106.5 ps at FF; `func10` +237.4 ps, `shift` +395.7 ps | signoff slack |
| Hold, every corner | no negative slack | `func25` -3.7 ps SS, -12.3 ps TT, -16.8 ps FF (29 endpoints: 10 ready paths into the advance flops, worst `agg0_ready`, and the 19 of `shift`) [-20.9 ps FF]; `func10` -4.2 ps SS, -17.2 ps FF, the same 29 [-45.3 ps SS, rate status]; `shift` +9.9 ps SS, -6.3 ps FF (19: a frame buffer's return register into a holding register, port 3's ingress slot into its frame buffer, one SI in the time counter) [-210.5 ps SS] | signoff slack |
| Size | about 52,000 cells (ceiling 1.5 times 104,000) | 111,975 after synthesis, 139,659 at global route with 192 hold buffers after the tree in func25 [141,818, 10,751] | signoff size, `runs/route_6.rst` |
| Starting utilization | 52% | 52.48% of the frozen outline | `design_figures.tcl` |
| Core aspect | height 1.4 times width | 203.472 x 285.120 um, 1.4013 | `design_figures.tcl` |
| SLVT share | at most 28% of instances | 9.07% (12,664 of 139,659) [9.50%] | `design_figures.tcl` |
| Core skew, SS | at most 80 ps | 111.4 ps in `func25` and `func10` [129.2 ps] (FF: 70.4 ps) | `clock_tree_figures.tcl` |
| Core insertion delay, SS | 420 ps | 494.1 ps (`func25`), 493.1 ps (`func10`) [499.4 ps]; FF 300.3 ps | `clock_tree_figures.tcl` |
| Port registers against the mean | within 10 ps | up to +35.3 ps at SS (+36.8 ps at FF) at merge 0's output stage [+73.7 ps] | `clock_tree_figures.tcl` |
| Clock-pin slew at TT | 60 ps | 74.2 ps on 5 pins of a frame buffer's return registers [64.4 ps on 4]; port skew 36.0 ps against sign-off's 42.7 ps band [72.3 ps] | signoff clocks |
| Signal slew | 0.32 ns | no pin over the limit in any mode or corner | signoff electrical |
| Scan chains | 16, within 10% in length | 16 of 1,864 and 1,865 flops, two lockup latches, shift simulation passes with 0 wrong bits | `scan_shift.sh`, `chain_balance.py` |
| Control outputs after reset | never unknown | known in both straps | `four_state.sh` |
| Shortest core clock phase in a switch | 427 ps, zero-delay netlist | 427 ps at the switch output and a register clock, both directions and across core resets in a switch, with SS SDF 442 and 412 ps at the switch output, 462 and 392 ps at a register clock (reported), none under 50 ps | `rate_switch.sh` |
| Signal routing | M1 to M7 | M2 to M7, no global overflow, detailed routing to 0 violations in 1 h 07 min; DRC and LVS pass | signoff routing, drc, lvs |
| Static IR drop | 3% per rail | 0.77% (4.9 mV); 101.7 mW | signoff ir, power |
| Latency of a 64-byte frame | at most 20 cycles | 16 | bench `single`, figure latency_cycles |
| Line rate, 64-byte frames on all ports | 100% | 100% | bench `workload`, figure line_rate_pct |
| Time error after a rate switch | at most 2000 ps | 479 ps | bench `rate_switch`, figure switch_time_error_ps |
| Coverage | 90% of lines and branches | 99.66% lines, 98.95% branches | signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% | signoff mutants |
| Equivalence | final netlist equal to synthesis and RTL | passes | signoff equiv, rtl |
| Gate-level bench | every run on both netlists | 24 of 24 | signoff gatesim |

## Release 1.0

Release 1.0 is commit 50902ea (tag `v1.0`). On a clean clone of it,
`make signoff` built every stage to GDS, the hand-off views in `build/views`
(read back 10 of 10 by `scripts/views_check.sh`), the sign-off and the own
checks in 2 h 44 min; the figures above and `doc/integration.rst` are that
run's. Its verdict is SIGNOFF OPEN, so the views are those of a block that
is not signed off, with the misses listed in `signoff/pending` and in the
integration notes. `make signoff` exited with an error, as it must while the
verdict is not a pass and the clock tree figures miss their limits; every
other own check and every failing case passed. The commits after the tag
change records and `scripts/views_compare.py`, the generator of a table in
the integration notes, which no build target runs.

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`, with the output stage, the clock tree
  budget and the scan rules), the interface manual (`doc/interface.rst`),
  the integration notes (`doc/integration.rst`) and the review table
  (`doc/design_review.rst`: plan, specification, layout findings L1 to L10
  and the review of the output stage, O1 to O7).
- The time counter's setup and the rate status's hold in `func10` (review
  L9): func10's repair delays the rate status ahead of the counter's logic,
  after joining the switch's 25G request gate to the status register.
- Port skew (review L10): free leaves hang from their nearest tap, and the
  free tree is padded by its port registers' mean; 36.0 ps against 42.7 ps.
- Hold in `shift` at SS and TT; the guard of route-5 is gone.
- The output stage (review L2), the valid copy, the scan chains by clock
  group (review L5), `hresetn` as a synchronous AHB input (review L4), a tie
  cell for each tied pin, signal slew, the ingress ports' hold (review L7),
  the gate-level bench (24 of 24) and the removed hold cuts on the rate
  select (review L8).
- The reference model and the self-checking testbench (12 runs), coverage and
  mutants; the whole flow from synthesis to GDS in own stages; `make signoff`
  to a verdict in all three modes on one routed database, with the views
  read back by their own check.
- Detailed routing to no violations; DRC, LVS and the routing rules pass.

Open, each with its figure in `signoff/pending` and its cause in
`runs/route_6.rst`:

- Hold at FF on the ready paths into the advance flops, -16.8 ps in
  `func25` and -17.2 ps in `func10` (9 from `agg0_ready`, 1 from
  `agg1_ready`), and setup -1.5 ps on one output path from an advance flop:
  the advance flops take no hold margin after the tree, since their setup
  slack is under the margin's 100 ps, and lost about 18 ps of hold from
  global route to the extracted wires.
- Hold at FF in every mode on 19 register paths, up to -6.3 ps: 3 from a
  frame buffer's return register into a holding register, 15 from port 3's
  ingress slot into its frame buffer, and one SI in the time counter.
- Clock-pin slew 74.2 ps at TT on 5 pins of one leaf (a frame buffer's
  return registers) against 60 ps.
- Clock tree (review L3): skew 111.4 ps and mean 494.1 ps at SS against 80
  and 420 ps, port registers +35.3 ps against 10 ps.
- `make eco` is not on the way to `final` and did not run on route-6; the
  remaining misses are the size that it is for, and a second sign-off did
  not fit this pass.
- Detailed routing peaks at 47.8 GB (review L6), and route-6 used up to
  4.1 GB of swap beside the machine's 47 GB; the peak follows the router's
  batches, not its threads, and stayed with about 2,000 fewer cells.
- The netlist has 139,659 cells at global route against the requirement's
  estimate of 52,000, as the specification's size table explains. Placement
  is not fenced.
- Mutants 18 and 101 survive as before: 18 (the switch's turn-back) cannot
  be reached from the pins, and 101 changes only bytes of a line that the
  aligner never sends.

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
(`ROUTE_THREADS`, pinned so that runs repeat). Route-6's whole `make signoff`
took 2 h 44 min on a clean clone: 39 min to global route, 1 h 07 min of
detailed routing at 14 threads to 0 violations with a router peak of
47.8 GB and up to 4.1 GB of swap in use, so the machine needs swap beside
its 47 GB (review L6), and 50 min from GDS for the sign-off beside the own checks and
the views. `make ci` took 19.5 minutes on a clean clone of 50902ea. `build/` is created by the first run and holds every result.
