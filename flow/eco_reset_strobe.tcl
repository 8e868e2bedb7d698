# ----------------------------------------------------------------------
# eco_reset_strobe.tcl    Metal-only ECO of release 1.5.2
# ----------------------------------------------------------------------

set step $::env(ECO_STEP)
if {$step eq "paths"} {
    set corners {slow typical fast}
} else {
    set corners {slow fast}
}
set clock_tree_built 1
source flow/setup.tcl
source flow/checks.tcl

set out_dir $::env(ECO_DIR)
set prefix  eco_reset

set strobe_flop  {u_gain.gain_strobe$_SDFF_PP0_}
set strobe_gate  _111759_
set strobe_nand  spare_11_4_nand2_0
set strobe_inv   spare_11_4_inv_1
set write_flop   {u_regs.gain_force_valid$_SDFF_PP0_}
set write_pulse  _010484_
set code_held    _053764_

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

proc read_wires {spef sdc} {
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

proc pin_slack {pin delay corner} {
    set worst inf
    foreach path [find_timing_paths -through [get_pins $pin] -path_delay $delay -scenes $corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# The strobe's data, and the input of the release 1.5.1 NAND2 that the
# change feeds
proc report_strobe {label} {
    foreach pin [list $::strobe_flop/D $::strobe_nand/A] {
        puts [format "eco_reset_strobe: %-7s %-22s setup slow %7.1f ps, hold slow %7.1f ps, setup fast %7.1f ps, hold fast %7.1f ps" \
                  $label $pin [pin_slack $pin max slow] [pin_slack $pin min slow] \
                  [pin_slack $pin max fast] [pin_slack $pin min fast]]
    }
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

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
    lassign [centre $from] x0 y0
    lassign [centre $to] x1 y1
    expr {abs($x0 - $x1) + abs($y0 - $y1)}
}

proc place_of {inst} {
    lassign [$inst getLocation] x y
    format "%-22s %-20s at %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$inst getPlacementStatus]
}

# ----------------------------------------------------------------------
# Step edit: connections on the routed database
# ----------------------------------------------------------------------

if {$step eq "edit"} {
    read_db $::env(ECO_START).odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_wires $::env(ECO_START).spef $::env(SDC_FUNC)
    unset_case_analysis [get_ports scan_en]
    set block [ord::get_db_block]
    report_strobe before

    proc need_inst {name} {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} { error "eco_reset_strobe: no cell $name" }
        return $inst
    }
    proc need_pin {inst pin net} {
        set iterm [[need_inst $inst] findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
            error "eco_reset_strobe: $inst/$pin is not on $net"
        }
        return $iterm
    }
    proc net_of {inst pin} {
        set iterm [[need_inst $inst] findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco_reset_strobe: $inst/$pin is open" }
        [$iterm getNet] getName
    }

    # Release 1.5.1's strobe logic as it was released
    need_pin $strobe_flop D _063579_
    need_pin $strobe_gate Y _063579_
    need_pin $strobe_gate A1 eco_strobe_inv_y
    need_pin $strobe_gate A2 _063570_
    need_pin $strobe_gate B  net1899
    need_pin $strobe_inv  Y  eco_strobe_inv_y
    need_pin $strobe_inv  A  eco_strobe_nand_y
    need_pin $strobe_nand Y  eco_strobe_nand_y
    need_pin $strobe_nand B  $code_held
    set join_iterm [need_pin $strobe_nand A $write_pulse]
    need_pin $write_flop QN $write_pulse

    # The reset counter keeps QN alone: bit i is one while its QN is low.
    set hold_low {}
    for {set bit 0} {$bit < 5} {incr bit} {
        set flop "u_regs.reset_hold\[$bit\]\$_SDFF_PP1_"
        set master [[[need_inst $flop] getMaster] getName]
        if {![string match SDFH* $master]} { error "eco_reset_strobe: $flop is a $master, not a scan flop with QN" }
        lappend hold_low [net_of $flop QN]
    }
    puts "eco_reset_strobe: reset_hold QN nets [join $hold_low { }]"

    # Bits 0 and 1 both set come from release 1.5's own NOR2 of the two
    # QN nets, which the counter's next state uses.
    set pair_gate NULL
    foreach iterm [[$block findNet [lindex $hold_low 0]] getITerms] {
        set inst [$iterm getInst]
        if {![string match NOR2* [[$inst getMaster] getName]]} continue
        set inputs [lsort [lmap pin {A B} { net_of [$inst getName] $pin }]]
        if {$inputs eq [lsort [lrange $hold_low 0 1]]} { set pair_gate $inst }
    }
    if {$pair_gate eq "NULL"} { error "eco_reset_strobe: no NOR2 of [join [lrange $hold_low 0 1] { and }] in the netlist" }
    set pair_set [net_of [$pair_gate getName] Y]
    puts "eco_reset_strobe: bits 0 and 1 set on $pair_set from [$pair_gate getName]"

    # Revision bit 0 goes back to its TIEHI: its loads are on the TIELO's
    # net, the TIEHI's net is unloaded, and bit 1 stays on its TIEHI.
    set bit0_high [net_of {u_regs.g_revision[0].u_high} H]
    set bit0_low  [net_of {u_regs.g_revision[0].u_low} L]
    set bit1_high [net_of {u_regs.g_revision[1].u_high} H]
    set revision_pins {}
    foreach iterm [[$block findNet $bit0_low] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend revision_pins $iterm
    }
    if {[llength $revision_pins] != 2} {
        error "eco_reset_strobe: revision bit 0 has [llength $revision_pins] loads on $bit0_low, not the two of release 1.5.1"
    }
    foreach iterm $revision_pins {
        puts "eco_reset_strobe: revision bit 0 load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[llength [[$block findNet $bit0_high] getITerms]] != 1} { error "eco_reset_strobe: $bit0_high of bit 0's TIEHI has loads" }
    if {[llength [[$block findNet $bit1_high] getITerms]] < 2} { error "eco_reset_strobe: bit 1's TIEHI ($bit1_high) is unloaded" }

    # A spare is free while every input is on its cluster's low tie.
    proc free_spares {master} {
        set found {}
        foreach inst [$::block getInsts] {
            if {![regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> cluster]} continue
            if {[[$inst getMaster] getName] ne $master} continue
            set free 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${cluster}_low"} { set free 0 }
            }
            if {$free} { lappend found $inst }
        }
        return $found
    }

    # Wire to join a net: the distance to its nearest pin other than the
    # pins that leave it
    proc reach {net inst {leaving {}}} {
        set best inf
        foreach iterm [[$::block findNet $net] getITerms] {
            if {$iterm in $leaving} continue
            set best [expr {min($best, [distance $inst [$iterm getInst]])}]
        }
        return $best
    }

    # The network, with Z = reset_hold all ones:
    #   pair = NOR2(QN x, QN y)          bits x and y set
    #   four = NAND2(pair01, pair)       not all four set
    #   gate = OAI21(four, QN z, write)  NOT(write pulse QN AND NOT Z)
    #   out  = INV(gate)                 to the NAND2 in place of the QN
    # The strobe's slow input (B of the NAND2, then INVx2 and AOI21) keeps
    # its cells, and the reset term joins on the write pulse side, which
    # has far more setup slack.
    set nor2s  [free_spares NOR2x1_ASAP7_75t_L]
    set nand2s [free_spares NAND2x1_ASAP7_75t_L]
    set oai21s [free_spares OAI21x1_ASAP7_75t_L]
    set invs   [free_spares INVx1_ASAP7_75t_L]
    foreach kind {nor2s nand2s oai21s invs} {
        if {![llength [set $kind]]} { error "eco_reset_strobe: no free spare for $kind" }
    }
    set target [need_inst $strobe_nand]

    # The least wire over the chain, one bit at a time on the OAI21
    set choices {}
    foreach single {2 3 4} {
        set pair [lsearch -all -inline -not -exact {2 3 4} $single]
        set qn_x [lindex $hold_low [lindex $pair 0]]
        set qn_y [lindex $hold_low [lindex $pair 1]]
        set qn_z [lindex $hold_low $single]

        set cost_nor {}
        foreach nor $nor2s {
            dict set cost_nor $nor [list [expr {[reach $qn_x $nor] + [reach $qn_y $nor]}] $nor]
        }
        set cost_nand {}
        foreach nand $nand2s {
            set base [reach $pair_set $nand]
            set best {inf {}}
            dict for {nor entry} $cost_nor {
                set cost [expr {[lindex $entry 0] + [distance $nor $nand] + $base}]
                if {$cost < [lindex $best 0]} { set best [list $cost [concat [lrange $entry 1 end] $nand]] }
            }
            dict set cost_nand $nand $best
        }
        set cost_oai {}
        foreach oai $oai21s {
            set base [expr {[reach $qn_z $oai] + [reach $write_pulse $oai [list $join_iterm]]}]
            set best {inf {}}
            dict for {nand entry} $cost_nand {
                set cost [expr {[lindex $entry 0] + [distance $nand $oai] + $base}]
                if {$cost < [lindex $best 0]} { set best [list $cost [concat [lindex $entry 1] $oai]] }
            }
            dict set cost_oai $oai $best
        }
        foreach inv $invs {
            set base [distance $inv $target]
            set best {inf {}}
            dict for {oai entry} $cost_oai {
                set cost [expr {[lindex $entry 0] + [distance $oai $inv] + $base}]
                if {$cost < [lindex $best 0]} { set best [list $cost [concat [lindex $entry 1] $inv]] }
            }
            lappend choices [list [lindex $best 0] $single {*}[lindex $best 1]]
        }
    }
    set choices [lsort -real -index 0 $choices]
    foreach entry [lrange $choices 0 4] {
        lassign $entry cost single nor nand oai inv
        puts [format "eco_reset_strobe: %6.2f um of wire reach, bit %d on the OAI21: %s %s %s %s" [expr {$cost / 1000.0}] \
                  $single [$nor getName] [$nand getName] [$oai getName] [$inv getName]]
    }

    # For the record, the best chains inside one cluster, which would
    # change one tie net less
    set whole {}
    foreach inv $invs {
        regexp {^spare_[0-9]+_[0-9]+} [$inv getName] cluster
        set members {}
        foreach kind {nor2s nand2s oai21s} {
            lappend members [lsearch -inline -glob [lmap inst [set $kind] {$inst getName}] ${cluster}_*]
        }
        if {"" in $members} continue
        lassign [lmap name $members {$block findInst $name}] nor nand oai
        foreach single {2 3 4} {
            set pair [lsearch -all -inline -not -exact {2 3 4} $single]
            set cost [expr {[reach [lindex $hold_low [lindex $pair 0]] $nor] + [reach [lindex $hold_low [lindex $pair 1]] $nor]
                            + [distance $nor $nand] + [reach $pair_set $nand] + [distance $nand $oai]
                            + [reach [lindex $hold_low $single] $oai] + [reach $write_pulse $oai [list $join_iterm]]
                            + [distance $oai $inv] + [distance $inv $target]}]
            lappend whole [list $cost $cluster $single]
        }
    }
    foreach entry [lrange [lsort -real -index 0 $whole] 0 1] {
        lassign $entry cost cluster single
        puts [format "eco_reset_strobe: %6.2f um of wire reach in %s alone, bit %d on the OAI21" [expr {$cost / 1000.0}] $cluster $single]
    }
    lassign [lindex $choices 0] reach_total single nor nand oai inv
    set pair  [lsearch -all -inline -not -exact {2 3 4} $single]
    set qn_x  [lindex $hold_low [lindex $pair 0]]
    set qn_y  [lindex $hold_low [lindex $pair 1]]
    set qn_z  [lindex $hold_low $single]
    set spares [list $nor $nand $oai $inv]
    foreach inst $spares {
        puts "eco_reset_strobe: spare [place_of $inst]"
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
    proc cell_places {} {
        lsort [lmap inst [[ord::get_db_block] getInsts] {
            list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
        }]
    }
    set pins_before  [net_pins]
    set cells_before [cell_places]

    # odb refuses to move a pin of a dont_touch cell or net, so the flag
    # is lifted for the edit and set again after it.
    set touched {}
    foreach inst [concat $spares [list $target] [lmap iterm $revision_pins {$iterm getInst}]] {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend touched $inst
        }
    }
    set clusters [lsort -unique [lmap inst $spares {
        regexp -inline {^spare_[0-9]+_[0-9]+} [$inst getName]
    }]]
    set touched_nets {}
    foreach name [concat [lmap cluster $clusters {set cluster ${cluster}_low}] \
                      [list $qn_x $qn_y $qn_z $pair_set $write_pulse $bit0_high $bit0_low]] {
        set net [$block findNet $name]
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend touched_nets $net
        }
    }

    proc move_pin {iterm net} {
        $iterm disconnect
        $iterm connect $net
    }
    proc find_net {name} {
        $::block findNet $name
    }

    # Strobe after a core reset. The pair arrives last at the NAND2, so
    # it takes the faster input B, and the four bits take A1 of the OAI21.
    set pair_y [odb::dbNet_create $block ${prefix}_pair_y]
    set four_y [odb::dbNet_create $block ${prefix}_four_y]
    set gate_y [odb::dbNet_create $block ${prefix}_gate_y]
    set inv_y  [odb::dbNet_create $block ${prefix}_inv_y]
    move_pin [$nor findITerm A] [find_net $qn_x]
    move_pin [$nor findITerm B] [find_net $qn_y]
    [$nor findITerm Y] connect $pair_y
    move_pin [$nand findITerm A] [find_net $pair_set]
    move_pin [$nand findITerm B] $pair_y
    [$nand findITerm Y] connect $four_y
    move_pin [$oai findITerm A1] $four_y
    move_pin [$oai findITerm A2] [find_net $qn_z]
    move_pin [$oai findITerm B] [find_net $write_pulse]
    [$oai findITerm Y] connect $gate_y
    move_pin [$inv findITerm A] $gate_y
    [$inv findITerm Y] connect $inv_y
    move_pin $join_iterm $inv_y

    # Revision 3: bit 0 back to its TIEHI
    foreach iterm $revision_pins {
        move_pin $iterm [find_net $bit0_high]
    }

    foreach inst $touched { $inst setDoNotTouch 1 }
    foreach net $touched_nets { $net setDoNotTouch 1 }
    foreach net [list $pair_y $four_y $gate_y $inv_y] { $net setDoNotTouch 1 }

    set changed {}
    dict for {name names} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
            lappend changed $name
        }
    }
    if {$cells_before ne [cell_places]} {
        error "eco_reset_strobe: the edit changed a cell"
    }
    puts "eco_reset_strobe: [llength $changed] nets changed: [join $changed { }]"
    write_list $out_dir/changed_nets.txt $changed
    write_list $out_dir/spares_used.txt [lmap inst $spares {place_of $inst}]

    # The DEF keeps no dont_touch, so the flags go with the layout in a list.
    set kept {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} { lappend kept "inst [$inst getName]" }
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} { lappend kept "net [$net getName]" }
    }
    write_list $out_dir/dont_touch.txt $kept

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

