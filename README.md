# Nuthatch-MAD

Nuthatch-MAD is the two-step random-access (MsgA) detector of a 5G base-station
baseband SoC, one per carrier. For each PRACH occasion it correlates up to 16
receive streams against up to four Zadoff-Chu roots, detects preambles per
cyclic-shift zone, and runs up to four passes of least-squares channel
estimation and successive cancellation on the MsgA PUSCH DMRS. Reports and
channel estimates leave on a 128-bit AXI4-Stream. The block is hardened flat in
ASAP7 at 983.04 MHz, and the estimate-and-cancel side sits on the switched
supply VDD_MSG.

![Layout of release 1.3 (run 27): memories blue, VDD_MSG cells tan in the fence, always-on cells grey, M7 bands pale blue](runs/final_layout.png)

**Status: release 1.3 (commit aaf3ac6) is signed off and current.** RTL
frozen at 2e3afaf, with one change after freeze (ae6ed4a, the
`m_axis_tlast` reset, from the four-state simulation); testbench unchanged
since aa9fffe. The release run (run 27, runs/run_27.rst) was one `make
signoff` from a clean checkout of aaf3ac6 with an empty build folder: the
flow to GDS with the ECO and the router's check after it, the views with
their read-back, every project script with its fault, and `signoff run` on
every group, mode and corner. Its `signoff run` ended "SIGNOFF PASS
nuthatch_mad: 29 passed", and `make signoff` ended "signoff: 25 passed, 1 failed", the
failure being `hold-buffers` on its shift-path bar, which signoff/pending
lists. `signoff run --release` on the same build ended "SIGNOFF PASS nuthatch_mad: 29 passed",
and a `signoff run --record` on that build ("SIGNOFF PASS nuthatch_mad: 28 passed", the record check itself not applicable) wrote
runs/signoff.csv. The figures in the table below come from run 27 (commit
aaf3ac6) unless a row names another run.

