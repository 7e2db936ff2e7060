Run 29: release 1.3.1's release run
===================================

Run 29 built the layout with ``make flow-final`` on 12 threads from a clean
checkout of b45f207 with an empty build folder (22:22 to 00:55, 2 hours 32
minutes, peak 35.2 GB). The same checkout, brought to 184cfa5, then ran
``make signoff``. No flow stage has a changed input between the two commits,
so ``flow-final`` redid nothing (6 s), and the views, the project's checks
and ``signoff run`` ran on that layout. ``signoff run --record`` and
``signoff run --release`` followed on the same build, the second from
654913a with the recorded figures. 654913a changes only the wrappers'
check, outside synthesis, and its synthesis gives the same 1_2_yosys.v and
1_synth.odb as b45f207's.

Two starts were stopped before this one. The first, from 4dfb4c1, was stopped
in placement once it was seen that the wrappers' reset port changes the
synthesized netlist. The second, from a97e3d6, hid the port from synthesis
and gave a netlist identical to a7d6921's (1_synth.odb byte for byte), but
the sign-off's design check fails a port that only one tool reads
(``rtl/tool_switches``), so b45f207 made the port plain again. A start
from 4dfb4c1 by mistake, on a checkout that had not been brought forward,
was stopped within seconds.

Netlist
-------

The memory wrappers gained a ``rst`` input for their enable check, which
drives nothing in synthesis. Yosys still maps the top level differently with
it: 76,379 synthesized cells and 20,665.5 um2 against 75,859 and 20,617.7 um2
at a7d6921, with ``mad_msg`` and ``mad_iso`` unchanged. The same netlist came
out with the port at the end of the list. Moving source lines alone (a blank
line added to mad_msg.sv) changed only the ``src`` attributes.

