# ============================================================================
# handoff.mk : hand-off views of both levels in one folder
# ============================================================================

HANDOFF := $(BUILD)/handoff

HANDOFF_PARTITION := $(PARTITION_BUILD)/fec_partition.gds $(PARTITION_BUILD)/fec_partition.lef \
                     $(foreach corner,slow typical fast,$(PARTITION_BUILD)/fec_partition_$(corner).lib) \
                     $(PARTITION_BUILD)/final.v $(PARTITION_BUILD)/final.spef \
                     constraints/fec_partition.common.sdc constraints/fec_partition.func.sdc \
                     constraints/fec_partition.shift.sdc
HANDOFF_TOP       := $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef \
                     constraints/bearberry_fec.func.sdc constraints/bearberry_fec.shift.sdc

.PHONY: handoff

# GDS, LEF, Liberty, netlist, SPEF and SDC, with a checksum list
handoff: $(HANDOFF_PARTITION) $(HANDOFF_TOP)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/fec_partition $(HANDOFF)/bearberry_fec
	cp $(HANDOFF_PARTITION) $(HANDOFF)/fec_partition/
	cp $(HANDOFF_TOP) $(HANDOFF)/bearberry_fec/
	cd $(HANDOFF) && md5sum */* > MD5SUMS
	@echo "hand-off views in $(HANDOFF)"
