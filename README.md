# Nuthatch-MAD

Nuthatch-MAD is the two-step random-access (MsgA) detector of a 5G base-station
baseband SoC, one per carrier. For each PRACH occasion it correlates up to 16
receive streams against up to four Zadoff-Chu roots, detects preambles per
cyclic-shift zone, and runs up to four passes of least-squares channel
estimation and successive cancellation on the MsgA PUSCH DMRS. Reports and
channel estimates leave on a 128-bit AXI4-Stream. The block is hardened flat in
ASAP7 at 983.04 MHz, and the estimate-and-cancel side sits on the switched
supply VDD_MSG.

![Placed and routed layout, sixth full pass](runs/final_placement.png)

**Status: not signed off.** RTL frozen at 2e3afaf, with one change after
freeze (ae6ed4a, the `m_axis_tlast` reset, from the four-state simulation).
The sixth full pass (run 9, runs/full_pass_6.rst) was one `make signoff` from
a clean checkout of e3c442b: every flow stage from synthesis to GDS, then the
views, the project's scripts with their faults and `signoff run` on every
group, mode and corner. Every step ran and every project script passed. With
this pass's pending list, `signoff run` ends "SIGNOFF OPEN nuthatch_mad (not
signed off): 26 passed; open: electrical". Setup, hold, clock slew, port
skew, IR drop and the routing rules pass in every mode and corner. Three data
pins miss the 320 ps slew limit at SS by up to 3.7 ps, and that miss stands
in signoff/pending with its cause. The figures below come from that run.

## Targets

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, every mode, SS | 0 ps | +18.9 ps in `func` and `msg_off`, +3,498 ps in `scan_shift` | sixth full pass, `signoff` slack | e3c442b |
| Hold, every mode and corner | 0 ps | +12.8 ps at SS, +7.1 at TT, +1.2 at FF, the same path (`scan_in[6]`) in every mode | sixth full pass, `signoff` slack | e3c442b |
| Port-register skew | 50.9 ps | 48.6 ps at SS | sixth full pass, `signoff` clocks | e3c442b |
| Clock slew at the registers | 60 ps at TT | 46.9 ps (70.3 ps at SS) | sixth full pass, `signoff` clocks and `make clock-slew` | e3c442b |
| Slew, capacitance, fanout and port buffers | Liberty, SDC, a buffer at each port | slew 323.7 ps at SS on 3 pins against 320 ps (not met); the rest met | sixth full pass, `signoff` electrical | e3c442b |
| `core_clk` and `reg_clk` balance | balanced | mean arrival at SS 357.7 and 368.9 ps, extracted | `make estimate-correlation` | e3c442b |
| Occasion cycles, full workload | at most 491,520 | 340,782 | `signoff` bench, run `workload` | e3c442b |
| Residual read to updated write | at most 7 cycles | 6 (12,288 updates) | `make residual-latency` on the RTL, in `make signoff` | e3c442b |
| Static IR drop, VDD and VDD_MSG | 2.4% at the peak workload | VDD 1.69%, VDD_MSG 2.20%, VSS 2.15% | sixth full pass, `signoff` ir | e3c442b |
| IR grid model with the bumps | 3% at 1.25 times the budget | VDD 2.74%, VDD_MSG 2.70%, VSS 2.80% | `make grid-model` on the pass's placement | e3c442b |
| SLVT share | at most 32% of cells | 5.41% (4,690 of 86,618) | `make slvt-share` on the final database | e3c442b |
| Outline | 1.5:1, at most 45,640 um2 | die 261.63 x 174.42 um, 1.5000:1, 45,634 um2 | `make floorplan-final`, `signoff` goals | e3c442b |
| Utilization | 53% | 52.4% of 43,768 um2 (cells and macros, fill left out) | `make floorplan-final` | e3c442b |
| Global-route overflow | 0 | 0 | sixth full pass | e3c442b |
| Routing rules | 0 violations | 0 | sixth full pass, `signoff` routing | e3c442b |
| DRC and LVS | no error beyond a stock block's | `signoff` drc and lvs pass | sixth full pass | e3c442b |
| Equivalence, RTL match and gate-level bench | proved, every run passes | `signoff` equiv, rtl and gatesim pass (22 of 22 gate-level runs) | sixth full pass | e3c442b |
| Scan shift, every chain | every bit | 16 chains (11 x 665, 214, 4 x 669 or 670), 0 wrong | `make scan-sim` on the final netlist | e3c442b |
| Four-state reset | no control output unknown | passes | `make fourstate-sim` on the final netlist | e3c442b |
| Power-down | every always-on flop and output known, reports match | VDD_MSG off: passes (20,151 cycles, 5 of 5 report beats match); the control run passes (21,891 cycles, 17 of 17 beats) | `make powerdown-sim` on the final netlist | e3c442b |
| Clamp rule after routing | no unclamped net | 177 nets leave VDD_MSG, 0 unclamped | `make domain-final` | e3c442b |
| Floorplan and scan rules on the routed database | all | 11 of 11 | `make floorplan-final` | e3c442b |
| Coverage, lines and branches | 90% | 99.4% and 98.1% | sixth full pass, `signoff` coverage | e3c442b |
| Mutants, all and control | 85% and 70% | 90.0% and 75% (27 of 30 and 15 of 20; the sign-off counts a hung mutant run as caught, see doc/verification.rst) | sixth full pass, `signoff` mutants | e3c442b |

