# Nuthatch-MAD

Nuthatch-MAD is the two-step random-access (MsgA) detector of a 5G base-station
baseband SoC, one per carrier. For each PRACH occasion it correlates up to 16
receive streams against up to four Zadoff-Chu roots, detects preambles per
cyclic-shift zone, and runs up to four passes of least-squares channel
estimation and successive cancellation on the MsgA PUSCH DMRS. Reports and
channel estimates leave on a 128-bit AXI4-Stream. The block is hardened flat in
ASAP7 at 983.04 MHz, and the estimate-and-cancel side sits on the switched
supply VDD_MSG.

![Placed and routed layout, second full pass](runs/final_placement.png)

**Status: not signed off.** RTL frozen at 2e3afaf, with one change after
freeze (ae6ed4a, the `m_axis_tlast` reset, from the four-state simulation).
The second full pass (runs/full_pass_2.rst, flow scripts of 3495a7f) went from
synthesis to GDS. Its sign-off run, with the configuration of ec02180 for
structure and crossings, misses setup by 129.1 ps on one path, hold by up to
10.5 ps, clock skew and slew at the port registers, the buffers on 9 scan
ports and static IR drop on VDD and VSS; the IR grid model also misses. Each miss stands in signoff/pending. The
figures below come from that pass unless the row says otherwise.

## Targets

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, every mode, SS | 0 ps | -129.1 ps in `func` and `msg_off` (10 endpoints); `scan_shift` met (not met) | second full pass, `signoff` slack | 3495a7f |
| Hold, every mode and corner | 0 ps | -10.5 ps at FF in `scan_shift`, -4.9 ps at FF in `func` (not met) | second full pass, `signoff` slack | 3495a7f |
| Port-register skew | 50.9 ps | 127.3 ps at SS (not met) | second full pass, `signoff` clocks | 3495a7f |
| Clock slew | 60 ps | 130.3 ps at TT on 161 pins (not met) | second full pass, `signoff` clocks | 3495a7f |
| `core_clk` and `reg_clk` balance | balanced | 415.2 and 417.0 ps mean arrival at SS after the tree | second full pass, CTS log | 3495a7f |
| Occasion cycles, full workload | at most 491,520 | 340,782 | `signoff` bench, run `workload` | ae6ed4a |
| Residual read to updated write | at most 7 cycles | 6 (12,288 updates) | `make residual-latency` on the RTL | 3495a7f |
| Static IR drop, VDD and VDD_MSG | 2.4% at the peak workload | VDD 2.67% and VSS 2.74% (not met), VDD_MSG 2.37% | second full pass, `signoff` ir | 3495a7f |
| IR grid model with the bumps | 3% at 1.25 times the budget | VDD 2.66%, VDD_MSG 3.29%, VSS 3.05% (not met) | `make grid-model` on the pass's placement | 3495a7f |
| SLVT share | at most 32% of cells | 2.18% (1,909 of 87,392) | `make slvt-share` on the final database | 3495a7f |
| Utilization | 53% | 52.9% of 43,447 um2 (cells and macros, fill left out) | `make floorplan-final` | 3495a7f |
| Global-route overflow | 0 | 0, after both routes of the stage | second full pass | 3495a7f |
| Routing rules | 0 violations | 1 (M4 spacing at the pin edge of `u_prof1`, not met) | second full pass, `signoff` routing | 3495a7f |
| Gate-level bench, synthesized and final netlists | every run passes | 22 of 22 | second full pass, `signoff` gatesim | 3495a7f |
| DRC and LVS | no error beyond a stock block's | DRC passes on 94 of the die's 468 windows (101,450 markers in 18 rules that stock blocks break too, not judged); LVS passes | second full pass, `signoff` drc and lvs | 3495a7f |
| Equivalence and RTL match of the final netlist | proved | `signoff` equiv and rtl pass (40 of 31,971 compare points on 20,000 random cycles) | second full pass | 3495a7f |
| Cells | the sign-off bar is 1.5 times the plan | 75,859 synthesized; `signoff` size passes | second full pass | ae6ed4a |
| Scan shift, every chain | every bit | 16 chains (11 x 665, 214, 4 x 669 or 670), 0 wrong | `make scan-sim` on the final netlist | 3495a7f |
| Four-state reset | no control output unknown | passes | `make fourstate-sim` on the final netlist | 3495a7f |
| Power-down | every always-on flop and output known, reports match | the control run passes (21,891 cycles); the run with VDD_MSG off had not finished when these figures were written | `make powerdown-sim` on the final netlist | 3495a7f |
| Clamp rule after routing | no unclamped net | 177 nets leave VDD_MSG, 0 unclamped | `make domain-final` | 3495a7f |
| Floorplan and scan rules on the routed database | all | 9 of 9 | `make floorplan-final` | 3495a7f |
| Coverage, lines and branches | 90% | 99.4% and 98.1% | `signoff` coverage in CI | ae6ed4a |
| Mutants, all and control | 85% and 70% | 96.7% and 80% (26 of 30 and 15 of 20 counting only real failures, see doc/verification.rst) | `signoff` mutants | ae6ed4a and the bench of ceb6a50 |

