Trial placement
===============

The first run of the whole RTL through the flow, from synthesis to detailed
placement on the planned outline of 246 x 164 um, with ``CORR_LANES`` at 4.
The RTL is that of commit ``0553180``, with an intermediate version of the
egress ready change that was committed as ``6b13c0c``. Timing is read with
placement parasitics, ideal clocks, 5% derates and the 10% macro derate, and
before any timing repair, since the flow repairs setup only after the clock
tree.

Figures
-------

From runs/place_timing.txt and runs/place_congestion.txt:

.. code-block:: text

   setup slow: worst -597.6 ps, total negative -398398.0 ps
   setup fast: worst 36.4 ps, total negative 0.0 ps
   worst to reg_clk: -61.9 ps at u_regs.s_axil_rdata[13]$_SDFFCE_PN0P_/SE
   core 40312 um2, cells 88246 (11212 um2 with taps), memories 11236 um2, utilization 55.7%
   flavours: LVT 26093, RVT 62153, SLVT 0
   Total          4731060        735515           15.55%             0 /  0 /  0

The placement check (scripts/check_floorplan.tcl) passed all eight rules:
utilization 55.7% against the plan's 53%, keep-outs, pin sides, macro
orientation, 9,907 scan flops, routing layers, the fence over six bump sites
and the UPF. The clamp rule (scripts/check_domains.tcl) passed with 173 nets
leaving VDD_MSG, all through clamps.

Worst endpoints by unit
-----------------------

7,051 endpoints fail setup. Their worst slack by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst (ps)
   * - engine (``u_msg/u_engine``)
     - 1,567
     - -597.6
   * - estimate memory read data
     - 130
     - -208.7
   * - report
     - 601
     - -160.1
   * - residual memory read data
     - 107
     - -145.6
   * - correlator
     - 790
     - -86.2
   * - occasion control
     - 2,531
     - -79.8
   * - detector
     - 284
     - -78.5
   * - ingress
     - 245
     - -72.7
   * - combiner and profile memories
     - 408
     - -72.3
   * - register port
     - 208
     - -61.9

Diagnosis
---------

* The engine's scaler selects one of eight 25-bit sums by a three-bit part
  counter and adds three shifted copies in the same cycle: 17 logic levels,
  1,561 ps. It needs its own select stage and a split of the 683 product.
* The engine lanes, the estimate prefetch (``h_now``) and the row registers
  miss by about 200 ps. Their enables and the memory address muxes have high
  fanout on x1 cells.
* The rest misses by 60 to 160 ps on x1 RVT cells with no sizing yet. The
  worst register-port path starts at ``scan_en``, whose input budget of half
  a period is timed in ``func`` into 9,907 scan-enable pins.
* No global-route overflow. M7 carries 0.5% of its capacity, so the
  reservation costs nothing yet, and M2 and M3 are the busiest at under 30%.

Next
----

Pipeline the scaler and the engine's select and address stages, hold
``scan_en`` at 0 by case analysis in ``func`` and ``msg_off``, and run timing
repair after placement before judging the remaining structural misses against
the bound of -51 ps.

Second run, after the engine pipelining
---------------------------------------

The same flow on commit ``2e3afaf``, whose engine selects the scaler input in
its own stage, reduces the 683 product by carry-save levels and registers the
lane operand selects a cycle ahead:

.. code-block:: text

   setup slow: worst -235.7 ps, total negative -676137.4 ps
   worst to core_clk: -235.7 ps at u_msg/u_engine.u_scale.lower[8]$_DFF_P_/SE
   worst to reg_clk: -118.4 ps at u_regs.groups_m1[1]$_SDFFE_PP1P_/SE
   core 40312 um2, cells 88876 (11351 um2 with taps), memories 11236 um2, utilization 56.0%
   Total          4729630        724476           15.32%             0 /  0 /  0

The engine's data paths no longer lead. The worst paths now start at
``scan_en``, whose half-period input budget reaches 10,208 scan-enable pins
through a buffer tree. The flow leaves ``scan_en`` free on purpose, so that
shift paths get hold repair, while the ``func`` sign-off mode holds it at 0.
Read with ``scan_en`` held at 0 on the same database (flow/report_func.tcl, run through the flow's ``run`` target):

.. code-block:: text

   CASE setup slow: worst -117.9 ps, total negative -12859.2 ps
   CASE failing endpoints: 293

The worst path is now the detector's threshold product (``thr_bit`` to
``product[38]``), followed by the report and occasion control, all before any
gate sizing. The bound of -51 ps is still missed by 67 ps. The threshold
product and the remaining 60 to 120 ps paths are the next RTL work, and timing
repair after placement is the next flow step.
