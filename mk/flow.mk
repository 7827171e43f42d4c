# ============================================================================
# flow.mk : fec_partition synthesis, floorplan and placement
# ============================================================================

PARTITION_BUILD  := $(BUILD)/partition_flow
PARTITION_DESIGN := designs/fec_partition.json
PARTITION_RTL    ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PARTITION_DESIGN)"))["files"]))')
KIT_LIB_DIR      ?= $(PARTITION_BUILD)/lib
OPENROAD         ?= openroad
YOSYS            ?= yosys

export PARTITION_BUILD PARTITION_RTL KIT_LIB_DIR FLOW_HOME

PARTITION_SDC    := $(call stamp,constraints/fec_partition.func.sdc constraints/fec_partition.shift.sdc constraints/fec_partition.common.sdc)
PARTITION_COMMON := $(call stamp,flow/common/kit.tcl flow/partition/settings.tcl)
PARTITION_BACK   := $(PARTITION_COMMON) $(call stamp,flow/partition/settings_backend.tcl flow/common/clock.tcl flow/common/hold.tcl)

.PHONY: partition-synth partition-scan partition-floorplan partition-pdn partition-global \
        partition-place partition-early partition-check partition-cts partition-groute \
        partition-droute partition-eco partition-final partition-gds partition-views partition-placed-views \
        partition-cts-views

partition-synth:     $(PARTITION_BUILD)/synth.v
partition-scan:      $(PARTITION_BUILD)/scan.odb
partition-floorplan: $(PARTITION_BUILD)/floorplan.odb
partition-pdn:       $(PARTITION_BUILD)/pdn.odb
partition-global:    $(PARTITION_BUILD)/global.odb
partition-place:     $(PARTITION_BUILD)/placed.odb
partition-cts:       $(PARTITION_BUILD)/cts.odb
partition-groute:    $(PARTITION_BUILD)/groute.odb
partition-droute:    $(PARTITION_BUILD)/droute.odb
partition-eco:       $(PARTITION_BUILD)/eco3.odb
partition-final:     $(PARTITION_BUILD)/final.odb
partition-gds:       $(PARTITION_BUILD)/final.gds

# Gunzipped Liberty, run-time copies of the kit's
$(KIT_LIB_DIR)/.unpacked:
	mkdir -p $(KIT_LIB_DIR)
	for file in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_[SFT][SFT]_nldm_*.lib.gz; do \
	    gunzip -c $$file > $(KIT_LIB_DIR)/$$(basename $$file .gz); \
	done
	touch $@

# One stage: a log with its run time, and the checkpoint only on success
define run_stage
	mkdir -p $(PARTITION_BUILD)/logs $(PARTITION_BUILD)/reports
	set -o pipefail; start=$$(date +%s); \
	{ $(1); } 2>&1 | tee $(PARTITION_BUILD)/logs/$(2).log; status=$$?; \
	echo "stage $(2): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(PARTITION_BUILD)/logs/$(2).log; \
	exit $$status
endef

$(PARTITION_BUILD)/synth.v: $(call stamp,flow/partition/synth.tcl) $(call stamp,flow/common/kit.tcl) $(call stamp,$(PARTITION_RTL)) $(KIT_LIB_DIR)/.unpacked
	$(call run_stage,$(YOSYS) -c flow/partition/synth.tcl,synth)

$(PARTITION_BUILD)/scan.odb: $(call stamp,flow/partition/scan.tcl) $(PARTITION_COMMON) $(PARTITION_BUILD)/synth.v
	$(call run_stage,$(OPENROAD) -no_init -exit flow/partition/scan.tcl,scan)

$(PARTITION_BUILD)/floorplan.odb: $(call stamp,flow/partition/floorplan.tcl) $(PARTITION_COMMON) $(PARTITION_SDC) $(PARTITION_BUILD)/scan.odb
	$(call run_stage,$(OPENROAD) -no_init -exit flow/partition/floorplan.tcl,floorplan)

