read_db $::env(DB)
set block [ord::get_db_block]

# NAME CLASHES
# Verilog keeps nets and instances in one name space and the database does
# not, so a net named like an instance is renamed before writing. Nets are
# renamed rather than instances, since the chain record names instances.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set suffix 0
  while {[$block findNet ${name}_net$suffix] ne "NULL"} { incr suffix }
  $net rename ${name}_net$suffix
  puts "net $name renamed ${name}_net$suffix"
}

write_verilog $::env(NETLIST)
