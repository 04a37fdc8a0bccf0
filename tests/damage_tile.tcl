# Damaged copies of the placed tile
set case $::env(CASE)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
read_db build/alu_tile/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc pin_box {name} {
  set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  return [lindex [$pin getBoxes] 0]
}
switch $case {
  north_pin {
    # move in_cont[0] to the north edge
    place_pin -pin_name {in_cont[0]} -layer M3 -location [list 20.0 [expr {[$die yMax] / double($dbu) - 0.1}]] -pin_size {0.018 0.2} -force_to_die_boundary
  }
  m4_pin {
    place_pin -pin_name {in_cont[0]} -layer M4 -location {20.0 0.1} -pin_size {0.2 0.024} -force_to_die_boundary
  }
  pin_under_strap {
    set x 0
    foreach swire [[$block findNet VDD] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getDY] > [$box getDX]} { set x [expr {([$box xMin] + [$box xMax]) / 2}]; break }
      }
      if {$x} break
    }
    place_pin -pin_name {in_cont[0]} -layer M3 -location [list [expr {double($x) / $dbu}] 0.1] -pin_size {0.018 0.2} -force_to_die_boundary
  }
  swapped_slices {
    set a [pin_box {in_cont[0]}]
    set b [pin_box {in_cont[31]}]
    set xa [expr {([$a xMin] + [$a xMax]) / 2.0 / $dbu}]
    set xb [expr {([$b xMin] + [$b xMax]) / 2.0 / $dbu}]
    set la [[$a getTechLayer] getName]
    set lb [[$b getTechLayer] getName]
    set wa [expr {[$a getDX] / double($dbu)}]
    set wb [expr {[$b getDX] / double($dbu)}]
    place_pin -pin_name {in_cont[0]} -layer $lb -location [list $xb 0.1] -pin_size [list $wb 0.2] -force_to_die_boundary
    place_pin -pin_name {in_cont[31]} -layer $la -location [list $xa 0.1] -pin_size [list $wa 0.2] -force_to_die_boundary
  }
  cell_outside {
    set inst [lindex [$block getInsts] 100]
    $inst setLocation 0 0
  }
  m7_wire {
    set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M7] 1000 1000 1200 20000 STRIPE
  }
  broken_chain {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} { [$inst findITerm SI] disconnect; break }
    }
  }
  open_supply {
    foreach inst [$block getInsts] {
      if {[string match NAND2* [[$inst getMaster] getName]]} { [$inst findITerm VDD] disconnect; break }
    }
  }
  illegal_macro {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
    set macro [odb::dbInst_create $block [[ord::get_db] findMaster fakeram7_64x256] stray_macro]
    $macro setLocation [expr {[$die xMax] - 10000}] 5000
    $macro setPlacementStatus PLACED
  }
}
write_db $out_dir/$case.odb
puts "damage: wrote $out_dir/$case.odb"
