# =============================================================================
# wire_calls.tcl
# Wire encoder calls that rebuild a routed net
# =============================================================================

# Written by the held route's session and replayed by revision C's route
# stage, and used by that session to give a net its start shapes again

proc wire_begin {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "Held route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set ::encoder [odb::new_dbWireEncoder]
  odb::dbWireEncoder_begin $::encoder [odb::dbWire_create $net]
}

proc wire_path {layer type} {
  odb::dbWireEncoder_newPath $::encoder [[[ord::get_db] getTech] findLayer $layer] $type
}

proc wire_junction {junction type} {
  odb::dbWireEncoder_newPath $::encoder $junction $type
}

proc wire_point {x y args} {
  odb::dbWireEncoder_addPoint $::encoder $x $y {*}$args
}

proc wire_tech_via {name} {
  odb::dbWireEncoder_addTechVia $::encoder [[[ord::get_db] getTech] findVia $name]
}

proc wire_via {name} {
  odb::dbWireEncoder_addVia $::encoder [[ord::get_db_block] findVia $name]
}

proc wire_rect {x0 y0 x1 y1} {
  odb::dbWireEncoder_addRect $::encoder $x0 $y0 $x1 $y1
}

proc wire_iterm {inst pin} {
  odb::dbWireEncoder_addITerm $::encoder [[[ord::get_db_block] findInst $inst] findITerm $pin]
}

proc wire_bterm {name} {
  odb::dbWireEncoder_addBTerm $::encoder [[ord::get_db_block] findBTerm $name]
}

proc wire_end {} {
  odb::dbWireEncoder_end $::encoder
}
