# ECO 1 on the Release 1.1 top (STATUS bit 1 and the sensor's quiet time after a reset): make fst_top_eco1-sources, fst_top_eco1-synth, fst_top_eco1-eco,
# fst_top_eco1-gds and fst_top_eco1-signoff. The base's sources, scripts and databases stay as they are; the
# patches apply to a copy of the sources, whose synthesis is the reference for equivalence.
# Needs flow/flow.mk and flow/blocks/fst_top/top.mk first.

ECO1 := build/fst_top_eco1
ECO1_SOURCE := $(ECO1)/src
ECO1_PATCHES := eco/fst_top_eco1/rtl.patch eco/fst_top_eco1/bench.patch
ECO1_COPIED := design.json rtl tb model tests/cases flow constraints views

# Patched copy of the sources, laid afresh whenever the content of the sources or the patches changes
$(ECO1)/sources.inputs: flow-force
	@mkdir -p $(ECO1)
	@find $(ECO1_COPIED) -type f | LC_ALL=C sort | xargs sha256sum > $@.new
	@sha256sum $(ECO1_PATCHES) tools/eco_design.py designs/*.json >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "fst_top_eco1: sources or patches changed"; fi

$(ECO1)/design.json: $(ECO1)/sources.inputs
	@rm -rf $(ECO1_SOURCE)
	@mkdir -p $(ECO1_SOURCE)/tests
	@cp -r $(filter-out tests/cases,$(ECO1_COPIED)) $(ECO1_SOURCE)/
	@cp -r tests/cases $(ECO1_SOURCE)/tests/
	@for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SOURCE) -p1 --forward --no-backup-if-mismatch -s < $$patch \
	    || { echo "fst_top_eco1: $$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) tools/eco_design.py $(ECO1_SOURCE) $@
	@mkdir -p $(ECO1)/designs
	@for level in fst_bank fst_front; do \
	  $(PYTHON) tools/eco_design.py $(ECO1_SOURCE) $(ECO1)/designs/$$level.json designs/$$level.json || exit 1; \
	done

.PHONY: fst_top_eco1-sources
fst_top_eco1-sources: $(ECO1)/design.json

# Synthesis of the patched RTL, with the top's own script inside the copy
$(ECO1)/1_synth.v: $(ECO1)/design.json
	@mkdir -p $(ECO1)/logs $(ECO1)/reports
	@echo "fst_top_eco1 synth: running, log in $(ECO1)/logs/synth.log"
	@cd $(ECO1_SOURCE) && BUILD=$(CURDIR)/$(ECO1) $(YOSYS) -c flow/blocks/fst_top/synth.tcl > $(CURDIR)/$(ECO1)/logs/synth.log 2>&1 \
	  || { tail -20 $(CURDIR)/$(ECO1)/logs/synth.log; exit 1; }

.PHONY: fst_top_eco1-synth
fst_top_eco1-synth: $(ECO1)/1_synth.v

# The ECO stage on the base's final database
# The RTL patch is an input too, since the stage must change with it
ECO1_SCRIPTS := eco/fst_top_eco1.tcl eco/fst_top_eco1/rtl.patch $(FLOW_LIBRARY) flow/lib/eco.tcl flow/blocks/fst_top/setup.tcl \
	$(addprefix flow/blocks/fst_top/,views.tcl routing.tcl port_skew.tcl eco_route.tcl) constraints/fst_top.sdc

$(ECO1)/eco.inputs: flow-force
	@mkdir -p $(ECO1)
	@sha256sum $(ECO1_SCRIPTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "fst_top_eco1 eco: inputs changed"; fi

$(ECO1)/6_final.odb: build/fst_top/6_final.odb $(ECO1)/eco.inputs
	@mkdir -p $(ECO1)/logs $(ECO1)/reports
	@echo "fst_top_eco1 eco: running, log in $(ECO1)/logs/eco.log"
	@BUILD=$(ECO1) BASE=build/fst_top $(OPENROAD) eco/fst_top_eco1.tcl > $(ECO1)/logs/eco.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO1)/logs/eco.log; exit 1; }
	@grep -h '^eco1: \(start\|final\|new cell\|[0-9]* cells added\|detailed route\)' $(ECO1)/reports/6_final.eco1.rpt

.PHONY: fst_top_eco1-eco
fst_top_eco1-eco: $(ECO1)/6_final.odb

# GDS with the same partition and sensor views as the base's
$(ECO1)/6_final.gds: $(ECO1)/6_final.odb flow/lib/gds.py $(TOP_GDS_BLOCKS) $(TOP_GDS_LEFS)
	GDS_FILES="$(TOP_GDS_BLOCKS)" GDS_LEFS="$(TOP_GDS_LEFS)" $(PYTHON_KLAYOUT) flow/lib/gds.py $(ECO1)/6_final.def \
		$@ fst_top > $(ECO1)/logs/gds.log 2>&1 || { rm -f $@; tail -20 $(ECO1)/logs/gds.log; exit 1; }
	@if grep 'Macro not found' $(ECO1)/logs/gds.log; then rm -f $@; exit 1; fi
	@tail -1 $(ECO1)/logs/gds.log

.PHONY: fst_top_eco1-gds fst_top_eco1-picture
fst_top_eco1-gds: $(ECO1)/6_final.gds

# Bump map of the ECO database, for sign-off's rebuilt check
$(ECO1)/generated/fst_top_bumps.toml: $(ECO1)/6_final.odb
	@mkdir -p $(ECO1)/generated
	DATABASE=$(ECO1)/6_final.odb OUT=$@ $(OPENROAD) scripts/bump_sources.tcl > $(ECO1)/logs/bumps.log 2>&1 \
		|| { rm -f $@; tail -20 $(ECO1)/logs/bumps.log; exit 1; }

# After the base top's run, which it must not overlap, since both write the runs table
fst_top_eco1-signoff-run: fst_top_eco1-gds $(ECO1)/1_synth.v $(ECO1)/generated/fst_top_bumps.toml rebuilt-views \
	| fst_top-signoff-run

# Layout picture of the ECO's final database, each new cell marked with a red frame
fst_top_eco1-picture: $(ECO1)/6_final.odb
	@PICTURE_MARKS="$$(sed -n 's/^eco1: eco1_[a-z0-9_]* at (\([0-9.]*\), \([0-9.]*\)) um.*/\1,\2/p' $(ECO1)/reports/6_final.eco1.rpt)" \
	  PICTURE_LEFS="$(TOP_GDS_LEFS)" QT_QPA_PLATFORM=offscreen $(PYTHON_KLAYOUT) flow/lib/picture.py $(ECO1)/6_final.def \
	  $(ECO1)/reports/fst_top_eco1.png > $(ECO1)/logs/picture.log 2>&1 || { tail -20 $(ECO1)/logs/picture.log; exit 1; }
	@tail -1 $(ECO1)/logs/picture.log
