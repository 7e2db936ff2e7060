Nuthatch-MAD block plan
=======================

Nuthatch-MAD detects two-step random-access users on one carrier. For each
PRACH occasion it correlates up to 16 receive streams against up to four
Zadoff-Chu roots, finds preambles in the combined delay profiles, and hands the
candidates to an estimate-and-cancel engine that works on the DMRS of the MsgA
PUSCH occasion. Reports and channel estimates leave on a 128-bit AXI4-Stream
to the PUSCH decoder. The ports, formats and registers are in the interface
note.

The block is one level, ``nuthatch_mad``, hardened flat in ASAP7 at
983.04 MHz and signed at SS, 0.63 V, 100 C. The engine side sits on VDD_MSG, a
supply that the chip switches off on carriers that run four-step access only.
Preamble detection and its reports keep working with that rail off.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Supply
     - Job
   * - Ingress
     - ``mad_ingress``
     - VDD
     - section parser, parameter snapshot, RE and residual writes
   * - Preamble correlator
     - ``mad_correlator``, ``mad_corr_lane``
     - VDD
     - ``CORR_LANES`` complex MAC lanes with phase index and sine table
   * - Combiner and detector
     - ``mad_combiner``, ``mad_detector``
     - VDD
     - power over streams into the profile memories, noise floor, zone peaks
   * - Occasion control
     - ``mad_occasion``
     - VDD
     - candidate buffer, hand-overs, engine bits
   * - Report and egress
     - ``mad_report``
     - VDD
     - packet formatter and egress registers
   * - Register port
     - ``mad_regs``
     - VDD
     - AXI4-Lite registers on ``reg_clk``, interrupt
   * - Power control
     - ``mad_power``
     - VDD
     - isolation register, VDD_MSG reset and clock enable
   * - Isolation clamps
     - ``mad_iso`` (``u_iso``)
     - VDD
     - AND clamps on every output of ``u_msg``
   * - Switched domain
     - ``mad_msg`` (``u_msg``)
     - VDD_MSG
     - engine, loop control, residual and estimate memories
   * - Estimate-and-cancel engine
     - ``mad_engine``
     - VDD_MSG
     - two complex lanes for estimates, energy and cancellation
   * - Loop control
     - ``mad_loop``
     - VDD_MSG
     - candidate walk and pass loop

Memories sit behind ``sram_256x128`` and ``sram_256x64``, and clock gates
behind ``clock_gate``. Each RTL module is in a file of its own name under rtl/.

Arithmetic
----------

The reference model (model/mad_model.py) computes every value below exactly as
written. Shifts written ``>>>`` are arithmetic and round toward minus infinity.
``sat16`` limits to the range -32768 to 32767.

Sine table
~~~~~~~~~~

For ``m`` = 0 to 138::

    W[m] = (floor(1024 cos(2 pi m / 139) + 0.5), floor(1024 sin(2 pi m / 139) + 0.5))

Both parts are 12-bit signed. rtl/mad_sine_rom.sv is generated from this rule by
scripts/gen_sine_rom.py.

Correlation
~~~~~~~~~~~

``y_s[k]`` is the PRACH RE of stream ``s`` at subcarrier ``k``, with 12-bit I
and Q. For root slot ``r`` with root index ``u`` and lag ``n`` (0 to 138)::

    q(k)      = (u k (k+1) / 2) mod 139
    m(k, n)   = (q(k) + k n) mod 139
    pr        = (yI wc - yQ ws) >>> 6          with (wc, ws) = W[m(k, n)]
    pi        = (yI ws + yQ wc) >>> 6
    c_s[n]    = sum over k = 0..138 of (pr, pi)            25-bit signed
    cr, ci    = sat16(c_s[n] >>> 8)
    P_r[n]    = sum over s < S of ((cr^2 + ci^2) >> 4)     32-bit unsigned

``q`` and ``k n`` are kept with mod-139 adders, ``q(k+1) = q(k) + u (k+1)``.
No sum overflows its width.

Detection
~~~~~~~~~

The zone length is ``N = NCS`` after the rule in the interface note, and a root
has ``Z = floor(139 / N)`` zones. Zone ``z`` covers lags ``z N`` to
``z N + N - 1``. Lags past the last whole zone belong to no zone. For each root
slot ``r`` below ``R``, in order::

    noise  = sum over n of P_r[n]                  40-bit
    T      = ((noise >> 7) * DET_THR) >> 4
    peak   = largest P_r[n] in the zone, the lowest n on a tie
    detect = peak > T

A detection gives a candidate with its root slot, zone ``z``, timing advance
``ta = n_peak - z N``, peak power and reference phase::

    t = (zg * ZSTEP + ta) mod 139,   zg = r Z + z

Candidates are kept in root-slot then zone order, at most 16. Later detections
are counted, saturating at 255, and set ``OVERFLOW``.

DMRS reference
~~~~~~~~~~~~~~

The DMRS REs are indexed ``i = 48 l + k`` for symbol ``l`` = 0, 1 and
subcarrier ``k`` = 0 to 47. A 16-bit LFSR starts at ``SEED`` (0 taken as 1)
and gives two bits per RE, ``a_i`` then ``b_i``::

    out  = state[0]
    fb   = state[0] ^ state[2] ^ state[3] ^ state[5]
    next = {fb, state[15:1]}

The reference of a candidate with phase ``t`` is ``q_i W[(k t) mod 139] / 1024``
with ``q_i = (1 - 2 a_i) + j (1 - 2 b_i)``. Users are told apart by ``t``.

Estimate, energy and cancellation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Residual values are 16-bit I/Q. A DMRS RE enters as its 12-bit value shifted
left by four. PRB ``b`` holds subcarriers ``12 b`` to ``12 b + 11`` of both
symbols, 24 REs. For candidate ``c``, stream ``s`` and PRB ``b``, with
``(wc, ws) = W[(k t_c) mod 139]`` and ``(qa, qb)`` the signs of ``q_i``::

    zr  = yI wc + yQ ws
    zi  = yQ wc - yI ws
    er  = (zr qa + zi qb) >>> 8
    ei  = (zi qa - zr qb) >>> 8
    acc = sum over the 24 REs of (er, ei)                  25-bit signed
    h   = sat16((acc * 683) >>> 17)                        per part
    E_c = sum over s < S, b < 4 of ((hr^2 + hi^2) >> 6)    32-bit unsigned

The user is accepted when ``E_c > ACT_THR``. Cancelling user ``c`` replaces
every residual RE of its PRB ``b`` in stream ``s``::

    vr = hr wc - hi ws
    vi = hr ws + hi wc
    dr = (vr qa - vi qb) >>> 10
    di = (vr qb + vi qa) >>> 10
    y  = (sat16(yI - dr), sat16(yQ - di))

Passes
~~~~~~

An occasion with engine data and at least one candidate runs passes
``p`` = 1 to ``PASSES_M1 + 1``. A pass estimates every candidate not yet
accepted, in candidate order, from the residual as it stood at the start of the
pass, and writes its estimates. Then it cancels each user accepted in this
pass, in candidate order. The loop ends early after a pass that accepts nobody,
or once every candidate is accepted. The passes run are those that estimated
at least one candidate.
A user's reported estimates are those of the pass that accepted it, and its
energy is that of its last estimate.

Schedule and throughput
-----------------------

A correlation job is one (stream, lag) pair of one root and takes 139 cycles,
one per subcarrier. Jobs are issued lag-major with the stream changing fastest,
``CORR_LANES`` at a time, so the lanes of a round share ``k`` and each lane
picks its stream from the four RE memories, all read at address ``k``. A root
takes ``ceil(139 S / CORR_LANES)`` rounds. The combiner sums the lanes' powers
for one lag in a register and writes the profile entry when the lag's last
stream is in.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Correlation, 16 streams x 4 roots
     - Passes, worst case
     - Occasion
   * - 4
     - 556 x 139 x 4 = 309,136
     - 61,440
     - about 372,000
   * - 6
     - 371 x 139 x 4 = 206,276
     - 61,440
     - about 269,000
   * - 8
     - 278 x 139 x 4 = 154,568
     - 61,440
     - about 217,000

A pass estimates at most 16 candidates over 384 residual words at one word
every two cycles, 12,288 cycles, and the cancellations of all passes together
take another 12,288. Ingress adds 556 PRACH and 384 DMRS beats, and the report
about 300 beats. Every lane count fits the slot of 491,520 cycles.

