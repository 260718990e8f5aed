# NET NAMES
# A net that carries the name of a cell (the shared ties are made so) is written by write_verilog as a wire and an
# instance of one name, which no Verilog reader accepts. Such nets take a suffix before the final database is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL" || [$net isSpecial]} {
    continue
  }
  set suffix 0
  while {[$block findNet "${name}_net$suffix"] ne "NULL" || [$block findInst "${name}_net$suffix"] ne "NULL"} {
    incr suffix
  }
  $net rename "${name}_net$suffix"
  incr renamed
}
puts "Net names: $renamed nets renamed apart from cells"
