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

![Placed layout of tarsier_tsi, cells coloured by unit](runs/layout.png)

The picture shows the placed design of run place-3 (`make picture`): SRAMs
in dark grey, ingress ports blue, frame buffers cyan, descriptor queues
green, merges red, register file purple, time counter orange, and gates
that synthesis left without a unit name light grey.

## Targets and results

Figures come from commit 922603e (RTL and flow) with the testbench of the
next commits: the testbench through `signoff run --only
lock,design,bench,coverage,mutants` and the flow run place-3
(`runs/README.rst`). Coverage was measured before the last testbench
change, which only added checks.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS, `func25`, after placement | WNS no worse than -43 ps | +0.4 ps, TNS 0 (ideal clocks) | place-3 |
| Size | about 52,000 cells | 109,675 cells after synthesis | synth of place-3, `runs/first_synthesis.rst` |
| Starting utilization | 52% | 51.99% | floorplan check, place-3 |
| Core aspect | height 1.4 times width | 203.472 x 285.120 um, 1.401 | floorplan check, place-3 |
| SLVT share | at most 28% of instances | 8.7% (10,679 of 122,248) | place-3 |
| Scan chains | 16, within 10% in length | 16 of 1,845 or 1,846 flops | floorplan check, place-3 |
| Latency of a 64-byte frame | at most 20 cycles | 16 | bench `single`, figure latency_cycles |
| Line rate, 64-byte frames on all ports | 100% | 100% | bench `workload`, figure line_rate_pct |
| Time error after a rate switch | at most 2000 ps | 479 ps | bench `rate_switch`, figure switch_time_error_ps |
| Coverage | 90% of lines and branches | 99.65% lines, 98.9% branches | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | signoff mutants |
| Core skew and insertion | 80 ps, 420 ps | not built | |
| Hold at FF, routing, IR drop, DRC, LVS | as the specification | not run | |
| Shortest core clock phase in a switch | 427 ps | not run | |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface manual
(`doc/interface.rst`) and the review table (`doc/design_review.rst`); the
reference model and the self-checking testbench, whose 11 runs pass; the
whole RTL at full size; constraints for the three modes; the flow through
placement on the designed floorplan, with placed setup met at SS in `func25`.

Open:

- The design is about twice the 52,000 cells of the requirement. The depth
  of the descriptor queues is at its minimum of 4, and the storage that the
  merges and queues need sets the size (`runs/first_synthesis.rst`).
- Clock tree, routing, GDS, hand-off views and the whole sign-off have not
  been run, so nothing is signed off. `make signoff` runs the whole check on
  what exists and fails for want of a routed database, and `make views`
  stops with a message.
- The own checks that need the final netlist (scan shift simulation,
  four-state simulation, the rate-switch phase simulation, skew and
  insertion per mode) are not written yet.
- Placement is not fenced, and the register file and time counter sit in
  the west band, not the central band of the plan.

## Building

Tools: the `signoff` command installed on this machine is the project's
sign-off and is required; OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, and KLayout's
Python module (`$PYTHON_EXE`) for the picture.

| Command | Does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants through `signoff`, the flow to stitched placement with the floorplan check and its failing case, and `signoff run --early` |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage, into `build/flow` |
| `make bench` | the testbench and mutants through `signoff` |
| `make picture` | `runs/layout.png` from the placed database |
| `make signoff` | the whole `signoff` run on the current database |

The runs use 8 threads (`THREADS=N` changes it). `make ci` took 33 minutes on a clean clone of this
commit's RTL and flow: 8 for the testbench and mutants, 15 for synthesis to stitched placement with the
floorplan checks, and 9 for the early sign-off run. `build/` is created by the
first run and holds every result.
