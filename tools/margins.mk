# Endpoint slack tables for the hold and setup margins of the repairs: the tree's and the global
# route's estimates and the flow's extraction timed by laypnr on its own databases, and the
# sign-off's extraction timed by openroad on the sign-off's database. flow/endpoint_slack.tcl
# writes each table.
#
# MARGINS_RESULTS holds the stage databases (4_cts, 5_1_grt), MARGINS_FINAL the finished layout
# with its extraction (6_final), MARGINS_SIGNOFF the output folder of a sign-off run of that
# layout. Release 1.2, for example:
#   make margins-tables MARGINS_RESULTS=<flow>/results/asap7/constance_qb/base \
#     MARGINS_FINAL=<flow>/results/asap7/constance_qb/eco MARGINS_SIGNOFF=<sign-off run folder>

MARGINS_RESULTS ?= $(LAYOUT_RESULTS)
MARGINS_FINAL ?= $(ECO_RESULTS)
MARGINS_SIGNOFF ?= build/signoff/constance_qb
MARGINS_DIR ?= build/margins
MARGINS_THREADS ?= 4
MARGINS_TIMER_EXE ?= /usr/local/bin/openroad

MARGINS_HOME = $(abspath $(MARGINS_DIR))
MARGINS_SIGNOFF_HOME = $(abspath $(MARGINS_SIGNOFF))
MARGINS_SCRIPT = $(abspath flow/endpoint_slack.tcl)
MARGINS_PLATFORM = $(FLOW_HOME)/platforms/asap7
MARGINS_LIB_DIR = $(MARGINS_PLATFORM)/lib/NLDM
MARGINS_SRAM_LIBS = $(MARGINS_LIB_DIR)/fakeram_256x128.lib $(MARGINS_LIB_DIR)/fakeram7_64x256.lib

