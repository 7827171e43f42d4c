# ============================================================================
# scan.tcl : replace every flop of fec_partition by a scan flop
# ============================================================================

source flow/common/kit.tcl
source flow/partition/settings.tcl
set_thread_count 4

# Netlist on the kit views
read_lef $kit_tech_lef
foreach file $kit_cell_lefs {
    read_lef $file
}
read_lef $kit_sram_lef
read_kit_liberty
read_verilog $build_dir/synth.v
link_design $design

# Flop swap
# SDFHx1 has only QN, like the mapped DFFHQNx1, so D, CLK and QN carry over as they are. SE joins
# scan_en; SI stays open until the chains are stitched by location after global placement.
set block       [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]
set swapped     0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regsub {^DFFHQNx1_} $master_name SDFHx1_ scan_name]} continue

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_name] $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

# Flops left without a scan twin
set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        puts "no scan twin: [$inst getName] ([[$inst getMaster] getName])"
        incr plain
    }
}
if {$plain > 0} {
    error "$plain flops have no scan twin"
}

write_db $build_dir/scan.odb
