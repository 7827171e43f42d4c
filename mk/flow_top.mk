# ============================================================================
# flow_top.mk : bearberry_fec flow from synthesis to GDS
# ============================================================================

TOP_BUILD   := $(BUILD)/top_flow
TOP_RTL     ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC     := $(call stamp,constraints/bearberry_fec.func.sdc constraints/bearberry_fec.shift.sdc)
TOP_COMMON  := $(call stamp,flow/common/kit.tcl flow/top/views.tcl)

# Partition abstract and timing views, from the partition build
TOP_PARTITION_VIEWS    ?= $(BUILD)/partition_flow
TOP_PARTITION_LEF      := $(TOP_PARTITION_VIEWS)/fec_partition.lef
TOP_PARTITION_LIB_SLOW := $(TOP_PARTITION_VIEWS)/fec_partition_slow.lib
TOP_PARTITION_LIB_FAST := $(TOP_PARTITION_VIEWS)/fec_partition_fast.lib
TOP_PARTITION_VIEWS_ALL := $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB_SLOW) $(TOP_PARTITION_LIB_FAST)

TOP_PARTITION_GDS      := $(TOP_PARTITION_VIEWS)/fec_partition.gds

# The top's stages follow the content of the partition's views, not their
# dates: a partition repair that leaves its boundary timing as it was (a
# slew buffer on an inner net) rebuilds the partition's views and layout,
# and the top's stream-out, but not the top's tree and route. Each view's
# stamp is taken once the view is built.
TOP_PARTITION_VIEW_FILES := $(TOP_PARTITION_VIEWS_ALL) $(TOP_PARTITION_VIEWS)/fec_partition_typical.lib
$(foreach view,$(TOP_PARTITION_VIEW_FILES),$(eval $(call stamp,$(view)): $(view)))
TOP_PARTITION_VIEW_STAMPS := $(call stamp,$(TOP_PARTITION_VIEWS_ALL))

# Views that the top is placed on: the partition's built tree on placement
# parasitics, so that the top's floorplan, placement and scan chains run
# beside the partition's route. The tree and every stage after it read the
# routed partition's views (TOP_PARTITION_VIEWS): a top whose tree and
# repairs were built on the tree views missed hold by 21.1 ps at SS on the
# final views (top_signoff_10), since their clock-to-output at SS reads
# 348.3 ps on the tree view and 298.9 ps on the final view
# (result_data[41], smallest load), so the repairs saw the partition's
# outputs 49 ps later than sign-off does. The abstract does not depend on
# the route (views.tcl), and the tree stage stops if the two abstracts
# differ.
TOP_IMPL_VIEWS         ?= $(TOP_PARTITION_VIEWS)/cts_views
TOP_IMPL_LEF           := $(TOP_IMPL_VIEWS)/fec_partition.lef
TOP_IMPL_LIB_SLOW      := $(TOP_IMPL_VIEWS)/fec_partition_slow.lib
TOP_IMPL_LIB_FAST      := $(TOP_IMPL_VIEWS)/fec_partition_fast.lib
TOP_IMPL_VIEWS_ALL     := $(TOP_IMPL_LEF) $(TOP_IMPL_LIB_SLOW) $(TOP_IMPL_LIB_FAST)
IMPL := TOP_PARTITION_LEF=$(TOP_IMPL_LEF) TOP_PARTITION_LIB_SLOW=$(TOP_IMPL_LIB_SLOW) TOP_PARTITION_LIB_FAST=$(TOP_IMPL_LIB_FAST)

# The partition database whose scan chains the top chains join
TOP_PARTITION_DB       ?= $(TOP_PARTITION_VIEWS)/placed.odb

export TOP_BUILD TOP_RTL TOP_PARTITION_LEF TOP_PARTITION_LIB_SLOW TOP_PARTITION_LIB_FAST TOP_PARTITION_DB

.PHONY: top-synth top-floorplan top-pdn top-place top-scan top-cts top-repair top-groute top-droute top-eco \
        top-final top-early top-views

