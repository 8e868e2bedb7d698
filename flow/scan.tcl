# ----------------------------------------------------------------------
# scan.tcl    Swap of every plain flop for its scan twin
# ----------------------------------------------------------------------

source flow/setup.tcl
open_stage 2_power

set block [ord::get_db_block]
set db    [ord::get_db]

# Each DFFHQNxN becomes SDFHxN of the same flavor, with the same name,
# data, clock and output. The reset synchronizers are DFFASRHQN cells,
# which have no scan twin and stay as they are. SE joins scan_en.
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavor]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
        error "scan: no scan twin SDFHx${drive}_ASAP7_75t_$flavor for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

global_connect

set left 0
foreach inst [$block getInsts] {
    if {[regexp {^DFFH} [[$inst getMaster] getName]]} { incr left }
}
puts "scan: $swapped flops swapped, $left plain flops left"
if {$left > 0} {
    error "scan: $left plain flops have no scan twin"
}

# The chains are stitched after global placement, in the order of the
# flops' places.

write_db $flow_dir/3_scan.odb
