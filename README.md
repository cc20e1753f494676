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

**The design is not signed off.** Run route-2 ran `make signoff` from a clean
checkout of a48b452, from synthesis to GDS and through the whole sign-off
command and the own checks, in one command. Detailed routing converged to no
violations, and DRC, LVS and the routing rules pass; slack, port-register
skew and slew still miss, and the verdict was SIGNOFF FAIL (`runs/route_2.rst`).
The misses are listed below and in `signoff/pending`.

![Routed layout of tarsier_tsi, cells coloured by unit](runs/layout.png)

The picture shows the routed design of run route-2 (`scripts/layout_boxes.tcl`
and `scripts/layout_picture.py` on its final database, as `make picture`
runs them), cells only: SRAMs in dark grey, ingress ports blue, frame buffers
cyan, descriptor queues green, merges red, register file purple, time counter
orange, and cells without a unit name (clock and repair buffers among them)
light grey.

## Targets and results

Figures come from run route-2 (`runs/route_2.rst`): `make signoff` on a clean
clone of a48b452, whose RTL (9f31a8e) loads the merges' output flops through
their enables. That RTL change made setup worse and is reverted at b659ae5,
so the RTL of the last commit is the frozen RTL of route-1; the flow and the
constraints of the last commit are those of route-2 but for the `scan_in`
bound below, which a later sign-off run on the route-2 database checked
(`runs/route_2.rst`).

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS, every mode | no negative slack | -122 ps in `func25` on 322 endpoints (`aggM_ready` into the output data flops of the reverted RTL; -83 ps at the output clock gates with the frozen RTL, route-1); `func10` +116 ps, `shift` +457 ps | signoff slack |
| Hold, every corner | no negative slack | -20 ps (SS), -18 ps (FF, 124 endpoints) in `func25`; -45 ps in `func10` (FF, 134); -110 ps in `shift` (SS, 14 endpoints from `scan_in[7]`) | signoff slack |
| Size | about 52,000 cells (ceiling 1.5 times 104,000) | 110,335 after synthesis, 163,899 placed with the tree and hold buffers | signoff size |
| Starting utilization | 52% | 52.00% | `design_figures.tcl` |
| Core aspect | height 1.4 times width | 203.904 x 285.120 um, 1.3983 | `design_figures.tcl` |
| SLVT share | at most 28% of instances | 7.56% (12,389 of 163,899) | `design_figures.tcl` |
| Core skew, SS | at most 80 ps | 128.6 ps in `func25` and 128.4 ps in `func10`, the latest register a lockup latch (FF: 83.7 ps) | `clock_tree_figures.tcl` |
| Core insertion delay, SS | 420 ps | 514.5 ps (`func25`), 512.8 ps (`func10`); FF 312.3 ps | `clock_tree_figures.tcl` |
| Port registers against the mean | within 10 ps (sign-off band 42.7 ps) | up to +67.0 ps at SS (+52.8 ps at FF); sign-off: 63 of 614 over 42.7 ps, up to 66.7 ps, all output data flops of the reverted RTL | `clock_tree_figures.tcl`, signoff clocks |
| Clock-pin slew at TT | 60 ps | passes, with the second reference buffer beside the switch | signoff clocks |
| Signal slew | 0.32 ns | 56 pins over at SS, up to 0.43 ns, on routed signal nets; `test_mode` and `scan_en` pass | signoff electrical |
| Scan chains | 16, within 10% in length | 16 of 1,845 or 1,846 flops, shift simulation passes | `scan_shift.sh`, `chain_balance.py` |
| Control outputs after reset | never unknown | known in both straps | `four_state.sh` |
| Shortest core clock phase in a switch | 427 ps, zero-delay netlist | 427 ps at the switch output and a register clock, both directions and across 16 core resets in a switch; with SS SDF 411 ps and 388 ps, with FF SDF 418 ps and 412 ps, none under 50 ps | `rate_switch.sh` |
| Signal routing | M1 to M7 | M2 to M7, no global overflow, detailed routing clean after 7 iterations; DRC 0 judged markers, LVS clean | signoff routing, drc, lvs |
| Static IR drop | 3% per rail | 0.76% (4.8 mV), 101 mW | signoff ir, power |
| Latency of a 64-byte frame | at most 20 cycles | 16 | bench `single`, figure latency_cycles |
| Line rate, 64-byte frames on all ports | 100% | 100% | bench `workload`, figure line_rate_pct |
| Time error after a rate switch | at most 2000 ps | 479 ps | bench `rate_switch`, figure switch_time_error_ps |
| Coverage | 90% of lines and branches | 99.65% lines, 98.9% branches | signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% | signoff mutants |
| Equivalence | final netlist equal to synthesis and RTL | passes | signoff equiv, rtl |
| Gate-level bench | every run on both netlists | 22 of 22 | signoff gatesim |

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`, with the clock tree and the scan
  rules), the interface manual (`doc/interface.rst`) and the review table
  (`doc/design_review.rst`, with the layout findings L1 to L3).
- The reference model and the self-checking testbench: 11 runs pass on the
  RTL and, through `signoff gatesim`, on the synthesized and final netlists;
  coverage and mutants pass and run in CI.
- The whole flow from synthesis to GDS in own stages (`flow/`), with clock
  tree, repair in each mode, global and detailed routing, fill, extraction,
  SDF and the hand-off views. `make signoff` ran it from a clean checkout to
  a verdict in all three modes on one routed database (route-2: 4 h 6 min,
  49 GB at the peak in detailed routing).
- Detailed routing to no violations; DRC, LVS and the routing rules pass.
- Own checks with their failing cases: scan shift through all 16 chains,
  chain balance, four-state reset, rate-switch phases (zero delay, with the
  SDF runs beside it), design figures, and the per-mode clock tree figures
  that chip integration receives (`build/figures/clock_tree.csv`).
- Sign-off checks that pass on route-2: lock, design, bench, coverage,
  mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
  macros, grid, routing, drc, lvs, parasitics, corners, sdc, exceptions,
  power, IR drop and goals. Routing, DRC and LVS failed in the verdict only
  because their pending rows of route-1 still stood; the rows are removed.
- Constrained failed in route-2: the functional modes cut `scan_in`, which
  left the two chains that start on the `hclk` tree without a bound. The
  constraints now bound `scan_in` by one core period, and a second sign-off
  run on the route-2 database passed constrained, sdc and exceptions with
  them. That run, with `--record`, renewed `runs/signoff.csv`, whose
  route-1 figures had failed the record check.

Open, each with its figure in `signoff/pending` and its cause in
`runs/route_2.rst`:

- Setup: the ready path of design review L2. With the frozen RTL it misses
  by 83 ps at the output clock gates; the flop-enable RTL of route-2 missed
  by 122 ps and is reverted. The next attempt splits the output gate into
  one per slice of at most 21 flops.
- Hold after routing: the mode sessions repair `func10` and `shift` at
  placement parasitics, and routing leaves -18 to -110 ps on a few hundred
  endpoints. A repair on the routed database (an ECO stage) is next.
- Slew on 56 routed signal nets at SS (up to 0.43 ns), for the same ECO stage
  or a slew margin in repair.
- Port registers: 63 output data flops outside the sign-off band in route-2,
  a result of the reverted RTL; the own check's 10 ps band fails as well.
- Clock tree: skew and mean insertion against 80 ps and 420 ps (review L3).
- The design is about 2.1 times the requirement's 52,000 cells after
  synthesis, and about 43,000 hold buffers come on top. Most of those
  buffers serve shift paths between clock groups, which a stitch by clock
  group would remove.
- Placement is not fenced: the register file and time counter sit in the
  west band, not in the central band of the plan.
- Mutant 100 survives: it changes only bytes of a stored line that the
  aligner never sends. Mutant 18 (the switch's turn-back) cannot be reached
  from the pins.
- `hresetn` is bounded by `set_max_delay` in the constraints, although the
  specification treats it as synchronous to `hclk`.

## RTL freeze

The RTL is frozen at commit 922603e, and `rtl/` at the last commit equals it.
The synthesized standard-cell area after scan replacement is 18,925.1 um2, and
with the eight SRAMs (11,235.8 um2) at the starting utilization of 52% and
height 1.4 times width the core is 203.472 by 285.120 um (aspect 1.4013) and
the die 207.792 by 289.440 um, with a margin of 2.16 um (floorplan log of
route-1). A later RTL change needs a reason from a report, a review or a
failing test. One change was made for the ready path into the output clock
gates (design review L2): the output flops on their own enables (9f31a8e).
Run route-2 ran it and found setup worse, so it was reverted (b659ae5); its
record is in `runs/route_2.rst`. L2 and the depth of the gated clock branches
that sets the insertion delay (L3) remain reasons for a later change.

## Building

Tools: the `signoff` command installed on this machine is the project's
sign-off and is required; OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD, Yosys with `read_slang`, Icarus Verilog,
Verilator, KLayout with its Python module (`$PYTHON_EXE`), and Python 3.

| Command | Does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, the flow to stitched placement with the floorplan check and its failing case, and `signoff run --early` |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow stage by stage into `build/flow`, each stage from the previous stage's database |
| `make` | every stage to GDS and the hand-off views in `build/views` (GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC per mode) |
| `make signoff` | every stage to GDS, the whole `signoff` run, then the project's own checks and their failing cases; fails if any of them fails |
| `make own-checks`, `make own-checks-bad` | the project's own checks alone, and the cases that each must refuse |
| `make picture` | `runs/layout.png` from the final database |

The flow uses 8 threads (`THREADS=N`), and detailed routing 10
(`ROUTE_THREADS`). A second placement at the same thread count gave the
same netlist bit for bit. `make ci` took 20 minutes on a clean clone of 3f0df24
(22:01 to 22:21, beside other runs). `make signoff` took 4 h 6 min on a clean
clone of a48b452 (route-2): 57 minutes to global route, 1 h 33 min of detailed
routing with a peak of 49 GB (the machine needs swap beside its 47 GB), 41
minutes of sign-off and 50 minutes of own checks. `build/` is created by the
first run and holds every result.
