# ----------------------------------------------------------------------------
# abstract.tcl    LEF abstract of the L-shaped prec_top
# ----------------------------------------------------------------------------

read_db $::env(HANDOFF_TOP_DIR)/7_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / $::unit}]]
}

proc rect {box} {
  return "RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
}

# ============================================================================
# Outline and notch
# ============================================================================

set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set points [[$block getDieAreaPolygon] getPoints]
set inner {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set x [$point getX]
  set y [$point getY]
  if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
    lappend inner [list $x $y]
  }
}
if {[llength $inner] != 1} {
  error "abstract: the outline is not an L with one inner corner"
}
lassign [lindex $inner 0] notch_x notch_y

proc in_notch {box} {
  return [expr {[$box xMax] > $::notch_x && [$box yMax] > $::notch_y}]
}

# ============================================================================
# Pins
# ============================================================================

set lines {}
lappend lines "VERSION 5.8 ;" {BUSBITCHARS "[]" ;} {DIVIDERCHAR "/" ;} "UNITS" \
  "  DATABASE MICRONS $unit ;" "END UNITS" ""
lappend lines "MACRO prec_top" "  CLASS BLOCK ;" "  FOREIGN prec_top 0 0 ;" "  ORIGIN 0 0 ;" \
  "  SIZE [um $width] BY [um $height] ;"

set signal_pins 0
foreach name [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
  set term [$block findBTerm $name]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  lappend lines "  PIN [$term getName]" "    DIRECTION [$term getIoType] ;" "    USE SIGNAL ;" "    PORT"
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[in_notch $box]} {
        error "abstract: pin [$term getName] lies in the notch"
      }
      lappend lines "      LAYER [[$box getTechLayer] getName] ;" "        [rect $box]"
    }
  }
  lappend lines "    END" "  END [$term getName]"
  incr signal_pins
}

# Supply pins are the M7 straps only. The chip reaches them from M8, and the
# lower layers of the grid stay inside the block.
set strap_layer [$tech findLayer M7]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set use [expr {[$net getSigType] eq "POWER" ? "POWER" : "GROUND"}]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $strap_layer} {
        continue
      }
      if {[in_notch $wire]} {
        error "abstract: a strap of [$net getName] lies in the notch"
      }
      lappend straps "        [rect $wire]"
    }
  }
  if {![llength $straps]} {
    error "abstract: [$net getName] has no M7 strap"
  }
  lappend lines "  PIN [$net getName]" "    DIRECTION INOUT ;" "    USE $use ;" \
    "    PORT" "      LAYER M7 ;" {*}$straps "    END" "  END [$net getName]"
  puts "abstract: [$net getName], [llength $straps] straps on M7"
}

# ============================================================================
# Obstructions
# ============================================================================

# The L is covered on every layer that the block routes, as two rectangles:
# the full width south of the notch floor, and the part west of the notch
# edge above it. The notch is left free for the IFFT engine, and M8 and up
# for the chip.
set obstructions [list \
  "RECT 0.000 0.000 [um $width] [um $notch_y] ;" \
  "RECT 0.000 [um $notch_y] [um $notch_x] [um $height] ;"]
lappend lines "  OBS"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 7} {
    continue
  }
  lappend lines "    LAYER [$layer getName] ;"
  foreach obstruction $obstructions {
    lappend lines "      $obstruction"
  }
}
lappend lines "  END" "END prec_top" "" "END LIBRARY"

set output [open $::env(HANDOFF_LEF) w]
puts $output [join $lines "\n"]
close $output
puts "abstract: [um $width] x [um $height] um, notch from ([um $notch_x], [um $notch_y]), $signal_pins signal pins"