Occasion flow
-------------

Occasions are numbered in arrival order and carry a two-bit ticket. Every
parameter is copied into a snapshot at the first PRACH beat and travels with
the occasion, so a register write takes effect from the next occasion and a
register-port reset leaves running occasions alone.

1. Ingress writes the PRACH REs, group ``g`` into RE memory ``g`` at address
   ``k``. It waits for the first beat until the correlator has released the RE
   memories.
2. The correlator starts when the REs are complete and the detector has
   released the profile memories. It releases the RE memories after its last
   read.
3. The detector starts when a candidate-buffer entry is free, writes the
   candidates into it and releases the profile memories.
4. Ingress takes the DMRS section. Its first DMRS beat waits until the residual
   memories are released, unless VDD_MSG is not ready. The engine bit is set
   when that beat is taken, if VDD_MSG is ready then. Without the bit the beats
   are dropped.
5. The occasion at the head of the candidate buffer waits until its DMRS
   outcome is known: stored, dropped, in error, or not expected. With the bit,
   and with candidates, the engine runs its passes on it.
6. The report sends the head occasion and then frees its entry. The residual
   and estimate memories are released after its last estimate read.

The two-entry candidate buffer lets the correlator take occasion N+1 while the
engine runs the passes of N, which is the block's peak load. Every wait above
depends on an older occasion only, and each section is taken or dropped in
arrival order, so no order of input can hang the block.

The engine bit is cleared, and the occasion marked aborted, whenever VDD_MSG
stops being ready between its first DMRS beat and its last estimate read. All
hand-over state lives on the VDD side, so nothing there waits on a clamped
signal. A rise of isolation also resets the VDD_MSG domain, so an engine that
lost its occasion never writes the residual memories again.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memories
     - Macro
     - Contents and map
     - Supply
   * - 4 RE
     - fakeram_256x128
     - PRACH REs of group ``g`` in RE ``g``, address ``k``, stream ``4g+i`` in bits ``24i+23 : 24i`` as on ingress, bits 127:96 zero
     - VDD
   * - 2 profile
     - fakeram_256x64
     - ``P_r[n]`` of root slot ``r`` in profile ``r >> 1`` at address ``n``, bits ``32 (r & 1) + 31 : 32 (r & 1)``
     - VDD
   * - 2 residual
     - fakeram_256x128
     - word ``j = 96 g + 24 b + 12 l + (k - 12 b)`` in residual ``j & 1`` at address ``j >> 1``, stream ``4g+i`` in bits ``32i+31 : 32i``, I low
     - VDD_MSG
   * - 2 estimate
     - fakeram_256x64
     - user ``c``, stream ``s``, PRBs ``2h`` and ``2h+1`` in estimate ``h`` at address ``16 c + s``, the even PRB low
     - VDD_MSG

Every macro has a wrapper that registers read data only in the cycle after a
read, because the macro drives unknown data while idle. Read data is therefore
valid two cycles after the read address. The kit's behavioural model ORs each
write into the old word, so the project keeps its own model of each macro with
the same pins, which overwrites and drives unknown data while idle
(tb/models/). Sign-off and every four-state simulation use it, and it starts
with every word at zero.

Only the RE memories of configured groups are enabled. Profile words are written
whole: an even root slot writes its half with zero beside it, and an odd slot
reads the word first. The RE and residual macros have a typical timing view
only, so their paths carry the 10% derate and their figures are estimates.

The residual loop reads a word, multiplies, subtracts and writes it back six
cycles after the read, against the limit of seven. At one word every two
cycles, the write of word ``j`` falls in the read slot of word ``j+3``, which
is on the other macro because the lowest address bit selects the macro. The
wrapper asserts that no macro sees a read and a write in one cycle and that
both enables are known, from the edge after its reset is first seen, and an
assertion in ``mad_engine`` holds the latency. ``make memory-check`` shows
the wrapper's assertion firing in a four-state run.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Modes
   * - ``core_clk``
     - ``core_clk``
     - 1.01725 ns (983.04 MHz)
     - func, msg_off
   * - ``reg_clk``
     - ``reg_clk``
     - 2.0345 ns, in phase with ``core_clk``
     - func, msg_off
   * - ``scan_clk``
     - ``core_clk`` and ``reg_clk``
     - 10 ns
     - scan_shift

``core_clk`` and ``reg_clk`` are timed as one synchronous pair. Register values
cross into the core domain through a register at each consumer, with one core
period for the path. Core-side events are stretched to two core cycles, so
``reg_clk`` samples each exactly once, and counters cross as plain words.
Setup uncertainty is 3% of each period and hold uncertainty 10 ps.

Resets are synchronous, because ASAP7 scan flops have no reset pin. Each reset
pin passes two register stages. The VDD_MSG reset is asserted while the core
reset, ``pwr_msg_rst_n`` or the isolation register is active, and for 16 cycles
after the last of them ends. The VDD_MSG root clock gate is held open during
that reset. The minimum lengths in the interface note cover the two stages,
the deepest reset pipeline and one full ``reg_clk`` period.

Clock-path transition
~~~~~~~~~~~~~~~~~~~~~

The SDC limits the slew on every clock path to 83 ps with
``set_max_transition -clock_path`` on all clocks, in every mode. In
``scan_shift`` the one clock ``scan_clk`` drives both trees and takes the same
value. The tree is built to meet the limit at SS.

The sign-off holds register clock pins to 60 ps at TT, and we derive the SS
limit from that bar. For each tree we divide the worst register clock pin slew
at SS by the worst at TT, and scale 60 ps by the lowest of these ratios, so
that no tree can meet the SS limit while its registers miss 60 ps at TT. The
result is rounded down to a whole picosecond.

.. list-table::
   :header-rows: 1

   * - Tree
     - Register clock pins
     - Worst at SS (ps)
     - Worst at TT (ps)
     - SS/TT
     - 60 ps scaled (ps)
   * - ``core_clk``
     - 6,051
     - 70.3
     - 46.9
     - 1.499
     - 89.9
   * - VDD_MSG, below its root gate
     - 2,677
     - 64.1
     - 44.2
     - 1.450
     - 87.0
   * - Correlator lanes, below their gate
     - 1,264
     - 21.8
     - 15.5
     - 1.406
     - 84.4
   * - ``reg_clk``
     - 214
     - 22.9
     - 16.4
     - 1.396
     - 83.8

The slews come from ``make clock-slew`` on the sign-off extraction of release
1.1 (run 12), and the three modes give the same values. At full precision
``reg_clk`` reads 22.95 and 16.40 ps, a ratio of 1.399 and 83.96 ps, so the
limit is 83 ps either way. Single register pins range from 1.36 to 1.69. Every
pin under 1.39 is under 26 ps at SS, and the 77 pins over 30 ps at SS are all
at 1.42 or more.

``make clock-slew`` holds every pin of the clock network to the limit, at
each corner and mode: the source ports, buffers and inverters, clock gates,
register and memory clock pins, and the tree's dummy loads. Note that
OpenSTA in the installed OpenROAD does not apply a ``-clock_path`` limit to
a propagated clock, so ``report_check_types -max_slew`` lists none of these
pins.

Clock tree
~~~~~~~~~~

The tree builder makes one tree for each clock net: ``core_clk``'s registers,
the VDD_MSG tree behind its root gate, the correlator lanes behind their gate,
and ``reg_clk``. The memories' clock pins are taken off before it runs, since
it would give them a tree of their own, clocked well ahead of the flops. After
it, flow/cts.tcl makes four changes.

Each memory gets a BUFx8 of its own beside its clock pin, fed from the net
two stages above the leaf nearest to the pin. The fakeram inputs need 50 ps
of hold at every corner. In release 1.1 each memory hung on its nearest leaf
and was clocked 37 ps after that leaf's flops at FF, over the wire to its
25 fF pin, and its inputs took 826 hold buffers (runs/hold_census_release_1_1.rst).
Fed two stages up, a memory is clocked about one stage ahead of the flops that
write it. On the placement estimate after the tree the clock of RE memory 0
arrives at 422.7 ps at SS against 480.8 ps in release 1.1, and the worst
setup slack at a memory input is 80 ps, on the residual memories.

