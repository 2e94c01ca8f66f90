# Cell boxes of a placed stage by group, for its picture (flow/lib/image.py)

source [file dirname [file normalize [info script]]]/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
read_db $build_dir/$stage.odb

# Slotted registers are the fixed ones; other cells go by their top module, taps apart, and
# signal pins are drawn a little longer than they are.
set block [ord::get_db_block]
set handle [open $build_dir/$stage.cells.csv w]
set die [$block getDieArea]
puts $handle "die,[$die xMin],[$die yMin],[$die xMax],[$die yMax]"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set group tap
  } elseif {[$inst getPlacementStatus] eq "FIRM"} {
    set group slot
  } elseif {[regexp {^(u_quat|u_rotate|u_recip|u_slab|u_reduce)/} $name -> group]} {
  } else {
    set group top
  }
  set box [$inst getBBox]
  puts $handle "$group,[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $handle "pin,[$box xMin],[$box yMin],[$box xMax],[expr {[$box yMax] + 300}]"
    }
  }
}
close $handle
