Verification
============

The RTL is checked against a bit-exact reference model, model/mad_model.py,
which turns register segments and ingress beats into the exact egress stream
by the rules of the block plan and the interface note. The testbench
tb/nuthatch_mad_tb.sv was written from those two documents and the top-level
port list, without reading the units' RTL. It reads generated cases from
tests/cases (scripts/gen_cases.py) and compares every report beat.

Model
-----

model/test_mad_model.py holds 24 hand-computed checks: exact values of a flat
root's profile, rounding of negative shifts, the strict detection threshold,
an estimate and a saturating cancellation worked by hand, a ZC peak at its
shift, a single user's estimate at 16 times its gain, the candidate and
overflow limits, the DMRS sequence bit by bit, the field rules, the report
layout and every malformed-input rule. ``make model-test`` runs them and
re-runs the model on every case, which must reproduce out.hex and drop.hex.
Note that out.hex and drop.hex come from the model itself, so these checks are
the only independent check of its arithmetic.

Cases
-----

tests/cases/README.rst lists the generated cases. The workload case has two
occasions of 16 streams, four roots and 16 candidates. A chain of four users
whose channels hide each other is accepted one per pass, so the passes run to
four. The channels are contrived to make that happen. The ``strong`` case
brings two users near full scale, so that energies reach bit 27 and 133 REs
saturate at ingress. In the ``crowded`` case 16 users with PUSCH share four
streams. Seven are accepted and cancelled in pass 1, and the other nine are
estimated again in pass 2. DMRS REs enter shifted left by four, so only a
cancelled residual has low bits that are not zero, and only a later pass lets
the rounding of a cancellation reach the report.

Testbench
---------

``core_clk`` runs at the period given by ``+period_ns`` and ``reg_clk`` at
twice that, with rising edges aligned. Inputs change at the falling edge and
outputs are sampled halfway to the next rising edge. Before each segment the
four occasion registers are written, and the first beat may be taken four core
cycles after the last write response. We judge no output before a reset has
acted.

A packet must be the out.hex packet unless VDD_MSG readiness changed near its
occasion. The bench tracks readiness from the pins (isolation high, or the
VDD_MSG or core reset low, counts as not ready until 16 cycles after the pin
returns) and from that history allows one of these forms:

* the out.hex packet;
* the drop.hex packet;
* the aborted form, a header with ``ABORTED`` and candidates without engine
  fields;
* the out.hex packet cut by an abort trailer.

At quiet points the bench checks ``STATUS``, ``OCC_COUNT``, ``ERR_COUNT``,
each ``IRQ_STATUS`` bit and ``irq`` against its own records. Every handshake
wait has a watchdog, and each run has a cycle limit. These port rules are
checked all the time: ``m_axis_tvalid`` and ``s_axis_tready`` low during a core
reset, the AXI4-Lite ready signals low during a register reset, a stalled
egress beat held stable, and ``awready`` with ``wready``.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - workload
     - Case workload, decoder always ready, ingress always valid. Prints
       ``FIGURE occasion_cycles`` and the power window, which opens when
       occasion 2's last PRACH beat is taken and closes when occasion 1's
       header is taken.
   * - basic
     - small, small_nodmrs and small again, register checks, ``REPORT_DONE``
       with ``irq``
   * - msg_off
     - Isolation high and VDD_MSG reset low throughout. small and multi must
       match drop.hex.
   * - stalls
     - multi and small with random ingress gaps and egress backpressure. Two
       occasions under a 60,000-cycle egress stall: the second PRACH section
       is taken during the stall and its DMRS only after the first report.
   * - malformed
     - Case malformed exactly, with ``SECTION_ERRORS``. 400 random broken
       sections under stalls, 65,540 stray sections to saturate the counter,
       and a clean occasion after.
   * - candidates
     - zero_cand, overflow and strong exactly, the ``OVERFLOW`` bit and count,
       then crowded exactly
   * - iso
     - Isolation blips, power cycles and VDD_MSG resets before, in and after
       the DMRS, in correlation, passes, header and estimates. A ten-cycle
       blip in the passes must abort the occasion, and the next occasion must
       be exact. An aborted occasion must free the engine for the next one.
   * - resets
     - Each reset alone in seven phases of an occasion, all together after
       random register writes and partial traffic, the first ingress beat and
       register access in the first cycle after each reset, and the occasion
       in flight unchanged by a register reset
   * - transfer
     - A core or register reset pulse at each core-cycle offset from -4 to +8
       around an ``OCC_CFG`` write, each followed by an exact occasion
   * - overlap
     - multi with each segment's parameters written during the occasion
       before it, and two overlapped occasions under random register writes
       and register resets
   * - regs
     - Reset values, byte strobes, read-only and unknown addresses, W1C, a
       read and a write in one cycle, an event against a W1C write swept cycle
       by cycle, and what each reset clears