top-synth:     $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn:       $(TOP_BUILD)/3_pdn.odb
top-place:     $(TOP_BUILD)/4_place.odb
top-scan:      $(TOP_BUILD)/4_1_scan.odb
top-cts:       $(TOP_BUILD)/4_2_cts.odb
top-repair:    $(TOP_BUILD)/4_3_repair.odb
top-groute:    $(TOP_BUILD)/5_groute.odb
top-droute:    $(TOP_BUILD)/5_route.odb
top-eco:       $(TOP_BUILD)/5_eco3.odb
top-final:     $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/reports/near_partition_wires.txt \
               $(TOP_BUILD)/images/top_routed.png

# One stage: a log with its run time, and the checkpoint only on success
define top_stage
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	set -o pipefail; start=$$(date +%s); \
	{ $(1); } 2>&1 | tee $(TOP_BUILD)/logs/$(2).log; status=$$?; \
	echo "stage $(2): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(TOP_BUILD)/logs/$(2).log; \
	exit $$status
endef

$(TOP_BUILD)/1_synth.v: $(call stamp,flow/top/synth.tcl flow/common/kit.tcl $(TOP_RTL)) $(KIT_LIB_DIR)/.unpacked
	$(call top_stage,$(YOSYS) -c flow/top/synth.tcl,1_synth)

$(TOP_BUILD)/2_floorplan.odb: $(call stamp,flow/top/floorplan.tcl) $(TOP_COMMON) $(TOP_IMPL_VIEWS_ALL) $(TOP_BUILD)/1_synth.v
	$(call top_stage,$(IMPL) $(OPENROAD) -no_init -exit flow/top/floorplan.tcl,2_floorplan)

$(TOP_BUILD)/3_pdn.odb: $(call stamp,flow/top/pdn.tcl flow/top/grid.tcl) $(TOP_COMMON) $(TOP_BUILD)/2_floorplan.odb
	$(call top_stage,$(IMPL) $(OPENROAD) -no_init -exit flow/top/pdn.tcl,3_pdn)

$(TOP_BUILD)/4_place.odb: $(call stamp,flow/top/place.tcl) $(TOP_COMMON) $(TOP_SDC) $(TOP_BUILD)/3_pdn.odb
	$(call top_stage,$(IMPL) $(OPENROAD) -no_init -exit flow/top/place.tcl,4_place)

$(TOP_BUILD)/4_1_scan.odb: $(call stamp,flow/top/scan_chains.tcl) $(TOP_COMMON) $(TOP_SDC) $(TOP_PARTITION_DB) $(TOP_BUILD)/4_place.odb
	$(call top_stage,$(IMPL) $(OPENROAD) -no_init -exit flow/top/scan_chains.tcl,4_1_scan)

# The tree and every stage after it follow the routed partition's views
$(TOP_BUILD)/4_2_cts.odb: $(call stamp,flow/top/cts.tcl flow/top/clock_budget.tcl flow/common/clock.tcl) $(TOP_COMMON) $(TOP_SDC) $(TOP_PARTITION_VIEW_STAMPS) $(TOP_IMPL_LEF) $(TOP_BUILD)/4_1_scan.odb
	cmp $(TOP_IMPL_LEF) $(TOP_PARTITION_LEF)
	$(call top_stage,$(OPENROAD) -no_init -exit flow/top/cts.tcl,4_2_cts)

$(TOP_BUILD)/4_3_repair.odb: $(call stamp,flow/top/cts_repair.tcl flow/common/hold.tcl) $(TOP_COMMON) $(TOP_SDC) $(TOP_BUILD)/4_2_cts.odb
	$(call top_stage,$(OPENROAD) -no_init -exit flow/top/cts_repair.tcl,4_3_repair)

# The pictures are drawn offscreen, with no display
$(TOP_BUILD)/5_groute.odb: $(call stamp,flow/top/groute.tcl flow/top/clock_budget.tcl flow/top/images.tcl flow/common/hold.tcl) $(TOP_COMMON) $(TOP_SDC) $(TOP_BUILD)/4_3_repair.odb
	$(call top_stage,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/top/groute.tcl,5_groute)

