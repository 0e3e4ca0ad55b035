# Damaged start database for the ECO 1 check

read_db $::env(DAMAGE_INPUT)
set block [ord::get_db_block]

# Rename one counter flop, or unhook the QN pin of a register that the decode reads
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$::env(DAMAGE) eq "rename" && [string match {u_window_table.put_err_q\[7\]$*} $name]} {
    $inst rename u_window_table.put_err_spare
    puts "damage: renamed $name"
  } elseif {$::env(DAMAGE) eq "unhook" && [string match {u_ring_station.cfg_valid_q$*} $name]} {
    [$inst findITerm QN] disconnect
    puts "damage: unhooked QN of $name"
  }
}
write_db $::env(DAMAGE_OUTPUT)
