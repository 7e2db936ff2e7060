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
saturate at ingress.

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
     - zero_cand, overflow and strong exactly, the ``OVERFLOW`` bit and count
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
over 90%). ``signoff run --only mutants`` on commit ``2e3afaf`` caught all 30
mutants drawn over all modules and 15 of 20 in control logic. Each survivor was
read, and none has a test yet:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``mad_detector``: the peak update condition stuck at 1
     - Not analysed yet.
   * - ``mad_msg``: estimate-memory read enable stuck at 1 while busy
     - Extra reads of an idle memory change no output.
   * - ``mad_engine``: ``tag_last`` stuck at 1
     - Not analysed yet.
   * - ``mad_eng_scale``: reset value of ``product_valid`` inverted
     - The flag is overwritten before it is used after every reset in the
       bench.
   * - ``mad_msg``: every ingress residual write also goes to the odd macro
     - Words arrive in address order, so the odd word always overwrites the
       wrong copy, and a section that stops after an even word never runs the
       engine.

An earlier draw on commit ``0553180`` also left a read-data capture after a
write in ``sram_256x128`` (never used, since consumers take read data only two
cycles after a read) and a low partial-sum bit in the engine lanes, which
changes a cancelled RE by one LSB in about 1 of 500 REs.

Known weaknesses
----------------

* The exact four-cycle boundary of the register snapshot rule is not reached,
  because ingress takes the first beat five cycles after the write response.
* Outcomes within a few cycles of an isolation or reset edge accept either
  form, so the exact cycle of the engine-bit decision is not checked.
* The header's overflow count at 255, ``OVERFLOWS`` saturation and the
  ``OCC_COUNT`` wrap are not reached.
* Scan is not exercised by the bench. The scan shift simulation, the
  four-state reset simulation and the power-down simulation of the final
  netlist are not written yet.
