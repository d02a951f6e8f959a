# ==========================================================================
# top.mk  Top-level stages from clock tree to GDS
# ==========================================================================

TOP_VIEWS := $(LANE_LEF) $(LANE_DIR)/abstract/replay_lane_ss.lib $(LANE_DIR)/abstract/replay_lane_ff.lib
TOP_STAGE_INPUTS = $(KIT_TCL) $(PNR_HOOK_TOP) $(TOP_SDC) $(TOP_VIEWS)
LANE_GDS  := $(LANE_DIR)/final/replay_lane.gds
TOP_FINAL := $(TOP_DIR)/final

.PHONY: cts-top grt-top route-top eco-top final-top

cts-top: place-top
	$(call layout_stage,$(TOP_DIR),4_cts,flow/replay_top/cts.tcl,$(TOP_ENV),$(TOP_STAGE_INPUTS) $(TOP_DIR)/pnr/3_place.odb)

grt-top: cts-top
	$(call layout_stage,$(TOP_DIR),5_1_grt,flow/replay_top/grt.tcl,$(TOP_ENV),$(TOP_STAGE_INPUTS) $(TOP_DIR)/pnr/4_cts.odb)

# Detailed routing opens the global route in a session of its own.
route-top: grt-top
	$(call layout_stage,$(TOP_DIR),5_route,flow/replay_top/route.tcl,$(TOP_ENV),$(TOP_STAGE_INPUTS) $(TOP_DIR)/pnr/5_1_grt.odb)

eco-top: route-top
	$(call layout_stage,$(TOP_DIR),5_4_eco,flow/replay_top/eco.tcl,$(TOP_ENV),$(TOP_STAGE_INPUTS) $(TOP_DIR)/pnr/5_3_fill.odb)

# ------------------------------------------------------------------------
# Final views and GDS
# ------------------------------------------------------------------------

# The top's DEF is streamed with the lane's abstract as an empty cell, and
# the lane's own GDS is then read first, so that its cell, and every cell
# of the same name, comes from the lane's layout.
TOP_KIT_TCL := $(TOP_FINAL)/kit_top.tcl

final-top: eco-top
	$(call layout_stage,$(TOP_DIR),6_final,flow/replay_top/final.tcl,$(TOP_ENV),$(TOP_STAGE_INPUTS) $(TOP_DIR)/pnr/5_4_eco.odb)
	@mkdir -p $(TOP_FINAL)
	sed 's|^set kit_macro_lefs {\(.*\)}|set kit_macro_lefs {\1 $(abspath $(LANE_LEF))}|' $(KIT_TCL) > $(TOP_KIT_TCL)
	$(REDO) $(TOP_DIR)/stamps/6_gds.stamp $(TOP_DIR)/pnr/6_final.def $(LANE_GDS) $(LANE_LEF) scripts/stream_gds.py $(KIT_TCL) -- \
	  bash -o pipefail -c '$(PYTHON) scripts/stream_gds.py --kit $(TOP_KIT_TCL) --def $(TOP_DIR)/pnr/6_final.def \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --top replay_top --out $(TOP_FINAL)/replay_top_cells.gds \
	  --empty "^(fake|replay_lane$$)" && strm2gds --blend-mode=2 $(LANE_GDS)+$(TOP_FINAL)/replay_top_cells.gds \
	  $(TOP_FINAL)/replay_top.gds 2>&1 | tee $(TOP_DIR)/logs/6_gds.log'
	$(REDO) $(TOP_DIR)/stamps/6_final_picture.stamp $(TOP_DIR)/pnr/6_final.def scripts/picture.tcl $(LANE_LEF) -- \
	  env QT_QPA_PLATFORM=offscreen KIT_TCL=$(KIT_TCL) PICTURE_DEF=$(TOP_DIR)/pnr/6_final.def \
	  PICTURE_LEFS="$(LANE_LEF)" PICTURE_PNG=$(TOP_DIR)/reports/6_final.png PICTURE_WIDTH=1200 \
	  $(OPENROAD) -no_init -exit scripts/picture.tcl