The two synthesized netlists were compared in ABC, outside the project's
scripts: every flop, memory and clock gate cut into ports, both sides
flattened with the cells' Liberty functions, and a miter of all 21,743
outputs (D and clock of the 10,206 matched flops, macro and clock-gate pins,
the block's outputs) over 11,414 shared inputs::

  UNSATISFIABLE  Time =    15.35 sec        (iprove)
  Networks are equivalent.  Time =     3.48 sec        (&cec -m)

The same check on a copy with one AND2 turned into an OR2 found the
difference (``Networks are NOT EQUIVALENT``, miter output 109). The proof
takes the clock gates and memories as black boxes and two-valued logic, and
compares the next state of each register, so it says nothing of timing.

Tree and global route
---------------------

::

  [INFO FLW-1112] Clock tree: 1 registers moved from branch nets to leaf nets.
  [INFO FLW-1100] Clock skew before: core_clk registers 339.8 to 392.5 ps at the slow corner, target 376.5 ps, ceiling 390.0 ps.
  [INFO FLW-1104] Clock skew after 12 delay buffers: core_clk registers 363.2 to 392.0 ps at the slow corner, mean 375.4 ps.
  [INFO FLW-1106] Clock balance: 12 buffers, reg_clk -4.8 ps before core_clk on the placement estimate.
  [INFO FLW-1051] Scan chain wire after the tree: 18313 um as stitched after placement, 24394 um re-stitched.
  [INFO FLW-1053] Scan links asking over 5 ps of hold at the fast corner: 816 before, 113 after; most 29.9 and 19.3 ps.
  [INFO FLW-0914] SLVT: 1905 of 80821 cells (2.4%).
  [INFO RSZ-0032] Inserted 362 hold buffers.

The repair after the tree left 2.4% SLVT (run 27: 5.6%). Global route ended
with no overflow (16.13% usage). Its repair found 689 endpoints under the
13 ps hold margin (run 27: 673) and inserted 676 hold buffers (run 27: 318),
and could not take every endpoint to its 40 ps setup margin; the estimate
then read setup +21.4 ps and hold +8.8 ps (run 27: +40.4 and +11.5). The
detailed route ended with no violation in 41 minutes, at a peak of 35.2 GB.

ECO
---

::

  [INFO FLW-0950] ECO before: setup 14.1 ps (TNS 0.0 ps, 0 endpoints), hold -0.8 ps (TNS -0.8 ps, 1 endpoints).
  [INFO FLW-0951] ECO before: SLVT 2786 of 81589 cells (3.41%).
  [INFO FLW-0954] ECO: 61 cells swapped to SLVT.
  [INFO FLW-0950] ECO after the swaps: setup 52.2 ps (TNS 0.0 ps, 0 endpoints), hold -0.8 ps (TNS -0.8 ps, 1 endpoints).
  [INFO FLW-0958] ECO: 112 hold buffers added, 1 hold buffers taken out.
  [INFO FLW-0959] ECO: 112 cells new, resized or moved; 231 nets to route again.
  [INFO FLW-0964] ECO: detailed route left 0 violations in 373 s.
  [INFO FLW-0950] ECO after: setup 52.2 ps (TNS 0.0 ps, 0 endpoints), hold 9.0 ps (TNS 0.0 ps, 0 endpoints).
  [INFO FLW-0965] ECO summary: 61 cells swapped for setup and 1 for slew, 0 sized, 112 hold buffers added, 1 taken out, 99 new or resized cells on clear sites, 18 held nets routed again, 231 nets routed again in all, 0 violations after detailed routing, 0 modes and corners failing, 1318 s.

The router's check after it::

  [INFO FLW-0971] ECO check 0: 231 nets in 72 tiles, 12 markers on them, 9 found again, 3 not.
  [INFO FLW-0972] ECO check 0: Lef58EolKeepOut on M4 at 100.636 5.136 um: net26381, net28800.
  [INFO FLW-0972] ECO check 0: Lef58EolKeepOut on M4 at 24.445 86.064 um: _07621_, net10638.
  [INFO FLW-0972] ECO check 0: Corner Spacing on M2 at 111.929 9.576 um: cfg_roots\[14\], net26377.
  [INFO FLW-0972] ECO check 0: Corner Spacing on M4 at 87.365 60.216 um: _04312_, clknet_6_24__leaf_core_clk_regs.
  [INFO FLW-0971] ECO check 1: 7 nets in 17 tiles, 2 markers on them, 2 found again, 0 not.
  [INFO FLW-0971] ECO check 2: 3 nets in 6 tiles, 0 markers on them, 0 found again, 0 not.
  [INFO FLW-0970] ECO check: 3 rounds.

The ECO changed 175 cells against release 1.3's bar of 200 and routed 231
nets against 500. The router's checker confirmed nine markers at four spots
after its route; two more rounds cleared them, and the sign-off's routing
check found none. The bar of no marker after the ECO's one route is missed,
as in run 27. Two of the spots lie on nets that the ECO routed again because
their metal sat at a pin of a new cell (``net28800``, ``net26377``).

Sign-off
--------

``signoff run`` inside ``make signoff`` passed 28 checks and failed
``record`` alone: the wire length (468,002 um) lay 2.2% from run 27's
recorded 478,651 um. ``--record`` then ended "SIGNOFF PASS nuthatch_mad: 28
passed" and wrote runs/signoff.csv. A first ``--release`` from 272b447 was
stopped when 654913a changed the wrappers' check, and ``--release`` from
654913a ended "SIGNOFF PASS nuthatch_mad: 29 passed". ``make memory-check``
and its fault were run again from 654913a: the check passed, and the fault
missed the unknown enable as it must.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27 (release 1.3)
     - Run 29
   * - Setup at SS, ``func`` and ``msg_off``
     - +52.3 ps
     - +52.2 ps
   * - Hold at SS, TT and FF, worst mode
     - +18.7, +17.7, +10.8 ps
     - +31.0, +19.0, +9.0 ps (FF: ``s_axis_tdata[30]`` to ``u_ingress.beat_data[30]``)
   * - ``core_clk`` registers at SS, extracted (spread; p1 to p99)
     - 360.6 to 405.3 ps (44.7; 39.1)
     - 358.4 to 393.2 ps (34.8; 24.4)
   * - ``reg_clk`` mean after ``core_clk``'s at SS; fitted clock wires
     - 11.2 ps; 1.8 ps
     - 14.3 ps; 4.7 ps (9.7 ps to match)
   * - Port-register skew at SS, TT and FF
     - 27.6, 22.0, 21.4 ps
     - 19.9, 18.2, 22.2 ps
   * - Clock slew at the registers, TT
     - 19.8 ps
     - 18.1 ps
   * - Worst clock-tree pin at SS
     - 67.3 ps
     - 77.7 ps (``clkbuf_5_11_0_core_clk_regs_split1/A``)
   * - Worst data slew at SS
     - 277.7 ps
     - 275.9 ps
   * - Standard-cell area
     - 11,138 um2
     - 11,115 um2
   * - Power, of it the clock network
     - 113.95, 9.91 mW
     - 113.71, 10.02 mW
   * - Static IR drop, VDD, VDD_MSG, VSS
     - 1.67, 2.10, 2.15%
     - 1.76, 2.04, 2.15%
   * - Utilization, cells and macros
     - 51.6%
     - 51.6%
   * - SLVT share
     - 6.01%
     - 3.49% (2,848 of 81,700)
   * - Hold-repair cells: count, area, summed delay at FF; on shift paths
     - 1,322, 96.37 um2, 20.3 ns; 470
     - 1,149, 83.76 um2, 18.1 ns; 510
   * - Wire length
     - 478,651 um
     - 468,002 um

Views and checks
----------------

The views' UPF lists 932 fence cells outside ``u_msg`` as ``PD_MSG``
elements::

  [INFO FLW-1113] UPF: 932 fence cells outside u_msg listed as PD_MSG elements.

Its read-back (``views-read``) holds it to the database::

  UPF: 27 statements, PD_MSG elements u_msg and 932 listed cells, 22653 fence members on VDD_MSG.
  UPF: 177 nets leave VDD_MSG into 177 clamps (AND2x2_ASAP7_75t_R, AND2x2_ASAP7_75t_L, AND2x2_ASAP7_75t_SL), 173 on iso_msg_data, 4 on iso_msg_scan; register u_power.iso_n$_DFF_P_ takes pwr_iso_en inverted.
  UPF CHECK PASS

``views-read-fault`` now also fails the view without its list of fence
cells and the UPF of release 1.3, each for its own reason::

  UPF CHECK: 112 fence members of BUFx2_ASAP7_75t_R are in PD_AON, under no PD_MSG element, as hold31458
  fault fault_upf_unlisted: failed as it should
  UPF CHECK: the enables of 173 clamps do not follow their strategy: iso_u_iso on pwr_iso_en from register u_power.iso_n$_DFF_P_, as u_iso/u_clamp_eng_done_0
  fault fault_upf_pin: failed as it should

``make memory-check`` passed, and its fault (the release 1.3 form of the
check) failed with "sram_256x128 unknown enable not caught". The floorplan
and scan rules on the routed database, with the two isolation strategies,
passed 11 of 11.

Grid model
----------

``make signoff`` ran the grid model of 184cfa5, which loads each instance
with the sign-off's measured power (power/instances.tsv, 61.7 mW of cells
and memories' Liberty power, plus the limits' 52 mW for the memories) and
takes M8 and M9 as M7. At 1.25 times that load (225.6 mA, 142.1 mW) it read
VDD 2.87%, VDD_MSG 3.79% and VSS 4.05% against 3%.

