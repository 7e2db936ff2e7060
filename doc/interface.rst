Nuthatch-MAD interface
======================

Nuthatch-MAD takes the frequency-domain REs of one PRACH occasion and of its MsgA
PUSCH DMRS on one AXI4-Stream port, and returns one report packet per occasion on
another. Software sets the occasion parameters over AXI4-Lite. This note gives
what is seen at the ports and registers, with the arithmetic in the block plan
("Arithmetic").

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - 983.04 MHz core clock
   * - ``reg_clk``
     - in
     - 1
     -
     - 491.52 MHz register clock, ``core_clk`` divided by two at the chip top, rising edges aligned
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - synchronous reset of the core domain and of VDD_MSG, active low
   * - ``reg_rst_n``
     - in
     - 1
     - reg_clk
     - synchronous reset of the register port, active low
   * - ``s_axis_tdata``
     - in
     - 96
     - core_clk
     - four streams of 12-bit I/Q
   * - ``s_axis_tuser``
     - in
     - 3
     - core_clk
     - bit 0 section kind (0 PRACH, 1 DMRS), bits 2:1 stream group
   * - ``s_axis_tlast``
     - in
     - 1
     - core_clk
     - last beat of a section
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1
     - core_clk
     - handshake
   * - ``m_axis_tdata``
     - out
     - 128
     - core_clk
     - report beat
   * - ``m_axis_tuser``
     - out
     - 2
     - core_clk
     - beat kind: 0 header, 1 candidate, 2 estimate, 3 abort trailer
   * - ``m_axis_tlast``
     - out
     - 1
     - core_clk
     - last beat of a report packet
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1
     - core_clk
     - handshake
   * - ``s_axil_*``
     - 
     - 
     - reg_clk
     - AXI4-Lite slave, 8-bit address, 32-bit data, no ``prot`` signals
   * - ``irq``
     - out
     - 1
     - reg_clk
     - level interrupt, registered
   * - ``pwr_iso_en``
     - in
     - 1
     - core_clk
     - isolation request from the power controller, active high
   * - ``pwr_msg_rst_n``
     - in
     - 1
     - core_clk
     - reset of the VDD_MSG domain, active low
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - core_clk
     - scan chain ends

The AXI4-Lite signals are ``awaddr[7:0]``, ``awvalid``, ``awready``,
``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``, ``bresp[1:0]``,
``bvalid``, ``bready``, ``araddr[7:0]``, ``arvalid``, ``arready``,
``rdata[31:0]``, ``rresp[1:0]``, ``rvalid`` and ``rready``, each with the
prefix ``s_axil_``.

Ingress
-------

Each occasion arrives as a PRACH section and then, when the occasion's
``DMRS_EN`` is set, a DMRS section. A section is a run of beats ending with
``tlast``. Each beat carries four streams of one stream group ``g`` (streams
``4g`` to ``4g+3``).

.. list-table:: Beat layout, stream slot ``i`` = 0 to 3
   :header-rows: 1

   * - Bits
     - Field
   * - ``24i+11 : 24i``
     - I of stream ``4g+i``, two's complement
   * - ``24i+23 : 24i+12``
     - Q of stream ``4g+i``, two's complement

With ``G`` configured stream groups (``GROUPS_M1 + 1``):

* A PRACH section has ``139 G`` beats: group 0 with subcarriers ``k`` = 0 to 138
  in order, then group 1, and so on. ``tuser`` is ``{g, 0}``.
* A DMRS section has ``96 G`` beats: group 0 with symbol ``l`` = 0, subcarriers
  0 to 47, then ``l`` = 1, subcarriers 0 to 47, then group 1, and so on.
  ``tuser`` is ``{g, 1}``.

The occasion parameters are taken from the registers when the first PRACH beat
of the occasion is accepted. A write applies to the occasion if
``s_axil_bvalid`` rises at least four ``core_clk`` edges before the edge that
takes that beat, and from the next occasion if it rises at that edge or later.
In between the order is free.

Malformed input
~~~~~~~~~~~~~~~

A beat is out of order when its section kind or group differs from the one
expected, when ``tlast`` is high before the last beat of the section, or when
``tlast`` is low on the last beat. The block never stalls on such input:

* In a PRACH section, the occasion ends with a section error. The rest of the
  section is accepted and dropped up to and including the next beat with
  ``tlast``. The occasion's report is a header alone with ``PRACH_ERROR`` set.
  No DMRS section is then expected for it.
* In a DMRS section, the rest of the section is dropped in the same way. The
  occasion is reported with its candidates, without estimates, with
  ``DMRS_ERROR`` set.
* A PRACH beat where a DMRS section is expected ends the open occasion as a DMRS
  error (its DMRS is missing) and starts the next occasion with that beat.
* A DMRS beat where a PRACH section is expected starts a stray section. It is
  dropped up to its ``tlast`` and counted as a section error, with no report.

