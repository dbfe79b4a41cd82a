# Instance names that clash with net names

# Verilog keeps cells and wires in one name space, so a netlist in which a
# cell and a net share a name does not read back (Yosys: "Cannot add cell
# ... because a signal with the same name was already created"). The fanout
# split of flow/common/fanout.tcl names each buffer after its output net;
# such a buffer gets the suffix _buf. Renaming an instance changes no wire.
proc rename_clashing_instances {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] eq "NULL"} {
      continue
    }
    set new "${name}_buf"
    if {[$block findInst $new] ne "NULL" || [$block findNet $new] ne "NULL"} {
      error "cannot rename $name: $new is taken"
    }
    if {![$inst rename $new]} {
      error "cannot rename $name to $new"
    }
    incr renamed
  }
  puts "Renamed $renamed instances whose names were net names"
  return $renamed
}
