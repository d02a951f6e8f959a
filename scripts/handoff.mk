# ==========================================================================
# handoff.mk  Hand-off views of both levels for chip integration
# ==========================================================================

HANDOFF_DIR     ?= build/handoff
HANDOFF_BAD     ?= build/checks/withdrawn_handoff
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_STAGES   = $(HANDOFF_DIR)/stages
HANDOFF_PY      := scripts/handoff.py
HANDOFF_RUN      = $(CHECK_PYTHON) $(HANDOFF_PY) --dir $(HANDOFF_DIR)

HANDOFF_LANE     = $(HANDOFF_DIR)/replay_lane
HANDOFF_TOP      = $(HANDOFF_DIR)/replay_top
LANE_VIEWS_DIR  := build/replay_lane/abstract
# The top's layout that is handed off, from its build folder.
HANDOFF_TOP_FROM ?= replay_top
HANDOFF_TOP_BUILD = build/$(HANDOFF_TOP_FROM)
TOP_RESULTS      = $(HANDOFF_TOP_BUILD)/pnr

.PHONY: handoff no-withdrawn-handoff handoff-bad

# $(call handoff_stage,NAME,INPUTS,COMMAND)
define handoff_stage
	$(REDO) $(HANDOFF_STAGES)/$(1).stamp $(HANDOFF_PY) $(2) -- \
	  bash -o pipefail -c '($(3)) 2>&1 | tee $(HANDOFF_STAGES)/$(1).log'
endef

# $(call handoff_top_views,CORNER,OUTPUTS)
define handoff_top_views
	$(call handoff_stage,top_views_$(1),flow/replay_top/abstract.tcl flow/replay_top/setup.tcl $(FLOW_LIB) \
	  $(KIT_TCL) $(TOP_SDC) $(TOP_RESULTS)/6_final.odb $(HANDOFF_TOP)/replay_top_$(1).spef \
	  $(HANDOFF_LANE)/replay_lane.lef $(HANDOFF_LANE)/replay_lane_$(1).lib, \
	  env KIT_TCL=$(KIT_TCL) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TOP_RESULTS) SDC_FILE=$(TOP_SDC) \
	  ABSTRACT_DIR=$(HANDOFF_LANE) TOP_SPEF=$(HANDOFF_TOP)/replay_top_$(1).spef TOP_VIEW_DIR=$(HANDOFF_TOP) CORNER=$(1) \
	  $(PNR_RUN) -no_init flow/replay_top/abstract.tcl \
	  && $(HANDOFF_RUN) record --stage top_views_$(1) $(2))
endef

# --------------------------------------------------------------------------
# Hand-off
# --------------------------------------------------------------------------
# No layout is rebuilt here. The views come from the databases that the
# last make signoff left.
handoff:
	@mkdir -p $(HANDOFF_STAGES)

# layouts, netlists, constraints and note
	$(call handoff_stage,gds,build/replay_lane/final/replay_lane.gds $(HANDOFF_TOP_BUILD)/final/replay_top.gds, \
	  $(HANDOFF_RUN) copy --stage gds build/replay_lane/final/replay_lane.gds=replay_lane/replay_lane.gds \
	  $(HANDOFF_TOP_BUILD)/final/replay_top.gds=replay_top/replay_top.gds)
	$(call handoff_stage,netlist,build/replay_lane/pnr/6_final.v $(TOP_RESULTS)/6_final.v, \
	  $(HANDOFF_RUN) copy --stage netlist build/replay_lane/pnr/6_final.v=replay_lane/replay_lane.v \
	  $(TOP_RESULTS)/6_final.v=replay_top/replay_top.v)
	$(call handoff_stage,sdc,$(wildcard constraints/replay_lane/*.sdc constraints/replay_top/*.sdc), \
	  $(HANDOFF_RUN) copy --stage sdc $(foreach level,replay_lane replay_top,$(foreach mode,func shift, \
	  constraints/$(level)/$(mode).sdc=$(level)/$(level)_$(mode).sdc)))
	$(call handoff_stage,note,doc/rebank.rst, \
	  $(HANDOFF_RUN) copy --stage note doc/rebank.rst=doc/rebank.rst)

# lane views, as the flow wrote them one corner a session
	$(call handoff_stage,lane_views,$(LANE_VIEWS_DIR)/replay_lane.lef $(foreach corner,ss tt ff,$(LANE_VIEWS_DIR)/replay_lane_$(corner).lib), \
	  $(HANDOFF_RUN) copy --stage lane_views $(LANE_VIEWS_DIR)/replay_lane.lef=replay_lane/replay_lane.lef \
	  $(foreach corner,ss tt ff,$(LANE_VIEWS_DIR)/replay_lane_$(corner).lib=replay_lane/replay_lane_$(corner).lib))

# parasitics
	$(call handoff_stage,lane_spef,build/replay_lane/pnr/6_final.def build/replay_lane/pnr/6_final.spef \
	  $(wildcard $(HANDOFF_SIGNOFF)/replay_lane/report.json $(HANDOFF_SIGNOFF)/replay_lane/parasitics/*.spef), \
	  $(HANDOFF_RUN) spef --stage lane_spef --level replay_lane --def build/replay_lane/pnr/6_final.def \
	  --signoff $(HANDOFF_SIGNOFF)/replay_lane --flow-spef build/replay_lane/pnr/6_final.spef)
	$(call handoff_stage,top_spef,$(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.spef \
	  $(wildcard $(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_FROM)/report.json $(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_FROM)/parasitics/*.spef), \
	  $(HANDOFF_RUN) spef --stage top_spef --level replay_top --def $(TOP_RESULTS)/6_final.def \
	  --signoff $(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_FROM) --flow-spef $(TOP_RESULTS)/6_final.spef)

# top views, one corner a session
	$(call handoff_top_views,ss,replay_top/replay_top_ss.lib replay_top/replay_top.lef)
	$(call handoff_top_views,tt,replay_top/replay_top_tt.lib)
	$(call handoff_top_views,ff,replay_top/replay_top_ff.lib)

# manifest and withdrawn macro
	$(HANDOFF_RUN) manifest
	scripts/no_withdrawn_macro.sh --handoff $(HANDOFF_DIR)

no-withdrawn-handoff:
	scripts/no_withdrawn_macro.sh --handoff $(HANDOFF_DIR)

# The check must fail on a copy of the hand-off with one planted instance.
handoff-bad:
	@tests/plant_withdrawn_macro.sh --handoff $(HANDOFF_DIR) $(HANDOFF_BAD)
	@if scripts/no_withdrawn_macro.sh --handoff $(HANDOFF_BAD); then \
	  echo "handoff-bad: the withdrawn macro check passed a planted instance"; exit 1; fi; \
	echo "handoff-bad: PASS, the check failed on the planted copy"
