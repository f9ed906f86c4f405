foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

# PHYSICAL VIEWS
if {$::env(VIEW_PHYSICAL)} {
  # Metal1 to Metal5 carry cells and signals and TopMetal1 and TopMetal2 the grid, all across the die, so every layer
  # is blocked whole and only the pins are left open to the level above. The keep-out is opened below.
  set abstract $::env(VIEW_RUN)/hog_abstract.lef
  write_abstract_lef -bloat_occupied_layers $abstract

  # KEEP-OUT
  # The keep-out is the routing obstructions' box under a hard placement blockage. The SoC places its own cells there,
  # so the LEF blocks it only where the layout has shapes of its own, which is the TopMetal2 grid.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  proc box_of {shape} {
    list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
  }
  proc overlap {first second} {
    lassign $first x0 y0 x1 y1
    lassign $second u0 v0 u1 v1
    set box [list [expr {max($x0, $u0)}] [expr {max($y0, $v0)}] [expr {min($x1, $u1)}] [expr {min($y1, $v1)}]]
    expr {[lindex $box 0] < [lindex $box 2] && [lindex $box 1] < [lindex $box 3] ? $box : {}}
  }

  set obstructed {}
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    dict lappend obstructed [box_of $shape] [[$shape getTechLayer] getName]
  }
  # The compact layout's placement blockage also takes the row under the keep-out, so the keep-out is the
  # obstructions' box inside a hard blockage.
  set keep_out {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    lassign [box_of [$blockage getBBox]] x0 y0 x1 y1
    foreach box [dict keys $obstructed] {
      lassign $box u0 v0 u1 v1
      if {$u0 >= $x0 && $v0 >= $y0 && $u1 <= $x1 && $v1 <= $y1} {
        lappend keep_out $box
      }
    }
  }
  if {[llength $keep_out] != 1} {
    error "expected one box of routing obstructions under a hard placement blockage as the keep-out, found [llength $keep_out]"
  }
  set keep_out [lindex $keep_out 0]

  foreach inst [$block getInsts] {
    if {[overlap [box_of [$inst getBBox]] $keep_out] ne {}} {
      error "instance [$inst getName] lies in the keep-out"
    }
  }

  # shapes of the layout in the keep-out, by layer
  set inside {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set parts [expr {[$shape isVia] ? [$shape getViaBoxes] : [list $shape]}]
        foreach part $parts {
          set box [overlap [box_of $part] $keep_out]
          if {$box ne {}} {
            dict lappend inside [[$part getTechLayer] getName] $box
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set box [overlap [box_of $shape] $keep_out]
        if {$box ne {}} {
          dict lappend inside [[$shape getTechLayer] getName] $box
        }
      }
    }
  }

  # The die less the keep-out is cut into at most four rectangles around it.
  set die [box_of [$block getDieArea]]
  lassign $die x0 y0 x1 y1
  lassign $keep_out k0 l0 k1 l1
  set around {}
  foreach box [list [list $x0 $y0 $x1 $l0] [list $x0 $l1 $x1 $y1] [list $x0 $l0 $k0 $l1] [list $k1 $l0 $x1 $l1]] {
    if {[overlap $box $die] ne {}} {
      lappend around $box
    }
  }

  proc microns {value dbu} {
    string trimright [string trimright [format %.4f [expr {double($value) / $dbu}]] 0] .
  }
  set file [open $abstract]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  set first [lsearch -regexp $lines {^\s*OBS\s*$}]
  set last [lsearch -start $first -regexp $lines {^\s*END\s*$}]
  if {$first < 0 || $last < 0} {
    error "no obstruction section in $abstract"
  }
  set obstructions [list "  OBS"]
  foreach line [lrange $lines $first $last] {
    if {![regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      continue
    }
    lappend obstructions "    LAYER $layer ;"
    set shapes [expr {[dict exists $inside $layer] ? [lsort -unique [dict get $inside $layer]] : {}}]
    foreach box [concat $around $shapes] {
      lappend obstructions "     RECT  [join [lmap value $box { microns $value $dbu }] " "] ;"
    }
    puts "keep-out $layer: [llength $shapes] shapes of the layout blocked"
  }
  lappend obstructions "  END"
  set file [open $::env(VIEW_DIR)/hog.lef w]
  puts $file [join [concat [lrange $lines 0 $first-1] $obstructions [lrange $lines $last+1 end]] "\n"]
  close $file

  # physical-only cells
  set physical_only {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      dict set physical_only [$master getName] 1
    }
  }
  puts "physical-only cells left out of the netlist: [lsort [dict keys $physical_only]]"
  write_verilog -remove_cells [dict keys $physical_only] $::env(VIEW_DIR)/hog.v
  write_def $::env(VIEW_DIR)/hog.def
}

# TIMING VIEW
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name hog_$::env(VIEW_CORNER) -cell_name hog $::env(VIEW_DIR)/hog_$::env(VIEW_CORNER).lib
