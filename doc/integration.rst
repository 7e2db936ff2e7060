Integration notes
=================

Nuthatch-MAD is placed four times on the chip, once per carrier. The four
instances are the same hard block. Each has its own VDD_MSG rail, switched by
the chip's power controller, and all of them share VDD and VSS. The figures
below come from the release run of release 1.3.1 (run 29, the layout of
b45f207 and the checks of 184cfa5), unless a line names another run.
Release 1.3.1 keeps the outline, pins, M7 bands, power grid and bumps of
releases 1.1 to 1.3 (runs 12, 19 and 27, commits aa9fffe, cdd5057 and
aaf3ac6) and of the layout of run 9 before them; its netlist, placement,
clock trees and wires are new, so the IR drop, insertion delay, port skew
and view figures are those of run 29. The view checks quoted below ran in
run 29.

Outline and orientation
-----------------------

The outline that the chip sees is the die of the abstract, 261.63 x 174.42 um
(45,634 um2). The origin is its lower-left corner, and every position in these
notes is relative to it with the instance in R0. The core lies 2.16 um inside
the die on every side.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - West
     - M4
     - ingress (``s_axis_*``)
   * - East
     - M4
     - egress (``m_axis_*``)
   * - South
     - M5
     - register port, ``irq``, power control, scan, clocks and resets
   * - North
     -
     - none

Only R0 is legal. The IR sign-off placed the bumps on the block as it
stands in R0, and each other orientation breaks a rule of these notes:

* MY and R180 swap the ingress and egress edges, and they move the M7 bands
  to 5.63 um past each multiple of 30.72 um from the placed corner, so a
  mirrored instance no longer shares its bands with an upright one.
* R90 and R270 turn the bands across the buses' direction.
* MX keeps the bands and the east and west edges but puts the south pins on
  the north edge. Its bump sites land on the block's own pads only with the
  placed corner 25.58 um off the 50 um grid. No check has run on it.

Power straps and bumps
----------------------

