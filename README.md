# Nuthatch-MAD

Nuthatch-MAD is the two-step random-access (MsgA) detector of a 5G base-station
baseband SoC, one per carrier. For each PRACH occasion it correlates up to 16
receive streams against up to four Zadoff-Chu roots, detects preambles per
cyclic-shift zone, and runs up to four passes of least-squares channel
estimation and successive cancellation on the MsgA PUSCH DMRS. Reports and
channel estimates leave on a 128-bit AXI4-Stream. The block is hardened flat in
ASAP7 at 983.04 MHz, and the estimate-and-cancel side sits on the switched
supply VDD_MSG.

![Layout of release 1.2 (run 19): memories blue, VDD_MSG cells tan in the fence, always-on cells grey, M7 bands pale blue](runs/final_layout.png)

**Status: release 1.2 (commit cdd5057) is signed off and current.** RTL
frozen at 2e3afaf, with one change after freeze (ae6ed4a, the
`m_axis_tlast` reset, from the four-state simulation). The release run (run
19, runs/run_19.rst) was one `make signoff` from a clean checkout of cdd5057
with an empty build folder: the flow to GDS with the ECO and the router's
check after it, the views with their read-back, every project script with
its fault, and `signoff run` on every group, mode and corner. It ended
"signoff: 26 passed, 0 failed" and "SIGNOFF PASS nuthatch_mad: 29 passed",
and `signoff run --release` on the same build ended "SIGNOFF PASS
nuthatch_mad: 29 passed". A `signoff run --record` on that build wrote
runs/signoff.csv. The figures in the table below come from run 19 (commit
cdd5057).

Release 1.2 keeps release 1.1's RTL, outline, memories, power grid, bumps
and limits, and changes the flow, the SDC and the documents (doc/release.rst):
memories clocked through their own buffers, every clock-tree pin held to the
SDC's 83 ps clock-path limit, a clock-wire estimate fitted to the extraction
with a refitted 12.4 ps flow-only `reg_clk` latency, a 5 ps hold margin
before routing, and an ECO that restores hold on its own extraction and is
followed by the router's own checker in rounds. Against release 1.1 it has
2,206 hold-repair cells against 5,918 (160.8 against 431.4 um2, 35.3
against 100.9 ns summed at FF), +49.0 against +30.2 ps of setup at SS, +8.9
against +7.5 ps of hold at FF, 31.1 against 48.6 ps of port-register skew,
11,205 against 11,474 um2 of cells and 114.1 against 114.2 mW. Hold at SS
and TT (+24.3 and +15.1 against +32.4 and +20.2 ps) and the SLVT share
(5.79 against 5.43%) stay on the wrong side of release 1.1's: hold is
repaired to 5 ps before routing and to 10 ps by the ECO, where release 1.1
repaired to 15 ps on pessimistic estimates, and the repairs before routing
use slightly more SLVT.

Main carries the flow of the release 1.3 work, which signs off but does
not yet keep every margin of release 1.2, so it is not released. It moves
hold repair ahead of routing: delay stages on the early branches of the
`core_clk` tree, a fine last stage for the `reg_clk` balance and no
flow-only latency, scan chains stitched again on the built tree, the clock
network timed on the fitted placement estimate at global route, every port
held against the other clock's mean, layer resistance and capacitance fitted
to the extraction, and a 13 ps hold margin at global route (doc/plan.rst,
"Clock skew", "Clock-wire estimate", "Signal-wire estimate"). The ECO swaps
cells to SLVT until setup has 52 ps on its own extraction (doc/plan.rst,
"Setup after routing"). Run 24 (runs/run_24.rst) is its first run from
synthesis, a `make signoff` from a clean checkout taken up again twice at
the ECO, whose last ECO ran on a9316b3; `signoff run --release` on that build
(pending file of c3b488b) ended "SIGNOFF PASS nuthatch_mad: 29 passed". Against release 1.2 it
has setup +52.3 ps at SS (run 24, a9316b3; release 1.2's figures in
parentheses from run 19, cdd5057), 1,266 hold-repair cells (2,206), an ECO of 70
cells and 70 nets with no marker after its one route (854 buffers, 1,905
nets and 50 markers in four rounds), 11,134 um2 and 113.9 mW. It misses
four of the job's targets: hold at FF is +8.2 ps against +8.9, the
`core_clk` registers spread 61.2 ps at SS against 35, 452 hold-repair
cells sit on scan shift paths against 300, and the SLVT share rose from
5.79% to 6.07%. Release 1.2 therefore stays current and buildable from
cdd5057: check it out, link `build/` to an empty folder and run
`make signoff`.

