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

Memory wrappers
---------------

tb/memory/sram_enable_tb.sv runs each memory wrapper with its macro model in
Icarus, which keeps unknown values. The enables stay unknown for four cycles
before reset and through the first reset edge, then four writes and four
reads are checked, then one cycle has an unknown enable and one a read with
a write. ``make memory-check`` counts the wrapper's assertion messages by
phase and passes only with none before reset or in traffic and exactly one
in each of the two bad cycles. ``make memory-check-fault`` runs the same bench
on a wrapper with the earlier form of the check, which excused unknown
enables in every cycle, and must report the unknown enable as not caught.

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
     - Proved equivalent. The memory is read in every cycle, and the proof
       shows that the word is the same whenever the engine or the report uses
       it. It rests on five block rules, all proved: the report reads
       estimates only while the loop is idle, it takes the word only two
       cycles after a read with VDD_MSG live, the VDD_MSG clock runs in those
       two cycles, a live head means no VDD_MSG reset, and estimate memory 0
       is never read and written in one cycle.
     - ``mutant-95``: eight parts prove the first four rules (see the parts
       table below), then ``m95_collide`` (the wrapper's own rule, PDR),
       ``m95`` (two copies of ``mad_msg``, k-induction) and ``m95_report``
       (the report uses the word only when stage 3 takes an estimate beat).
       Each part has a fault run that ends in a counterexample.
   * - 96, ``mad_engine``: ``tag_last`` stuck at 1 at the scaler
     - Proved equivalent. Each candidate gives a result after every PRB run,
       not only after its last. A partial result writes its energy into the
       candidate row, and when it accepts, the accepted bit and the pass as
       well. The energy of a candidate is a sum of at most 64 powers of 26
       bits, so it never wraps and only grows over the runs, and the final
       result of the same pass follows before any other result and accepts
       whenever a partial result did. It overwrites the row, and the accept
       count of the pass counts the candidate once either way. A run that
       VDD_MSG cuts short aborts its occasion, whose engine fields are never
       reported, and the entry's rows are loaded again before any later use.
       The proof rests on block rules, all proved. The engine starts once
       per detection, for a head that owns the residual memories and has no
       report yet, with the loop idle. The detector loads every row that it
       reports and never writes the entry of a running engine, and the
       report reads a row only for a valid head and below its count.
     - ``mutant-96``: ``m96_writes`` (front end with the detector,
       k-induction, depth 3), ``m96_reads`` (report, PDR) and ``m96_control``
       (occasion control, VDD_MSG power and loop, PDR) prove the block rules
       in formal/m96_block.sv, on the rules of the 95 parts. ``m96`` (two
       copies of ``mad_msg``, k-induction, depth 2) proves the order of
       partial and final results at the ports of ``mad_msg``, and
       ``m96_rows`` (two copies of occasion control and report behind VDD_MSG
       power and the clamps, each fed by its own copy of ``mad_msg``,
       k-induction, depth 1) proves that the two blocks agree. Faults that end
       in a counterexample: a detector that writes every candidate into row
       0, a report that reads one row beyond the count, occasion control that
       starts the engine again after its passes, the mutant with ``done_valid``
       set when it leaves a VDD_MSG reset, and occasion control that counts
       every accepted result.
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
     - Proved equivalent. Every even residual word is also written into
       macro 1. The proof shows that this changes nothing while the copy is
       overwritten before macro 1 reads its row and never meets a read, and
       that block rule is proved too. Once a stored DMRS section has ended
       with every write in place, no row of its groups holds a stale copy.
       The engine starts only after the section of its occasion ended that
       way, and it reads only the rows of that section's groups.
     - ``mutant-100``: six parts prove the block rule (see the parts table
       below), then ``m100`` (two copies of ``mad_msg``, with one row of
       macro 1 followed in each). Each part has a fault run that ends in a
       counterexample, and ingress that never writes macro 1 fails ``m100``.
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

The proofs of all eight survivors (93, 11, 28, 2, 97, 95, 100 and 96) pass,
and all their fault runs fail as they must. ``make -C formal proved
proved-faults`` runs them in about 40 minutes on one core, of which mutant 96
takes 30 (its proofs 10 minutes, its fault runs 19, most of that in the
bounded run of ``m96_writes_fault``).

The block rules of 95 and 100 gave no verdict as single whole-block checks
after two hours of PDR each, so we split them into parts. A part keeps only
the units its rule rests on and leaves every other unit's outputs free, bound
only by rules that other parts prove at that unit's boundary. It asserts its
own rule and assumes only rules proved in other parts, and the last part of
each mutant derives the block rule from the others. The rules are in
formal/m95_block.sv and formal/m100_block.sv, and the parts of 100 use the
rules of the 95 parts as well.

.. list-table:: Parts of the block rules of 95 and 100
   :header-rows: 1
   :widths: 18 26 42 14

   * - Part
     - Units kept
     - Rule
     - Engine
   * - ``m95_head``
     - occasion control
     - The head fields hold while the head is valid, and a head with
       accepted users has an engine run.
     - PDR
   * - ``m95_sections``
     - ingress
     - Section events come in order. A PRACH start needs a free RE buffer
       and no open section, and a stored DMRS section needs free residual
       memories and VDD_MSG ready.
     - PDR
   * - ``m95_detections``
     - front end with the detector
     - A detection starts only on a free candidate entry and ends once.
     - k-induction, depth 3
   * - ``m95_count``
     - occasion control, front-end sequencer
     - A head with accepted users has candidates.
     - PDR
   * - ``m95_reads``
     - report
     - Every report end has a valid head, and an estimate read follows a
       cycle with a live head. Stage 3 takes an estimate word only two cycles
       after a read with a live head, and a cycle after one with a live head.
     - PDR
   * - ``m95_loop``
     - occasion control, VDD_MSG power, loop
     - The loop is idle in every cycle after one with a live head, and a
       live head means no VDD_MSG reset.
     - PDR
   * - ``m95_owned``
     - occasion control, front-end sequencer
     - The residual memories are owned, which runs the VDD_MSG clock, while
       the head is live.
     - PDR
   * - ``m95_block``
     - report, loop, VDD_MSG power
     - The report reads estimates only while the loop is idle, and the
       VDD_MSG clock runs in the two cycles from a report read to the use of
       its word.
     - PDR
   * - ``m100_groups``
     - occasion control, VDD_MSG power, loop
     - The engine group count holds while the loop is busy.
     - PDR
   * - ``m100_reads``
     - switched domain without lanes, scaler and sine ROM
     - Macro 1 is read only while the loop is busy, and only in the rows of
       the engine's groups.
     - PDR
   * - ``m100_fills``
     - ingress, switched domain wrappers
     - Residual writes come only from a stored DMRS section. Once such a
       section has ended with every write in place, no row of its groups
       holds a stale copy.
     - k-induction, depth 4
   * - ``m100_handover``
     - occasion control, front-end sequencer, VDD_MSG power, loop
     - A started engine belongs to the head occasion, which owns the
       residual memories and whose DMRS section ended without errors.
     - PDR
   * - ``m100_starts``
     - as ``m100_handover``
     - The loop starts only after the section of the owner ended with every
       write in place, and for the same groups.
     - k-induction, depth 3
   * - ``m100_block``
     - loop, VDD_MSG power
     - No stale copy is read, and no copy meets a read of macro 1.
     - PDR

Two of the 95 parts rest on each other. ``m95_reads`` assumes that a head
with accepted users has candidates and proves that every report end has a
valid head. ``m95_count`` proves the first rule only up to the first report
end without a valid head. A first violation of either rule would need an
earlier violation of the other, so both hold.

The miter of 95 counts cycles of the VDD_MSG clock, while the block rules
count core cycles, so the clock rule of ``m95_block`` is new. The earlier
whole-block check did not have it.

Register arrays start at zero in these parts, as every other register does.
The earlier whole-block check of 100 followed a row that changed in every
cycle, because read_slang leaves an ``anyconst`` wire undriven. ``block.py``
now turns such a wire into a constant. Two cover runs outside the targets
reached an engine run with accepted users under the assumptions of
``m95_count``, and a loop start under those of ``m100_starts``. The fault run
of ``m100_starts`` (a loop that stays busy after its passes) fails the
part's lemmas on the loop, not the start rule itself, because ingress is cut
there.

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
* The sign-off still counts mutants 2, 11, 28, 93, 95, 96, 97 and 100 as
  survivors, since its own proof covers the whole block for about a minute.
* The block rules of 96 assume the rules that ``m95_head``,
  ``m95_sections``, ``m95_detections``, ``m95_count`` and ``m95_reads``
  prove. ``mutant-96`` alone does not run those parts again, while ``make -C
  formal proved`` runs them in ``mutant-95`` first. ``m96`` counts
  cycles of the VDD_MSG clock, and ``m96_rows`` follows its results only in
  core cycles whose clock gate is open, which rests on the model of the
  kit's clock-gating cell.
* The fault run of ``m96`` is a stray result after a VDD_MSG reset. A fault
  that gives the partial results of a candidate to the next candidate shows
  only after about 180 cycles (the DMRS signs, then a PRB run), and our short
  PDR and BMC runs on it gave no verdict, so it is not in the target.
* The mutant proofs start every register at zero. A start in which both
  copies hold the same other values before their first reset is not covered.
* The lockstep bench starts every register at zero and drives random
  traffic, so its finding on mutant 96 is evidence. The formal proof is
  what covers that mutant.
* Hang verdicts of the mutants check depend on the load of the machine,
  because the workload, transfer and resets runs come near the limit of 10 s
  of CPU time once a mutant is selected. Shorter runs would make them
  repeatable.
* Scan is not exercised by the bench. It is covered only by the scan shift
  simulation of the final netlist (``make scan-sim``), which shifts every
  chain but runs no capture cycle.
