# Netlist copy without some outputs

# Usage: tclsh tools/drop_ports.tcl NETLIST COPY PORT...
# Each port leaves the module header and becomes a plain wire, so its drivers stay.
lassign $argv source copy
set ports [lrange $argv 2 end]
puts "drop_ports: $source -> $copy without $ports"

set channel [open $source r]
set text [read $channel]
close $channel

# Find the top module's header
if {![regexp -indices {module\s+pchd\s*\(([^;]*)\)\s*;} $text header list]} {
  error "drop_ports: no header of module pchd in $source"
}
lassign $list first last
set names [string range $text $first $last]

# Remove each port from the header and declare it as a wire
foreach port $ports {
  set kept {}
  set found 0
  foreach name [split $names ,] {
    if {[string trim $name] eq $port} {
      set found 1
    } else {
      lappend kept $name
    }
  }
  if {!$found} {
    error "drop_ports: $port is not a port of pchd"
  }
  set names [join $kept ,]
}
set text [string replace $text $first $last $names]
foreach port $ports {
  regsub "\n(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?)$port\\s*;" $text "\n\\1wire\\2$port;" text
}

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
