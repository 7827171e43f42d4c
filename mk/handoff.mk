# ============================================================================
# handoff.mk : hand-off views of both levels in one folder
# ============================================================================

# Sources, by default the current build; each can name another build's folder
HANDOFF_PARTITION_SOURCE ?= $(PARTITION_BUILD)
HANDOFF_TOP_SOURCE       ?= $(TOP_BUILD)
HANDOFF_OWN_SOURCE       ?= $(BUILD)/own_checks
HANDOFF_BUILD            ?= $(HANDOFF_PARTITION_SOURCE) and $(HANDOFF_TOP_SOURCE) at commit $(shell git rev-parse --short HEAD)

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_LOGS    ?= $(HANDOFF)_logs
HANDOFF_FAULT   ?= $(HANDOFF)_fault
HANDOFF_LEVELS  := fec_partition bearberry_fec
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typical fast

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,fec_partition.gds fec_partition.lef \
                   $(foreach corner,$(HANDOFF_CORNERS),fec_partition_$(corner).lib) \
                   fec_partition.v fec_partition.spef bearberry_fec.gds bearberry_fec.lef \
                   $(foreach corner,$(HANDOFF_CORNERS),bearberry_fec_$(corner).lib) \
                   bearberry_fec.v bearberry_fec.spef \
                   insertion_table.rst)
HANDOFF_SDCS  := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level).$(mode).$(corner).sdc)))
HANDOFF_FILES := $(HANDOFF_VIEWS) $(HANDOFF_SDCS) $(HANDOFF)/README.rst

.PHONY: handoff handoff-check handoff-check-fault

# GDS, LEF, Liberty, netlist, SPEF and SDC, with a checksum list
handoff: $(HANDOFF)/SHA256SUMS
	@echo "hand-off views in $(HANDOFF)"

$(HANDOFF) $(HANDOFF_LOGS):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Views, renamed by level
# ----------------------------------------------------------------------------

$(HANDOFF)/fec_partition.gds: $(HANDOFF_PARTITION_SOURCE)/fec_partition.gds | $(HANDOFF)
	cp $< $@
$(HANDOFF)/fec_partition.lef: $(HANDOFF_PARTITION_SOURCE)/fec_partition.lef | $(HANDOFF)
	cp $< $@
$(HANDOFF)/fec_partition_%.lib: $(HANDOFF_PARTITION_SOURCE)/fec_partition_%.lib | $(HANDOFF)
	cp $< $@
$(HANDOFF)/fec_partition.v: $(HANDOFF_PARTITION_SOURCE)/final.v | $(HANDOFF)
	cp $< $@
$(HANDOFF)/fec_partition.spef: $(HANDOFF_PARTITION_SOURCE)/final.spef | $(HANDOFF)
	cp $< $@
$(HANDOFF)/bearberry_fec.gds: $(HANDOFF_TOP_SOURCE)/6_final.gds | $(HANDOFF)
	cp $< $@
$(HANDOFF)/bearberry_fec.lef: $(HANDOFF_TOP_SOURCE)/bearberry_fec.lef | $(HANDOFF)
	cp $< $@
$(HANDOFF)/bearberry_fec_%.lib: $(HANDOFF_TOP_SOURCE)/bearberry_fec_%.lib | $(HANDOFF)
	cp $< $@
$(HANDOFF)/bearberry_fec.v: $(HANDOFF_TOP_SOURCE)/6_final.v | $(HANDOFF)
	cp $< $@
$(HANDOFF)/bearberry_fec.spef: $(HANDOFF_TOP_SOURCE)/6_final.spef | $(HANDOFF)
	cp $< $@

# The insertion table is the own check's output. Where it is missing, the check reads the
# final views where they lie and starts no flow stage. A table older than either level's
# parasitics was measured on an earlier build and stops the hand-off.
HANDOFF_MEASURED := $(HANDOFF_PARTITION_SOURCE)/final.spef $(HANDOFF_TOP_SOURCE)/6_final.spef

$(HANDOFF)/insertion_table.rst: $(HANDOFF_OWN_SOURCE)/insertion_table.rst | $(HANDOFF)
	for views in $(HANDOFF_MEASURED); do \
	    if [ $$views -nt $< ]; then echo "$< is older than $$views: make insertion-table"; exit 1; fi; \
	done
	cp $< $@

$(BUILD)/own_checks/insertion_table.rst:
	$(MAKE) insertion-table

# ----------------------------------------------------------------------------
# Constraints, one file for each mode and corner
# ----------------------------------------------------------------------------

# The SDC of a level from a session on its hand-off netlist and SPEF: level, mode.corner
handoff_mode   = $(word 1,$(subst ., ,$(1)))
handoff_corner = $(word 2,$(subst ., ,$(1)))
define handoff_sdc
	set -o pipefail; HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(call handoff_mode,$(2)) HANDOFF_CORNER=$(call handoff_corner,$(2)) \
	    HANDOFF_NETLIST=$(HANDOFF)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1).spef \
	    HANDOFF_PARTITION_LEF=$(HANDOFF)/fec_partition.lef \
	    HANDOFF_PARTITION_LIB=$(HANDOFF)/fec_partition_$(call handoff_corner,$(2)).lib \
	    HANDOFF_OUT=$@ HANDOFF_BUILD="$(HANDOFF_BUILD)" \
	    nice -n 10 $(OPENROAD) -threads 1 -no_init -exit scripts/handoff_sdc.tcl 2>&1 \
	    | tee $(HANDOFF_LOGS)/sdc_$(1).$(2).log
