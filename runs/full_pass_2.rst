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

Detailed route and finish
-------------------------

Detailed routing took 1 h 58 min on 8 threads, with a peak of 34 GB. The
violations fell from 24,963 after the first iteration to 3,019 after the
second, 2,159 after the third and 1 after the 24th. That one stayed to the
64th iteration::

  violation type: Metal Spacing
          srcs: inst:u_frontend.u_prof1.u_macro net:u_frontend.u_prof0.macro_rd\[0\]
          bbox = (115.2000, 130.2240) - (115.2240, 130.2720) on Layer M4

It lies on the pin edge of the profile memory ``u_prof1``, where the read
data of ``u_prof0`` passes. Fill took 6 min 41 s and the final report
14 min 29 s.

ECO
---

The ECO stage (flow/eco.tcl, in a copy variant of this run) read the routed
database and its own extraction::

  [INFO FLW-0940] ECO before: setup -129.1 ps, hold -4.3 ps, setup TNS -251.3 ps.

Its repair stopped twice on the same net, once as written and once with a
global route of every net ahead of the incremental mode::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place24333/Y' and net 'net24331' at grid (255075, 89775): found route to 1 pins, expected 41

The stage is now off by default (``MAD_ECO=1`` runs it), and the final
database of this run is the routed one without an ECO.

Worst path
----------

The one setup miss of note, from ``u_scale.walk_part[1]`` to
``u_scale.value[6]`` (-129.1 ps at SS), carries seven hold buffers in series,
0.46 ns of its 1.11 ns of data delay::

  u_msg/hold36408/Y (BUFx2_ASAP7_75t_R)   0.0771
  u_msg/hold36409/Y (BUFx2_ASAP7_75t_R)   0.0802
  u_msg/hold36410/Y (BUFx2_ASAP7_75t_R)   0.0520
  u_msg/hold30420/Y (BUFx2_ASAP7_75t_R)   0.0262
  u_msg/hold36411/Y (BUFx2_ASAP7_75t_R)   0.0776
  hold36412/Y (BUFx2_ASAP7_75t_R)         0.0820
  hold30421/Y (BUFx2_ASAP7_75t_R)         0.0532

All seven are already in the database after the tree, so they come from the
repair there, which times hold on placement estimates. At the sign-off FF
corner the path has 294.6 ps of hold slack with them (closure_study.rst).
The other nine setup endpoints miss by 28 ps or less.

Sign-off
--------

``make signoff-full`` ran on the final database with 5 jobs. Structure and
crossings were run again after core_clk and reg_clk were declared related
and the OKAY responses listed.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - Pass
     - lock, design, bench, coverage, mutants, size, equiv, rtl, structure,
       crossings, placement, grid, drc (94 of 468 windows), lvs, macros,
       parasitics, corners, exceptions, constrained, sdc, power, gatesim, goals
   * - Fail
     - slack, clocks, electrical (port buffers), ir, routing
   * - Not applicable
     - frozen, rebuilt, antenna, levels, faults, record (figures written to
       runs/signoff.csv, not compared)

The misses, as the run printed them::

  fail setup/func/SS: -0.12912 ns (at least 0), u_msg/u_engine.u_scale.walk_part[1]$_SDFFE_PP0P_/QN to u_msg/u_engine.u_scale.value[6]$_DFF_P_/D; 10 of 31618 endpoints miss, by 0.2391 ns in all
  fail hold/scan_shift/FF: -0.01045 ns (at least 0), s_axil_wdata[28] to u_regs.write_data[28]$_DFFE_PN_/D; 57 of 21410 endpoints miss, by 0.2566 ns in all
  fail port_skew/func/SS/core_clk: 0.12731 ns (at most 0.050863), u_msg/u_engine.u_scale.upper[10]$_DFF_P_/CLK at 0.4917, mean 0.3644; 773 of 9992 port registers over
  fail slew/func/TT: 130.26 ps (at most 60), u_msg/u_engine.slot3_row[0]$_DFF_P_/CLK; 161 of 10206 pins over
  fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_in[8], scan_out[0], scan_out[10], scan_out[12], scan_out[13] and 4 more
  fail drop/VDD: 2.6722 % (at most 2.4), 16.8 mV at clkload701 (194.427, 17.55)
  fail drop/VSS: 2.7438 % (at most 2.4), 17.3 mV at u_msg/u_est1.u_macro (237.61, 151.008)
  fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: inst:u_frontend.u_prof1.u_macro and u_frontend.u_prof0.macro_rd[0] at 115.212 130.248 um

The project's scripts on the same database and netlist:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan-sim, scan-sim-fault
     - pass, 16 chains, 0 wrong bits; the broken chains fail
   * - fourstate-sim, fourstate-sim-fault
     - pass; the cut reset of s_axis_tready is seen
   * - powerdown-sim
     - control run passes (21,891 cycles); the run with VDD_MSG off had not
       finished
   * - slvt-share, residual-latency and their faults
     - 2.18% SLVT; 6 cycles on the RTL; both faults fail
   * - domain-final, floorplan-final
     - 177 nets leave VDD_MSG, 0 unclamped; 9 of 9 rules after fill was left
       out of the utilization (93.5% with it)
   * - views, views-check, views-check-fault
     - written one corner a session; the M7 rule holds and its faults fail
   * - grid-model, grid-model-fault
     - VDD 2.66%, VDD_MSG 3.29%, VSS 3.05% against 3% (fail); faults fail

What it decided
---------------

* Routes that follow a repair move the parasitics by tens of picoseconds, so
  the last misses are to be mended after detailed routing. The ECO stage
  that does it has not yet run through on a routed database.
* The hold buffers on the worst path come from the hold repair after the
  tree on placement estimates (closure_study.rst).
* Clock skew at the port registers and the scan-port buffers need work in the
  tree and port stages before the next pass.
