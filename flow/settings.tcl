# Settings shared by the layout stages

proc read_libraries {} {
    foreach lib [concat $::env(LIB_FILES_SS) $::env(MACRO_LIB_FILES)] {
        read_liberty $lib
    }
}

# Constraints, wire values and layers, once the design has its tracks
proc load_views {} {
    read_sdc $::env(SDC_FILE)

    source $::env(PLATFORM_DIR)/setRC.tcl
    # The kit gives M8 and M9 no resistance, which stops drop analysis on the mesh there.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

    set_routing_layers -signal M2-M7 -clock M4-M7
    set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {} {
    write_db $::env(STAGE_DIR)/esc.odb
    write_def $::env(STAGE_DIR)/esc.def
}

# Scan twin of a plain flop: DFFHQN to SDFH and DFFLQN to SDFL, same drive and threshold; empty if none
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
        return "SDF${edge}x${drive}_$suffix"
    }
    return ""
}

# Floorplan figures, in microns
set south_band 30.0
set west_strip 34.0
set east_strip 18.0
set bank_channel 14.0
set bank_row_gap 16.0
set macro_halo 1.0

# Instance name without the escapes that the netlist puts before brackets
proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Core box in microns: {x0 y0 x1 y1}
proc core_box {} {
    set box [[ord::get_db_block] getCoreArea]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Centre of lane group i on the west edge; lane 0 is the northern one
proc lane_center_y {lane} {
    lassign [core_box] x0 y0 x1 y1
    set bottom [expr {$y0 + $::south_band}]
    return [expr {$y1 - ($lane + 0.5) * ($y1 - $bottom) / 4.0}]
}
