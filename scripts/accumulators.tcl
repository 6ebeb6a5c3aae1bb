# Setup slack at SS of the registers behind the shared result adder, on a
# final database with its SPEF (specification, Known risks). Environment:
# REVISION, FINAL (the path of 6_final without its suffix), OUT (a folder).
set revision $::env(REVISION)
set final $::env(FINAL)
set out $::env(OUT)
set corners {slow}
source flow/setup.tcl
read_db $final.odb
read_spef $final.spef
set clock_tree_built 1
set ::env(SDC_FILE) constraints/func.sdc
load_timing
set_case_analysis 0 [get_ports {scan_en test_mode}]

set groups {
  round_sum {u_datapath.round_sum\[2\]\[*\]_reg}
  tree_sum0 {u_datapath.tree_sum0\[2\]\[*\]_reg}
  tree_sum1 {u_datapath.tree_sum1\[2\]\[*\]_reg}
  write_data {u_datapath.write_data\[*\]_reg}
}
set block [ord::get_db_block]
puts "accumulators: $revision func SS, design WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
foreach {group pattern} $groups {
  set pins {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend pins [sta::find_pin "[$inst getName]/D"]
    }
  }
  # Each group is 124 registers (4 x 31 bits)
  if {[llength $pins] != 124} {
    error "accumulators: $revision $group: [llength $pins] registers, expected 124"
  }
  set worst 1e9
  set failing 0
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      incr failing
    }
  }
  puts [format "accumulators: %s %-10s %4d registers, worst setup slack %7.1f ps, %d negative" \
    $revision $group [llength $pins] $worst $failing]
  report_checks -to $pins -path_delay max -group_path_count 1 -format full_clock_expanded > $out/${revision}_${group}.rpt
}
