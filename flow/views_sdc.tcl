# Standalone constraints of pchd at one corner

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views_corner.tcl]
set_thread_count $thread_count
set view_dir $flow_dir
set level $::env(VIEW_LEVEL)
set clocks {clk_core clk_fe}

# Read the routed layout at this corner
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $::env(VIEW_LAYOUT)

# Read both modes as the sign-off reads them
# Both scenes must exist before the SPEF is read. A scene defined after it is timed without
# wires, which put the shift mode's mean arrivals 0.14 to 0.37 ns early.
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
define_scene func -mode func -liberty $corner_libs
define_scene shift -mode shift -liberty $corner_libs
read_spef $corner_spef

# Measure the mean clock arrival at the registers in each mode
set means {}
foreach mode {func shift} {
  foreach clock $clocks {
    set mean [mean_clock_arrival $clock $mode]
    if {$mean <= 0.0} {
      error "no propagated arrival of $clock was found in mode $mode"
    }
    dict set means $mode $clock $mean
    puts [format "Mean arrival of %s, %s mode, %s corner: %.3f ns" $clock $mode $corner $mean]
  }
}

# Collect the late arrival at every clk_core sink, macro clock pins included
set arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] != 1} {
      continue
    }
    if {![get_property $pin is_register_clock] && !([$master isBlock] && [get_property $pin is_clock])} {
      continue
    }
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] $core_clock_port] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
}
if {[llength $arrivals] == 0} {
  error "no sink of $core_clock_port was found"
}
set insertion [tcl::mathfunc::max {*}$arrivals]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$arrivals]}]
puts [format "Insertion delay of %s: %.3f ns, skew %.3f ns, %d sinks" $core_clock_port $insertion $skew [llength $arrivals]]

# Copy a mode's constraints with the port delays as numbers
# Each port delay given from at_mean_arrival gets the clock's mean arrival added for an input
# and taken off for an output, since the SDC counts it from the clock at the port. Any other
# use of the helper stops the copy.
proc write_view_sdc {source target means title} {
  set input [open $source r]
  set lines [split [string trimright [read $input] \n] \n]
  close $input
  set edges {}
  set output {}
  set tree_block 0
  foreach line $lines {
    set text [string trim $line]
    if {[llength $output] == 0 && [string match "#*" $text]} {
      lappend output "$text, $title"
      continue
    }
    if {[regexp {^if \{\[info exists ::clock_tree_built\]} $text]} {
      set tree_block 1
      continue
    }
    if {$tree_block} {
      if {$text eq "\}"} {
        set tree_block 0
      } else {
        lappend output $text
      }
      continue
    }
    if {[regexp {^source\s+\S*sdc\.tcl$} $text]} {
      set parts {}
      dict for {clock mean} $means {
        lappend parts [format "%.3f ns for %s" $mean $clock]
      }
      set text "The mean arrival at this layout's registers is [join $parts { and }]. Input delays add it to their\
        budgets and output delays take it off, because the SDC counts them from the clock at the port."
      set line "#"
      foreach word [split $text] {
        if {[string length "$line $word"] > 110} {
          lappend output $line
          set line "#"
        }
        append line " $word"
      }
      lappend output $line
      continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $text match name clock]} {
      if {![dict exists $means $clock]} {
        error "$source: no mean arrival of $clock was measured"
      }
      dict set edges $name $clock
      continue
    }
    if {[regexp {^set_(input|output)_delay \{\*\}\$(\w+) (-max|-min) ([-0-9.]+) (.+)$} $text match direction name bound budget ports]
        && [dict exists $edges $name]} {
      set clock [dict get $edges $name]
      set mean [dict get $means $clock]
      set delay [expr {$direction eq "input" ? $budget + $mean : $budget - $mean}]
      lappend output [format "set_%s_delay -clock %s %s %.3f %s" $direction $clock $bound $delay $ports]
      continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built|^source\s} $text]} {
      error "$source: this line cannot be written with numbers: $text"
    }
    foreach word [regexp -all -inline {\$\w+} $text] {
      if {[dict exists $edges [string range $word 1 end]]} {
        error "$source: this line cannot be written with numbers: $text"
      }
    }
    lappend output $line
  }
  set file [open $target w]
  puts $file [join $output \n]
  close $file
}

# Write both modes' constraints for this corner
set mode_sources [dict create func $sdc_file shift $shift_sdc_file]
dict for {mode source} $mode_sources {
  set target $view_dir/pchd_${mode}_$corner.sdc
  write_view_sdc $source $target [dict get $means $mode] "$level layout at the $corner corner"
  puts "Wrote $target"
}

# Write the arrival figures
set file [open $view_dir/arrival_$corner.txt w]
dict for {mode clock_means} $means {
  dict for {clock mean} $clock_means {
    puts $file [format "%s %s %s mean_arrival_ns %.3f" $corner $mode $clock $mean]
  }
}
puts $file [format "%s func %s insertion_delay_ns %.3f" $corner $core_clock_port $insertion]
puts $file [format "%s func %s skew_ns %.3f" $corner $core_clock_port $skew]
close $file
puts "Constraints of corner $corner written"
