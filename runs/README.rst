Runs
====

One row per run of the layout flow that decided something. Slacks are setup
at the SS corner in ``func`` unless stated. A record of each run is in the file
named in the last column. runs/signoff.csv holds the main figures of
release 1.3.1's release run (run 29), written by ``signoff run --record`` on
its build (``make signoff-full SIGNOFF_ARGS=--record`` runs the same).
Before that run it held those of run 27, release 1.3's release run, then
those of run 19, release 1.2's release run, then
run 17's, recorded on run 17's build, and before that those of run 12,
release 1.1's release run. Run 14 failed its sign-off
and wrote no record.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Record
   * - lane count
     - 3ad820a and the strong case
     - generic synthesis
     - not timed
     - not timed
     - not timed
     -
     -
     - 58,722 cells at 4 lanes
     - lane_count.rst
   * - trial placement
     - 0553180, with the egress ready change of 6b13c0c in progress
     - detailed placement and a global route for congestion
     - -597.6
     - -398.4
     - not checked (no clock tree)
     - 0
     - not run
     - 11,212 with taps, 55.7% of the core with the macros
     - trial_place.rst
   * - placement after engine pipelining
     - 2e3afaf
     - detailed placement and a global route for congestion
     - -235.7 (-117.9 with ``scan_en`` held at 0)
     - -676.1 (-12.9 with ``scan_en`` held at 0)
     - not checked (no clock tree)
     - 0
     - not run
     - 11,351 with taps, 56.0% of the core with the macros
     - trial_place.rst
   * - first pass to the clock tree (r1)
     - 2e3afaf
     - clock tree with repair, stopped in its last legalisation
     - +0.009 after repair
     - 0
     - +12.9 ps after repair
     -
     - not run
     - not read
     - cts_trial.rst
   * - first full pass on the derived outline (run 2)
     - 2e3afaf
     - clock tree; stopped in the global-route stage
     - -192.2 after the tree, -175.1 at global route (4 ``scan_out`` ports)
     - -0.763 after the tree, -0.695 at global route
     - +15.0 ps after the tree; met after the global-route repair
     - 0
     - not run
     - 52.8% of 43,447 um2 after the tree
     - full_pass_1.rst
   * - second full pass, to GDS (run 3)
     - ae6ed4a (flow of 3495a7f)
     - GDS and a full ``signoff`` run; the ECO stage stopped (RSZ-0074)
     - -129.1 at sign-off (10 endpoints); -58.9 at global route
     - -0.239 at sign-off
     - -10.5 ps at FF in ``scan_shift``, -4.9 ps at FF in ``func``
     - 0
     - 1 after detailed routing
     - 52.9% of 43,447 um2 with the macros, fill left out
     - full_pass_2.rst
   * - third full pass, one ``make signoff`` from a clean checkout (run 4)
     - ae6ed4a (flow of f97b113)
     - GDS and the groups of ``make signoff``; equal to run 3
     - -129.1 at sign-off (10 endpoints)
     - -0.239 at sign-off
     - -10.5 ps at FF in ``scan_shift``, -4.9 ps at FF in ``func``
     - 0
     - 1 after detailed routing
     - 52.9% of 43,447 um2 with the macros, fill left out
     - full_pass_3.rst
   * - ECO on run 3's routed database (``eco3``)
     - ae6ed4a (flow of fec73fd)
     - legal repaired placement; detailed route stopped (889,877 markers, out of memory)
     - -129.1 before, +4.8 after repair (flow's view before routing)
     - -0.251 before, 0 after repair
     - -4.3 ps before, +15.0 ps after repair (flow's view)
     -
     - not reached
     - 1,671 cells new, resized or moved
     - closure_study.rst
   * - tree with setup-only repair (``ctsh``)
     - ae6ed4a (flow of f97b113 with that change)
     - global-route hold repair, stopped
     - +0.0 after the tree, -40.4 at the first global route
     - not read
     - -95.3 ps at the first global route; 849 buffers in 13 minutes, 4.4 ns TNS left
     - 0
     - not run
     - 80,271 cells after the tree
     - closure_study.rst
   * - tree with the new fence rule (``ctsf``)
     - ae6ed4a (flow of 7b1a5aa)
     - global route with its repair
     - +0.08 after the tree, -76.7 after the second global route
     - -1.414 after the second global route
     - +15.0 ps after the tree, +11.5 ps after the second global route
     - 0
     - not run
     - 85,850 cells after the tree
     - closure_study.rst
   * - fourth full pass, one ``make signoff`` from a clean checkout (run 5)
     - ae6ed4a (flow of 71e82b5)
     - GDS and the groups of ``make signoff``, all of them run
     - -76.2 at sign-off (82 endpoints); -76.7 at global route
     - -2.661 at sign-off; -1.414 at global route
     - -26.8 ps at TT in ``func``, from ``scan_in`` ports
     - 0
     - 1 after detailed routing
     - 52.6% of 43,447 um2 with the macros, fill left out
     - full_pass_4.rst
   * - scan port buffers to global route (run 6)
     - ae6ed4a (flow of feba30c)
     - global route with its repair
     - +0.09 after the tree, -23.0 after the second global route
     - -0.137 after the second global route
     - +15.0 ps after the tree, +14.6 ps after the second global route
     - 0
     - not run
     - 85,993 cells after the tree
     - full_pass_4.rst
   * - all changes of the fourth pass's trials (run 7)
     - ae6ed4a (flow of dccb99c)
     - stopped in placement, to take the root-gate change as well
     -
     -
     -
     -
     -
     -
     - full_pass_4.rst
   * - fifth full pass, one ``make signoff`` from a clean checkout (run 8)
     - ae6ed4a (flow of 4f45945)
     - GDS and the groups of ``make signoff``, all of them run
     - -54.7 at sign-off (38 endpoints); -26.8 after the second global-route repair
     - -0.942 at sign-off; -1.398 at global route
     - -23.2 ps at SS, from ``scan_in[11]``
     - 0
     - 1 after detailed routing
     - 52.7% of 43,447 um2 with the macros, fill left out
     - full_pass_5.rst
   * - ECO on run 8's routed database
     - ae6ed4a (flow of 4f45945)
     - crashed in its first setup move (signal 11)
     - -54.7 before (flow's extraction)
     - -0.942 before
     - -23.0 ps before
     -
     - not reached
     - no change made
     - full_pass_5.rst
   * - sixth full pass, one ``make signoff`` from a clean checkout (run 9)
     - ae6ed4a (flow of e3c442b)
     - GDS and the groups of ``make signoff``, all of them run
     - +18.9 at sign-off; +5.4 after the global-route repair
     - 0 at sign-off
     - +1.2 ps at FF, from ``scan_in[6]``
     - 0
     - 0 after detailed routing
     - 52.4% of 43,768 um2 with the macros, fill left out
     - full_pass_6.rst
   * - ECO swaps on run 9's routed database, then ``make signoff`` again
     - ae6ed4a (flow of ba3d6a0)
     - GDS and the groups of ``make signoff``; SIGNOFF PASS
     - +18.9 at sign-off
     - 0 at sign-off
     - +1.2 ps at FF
     - 0
     - 0 (no wire changed)
     - 52.4% of 43,768 um2; 11 cells swapped to SLVT
     - full_pass_6.rst
   * - full ECO (``MAD_ECO=1``) on run 8's routed database
     - ae6ed4a (flow of 26500bc)
     - ECO, final stage and ``signoff run --only slack,routing,placement``
     - +5.1 at sign-off (-54.7 before)
     - 0 at sign-off
     - -2.8 ps at FF in ``scan_shift``, from ``scan_in[11]``
     -
     - 1 (an M2 short made by the ECO)
     - 15 swaps, 8 hold buffers; not used for sign-off
     - eco_crash/README.rst
   * - full ECO (``MAD_ECO=1``) on run 9's routed database, before the slew swaps (``eco_1``)
     - ae6ed4a (flow of 8d0aab9 with the round's flow/eco.tcl)
     - ECO, final stage and ``signoff run --only slack,routing,placement,electrical``; electrical fails (3 slew pins, 323.7 ps)
     - +20.2 at sign-off
     - 0 at sign-off
     - +7.3 ps at FF in every mode
     -
     - 0
     - 2 sized, 26 hold buffers; not used for sign-off
     - eco_crash/README.rst
   * - full ECO on run 9's routed database, SLVT limit 1% so that sizing acts (``eco_3``)
     - ae6ed4a (flow of 8d0aab9 with the round's flow/eco.tcl)
     - ECO, final stage, ``floorplan-final``, ``domain-final`` and the four sign-off groups above: all pass
     - +19.5 at sign-off (+27.3 on the stage's estimate before routing)
     - 0 at sign-off
     - +7.3 ps at FF in every mode
     -
     - 0
     - 11 slew swaps, 2 sized, 27 hold buffers; not used for sign-off
     - eco_crash/README.rst
   * - full ECO on run 9's routed database, SLVT limit 6% (``eco_4``)
     - ae6ed4a (flow of e493e42)
     - as ``eco_3``, all pass; then ``signoff run --only drc,lvs,antenna,grid,clocks,equiv,structure`` and ``--only power,ir,gatesim,rtl,slack,electrical``: all pass (antenna not applicable)
     - +30.2 at sign-off
     - 0 at sign-off
     - +7.5 ps at FF in every mode
     -
     - 0
     - 3 setup and 11 slew swaps, 28 hold buffers; not used for sign-off
     - eco_crash/README.rst
   * - release 1.0, one ``make signoff`` from a clean checkout with an empty build folder, then ``signoff run --release`` (run 10)
     - ae6ed4a (flow of 6c799ed)
     - GDS, views and their read-back, every group of ``make signoff``; SIGNOFF PASS; ``--release``: SIGNOFF PASS nuthatch_mad: 28 passed
     - +18.9 at sign-off
     - 0 at sign-off
     - +1.2 ps at FF, from ``scan_in[6]``
     - 0
     - 0 after detailed routing
     - 52.4% of 43,768 um2; databases equal to run 9's after its ECO
     - release_1_0.rst
   * - full ECO in the flow, one ``make signoff`` from a clean checkout with an empty build folder, then ``signoff run --release`` (run 11)
     - ae6ed4a (flow of 649d5e3)
     - GDS, views and their read-back, every group of ``make signoff``; SIGNOFF PASS, but ``estimate-correlation`` failed (EST-0005); ``--release``: SIGNOFF PASS nuthatch_mad: 29 passed
     - +30.2 at sign-off
     - 0 at sign-off
     - +7.5 ps at FF in every mode
     - 0
     - 0 after the ECO's detailed routing
     - 52.4% of 43,768 um2; 3 setup and 11 slew swaps, 28 hold buffers
     - release_1_1.rst
   * - release 1.1, one ``make signoff`` from a clean checkout with an empty build folder, then ``signoff run --release`` (run 12)
     - ae6ed4a (flow of aa9fffe)
     - GDS, views and their read-back, every group of ``make signoff``: ``signoff: 24 passed, 0 failed``, SIGNOFF PASS; ``--release``: SIGNOFF PASS nuthatch_mad: 29 passed
     - +30.2 at sign-off
     - 0 at sign-off
     - +7.5 ps at FF in every mode, from ``u_regs.det_thr[0]``
     - 0
     - 0 after the ECO's detailed routing
     - 52.4% of 43,768 um2; databases equal to run 11's
     - release_1_1.rst
   * - hold and clock trials on release 1.1's placement and routed database: memory clocks, 5 ps hold margin, tree slew, fitted clock wires, ECO removal of hold cells (run 13)
     - ae6ed4a (flow of aa9fffe with the trial changes)
     - tree stage and global route for four trials, the last also detailed routing, stopped; the ECO removal on run 12's routed database
     - +21.2 at global route in the last trial (run 12: +5.4)
     - 0 at global route
     - +4.2 ps at global route; -0.5 ps at FF after the ECO removal trial
     -
     - 5 after the ECO removal trial's routing
     - 559 hold buffers to global route in the last trial, against 5,890
     - hold_recovery.rst
   * - release 1.2 attempt, one ``make signoff`` from a clean checkout with an empty build folder (run 14)
     - ae6ed4a (flow of 988f55d, commit 6e12d2e)
     - GDS, views and their read-back, every group of ``make signoff``: ``signoff: 19 passed, 7 failed``; ``signoff`` failed on LVS and parasitics (5 nets open); ``--release`` killed by the OOM killer beside the groups
     - +46.1 at sign-off
     - 0 at sign-off
     - +9.7 ps at FF in every mode
     - 0
     - 0 after the ECO's detailed routing; 5 open nets at LVS
     - 51.7% of 43,768 um2; 2,038 hold-repair cells
     - release_1_2.rst
   * - hold margin of 15 ps at global route on run 14's tree (run 15)
     - ae6ed4a (flow of 6e12d2e, margin changed at that stage)
     - global route's repair, stopped by hand
     - not read
     - not read
     - 3,914 endpoints under 15 ps at global route, against 266 under 5 ps
     - not read
     -
     - 1,682 buffers inserted when stopped
     - eco_check.rst
   * - ECO with binned siting and the router's check on run 14's routed databases (run 16)
     - ae6ed4a (flow of ec40197 to ed128a5)
     - the ECO to its route and check, stopped on a net left without wires; the check's rounds on run 14's result
     - not read
     - not read
     - not read
     -
     - 0 after the ECO's route; the router's checker confirmed 46 markers there, and all 52 of run 14's sign-off on its result
     - 783 hold buffers, 128 taken out
     - eco_check.rst
   * - ``make signoff`` of ed128a5 with the check's rounds of c526e48, refitted 12.4 ps ``reg_clk`` latency (run 17)
     - ae6ed4a (flow of ed128a5, check of c526e48)
     - GDS, views and their read-back, every group of ``make signoff``: ``signoff: 25 passed, 1 failed``; ``signoff`` open on routing (3 markers) and record, and failing only on three pending rows no longer needed
     - +48.9 at sign-off
     - 0 at sign-off
     - +8.8 ps at FF in every mode
     - 0
     - 3 routing markers left by the check's rounds (50 after the ECO); 0 DRC markers; no open net
     - 51.8% of 43,768 um2; 2,206 hold-repair cells
     - run_17.rst
   * - two more rounds of the router's check on run 17's result, then the final stage and ``signoff run --only routing,lvs,drc`` (run 18)
     - ae6ed4a (run 17's database, check of c526e48 with six rounds)
     - GDS; sign-off routing, LVS and DRC
     - not read
     - not read
     - not read
     - 0
     - 0 markers and no open net at sign-off (routing, LVS)
     - as run 17
     - run_17.rst
   * - release run of release 1.2: ``make signoff`` of cdd5057, then ``signoff run --release`` and ``--record`` on its build (run 19)
     - ae6ed4a (flow of a63f107, record of run 17)
     - GDS, views and their read-back, every group of ``make signoff``: ``signoff: 26 passed, 0 failed``, "SIGNOFF PASS nuthatch_mad: 29 passed", and the same from ``--release``
     - +49.0 at sign-off
     - 0 at sign-off
     - +8.9 ps at FF in every mode
     - 0
     - 0 routing markers after four rounds of the router's check (50 after the ECO); 0 DRC markers; no open net
     - 51.8% of 43,768 um2; 11,205 um2; 2,206 hold-repair cells
     - run_19.rst
   * - tree without dummy loads (``-dont_use_dummy_load``) on run 19's placement, to global route (run 20)
     - ae6ed4a (flow of d861a54, tree argument changed)
     - global route
     - +40.1 on the estimate, after a second repair
     - 0
     - +3.8 ps on the estimate
     - 0
     - not routed
     - clock network 246.2 um2 against 363.6; 544 hold buffers before routing against 557
     - dummy_loads.rst
   * - flow of e3d9670 from the tree on, on run 19's placement, its tree stage before the fitted layer values and the port holds: skew stages, fine balance, scan re-stitch, clock network on the placement estimate at global route, 13 ps hold margin (run 21)
     - ae6ed4a (run 19's synthesis and placement)
     - GDS and every group of ``make signoff`` but the flow: ``signoff run`` 28 passed, failed ``record``; ``powerdown-sim`` control run and ``hold-buffers`` failed
     - +27.0 at sign-off (+39.8 on the global-route estimate)
     - 0 at sign-off
     - +8.9 ps at FF; +13.0 ps on the global-route estimate
     - 0
     - 0 after the detailed route; the ECO's route 0, its check 1 marker, cleared in one round; 0 routing markers at sign-off
     - 51.6% of 43,768 um2; 11,127 um2; ECO 52 hold buffers and 3 swaps, 119 nets rerouted
     - run_21.rst
   * - ECO route with every kept net plain, on run 19's routed database (run 22)
     - ae6ed4a (run 19's database, ECO sessions cut down)
     - detailed route of the ECO's 1,905 nets, stopped in its sixth iteration
     - not timed
     - not timed
     - not timed
     - 0 (global route of the ECO's nets)
     - 3,172 in the router's 0th iteration, then 206, 148, 97, 96, 96; stopped at 42.1 GB
     - as run 19
     - eco_plain_route.rst
   * - flow of 8b0370f from the tree on, on run 19's placement: run 21's fixes (clock network dont_touch, chain ends kept, re-stitch headroom 5 ps), fitted layer values and port holds in the tree stage (run 23)
     - ae6ed4a (run 19's synthesis and placement)
     - ECO on the routed database and the router's check, stopped in its first round; not signed off
     - +40.1 on the global-route estimate; +4.9 on the ECO's extraction before its swaps, +27.4 after
     - 0 on the global-route estimate
     - +12.1 ps on the global-route estimate; +10.1 ps after the ECO
     - 0
     - 0 after the detailed route and after the ECO's route; the check confirmed 1 marker
     - 1,145 hold-repair cells before routing; ECO 15 hold buffers, 1 taken out, 2 swaps, 33 nets rerouted
     - run_23.rst
   * - release 1.3's release run: ``make signoff`` from a clean checkout of da3e20b, taken up again at the ECO on 0b2cf62 and a9316b3, then ``signoff run --release`` and ``--record`` (run 24)
     - ae6ed4a
     - GDS and every group of ``make signoff``; ``signoff run --release`` SIGNOFF PASS, 29 passed; ``hold-buffers`` failed on the shift-path bar
     - +52.3 at sign-off (+35.8 on the global-route estimate, +4.5 on the ECO's extraction before its swaps)
     - 0 at sign-off
     - +8.2 ps at FF, +12.4 ps at SS
     - 0
     - 0 after the detailed route; the ECO's route 0 and its check 0 markers; 0 routing markers at sign-off
     - 51.6% of 43,768 um2; 11,134 um2; ECO 37 swaps and 33 hold buffers, 70 nets rerouted
     - run_24.rst
   * - ECO of 3379b8b on run 23's routed database, after a census of run 23's setup on the estimate and the extraction (run 25)
     - ae6ed4a (run 23's database)
     - the ECO's detailed route, killed by the out-of-memory handler in its first iteration beside run 24's detailed route
     - +4.9 on the ECO's extraction before its swaps, +52.1 after 34 swaps; the census read +40.1 on the global-route estimate
     - 0 on the ECO's extraction
     - +7.5 ps before the ECO's hold buffers; not timed after
     - not routed
     - not routed
     - ECO 34 swaps, 15 hold buffers, 1 taken out; 411 nets to route, 378 of them held nets routed plain
     - run_25.rst
   * - ECO of 374f812 (hold buffers below 10 ps plus 2 ps for the ECO's own route) on run 24's routed database, 3 threads (run 26)
     - ae6ed4a (run 24's database)
     - the ECO and the router's check after it; no final stage, no sign-off
     - +4.5 on the ECO's extraction before its swaps, +52.4 after its route
     - 0 on the ECO's extraction
     - +11.7 ps at FF after the ECO's route (run 24: +8.4)
     - 0 (the ECO's global route)
     - 0 after the ECO's route; its check 0 markers
     - ECO 37 swaps and 89 hold buffers, 192 nets rerouted (17 held nets among them)
     - run_26.rst
   * - release 1.3's release run: ``make signoff`` from a clean checkout of aaf3ac6, then ``signoff run --release`` and ``--record`` on its build (run 27)
     - ae6ed4a
     - GDS and every group of ``make signoff`` (25 passed, ``hold-buffers`` failed on the shift-path bar); ``signoff run`` SIGNOFF PASS, 29 passed; ``--release`` SIGNOFF PASS nuthatch_mad: 29 passed
     - +52.3 at sign-off (+40.37 on the global-route estimate, +26.7 on the ECO's extraction before its swaps)
     - 0 at sign-off
     - +10.8 ps at FF, +18.7 ps at SS
     - 0
     - 0 after the detailed route and the ECO's route; the ECO's check confirmed 4 markers at one spot, cleared in one round; 0 routing markers at sign-off
     - 51.6% of 43,768 um2; 11,138 um2; ECO 47 swaps, 94 hold buffers and 1 taken out, 211 nets rerouted
     - run_27.rst
   * - flow of a36db14 with the scan re-stitch's headroom at 0 ps instead of 5 ps, on run 27's placement, tree stage and global route at 3 threads (run 28)
     - ae6ed4a (run 27's synthesis and placement)
     - global route and its repair; not routed
     - +30.08 on the global-route estimate (run 27: +40.37)
     - 0 on the global-route estimate
     - +11.71 ps on the global-route estimate
     - 0 (16.58% usage after the repair's route)
     - not routed
     - 1,124 hold-repair cells at global route, 350 on shift paths (run 27: 1,229 and 448); chain wire 28,829 um (run 27: 25,681)
     - run_28.rst
   * - release 1.3.1's release run: ``make flow-final`` from a clean checkout of b45f207, ``make signoff`` on its build from 184cfa5, then ``signoff run --record`` and, from 654913a, ``--release`` (run 29)
     - b45f207 (the memory wrappers' reset port)
     - GDS and every group of ``make signoff`` (25 passed; ``signoff-full`` on the record check, ``grid-model`` and ``hold-buffers`` failed); ``--record`` SIGNOFF PASS, 28 passed; ``--release`` SIGNOFF PASS, 29 passed
     - +52.2 at sign-off (+21.43 on the global-route estimate, +14.1 on the ECO's extraction before its swaps)
     - 0 at sign-off
     - +9.0 ps at FF, +31.0 ps at SS
     - 0 (16.13% usage)
     - 0 after the detailed route and the ECO's route; the ECO's check confirmed 9 markers at four spots, cleared in two rounds; 0 routing markers at sign-off
     - 51.6% of 43,768 um2; 11,115 um2; ECO 62 swaps, 112 hold buffers and 1 taken out, 231 nets rerouted
     - run_29.rst
