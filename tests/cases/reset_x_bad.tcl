# ============================================================================
# reset_x_bad.tcl
# Layout copy whose cfg_out_valid register loses its data input
# ============================================================================

read_db $::env(CHECK_DB)

set block [ord::get_db_block]

# The register behind cfg_out_valid, through the output buffers
set net [[$block findBTerm cfg_out_valid] getNet]
set register "NULL"
for {set depth 0} {$depth < 8 && $register eq "NULL"} {incr depth} {
  set inst [[$net getFirstOutput] getInst]
  if {[$inst findITerm SI] ne "NULL"} {
    set register $inst
  } else {
    set net [[$inst getFirstInput] getNet]
  }
}
if {$register eq "NULL"} {
  puts "reset_x_bad: no register found behind cfg_out_valid"
  exit 1
}

# With its D input open the register never leaves X, reset or not.
[$register findITerm D] disconnect

puts "reset_x_bad: D of [$register getName] left open"
write_db $::env(BAD_DB)
