# Rotala-ZRWA build
SHELL := /bin/bash
.DEFAULT_GOAL := test

THREADS ?= 8
SIGNOFF_CONFIGS := signoff/zrwa_bank.toml signoff/zrwa_merge.toml signoff/zrwa_top.toml

-include flow/flow.mk
-include model/murphi/Makefile.inc

# Bench, design description and lock at every level
.PHONY: bench
bench:
	@for config in $(SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config --only lock,design,bench -j $(THREADS) --out build/signoff/$$name.bench || exit 1; \
	done

.PHONY: test
test: bench
