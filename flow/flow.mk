# Partition flow: make LEVEL-STAGE, for example fst_bank-place. Stages after global route: detail, extract (SPEF of
# the routed database), eco (6_final.odb), gds, abstract (LEF and Liberty for the top) and picture.
# A stage runs again when the content of its own inputs changes or an earlier stage was rebuilt. File dates of the
# checkout are not used, because the checkout is laid down anew while build/ persists.

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
YOSYS ?= yosys
OPENROAD ?= openroad -exit -no_splash -threads 4

PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
# The extract and eco stages alone read their own library files, so a change there reruns only those stages.
# The spare cells are placed in the place stage, and later stages only pad them, so their procs are inputs of
# the stages that legalise and the plan is an input of the place stage alone.
STAGE_LIBRARY := flow/lib/check_floorplan.tcl flow/lib/abstract.tcl flow/lib/extract.tcl flow/lib/eco.tcl \
	flow/lib/spares.tcl flow/lib/spare_check.tcl
FLOW_LIBRARY := $(sort $(filter-out $(STAGE_LIBRARY),$(wildcard flow/lib/*.tcl)))

# Inputs of each stage, beside the previous stage's output
flow_inputs_synth = flow/blocks/$(1)/synth.tcl flow/blocks/$(1)/files.f $(shell cat flow/blocks/$(1)/files.f 2>/dev/null)
flow_inputs_floorplan = flow/blocks/$(1)/floorplan.tcl flow/blocks/$(1)/power.tcl constraints/$(1).sdc
flow_inputs_place = flow/blocks/$(1)/place.tcl flow/blocks/$(1)/spares.tcl flow/lib/spares.tcl constraints/$(1).sdc
flow_inputs_cts = flow/blocks/$(1)/clock.tcl flow/lib/spares.tcl constraints/$(1).sdc
flow_inputs_route = flow/blocks/$(1)/route.tcl flow/lib/spares.tcl constraints/$(1).sdc
flow_inputs_detail = flow/blocks/$(1)/detail.tcl constraints/$(1).sdc
flow_inputs_extract = flow/lib/extract.tcl flow/lib/eco.tcl constraints/$(1).sdc
flow_inputs_eco = flow/blocks/$(1)/eco.tcl flow/lib/eco.tcl flow/lib/spares.tcl constraints/$(1).sdc

.PHONY: flow-force
flow-force:

# level, stage, output file, previous output (none for synthesis), tool command
define flow_stage
build/$(1)/$(2).inputs: flow-force
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@sha256sum $(FLOW_LIBRARY) flow/blocks/$(1)/setup.tcl $(call flow_inputs_$(2),$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi

build/$(1)/$(3): build/$(1)/$(2).inputs $(4)
	@echo "$(1) $(2): running, log in build/$(1)/logs/$(2).log"
	@BUILD=build/$(1) FILE_LIST=$$(or $$(FILE_LIST),flow/blocks/$(1)/files.f) $(5) > build/$(1)/logs/$(2).log 2>&1 \
	  || { tail -20 build/$(1)/logs/$(2).log; exit 1; }
	@grep -h "^$(basename $(3)):" build/$(1)/reports/$(basename $(3)).rpt 2>/dev/null || true

.PHONY: $(1)-$(2)
$(1)-$(2): build/$(1)/$(3)
endef

define flow_level
$(eval $(call flow_stage,$(1),synth,1_synth.v,,$(YOSYS) -c flow/blocks/$(1)/synth.tcl))
$(eval $(call flow_stage,$(1),floorplan,2_floorplan.odb,build/$(1)/1_synth.v,$(OPENROAD) flow/blocks/$(1)/floorplan.tcl))
$(eval $(call flow_stage,$(1),place,3_place.odb,build/$(1)/2_floorplan.odb,$(OPENROAD) flow/blocks/$(1)/place.tcl))
$(eval $(call flow_stage,$(1),cts,4_cts.odb,build/$(1)/3_place.odb,$(OPENROAD) flow/blocks/$(1)/clock.tcl))
$(eval $(call flow_stage,$(1),route,5_route.odb,build/$(1)/4_cts.odb,$(OPENROAD) flow/blocks/$(1)/route.tcl))
$(eval $(call flow_stage,$(1),detail,5_detail.odb,build/$(1)/5_route.odb,$(OPENROAD) flow/blocks/$(1)/detail.tcl))
$(eval $(call flow_stage,$(1),extract,5_extract.spef,build/$(1)/5_detail.odb,LEVEL=$(1) $(OPENROAD) flow/lib/extract.tcl))
$(eval $(call flow_stage,$(1),eco,6_final.odb,build/$(1)/5_extract.spef,$(OPENROAD) flow/blocks/$(1)/eco.tcl))

# GDS: the final DEF with the kit's cell layouts
build/$(1)/6_final.gds: build/$(1)/6_final.odb flow/lib/gds.py
	$(PYTHON_KLAYOUT) flow/lib/gds.py build/$(1)/6_final.def $$@ $(1) > build/$(1)/logs/gds.log 2>&1 \
	  || { tail -20 build/$(1)/logs/gds.log; exit 1; }
	@tail -1 build/$(1)/logs/gds.log

.PHONY: $(1)-gds
$(1)-gds: build/$(1)/6_final.gds

# Views for the top from the final database, one openroad session a corner, the LEF with the first
build/$(1)/abstract/$(1).lef: build/$(1)/6_final.odb flow/lib/abstract.tcl
	@mkdir -p build/$(1)/abstract
	@for corner in ss tt ff; do \
	  LEVEL=$(1) CORNER=$$$$corner DATABASE=build/$(1)/6_final.odb SPEF=build/$(1)/6_final.spef OUT=build/$(1)/abstract \
	    LEF=$$$$([ $$$$corner = ss ] && echo 1 || echo 0) $(OPENROAD) flow/lib/abstract.tcl \
	    > build/$(1)/logs/abstract_$$$$corner.log 2>&1 || { tail -20 build/$(1)/logs/abstract_$$$$corner.log; exit 1; }; \
	  grep -h '^abstract:' build/$(1)/logs/abstract_$$$$corner.log; \
	done

.PHONY: $(1)-abstract
$(1)-abstract: build/$(1)/abstract/$(1).lef

# Layout picture of the latest stage database for the run records
.PHONY: $(1)-picture
$(1)-picture:
	@database=$$$$(ls -t build/$(1)/[2-6]_*.odb | head -1); \
	  echo "read_db $$$$database" > build/$(1)/reports/picture.tcl; \
	  echo "write_def build/$(1)/reports/picture.def" >> build/$(1)/reports/picture.tcl; \
	  $(OPENROAD) build/$(1)/reports/picture.tcl > build/$(1)/logs/picture.log 2>&1 \
	  && QT_QPA_PLATFORM=offscreen $(PYTHON_KLAYOUT) flow/lib/picture.py build/$(1)/reports/picture.def \
	    build/$(1)/reports/$(1).png >> build/$(1)/logs/picture.log 2>&1 \
	  || { tail -20 build/$(1)/logs/picture.log; exit 1; }; \
	  echo "$(1): picture of $$$$database in build/$(1)/reports/$(1).png"

# Floorplan and scan targets held against the placed database
.PHONY: $(1)-check
$(1)-check: build/$(1)/3_place.odb
	BUILD=build/$(1) LEVEL=$(1) DATABASE=build/$(1)/3_place.odb $(OPENROAD) flow/lib/check_floorplan.tcl
endef

$(eval $(call flow_level,fst_bank))
$(eval $(call flow_level,fst_front))

# The floorplan check must fail on its bad bank floorplan, with each of these findings
BANK_FLOORPLAN_BAD_FINDINGS := 'allows only R0 MY' 'plain channel east of u_ram' 'on the top edge' 'supply pin VDD on M4' \
	'has no scan' 'does not reach scan_out'

.PHONY: fst_bank-check-bad
fst_bank-check-bad:
	@mkdir -p build/fst_bank/logs
	@if BUILD=build/fst_bank LEVEL=fst_bank DATABASE=tests/cases/fst_bank_bad_floorplan.def $(OPENROAD) \
		flow/lib/check_floorplan.tcl > build/fst_bank/logs/check_bad.log 2>&1; then \
		echo "fst_bank-check passed on its bad floorplan"; exit 1; fi
	@for finding in $(BANK_FLOORPLAN_BAD_FINDINGS); do \
		grep -q "$$finding" build/fst_bank/logs/check_bad.log || { echo "fst_bank-check missed: $$finding"; exit 1; }; \
	done
	@echo "fst_bank-check failed on its bad floorplan as expected: $$(grep -c '^FAIL' build/fst_bank/logs/check_bad.log) findings"

.PHONY: partitions-place
partitions-place: fst_bank-place fst_front-place
