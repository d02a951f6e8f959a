# ==========================================================================
# checks.mk  Own checks beside the sign-off command
# ==========================================================================

ifndef SIM
include tools/tools.mk
endif
include tools/checks.mk

CHECKS       := build/checks
CHECK_PYTHON ?= python3
CHECK_PNR    ?= $(PNR) -no_init -exit -threads 4
CHECK_STA    ?= sta -no_init -exit -threads 4
CHECK_REDO   := scripts/redo-if-changed

OWN_CHECKS := scan-shift-lane scan-shift-top four-state flat-timing flat-timing-early clock-skew reset-ports \
              slvt-share floorplan-targets ir-total no-withdrawn-macro bank-select macro-gates macro-clocks

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) reset-ports-run enable-rates enable-rates-bad hold-check-path

# --------------------------------------------------------------------------
# All checks
# --------------------------------------------------------------------------
# Every check runs even after another has failed, so one run lists them all.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL,$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# --------------------------------------------------------------------------
# Scan shift
# --------------------------------------------------------------------------
SCAN_INPUTS := scripts/scan_shift.py tests/scan_shift_tb.sv sim/fakeregfile_64x64.v tools/checks.mk \
               build/replay_lane/pnr/6_final.v build/replay_lane/reports/3_place_scan.rpt

scan-shift-lane:
	$(CHECK_PYTHON) scripts/scan_shift.py replay_lane

# The top with eight lane netlists takes minutes, so it reruns only when
# an input has changed, and the verdict of the last run is shown.
scan-shift-top:
	@mkdir -p $(CHECKS)/stamps
	@$(CHECK_REDO) $(CHECKS)/stamps/scan_shift_top.stamp $(SCAN_INPUTS) \
	  build/replay_top/pnr/6_final.v build/replay_top/reports/3_place_scan.rpt -- \
	  bash -o pipefail -c '$(CHECK_PYTHON) scripts/scan_shift.py replay_top | tee $(CHECKS)/scan_shift_top.txt' \
	  || { echo "scan_shift replay_top: FAIL, an input is missing or a chain is broken, see above"; exit 1; }
	@tail -n 1 $(CHECKS)/scan_shift_top.txt

# --------------------------------------------------------------------------
# Four-state simulation
# --------------------------------------------------------------------------
four-state:
	scripts/four_state.sh

