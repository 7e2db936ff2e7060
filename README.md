# Nuthatch-MAD

Nuthatch-MAD is the two-step random-access (MsgA) detector of a 5G base-station
baseband SoC, one per carrier. For each PRACH occasion it correlates up to 16
receive streams against up to four Zadoff-Chu roots, detects preambles per
cyclic-shift zone, and runs up to four passes of least-squares channel
estimation and successive cancellation on the MsgA PUSCH DMRS. Reports and
channel estimates leave on a 128-bit AXI4-Stream. The block is hardened flat in
ASAP7 at 983.04 MHz, and the estimate-and-cancel side sits on the switched
supply VDD_MSG.

![Layout of release 1.1 (run 12): memories blue, VDD_MSG cells tan in the fence, always-on cells grey, M7 bands pale blue](runs/final_layout.png)

**Status: release 1.1 (commit aa9fffe) is signed off and current. Main's later flow is not signed off (runs 14 and 17, below).** RTL frozen at
2e3afaf, with one change after freeze (ae6ed4a, the `m_axis_tlast` reset,
from the four-state simulation). The release run (run 12,
runs/release_1_1.rst) was one `make signoff` from a clean checkout of
aa9fffe with an empty build folder: the flow to GDS with the full ECO, the
views with their read-back, every project script with its fault, and
`signoff run` on every group, mode and corner. It ended "signoff: 24 passed, 0 failed" and
"SIGNOFF PASS nuthatch_mad: 29 passed", and `signoff run --release` on the
same build ended "SIGNOFF PASS nuthatch_mad: 29 passed". The figures in the
table below come from run 12 (commit aa9fffe). To rebuild release 1.1,
check out aa9fffe, link `build/` to an empty folder and run `make signoff`.

**Release 1.2 is not out.** Main carries the hold-recovery and clock
work on the same RTL, outline, memories and limits: memories clocked
through their own buffers, tree nets held to the SDC's new 83 ps clock-path
limit, a clock-wire estimate fitted to the extraction with a refitted 12.4 ps
flow-only `reg_clk` latency, a 5 ps hold margin before routing, and an ECO
that restores hold on its own extraction and then runs the router's own
checker over its routes in rounds. Its first release run (run 14,
runs/release_1_2.rst, commit 6e12d2e) left 2,038 hold-repair cells against
5,918 (148.6 against 431.4 um2), with +46.1 ps of setup at SS, +9.7 ps of
hold at FF, 31.5 ps of port-register skew, no tree pin over 83 ps, 11,192 um2
of cells and 114.1 mW, and did not sign off: five nets were open on cells
that the ECO had put back, and the routing check found 52 spacing markers
where the ECO's routes met metal that it held. The ECO no longer puts cells
back, and the checker rounds took run 14's 52 markers to 5 on its database
without closing them (runs 15 and 16, on the flow of 6e12d2e and the ECO and check of ec40197 to c526e48, runs/eco_check.rst). Run 17 (runs/run_17.rst), a `make signoff` of ed128a5 whose checker
rounds were replaced by those of c526e48 before its ECO, is the nearest to a
release so far: "signoff: 25 passed, 1 failed", with the sign-off open only on
3 routing markers at one spot on M5 beside a clock net, which its last round
left, and on the record. It met every figure target of release 1.2: 2,206
hold-repair cells (160.8 um2, 35.3 ns at FF, none near setup), +48.9 ps of
setup at SS, +8.8 ps of hold at FF, 31.1 ps of port-register skew, no tree pin
over 83 ps (worst 77.0 ps at SS), 11,205 um2 of cells and 114.1 mW. A fourth
round on its database cleared the 3 markers, after which the sign-off's
routing, LVS and DRC checks found nothing there (run 18: run 17's database,
the check of c526e48 with six rounds); the flow allows six rounds from
a63f107 on, and no full run has used them. Release 1.2 waits for a
release run of that flow. Hold at SS and TT (+24.4 and +15.2 against +32.4
and +20.2 ps) and the SLVT share (5.79 against 5.43%) stay on the wrong side
of release 1.1's: hold is repaired to 5 ps before routing and to 10 ps by the
ECO, and the repairs before routing use slightly more SLVT.