Release 1.3 keeps the RTL, outline, memories, power grid, bumps and limits
of release 1.2 and changes the flow and the documents (doc/release.rst). It
moves hold repair ahead of routing: delay stages on the early branches of
the `core_clk` tree and registers on branch nets moved onto leaf nets, a
fine last stage for the `reg_clk` balance and no flow-only latency, scan
chains stitched again on the built tree, layer resistance and capacitance
fitted to the extraction, and a 13 ps hold margin at global route
(doc/plan.rst, "Clock skew", "Clock-wire estimate", "Signal-wire
estimate"). The ECO after routing swaps cells to SLVT until setup has 52 ps
on its own extraction, buffers hold below 12 ps and routes only the nets
that it changes ("Setup after routing", "Hold after the ECO's route").
Against release 1.2 (run 19, cdd5057; its figures in parentheses) it has
setup +52.3 ps at SS (+49.0), hold +18.7, +17.7 and +10.8 ps at SS, TT and
FF (+24.3, +15.1, +8.9), 1,322 hold-repair cells (2,206), an ECO of 142
cells and 211 nets (882 cells, 1,905 nets), `core_clk` registers within
44.7 ps at SS (52.5), 11,138 um2 (11,205) and 113.95 mW (114.1).

It misses three of its own targets, listed under Open: the `core_clk`
spread of 35 ps, 300 hold-repair cells on scan shift paths, and no marker
from the router's check after the ECO's one route. Against run 19
(cdd5057), run 27 (aaf3ac6) has hold at SS (+18.7 against +24.3 ps), the SLVT share (6.01 against 5.79%), register clock slew
(19.8 against 18.5 ps at TT), data slew (277.7 against 269.4 ps at SS) and
VDD_MSG's static drop (2.10 against 2.09%) moved the wrong way inside their
limits (doc/release.rst gives why). Hold at SS and TT stays below release
1.1's (+32.4 and +20.2 ps in run 12, aa9fffe), which repaired to 15 ps on pessimistic
estimates.

Release 1.2 (commit cdd5057, run 19, runs/run_19.rst) and release 1.1
(commit aa9fffe, run 12, runs/release_1_1.rst) stay buildable from their
commits: check one out, link `build/` to an empty folder and run `make
signoff`.

## Targets

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, every mode, SS | 0 ps; at least release 1.2's +49.0 ps | +52.3 ps in `func` and `msg_off`, +3,499 ps in `scan_shift` | release run (run 27), `signoff` slack | aaf3ac6 |
| Hold, every mode and corner | 0 ps; at FF at least release 1.2's +8.9 ps | +18.7 ps at SS, +17.7 at TT, +10.8 at FF; at FF the port path `s_axis_tdata[13]` to `u_ingress.beat_data[13]` in every mode | release run (run 27), `signoff` slack | aaf3ac6 |
| Hold-repair cells (release 1.3) | 1,500 cells, 109.35 um2, 24.0 ns at FF; 300 on scan shift paths; none within 50 ps of setup at SS | 1,322 cells, 96.37 um2, 20.3 ns; **470 on scan shift paths (missed, signoff/pending)**; none near setup | release run (run 27), `make hold-buffers` | aaf3ac6 |
| ECO after routing (release 1.3) | 200 cells, 500 nets; no marker from the router's check after its one route | 142 cells (46 setup swaps, 1 slew swap, 94 buffers, 1 taken out), 211 nets; **4 markers at one spot, cleared by one more round (missed)** | release run (run 27), flow/eco.tcl and flow/eco_check.tcl logs | aaf3ac6 |
| `core_clk` register spread at SS | 35 ps (doc/plan.rst, "Clock skew") | **44.7 ps, 360.6 to 405.3 ps (missed, signoff/pending)**; 39.1 ps from the 1st to the 99th percentile | release run (run 27), `scripts/insertion_delay.tcl` | aaf3ac6 |
| Port-register skew | 45.8 ps (release 1.2 on) | 27.6, 22.0 and 21.4 ps at SS, TT and FF | release run (run 27), `signoff` clocks | aaf3ac6 |
| Clock slew at the registers | 60 ps at TT | 19.8 ps | release run (run 27), `signoff` clocks | aaf3ac6 |
| Clock-tree pins | the SDC's clock-path limit, 83 ps, at SS in every mode | every pin within it at every corner and mode; worst 67.3 ps at SS (`clkbuf_leaf_180_core_clk_regs/A`) | release run (run 27), `make clock-slew` | aaf3ac6 |
| Slew, capacitance, fanout and port buffers | Liberty, SDC, a buffer at each port | met; worst data slew 277.7 ps at SS against 320 ps | release run (run 27), `signoff` electrical | aaf3ac6 |
| `core_clk` and `reg_clk` balance | balanced; no flow-only latency while the fitted estimate reads within 10 ps of the extraction | mean register arrival at SS 377.7 and 388.9 ps, extracted; the fitted clock wires read `reg_clk` 1.8 ps after `core_clk`, the extraction 11.1 ps (9.3 ps to match), so the flow carries no latency | release run (run 27), `make estimate-correlation` | aaf3ac6 |
| Occasion cycles, full workload | at most 491,520 | 340,782 | release run (run 27), `signoff` bench, run `workload` | aaf3ac6 |
| Residual read to updated write | at most 7 cycles | 6 (12,288 updates) | release run (run 27), `make residual-latency` on the RTL, in `make signoff` | aaf3ac6 |
| Static IR drop, VDD and VDD_MSG | 2.4% at the peak workload | VDD 1.67%, VDD_MSG 2.10%, VSS 2.15% | release run (run 27), `signoff` ir | aaf3ac6 |
| IR grid model with the bumps | 3% at 1.25 times the budget | VDD 2.76%, VDD_MSG 2.70%, VSS 2.80% | release run (run 27), `make grid-model` on the release run's placement | aaf3ac6 |
| SLVT share | at most 32% of cells | 6.01% (4,934 of 82,123) | release run (run 27), `make slvt-share` on the final database | aaf3ac6 |
| Outline | 1.5:1, at most 45,640 um2 | die 261.63 x 174.42 um, 1.5000:1, 45,634 um2 | release run (run 27), `make floorplan-final`, `signoff` goals | aaf3ac6 |
| Utilization | 53% | 51.6% of 43,768 um2 (cells and macros, fill left out) | release run (run 27), `signoff` figures | aaf3ac6 |
| Global-route overflow | 0 | 0 | release run (run 27) | aaf3ac6 |
| Routing rules | 0 violations | 0 | release run (run 27), `signoff` routing | aaf3ac6 |
| DRC and LVS | no error beyond a stock block's | `signoff` drc and lvs pass | release run (run 27) | aaf3ac6 |
| Equivalence, RTL match and gate-level bench | proved, every run passes | `signoff` equiv, rtl and gatesim pass (22 of 22 gate-level runs) | release run (run 27) | aaf3ac6 |
| Scan shift, every chain | every bit | 16 chains (11 x 665, 214, 4 x 669 or 670), 0 wrong | release run (run 27), `make scan-sim` on the final netlist | aaf3ac6 |
| Four-state reset | no control output unknown | passes | release run (run 27), `make fourstate-sim` on the final netlist | aaf3ac6 |
| Power-down | every always-on flop and output known, reports match | VDD_MSG off: passes (20,151 cycles, 5 of 5 report beats match); the control run passes (21,891 cycles, 17 of 17 beats) | release run (run 27), `make powerdown-sim` on the final netlist | aaf3ac6 |
| Clamp rule after routing | no unclamped net | 177 nets leave VDD_MSG, 0 unclamped | release run (run 27), `make domain-final` | aaf3ac6 |
| Floorplan and scan rules on the routed database | all | 11 of 11 | release run (run 27), `make floorplan-final` | aaf3ac6 |
| Coverage, lines and branches | 90% | 99.4% and 98.1% | release run (run 27), `signoff` coverage | aaf3ac6 |
| Mutants, all and control | 85% and 70% | 90.0% and 75% (27 of 30 and 15 of 20; the eight survivors are proved equivalent in formal/, and the sign-off counts a hung mutant run as caught, see doc/verification.rst) | release run (run 27), `signoff` mutants | aaf3ac6 |

The `signoff` figures come from the `signoff run` inside the `make signoff`
of release 1.3's release run (run 27, aaf3ac6, build/signoff/full), and the
`signoff run --release` on the same build gave the same verdict. Power at
the peak-workload window is 113.95 mW, 9.91 mW of it in the clock network
(fakeram power is an estimate). runs/signoff.csv holds these figures,
written by a `signoff run --record` on run 27's build.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | The specification: units, arithmetic, schedule, occasion flow, memories, clocks, resets, modes, power domains, floorplan and budgets |
| doc/interface.rst | Ports, ingress and report formats, registers, collisions, resets and power-down |
| doc/design_review.rst | Faults found in the plan, their fixes and the tests that cover them |
| doc/verification.rst | Model, cases, testbench runs, coverage and mutants |
| doc/integration.rst | Notes for chip integration: outline, bands, bumps, placement of the four instances, power sequence, clocks, budgets, scan and the hand-off views |
| doc/release.rst | Release 1.3: commit, views, figures against release 1.2 and known issues |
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
| `make signoff` | The flow to GDS on 12 threads (`SIGNOFF_FLOW_THREADS`; results repeat only at a fixed count), then the views with their checks, the project's scripts with their faults and `signoff run` in seven parallel groups, and after `signoff run` the clock-slew and hold-buffer checks with their faults, the estimate correlation and the read-back of the views. Ends with `signoff: N passed, N failed`. 3 hours 24 minutes on a 15-core machine in run 27 |
| `make clock-slew`, `make clock-slew-fault` | Every pin of the clock network against the SDC's 83 ps clock-path limit on the sign-off extraction, at each corner and mode; fails where a pin is over. The fault weakens one leaf buffer and must fail |
| `make hold-buffers`, `make hold-buffers-fault` | Every cell that hold repair added, by master with area and delay at FF, and its census by clock pair, kind of path, side of the fence and the slack it would leave; fails above release 1.3's bars (1,500 cells, 300 of them on scan shift paths, area and summed delay at FF falling with the count from release 1.2), or on a cell within 50 ps of setup at SS. The fault swaps a quarter of the cells to delay cells and must fail on summed delay |
| `make estimate-correlation` | Clock arrivals, wire capacitance and wire delay of the placement and global-route estimates against the extraction, and the clock-wire setting fitted to it, checked on the database after the tree |
| `make views` | The hand-off views from the routed database into build/views (doc/integration.rst, "Hand-off views") |
| `make views-check`, `make views-read` | The views read back: the abstract and GDS against the M7 bands, the bumps and the outline; the Liberty models against the block's own timing, the netlist, SPEF and mode SDCs in OpenSTA, and the UPF against the clamp rule. `views-check-fault` and `views-read-fault` show each check failing on bad views |

## Open

signoff/pending lists the two targets of release 1.3 that three attempts
have missed, each with its best figure and its cause (`hold-buffers` and
`core-clk-skew`). These points remain:

* `core_clk` registers: 44.7 ps apart at SS in run 27 (aaf3ac6), 39.1 ps
  between the 1st and 99th percentiles, against the 35 ps target
  (doc/plan.rst, "Clock skew"); 46.1 ps in run 21 (e3d9670), 61.2 ps in run
  24 (a9316b3) and 52.5 ps in release 1.2 (run 19, cdd5057). The late end is the branch under
  `clkbuf_5_10_0`, the ingress port registers at the west edge, late by
  about 6 ps at that buffer's output against its siblings on run 24's
  tree and by more on the long nets below it; the delay stages only delay
  early branches, and no step speeds up a late one. On the placement
  estimate a larger tap driver took 3.4 ps off it (run 24's tree,
  a9316b3), and moving its tap `clkbuf_6_21__f` among its leaves or the
  memories' clock buffers off its parent net took no more than 3 ps (run
  27's tree, aaf3ac6; doc/plan.rst).
* Hold-repair cells on scan shift paths: 470 in run 27 (aaf3ac6) against
  300; 452 in run 24 (a9316b3), 508 in run 21 (e3d9670), and 350 at global
  route with no re-stitch headroom (run 28, a36db14's flow, not routed,
  12% more chain wire). Nearly all come from the repair at global route,
  whose 13 ps margin lies inside a shift link's own hold slack
  (runs/run_28.rst). `make hold-buffers` fails on that bar.
* The router's checker confirmed four end-of-line markers at one spot on M4
  after the ECO's route in run 27 (aaf3ac6), on `re_wr_data[30]`, routed
  again for two memory-input buffers that the 2 ps allowance for the ECO's
  route added, against a held net; the router had not counted them, and one
  more round cleared them. Runs 24
  (a9316b3) and 26 (374f812 on run 24's database) had none. Routing plain
  the held nets near the changes (run 24's second ECO, 0b2cf62) gave 34
  confirmed markers and cost hold, and a route with every kept net plain
  (run 22, cut-down ECO sessions on run 19's database of cdd5057,
  runs/eco_plain_route.rst) stalled at 96 violations, so neither is in the
  flow.
* The SLVT share is 6.01% in run 27 (aaf3ac6) against 5.79% in release
  1.2 (run 19, cdd5057): the layout brings 4,887 SLVT cells into the ECO
  (run 19: 4,801), and the ECO's swaps to its 52 ps setup target add 47.
  The repair after the tree made 4,619 flavour swaps against 3,725 in run
  19;
  which paths took them was not traced.
* Register clock slew at TT (19.8 against 18.5 ps) and data slew at SS
  (277.7 against 269.4 ps) rose in run 27 (aaf3ac6) against release 1.2
  (run 19, cdd5057),
  both in VDD_MSG, inside their limits; neither was traced.
* `reg_clk` lies 11.2 ps after `core_clk`'s mean at SS in run 27 (aaf3ac6),
  where the balance read -0.1 ps on its estimate and the fitted clock wires
  1.8 ps. That is inside the 10 ps within which the flow carries no latency
  of its own, and the views carry the extracted insertion delays.
* The global-route estimate reads the worst setup paths up to 38 ps too
  well, from the launch clock of the RE read and lane stream registers and
  their bus loads, while it is pessimistic at the median (run 25:
  scripts/eco_census.tcl on run 23's database, which the flow of 8b0370f
  built, runs/run_25.rst). The ECO takes those paths to 52 ps on its
  extraction with SLVT swaps (46 in run 27, aaf3ac6).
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
* The fence's cells fill 24.3% of its free area against 40.7% outside it
  (run 27, aaf3ac6, `make floorplan-final`).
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
