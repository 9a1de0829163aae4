# Chapala-MDP build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
FLOW_VARIANT ?= base
BUILD := $(CURDIR)/build/flow
RESULTS := $(BUILD)/results/asap7/chapala_mdp/$(FLOW_VARIANT)
REPORTS := $(BUILD)/reports/asap7/chapala_mdp/$(FLOW_VARIANT)
LOGS := $(BUILD)/logs/asap7/chapala_mdp/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS with '=', so only the command line can add DFFHQx4, which has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# The flow's own Makefile makes some results as side effects of others, so it runs one job at a time even under 'make -j2 ci'.
ORFS := $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

, := ,
.PHONY: ci-function ci-flow synth floorplan place cts grt route finish check-place check-floorplan test-checks bumps bench signoff \
	clean-flow cases check-cases unit fourstate vt-share test-own-checks ci ci-placed macro-views clocks final-checks bypass-routed drop-map \
	test-final-checks fourstate-final scan-shift vt-share-final hold-classes handoff handoff-views-commit handoff-standin test-handoff \
	check-place-func check-place-shift fourstate-rtl fourstate-place ci-early \
	merged-gates-cts merged-gates-final test-merged-gates

# Flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place
	$(MAKE) --no-print-directory check-place

cts: place
	$(ORFS) cts

grt: cts
	$(ORFS) grt

route: grt
	$(ORFS) route

finish: route
	$(ORFS) finish

# Checks on the placed design
check-place: check-floorplan check-place-func check-place-shift

check-place-func check-place-shift: check-place-%:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_$* \
		CHECK_MODE=$* CHECK_SDC=$(CURDIR)/constraints/$*.sdc CHECK_DB=$(RESULTS)/3_place.odb

check-floorplan:
	python3 scripts/check_floorplan.py --results $(RESULTS) --config flow/config.mk

# Show the project's own checks failing on bad inputs
# Every case is a target of its own, so 'make -jN test-checks' runs them side by side.
FLOORPLAN_CASES := $(notdir $(wildcard tests/cases/floorplan/floorplan_*))
PLACE_CASES := $(notdir $(wildcard tests/cases/floorplan/place_*))
CASES := $(addprefix case-,$(PLACE_CASES) $(FLOORPLAN_CASES))
.PHONY: $(CASES)

test-checks: $(CASES)
	@[ -n "$(FLOORPLAN_CASES)" ] && [ -n "$(PLACE_CASES)" ] || { echo "MISSED: no bad inputs in tests/cases/floorplan"; exit 1; }
	@echo "test-checks: $(words $(CASES)) bad inputs caught"

$(addprefix case-,$(FLOORPLAN_CASES)): case-%:
	python3 scripts/check_floorplan.py --self-test tests/cases/floorplan/$* --results $(RESULTS) --config flow/config.mk

$(addprefix case-,$(PLACE_CASES)): case-%:
	@mkdir -p $(BUILD)/place_cases
	@start=$$SECONDS; case=tests/cases/floorplan/$*; expected=$$(sed -n '1s/^# expect: //p' $$case); \
	sdc=$(CURDIR)/constraints/func.sdc; db=$(RESULTS)/3_place.odb; \
	case $$case in \
	  *.sdc) sdc=$(CURDIR)/$$case ;; \
	  *.tcl) db=$(BUILD)/place_cases/$(basename $*).odb; \
	         PLACED=$(RESULTS)/3_place.odb BAD=$$db openroad -no_init -exit $$case > /dev/null 2>&1 || \
	           { echo "MISSED $*: the bad database was not made"; exit 1; } ;; \
	esac; \
	if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=case_$* \
	     CHECK_MODE=func CHECK_SDC=$$sdc CHECK_DB=$$db > $(BUILD)/place_cases/$*.log 2>&1; then \
	  echo "MISSED $*: the check passed"; exit 1; \
	elif grep -q "^FAIL func $$expected:" $(BUILD)/place_cases/$*.log; then \
	  echo "caught $*: expected FAIL $$expected ($$((SECONDS - start)) s)"; \
	else \
	  echo "MISSED $*: no FAIL $$expected"; exit 1; \
	fi

# Copy the bump list of the current outline into the repository
bumps:
	cp $(RESULTS)/bumps.toml flow/bumps.toml

# Reference model cases
cases:
	python3 model/gen_cases.py