Every net of the tree is held to 75 ps at its loads at SS on the placement
estimate with M5 clock wires. That estimate read the worst tree pins of
release 1.1 at 113.8 ps where the extraction read 100.8 ps, so 75 ps leaves
about 16 ps to the 83 ps limit. A net over the target first gets the next
larger driver (BUFx4, BUFx8, BUFx12, BUFx16f). A net that still misses it
with the largest is split in two at the widest gap between its loads, and the
far half is driven by a copy of the driver on the same parent net, so that no
register gains a stage. On release 1.1's placement this upsized four drivers
and split two nets, among them the net that fed eleven leaf buffers from
(34.6, 86.0) um.

The clock wires above the leaves then take the fitted estimate (Clock-wire
estimate, below), the branches of the ``core_clk`` tree get delay stages
(Clock skew, below), and ``reg_clk`` is balanced with ``core_clk`` on that
estimate with no latency of the flow's own. Last, the scan chains are
stitched again on the built tree (Modes).

Hold is repaired to 5 ps after the tree, on the placement estimate, to 13 ps
at global route (Signal-wire estimate, below), and to 10 ps by the ECO on its
own extraction of the routed database. The ECO also takes out every hold-repair cell whose removal keeps
20 ps of hold at both corners on that extraction. The repair after the tree
met 4,887 endpoints at a 15 ps margin in release 1.1 and added 5,007 buffers,
and sign-off would have let 2,838 of them go one at a time. At 5 ps, with the
memory clocks and the fitted clock wires, it met 649 endpoints and added 383
buffers on release 1.1's placement. A trial of the ECO's removal at 12 ps
on release 1.1's routed database took out 2,006 cells, routed 3,289 nets
again in 44 minutes with 5 violations left, and read one endpoint 12.5 ps
below its estimate after routing, which set the 20 ps.

The 5 ps before routing leaves the ECO many endpoints: on the tree of run 14
it inserted 783 buffers, one for each endpoint under 10 ps on its extraction.
A wider margin at global route would move them ahead of routing, but on that
tree a 15 ps margin met 3,914 endpoints at global route against 266 at 5 ps
(run 15), which would take the count past the release 1.2 target of 2,959
cells. Up to release 1.2 the margin therefore stayed at 5 ps and the ECO did
the rest. The census of run 19's ECO (runs/eco_census_run_19.rst) shows where
its 814 endpoints under 10 ps came from: 621 scan links between leaves, 123
port paths that the flow did not hold against the other clock's mean as the
ECO does, 68 memory inputs and 2 others. The flow now re-stitches the chains
on the built tree, holds every port as the ECO does, and repairs to 13 ps at
global route, where the estimate reads hold within 3 ps of the extraction.

The ECO routes its nets with every other net held as special wiring, and the
detailed router then counts no violation where a new route meets held metal
by the technology LEF's end-of-line and corner-spacing rules. In run 14 it
counted none on 1,869 nets while the sign-off's routing check found 52
markers on them. Once the held nets are plain nets again the router's own
checker (``drt::check_drc``) finds them: on run 14's routed database it
confirmed the same 52. After the ECO, flow/eco_check.tcl therefore runs the
check in rounds, each in a session of its own (flow/eco_check_round.tcl),
until a round routes nothing. A round runs the checker over tiles of
20 um about the nets that the ECO or the last round routed, in up to four
sessions side by side of about 6 GB each; confirms each marker in a box 1 um
larger than the marker, since the checker also reports false markers at its
tiles' edges; and routes the signal nets at each confirmed marker again, both
sides plain and every other net held; a global route of the nets without
wires gives them guides. Up to six rounds may route, and one more only
checks and leaves what remains to the sign-off. A second detailed route in the ECO's
own session had left a net that it routed again with no wires, and that
session keeps about 30 GB after its router, hence the sessions of their own
(runs/eco_check.rst).

Three rounds did not close every marker. On run 14's result they took the 52
markers to 14, 7 and 5 (run 16), and in run 17 the ECO's 50 to 19, 13 and 3
(runs/run_17.rst). A fourth round on run 17's result routed the one signal
net left at a marker, a fifth found none, and the sign-off's routing and LVS
checks on that database found no marker and no open net (run 18), hence the
six rounds. The release run of release 1.2 (run 19, runs/run_19.rst) took
the ECO's 50 markers to 19, 13, 3 and 0 in four rounds, and a fifth found
none; its sign-off found no routing marker. Several rounds are needed because the router counts no corner
spacing on M2 where its checker finds it, even between two nets that it
routes afresh, and some pairs came back at the same spot. Routing the nets at the markers
with a double-spacing rule on every layer left the router with 360
violations after four passes, and was stopped. What the last round leaves
goes to the sign-off's routing check, which fails on it.

A trial on run 19's database with every kept net plain instead of held
(runs/eco_plain_route.rst) showed that the ECO's global route is not the
cause of these markers. Its low usage figure counts only the rerouted nets,
since the kept wires take a third of the M2 and M3 resources as
obstructions. The 980,995 violations that first led to the held wiring were
met while the ECO extracted in its own session before routing, which drops
the patch wires. With the patches kept, the router met 3,172 violations in
its first iteration and 96 after its third, all metal spacing, and could not
clear them, and its stubborn-tile iteration grew past 42 GB. The flow
therefore keeps the held wiring and the rounds.

