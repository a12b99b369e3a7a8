# ============================================================================
# synth_mq.tcl  Stand-alone synthesis of the MQ coder for timing
# ============================================================================
yosys -import

set repo $::env(REPO)
set out  $::env(OUT)
source $repo/flow/settings.tcl

set sram_lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
# Kit cells and the state SRAM stay black boxes from their Liberty views
read_liberty -lib $stdcell_slow
read_liberty -lib $sram_lib

read_slang --top mq_coder \
  {*}[lsort [glob $repo/rtl/mq_*.sv]] \
  $repo/rtl/sram_2p_512x16.sv \
  $repo/rtl/clock_gate.sv
hierarchy -check -top mq_coder

# ----------------------------------------------------------------------------
# Generic synthesis and mapping, as the chip flow does them
# ----------------------------------------------------------------------------
synth -top mq_coder -flatten -run :fine
synth -top mq_coder -flatten -run fine:check
opt -purge

splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $stdcell_slow {*}$dont_use_args
opt
setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $abc_driver_cell"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -liberty $stdcell_slow -constr $out/abc.constr -D $abc_period_ps \
    -script $abc_script {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
tee -q -o $out/cells.txt stat -liberty $stdcell_slow
write_verilog -noattr -noexpr -nohex -nodec $out/mq_coder.v
