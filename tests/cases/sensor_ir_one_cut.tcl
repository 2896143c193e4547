source [file join [file dirname [info script]] .. .. flow setup.tcl]

set good_def [setting GOOD_DEF $pnr_dir/final.def]
set faulty_def [setting FAULTY_DEF build/checks/sensor_ir/fault/one_cut.def]
file mkdir [file dirname $faulty_def]

read_physical_libraries
read_def $good_def
set block [ord::get_db_block]
set net [$block findNet VDD_SENSOR]

# COLLECT
set wires {}
set vias [dict create]
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      lappend wires [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
    } else {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        error "the sensor supply uses a generated via ([[$box getBlockVia] getName]), which this case does not cut"
      }
      lassign [$box getViaXY] x y
      if {![dict exists $vias [$via getName]]} {
        dict set vias [$via getName] [list $via $x $y]
      }
    }
  }
  odb::dbSWire_destroy $swire
}

# REBUILD WITH ONE CUT A LEVEL
set swire [odb::dbSWire_create $net ROUTED]
foreach wire $wires {
  lassign $wire layer x1 y1 x2 y2 shape
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $shape
}
dict for {name via} $vias {
  lassign $via tech_via x y
  odb::dbSBox_create $swire $tech_via $x $y STRIPE
  puts "kept one $name at ([um $x], [um $y])"
}

write_def $faulty_def
