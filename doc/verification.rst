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

``signoff run --only mutants`` with its default draw on commit ``3495a7f``
caught 29 of 30 mutants over all modules and 16 of 20 in control logic. We
read the RTL around each of the five survivors. One now has a test. The other
four change no port in any state that the plan and the interface note allow,
so no bench can catch them. That rests on our reading of the RTL and on all
11 runs passing with each of them made by hand, for 95 once the wrapper's
assertion was taken out. It is not a formal proof.

We then ran the same draw with the bench and cases of this note, on the
same RTL. It reports 29 of 30 caught over all
modules and 16 of 20 in control logic. Mutant 9 is now caught. Mutants 93,
95, 96 and 97 survive in control logic, and mutant 11 survives over all
modules, although the run on ``3495a7f`` had counted it as hung.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Status
   * - 9, ``mad_eng_lane``: bit 1 of the three-term partial sum of
       ``prod_im`` stuck at 1 in ``u_lane1``
     - Caught by the ``crowded`` case in the candidates run. The error is one
       LSB of the imaginary product for streams 2 and 3 of each group. It
       moves a cancelled RE in about one case of a thousand, and pass 1 never
       shows it, because DMRS REs are multiples of 16. A cancelled RE carries
       it into the estimates of pass 2, and beat 4 of the crowded packet, a
       pass-2 energy, then differs. No earlier case carried it to the report.
       We picked the seed of the case with a copy of the model that
       reproduces the mutant.
   * - 93, ``mad_detector``: the condition of the peak update stuck at 1
     - Equivalent at the ports. ``peak`` then also follows ``power`` outside
       the reads of the peak pass. Those reads come in every cycle of the
       pass, the first read of each zone overwrites ``peak`` anyway, and a
       detection takes ``peak`` in the cycle after the zone's last read,
       before any extra update lands. ``peak_pos`` is not part of the mutant.
   * - 95, ``mad_msg``: read enable of estimate memory 0 stuck at 1
     - Equivalent at the ports. The macro is read in every cycle, and a write
       still takes the address. The engine's prefetch and the report take
       read data exactly two cycles after a read of their own, and that data
       is unchanged. The wrapper's assertion against a read and a write in
       one cycle fires in every run that writes an estimate. Mutants are
       simulated without assertions, though, and the bench sees only ports.
   * - 96, ``mad_engine``: ``tag_last`` stuck at 1
     - Equivalent at the ports. Each candidate then gives a result after
       every PRB run instead of after its last. Energy only grows over the
       runs, so a partial result above ``ACT_THR`` means that the final one
       is above it too, in the same pass. The final result overwrites the
       candidate row, the accepted count skips a candidate already marked,
       and the loop accepts the same users.
   * - 97, ``mad_eng_scale``: reset value of ``product_valid`` inverted
     - Equivalent at the ports. After a VDD_MSG reset one stray part runs
       down the scaling pipeline. Its part number is 0, because the part
       registers follow the reset walk counter during the reset, so it
       writes no estimate and gives no result. It keeps the engine busy for
       a few cycles, and the engine cannot start before a whole DMRS section
       has been taken after the reset.

The sign-off counts a hang as a catch, and a run hangs when it passes 10 s of
CPU time. In our run mutants 2, 8, 28, 100 and 109 hung. We ran each of them,
and mutant 11, on the sign-off's mutant bench without that limit. Mutant 109
fails every run, but the other five pass all 11 runs. A selected mutant about
doubles the CPU time of the compiled bench, so the workload run takes 8 to
12 s with the machine under load, and transfer and resets come close to the
limit as well. Those verdicts therefore change from run to run. Counting
only real failures, the bench catches 26 of 30 over all modules and 15 of 20
in control logic, which meets the bars of 26 and 14 with no margin. As we read
them, the five are equivalent at the ports:

* 2, ``sram_256x128`` in ``u_re3``: read data is also taken after a cycle
  with a read and a write. The RE memories never see both in one cycle,
  because ingress waits for the correlator to release them.
* 8, ``mad_correlator``: bit 3 of ``lane_index - streams`` stuck at 0. An
  earlier sign-off run on the same RTL proved it equivalent.
* 11, ``mad_combiner``: ``walk_last`` reloads from ``round_mask`` in every
  cycle but the one with ``round_done``. The mask is set seven cycles before
  ``round_done`` and holds for the whole round. With four lanes and a multiple
  of four streams it is all ones anyway.
* 28, ``u_iso``: the clamps driven from the isolation pin guard only the scan
  outputs of ``u_msg``, which the RTL ties to zero until the chains are
  stitched.
* 100, ``mad_msg``: an even ingress residual word is also written to the odd
  macro. The odd word of the same row is the next word written, and it
  overwrites the wrong copy before anything reads it.

Earlier draws left other survivors. On commit ``2e3afaf`` mutant 100 still
counted as one. On commit ``0553180`` a read-data capture after a write in
``sram_256x128`` survived, which is never used since consumers take read data
only two cycles after a read, and so did a low partial-sum bit in the engine
lanes.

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
* The equivalent mutants above stay survivors, or hangs, in every mutants
  run, because the sign-off cannot prove them within its time limit.
* Hang verdicts of the mutants check depend on the load of the machine,
  because the workload, transfer and resets runs come near the limit of 10 s
  of CPU time once a mutant is selected. Shorter runs would make them
  repeatable.
* Scan is not exercised by the bench. It is covered only by the scan shift
  simulation of the final netlist (``make scan-sim``), which shifts every
  chain but runs no capture cycle.
