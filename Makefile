# Rotala-ZRWA build
SHELL := /bin/bash
.DEFAULT_GOAL := test

THREADS ?= 12
LEVEL_THREADS := $(shell echo $$(( $(THREADS) / 3 > 0 ? $(THREADS) / 3 : 1 )))

include flow/flow.mk
include flow/simchecks.mk
include flow/checks.mk
include flow/kept_pins.mk
include flow/handoff.mk
-include model/murphi/Makefile.inc

# Bench, coverage, mutants and design description at every level, the three
# side by side
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
.PHONY: function
function:
	mkdir -p build/signoff
	pids=""; \
	for config in zrwa_bank zrwa_merge zrwa_top; do \
	  signoff run signoff/$$config.toml --only $(FUNCTION_CHECKS) -j $(LEVEL_THREADS) \
	    --out build/signoff/$$config.function > build/signoff/$$config.function.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for config in zrwa_bank zrwa_merge zrwa_top; do \
	  echo "== $$config"; grep -E '^(PASS|FAIL|ERROR|OPEN|N/A)|^SIGNOFF|fail |error ' build/signoff/$$config.function.log; \
	done; \
	exit $$status

# Constraints and taps on the placed bank and on the synthesized merge and top
.PHONY: early
early: build/zrwa_bank/place/place.odb build/zrwa_merge-a/synth/synth.v build/zrwa_top-a/synth/synth.v
	signoff run signoff/zrwa_bank.toml --early build/zrwa_bank/place/place.odb -j $(THREADS) --out build/signoff/zrwa_bank.early
	signoff run signoff/zrwa_merge.toml --early build/zrwa_merge-a/synth/synth.v -j $(THREADS) --out build/signoff/zrwa_merge.early
	signoff run signoff/zrwa_top.toml --early build/zrwa_top-a/synth/synth.v -j $(THREADS) --out build/signoff/zrwa_top.early

# The main partition through placement, with its placed timing and floorplan checks
.PHONY: bank-placed
bank-placed:
	$(MAKE) timing check-floorplan LEVEL=zrwa_bank
	$(MAKE) check-floorplan-faults

.PHONY: test
test: function bank-placed early

# Sign-off: every level of both revisions from the checkout to GDS, the
# partitions' views, the full signoff run of each level (partitions first),
# then the project's own checks on the result: flat timing, flat clock
# insertion and skew, shares, utilization and channels, the scan shift and
# reset simulations of each revision, and the kept-pin check between the two
# tops. Every step runs even when an earlier one fails, and the target fails
# if any did.
SIGNOFF_CONFIGS := zrwa_bank zrwa_merge:a zrwa_merge:b zrwa_top:a zrwa_top:b
# Extra arguments of each signoff run, for example --record
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-layouts signoff-runs signoff-checks
# The three partitions build side by side, then the two tops side by side
# (FLOW_THREADS threads each)
signoff-layouts:
	$(MAKE) -j3 layout-zrwa_bank layout-zrwa_merge-a layout-zrwa_merge-b
	$(MAKE) -j2 layout-zrwa_top-a layout-zrwa_top-b
.PHONY: layout-zrwa_bank layout-zrwa_merge-a layout-zrwa_merge-b layout-zrwa_top-a layout-zrwa_top-b
layout-zrwa_bank:
	$(MAKE) gds abstract LEVEL=zrwa_bank
layout-zrwa_merge-%:
	$(MAKE) gds abstract LEVEL=zrwa_merge REVISION=$*
layout-zrwa_top-%:
	$(MAKE) gds LEVEL=zrwa_top REVISION=$*
signoff-runs: signoff-layouts
	mkdir -p build/signoff
	status=0; \
	for entry in $(SIGNOFF_CONFIGS); do \
	  config=$${entry%%:*}; revision=$${entry#*:}; \
	  if [ "$$revision" = "$$entry" ]; then name=$$config; defines=""; \
	  else name=$$config-$$revision; defines="-D revision=$$revision"; fi; \
	  signoff run signoff/$$config.toml $$defines -j $(THREADS) $(SIGNOFF_ARGS) > build/signoff/$$name.log 2>&1 || status=1; \
	  tail -3 build/signoff/$$name.log; \
	done; \
	exit $$status
signoff-checks:
	status=0; \
	for revision in a b; do \
	  $(MAKE) -k checks simchecks REVISION=$$revision || status=1; \
	done; \
	$(MAKE) check-kept-pins || status=1; \
	exit $$status
# A run that a session's end stops can go on in a later checkout of the same
# commits with the build folder kept: the tracked files first take the dates
# of their last commits (flow/restore_dates.py), so that make keeps every
# stage made since and makes again only what a later commit changed.
signoff:
	python3 flow/restore_dates.py
	status=0; $(MAKE) signoff-runs || status=1; $(MAKE) signoff-checks || status=1; exit $$status
