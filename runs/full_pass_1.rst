First full pass on the derived outline (run 2)
=============================================

The ``base`` variant was rebuilt from synthesis on the outline derived in the
plan (Floorplan derivation: core 255.42 x 170.1 um, fence 111 x 153.36 um), on
RTL 2e3afaf and 8 threads. It passed synthesis, floorplan, placement with the
16 scan chains and the clock-tree stage, and was stopped in the global-route
stage, which had then run for more than four hours. It wrote no routed
database, GDS or views, and no full ``signoff`` run was made on it. The
figures below are read from its logs (4_1_cts.log and 5_1_grt.log).

Clock tree
----------

``reg_clk`` came out of the builder at 118.0 ps mean arrival at SS against
415.8 ps for ``core_clk``. The balance loop inserted one BUFx4 (14.5 ps), then
13 more from that estimate, and overshot::

  [INFO FLW-0932] Clock balance at the slow corner: core_clk 415.8 ps, reg_clk 118.0 ps; fast corner 246.5 and 65.2 ps.
  [INFO FLW-0932] Clock balance at the slow corner: core_clk 415.8 ps, reg_clk 132.5 ps; fast corner 246.5 and 75.8 ps.
  [INFO FLW-0932] Clock balance at the slow corner: core_clk 415.8 ps, reg_clk 446.3 ps; fast corner 246.5 and 258.6 ps.

The loop stopped on any gap below 10 ps, a negative one too, so ``reg_clk``
stayed 30.5 ps late. The buffers after the first are slower than it (about
24 ps each at SS), since the first drives the root of the tree. The loop now
steps by half of the estimated rest and takes out the newest buffer when it
overshoots (flow/cts.tcl, CLOCK BALANCE).

Repair after the tree (SDC read again, SLVT allowed) left::

  worst slack max -192.20
  worst slack min 15.00
  tns max -762.66
  [INFO FLW-0914] SLVT: 1111 of 87085 cells (1.3%).

Every internal path met. The setup misses were the four ``scan_out`` ports of
the VDD_MSG chains (12 to 15), from ``pwr_iso_en`` through the clamps, under
the half-period output budget of the SDC of that commit. Hold repair added
6,502 buffers, nearly all on scan-in paths. The stage took 23 minutes in its
hook, 13 of them in repair_timing.

Global route
------------

The first route of every net took 2 min 19 s after 9 min 32 s of pin access,
with no overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              890683        261829           29.40%             0 /  0 /  0
  M3             1176254        319536           27.17%             0 /  0 /  0
  M4              903232        152765           16.91%             0 /  0 /  0
  M5              988276         60832            6.16%             0 /  0 /  0
  M6              738665         72593            9.83%             0 /  0 /  0
  M7              328105          3910            1.19%             0 /  0 /  0
  Total          5025215        871465           17.34%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 647025 um

Setup read -204.9 ps on routed parasitics (the same four ports) and hold
-23.3 ps. The stage's own repair, run inside ``global_route
-start_incremental``, spent 1,112 s, over 1,600 iterations on ``scan_out[12]``
that no buffering could mend, and ended at -175.1 ps on four endpoints, with
hold met. The ``global_route -end_incremental`` after the legalisation then
ran for three and a half hours without ending, and the run was stopped.

What it decided
---------------

* ``scan_out`` gets a fifth of the period in the functional modes, as for a
  registered output with a short path to the pad (constraints/nuthatch_mad.sdc).
* The global-route hook repairs outside incremental mode and routes every net
  again after the legalisation (flow/global_route.tcl).
* The ``reg_clk`` balance corrects an overshoot (flow/cts.tcl).
