# Nuthatch-MAD

Nuthatch-MAD is the two-step random-access (MsgA) detector of a 5G base-station
baseband SoC, one per carrier. For each PRACH occasion it correlates up to 16
receive streams against up to four Zadoff-Chu roots, detects preambles per
cyclic-shift zone, and runs up to four passes of least-squares channel
estimation and successive cancellation on the MsgA PUSCH DMRS. Reports and
channel estimates leave on a 128-bit AXI4-Stream. The block is hardened flat in
ASAP7 at 983.04 MHz, and the estimate-and-cancel side sits on the switched
supply VDD_MSG.

![Placed and routed layout, third full pass](runs/final_placement.png)

**Status: not signed off.** RTL frozen at 2e3afaf, with one change after
freeze (ae6ed4a, the `m_axis_tlast` reset, from the four-state simulation).
The third full pass (run 4, runs/full_pass_3.rst) was one `make signoff` from
a clean checkout of f97b113: every flow stage from synthesis to GDS, then the
views, the project's scripts and `signoff run` on every group, mode and
corner. It reproduced the second pass exactly, netlist and database, and
misses setup by 129.1 ps on one path, hold by up to 10.5 ps, clock skew and
slew in the engine, the buffers on 9 scan ports, static IR drop on VDD and
VSS and one routing rule; the IR grid model also misses. Each miss stands in
signoff/pending with its cause. The figures below come from that run unless
the row says otherwise.

Since f97b113 the flow has changed, and no full pass has run on it yet: the
fence rule now takes in the VDD_MSG clock tree's leaf buffers (7b1a5aa), the
ECO stage reaches a legal, repaired placement on the routed database but not
a clean detailed route (fec73fd, off by default), and the power-down runs go
side by side in `make signoff` (5f1abb1). runs/closure_study.rst records the
trials behind these changes.

## Targets

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, every mode, SS | 0 ps | -129.1 ps in `func` and `msg_off` (10 endpoints); `scan_shift` met (not met) | third full pass, `signoff` slack | f97b113 |
| Hold, every mode and corner | 0 ps | -10.5 ps at FF in `scan_shift`, -4.9 ps at FF in `func` (not met) | third full pass, `signoff` slack | f97b113 |
| Port-register skew | 50.9 ps | 127.3 ps at SS (not met) | third full pass, `signoff` clocks | f97b113 |
| Clock slew | 60 ps | 130.3 ps at TT on 161 pins (not met) | third full pass, `signoff` clocks | f97b113 |
| `core_clk` and `reg_clk` balance | balanced | 415.2 and 417.0 ps mean arrival at SS after the tree | third full pass, CTS log | f97b113 |
| Occasion cycles, full workload | at most 491,520 | 340,782 | `signoff` bench, run `workload` | f97b113 |
| Residual read to updated write | at most 7 cycles | 6 (12,288 updates) | `make residual-latency` on the RTL, in `make signoff` | f97b113 |
| Static IR drop, VDD and VDD_MSG | 2.4% at the peak workload | VDD 2.67% and VSS 2.74% (not met), VDD_MSG 2.36% | third full pass, `signoff` ir | f97b113 |
| IR grid model with the bumps | 3% at 1.25 times the budget | VDD 2.66%, VDD_MSG 3.29%, VSS 3.05% (not met) | `make grid-model` on the pass's placement | f97b113 |
| SLVT share | at most 32% of cells | 2.18% (1,909 of 87,392) | `make slvt-share` on the final database | f97b113 |
| Utilization | 53% | 52.9% of 43,447 um2 (cells and macros, fill left out) | `make floorplan-final` | f97b113 |
| Global-route overflow | 0 | 0, after both routes of the stage | third full pass | f97b113 |
| Routing rules | 0 violations | 1 (M4 spacing at the pin edge of `u_prof1`, not met) | third full pass, `signoff` routing | f97b113 |
| Gate-level bench, synthesized and final netlists | every run passes | 22 of 22 | third full pass, `signoff` gatesim | f97b113 |
| DRC and LVS | no error beyond a stock block's | DRC passes on 94 of the die's 468 windows (101,450 markers in 18 rules that stock blocks break too, not judged); LVS passes | third full pass, `signoff` drc and lvs | f97b113 |
| Equivalence and RTL match of the final netlist | proved | `signoff` equiv and rtl pass (40 of 31,971 compare points on 20,000 random cycles) | third full pass | f97b113 |
| Cells | the sign-off bar is 1.5 times the plan | 75,859 synthesized; `signoff` size passes | third full pass | f97b113 |
| Scan shift, every chain | every bit | 16 chains (11 x 665, 214, 4 x 669 or 670), 0 wrong | `make scan-sim` on the final netlist | f97b113 |
| Four-state reset | no control output unknown | passes | `make fourstate-sim` on the final netlist | f97b113 |
| Power-down | every always-on flop and output known, reports match | VDD_MSG off: passes (20,151 cycles, 5 of 5 report beats match, 0 of 7,529 always-on flops unknown); the control run passes (21,891 cycles) | `scripts/netsim.py powerdown` and `control` on the second pass's final netlist, which the third pass reproduced byte for byte | 7ae3943 |
| Clamp rule after routing | no unclamped net | 177 nets leave VDD_MSG, 0 unclamped | `make domain-final` | f97b113 |
| Floorplan and scan rules on the routed database | all | 9 of 9 | `make floorplan-final` | f97b113 |
| Coverage, lines and branches | 90% | 99.4% and 98.1% | third full pass, `signoff` coverage | f97b113 |
| Mutants, all and control | 85% and 70% | 96.7% and 75% (29 of 30 and 15 of 20; the sign-off counts a hung mutant run as caught, see doc/verification.rst) | third full pass, `signoff` mutants | f97b113 |

