# Synthesis of the flat block for ASAP7 at the slow corner
yosys -import

set top $::env(TOP)
set out $::env(OUT_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Liberty, LVT first
set libs {}
foreach vt {L R SL} {
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set sram_lib $lib_dir/fakeram_256x128.lib
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

foreach lib [concat $libs [list $sram_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Cells kept out of mapping
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}

# Elaborate. With parallel parsing the netlist handed to ABC came in a
# different order at each run, and ABC mapped it differently: one thread.
# A design's defines (SYNTH_DEFINES, from its design file; none for the
# 1.066 GHz grade) select its variant of the RTL.
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend defines -D $define
  }
}
read_slang --threads 1 -D SYNTHESIS {*}$defines --ignore-assertions --keep-hierarchy --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top
chformal -remove
delete t:\$print

# Registers are named in their own module before flattening, from the RTL
# signal they hold, so that sign-off's RTL proof pairs them: arrays become
# one register a word (array[word][bit]) and every register bit is named
# from its wire. Named after flattening, a register took the name of a
# top-level wire it drives (job_valid for u_sequencer's register), and the
# words of a shifted array were merged under the first word's name, which
# left about 1,400 registers without a partner.
yosys proc
memory_collect
memory_map
simplemap t:\$dff t:\$dffe t:\$adff t:\$adffe t:\$sdff t:\$sdffe t:\$sdffce t:\$aldff t:\$aldffe t:\$dffsr t:\$dffsre

# Sort the design by name after every splitnets. splitnets adds its wires in
# the order of the old wires' heap addresses, which shift with the length of
# the checkout's path, and the later passes and ABC follow that order.
splitnets
sort
yosys rename -wire -suffix _reg t:\$_*DFF*
setattr -set keep 1 t:\$_*DFF* {%x:+[Q]} w:* %i
setattr -set keep 1 t:\$_*DFF*
flatten
opt_clean

# Generic synthesis without ABC and without the adder map
synth -flatten -noabc -top $top
opt -purge

# Registers that synthesis split or rebuilt lose their names: they take the
# name of the register wire that they drive, which the keep attribute set
# above puts ahead of the top-level wires that it also drives
splitnets
sort
yosys rename -wire -suffix _reg t:\$_*DFF* n:\$* %i
setattr -unset keep w:*
setattr -unset keep t:\$_*DFF*
opt_clean

# Flops, then logic
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
# ABC reads the clock in its mapping commands: flow/abc_frozen.sh runs it
# under a frozen one, so that the same input gives the same netlist
abc -exe [file normalize flow/abc_frozen.sh] -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
sort
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Reports
tee -o $out/synth_check.rpt check -assert -mapped
tee -o $out/synth_cells.rpt stat {*}$lib_args -liberty $sram_lib
set file [open $out/synth_vt.rpt w]
foreach {name pattern} {LVT *_ASAP7_75t_L RVT *_ASAP7_75t_R SLVT *_ASAP7_75t_SL SRAM fakeram_*} {
  set count [lindex [tee -q -s result.string select -count t:$pattern] 0]
  puts $file [format "%-5s %7d" $name $count]
}
close $file

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
