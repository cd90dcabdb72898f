# Top-level bench: build and run with Verilator, regenerate the model's cases

TB_DIR := build/tb
TB_TESTS := workload reset table purge backpressure config sensor sensor_32 sensor_1 capture purge_traffic status \
	command_guard
TB_PERIOD_NS := 0.952

# the SRAM and sensor models stand in for the kit's model and the sensor stub
TB_RTL := rtl/fst_pkg.sv rtl/fst_hash_pkg.sv \
	$(filter-out rtl/fst_pkg.sv rtl/fst_hash_pkg.sv rtl/fst_sensor.sv,$(sort $(wildcard rtl/*.sv)))
TB_FILES := $(TB_RTL) tb/models/fakeram_256x128.sv tb/models/fst_sensor_model.sv \
	tb/fst_tb_pkg.sv tb/fst_tb.sv

.PHONY: bench bench-build bench-cases bench-cases-check $(addprefix bench-,$(TB_TESTS))

bench-build: $(TB_DIR)/obj/Vfst_tb

# The kit's Verilog model of the clock gate relies on specify blocks that Verilator drops,
# so local runs use this behavioural one. Sign-off brings its own model of kit cells.
$(TB_DIR)/kit_cells.sv:
	@mkdir -p $(TB_DIR)
	printf '%s\n' 'module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
		'  logic open_q;' '  always_latch if (!CLK) open_q = ENA | SE;' '  assign GCLK = CLK & open_q;' \
		'endmodule' > $@

$(TB_DIR)/obj/Vfst_tb: $(TB_FILES) $(TB_DIR)/kit_cells.sv
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module fst_tb -Mdir $(TB_DIR)/obj $(TB_DIR)/kit_cells.sv $(TB_FILES) > $(TB_DIR)/build.log 2>&1 \
		|| { tail -30 $(TB_DIR)/build.log; exit 1; }

# sensor_N is the sensor run with the model answering after N cycles
tb_arguments = $(if $(filter sensor_%,$(1)),+test=sensor +sensor_latency=$(patsubst sensor_%,%,$(1)),+test=$(1))

$(addprefix bench-,$(TB_TESTS)): bench-%: $(TB_DIR)/obj/Vfst_tb
	$(TB_DIR)/obj/Vfst_tb $(call tb_arguments,$*) +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/$*.log 2>&1; \
		grep -v '^- ' $(TB_DIR)/$*.log | tail -1 | grep -qx 'BENCH PASS' || { grep -m5 ERROR $(TB_DIR)/$*.log; tail -3 $(TB_DIR)/$*.log; exit 1; }

# every run, each one to the end even when another fails
bench: $(TB_DIR)/obj/Vfst_tb
	@status=0; for test in $(TB_TESTS); do \
		case $$test in sensor_*) arguments="+test=sensor +sensor_latency=$${test#sensor_}";; *) arguments="+test=$$test";; esac; \
		start=$$(date +%s.%N); \
		$(TB_DIR)/obj/Vfst_tb $$arguments +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/$$test.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		printf '%-14s %-30s %5.1f s\n' $$test "$$(grep -v '^- ' $(TB_DIR)/$$test.log | tail -1)" $$seconds; \
		grep -h '^FIGURE' $(TB_DIR)/$$test.log | sed 's/^/    /'; \
		grep -v '^- ' $(TB_DIR)/$$test.log | tail -1 | grep -qx 'BENCH PASS' || status=1; \
	done; exit $$status

bench-cases:
	$(PYTHON) model/fst_cases.py tests/cases

# the committed cases must equal what the model writes now
bench-cases-check:
	@mkdir -p $(TB_DIR)/cases
	$(PYTHON) model/fst_cases.py $(TB_DIR)/cases > /dev/null
	for file in tests/cases/*.hex; do cmp $$file $(TB_DIR)/cases/$$(basename $$file) || exit 1; done

# Counter wrap, an Icarus run of the top with counters preloaded near 2^32. It is the only run that reaches
# inside the top, so it stays out of the bench. The RTL list is the design file's, with the sensor stub and
# the kit SRAM replaced by the bench models and the kit's model of the clock gate cell.
PYTHON ?= python3
IVERILOG ?= iverilog -g2012
WRAP_OUT ?= build/checks/counter_wrap
WRAP_SWAP ?=
WRAP_RTL = $(shell $(PYTHON) -c 'import json; print(*json.load(open("design.json"))["files"])' || echo unreadable-design.json)
WRAP_CELLS = $(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v) missing-kit-SEQ-model)
wrap_swapped = $(or $(word 2,$(subst =, ,$(filter $(1)=%,$(WRAP_SWAP)))),$(1))
WRAP_FILES = $(foreach file,$(filter-out rtl/fst_sensor.sv,$(WRAP_RTL)),$(call wrap_swapped,$(file))) \
	tb/models/fakeram_256x128.sv tb/models/fst_sensor_model.sv tb/fst_counter_wrap_tb.sv $(WRAP_CELLS)
WRAP_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: counter-wrap counter-wrap-bad

counter-wrap:
	@mkdir -p $(WRAP_OUT)
	@rm -f $(WRAP_OUT)/run.log
	$(IVERILOG) -s fst_counter_wrap_tb -o $(WRAP_OUT)/wrap.vvp $(WRAP_FILES) > $(WRAP_OUT)/compile.log 2>&1 \
		|| { grep -v -e 'sorry: constant selects' -e 'sorry: ifnone' $(WRAP_OUT)/compile.log | tail -20; exit 1; }
	vvp -n $(WRAP_OUT)/wrap.vvp > $(WRAP_OUT)/run.log 2>&1 || { tail -20 $(WRAP_OUT)/run.log; exit 1; }
	@grep -e '^ERROR' -e 'after the wrap' -e '^COUNTER WRAP' $(WRAP_OUT)/run.log
	@grep '^COUNTER WRAP' $(WRAP_OUT)/run.log | tail -1 | grep -qx 'COUNTER WRAP PASS'

# Counters that saturate instead of wrapping must fail the run, and for that reason
counter-wrap-bad:
	@mkdir -p $(WRAP_OUT)/bad
	@if $(WRAP_MAKE) counter-wrap WRAP_OUT=$(WRAP_OUT)/bad \
		WRAP_SWAP="rtl/fst_top_counters.sv=tests/cases/checks/fst_top_counters_saturating.sv" \
		> $(WRAP_OUT)/bad/make.log 2>&1; then \
		echo "counter-wrap passed on saturating counters, see $(WRAP_OUT)/bad/make.log"; exit 1; fi
	@grep -q 'reads ffffffff, expected' $(WRAP_OUT)/bad/run.log 2>/dev/null \
		|| { tail -20 $(WRAP_OUT)/bad/make.log; echo "counter-wrap failed, but not on a saturated counter"; exit 1; }
	@echo "counter-wrap failed on saturating counters as expected: $$(grep -m1 'reads ffffffff' $(WRAP_OUT)/bad/run.log)"
