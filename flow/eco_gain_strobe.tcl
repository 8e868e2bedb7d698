# ----------------------------------------------------------------------
# eco_gain_strobe.tcl    Metal-only ECO of release 1.5.1
# ----------------------------------------------------------------------

set corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl
source flow/checks.tcl

set out_dir $::env(ECO_DIR)
set step    $::env(ECO_STEP)
set prefix  eco_strobe

set strobe_pin {u_gain.gain_strobe$_SDFF_PP0_/D}

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

proc read_wires {spef} {
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
}

proc pin_slack {pin delay corner} {
    set worst inf
    foreach path [find_timing_paths -to [get_pins $pin] -path_delay $delay -scenes $corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc report_strobe {label} {
    puts [format "eco_gain_strobe: %-7s strobe setup slow %7.1f ps, hold slow %7.1f ps, setup fast %7.1f ps, hold fast %7.1f ps" \
              $label [pin_slack $::strobe_pin max slow] [pin_slack $::strobe_pin min slow] \
              [pin_slack $::strobe_pin max fast] [pin_slack $::strobe_pin min fast]]
    report_corner_slacks $::corners
}

proc read_layout {def} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $def
}

proc write_list {file items} {
    set channel [open $file w]
    puts $channel [join $items \n]
    close $channel
}

# ----------------------------------------------------------------------
# Step edit: connections on the routed database
# ----------------------------------------------------------------------

if {$step eq "edit"} {
    read_db $::env(ECO_START).odb
    read_sdc $::env(SDC_FUNC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set block [ord::get_db_block]

    read_wires $::env(ECO_START).spef
    report_strobe before

    # Names of the change, checked against the netlist
    proc need_pin {inst pin net} {
        set cell [$::block findInst $inst]
        if {$cell eq "NULL"} { error "eco_gain_strobe: no cell $inst" }
        set iterm [$cell findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
            error "eco_gain_strobe: $inst/$pin is not on $net"
        }
        return $iterm
    }
    need_pin {u_gain.gain_strobe$_SDFF_PP0_} D _063579_
    need_pin _111759_ Y _063579_
    need_pin    _111759_ A1 _053764_
    set strobe_a2 [need_pin _111759_ A2 _063570_]
    need_pin    _111759_ B  net1899
    need_pin {u_regs.gain_force_valid$_SDFF_PP0_} QN _010484_
    foreach {inst pin net} {
        u_regs.g_revision\[0\].u_high H _020175_
        u_regs.g_revision\[0\].u_low  L _022987_
        u_regs.g_revision\[1\].u_high H _022081_
        u_regs.g_revision\[1\].u_low  L _020176_
    } {
        need_pin $inst $pin $net
    }
    set revision_pins {}
    foreach {inst net} {_103360_ _020175_ _103362_ _020176_} {
        lappend revision_pins [need_pin $inst A2 $net] [need_pin $inst A3 $net]
    }

    # Nearest cluster with a free NAND2 and INV, all inputs on its low tie
    set gate_box [[$block findInst _111759_] getBBox]
    set gate_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
    set gate_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]
    proc free_spare {cluster kind} {
        foreach suffix {0 1} {
            set inst [$::block findInst ${cluster}_${kind}_$suffix]
            if {$inst eq "NULL"} continue
            set free 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${cluster}_low"} { set free 0 }
            }
            if {$free} { return $inst }
        }
        return NULL
    }
    set clusters {}
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_[0-9]+_[0-9]+)_nand2_0$} [$inst getName] -> cluster]} {
            set nand [free_spare $cluster nand2]
            set inv  [free_spare $cluster inv]
            if {$nand eq "NULL" || $inv eq "NULL"} continue
            set box [$nand getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $gate_x) + abs(([$box yMin] + [$box yMax]) / 2 - $gate_y)}]
            lappend clusters [list $distance $cluster $nand $inv]
        }
    }
    if {![llength $clusters]} { error "eco_gain_strobe: no cluster with a free NAND2 and INV" }
    set clusters [lsort -integer -index 0 $clusters]
    lassign [lindex $clusters 0] distance cluster nand inv
    foreach entry [lrange $clusters 0 2] {
        lassign $entry far name
        puts [format "eco_gain_strobe: cluster %-12s %6.2f um from _111759_" $name [expr {$far / 1000.0}]]
    }
    foreach inst [list $nand $inv] {
        lassign [$inst getLocation] x y
        puts [format "eco_gain_strobe: spare %-22s %-20s at %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
                  [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$inst getPlacementStatus]]
    }

    # Pins of every net, to find the changed nets
    proc net_pins {} {
        set found {}
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isSpecial]} continue
            dict set found [$net getName] [lsort [lmap iterm [$net getITerms] {
                list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
            }]]
        }
        return $found
    }
    set pins_before [net_pins]
    set cells_before [lsort [lmap inst [$block getInsts] {list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]}]]

    # Spare cells and their nets are dont_touch. The flag is lifted for the
    # edit and set again, because odb refuses to move a pin of such a cell.
    set touched {}
    foreach inst [list $nand $inv [$block findInst _111759_]] {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend touched $inst
        }
    }
    set touched_nets {}
    foreach name [list ${cluster}_low _063570_ _010484_ _020175_ _020176_ _022987_ _022081_] {
        set net [$block findNet $name]
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend touched_nets $net
        }
    }
    foreach iterm $revision_pins {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend touched $inst
        }
    }

    proc move_pin {iterm net} {
        $iterm disconnect
        $iterm connect $net
    }

    # Strobe on every GAIN write
    set nand_y [odb::dbNet_create $block ${prefix}_nand_y]
    set inv_y  [odb::dbNet_create $block ${prefix}_inv_y]
    move_pin [$nand findITerm A] [$block findNet _063570_]
    move_pin [$nand findITerm B] [$block findNet _010484_]
    [$nand findITerm Y] connect $nand_y
    move_pin [$inv findITerm A] $nand_y
    [$inv findITerm Y] connect $inv_y
    move_pin $strobe_a2 $inv_y

    # Revision 2
    foreach iterm [lrange $revision_pins 0 1] {
        move_pin $iterm [$block findNet _022987_]
    }
    foreach iterm [lrange $revision_pins 2 3] {
        move_pin $iterm [$block findNet _022081_]
    }

    foreach inst $touched { $inst setDoNotTouch 1 }
    foreach net $touched_nets { $net setDoNotTouch 1 }

    set changed {}
    dict for {name names} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
            lappend changed $name
        }
    }
    set cells_after [lsort [lmap inst [$block getInsts] {list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]}]]
    puts "eco_gain_strobe: [llength $changed] nets changed: [join $changed { }]"
    puts "eco_gain_strobe: cells changed by the edit: [expr {$cells_before ne $cells_after}]"
    write_list $out_dir/changed_nets.txt $changed

    foreach name $changed {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }

    write_def $out_dir/1_edit.def
    write_db  $out_dir/1_edit.odb
}

