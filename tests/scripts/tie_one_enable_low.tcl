# ============================================================================
# tie_one_enable_low.tcl  Copy of a stitched database with one SCE tied low
# ============================================================================
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

set low NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
        set low [[$inst findITerm L_LO] getNet]
        if {$low ne "NULL"} {
            break
        }
    }
}
if {$low eq "NULL"} {
    error "no tie-low net in $::env(SOURCE_DB)"
}

set victim NULL
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        set victim $inst
        break
    }
}
set iterm [$victim findITerm SCE]
$iterm disconnect
$iterm connect $low
puts "tied SCE of [$victim getName] to [$low getName]"
write_db $::env(BAD_DB)