The `signoff` figures come from `make signoff-full` on the final database of
the second full pass, in its checkout at 7ae3943, whose flow stages equal
those of 3495a7f. Structure and crossings were run again with the sign-off
configuration of ec02180, and the floorplan check with the script of the same
commit, which leaves fill out of the utilization. The project's own scripts
ran as the groups of `make signoff` on the same database. It was not one
`make signoff` from a clean checkout: the global-route script changed before
that stage started, and the ECO stage was tried in a copy variant.

The run's verdict was SIGNOFF FAIL: structure and crossings failed there
before the configuration listed the related clocks and the OKAY responses,
and passed on their own run with it; slack, clocks, electrical, ir and
routing fail and are pending. It wrote runs/signoff.csv (`make signoff-full
SIGNOFF_ARGS=--record`). Power at the peak-workload window is 114.5 mW
(fakeram power is an estimate).

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | The specification: units, arithmetic, schedule, occasion flow, memories, clocks, resets, modes, power domains, floorplan and budgets |
| doc/interface.rst | Ports, ingress and report formats, registers, collisions, resets and power-down |
| doc/design_review.rst | Faults found in the plan, their fixes and the tests that cover them |
| doc/verification.rst | Model, cases, testbench runs, coverage and mutants |
| doc/integration.rst | Notes for chip integration |
| runs/ | Table of runs and records of the runs that decided something |

## Build and test

Tools: Yosys (with read_slang), Verilator 5, OpenROAD and OpenROAD-flow-scripts
(in `$FLOW_HOME`), Python 3, and the `signoff` command, which is the project's
sign-off. The ASAP7 kit comes from the flow's platform folder.

`build/` must be a link to a folder outside the checkout (for example under
/var/cache). `make` then rebuilds every result from committed files.

| Command | What it does |
|---|---|
| `make ci` | The test command: model checks, `signoff` lock, design, bench, coverage and mutants, the flow through global placement with its checks, the clamp rule and its fault, and the early sign-off run. Ends with `ci: N passed, N failed` |
| `make bench` | The 11 testbench runs in Verilator |
| `make model-test` | Hand-computed model checks and the model against every case |
| `make cases` | Regenerates tests/cases |
| `make flow-place` | Synthesis, floorplan and placement |
| `make flow-report` | Placed timing, congestion, utilization and the layout picture |
| `make flow-final` | The flow to the final database and GDS, stage by stage on content stamps (`MAD_ECO=1` adds the ECO stage) |
| `make signoff` | The flow to GDS, then the views, the project's scripts with their faults and `signoff run` in seven parallel groups. Ends with `signoff: N passed, N failed` |

## Open

Open items, each also in signoff/pending with its figure:

* Setup misses by 129.1 ps on one path in the engine's scaler, which carries
  seven hold buffers from the two-corner hold repair. Hold misses by up to
  10.5 ps. No repair has run after detailed routing: the ECO stage
  (flow/eco.tcl) stopped with RSZ-0074 on the routed database.
* Port-register skew (127.3 ps) and clock slew (130.3 ps at TT) miss in the
  engine behind the VDD_MSG clock gate.
* Nine scan ports have no buffer, since the chains are stitched after the
  flow buffers the ports.
* Static IR drop misses 2.4% on VDD (2.67%) and VSS (2.74%); the grid model
  misses 3% on VDD_MSG and VSS at 1.25 times the budget.
* One detailed-route spacing violation remains at the pin edge of `u_prof1`.
* The outline comes from the placed area at freeze, not the routed area; the
  routed design fills 52.9% of it.
* Four control mutants survive as equivalent at the ports, by reading, not by
  proof; the sign-off counts hung mutant runs as caught, which leaves the
  all-module figure at the bar when only real failures are counted.
* Figures for the memories rest on fakeram views with a typical corner only,
  so their timing and power are estimates.
