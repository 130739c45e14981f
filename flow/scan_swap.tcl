# Scan swap

source flow/settings.tcl

read_libraries
read_db $::env(STAGE_IN)
load_views

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    # The reset synchronizers clear asynchronously and stay off the chains.
    if {[regexp {(^|\.)[^.]*reset_sync\.} [plain_name $inst]]} {
        lappend kept [plain_name $inst]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
        if {[string match ICG* [$master getName]]} continue
        error "flop [plain_name $inst] ([$master getName]) has no scan twin"
    }

    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $kept] kept in reset synchronizers"
foreach name $kept {
    puts "scan swap: kept $name"
}

save_stage