Coverage and mutants
--------------------

``signoff run --only coverage`` passed on the 11 runs (lines and branches
over 90%). We have not run it again since the ``crowded`` case was added.

Mutant 9 (``mad_eng_lane``, bit 1 of the three-term partial sum of
``prod_im`` stuck at 1 in ``u_lane1``) survived the draw on ``3495a7f``. It is
one LSB of the imaginary product for streams 2 and 3 of each group, which
moves a cancelled RE in about one case of a thousand and never shows in pass
1, because DMRS REs are multiples of 16. The ``crowded`` case carries it into
the estimates of pass 2, and beat 4 of that packet, a pass-2 energy, then
differs. We picked the seed of the case with a copy of the model that
reproduces the mutant.

The fifth full pass (run 8, on ``4f45945``) ran ``signoff`` with its default
draw. It caught 27 of 30 mutants over all modules (90%) and 15 of 20 in
control logic (75%), proved mutant 8 equivalent itself, and left eight
survivors: 93, 95, 96, 97 and 100 in control logic, and 2, 11 and 28 over all
modules. The RTL has not changed since, so the draw is the same. Earlier
versions of this note called most of them equivalent from a reading of the
RTL, which we no longer count.

We first looked for a legal input that shows each survivor at the ports. The
lockstep bench, tb/lockstep/lockstep_tb.sv, runs the RTL and a copy with one
mutated module side by side on one input and compares every output in every
cycle, valid or not. Its traffic mixes the generated cases, with ``ACT_THR``
moved so that later passes run, with random occasions of random parameters,
malformed and stray sections, ingress gaps and egress stalls, register reads
and writes, every reset, and isolation and VDD_MSG reset pulses aimed at the
passes and at the estimate beats. ``python3 tb/lockstep/run.py --mutant
FILE --module NAME`` builds it for one mutated module file and runs four seeds
of 20 million cycles. It found no difference for any survivor that a module
file can hold, 93, 95, 96, 97, 100 and 11, on 2,506 packets each (330 engine
runs, 135 with two passes or more, 677 aborted and 4 with a trailer). Mutant 2
changes one instance of a shared module and mutant 28 one connection, which
the script cannot build. The bench therefore gets no new run. A
non-equivalent detector mutant (formal/faults/mad_detector_m93.sv) differs
within 400,000 cycles on both seeds we ran, which shows that the comparison
works.

We then set out to prove the survivors equivalent, in formal/. ``make -C
formal mutant-N`` runs the proof of mutant N and ``make -C formal
mutant-N-fault`` its fault runs, each of which must end in a counterexample on
a broken design or input. We use these rules throughout:

* Every proof starts with every register at zero, as the sign-off's own proof
  does, and leaves every input free unless a rule below restricts it.
* A miter holds the original and the mutated module, or the smallest
  enclosing part at whose boundary the two agree. In the copies of
  ``mad_msg`` the memory macros and engine lanes are cut out. The copies share
  the outputs of each cut instance, and the miter compares its inputs.
