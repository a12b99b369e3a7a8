# ============================================================================
# tie_one_enable_low.tcl  Copy of a stitched database with one enable wrong
# ============================================================================
# VICTIM=flop ties one scan flop's SCE low, VICTIM=gate one root or leaf
# clock gate's SCE, and VICTIM=sram joins an SRAM clock gate's SCE to the
# test enable of a root gate, which is 1 in shift
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set victim_kind [expr {[info exists ::env(VICTIM)] ? $::env(VICTIM) : "flop"}]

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

# Whether a clock gate drives an SRAM clock pin
proc drives_sram {gate} {
    set net [[$gate findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
        if {[string match "RM_IHPSG13_*" [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set victim NULL
set source NULL
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch $victim_kind {
        flop {
            if {[string match sg13g2_sdfrbp* $master]} {
                set victim $inst
            }
        }
        gate {
            if {[string match sg13g2_slgcp* $master] && [string match "*g_gate*" [$inst getName]]} {
                set victim $inst
            }
        }
        sram {
            if {[string match sg13g2_slgcp* $master]} {
                if {$victim eq "NULL" && [drives_sram $inst]} {
                    set victim $inst
                } elseif {$source eq "NULL" && [string match "*g_gate*" [$inst getName]]} {
                    set source [[$inst findITerm SCE] getNet]
                }
            }
        }
        default {
            error "VICTIM must be flop, gate or sram"
        }
    }
    if {$victim ne "NULL" && ($victim_kind ne "sram" || $source ne "NULL")} {
        break
    }
}
if {$victim eq "NULL"} {
    error "no $victim_kind victim in $::env(SOURCE_DB)"
}
if {$victim_kind eq "sram"} {
    if {$source eq "NULL"} {
        error "no root gate test enable in $::env(SOURCE_DB)"
    }
    set low $source
}

set iterm [$victim findITerm SCE]
$iterm disconnect
$iterm connect $low
puts "joined SCE of [$victim getName] to [$low getName]"
write_db $::env(BAD_DB)
