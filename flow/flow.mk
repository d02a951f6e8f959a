# ==========================================================================
# flow.mk  Layout stages of the lane and the top
# ==========================================================================

KIT_TCL            ?= build/kit/kit.tcl
PLATFORM_DIR       ?= $(FLOW_HOME)/platforms/asap7
OPENROAD           ?= openroad
PYTHON             ?= $(or $(PYTHON_EXE),python3)
PNR_RUN            ?= $(PNR) -exit -threads $(PNR_THREADS)
PNR_HOOK           ?= tools/pnr_hook.tcl
PNR_HOOK_TOP       ?= tools/pnr_hook_top.tcl
FLOW_LIB           := $(sort $(wildcard flow/lib/*.tcl))
REDO               := scripts/redo-if-changed

LANE_DIR           := build/replay_lane
LANE_NETLIST       ?= $(LANE_DIR)/synth/replay_lane.v
LANE_SDC           ?= constraints/replay_lane/func.sdc
LANE_ABSTRACT_FROM ?= 6_final

TOP_DIR            := build/replay_top
TOP_NETLIST        ?= $(TOP_DIR)/synth/replay_top.v
TOP_SDC            ?= constraints/replay_top/func.sdc

LANE_ENV = KIT_TCL=$(KIT_TCL) PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOK=$(PNR_HOOK) NETLIST=$(LANE_NETLIST) \
           SDC_FILE=$(LANE_SDC) RESULTS_DIR=$(LANE_DIR)/pnr REPORTS_DIR=$(LANE_DIR)/reports \
           ABSTRACT_DIR=$(LANE_DIR)/abstract ABSTRACT_FROM=$(LANE_ABSTRACT_FROM)
TOP_ENV  = KIT_TCL=$(KIT_TCL) PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOK=$(PNR_HOOK_TOP) NETLIST=$(TOP_NETLIST) \
           SDC_FILE=$(TOP_SDC) RESULTS_DIR=$(TOP_DIR)/pnr REPORTS_DIR=$(TOP_DIR)/reports \
           ABSTRACT_DIR=$(LANE_DIR)/abstract

# $(call layout_stage,LEVEL_DIR,STAGE,SCRIPT,ENVIRONMENT,INPUTS)
define layout_stage
	@mkdir -p $(1)/pnr $(1)/reports $(1)/logs $(1)/stamps $(1)/abstract
	$(REDO) $(1)/stamps/$(2).stamp $(3) $(dir $(3))setup.tcl $(FLOW_LIB) $(PNR_HOOK) $(5) -- \
	  env $(4) $(PNR_RUN) -no_init -log $(1)/logs/$(2).log $(3)
endef

# $(call layout_picture,LEVEL_DIR,STAGE,EXTRA_LEFS)
define layout_picture
	$(REDO) $(1)/stamps/$(2)_picture.stamp $(1)/pnr/$(2).def scripts/picture.tcl $(3) -- \
	  env QT_QPA_PLATFORM=offscreen KIT_TCL=$(KIT_TCL) PICTURE_DEF=$(1)/pnr/$(2).def \
	  PICTURE_LEFS="$(3)" PICTURE_PNG=$(1)/reports/$(2).png \
	  $(OPENROAD) -no_init -exit scripts/picture.tcl
endef

# $(call layout_gds,LEVEL_DIR,TOP): the final DEF with the kit's cell
# layouts. The register files have no layout and stay empty cells.
define layout_gds
	@mkdir -p $(1)/final
	$(REDO) $(1)/stamps/6_gds.stamp $(1)/pnr/6_final.def scripts/stream_gds.py $(KIT_TCL) -- \
	  $(PYTHON) scripts/stream_gds.py --kit $(KIT_TCL) --def $(1)/pnr/6_final.def \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(2) --out $(1)/final/$(2).gds --empty '^fake'
endef

# $(call floorplan_check,LEVEL,LEVEL_DIR,STAGE,EXTRA_LEFS)
define floorplan_check
	$(REDO) $(2)/stamps/$(3)_check.stamp $(2)/pnr/$(3).def scripts/check_floorplan.tcl \
	  flow/$(1)/setup.tcl $(FLOW_LIB) $(4) -- \
	  env KIT_TCL=$(KIT_TCL) PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_DIR=$(LANE_DIR)/abstract \
	  CHECK_LEVEL=$(1) CHECK_DEF=$(2)/pnr/$(3).def CHECK_LEFS="$(4)" CHECK_REPORT=$(2)/reports/$(3)_check.rpt \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
endef

.PHONY: floorplan-lane place-lane cts-lane route-lane eco-lane final-lane abstract-lane floorplan-top place-top

# ------------------------------------------------------------------------
# Lane partition
# ------------------------------------------------------------------------

floorplan-lane: kit synth-lane
	$(call layout_stage,$(LANE_DIR),1_floorplan,flow/replay_lane/floorplan.tcl,$(LANE_ENV),$(KIT_TCL) $(LANE_NETLIST))
	$(call layout_stage,$(LANE_DIR),2_pdn,flow/replay_lane/pdn.tcl,$(LANE_ENV),$(KIT_TCL) $(LANE_DIR)/pnr/1_floorplan.odb)

place-lane: floorplan-lane
	$(call layout_stage,$(LANE_DIR),3_place,flow/replay_lane/place.tcl,$(LANE_ENV),$(KIT_TCL) $(LANE_SDC) $(LANE_DIR)/pnr/2_pdn.odb)
	$(call layout_picture,$(LANE_DIR),3_place,)
	$(call floorplan_check,replay_lane,$(LANE_DIR),3_place,)

# Every register-file clock pin must still hang on a gate of its own enable
# once the tree is built.
cts-lane: place-lane
	$(call layout_stage,$(LANE_DIR),4_cts,flow/replay_lane/cts.tcl,$(LANE_ENV),$(KIT_TCL) $(LANE_SDC) $(LANE_DIR)/pnr/3_place.odb)
	$(REDO) $(LANE_DIR)/stamps/4_cts_macro_gates.stamp $(LANE_DIR)/pnr/4_cts.odb scripts/check_macro_gates.tcl -- \
	  env MACRO_GATES_DB=$(LANE_DIR)/pnr/4_cts.odb $(PNR_RUN) -no_init -log $(LANE_DIR)/logs/4_cts_macro_gates.log \
	  scripts/check_macro_gates.tcl

route-lane: cts-lane
	$(call layout_stage,$(LANE_DIR),5_route,flow/replay_lane/route.tcl,$(LANE_ENV),$(KIT_TCL) $(LANE_SDC) $(LANE_DIR)/pnr/4_cts.odb)

eco-lane: route-lane
	$(call layout_stage,$(LANE_DIR),5_4_eco,flow/replay_lane/eco.tcl,$(LANE_ENV),$(KIT_TCL) $(LANE_SDC) $(LANE_DIR)/pnr/5_3_fill.odb)

final-lane: eco-lane
	$(call layout_stage,$(LANE_DIR),6_final,flow/replay_lane/final.tcl,$(LANE_ENV),$(KIT_TCL) $(LANE_SDC) $(LANE_DIR)/pnr/5_4_eco.odb)
	$(call layout_gds,$(LANE_DIR),replay_lane)
	$(call layout_picture,$(LANE_DIR),6_final,)

# One session a corner, so that no view takes another corner's delays.
ABSTRACT_INPUTS = $(KIT_TCL) $(LANE_SDC) $(LANE_DIR)/pnr/$(LANE_ABSTRACT_FROM).odb

abstract-lane: final-lane
	$(call layout_stage,$(LANE_DIR),abstract_ss,flow/replay_lane/abstract.tcl,$(LANE_ENV) CORNER=ss,$(ABSTRACT_INPUTS))
	$(call layout_stage,$(LANE_DIR),abstract_tt,flow/replay_lane/abstract.tcl,$(LANE_ENV) CORNER=tt,$(ABSTRACT_INPUTS))
	$(call layout_stage,$(LANE_DIR),abstract_ff,flow/replay_lane/abstract.tcl,$(LANE_ENV) CORNER=ff,$(ABSTRACT_INPUTS))

# ------------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------------

LANE_LEF := $(LANE_DIR)/abstract/replay_lane.lef

floorplan-top: kit synth-top abstract-lane
	$(call layout_stage,$(TOP_DIR),1_floorplan,flow/replay_top/floorplan.tcl,$(TOP_ENV),$(KIT_TCL) $(PNR_HOOK_TOP) $(TOP_NETLIST) $(LANE_LEF))
	$(call layout_stage,$(TOP_DIR),2_pdn,flow/replay_top/pdn.tcl,$(TOP_ENV),$(KIT_TCL) $(PNR_HOOK_TOP) $(TOP_DIR)/pnr/1_floorplan.odb)

place-top: floorplan-top
	$(call layout_stage,$(TOP_DIR),3_place,flow/replay_top/place.tcl,$(TOP_ENV),$(KIT_TCL) $(PNR_HOOK_TOP) $(TOP_SDC) $(TOP_DIR)/pnr/2_pdn.odb $(LANE_DIR)/abstract/replay_lane_ss.lib)
	$(call layout_picture,$(TOP_DIR),3_place,$(LANE_LEF))
	$(call floorplan_check,replay_top,$(TOP_DIR),3_place,$(LANE_LEF))
