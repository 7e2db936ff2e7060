# Nuthatch-MAD

Nuthatch-MAD is the two-step random-access (MsgA) detector of a 5G base-station
baseband SoC, one per carrier. For each PRACH occasion it correlates up to 16
receive streams against up to four Zadoff-Chu roots, detects preambles per
cyclic-shift zone, and runs up to four passes of least-squares channel
estimation and successive cancellation on the MsgA PUSCH DMRS. Reports and
channel estimates leave on a 128-bit AXI4-Stream. The block is hardened flat in
ASAP7 at 983.04 MHz, and the estimate-and-cancel side sits on the switched
supply VDD_MSG.

![Placed layout](runs/place_layout.png)

**Status: not signed off.** RTL frozen at 2e3afaf. The first full pass on the
new outline (255.42 x 170.1 um) reached global routing with every internal
path met and 0 overflow; detailed routing, GDS, views and the full `signoff`
run have not finished. Figures below that predate this are from the trial
placement; the current open items are in signoff/pending.

## Targets

Each figure names the run and the commit that gave it.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, `func`, placed | 0 ps at sign-off; -51 ps at the trial placement | -117.9 ps with `scan_en` at 0 as in `func`, -235.7 ps with it free, before timing repair (not met) | second placement, runs/trial_place.rst | 2e3afaf |
| Setup at SS, `msg_off` and `scan_shift` | 0 ps | not run | | |
| Hold in every mode | 0 ps | not run (no clock tree yet) | | |
| Occasion cycles, full workload | at most 491,520 | 340,782 | `signoff` bench, run `workload` | 2e3afaf |
| Residual read to updated write | at most 7 cycles | 6, held by an RTL assertion in every bench run | `signoff` bench | 2e3afaf |
| Static IR drop, VDD and VDD_MSG | 2.4% at the peak workload | not run | | |
| SLVT share | at most 32% of cells | 0% (no repair has run yet) | second placement | 2e3afaf |
| Utilization | 53% at the fixed outline | 56.0% of 40,312 um2 | second placement | 2e3afaf |
| Global-route overflow | 0 | 0 | second placement | 2e3afaf |
| Cells | plan 50,000; the sign-off bar is 150,000 | 58,722 in a generic synthesis at 4 lanes | runs/lane_count.rst | 443f0d9 |
| Power-down simulation of the final netlist | every always-on flop and output known | not written | | |
| Coverage, lines and branches | 90% | 99.4% and 98.1% | `signoff` coverage | 2e3afaf |
| Mutants, all and control | 85% and 70% | 100% and 75% | `signoff` mutants | 2e3afaf |
| Clamp rule on the placed netlist | no unclamped net | 173 nets leave VDD_MSG, 0 unclamped | scripts/check_domains.tcl in `make ci` | 2e3afaf |
| Floorplan and scan rules | all | 8 of 8 pass | scripts/check_floorplan.tcl in `make ci` | 2e3afaf |

The layout picture and the placed figures come from the second placement, on
the RTL of 2e3afaf. The first placement (0553180) missed by 597.6 ps in the
engine's scaler, which was then pipelined.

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

## Open

Open items, also listed in signoff/pending where a check fails:

* Setup after placement misses the trial bound of -51 ps by 67 ps (-117.9 ps
  with `scan_en` at 0), worst in the detector's threshold product, before any
  timing repair. The engine lanes still have about 18 to 20 logic levels.
* The clock trees, routing, GDS, hand-off views and the full `signoff` run in
  every mode have not been run. Nothing is signed off.
* Scan chains are not stitched (scan flops are swapped in), and the scan shift
  simulation, the four-state reset simulation, the power-down simulation, the
  SLVT and residual-loop scripts and the IR grid model are not written.
* The outline is the plan's estimate and is fixed only at RTL freeze, which
  has not been declared.
* Five control mutants survive (doc/verification.rst).
