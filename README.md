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

**Sign-off: SIGNOFF PASS with 28 checks passed** (run route-10,
`runs/route_10.rst`). Route-10 is `make final` on a clean clone of 8942e4f,
every stage from synthesis, then `make signoff SIGNOFF_FLAGS=--record` at
7e19eec in the same clone and build folder. The commits between them change
the testbench and the interface manual only, so nothing was rebuilt. The
run repeats route-9 (`runs/route_9.rst`), which laid out the same RTL,
constraints and flow, stage for stage, and signs off the testbench's new
`time` case on the routed database. Setup has +3.3 ps and hold +2.7 ps over
every mode and corner; clocks, DRC and LVS pass. The own checks and views
reported here are from the same `make signoff`. The specification's clock
tree figures still miss (skew 85.8 ps, mean latency 489.1 ps, port registers
+25.6 ps at SS), which the own check reports and `signoff/pending` lists, so
`make signoff` exits with an error. The commits after 7e19eec change records
and documents only.

![Routed layout of tarsier_tsi, cells coloured by unit](runs/layout.png)

The picture shows the routed design of run route-10 (`make picture` on its
final database, which gave the same file as route-9's), cells only: SRAMs
in dark grey, ingress ports blue, frame buffers cyan, descriptor queues green, merges red, register file purple, time
counter orange, and cells without a unit name (clock and repair buffers
among them) light grey.

## Targets and results

Figures come from run route-10 (`runs/route_10.rst`): the sign-off and
the own checks of `make signoff SIGNOFF_FLAGS=--record` at 7e19eec on the
routed database after the ECO, which wrote `runs/signoff.csv` with route-9's
figures unchanged. The flow's own figures quoted below (cells, hold buffers
after the tree, the first stages' 248.6 and 253.2 ps) are the same in
route-9 and route-10. Route-7b's figure (old RTL) follows in brackets where
it moved.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, every mode and corner | no negative slack | +3.3 ps [+5.7 ps] | signoff slack |
| Hold, every mode and corner | no negative slack | +2.7 ps [+1.7 ps] | signoff slack |
| Size | about 52,000 cells (ceiling 1.5 times 104,000) | 112,451 after synthesis, 138,559 in the final netlist with 99 hold buffers after the tree in func25 [111,975; 139,426 at global route, 168] | signoff size, `runs/route_9.rst` |
| Starting utilization | 52% | 52.55% of the frozen outline [52.48%], listed in `signoff/pending` | `design_figures.tcl` |
| Core aspect | height 1.4 times width | 203.472 x 285.120 um, 1.4013 | `design_figures.tcl` |
| SLVT share | at most 28% of instances | 9.49% (13,153 of 138,559) [9.13%] | `design_figures.tcl` |
| Core skew, SS | at most 80 ps | 85.8 ps in `func25` and `func10` [113.5 ps] | `clock_tree_figures.tcl` |
| Core insertion delay, SS | 420 ps | 489.1 ps (`func25`), 491.3 ps (`func10`) [492.1 ps] | `clock_tree_figures.tcl` |
| Port registers against the mean | within 10 ps | up to +25.6 ps at SS at merge 0's output stage [+33.9 ps] | `clock_tree_figures.tcl` |
| Clock-pin slew at TT, port skew | 60 ps; sign-off's port band | both pass, 21 of 21 items | signoff clocks |
| Signal slew | 0.32 ns | no pin over the limit in any mode or corner | signoff electrical |
| Scan chains | 16, within 10% in length | 16 of 1,864 and 1,865 flops, two lockup latches, shift simulation passes | `scan_shift.sh`, `chain_balance.py` |
| Control outputs after reset | never unknown | known in both straps | `four_state.sh` |
| Shortest core clock phase in a switch | 427 ps, zero-delay netlist | no phase under 427 ps with zero delay; the SDF runs (reported) give 412 ps at SS and 420 ps at FF, the tree's duty-cycle distortion of every ref25 cycle, and none under 50 ps; the switch alone with any one request-gate input up to 800 ps late: no phase under 427 ps | `rate_switch.sh`, `make switch-delay` |
| Signal routing | M1 to M7 | M2 to M7, no global overflow, detailed routing to 0 violations in 6 passes; DRC and LVS pass | signoff routing, drc, lvs |
| Static IR drop, power | 3% per rail | passes (VDD 1.13%, VSS 0.82%); 101.6 mW | signoff ir, power |
| Latency of a 64-byte frame | at most 20 cycles | 16 | bench `single`, figure latency_cycles |
| Line rate, 64-byte frames on all ports | 100% | 100% | bench `workload`, figure line_rate_pct |
| Time error after a rate switch | at most 2000 ps | at most 1,730 ps for a switch each way by the specification's bound (0.8 and 0.427 ns plus the request delays of route-9's final database, 248.6 and 253.2 ps at SS); the bench measures 979 ps for the worst of eight pairs of switches spread over the reference phase [479 ps, one pair at one phase] | specification Clocks; bench `rate_switch`, figure switch_time_error_ps |
| Coverage | 90% of lines and branches | passes | signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | passes; 30 of 30 and 19 of 20, survivor 101 [18 and 101] | signoff mutants |
| Equivalence | final netlist equal to synthesis and RTL | passes | signoff equiv, rtl |
| Gate-level bench | every run on both netlists | 24 of 24 | signoff gatesim |