$(PARTITION_BUILD)/pdn.odb: $(call stamp,flow/partition/pdn.tcl) $(PARTITION_COMMON) $(PARTITION_BUILD)/floorplan.odb
	$(call run_stage,$(OPENROAD) -no_init -exit flow/partition/pdn.tcl,pdn)

$(PARTITION_BUILD)/global.odb: $(call stamp,flow/partition/global_place.tcl) $(PARTITION_COMMON) $(PARTITION_SDC) $(PARTITION_BUILD)/pdn.odb
	$(call run_stage,$(OPENROAD) -no_init -exit flow/partition/global_place.tcl,global_place)

$(PARTITION_BUILD)/placed.odb: $(call stamp,flow/partition/place.tcl) $(PARTITION_COMMON) $(PARTITION_SDC) $(PARTITION_BUILD)/global.odb
	$(call run_stage,$(OPENROAD) -no_init -exit flow/partition/place.tcl,place)

$(PARTITION_BUILD)/cts_tree.odb: $(call stamp,flow/partition/cts.tcl) $(PARTITION_BACK) $(PARTITION_SDC) $(PARTITION_BUILD)/placed.odb
	$(call run_stage,$(OPENROAD) -no_init -exit flow/partition/cts.tcl,cts)

$(PARTITION_BUILD)/cts.odb: $(call stamp,flow/partition/cts_repair.tcl) $(PARTITION_BACK) $(PARTITION_SDC) $(PARTITION_BUILD)/cts_tree.odb
	$(call run_stage,$(OPENROAD) -no_init -exit flow/partition/cts_repair.tcl,cts_repair)

$(PARTITION_BUILD)/groute.odb: $(call stamp,flow/partition/groute.tcl) $(PARTITION_BACK) $(PARTITION_SDC) $(PARTITION_BUILD)/cts.odb
	$(call run_stage,$(OPENROAD) -no_init -exit flow/partition/groute.tcl,groute)

# Threads pinned, since the route repeats exactly only at a fixed count
DROUTE_THREADS := 11

$(PARTITION_BUILD)/droute.odb: $(call stamp,flow/partition/droute.tcl) $(PARTITION_BACK) $(PARTITION_BUILD)/groute.odb
	$(call run_stage,FLOW_THREADS=$(DROUTE_THREADS) $(OPENROAD) -no_init -exit flow/partition/droute.tcl,droute)

# ECO: a first repair on the routed database, the whole design routed
# again, a second repair on that route, the whole design routed again, and
# a third pass of flavour swaps alone (flow/common/README.rst, section 3)
$(PARTITION_BUILD)/eco_placed_input.spef: $(call stamp,flow/common/eco_extract.tcl) $(PARTITION_BUILD)/droute.odb
	$(call run_stage,ECO_EXTRACT_DB=$(PARTITION_BUILD)/droute.odb ECO_EXTRACT_SPEF=$@ \
	    $(OPENROAD) -no_init -exit flow/common/eco_extract.tcl,eco_extract)

$(PARTITION_BUILD)/eco_placed.odb $(PARTITION_BUILD)/eco_placed.def &: $(call stamp,flow/partition/eco.tcl flow/common/eco.tcl) $(PARTITION_BACK) $(PARTITION_SDC) $(PARTITION_BUILD)/eco_placed_input.spef
	$(call run_stage,$(OPENROAD) -no_init -exit flow/partition/eco.tcl,eco)

# The first pass's design routed again whole (flow/partition/reroute.tcl):
# a route of its nets alone with the other wires held had left 681
# violations in sign-off's routing check. Threads as the detailed route.
REROUTE_THREADS := $(DROUTE_THREADS)

$(PARTITION_BUILD)/eco_routed.odb: $(call stamp,flow/partition/reroute.tcl flow/common/eco.tcl) $(PARTITION_BACK) $(PARTITION_BUILD)/eco_placed.odb
	$(call run_stage,FLOW_THREADS=$(REROUTE_THREADS) $(OPENROAD) -no_init -exit flow/partition/reroute.tcl,reroute)