The marker that runs 21 and 23 left after the ECO's route lay where a
68-pin net, routed again in full because a hold buffer had been placed on
its wires, reached a pin beside a held two-pin net on the same cell. We
tried routing plain, with the changed nets, every held signal net whose M1
or M2 metal came within 0.2 um of a changed net's pin within 5 um of a
changed cell (run 24's second ECO, runs/run_24.rst). That routed 339 held
nets plain beside the 70 changed ones, and the router again counted no
violation, but its checker confirmed 34 markers, and five rounds left 6.
Hold suffered too. The net into ``u_ingress.beat_data[79]``, one of the
neighbours, left that port path at +5.6 ps at FF after the route, where the
ECO had read it at 10 ps or more and given it no buffer. More nets routed
afresh give the checker more to find, so the flow holds every net that it
does not change.

The ECO's search for a clear site for each new cell meets the held metal and
the cells through a 10 um grid of bins. On run 14's database this gives the
same sites as the search over every shape and cell, and took the stage's
siting from about 4 s to about 1.5 s a cell (runs/eco_check.rst).

Clock skew
~~~~~~~~~~

The builder's H-tree is balanced only as far as its geometry goes. On run 19
the ``core_clk`` registers were clocked from 334.5 to 387.0 ps at SS on the
sign-off extraction, 52.5 ps apart, while the registers on one leaf lay within
0.8 ps of each other at the 95th percentile. The spread sits between whole
branches. The means of the eight branches three levels below the register
tree's root lay 36.3 ps apart, from 339.6 ps under ``clkbuf_3_5_0`` to
375.9 ps under ``clkbuf_3_2_0``.

The spread costs hold wherever a short path runs from an early branch to a
late one. A register-to-register link with no logic, as in a scan chain,
launches through about 29 ps of clock-to-output at FF and needs 5 ps of hold
time and the 10 ps hold uncertainty, so it meets hold with no repair only
while its capture clock is at most about 14 ps later than its launch clock.
At FF the spread is 0.9 times that at SS. Every 15 ps beyond costs about one
BUFx2 of repair on each such path. In run 19, 1,178 hold-repair cells were on
scan links and 275 on functional paths (runs/hold_census_run_19.rst).

A tighter tree costs delay cells and insertion delay. flow/cts.tcl (CLOCK
SKEW) reads each register's arrival at SS on the placement estimate with the
fitted clock wires, and gives every branch of at least 50 registers BUFx2
stages at its input, from the root down, until its mean reaches the 90th
percentile of all arrivals, never taking one of its registers past the 99th.
On run 19's tree that estimate reads every register within 7.4 ps of the
extraction at the 95th percentile, and each branch mean within 4.2 ps rms, so
branches can be balanced on it but single leaves cannot. On run 19's
placement the stage added 11 BUFx2 (18.1 ps a stage) and took the spread on
the estimate from 53.6 to 34.8 ps, and the mean arrival from 356 to 375 ps.
A model that chooses whole stages of 16 ps by the same rule on the estimate
and adds them to run 19's extracted arrivals gives 34.3 ps. A finer
balance, down to the leaves, would need a buffer for most of the 1,156 leaf
nets and still rest on an estimate that is 7 ps off per register.

We therefore set the skew target at 35 ps for the ``core_clk`` registers at
SS, measured by ``scripts/insertion_delay.tcl`` on the sign-off extraction,
VDD_MSG included. ``reg_clk``'s 214 registers lie within 3.1 ps of each other
and need no stage of this kind. Their target is the balance against
``core_clk`` (below). The port-register skew stays within 45.8 ps at every
corner, and every tree pin within the SDC's 83 ps clock-path limit.

Run 21 (runs/run_21.rst) built this tree on run 19's placement. At sign-off
its always-on ``core_clk`` registers lay within 32.8 ps at SS, but the
VDD_MSG registers came 25 ps ahead of them and the spread was 46.1 ps. The
repair after the tree, with SLVT freed, had swapped the VDD_MSG root gate,
``clkbuf_0_core_clk`` and the two wire buffers at the port to SLVT after the
stages were set. Every cell of the clock network is therefore dont_touch
from the repair after the tree on.

Run 24 (runs/run_24.rst), the first full run of this flow, placed
differently and built a tree that spread 87 ps on the estimate before the
stages. They took the early side up, and sign-off read 61.2 ps at SS, 39.0
ps between the 1st and 99th percentiles. Two lone registers 15 ps ahead of
the rest and one late leaf of ``u_ingress`` port registers set the spread.
The stages can move neither, since they only delay branches of 50 registers
or more, and nothing in the flow speeds up a late branch. The late leaf
also shortens hold on the ingress port paths, the worst hold paths of that
run.

The two lone registers hang on tree nets one stage above the leaves,
beside the leaf buffers that those nets feed: ``u_occasion.cand_row[26][37]``
on the net of ``clkbuf_6_45__f`` and ``u_frontend.u_correlator.re_rd_addr[7]``
on the far half of a net that the slew stage had split. They skip a leaf
buffer, so they are clocked a stage early. flow/cts.tcl (REGISTERS ON
BRANCH NETS) therefore moves every register on a net that also feeds tree
buffers onto the nearest leaf net that the same net feeds, before the
stages. This takes no cell. On run 24's tree, on the placement estimate with
the fitted clock wires, it moved exactly these two registers, each onto a
leaf buffer 0.8 um away. Their arrival rose from 341.8 and 348.8 ps to the
arrivals of their leaves. The earliest register then read 361.7 ps and the
spread went from 58.7 to 38.8 ps. The late end, 400.5 ps on the branch of
``clkbuf_5_10_0``, stays. On that estimate, a larger driver on its
``clkbuf_6_21__f`` net took 3.4 ps off it, and a larger ``clkbuf_5_10_0``
took nothing more, so that branch is left as it is. In run 27, the first
run with the move, sign-off read the ``core_clk`` registers from 360.6 to
405.3 ps at SS, 44.7 ps apart (run 24: 344.1 to 405.3 ps).

That branch holds 286 registers, mostly the ingress port registers at the
west edge. Its level-6 tap, ``clkbuf_6_21__f``, stands beside its parent at
y = 86 um and drives 13 leaf buffers from y = 95 to 130 um; on run 24's
sign-off extraction the wire from it to its farthest leaf takes 16.4 ps,
the most of any net in the clock network. The two RE memories' own clock
buffers also hang on its parent net, ``clkbuf_5_10_0``, from 86 um away. On
the placement estimate of run 27's tree, moving the memories' clock buffers next to the
drivers of the nets that feed them took 3 ps off the latest registers and
clocked ``u_re0`` and ``u_re1`` 64 and 50 ps later, so they stay beside the
memories. Moving ``clkbuf_6_21__f`` to the centre of its 14 loads, on the
same estimate of run 27's tree, took 0.3 ps off the latest register and
put the 99th percentile 2.2 ps later, since the long wire then lies on its
parent's net. The branch is late at every level below ``clkbuf_3_2_0``:
on run 24's tree ``clkbuf_5_10_0``'s output comes about 6 ps after those of
its siblings on the estimate (its net carries the memories' buffers and
12.5 ps of wire), and the nets
below it add the rest. No single move tried on the estimate takes more than
3.4 ps off it, and the flow has no step that speeds up a late branch.

Clock-wire estimate
~~~~~~~~~~~~~~~~~~~

The clock balance after the tree (flow/cts.tcl) adds buffers at the root of
``reg_clk`` until its mean register arrival is within 10 ps of ``core_clk``'s
on the placement estimate. Up to release 1.1 the flow estimated clock wires
with ``set_wire_rc -clock -layer M5`` and added a 45 ps source latency to
``reg_clk`` in the flow alone, because that estimate puts ``core_clk`` late.
We derive here a clock-wire setting under which the balance reads the gap
that the extraction reads, so that the latency can go. Every figure below is
from release 1.1 (run 12), from ``make estimate-correlation`` unless another
tool is named.

The estimator applies the clock-wire setting only to the nets above the
leaves, 199 of the 1,377 nets of the clock network. The 1,177 leaf nets, which
drive the registers, are estimated with the signal setting (0.1733 fF/um), and
they agree with the extraction. The 1 to 3 fF bin of the clock sample, nearly
all leaf nets, is extracted at 0.994 of the estimate. The nets above the
leaves carry every register's arrival. Weighted by the registers below each
net, their extracted wire capacitance is 0.699 of the M5 estimate. The error sits in the long root of ``core_clk``. Its port net is
40.6 um of M4 and M5, 6.95 fF on the estimate and 3.28 fF extracted
(``report_net``). On the clock path of a VDD_MSG register the port and the
three stages down to ``clkbuf_0_core_clk`` take 167.2 ps on the estimate and
129.9 ps extracted at the late derate (``report_checks``), so this root alone
accounts for most of the 51 ps by which the estimate puts ``core_clk`` late.
``reg_clk`` has no such root, and its estimate is 4.6 ps late.

Resistance needs no change. With 0.120 fF/um, M5's 19.30 ohm/um reproduces
the trunk's extracted wire delays. On the two nets between the port and the
root buffer the wire arcs read 8.05 and 7.79 ps estimated and 7.97 and 8.30
ps extracted (``get_timing_edges``). The leaf nets, on M2 and M3, are
extracted at 2.07 and 1.82 times their estimated wire delay, since the
extraction adds their vias and pin access, but they stay on the signal
setting and their delays average under a picosecond a load.

The fit uses only the 199 nets on the clock-wire setting:

* Capacitance: 0.1716 fF/um (M5) times 0.699, which gives 0.120 fF/um.
* Resistance: with that capacitance, a least-squares scale of the estimated
  wire delays at their 1,437 loads onto the extracted ones, each load
  weighted by the registers below it. The scale is 1.000, so M5's 19.30
  ohm/um stands. The two nets driven from the clock ports are left out,
  since the timer puts the ports' driving cell on their wire arcs.

The proposed setting is ``set_wire_rc -clock -resistance 0.0193
-capacitance 0.12``. The table gives the mean arrivals at SS on the placement
estimate of the final database and of the database after the tree
(``4_cts.odb``), against the extraction. The latency to match is the
extraction's gap less the estimate's, which is the ``reg_clk`` latency that
would make the balance land on the extraction's gap.

.. list-table::
   :header-rows: 1

   * - Clock wires
     - ``core_clk`` (ps)
     - ``reg_clk`` (ps)
     - VDD_MSG (ps)
     - ``reg_clk`` - ``core_clk``, final (ps)
     - The same after the tree (ps)
     - Latency to match (ps)
   * - ``-layer M5`` (flow)
     - 408.7
     - 373.6
     - 418.7
     - -35.2
     - -35.1
     - 46.5
   * - ``-layer M6``
     - 396.6
     - 373.8
     - 408.4
     - -22.8
     - -22.8
     - 34.1
   * - ``-layer M7``
     - 374.3
     - 370.0
     - 383.7
     - -4.3
     - -4.3
     - 15.6
   * - 19.30 ohm/um, 0.120 fF/um (fit)
     - 363.5
     - 366.8
     - 369.7
     - +3.3
     - +3.3
     - 8.0
   * - Extraction
     - 357.7
     - 369.0
     - 365.2
     - +11.3
     -
     -

With the fitted setting every mean is within 6 ps of the extraction, and the
latency to match is 8.0 ps, inside the 10 ps aim. The flow therefore sets the
fit (``MAD_CLOCK_WIRE_RESISTANCE`` and ``MAD_CLOCK_WIRE_CAPACITANCE``) once
the tree is built, and carried no source latency of its own on ``reg_clk``
on that tree (but see the tree of run 14 below). The balance itself stops
anywhere within 10 ps of its target, and the 8 ps adds to that. Of the layer settings, M7 comes nearest and still needs
15.6 ps.

Notes:

* The final database and ``4_cts.odb`` agree within 0.1 ps under every
  setting, since the later repair and ECO buffers sit on data nets. The
  balance's own last reading (``reg_clk`` 415.2 ps with the 45 ps, 370.2 ps
  without) is 3.4 ps below ``4_cts.odb``'s 373.6 ps, because the balance
  buffers are legalized after that reading.