check-cases:
	python3 model/gen_cases.py --check

# Testbench and unit benches
bench:
	signoff run signoff/chapala_mdp.toml --only lock,design,bench --out build/signoff/bench

unit:
	FRONT_BUILD=build/unit/front bash tests/unit/front/run.sh
	BACK_BUILD=build/unit/back bash tests/unit/back/run.sh
	PERIPHERY_BUILD=build/unit/periphery bash tests/unit/periphery/run.sh

fourstate: fourstate-rtl fourstate-place

fourstate-rtl:
	scripts/run_fourstate.sh --build build/checks/fourstate_rtl

fourstate-place:
	scripts/run_fourstate.sh --odb $(RESULTS)/3_place.odb --build build/checks/fourstate_place

vt-share:
	python3 scripts/check_vt_share.py $(RESULTS)/3_place.odb

# Hold misses by class at one corner and in one mode, as sign-off's timing reads them (scripts/hold_classes.tcl)
HOLD_DB ?= $(RESULTS)/5_1_grt.odb
HOLD_MODE ?= func
HOLD_CORNER ?= FF
hold-classes:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_classes.tcl RUN_LOG_NAME_STEM=hold_classes_$(HOLD_MODE)_$(HOLD_CORNER) \
		HOLD_DB=$(HOLD_DB) HOLD_MODE=$(HOLD_MODE) HOLD_CORNER=$(HOLD_CORNER) HOLD_SDC=$(CURDIR)/constraints/$(HOLD_MODE).sdc \
		HOLD_LIBS="$$($(ORFS) -s print-$(if $(filter FF,$(HOLD_CORNER)),FAST,SLOW)_LIB_FILES | sed 's/^[^:]*: *//')"

# Show the four-state and SLVT checks failing on their bad inputs
# Each must fail for its own reason, so the log is searched for it: a bad input gone stale against the RTL had
# failed to compile instead.
test-own-checks:
	@mkdir -p build/checks
	! scripts/run_fourstate.sh --replace tests/cases/checks/fourstate_lost_reset/mdp_ingress.sv --build build/checks/fourstate_bad \
	  | tee build/checks/fourstate_bad.log
	grep -q 'unknown control output samples' build/checks/fourstate_bad.log
	! python3 scripts/check_vt_share.py tests/cases/checks/vt_share_slvt_heavy.def

# What CI runs: the function checks and the flow through global placement side by side, then every check of
# the placed database at once
# The flow and the placed checks take NUM_CORES threads, the signoff command CI_FUNCTION_CORES.
CI_FUNCTION_CORES := 6
TIMED = start=$$SECONDS; $(1) || exit 1; echo "ci step time: $(2) $$((SECONDS - start)) s"

ci:
	@start=$$SECONDS; \
	$(MAKE) --no-print-directory -j2 ci-function ci-flow || exit 1; \
	$(MAKE) --no-print-directory -j2 ci-early ci-placed || exit 1; \
	echo "ci step time: total $$((SECONDS - start)) s"

ci-function:
	@$(call TIMED,$(MAKE) --no-print-directory check-cases unit,cases and unit benches)
	@$(call TIMED,signoff run signoff/chapala_mdp.toml --only lock$(,)design$(,)bench$(,)coverage$(,)mutants \
	  -j $(CI_FUNCTION_CORES) --out build/signoff/ci_function,signoff lock design bench coverage mutants)
	@$(call TIMED,$(MAKE) --no-print-directory fourstate-rtl test-own-checks,RTL own checks and their bad inputs)

ci-flow:
	@$(call TIMED,$(ORFS) place,flow through placement)

ci-early:
	@$(call TIMED,$(MAKE) --no-print-directory macro-views && signoff run signoff/chapala_mdp.toml \
	  --early $(RESULTS)/3_place.odb -j $(CI_FUNCTION_CORES) --out build/signoff/ci_early,signoff early)

# Checks of the placed database, longest first
# Each check's output goes to its own log, which is printed when the check ends, and -k lets the other checks
# finish after a failure.
CI_PLACED := check-place-func check-place-shift test-checks check-floorplan fourstate-place vt-share
CI_TIMED := $(addprefix ci-timed-,$(CI_PLACED))
.PHONY: $(CI_TIMED)

