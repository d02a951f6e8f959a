# ==========================================================================
# eco.mk  Functional ECO of the routed top
# ==========================================================================

ECO_DIR      ?= build/replay_top_eco
ECO_ROOT     ?= build/eco
ECO_SRC      := $(ECO_ROOT)/src
ECO_PATCHES  ?= $(sort $(wildcard eco/*.patch))
ECO_NETLIST  := $(ECO_DIR)/synth/replay_top.v
ECO_PATCH    := $(ECO_DIR)/patch/patch.tcl
ECO_FINAL    := $(ECO_DIR)/final
ECO_KIT_TCL  := $(ECO_FINAL)/kit_top.tcl

# The copy's files are listed when a recipe runs, after the copy is made.
ECO_TOP_RTL   = $$(LC_ALL=C ls $(ECO_SRC)/rtl/common/*.v $(ECO_SRC)/rtl/top/*.v | xargs)
ECO_ALL_RTL   = $$(LC_ALL=C ls $(ECO_SRC)/rtl/common/*.v $(ECO_SRC)/rtl/lane/*.v $(ECO_SRC)/rtl/top/*.v | xargs)

ECO_CONE     := eco/lead_cone.txt

ECO_ENV = KIT_TCL=$(KIT_TCL) PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOK=$(PNR_HOOK_TOP) NETLIST=$(ECO_NETLIST) ECO_CONE=$(ECO_CONE) \
          SDC_FILE=$(TOP_SDC) RESULTS_DIR=$(ECO_DIR)/pnr REPORTS_DIR=$(ECO_DIR)/reports \
          ABSTRACT_DIR=$(LANE_DIR)/abstract ECO_BASE_DIR=$(TOP_DIR)/pnr ECO_PATCH=$(ECO_PATCH) \
          ECO_BASE_SCAN=$(TOP_DIR)/reports/3_place_scan.rpt

.PHONY: eco eco-source eco-cone synth-top-eco patch-top-eco route-top-eco final-top-eco equiv-top-eco

eco: final-top-eco

# ------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------

eco-source:
	@mkdir -p $(ECO_ROOT)/stamps
	$(REDO) $(ECO_ROOT)/stamps/source.stamp scripts/eco_source.sh rtl tb tests sim $(ECO_PATCHES) -- \
	  scripts/eco_source.sh $(ECO_SRC) $(ECO_PATCHES)

# The same script and settings as the base's synthesis, which builds the
# operators as the base's run chose them. The top reads the lane as a black
# box, so the copy's lane files are not passed.
ECO_LIKE := $(TOP_DIR)/synth/choices.txt

synth-top-eco: kit eco-source synth-top
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/stamps
	@views=$$(ls $(LANE_DIR)/abstract/replay_lane_ss.lib $(LANE_DIR)/abstract/replay_lane.lef 2>/dev/null || true); \
	rtl="$(ECO_TOP_RTL)"; \
	$(REDO) $(ECO_DIR)/stamps/synth.stamp $(SYNTH_INPUTS) $(TOP_SDC) $(ECO_LIKE) $$rtl $$views -- \
	    bash -o pipefail -c "SYNTH_LIKE=$(ECO_LIKE) $(SYNTH) $(SYNTH_SCRIPT) replay_top $(KIT_TCL) $(ECO_DIR)/synth \
	    $(SYNTH_THREADS) $$rtl 2>&1 | tee $(ECO_DIR)/logs/synth.log"

# ------------------------------------------------------------------------
# Netlist patch
# ------------------------------------------------------------------------

# Cones of the new netlist against the base's synthesized and routed ones,
# with the cells' pins from LEF and their functions from the slow Liberty.
ECO_LEFS = $$(sed -n 's/^set kit_\(tech\|cell\|macro\)_lefs* *{\(.*\)}/\2/p' $(KIT_TCL)) $(LANE_LEF)
ECO_LIBS = $$(sed -n 's/^set kit_libs_ss *{\(.*\)}/\1/p' $(KIT_TCL))

patch-top-eco: synth-top-eco final-top
	@mkdir -p $(ECO_DIR)/patch
	$(REDO) $(ECO_DIR)/stamps/patch.stamp scripts/eco_patch.py $(TOP_NETLIST) $(ECO_NETLIST) \
	  $(TOP_DIR)/pnr/6_final.v $(KIT_TCL) $(LANE_LEF) $(ECO_CONE) -- \
	  bash -o pipefail -c "$(PYTHON) scripts/eco_patch.py --base-synth $(TOP_NETLIST) --eco-synth $(ECO_NETLIST) \
	  --routed $(TOP_DIR)/pnr/6_final.v --lef \"$(ECO_LEFS)\" --lib \"$(ECO_LIBS)\" --cone $(ECO_CONE) --out $(ECO_DIR)/patch \
	  2>&1 | tee $(ECO_DIR)/logs/patch.log"

# ------------------------------------------------------------------------
# Cone of the hold check
# ------------------------------------------------------------------------

# The cone is queried once on the released routed top and committed, so that
# the ECO's free cells and its goals are fixed before its run. This target
# queries the top that make has built again and fails if its cone differs
# from the committed one.
eco-cone: final-top
	@mkdir -p $(ECO_ROOT)
	env KIT_TCL=$(KIT_TCL) PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_DIR=$(LANE_DIR)/abstract \
	  CONE_DB=$(TOP_DIR)/pnr/6_final.odb CONE_OUT=$(ECO_ROOT)/cone.txt \
	  $(PNR_RUN) -no_init scripts/eco_cone.tcl
	@cmp -s $(ECO_ROOT)/cone.txt $(ECO_CONE) && echo "eco-cone: PASS, the built top's cone equals $(ECO_CONE)" \
	  || { echo "eco-cone: FAIL, the built top's cone differs from $(ECO_CONE):"; \
	       diff $(ECO_CONE) $(ECO_ROOT)/cone.txt | head -20; exit 1; }

# ------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------

ECO_STAGE_INPUTS = $(TOP_STAGE_INPUTS) flow/replay_top/setup.tcl

route-top-eco: patch-top-eco eco-cone
	$(call layout_stage,$(ECO_DIR),5_4_patch,flow/replay_top_eco/patch.tcl,$(ECO_ENV),$(ECO_STAGE_INPUTS) $(ECO_PATCH) $(TOP_DIR)/pnr/6_final.odb $(TOP_DIR)/reports/3_place_scan.rpt)
	$(call layout_stage,$(ECO_DIR),5_4_cone,flow/replay_top_eco/cone.tcl,$(ECO_ENV),$(ECO_STAGE_INPUTS) $(ECO_CONE) $(ECO_DIR)/pnr/5_4_patch.odb)
	$(call layout_stage,$(ECO_DIR),5_4_eco,flow/replay_top_eco/repair.tcl,$(ECO_ENV),$(ECO_STAGE_INPUTS) $(ECO_CONE) $(ECO_DIR)/pnr/5_4_cone.odb)
	$(REDO) $(ECO_DIR)/stamps/frozen.stamp scripts/eco_frozen.py $(ECO_DIR)/patch/removed.txt $(ECO_DIR)/patch/flops.txt \
	  $(ECO_DIR)/pnr/5_4_patch.rewired $(ECO_CONE) $(ECO_DIR)/pnr/5_4_eco.cone_changed -- \
	  $(PYTHON) scripts/eco_frozen.py --removed $(ECO_DIR)/patch/removed.txt --flops $(ECO_DIR)/patch/flops.txt \
	  --rewired $(ECO_DIR)/pnr/5_4_patch.rewired --cone $(ECO_CONE) --cone-changed $(ECO_DIR)/pnr/5_4_eco.cone_changed \
	  --out $(ECO_DIR)/frozen.toml

# The final stage, GDS merge and picture are the base's, on the ECO's folder.
final-top-eco: route-top-eco
	$(call layout_stage,$(ECO_DIR),6_final,flow/replay_top/final.tcl,$(ECO_ENV),$(TOP_STAGE_INPUTS) $(ECO_DIR)/pnr/5_4_eco.odb)
	@mkdir -p $(ECO_FINAL)
	sed 's|^set kit_macro_lefs {\(.*\)}|set kit_macro_lefs {\1 $(abspath $(LANE_LEF))}|' $(KIT_TCL) > $(ECO_KIT_TCL)
	$(REDO) $(ECO_DIR)/stamps/6_gds.stamp $(ECO_DIR)/pnr/6_final.def $(LANE_GDS) $(LANE_LEF) scripts/stream_gds.py $(KIT_TCL) -- \
	  bash -o pipefail -c '$(PYTHON) scripts/stream_gds.py --kit $(ECO_KIT_TCL) --def $(ECO_DIR)/pnr/6_final.def \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --top replay_top --out $(ECO_FINAL)/replay_top_cells.gds \
	  --empty "^(fake|replay_lane$$)" && strm2gds --blend-mode=2 $(LANE_GDS)+$(ECO_FINAL)/replay_top_cells.gds \
	  $(ECO_FINAL)/replay_top.gds 2>&1 | tee $(ECO_DIR)/logs/6_gds.log'
	$(REDO) $(ECO_DIR)/stamps/6_final_picture.stamp $(ECO_DIR)/pnr/6_final.def scripts/picture.tcl $(LANE_LEF) -- \
	  env QT_QPA_PLATFORM=offscreen KIT_TCL=$(KIT_TCL) PICTURE_DEF=$(ECO_DIR)/pnr/6_final.def \
	  PICTURE_LEFS="$(LANE_LEF)" PICTURE_PNG=$(ECO_DIR)/reports/6_final.png PICTURE_WIDTH=1200 \
	  $(OPENROAD) -no_init -exit scripts/picture.tcl

# ------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------

# The routed ECO netlist against the patched RTL, with the hints of the
# ECO's synthesis. The lane's RTL is read for its ports only, since the lane
# is a black box at this level.
equiv-top-eco: final-top-eco
	$(REDO) $(ECO_DIR)/stamps/equiv.stamp $(ECO_DIR)/pnr/6_final.v $(ECO_DIR)/synth/stages $(KIT_VIEWS) $(TOOL_FILES) \
	  scripts/drop_port.py $(ECO_ROOT)/stamps/source.stamp -- \
	  bash -o pipefail -c "$(EQUIV_SCRIPT) replay_top $(ECO_DIR)/pnr/6_final.v $(ECO_DIR)/synth/stages $(ECO_DIR)/equiv \
	  $(ECO_ALL_RTL) 2>&1 | tee $(ECO_DIR)/logs/equiv.log"

# ------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------

# The ECO's chains, with the new flops at the end of one of them, from the
# chain report of the patch stage.
ECO_SCAN_REPORT := $(ECO_DIR)/reports/5_4_patch_scan.rpt

.PHONY: scan-shift-top-eco
scan-shift-top-eco:
	@mkdir -p build/checks/stamps
	@$(CHECK_REDO) build/checks/stamps/scan_shift_top_eco.stamp $(SCAN_INPUTS) \
	  $(ECO_DIR)/pnr/6_final.v $(ECO_SCAN_REPORT) -- \
	  bash -o pipefail -c '$(CHECK_PYTHON) scripts/scan_shift.py replay_top --netlist $(ECO_DIR)/pnr/6_final.v \
	  --top-report $(ECO_SCAN_REPORT) --name scan_replay_top_eco | tee build/checks/scan_shift_top_eco.txt' \
	  || { echo "scan_shift replay_top ECO: FAIL, an input is missing or a chain is broken, see above"; exit 1; }
	@tail -n 1 build/checks/scan_shift_top_eco.txt
