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

**The design is not signed off.** Run route-3 ran `make signoff` from a clean
checkout of 0a3b8ea, on the frozen RTL, from synthesis to GDS and through the
whole sign-off command and the own checks, in one command. Detailed routing
converged to no violations; DRC, LVS, the routing rules, port-register skew
and 25 sign-off checks in all pass. Setup misses by 72 ps at two clock gate
enables, hold by up to 28 ps, and 5 clock pins and 38 tied-off reset pins
are over their slew limits; the verdict was SIGNOFF FAIL
(`runs/route_3.rst`). The misses are listed below and in `signoff/pending`.

![Routed layout of tarsier_tsi, cells coloured by unit](runs/layout.png)

The picture shows the routed design of run route-3 (`scripts/layout_boxes.tcl`
and `scripts/layout_picture.py` on its final database, as `make picture`
runs them), cells only: SRAMs in dark grey, ingress ports blue, frame buffers
cyan, descriptor queues green, merges red, register file purple, time counter
orange, and cells without a unit name (clock and repair buffers among them)
light grey.

## Targets and results

Figures come from run route-3 (`runs/route_3.rst`): `make signoff` on a clean
clone of 0a3b8ea, whose RTL is the frozen RTL. `runs/signoff.csv` was renewed
by two `--record` runs on the route-3 database. The later commits add the
`make eco` target, which is off the way to `final` (730d9e4); a tie cell for
each tied pin at placement (53f00d3, tried on route-3's stitched database up
to placement only); one procedure for the mode sessions (9c7155c, which
reproduced route-3's `shift` session); and records. The flow of 74dbe07 ran
from route-3's stitched database to global route and gave route-3's figures
there (setup -92.5 ps, hold -14.9 ps, no overflow; `runs/route_3.rst`), but
it has not yet run whole: its next `make signoff` rebuilds from placement.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS, every mode | no negative slack | -72.2 ps in `func25` on 3 endpoints (TNS -117 ps): the two merges' output clock gate enables (design review L2) and -1.0 ps in an aligner; +21.1 ps at TT, +72.0 ps at FF; `func10` +166.0 ps, `shift` +342.5 ps | signoff slack |
| Hold, every corner | no negative slack | `func25` -12.0 ps (SS, 22 endpoints), -25.2 ps (FF, 306); `func10` -28.2 ps (FF, 310); `shift` -25.2 ps (FF, 340) | signoff slack |
| Size | about 52,000 cells (ceiling 1.5 times 104,000) | 109,667 after synthesis (103,278 logic cells), 161,840 placed with the tree and 41,608 hold buffers | signoff size |
| Starting utilization | 52% | 51.99% | `design_figures.tcl` |
| Core aspect | height 1.4 times width | 203.472 x 285.120 um, 1.4013 | `design_figures.tcl` |
| SLVT share | at most 28% of instances | 7.28% (11,778 of 161,832) | `design_figures.tcl` |
| Core skew, SS | at most 80 ps | 90.8 ps in `func25` and `func10`, from an ingress register to a merge holding register (FF: 66.0 ps) | `clock_tree_figures.tcl` |
| Core insertion delay, SS | 420 ps | 490.8 ps (`func25`), 493.6 ps (`func10`); FF 297.3 ps | `clock_tree_figures.tcl` |
| Port registers against the mean | within 10 ps (sign-off band 42.7 ps) | up to +23.6 ps at SS (+23.7 ps at FF); sign-off: 0 of 568 over 42.7 ps, the farthest 23.1 ps at SS | `clock_tree_figures.tcl`, signoff clocks |
| Clock-pin slew at TT | 60 ps | 5 of 29,600 pins over, up to 70.0 ps, in one merge holding group | signoff clocks |
| Signal slew | 0.32 ns | 38 pins over in every mode and corner, up to 0.507 ns at SS: the tied-off set and reset pins of reset synchronizers, on one TIEHIx1; route-2's 56 misses on signal nets are gone | signoff electrical |
| Scan chains | 16, within 10% in length | 16 of 1,845 or 1,846 flops, four lockup latches, shift simulation passes | `scan_shift.sh`, `chain_balance.py` |
| Control outputs after reset | never unknown | known in both straps | `four_state.sh` |
| Shortest core clock phase in a switch | 427 ps, zero-delay netlist | 427 ps at the switch output and a register clock, both directions and across 16 core resets in a switch; with SS SDF 412 ps and 389 ps, with FF SDF 420 ps and 414 ps, none under 50 ps | `rate_switch.sh` |
| Signal routing | M1 to M7 | M2 to M7, no global overflow (21.65% of tracks), detailed routing clean after 9 iterations; DRC 0 judged markers, LVS clean | signoff routing, drc, lvs |
| Static IR drop | 3% per rail | 0.95% on VDD, 1.01% on VSS (6.3 mV); 100.8 mW | signoff ir, power |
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
  a verdict in all three modes on one routed database, on the frozen RTL
  (route-3: 4 h 12 min, 48.9 GB at the peak in detailed routing).
- Detailed routing to no violations; DRC, LVS and the routing rules pass.
- Port registers within sign-off's band in every mode and corner.
- Own checks with their failing cases: scan shift through all 16 chains,
  chain balance, four-state reset, rate-switch phases (zero delay, with the
  SDF runs beside it), design figures, and the per-mode clock tree figures
  that chip integration receives (`build/figures/clock_tree.csv`).
- Sign-off checks that pass on route-3: lock, design, bench, coverage,
  mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
  macros, grid, routing, drc, lvs, parasitics, corners, constrained, sdc,
  exceptions, power, IR drop and goals.
- Record failed in route-3 only because `runs/signoff.csv` held route-2's
  figures; a `--record` run on the route-3 database renewed it.

Open, each with its figure in `signoff/pending` and its cause in
`runs/route_3.rst`:

- Setup: the ready path of design review L2, -72 ps at SS into the two
  output clock gates, whose clock pins sit 168 ps ahead of the mean above
  their own tree. Two RTL attempts made it worse: the output flops on
  enables (route-2) and one gate per slice (grt-l2, -164 ps at global
  route).
- Hold after routing: -12 ps at SS and up to -28 ps at FF on 22 to 340
  endpoints a mode. The flow's repairs use placement and global-route
  parasitics. A repair on the routed database (`make eco`) ran on route-2's
  database and mended every mode's hold on its own extraction, but its
  detailed route passes over the whole design again (45 GB, about the time
  of the first routing), so it is not on the way to `final`.
- Slew: one TIEHIx1 drives the 67 tied pins (32 set, 32 reset, 3 data) of the reset
  synchronizers (38 over 0.32 ns); 5 clock pins of one holding group over
  60 ps at TT.
- Clock tree: skew 90.8 ps and mean insertion 490.8 ps at SS against 80 ps
  and 420 ps, and port registers up to 23.6 ps from the mean against the
  own check's 10 ps (review L3).
- The design is about 2.1 times the requirement's 52,000 cells after
  synthesis, and about 41,600 hold buffers come on top. Most of those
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
record is in `runs/route_2.rst`. Run route-3 ran the frozen RTL through
`make signoff` from a clean checkout; its floorplan gave the same area, core
and die. A second attempt at L2, one output clock gate per slice, was worse
at global route and was not committed (`runs/route_3.rst`). L2 and the depth
of the gated clock branches that sets the insertion delay (L3) remain
reasons for a later change.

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
| `make` | every stage to GDS and the hand-off views in `build/views` (GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC per mode) |
| `make signoff` | every stage to GDS, the whole `signoff` run, then the project's own checks and their failing cases; fails if any of them fails |
| `make own-checks`, `make own-checks-bad` | the project's own checks alone, and the cases that each must refuse |
| `make picture` | `runs/layout.png` from the final database |

The flow uses 8 threads (`THREADS=N`), and detailed routing 10
(`ROUTE_THREADS`). A second placement at the same thread count gave the
same netlist bit for bit. `make ci` took 20 minutes on a clean clone of
74dbe07 (03:36 to 03:56, beside other runs). `make signoff` took 4 h 12 min
on a clean clone of 0a3b8ea (route-3): 48 minutes to global route, 1 h 36 min
of detailed routing with a peak of 48.9 GB (the machine needs swap beside
its 47 GB), 40 minutes of sign-off and 55 minutes of own checks. `build/` is
created by the first run and holds every result.
