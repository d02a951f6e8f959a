# ==========================================================================
# Makefile  Build targets of the replay distributor
# ==========================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk

# A stage is redone only when the content of a listed input has changed.
BUILD     := build
REDO      := scripts/redo-if-changed
VERILATOR ?= verilator
SIGNOFF   ?= signoff

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------
LANE_RTL  := rtl/common/rpd_sram_64x64.v rtl/common/rpd_clock_gate.v $(sort $(wildcard rtl/lane/*.v))
TOP_RTL   := $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/lane/*.v)) $(sort $(wildcard rtl/top/*.v))
MODELS    := $(sort $(wildcard sim/*.v))

# --------------------------------------------------------------------------
# Kit
# --------------------------------------------------------------------------
KIT_DIR    := $(BUILD)/kit
KIT_MK     := $(KIT_DIR)/kit.mk
KIT_TCL    := $(KIT_DIR)/kit.tcl
KIT_VIEWS  := $(KIT_TCL) $(KIT_DIR)/lib $(KIT_DIR)/lef $(KIT_DIR)/macros
KIT_SOURCE := $(FLOW_HOME)/platforms/asap7
export KIT_MK

.PHONY: kit
kit:
	@mkdir -p $(KIT_DIR)/stamps
	$(REDO) $(KIT_DIR)/stamps/kit.stamp scripts/setup_kit.sh $(KIT_SOURCE)/lef $(KIT_SOURCE)/lib $(KIT_SOURCE)/gds -- \
	    scripts/setup_kit.sh $(KIT_DIR)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
LANE_DIR := $(BUILD)/replay_lane
TOP_DIR  := $(BUILD)/replay_top
SYNTH_INPUTS := $(KIT_VIEWS) tools/tools.mk $(SYNTH_SCRIPT)

.PHONY: synth-lane
synth-lane: kit
	@mkdir -p $(LANE_DIR)/logs $(LANE_DIR)/stamps
	$(REDO) $(LANE_DIR)/stamps/synth.stamp $(SYNTH_INPUTS) constraints/replay_lane/func.sdc $(LANE_RTL) -- \
	    bash -o pipefail -c '$(SYNTH) $(SYNTH_SCRIPT) replay_lane $(KIT_TCL) $(LANE_DIR)/synth $(SYNTH_THREADS) \
	    $(LANE_RTL) 2>&1 | tee $(LANE_DIR)/logs/synth.log'

# The lane's abstract views are read when the layout flow has written them.
.PHONY: synth-top
synth-top: kit
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/stamps
	@views=$$(ls $(LANE_DIR)/abstract/replay_lane_ss.lib $(LANE_DIR)/abstract/replay_lane.lef 2>/dev/null || true); \
	$(REDO) $(TOP_DIR)/stamps/synth.stamp $(SYNTH_INPUTS) constraints/replay_top/func.sdc $(TOP_RTL) $$views -- \
	    bash -o pipefail -c '$(SYNTH) $(SYNTH_SCRIPT) replay_top $(KIT_TCL) $(TOP_DIR)/synth $(SYNTH_THREADS) \
	    $(TOP_RTL) 2>&1 | tee $(TOP_DIR)/logs/synth.log'

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------
# The proof takes the lane's last netlist from the layout flow, or the
# synthesized one until the flow has written one.
.PHONY: equiv-lane
equiv-lane: synth-lane
	@mkdir -p $(LANE_DIR)/logs
	@netlist=$$(ls $(LANE_DIR)/pnr/*.v 2>/dev/null | sort -V | tail -n 1); \
	netlist=$${netlist:-$(LANE_DIR)/synth/replay_lane.v}; \
	echo "equiv-lane: $$netlist"; \
	$(REDO) $(LANE_DIR)/stamps/equiv.stamp $$netlist $(LANE_DIR)/synth/stages $(KIT_VIEWS) $(TOOL_FILES) \
	    scripts/drop_port.py $(LANE_RTL) -- \
	    bash -o pipefail -c "$(EQUIV_SCRIPT) replay_lane $$netlist $(LANE_DIR)/synth/stages $(LANE_DIR)/equiv \
	    $(LANE_RTL) 2>&1 | tee $(LANE_DIR)/logs/equiv.log"

# The top's routed netlist against the RTL, with the hints of the top's
# synthesis. The lane's RTL is read for its ports only, since the lane is a
# black box at this level and proved at its own.
.PHONY: equiv-top
equiv-top:
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/stamps
	$(REDO) $(TOP_DIR)/stamps/equiv.stamp $(TOP_DIR)/pnr/6_final.v $(TOP_DIR)/synth/stages $(KIT_VIEWS) $(TOOL_FILES) \
	    scripts/drop_port.py $(TOP_RTL) -- \
	    bash -o pipefail -c "$(EQUIV_SCRIPT) replay_top $(TOP_DIR)/pnr/6_final.v $(TOP_DIR)/synth/stages $(TOP_DIR)/equiv \
	    $(TOP_RTL) 2>&1 | tee $(TOP_DIR)/logs/equiv.log"

# --------------------------------------------------------------------------
# Lint and bench
# --------------------------------------------------------------------------
# The clock gate wrapper instantiates the kit's ICG cell and the reset
# synchronizer its bypass gates, so those cell models are read as libraries.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v \
               asap7sc7p5t_INVBUF_RVT_TT_201020.v)
LINT_FLAGS  := --lint-only --timescale 1ns/1ps -Wno-SPECIFYIGN

.PHONY: lint
lint:
	$(VERILATOR) $(LINT_FLAGS) --top-module replay_lane $(LANE_RTL) $(MODELS) $(addprefix -v ,$(CELL_MODELS))
	$(VERILATOR) $(LINT_FLAGS) --top-module replay_top $(TOP_RTL) $(MODELS) $(addprefix -v ,$(CELL_MODELS))

# The lane is tested where it stands, by the top's bench.
.PHONY: bench
bench:
	$(SIGNOFF) run signoff/replay_top.toml --only lock,design,bench
	$(SIGNOFF) run signoff/replay_lane.toml --only lock,design,bench --out $(BUILD)/signoff/replay_lane.bench

# Both levels run side by side, each on four threads, and the target fails
# when either does.
.PHONY: mutants
mutants:
	@status=0; \
	$(SIGNOFF) run signoff/replay_top.toml --only mutants -j 4 --out $(BUILD)/signoff/replay_top.mutants & top=$$!; \
	$(SIGNOFF) run signoff/replay_lane.toml --only mutants -j 4 --out $(BUILD)/signoff/replay_lane.mutants & lane=$$!; \
	wait $$top || status=1; \
	wait $$lane || status=1; \
	exit $$status

.PHONY: coverage
coverage:
	@status=0; \
	$(SIGNOFF) run signoff/replay_top.toml --only coverage --out $(BUILD)/signoff/replay_top.coverage & top=$$!; \
	$(SIGNOFF) run signoff/replay_lane.toml --only coverage --out $(BUILD)/signoff/replay_lane.coverage & lane=$$!; \
	wait $$top || status=1; \
	wait $$lane || status=1; \
	exit $$status

# --------------------------------------------------------------------------
# Early sign-off
# --------------------------------------------------------------------------
# Constraints and taps of each level, on the lane's last layout or else its
# netlist, and on the top's netlist.
.PHONY: early-lane
early-lane:
	@layout=$$(ls $(LANE_DIR)/pnr/*.def 2>/dev/null | sort -V | tail -n 1); \
	layout=$${layout:-$(LANE_DIR)/synth/replay_lane.v}; \
	echo "early-lane: $$layout"; \
	$(SIGNOFF) run signoff/replay_lane.toml --early $$layout

.PHONY: early-top
early-top:
	$(SIGNOFF) run signoff/replay_top.toml --early $(TOP_DIR)/synth/replay_top.v

# --------------------------------------------------------------------------
# Layout stages
# --------------------------------------------------------------------------
-include flow/flow.mk
-include flow/top.mk
-include scripts/checks.mk
-include scripts/handoff.mk

# --------------------------------------------------------------------------
# Everything through placement
# --------------------------------------------------------------------------
# Stages run in this order, so each finds the files of the one before.
LAYOUT_STAGES := $(if $(wildcard flow/flow.mk),place-lane abstract-lane)
TOP_LAYOUT    := $(if $(wildcard flow/flow.mk),place-top)

.NOTPARALLEL: all ci
.PHONY: all
all: lint kit synth-lane $(LAYOUT_STAGES) synth-top $(TOP_LAYOUT) equiv-lane

# --------------------------------------------------------------------------
# Landing checks
# --------------------------------------------------------------------------
CI_LAYOUT := $(if $(wildcard flow/flow.mk),place-lane)

.PHONY: ci
ci: lint bench mutants coverage kit synth-lane $(CI_LAYOUT) equiv-lane synth-top early-lane early-top

# --------------------------------------------------------------------------
# Sign-off of every level
# --------------------------------------------------------------------------
# Each level is rebuilt to GDS, then judged whole, one run at a time, the
# top's routed netlist is proved equal to its RTL, and the own checks run on
# the final views.
# The verdicts are collected at the end, so one run shows every miss;
# runs/signoff.csv takes the new figures. SIGNOFF_RUN=--release judges
# every level by the release bars instead, against the figures that an
# earlier run recorded.
SIGNOFF_RUN ?= --record

.NOTPARALLEL: signoff
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory final-lane abstract-lane || status=1; \
	$(SIGNOFF) run signoff/replay_lane.toml $(SIGNOFF_RUN) || status=1; \
	$(MAKE) --no-print-directory final-top || status=1; \
	$(MAKE) --no-print-directory equiv-top || status=1; \
	$(SIGNOFF) run signoff/replay_top.toml $(SIGNOFF_RUN) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
