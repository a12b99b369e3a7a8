# ============================================================================
# parasitics.tcl  Reading a SPEF of the flat netlist
# ============================================================================

# The flow's extraction writes '|' as the hierarchy divider where names hold
# a slash, so the divider is taken from the file's header
proc read_parasitics {file} {
    set stream [open $file]
    set divider /
    while {[gets $stream line] >= 0 && ![string match {\*D_NET *} $line]} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $stream
    sta::set_path_divider $divider
    read_spef $file
    sta::set_path_divider /
}
