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

**The design is not signed off.** Run route-4 ran `make signoff` from a clean
checkout of 1865d74, from synthesis to GDS, the whole sign-off command, the
own checks and the hand-off views in one command, on the RTL with the new
output stage (b86716f). A second sign-off run on the same routed database
from 100caf1, with `--record`, the corrected sign-off configuration and the
`egress` testbench run, gave SIGNOFF FAIL with 25 checks passed; failed:
gatesim (the `egress` run's own scenario guard in the netlist simulations);
open: slack and electrical (`runs/route_4.rst`). Setup misses by 18.5 ps at
six aggregation outputs, hold by up to 40.6 ps on input and scan paths into
late clock leaves, and two pins of one net are over the slew limit. Every
register-to-register path meets setup, and DRC, LVS, routing, clocks,
crossings, equivalence and the rest pass. The misses are listed below and in
`signoff/pending`.

![Routed layout of tarsier_tsi, cells coloured by unit](runs/layout.png)

The picture shows the routed design of run route-4 (`make picture` on its
final database), cells only: SRAMs in dark grey, ingress ports blue, frame
buffers cyan, descriptor queues green, merges red, register file purple, time
counter orange, and cells without a unit name (clock and repair buffers
among them) light grey.

## Targets and results

Figures come from run route-4 (`runs/route_4.rst`): `make signoff` on a clean
clone of 1865d74 (RTL b86716f), and the sign-off run with `--record` on its
database from 100caf1, which renewed `runs/signoff.csv`. Later commits:
the clock tree figures trace `aggM_ready` through two logic cells (f577607;
the clock tree rows below come from it on route-4's database), the `resets`
run kills mutant 32 (9e7b6c1), one procedure serves the listed misses of
two checks (ca373be), and records.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS, every mode | no negative slack | `func25` -18.5 ps on 6 aggregation outputs (TNS -32 ps), every register path met; +33.6 ps at TT, +63.8 ps at FF; `func10` +220.4 ps, `shift` +450.2 ps | signoff slack |
| Hold, every corner | no negative slack | `func25` -40.1 ps (SS, 6 endpoints), -34.3 ps (FF, 108), from `ing7_valid` into its port flop; `func10` -40.6 ps (SS), 116 at FF; `shift` -28.6 ps (SS) from `scan_in[2]`, 44 at FF | signoff slack |
| Size | about 52,000 cells (ceiling 1.5 times 104,000) | 112,426 after synthesis, 139,171 placed with the tree and 16,248 hold buffers | signoff size |
| Starting utilization | 52% | 52.55% of the frozen outline (the frozen RTL gave 52.0%; the output stage added 326 um2), listed open | `design_figures.tcl` |
| Core aspect | height 1.4 times width | 203.472 x 285.120 um, 1.4013 | `design_figures.tcl` |
| SLVT share | at most 28% of instances | 8.70% (12,105 of 139,171) | `design_figures.tcl` |
| Core skew, SS | at most 80 ps | 87.2 ps in `func25` and `func10`, from a merge holding register to a frame buffer register (FF: 65.3 ps) | `clock_tree_figures.tcl` |
| Core insertion delay, SS | 420 ps | 484.4 ps (`func25`), 485.9 ps (`func10`); FF 292.6 ps | `clock_tree_figures.tcl` |
| Port registers against the mean | within 10 ps (sign-off band 42.7 ps) | up to +29.0 ps at SS (+35.0 ps at FF), at the output stage of merge 1; sign-off: port skew 33.4 ps, passes | `clock_tree_figures.tcl`, signoff clocks |
| Clock-pin slew at TT | 60 ps | 57.9 ps at the worst pin, none over | signoff clocks |
| Signal slew | 0.32 ns | 2 pins of one net at 0.339 ns at SS in every mode; route-3's 38 tied pins are gone | signoff electrical |
| Scan chains | 16, within 10% in length | 16 of 1,864 flops, two lockup latches, shift simulation passes | `scan_shift.sh`, `chain_balance.py` |
| Control outputs after reset | never unknown | known in both straps | `four_state.sh` |
| Shortest core clock phase in a switch | 427 ps, zero-delay netlist | 427 ps at the switch output and a register clock, both directions and across core resets in a switch; with SS SDF 442 and 412 ps at the switch output, 461 and 393 ps at a register clock, with FF SDF 434 and 420 ps, 441 and 413 ps (reported), none under 50 ps | `rate_switch.sh` |
| Signal routing | M1 to M7 | M2 to M7, no global overflow, detailed routing to 0 violations; DRC 0 judged markers, LVS clean | signoff routing, drc, lvs |
| Static IR drop | 3% per rail | 1.06% (6.7 mV); 100.9 mW | signoff ir, power |
| Latency of a 64-byte frame | at most 20 cycles | 16 | bench `single`, figure latency_cycles |
| Line rate, 64-byte frames on all ports | 100% | 100% | bench `workload`, figure line_rate_pct |
| Time error after a rate switch | at most 2000 ps | 479 ps | bench `rate_switch`, figure switch_time_error_ps |
| Coverage | 90% of lines and branches | 99.66% lines, 98.9% branches | signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 95% in route-4; 96.7% and 95% with the `resets` run of 9e7b6c1 | signoff mutants |
| Equivalence | final netlist equal to synthesis and RTL | passes | signoff equiv, rtl |
| Gate-level bench | every run on both netlists | 22 of 24: the `egress` run fails its scenario guard (15 idle ready rises on merge 1 against 20) on both netlists; every other run passes | signoff gatesim |

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`, with the output stage, the clock tree
  budget and the scan rules), the interface manual (`doc/interface.rst`),
  the integration notes (`doc/integration.rst`) and the review table
  (`doc/design_review.rst`: plan, specification, layout findings L1 to L6 and
  the review of the output stage, O1 to O7).
- The output stage (review L2): `aggM_ready` reaches only the D pins of 17
  advance flops, and no clock gate. Route-3's -72 ps at the gate enables is
  gone, and every register-to-register path meets setup.
- The scan chains run by clock group (review L5): the hold buffers on SI
  pins fell from 32,597 to 2,702, and the netlist from 161,840 to 139,171
  cells.
- `hresetn` is constrained as a synchronous AHB input (review L4).
- The tie cell for each tied pin: the reset synchronizers' slew misses are
  gone.
- Clock-pin slew and port-register skew pass sign-off in every mode and
  corner.
- The reference model and the self-checking testbench (12 runs, the `egress`
  run with the ready patterns of the output stage among them), coverage and
  mutants; the whole flow from synthesis to GDS in own stages; `make signoff`
  from a clean checkout to a verdict in all three modes on one routed
  database, with the views (`make views`: GDS, LEF, Liberty per mode and
  corner, netlists, SPEF per corner, SDC and budgets per mode, pin table,
  clock tree figures, chain lengths) read back by their own check.
- Detailed routing to no violations; DRC, LVS and the routing rules pass.

Open, each with its figure in `signoff/pending` and its cause in
`runs/route_4.rst`:

- Setup -18.5 ps at `agg1_valid` and 5 `agg0_data` bits: `next_valid` also
  feeds the advance and load logic, so its net carries four buffers before
  the valid select.
- Hold after routing, up to -40.6 ps at SS and 108 to 116 endpoints a mode at
  FF, on input, scan and register paths whose capture leaf comes late. The
  repairs see placement and global-route parasitics; `make eco` is not on
  the way to `final`, and a hold repair at global route was too slow to
  finish (`runs/closure.rst`).
- Slew: two pins of one routed net at 0.339 ns against 0.32 ns.
- Gate-level bench: the `egress` run meets its scenario guard on the RTL but
  not on the netlists (15 rises of ready with no word offered on merge 1,
  against at least 20). Its frames all pass there; the scenario has to reach
  the count by construction.
- Clock tree (review L3): mean insertion and skew against 420 and 80 ps, and
  port registers against the own check's 10 ps. The builder's binary tree
  spends about 60 ps more than the budget above the gates; cloning the gates
  to their clusters did not shorten it (`runs/closure.rst`).
- Starting utilization 52.55% of the frozen outline against 52 +- 0.5%, from
  the output stage added after the freeze.
- Detailed routing peaks at 47.8 GB at 10 threads (review L6), above the
  40 GB that a machine of 47 GB without swap leaves; route-4 used 0.9 GB of
  swap.
- The functional hold repair still inserts about 15,000 buffers, and the
  netlist is about 2.2 times the requirement's 52,000 cells after synthesis,
  as the specification's size table explains.
- Placement is not fenced; the specification's floorplan describes where the
  units lie.
- The hold cuts on `rate_select` into the 25G and 10G synchronizers (line 30
  of the `func25` and `func10` constraints) have a written reason
  (`runs/exceptions.rst`) but no proof or testbench assertion yet.
- Mutants 18 and 101 survive as route-3's 18 and 100 did: 18 (the switch's
  turn-back) cannot be reached from the pins, and 101 changes only bytes of a
  line that the aligner never sends. Mutant 32 (an ingress port's reset one cycle
  shorter) survived route-4's mutant check; the `resets` run of 9e7b6c1
  presents a frame in the cycle before cycle 0 and now kills it (sign-off's
  bench, coverage and mutants on that testbench: 29 of 30 and 19 of 20).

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
outline.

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
| `make signoff` | every stage to GDS, the whole `signoff` run, then the project's own checks, the views and their failing cases; fails if any of them fails |
| `make own-checks`, `make own-checks-bad` | the project's own checks alone, and the cases that each must refuse |
| `make picture` | `runs/layout.png` from the final database |

The flow uses 8 threads (`THREADS=N`), and detailed routing 10
(`ROUTE_THREADS`). Trial grt-6 at 6 threads and route-4 at 8 saved the same
clock tree database bit for bit, and the same global route figures.
`make signoff` took 4 h 07 min on a clean clone of 1865d74 (route-4): 44
minutes to global route, 1 h 40 min of detailed routing with a peak of
47.8 GB in the router (a resident peak of 48.9 GB, and 0.9 GB of swap in
use, so the machine needs swap beside its 47 GB), 42 minutes of sign-off,
and 58 minutes of own checks and views. `make ci` took 21 minutes on a clean clone of
463bcf0 (09:48 to 10:11), and 28 minutes on a clean clone of 100caf1 beside the second sign-off run. `build/` is created by the first run and holds every result.
