# Top level: make fst_top-synth, fst_top-floorplan, fst_top-place, fst_top-cts, fst_top-repair (on global-route
# estimates), fst_top-route (global route), fst_top-detail, fst_top-extract, fst_top-eco (6_final.odb, .def, .spef
# and .v), fst_top-picture, fst_top-sizes, fst_top-global-route, fst_top-check and fst_top-floorplan-check
# Needs flow/flow.mk first. PARTITION_ROOT is where the partitions' abstract/ folders are found.

PARTITION_ROOT ?= build
export PARTITION_ROOT

# The views below the top count as inputs of every physical stage, and the top's own procs of the stages
# that source them
TOP_VIEWS = $(sort $(wildcard $(PARTITION_ROOT)/fst_bank/abstract/* $(PARTITION_ROOT)/fst_front/abstract/* \
	views/fst_sensor.lef views/fst_sensor_*.lib))
TOP_STAGES := floorplan place cts repair route detail extract eco
TOP_SCRIPTS_floorplan := views.tcl capture.tcl keepout.tcl sensor_supply.tcl bumps.tcl
TOP_SCRIPTS_place := views.tcl capture.tcl scan_top.tcl
TOP_SCRIPTS_cts := views.tcl capture.tcl clock_top.tcl port_skew.tcl
TOP_SCRIPTS_repair := views.tcl routing.tcl repair.tcl
TOP_SCRIPTS_route := views.tcl routing.tcl clock_top.tcl port_skew.tcl capture_route.tcl
TOP_SCRIPTS_detail := views.tcl
TOP_SCRIPTS_extract := views.tcl extract.tcl port_skew.tcl
TOP_SCRIPTS_eco := views.tcl routing.tcl port_skew.tcl eco_route.tcl

build/fst_top/views.inputs: flow-force
	@mkdir -p build/fst_top
	@test -f $(PARTITION_ROOT)/fst_bank/abstract/fst_bank.lef -a -f $(PARTITION_ROOT)/fst_front/abstract/fst_front.lef \
		|| { echo "fst_top: no partition abstracts under $(PARTITION_ROOT)"; exit 1; }
	@sha256sum $(TOP_VIEWS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "fst_top: views changed"; fi

define top_scripts
build/fst_top/$(1).scripts: flow-force
	@mkdir -p build/fst_top
	@sha256sum $(addprefix flow/blocks/fst_top/,$(TOP_SCRIPTS_$(1))) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "fst_top $(1): procs changed"; fi
endef
$(foreach stage,$(TOP_STAGES),$(eval $(call top_scripts,$(stage))))
top_inputs = build/fst_top/views.inputs build/fst_top/$(1).scripts
# The repair stage legalises, so it pads the spares too
flow_inputs_repair = flow/lib/spares.tcl

$(eval $(call flow_stage,fst_top,synth,1_synth.v,,$(YOSYS) -c flow/blocks/fst_top/synth.tcl))
$(eval $(call flow_stage,fst_top,floorplan,2_floorplan.odb,build/fst_top/1_synth.v $(call top_inputs,floorplan),$(OPENROAD) flow/blocks/fst_top/floorplan.tcl))
$(eval $(call flow_stage,fst_top,place,3_place.odb,build/fst_top/2_floorplan.odb $(call top_inputs,place),$(OPENROAD) flow/blocks/fst_top/place.tcl))
$(eval $(call flow_stage,fst_top,cts,4_cts.odb,build/fst_top/3_place.odb $(call top_inputs,cts),$(OPENROAD) flow/blocks/fst_top/clock.tcl))
$(eval $(call flow_stage,fst_top,repair,5_repair.odb,build/fst_top/4_cts.odb $(call top_inputs,repair),$(OPENROAD) flow/blocks/fst_top/repair.tcl))
$(eval $(call flow_stage,fst_top,route,5_route.odb,build/fst_top/5_repair.odb $(call top_inputs,route),$(OPENROAD) flow/blocks/fst_top/route.tcl))
$(eval $(call flow_stage,fst_top,detail,5_detail.odb,build/fst_top/5_route.odb $(call top_inputs,detail),$(OPENROAD) flow/blocks/fst_top/detail.tcl))
$(eval $(call flow_stage,fst_top,extract,5_extract.spef,build/fst_top/5_detail.odb $(call top_inputs,extract),$(OPENROAD) flow/blocks/fst_top/extract.tcl))
$(eval $(call flow_stage,fst_top,eco,6_final.odb,build/fst_top/5_extract.spef $(call top_inputs,eco),$(OPENROAD) flow/blocks/fst_top/eco.tcl))

# Layout picture of the latest stage database for the run records
.PHONY: fst_top-picture
fst_top-picture:
	@database=$$(ls -t build/fst_top/[2-6]_*.odb | head -1); \
	  echo "read_db $$database" > build/fst_top/reports/picture.tcl; \
	  echo "write_def build/fst_top/reports/picture.def" >> build/fst_top/reports/picture.tcl; \
	  $(OPENROAD) build/fst_top/reports/picture.tcl > build/fst_top/logs/picture.log 2>&1 \
	  && PICTURE_LEFS="$(PARTITION_ROOT)/fst_bank/abstract/fst_bank.lef $(PARTITION_ROOT)/fst_front/abstract/fst_front.lef \
	    views/fst_sensor.lef" QT_QPA_PLATFORM=offscreen $(PYTHON_KLAYOUT) flow/lib/picture.py \
	    build/fst_top/reports/picture.def build/fst_top/reports/fst_top.png >> build/fst_top/logs/picture.log 2>&1 \
	  || { tail -20 build/fst_top/logs/picture.log; exit 1; }; \
	  echo "fst_top: picture of $$database in build/fst_top/reports/fst_top.png"

# Outline, areas, utilization, pin sides and the widest area without top logic, of the placed top
.PHONY: fst_top-sizes
fst_top-sizes: build/fst_top/3_place.odb
	BUILD=build/fst_top STAGE=3_place $(OPENROAD) flow/blocks/fst_top/sizes.tcl > build/fst_top/logs/sizes.log 2>&1 \
		|| { tail -20 build/fst_top/logs/sizes.log; exit 1; }
	@cat build/fst_top/reports/3_place_sizes.rpt

# Sensor keep-out and VDDA isolation on the latest stage, and the same check on its bad input
TOP_DATABASE ?= $(lastword $(wildcard build/fst_top/2_floorplan.odb build/fst_top/3_place.odb))

.PHONY: fst_top-check fst_top-sensor-check fst_top-sensor-check-bad
fst_top-check: fst_top-sensor-check fst_top-sensor-check-bad

fst_top-sensor-check:
	@test -n "$(TOP_DATABASE)" || { echo "fst_top-sensor-check: no top database"; exit 1; }
	@mkdir -p build/fst_top/logs
	DATABASE=$(TOP_DATABASE) $(OPENROAD) flow/blocks/fst_top/check_top.tcl > build/fst_top/logs/sensor_check.log 2>&1 \
		|| { grep -e '^FAIL' -e '^CHECK' -e ERROR build/fst_top/logs/sensor_check.log; exit 1; }
	@grep -e '^keep-out' -e '^CHECK' build/fst_top/logs/sensor_check.log

SENSOR_BAD_FINDINGS := 'has its centre in the keep-out' 'has a wire or via on M4 in the keep-out' 'VDDA is joined to VDD'

fst_top-sensor-check-bad:
	@mkdir -p build/fst_top/logs
	@if DATABASE=tests/cases/checks/fst_top_sensor_bad.def $(OPENROAD) flow/blocks/fst_top/check_top.tcl \
		> build/fst_top/logs/sensor_check_bad.log 2>&1; then \
		echo "fst_top-sensor-check passed on its bad input"; exit 1; fi
	@for finding in $(SENSOR_BAD_FINDINGS); do \
		grep -q "$$finding" build/fst_top/logs/sensor_check_bad.log \
			|| { echo "fst_top-sensor-check missed: $$finding"; exit 1; }; \
	done
	@echo "fst_top-sensor-check failed on its bad input as expected:"
	@grep '^FAIL' build/fst_top/logs/sensor_check_bad.log | grep -e centre -e M4 -e joined

# Global route of the placed top: overflow and timing at each corner on routed estimates
.PHONY: fst_top-global-route
fst_top-global-route: build/fst_top/3_place.odb
	BUILD=build/fst_top $(OPENROAD) flow/blocks/fst_top/global_route.tcl > build/fst_top/logs/global_route.log 2>&1 \
		|| { tail -20 build/fst_top/logs/global_route.log; exit 1; }
	@grep -A14 'Final congestion report' build/fst_top/logs/global_route.log | grep -e Layer -e '^M[2-7]' -e Total \
		> build/fst_top/reports/3_place_overflow.rpt || { echo "fst_top-global-route: no congestion report in the log"; exit 1; }
	@cat build/fst_top/reports/3_place_overflow.rpt build/fst_top/reports/3_place_global_route.rpt
	@awk '$$1 == "Total" { found = 1; if ($$NF + 0 > 0) bad = 1 } END { exit !found || bad }' \
		build/fst_top/reports/3_place_overflow.rpt || { echo "fst_top-global-route: overflow"; exit 1; }

# Floorplan and scan targets of the placed top, and the same check on its bad input
FLOORPLAN_BAD_FINDINGS := 'die aspect' 'utilization' 'u_bank2 is placed R0, planned MX' \
	'no hard placement blockage covers the sensor keep-out' 'pin desc_valid is on the east edge, planned west' \
	'routed on M8' 'without top logic' 'scan chains, planned 8'

.PHONY: fst_top-floorplan-check fst_top-floorplan-check-good fst_top-floorplan-check-bad
fst_top-floorplan-check: fst_top-floorplan-check-good fst_top-floorplan-check-bad

fst_top-floorplan-check-good: build/fst_top/3_place.odb
	@mkdir -p build/fst_top/logs
	DATABASE=build/fst_top/3_place.odb $(OPENROAD) flow/blocks/fst_top/floorplan_check.tcl \
		> build/fst_top/logs/floorplan_check.log 2>&1 || { grep -e '^FAIL' -e '^CHECK' -e ERROR build/fst_top/logs/floorplan_check.log; exit 1; }
	@grep -e '^outline' -e '^utilization' -e '^empty' -e '^scan' -e '^CHECK' build/fst_top/logs/floorplan_check.log

fst_top-floorplan-check-bad:
	@mkdir -p build/fst_top/logs
	@if DATABASE=tests/cases/checks/fst_top_floorplan_bad.def LEFS=tests/cases/checks/fst_top_floorplan_bad.lef \
		$(OPENROAD) flow/blocks/fst_top/floorplan_check.tcl > build/fst_top/logs/floorplan_check_bad.log 2>&1; then \
		echo "fst_top-floorplan-check passed on its bad input"; exit 1; fi
	@for finding in $(FLOORPLAN_BAD_FINDINGS); do \
		grep '^FAIL' build/fst_top/logs/floorplan_check_bad.log | grep -q "$$finding" \
			|| { echo "fst_top-floorplan-check missed: $$finding"; exit 1; }; \
	done
	@echo "fst_top-floorplan-check failed on its bad input as expected:"
	@grep '^FAIL' build/fst_top/logs/floorplan_check_bad.log
