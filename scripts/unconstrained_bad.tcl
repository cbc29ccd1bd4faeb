# Show that the placement gate's count of unconstrained endpoints fails on a single one
# The case has one register driving two outputs, of which only one has an output delay, so the
# timer reports one unconstrained endpoint, in the singular form of its message. The count is
# the one that flow/report.tcl takes, and this fails as the gate does.
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow timer_counts.tcl]
set case_dir [file join [file dirname [info script]] .. tests cases]
set report_dir $flow_dir/reports
file mkdir $report_dir
read_liberty [lindex $slow_libs 0]
read_verilog $case_dir/one_unconstrained.v
link_design one_unconstrained
read_sdc $case_dir/one_unconstrained.sdc
set unconstrained [count_unconstrained_endpoints $report_dir/check_setup_bad.rpt]
puts "Unconstrained endpoints: $unconstrained"
if {$unconstrained > 0} {
  puts "FAIL: $unconstrained unconstrained endpoint(s), listed in check_setup_bad.rpt"
  exit 1
}
puts "Placement gates passed"