# Router threads, pinned: a route repeats exactly at a fixed count. 8 since
# the top's route runs after the partition's, with the cores free
TOP_ROUTE_THREADS := 8

$(TOP_BUILD)/5_route.odb: $(call stamp,flow/top/droute.tcl) $(TOP_COMMON) $(TOP_BUILD)/5_groute.odb
	$(call top_stage,DROUTE_STAGE=5_route FLOW_THREADS=$(TOP_ROUTE_THREADS) DROUTE_END_ITER=8 $(OPENROAD) -no_init -exit flow/top/droute.tcl,5_route)

# Timing repair on the routed database, extracted (first pass); the first pass's design read again on the partition's
# abstract with its grid built again (regrid.tcl) and routed again whole
# (reroute.tcl, then droute.tcl); a second repair on that route; its design
# routed again whole in detail (droute.tcl); a third pass of flavour swaps
# alone, which changes no wire
$(TOP_BUILD)/5_eco_placed_input.spef: $(call stamp,flow/common/eco_extract.tcl) $(TOP_BUILD)/5_route.odb
	$(call top_stage,ECO_EXTRACT_DB=$(TOP_BUILD)/5_route.odb ECO_EXTRACT_SPEF=$@ \
	    $(OPENROAD) -no_init -exit flow/common/eco_extract.tcl,5_eco_extract)

$(TOP_BUILD)/5_eco_placed.odb $(TOP_BUILD)/5_eco_placed.def &: $(call stamp,flow/top/eco.tcl flow/common/eco.tcl flow/common/hold.tcl) $(TOP_COMMON) $(TOP_SDC) $(TOP_PARTITION_VIEW_STAMPS) $(TOP_BUILD)/5_eco_placed_input.spef
	$(call top_stage,$(OPENROAD) -no_init -exit flow/top/eco.tcl,5_eco)

$(TOP_BUILD)/5_regrid.odb: $(call stamp,flow/top/regrid.tcl flow/top/grid.tcl) $(TOP_COMMON) $(TOP_PARTITION_VIEW_STAMPS) $(TOP_BUILD)/5_eco_placed.def
	$(call top_stage,$(OPENROAD) -no_init -exit flow/top/regrid.tcl,5_regrid)

# The first pass's scratch rounds and check rounds had left 225 violations
# in sign-off's routing check (top_signoff_7); the whole route had left 41.
# Threads and passes as the detailed route (top_droute_2).
$(TOP_BUILD)/5_reglobal.odb: $(call stamp,flow/top/reroute.tcl flow/common/eco.tcl) $(TOP_COMMON) $(TOP_SDC) $(TOP_BUILD)/5_regrid.odb
	$(call top_stage,FLOW_THREADS=$(TOP_ROUTE_THREADS) $(OPENROAD) -no_init -exit flow/top/reroute.tcl,5_reroute)

$(TOP_BUILD)/5_rerouted.odb: $(call stamp,flow/top/droute.tcl flow/common/eco.tcl) $(TOP_COMMON) $(TOP_BUILD)/5_reglobal.odb
	$(call top_stage,DROUTE_STAGE=5_rerouted FLOW_THREADS=$(TOP_ROUTE_THREADS) DROUTE_END_ITER=8 $(OPENROAD) -no_init -exit flow/top/droute.tcl,5_rerouted)

$(TOP_BUILD)/5_eco2_placed_input.spef: $(call stamp,flow/common/eco_extract.tcl) $(TOP_BUILD)/5_rerouted.odb
	$(call top_stage,ECO_EXTRACT_DB=$(TOP_BUILD)/5_rerouted.odb ECO_EXTRACT_SPEF=$@ \
	    $(OPENROAD) -no_init -exit flow/common/eco_extract.tcl,5_eco2_extract)

