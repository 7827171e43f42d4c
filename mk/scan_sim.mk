# ============================================================================
# scan_sim.mk : scan shift simulation of the final netlists
# ============================================================================

PARTITION_BUILD ?= $(BUILD)/partition_flow
TOP_BUILD       ?= $(BUILD)/top_flow
KIT_LIB_DIR     ?= $(PARTITION_BUILD)/lib
OPENROAD        ?= openroad
YOSYS           ?= yosys

SCAN_SIM_DIR     := $(BUILD)/scan_sim
SCAN_CELL_MODELS := $(SCAN_SIM_DIR)/cells.v
SCAN_SOURCES     := tests/scan/run.sh tests/scan/netlist_json.tcl tests/scan/scan_chains.py \
                    tests/scan/scan_shift_tb.sv tb/models/fakeram7_64x256.v tb/models/ICGx1_ASAP7_75t_R.v

export SCAN_CELL_MODELS

# Design description and limits of each level
SCAN_PARTITION_LEVEL := designs/fec_partition.json signoff/fec_partition.limits.toml
SCAN_TOP_LEVEL       := design.json signoff/bearberry_fec.limits.toml

.PHONY: scan-sim scan-sim-partition scan-sim-top scan-sim-fault

scan-sim: scan-sim-partition scan-sim-top

# Netlists
# The final netlists by default, read where they lie and never named as prerequisites, so that
# the simulation never starts a flow stage. SCAN_PARTITION_DB or SCAN_TOP_DB names an earlier
# database instead (make scan-sim-partition SCAN_PARTITION_DB=build/partition_flow/placed.odb),
# whose netlist is then written here.
SCAN_PARTITION_NETLIST := $(PARTITION_BUILD)/final.v
SCAN_TOP_NETLIST       := $(TOP_BUILD)/6_final.v
SCAN_PARTITION_WRITTEN :=
SCAN_TOP_WRITTEN       :=

ifdef SCAN_PARTITION_DB
SCAN_PARTITION_NETLIST := $(SCAN_SIM_DIR)/netlists/fec_partition.v
SCAN_PARTITION_WRITTEN := $(SCAN_PARTITION_NETLIST)
$(SCAN_PARTITION_NETLIST): $(SCAN_PARTITION_DB) tests/scan/write_netlist.tcl
	mkdir -p $(dir $@)
	SCAN_DB=$(SCAN_PARTITION_DB) SCAN_NETLIST=$@ $(OPENROAD) -no_init -exit tests/scan/write_netlist.tcl \
	    > $(SCAN_SIM_DIR)/netlists/fec_partition.log 2>&1
endif

ifdef SCAN_TOP_DB
SCAN_TOP_NETLIST := $(SCAN_SIM_DIR)/netlists/bearberry_fec.v
SCAN_TOP_WRITTEN := $(SCAN_TOP_NETLIST)
$(SCAN_TOP_NETLIST): $(SCAN_TOP_DB) tests/scan/write_netlist.tcl
	mkdir -p $(dir $@)
	SCAN_DB=$(SCAN_TOP_DB) SCAN_NETLIST=$@ $(OPENROAD) -no_init -exit tests/scan/write_netlist.tcl \
	    > $(SCAN_SIM_DIR)/netlists/bearberry_fec.log 2>&1
endif

# Cell models from the kit's Liberty and LEF
$(SCAN_CELL_MODELS): tests/scan/cell_models.tcl flow/common/kit.tcl $(KIT_LIB_DIR)/.unpacked
	mkdir -p $(SCAN_SIM_DIR)
	$(YOSYS) -q -l $(SCAN_SIM_DIR)/cells.log -c tests/scan/cell_models.tcl > /dev/null

# Each level on its own
scan_netlist_present = test -f $(1) || { echo "SCAN SIM FAIL: no netlist $(1)"; exit 1; }

scan-sim-partition: $(SCAN_CELL_MODELS) $(SCAN_PARTITION_WRITTEN) $(SCAN_SOURCES)
	$(call scan_netlist_present,$(SCAN_PARTITION_NETLIST))
	tests/scan/run.sh $(SCAN_SIM_DIR)/partition $(SCAN_PARTITION_LEVEL) \
	    $(SCAN_PARTITION_NETLIST)

scan-sim-top: $(SCAN_CELL_MODELS) $(SCAN_TOP_WRITTEN) $(SCAN_PARTITION_WRITTEN) $(SCAN_SOURCES)
	$(call scan_netlist_present,$(SCAN_TOP_NETLIST))
	$(call scan_netlist_present,$(SCAN_PARTITION_NETLIST))
	tests/scan/run.sh $(SCAN_SIM_DIR)/top $(SCAN_TOP_LEVEL) \
	    $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST)

# Two broken copies of the partition netlist must fail
# In the first, one flop of chain 1 takes its SI from chain 2, which the trace and the shift both
# see. In the second, the clock gate ahead of a flop of chain 1 has its test enable tied low,
# which only the shift can see.
SCAN_FAULT_DIR := $(SCAN_SIM_DIR)/fault
SCAN_FAULT     := python3 tests/scan/scan_chains.py fault --chains $(SCAN_SIM_DIR)/partition/chains.json \
                  --netlist $(SCAN_PARTITION_NETLIST)

scan-sim-fault: scan-sim-partition
	mkdir -p $(SCAN_FAULT_DIR)
	$(SCAN_FAULT) --kind si --out $(SCAN_FAULT_DIR)/si.v
	! tests/scan/run.sh $(SCAN_FAULT_DIR)/si $(SCAN_PARTITION_LEVEL) \
	    $(SCAN_FAULT_DIR)/si.v > $(SCAN_FAULT_DIR)/si.log 2>&1
	grep -q "trace error: chain 1 starts at scan_in\[2\]" $(SCAN_FAULT_DIR)/si.log
	grep -q "FAIL chain 1:" $(SCAN_FAULT_DIR)/si.log
	grep -q "SCAN SIM FAIL" $(SCAN_FAULT_DIR)/si.log
	$(SCAN_FAULT) --kind gate --json $(SCAN_SIM_DIR)/partition/netlist.json --top fec_partition \
	    --out $(SCAN_FAULT_DIR)/gate.v
	! tests/scan/run.sh $(SCAN_FAULT_DIR)/gate $(SCAN_PARTITION_LEVEL) \
	    $(SCAN_FAULT_DIR)/gate.v > $(SCAN_FAULT_DIR)/gate.log 2>&1
	! grep -q "trace error" $(SCAN_FAULT_DIR)/gate.log
	grep -q "FAIL chain 1:" $(SCAN_FAULT_DIR)/gate.log
	grep -q "SCAN SIM FAIL" $(SCAN_FAULT_DIR)/gate.log
	@echo "scan-sim fails on both broken netlists, as it must"
