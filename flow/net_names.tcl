# Net names apart from instance names
# insert_buffer numbers its buffer and its net from one counter, so a buffer and the net it
# drives can share a name (sram_split39593, clock_far58757). In the SPEF that the flow writes,
# an internal node of such a net then reads as a pin of the instance: on route_23's ECO the
# timer dropped the nodes of 222 nets with warning STA-1652, among them 141 SRAM input nets
# and 39 clock nets. Each such net takes the suffix _net before parasitics are written.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new "${name}_net"
    if {[$block findNet $new] ne "NULL" || ![$net rename $new]} {
      utl::error FLW 40 "net $name shares its name with an instance and cannot become $new"
    }
    incr renamed
  }
  puts "flow: $renamed nets renamed apart from instances"
  return $renamed
}
