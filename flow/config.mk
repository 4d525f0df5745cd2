# Diaspore-NLC flow settings for OpenROAD-flow-scripts, by stage

export DESIGN_NAME = diaspore_nlc
export PLATFORM = sky130hd

export NLC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export NLC_FLOW := $(NLC_ROOT)/flow
PDK_ROOT ?= /opt/pdk
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# SRAM views
# The Makefile writes run-time copies of the kit's views into NLC_MACRO_DIR: the
# Liberty file without the 0.04 ns pin slew limit, the LEF with input antenna areas.
export SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
export NLC_MACRO_DIR ?= $(WORK_HOME)/macros
export ADDITIONAL_LEFS = $(NLC_MACRO_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(NLC_MACRO_DIR)/$(SRAM)_slow.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(NLC_MACRO_DIR)/$(SRAM)_slow.lib
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(NLC_MACRO_DIR)/$(SRAM)_fast.lib

# Synthesis
# Hierarchical synthesis keeps each tile's pipeline registers in its tile, where flat
# synthesis merges equal registers of different tiles into one flop that then has to
# reach across the strip. The delay script of ABC_AREA, no stock adder map and -noabc
# give parallel-prefix adders instead of ripple chains of full-adder cells, for more
# area and far shorter stages at the slow corner.
export VERILOG_FILES ?= $(sort $(wildcard $(NLC_ROOT)/rtl/*.sv))
export SDC_FILE ?= $(NLC_FLOW)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Flops with an enable are kept as a flop and a mux: their scan twins (sedfx*) cost
# about twice the setup time of sdfxtp at the slow corner.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# Floorplan
# The west band and the gaps are the plan's widths. With the compressors in full-adder
# cells (433,000 um2 of cells after synthesis) the macro rows set the outline and the
# start falls to about 38%: narrowing the west band to 140 um and the middle gap to 120 um
# for 46% (run fa-1) gave 3,496 congested tiles after ten rounds of global routing, at the
# gaps' mouths and in the west band, against 136 for full-8 at 46%.
export NLC_UTILIZATION = 46
export NLC_ASPECT_RATIO = 3
export NLC_WEST_BAND = 200
export NLC_MACRO_GAP = 60
export NLC_MIDDLE_GAP = 170
export NLC_MACRO_HALO = 10
# South macro row's lift off the core's edge in um; empty puts its pin edge 0.58 um
# inside its global-route tile (flow/strip.tcl). The lift of full-38 gave a first
# global route without overflow, but the repair's incremental routes then ran a net
# through a template macro, and the row stays flush.
export NLC_SOUTH_ROW_LIFT ?= 0
export NLC_CORE_MARGIN = 10
export PRE_FLOORPLAN_TCL = $(NLC_FLOW)/outline.tcl
export MACRO_PLACEMENT_TCL = $(NLC_FLOW)/macros.tcl
export TAPCELL_TCL = $(NLC_FLOW)/tapcell.tcl
export PDN_TCL = $(NLC_FLOW)/pdn.tcl
export POST_PDN_TCL = $(NLC_FLOW)/pdn_channel.tcl
# With NLC_GRID_TILE_FEEDS pairs of met4 stripes along each tile, the stripes of the macro
# gaps and all but one pair of the middle gap are taken off the channel. One or two
# pairs a tile gave 1.96% and 1.83% of static drop against 0.80% with none, since the
# channel's rails then run up to 745 um between feeds (run grid-3), so the gaps keep
# feeding the channel.
export NLC_GRID_TILE_FEEDS ?= 0
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Scan
export NLC_SCAN_CHAINS = clk 7 rclk 1
export POST_FLOORPLAN_TCL = $(NLC_FLOW)/floorplan.tcl

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(NLC_FLOW)/place_start.tcl
# At a cap of 30% tile 1 put 1,253 cells of its compressor into the north stub of the
# middle gap, whose mouth then held the worst of the router's markers (run route-2).
export PRE_GLOBAL_PLACE_TCL = $(NLC_FLOW)/stub_density.tcl
# Moving whole units into the stubs after global placement did not help (run place-8,
# flow of 836ea33): the input stage's links to the register file and the detector
# then crossed tiles 0 and 1, and the final sum and output stage at 48% of the south
# stub left about 4,000 congested tiles at its mouth in global routing.
export NLC_STUB_DENSITY ?= 15
export PRE_IO_PLACEMENT_TCL = $(NLC_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(NLC_FLOW)/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(NLC_FLOW)/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(NLC_FLOW)/place_report.tcl
# The detailed router's markers gathered where the placer had packed the lanes to its
# target of 0.60 (run route-1). A target a few points above the placed utilization
# spreads the cells nearly evenly over the channel and the west band: 0.50 did so at a
# 46% start, and with the full-adder cells (38.5% once placed) it left clusters at 0.50
# and 312 overflow in the first global route (run full-9), so the target is 0.42 (run
# full-10). Routability mode is off, since it inflated cells and then stopped short of
# the target (GPL-0089).
export PLACE_DENSITY ?= 0.42
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
# Lane cells of these masters keep a free site on each side (flow/padding.tcl). The
# placement improver ignores padding, so it is off.
export NLC_PADDED_MASTERS ?= __(o22ai|a21oi|o21ai)_
export ENABLE_DPO = 0

# Clock tree
# clk gets the project's own tree (flow/clock_trunk_build.tcl): a balanced trunk of
# inverters from the pin to one tap per zone, then mid and leaf buffers, balanced by tap
# and mid sizes. The stock tree builder grows only rclk's tree. The tree is repaired by
# the flow's POST_CTS_TCL after the SDC is read again with the tree built, which
# SDC_FILE no longer names by then.
export NLC_SDC = $(NLC_FLOW)/constraints/func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export NLC_CLOCK_TAPS = 8
export NLC_CLOCK_TRUNK_CELL = sky130_fd_sc_hd__clkinv_16
export NLC_CLOCK_MID_CELL = sky130_fd_sc_hd__clkbuf_16
export NLC_CLOCK_LEAF_CELL = sky130_fd_sc_hd__clkbuf_16
export NLC_CLOCK_GATED_LEAF_CELL = sky130_fd_sc_hd__clkbuf_16
export NLC_CLOCK_MID = 12
export NLC_CLOCK_LEAF = 24
# Widest box (um, width plus height) of a leaf's registers; a wider group is split
# (flow/clock_leaf_build.tcl)
export NLC_CLOCK_LEAF_SPAN ?= 150
# Taps and mid buffers are weakened by one size at most. In full-37 tap 2's net routed
# far longer than its estimate, and its clkinv_4 (0.47 ns slew against 0.28 ns
# estimated) then set the insertion delay and the skew.
export NLC_CLOCK_BALANCE_CELLS = sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8
export NLC_CLOCK_BALANCE_MID_CELLS = sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8
export NLC_CLOCK_BALANCE_MARGIN = 0.1
# Largest output slew (ns, slow corner, placement estimate) of a cell that the balance
# has weakened (flow/clock_balance.tcl)
export NLC_CLOCK_BALANCE_MAX_SLEW ?= 0.44
# Clock buffers that the balance may put in series ahead of an early tap, largest delay
# first, and the most stages a tap may get (flow/clock_balance.tcl)
export NLC_CLOCK_BALANCE_DELAY_CELLS = sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
export NLC_CLOCK_BALANCE_DELAY_STAGES ?= 3
export CTS_ARGS = -obstruction_aware -sink_clustering_enable -repair_clock_nets -sink_clustering_size 20 -sink_clustering_max_diameter 60 -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} -root_buf sky130_fd_sc_hd__clkbuf_16
export PRE_CTS_TCL = $(NLC_FLOW)/cts_start.tcl
export POST_CTS_TCL = $(NLC_FLOW)/cts_repair.tcl
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(NLC_FLOW)/route_start.tcl
export POST_GLOBAL_ROUTE_TCL = $(NLC_FLOW)/global_route_report.tcl
# With the compressor change met2 is at 52% and its overflow lies along the template
# macros' pin edge: a met2 reserve of 0.2 instead of 0.3 took full-11's placement from
# 112 overflow and two guides inside SRAMs to 26 and none (run full-12).
export NLC_ROUTE_LAYER_ADJUSTMENT ?= met1 0.25 met2 0.2 met3 0.1 met4 0.1
# met3 kept free per trunk net along the trunk's own route (flow/route_start.tcl), off:
# a wire at twice the width and spacing blocks its own track and one to each side, about
# a quarter of a tile's ten met3 tracks, but 0.25 per net cost the first route 24 more
# overflow than no reserve
export NLC_TRUNK_MET3_RESERVE ?= 0
# Layers of the clock nets that drive buffers in global routing. The detailed router's
# top layer is met4, so met5 serves trials of the global-route step only (trial clk-m5).
export NLC_CLOCK_ROUTING_LAYERS ?= met3-met4
# The first route's overflow still falls after 30 rounds: on full-33's tree database the
# route ended with 93 overflow after 30 rounds, 22 after 60 and 10 after 100 (1.5, 4.3 and
# 10 minutes at 4 threads; runs grt-i60 and grt-i100), and the new tree's trial route
# with 42 after 60 (run cts-3).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose -allow_congestion
# Repair margins for this step only (flow/route_start.tcl). The antenna diodes come after
# its repair_design and the detailed router's detours after its estimate, so nets are
# buffered to a slew and load margin here; empty leaves the stock repair (runs full-23).
export NLC_GRT_SLEW_MARGIN ?=
export NLC_GRT_CAP_MARGIN ?=

# Antenna repair at global routing is the project's own step (flow/antenna_grt.tcl,
# in POST_GLOBAL_ROUTE_TCL), which releases the held clock nets and repairs to a margin;
# the stock one is left off. At global routing on the congested stock grid its first
# round put in 1,474 diodes, and the reroute of their nets then ran for 52 minutes on
# one thread without an end (run route-1); on full-12's global route the five rounds
# took 212 s (run ant-1).
export NLC_ANTENNA_GRT_ITERATIONS ?= 5
export NLC_ANTENNA_RATIO_MARGIN ?= 30
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# Detailed routing
export PRE_DETAIL_ROUTE_TCL = $(NLC_FLOW)/detail_route_start.tcl
export NLC_ROUTE_THREADS ?= 14
# Route the trunk nets again on their own before detailed routing (flow/trunk_route.tcl)
export NLC_TRUNK_ROUTE ?= 1
# NLC_DRT_END_ITER bounds the router's rounds for trials. A bounded route reached
# 39,758 markers in round 4 on the stock grid (run full-3); the release routes to the
# end, which is the stock bound of 64 rounds.
export NLC_DRT_END_ITER ?= 64
export DETAILED_ROUTE_END_ITERATION = $(NLC_DRT_END_ITER)
# Antenna rounds after detailed routing (flow/antenna_repair.tcl) and the timing ECO
# route to a route without markers, as the main run does: with two rounds each, full-12's
# repair after detailed routing left 31,084 markers. Both wait for a route without
# markers.
export MAX_REPAIR_ANTENNAS_ITER_DRT =
export POST_DETAIL_ROUTE_TCL = $(NLC_FLOW)/antenna_repair.tcl
export NLC_ANTENNA_ROUNDS ?= 3
export NLC_DRT_REPAIR_END_ITER ?= 64

# Timing ECO
# Setup and hold are read again with parasitics extracted from the routed wires, and
# any miss is repaired on the routed database before the filler cells go in.
export PRE_FILLCELL_TCL = $(NLC_FLOW)/eco.tcl
export NLC_ECO_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export NLC_ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
# Useful skew in the ECO for registers short of setup, before the sizing (flow/eco.tcl)
export NLC_ECO_USEFUL_SKEW ?= 0
# Setup slack that the useful skew aims at before sizing, for the slack that the
# reroute of the resized cells' nets takes (0.49 ns in full-22)
export NLC_ECO_SKEW_TARGET ?= 0.5
# Repeaters in the ECO on the nets over their slew or capacitance limit (flow/eco.tcl)
export NLC_ECO_REPEATERS ?= 0
export NLC_ECO_REPEATER_CELL ?= sky130_fd_sc_hd__buf_8
export NLC_ECO_REPEATER_DISTANCE ?= 0
# Repeaters only on the slowest wire (at least ..._WIRE ns) of each path under this setup
# slack (ns) after the sizing, which reads slack before the reroute (full-30: -0.078 ns then, -0.292 ns after)
export NLC_ECO_SETUP_REPEATERS ?= 0
export NLC_ECO_SETUP_REPEATER_SLACK ?= 0.3
export NLC_ECO_SETUP_REPEATER_WIRE ?= 0.2