# cell libraries of one corner: corner (SS or FF), threshold flavours, folder of the flops' libraries
margins_cells = $(foreach flavor,$(2),$(MARGINS_LIB_DIR)/asap7sc7p5t_AO_$(flavor)_$(1)_nldm_211120.lib.gz \
  $(MARGINS_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)_$(1)_nldm_220122.lib.gz \
  $(MARGINS_LIB_DIR)/asap7sc7p5t_OA_$(flavor)_$(1)_nldm_211120.lib.gz \
  $(3)/asap7sc7p5t_SEQ_$(flavor)_$(1)_nldm_220123.lib \
  $(MARGINS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_$(1)_nldm_211120.lib.gz)

# The flow's corners, as flow/config.mk lists them. The sign-off reads all three flavours and its
# own copies of the flops' libraries.
margins_rvt = $(foreach group,AO_RVT_$(1)_nldm_211120 INVBUF_RVT_$(1)_nldm_220122 OA_RVT_$(1)_nldm_211120 \
  SIMPLE_RVT_$(1)_nldm_211120,$(MARGINS_LIB_DIR)/asap7sc7p5t_$(group).lib.gz)
MARGINS_FLOW_LIBS_SLOW = $(call margins_cells,SS,LVT SLVT,$(MARGINS_LIB_DIR)) $(call margins_rvt,SS) $(MARGINS_SRAM_LIBS)
MARGINS_FLOW_LIBS_FAST = $(call margins_cells,FF,LVT SLVT,$(MARGINS_LIB_DIR)) $(call margins_rvt,FF) $(MARGINS_SRAM_LIBS)
MARGINS_SIGNOFF_LIBS = $(call margins_cells,$(1),RVT LVT SLVT,$(MARGINS_SIGNOFF_HOME)/liberty$(MARGINS_LIB_DIR)) \
  $(MARGINS_SRAM_LIBS)

MARGINS_FLOW_ENV = ENDPOINT_LIBS_SLOW="$(MARGINS_FLOW_LIBS_SLOW)" ENDPOINT_LIBS_FAST="$(MARGINS_FLOW_LIBS_FAST)"
MARGINS_LAYPNR = $(LAYOUT_EXE) -exit -no_init -threads $(MARGINS_THREADS) $(MARGINS_SCRIPT)
MARGINS_TIMER = $(MARGINS_TIMER_EXE) -exit -no_init -no_splash -threads $(MARGINS_THREADS) $(MARGINS_SCRIPT)

# One session: table, environment, command. The table is written under another name and kept
# only when the session ends on its closing line.
define margins_session
	@mkdir -p $(MARGINS_HOME)
	@rm -f $(1) $(1).new
	@echo "margins: $(notdir $(1))"
	@env ENDPOINT_TABLE=$(1).new PLATFORM_DIR=$(MARGINS_PLATFORM) $(2) timeout 3600 $(3) > $(1:.tsv=.log) 2>&1 \
	  || { tail -n 5 $(1:.tsv=.log); echo "margins: session for $(notdir $(1)) failed, log $(1:.tsv=.log)"; exit 1; }
	@grep "FLW-098[34]" $(1:.tsv=.log)
	@grep -q "FLW-0984" $(1:.tsv=.log) && test -s $(1).new && mv $(1).new $(1)
endef

MARGINS_TABLES = $(addprefix $(MARGINS_HOME)/,4_cts.tsv 5_1_grt.tsv 6_final.tsv signoff_fast.tsv signoff_slow.tsv)

.PHONY: margins-tables
margins-tables: $(MARGINS_TABLES)

# after the tree's repair, on placement estimates
$(MARGINS_HOME)/4_cts.tsv: $(MARGINS_RESULTS)/4_cts.odb $(MARGINS_RESULTS)/4_cts.sdc flow/endpoint_slack.tcl
	$(call margins_session,$@,$(MARGINS_FLOW_ENV) ENDPOINT_DB=$(abspath $<) \
	  ENDPOINT_SDC=$(abspath $(MARGINS_RESULTS)/4_cts.sdc) ENDPOINT_PARASITICS=placement,$(MARGINS_LAYPNR))

# after the global route's repair, on its routes
$(MARGINS_HOME)/5_1_grt.tsv: $(MARGINS_RESULTS)/5_1_grt.odb $(MARGINS_RESULTS)/5_1_grt.sdc flow/endpoint_slack.tcl
	$(call margins_session,$@,$(MARGINS_FLOW_ENV) ENDPOINT_DB=$(abspath $<) \
	  ENDPOINT_SDC=$(abspath $(MARGINS_RESULTS)/5_1_grt.sdc) ENDPOINT_PARASITICS=global_routing,$(MARGINS_LAYPNR))

# the finished layout on the flow's extraction, one SPEF for both corners as the flow reads it
$(MARGINS_HOME)/6_final.tsv: $(MARGINS_FINAL)/6_final.odb $(MARGINS_FINAL)/6_final.sdc $(MARGINS_FINAL)/6_final.spef \
  flow/endpoint_slack.tcl
	$(call margins_session,$@,$(MARGINS_FLOW_ENV) ENDPOINT_DB=$(abspath $<) \
	  ENDPOINT_SDC=$(abspath $(MARGINS_FINAL)/6_final.sdc) ENDPOINT_PARASITICS=spef \
	  ENDPOINT_SPEF_SLOW=$(abspath $(MARGINS_FINAL)/6_final.spef) ENDPOINT_SPEF_FAST=$(abspath $(MARGINS_FINAL)/6_final.spef),\
	  $(MARGINS_LAYPNR))

# The sign-off times each corner in a session of its own, with the constraints it wrote back for
# that corner (in ns), so each of these tables holds one column.
$(MARGINS_HOME)/signoff_fast.tsv: $(MARGINS_SIGNOFF)/layout/final.odb $(MARGINS_SIGNOFF)/parasitics/FF.spef \
  $(MARGINS_SIGNOFF)/timing/func/FF/effective.sdc flow/endpoint_slack.tcl
	$(call margins_session,$@,ENDPOINT_CORNERS=fast ENDPOINT_LIBS_FAST="$(call MARGINS_SIGNOFF_LIBS,FF)" \
	  ENDPOINT_DB=$(MARGINS_SIGNOFF_HOME)/layout/final.odb ENDPOINT_SDC=$(MARGINS_SIGNOFF_HOME)/timing/func/FF/effective.sdc \
	  ENDPOINT_SDC_TIME_UNIT=ns ENDPOINT_PARASITICS=spef ENDPOINT_SPEF_FAST=$(MARGINS_SIGNOFF_HOME)/parasitics/FF.spef,\
	  $(MARGINS_TIMER))

$(MARGINS_HOME)/signoff_slow.tsv: $(MARGINS_SIGNOFF)/layout/final.odb $(MARGINS_SIGNOFF)/parasitics/SS.spef \
  $(MARGINS_SIGNOFF)/timing/func/SS/effective.sdc flow/endpoint_slack.tcl
	$(call margins_session,$@,ENDPOINT_CORNERS=slow ENDPOINT_LIBS_SLOW="$(call MARGINS_SIGNOFF_LIBS,SS)" \
	  ENDPOINT_DB=$(MARGINS_SIGNOFF_HOME)/layout/final.odb ENDPOINT_SDC=$(MARGINS_SIGNOFF_HOME)/timing/func/SS/effective.sdc \
	  ENDPOINT_SDC_TIME_UNIT=ns ENDPOINT_PARASITICS=spef ENDPOINT_SPEF_SLOW=$(MARGINS_SIGNOFF_HOME)/parasitics/SS.spef,\
	  $(MARGINS_TIMER))
