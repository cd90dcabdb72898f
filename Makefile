# Flow-state tracker: build, check and sign off every level

SHELL := /bin/bash
LEVELS := fst_bank fst_front fst_top
SIGNOFF ?= signoff
PYTHON ?= python3

.PHONY: all place check ci model signoff signoff-levels generated clean
all: place

include flow/flow.mk
include flow/blocks/fst_top/top.mk
include flow/blocks/fst_top/gds.mk
-include model/model.mk
-include tb/tb.mk
include scripts/checks.mk
-include flow/handoff.mk
-include scripts/pictures.mk

# The top is placed on the partitions' own views, built from their routed databases
ifeq ($(PARTITION_ROOT),build)
build/fst_top/views.inputs: | build/fst_bank/abstract/fst_bank.lef build/fst_front/abstract/fst_front.lef
endif

# generated sources must equal their generators' output
generated:
	@mkdir -p build/generated
	$(PYTHON) tools/gen_hash.py build/generated/fst_hash_pkg.sv
	cmp build/generated/fst_hash_pkg.sv rtl/fst_hash_pkg.sv

place: $(addsuffix -place,$(LEVELS))

check: $(addsuffix -check,$(LEVELS))

# what every landing runs, about 20 minutes
ci:
	bash .ci/checks

# The whole sign-off from a clean checkout, in hours: every level to GDS and views, the command on each level, then
# the project's own checks. The top's run comes last, since its levels check reads the partitions' runs. With
# make -k a failing level does not stop the others. The own checks run whatever the levels' verdicts, because
# they read the databases and sign-off's files, and the target fails if either part failed. The checks run one
# at a time, because a check and its bad-input run share a folder (xcheck-bad runs xcheck on the unchanged RTL).
# Each level runs twice: first the run that writes its figures to the runs table, then the run under the release
# bars (an open item fails), which compares its figures with that record. The command takes the two options only in
# runs of their own. The release run keeps its own folder, since the top's levels check reads the first.
signoff:
	@$(MAKE) signoff-levels; levels=$$?; \
	$(MAKE) -k -j1 script-checks script-checks-bad liberty-check liberty-check-bad counter-wrap counter-wrap-bad; \
		checks=$$?; \
	echo "signoff: levels exit $$levels, own checks exit $$checks"; \
	test $$levels -eq 0 && test $$checks -eq 0

signoff-levels: $(addsuffix -signoff,$(LEVELS))

# Each level's run records its two exit codes and never stops make, so that a level that fails still lets the
# later ones run in order; the level's own target then fails on those codes.
fst_bank-signoff-run: fst_bank-gds fst_bank-abstract
fst_front-signoff-run: fst_front-gds fst_front-abstract
fst_top-signoff-run: fst_top-gds | fst_bank-signoff-run fst_front-signoff-run

$(addsuffix -signoff-run,$(LEVELS)): %-signoff-run:
	@mkdir -p build/signoff
	$(SIGNOFF) run --record signoff/$*.toml 2>&1 | tee build/signoff/$*.log; record=$${PIPESTATUS[0]}; \
	$(SIGNOFF) run --release --out build/signoff/$*-release signoff/$*.toml 2>&1 | tee build/signoff/$*-release.log; \
	echo "$$record $${PIPESTATUS[0]}" > build/signoff/$*.exit

$(addsuffix -signoff,$(LEVELS)): %-signoff: %-signoff-run
	@test "$$(cat build/signoff/$*.exit)" = "0 0" \
		|| { echo "$*: sign-off exit codes (record, release) $$(cat build/signoff/$*.exit)"; exit 1; }

.PHONY: $(addsuffix -signoff-run,$(LEVELS)) $(addsuffix -signoff,$(LEVELS))

clean:
	rm -rf build/*
