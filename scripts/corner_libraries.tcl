# ============================================================================
# corner_libraries.tcl  Liberty views of one timing corner
# ============================================================================

# Reads the views of the slow or the fast corner, named after the slow ones
# in the flow's settings. The kit's SRAMs have a fast view at -55 C only.
proc read_corner_libraries {corner} {
    global stdcell_slow io_slow sram_slow
    switch $corner {
        slow {
            set libraries [concat [list $stdcell_slow $io_slow] $sram_slow]
        }
        fast {
            set libraries [list \
                [string map {slow_1p08V_125C fast_1p32V_m40C} $stdcell_slow] \
                [string map {slow_1p08V_3p0V_125C fast_1p32V_3p6V_m40C} $io_slow]]
            foreach library $sram_slow {
                lappend libraries [string map {slow_1p08V_125C fast_1p32V_m55C} $library]
            }
        }
        default {
            error "unknown corner $corner"
        }
    }
    foreach library $libraries {
        if {![file exists $library]} {
            error "missing Liberty view $library"
        }
        read_liberty $library
    }
}