* flow/pre_cts.tcl gives the tree builder the clock-wire setting, so the fit
  must be set after the tree is built to keep the tree of run 12. A tree built under
  another setting, or with another memory clock scheme, needs the fit again,
  and ``make estimate-correlation`` repeats it on every sign-off run.
* The fit favours the root over the branch nets. On the clock sample the nets
  of 3 to 10 fF are extracted at 1.14 of the fitted estimate.
* The setting does not reach the global-route estimate, which takes layer
  values from the routes. There ``core_clk`` and ``reg_clk`` read 423.9 and
  381.0 ps (-42.8 ps apart), against +11.3 ps extracted, 54.1 ps to match.
  Without the latency the repair at global route therefore sees the
  ``reg_clk`` to ``core_clk`` paths with about 54 ps of hold pessimism, and
  may add hold buffers there that the ECO takes out again on its
  extraction.

On the tree of run 14, built with the memories' own clock buffers and the
slew pass, the fit no longer carries the balance. The balance's last reading
put ``core_clk`` at 363.4 ps and ``reg_clk`` at 364.4 ps (+1.0 ps), and the
extraction at sign-off put their registers' mean arrivals at 356.1 and 369.5
ps at SS (+13.4 ps, scripts/insertion_delay.tcl). The estimate is 12.4 ps off,
outside the 10 ps within which the flow is to carry no latency of its own, so
the latency stays, refitted to that difference: ``MAD_REG_CLOCK_OFFSET`` =
12.4 ps, set in the flow alone by ``mad_flow_constraints`` (flow/mad.tcl) and
carried by the tree stage's SDC into the repair at global route. The ECO and
sign-off time the committed SDC, which has no latency.

The balance adds whole stages of about 24 ps, so the latency moves where it
stops rather than closing the gap. With 12.4 ps on run 14's readings it reads
``reg_clk`` 10.7 ps before ``core_clk`` after six stages, overshoots with a
seventh (-13.4 ps), takes it out again and stops, which puts ``reg_clk`` about
11 ps before ``core_clk`` at sign-off where run 14 had it 13.4 ps after. The
repairs before routing then see the crossing paths as sign-off does, within
the balance's own tolerance. ``make estimate-correlation`` gives the gap on
each sign-off run, and the latency goes once it is within 10 ps without it.

On the tree of run 19 we fitted the clock wires again on its own extraction
(``make estimate-correlation``): 19.08 ohm/um and 0.1194 fF/um, within 1% of
the earlier fit. With them and no latency of the flow's own, the estimate on
run 19's ``4_cts.odb`` puts ``reg_clk`` 20.1 ps before ``core_clk``, and the
extraction 11.2 ps before, so the estimate is 8.9 ps off. That is within the
10 ps of the rule above, so ``MAD_REG_CLOCK_OFFSET`` is zero from release 1.3
on. The flow keeps the setting, since a later tree may need it again, and a
routed run of each new tree checks it. On run 21's tree, the first with the
skew stages, the estimate read the gap 7.6 ps from the extraction (25.3
against 32.9 ps) and the wires refit to 19.30 ohm/um and 0.1192 fF/um, so
the latency stays at zero.

The balance's whole stages still move ``reg_clk`` by about 24 ps. A fine
stage after them sizes the cell that the balance chain feeds, which drives
the first wire of ``reg_clk``'s own tree, and the newest balance buffer,
among BUFx2 to BUFx12, and tries one more stage in every size while
``reg_clk`` is early. It keeps the setting that lands nearest ``core_clk``'s
mean with the root's net within the 75 ps slew target. On run 19's placement
with the skew stage of the previous subsection the loop stopped 10.6 ps off,
and the fine stage took that to 5.1 ps (``reg_clk`` after ``core_clk``).

The global-route estimate needs a correction of its own. It takes the clock
nets' wires from their global routes at the layer values, and on run 19 it
put the ``core_clk`` registers at 423.0 ps on average at SS against 356.6 ps
extracted, 82.8 ps apart against 52.5 ps (a slope of 0.65 between the two).
The placement estimate with the fitted clock wires put them at 359.3 ps,
53.2 ps apart, with a slope of 0.997 and every register within 7.4 ps of
the extraction at the 95th percentile. From release 1.3 on, the repair at
global route times the clock network on that placement estimate and every
other net on its global route (``mad_clock_parasitics`` in flow/mad.tcl),
by writing both estimates as SPEF and reading back one file with the clock
nets of the first and the signal nets of the second. ``read_spef`` drops
every net's estimate at its corner, not only those of the nets that it reads,
so reading the clock nets alone left every signal net without wires.

Signal-wire estimate
~~~~~~~~~~~~~~~~~~~~

The repair at global route times hold on ``estimate_parasitics
-global_routing``, which takes a resistance and a capacitance per um for each
routing layer (``set_layer_rc``). We fitted these values for signal nets to
the extraction and judged the fit by the hold slack that it gives. The data
are from run 19: a fresh global route of its ``5_1_grt.odb`` with the
stage's own arguments, and the ECO's extraction of its routed database
before the ECO (``5_3_fillcell.odb``), made again with the ECO's own
commands because the ECO overwrites that SPEF after its edits. The two
databases hold the same 82,150 instances apart from fill and tap cells
(runs/eco_census_run_19.rst).

For each signal net we took its wire length per layer on the global route,
and its total capacitance (coupling included, as the timer grounds it) and
summed resistance in the extraction, less its vias at the platform's values.
Capacitance and resistance were each fitted by least squares with no
negative value. We kept out:

* the clock network, since its layer values are fitted separately,
* every net on a hold path at FF or a setup path at SS within 150 ps with an
  end on ``reg_clk``, on either side (3,900 nets with the clock network),
* the 10,028 nets with no wire on the global route, which lie within one
  routing cell and carry no length to fit.

That leaves 68,301 nets. M1 and M7 carry under 0.1% of their wire and keep
the platform's values, as do the vias and the clock wire setting. The
signal wire setting is the mean of the fitted layers weighted by their wire.

.. list-table::
   :header-rows: 1

   * - Layer
     - Share of the wire
     - R, platform (kohm/um)
     - R, fitted (kohm/um)
     - C, platform (fF/um)
     - C, fitted (fF/um)
   * - M2
     - 31.3%
     - 0.04623
     - 0.04955
     - 0.1845
     - 0.1783
   * - M3
     - 39.7%
     - 0.03633
     - 0.04098
     - 0.1540
     - 0.1688
   * - M4
     - 16.7%
     - 0.02031
     - 0.01909
     - 0.1894
     - 0.1619
   * - M5
     - 5.6%
     - 0.01930
     - 0.02122
     - 0.1716
     - 0.1596
   * - M6
     - 6.6%
     - 0.01186
     - 0.01210
     - 0.1761
     - 0.1509
   * - signal wire
     -
     - 0.03232
     - 0.03696
     - 0.1733
     - 0.1689

The fitted values are in flow/rc.tcl, which ORFS reads in place of the
platform's file when ``LAYER_PARASITICS_FILE`` names it. The flow's own
hooks still set M8, M9 and the clock wires afterwards.

We validated the fit by timing. Hold at FF was compared per endpoint,
extraction less estimate (p5 / p50 / p95 in the table), over the 17,220 endpoints off ``reg_clk`` that
read under 50 ps on the extraction or on the estimate. Both estimates use
the same global route and the flow's constraints, the ``reg_clk`` latency
of 12.4 ps included.

