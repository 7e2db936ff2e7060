Design review
=============

The block plan was read against the requirements by engineers with no part in
it, who worked concrete cases through it and recomputed its budgets. Every
finding below held for the plan as it then stood, and the plan was changed.
Rows 12 to 17 come from a second reading of the revised plan. The last column
names the test or run that covers the case. Where that is still owed, it says
so.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Units read occasion parameters live. With occasions overlapped, set-up
       written for occasion N+1 before N's passes made the engine run N with
       N+1's thresholds, and a register-port reset at root 2 of 4 cut the root
       count in mid-correlation.
     - high
     - Every parameter is copied into a snapshot at the first PRACH beat and
       travels with the occasion. Writes apply from the next occasion, and a
       register-port reset leaves running occasions alone.
     - bench runs ``regs`` and ``resets`` (writes and ``reg_rst_n`` in each
       phase of two overlapped occasions, compared with the model)
   * - 2
     - Isolation fell during an occasion whose DMRS had been dropped. The engine
       then estimated from unwritten, unpowered residual memory and reported
       the result as valid users. A gated engine clock also hid the engine's
       synchronous reset.
     - high
     - An engine bit per occasion, set at the first DMRS beat only while
       VDD_MSG is ready, and cleared when it stops being ready before the last
       estimate is read. The VDD_MSG root gate is open during its reset.
     - bench run ``iso``; power-down simulation of the final netlist (owed)
   * - 3
     - A reset of one side alone hung the hand-over: ``pwr_msg_rst_n`` in pass 2
       made the engine forget occasion N while the report waited for it, and
       ``core_rst_n`` alone left the engine waiting for a read-out.
     - high
     - The VDD_MSG reset follows the core reset too. A VDD_MSG reset counts as
       loss of the domain (abort, residual released), and all hand-over state
       is on the VDD side.
     - bench run ``resets`` with a watchdog on every handshake
   * - 4
     - Flat synthesis merged registers and clamps across the domain boundary and
       removed the ``u_msg`` prefix, so an unclamped VDD_MSG flop could drive
       always-on logic and neither UPF nor fence found the domain's cells.
     - high
     - ``u_msg`` and ``u_iso`` stay as hierarchy, and the clamps are kit AND
       gates instantiated in the RTL and kept.
     - scripts/check_domains.tcl on the synthesized and placed netlists, seen
       failing on a netlist with one clamp removed
   * - 5
     - The kit's memory model ORs writes into an unknown array, and unwritten
       RE words and profile half-words reached always-on registers, so the
       power-down simulation went unknown without VDD_MSG.
     - medium
     - The project's own macro models overwrite and start at zero. Only
       configured RE memories are enabled, and profile words are written whole.
     - bench runs on the project's models; power-down simulation (owed)
   * - 6
     - With the DMRS of an occasion allowed several PRACH sections later, the
       single ``tready``, the two-entry candidate buffer and the memory
       hand-overs formed a wait cycle.
     - high
     - Sections come in a fixed order per occasion, and a section out of order
       ends the occasion with an error report and is drained.
     - bench run ``malformed``
   * - 7
     - In the six-cycle residual loop at one word every two cycles, the write of
       word j meets the read of word j+3. With the top address bit choosing the
       macro, almost every write collided on a single-port macro.
     - medium
     - The lowest word-address bit selects the residual macro. The wrapper
       asserts that no macro sees a read and a write in one cycle.
     - bench run ``workload`` with assertions; residual-loop latency script
       (owed)
   * - 8
     - VDD_MSG draws about 40 mW at 1.25 times peak on a fence that held two
       VDD_MSG bumps, and a sheet model of the mesh gave 3% to 7% against 2.4%.
     - high
     - The fence covers six bump sites, three of them VDD_MSG, and the M8 and M9
       straps are sized from a grid model with the bump pads as sources.
     - grid model and sign-off ``ir`` (owed)
   * - 9
     - A growth allowance of 15% for scan, tree and repair was below what this
       kit shows, so the outline came out at 55% to 59% and the lanes under
       the RE row at 64% to 73%.
     - medium
     - 30% growth plus hold buffers in the estimate. The outline is fixed from
       the routed area of the first full pass.
     - CI floorplan check (utilization); global-route overflow at each
       floorplan change
   * - 10
     - Clock and repair buffers join no region, so buffers on VDD_MSG nets were
       legalized outside the exclusive fence, on VDD, and floated with the rail
       off.
     - medium
     - Buffers are assigned to the fence after each buffering step, by the rule
       of row 17.
     - domain check after placement, CTS and routing
   * - 11
     - ``pwr_iso_en`` into about 250 clamps and their capturing registers in one
       cycle left 377 to 405 ps after setup, OCV and skew, against about 378 ps
       of wire and gates to the farthest clamp.
     - medium
     - ``pwr_iso_en`` is registered at the pin. The clamps engage one cycle
       later, and isolation is held two cycles before the rail drops.
     - sign-off setup in ``func`` at SS; bench run ``iso``
   * - 12
     - Occasion N+1's candidates reached the buffer while its DMRS was held at
       ingress behind N's report. Its engine bit was still clear, so its users
       were lost, or the engine read residual words not yet written.
     - high
     - The head occasion waits until its DMRS outcome is known (stored,
       dropped, in error or not expected) before the engine or the report
       takes it.
     - bench runs ``workload`` (occasion 2's DMRS waits for occasion 1's
       report) and ``stalls``
   * - 13
     - The abstract LEF put M7 OBS over the reserved bands and left the block's
       own M7 wiring open, so the chip router could not use the reserved tracks
       and could short to the block.
     - high
     - The abstract puts M7 OBS over the two thirds that the block uses and
       leaves the reserved bands open. No block shape enters the bands.
     - CI floorplan check (M7 bands); abstract LEF check (owed with the
       hand-off views)
   * - 14
     - Isolation raised and lowered within ten cycles, with no VDD_MSG reset,
       left the engine running occasion N on residual memories that counted as
       released, and the next occasion's DMRS was written under it.
     - high
     - A rise of isolation also resets the VDD_MSG domain, and the reset is
       held 16 cycles after the last source ends. No engine bit is set before
       that.
     - bench run ``iso`` (ten-cycle pulse in the passes)
   * - 15
     - Power-down during the estimate beats sent clamped zeros as valid
       estimates, or left the report waiting on a clamped handshake.
     - high
     - The engine bit stays live until the last estimate read. If it clears in
       mid-report, the packet ends with an abort trailer that the decoder
       discards. The report reads estimates at a fixed latency with no
       handshake from VDD_MSG.
     - bench run ``iso`` (rise during the estimate beats)
   * - 16
     - The isolation register was a scan flop in a VDD chain and was cleared by
       the core reset. Random shift data closed the clamps on the VDD_MSG
       chains' outputs, and a core reset in ``msg_off`` opened every clamp onto
       unpowered logic.
     - medium
     - The isolation register has no reset and follows its pin. The clamps on
       the VDD_MSG chains' outputs use the pin itself.
     - scan shift simulation through every chain (owed with the chains)
   * - 17
     - A buffer joined the fence only when its driver and all its loads were in
       ``u_msg``, so the VDD_MSG clock tree below the root gate went outside
       the fence, and a repair buffer between a ``u_msg`` output and its clamp
       became an unclamped VDD cell.
     - medium
     - A buffer goes in the fence when its driver is in VDD_MSG or all its
       loads are, repeated until no buffer changes region, then legalized.
     - domain check after placement, CTS and routing