# --------------------------------------------------------------------------
# Flat timing
# --------------------------------------------------------------------------
# One session for each mode and corner, each with its own log, the two
# corners of a mode side by side. flat-timing runs in the sign-off's static
# timer, which reads the port reference as the top's sign-off does;
# flat-timing-early runs in the layout flow's timer, which takes the
# reference's early clock arrival on an output's capture side.
# FLAT_TIMER, FLAT_NAME, FLAT_DIR and FLAT_TOP choose the session for one of them.
FLAT_TIMER ?= $(CHECK_STA)
FLAT_NAME  ?= flat_timing
FLAT_DIR   ?= $(CHECKS)/flat_timing
FLAT_TOP   ?= replay_top

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for mode in func shift; do \
	  for corner in ss ff; do \
	    FLAT_NAME=$(FLAT_NAME) FLAT_TOP=$(FLAT_TOP) FLAT_OUT=$(FLAT_DIR) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	      $(FLAT_TIMER) scripts/flat_timing.tcl >$(FLAT_DIR)/$${mode}_$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done; \
	for mode in func shift; do \
	  for corner in ss ff; do \
	    log=$(FLAT_DIR)/$${mode}_$$corner.log; \
	    grep "^$(FLAT_NAME) $$mode $$corner: PASS" $$log >/dev/null || status=1; \
	    grep "^$(FLAT_NAME) " $$log || { echo "$(FLAT_NAME) $$mode $$corner: FAIL, no verdict, see $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status

flat-timing-early:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing \
	  FLAT_TIMER="$(CHECK_PNR)" FLAT_NAME=flat_timing_early FLAT_DIR=$(CHECKS)/flat_timing_early

# --------------------------------------------------------------------------
# Clock insertion delay and skew
# --------------------------------------------------------------------------
# Each level and across the levels, one session a corner.
clock-skew:
	@mkdir -p $(CHECKS)/clock_skew
	@status=0; \
	for corner in ss tt ff; do \
	  log=$(CHECKS)/clock_skew/$$corner.log; \
	  CLOCK_CORNER=$$corner $(CHECK_PNR) scripts/clock_skew.tcl >$$log 2>&1 || status=1; \
	  grep "^clock_skew" $$log || { echo "clock_skew $$corner: FAIL, no verdict, see $$log"; status=1; }; \
	done; \
	exit $$status

# --------------------------------------------------------------------------
# Reset pins to the ports that they gate
# --------------------------------------------------------------------------
# The bound is one core cycle, as from each reset pin to its synchronizers.
# The sessions take about a minute, so they rerun only when an input has
# changed, and the verdict of the last run is shown.
RESET_PORTS_BOUND  ?= 1205
RESET_PORTS_DIR    := $(CHECKS)/reset_ports
RESET_PORTS_LOGS   := $(foreach corner,ss tt ff,$(RESET_PORTS_DIR)/$(corner).log)
RESET_PORTS_INPUTS := scripts/reset_ports.tcl constraints/replay_top/func.sdc $(KIT_TCL) build/kit/lib \
                      build/replay_top/pnr/6_final.v build/replay_top/pnr/6_final.spef \
                      $(foreach corner,ss tt ff,build/replay_lane/abstract/replay_lane_$(corner).lib)

reset-ports:
	@mkdir -p $(CHECKS)/stamps
	@$(CHECK_REDO) $(CHECKS)/stamps/reset_ports.stamp $(RESET_PORTS_INPUTS) -- \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-ports-run RESET_PORTS_BOUND=$(RESET_PORTS_BOUND) \
	  || { echo "reset_ports: FAIL, an input is missing, or a path is over its bound or not found, see above"; exit 1; }
	@tail -n 1 $(RESET_PORTS_DIR)/report.txt

# The sessions, and the report of their delays by corner.
reset-ports-run:
	@mkdir -p $(RESET_PORTS_DIR)
	@for corner in ss tt ff; do \
	  KIT_TCL=$(KIT_TCL) RESET_PORTS_BOUND=$(RESET_PORTS_BOUND) RESET_PORTS_OUT=$(RESET_PORTS_DIR) \
	    RESET_PORTS_CORNER=$$corner $(CHECK_STA) scripts/reset_ports.tcl >$(RESET_PORTS_DIR)/$$corner.log 2>&1 & \
	done; \
	wait; \
	report=$(RESET_PORTS_DIR)/report.txt; \
	{ echo "Reset pin to gated port, routed top, worst delay in ps, bound $(RESET_PORTS_BOUND) ps"; \
	  echo "(paths and inputs in $(RESET_PORTS_DIR)/CORNER.rpt)"; \
	  echo; \
	  cat $(RESET_PORTS_LOGS) | awk '$$1 == "reset_ports" && $$4 == "->" { \
	      key = $$3 " " $$5; if (!(key in row)) { keys[++count] = key }; \
	      row[key] = row[key] sprintf(" %8s", $$7 == "ps" ? $$6 : "none") } \
	    END { printf "%-10s %-13s %8s %8s %8s\n", "Pin", "Port", "SS", "TT", "FF"; \
	      for (i = 1; i <= count; i++) { split(keys[i], part, " "); printf "%-10s %-13s%s\n", part[1], part[2], row[keys[i]] } }'; \
	  echo; \
	  for corner in ss tt ff; do \
	    grep "^reset_ports $$corner: \(PASS\|FAIL\)" $(RESET_PORTS_DIR)/$$corner.log \
	      || echo "reset_ports $$corner: FAIL, no verdict, see $(RESET_PORTS_DIR)/$$corner.log"; \
	  done; \
	} > $$report; \
	failed=$$(grep "^reset_ports [a-z]*: FAIL" $$report | sed 's/^reset_ports \([a-z]*\):.*/\1/' | tr '\n' ' '); \
	worst=$$(awk '$$1 == "reset_ports" && $$4 == "->" && $$7 == "ps" && $$6 > w { w = $$6; at = $$3 " to " $$5 " at " toupper(substr($$2, 1, 2)) } \
	  END { if (w != "") printf "%.1f ps (%s)", w, at }' $(RESET_PORTS_LOGS)); \
	if [ -n "$$failed" ]; then \
	  echo "reset_ports: FAIL at $${failed% }, worst $$worst against $(RESET_PORTS_BOUND) ps, see $$report" >> $$report; \
	else \
	  echo "reset_ports: PASS, 5 paths at SS, TT and FF within $(RESET_PORTS_BOUND) ps, worst $$worst, see $$report" >> $$report; \
	fi; \
	cat $$report; \
	[ -z "$$failed" ]

# --------------------------------------------------------------------------
# Netlist and layout figures
# --------------------------------------------------------------------------
slvt-share:
	$(CHECK_PYTHON) scripts/slvt_share.py

floorplan-targets:
	$(CHECK_PYTHON) scripts/floorplan_targets.py

# The drops of lane and top, each from its own sign-off, add per rail.
ir-total:
	$(CHECK_PYTHON) scripts/ir_total.py

no-withdrawn-macro:
	scripts/no_withdrawn_macro.sh

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------
# Each check must fail on a copy that is broken on purpose.
own-checks-bad:
	@status=0; \
	$(CHECK_PYTHON) tests/cut_scan_chain.py; \
	if $(CHECK_PYTHON) scripts/scan_shift.py replay_lane --netlist $(CHECKS)/cut_chain/replay_lane.v; \
	  then echo "own-checks-bad: scan shift passed a cut chain"; status=1; fi; \
	$(CHECK_PYTHON) tests/drop_reset.py; \
	if scripts/four_state.sh $(CHECKS)/drop_reset/rtl $(CHECKS)/four_state_bad; \
	  then echo "own-checks-bad: four-state run passed a missing reset"; status=1; fi; \
	tests/plant_withdrawn_macro.sh $(CHECKS)/withdrawn; \
	scripts/no_withdrawn_macro.sh $(CHECKS)/withdrawn | tee $(CHECKS)/withdrawn.txt; \
	if ! grep -q "^named in" $(CHECKS)/withdrawn.txt; \
	  then echo "own-checks-bad: planted macro not found"; status=1; fi; \
	$(CHECK_PYTHON) tests/cut_clock.py; \
	if CLOCK_LANE_NETLIST=$(CHECKS)/cut_clock/replay_lane.v CLOCK_OUT=$(CHECKS)/cut_clock \
	  $(CHECK_PNR) scripts/clock_skew.tcl 2>&1 | grep "^clock_skew.*PASS"; \
	  then echo "own-checks-bad: clock skew passed an unclocked register"; status=1; fi; \
	$(CHECK_PYTHON) tests/heavy_drop_report.py --out $(CHECKS)/heavy_drop/report.json; \
	if $(CHECK_PYTHON) scripts/ir_total.py --lane $(CHECKS)/heavy_drop/report.json; \
	  then echo "own-checks-bad: IR sum passed a lane that takes the whole 3%"; status=1; fi; \
	$(CHECK_PYTHON) tests/heavy_lane_spef.py; \
	FLAT_LANE_SPEF=$(CHECKS)/heavy_spef/SS.spef FLAT_OUT=$(CHECKS)/heavy_spef FLAT_MODE=func FLAT_CORNER=ss \
	  $(CHECK_STA) scripts/flat_timing.tcl > $(CHECKS)/heavy_spef/flat_timing.log 2>&1; \
	grep "^flat_timing func ss: \(PASS\|FAIL\)" $(CHECKS)/heavy_spef/flat_timing.log; \
	if ! grep -q "^flat_timing func ss: FAIL" $(CHECKS)/heavy_spef/flat_timing.log; \
	  then echo "own-checks-bad: flat timing did not fail with lanes at three times their wire load"; status=1; fi; \
	$(CHECK_PYTHON) tests/slvt_netlist.py; \
	if $(CHECK_PYTHON) scripts/slvt_share.py --lane $(CHECKS)/slvt_netlist/replay_lane.v; \
	  then echo "own-checks-bad: SLVT share passed a lane of SLVT cells"; status=1; fi; \
	$(CHECK_PYTHON) tests/wide_channel.py; \
	if $(CHECK_PYTHON) scripts/floorplan_targets.py --top-def $(CHECKS)/wide_channel/replay_top.def; \
	  then echo "own-checks-bad: floorplan targets passed a 14 um channel"; status=1; fi; \
	$(CHECK_PYTHON) tests/moved_straps.py --out $(CHECKS)/moved_straps/replay_top.def; \
	env KIT_TCL=$(KIT_TCL) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LEVEL=replay_top \
	  ABSTRACT_DIR=build/replay_lane/abstract CHECK_DEF=$(CHECKS)/moved_straps/replay_top.def \
	  CHECK_LEFS=build/replay_lane/abstract/replay_lane.lef \
	  CHECK_REPORT=$(CHECKS)/moved_straps/check.rpt $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(CHECKS)/moved_straps/check.log 2>&1; \
	grep "lanes/landing" $(CHECKS)/moved_straps/check.rpt; \
	if ! grep -q "^FAIL lanes/landing" $(CHECKS)/moved_straps/check.rpt; \
	  then echo "own-checks-bad: floorplan check passed M7 straps half a pitch off the lane pins"; status=1; fi; \
	mkdir -p $(CHECKS)/swap_gate_enable; \
	if SWAP_OUT=$(CHECKS)/swap_gate_enable/4_cts.odb $(CHECK_PNR) tests/swap_gate_enable.tcl \
	  > $(CHECKS)/swap_gate_enable/swap.log 2>&1; then \
	  if MACRO_GATES_DB=$(CHECKS)/swap_gate_enable/4_cts.odb $(CHECK_PNR) scripts/check_macro_gates.tcl \
	      > $(CHECKS)/swap_gate_enable/macro_gates.log 2>&1 \
	    || ! grep -q "^u_fifo_b1_s2.u_macro *rclk .*ENA from" $(CHECKS)/swap_gate_enable/macro_gates.log; \
	    then echo "own-checks-bad: macro gate check passed a register file with its gate enables swapped"; status=1; fi; \
	  grep "^macro_gates" $(CHECKS)/swap_gate_enable/macro_gates.log; \
	else grep "^swap_gate_enable" $(CHECKS)/swap_gate_enable/swap.log; \
	  echo "own-checks-bad: no lane copy with swapped gate enables"; status=1; fi; \
	mkdir -p $(CHECKS)/tie_gate_enable; \
	if TIE_OUT=$(CHECKS)/tie_gate_enable/4_cts.odb $(CHECK_PNR) tests/tie_gate_enable.tcl \
	  > $(CHECKS)/tie_gate_enable/tie.log 2>&1; then \
	  if MACRO_GATES_DB=$(CHECKS)/tie_gate_enable/4_cts.odb $(CHECK_PNR) scripts/check_macro_gates.tcl \
	      > $(CHECKS)/tie_gate_enable/macro_gates.log 2>&1 \
	    || ! grep -q "^u_fifo_b1_s2.u_macro *rclk .*test enable u_fifo_b1_s2.u_read_gate.u_cell/SE" \
	      $(CHECKS)/tie_gate_enable/macro_gates.log; \
	    then echo "own-checks-bad: macro gate check passed a clock gate with its test enable tied low"; status=1; fi; \
	  grep "^macro_gates" $(CHECKS)/tie_gate_enable/macro_gates.log; \
	else grep "^tie_gate_enable" $(CHECKS)/tie_gate_enable/tie.log; \
	  echo "own-checks-bad: no lane copy with a tied gate test enable"; status=1; fi; \
	mkdir -p $(CHECKS)/join_spare_chain; \
	rm -f $(CHECKS)/join_spare_chain/check.rpt; \
	if JOIN_OUT=$(CHECKS)/join_spare_chain/3_place.def $(CHECK_PNR) tests/join_spare_chain.tcl \
	  > $(CHECKS)/join_spare_chain/join.log 2>&1; then \
	  if env KIT_TCL=$(KIT_TCL) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LEVEL=replay_lane \
	      ABSTRACT_DIR=build/replay_lane/abstract CHECK_DEF=$(CHECKS)/join_spare_chain/3_place.def \
	      CHECK_REPORT=$(CHECKS)/join_spare_chain/check.rpt $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	      > $(CHECKS)/join_spare_chain/check.log 2>&1 \
	    || ! grep -q "^FAIL scan/spares .* on chain" $(CHECKS)/join_spare_chain/check.rpt; \
	    then echo "own-checks-bad: floorplan check passed a spare flop on a scan chain"; status=1; fi; \
	  grep "scan/spares" $(CHECKS)/join_spare_chain/check.rpt; \
	else grep "^join_spare_chain" $(CHECKS)/join_spare_chain/join.log; \
	  echo "own-checks-bad: no placed lane copy with a spare flop on a chain"; status=1; fi; \
	mkdir -p $(CHECKS); \
	if $(CHECK_PYTHON) scripts/floorplan_targets.py --lane-def build/replay_lane/pnr/1_floorplan.def \
	  > $(CHECKS)/no_spares.txt; then \
	  echo "own-checks-bad: floorplan targets passed a lane without spares"; status=1; fi; \
	grep "^floorplan_targets" $(CHECKS)/no_spares.txt; \
	grep -q "no spare cells in build/replay_lane/pnr/1_floorplan.def" $(CHECKS)/no_spares.txt \
	  || { echo "own-checks-bad: floorplan targets did not name the lane without spares"; status=1; }; \
	mkdir -p $(CHECKS)/reset_ports_bad; \
	KIT_TCL=$(KIT_TCL) RESET_PORTS_BOUND=10 RESET_PORTS_CORNER=tt RESET_PORTS_OUT=$(CHECKS)/reset_ports_bad/bound \
	  $(CHECK_STA) scripts/reset_ports.tcl > $(CHECKS)/reset_ports_bad/bound.log 2>&1; \
	grep "^reset_ports tt: \(PASS\|FAIL\)" $(CHECKS)/reset_ports_bad/bound.log; \
	if ! grep -q "^reset_ports tt: FAIL, .*over the bound of 10 ps" $(CHECKS)/reset_ports_bad/bound.log; \
	  then echo "own-checks-bad: reset ports passed a bound of 10 ps"; status=1; fi; \
	if $(CHECK_PYTHON) tests/bypass_ready_gate.py --out $(CHECKS)/bypass_ready_gate/replay_top.v; then \
	  KIT_TCL=$(KIT_TCL) RESET_PORTS_NETLIST=$(CHECKS)/bypass_ready_gate/replay_top.v RESET_PORTS_CORNER=tt \
	    RESET_PORTS_OUT=$(CHECKS)/bypass_ready_gate $(CHECK_STA) scripts/reset_ports.tcl \
	    > $(CHECKS)/bypass_ready_gate/reset_ports.log 2>&1; \
	  grep "^reset_ports tt: \(PASS\|FAIL\)" $(CHECKS)/bypass_ready_gate/reset_ports.log; \
	  if ! grep -q "^reset_ports tt: FAIL, path not found from core_rst_n to ing1_ready (1 of 5)" \
	      $(CHECKS)/bypass_ready_gate/reset_ports.log; \
	    then echo "own-checks-bad: reset ports found a path to ing1_ready with its reset gate bypassed"; status=1; fi; \
	else echo "own-checks-bad: no top copy with the ing1_ready gate bypassed"; status=1; fi; \
	KIT_TCL=$(KIT_TCL) RESET_PORTS_SPEF=$(CHECKS)/reset_ports_bad/absent.spef RESET_PORTS_CORNER=tt \
	  RESET_PORTS_OUT=$(CHECKS)/reset_ports_bad/absent $(CHECK_STA) scripts/reset_ports.tcl \
	  > $(CHECKS)/reset_ports_bad/absent.log 2>&1; \
	grep "^reset_ports tt: \(PASS\|FAIL\)" $(CHECKS)/reset_ports_bad/absent.log; \
	if ! grep -q "^reset_ports tt: FAIL, missing $(CHECKS)/reset_ports_bad/absent.spef" $(CHECKS)/reset_ports_bad/absent.log; \
	  then echo "own-checks-bad: reset ports ran without the top's parasitics"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "own-checks-bad: PASS, every check failed on its bad input"; fi; \
	exit $$status

# --------------------------------------------------------------------------
# Bank-select slack
# --------------------------------------------------------------------------
# Setup at SS and hold into the register files at FF, one session each.
bank-select:
	@mkdir -p $(CHECKS)/bank_select
	@status=0; \
	for corner in ss ff; do \
	  log=$(CHECKS)/bank_select/bank_select_$$corner.log; \
	  KIT_TCL=$(KIT_TCL) BANK_SELECT_CORNER=$$corner $(CHECK_PNR) scripts/bank_select_slack.tcl >$$log 2>&1 || status=1; \
	  grep "^bank_select_\(slack\|hold\)" $$log || { echo "bank_select $$corner: FAIL, no verdict, see $$log"; status=1; }; \
	done; \
	exit $$status

# --------------------------------------------------------------------------
# Register-file clocks
# --------------------------------------------------------------------------
MACRO_GATES_DB ?= build/replay_lane/pnr/6_final.odb

macro-gates:
	@mkdir -p $(CHECKS)/macro_gates
	@log=$(CHECKS)/macro_gates/macro_gates.log; \
	MACRO_GATES_DB=$(MACRO_GATES_DB) $(CHECK_PNR) scripts/check_macro_gates.tcl >$$log 2>&1; status=$$?; \
	grep "^\(Macro \|u_\)" $$log; \
	grep "^macro_gates" $$log || { echo "macro_gates: FAIL, no verdict, see $$log"; status=1; }; \
	exit $$status

macro-clocks:
	@mkdir -p $(CHECKS)/macro_clocks
	@status=0; \
	for corner in tt ss ff; do \
	  log=$(CHECKS)/macro_clocks/$$corner.log; \
	  KIT_TCL=$(KIT_TCL) MACRO_CLOCKS_CORNER=$$corner $(CHECK_PNR) scripts/macro_clock_report.tcl >$$log 2>&1 || status=1; \
	  grep "^macro_clocks" $$log || { echo "macro_clocks $$corner: FAIL, no verdict, see $$log"; status=1; }; \
	done; \
	exit $$status

# --------------------------------------------------------------------------
# Register file enable rates
# --------------------------------------------------------------------------
# Cycles with each macro's read and write enable high in the workload test,
# on the RTL. ENABLE_ACTIVITY names a lane sign-off's activity file to set
# u_lane0 beside.
ENABLE_ACTIVITY ?=

enable-rates:
	$(CHECK_PYTHON) scripts/enable_rates.py $(if $(ENABLE_ACTIVITY),--activity $(ENABLE_ACTIVITY))

# The probe names a ninth lane that the top does not have.
enable-rates-bad:
	@mkdir -p $(CHECKS)/enable_rates_bad
	@sed 's/u_lane7)/u_lane8)/' tests/enable_rates_probe.sv > $(CHECKS)/enable_rates_bad/probe.sv
	@if $(CHECK_PYTHON) scripts/enable_rates.py --probe $(CHECKS)/enable_rates_bad/probe.sv \
	  --out $(CHECKS)/enable_rates_bad; \
	  then echo "enable-rates-bad: FAIL, the rates passed a probe of a lane that does not exist"; exit 1; fi; \
	echo "enable-rates-bad: PASS, the rates failed on a probe of a lane that does not exist"

# --------------------------------------------------------------------------
# Ingress hold check path
# --------------------------------------------------------------------------
# The worst path into the hold check's registers of the top, at a stage
# (HOLD_PATH_STAGE), with the flow's parasitics once the top is routed.
HOLD_PATH_STAGE ?= 3_place

hold-check-path:
	@mkdir -p $(CHECKS)/hold_check_path
	@spef=$$(ls build/replay_top/pnr/$(HOLD_PATH_STAGE).spef 2>/dev/null || true); \
	env KIT_TCL=$(KIT_TCL) PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_DIR=build/replay_lane/abstract \
	  PATH_DB=build/replay_top/pnr/$(HOLD_PATH_STAGE).odb PATH_SPEF=$$spef PATH_SDC=constraints/replay_top/func.sdc \
	  PATH_REPORT=$(CHECKS)/hold_check_path/$(HOLD_PATH_STAGE).rpt \
	  $(CHECK_PNR) scripts/hold_check_path.tcl > $(CHECKS)/hold_check_path/$(HOLD_PATH_STAGE).log 2>&1; status=$$?; \
	grep "^hold_check_path" $(CHECKS)/hold_check_path/$(HOLD_PATH_STAGE).log || { echo "hold_check_path: FAIL, no verdict"; status=1; }; \
	exit $$status