# M1 stays as released: the router reaches the spares' pins from M2.
if {$step eq "route"} {
    read_layout $out_dir/2_held.def
    source $::env(PLATFORM_DIR)/setRC.tcl
    set block [ord::get_db_block]
    set open {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} { lappend open [$net getName] }
    }
    puts "eco_reset_strobe: [llength $open] nets to route: [join $open { }]"

    set_routing_layers -signal M2-M7 -clock M4-M7
    global_route -verbose
    detailed_route -output_drc $out_dir/3_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    write_def $out_dir/3_routed.def
}

# ----------------------------------------------------------------------
# Step finish: the routed nets carried into the edited database
# ----------------------------------------------------------------------

# The wiring of each changed net, as the router wrote it in DEF, is
# encoded into the database of the edit, so that the database keeps its
# flags, order and every other wire as released.
proc encode_wire {net tokens} {
    set tech [[ord::get_db] getTech]
    set block [ord::get_db_block]
    set at [lsearch -exact $tokens ROUTED]
    if {$at < 0} return
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set x ""
    set y ""
    while {$at < [llength $tokens]} {
        set token [lindex $tokens $at]
        switch -- $token {
            ROUTED - NEW {
                set layer [$tech findLayer [lindex $tokens [incr at]]]
                if {$layer eq "NULL"} { error "eco_reset_strobe: no layer [lindex $tokens $at]" }
                $encoder newPath $layer ROUTED
                incr at
            }
            ( {
                lassign [lrange $tokens [expr {$at + 1}] [expr {$at + 3}]] px py close
                if {$close ne ")"} { error "eco_reset_strobe: point of [$net getName] not read: [lrange $tokens $at [expr {$at + 4}]]" }
                if {$px ne "*"} { set x $px }
                if {$py ne "*"} { set y $py }
                $encoder addPoint $x $y
                incr at 4
            }
            RECT {
                lassign [lrange $tokens [expr {$at + 1}] [expr {$at + 6}]] open x0 y0 x1 y1 close
                if {$open ne "(" || $close ne ")"} { error "eco_reset_strobe: patch of [$net getName] not read" }
                $encoder addRect $x0 $y0 $x1 $y1
                incr at 7
            }
            ";" {
                break
            }
            default {
                set via [$tech findVia $token]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } else {
                    set via [$block findVia $token]
                    if {$via eq "NULL"} { error "eco_reset_strobe: [$net getName]: $token not read" }
                    $encoder addVia $via
                }
                incr at
            }
        }
    }
    $encoder end
}

if {$step eq "finish"} {
    read_db $out_dir/1_edit.odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    set block [ord::get_db_block]

    set channel [open $out_dir/4_wires.def]
    set text [read $channel]
    close $channel
    set count 0
    foreach entry [regexp -all -inline -- {\n\s*- [^;]*;} $text] {
        set tokens [regexp -all -inline {\S+} $entry]
        set net [$block findNet [lindex $tokens 1]]
        if {$net eq "NULL"} { error "eco_reset_strobe: no net [lindex $tokens 1]" }
        if {[$net getWire] ne "NULL"} { error "eco_reset_strobe: [$net getName] is already routed" }
        encode_wire $net $tokens
        if {[$net getWire] ne "NULL"} { incr count }
    }
    puts "eco_reset_strobe: wiring of $count routed nets carried into the database"

    drt::check_drc -output_file $out_dir/4_drc.rpt
    set markers [$block findMarkerCategory DRC]
    set count [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
    puts "eco_reset_strobe: DRC markers $count"
    if {$count} { error "eco_reset_strobe: $count DRC markers on the ECO's layout" }
    set antenna [check_antennas -report_file $out_dir/4_antenna.rpt]
    puts "eco_reset_strobe: antenna $antenna nets over the rules"
    if {$antenna} { error "eco_reset_strobe: $antenna nets over the antenna rules" }

    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set final $::env(ECO_FINAL)
    write_spef $final.spef
    read_wires $final.spef $::env(SDC_FUNC)
    unset_case_analysis [get_ports scan_en]
    report_strobe after
    report_checks -to [get_pins $strobe_flop/D] -path_delay max -scenes slow -digits 1 -fields {cap slew fanout} > $out_dir/4_strobe.rpt
    report_checks -through [get_pins $strobe_nand/A] -path_delay max -scenes slow -digits 1 -fields {cap slew fanout} >> $out_dir/4_strobe.rpt
    report_checks -to [get_pins $strobe_flop/D] -path_delay min -scenes fast -digits 1 >> $out_dir/4_strobe.rpt

    write_db $final.odb
    write_def $final.def
    write_verilog $final.v
}

# ----------------------------------------------------------------------
# Step paths: the endpoints that the changed nets reach, in one mode
# ----------------------------------------------------------------------

# Worst setup and hold through each changed net at each corner, on a
# layout and its extraction
if {$step eq "paths"} {
    set layout $::env(ECO_PATHS_LAYOUT)
    read_db $layout.odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_wires $layout.spef $::env(ECO_PATHS_SDC)
    set block [ord::get_db_block]
    set channel [open $out_dir/changed_nets.txt]
    set changed [split [string trim [read $channel]] \n]
    close $channel
    foreach name $changed {
        if {[$block findNet $name] eq "NULL"} {
            puts [format "paths: %-18s absent" $name]
            continue
        }
        set pins [get_pins -of_objects [get_nets $name] -filter direction==input]
        if {![llength $pins]} {
            puts [format "paths: %-18s no load" $name]
            continue
        }
        set figures {}
        foreach corner $corners {
            foreach delay {max min} {
                set worst inf
                foreach path [find_timing_paths -through $pins -path_delay $delay -scenes $corner -group_path_count 1] {
                    set worst [expr {min($worst, [get_property $path slack])}]
                }
                lappend figures [expr {$worst eq "inf" ? "none" : [format %.1f $worst]}]
            }
        }
        puts [format "paths: %-18s %s" $name [join $figures { }]]
    }

    # The strobe's data, which every change above reaches
    set figures {}
    foreach corner $corners {
        foreach delay {max min} {
            set worst [pin_slack $strobe_flop/D $delay $corner]
            lappend figures [expr {$worst eq "inf" ? "none" : [format %.1f $worst]}]
        }
    }
    puts [format "paths: %-18s %s" gain_strobe/D [join $figures { }]]
    report_corner_slacks $corners
}