Release 1.1 (commit aa9fffe, run 12, runs/release_1_1.rst) stays
buildable from its commit: check out aa9fffe, link `build/` to an empty
folder and run `make signoff`.

## Targets

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, every mode, SS | 0 ps | +49.0 ps in `func` and `msg_off`, +3,497 ps in `scan_shift` | release run (run 19), `signoff` slack | cdd5057 |
| Hold, every mode and corner | 0 ps | +24.3 ps at SS, +15.1 at TT, +8.9 at FF; at FF the same shift path (`u_frontend.u_correlator.g_lane[0].u_lane.lag[0]` to `job_lag[0][6]`) in every mode | release run (run 19), `signoff` slack | cdd5057 |
| Hold-repair cells (release 1.2) | at most half of release 1.1's by count, area and summed delay at FF; none within 50 ps of setup at SS | 2,206 cells, 160.8 um2, 35.3 ns (limits 2,959, 215.7 um2, 50.4 ns); none near setup | release run (run 19), `make hold-buffers` | cdd5057 |
| Port-register skew | 50.9 ps, and 45.8 ps for release 1.2 | 30.4, 29.4 and 31.1 ps at SS, TT and FF | release run (run 19), `signoff` clocks | cdd5057 |
| Clock slew at the registers | 60 ps at TT | 18.5 ps | release run (run 19), `signoff` clocks | cdd5057 |
| Clock-tree pins | the SDC's clock-path limit, 83 ps, at SS in every mode | every pin within it at every corner and mode; worst 77.0 ps at SS (`clkbuf_5_11_0_core_clk_regs_split1/A`) | release run (run 19), `make clock-slew` | cdd5057 |
| Slew, capacitance, fanout and port buffers | Liberty, SDC, a buffer at each port | met; worst data slew 269.4 ps at SS against 320 ps | release run (run 19), `signoff` electrical | cdd5057 |
| `core_clk` and `reg_clk` balance | balanced | mean register arrival at SS 356.6 and 345.3 ps, extracted; the balance read a gap of -10.7 ps with the flow's 12.4 ps latency, against -11.2 ps extracted | release run (run 19), `make estimate-correlation` | cdd5057 |
| Occasion cycles, full workload | at most 491,520 | 340,782 | release run (run 19), `signoff` bench, run `workload` | cdd5057 |
| Residual read to updated write | at most 7 cycles | 6 (12,288 updates) | release run (run 19), `make residual-latency` on the RTL, in `make signoff` | cdd5057 |
| Static IR drop, VDD and VDD_MSG | 2.4% at the peak workload | VDD 1.70%, VDD_MSG 2.09%, VSS 2.15% | release run (run 19), `signoff` ir | cdd5057 |
| IR grid model with the bumps | 3% at 1.25 times the budget | VDD 2.74%, VDD_MSG 2.70%, VSS 2.80% | release run (run 19), `make grid-model` on the release run's placement | cdd5057 |
| SLVT share | at most 32% of cells | 5.79% (4,801 of 82,966) | release run (run 19), `make slvt-share` on the final database | cdd5057 |
| Outline | 1.5:1, at most 45,640 um2 | die 261.63 x 174.42 um, 1.5000:1, 45,634 um2 | release run (run 19), `make floorplan-final`, `signoff` goals | cdd5057 |
| Utilization | 53% | 51.8% of 43,768 um2 (cells and macros, fill left out) | release run (run 19), `signoff` figures | cdd5057 |
| Global-route overflow | 0 | 0 | release run (run 19) | cdd5057 |
| Routing rules | 0 violations | 0 | release run (run 19), `signoff` routing | cdd5057 |
| DRC and LVS | no error beyond a stock block's | `signoff` drc and lvs pass | release run (run 19) | cdd5057 |
| Equivalence, RTL match and gate-level bench | proved, every run passes | `signoff` equiv, rtl and gatesim pass (22 of 22 gate-level runs) | release run (run 19) | cdd5057 |
| Scan shift, every chain | every bit | 16 chains (11 x 665, 214, 4 x 669 or 670), 0 wrong | release run (run 19), `make scan-sim` on the final netlist | cdd5057 |
| Four-state reset | no control output unknown | passes | release run (run 19), `make fourstate-sim` on the final netlist | cdd5057 |
| Power-down | every always-on flop and output known, reports match | VDD_MSG off: passes (20,151 cycles, 5 of 5 report beats match); the control run passes (21,891 cycles, 17 of 17 beats) | release run (run 19), `make powerdown-sim` on the final netlist | cdd5057 |
| Clamp rule after routing | no unclamped net | 177 nets leave VDD_MSG, 0 unclamped | release run (run 19), `make domain-final` | cdd5057 |
| Floorplan and scan rules on the routed database | all | 11 of 11 | release run (run 19), `make floorplan-final` | cdd5057 |
| Coverage, lines and branches | 90% | 99.4% and 98.1% | release run (run 19), `signoff` coverage | cdd5057 |
| Mutants, all and control | 85% and 70% | 90.0% and 75% (27 of 30 and 15 of 20; the eight survivors are proved equivalent in formal/, and the sign-off counts a hung mutant run as caught, see doc/verification.rst) | release run (run 19), `signoff` mutants | cdd5057 |

