# Wide data paths of the placed design: length and setup slack by class

source flow/settings.tcl

read_libraries
read_db $::env(STAGE_IN)
load_views
estimate_parasitics -placement

set block [ord::get_db_block]

# Registers and SRAM pins by name pattern, as timer pins
proc register_clock_pins {pattern} {
    set pins {}
    foreach inst [$::block getInsts] {
        if {![string match $pattern [plain_name $inst]]} continue
        if {![regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]} continue
        lappend pins [get_pins "[$inst getName]/CLK"]
    }
    return $pins
}

proc register_data_pins {pattern} {
    set pins {}
    foreach inst [$::block getInsts] {
        if {![string match $pattern [plain_name $inst]]} continue
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        lappend pins [get_pins "[$inst getName]/D"]
    }
    return $pins
}

proc macro_pins {master pattern} {
    set pins {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        foreach iterm [$inst getITerms] {
            if {[string match $pattern [[$iterm getMTerm] getName]]} {
                lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $pins
}

proc pin_place {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        set box [[lindex [[$::block findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
        return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [microns $x] [microns $y]]
}

set classes [list \
    write_bus [register_clock_pins u_sample_unpacker.*] [register_data_pins g_bank*u_bank_write_buffer.*] \
    reader_address [register_clock_pins u_transpose_reader.read_*] \
        [concat [macro_pins fakeram_256x128 addr_in*] [macro_pins fakeram_256x128 ce_in] [macro_pins fakeram_256x128 we_in]] \
    bank_read [macro_pins fakeram_256x128 clk] [register_data_pins u_transpose_reader.g_staging*] \
    tone_vectors [register_clock_pins u_transpose_reader.g_staging*] [register_data_pins u_transpose_reader.g_vector_slice*] \
    probe_word [macro_pins fakeram7_128x64 clk] [register_data_pins u_transpose_reader.*] \
    engine_output [register_clock_pins u_transpose_reader.g_vector_slice*] [get_ports vec_*] \
]

set report [open $::env(REPORT) w]
puts $report [format "%-16s %6s %9s %9s %9s  %s" class ends worst_ps length_um slack_ps "longest: start -> end"]
foreach {class from to} $classes {
    set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "paths: no path in class $class"
    }
    set worst [get_property [lindex $paths 0] slack]
    set longest -1.0
    foreach path $paths {
        lassign [pin_place [get_property $path startpoint]] x0 y0
        lassign [pin_place [get_property $path endpoint]] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$length > $longest} {
            set longest $length
            set longest_slack [get_property $path slack]
            set longest_name "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
    }
    puts $report [format "%-16s %6d %9.1f %9.1f %9.1f  %s" $class [llength $paths] $worst $longest $longest_slack $longest_name]
}
close $report
