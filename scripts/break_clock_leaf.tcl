# Broken copy of an ECO layout for the clock-leaf check

# Move one new register onto a free-running leaf of clk_core
read_db $::env(ECO_LAYOUT)
set block [ord::get_db_block]
set register [$block findInst $::env(BREAK_REGISTER)]
if {$register eq "NULL"} {
  puts "FAIL: no register $::env(BREAK_REGISTER)"
  exit 1
}
set leaf [$block findNet $::env(BREAK_LEAF)]
set clock [$register findITerm CLK]
$clock disconnect
$clock connect $leaf
write_db $::env(BREAK_OUTPUT)
puts "Moved $::env(BREAK_REGISTER) to $::env(BREAK_LEAF) in $::env(BREAK_OUTPUT)"