The offending beat is the first dropped beat, so an early ``tlast`` ends the
drop on that beat. A PRACH beat inside a DMRS section is an error of that
section. A first PRACH beat with the wrong group or with ``tlast`` still opens
an occasion, which ends with ``PRACH_ERROR``. A DMRS section that is dropped for
want of VDD_MSG and is also malformed sets both ``DMRS_DROPPED`` and
``DMRS_ERROR``. A missing DMRS section sets ``DMRS_ERROR`` only.

Each of these raises ``IRQ_STATUS.SECTION_ERROR`` and counts once in
``ERR_COUNT.SECTION_ERRORS``.

When ``s_axis_tready`` is low
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``s_axis_tready`` is low while the core reset acts, and between sections until
a beat has been offered for one cycle, so the first beat of every section is
taken one cycle after it is offered at the earliest. It is also low in these
waits:

* The first PRACH beat waits until the correlator has finished reading the
  previous occasion's REs, and while four occasions are in flight.
* The first DMRS beat of an occasion waits until the previous engine occasion
  has been reported, unless VDD_MSG is not ready. Whether its DMRS then enters
  the engine or is dropped is set out under "Power-down".

The other beats of a section, dropped ones too, are accepted at one per cycle.

Egress report
-------------

Every occasion gives exactly one packet, in the order of the occasions, except
that a core reset drops all occasions in flight. A packet is a header beat,
``C`` candidate beats and, for each accepted user, ``S = 4 G`` estimate beats.
``tlast`` is on the last beat.

