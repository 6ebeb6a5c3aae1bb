# Generic gate netlist of the RTL for scripts/netlist_compare.py, run from the
# repository root with TOP, RTL_FILES and GENERIC_NETLIST set, and GENERIC_KEEP
# if some wires must keep their names
#
# The registers are named as in flow/synth.tcl, so that they pair with the
# flow's netlists by instance name. ABC is left out, so that the RTL wire
# names survive as nets of Yosys internal gates.
yosys -import

set top $::env(TOP)
set netlist $::env(GENERIC_NETLIST)

# Kit cells that the RTL instantiates, as black boxes
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib} {
    read_liberty -overwrite -lib $lib_dir/asap7sc7p5t_[subst $group]
  }
}
read_liberty -overwrite -lib $lib_dir/fakeram_256x128.lib

# Elaborate
read_slang --threads 1 -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top
chformal -remove
delete t:\$print

# Register naming as in flow/synth.tcl
yosys proc
memory_collect
memory_map
simplemap t:\$dff t:\$dffe t:\$adff t:\$adffe t:\$sdff t:\$sdffe t:\$sdffce t:\$aldff t:\$aldffe t:\$dffsr t:\$dffsre
splitnets
sort
yosys rename -wire -suffix _reg t:\$_*DFF*
setattr -set keep 1 t:\$_*DFF* {%x:+[Q]} w:* %i
setattr -set keep 1 t:\$_*DFF*
flatten
opt_clean

# Wires named in GENERIC_KEEP (a file, one name a line) are kept through the
# purges below, since a net with several names keeps only one of them there
if {[info exists ::env(GENERIC_KEEP)]} {
  set channel [open $::env(GENERIC_KEEP)]
  set names [split [string trim [read $channel]] \n]
  close $channel
  foreach name $names {
    if {[catch {select -assert-count 1 w:$name}]} {
      error "generic netlist: GENERIC_KEEP names $name, which is not one wire of the design"
    }
    setattr -set keep 1 w:$name
  }
}

# Generic gates without ABC. Don't-care values are resolved as in the flow's
# synthesis (opt -full folds multiplexers with an undefined input, setundef
# ties the rest to 0), since the compare cannot simulate an undefined value.
# The second techmap maps any word-level cell that opt has made again.
opt -full
techmap
opt -purge
techmap
opt_clean -purge
setundef -zero
select -assert-none t:\$* t:\$_* %d

# Registers that the optimization rebuilt take the name of their register wire
splitnets
sort
yosys rename -wire -suffix _reg t:\$_*DFF* n:\$* %i
setattr -unset keep w:*
setattr -unset keep t:\$_*DFF*
opt_clean

tee -o [file rootname $netlist].stat stat
write_verilog -noattr -noexpr -nohex -nodec $netlist