## Release 1.0

Release 1.0 is commit 50902ea (tag `v1.0`), signed off as SIGNOFF OPEN by
route-6 (`runs/route_6.rst`). The integration notes now give route-9's
figures.

## What is closed and what is open

Closed:

- The reset value of the seconds registers' segment flags is tested:
  bench `time` steps from second 0 below zero (to second 2^48 - 1) before
  any time load, then forward across three seconds, checking TIME and the
  stamps of a frame on every port at each second (`steps_below_zero`). A
  wrong flag in that reset value fails the `time` run.
- Three faults, each with a test that fails on the RTL of 30c1dbf and passes
  now (design review F1 to F3): `PPS_STATUS` and `TIME_STATUS` report the
  capture or load that the same read sees (bench `time`); a frame dropped
  for a full buffer frees its descriptor entry with its lines at the drop
  (bench `drops`); each request gate of the clock switch reads one flop of
  the other branch, and a gate opens only while both of its own stages are
  high (`make switch-delay`, `make switch-delay-bad`, bench `rate_switch`).
- The review of the switch fix, row V1: each first stage reaches the
  other branch's first stage within 300 ps, so a switch each way stays
  within 1.83 ns by the specification's bound.
- The interface manual and integration notes: minimum pulse width of
  `pps_in` and `time_load_in`, `hrdata` in an ERROR response, `hclk`
  stopping, the `hclk` edges counted after a core reset, and the switch
  error in the targets table.
- Sign-off of the fixed RTL: SIGNOFF PASS in `func25`, `func10` and `shift`
  on route-9's routed database, with setup, hold, clocks, electrical, DRC
  and LVS passing, and the views and integration notes from the same run.
- Earlier work: port budgets counted from sign-off's register (L11), the
  threshold-voltage ECO on the way to `final` (L12), clock-pin slew (L13),
  the specification, the review table, the reference model and
  self-checking testbench, coverage, mutants and the gate-level bench.

Open:

- Clock tree (review L3): skew 85.8 ps and mean 489.1 ps at SS against 80
  and 420 ps, port registers +25.6 ps against 10 ps, each in
  `signoff/pending` with its cause in `runs/route_9.rst`.
- Review V2: the switch's first stage has the clock-gating check alone to
  bound its settle time, and in `func25` the rate select into the 25G first
  stage is a max delay that ignores latency. On route-9 the select arrives
  with 116.3 ps of setup and 326.6 ps of hold to spare as a same-clock path,
  but no constraint holds it so.
