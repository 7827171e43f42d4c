# ============================================================================
# kit.tcl : ASAP7 views, corners and cell choices
# ============================================================================

# Kit views, read where they lie
set kit_dir       $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir   $::env(KIT_LIB_DIR)
set kit_vt_tags   {L R SL}
set kit_site      asap7sc7p5t
set kit_tech_lef  $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_sram      fakeram7_64x256
set kit_sram_lef  $kit_dir/lef/$kit_sram.lef
set kit_sram_lib  $kit_dir/lib/NLDM/$kit_sram.lib
set kit_tap_cell  TAPCELL_ASAP7_75t_L

set kit_cell_lefs {}
foreach tag $kit_vt_tags {
    lappend kit_cell_lefs $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Corner names as the Liberty files end
set kit_corners {slow SS fast FF typical TT}

# Liberty of one corner for every flavour; combinational files are the gunzipped copies in KIT_LIB_DIR
proc kit_liberty {corner} {
    global kit_dir kit_lib_dir kit_vt_tags kit_corners
    set tag [dict get $kit_corners $corner]
    set files {}
    foreach vt $kit_vt_tags {
        foreach group {AO OA SIMPLE} {
            lappend files $kit_lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_211120.lib
        }
        lappend files $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib
        lappend files $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    return $files
}

# Cells left to the flow
# The platform bars the small *xp* and *x1p* sizes for congestion. Flops without a scan twin
# (DFFHQx4, the falling-edge and set/reset flops) and the latches are barred so that every register
# can become SDFHx1; the scan flops and clock gates are placed by the flow itself, never chosen.
set kit_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* DFFASR* DHL* DLL*
    SDF* ICG*
}

# OpenROAD session: libraries of both corners, slow first
proc read_kit_liberty {} {
    global kit_dir kit_sram_lib
    source $kit_dir/liberty_suppressions.tcl
    define_corners slow fast
    foreach corner {slow fast} {
        foreach file [kit_liberty $corner] {
            read_liberty -corner $corner $file
        }
        read_liberty -corner $corner $kit_sram_lib
    }
}

# Parasitics estimate and routing layers
proc set_kit_routing {min_layer max_layer min_clock_layer} {
    global kit_dir
    source $kit_dir/setRC.tcl
    set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
}

# Supply pin count with no net (0 when every instance is joined)
proc count_open_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    return $open
}

# SDC read with every warning taken as an error (a name that matches nothing)
proc read_sdc_strict {file} {
    tee -variable messages [list read_sdc $file]
    if {[regexp -line {^\[?(WARNING|Warning)} $messages]} {
        error "$file: warnings while reading the constraints"
    }
}

# Unclocked, unconstrained or undelayed points fail the stage
# check_setup passes an output with no output delay, which is no endpoint at all, so every output
# that is not a constant must also end a timed path.
proc check_constraints {} {
    tee -variable messages {check_setup -verbose}
    if {[regexp -line {^(Warning|\[WARNING)} $messages]} {
        error "check_setup found unclocked or unconstrained points"
    }
    foreach port [all_outputs] {
        set pin [sta::get_port_pin_error port $port]
        if {[sta::pin_sim_logic_value $pin] eq "X" && [llength [find_timing_paths -to $port]] == 0} {
            error "output [get_name $port] ends no timed path"
        }
    }
}