.. list-table:: Header beat (``tuser`` = 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - occasion number, counting from 0 after a core reset, wrapping
   * - 12:8
     - ``C``, candidates reported (0 to 16)
   * - 20:16
     - ``A``, users accepted (0 to 16)
   * - 23:21
     - passes run (0 to 4)
   * - 31:24
     - detections beyond 16, saturating at 255
   * - 32
     - ``PRACH_ERROR``
   * - 33
     - ``DMRS_ERROR``: DMRS section malformed or missing
   * - 34
     - ``ENGINE_RUN``: the passes ran to their end
   * - 35
     - ``ABORTED``: the occasion was aborted before its header was fixed (see "Power-down")
   * - 36
     - ``DMRS_DROPPED``: DMRS expected, but dropped for want of VDD_MSG (see "Power-down")
   * - 127:37
     - zero

.. list-table:: Candidate beat (``tuser`` = 1), in candidate order
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - zone ``z``
   * - 15:8
     - timing advance, in lags from the zone start
   * - 17:16
     - root slot
   * - 18
     - accepted
   * - 21:19
     - pass in which the user was accepted (1 to 4), else 0
   * - 31:22
     - zero
   * - 63:32
     - peak power ``P``
   * - 95:64
     - energy ``E`` of the user's last estimate, 0 when never estimated
   * - 127:96
     - zero

Accepted, pass and energy are zero when ``ENGINE_RUN`` is clear, and so is
``A``. An occasion with no candidates never runs the engine, so its
``ENGINE_RUN`` is clear and its passes run are zero.

An estimate beat (``tuser`` = 2) holds stream ``s`` of one accepted user, with
PRB ``b`` in bits ``32b+31 : 32b`` (I in the low 16 bits, Q in the high 16).
Users come in candidate order, streams in ascending order.

If the occasion is aborted after its header is fixed (see "Power-down"), the
packet ends with an abort trailer (``tuser`` = 3, ``tdata`` zero, ``tlast``
high) in place of the remaining estimate beats. The decoder discards such a
packet.

The report holds ``m_axis_tvalid`` high with the beat stable until
``m_axis_tready``. A stall of any length loses nothing. While it lasts,
ingress goes on until the waits above stop it.

Registers
---------

All registers are 32 bits, at byte addresses. ``wstrb`` selects the bytes
written. Addresses not listed read as zero and ignore writes. Bits outside the
listed fields read as zero and ignore writes. Every response is OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4E4D4101
     -
   * - 0x04
     - ``OCC_CFG``
     - RW
     - 0x400D0133
     - 1:0 ``GROUPS_M1``, 3:2 ``ROOTS_M1``, 5:4 ``PASSES_M1``, 8 ``DMRS_EN``, 23:16 ``NCS``, 31:24 ``DET_THR``
   * - 0x08
     - ``ROOTS``
     - RW
     - 0x04030201
     - root index ``u`` of slot ``r`` in bits ``8r+7 : 8r``
   * - 0x0C
     - ``DMRS_CFG``
     - RW
     - 0x000B0001
     - 15:0 ``SEED``, 23:16 ``ZSTEP``
   * - 0x10
     - ``ACT_THR``
     - RW
     - 0x00010000
     - activity threshold on ``E``
   * - 0x14
     - ``STATUS``
     - RO
     - 
     - 0 ``IDLE``, 1 ``MSG_READY``
   * - 0x18
     - ``IRQ_STATUS``
     - W1C
     - 0
     - 0 ``REPORT_DONE``, 1 ``OVERFLOW``, 2 ``SECTION_ERROR``, 3 ``ABORT``
   * - 0x1C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x20
     - ``ERR_COUNT``
     - RO
     - 0
     - 15:0 ``SECTION_ERRORS``, 31:16 ``OVERFLOWS`` (occasions with more than 16 detections), each saturating
   * - 0x24
     - ``OCC_COUNT``
     - RO
     - 0
     - packets completed, wrapping

Field rules:

* ``NCS`` is the zone length in lags. A value of 0 or above 139 is taken as 139.
* ``ZSTEP`` above 138 is taken as ``ZSTEP - 139``.
* ``SEED`` of 0 is taken as 1.
* ``DET_THR`` is unsigned with four fraction bits.
* Root indices are used as written, modulo 139. A root of 0 gives a flat
  sequence and is legal.

``STATUS.IDLE`` is high when no occasion is in flight and no section is open.
``STATUS.MSG_READY`` is high when the VDD_MSG domain is out of reset and not
isolated. ``ERR_COUNT`` and ``OCC_COUNT`` are kept in the core domain and are
cleared by a core reset. ``IRQ_STATUS`` is kept in the register domain, so a
core reset leaves bits that are already set, and software clears them. An
event in the last two ``core_clk`` cycles before a core reset takes effect may
be lost.

``IRQ_STATUS`` bits are set by ``REPORT_DONE`` (a packet's last beat was
accepted), ``OVERFLOW`` (an occasion had more than 16 detections),
``SECTION_ERROR`` and ``ABORT`` (the report of an aborted occasion started, or
was cut short by the trailer). ``ABORT`` can be set before that packet has
left. ``irq`` is high while any enabled bit is set.

Collisions
~~~~~~~~~~

* An ``IRQ_STATUS`` bit that is set by an event and cleared by a write in the
  same ``reg_clk`` cycle stays set.
* A read and a write accepted in the same cycle: the read returns the value from
  before the write, whatever the address.
* The port takes a write when ``awvalid`` and ``wvalid`` are both high and no
  write response is pending. ``awready`` and ``wready`` are then high together
  for one cycle. One read is outstanding at a time.
* A write to any occasion register during an occasion applies from a later
  occasion, by the rule under "Ingress". Running occasions never see it.

Resets
------

All resets are synchronous. Each reset pin passes two register stages before it
acts, so a reset takes effect two cycles after the pin falls and ends two cycles
after it rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Effect on the rest
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - ingress, correlator, detector, candidate buffer, report, egress, counters, and the VDD_MSG domain
     - registers, ``IRQ_STATUS`` and ``irq`` keep their values
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - the registers, ``IRQ_STATUS``, ``IRQ_ENABLE`` and the AXI4-Lite state
     - occasions in flight go on with their own parameters; the next occasion takes the reset values
   * - ``pwr_msg_rst_n``
     - 8 ``core_clk`` cycles
     - the VDD_MSG domain
     - as isolation, see "Power-down"

During a reset the port behind it accepts nothing: ``s_axis_tready`` and
``m_axis_tvalid`` are low during a core reset, and ``s_axil_awready``,
``wready`` and ``arready`` are low during a register reset. A transfer may be
presented from the first cycle after its port's reset has ended, and is taken
as at any other time.

Power-down
----------

The VDD_MSG domain holds the estimate-and-cancel engine and its memories. It is
usable when ``pwr_iso_en`` is low, ``pwr_msg_rst_n`` is high, no core reset acts,
and 16 ``core_clk`` cycles have passed since the last of these changed. This
state is ``STATUS.MSG_READY``.

``pwr_iso_en`` is registered once. The clamps follow that register, so
isolation engages one ``core_clk`` cycle after the pin rises. The power
controller must hold isolation for at least two cycles before it removes
VDD_MSG, and must raise ``pwr_msg_rst_n`` and lower ``pwr_iso_en`` only after the
rail is stable.

An occasion with ``DMRS_EN`` set takes its DMRS into the engine only if
``STATUS.MSG_READY`` is high in the cycle after its first DMRS beat is taken.
Otherwise its DMRS beats are dropped and it is reported with candidates only
and ``DMRS_DROPPED``.

If VDD_MSG stops being ready after an occasion's DMRS was taken and before its
last estimate has been read from the VDD_MSG memories (up to three beats before
that beat leaves a stalled egress), the occasion is aborted:

* before its header is fixed, up to eight ``core_clk`` cycles before the header
  is presented: the packet has ``ABORTED`` set, ``ENGINE_RUN`` clear, ``A`` and
  passes run zero, its candidate beats have no engine fields and no estimate
  beats follow. This holds for an occasion without candidates too.
* after that: the packet ends with the abort trailer in place of its remaining
  estimate beats.

An aborted occasion releases the residual memories at once, and a new
occasion can use the engine once VDD_MSG is ready again. Occasions without
DMRS are never affected by VDD_MSG.