Hold recovery and clock tree (release 1.2)
------------------------------------------

The plan for release 1.2 (hold-buffer recovery, a clock-path slew limit and
the balance of the two trees without a flow-only latency) was read in the same
way against the requirements and the records of release 1.1. Its five
findings were fixed before any run.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``set_max_transition -clock_path`` in the SDC, the ECO's slew swaps
       would list tree pins and swap leaf drivers to SLVT after routing. Eleven
       leaves would move earlier after the port budgets' reference pins were
       chosen, shifting port skew (48.6 of 50.9 ps) and FF hold (+7.5 ps)
       unchecked.
     - high
     - The ECO leaves every net of the clock network out of its slew swaps
       (FLW-0915 counts them, FLW-0916 names a tree pin that it passes over).
       The tree is built to the limit, and a tree pin over it fails
       ``make signoff``.
     - release run (run 19): the ECO log (FLW-0915, 1,388 nets left out); ``make clock-slew`` on every tree pin at each
       corner and mode, and ``make clock-slew-fault``
   * - R2
     - One SS value scaled from ``core_clk`` registers (60 x 70.3 / 46.9 =
       90 ps) is looser than the TT bar elsewhere: 84.1 ps on ``reg_clk`` and
       87.0 ps on VDD_MSG. A VDD_MSG register at 89 ps at SS reads 61 ps at
       TT.
     - high
     - The SDC value is scaled by the lowest SS/TT ratio of the four trees
       (``reg_clk``, 1.399), which gives 83 ps. Register clock pins stay held
       to 60 ps at TT by the sign-off.
     - ``make clock-slew`` at each corner and mode; ``signoff`` clocks
   * - R3
     - Removing the flow-only 45 ps ``reg_clk`` latency lets the balance work
       on placement estimates that read ``core_clk`` 51 ps late. Run 8 read
       the gap 36 ps wrong and missed hold in ``scan_shift`` by 23.2 ps at
       ``scan_in[11]``. Wire capacitance already agrees, so a capacitance
       calibration alone does not close it.
     - high
     - The latency goes only with a clock-wire estimate fitted to the
       extraction, under which the balance reads the gap within 10 ps of
       the extraction (8.0 ps on release 1.1). On the rebuilt tree of run 14
       the balance read it 12.4 ps off, so the flow carries a refitted
       12.4 ps latency on ``reg_clk`` again (doc/plan.rst, Clock-wire
       estimate). ``scan_in[11]`` stays held against ``core_clk``'s mean
       arrival in the flow.
     - ``make estimate-correlation`` (wire delay and the fit, on the final
       database and after the tree); hold in ``scan_shift`` at FF in the
       release run
   * - R4
     - The hold-buffer count took only instances named hold* with a BUF*
       master. One HB4xp67 (45.7 ps, 0.102 um2) replaces three BUFx2 (51 ps,
       0.219 um2), so a change of master would meet a count target with no
       delay removed.
     - high
     - Every cell that hold repair adds is counted by master, with its area
       and its delay at FF, and the target halves count, area and summed
       delay alike.
     - ``make hold-buffers`` and ``make hold-buffers-fault`` (a quarter of the
       cells swapped to a delay cell of equal area must fail on summed delay)
   * - R5
     - Slack targets of +20 ps setup and +5 ps hold sat below release 1.1's
       +30.2 ps and +7.5 ps, so a release that gave margin away would pass.
     - high
     - Setup at least +30.2 ps at SS in ``func`` and ``msg_off``, and hold at
       least +7.5 ps at FF in every mode.
     - release run (run 19), ``signoff`` slack: +49.0 ps setup at SS and
       +8.9 ps hold at FF

