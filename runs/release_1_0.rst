Release 1.0 run
===============

Release 1.0 was built by one ``make signoff`` from a clean checkout of
6c799ed with an empty build folder (run 10), followed by ``signoff run
signoff/nuthatch_mad.toml --release -j 12`` on the same build. The machine
had 15 cores and 47 GB. The flow ran on 12 threads, as in every full pass.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Result
   * - flow to GDS (``flow-final``)
     - 18:43
     - 20:00
     - pass; detailed routing 0 violations, peak 35.5 GB for the whole run
   * - views, project scripts and faults, ``signoff run`` in seven groups
     - 20:00
     - 20:33
     - ``signoff: 24 passed, 0 failed``
   * - ``signoff run --release``
     - 20:33
     - 20:51
     - SIGNOFF PASS nuthatch_mad: 28 passed

The ``signoff run`` inside ``make signoff`` ended::

  SIGNOFF PASS nuthatch_mad: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and ``signoff run --release`` (17 minutes 42 seconds, 12.9 GB at most)
ended the same way::

  SIGNOFF PASS nuthatch_mad: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` had no locked files to compare against in that checkout. A
separate ``signoff run --only lock`` with the same sign-off files passed (2
of 2 items). The kit has no antenna rules, and the block has no frozen
database, committed views or hardened level. Its faults are the project's
own scripts, which ``make signoff`` ran.

Reproduction of the sixth pass
------------------------------

The stages of the flow did not change between e3c442b, whose clean run
(run 9) was signed off after its ECO, and 6c799ed. The databases of run 10
are byte for byte those of run 9 after its ECO: 3_place.odb, 4_cts.odb,
5_3_fillcell.odb, 5_route.odb and 6_final.odb have the same MD5 sums, and the
same 11 drivers were swapped to SLVT by the ECO stage. Every sign-off figure
is therefore the same as run 9's, and the ``record`` check passed against
runs/signoff.csv with all 17 figures equal. Only the GDS differs, in its
header date. The layout picture from the final report is the same file as
runs/final_placement.png.

Worst paths
-----------

Setup, ``func`` at SS (``msg_off`` is the same path)::

  Startpoint: u_msg/u_engine.y_pick[1]$_DFF_P_
  Endpoint: u_msg/u_engine.u_lane1.acc_im[0][22]$_DFFE_PP_
                                        1.3470   data required time
                                       -1.3281   data arrival time
                                        0.0189   slack (MET)

Hold, ``func`` at FF (the same path in every mode)::

  Startpoint: scan_in[6] (input port clocked by core_clk)
  Endpoint: u_occasion.cand_row[6][82]$_SDFFCE_PN0P_
                                        0.2325   data required time
                                        0.2336   data arrival time
                                        0.0012   slack (MET)

New in this run
---------------

* The views were written and read back as the hand-off needs them
  (doc/integration.rst, "Hand-off views"). ``views-check`` passed: 9 M7
  OBS columns between 9 bands with no M7, V6 or V7 shape in a band, 54 M9
  supply pin shapes on the pads of the 15 bump sites with all 132 source
  points of the IR sign-off on pins of their nets, and one GDS top cell with
  the LEF's outline and the memories as empty cells. ``views-read`` passed:
  both Liberty models of each corner within 0.001 ps of the block at every
  port, the netlist, SPEF and the SDC of each mode read back in OpenSTA with
  the same slacks as sign-off for setup (hold within 1.8 ps, from the
  sign-off's own copy of the sequential Liberty), and the UPF held to the
  177 clamps. Both fault targets caught all 18 bad views.
* ``make hold-buffers``: 5,890 hold buffers remain, 2 of them on paths
  within 50 ps of setup at SS (31.6 ps of setup slack through them).

Not covered
-----------

* The release run used the swap-only ECO. The full ECO (``MAD_ECO=1``), which
  on the same routed database raises FF hold from 1.2 to 7.5 ps, was run
  only outside ``make signoff`` (eco_crash/README.rst).
