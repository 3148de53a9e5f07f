# ----------------------------------------------------------------------------
# boundary.tcl    Slack at the slice pins, on views or flat
# ----------------------------------------------------------------------------

foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
if {$::env(BOUNDARY_MODE) eq "flat"} {
  read_verilog $::env(FLAT_SLICE_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design prec_top

proc read_parasitics {spef args} {
  set divider [lindex [exec grep -m 1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}

read_parasitics $::env(FLAT_TOP_SPEF)
set slices [get_cells -filter "ref_name == prec_slice" *]
if {$::env(BOUNDARY_MODE) eq "flat"} {
  foreach slice $slices {
    read_parasitics $::env(FLAT_SLICE_SPEF) -path [get_full_name $slice]
  }
}

set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
# Diagnosis only (--no-derate): every derate taken off in both sessions, to
# show how much of a difference the OCV derates make
if {$::env(BOUNDARY_NO_DERATE)} {
  unset_timing_derate
  puts "BOUNDARY derates reset"
}

# ============================================================================
# Slack at each slice input
# ============================================================================

# On the views a slice pin is an endpoint. Flat, the pin's slack is that of
# the worst path through the slice's input buffer behind it.
puts "BOUNDARY slices [llength $slices]"
foreach slice $slices {
  set name [get_full_name $slice]
  foreach pin [get_pins $name/* -filter "direction == input"] {
    set pin_name [get_full_name $pin]
    if {[regexp {/(core_clk|scan_en|scan_in\[\d+\])$} $pin_name]} {
      continue
    }
    if {$::env(BOUNDARY_MODE) eq "flat"} {
      set loads [get_pins -quiet -of_objects [get_nets $pin_name] -filter "direction == input"]
      set setup Inf
      set hold Inf
      foreach load $loads {
        if {[string match $name/* [get_full_name $load]]} {
          set setup [expr {min($setup, [get_property $load slack_max])}]
          set hold  [expr {min($hold, [get_property $load slack_min])}]
        }
      }
    } else {
      set setup [get_property $pin slack_max]
      set hold  [get_property $pin slack_min]
    }
    puts "BOUNDARY pin $pin_name $setup $hold"
  }
}

# ============================================================================
# Slack through each slice output
# ============================================================================

# On the views the paths run through the model's output pin. Flat, they run
# through the slice's buffer that drives the pin.
foreach slice $slices {
  set name [get_full_name $slice]
  foreach pin [get_pins $name/* -filter "direction == output"] {
    set pin_name [get_full_name $pin]
    if {[regexp {/scan_out\[\d+\]$} $pin_name]} {
      continue
    }
    if {$::env(BOUNDARY_MODE) eq "flat"} {
      set drivers {}
      foreach driver [get_pins -quiet -of_objects [get_nets $pin_name] -filter "direction == output"] {
        if {[string match $name/* [get_full_name $driver]]} {
          lappend drivers $driver
        }
      }
      if {[llength $drivers] != 1} {
        puts "BOUNDARY out $pin_name none none"
        continue
      }
      set pin [lindex $drivers 0]
    }
    puts "BOUNDARY out $pin_name [get_property $pin slack_max] [get_property $pin slack_min]"
  }
}

# ============================================================================
# Clock at each slice
# ============================================================================

# The slew that the top's tree brings to each slice's clock pin, against the
# one that the views were written at
foreach slice $slices {
  set pin [get_pins [get_full_name $slice]/core_clk]
  puts "BOUNDARY clock [get_full_name $pin] [get_property $pin slew_max] [get_property $pin slew_min]"
}
