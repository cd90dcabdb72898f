# Project checks that sign-off does not make

CHECKS := build/checks
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
IVERILOG ?= iverilog -g2012
OPENROAD_CHECK ?= openroad -exit -no_splash -threads 4
STA ?= sta -no_splash -exit -threads 4
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
CHECKS_MAKE = $(MAKE) --no-print-directory -f scripts/checks.mk

.PHONY: script-checks script-checks-bad xcheck xcheck-bad scan-check scan-check-bad flat-timing flat-timing-bad \
	vt-share vt-share-bad clock-report clock-report-bad fst_top-bumps bump-map ir-shares ir-split ir-split-bad \
	spare-check spare-check-bad input-budget input-budget-bad layout-gaps layout-gaps-bad

# Every check to its end, each with its own log
CHECK_RUNS := xcheck scan-check:fst_bank scan-check:fst_front scan-check:fst_top flat-timing vt-share clock-report ir-split \
	spare-check:fst_bank spare-check:fst_front spare-check:fst_top input-budget layout-gaps:fst_bank layout-gaps:fst_front \
	layout-gaps:fst_top

script-checks:
	@mkdir -p $(CHECKS)
	@status=0; for run in $(CHECK_RUNS); do \
		target=$${run%%:*}; level=$${run#$$target}; level=$${level#:}; log=$(CHECKS)/$$target$${level:+.$$level}.log; \
		if $(CHECKS_MAKE) $$target $${level:+LEVEL=$$level} > $$log 2>&1; then echo "pass  $$run"; \
		else echo "FAIL  $$run, see $$log"; status=1; fi; \
	done; exit $$status

script-checks-bad: xcheck-bad scan-check-bad flat-timing-bad vt-share-bad clock-report-bad ir-split-bad spare-check-bad \
	input-budget-bad layout-gaps-bad

# Expect a check to fail on a bad input, and for the reason given: make target, log, pattern
define expect_failure
	@mkdir -p $(dir $(2))
	@if $(CHECKS_MAKE) $(1) > $(2) 2>&1; then \
		echo "$(1) passed on a bad input, see $(2)"; exit 1; fi
	@grep -q -e '$(3)' $(2) || { tail -20 $(2); echo "$(1) failed, but not with '$(3)'"; exit 1; }
	@echo "$(1) failed on its bad input as expected: $$(grep -m1 -e '$(3)' $(2))"
endef

# Reset X check
# RTL in the order of the top's design file, else the packages first. The sensor stub and the kit SRAM give way
# to the bench models, and the kit's own cell model of ICGx1 serves in Icarus.
XCHECK_DESIGN ?= $(firstword $(wildcard design.json designs/fst_top.json))
ifneq ($(XCHECK_DESIGN),)
XCHECK_RTL ?= $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(XCHECK_DESIGN)"))["files"])' \
	|| echo unreadable-$(XCHECK_DESIGN))
else
XCHECK_RTL ?= rtl/fst_pkg.sv rtl/fst_hash_pkg.sv \
	$(filter-out rtl/fst_pkg.sv rtl/fst_hash_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
XCHECK_SWAP ?=
XCHECK_OUT ?= $(CHECKS)/xcheck
XCHECK_CELLS := $(firstword $(wildcard $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_*.v) missing-kit-SEQ-model)
xcheck_swapped = $(or $(word 2,$(subst =, ,$(filter $(1)=%,$(XCHECK_SWAP)))),$(1))
XCHECK_FILES = $(foreach file,$(filter-out rtl/fst_sensor.sv tb/models/%,$(XCHECK_RTL)),$(call xcheck_swapped,$(file))) \
	tb/models/fakeram_256x128.sv tb/models/fst_sensor_model.sv scripts/fst_xcheck_tb.sv $(XCHECK_CELLS)

xcheck:
	@mkdir -p $(XCHECK_OUT)
	@rm -f $(XCHECK_OUT)/run.log
	$(IVERILOG) -s fst_xcheck_tb -o $(XCHECK_OUT)/xcheck.vvp $(XCHECK_FILES) > $(XCHECK_OUT)/compile.log 2>&1 \
		|| { grep -v -e 'sorry: constant selects' -e 'sorry: ifnone' -e 'System task' $(XCHECK_OUT)/compile.log | tail -20; exit 1; }
	vvp -n $(XCHECK_OUT)/xcheck.vvp > $(XCHECK_OUT)/run.log 2>&1 || { tail -20 $(XCHECK_OUT)/run.log; exit 1; }
	@grep '^XCHECK' $(XCHECK_OUT)/run.log
	@grep '^XCHECK' $(XCHECK_OUT)/run.log | tail -1 | grep -qx 'XCHECK PASS'

# The bad run must show an unknown that the run on the unchanged RTL does not show, or shows later. This holds
# while the RTL itself still fails the check.
xcheck-bad:
	@mkdir -p $(CHECKS)/bad
	-@$(CHECKS_MAKE) xcheck XCHECK_SWAP="$(XCHECK_SWAP)" > $(CHECKS)/xcheck.log 2>&1
	-@$(CHECKS_MAKE) xcheck XCHECK_OUT=$(CHECKS)/bad/xcheck \
		XCHECK_SWAP="$(XCHECK_SWAP) rtl/fst_link_tx.sv=tests/cases/checks/fst_link_tx_no_reset.sv" \
		> $(CHECKS)/bad/xcheck.log 2>&1
	@test -f $(XCHECK_OUT)/run.log || { echo "xcheck-bad: the unchanged RTL did not run, see $(CHECKS)/xcheck.log"; exit 1; }
	@test -f $(CHECKS)/bad/xcheck/run.log || { echo "xcheck-bad: the bad input did not run, see $(CHECKS)/bad/xcheck.log"; exit 1; }
	@awk '/^XCHECK cycle .* is unknown$$/ { name = $$0; sub(/^XCHECK cycle [0-9]+: /, "", name); \
		cycle = $$3 + 0; if (FILENAME == ARGV[1]) good[name] = cycle; else if (!(name in good) || cycle < good[name]) { \
		if (++found <= 3) print "xcheck-bad: caught as expected, " $$0 } } END { exit !found }' \
		$(XCHECK_OUT)/run.log $(CHECKS)/bad/xcheck/run.log || { echo "xcheck-bad: the missing reset was not seen"; exit 1; }

# Netlists and cell models for the netlist checks
# A level's netlist is sign-off's final one where it exists, else one written from its latest stage database.
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
level_database = $(lastword $(wildcard $(addprefix build/$(1)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))
level_netlist = $(or $(wildcard build/signoff/$(1)/layout/final.v),$(CHECKS)/netlists/$(1).v)

.PHONY: checks-force
checks-force:

$(CHECKS)/netlists/%.v: checks-force
	@mkdir -p $(dir $@)
	@test -n "$(call level_database,$*)" || { echo "missing file: no netlist or stage database of $*"; exit 1; }
	@echo "$*: netlist written from $(call level_database,$*)"
	@DATABASE=$(call level_database,$*) NETLIST=$@ $(OPENROAD_CHECK) scripts/write_netlist.tcl > $@.log 2>&1 \
		|| { tail -20 $@.log; exit 1; }

# Cell models from the kit's Liberty. Their flops update by nonblocking assignment, so a zero-delay clock tree
# cannot race the chain as it can with the kit's UDP models. Yosys leaves the clock gate out, so scripts/models
# has that one.
$(CELL_MODELS):
	@mkdir -p $(dir $@)
	yosys -q -l $@.log -p "$(foreach lib,$(sort $(wildcard $(KIT_LIB)/asap7sc7p5t_*_*VT_TT_nldm_*.lib*)), \
		read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# Scan shift simulation of one level, through the partitions' netlists at the top
SCAN_LEVEL ?= $(or $(LEVEL),fst_bank)
SCAN_OUT ?= $(CHECKS)/scan/$(SCAN_LEVEL)
SCAN_NETLISTS ?= $(call level_netlist,$(SCAN_LEVEL)) \
	$(if $(filter fst_top,$(SCAN_LEVEL)),$(call level_netlist,fst_front) $(call level_netlist,fst_bank))

scan-check: $(CELL_MODELS) $(filter $(CHECKS)/netlists/%,$(SCAN_NETLISTS))
	@mkdir -p $(SCAN_OUT)
	@rm -f $(SCAN_OUT)/run.log
	LEVEL=$(SCAN_LEVEL) NETLISTS="$(SCAN_NETLISTS)" OUT=$(SCAN_OUT) $(OPENROAD_CHECK) scripts/scan_chains.tcl \
		> $(SCAN_OUT)/trace.log 2>&1 || { grep -e '^SCAN' -e ERROR $(SCAN_OUT)/trace.log; tail -3 $(SCAN_OUT)/trace.log; exit 1; }
	@grep '^SCAN' $(SCAN_OUT)/trace.log
	$(IVERILOG) -DSCAN_LEVEL=$(SCAN_LEVEL) -I $(SCAN_OUT) -s fst_scan_tb -o $(SCAN_OUT)/scan.vvp scripts/fst_scan_tb.sv \
		$(SCAN_NETLISTS) $(CELL_MODELS) scripts/models/ICGx1_ASAP7_75t_R.v $(SCAN_OUT)/physical_cells.v \
		tb/models/fakeram_256x128.sv tb/models/fst_sensor_model.sv > $(SCAN_OUT)/compile.log 2>&1 \
		|| { tail -20 $(SCAN_OUT)/compile.log; exit 1; }
	vvp -n $(SCAN_OUT)/scan.vvp > $(SCAN_OUT)/run.log 2>&1 || { tail -20 $(SCAN_OUT)/run.log; exit 1; }
	@grep '^SCAN' $(SCAN_OUT)/run.log
	@grep '^SCAN' $(SCAN_OUT)/run.log | tail -1 | grep -qx 'SCAN SHIFT PASS'

scan-check-bad:
	$(call expect_failure,scan-check SCAN_LEVEL=scan_case SCAN_NETLISTS=tests/cases/checks/scan_tied_enable.v \
		SCAN_OUT=$(CHECKS)/bad/scan_tied_enable,$(CHECKS)/bad/scan_tied_enable.log,SCAN chain 1: .* bits wrong)
	$(call expect_failure,scan-check SCAN_LEVEL=scan_case SCAN_NETLISTS=tests/cases/checks/scan_open_link.v \
		SCAN_OUT=$(CHECKS)/bad/scan_open_link,$(CHECKS)/bad/scan_open_link.log,SCAN chain 1: after b_flop0)
	$(call expect_failure,scan-check SCAN_LEVEL=fst_top SCAN_NETLISTS=tests/cases/checks/scan_sensor_command.v \
		SCAN_OUT=$(CHECKS)/bad/scan_sensor_command,$(CHECKS)/bad/scan_sensor_command.log,SCAN sensor cmd not zero)

# Flat timing across both levels on sign-off's final netlists and parasitics: setup at SS and hold at FF, both modes
FLAT_OUT ?= $(CHECKS)/flat
FLAT_RUNS ?= func:SS func:FF shift:SS shift:FF
FLAT_ROOT ?= build/signoff
FLAT_SDC ?= constraints/fst_top.sdc
FLAT_TOP ?= fst_top
FLAT_LEVELS ?= fst_top {{}} fst_front u_front fst_bank {u_bank0 u_bank1 u_bank2 u_bank3}

flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; for run in $(FLAT_RUNS); do \
		mode=$${run%:*}; corner=$${run#*:}; log=$(FLAT_OUT)/$$mode.$$corner.log; \
		MODE=$$mode CORNER=$$corner FLAT_ROOT='$(FLAT_ROOT)' FLAT_SDC='$(FLAT_SDC)' FLAT_TOP='$(FLAT_TOP)' \
			FLAT_LEVELS='$(FLAT_LEVELS)' $(STA) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
		grep '^FLAT' $$log || { tail -5 $$log; status=1; }; \
		tail -1 $$log | grep -q '^FLAT PASS' || status=1; \
	done; exit $$status

flat-timing-bad:
	$(call expect_failure,flat-timing FLAT_RUNS=func:SS FLAT_OUT=$(CHECKS)/bad/flat \
		FLAT_ROOT=tests/cases/checks/flat_timing FLAT_SDC=tests/cases/checks/flat_timing/case.sdc FLAT_TOP=case_top \
		FLAT_LEVELS="case_top {{}} case_part u_part",$(CHECKS)/bad/flat.log,FLAT unannotated net at u_part/flop/QN)
	$(call expect_failure,flat-timing FLAT_RUNS=func:SS FLAT_OUT=$(CHECKS)/bad/flat_gated \
		FLAT_ROOT=tests/cases/checks/flat_gated FLAT_SDC=tests/cases/checks/flat_gated/case.sdc FLAT_TOP=case_top \
		FLAT_LEVELS="case_top {{}}",$(CHECKS)/bad/flat_gated.log,FLAT register without a clock arrival: flop/CLK)

# SLVT share of cells, at most the specification's 25%, per level and over the hierarchy with every bank counted
VT_LIMIT := 25
VT_LEVEL ?= $(or $(LEVEL),fst_top)
VT_NETLISTS ?= $(call level_netlist,$(VT_LEVEL)) \
	$(if $(filter fst_top,$(VT_LEVEL)),$(call level_netlist,fst_front) $(call level_netlist,fst_bank))
VT_OUT ?= $(CHECKS)/vt

vt-share: $(filter $(CHECKS)/netlists/%,$(VT_NETLISTS))
	@mkdir -p $(VT_OUT)
	LEVEL=$(VT_LEVEL) NETLISTS="$(VT_NETLISTS)" LIMIT=$(VT_LIMIT) $(OPENROAD_CHECK) scripts/vt_share.tcl \
		> $(VT_OUT)/$(VT_LEVEL).log 2>&1 || { grep -e '^VT' -e ERROR $(VT_OUT)/$(VT_LEVEL).log; exit 1; }
	@grep '^VT' $(VT_OUT)/$(VT_LEVEL).log
	@tail -1 $(VT_OUT)/$(VT_LEVEL).log | grep -qx 'VT PASS'

vt-share-bad:
	$(call expect_failure,vt-share VT_LEVEL=vt_case VT_NETLISTS=tests/cases/checks/vt_heavy.v,$(CHECKS)/bad/vt.log,SLVT (50.0%))

# Clock insertion delay and skew of each level at SS and FF, from sign-off's layout and parasitics where they
# exist, else from the latest stage database that has a clock tree. A report, with no limit to hold.
CLOCK_LEVELS ?= $(or $(LEVEL),fst_bank fst_front fst_top)
CLOCK_OUT ?= $(CHECKS)/clock
CLOCK_ROOT ?= build

clock-report:
	@mkdir -p $(CLOCK_OUT)
	@status=0; for level in $(CLOCK_LEVELS); do \
		database=""; \
		for candidate in $(CLOCK_ROOT)/signoff/$$level/layout/final.odb \
			$(CLOCK_ROOT)/$$level/6_final.odb $(CLOCK_ROOT)/$$level/5_route.odb $(CLOCK_ROOT)/$$level/4_cts.odb; do \
			if [ -f $$candidate ]; then database=$$candidate; break; fi; \
		done; \
		if [ -z "$$database" ]; then echo "CLOCK missing file: no database with a clock tree for $$level"; status=1; continue; fi; \
		for corner in SS FF; do \
			spef=""; \
			case $$database in */signoff/*) spef=$(CLOCK_ROOT)/signoff/$$level/parasitics/$$corner.spef;; esac; \
			log=$(CLOCK_OUT)/$$level.$$corner.log; \
			LEVEL=$$level CORNER=$$corner DATABASE=$$database SPEF=$$spef $(OPENROAD_CHECK) scripts/clock_report.tcl \
				> $$log 2>&1 || status=1; \
			grep -e '^CLOCK' -e ERROR $$log || { tail -5 $$log; status=1; }; \
			tail -1 $$log | grep -qx 'CLOCK DONE' || status=1; \
		done; \
	done; exit $$status

clock-report-bad:
	@mkdir -p $(CHECKS)/bad
	@if LEVEL=clock_case CORNER=SS DATABASE=tests/cases/checks/clock_unclocked.def SDC=tests/cases/checks/clock_case.sdc \
		$(OPENROAD_CHECK) scripts/clock_report.tcl > $(CHECKS)/bad/clock.log 2>&1; then \
		echo "clock-report passed on a bad input, see $(CHECKS)/bad/clock.log"; exit 1; fi
	@grep -q 'CLOCK 1 clock pins with no clock arrival' $(CHECKS)/bad/clock.log \
		|| { tail -20 $(CHECKS)/bad/clock.log; echo "clock-report failed, but not on the open clock pin"; exit 1; }
	@echo "clock-report failed on its bad input as expected: $$(grep -m1 'no clock arrival' $(CHECKS)/bad/clock.log)"

# Bump map of the top's IR drop, written into signoff/ from the top database, and held to the latest database
BUMP_DATABASE ?= $(lastword $(sort $(wildcard build/fst_top/[2-6]_*.odb)))
BUMP_MAP ?= signoff/fst_top_bumps.toml
BUMP_OUT ?= $(CHECKS)/ir

fst_top-bumps:
	@test -n "$(BUMP_DATABASE)" || { echo "BUMPS missing file: no top database"; exit 1; }
	DATABASE=$(BUMP_DATABASE) OUT=signoff/fst_top_bumps.toml $(OPENROAD_CHECK) scripts/bump_sources.tcl

bump-map:
	@mkdir -p $(BUMP_OUT)
	@test -n "$(BUMP_DATABASE)" || { echo "BUMPS missing file: no top database"; exit 1; }
	@test -f $(BUMP_MAP) || { echo "BUMPS missing file $(BUMP_MAP)"; exit 1; }
	@DATABASE=$(BUMP_DATABASE) OUT=$(BUMP_OUT)/bumps.toml $(OPENROAD_CHECK) scripts/bump_sources.tcl \
		> $(BUMP_OUT)/bumps.log 2>&1 || { grep -e '^BUMPS' -e ERROR $(BUMP_OUT)/bumps.log; tail -3 $(BUMP_OUT)/bumps.log; exit 1; }
	@grep '^BUMPS' $(BUMP_OUT)/bumps.log
	@diff $(BUMP_OUT)/bumps.toml $(BUMP_MAP) > $(BUMP_OUT)/bumps.diff \
		|| { echo "BUMPS FAIL $(BUMP_MAP) differs from the bumps of $(BUMP_DATABASE) (left):"; head -20 $(BUMP_OUT)/bumps.diff; exit 1; }
	@echo "BUMPS PASS $(BUMP_MAP) equals the bumps of $(BUMP_DATABASE)"

# IR drop shared out between the levels: each level within its own limit, and on every supply the top with its
# worst partition within the specification's 2%. The figures come from each level's own sign-off run.
IR_TOTAL := 2
IR_ROOT ?= build/signoff
IR_RUN_fst_top ?= $(IR_ROOT)/fst_top
IR_RUN_fst_bank ?= $(IR_ROOT)/fst_bank
IR_RUN_fst_front ?= $(IR_ROOT)/fst_front
IR_LEVELS ?= fst_top:VDD,VSS,VDDA=$(IR_RUN_fst_top)/report.json fst_bank:VDD,VSS=$(IR_RUN_fst_bank)/report.json \
	fst_front:VDD,VSS=$(IR_RUN_fst_front)/report.json

ir-shares:
	$(PYTHON) scripts/ir_split.py --total $(IR_TOTAL) $(IR_LEVELS)

ir-split: bump-map ir-shares

IR_BAD := tests/cases/checks/ir_split
IR_BAD_LEVELS := fst_top:VDD,VSS,VDDA=$(IR_BAD)/fst_top.json fst_bank:VDD,VSS=$(IR_BAD)/fst_bank.json \
	fst_front:VDD,VSS=$(IR_BAD)/fst_front.json

ir-split-bad:
	$(call expect_failure,ir-shares IR_LEVELS="$(IR_BAD_LEVELS)",$(CHECKS)/bad/ir_top_share.log,IR FAIL fst_top VDD: 1.620)
	$(call expect_failure,ir-shares IR_LEVELS="$(IR_BAD_LEVELS)",$(CHECKS)/bad/ir_missing.log,IR FAIL fst_top VDDA: no drop figure)
	$(call expect_failure,ir-shares IR_LEVELS="$(IR_BAD_LEVELS)",$(CHECKS)/bad/ir_sum.log,IR FAIL sum VSS: 2.020)
	$(call expect_failure,bump-map BUMP_MAP=tests/cases/checks/ir_split_bumps_moved.toml BUMP_OUT=$(CHECKS)/bad/bumps,$(CHECKS)/bad/ir_bumps.log,147.648)

# Spare cells of each level's final database held to the level's plan
SPARE_LEVEL ?= $(or $(LEVEL),fst_bank)
SPARE_DATABASE ?= build/$(SPARE_LEVEL)/6_final.odb
SPARE_OUT ?= $(CHECKS)/spares

spare-check:
	@mkdir -p $(SPARE_OUT)
	@test -f $(SPARE_DATABASE) || { echo "SPARES missing file $(SPARE_DATABASE)"; exit 1; }
	LEVEL=$(SPARE_LEVEL) DATABASE=$(SPARE_DATABASE) SPARES_USED="$(SPARES_USED)" $(OPENROAD_CHECK) scripts/spare_check.tcl \
		> $(SPARE_OUT)/$(SPARE_LEVEL).log 2>&1 || { grep -e '^SPARES' -e '^spares' -e ERROR $(SPARE_OUT)/$(SPARE_LEVEL).log; exit 1; }
	@grep -e '^spares' -e '^SPARES' $(SPARE_OUT)/$(SPARE_LEVEL).log

SPARE_BAD_FINDINGS := 'issue_0 has 3 NAND2x1_ASAP7_75t_R, planned 4' 'input B is open' 'output Y drives' 'is UNPLACED' \
	'input D is not tied' 'input SI is open' 'QN does not reach' 'cluster extra_0 is not in the plan' \
	'cluster update_0 has no spare cells' 'register threshold_q of purge lies' \
	'spare_issue_0_1: supply pin VDD is open' 'spare_issue_0_tie_high: supply pin VSS is on VDD' \
	'spare_issue_0_4: CLK is on spare_issue_0_low' 'spare_issue_0_4: SI is on spare_issue_0_low' \
	'spare_issue_0_2: input A is tied by spare_issue_0_tie_high' 'cluster purge_0 lies'
SPARE_BAD_DONT_TOUCH := 'spare spare_issue_0_0 is not dont_touch' 'spare flop spare_issue_0_3 is dont_touch' \
	'tie net spare_issue_0_high is not dont_touch'
SPARE_BAD_DATABASE := $(CHECKS)/bad/fst_bank_bad_spares.odb

# The DEF run must say that it left dont_touch alone, and the database written from the same DEF carries the
# dont_touch faults
spare-check-bad:
	$(call expect_failure,spare-check SPARE_LEVEL=fst_bank SPARE_DATABASE=tests/cases/checks/fst_bank_bad_spares.def \
		SPARE_OUT=$(CHECKS)/bad/spares,$(CHECKS)/bad/spares.log,SPARES FAIL: .* findings)
	@for finding in $(SPARE_BAD_FINDINGS); do \
		grep '^SPARES FAIL' $(CHECKS)/bad/spares.log | grep -q "$$finding" \
			|| { echo "spare-check missed: $$finding"; exit 1; }; \
	done
	@grep -q '^spares: dont_touch NOT CHECKED' $(CHECKS)/bad/spares.log \
		|| { echo "spare-check did not say that dont_touch went unchecked on a DEF"; exit 1; }
	@! grep -q '^SPARES FAIL.*dont_touch' $(CHECKS)/bad/spares.log \
		|| { echo "spare-check judged dont_touch on a DEF"; exit 1; }
	@echo "spare-check found every planted fault in the DEF: $$(grep -c '^SPARES FAIL ' $(CHECKS)/bad/spares.log) findings"
	@mkdir -p $(dir $(SPARE_BAD_DATABASE))
	OUTPUT=$(SPARE_BAD_DATABASE) $(OPENROAD_CHECK) tests/cases/checks/fst_bank_bad_spares_db.tcl \
		> $(CHECKS)/bad/spares_database_write.log 2>&1 || { tail -20 $(CHECKS)/bad/spares_database_write.log; exit 1; }
	$(call expect_failure,spare-check SPARE_LEVEL=fst_bank SPARE_DATABASE=$(SPARE_BAD_DATABASE) \
		SPARE_OUT=$(CHECKS)/bad/spares_database,$(CHECKS)/bad/spares_database.log,SPARES FAIL: .* findings)
	@for finding in $(SPARE_BAD_FINDINGS) $(SPARE_BAD_DONT_TOUCH); do \
		grep '^SPARES FAIL' $(CHECKS)/bad/spares_database.log | grep -q "$$finding" \
			|| { echo "spare-check missed in the database: $$finding"; exit 1; }; \
	done
	@test $$(grep -c '^SPARES FAIL.*dont_touch' $(CHECKS)/bad/spares_database.log) -eq 3 \
		|| { grep '^SPARES FAIL.*dont_touch' $(CHECKS)/bad/spares_database.log; echo "spare-check judged dont_touch on more than the planted cells"; exit 1; }
	@echo "spare-check found every planted fault in the database: $$(grep -c '^SPARES FAIL ' $(CHECKS)/bad/spares_database.log) findings"

# Partition inputs that top ports drive with no register between: a minimum input delay of 0 in each partition's
# SDC, in both modes. The pins come from the top's synthesized netlist, the delays from each SDC as the timer reads it.
BUDGET_OUT ?= $(CHECKS)/input_budget
BUDGET_TOP ?= build/fst_top/1_synth.v
BUDGET_SDC_fst_front ?= constraints/fst_front.sdc
BUDGET_SDC_fst_bank ?= constraints/fst_bank.sdc

input-budget:
	@mkdir -p $(BUDGET_OUT)
	@test -f $(BUDGET_TOP) || { echo "BUDGET FAIL missing $(BUDGET_TOP)"; exit 1; }
	@for level in fst_front fst_bank; do for mode in func shift; do \
		sdc=$(BUDGET_SDC_fst_front); test $$level = fst_bank && sdc=$(BUDGET_SDC_fst_bank); \
		LEVEL=$$level NETLIST=build/$$level/1_synth.v SDC=$$sdc MODE=$$mode OUT=$(BUDGET_OUT)/$$level.$$mode.sdc \
			$(STA) scripts/input_budget.tcl > $(BUDGET_OUT)/$$level.$$mode.log 2>&1 \
			|| { tail -5 $(BUDGET_OUT)/$$level.$$mode.log; echo "BUDGET FAIL $$level $$mode: the timer did not write its SDC"; exit 1; }; \
	done; done
	$(PYTHON) scripts/input_budget.py $(BUDGET_TOP) $(foreach level,fst_front fst_bank,$(foreach mode,func shift,$(level):$(mode):$(BUDGET_OUT)/$(level).$(mode).sdc))

input-budget-bad:
	$(call expect_failure,input-budget BUDGET_SDC_fst_front=tests/cases/checks/input_budget/fst_front_all_registered.sdc \
		BUDGET_OUT=$(CHECKS)/bad/input_budget,$(CHECKS)/bad/input_budget.log,BUDGET fst_front func: desc_data)

# Cut spacing and straight wires over the whole die of a level's GDS. Sign-off's drc reads a sample of the windows
# of a large die, and its deck passes some cuts that overlap or nearly touch.
LAYOUT_GDS ?= build/$(or $(LEVEL),fst_top)/6_final.gds

layout-gaps:
	@test -f $(LAYOUT_GDS) || { echo "layout gaps: missing file $(LAYOUT_GDS)"; exit 1; }
	$(PYTHON_KLAYOUT) scripts/layout_gaps.py $(LAYOUT_GDS)

layout-gaps-bad:
	@mkdir -p $(CHECKS)/bad
	$(PYTHON_KLAYOUT) tests/cases/checks/layout_gaps_case.py $(CHECKS)/bad/layout_gaps_case.gds
	$(call expect_failure,layout-gaps LAYOUT_GDS=$(CHECKS)/bad/layout_gaps_case.gds,$(CHECKS)/bad/layout_gaps.log,V7 cuts 0 nm apart)
	@grep -q 'V7 cuts 40 nm apart' $(CHECKS)/bad/layout_gaps.log || { echo "layout-gaps missed the corner gap"; exit 1; }
	@grep -q 'M7 shape with a bend' $(CHECKS)/bad/layout_gaps.log || { echo "layout-gaps missed the bend"; exit 1; }
	@! grep -q 'at (1.078, 1.000)' $(CHECKS)/bad/layout_gaps.log || { echo "layout-gaps flagged the legal pair"; exit 1; }
	@echo "layout-gaps found the three planted faults and passed the legal pair"