.. list-table::
   :header-rows: 1

   * - Layer values
     - Hold error at FF (ps)
     - Data path error (ps)
     - Capture clock error (ps)
     - Worst setup at SS (ps)
   * - platform
     - -3.0 / -0.9 / +1.0
     - -1.9 / -0.1 / +0.1
     - -56.1 / -38.3 / -34.4
     - +19.4
   * - fitted
     - -3.0 / -0.9 / +1.1
     - -1.9 / -0.1 / +0.1
     - -44.7 / -29.3 / -25.7
     - +19.2
   * - extraction
     -
     -
     -
     - +49.6

The fit moves the layer values by up to 15% but leaves the hold error as it
was. The data paths already agree within 2 ps at the 5th percentile, so
the signal wire values are not what separates the estimate from the
extraction. The estimate reads both clocks about 35 ps late at FF, and the
two errors cancel in the slack. The fit takes about 9 ps off both, since
the layer values reach the clock nets at global route too, and the
difference stays. Setup at SS moves by 0.2 ps, and the setup error over
the 1,530 endpoints within 150 ps goes from -13.3 / +16.3 / +33.1 to
-11.2 / +16.7 / +31.9 ps.

The 95th percentile of the hold error left after the fit is +1.1 ps. A
positive error is an estimate that reads hold too pessimistically, which
costs cells but no slack. The figure that the margin must cover is the
estimate's optimism, and the estimate reads hold better than the extraction
by 3.0 ps or less at 95% of the endpoints (the error's 5th percentile,
negated). The pre-route margin is therefore 10 ps + 3.0 ps = 13 ps, so
that 95% of the endpoints repaired before routing keep the ECO's 10 ps
(``MAD_ECO_HOLD_MARGIN``) on the extraction. Taken literally, 10 ps plus
the 95th percentile would give 11.1 ps.

On run 19's ``5_1_grt.odb``, after its own repair at global route, we
count these FF endpoints under the flow's constraints:

.. list-table::
   :header-rows: 1

   * - Layer values and margin
     - Endpoints
     - Off ``reg_clk``
   * - platform, under 5 ps (``HOLD_SLACK_MARGIN`` of run 19)
     - 1
     - 0
   * - fitted, under 13 ps
     - 1,739
     - 1,677

These counts are of a database that was repaired to 5 ps, not a forecast of
the cells that a repair to 13 ps would add. The ECO's extraction has 814
endpoints under 10 ps on the same layout. 621 of them are scan shift links
that the estimate reads within a few picoseconds, most of them between 5 and
10 ps, so the higher margin moves them before routing rather than in the
ECO.

These figures are of run 19's flow. Timed as the flow now times it, with the
clock network on the placement estimate, no ``reg_clk`` latency and every port
held against the other clock's mean (``MAD_CENSUS_CLOCK=placement`` in
scripts/eco_census.tcl, same database and global route), the hold error at FF
reads -3.1 / -0.6 / +1.0 ps on the ``core_clk`` pairs, -1.7 / -0.4 / +1.7 ps
on the ``reg_clk`` pairs (-2.1 / -0.4 / +11.8 ps with the 12.4 ps latency) and
-6.2 / -2.2 / +4.0 ps on the port paths (-17.1 / -6.9 / +0.9 ps before).
Of the 814 endpoints under 10 ps on the ECO's extraction, 37 read 13 ps or
more on this estimate, against 91 under run 19's flow.

Setup after routing
^^^^^^^^^^^^^^^^^^^

The same estimate reads setup well on most paths but not on the worst few.
On run 23 (same placement as run 19, the flow of 8b0370f) global route ended
at +40.1 ps on its estimate and the ECO's extraction of the routed database
read +4.9 ps. We timed both sides with scripts/eco_census.tcl, the estimate
side with ``MAD_CENSUS_CLOCK=placement``, and compared the worst path to each
``core_clk`` endpoint. Over the 530 endpoints under 100 ps on the
extraction, the estimate is pessimistic by 4.1 ps at the median. The error
sits in the 21 endpoints under 50 ps, nearly all of them the correlator
lanes' ``y_sum`` and ``y_diff`` registers, which the estimate reads 9 ps
better at the median and up to 38 ps better. The capture clock agrees within
3 ps on every one of them. The launch side does not. The RE memory read
registers (``u_re*.rd_data``) and the lane stream registers that start these
paths are clocked 5 to 15 ps later on the extraction, and their clock-to-output
into buses of five to eight loads is 2 to 12 ps slower, so the error comes from a
few branches of the tree and a few bus nets, not from the layer values.

A wider margin at global route would repair every path within it on an
estimate that is already pessimistic for most of them. The flow instead
leaves these paths to the ECO, which times the extraction that sign-off
times. Its setup target (``MAD_ECO_SETUP_TARGET``) is 52 ps: release 1.2's
signed-off +49.0 ps and 3 ps for the hold buffers that it places after its
swaps. The ECO's extraction read setup within 0.4 ps of sign-off in runs 19
and 21. In run 25 (runs/run_25.rst), this ECO on run 23's routed database,
the swaps took setup from +4.9 ps to +52.1 ps with 34 SLVT twins and no
sizing (5.64% to 5.68% SLVT). They are judged by the summed shortfall below
the target rather than by the worst slack alone. With the worst slack alone
the swaps had stopped after one, and the sizing after them changed 125
cells to reach the target.
In run 24, the first full run of this flow, the ECO's extraction read
+4.5 ps before the swaps, 37 swaps took it to +52.3 ps, and sign-off read
+52.3 ps. That layout brought 6.03% SLVT into the ECO, over the fixed 6%
cap of release 1.2, so the swaps may now add 0.5 points to the layout's own
share (``MAD_ECO_SLVT_ADD``) rather than stop at a fixed figure.

Hold after the ECO's route
^^^^^^^^^^^^^^^^^^^^^^^^^^

The ECO places its delay buffers on its extraction of the routed database,
then routes them and extracts again. In run 24 it buffered every endpoint
under its 10 ps margin (33 buffers, 24 of them on ``u_ingress.beat_data``
inputs beside one late leaf of the ``core_clk`` tree). The worst endpoint
after the route, ``u_ingress.beat_data[62]``, had read 10 ps or more before
and so got no buffer. It read 8.4 ps at FF on the ECO's second extraction
and 8.2 ps at sign-off, against release 1.2's 8.9 ps. The buffers therefore
go in below the margin plus an allowance for the ECO's own route of 2 ps
(``MAD_ECO_HOLD_ROUTE``): the 1.6 ps or more that this endpoint lost, and
the 0.2 ps between the ECO's timing and sign-off. Swaps still keep the
10 ps margin, and the margin before routing (13 ps) still counts from it.

Modes
-----

* ``func``: both rails on.
* ``msg_off``: VDD_MSG off, ``pwr_iso_en`` held at 1 by case analysis.
* ``scan_shift``: ``scan_en`` held at 1, both clocks at 100 MHz.

Clock gating uses the kit's ICG behind ``clock_gate``, with its test enable on
``scan_en``. The VDD_MSG branch has its own root gate on the VDD side at the
fence edge, and the correlator lanes have theirs. The wrapper gives every gate
an ICGx1. The flow sizes the VDD_MSG root gate to ICGx4 once the tree is
built, because that gate drives the whole branch of 2,677 registers: with
ICGx1 they were clocked 68 ps after the always-on registers at sign-off, and
the registers on port paths missed their 5% window around the mean. Scan is full, with 16 chains,
none crossing a power domain or a clock domain. The chains are stitched after
global placement, after the flow has buffered its ports, so every scan port
then gets a buffer of its own at its pin. Once the clock tree is built they
are stitched again (flow/scan_restitch.tcl) in the same regions, ports and
lengths, so that the shift links follow the tree. Each region is walked a
leaf at a time from its earliest leaf, and each step goes to the nearest leaf
whose first link asks at most 5 ps of hold at FF beyond a link inside one
leaf (the 18 ps that such a link keeps on the placement estimate, less the
13 ps margin of the repair at global route), counting the capture clock's
lateness and the SDC's 5% derates on the clock paths below the point where
they part. On run 19's placement the first setting, 7 ps, took the links
asking more than 7 ps from 603 to 63, and the chain wire from 18,530 to
24,255 um. On run 27's placement the 5 ps setting took the links asking
more than 5 ps from 858 to 112, and the chain wire from 18,271 to 25,681 um.
Scan outputs of VDD_MSG chains pass clamps driven from the ``pwr_iso_en``
pin itself, because the isolation register is a scan flop and holds random
data while shifting.