## Targets

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, every mode, SS | 0 ps | +30.2 ps in `func` and `msg_off`, +3,498 ps in `scan_shift` | release run (run 12), `signoff` slack | aa9fffe |
| Hold, every mode and corner | 0 ps | +32.4 ps at SS, +20.2 at TT, +7.5 at FF, the same path (`u_regs.det_thr[0]` to `u_ingress.occ_copy[24]`) in every mode | release run (run 12), `signoff` slack | aa9fffe |
| Port-register skew | 50.9 ps | 48.6 ps at SS | release run (run 12), `signoff` clocks | aa9fffe |
| Clock slew at the registers | 60 ps at TT | 46.9 ps (70.3 ps at SS) | release run (run 12), `signoff` clocks and `make clock-slew` | aa9fffe |
| Slew, capacitance, fanout and port buffers | Liberty, SDC, a buffer at each port | met; worst data slew 285.7 ps at SS against 320 ps (the ECO swaps 11 drivers of pins over 288 ps to SLVT) | release run (run 12), `signoff` electrical | aa9fffe |
| `core_clk` and `reg_clk` balance | balanced | mean arrival at SS 357.7 and 369.0 ps, extracted | release run (run 12), `make estimate-correlation` | aa9fffe |
| Occasion cycles, full workload | at most 491,520 | 340,782 | release run (run 12), `signoff` bench, run `workload` | aa9fffe |
| Residual read to updated write | at most 7 cycles | 6 (12,288 updates) | release run (run 12), `make residual-latency` on the RTL, in `make signoff` | aa9fffe |
| Static IR drop, VDD and VDD_MSG | 2.4% at the peak workload | VDD 1.69%, VDD_MSG 2.20%, VSS 2.15% | release run (run 12), `signoff` ir | aa9fffe |
| IR grid model with the bumps | 3% at 1.25 times the budget | VDD 2.74%, VDD_MSG 2.70%, VSS 2.80% | release run (run 12), `make grid-model` on the release run's placement | aa9fffe |
| SLVT share | at most 32% of cells | 5.43% (4,704 of 86,646) | release run (run 12), `make slvt-share` on the final database | aa9fffe |
| Outline | 1.5:1, at most 45,640 um2 | die 261.63 x 174.42 um, 1.5000:1, 45,634 um2 | release run (run 12), `make floorplan-final`, `signoff` goals | aa9fffe |
| Utilization | 53% | 52.4% of 43,768 um2 (cells and macros, fill left out) | release run (run 12), `make floorplan-final` | aa9fffe |
| Global-route overflow | 0 | 0 | release run (run 12) | aa9fffe |
| Routing rules | 0 violations | 0 | release run (run 12), `signoff` routing | aa9fffe |
| DRC and LVS | no error beyond a stock block's | `signoff` drc and lvs pass | release run (run 12) | aa9fffe |
| Equivalence, RTL match and gate-level bench | proved, every run passes | `signoff` equiv, rtl and gatesim pass (22 of 22 gate-level runs) | release run (run 12) | aa9fffe |
| Scan shift, every chain | every bit | 16 chains (11 x 665, 214, 4 x 669 or 670), 0 wrong | release run (run 12), `make scan-sim` on the final netlist | aa9fffe |
| Four-state reset | no control output unknown | passes | release run (run 12), `make fourstate-sim` on the final netlist | aa9fffe |
| Power-down | every always-on flop and output known, reports match | VDD_MSG off: passes (20,151 cycles, 5 of 5 report beats match); the control run passes (21,891 cycles, 17 of 17 beats) | release run (run 12), `make powerdown-sim` on the final netlist | aa9fffe |
| Clamp rule after routing | no unclamped net | 177 nets leave VDD_MSG, 0 unclamped | release run (run 12), `make domain-final` | aa9fffe |
| Floorplan and scan rules on the routed database | all | 11 of 11 | release run (run 12), `make floorplan-final` | aa9fffe |
| Coverage, lines and branches | 90% | 99.4% and 98.1% | release run (run 12), `signoff` coverage | aa9fffe |
| Mutants, all and control | 85% and 70% | 90.0% and 75% (27 of 30 and 15 of 20; the eight survivors are proved equivalent in formal/, and the sign-off counts a hung mutant run as caught, see doc/verification.rst) | release run (run 12), `signoff` mutants | aa9fffe |

