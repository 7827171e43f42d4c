# ============================================================================
# flow_top.mk : bearberry_fec synthesis, floorplan, placement and global route
# ============================================================================

TOP_BUILD   := $(BUILD)/top_flow
TOP_RTL     ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC     := constraints/bearberry_fec.func.sdc constraints/bearberry_fec.shift.sdc
TOP_COMMON  := flow/common/kit.tcl flow/top/views.tcl

# Partition abstract and timing views, from the partition build
TOP_PARTITION_VIEWS    ?= $(BUILD)/partition_flow
TOP_PARTITION_LEF      := $(TOP_PARTITION_VIEWS)/fec_partition.lef
TOP_PARTITION_LIB_SLOW := $(TOP_PARTITION_VIEWS)/fec_partition_slow.lib
TOP_PARTITION_LIB_FAST := $(TOP_PARTITION_VIEWS)/fec_partition_fast.lib

export TOP_BUILD TOP_RTL TOP_PARTITION_LEF TOP_PARTITION_LIB_SLOW TOP_PARTITION_LIB_FAST

.PHONY: top-synth top-floorplan top-pdn top-place top-groute top-early

top-synth:     $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn:       $(TOP_BUILD)/3_pdn.odb
top-place:     $(TOP_BUILD)/4_place.odb
top-groute:    $(TOP_BUILD)/5_groute.odb

# One stage: a log with its run time, and the checkpoint only on success
define top_stage
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	set -o pipefail; start=$$(date +%s); \
	$(1) 2>&1 | tee $(TOP_BUILD)/logs/$(2).log; status=$$?; \
	echo "stage $(2): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(TOP_BUILD)/logs/$(2).log; \
	exit $$status
endef

$(TOP_BUILD)/1_synth.v: flow/top/synth.tcl flow/common/kit.tcl $(TOP_RTL) $(KIT_LIB_DIR)/.unpacked
	$(call top_stage,$(YOSYS) -c flow/top/synth.tcl,1_synth)

$(TOP_BUILD)/2_floorplan.odb: flow/top/floorplan.tcl $(TOP_COMMON) $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB_SLOW) $(TOP_PARTITION_LIB_FAST) $(TOP_BUILD)/1_synth.v
	$(call top_stage,$(OPENROAD) -no_init -exit flow/top/floorplan.tcl,2_floorplan)

$(TOP_BUILD)/3_pdn.odb: flow/top/pdn.tcl $(TOP_COMMON) $(TOP_BUILD)/2_floorplan.odb
	$(call top_stage,$(OPENROAD) -no_init -exit flow/top/pdn.tcl,3_pdn)

$(TOP_BUILD)/4_place.odb: flow/top/place.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_BUILD)/3_pdn.odb
	$(call top_stage,$(OPENROAD) -no_init -exit flow/top/place.tcl,4_place)

# The pictures are drawn offscreen, with no display
$(TOP_BUILD)/5_groute.odb: flow/top/groute.tcl flow/top/images.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_BUILD)/4_place.odb
	$(call top_stage,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/top/groute.tcl,5_groute)

# Constraints of the placed top, judged before routing
top-early: $(TOP_BUILD)/4_place.odb
	signoff run signoff/bearberry_fec.toml --early $(TOP_BUILD)/4_place.odb \
	    -D partition_views=$(TOP_PARTITION_VIEWS) --out $(BUILD)/signoff_top_early