- Starting utilization 52.55% of the frozen outline against 52 +- 0.5%
  (`signoff/pending`): the fixes add 39.3 um2 of cells and the outline stays
  as frozen.
- The pass is not from one `make signoff` at one commit from an empty
  build folder: route-10's stages were built by `make final` at 8942e4f and
  its sign-off, own checks and views by `make signoff` at 7e19eec, in the
  same clone and build folder.
- Detailed routing peaks at 47.5 GB (review L6) and needs swap beside the
  machine's 47 GB.
- The netlist has 138,559 cells against the requirement's estimate of
  52,000, as the specification's size table explains. Placement is not
  fenced.
- Mutant 101 survives: it only changes bytes past a frame's end that the
  aligner never sends, so it cannot be told apart at the ports (read against
  the RTL and simulated with the mutation applied in an earlier pass).

Files that the flow no longer uses stay in the tree: `flow/join_switch_requests.tcl`
joined the request gates' inputs to the stages' own nets at global route and
in func10's hold session, and runs with the switch of 30c1dbf and earlier,
where `flow/global_route.tcl` and `flow/mode_hold.tcl` call it. `make eco-buffers`
(`flow/eco_repair.tcl`, `flow/eco_route.tcl`) runs at this commit but is not
on the way to `final`.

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
19,209.3 um2 and 52.48%. Three failing tests gave the fixes of 6045e22 to
0b1ec61 (design review F1 to F3), after which synthesis gives 19,248.6 um2
and 52.55%.

## Building

Tools: the `signoff` command installed on this machine is the project's
sign-off and is required; OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD, Yosys with `read_slang`, Icarus Verilog,
Verilator, KLayout with its Python module (`$PYTHON_EXE`), and Python 3.

| Command | Does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, the flow to stitched placement with the floorplan check and its failing case, `signoff run --early`, and the clock switch's request-delay simulation with its failing case |
| `make switch-delay`, `make switch-delay-bad` | the clock switch alone in ASAP7 cells, each request-gate input delayed in turn, core resets inside switches; the bad case is the switch of 30c1dbf, which must fail |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow stage by stage into `build/flow`, each stage from the previous stage's database |
| `make eco` | threshold-voltage swaps on the routed database's extracted wires, one session a mode, into `13_eco.odb`, on the way to `final` |
| `make eco-buffers` | the repairs with new cells and a reroute of the touched nets into `13_eco_buffers.odb`; not on the way, since its detailed route passes over the whole design |
| `make` | every stage to GDS and the hand-off views in `build/views`: GDS, LEF abstract, Liberty per mode and corner, netlists with and without supply pins, SPEF per corner, the signed-off SDC and a boundary budget per mode, pin table, clock tree figures and chain lengths, read back by `scripts/views_check.sh` (`doc/integration.rst`) |
| `make signoff` | every stage to GDS, the whole `signoff` run beside the project's own checks, the views and their failing cases; fails if any of them fails |
| `make own-checks`, `make own-checks-bad` | the project's own checks alone, and the cases that each must refuse |
| `make picture` | `runs/layout.png` from the final database |

The flow uses 8 threads (`THREADS=N`), and detailed routing 14
(`ROUTE_THREADS`, pinned so that runs repeat). Route-10 took 2 h 53 min
for `make final` from an empty build folder, with 1 h 31 min of detailed
routing at 14 threads to 0 violations in 6 passes and a router peak of
47,510 MB, so the machine needs swap beside its 47 GB (review L6); route-9
gave the same stages in about the same time. `make signoff` took 63 min.
`make ci` took 36 min (2,171 s) on a clean clone of 7e19eec while route-10's
last stage and sign-off ran beside it, and 31 min (1,884 s) on a clean clone
of 30ceec0 alone on the machine, over its 20-minute aim.
`build/` is created by the first run and holds every result.
