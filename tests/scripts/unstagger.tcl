# ============================================================================
# unstagger.tcl  Database copy with the shift stagger bypassed
# ============================================================================
# Every group mux takes group 0's shift clock, as if the delay lines were
# shorted, so all four groups shift on one edge
read_db $::env(GOOD_DATABASE)
set block [ord::get_db_block]
set muxes {}
foreach inst [$block getInsts] {
    if {[regexp {gen_group\\\[(\d)\\\]\.u_group_mux\.u_cell$} [$inst getName] -> group]} {
        dict set muxes $group $inst
    }
}
if {[dict size $muxes] != 4} {
    error "found [dict size $muxes] of 4 group muxes"
}
set first_tap [[[dict get $muxes 0] findITerm A1] getNet]
foreach group {1 2 3} {
    set pin [[dict get $muxes $group] findITerm A1]
    $pin disconnect
    $pin connect $first_tap
}
write_db $::env(BAD_DATABASE)
