Integration notes
=================

Nuthatch-MAD is placed four times on the chip, once per carrier. Each copy has
its own VDD_MSG rail, switched by the chip's power controller, and shares VDD
and VSS.

Clocks and resets
-----------------

* ``reg_clk`` must be ``core_clk`` divided by two with rising edges aligned.
  The block times the pair as synchronous and has no synchronizer between them.
* All three resets are synchronous and pass two register stages at their pins.
  Hold each for at least its minimum length (doc/interface.rst, "Resets").

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. Those of
the specification are in doc/plan.rst ("Ports"). The block sets the rest:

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

Power sequence
--------------

1. Raise ``pwr_iso_en``. The clamps engage one ``core_clk`` cycle later.
2. Wait at least two ``core_clk`` cycles, then switch VDD_MSG off.
3. To power up, switch VDD_MSG on and wait until it is stable.
4. Release ``pwr_msg_rst_n`` and lower ``pwr_iso_en``. The domain is usable 16
   cycles after the last of these (``STATUS.MSG_READY``).

With VDD_MSG off, preamble detection and its reports go on, and every occasion
with DMRS is reported with ``DMRS_DROPPED``.

Physical
--------

* Signals use M1 to M7. On M7, bands of 10.24 um in every 30.72 um, starting at
  the block's west edge, are free for the fronthaul buses that cross the
  block. The abstract LEF will carry M7 OBS over the other two thirds and leave
  the bands open.
* M8 and M9 carry power only. Bumps lie on a 50 um grid from (25, 25) um in a
  power and ground checkerboard. The power bumps over the fence carry VDD_MSG.
* Ingress pins are on the west edge, egress on the east, and the register
  port, interrupt, power control, scan, clocks and resets on the south.

Hand-off views
--------------

``make views`` writes the views of the routed block into build/views/. Each
file is a make target of its own, written by its own openroad session, and is
written again when the database, a script or a constraint that it reads
changes. A session loads one corner only, so that no view mixes two.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``nuthatch_mad.gds``
     - the layout as streamed by the flow, standard cells merged
   * - ``nuthatch_mad.lef``
     - the abstract: outline, pins and obstructions
   * - ``nuthatch_mad.v``
     - the netlist, without taps, fill and decaps
   * - ``nuthatch_mad_slow.lib``, ``nuthatch_mad_fast.lib``
     - timing models of the ``func`` mode
   * - ``nuthatch_mad_slow.spef``, ``nuthatch_mad_fast.spef``
     - parasitics from OpenRCX with the kit's extraction rules
   * - ``nuthatch_mad.sdc``
     - the ``func`` mode as signed, written out by ``write_sdc``
   * - ``nuthatch_mad.upf``
     - the power intent, a copy of constraints/nuthatch_mad.upf

The slow corner uses the kit's SS libraries at 0.63 V and 100 C, the fast
corner the FF libraries at 0.77 V and 0 C. The memories have a single typical
view (0.7 V, 25 C), which both corners use.

Abstract
~~~~~~~~

The outline is 250.32 x 168.32 um. Signal pins are on M4 at the west and east
edges and on M5 at the south edge. VDD, VDD_MSG and VSS are pins on the block's
M9 straps, which are 1.6 um wide. VDD_MSG straps lie over the fence, VDD straps
elsewhere, and VSS straps across the whole block.

The LEF blocks the following:

* M1 to M6, M8 and M9 each carry one OBS over the whole outline. M8 and M9
  hold the block's straps, so the chip reaches the supplies through the M9
  pins only.
* M7 carries eight OBS columns of full height, between the reserved bands. A
  band is 10.24 um wide and one starts every 30.72 um from the west edge, at
  x = 0, 30.72 and so on up to 245.76 um. The last band is cut to 4.56 um by
  the east edge. No shape of the LEF lies in a band, and the fronthaul buses
  can cross the block there on M7.
* The implant layers of the cell flavours in use are covered too, as OpenROAD
  writes them.

The OBS edges lie on the band edges, so a bus wire next to an edge keeps the
M7 spacing to the OBS as it would to any shape.

``write_abstract_lef -bloat_occupied_layers`` gives one M7 OBS over the whole
outline, and the view script replaces it by the columns. ``make views-check``
holds the LEF to the reservation: M7 OBS must cover every part of the outline
outside the bands, and no M7 shape of the LEF, pin or OBS, may overlap a band.
``make views-check-fault`` runs the same check on three bad abstracts (the LEF
before the columns, one with a column missing and one with an M7 pin in a
band) and passes only when each of them fails for its own reason.

Timing and parasitics
~~~~~~~~~~~~~~~~~~~~~

* The Liberty views model the ``func`` mode with the clock trees propagated:
  setup and hold at the inputs, clock to output at the outputs, and the
  insertion delay of the trees as clock-tree paths on the clock ports.
* They are written from constraints/views.sdc, which reads the ``func`` mode
  without its driving cells. ``write_timing_model`` would count a port's
  driving cell into every arc, while at the chip the ports are driven by the
  chip's own cells.
* ``write_timing_model`` sets the SDC's derates aside, so the models carry
  none. The chip's analysis must derate the block's arcs itself.
* Arcs that pass a memory are estimates in both views, because the memories
  have a typical view only and their 10% derate is not in the model.
* ASAP7 has one set of extraction rules, so the two SPEF files hold the same
  values. They are named by corner for tools that read one SPEF a corner.
* A Liberty or SDC session stops when a driver with loads has no parasitics
  in the SPEF. ``make views-check-fault`` shows this on a copy of the slow
  SPEF from which one such net was removed.
* The SDC keeps the drivers and loads of the block's port budgets (BUFx2 and
  10 fF). Once the tree is built, it refers the port delays to the register
  nearest the mean clock arrival over both corners, as the flow does.

Open points
~~~~~~~~~~~

* The views have been written only from the placed database so far. There the
  SPEF is a placement estimate, the clocks are ideal and there is no GDS.
* Each net of the ``scan_en`` inverter tree has the name of the inverter that
  drives it. A SPEF reader then takes the net's inner nodes for pins of that
  inverter and drops them, and 400 drivers were partly annotated on the placed
  database. These nets need names of their own before the final views.