The `signoff` figures come from the `signoff run` inside the `make signoff`
of release 1.2's release run (run 19, cdd5057, build/signoff/full), and the
`signoff run --release` on the same build gave the same figures. Power at
the peak-workload window is 114.1 mW, 10.09 mW of it in the clock network
(fakeram power is an estimate). runs/signoff.csv holds these figures,
written by a `signoff run --record` on run 19's build.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | The specification: units, arithmetic, schedule, occasion flow, memories, clocks, resets, modes, power domains, floorplan and budgets |
| doc/interface.rst | Ports, ingress and report formats, registers, collisions, resets and power-down |
| doc/design_review.rst | Faults found in the plan, their fixes and the tests that cover them |
| doc/verification.rst | Model, cases, testbench runs, coverage and mutants |
| doc/integration.rst | Notes for chip integration: outline, bands, bumps, placement of the four instances, power sequence, clocks, budgets, scan and the hand-off views |
| doc/release.rst | Release 1.2: commit, views, figures against release 1.1 and known issues |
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
| `make signoff` | The flow to GDS on 12 threads (`SIGNOFF_FLOW_THREADS`; results repeat only at a fixed count), then the views with their checks, the project's scripts with their faults and `signoff run` in seven parallel groups, and after `signoff run` the clock-slew and hold-buffer checks with their faults, the estimate correlation and the read-back of the views. Ends with `signoff: N passed, N failed`. 3 hours 9 minutes on a 15-core machine in run 19 |
| `make clock-slew`, `make clock-slew-fault` | Every pin of the clock network against the SDC's 83 ps clock-path limit on the sign-off extraction, at each corner and mode; fails where a pin is over. The fault weakens one leaf buffer and must fail |
| `make hold-buffers`, `make hold-buffers-fault` | Every cell that hold repair added, by master with area and delay at FF, and its census by clock pair, kind of path, side of the fence and the slack it would leave; fails above release 1.3's bars (1,500 cells, 300 of them on scan shift paths, area and summed delay at FF falling with the count from release 1.2), or on a cell within 50 ps of setup at SS. The fault swaps a quarter of the cells to delay cells and must fail on summed delay |
| `make estimate-correlation` | Clock arrivals, wire capacitance and wire delay of the placement and global-route estimates against the extraction, and the clock-wire setting fitted to it, checked on the database after the tree |
| `make views` | The hand-off views from the routed database into build/views (doc/integration.rst, "Hand-off views") |
| `make views-check`, `make views-read` | The views read back: the abstract and GDS against the M7 bands, the bumps and the outline; the Liberty models against the block's own timing, the netlist, SPEF and mode SDCs in OpenSTA, and the UPF against the clamp rule. `views-check-fault` and `views-read-fault` show each check failing on bad views |

