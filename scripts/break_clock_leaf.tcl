# Broken copy of an ECO layout for the clock-leaf check

# Move one register onto another clock net
read_db $::env(ECO_LAYOUT)
set block [ord::get_db_block]
set register [$block findInst $::env(BREAK_REGISTER)]
if {$register eq "NULL"} {
  puts "FAIL: no register $::env(BREAK_REGISTER)"
  exit 1
}
# Take the named leaf, or the leaf of a named register, or else the clock net that drives the
# most clock gates and no register
if {[info exists ::env(BREAK_LEAF)]} {
  set leaf [$block findNet $::env(BREAK_LEAF)]
} elseif {[info exists ::env(BREAK_LEAF_OF)]} {
  set other [$block findInst $::env(BREAK_LEAF_OF)]
  if {$other eq "NULL"} {
    puts "FAIL: no register $::env(BREAK_LEAF_OF)"
    exit 1
  }
  set leaf [[$other findITerm CLK] getNet]
  puts "[$leaf getName] clocks $::env(BREAK_LEAF_OF)"
} else {
  set leaf ""
  set most 0
  foreach net [$block getNets] {
    set gates 0
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![$master isSequential] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
        incr gates
      } else {
        incr registers
      }
    }
    if {$registers == 0 && $gates > $most} {
      set leaf $net
      set most $gates
    }
  }
  if {$leaf eq ""} {
    puts "FAIL: no net clocks only clock gates"
    exit 1
  }
  puts "[$leaf getName] clocks $most clock gates and no register"
}
if {$leaf eq "NULL"} {
  puts "FAIL: no leaf $::env(BREAK_LEAF)"
  exit 1
}
set clock [$register findITerm CLK]
[$clock getNet] setDoNotTouch 0
$clock disconnect
$clock connect $leaf
write_db $::env(BREAK_OUTPUT)
puts "Moved $::env(BREAK_REGISTER) to [$leaf getName] in $::env(BREAK_OUTPUT)"