The `signoff` figures come from the `signoff run` inside the `make signoff`
of release 1.1's release run (run 12, aa9fffe, build/signoff/full). Power at the peak-workload window is
114.2 mW (fakeram power is an estimate). runs/signoff.csv held these
figures, written by a `signoff run --record` on run 12's build, until it was
recorded again on run 17's build (see "Open"). The
same run counted 5,918 hold buffers, 2 of them on paths within 50 ps of setup
at SS (`make hold-buffers`).

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | The specification: units, arithmetic, schedule, occasion flow, memories, clocks, resets, modes, power domains, floorplan and budgets |
| doc/interface.rst | Ports, ingress and report formats, registers, collisions, resets and power-down |
| doc/design_review.rst | Faults found in the plan, their fixes and the tests that cover them |
| doc/verification.rst | Model, cases, testbench runs, coverage and mutants |
| doc/integration.rst | Notes for chip integration: outline, bands, bumps, placement of the four instances, power sequence, clocks, budgets, scan and the hand-off views |
| doc/release.rst | Release 1.1: commit, views, figures and known issues |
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
| `make flow-report` | Placed timing, congestion, utilization and a picture of the placement |
| `make layout-picture` | The picture above, drawn from the final database into runs/final_layout.png |
| `make flow-final` | The flow to the final database and GDS, stage by stage on content stamps. The ECO stage (flow/eco.tcl) swaps flavours for setup and slew, adds hold buffers in every mode and routes only the changed nets, and the router's checker then runs over those nets in rounds that route the nets at each marker again (flow/eco_check.tcl); `MAD_ECO=0` runs the swap-only ECO of release 1.0 |
| `make signoff` | The flow to GDS on 12 threads (`SIGNOFF_FLOW_THREADS`; results repeat only at a fixed count), then the views with their checks, the project's scripts with their faults and `signoff run` in seven parallel groups, and after `signoff run` the clock-slew and hold-buffer checks with their faults, the estimate correlation and the read-back of the views. Ends with `signoff: N passed, N failed`. About two hours on a 15-core machine |
| `make clock-slew`, `make clock-slew-fault` | Every pin of the clock network against the SDC's 83 ps clock-path limit on the sign-off extraction, at each corner and mode; fails where a pin is over. The fault weakens one leaf buffer and must fail |
| `make hold-buffers`, `make hold-buffers-fault` | Every cell that hold repair added, by master with area and delay at FF, and its census by clock pair, kind of path, side of the fence and the slack it would leave; fails above half of release 1.1's count, area or summed delay, or on a cell within 50 ps of setup at SS. The fault swaps a quarter of the cells to delay cells and must fail on summed delay |
| `make estimate-correlation` | Clock arrivals, wire capacitance and wire delay of the placement and global-route estimates against the extraction, and the clock-wire setting fitted to it, checked on the database after the tree |
| `make views` | The hand-off views from the routed database into build/views (doc/integration.rst, "Hand-off views") |
| `make views-check`, `make views-read` | The views read back: the abstract and GDS against the M7 bands, the bumps and the outline; the Liberty models against the block's own timing, the netlist, SPEF and mode SDCs in OpenSTA, and the UPF against the clamp rule. `views-check-fault` and `views-read-fault` show each check failing on bad views |

## Open

