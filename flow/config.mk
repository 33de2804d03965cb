# Constance-QB layout settings for the OpenROAD flow scripts, by stage

FLOW_SCRIPTS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_SCRIPTS)))

# design
export PLATFORM = asap7
export DESIGN_NAME = constance_qb
export DESIGN_NICKNAME = constance_qb
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/constance_qb.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/constance_qb_func.sdc

# Flops and clock cells are LVT and paths take SLVT where they need it. The RVT logic is read
# for the routed ECO's threshold swap and the port drivers that the constraints name; the repairs
# never pick it.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNERS = slow fast
RVT_LIB_FILES = $(foreach group,AO_RVT_$(1)_nldm_211120 INVBUF_RVT_$(1)_nldm_220122 OA_RVT_$(1)_nldm_211120 \
  SIMPLE_RVT_$(1)_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call RVT_LIB_FILES,SS) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call RVT_LIB_FILES,FF) $(ADDITIONAL_LIBS)

# The platform sets this list after the design's settings, so ours overrides it. Flops and
# clock gates stay on LVT but free for sizing, and DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* *_ASAP7_75t_R SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL

# floorplan
include $(WORK_HOME)/floorplan/floorplan.mk
export IO_CONSTRAINTS = $(WORK_HOME)/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(WORK_HOME)/floorplan/macros.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The layout tool reads the clock layers from the floorplan on, for its estimates of clock wire:
# with M6 here the floorplan's timing repair and so every later stage came out different. It
# stays M5, and the routing part keeps the trunks higher through CLOCK_TRUNK_MIN_LAYER.
export MIN_CLK_ROUTING_LAYER = M5

# placement
# Cells take 27% of the area that the macros leave. At a target of 0.55 the placer packed the
# band's logic at the wheels' pin edges and in the gaps under the south pairs, whose edges
# then ran one to three tracks over in global routing. At 0.50 they spread.
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# clock tree
# One tree from clk in BUFx12f. The SRAM clocks are taken off before it is built and hung on it
# after, ahead of the registers' mean arrival by the lead that each corner wants: the SRAM inputs'
# 50 ps of hold sets the least lead at the fast corner, and the read data's hold at the flops the
# most at both. The lead grows with the tree's slow-to-fast ratio of about 1.6, and 80 and 130 ps
# lie over 30 ps inside both windows. The SRAM chains start from two SRAM roots at the root net's
# ends and run on a wide rule on M6 and M7 with hops of up to 150 um, so that the far SRAMs lead
# as well as the near ones (plan, SRAM clock lead). The SRAM_CLOCK_ROOT_TAPS chains that are
# latest at FF without it start on the root net itself, with their first buffer beside the port's
# root: on release 1.3's layout bank 1 row s3, at the end of the longest chain, led by only 34 ps.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SRAM_CLOCK_LEAD_FAST = 80
export SRAM_CLOCK_LEAD_SLOW = 130
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export SRAM_CLOCK_HOP = 150
export SRAM_CLOCK_TAPS_PER_NET = 2
export SRAM_CLOCK_ROOT_TAPS = 3
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export TREE_SDC_FILE = $(SDC_FILE)

# Hold margins of the repairs after the tree and after global route, and the setup margin that
# every repair keeps (plan, Timing margins)
export CTS_HOLD_SLACK_MARGIN = 10
export CTS_SETUP_SLACK_MARGIN = 45
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 40

# routing
# Signals stay on M2 to M7 (the specification's top layer). Clock nets that reach no register
# or SRAM pin, the tree's trunks and the SRAM chains, stay on M6 and M7 (CLOCK_TRUNK_MIN_LAYER,
# read by flow/global_route_layers.tcl alone), where the chains' wide rule holds: with M5 open
# too, the router took the chains down onto narrow M5 for up to 40 um and the farthest SRAMs lost
# 7 ps of lead at FF. The nets at the pins keep the signal layers. The technology LEF has no
# antenna rules, so there is nothing to repair.
export CLOCK_TRUNK_MIN_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_layers.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/chain_nets.tcl
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# ECO on the routed database: port buffers that the placement repair folded into logic, then
# setup and hold mended on the extracted parasitics (flow/route_eco.tcl)
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_eco.tcl
# The routed ECO's margins, which a hold buffer must also leave to be taken out, and the margins
# of the threshold swap and the flops' sizing (plan, Timing margins)
export ECO_SETUP_MARGIN = 48
export ECO_HOLD_MARGIN = 6
export TAKEBACK_HOLD_MARGIN = 6
export TAKEBACK_SETUP_MARGIN = 48
export VT_SWAP_SETUP_MARGIN = 48
export VT_SWAP_SLEW = 120
export FLOP_SIZING_SETUP_MARGIN = 48
# Fill of every flavour, since the fill beside an RVT cell must be RVT
export FILL_CELLS = $(foreach flavor,L R,$(addsuffix $(flavor),$(FILL_CELLS_T)))
# The RVT cells come into the database only here: read from the start, their LEF changed the
# placement (runs/022).
export VT_SWAP_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/layer_rc.tcl