The sign-off's ``ir`` check writes each instance pin's voltage
(ir/NET.voltage.csv). Against it, on VDD_MSG at the same load, the model
reads the worst cell at 19.1 mV where the sign-off reads 12.9 mV, and the
excess grows with the distance from the three VDD_MSG bumps:

.. list-table:: Mean VDD_MSG drop by distance from the nearest VDD_MSG bump, mV, at the measured peak
   :header-rows: 1

   * - Distance (um)
     - Cells
     - Sign-off
     - Model, M8 and M9 0.401 ohm/sq
     - Model, M8 and M9 0.2 ohm/sq
   * - 0 to 10
     - 2,273
     - 0.85
     - 1.53
     - 1.11
   * - 20 to 30
     - 4,301
     - 3.43
     - 4.15
     - 2.86
   * - 40 to 50
     - 3,452
     - 5.87
     - 8.05
     - 5.15
   * - 70 to 80
     - 1,282
     - 10.80
     - 17.38
     - 11.13

Nine tenths of the model's worst drop lies on M9 and M8. The second model
(30f04d6) takes those layers from the extraction rules, as flow/final.tcl
sets them (0.336 and 0.356 ohm/sq); run again on the build::

  ohm/sq: M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.336 M9 0.356; rail 14.0 ohm/um, rail to M5 20.2 ohm
  VDD        144.07     5     17.13    2.719     3.00  pass at u_frontend.u_prof0.u_macro (126.9, 168.3)
  VDD_MSG     81.55     3     22.02    3.495     3.00  FAIL at u_msg/memory_clock_30243 (157.1, 172.0)
  VSS        225.62     7     23.31    3.700     3.00  FAIL at u_frontend.u_re0.u_macro (2.5, 167.4)
  grid model: FAIL