The hold-repair cells on shift links come almost all from the repair at
global route. Run 24 had 8 of them after the tree stage's repair (5 ps
margin) and 452 after the repair at global route (13 ps margin). A link's
own hold slack sits at that margin: on run 24's sign-off extraction the
links without a cell kept 13.7 ps at the 5th percentile inside a leaf and
12.7 ps between leaves. A link between leaves falls under the margin
whenever the estimate reads its capture leaf a few picoseconds late, and
25% of those links carried a cell against 1.5% of the links inside a leaf
(runs/run_28.rst). A re-stitch with no headroom (run 28) took the count at
global route from 448 to 350 for 12% more chain wire, still over the 300
of release 1.3, and is not in the flow.

Power domains
-------------

VDD feeds the ingress, correlator, combiner and detector, occasion control,
register port, report, egress and clamps. VDD_MSG feeds ``u_msg``: the engine,
loop control and the residual and estimate memories. VSS is shared. The UPF
(constraints/nuthatch_mad.upf) declares ``PD_AON`` and ``PD_MSG``, and no
level shifters or switches, since the rail is switched off chip at the same
voltage. Every output of ``u_msg`` is isolated by one of two strategies:

* ``iso_msg_data``: the 173 data and handshake outputs, on the isolation
  register ``u_power/iso_n``, active low;
* ``iso_msg_scan``: the four scan outputs (``u_msg/scan_out``), on the pin
  ``pwr_iso_en``, active high, because the isolation register is a scan flop
  and carries shift data.

The UPF of the views adds to ``PD_MSG`` every fence member outside ``u_msg``,
written from the final database. These are the buffers and inverters of
``u_msg``'s nets that the fence takes (below).

Clamps are kit AND gates with the inverted isolation register on one input,
placed outside the fence, so valid, ready, status and data all clamp low. The
isolation register has no reset and follows its pin during a core reset, so
the clamps never open onto an unpowered domain. Synthesis keeps ``u_msg`` and
``u_iso`` as hierarchy, and the clamps are dont-touch.

A buffer is put in the fence when its driver is in VDD_MSG or all its loads
are, repeated until no buffer changes region, and the cells are then
legalized. The fence keeps about 4% of its area free for them.

Floorplan
---------

The outline is a rectangle at 1.5:1 from 53% utilization. The estimate before
RTL freeze:

.. list-table::
   :header-rows: 1

   * - Item
     - Area, um2
   * - Synthesized cells (plan estimate)
     - 7,500
   * - Scan flops, tree and repair, 30%
     - 2,250
   * - Hold buffers at macro inputs
     - 400
   * - 6 x fakeram_256x128 (16.72 x 84 um)
     - 8,427
   * - 4 x fakeram_256x64 (16.72 x 42 um)
     - 2,809
   * - Total
     - 21,386

At 53% that is a core of about 40,400 um2, 246 x 164 um.

The RTL was frozen at commit 2e3afaf. The outline was meant to come from the
routed cell area, but the first full pass on the frozen RTL (run ``r1`` in
runs/) stopped at the clock-tree stage, so it is fixed from the placed area
with the growth that the tree and its repair showed there:

.. list-table::
   :header-rows: 1

   * - Item
     - Area, um2
   * - Placed cells with taps (``base`` placement of 2e3afaf)
     - 11,351
   * - Clock tree, balance buffers and repair, about 4%
     - 450
   * - 10 memories
     - 11,236
   * - Total
     - 23,037

At 53% the core is 43,466 um2, 630 rows of 0.27 um. The outline that chip
integration sees is the die, which keeps 2.16 um outside the core on every
side, so the die is set to 1.5:1 at the height of those rows: 261.63 x
174.42 um (45,634 um2), with a core of 257.31 x 170.1 um inside it. The
chain's tie cells (about 450 um2) leave when the chains are stitched, which
gives the tree and repair of the final run some room.

The routed design of the second full pass (runs/) fills 52.9% of this core
with its cells and macros, fill left out, so the outline stands.

Changes to the RTL after freeze, each with the report or test that called for
it:

* ae6ed4a: ``m_axis_tlast`` gets a synchronous reset. The four-state
  simulation of the placed netlist found it unknown after reset until the
  first report beat.

The fence is 111 x 153.36 um (x = 135 to 246 um, up to the north edge),
17,018 um2 with 4,213 um2 of memories. In the first pass VDD_MSG held 7,329
um2 of placed cells, and a fence of 95 x 145 um was 76% full without the
memories' halos, so the repair buffers could not be legalised there. Later
passes need far less. The floorplan check measures both sides on the final
database, and in the fifth full pass (run 8) the fence's cells took 3,170
um2, 24.8% of the fence without its memories, against 8,279 um2 and 42.7% on
the always-on side.

We keep the fence at this size for these reasons:

* It must cover the six bump sites at x = 175 and 225 um with their 16 um
  pads (x = 167 to 233 um, y from 17 um), since three VDD_MSG bumps are
  needed to hold its drop.
* Its north edge holds the two memory pairs with their channels, 90.9 um,
  and the pins of the west pair need logic rows on their side.
* The always-on side routes without overflow at its density, and its timing
  meets, while the setup misses of every pass lie inside the fence. Moving
  the west edge to x = 150 um would give the always-on side about 2,300 um2,
  its density would fall from 42.7% to about 38%, and the engine would have
  less room for the repair and hold buffers that it takes after the tree.

The strips south (16.7 um) and east (13.5 um) of it stay always-on.

* The four RE memories stand along the north edge in the west half, in mirrored
  pairs whose pin edges face a shared channel. The lanes sit in a row under
  them, and read data is registered in the channel.
* The profile memories are stacked in one column next to the combiner, at the
  boundary to the fence, 2 um apart. Where they abutted, a wire to the upper
  memory's lowest pin came within M4 spacing of the lower one's top edge.
* The fence holds the four VDD_MSG memories along its north edge and the engine
  below them, at 111 x 153.36 um. It stops short of the south and east edges,
  which keep always-on strips for the clamps, the report and the egress
  registers, and it covers the six bump sites at x = 175 and 225 um.
* Macros are flush with the core edge or the fence edge.
* Ingress pins are on the west edge, egress on the east, and the register
  port, power control, scan, clocks and resets on the south.
* Signals use M1 to M7. On M7 one third of the tracks is kept free for the
  fronthaul buses that cross the block: bands of 10.24 um in every 30.72 um
  carry no block shape. The abstract LEF puts M7 OBS over the other two
  thirds, which the block uses, and leaves the reserved bands open.
* M8 and M9 carry power only. Bumps lie on a 50 um grid from (25, 25) um in a
  power and ground checkerboard, and over the fence the power bumps carry
  VDD_MSG.

Power grid
----------

flow/pdn.tcl builds two grids, one over the core on VDD and VSS and one over
the fence on VDD_MSG and VSS, and flow/pdn_post.tcl joins them. Both share
the rails and the straps up to M7 and on M9. Widths and pitches are in um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
     - Straps
   * - M1, M2
     - 0.018
     - 0.54
     - rails on the rows, joined by V1 all along
   * - M5
     - 0.12
     - 5.4
     - one VSS and one power strap, vertical
   * - M6
     - 0.288
     - 5.4
     - one VSS and one power strap, horizontal
   * - M7
     - 0.544
     - 30.72
     - seven pairs in the free part of each band period, none in a band
   * - M8, core
     - 2.0
     - 6.4
     - VSS and VDD, horizontal
   * - M8, fence
     - 2.0
     - 12.8
     - VSS, VDD_MSG, VDD_MSG on core tracks, the fourth track left free
   * - M9
     - 2.0
     - 6.4
     - VSS and the grid's power net, vertical

No VDD bump lies over the always-on strips south and east of the fence, so
pdn_post.tcl carries VDD across the fence on the free M8 track, and VSS on the
core's VSS tracks, with one M8 shape from the core strap's end on one side to
its start on the other. The fence's VSS M7 straps meet the core's below the
fence as well. The fence's M8 straps come from one ``add_pdn_stripe`` with
the three nets listed, because pdngen drops the VDD_MSG straps of a second
call on the same layer.