ci-placed:
	@mkdir -p build/ci
	@$(call TIMED,$(MAKE) --no-print-directory -k -j$(NUM_CORES) $(CI_TIMED),placement checks and own checks with their bad inputs)

$(CI_TIMED): ci-timed-%:
	@start=$$SECONDS; $(MAKE) --no-print-directory $* > build/ci/$*.log 2>&1; status=$$?; \
	cat build/ci/$*.log; echo "ci check time: $* $$((SECONDS - start)) s"; exit $$status

# Sign-off: the design to GDS, the signoff command's every check, then the project's own checks
SIGNOFF_OUT := build/signoff/chapala_mdp
# SIGNOFF_ARGS=--record renews runs/signoff.csv from a whole run
SIGNOFF_ARGS ?=
FINAL_CHECKS := fourstate-final scan-shift merged-gates-final vt-share-final check-floorplan clocks capture bypass-routed \
  drop-map test-final-checks test-merged-gates

signoff: finish macro-views
	@status=0; \
	signoff run signoff/chapala_mdp.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	for check in $(FINAL_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "OWN CHECK FAIL: $$check"; status=1; }; \
	done; \
	exit $$status

macro-views:
	python3 scripts/macro_power_views.py --out build/macro_views

final-checks:
	@status=0; \
	for check in $(FINAL_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "OWN CHECK FAIL: $$check"; status=1; }; \
	done; \
	exit $$status

fourstate-final:
	scripts/run_fourstate.sh --odb $(RESULTS)/6_final.odb --build build/checks/fourstate_final

scan-shift:
	scripts/run_scan_shift.sh --odb $(RESULTS)/6_final.odb --build build/checks/scan_shift

vt-share-final:
	python3 scripts/check_vt_share.py $(RESULTS)/6_final.odb

# No wire on the reserved M7 tracks, and no signal above M7
bypass-routed:
	python3 scripts/check_bypass_routed.py $(RESULTS)/6_final.def

# Merged clock gates against their divided clocks, on the tree step's database and on the final one
merged-gates-cts:
	scripts/run_merged_gates.sh --odb $(RESULTS)/4_cts.odb --build build/checks/merged_gates_cts

merged-gates-final:
	scripts/run_merged_gates.sh --odb $(RESULTS)/6_final.odb --build build/checks/merged_gates_final

# Show the merged gate check failing on a gate that takes its functional enable alone
# The bad copy is made from the netlist of the last merged-gates-final run.
MERGED_GATES_NETLIST ?= build/checks/merged_gates_final/netlist.v
test-merged-gates:
	@mkdir -p build/checks/merged_gates_bad
	python3 tests/cases/checks/merged_gate_bypass.py --netlist $(MERGED_GATES_NETLIST) \
	  --output build/checks/merged_gates_bad/bypassed.v
	! scripts/run_merged_gates.sh --netlist build/checks/merged_gates_bad/bypassed.v \
	  --build build/checks/merged_gates_bad/run | tee build/checks/merged_gates_bad/run.log
	grep -Eq '^merged gates: core cycle [0-9]+, clock_mac_gate_[0-9]+(_part[0-9]+)? is 1 with no clk_mac edge' \
	  build/checks/merged_gates_bad/run.log

# Drop map of the north macro row from sign-off's drop analysis
drop-map:
	python3 scripts/drop_map.py --ir $(SIGNOFF_OUT)/ir --def $(RESULTS)/6_final.def --out build/checks/drop_map

