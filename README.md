# Nuthatch-MAD

Nuthatch-MAD is the two-step random-access (MsgA) detector of a 5G base-station
baseband SoC, one per carrier. For each PRACH occasion it correlates up to 16
receive streams against up to four Zadoff-Chu roots, detects preambles per
cyclic-shift zone, and runs up to four passes of least-squares channel
estimation and successive cancellation on the MsgA PUSCH DMRS. Reports and
channel estimates leave on a 128-bit AXI4-Stream. The block is hardened flat in
ASAP7 at 983.04 MHz, and the estimate-and-cancel side sits on the switched
supply VDD_MSG.

![Placed and routed layout, fifth full pass](runs/final_placement.png)

**Status: not signed off.** RTL frozen at 2e3afaf, with one change after
freeze (ae6ed4a, the `m_axis_tlast` reset, from the four-state simulation).
The fifth full pass (run 8, runs/full_pass_5.rst) was one `make signoff` from
a clean checkout of 4f45945: every flow stage from synthesis to GDS, then the
views, the project's scripts with their faults and `signoff run` on every
group, mode and corner. Every step ran; 18 passed, and `signoff run` did not.
It misses setup by 54.7 ps on the engine's lane accumulators, hold by 23.2 ps
on the scan input of the `reg_clk` chain, clock slew by 10.9 ps on six
always-on registers, and one M4 spacing rule where two memories abut. Each
miss stands in signoff/pending with its cause. Port buffers, port-register
skew, data slew, static IR drop and the grid model, which the earlier passes
missed, now pass. The figures below come from that run unless the row says
otherwise.

Since 4f45945 one change has landed that no pass has built: the ports of the
`reg_clk` scan chain now count from `reg_clk` in the SDC (1dfd56e). On the
fifth pass's layout, `signoff run --only slack,sdc,constrained,exceptions`
with it leaves hold at -3.4 ps (TT) and -5.3 ps (FF) in `func` and `msg_off`,
on a `core_clk` to `reg_clk` path, and -22.4 ps in `scan_shift`, still from
`scan_in[11]`.

## Targets

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, every mode, SS | 0 ps | -54.7 ps in `func` and `msg_off` (38 endpoints, -0.942 ns); `scan_shift` met (not met) | fifth full pass, `signoff` slack | 4f45945 |
| Hold, every mode and corner | 0 ps | -23.2 ps at SS, -20.9 at TT, -19.2 at FF, from `scan_in[11]` in every mode (not met) | fifth full pass, `signoff` slack | 4f45945 |
| Port-register skew | 50.9 ps | 37.6 ps at SS | fifth full pass, `signoff` clocks | 4f45945 |
| Clock slew | 60 ps | 70.9 ps at TT on 6 pins (not met) | fifth full pass, `signoff` clocks | 4f45945 |
| Slew, capacitance, fanout and port buffers | Liberty, SDC, a buffer at each port | met | fifth full pass, `signoff` electrical | 4f45945 |
| `core_clk` and `reg_clk` balance | balanced | 404.8 and 392.7 ps mean arrival at SS after the tree | fifth full pass, CTS log | 4f45945 |
| Occasion cycles, full workload | at most 491,520 | 340,782 | `signoff` bench, run `workload` | 4f45945 |
| Residual read to updated write | at most 7 cycles | 6 (12,288 updates) | `make residual-latency` on the RTL, in `make signoff` | 4f45945 |
| Static IR drop, VDD and VDD_MSG | 2.4% at the peak workload | worst 2.20%, every net within the limit (VDD, VDD_MSG and VSS) | fifth full pass, `signoff` ir | 4f45945 |
| IR grid model with the bumps | 3% at 1.25 times the budget | VDD 2.53%, VDD_MSG 2.69%, VSS 2.81% | `make grid-model` on the pass's placement | 4f45945 |
| SLVT share | at most 32% of cells | 2.04% (1,765 of 86,407) | `make slvt-share` on the final database | 4f45945 |
| Utilization | 53% | 52.7% of 43,447 um2 (cells and macros, fill left out) | `make floorplan-final` | 4f45945 |
| Global-route overflow | 0 | 0, after all three routes of the stage | fifth full pass | 4f45945 |
| Routing rules | 0 violations | 1 (M4 spacing where `u_prof0` stands on `u_prof1`, not met) | fifth full pass, `signoff` routing | 4f45945 |
| DRC and LVS | no error beyond a stock block's | `signoff` drc and lvs pass | fifth full pass | 4f45945 |
| Equivalence, RTL match and gate-level bench | proved, every run passes | `signoff` equiv, rtl and gatesim pass (22 of 22 gate-level runs) | fifth full pass | 4f45945 |
| Scan shift, every chain | every bit | 16 chains (11 x 665, 214, 4 x 669 or 670), 0 wrong | `make scan-sim` on the final netlist | 4f45945 |
| Four-state reset | no control output unknown | passes | `make fourstate-sim` on the final netlist | 4f45945 |
| Power-down | every always-on flop and output known, reports match | VDD_MSG off: passes (20,151 cycles, 5 of 5 report beats match, 0 of 7,529 always-on flops unknown); the control run passes (21,891 cycles, 17 of 17 beats) | `make powerdown-sim` on the final netlist | 4f45945 |
| Clamp rule after routing | no unclamped net | 177 nets leave VDD_MSG, 0 unclamped | `make domain-final` | 4f45945 |
| Floorplan and scan rules on the routed database | all | 9 of 9 | `make floorplan-final` | 4f45945 |
| Coverage, lines and branches | 90% | 99.4% and 98.1% | fifth full pass, `signoff` coverage | 4f45945 |
| Mutants, all and control | 85% and 70% | 90.0% and 75% (27 of 30 and 15 of 20; the sign-off counts a hung mutant run as caught, see doc/verification.rst) | fifth full pass, `signoff` mutants | 4f45945 |