The `signoff` figures come from the `signoff run` inside that `make signoff`
(build/signoff/full), which ended "SIGNOFF OPEN nuthatch_mad (not signed
off): 24 passed; open: routing, ir, slack, clocks, electrical". Every open
item is a pending row; frozen, antenna, rebuilt, levels and faults do not
apply.
Power at the peak-workload window is 114.5 mW (fakeram power is an estimate).
runs/signoff.csv still holds the figures of the second pass, which these
equal. The power-down group of that `make signoff` runs its simulations one after
the other: its control run passed (21,891 cycles), and the VDD_MSG-off and
fault runs had not finished at landing, so the power-down row comes from the
same simulations on the second pass's identical netlist.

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
  seven hold buffers that the repair after the tree added on placement
  estimates; at the sign-off FF corner the path has 294.6 ps of hold slack.
  Hold misses by up to 10.5 ps. The ECO stage (flow/eco.tcl) takes such
  buffers out and repairs both setup and hold on the routed database, but its
  detailed route does not converge, so no repair runs after routing.
* Port-register skew (127.3 ps) and clock slew (130.3 ps at TT) miss in the
  engine. 252 of the 313 VDD_MSG leaf buffers stood outside the fence, with
  leaf nets up to 78 um long. The fence rule is mended (7b1a5aa) and a tree
  trial put every leaf buffer inside, but no routed run has judged it.
* Nine scan ports have no buffer, since the chains are stitched after the
  flow buffers the ports. The ECO stage buffers them.
* Static IR drop misses 2.4% on VDD (2.67%) and VSS (2.74%); the grid model
  misses 3% on VDD_MSG and VSS at 1.25 times the budget. The VDD hot spot is
  the row of stranded clock buffers south of the fence; the VSS one is the
  north-east corner, far from a VSS bump. A grid change that passes the model
  is written up in runs/closure_study.rst and is not yet built.
* One detailed-route spacing violation remains at the pin edge of `u_prof1`.
* The outline comes from the placed area at freeze, not the routed area; the
  routed design fills 52.9% of it.
* Four control mutants survive as equivalent at the ports, by reading, not by
  proof; the sign-off counts hung mutant runs as caught, which leaves the
  all-module figure at the bar when only real failures are counted.
* Figures for the memories rest on fakeram views with a typical corner only,
  so their timing and power are estimates.
* The power-down fault run names no net after "the first of them" in its
  failure message.
