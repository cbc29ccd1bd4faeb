# Counts read from the timer's text

# Count the unconstrained endpoints that check_setup reports, and keep its text in $report
# The timer prints "There is 1 unconstrained endpoint." for one endpoint and "There are N
# unconstrained endpoints." for more, each followed by the endpoints' names, and nothing at all
# for none. A mention of unconstrained endpoints in any other form stops the script, so that
# a message whose form changes is never read as a count of 0.
proc count_unconstrained_endpoints {report} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set file [open $report w]
  puts $file $text
  close $file
  set count 0
  set forms 0
  foreach {match number} [regexp -all -inline {There (?:is|are) ([0-9]+) unconstrained endpoints?\M} $text] {
    set count [expr {$count + $number}]
    incr forms
  }
  if {$forms != [regexp -all -nocase {unconstrained endpoint} $text]} {
    error "check_setup mentions unconstrained endpoints in a form that gives no count, see $report"
  }
  return $count
}