The `signoff` figures come from the `signoff run` inside that `make signoff`
(build/signoff/full). It ended "SIGNOFF FAIL ... failed: ir, clocks,
electrical, record", because the checkout still carried the fourth pass's
pending list, three of whose rows no longer matched a miss, and a record of
the second pass's figures. With the pending list and record of this pass,
`make signoff-full SIGNOFF_ARGS=--record` on the same build folder ended
"SIGNOFF OPEN nuthatch_mad (not signed off): 25 passed; open: routing, slack, clocks". Power at the peak-workload window is 113.7 mW
(fakeram power is an estimate). runs/signoff.csv holds this pass's figures.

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
| `make signoff` | The flow to GDS on 12 threads (`SIGNOFF_FLOW_THREADS`; results repeat only at a fixed count), then the views, the project's scripts with their faults and `signoff run` in seven parallel groups. Ends with `signoff: N passed, N failed`. About two hours on a 15-core machine |

## Open

Open items, each also in signoff/pending with its figure:

* Setup misses by 54.7 ps on the lane accumulators of the estimate-and-cancel
  engine. Two repairs at global route left -26.8 ps there, and the routed
  result read worse. The ECO stage (flow/eco.tcl, off by default) is meant to
  repair on the routed database, but its `repair_timing` crashed (signal 11)
  in its first move on this pass's database.
* Hold misses by 23.2 ps from `scan_in[11]`, whose chain is clocked by
  `reg_clk` while its port counted from `core_clk`. The SDC is mended for the
  functional modes (1dfd56e) and awaits a pass. In `scan_shift` one clock
  drives both trees, so the port still counts from their common mean, 60 ps
  ahead of the `reg_clk` chain; that needs hold delay on the port's path in
  the layout, which the flow, timing `func` alone, does not add.
* Clock slew reads 70.9 ps at TT, against 60 ps, on six always-on registers
  in `u_ingress`.
* One M4 spacing violation remains where `u_prof0` stands directly on
  `u_prof1`; a gap between stacked memories would remove it and is not made.
* The outline comes from the placed area at freeze, not the routed area; the
  routed design fills 52.7% of it.
* Four control mutants survive as equivalent at the ports, by reading, not by
  proof; the sign-off counts hung mutant runs as caught.
* Figures for the memories rest on fakeram views with a typical corner only,
  so their timing and power are estimates.
* The power-down fault run names no net after "the first of them" in its
  failure message.