## Open

Release 1.2's release run (run 19) left nothing open. signoff/pending
lists the one miss of main's flow in run 24 (a9316b3), the hold census's
shift-path bar. These points remain:

* Hold at FF in run 24 (a9316b3) is +8.2 ps in `func` and `msg_off` and
  +8.5 ps in `scan_shift`, on `s_axis_tdata[62]` into
  `u_ingress.beat_data[62]`, against release 1.2's +8.9 ps. The ECO read the
  path at 10 ps or more, gave it no buffer and read +8.4 ps after routing
  the nets of its buffers. It times hold after its route but does not
  repair again there. The register is among the latest on the tree.
* `core_clk` registers: 61.2 ps apart at SS in run 24 (a9316b3), 39.0 ps
  between the 1st and 99th percentiles, against the 35 ps target
  (doc/plan.rst, "Clock skew"); 46.1 ps in run 21 (e3d9670) and 52.5 ps in
  run 19 (cdd5057). Two lone early registers and the late leaf of the
  ingress port registers set it; the delay stages only delay early branches
  of 50 registers or more. `reg_clk` lies 11.5 ps after `core_clk`'s mean,
  where the balance read -0.1 ps on its estimate.
* Hold-repair cells in run 24 (a9316b3): 1,266 (92.3 um2, 19.4 ns summed at
  FF; bars 1,500, 109.35 um2 and 24.0 ns), none within 50 ps of setup, but
  452 on scan shift paths against 300 (508 in run 21, e3d9670, with the
  re-stitch's headroom at 7 ps rather than 5). `make hold-buffers` fails on
  that bar (signoff/pending).
* The SLVT share is 6.07% in run 24 (a9316b3) against 5.79% in release 1.2;
  the routed layout brought 6.03% into the ECO, and which repair before
  routing added the rise was not traced.
* The global-route estimate reads the worst setup paths up to 38 ps too
  well, from the launch clock of the RE read and lane stream registers and
  their bus loads, while it is pessimistic at the median (run 25: scripts/eco_census.tcl on
  run 23's database, which the flow of 8b0370f built, runs/run_25.rst). The
  ECO takes those paths to 52 ps on its extraction with SLVT swaps (34 on
  that database with the ECO of 3379b8b in run 25, 37 in run 24, a9316b3).
* The ECO routes only the nets that it changes, beside the others held as
  special wiring, and its checker confirmed no marker in run 24 (a9316b3).
  Routing plain the held nets near the changes (run 24's second ECO,
  0b2cf62) gave 34 confirmed markers and cost hold, and a route with every
  kept net plain (run 22, cut-down ECO sessions on run 19's database of
  cdd5057, runs/eco_plain_route.rst) stalled at 96 violations, so neither
  is in the flow. A layout
  whose ECO needs buffers on held metal may still meet markers, which the
  check rounds route again.
* Hold at SS and TT and the SLVT share stay on the wrong side of release
  1.1's (Status, above).
* The tree keeps the tree builder's 989 dummy loads (117.4 um2 in run 19,
  cdd5057, `scripts/clock_cells.tcl`). Built without them on run 19's
  placement (run 20, the flow of d861a54 with the tree builder's
  `-dont_use_dummy_load`, runs/dummy_loads.rst), the clock network fell from 363.6 to
  246.2 um2 and the hold buffers before routing from 557 to 544, with setup
  +40.1 ps on the global-route estimate after a second repair; that tree
  has not been routed or signed off.
* The ECO runs after routing, on a fully wired database. `repair_timing`
  there crashes in OpenROAD's global router unless an incremental global
  route is open, and the timer aborts when `scan_shift` is read with another
  mode, so the stage times each mode in a session of its own and bounds the
  ports against both clocks (runs/eco_crash/README.rst). It times SS and FF;
  TT is read at sign-off only.
* The fence's cells fill 24.3% of its free area against 41.0% outside it
  (run 19, cdd5057, `make floorplan-final`).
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
