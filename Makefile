# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

SHELL       := /bin/bash
export TMPDIR := /tmp
PYTHON      ?= python3
THREADS     ?= 4
BUILD       := build

.PHONY: all help
all: bench

help:
	@echo "make cases            regenerate tests/cases from the reference model"
	@echo "make bench            build the testbench and run every bench run"
	@echo "make bench-conflicts  count the interface's conflict and reset cases in every run"
	@echo "make ci               the checks that CI runs"

# Content stamps of the sources
# A stage is redone when a source's content changes, not its date. A stamp is
# rewritten only when the checksum differs, and a new stamp is dated at the
# epoch, so that results built before it stand.
STAMPS := $(BUILD)/stamps
stamp   = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@if [ ! -f $@ ]; then md5sum $* > $@; touch -d @0 $@; \
	elif ! md5sum $* | cmp -s - $@; then md5sum $* > $@; fi

.PHONY: FORCE
FORCE:

include $(wildcard mk/*.mk)
