# Hand-off views for chip integration. Included after flow.mk, top.mk and checks.mk, whose variables it reads.

HANDOFF := build/handoff
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_PARTITIONS := fst_bank fst_front
HANDOFF_LEVELS := fst_top $(HANDOFF_PARTITIONS)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
TOP_FINAL ?= build/fst_top/6_final
TOP_SPEF ?= $(TOP_FINAL).spef
TOP_ABSTRACT := build/fst_top/abstract

handoff_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
handoff_empty :=
handoff_space := $(handoff_empty) $(handoff_empty)
level_final = $(if $(filter fst_top,$(1)),$(TOP_FINAL),$(PARTITION_ROOT)/$(1)/6_final)
level_views = $(if $(filter fst_top,$(1)),$(TOP_ABSTRACT),$(PARTITION_ROOT)/$(1)/abstract)

.PHONY: handoff fst_top-abstract liberty-check liberty-check-bad rebuilt-views

# Top views: the timing model at each corner from flat timing in a session of its own, on the partitions'
# netlists and parasitics, then the abstract LEF. A later ECO of the top can use the same recipe with its own
# database, flow parasitics and log folder.
TOP_MODEL_LEVELS = fst_top $(model_final).v $(model_spef) {{}} \
	fst_front $(@D)/netlists/fst_front.v $(PARTITION_ROOT)/fst_front/6_final.spef u_front \
	fst_bank $(@D)/netlists/fst_bank.v $(PARTITION_ROOT)/fst_bank/6_final.spef {u_bank0 u_bank1 u_bank2 u_bank3}
TOP_MODEL_INPUTS := flow/handoff/top_abstract.tcl flow/handoff/top_model.tcl flow/blocks/fst_top/views.tcl \
	$(PARTITION_ROOT)/fst_bank/abstract/fst_bank.lef $(PARTITION_ROOT)/fst_front/abstract/fst_front.lef

define top_views
@mkdir -p $(@D)/netlists $(model_logs)
@rm -f $@
@for level in $(HANDOFF_PARTITIONS); do \
  DATABASE=$(PARTITION_ROOT)/$$level/6_final.odb NETLIST=$(@D)/netlists/$$level.v $(OPENROAD) \
    scripts/write_netlist.tcl > $(model_logs)/abstract_netlist_$$level.log 2>&1 \
    || { tail -20 $(model_logs)/abstract_netlist_$$level.log; exit 1; }; \
done
@for corner in SS TT FF; do \
  CORNER=$$corner OUT=$(@D) LEVELS='$(TOP_MODEL_LEVELS)' $(STA) flow/handoff/top_model.tcl \
    > $(model_logs)/abstract_$$corner.log 2>&1 || { tail -20 $(model_logs)/abstract_$$corner.log; exit 1; }; \
  grep -h '^top_model:' $(model_logs)/abstract_$$corner.log; \
done
@DATABASE=$(model_final).odb OUT=$(@D) $(OPENROAD) flow/handoff/top_abstract.tcl \
  > $(model_logs)/abstract_lef.log 2>&1 || { rm -f $@; tail -20 $(model_logs)/abstract_lef.log; exit 1; }
@grep -h '^abstract:' $(model_logs)/abstract_lef.log
endef

$(TOP_ABSTRACT)/fst_top.lef: private model_final = $(TOP_FINAL)
$(TOP_ABSTRACT)/fst_top.lef: private model_spef = $(TOP_SPEF)
$(TOP_ABSTRACT)/fst_top.lef: private model_logs = build/fst_top/logs
$(TOP_ABSTRACT)/fst_top.lef: $(TOP_FINAL).odb $(TOP_MODEL_INPUTS)
	$(top_views)

fst_top-abstract: $(TOP_ABSTRACT)/fst_top.lef