Hold repair before routing and the ECO's route (release 1.3)
-------------------------------------------------------------

The plan for release 1.3 (hold repair moved ahead of routing, scan chains
stitched on the built tree, a skew target, fitted estimates and an ECO route
that the router's own count describes) was read against the requirements
and the records of release 1.2 (run 19). Its five findings were fixed in the
plan before any run. The last column names the run or record that is to
cover each row; a row whose run has not been made says so.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6
     - A target forbade holding any net as special wiring while the ECO
       routes. With every routed net plain, the router's first iteration met
       980,995 violations by 30% of the die at 37 GB (889,877 in the closure
       study), on a 47 GB machine whose detailed route already peaks at
       34.8 GB, so the target could not be met and a retry risked running
       out of memory.
     - high
     - The open suspect, a global route in the ECO that counts none of the
       other nets' wires, is checked first and fixed at its cause. Failing
       that, at least the nets in the checker's tiles around the changes
       route plain. The target is one detailed route after which the router's
       checker confirms no marker. Routing the held nets near the changes
       plain gave 34 confirmed markers (run 24's second ECO), so the ECO
       routes only the nets that it changes.
     - run 24: the ECO routed 70 nets with every other net held, the router's
       check confirmed no marker and ran no further round, and the sign-off's
       ``routing`` passed; run 27: 211 nets, four end-of-line markers at one
       spot confirmed and cleared by one more round, so the target is missed
       there
   * - R7
     - Changes were to be judged at global route with
       ``make estimate-correlation``, which reads the previous layout's
       extraction and prints means and worst slacks but no count of
       endpoints under the ECO's margin, and a fit made on one tree was
       12.4 ps off on the next.
     - high
     - Changes are judged by the count of FF endpoints under the ECO's hold
       margin on the fitted estimate, and a fit made on one tree is trusted
       on a new tree only after a routed run of that tree.
     - run records with that count at global route against the ECO's count
       after routing: runs 23 and 24 (667 and 677 under 13 ps), run 27 (673,
       and the ECO then buffered 94 endpoints under 12 ps), run 28 (566)
   * - R8
     - A hold margin before routing equal to the fit's residual error (say
       3 ps) leaves every endpoint that lands between 3 and 10 ps to the ECO,
       which repairs to 10 ps, so the ECO stays far over its 200-cell target
       even with a perfect fit.
     - medium
     - The margin before routing is the ECO's 10 ps plus the 95th percentile
       of the FF hold error left after the fit, and the endpoint count at
       that margin is recorded.
     - global-route endpoint count (run 23: 667 under 13 ps); run 24: the
       ECO added 33 hold buffers and swapped 37 cells, 70 in all; run 27,
       with 2 ps more for the ECO's own route: 94 buffers, 47 swaps and one
       buffer taken out, 142 in all
   * - R9
     - A finer last balance stage was offered to remove the 12.4 ps
       flow-only ``reg_clk`` latency. Without the latency, run 14's balance
       read +1.0 ps against +13.4 ps extracted, so the offset is estimate
       error, and a finer stage would land about 12 ps off and the latency
       could never go.
     - medium
     - The clock-wire resistance and capacitance are refitted on the newest
       tree's extraction, the balance gets a finer last stage with a
       tolerance under 10 ps, and the latency is judged by the rule on the
       estimate's error (doc/plan.rst, Clock-wire estimate).
     - ``make estimate-correlation`` on run 19 (8.9 ps to match) and on run
       24 (8.9 ps to match, the fitted wires reading ``reg_clk`` 2.5 ps after
       ``core_clk`` against 11.4 ps extracted) and on run 27 (9.3 ps to
       match, 1.8 ps against 11.1 ps); hold at ``scan_in[11]`` in
       ``scan_shift`` at FF
   * - R10
     - A census of the ECO's repairs on the final database would read both
       sides after the repair, and timing the global-route side under the
       committed SDC instead of the flow's constraints (12.4 ps latency,
       ``scan_in[11]`` against ``core_clk``'s mean) would count a constraint
       offset on the ``reg_clk`` pairs (16.7% of the cells) as estimate
       error, which a resistance and capacitance fit would then absorb.
     - medium
     - The census is taken on the database before the ECO with the ECO's own
       extraction, the global-route side under the flow's constraints, and
       the ``reg_clk`` pairs reported apart and kept out of the fit.
     - runs/eco_census_run_19.rst