$(TOP_BUILD)/5_eco2_placed.odb $(TOP_BUILD)/5_eco2_placed.def &: $(call stamp,flow/top/eco.tcl flow/common/eco.tcl flow/common/hold.tcl) $(TOP_COMMON) $(TOP_SDC) $(TOP_PARTITION_VIEW_STAMPS) $(TOP_BUILD)/5_eco2_placed_input.spef
	$(call top_stage,ECO_PASS=2 $(OPENROAD) -no_init -exit flow/top/eco.tcl,5_eco2)

$(TOP_BUILD)/5_eco2_routed.odb: $(call stamp,flow/top/droute.tcl flow/common/eco.tcl) $(TOP_COMMON) $(TOP_BUILD)/5_eco2_placed.odb
	$(call top_stage,DROUTE_STAGE=5_eco2_routed FLOW_THREADS=$(TOP_ROUTE_THREADS) DROUTE_END_ITER=8 $(OPENROAD) -no_init -exit flow/top/droute.tcl,5_eco2_routed)

# Hold and slew repair on the extracted route, whose changed nets and their
# neighbours' are routed again in the routed database (eco_route.tcl): on
# the route of top_droute_6 it took hold from -40.2 to +4.5 ps at SS in
# 32 minutes on 4 threads, with no router violation (top_eco_route_1),
# where the whole route had taken 35 minutes
$(TOP_BUILD)/5_eco_route_input.spef: $(call stamp,flow/common/eco_extract.tcl) $(TOP_BUILD)/5_route.odb
	$(call top_stage,ECO_EXTRACT_DB=$(TOP_BUILD)/5_route.odb ECO_EXTRACT_SPEF=$@ \
	    $(OPENROAD) -no_init -exit flow/common/eco_extract.tcl,5_eco_route_extract)

# A try that ends at a pin without access (exit 3) has listed the pin,
# and the next try, in a new session, takes its cell's wires out too
# (eco_route.tcl). Four tries at most.
TOP_ECO_ROUTE_TRIES := 4
$(TOP_BUILD)/5_eco_route.odb: $(call stamp,flow/top/eco_route.tcl flow/common/eco.tcl flow/common/hold.tcl) $(TOP_COMMON) $(TOP_SDC) $(TOP_PARTITION_VIEW_STAMPS) $(TOP_BUILD)/5_eco_route_input.spef
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	rm -f $(TOP_BUILD)/reports/5_eco_route_access_pins.txt
	set -o pipefail; for try in $$(seq $(TOP_ECO_ROUTE_TRIES)); do \
	    log=$(TOP_BUILD)/logs/5_eco_route_try$$try.log; start=$$(date +%s); \
	    { FLOW_THREADS=$(TOP_ROUTE_THREADS) $(OPENROAD) -no_init -exit flow/top/eco_route.tcl; } 2>&1 | tee $$log; status=$$?; \
	    echo "stage 5_eco_route, try $$try: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $$log; \
	    if [ $$status -ne 3 ]; then exit $$status; fi; \
	done; echo "5_eco_route: a pin without access after $(TOP_ECO_ROUTE_TRIES) tries"; exit 1

# TOP_LAST_ROUTE names the route that the third pass reads. The default,
# 5_eco_route, repairs hold and slew on the extracted first route and
# routes the changed nets and their neighbours' again in the routed
# database, with a retry where a pin has no access (top_eco_route_3: 570
# cells, 8,049 nets, no router violation, 1,067 s). 5_route takes the first
# detailed route straight to the flavour swaps. The chain of the first and
# second passes, the regrid and two whole routes takes about four hours at
# the top (top_reroute_1 alone 58 minutes). 5_rerouted leaves out the
# second pass and its route; 5_eco2_routed builds the whole chain.
TOP_LAST_ROUTE ?= 5_eco_route