# Files of the hand-off: kind, name in the folder, source, the database it came from and the design it belongs
# to. Kind copy is copied, signoff is copied from a sign-off run that read this very database, written is made by
# the recipe below.
HANDOFF_FILES := copy|gds/fst_top.gds|$(TOP_FINAL).gds|$(TOP_FINAL).odb|fst_top
HANDOFF_FILES += copy|netlist/fst_top.v|$(TOP_FINAL).v|$(TOP_FINAL).odb|fst_top
HANDOFF_FILES += $(foreach level,$(HANDOFF_PARTITIONS),written|netlist/$(level).v|$(call level_final,$(level)).odb|$(call level_final,$(level)).odb|$(level))
HANDOFF_FILES += $(foreach level,$(HANDOFF_LEVELS), \
	copy|lef/$(level).lef|$(call level_views,$(level))/$(level).lef|$(call level_final,$(level)).odb|$(level) \
	$(foreach corner,$(HANDOFF_CORNERS), \
	  copy|lib/$(level)_$(call handoff_lower,$(corner)).lib|$(call level_views,$(level))/$(level)_$(call handoff_lower,$(corner)).lib|$(call level_final,$(level)).odb|$(level) \
	  signoff|spef/$(level)_$(corner).spef|$(HANDOFF_SIGNOFF)/$(level)/parasitics/$(corner).spef|$(call level_final,$(level)).odb|$(level)) \
	$(foreach mode,$(HANDOFF_MODES),written|sdc/$(level)_$(mode).sdc|constraints/$(level).sdc|$(call level_final,$(level)).odb|$(level)))
HANDOFF_FILES += written|budgets/partition_budgets.csv|$(subst $(handoff_space),;,$(patsubst %,sdc/%.sdc,$(foreach level,$(HANDOFF_PARTITIONS),$(addprefix $(level)_,$(HANDOFF_MODES)))))|-|$(subst $(handoff_space),;,$(HANDOFF_PARTITIONS))
HANDOFF_FILES += copy|sensor/fst_sensor.lef|views/fst_sensor.lef|views/fst_sensor_views.py|fst_sensor \
	copy|sensor/fst_sensor.gds|views/fst_sensor.gds|views/fst_sensor_views.py|fst_sensor \
	$(foreach corner,ss tt ff,copy|sensor/fst_sensor_$(corner).lib|views/fst_sensor_$(corner).lib|views/fst_sensor_views.py|fst_sensor) \
	copy|sensor/fst_sensor_model.sv|tb/models/fst_sensor_model.sv|-|fst_sensor

HANDOFF_DESIGNS := --design 'fst_top=top over the partitions'

# Every view of the final databases. The folder is made afresh, and a missing input stops the run before any
# session starts.
handoff: $(TOP_FINAL).gds $(TOP_ABSTRACT)/fst_top.lef \
		$(foreach level,$(HANDOFF_PARTITIONS),$(PARTITION_ROOT)/$(level)/abstract/$(level).lef)
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/logs $(HANDOFF)/netlist $(HANDOFF)/sdc $(HANDOFF)/budgets
	@printf '%s\n' $(foreach file,$(HANDOFF_FILES),'$(file)') | tr '|' '\t' > $(HANDOFF)/logs/files.tsv
	@$(PYTHON) flow/handoff/manifest.py $(HANDOFF) $(HANDOFF)/logs/files.tsv $(HANDOFF_DESIGNS) --check

	@for level in $(HANDOFF_PARTITIONS); do \
	  DATABASE=$(PARTITION_ROOT)/$$level/6_final.odb NETLIST=$(HANDOFF)/netlist/$$level.v $(OPENROAD) \
	    scripts/write_netlist.tcl > $(HANDOFF)/logs/netlist_$$level.log 2>&1 \
	    || { tail -20 $(HANDOFF)/logs/netlist_$$level.log; exit 1; }; \
	done

	@for level in $(HANDOFF_LEVELS); do \
	  database=$$([ $$level = fst_top ] && echo $(TOP_FINAL).odb || echo $(PARTITION_ROOT)/$$level/6_final.odb); \
	  for mode in $(HANDOFF_MODES); do \
	    budgets=$$([ $$level = fst_top ] || echo $(HANDOFF)/logs/budgets_$${level}_$$mode.csv); \
	    LEVEL=$$level MODE=$$mode DATABASE=$$database SPEF=$(HANDOFF_SIGNOFF)/$$level/parasitics/SS.spef \
	      SDC_OUT=$(HANDOFF)/sdc/$${level}_$$mode.sdc BUDGETS=$$budgets $(OPENROAD) flow/handoff/constraints.tcl \
	      > $(HANDOFF)/logs/sdc_$${level}_$$mode.log 2>&1 \
	      || { grep -e '^constraints' -e ERROR -e Error $(HANDOFF)/logs/sdc_$${level}_$$mode.log | tail -20; exit 1; }; \
	    grep -h '^constraints:' $(HANDOFF)/logs/sdc_$${level}_$$mode.log; \
	  done; \
	done
	@{ echo "partition,port,direction,mode,clock,max_ps,min_ps,reference_pin"; \
	  cat $(foreach level,$(HANDOFF_PARTITIONS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/logs/budgets_$(level)_$(mode).csv)); \
	} > $(HANDOFF)/budgets/partition_budgets.csv

	@$(PYTHON) flow/handoff/manifest.py $(HANDOFF) $(HANDOFF)/logs/files.tsv $(HANDOFF_DESIGNS)

