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
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make bench        build the testbench and run every bench run"
	@echo "make ci           the checks that CI runs"

include $(wildcard mk/*.mk)
