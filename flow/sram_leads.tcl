# SRAM clock leads on the extracted wires of the routed layout

source flow/settings.tcl

read_libraries
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
load_views
# The hand-off views' extraction, which make clock-targets reads too
# The timer takes the extraction once it is read back from its SPEF.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/routed.spef
read_spef $::env(STAGE_DIR)/routed.spef

# The tree stage picks each SRAM's tap on estimated wires, which read the far taps' branches up to
# 8 ps slower than the extracted ones (release 1.6's first layout: the probe SRAM led by 59.1 ps
# against 51.3 estimated). Where a lead falls outside 47 to 53 ps at SS, the pin buffer's and
# the source buffer's sizes and thresholds are tried in turn, and the combination nearest 50 ps
# is kept; the ECO stage swaps them and routes their nets again. The tap stays.
set lead_target 50.0
set lead_low 47.0
set lead_high 53.0
set pin_buffers {BUFx6f_ASAP7_75t_SL BUFx6f_ASAP7_75t_L}
set more_pin_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L}
set source_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

set block [ord::get_db_block]
set db [ord::get_db]

set arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]

proc sram_lead {macro} {
    return [expr {$::median - [get_property [get_pins "[$macro getName]/clk"] arrival_max_rise]}]
}

# A choice must keep the pin buffer's output and the SRAM clock pin under the clock slew limit of
# 60 ps: a weak pin buffer brings the lead in but slows the edge (73.5 ps at a BUFx4 in the first
# wide layout of this netlist). The cells as built stay unless a choice comes nearer the target.
set slew_limit 59.0
proc choice_slew {buffer macro} {
    set worst 0.0
    foreach pin [list "[$buffer getName]/Y" "[$macro getName]/clk"] {
        set pin [get_pins $pin]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

set swaps [open $::env(STAGE_DIR)/sram_leads.txt w]
set report [open $::env(STAGE_DIR)/sram_leads.rpt w]
puts $report [format "median register %.1f ps at SS; leads kept within %.0f to %.0f ps" $median $lead_low $lead_high]
puts $report [format "%-26s %8s %-22s %-22s %8s" SRAM before "pin buffer" "source buffer" after]
foreach buffer [$block getInsts] {
    if {![regexp {^sram_clock_(\d+)$} [$buffer getName] -> index]} continue
    set macro ""
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            set macro [$iterm getInst]
        }
    }
    if {$macro eq ""} {
        error "SRAM leads: [$buffer getName] drives no SRAM clock pin"
    }
    set source [$block findInst sram_clock_source_$index]
    set before [sram_lead $macro]
    set pin_master [[$buffer getMaster] getName]
    set source_master [expr {$source eq "NULL" ? "none" : [[$source getMaster] getName]}]
    set best [list $pin_master $source_master]
    set best_lead $before
    if {$before < $lead_low || $before > $lead_high} {
        set best_error [expr {[choice_slew $buffer $macro] <= $slew_limit ? abs($before - $lead_target) : 1e9}]
        foreach pin_choice $pin_buffers {
            $buffer swapMaster [$db findMaster $pin_choice]
            foreach source_choice [expr {$source eq "NULL" ? "none" : $source_buffers}] {
                if {$source ne "NULL"} {
                    $source swapMaster [$db findMaster $source_choice]
                }
                set lead [sram_lead $macro]
                if {abs($lead - $lead_target) < $best_error && [choice_slew $buffer $macro] <= $slew_limit} {
                    set best [list $pin_choice $source_choice]
                    set best_error [expr {abs($lead - $lead_target)}]
                    set best_lead $lead
                }
            }
        }
        # Where no choice comes within a ps of the window, the pin buffer may also take a stronger or
        # weaker size (the first routed wide layouts left bank 1 at 45.0 ps with the fastest pair).
        if {$best_lead < $lead_low - 1.0 || $best_lead > $lead_high + 1.0} {
            foreach pin_choice $more_pin_buffers {
                $buffer swapMaster [$db findMaster $pin_choice]
                foreach source_choice [expr {$source eq "NULL" ? "none" : $source_buffers}] {
                    if {$source ne "NULL"} {
                        $source swapMaster [$db findMaster $source_choice]
                    }
                    set lead [sram_lead $macro]
                    if {abs($lead - $lead_target) < $best_error && [choice_slew $buffer $macro] <= $slew_limit} {
                        set best [list $pin_choice $source_choice]
                        set best_error [expr {abs($lead - $lead_target)}]
                        set best_lead $lead
                    }
                }
            }
        }
        lassign $best pin_choice source_choice
        $buffer swapMaster [$db findMaster $pin_choice]
        if {$pin_choice ne $pin_master} {
            puts $swaps "[$buffer getName] $pin_choice"
        }
        if {$source ne "NULL"} {
            $source swapMaster [$db findMaster $source_choice]
            if {$source_choice ne $source_master} {
                puts $swaps "[$source getName] $source_choice"
            }
        }
    }
    puts $report [format "%-26s %8.1f %-22s %-22s %8.1f" [plain_name $macro] $before {*}$best $best_lead]
    puts [format "SRAM leads: %s %.1f ps, then %.1f ps with %s and %s" [plain_name $macro] $before $best_lead {*}$best]
}

# Clock gate outputs
# An RTL clock gate (ICGx1) that feeds its subtree's root buffer across a few microns can pass the
# 60 ps slew limit once routed (68.2 ps at a bank 4 write-buffer entry gate of the wide layout of
# this netlist). Where a gate's output reads over 55 ps here, the first of the stronger gates below
# that brings it under is taken, and the ECO stage swaps it like the SRAM clock buffers. The spare
# clock gates stay as they are.
set gate_slew_limit 55.0
set gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL}
proc gate_slew {gate} {
    set pin [get_pins "[$gate getName]/GCLK"]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
foreach gate [$block getInsts] {
    set master [[$gate getMaster] getName]
    if {![string match ICG* $master] || [$gate isDoNotTouch] || [[$gate findITerm GCLK] getNet] eq "NULL"} continue
    set before [gate_slew $gate]
    if {$before <= $gate_slew_limit} continue
    set chosen ""
    foreach size $gate_sizes {
        $gate swapMaster [$db findMaster $size]
        if {[gate_slew $gate] <= $gate_slew_limit} {
            set chosen $size
            break
        }
    }
    if {$chosen eq ""} {
        $gate swapMaster [$db findMaster $master]
        puts $report [format "%-26s %8.1f %-22s no size brings it under %.0f ps" [plain_name $gate] $before $master $gate_slew_limit]
        continue
    }
    puts $swaps "[$gate getName] $chosen"
    puts $report [format "%-26s %8.1f %-22s %-22s %8.1f" [plain_name $gate] $before $master $chosen [gate_slew $gate]]
    puts [format "SRAM leads: clock gate %s output %.1f ps, then %.1f ps as %s" [plain_name $gate] $before [gate_slew $gate] $chosen]
}

close $swaps
close $report
