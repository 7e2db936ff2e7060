export MAD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export MAD_FLOW := $(MAD_ROOT)/flow

export DESIGN_NAME = nuthatch_mad
export DESIGN_NICKNAME = nuthatch_mad
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard $(MAD_ROOT)/rtl/*.sv $(MAD_ROOT)/rtl/*.v))
export SDC_FILE = $(MAD_ROOT)/constraints/nuthatch_mad.sdc
export MAD_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1017

# LIBRARIES
# The first flavour gives the flops, ties, taps and clock buffers. SLVT stays
# on the dont-use list (flow.mk) until timing repair after the tree.
export ASAP7_USE_VT ?= LVT RVT SLVT
export MAD_MACRO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
                        $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
export MAD_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                        $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS += $(MAD_MACRO_LEFS)
export ADDITIONAL_LIBS += $(MAD_MACRO_LIBS)

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MAD_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MAD_MACRO_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_KEEP_MODULES = mad_msg mad_iso
export SYNTH_CANONICALIZE_TCL = $(MAD_FLOW)/synth_canonicalize.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_AREA = 0
# The sine tables come out as 256 x 24 ROMs (6,144 bits), which map to logic
export SYNTH_MEMORY_MAX_BITS = 8192

# The floorplan step would otherwise run a long setup repair on ideal wires;
# repair is left to placement and to the steps after the tree
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# Layer resistance and capacitance of the estimates from here on, fitted to
# the extraction of run 19 (doc/plan.rst, Signal-wire estimate)
export LAYER_PARASITICS_FILE = $(MAD_FLOW)/rc.tcl
# Die of 261.63 x 174.42 um at 1.5:1, from 53% of the cell area after the
# clock tree and its repair plus the macros (doc/plan.rst, Floorplan). The
# core keeps 2.16 um on every side, 257.31 x 170.1 um (630 rows).
export CORE_AREA ?= 2.16 2.16 259.47 172.26
export DIE_AREA ?= 0 0 261.63 174.42
export MAD_DIE_ASPECT ?= 1.5
export MAD_FENCE ?= 135.0 18.9 246.0 172.26
export MAD_FENCE_GAP ?= 1.08
export MAD_CHANNEL ?= 12.0
export MAD_M7_BAND ?= 0.0 10.24 30.72
export MAD_BUMP_GRID ?= 25.0 25.0 50.0
export MAD_TARGET_UTILIZATION ?= 53
export MAD_UTILIZATION_TOLERANCE ?= 8

export MAD_HALO ?= 2.0
# Stacked memories stand this far apart, so that a wire to the lowest pin of
# the upper one keeps its spacing to the top edge of the lower one
export MAD_MACRO_GAP ?= 2.0
export MACRO_ROWS_HALO_X = $(MAD_HALO)
export MACRO_ROWS_HALO_Y = $(MAD_HALO)
export MACRO_PLACE_HALO = $(MAD_HALO) $(MAD_HALO)
export PLACE_DENSITY ?= 0.68
# Sign-off's extraction read 16% more slew than the estimates on the net of a
# scan flop's QN (SDFHx1 is the only scan flop), so repair_design keeps a margin
export SLEW_MARGIN ?= 20
export MAX_ROUTING_LAYER = M7

export PRE_FLOORPLAN_TCL = $(MAD_FLOW)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(MAD_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(MAD_FLOW)/macros.tcl
export PDN_TCL = $(MAD_FLOW)/pdn.tcl
export POST_PDN_TCL = $(MAD_FLOW)/pdn_post.tcl

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
# Routability mode ran 900 extra iterations (28 minutes) on the 70,000-cell stub;
# congestion is judged by the global route in the placement report instead
export GPL_ROUTABILITY_DRIVEN ?= 0
export PRE_IO_PLACEMENT_TCL = $(MAD_FLOW)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(MAD_FLOW)/pre_global_place.tcl
export MAD_SCAN_INVERTER = INVx4_ASAP7_75t_$(PRIMARY_VT_TAG)
export POST_GLOBAL_PLACE_TCL = $(MAD_FLOW)/global_place.tcl
export POST_RESIZE_TCL = $(MAD_FLOW)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(MAD_FLOW)/detail_place.tcl

# Metrics reports cost half a minute a stage and feed nothing here
export SKIP_REPORT_METRICS ?= 1

# CLOCK TREE
export PRE_CTS_TCL = $(MAD_FLOW)/pre_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG) BUFx8_ASAP7_75t_$(PRIMARY_VT_TAG) BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG)
export MAD_CLOCK_BALANCE_CELL = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG)
# The balance's last buffer is sized from this list until reg_clk's mean lies
# within the fine tolerance (ps) of core_clk's (flow/cts.tcl, FINE STAGE)
export MAD_CLOCK_BALANCE_FINE ?= 4
export MAD_CLOCK_BALANCE_SIZES = $(foreach size,2 3 4 5 6f 8 10 12,BUFx$(size)_ASAP7_75t_$(PRIMARY_VT_TAG))
# Branches of the core_clk tree with at least this many registers get delay
# buffers until their mean reaches the target percentile of all register
# arrivals, with none of their registers past the ceiling percentile; the
# stage figure (ps) is a first guess that the first branch replaces
# (doc/plan.rst, Clock skew)
export MAD_CLOCK_SKEW_CELL = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
export MAD_CLOCK_SKEW_MIN_REGISTERS ?= 50
export MAD_CLOCK_SKEW_TARGET ?= 90
export MAD_CLOCK_SKEW_CEILING ?= 99
export MAD_CLOCK_SKEW_STAGE ?= 16
export MAD_MSG_GATE_CELL = ICGx4_ASAP7_75t_$(PRIMARY_VT_TAG)
# Each memory's own clock buffer, fed this many stages above the leaf nearest
# to its clock pin (flow/cts.tcl, MEMORY CLOCK PINS)
export MAD_MEMORY_CLOCK_CELL = BUFx8_ASAP7_75t_$(PRIMARY_VT_TAG)
export MAD_MEMORY_CLOCK_LEVELS ?= 2
# Slew (ps) that every tree net keeps at its loads at the slow corner on
# placement estimates after the tree, below the SDC's clock-path limit
# (doc/plan.rst, Clock-path transition)
export MAD_CLOCK_SLEW_TARGET ?= 75
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MAD_FLOW)/cts.tcl
# Hold margin (ps) of the repair after the tree. Its placement estimate reads
# hold pessimistically here: at 15 ps it met 4,887 endpoints and added 5,007
# buffers, and sign-off would have let 2,838 of them go one at a time
# (release 1.1, run 12). At 5 ps it meets 687. The repair at global route
# takes the rest to its own margin (MAD_ROUTE_HOLD_MARGIN).
export HOLD_SLACK_MARGIN ?= 5
# The fifth full pass read its worst setup path 93 ps worse at sign-off than on
# the placement estimate after the tree, and 28 ps worse than on the
# global-route estimate: its adder nets route at two to three times their
# estimated capacitance. Repair keeps this much (ps) in hand at both stages.
export SETUP_SLACK_MARGIN ?= 40
# Clock wires above the leaves from the balance on (kohm/um, fF/um), fitted
# to the extraction of run 19 by make estimate-correlation
export MAD_CLOCK_WIRE_RESISTANCE ?= 0.01908
export MAD_CLOCK_WIRE_CAPACITANCE ?= 0.1194
# Flow-only source latency (ps) of reg_clk. On the tree of run 19 the fitted
# clock wires read reg_clk 8.9 ps earlier against core_clk than the
# extraction does, within the 10 ps inside which the flow carries no latency
# of its own (doc/plan.rst, Clock-wire estimate), so it is zero. The proc that
# sets it (mad_flow_constraints) also holds every port against the other
# clock's mean arrival.
export MAD_REG_CLOCK_OFFSET ?= 0
# A cloned clamp would be an AND gate outside u_iso, which the clamp check refuses
export SKIP_GATE_CLONING = 1

# ROUTING
export SKIP_INCREMENTAL_REPAIR = 1
# Hold margin (ps) of the repair at global route: the ECO's own 10 ps and
# the 3 ps by which the fitted estimate reads hold better than the
# extraction at 95% of the endpoints (doc/plan.rst, Signal-wire estimate)
export MAD_ROUTE_HOLD_MARGIN ?= 13
export POST_GLOBAL_ROUTE_TCL = $(MAD_FLOW)/global_route.tcl
export POST_FILLCELL_TCL = $(MAD_FLOW)/fill.tcl

# ECO
# Setup paths within this margin (ps) at the slow corner are searched for hold
# buffers, which go where the fast corner keeps this much hold slack (ps)
export MAD_ECO_SETUP_MARGIN ?= 10
export MAD_ECO_HOLD_KEEP ?= 25
# Every hold-repair cell goes whose removal keeps this hold slack (ps) at both
# corners on the ECO's extraction. A trial at 12 ps on release 1.1 took out
# 2,006 cells, and after routing an endpoint read 12.5 ps less than its
# estimate (-0.5 ps at FF).
export MAD_ECO_HOLD_KEEP_ALL ?= 20
# The flavour swaps of flow/eco_swap.tcl take every driver of a pin whose slew
# at the slow corner comes within this share (%) of the Liberty limit
export MAD_ECO_SLEW_MARGIN ?= 10
# Mode of the SDC that the ECO times (constraints/MODE.sdc)
export MAD_ECO_MODE ?= func
# Flavour swaps and sizing go on until setup at the slow corner has this
# slack (ps), and the swaps may add this many points to the SLVT share of
# the logic cells that the routed layout brings. The target is release 1.2's
# signed-off setup (+49.0 ps) and 3 ps for the hold buffers that go in after
# the swaps; the ECO's extraction read setup within 0.4 ps of sign-off in
# runs 19 and 21. Up to release 1.2 the share was capped at 6%, 0.6 points
# over the layout's own; the first layout of release 1.3's flow brought
# 6.03%, and run 25's swaps to the target added 0.04 points.
export MAD_ECO_SETUP_TARGET ?= 52
export MAD_ECO_SLVT_ADD ?= 0.5
# Hold slack (ps) that swaps keep and that delay buffers restore, with the
# cell. Release 1.1 restored 8 ps and read 7.5 ps at sign-off.
export MAD_ECO_HOLD_MARGIN ?= 10
export MAD_ECO_HOLD_CELL ?= BUFx2_ASAP7_75t_R
# Delay buffers go in where hold reads under the margin plus this allowance
# (ps) for the ECO's own route: in run 24 an endpoint that read 10 ps or more
# before the ECO, and so got no buffer, read 8.4 ps at the fast corner after
# the route (u_ingress.beat_data[62], beside 24 new buffers), and 8.2 ps at
# sign-off
export MAD_ECO_HOLD_ROUTE ?= 2
# A hold buffer is tried only where setup keeps this much (ps) above the
# target, and comes out again if setup then reads under the target
export MAD_ECO_HOLD_CELL_SETUP ?= 25
# The router's checker runs in tiles of this size (um) over the nets that the
# ECO routed; a marker counts once found again in a box this much (um) larger
# than itself; the nets at confirmed markers are routed again for at most this
# many rounds (flow/eco_drc.tcl). Run 17's three rounds left 3 of its ECO's 50
# markers at one spot; a fourth cleared them, and the sign-off's routing check
# then found none (run 18). Rounds stop once one routes nothing.
export MAD_ECO_DRC_TILE ?= 20
export MAD_ECO_DRC_CONFIRM ?= 1
export MAD_ECO_DRC_ROUNDS ?= 6
# Checker sessions side by side, each of about 6 GB
export MAD_ECO_DRC_JOBS ?= 4
# Available memory (GB) that detailed routing waits for
export MAD_ECO_ROUTE_MEMORY ?= 20

# FINISH
export PRE_FINAL_REPORT_TCL = $(MAD_FLOW)/final.tcl