endef

HANDOFF_SDC_SOURCES := scripts/handoff_sdc.tcl flow/common/kit.tcl $(KIT_LIB_DIR)/.unpacked

$(HANDOFF)/fec_partition.%.sdc: $(HANDOFF_SDC_SOURCES) $(wildcard constraints/fec_partition.*.sdc) \
                                $(HANDOFF)/fec_partition.v $(HANDOFF)/fec_partition.spef | $(HANDOFF_LOGS)
	$(call handoff_sdc,fec_partition,$*)

$(HANDOFF)/bearberry_fec.%.sdc: $(HANDOFF_SDC_SOURCES) $(wildcard constraints/bearberry_fec.*.sdc) \
                                $(HANDOFF)/bearberry_fec.v $(HANDOFF)/bearberry_fec.spef $(HANDOFF)/fec_partition.lef \
                                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/fec_partition_$(corner).lib) | $(HANDOFF_LOGS)
	$(call handoff_sdc,bearberry_fec,$*)

# ----------------------------------------------------------------------------
# Contents and checksums
# ----------------------------------------------------------------------------

$(HANDOFF)/README.rst: scripts/handoff_readme.py $(HANDOFF_VIEWS) $(HANDOFF_SDCS)
	$(PYTHON) scripts/handoff_readme.py $(HANDOFF) "$(HANDOFF_BUILD)" > $@.new
	mv $@.new $@

# Files of an earlier hand-off that this one does not make are removed.
$(HANDOFF)/SHA256SUMS: $(HANDOFF_FILES)
	cd $(HANDOFF) && for file in * ; do \
	    case " $(notdir $(HANDOFF_FILES)) SHA256SUMS " in *" $$file "*) ;; *) echo "removed $$file"; rm -rf "$$file" ;; esac; \
	done
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_FILES)) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS

# ----------------------------------------------------------------------------
# Check of the hand-off SDC
# ----------------------------------------------------------------------------

# Each SDC is read in the hand-off folder with its views and the kit's Liberty alone, so a
# path into the repository can't resolve. The folder is read as it lies and never rebuilt.
HANDOFF_CHECK_SCRIPT := $(abspath scripts/handoff_check.tcl)
HANDOFF_CHECKS       := $(patsubst $(HANDOFF)/%.sdc,handoff-check-%,$(HANDOFF_SDCS))
handoff_check = cd $(1) && set -o pipefail && HANDOFF_CHECK_SDC=$(2).sdc \
                nice -n 10 $(STA) -threads 1 -no_init -exit $(HANDOFF_CHECK_SCRIPT) 2>&1 \
                | tee $(abspath $(HANDOFF_LOGS))/$(3).log

.PHONY: handoff-checksums $(HANDOFF_CHECKS)

handoff-check: handoff-checksums $(HANDOFF_CHECKS)
	@echo "HANDOFF CHECK PASS: $(words $(HANDOFF_CHECKS)) SDC files read on the hand-off views alone"

handoff-checksums:
	cd $(HANDOFF) && sha256sum --quiet -c SHA256SUMS

$(HANDOFF_CHECKS): handoff-check-%: | $(HANDOFF_LOGS)
	$(call handoff_check,$(HANDOFF),$*,check_$*)

# A copy with a misspelt port, and one without its input delays
HANDOFF_FAULT_SDC := fec_partition.func.slow

handoff-check-fault: | $(HANDOFF_LOGS)
	rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)
	ln -s $(abspath $(HANDOFF))/fec_partition.v $(abspath $(HANDOFF))/fec_partition.spef $(HANDOFF_FAULT)/
	sed 's/issue_valid/issue_vallid/g' $(HANDOFF)/$(HANDOFF_FAULT_SDC).sdc > $(HANDOFF_FAULT)/$(HANDOFF_FAULT_SDC).sdc
	! ( $(call handoff_check,$(HANDOFF_FAULT),$(HANDOFF_FAULT_SDC),check_fault_name) )
	grep -q "FAIL $(HANDOFF_FAULT_SDC).sdc: .* warnings reading the SDC, first: .*issue_vallid" \
	    $(HANDOFF_LOGS)/check_fault_name.log
	grep -v "^set_input_delay" $(HANDOFF)/$(HANDOFF_FAULT_SDC).sdc > $(HANDOFF_FAULT)/$(HANDOFF_FAULT_SDC).sdc
	! ( $(call handoff_check,$(HANDOFF_FAULT),$(HANDOFF_FAULT_SDC),check_fault_undelayed) )
	grep -q "FAIL $(HANDOFF_FAULT_SDC).sdc: check_setup: " $(HANDOFF_LOGS)/check_fault_undelayed.log
	@echo "the hand-off check fails on a misspelt port and on missing input delays, as it must"