signoff/pending is empty. Run 17 (ed128a5 with the check of c526e48), the
last sign-off run, left 3 routing markers at one spot, and a fourth round
of the check on its result closed them (run 18); the flow now allows six
rounds. runs/signoff.csv holds run 17's figures, written by `signoff run
--record` on its build (cell area 11,204.6 um2, wire length 472,918 um,
setup +48.9 ps, hold +8.8 ps, 114.09 mW), since release 1.1's lie more than
2% from main's layout (11,474.2 um2 and 494,484 um). A release run of this
flow has not been made yet; if it leaves a marker, the routing check fails
with no pending row to hold it. These points remain:

* The ECO routes its nets beside the others held as special wiring, and the
  detailed router counts no violation where its checker finds end-of-line
  and corner-spacing markers on M2 to M5. The rounds of flow/eco_check.tcl
  take them down (52, 14, 7 and 5 on run 14's result, runs/eco_check.rst;
  50, 19, 13 and 3 in run 17, runs/run_17.rst), and a fourth round on run
  17's result closed the last spot, after which the sign-off's routing and
  LVS checks found no marker and no open net there (run 18). The flow now
  allows six rounds; no full run has used them yet. Three rounds were not
  enough, and some pairs come back at the same spot after both
  nets are routed afresh. A double-spacing rule on the rerouted nets left
  the router with 360 violations and was stopped. Routing the ECO's nets
  without held wiring, or holding fewer nets near them, has not been tried.
* With a 5 ps hold margin before routing the ECO adds 783 to 854 hold
  buffers and routes about 1,850 nets again (runs 14 and 17, commits 6e12d2e
  and ed128a5). A 15 ps margin at global route met 3,914 endpoints there
  (run 15, the tree of run 14 with the flow of 6e12d2e), which would take the count past the
  release 1.2 target, so the margin stays.
* The balance adds whole stages of about 24 ps, so the refitted 12.4 ps
  `reg_clk` latency moved the balance one stage rather than closing the gap:
  on the tree of run 17 (ed128a5) it stopped with `reg_clk` 10.7 ps before `core_clk`
  on its estimate, where run 14's stopped 1.0 ps after. The flow's gap now
  agrees with the extraction's (-11.3 ps) within 0.6 ps, but the earlier
  `reg_clk` took the hold cells on `reg_clk` to `core_clk` paths from 161 to
  268, and the ECO's extraction read hold 10.2 ps short before the ECO,
  against 2.3 ps in run 14. A finer last balance stage has not been tried.
* The tree keeps 989 dummy loads of the tree builder (117 um2 in run 14,
  `scripts/clock_cells.tcl`); building it without them has not been tried.
* The ECO runs after routing, on a fully wired database. `repair_timing`
  there crashes in OpenROAD's global router unless an incremental global
  route is open, and the timer aborts when `scan_shift` is read with another
  mode, so the stage times each mode in a session of its own and bounds the
  ports against both clocks (runs/eco_crash/README.rst). It times SS and FF;
  TT is read at sign-off only.
* The fence's cells fill 24.8% of its free area against 42.1% outside it
  (run 12, `make floorplan-final`).
  doc/plan.rst gives the reasons for its size; a smaller fence has not been
  tried.
* The sign-off still counts eight mutants of its draw as survivors, since
  its own proof covers the whole block for about a minute. All eight are
  proved equivalent in formal/ (`make mutant-proofs`, each proof with fault
  runs that end in counterexamples). The proofs start every register at
  zero, and those of 95, 96 and 100 rest on block rules proved in parts,
  each part assuming only rules that other parts prove
  (doc/verification.rst).
* Figures for the memories rest on fakeram views with a typical corner only,
  so their timing and power are estimates. The Liberty views carry neither
  the memories' 10% derate nor the block's 5%.
* The Liberty views are written by `write_timing_model`, which builds output
  arcs from the latest path only. The early models are derived from them by
  shifting those arcs (doc/integration.rst); their tables keep the late
  path's input slew. The files are not byte-for-byte repeatable, since the
  order of some timing groups changes between sessions.
* The power-down fault run names no net after "the first of them" in its
  failure message.