# Second ECO pass on the rerouted database, extracted as a whole
$(PARTITION_BUILD)/eco2_placed_input.spef: $(call stamp,flow/common/eco_extract.tcl) $(PARTITION_BUILD)/eco_routed.odb
	$(call run_stage,ECO_EXTRACT_DB=$(PARTITION_BUILD)/eco_routed.odb ECO_EXTRACT_SPEF=$@ \
	    $(OPENROAD) -no_init -exit flow/common/eco_extract.tcl,eco2_extract)

$(PARTITION_BUILD)/eco2_placed.odb $(PARTITION_BUILD)/eco2_placed.def &: $(call stamp,flow/partition/eco.tcl flow/common/eco.tcl) $(PARTITION_BACK) $(PARTITION_SDC) $(PARTITION_BUILD)/eco2_placed_input.spef
	$(call run_stage,ECO_PASS=2 $(OPENROAD) -no_init -exit flow/partition/eco.tcl,eco2)

# The second pass's design routed again whole with the second pass's guides
# (reroute.tcl, REROUTE_PASS 2): a route of its nets alone with the other
# wires held had left 400 violations in sign-off's routing check
# (partition_signoff_11)
$(PARTITION_BUILD)/eco2_routed.odb: $(call stamp,flow/partition/reroute.tcl flow/common/eco.tcl) $(PARTITION_BACK) $(PARTITION_BUILD)/eco2_placed.odb
	$(call run_stage,REROUTE_PASS=2 FLOW_THREADS=$(REROUTE_THREADS) $(OPENROAD) -no_init -exit flow/partition/reroute.tcl,reroute2)

# Hold and slew repair on the extracted first route, whose changed nets and
# their neighbours' are routed again in the routed database (eco_route.tcl)
$(PARTITION_BUILD)/eco_route_input.spef: $(call stamp,flow/common/eco_extract.tcl) $(PARTITION_BUILD)/droute.odb
	$(call run_stage,ECO_EXTRACT_DB=$(PARTITION_BUILD)/droute.odb ECO_EXTRACT_SPEF=$@ \
	    $(OPENROAD) -no_init -exit flow/common/eco_extract.tcl,eco_route_extract)

# Threads as the detailed route, pinned. Hold is repaired only where it
# misses (margin 0 ps): the first route meets hold, and a 6 ps margin made
# the incremental route nearly a whole one (eco_route.tcl).
ECO_ROUTE_THREADS := $(DROUTE_THREADS)
PARTITION_ECO_HOLD_MARGIN_PS := 0
# A try that ends at a pin without access (exit 3) has listed the pin,
# and the next try, in a new session, takes its cell's wires out too
# (eco_route.tcl). Four tries at most.
ECO_ROUTE_TRIES := 4
$(PARTITION_BUILD)/eco_route.odb: $(call stamp,flow/partition/eco_route.tcl flow/common/eco.tcl) $(PARTITION_BACK) $(PARTITION_SDC) $(PARTITION_BUILD)/eco_route_input.spef
	mkdir -p $(PARTITION_BUILD)/logs $(PARTITION_BUILD)/reports
	rm -f $(PARTITION_BUILD)/reports/eco_route_access_pins.txt
	set -o pipefail; for try in $$(seq $(ECO_ROUTE_TRIES)); do \
	    log=$(PARTITION_BUILD)/logs/eco_route_try$$try.log; start=$$(date +%s); \
	    { ECO_HOLD_MARGIN_PS=$(PARTITION_ECO_HOLD_MARGIN_PS) ECO_REACH_UM=none FLOW_THREADS=$(ECO_ROUTE_THREADS) \
	      $(OPENROAD) -no_init -exit flow/partition/eco_route.tcl; } 2>&1 | tee $$log; status=$$?; \
	    echo "stage eco_route, try $$try: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $$log; \
	    if [ $$status -ne 3 ]; then exit $$status; fi; \
	done; echo "eco_route: a pin without access after $(ECO_ROUTE_TRIES) tries"; exit 1