$(TOP_BUILD)/5_eco3_input.spef: $(call stamp,flow/common/eco_extract.tcl) $(TOP_BUILD)/$(TOP_LAST_ROUTE).odb
	$(call top_stage,ECO_EXTRACT_DB=$(TOP_BUILD)/$(TOP_LAST_ROUTE).odb ECO_EXTRACT_SPEF=$@ \
	    $(OPENROAD) -no_init -exit flow/common/eco_extract.tcl,5_eco3_extract)

$(TOP_BUILD)/5_eco3.odb: $(call stamp,flow/top/eco.tcl flow/common/eco.tcl flow/common/hold.tcl) $(TOP_COMMON) $(TOP_SDC) $(TOP_PARTITION_VIEW_STAMPS) $(TOP_IMPL_LEF) $(TOP_BUILD)/5_eco3_input.spef
	cmp $(TOP_IMPL_LEF) $(TOP_PARTITION_LEF)
	$(call top_stage,ECO_PASS=3 ECO_LAST_ROUTE=$(TOP_LAST_ROUTE) $(OPENROAD) -no_init -exit flow/top/eco.tcl,5_eco3)

$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef &: $(call stamp,flow/top/finish.tcl) $(TOP_COMMON) $(TOP_SDC) $(TOP_BUILD)/5_eco3.odb
	$(call top_stage,$(OPENROAD) -no_init -exit flow/top/finish.tcl,6_final)

# Stream-out with the partition's own layout; only the SRAM model has none.
# The technology file names the LEFs relative to the DEF's folder.
TOP_GDS_STREAM = $(call stream_gds,bearberry_fec,$(TOP_BUILD)/6_final.def,$(TOP_PARTITION_LEF),$(TOP_PARTITION_GDS),$(TOP_BUILD)/6_final.gds)

$(TOP_BUILD)/6_final.gds: $(call stamp,mk/gds.mk) $(TOP_BUILD)/6_final.def $(TOP_PARTITION_LEF) $(TOP_PARTITION_GDS)
	$(call top_stage,$(TOP_GDS_STREAM),6_gds)

# Hand-off abstract and timing views of the top, one corner per session
TOP_ROUTED := $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef
top-views: $(TOP_BUILD)/bearberry_fec.lef $(TOP_BUILD)/bearberry_fec_fast.lib $(TOP_BUILD)/bearberry_fec_typical.lib

$(TOP_BUILD)/bearberry_fec.lef $(TOP_BUILD)/bearberry_fec_slow.lib &: $(call stamp,flow/top/abstract.tcl) $(TOP_COMMON) $(TOP_SDC) $(TOP_PARTITION_VIEW_STAMPS) $(TOP_ROUTED)
	$(call top_stage,VIEW_CORNER=slow $(OPENROAD) -no_init -exit flow/top/abstract.tcl,6_views_slow)

$(TOP_BUILD)/bearberry_fec_%.lib: $(call stamp,flow/top/abstract.tcl) $(TOP_COMMON) $(TOP_SDC) $(STAMPS)/$(TOP_PARTITION_VIEWS)/fec_partition_%.lib.md5 $(TOP_ROUTED)
	$(call top_stage,VIEW_CORNER=$* $(OPENROAD) -no_init -exit flow/top/abstract.tcl,6_views_$*)

# Routed wire per layer over the near partitions
$(TOP_BUILD)/reports/near_partition_wires.txt: $(call stamp,flow/top/wire_lengths.tcl) $(TOP_BUILD)/6_final.odb
	$(call top_stage,$(OPENROAD) -no_init -exit flow/top/wire_lengths.tcl,6_wire_lengths)

$(TOP_BUILD)/images/top_routed.png: $(call stamp,flow/top/final_images.tcl) $(TOP_BUILD)/6_final.odb
	$(call top_stage,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/top/final_images.tcl,6_images)

# Constraints of the placed top, judged before routing
top-early: $(TOP_BUILD)/4_place.odb
	signoff run signoff/bearberry_fec.toml --early $(TOP_BUILD)/4_place.odb \
	    -D partition_views=$(TOP_PARTITION_VIEWS) --out $(BUILD)/signoff_top_early