* Where the equivalence needs a rule that the rest of the block keeps, such as
  a memory never read and written in one cycle, a whole-block check proves the
  rule of the original RTL and the miter assumes it. A whole-block check cuts
  out the units that the rule does not rest on and leaves their outputs free.
  Its only rule on the ports is that an AXI4-Stream beat offered and not taken
  stays on the port. The VDD_MSG root gate becomes an enable on ``core_clk``
  there (``formalff -declockgate``).
* k-induction runs on Z3 (``smtbmc z3``) and reachability on ABC's PDR
  (``abc pdr``). We do not use Yices, because the installed version can pass
  a false property on a wide sum.

.. list-table:: Survivors of run 8
   :header-rows: 1
   :widths: 22 46 32

   * - Mutant
     - Outcome
     - Proof, fault runs
   * - 93, ``mad_detector``: the condition of the peak update stuck at 1, for
       ``peak`` alone
     - Proved equivalent, on ``mad_detector`` alone. ``peak`` also follows
       ``power`` outside the reads of a zone, but the first read of each zone
       overwrites it and a detection reads it only inside the zone.
     - ``mutant-93``: k-induction, depth 8, with every other register equal
       and ``peak`` equal wherever it is read. Fault: the whole condition
       stuck at 1, which moves the zone positions.
   * - 95, ``mad_msg``: read enable of estimate memory 0 stuck at 1
     - Not proved. The memory is read in every cycle, and the proof shows that
       the word is the same whenever the engine or the report uses it. It
       rests on block rules. The collision rule is proved, but the
       whole-block check that the report reads only while the loop is idle and
       takes the word only two cycles after a read with VDD_MSG live was
       undecided after two hours of PDR, which proved only the third rule, that a
       live head means no VDD_MSG reset.
     - ``mutant-95``: ``m95`` (two copies of ``mad_msg``, k-induction),
       ``m95_collide`` (the wrapper's own rule on estimate memory 0, PDR) and
       ``m95_report`` (the report uses the word only when stage 3 takes an
       estimate beat) pass. ``m95_block`` gave no verdict. Faults that end in
       a counterexample: the mutant against the wrapper's rule, a read enable
       that serves the report only when it does not ask, and a trailer that
       carries the word. The faults of ``m95_block`` (the loop busy after its
       passes, a report that never reads, a head live in reset) are in the
       target, but the first gave no counterexample in 40 minutes and the
       others were not run.
   * - 96, ``mad_engine``: ``tag_last`` stuck at 1 at the scaler
     - Survives, without a proof. Each candidate gives a result after every
       PRB run, not only after its last. Each partial result writes an energy,
       and maybe the accepted bit, into the candidate row, and the final result
       of the same pass overwrites both before the report reads the row. A
       proof has to show that the energy sum of a candidate only grows over
       its runs and that no row is read during the passes, across
       ``mad_msg``, ``mad_occasion`` and ``mad_report``. We have not written
       it.
     - No proof. The lockstep bench found no difference
       (``tb/lockstep/run.py --mutant formal/mad_engine_m96.sv --module
       mad_engine``).
   * - 97, ``mad_eng_scale``: reset value of ``product_valid`` inverted
     - Proved equivalent, on ``mad_msg``. After a VDD_MSG reset one stray part
       runs down the scaling pipeline. Its part number is 0, because a reset
       lasts at least three cycles, so it writes no estimate and gives no
       result. It rewrites only halves that the engine writes again before it
       reads them, and it is gone before the loop asks whether the engine is
       idle.
     - ``mutant-97``: ``msg_reset`` (a VDD_MSG reset lasts three cycles at
       least, of ``mad_power``), ``m97_store`` (the original writes the low
       half of store 0 after each reset before reading it, PDR) and ``m97``
       (two copies of ``mad_msg``, k-induction, depth 3). Faults: no
       reset extension, an engine that starts at PRB 1, and the reset value
       of ``done_valid`` inverted.
   * - 100, ``mad_msg``: ``res_wr_addr[0]`` stuck at 1 in the macro 1 write
       enable of ingress
     - Not proved. Every even residual word is also written into macro 1. The
       proof shows that this changes nothing while the copy is overwritten
       before macro 1 reads its row and never meets a read. That block rule was
       undecided after two hours of PDR, which proved only that no copy meets a
       read of macro 1.
     - ``mutant-100``: ``m100`` (two copies of ``mad_msg``, with one row of
       macro 1 followed in each) passes. ``m100_block`` gave no verdict.
       Fault: ingress that never writes macro 1, which fails ``m100``. Its run
       on ``m100_block`` is in the target but was not run.
   * - 2, ``sram_256x128`` in ``u_re3``: read data also taken after a cycle
       with a read and a write
     - Proved equivalent. The block never reads and writes an RE memory in
       one cycle, and under that rule the wrapper is unchanged.
     - ``mutant-2``: ``m2_block`` (whole block, PDR) and ``m2`` (the wrapper
       on one shared macro). Faults: a source that changes a waiting beat,
       and a wrapper that takes read data after idle cycles.
   * - 11, ``mad_combiner``: ``round_done`` inverted as the load condition of
       ``walk_last``
     - Proved equivalent, on the combiner behind its correlator, whose lane
       sums are left free. ``walk_last`` then follows the mask in every cycle,
       and the mask does not change from seven cycles before ``round_done`` to
       the end of the walk.
     - ``mutant-11``: k-induction, depth 4, with lemmas on the round timing.
       Fault: ``walk_last`` loads the whole mask.
   * - 28, ``nuthatch_mad``: isolation pin input of ``u_iso`` stuck at 1
     - Proved equivalent, on the clamps behind ``u_msg``. The pin only clamps
       the scan outputs of ``u_msg``, which the RTL ties to zero.
     - ``mutant-28``: k-induction. Fault: the register input of the clamps
       tied high as well.

The proofs of 93, 11, 28, 2 and 97 pass and all their fault runs fail as
they must. ``make -C formal proved proved-faults`` runs them in about two
minutes. For 95 and 100 every part but the whole-block check passes, with its
fault runs. The two whole-block checks ran two hours each without a
verdict, so ``mutant-95`` and ``mutant-100`` are not proofs. Their targets
stop each check after two hours.

The sign-off still counts every one of them as a survivor, since its own
proof works on the whole block for about a minute. Our run of ``signoff run
--only bench,mutants`` on this bench and RTL, with the same draw, gave the
verdicts of run 8 for all 51 mutants: 27 of 30 caught over all modules (90%),
15 of 20 in control logic (75%), mutant 8 proved equivalent, no hung run, and
the same eight survivors.

Known weaknesses
----------------

* The exact four-cycle boundary of the register snapshot rule is not reached,
  because ingress takes the first beat five cycles after the write response.
* Outcomes within a few cycles of an isolation or reset edge accept either
  form, so the exact cycle of the engine-bit decision is not checked.
* The header's overflow count at 255, ``OVERFLOWS`` saturation and the
  ``OCC_COUNT`` wrap are not reached.
* An error of one LSB in the engine arithmetic reaches the report only by
  chance. The ``crowded`` case shows the one such mutant we know of, and
  others of its kind may still pass.
* The sign-off still counts mutants 2, 11, 28, 93 and 97 as survivors, since
  its own proof covers the whole block for about a minute. Mutant 96 has no
  proof, and the whole-block rules that the proofs of 95 and 100 assume are
  undecided.
* The mutant proofs start every register at zero. A start in which both
  copies hold the same other values before their first reset is not covered.
* The lockstep bench starts every register at zero and drives random
  traffic, so for mutant 96 it is evidence, not a proof.
* Hang verdicts of the mutants check depend on the load of the machine,
  because the workload, transfer and resets runs come near the limit of 10 s
  of CPU time once a mutant is selected. Shorter runs would make them
  repeatable.
* Scan is not exercised by the bench. It is covered only by the scan shift
  simulation of the final netlist (``make scan-sim``), which shifts every
  chain but runs no capture cycle.