# Timing model against flat timing at the top's ports, at SS and FF, on sign-off's netlists and parasitics as
# flat-timing reads them. The model may read at most 8 ps below flat timing and 25 ps above it.
LIBERTY_MARGIN_BELOW := 8
LIBERTY_MARGIN_ABOVE := 25
LIBERTY_CORNERS ?= SS FF
LIBERTY_MODEL ?= $(TOP_ABSTRACT)/fst_top
LIBERTY_ROOT ?= $(FLAT_ROOT)
LIBERTY_SDC ?= constraints/fst_top.sdc
LIBERTY_TOP ?= fst_top
LIBERTY_LEVELS ?= $(FLAT_LEVELS)
LIBERTY_OUT ?= $(CHECKS)/liberty

.PHONY: liberty-run
liberty-run:
	@mkdir -p $(LIBERTY_OUT)
	@status=0; for corner in $(LIBERTY_CORNERS); do \
	  model=$(LIBERTY_MODEL)_$$(echo $$corner | tr A-Z a-z).lib; log=$(LIBERTY_OUT)/$$corner.log; \
	  CORNER=$$corner MODEL=$$model MARGIN_BELOW=$(LIBERTY_MARGIN_BELOW) MARGIN_ABOVE=$(LIBERTY_MARGIN_ABOVE) \
	    LIBERTY_ROOT='$(LIBERTY_ROOT)' LIBERTY_SDC='$(LIBERTY_SDC)' LIBERTY_TOP='$(LIBERTY_TOP)' \
	    LIBERTY_LEVELS='$(LIBERTY_LEVELS)' $(STA) scripts/liberty_check.tcl > $$log 2>&1 || status=1; \
	  grep '^LIBERTY' $$log || { tail -5 $$log; status=1; }; \
	  tail -1 $$log | grep -q '^LIBERTY PASS' || status=1; \
	done; exit $$status

liberty-check: $(TOP_ABSTRACT)/fst_top.lef
	@$(MAKE) --no-print-directory liberty-run

# The case's model has its setup on din 40 ps low and its clock-to-output on dout 40 ps high
LIBERTY_BAD := tests/cases/checks/liberty
LIBERTY_BAD_FINDINGS := 'LIBERTY SS din input setup rise' 'LIBERTY SS dout clock-to-output rise'

liberty-check-bad:
	@mkdir -p $(CHECKS)/bad
	@if $(MAKE) --no-print-directory liberty-run LIBERTY_CORNERS=SS LIBERTY_MODEL=$(LIBERTY_BAD)/case_top \
		LIBERTY_ROOT=$(LIBERTY_BAD) LIBERTY_SDC=$(LIBERTY_BAD)/case.sdc LIBERTY_TOP=case_top \
		LIBERTY_LEVELS="case_top {{}} case_part u_part" LIBERTY_OUT=$(CHECKS)/bad/liberty > $(CHECKS)/bad/liberty.log 2>&1; then \
		echo "liberty-check passed on its bad model, see $(CHECKS)/bad/liberty.log"; exit 1; fi
	@for finding in $(LIBERTY_BAD_FINDINGS); do \
		line=$$(grep -m1 -e "$$finding" $(CHECKS)/bad/liberty.log) || { tail -20 $(CHECKS)/bad/liberty.log; \
			echo "liberty-check missed: $$finding"; exit 1; }; \
		echo "liberty-check failed on its bad model as expected: $$line"; \
	done

# Committed views as their generators write them now, for sign-off's rebuilt check of the top
REBUILT := build/generated

rebuilt-views: $(TOP_FINAL).odb
	@mkdir -p $(REBUILT)/views $(REBUILT)/cases
	@cp views/fst_sensor_views.py $(REBUILT)/views/
	$(PYTHON) $(REBUILT)/views/fst_sensor_views.py
	$(PYTHON) tools/gen_hash.py $(REBUILT)/fst_hash_pkg.sv
	$(PYTHON) model/fst_cases.py $(REBUILT)/cases > $(REBUILT)/cases.log
	DATABASE=$(TOP_FINAL).odb OUT=$(REBUILT)/fst_top_bumps.toml $(OPENROAD) scripts/bump_sources.tcl \
		> $(REBUILT)/bumps.log 2>&1 || { tail -20 $(REBUILT)/bumps.log; exit 1; }

fst_top-signoff-run: rebuilt-views
