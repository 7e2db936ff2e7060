First pass to the clock tree (r1)
=================================

The first full pass started from the ``base`` placement of RTL 2e3afaf (the
run of trial_place.rst) in a variant of its own, ``r1``, on 8 threads, and ran
the clock-tree stage as flow/pre_cts.tcl and flow/cts.tcl build it. It stopped
in the stage's last legalisation. What it showed decided the outline and the
fence of the next run.

Clock tree
----------

The ten memory clock pins came off the tree before the builder ran and went
back on the leaf net nearest to each pin afterwards. The builder then made
two trees, and ``reg_clk`` came out far shorter than ``core_clk``::

  [INFO CTS-0098] Clock net "reg_clk"
  [INFO CTS-0099]  Sinks 229
  [INFO FLW-0932] Clock balance at the slow corner: core_clk 417.0 ps, reg_clk 114.5 ps; fast corner 244.3 and 63.6 ps.
  [INFO FLW-0932] Clock balance at the slow corner: core_clk 417.0 ps, reg_clk 419.8 ps; fast corner 244.3 and 243.2 ps.

Twelve BUFx4 at the ``reg_clk`` root, about 24 ps each at SS, closed the gap
to 3 ps at the slow corner and 1 ps at the fast one. The first attempt added
one buffer per timing update and took 13 minutes, so the stage now learns the
delay of one buffer and inserts the rest at once.

The first attempt also stopped right after the builder, because ORFS
legalises there before any hook runs and the buffers that the builder put
inside the fence belonged to no group::

  [ERROR DPL-0036] Detailed placement failed.

flow/pre_cts.tcl now applies the domain rule ahead of every legalisation of
the stage.

Repair
------

.. list-table::
   :header-rows: 1

   * - After
     - Setup WNS, slow (ps)
     - Setup violations
     - Hold WNS (ps)
     - Hold violations
   * - Tree, SDC read again
     - -153.0
     - 555
     - -117.6
     - 1,294
   * - repair_timing (SLVT allowed)
     - +0.009
     - 0
     - +12.9
     - 0

Setup repair resized 1,482 cells, 1,234 of them by a swap of threshold
voltage, and added 29 buffers. The worst paths before repair were the sine
tables and the complex products of the correlator lanes
(``u_lane.u_rom.sin_value``, ``u_lane.k_im``) and the engine accumulators.
Hold repair added 97 buffers, most in front of the residual memories.

Legalisation in the fence
-------------------------

The fence legalisation after repair failed::

  [INFO FLW-0901] Fence: 26116 instances, 1529 joined, 0 left.
  [ERROR DPL-0017] cannot place instance u_msg/u_engine.u_scale.hold\[7\]\[15\]$_DFFE_PP_.

VDD_MSG held 7,329 um2 of placed cells against 13,969 um2 of fence, of which
the four memories take 4,213 um2, so the fence was 76% full before the halos,
the tree and repair. The plan had sized it for 14,000 cells. The next run
takes a new outline and a larger fence (doc/plan.rst, Floorplan).

Not reached
-----------

Routing, fill, the GDS and every check after the clock tree. The SLVT count
after repair was not printed, because the stage stopped first.