The 0.2 ohm/sq trial was a probe only: no kit figure supports it. The M8
and M9 straps are at the deck's widest and on every track, so the grid has
no margin to add there, and the miss is in signoff/pending.

Mutant proofs
-------------

The copies of the wrappers and of ``mad_msg`` in formal/ were brought to the
wrappers' reset port. On them ``make -C formal mutant-2 mutant-2-fault``
passed, and ``mutant-95`` failed: ``m95_collide``, the proof on
the wrapper's own check, passed in both its proof and its fault run, since
read_slang defines SYNTHESIS and the check had dropped out. With
``-U SYNTHESIS`` the form ``^{rd_en, wr_en} !== 1'bx`` became a test against
0 under ``setundef -zero``, and the proof failed. 654913a tests each enable
against 0 and 1 with ``===``; on it::

  SBY  2:25:07 [/tmp/m95c/p_proof] DONE (PASS, rc=0)
  SBY  2:25:11 [/tmp/m95c/f_fault] DONE (FAIL, rc=2)

and the proofs of mutants 2, 95 and 100 passed with every fault run failing
as it must (732 s). Those of 93, 11, 28, 97 and 96 passed as well, with the
fault runs of 93, 11, 28 and 97 failing as they must. The fault runs of 96
did not finish: the first, the bounded run of ``m96_writes_fault``, had
reached step 151 when the 45-minute limit set for that job stopped it, on a
machine that was also running the release check and CI, and the others of
96 did not start.

What failed or went unchecked
-----------------------------

* ``make signoff`` ended "signoff: 25 passed, 3 failed". ``signoff-full`` failed on the
  record check before ``--record`` (above), ``grid-model`` on its 3% bar
  (signoff/pending), and ``hold-buffers`` on its shift-path bar, 510 against
  300 (signoff/pending); their faults passed.
* The ECO's route left nine confirmed markers, cleared in two more rounds.
* Hold at FF is +9.0 ps against release 1.2's +8.9 ps, on an ingress port
  path.
* The worst clock-tree pin at SS rose from 67.3 to 77.7 ps, inside the 83 ps
  limit, and port skew at FF from 21.4 to 22.2 ps; neither was traced.
* Hold-repair cells on shift paths rose from 470 to 510, with 676 hold
  buffers at global route against 318; the endpoints under the 13 ps margin
  were about as many (689 against 673), and why the repair needed twice the
  cells was not traced.
