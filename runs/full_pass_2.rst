Second full pass, to GDS (run 3)
================================

We rebuilt the ``base`` variant from synthesis on commit ae6ed4a (RTL frozen
at 2e3afaf plus the ``m_axis_tlast`` reset) on 8 threads, with the
``reg_clk`` balance that corrects an overshoot. The global-route hook of
3495a7f (repair outside incremental mode, then a new route of every net) was
in place before the stage reached it. Synthesis gave 75,859 cells.

Clock tree
----------

The balance loop stepped by half of its estimate and landed within 2 ps::

  [INFO FLW-0932] Clock balance at the slow corner: core_clk 415.2 ps, reg_clk 108.5 ps; fast corner 245.8 and 61.1 ps.
  [INFO FLW-0932] Clock balance at the slow corner: core_clk 415.2 ps, reg_clk 127.4 ps; fast corner 245.8 and 73.2 ps.
  [INFO FLW-0932] Clock balance at the slow corner: core_clk 415.2 ps, reg_clk 296.3 ps; fast corner 245.8 and 171.6 ps.
  [INFO FLW-0932] Clock balance at the slow corner: core_clk 415.2 ps, reg_clk 344.6 ps; fast corner 245.8 and 199.7 ps.
  [INFO FLW-0932] Clock balance at the slow corner: core_clk 415.2 ps, reg_clk 368.7 ps; fast corner 245.8 and 213.8 ps.
  [INFO FLW-0932] Clock balance at the slow corner: core_clk 415.2 ps, reg_clk 392.9 ps; fast corner 245.8 and 227.8 ps.
  [INFO FLW-0932] Clock balance at the slow corner: core_clk 415.2 ps, reg_clk 417.0 ps; fast corner 245.8 and 241.9 ps.

Repair after the tree met every path at placement parasitics, the four
``scan_out`` ports included under their new budget::

  [INFO RSZ-0032] Inserted 4686 hold buffers.
  worst slack max 0.00
  worst slack min 15.00
  [INFO FLW-0914] SLVT: 1107 of 86988 cells (1.3%).

Global route
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Usage
   * - First route (1 min 0 s)
     - -150.4
     - -19.9
     - 0
     - 16.4%
   * - Repair on routed parasitics (1,003 s)
     - +0.018
     - +15.0
     -
     -
   * - Second route of every net (1 min 21 s)
     - -58.9
     - -17.1
     - 0
     - 16.7%

The first route's parasitics left 400 setup endpoints, worst in the
correlator lanes and the engine's partial sums. The repair met them with
1,081 resizes (874 of them to SLVT), 34 buffers and 208 hold buffers. The
second route then moved wires under those paths again. A trial of this hook
on run 2's tree ended its second route with 227 overflows in the west of the
fence; here it had none. TNS after the second route was -255.9 ps.

What it decided
---------------

* Routes that follow a repair move the parasitics by tens of picoseconds, so
  the last misses are mended after detailed routing (flow/eco.tcl).
