# ============================================================================
# synth.tcl  Yosys synthesis of cottonwood to the slow corner
# ============================================================================
yosys -import

set flow_dir  $::env(FLOW_DIR)
set rtl_files $::env(RTL_FILES)
source $::env(FLOW_SCRIPTS)/settings.tcl

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
# Kit cells, pads and macros stay black boxes from their Liberty views
read_liberty -lib $stdcell_slow
read_liberty -lib $io_slow
foreach lib $sram_slow {
    read_liberty -lib $lib
}

read_slang --top $design_top {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_top

# Register arrays become plain flip-flops before generic synthesis. Left as
# memories, they are merged into wider words (memory_share) and their flops
# then carry other words' names, so that the netlist's registers no longer
# pair by name with the RTL's: RTL-against-netlist comparison fails on every
# register that reads them. Mapping them here, as one word each, keeps the
# RTL's names.
yosys proc -norom
opt_expr -keepdc
opt_clean
memory_collect
memory_map
opt_clean

# Every RTL register keeps a flop of its own. Merged copies (the top bits of
# a binary and a Gray count, a word written four times for a 64-bit SRAM
# port) would leave RTL registers without a partner in the netlist, and the
# RTL-against-netlist comparison fails on every register that they feed.
setattr -set keep 1 {t:$dff} {t:$adff} {t:$aldff} {t:$dffsr} {t:$dffe} {t:$adffe}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -top $design_top -flatten -run :fine
synth -top $design_top -flatten -run fine:check

chformal -remove
delete t:\$print
opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
# Flip-flops are named after the registers they hold, bit by bit
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $stdcell_slow {*}$dont_use_args
opt

setundef -zero

set constraints [open $flow_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver_cell"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -liberty $stdcell_slow -constr $flow_dir/abc.constr -D $abc_period_ps \
    -script $abc_script {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf sg13g2_buf_1 A X

check -assert -mapped

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Every pad and macro must survive synthesis
proc count_cells {pattern} {
    return [llength [tee -q -s result.string select -list t:$pattern]]
}

set pad_count   [count_cells sg13g2_IOPad*]
set macro_count [count_cells RM_IHPSG13_*]
if {$pad_count != 52 || $macro_count != 8} {
    error "synthesis kept $pad_count of 52 pads and $macro_count of 8 SRAM macros"
}

tee -q -o $flow_dir/synth_stat.rpt stat -liberty $stdcell_slow -liberty $io_slow

set flops [tee -q -s result.string select -list t:sg13g2_*df*]
set flops_by_unit [dict create]
foreach path $flops {
    set scope [lrange [split [lindex [split $path /] end] .] 0 end-1]
    set unit  [join [lrange $scope 0 1] .]
    if {$unit eq ""} {
        set unit $design_top
    }
    dict incr flops_by_unit $unit
}

# Standard-cell area alone, since the pads' and macros' Liberty is left out
set statistics [tee -q -s result.string stat -liberty $stdcell_slow]
if {![regexp {Chip area for module[^:]*:\s*([0-9.]+)} $statistics -> cell_area]} {
    error "no cell area in the statistics"
}

set total [llength [tee -q -s result.string select -list t:*]]
set report [open $flow_dir/synth_cells.rpt w]
puts $report [format "%-32s %8d" "instances" $total]
puts $report [format "%-32s %8d" "flip-flops" [llength $flops]]
puts $report [format "%-32s %8d" "pads" $pad_count]
puts $report [format "%-32s %8d" "macros" $macro_count]
puts $report [format "%-32s %8.0f um2" "standard-cell area" $cell_area]
puts $report ""
puts $report "flip-flops by the scope of their names"
foreach unit [lsort [dict keys $flops_by_unit]] {
    puts $report [format "  %-30s %8d" $unit [dict get $flops_by_unit $unit]]
}
close $report

write_verilog -noattr -noexpr -nohex -nodec $flow_dir/synth.v
