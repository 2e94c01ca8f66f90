# Flat obc_top in sta: both netlists, the tile linked under every u_tile, parasitics and one SDC

source [file dirname [file normalize [info script]]]/common.tcl

set top_netlist [require_env TOP_NETLIST]
set tile_netlist [require_env TILE_NETLIST]
set top_spef [require_env TOP_SPEF]
set tile_spef [require_env TILE_SPEF]
foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef] {
  require_file $file
}

# SRAM views as the top's flow reads them
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) ""
}
source $project_dir/flow/lib/defaults.tcl
source $project_dir/flow/obc_top/setup.tcl

proc load_flat {corners sdc} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat [liberty_files $corner] $::sram_liberty] {
      read_liberty -corner $corner $file
    }
  }

  read_verilog $::tile_netlist
  read_verilog $::top_netlist
  link_design obc_top

  set ::tiles [get_cells -filter "ref_name == obc_tile" *]
  set names [lsort -dictionary [lmap tile $::tiles {get_full_name $tile}]]
  puts "info  [llength $::tiles] tile instances: $names"
  if {[llength $::tiles] != 8} {
    check_fail "expected the 8 tile instances u_tile0 to u_tile7, found [llength $::tiles]"
  }
  foreach tile $::tiles {
    if {![get_property $tile is_hierarchical]} {
      check_fail "[get_full_name $tile] is a leaf cell, not the tile's netlist"
    }
  }

  read_parasitics
  elapsed "netlists and parasitics read"

  # The SDC's port budgets measure the clock tree, so the tree is taken as built.
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  elapsed "[file tail $sdc] read"

  # set_load in the SDC reaches the parasitic networks only when they are read again.
  read_parasitics
  check_annotation
  elapsed "parasitics read again and checked"
}

# ASAP7 has one set of extraction rules, so every corner shares the parasitics. They are read
# without -corner, since each read_spef -corner replaces what that corner had, and the tiles and
# the top must add up.
proc read_parasitics {} {
  read_spef $::top_spef
  foreach tile $::tiles {
    read_spef -path [get_full_name $tile] $::tile_spef
  }
}

# Every driver that has loads must carry parasitics from a SPEF; a partly read file is no pass.
# Two gaps are known and allowed: drivers without a net or loads (the tree's clkload cells), and
# nets that share their name with an instance (the scan_en tree, whose buffers and nets are
# numbered alike). OpenSTA reads the inner nodes of such a net as pins of that instance, so its
# network comes out partial.
proc check_annotation {} {
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $text -> open]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    check_fail "report_parasitic_annotation not parsed"
  }
  set section ""
  set dangling 0
  set clashing 0
  set missing {}
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> kind]} {
      set section [expr {$kind eq "" ? "open" : "partial"}]
      continue
    }
    # driver pins are indented by one space, their loads by two
    if {![regexp {^ (\S.*)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set port [get_ports -quiet $name]
      if {[llength $port] != 1} {
        check_fail "report_parasitic_annotation names an unknown pin: $name"
      }
      set net [[[sta::get_port_pin $port] term] net]
    }
    set loads {}
    if {[llength $net] == 1 && $net ne "NULL"} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    if {$section eq "open" && [llength $loads] == 0} {
      incr dangling
    } elseif {$section eq "partial" && [llength $loads] > 0 && [llength [get_cells -quiet [get_full_name $net]]] == 1} {
      incr clashing
    } else {
      lappend missing "$section $name"
    }
  }
  puts "info  parasitics: $open drivers unannotated ($dangling without loads), $partial partially ($clashing on nets named like an instance)"
  if {[llength $missing] > 0} {
    check_fail "parasitics: [llength $missing] drivers with loads lack them, such as [lrange $missing 0 4]"
  }
}
