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

**The design is not signed off.** The first full pass reached a routed
database and GDS, and the sign-off command and the project's own checks ran
on it. Their misses are listed below and in `signoff/pending`.

![Routed layout of tarsier_tsi, cells coloured by unit](runs/layout.png)

The picture shows the routed design of run route-1 (`make picture`), cells
only: SRAMs in dark grey, ingress ports blue, frame buffers cyan, descriptor
queues green, merges red, register file purple, time counter orange, and
cells without a unit name (clock and repair buffers among them) light grey.

## Targets and results

Figures come from run route-1 (`runs/route.rst`): RTL of 922603e, flow and
testbench of the commit that adds this table (coverage and mutants from a
run on the last commit), with detailed routing bounded
to its first two passes (`make route ROUTE_PASSES=1 ANTENNA_ROUNDS=0`). The
sign-off command ran on that database in groups side by side (`signoff run
--only`), because one whole run did not fit in the session; its verdicts are
in `runs/signoff.rst`.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS, every mode | no negative slack | -83 ps in `func25` on 7 endpoints (TNS -138 ps), where `aggM_ready` enables the output clock gate; `func10` and `shift` met | signoff slack |
| Hold at FF | no negative slack | -41 ps in `func25` (3,551 endpoints), -119 ps in `func10`, -119 ps in `shift` | signoff slack |
| Size | about 52,000 cells (ceiling 1.5 times 104,000) | 109,675 after synthesis, 148,482 placed with the tree and hold buffers | signoff size, `design_figures.tcl` |
| Starting utilization | 52% | 51.99% | `design_figures.tcl` |
| Core aspect | height 1.4 times width | 203.472 x 285.120 um, 1.4013 | `design_figures.tcl` |
| SLVT share | at most 28% of instances | 7.77% (11,532 of 148,482) | `design_figures.tcl` |
| Core skew, SS | at most 80 ps | 94.2 ps in `func25` and `func10` | `clock_tree_figures.tcl` |
| Core insertion delay, SS | 420 ps | 498.4 ps (`func25`), 499.8 ps (`func10`) | `clock_tree_figures.tcl` |
| Port registers against the mean | within 10 ps | up to 26.5 ps | `clock_tree_figures.tcl` |
| Scan chains | 16, within 10% in length | 16 of 1,845 or 1,846 flops, shift simulation passes | `scan_shift.sh`, `chain_balance.py` |
| Control outputs after reset | never unknown | known in both straps | `four_state.sh` |
| Shortest core clock phase in a switch | 427 ps, zero-delay netlist | 427 ps at the switch output and a register, both directions | `rate_switch.sh` |
| Signal routing | M1 to M7 | M2 to M7, no global overflow, 4,799 router violations after two passes, 67 DRC markers, 150 LVS shorts | route-1, signoff routing and drc |
| Static IR drop | 3% per rail | 0.93% (5.9 mV), 100 mW | signoff ir |
| Latency of a 64-byte frame | at most 20 cycles | 16 | bench `single`, figure latency_cycles |
| Line rate, 64-byte frames on all ports | 100% | 100% | bench `workload`, figure line_rate_pct |
| Time error after a rate switch | at most 2000 ps | 479 ps | bench `rate_switch`, figure switch_time_error_ps |
| Coverage | 90% of lines and branches | 99.65% lines, 98.9% branches | signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 95%, survivors 18 and 100 | signoff mutants |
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
  tree, repair, global and detailed routing, fill, extraction, SDF and the
  hand-off views; `make signoff` rebuilds it from a clean checkout and runs
  the whole sign-off and the own checks.
- Own checks with their failing cases: scan shift through all 16 chains,
  chain balance, four-state reset, rate-switch phases (zero delay, with the
  SDF runs beside it), design figures, and the per-mode clock tree figures
  that chip integration receives (`build/figures/clock_tree.csv`).
- Sign-off checks that pass on route-1: lock, design, bench, coverage,
  mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
  macros, grid, parasitics, corners, sdc, constrained, exceptions, power
  and IR drop. The goals check erred in the group that lacked the bench
  figures; the bench's figures lie within every goal.

Open, each with its figure in `signoff/pending` and its cause in
`runs/signoff.rst`:

- Detailed routing stopped after two passes (4,799 router violations), so
  routing (about 2,350 rule markers), DRC (67 markers) and LVS (150 shorts)
  fail. The default flow runs 30 passes and antenna repair.
- Setup -83 ps where `aggM_ready` enables the output clock gate (review L2,
  an RTL change). Hold misses at FF on the ingress inputs and the shift
  paths, and in `func10` and `shift` on paths that need exceptions with
  proofs.
- Clock tree: skew 94.2 ps against 80, mean insertion 498 ps against 420
  (review L3), port registers up to 26.5 ps from the mean against 10.
- `scan_clk` slew up to 0.78 ns: it needs a buffer at its pin. The clock
  pins of the switch see 162 ps at TT against 60 ps: each reference needs a
  second buffer beside the switch.
- Under SDF delays at SS, a core reset in the middle of a switch to 10G
  gives one 61 ps low phase (review L1). The zero-delay check that the
  specification sets passes.
- The design is about 2.1 times the requirement's 52,000 cells after
  synthesis, and 28,000 hold buffers come on top. Most of those buffers
  serve shift paths between clock groups, which a stitch by clock group
  would remove.
- Placement is not fenced: the register file and time counter sit in the
  west band, not in the central band of the plan.
- Mutant 100 survives: it changes only bytes of a stored line that the
  aligner never sends. Mutant 18 (the switch's turn-back) cannot be reached
  from the pins.
- `hresetn` is bounded by `set_max_delay` in the constraints, although the
  specification treats it as synchronous to `hclk`.

## RTL freeze

The RTL is frozen at commit 922603e (`rtl/` has not changed since). The
synthesized standard-cell area after scan replacement is 18,925.1 um2, and
with the eight SRAMs (11,235.8 um2) at the starting utilization of 52% and
height 1.4 times width the core is 203.472 by 285.120 um (aspect 1.4013) and
the die 207.792 by 289.440 um, with a margin of 2.16 um (floorplan log of
route-1). A later RTL change needs a reason from a report, a review or a
failing test. Two such reasons stand already, each with its report: the
ready path into the output clock gates (design review L2), and the depth of
the gated clock branches that sets the insertion delay (L3). The switch's
request paths under SDF delays (L1) can be mended in the flow.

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
same netlist bit for bit. `make ci` took 23.5 minutes on a clean clone of f4fa4ba,
the commit that adds the route-1 records; its early sign-off run took 7.7 minutes of that.
`build/` is created by the first run and holds every result.