Signals use M1 to M7. M8 and M9 carry power only, in straps 2.0 um wide,
horizontal on M8 and vertical on M9. Over the fence (x = 135 to 246 um, y
from 18.9 um to the core's north edge) the M9 straps are VSS and VDD_MSG, and
elsewhere VSS and VDD.

The grid model and the IR sign-off both feed the grid from the 15 sites of a
50 um grid starting at (25, 25) um. Power bumps sit where column plus row is
even, so (25, 25) carries power, and a power bump over the fence carries
VDD_MSG. Each bump is a 20 um square pad, and the supply enters at the M9
straps of its net under that pad.

.. list-table:: Bump sites relative to the origin
   :header-rows: 1

   * - y (um)
     - x = 25
     - x = 75
     - x = 125
     - x = 175
     - x = 225
   * - 125
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD_MSG
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD_MSG
     - VSS
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD_MSG

That gives VDD five bumps, VDD_MSG three and VSS seven. The three VDD_MSG
bumps are the ones needed to hold its drop, and the fence was sized to cover
them. No VDD bump lies over the always-on strips south and east of the
fence, which the grid feeds across the fence on M8.

In the abstract each supply pin is the set of pieces of that net's M9 straps
that lie under its own pads, clipped to the 20 um square, rather than the
full straps. The rest of M9 is OBS, open over the pins, and M8 is OBS over
the whole outline. The chip connects a bump to the pieces under it and to
nothing else on the block. The full-width pieces on run 9's layout, whose
grid releases 1.1 to 1.3 keep, are these; the abstract also keeps the narrower ones that the pad's edge cuts
from a strap beside it:

.. list-table:: M9 pieces under each pad, 2.0 um wide, in um
   :header-rows: 1

   * - Site
     - Net
     - Left edges (x)
     - Extent (y)
   * - (25, 25)
     - VDD
     - 18.76, 25.16, 31.56
     - 15 to 35
   * - (125, 25)
     - VDD
     - 114.76, 121.16, 127.56; 133.96
     - 15 to 35; 15 to 17.9
   * - (75, 75)
     - VDD
     - 69.96, 76.36, 82.76
     - 65 to 85
   * - (25, 125), (125, 125)
     - VDD
     - 18.76, 25.16, 31.56 and 114.76, 121.16, 127.56
     - 115 to 135
   * - (225, 25)
     - VDD_MSG
     - 215.6, 222.0, 228.4
     - 18.9 to 35
   * - (175, 75)
     - VDD_MSG
     - 164.4, 170.8, 177.2, 183.6
     - 65 to 85
   * - (225, 125)
     - VDD_MSG
     - 215.6, 222.0, 228.4
     - 115 to 135
   * - (75, 25)
     - VSS
     - 66.76, 73.16, 79.56
     - 15 to 35
   * - (175, 25)
     - VSS
     - 167.6, 174.0, 180.4; 169.16, 175.56, 181.96
     - 18.9 to 35; 15 to 17.9
   * - (25, 75), (125, 75), (225, 75)
     - VSS
     - 15.56, 21.96, 28.36; 117.96, 124.36, 130.76; 218.8, 225.2, 231.6
     - 65 to 85
   * - (75, 125), (175, 125)
     - VSS
     - 66.76, 73.16, 79.56; 167.6, 174.0, 180.4
     - 115 to 135

The pads at (125, 25) and (175, 25) also cover straps that end at
y = 17.9 um, just below the fence.

The IR sign-off of run 29, with these sources and the measured power of the
peak-workload window (113.71 mW), found a worst static drop of 1.76% on VDD,
2.04% on VDD_MSG and 2.15% on VSS against 2.4%. In run 29 the view check
found the 54 M9 pin shapes of the abstract on the pads of the 15 sites. It holds only when the chip
puts a bump of the right net on every site of the table.

M7 bands
--------

On M7 the block leaves one third of the tracks to the chip's fronthaul buses,
which cross it vertically. A band is 10.24 um wide and repeats every
30.72 um from the origin (``MAD_M7_BAND``, 0.0 10.24 30.72), so nine bands
start at x = 0, 30.72, 61.44, 92.16, 122.88, 153.6, 184.32, 215.04 and
245.76 um. The last one ends at 256.0 um, 5.63 um short of the east edge. No
shape of the block lies in a band.

The abstract covers M7 with nine OBS columns of full height between the bands,
from x = 10.24 to 30.72 um and so on, the last from 256.0 um to the east edge.
The OBS edges lie on the band edges, so a bus wire beside an edge keeps the
M7 spacing to the OBS as it would to any shape.

Placing the four instances
--------------------------

Three rules fix where an instance may go:

* The origin lies on the chip's 50 um bump grid, so that the pads fall on
  the sites of the table above.
* The site (25, 25) of the block lands on a power bump of the chip. With the
  chip's grid starting at (25, 25) um and power on its even sites, the
  origin is (50 i, 50 j) um with i + j even.
* For the fronthaul buses to see the same bands in every instance, the x
  offsets between instances are multiples of the band period, 30.72 um.

The least common multiple of 50 and 30.72 um is 19.2 mm, so in practice
the instances share one x and stand in a column. Within the column the y
offsets are multiples of 100 um, so that the checkerboard phase holds, and
at least 174.42 um. The closest column puts the origins 200 um apart, which leaves
25.58 um between instances for the south pins' routing. In the chip's
coordinates the bands of the column are then at x = X + 30.72 k to
X + 30.72 k + 10.24 um, k = 0 to 8, for the column's origin X.

Power sequence
--------------

``pwr_iso_en`` is registered once, and the clamps follow that register
(those on the scan outputs follow the pin itself). The clamps drive every
output of the VDD_MSG domain low. The domain's own reset
is held by the block while isolation is requested, so the power controller
only orders the pins and the rail. Cycles are ``core_clk`` cycles.

Power-down:

1. Raise ``pwr_iso_en``. The clamps engage one cycle later, and the
   block's ready signal (``STATUS.MSG_READY``) drops at the same edge.
2. ``pwr_msg_rst_n`` may be lowered now. It is not needed for the
   power-down, since isolation already resets the domain.
3. After isolation has held for at least two cycles, switch VDD_MSG off.

Power-up:

1. Switch VDD_MSG on and wait until the rail is stable. Isolation stays high
   the whole time.
2. Lower ``pwr_iso_en``, and raise ``pwr_msg_rst_n`` if it was lowered, in
   either order. A ``pwr_msg_rst_n`` pulse must be at least 8 cycles long.
3. The domain is usable once ``STATUS.MSG_READY`` is high. In the RTL
   (``mad_power``) it rises 16 cycles after the first edge that samples
   ``pwr_iso_en`` low, or 17 cycles after the first edge that samples
   ``pwr_msg_rst_n`` high, whichever comes later. The extra cycle is the
   reset pin's second register stage.

.. list-table:: Reset lengths
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - the core domain and the VDD_MSG domain
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - the register port
   * - ``pwr_msg_rst_n``
     - 8 ``core_clk`` cycles
     - the VDD_MSG domain

.. list-table:: Status bits that the power controller and software read
   :header-rows: 1

   * - Register
     - Bit
     - Meaning
   * - ``STATUS`` (0x14)
     - 1 ``MSG_READY``
     - VDD_MSG out of reset and not isolated, for 16 cycles or more
   * - ``STATUS`` (0x14)
     - 0 ``IDLE``
     - no occasion in flight and no section open
   * - ``IRQ_STATUS`` (0x18)
     - 3 ``ABORT``
     - the report of an aborted occasion started, or was cut short by the
       abort trailer. It can be set before that packet has left.

With VDD_MSG off, preamble detection and its reports go on. An occasion
drops its DMRS, and is reported with its candidates and ``DMRS_DROPPED``,
when ``STATUS.MSG_READY`` is low in the cycle after its first DMRS beat is
taken. Occasions without DMRS are never affected.

If the domain stops being ready after an occasion's DMRS was taken and before
its last estimate has been read from the VDD_MSG memories, the occasion is
aborted (interface note, "Power-down"), and the decoder sees one of two
packets at egress:

* The abort came before the header was fixed, which happens up to eight
  cycles before the header is presented: the header has ``ABORTED`` set,
  ``ENGINE_RUN`` clear, ``A`` and passes run zero, the candidate beats carry
  no engine fields and no estimate beats follow.
* The abort came after that: the packet ends with an abort trailer
  (``m_axis_tuser`` = 3, ``m_axis_tdata`` zero, ``m_axis_tlast`` high) in
  place of the remaining estimate beats. The decoder must discard such a
  packet.

In both cases ``m_axis_tlast`` closes the packet, and the next packets follow
in occasion order.

Run 19's ``make powerdown-sim`` ran the final netlist with VDD_MSG switched
off (20,151 cycles, 5 of 5 report beats as expected) and a control run with
it on (21,891 cycles, 17 of 17). Every always-on flop and output stayed known.

Clocks
------

``reg_clk`` must be ``core_clk`` divided by two at the chip top, with rising
edges aligned at the block's two clock ports. The block times the pair as
synchronous and has no synchronizer between them.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Modes
   * - ``core_clk``
     - ``core_clk``
     - 1.01725 ns (983.04 MHz)
     - ``func``, ``msg_off``
   * - ``reg_clk``
     - ``reg_clk``
     - 2.0345 ns
     - ``func``, ``msg_off``
   * - ``scan_clk``
     - ``core_clk`` and ``reg_clk``
     - 10 ns
     - ``scan_shift``

The insertion delays below are from each clock port to the clock pins, with
the clocks propagated in the ``func`` mode and a BUFx2 driving each port as in
the block's SDC. Each pin's figure lies midway
between its early and late arrival under the SDC's derates, which is how the
port budgets find their mean. They come from scripts/insertion_delay.tcl on
run 29's final database with the sign-off extraction of each corner, one
corner an OpenROAD session.

.. list-table:: Insertion delay, ps (run 29)
   :header-rows: 1

   * - Pins
     - Count
     - SS mean, min, max
     - TT mean, min, max
     - FF mean, min, max
   * - ``core_clk`` registers
     - 9,992
     - 373.3, 358.4, 393.2
     - 277.3, 264.0, 295.6
     - 222.7, 210.5, 244.8
   * - of them in VDD_MSG
     - 2,677
     - 371.7, 358.4, 386.1
     - 274.6, 264.0, 286.4
     - 219.5, 210.5, 230.8
   * - ``reg_clk`` registers
     - 214
     - 387.6, 385.6, 389.5
     - 284.9, 283.5, 286.2
     - 224.3, 222.9, 225.5
   * - Memory clock pins (``core_clk``)
     - 10
     - 350.6, 344.5, 357.3
     - 262.5, 260.2, 267.6
     - 212.2, 208.6, 218.3

For balancing at the top, each clock's register mean is the point that the
block's port budgets count from. The ``reg_clk`` mean lies 14.3 ps after
the ``core_clk`` mean at SS, 7.6 ps at TT and 1.6 ps at FF (in release 1.3,
11.2, 6.7 and 1.5 ps after). Each memory is clocked through a buffer of its own,
about one stage ahead of the registers that write it.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. Those of
the specification are ingress 400 ps, egress 510 ps, the AXI4-Lite port
1.1 ns and ``pwr_iso_en`` 510 ps (block plan, "Budgets"). The block sets the
rest:

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Budget, share of the period
   * - ``core_rst_n``, ``pwr_msg_rst_n``
     - ``core_clk``
     - input 50%
   * - ``reg_rst_n``
     - ``reg_clk``
     - input 50%
   * - ``scan_en``
     - ``core_clk``
     - input 20%, since it fans out to every scan flop and clock gate
   * - ``scan_in``, except ``scan_in[11]``
     - ``core_clk``
     - input 50% of the ``core_clk`` period
   * - ``scan_out``, except ``scan_out[11]``
     - ``core_clk``
     - output 20% of the ``core_clk`` period, since ``scan_out[15:12]`` pass
       clamps driven straight from ``pwr_iso_en``, which has 510 ps of its own
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``reg_clk``
     - the same times as the other scan ports, since chain 11 is the one chain
       of ``reg_clk`` registers
   * - ``irq``
     - ``reg_clk``
     - output 1.1 ns, as the register port
   * - every port in ``scan_shift``
     - ``scan_clk``
     - input and output 3 ns

Port-register skew, the spread of the registers on port paths around
the mean, was 19.9, 18.2 and 22.2 ps at SS, TT and FF in run 29 against
50.9 ps (5% of the period) and the 45.8 ps of releases 1.3 and 1.3.1;
release 1.3 read 27.6 ps at worst, release 1.2 31.1 ps and release 1.1
48.6 ps at SS.

Scan
----

Scan is full, with 16 chains stitched after placement. No chain crosses a
power domain or a clock domain. In ``scan_shift`` one 100 MHz clock drives
both clock ports, and ``scan_en`` held high also opens every clock gate. The
chains were shifted on run 29's final netlist (``make scan-sim``) with no
wrong bit.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Clock port
     - Domain
     - Output
   * - 0 to 10
     - 665
     - ``core_clk``
     - VDD
     - ``scan_out[10:0]`` from a port buffer
   * - 11
     - 214
     - ``reg_clk``
     - VDD
     - ``scan_out[11]`` from a port buffer
   * - 12, 13, 14, 15
     - 669, 670, 669, 669
     - ``core_clk`` (VDD_MSG branch)
     - VDD_MSG
     - ``scan_out[15:12]`` through AND clamps in ``u_iso``

The clamps of chains 12 to 15 are driven from the ``pwr_iso_en`` pin itself,
not from the isolation register, because that register is a scan flop and
holds shifted data. The tester must therefore hold ``pwr_iso_en`` low, with
VDD_MSG on, or those four outputs read 0. In run 29's netlist chains 0 to
10, 12, 13 and 15 pass an odd number of inversions and shift out inverted,
and chains 11 and 14 shift out true (in run 27's, chains 11 and 12). The
chains are stitched again on every build of the tree, so the chip's test
program takes each chain's sense from the release's own netlist.

Hand-off views
--------------

``make views`` writes the views of the routed block into build/views/. Each
file is a make target of its own, written by its own OpenROAD session, and is
written again when the database, a script or a constraint that it reads
changes. A session loads one corner only, so that no view mixes two.
``make signoff`` builds the views along with the rest of the sign-off run.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``nuthatch_mad.gds``
     - the layout as streamed by the flow, standard cells merged. The
       memories are abstracts in it, since the kit ships no GDS for them
   * - ``nuthatch_mad.lef``
     - the abstract: outline, pins and obstructions
   * - ``nuthatch_mad.v``
     - the netlist, without taps, fill and decaps
   * - ``nuthatch_mad_physical.v``
     - the netlist with the physical-only cells (taps, fill and decaps)
   * - ``nuthatch_mad_slow.lib``, ``nuthatch_mad_fast.lib``
     - timing models of the ``func`` mode, late arcs (read with
       ``read_liberty -max``)
   * - ``nuthatch_mad_slow_min.lib``, ``nuthatch_mad_fast_min.lib``
     - the same models with the early clock-to-output and input-to-output
       arcs (read with ``read_liberty -min``)
   * - ``nuthatch_mad_slow.spef``, ``nuthatch_mad_fast.spef``
     - parasitics from OpenRCX with the kit's extraction rules
   * - ``nuthatch_mad.sdc``
     - the ``func`` mode as signed, written out by ``write_sdc``
   * - ``nuthatch_mad_msg_off.sdc``
     - the ``msg_off`` mode (VDD_MSG off, ``pwr_iso_en`` held at 1)
   * - ``nuthatch_mad_scan_shift.sdc``
     - the ``scan_shift`` mode (``scan_en`` held at 1, 100 MHz on both clock
       ports)
   * - ``nuthatch_mad.upf``
     - the power intent: the block's UPF, with the flow's cells in the fence
       added to ``PD_MSG`` by name

The slow corner uses the kit's SS libraries at 0.63 V and 100 C, the fast
corner the FF libraries at 0.77 V and 0 C. The memories have a single typical
view (0.7 V, 25 C), which both corners use.

Each view is read back before hand-off by a tool that uses it, and each
check is seen failing on bad views (``make views-check-fault`` and ``make
views-read-fault``):

* ``make views-check`` reads the abstract and the GDS. M7 OBS must cover
  every part of the outline outside the bands, and no LEF shape on M7, V6 or
  V7 may overlap a band. Every bump site must carry a pin of its own net,
  every supply pin must lie on a pad of its net, no OBS may cover a pin, and
  every source point of the IR sign-off must lie on a pin of its net.
  KLayout must find one top cell ``nuthatch_mad`` whose box is the LEF's
  outline, with the memory cells present and empty.
* ``make views-read`` reads each corner's late and early models into
  OpenSTA around a one-instance wrapper and compares the setup and hold
  slack of every port, both edges, with the block's own timing at that
  corner. In run 29 they agreed within 0.001 ps at both corners.
* It also reads the netlist with each corner's SPEF and each mode's SDC into
  OpenSTA. Every driver with loads must be annotated, the SDC must load
  without a warning, and the endpoints left unconstrained must be exactly
  those that the block's own mode file leaves in the same tool. In
  ``scan_shift`` these are the registers behind the clock gates, because
  OpenSTA passes no clock edge through a gate whose enable is held at 1,
  while the sign-off times them. The worst slacks are printed beside the
  sign-off's.
* It reads the UPF with a strict parser and holds it to the database.
  ``PD_MSG`` is ``u_msg`` and the fence cells listed beside it, every fence
  member must be one of them, and each must be on VDD_MSG. All 177 nets that
  leave VDD_MSG must end on clamps of ``u_iso`` of the cells that the UPF
  names. Each clamp's enable must come from its strategy's own signal with
  the strategy's sense: the 173 of ``iso_msg_data`` from the isolation
  register (``u_power/iso_n``, active low), which must follow
  ``pwr_iso_en`` inverted, and the four of ``iso_msg_scan`` from the
  ``pwr_iso_en`` pin (active high).

Timing and parasitics
~~~~~~~~~~~~~~~~~~~~~

* The Liberty views model the ``func`` mode with the clock trees propagated:
  setup and hold at the inputs, clock to output at the outputs, and the
  insertion delay of the trees as clock-tree paths on the clock ports.
* They are written from a copy of the ``func`` mode without its driving
  cells and output loads. ``write_timing_model`` would count a port's
  driving cell into every arc and an output's load into its tables, while
  at the chip the ports are driven and loaded by the chip's own cells.
* ``write_timing_model`` builds every clock-to-output and input-to-output
  arc from the latest path. The view script therefore measures the earliest
  and latest arrival at each output in the same session and writes the
  ``_min`` model, in which those arcs are moved earlier by the difference
  (up to 188.6 ps at SS in run 29, on ``s_axis_tready``). A chip that reads only the
  late model would see hold at the block's outputs up to that much too
  good.
* The models declare VDD, VDD_MSG and VSS as plain input pins, since
  ``write_timing_model`` writes no supply pins.
* ``write_timing_model`` sets the SDC's derates aside, so the models carry
  none (see "Estimates and open points").
* ASAP7 has one set of extraction rules, so the two SPEF files hold the same
  values. They are named by corner for tools that read one SPEF a corner.
* A Liberty or SDC session stops when a driver with loads has no parasitics
  in the SPEF. In run 29 the 1,114 unannotated drivers all had no loads (most
  are the tree's dummy loads), and no driver was partly annotated.
* The SDC keeps the drivers and loads of the block's port budgets (BUFx2 and
  10 fF). It refers the port delays to the register nearest the mean clock
  arrival over both corners, as the flow does.

Estimates and open points
-------------------------

The memories are the kit's fakeram views with a typical corner only, so
every arc that passes a memory, and the memories' power, is an estimate. The
block's SDC derates memory arcs by 10% and every other arc by 5%. Neither
derate is in the Liberty models, so the chip must add both.

These points remain open on release 1.3.1:

* Hold at FF keeps 9.0 ps in ``func`` and ``msg_off`` (9.5 ps in
  ``scan_shift``), on the port path ``s_axis_tdata[30]`` into
  ``u_ingress.beat_data[30]``; at SS and TT it keeps 31.0 and 19.0 ps. The
  block has not been timed flat inside a chip.
* ``reg_clk`` is clocked 14.3 ps after ``core_clk`` at the registers at SS
  (1.6 ps at FF). The flow carries no latency of its own, and the views'
  insertion delays are the extracted ones, so the chip balances against
  those.
* The block's own grid model reads VDD_MSG at 3.50% and VSS at 3.70% at
  1.25 times the measured peak, against 3%, where the sign-off reads 2.04%
  and 2.15% at the peak against 2.4% (block plan, "Power grid"). The chip's
  own drop adds to the block's, so the chip's IR budget must leave room for
  the block's figures.

Every pin of the clock trees meets the SDC's 83 ps clock-path limit at SS
in every mode, the worst at 77.7 ps, and the register clock pins read at
most 18.1 ps at TT against 60 ps. The ``core_clk`` registers spread 34.8 ps
at SS, within the block's own target of 35 ps.
