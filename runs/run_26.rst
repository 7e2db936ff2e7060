Run 26: the ECO of 374f812 on run 24's routed database
=======================================================

Run 24 signed off with hold at FF of +8.2 ps against release 1.2's +8.9
ps. Its worst endpoint, ``u_ingress.beat_data[62]``, had read 10 ps or more
on the ECO's first extraction, so it got no delay buffer, and it read 8.4 ps
on the ECO's second extraction, after the route. Commit 374f812 puts the
buffers in below the ECO's 10 ps margin plus 2 ps for its own route
(``MAD_ECO_HOLD_ROUTE``, doc/plan.rst, "Hold after the ECO's route"). This
run is that ECO and the router's check after it, on a copy of run 24's
``5_3_fillcell.odb``, run as the two ORFS ``run`` steps of the ECO stage at
3 threads (run 24 ran them at 12). It stops at the ECO's own timing; it has
no final stage and no sign-off.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24 (ECO of a9316b3)
     - Run 26 (ECO of 374f812)
   * - Setup swaps to SLVT
     - 37
     - 37
   * - Hold buffers
     - 33
     - 89 (32 at endpoints under 10 ps, 57 at 10 to 12 ps)
   * - Nets routed again (held nets among them)
     - 70 (6)
     - 192 (17)
   * - Router's count after its one route; checker's markers
     - 0; 0
     - 0; 0
   * - Setup at SS after the route (ECO's extraction)
     - +52.3 ps
     - +52.4 ps
   * - Hold at FF after the route, ``func`` and ``msg_off``
     - +8.4 ps (``u_ingress.beat_data[62]``)
     - +11.7 ps (``u_ingress.beat_data[77]``)
   * - Hold at FF, ``scan_shift`` session
     - +9.9 ps
     - +12.0 ps (``u_report.queue_data[2][0]`` SI)
   * - SLVT share after the ECO
     - 6.07%
     - 6.07% (4,981 of 82,114)

38 of the 89 buffers are on ``u_ingress.beat_data`` inputs and 10 on
``u_regs.write_data``. The ECO's cell count (37 swaps and 89 buffers, 126
against the bar of 200) and its net count (192 against 500) stay inside
release 1.3's bars.

The tool's lines
----------------

::

  [INFO FLW-0950] ECO before: setup 4.5 ps (TNS 0.0 ps, 0 endpoints), hold 1.3 ps (TNS 0.0 ps, 0 endpoints).
  [INFO FLW-0951] ECO before: SLVT 4944 of 82025 cells (6.03%).
  [INFO FLW-0954] ECO: 37 cells swapped to SLVT.
  [INFO FLW-0958] ECO: 89 hold buffers added, 0 hold buffers taken out.
  [INFO FLW-0959] ECO: 89 cells new, resized or moved; 192 nets to route again.
  [INFO FLW-0964] ECO: detailed route left 0 violations in 1066 s.
  [INFO FLW-0950] ECO after: setup 52.4 ps (TNS 0.0 ps, 0 endpoints), hold 11.7 ps (TNS 0.0 ps, 0 endpoints).
  [INFO FLW-0990] ECO func fast: setup 174.2 ps at scan_out[12], hold 11.7 ps at u_ingress.beat_data[77]$_DFF_P_/D.
  [INFO FLW-0990] ECO scan_shift fast: setup 3600.9 ps at scan_out[12], hold 12.0 ps at u_report.queue_data[2][0]$_DFFE_PP_/SI.
  [INFO FLW-0965] ECO summary: 37 cells swapped for setup and 0 for slew, 0 sized, 89 hold buffers added, 0 taken out, 72 new or resized cells on clear sites, 17 held nets routed again, 192 nets routed again in all, 0 violations after detailed routing, 0 modes and corners failing, 2330 s.
  [INFO FLW-0971] ECO check 0: 192 nets in 56 tiles, 0 markers on them, 0 found again, 0 not.
  [INFO FLW-0974] ECO check 1: no confirmed marker on the 192 nets of round 0.

What it decided
---------------

The allowance went into the release run that followed (run 27), unchanged.

Not done here
-------------

* No sign-off: the figures are the ECO's own extraction and timing. In runs
  19, 21 and 24 the ECO's setup matched sign-off within 0.4 ps and its hold
  at FF read 0.2 ps above sign-off's in run 24.
* The run used 3 threads where the flow uses 12, so its route is not the
  one that a release run of the same database would make.