We sized the straps with scripts/grid_model.py. It builds a resistor network
of VDD, VDD_MSG and VSS from the calls in pdn.tcl and pdn_post.tcl and from
the rows, cells and memories of a database, and solves it for the drop at
every cell and memory. Its inputs are:

* The kit's resistance per length at each layer's minimum width (M5 0.463,
  M6 0.380, M7 0.401 ohm/sq), and for M8 and M9, which the kit's platform
  leaves without, the extraction rules' figures that flow/final.tcl sets
  (0.336 and 0.356 ohm/sq). Cuts are 17.2, 11.8, 8.2 and 6.3 ohm for V1 to
  V3, V4 and V5, V6 and V7, and V8, in arrays that follow each connection's
  cut pitch.
* Sources at the M9 vias of each net under a bump pad, taken as 20 um square.
  Power bumps are on the sites where column plus row is even, so the first
  site (25, 25) carries VDD, and (175, 75), (225, 25) and (225, 125) carry
  VDD_MSG.
* Load at 1.25 times the power of each instance that the sign-off's power
  check measured on the final layout in the peak-workload window, with each
  memory's limit at one access per cycle added as the sign-off adds it.

At 1.25 times the load the bar is 3%, the same as 2.4% at the peak. The model
exits non-zero above it. ``make grid-model`` runs it on the final database
after the sign-off, and ``make grid-model-fault`` shows it failing on M8 and M9 at a tenth of
their width (10.4% on VDD in run 29) and refusing to run without the VDD_MSG bumps. It
also refuses a placement of another floorplan. Its straps were compared track
by track with the grids that pdngen and pdn_post.tcl built on both placements
below, and all agree.

The derivation, first on the placement of the earlier 246 x 164 um core:

* The stock grid had 1.6 um straps on M8 and M9, two M7 pairs a band period
  and no M8 across the fence. VDD dropped 17.5%, since the east strip drew
  its current through two M8 straps under the fence.
* Straps of 2.0 um, the deck's widest, still left VDD at 12%. The east strip
  is only 12 um wide, so it must be fed across the fence.
* With VDD and VSS carried over the fence, VDD_MSG and VSS share the fence's
  M8. Of the patterns that pdngen builds, one VSS and two VDD_MSG tracks in
  four balanced the two best.
* With two M7 pairs, current from M8 ran up to 15 um along the M6 straps
  (1.3 ohm/um) to reach the cells. Six pairs took VDD_MSG from 3.41% to 2.98%
  and VSS from 3.78% to 2.99%. With the tight pair below they take 54% of the
  free M7, where global routing had used 0.45% of M7.
* The floorplan of this derivation (core 255.42 x 170.1 um, fence from x =
  135 to 246 um) put the east strip almost wholly in the M7 band from 245.76
  to 256 um. A tight pair (0.1 um apart) right after each band reaches it.
  The 1.5:1 die adds 1.89 um to the east strip, beyond that band.

.. list-table:: Worst drop at 1.25 times the peak budget, % of 0.63 V
   :header-rows: 1

   * - Grid and placement
     - VDD
     - VDD_MSG
     - VSS
   * - Stock grid, earlier floorplan
     - 17.5
     - 4.13
     - 7.10
   * - This grid, earlier floorplan
     - 2.45
     - 2.87
     - 2.86
   * - Stock grid, current floorplan
     - 110
     - 4.48
     - 101
   * - This grid, current floorplan
     - 2.73
     - 3.28
     - 3.05
   * - This grid, current floorplan, 30 um pads
     - 2.53
     - 2.92
     - 2.77

Added pairs
~~~~~~~~~~~

The sign-off drop of the third and fourth passes peaked where the mesh above
was thinnest: in the always-on strip south of the fence, which no VDD bump
covers, and over the north-east corner of the fence, 77 to 87 um from the
nearest VSS bumps. pdn.tcl therefore adds strap pairs there, each placed by
query from the core, the fence, the M7 bands and the memories:

* M6 pairs of 0.544 um, midway between the grid's own, over the south strip
  (three today) and over the north third of the fence (nine).
* M7 pairs of 0.416 um, one in each gap between the wide pairs, in the two
  free spans of each band period east of the fence's middle (five each).
  pdngen drops a strap without a message when it comes within about 0.1 um
  of one from another ``add_pdn_stripe``, and 0.544 um straps would have
  left 0.09 um there.
* M5 pairs, midway between the grid's own, over each column of VDD_MSG
  memories (twelve).

pdn_post.tcl looks up every added strap in the database and stops the flow
when one is missing. The model reads the grid script as the flow resolves it
on the placement (scripts/resolve_pdn.tcl). On the fourth pass's placement the
added pairs take the worst drop at 1.25 times the budget from 2.66%, 3.29% and
3.05% to 2.53%, 2.69% and 2.81% on VDD, VDD_MSG and VSS. They take 174 more
M7 tracks in the fence's eastern spans (48% to 76% of them).

On the current floorplan without the added pairs the grid misses the bar on
VDD_MSG and VSS: 2.63% and 2.44% at the peak budget, against 2.4%. The fence is wider, and its west
memories lie further from the VDD_MSG bumps. Larger bump pads would close it,
as would memories nearer the bump columns. The other checkerboard phase gives
VDD_MSG and VSS 2.64% at 1.25 times the load but VDD 3.54%, with one VDD bump
fewer. The sign-off ``ir`` check on the routed database, with the measured
power, decides.

The model reads high against the sign-off's solver. At the measured peak of
run 29 it reads the worst VDD_MSG cell at 19.1 mV with M8 and M9 taken as M7,
where the sign-off reads 12.9 mV. Cell by cell on VDD_MSG the model reads 1.15
to 1.61 times the sign-off (10th to 90th percentile, median 1.28), and the
excess grows with the distance from the VDD_MSG bumps, from 0.7 mV within
10 um to 6.6 mV at 70 to 80 um. Nine tenths of the model's worst drop lies on
M9 and M8, so the two solvers differ in the resistance of the top mesh. With
M8 and M9 at 0.2 ohm/sq the model reads the far cells as the sign-off does
but the cells 20 to 60 um out 9 to 17% low, so no single figure for the two
layers reproduces the sign-off. The kit states none for them.

.. list-table:: Worst drop at 1.25 times run 29's measured peak, % of 0.63 V
   :header-rows: 1

   * - Net
     - Model, M8 and M9 as M7
     - Model, M8 and M9 from the extraction rules
     - Sign-off ``ir`` at the peak, times 1.25
   * - VDD
     - 2.87
     - 2.72
     - 2.20
   * - VDD_MSG
     - 3.79
     - 3.50
     - 2.55
   * - VSS
     - 4.05
     - 3.70
     - 2.69

The model misses its 3% on VDD_MSG and VSS (signoff/pending lists it). The
worst VDD_MSG cells lie in the north-west of the fence, 80 to 100 um from the
three VDD_MSG bumps that the chip's bump plan gives, and the worst VSS node is
at the RE memories in the north-west corner. The top layers have no margin
left to give: the M8 and M9 straps are at the deck's widest (2.0 um), and
every track of their pitch carries one. The sign-off's ``ir`` check, on the
routed database with the measured power, judges the target and passes.

Budgets
-------

* IR drop: 3% at 1.25 times peak power, so 2.4% of the supply at the peak
  workload. The peak is 113.7 mW as measured in run 29, 79.9 mW of it in the
  memories (their Liberty power and the 6 or 4 mW limit of each), over
  0.040 mm2. VDD_MSG draws 41.1 mW of it on three bumps. The grid was sized
  at an earlier estimate of 95 mW, 32 mW of it on VDD_MSG.
* SLVT at most 32% of cells. Synthesis maps to LVT and RVT, and repair uses
  SLVT only where slack needs it.
* Ports: ingress 400 ps, egress 510 ps, AXI4-Lite 1.1 ns, ``pwr_iso_en``
  510 ps, counted from the mean clock arrival. Egress leaves from always-on
  registers next to the east pins, behind the clamps.
* ``pwr_iso_en`` meets its budget into one register at the pin, and the
  registered enable has a full cycle to reach the clamps.