The `signoff` figures come from `make signoff-full SIGNOFF_ARGS=--record` on
the build folder of that `make signoff`, after the pending list had been
brought up to date (the first run inside `make signoff` failed only on the
fifth pass's pending rows and record). Power at the peak-workload window is
114.2 mW (fakeram power is an estimate). runs/signoff.csv holds this pass's
figures.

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
| `make signoff` | The flow to GDS on 12 threads (`SIGNOFF_FLOW_THREADS`; results repeat only at a fixed count), then the views, the project's scripts with their faults and `signoff run` in seven parallel groups, and after `signoff run` the clock-slew and estimate-correlation reports. Ends with `signoff: N passed, N failed`. About two hours on a 15-core machine |
| `make clock-slew`, `make estimate-correlation` | Reports on the sign-off extraction in build/signoff/full: worst clock slew by tree, kind of pin and corner; clock arrivals and wire capacitance of the placement and global-route estimates against the extraction |

## Open

Open items, the first also in signoff/pending with its figure:

* Data slew misses the 320 ps Liberty limit at SS by up to 3.7 ps on three
  pins, the far loads of three `u_ingress` `re_wr_data` nets that cross to the
  fence. On this layout's extraction the SLVT twin of each driver brings them
  to 286 ps without touching a wire.
* The ECO stage (flow/eco.tcl) is off by default and has not run on this
  pass. Its `repair_timing` crashed (signal 11) on the fifth pass's database.
* Hold at FF keeps 1.2 ps and port skew 48.6 ps of 50.9 ps: neither has
  margin. The flow's clock correction (a 45 ps `reg_clk` source latency) is
  fitted to two passes' correlation and would need a new fit after a change
  to the tree.
* The tree's own pins are not judged by sign-off: three leaf buffers in the
  channel between RE1 and RE2 read 93 ps at their inputs at TT, and the
  memory clock pins up to 91.8 ps.
* The fence's cells fill 24.8% of its free area against 42.1% outside it.
  doc/plan.rst gives the reasons for its size; a smaller fence has not been
  tried.
* Four control mutants survive as equivalent at the ports, by reading, not by
  proof; the sign-off counts hung mutant runs as caught.
* Figures for the memories rest on fakeram views with a typical corner only,
  so their timing and power are estimates.
* The power-down fault run names no net after "the first of them" in its
  failure message.
