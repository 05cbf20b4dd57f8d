yosys -import

set design $::env(DESIGN)
set out $::env(BUILD)
set dont_use {}
foreach pattern $::env(DONT_USE) { lappend dont_use -dont_use $pattern }
set liberty {}
foreach lib $::env(SYNTH_LIBS) { lappend liberty -liberty $lib }

# READ
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}
read_slang --top $design -G LANES=$::env(LANES) --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# REGISTER ARRAYS
# Arrays of registers become flops word by word before any memory pass can
# merge their words, so that each bit keeps its RTL name (x_ring[1][14]).
yosys proc
memory_collect
memory_map
opt_clean

# COARSE AND FINE
# No adder map and no early ABC pass: the liberty mapping below restructures
# the adders for delay, which the kit's full and half adders would block.
synth -top $design -flatten -noabc -nofsm -run :fine
synth -top $design -flatten -noabc -nofsm -run fine:
opt -purge

# FLOPS
# Every register bit gets its own cell named after its RTL bit, which the
# slice map, the scan stitcher and the equivalence check all rely on.
splitnets
opt_clean
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty [lindex [lsearch -all -inline $::env(SYNTH_LIBS) *SEQ*] 0] {*}$dont_use
opt

# LOGIC
setundef -zero
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $::env(SYNTH_BUFFER) 0]"
puts $file "set_load 3.898"
close $file
abc -script $::env(ABC_SCRIPT) {*}$liberty {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD_PS)

# CLEAN UP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(SYNTH_BUFFER)
check -assert -mapped

# REPORT
tee -o $out/1_synth_stat.txt stat {*}$liberty -liberty [lindex $::env(MACRO_LIBS) 0] -liberty [lindex $::env(MACRO_LIBS) 1]
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