# Show the final checks failing on bad inputs, each for its own reason
test-final-checks:
	@mkdir -p build/checks/bad
	python3 tests/cases/checks/bypass_intruder.py $(RESULTS)/6_final.def build/checks/bad/intruder.def
	! python3 scripts/check_bypass_routed.py build/checks/bad/intruder.def | tee build/checks/bad/intruder.log
	grep -q 'signal nets on reserved M7 tracks' build/checks/bad/intruder.log
	! EXTRA_SDC=tests/cases/checks/clocks_late_core.sdc SESSION=$(SIGNOFF_OUT)/timing/func/FF \
	  REPORT=build/checks/bad/clocks_late_core.txt openroad -no_init -exit scripts/report_clocks.tcl
	grep -Eq '^clk_core +[0-9]+ +[0-9.]+ +[0-9.]+ +[0-9.]+ +350 +FAIL' build/checks/bad/clocks_late_core.txt
	! EXTRA_SDC=tests/cases/checks/capture_short_hold.sdc SESSION=$(SIGNOFF_OUT)/timing/shift/FF \
	  REPORT=build/checks/bad/capture_short_hold.txt openroad -no_init -exit scripts/report_capture.tcl \
	  | tee build/checks/bad/capture_short_hold.log
	grep -Eq '^CAPTURE FAIL: corner FF, .*hold -[0-9.]+ ps \([1-9][0-9]* failing\)' build/checks/bad/capture_short_hold.log
	python3 tests/cases/checks/drop_hot.py $(SIGNOFF_OUT)/ir build/checks/bad/ir
	! python3 scripts/drop_map.py --ir build/checks/bad/ir --def $(RESULTS)/6_final.def --out build/checks/bad/drop_map \
	  | tee build/checks/bad/drop_map.log
	grep -q 'over the north row' build/checks/bad/drop_map.log
	python3 tests/scan/break_chain.py --netlist build/checks/scan_shift/netlist.v \
	  --chains $(REPORTS)/scan_chains.txt --output build/checks/bad/scan_broken.v
	! scripts/run_scan_shift.sh --netlist build/checks/bad/scan_broken.v --build build/checks/bad/scan \
	  | tee build/checks/bad/scan.log
	grep -Eq 'chain [0-9]+, cycle [0-9]+, scan_out' build/checks/bad/scan.log

# Insertion and skew from sign-off's timing sessions, one corner a session
clocks:
	@mkdir -p build/checks
	@status=0; \
	for corner in SS FF; do \
	  SESSION=$(SIGNOFF_OUT)/timing/func/$$corner REPORT=build/checks/clocks_func_$$corner.txt \
	    openroad -no_init -exit scripts/report_clocks.tcl || status=1; \
	done; \
	exit $$status

# Scan capture (scan_mode 1, scan_en 0) from sign-off's shift-mode timing sessions, one corner a session
capture:
	@mkdir -p build/checks
	@status=0; \
	for corner in SS TT FF; do \
	  SESSION=$(SIGNOFF_OUT)/timing/shift/$$corner REPORT=build/checks/capture_$$corner.txt \
	    openroad -no_init -exit scripts/report_capture.tcl || status=1; \
	done; \
	exit $$status

# Hand-off views for chip integration, from the final database and sign-off's parasitics and timing sessions
HANDOFF_DB ?= $(RESULTS)/6_final.odb
HANDOFF_GDS ?= $(dir $(HANDOFF_DB))6_final.gds
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF_OUT ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_VIEWS := chapala_mdp.lef chapala_mdp_func_SS.lib chapala_mdp_func_FF.lib chapala_mdp_pins.txt chapala_mdp_scan.txt

handoff:
	scripts/handoff.sh --db $(HANDOFF_DB) --gds $(HANDOFF_GDS) --signoff $(HANDOFF_SIGNOFF) --out $(HANDOFF_OUT) \
		--threads $(HANDOFF_THREADS)

# Copy the rebuilt views that signoff/chapala_mdp.toml names under [[rebuilt]] into views/
# Views of any database but 6_final.odb, or from a stand-in session, are refused.
handoff-views-commit:
	@for view in $(HANDOFF_VIEWS); do \
	  head -n 2 $(HANDOFF_OUT)/$$view | grep -q "from 6_final.odb" && ! head -n 2 $(HANDOFF_OUT)/$$view | grep -q standin || \
	    { echo "$(HANDOFF_OUT)/$$view is missing or was not built from 6_final.odb and sign-off's sessions"; exit 1; }; \
	done
	@mkdir -p views
	@for view in $(HANDOFF_VIEWS); do cp $(HANDOFF_OUT)/$$view views/$$view && echo "copied views/$$view"; done

# Show the hand-off failing on bad inputs; needs the views of make handoff
test-handoff:
	tests/handoff/run_bad_inputs.sh --db $(HANDOFF_DB) --signoff $(HANDOFF_SIGNOFF) --views $(HANDOFF_OUT) \
		--out build/handoff_cases

# Estimated parasitics and timing sessions of a placed database, to run make handoff before routing
HANDOFF_STANDIN ?= build/handoff_standin

handoff-standin:
	DB=$(HANDOFF_DB) OUT=$(HANDOFF_STANDIN) openroad -no_init -no_splash -exit scripts/handoff_standin.tcl

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects
