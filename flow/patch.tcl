# Release 1.5's metal-only change on release 1.4's final layout: the strobe counted on its rising
# edge, from spare cells, and the revision field set by its tie pairs. No cell is added, removed or
# moved. The changed nets lose their wires here and are routed by the next stage.

source flow/settings.tcl

# Scenes
set slow_libraries [concat $::env(LIB_FILES_SS) $::env(MACRO_LIB_FILES)]
set fast_libraries [concat [string map {_SS_ _FF_} $::env(LIB_FILES_SS)] $::env(MACRO_LIB_FILES)]
foreach lib [lsort -unique [concat $slow_libraries $fast_libraries]] {
    read_liberty $lib
}

set ::clock_tree_built 1
read_db $::env(STAGE_IN)
set_mode func
load_views
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
    define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
}

set block [ord::get_db_block]
set out $::env(STAGE_DIR)
set cells_before [llength [$block getInsts]]

proc only_one {what items} {
    if {[llength $items] != 1} {
        error "patch: [llength $items] candidates for $what, expected one"
    }
    return [lindex $items 0]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Clock path of a register pin up to its port: {port cells}, where cells are the buffers,
# inverters and clock gates on the way. A clock multiplexer is followed through its functional
# input, A1.
proc clock_path {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $cells]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        lappend cells $master
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match *clock_mux.u_mux [$driver getName]]} {
            set net [[$driver findITerm A1] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return [list "" $cells]
}

proc free_running {path} {
    return [expr {[lsearch -glob [lindex $path 1] ICG*] < 0}]
}

# Sampled strobe
# The register has only QN. It drives the inverted strobe to one inverter, whose output is the true
# strobe, to the other logic that reads the inverted strobe, and to the next scan input.
set strobe_register [only_one "the sampled strobe register" \
    [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] {u_slot_tracker.strobe$_*}]]
set strobe_register [$block findInst $strobe_register]
set strobe_n [[$strobe_register findITerm QN] getNet]
set strobe_inverter {}
set strobe_n_loads {}
foreach iterm [$strobe_n getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match INV* $master]} {
        lappend strobe_inverter [$iterm getInst]
    } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ne "SI"} {
        lappend strobe_n_loads $iterm
    }
}
set strobe_inverter [only_one "the strobe inverter" $strobe_inverter]
set strobe [[$strobe_inverter findITerm Y] getNet]
set strobe_loads [lsearch -all -inline -not -exact [lmap iterm [$strobe getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}
}] ""]
puts "patch: sampled strobe [$strobe_register getName], inverted [$strobe_n getName] ([llength $strobe_n_loads] other loads),\
    true [$strobe getName] at [$strobe_inverter getName] ([llength $strobe_loads] loads)"

set strobe_path [clock_path [$strobe_register findITerm CLK]]
if {[lindex $strobe_path 0] ne "clk_core" || ![free_running $strobe_path]} {
    error "patch: the sampled strobe register is not on the free-running clk_core tree: $strobe_path"
}

# Spare flop
# Only spare flops on the free-running clk_core tree are candidates; a flop on cfg_clk or a lane
# clock may lie nearer, but would take the strobe on another clock. The nearest by its own place wins.
set strobe_place [center $strobe_register]
set candidates {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_flop\d$} [$inst getName]]} continue
    set d_net [[$inst findITerm D] getNet]
    if {$d_net eq "NULL" || ![string match spare_*_tie_low [$d_net getName]]} continue
    set path [clock_path [$inst findITerm CLK]]
    if {[lindex $path 0] ne "clk_core" || ![free_running $path]} continue
    lappend candidates [list $inst [distance $strobe_place [center $inst]]]
}
set candidates [lsort -real -index 1 $candidates]
if {$candidates eq {}} {
    error "patch: no unused spare flop on the free-running clk_core tree"
}
lassign [lindex $candidates 0] spare_flop flop_distance
regexp {^(spare_\d+)_} [$spare_flop getName] -> flop_cluster
puts [format "patch: spare flop %s, %.1f um from the sampled strobe register (%d candidates on clk_core)" \
    [$spare_flop getName] $flop_distance [llength $candidates]]

# Spare gates
# The rise is strobe AND NOT last, from a NAND2 of the true strobe and the spare's QN, and an
# inverter after it. The cluster nearest to the middle of the gates' pins gives both.
set points [list [center $strobe_inverter] [center $spare_flop]]
foreach iterm [concat $strobe_loads $strobe_n_loads] {
    lappend points [center [$iterm getInst]]
}
set middle [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
set gate_choices {}
foreach nand [$block getInsts] {
    if {![regexp {^(spare_\d+)_nand2_\d$} [$nand getName] -> cluster]} continue
    if {![string match spare_*_tie_low [[[$nand findITerm A] getNet] getName]]} continue
    lappend gate_choices [list $cluster $nand [distance $middle [center $nand]]]
}
set gate_choices [lsort -real -index 2 $gate_choices]
set rise_nand ""
foreach choice $gate_choices {
    lassign $choice cluster nand
    set inverter [$block findInst ${cluster}_inv]
    if {$inverter ne "NULL" && [string match spare_*_tie_low [[[$inverter findITerm A] getNet] getName]]} {
        set rise_nand $nand
        set rise_inverter $inverter
        break
    }
}
if {$rise_nand eq ""} {
    error "patch: no spare cluster with a free NAND2 and inverter"
}
puts [format "patch: rise from %s and %s, %.1f um from the middle of their pins" \
    [$rise_nand getName] [$rise_inverter getName] [distance $middle [center $rise_nand]]]

# Edits
# dont_touch is cleared on exactly the cells and nets that are rewired, and set again afterwards.
set changed_nets {}
set touched_cells {}
proc release {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::held_again $object
    }
}
set held_again {}

proc move_pin {iterm net} {
    release [$iterm getInst]
    lappend ::touched_cells [[$iterm getInst] getName]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        release $old
        lappend ::changed_nets [$old getName]
        $iterm disconnect
    }
    release $net
    $iterm connect $net
    lappend ::changed_nets [$net getName]
}

set rise [odb::dbNet_create $block eco_strobe_rise]
set rise_n [odb::dbNet_create $block eco_strobe_rise_n]
set last_n [[$spare_flop findITerm QN] getNet]
if {$last_n eq "NULL"} {
    error "patch: [$spare_flop getName] has no QN net"
}

move_pin [$spare_flop findITerm D] $strobe
move_pin [$rise_nand findITerm A] $strobe
move_pin [$rise_nand findITerm B] $last_n
move_pin [$rise_nand findITerm Y] $rise_n
move_pin [$rise_inverter findITerm A] $rise_n
move_pin [$rise_inverter findITerm Y] $rise
foreach iterm $strobe_loads {
    move_pin $iterm $rise
}
foreach iterm $strobe_n_loads {
    move_pin $iterm $rise_n
}

# Revision
# Each bit keeps its net, driven by the tie of the new value's level.
set revision $::env(ECO_REVISION)
for {set bit 0} {$bit < 8} {incr bit} {
    set high [$block findInst u_reg_file.u_revision.u_bit${bit}_high]
    set low [$block findInst u_reg_file.u_revision.u_bit${bit}_low]
    if {$high eq "NULL" || $low eq "NULL"} {
        error "patch: revision bit $bit has no tie pair"
    }
    set high_pin [$high findITerm H]
    set low_pin [$low findITerm L]
    set selected [expr {($revision >> $bit) & 1 ? $high_pin : $low_pin}]
    set other [expr {($revision >> $bit) & 1 ? $low_pin : $high_pin}]
    if {[$selected getNet] ne "NULL"} continue
    set net [$other getNet]
    if {$net eq "NULL"} {
        error "patch: revision bit $bit has neither tie connected"
    }
    release [$other getInst]
    release $net
    $other disconnect
    move_pin $selected $net
    lappend touched_cells [[$other getInst] getName]
    puts "patch: revision bit $bit now from [[$selected getInst] getName]"
}

set changed_nets [lsort -unique $changed_nets]
set touched_cells [lsort -unique $touched_cells]
foreach name $changed_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach object $held_again {
    $object setDoNotTouch 1
}

set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
    error "patch: $cells_before cells before and $cells_after after"
}

# Timing before routing
# Estimated wires: hold of the new register path at FF, setup through the rise at SS, in the
# functional mode at the grade that the layout is closed at.
estimate_parasitics -placement
set spare_d "[$spare_flop getName]/D"
report_checks -path_delay min -scenes {func_fast shift_fast} -to [get_pins $spare_d] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/hold_spare.rpt
report_checks -path_delay max -scenes func_slow -through [get_nets eco_strobe_rise] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 -group_path_count 3 > $out/setup_rise.rpt
report_checks -path_delay max -scenes func_slow -through [get_nets eco_strobe_rise_n] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/setup_rise_n.rpt
set hold_spare [get_property [get_pins $spare_d] slack_min]
set setup_rise [get_property [get_pins [$rise_inverter getName]/Y] slack_max]
set setup_rise_n [get_property [get_pins [$rise_nand getName]/Y] slack_max]
puts [format "patch: hold at %s %.1f ps, setup through the rise %.1f ps and its complement %.1f ps (estimated wires)" \
    $spare_d $hold_spare $setup_rise $setup_rise_n]

set hold_margin 10.0
set setup_margin 50.0
if {$hold_spare < $hold_margin} {
    error "patch: hold at $spare_d below $hold_margin ps before routing"
}
if {$setup_rise < $setup_margin || $setup_rise_n < $setup_margin} {
    error "patch: setup through the rise below $setup_margin ps before routing"
}

# Record
set used [lsort [list [$spare_flop getName] [$rise_nand getName] [$rise_inverter getName]]]
set file [open $out/spares_used.txt w]
puts $file [join $used \n]
close $file
# The spare flop implements the RTL's sampled strobe of a cycle before, under the name that
# synthesis gives that register.
set file [open $out/registers.txt w]
puts $file "[$spare_flop getName] {u_slot_tracker.strobe_last\$_DFF_P_}"
close $file
set file [open $out/changed_nets.txt w]
puts $file [join $changed_nets \n]
close $file
puts "patch: [llength $changed_nets] nets to route: [join $changed_nets {, }]"
puts "patch: cells rewired: [join $touched_cells {, }]"

save_stage