# Third pass: threshold-voltage flavour swaps alone on that route's
# extracted parasitics, so that no wire changes.
#
# PARTITION_LAST_ROUTE names the route that the third pass reads. The
# default, droute, takes the first detailed route straight to the swaps.
# eco_route adds the repair after the route (slew buffers, hold where it
# misses, the changed nets routed again), which the slew of a few weak
# drivers needs (partition_signoff_21); on this partition its router read
# about 3,500 violations on the untouched route, took 23 to 25 minutes a
# pass on 11 threads, and stopped at a new pin without access in its third
# pass (partition_eco_route_5), so it is not the default. The three whole
# routes of the chain above take about 8.5 h on 11 threads
# (partition_droute_2, partition_reroute_1 and _2); eco2_routed builds it.
PARTITION_LAST_ROUTE ?= droute

$(PARTITION_BUILD)/eco3_input.spef: $(call stamp,flow/common/eco_extract.tcl) $(PARTITION_BUILD)/$(PARTITION_LAST_ROUTE).odb
	$(call run_stage,ECO_EXTRACT_DB=$(PARTITION_BUILD)/$(PARTITION_LAST_ROUTE).odb ECO_EXTRACT_SPEF=$@ \
	    $(OPENROAD) -no_init -exit flow/common/eco_extract.tcl,eco3_extract)

$(PARTITION_BUILD)/eco3.odb: $(call stamp,flow/partition/eco.tcl flow/common/eco.tcl) $(PARTITION_BACK) $(PARTITION_SDC) $(PARTITION_BUILD)/eco3_input.spef
	$(call run_stage,ECO_PASS=3 ECO_LAST_ROUTE=$(PARTITION_LAST_ROUTE) $(OPENROAD) -no_init -exit flow/partition/eco.tcl,eco3)

$(PARTITION_BUILD)/final.odb $(PARTITION_BUILD)/final.def $(PARTITION_BUILD)/final.v $(PARTITION_BUILD)/final.spef &: $(call stamp,flow/partition/finish.tcl) $(PARTITION_BACK) $(PARTITION_SDC) $(PARTITION_BUILD)/eco3.odb
	$(call run_stage,$(OPENROAD) -no_init -exit flow/partition/finish.tcl,finish)

$(PARTITION_BUILD)/final.gds: $(call stamp,mk/gds.mk) $(PARTITION_BUILD)/final.def
	$(call run_stage,$(call stream_gds,fec_partition,$(PARTITION_BUILD)/final.def,,,$(PARTITION_BUILD)/final.gds),gds)

# The layout under the name that the top's stream-out merges
$(PARTITION_BUILD)/fec_partition.gds: $(PARTITION_BUILD)/final.gds
	cp $< $@

# Floorplan and scan targets held against the placed design
partition-check: $(PARTITION_BUILD)/placed.odb
	$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Constraints and taps of the placed design
partition-early: $(PARTITION_BUILD)/placed.odb
	signoff run signoff/fec_partition.toml --early $(PARTITION_BUILD)/placed.odb \
	    --out $(BUILD)/signoff_partition_early

# Abstract and timing views of the routed partition, one corner per session
PARTITION_ROUTED := $(PARTITION_BUILD)/final.odb $(PARTITION_BUILD)/final.spef
partition-views: $(PARTITION_BUILD)/fec_partition.lef $(PARTITION_BUILD)/fec_partition_fast.lib \
                 $(PARTITION_BUILD)/fec_partition_typical.lib $(PARTITION_BUILD)/fec_partition.gds

$(PARTITION_BUILD)/fec_partition.lef $(PARTITION_BUILD)/fec_partition_slow.lib &: $(call stamp,flow/partition/views.tcl) $(PARTITION_COMMON) $(PARTITION_SDC) $(PARTITION_ROUTED)
	$(call run_stage,VIEW_CORNER=slow $(OPENROAD) -no_init -exit flow/partition/views.tcl,views_slow)

$(PARTITION_BUILD)/fec_partition_fast.lib: $(call stamp,flow/partition/views.tcl) $(PARTITION_COMMON) $(PARTITION_SDC) $(PARTITION_ROUTED)
	$(call run_stage,VIEW_CORNER=fast $(OPENROAD) -no_init -exit flow/partition/views.tcl,views_fast)

