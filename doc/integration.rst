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

GDS, the abstract LEF, Liberty, netlist, SPEF and SDC come from the routed
database, which does not exist yet. The UPF is constraints/nuthatch_mad.upf,
and the SDC by mode is in constraints/.
