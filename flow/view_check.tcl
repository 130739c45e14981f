# Port timing of the final layout at one corner, to hold the timing model against

source flow/settings.tcl

# One corner a session, as the model itself was written
set corner $::env(VIEW_CORNER)
foreach lib [concat [string map [list _SS_ _${corner}_] $::env(LIB_FILES_SS)] $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}

set ::clock_tree_built 1
read_db $::env(STAGE_IN)
load_views
read_spef $::env(SPEF)

# The figures are taken against the clock at its port, as the model gives them. An input's setup
# is its data delay to the capture flop, less that flop's clock latency, plus the library setup
# time, and its hold the latency, less the data delay, plus the library hold time. An output's
# figure is its arrival after the launching edge at the clock port. Uncertainty and the port
# budgets are left out, as the model leaves them out.
proc launch_edge_time {path} {
    if {![regexp {(\S+) ([v^]) crpr_pin} [$path tag] -> clock edge]} {
        error "no launching clock in the path tag '[$path tag]'"
    }
    return [lindex [[get_clocks $clock] waveform] [expr {$edge eq "^" ? 0 : 1}]]
}

# Worst figure for each clock, as lines of the report
proc report_worst {report port figure worst} {
    dict for {clock found} $worst {
        lassign $found time pin
        puts $report "$port,$figure,[format %.2f [expr {$time * 1e12}]],$clock,$pin"
    }
}

set report [open $::env(REPORT) w]
puts $report "port,figure,ps,clock,endpoint"

# Inputs
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in $clock_ports} continue
    foreach {delay_type role} {max setup min hold} {
        set worst {}
        foreach path_end [find_timing_paths -from $port -path_delay $delay_type \
                -group_path_count 1000 -endpoint_path_count 4] {
            if {![$path_end is_check] || [$path_end check_role] ne $role} continue
            set path [$path_end path]
            set data_delay [expr {[$path arrival] - [[$path start_path] arrival]}]
            set latency [$path_end target_clk_delay]
            if {$role eq "setup"} {
                set time [expr {$data_delay - $latency + [$path_end margin]}]
            } else {
                set time [expr {$latency - $data_delay + [$path_end margin]}]
            }
            set clock [get_name [$path_end target_clk]]
            if {![dict exists $worst $clock] || $time > [lindex [dict get $worst $clock] 0]} {
                dict set worst $clock [list $time [get_full_name [$path_end pin]]]
            }
        }
        report_worst $report [get_full_name $port] $role $worst
    }
}

# Outputs
foreach port [get_ports -filter "direction == output"] {
    foreach delay_type {max min} {
        set worst {}
        foreach path_end [find_timing_paths -to $port -path_delay $delay_type \
                -group_path_count 1000 -endpoint_path_count 20] {
            if {![$path_end is_output_delay]} continue
            set path [$path_end path]
            set time [expr {[$path arrival] - [launch_edge_time $path]}]
            set clock [get_name [$path_end source_clk]]
            if {![dict exists $worst $clock]
                    || ($delay_type eq "max" ? $time > [lindex [dict get $worst $clock] 0] : $time < [lindex [dict get $worst $clock] 0])} {
                dict set worst $clock [list $time [get_full_name [[$path start_path] pin]]]
            }
        }
        report_worst $report [get_full_name $port] $delay_type $worst
    }
}

close $report