# Views of the placed partition, for the top's constraint check in CI
PARTITION_PLACED_VIEWS := $(PARTITION_BUILD)/placed_views
partition-placed-views: $(PARTITION_PLACED_VIEWS)/fec_partition.lef $(PARTITION_PLACED_VIEWS)/fec_partition_fast.lib \
                        $(PARTITION_PLACED_VIEWS)/fec_partition_typical.lib

$(PARTITION_PLACED_VIEWS)/fec_partition.lef $(PARTITION_PLACED_VIEWS)/fec_partition_slow.lib &: $(call stamp,flow/partition/views.tcl) $(PARTITION_COMMON) $(PARTITION_SDC) $(PARTITION_BUILD)/placed.odb
	$(call run_stage,VIEW_STAGE=placed VIEW_CORNER=slow $(OPENROAD) -no_init -exit flow/partition/views.tcl,placed_views_slow)

$(PARTITION_PLACED_VIEWS)/fec_partition_%.lib: $(call stamp,flow/partition/views.tcl) $(PARTITION_COMMON) $(PARTITION_SDC) $(PARTITION_BUILD)/placed.odb
	$(call run_stage,VIEW_STAGE=placed VIEW_CORNER=$* $(OPENROAD) -no_init -exit flow/partition/views.tcl,placed_views_$*)

# Views of the built tree on placement parasitics, which the top is built
# on up to its third ECO pass (flow_top.mk)
PARTITION_CTS_VIEWS := $(PARTITION_BUILD)/cts_views
partition-cts-views: $(PARTITION_CTS_VIEWS)/fec_partition.lef $(PARTITION_CTS_VIEWS)/fec_partition_fast.lib

$(PARTITION_CTS_VIEWS)/fec_partition.lef $(PARTITION_CTS_VIEWS)/fec_partition_slow.lib &: $(call stamp,flow/partition/views.tcl) $(PARTITION_COMMON) $(PARTITION_SDC) $(PARTITION_BUILD)/cts.odb
	$(call run_stage,VIEW_STAGE=cts VIEW_CORNER=slow $(OPENROAD) -no_init -exit flow/partition/views.tcl,cts_views_slow)

$(PARTITION_CTS_VIEWS)/fec_partition_%.lib: $(call stamp,flow/partition/views.tcl) $(PARTITION_COMMON) $(PARTITION_SDC) $(PARTITION_BUILD)/cts.odb
	$(call run_stage,VIEW_STAGE=cts VIEW_CORNER=$* $(OPENROAD) -no_init -exit flow/partition/views.tcl,cts_views_$*)

# The same check given wrong settings must fail, and name both faults
partition-check-fault: $(PARTITION_BUILD)/placed.odb
	! CHECK_SETTINGS=tests/faults/check_floorplan_settings.tcl $(OPENROAD) -no_init -exit \
	    scripts/check_floorplan.tcl > $(PARTITION_BUILD)/logs/check_fault.log 2>&1
	grep -q "FAIL routing reaches M7" $(PARTITION_BUILD)/logs/check_fault.log
	grep -q "settings say R0" $(PARTITION_BUILD)/logs/check_fault.log
	@echo "check_floorplan fails on the wrong settings, as it must"

# Picture of the routed partition, drawn offscreen
partition-final-images: $(PARTITION_BUILD)/final.odb
	$(call run_stage,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/partition/final_images.tcl,final_images)

# Pictures of the placed partition, drawn offscreen
partition-images: $(PARTITION_BUILD)/placed.odb
	$(call run_stage,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/partition/images.tcl,images)

$(PARTITION_BUILD)/fec_partition_typical.lib: $(call stamp,flow/partition/views.tcl) $(PARTITION_COMMON) $(PARTITION_SDC) $(PARTITION_ROUTED)
	$(call run_stage,VIEW_CORNER=typical $(OPENROAD) -no_init -exit flow/partition/views.tcl,views_typical)