# ----------------------------------------------------------------------
# Step route: changed nets, every other net held as special wiring
# ----------------------------------------------------------------------

if {$step eq "route"} {
    read_layout $out_dir/2_held.def
    source $::env(PLATFORM_DIR)/setRC.tcl
    set block [ord::get_db_block]
    set open {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} { lappend open [$net getName] }
    }
    puts "eco_gain_strobe: [llength $open] nets to route: [join $open { }]"

    set_routing_layers -signal M2-M7 -clock M4-M7
    global_route -verbose
    # M1 only where the pins of a spare need it
    set bottom_layer [expr {[info exists ::env(ECO_BOTTOM_LAYER)] ? $::env(ECO_BOTTOM_LAYER) : "M1"}]
    detailed_route -output_drc $out_dir/3_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer M7 -verbose 1
    write_def $out_dir/3_routed.def
}

# ----------------------------------------------------------------------
# Steps start and check: extracted timing of the start and spliced layouts
# ----------------------------------------------------------------------

# The start is extracted again so that both sides have the same extraction.
if {$step eq "start"} {
    read_layout $::env(ECO_START).def
    read_sdc $::env(SDC_FUNC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out_dir/0_start.spef
    read_wires $out_dir/0_start.spef
    report_strobe start
}

if {$step eq "check"} {
    read_layout $out_dir/4_spliced.def
    read_sdc $::env(SDC_FUNC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set block [ord::get_db_block]

    drt::check_drc -output_file $out_dir/4_drc.rpt
    set markers [$block findMarkerCategory DRC]
    if {$markers eq "NULL"} {
        puts "eco_gain_strobe: DRC markers 0 (no category)"
    } else {
        puts "eco_gain_strobe: DRC markers [$markers getMarkerCount]"
    }

    puts "eco_gain_strobe: antenna [check_antennas -report_file $out_dir/4_antenna.rpt] nets over the rules"

    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out_dir/4_spliced.spef
    read_wires $out_dir/4_spliced.spef
    report_strobe routed
    report_checks -to [get_pins $strobe_pin] -path_delay max -scenes slow -digits 1 > $out_dir/4_strobe.rpt
    report_checks -to [get_pins $strobe_pin] -path_delay min -scenes fast -digits 1 >> $out_dir/4_strobe.rpt
    write_db $out_dir/4_spliced.odb
}
