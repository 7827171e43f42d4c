# ============================================================================
# gds.mk : stream-out of a routed level with KLayout
# ============================================================================

KIT_DIR      := $(FLOW_HOME)/platforms/asap7
KIT_LYT      := $(KIT_DIR)/KLayout/asap7.lyt
KIT_LEFS     := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(KIT_DIR)/lef/fakeram7_64x256.lef
KIT_GDS      := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT      ?= klayout

# The SRAM model has no layout; its cell stays empty in the stream.
# A run-time technology file names the LEFs relative to the DEF's folder,
# which is how KLayout reads them. KLayout also reads every LEF that lies in
# that folder, and a level's build folder holds its own abstract once its
# views are written (a stream beside them stopped on a duplicate MACRO, also
# through a link to the DEF), so the DEF is copied into a folder of its own. The old stream is removed
# first and the new one must exist, since KLayout's exit status does not
# tell a failed script.
# stream_gds: design, DEF, extra LEFs, extra GDS, output
stream_dir = $(basename $(5))_stream
define stream_gds
	rm -rf $(5) $(stream_dir) && mkdir -p $(stream_dir) && \
	cp $(2) $(stream_dir)/$(notdir $(2)) && \
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_LYT) \
	    --output $(stream_dir)/klayout.lyt --lef-files $(KIT_LEFS) $(3) --reference-dir $(stream_dir) && \
	GDS_ALLOW_EMPTY='fakeram7_64x256' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(stream_dir)/$(notdir $(2)) \
	    -rd in_files="$(KIT_GDS) $(4)" -rd seal_file="" -rd out_file=$(5) \
	    -rd tech_file=$(stream_dir)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py && \
	test -s $(5)
endef
