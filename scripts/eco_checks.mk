# Own checks of the top's ECO, run beside those of the base top. Reads the variables of checks.mk and handoff.mk.

ifndef ECO_ABSTRACT
$(error scripts/eco_checks.mk needs flow/handoff.mk included ahead of it)
endif

.PHONY: eco-checks eco-flat-timing eco-scan-check eco-vt-share eco-ir-split eco-liberty-check

# Inputs
# The ECO's sign-off folder takes the place of the top's in every level list, and the partitions stay the
# base's own runs. The ECO's netlist is sign-off's where the record run has written it.
ECO_OUT ?= $(CHECKS)/$(ECO)
ECO_LEVELS = $(ECO) $(wordlist 2,$(words $(FLAT_LEVELS)),$(FLAT_LEVELS))
ECO_NETLIST ?= $(or $(wildcard $(FLAT_ROOT)/$(ECO)/layout/final.v),$(ECO_FINAL).v)
ECO_NETLISTS = $(ECO_NETLIST) $(call level_netlist,fst_front) $(call level_netlist,fst_bank)
ECO_BUMP_MAP ?= $(BUMP_MAP)

# One command a check, each on the base's own target
eco_run_flat-timing = $(CHECKS_MAKE) flat-timing FLAT_OUT=$(ECO_OUT)/flat FLAT_TOP=fst_top FLAT_LEVELS='$(ECO_LEVELS)'
eco_run_scan-check = $(CHECKS_MAKE) scan-check SCAN_LEVEL=fst_top SCAN_NETLISTS='$(ECO_NETLISTS)' SCAN_OUT=$(ECO_OUT)/scan
eco_run_vt-share = $(CHECKS_MAKE) vt-share VT_LEVEL=fst_top VT_NETLISTS='$(ECO_NETLISTS)' VT_OUT=$(ECO_OUT)/vt
eco_run_ir-split = $(CHECKS_MAKE) ir-split BUMP_DATABASE=$(ECO_FINAL).odb BUMP_MAP=$(ECO_BUMP_MAP) \
	BUMP_OUT=$(ECO_OUT)/ir IR_RUN_fst_top=$(IR_ROOT)/$(ECO)
eco_run_abstract = $(MAKE) --no-print-directory $(ECO_ABSTRACT)/fst_top.lef
eco_run_liberty-check = $(eco_run_abstract) && $(MAKE) --no-print-directory liberty-run \
	LIBERTY_MODEL=$(ECO_ABSTRACT)/fst_top LIBERTY_LEVELS='$(ECO_LEVELS)' LIBERTY_OUT=$(ECO_OUT)/liberty

# Every check to its end, each with its own log
ECO_CHECK_RUNS := flat-timing scan-check vt-share ir-split abstract liberty-check

eco-checks:
	@mkdir -p $(ECO_OUT)
	@status=0; \
	$(foreach check,$(ECO_CHECK_RUNS),log=$(ECO_OUT)/$(check).log; \
	if { $(eco_run_$(check)); } > $$log 2>&1; then echo "pass  $(check):$(ECO)"; \
	else echo "FAIL  $(check):$(ECO), see $$log"; status=1; fi;) \
	exit $$status

# A single check, printed as it runs
$(addprefix eco-,$(filter-out abstract,$(ECO_CHECK_RUNS))): eco-%:
	$(eco_run_$*)
