# ----------------------------------------------------------------------------
# views.tcl    Abstract, timing model and netlist of the slice
# ----------------------------------------------------------------------------

set build  $::env(SLICE_DIR)
set views  $::env(SLICE_VIEWS_DIR)
set corner $::env(SLICE_VIEW_CORNER)
source flow/common/checks.tcl

# One corner a session. With several loaded, every model takes the slow
# corner's clock-to-output, which would hide hold misses at the top.
suppress_message STA 1212
foreach lib $::env(SLICE_VIEW_LIBS) {
  read_liberty $lib
}

read_db $build/7_final.odb
read_spef $build/7_final.spef

# Under prec_views the SDC leaves out set_driving_cell and set_load, which
# the model would otherwise count into every arc
set ::clock_tree_built 1
set ::prec_views 1
read_constraints $::env(SLICE_SDC)

# The model takes one setup and hold value a pin, at the session's input
# transition. It is written once for each transition over the range that
# the top presents, and merge_views.py puts the values into tables. The
# clock pin takes the slew that the top's tree brings to it at this corner.
file mkdir $views/transitions
set_input_transition $::env(SLICE_VIEWS_CLOCK_SLEW_[string toupper $corner]) [get_ports core_clk]
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

foreach slew $::env(SLICE_VIEWS_SLEWS) {
  set_input_transition $slew $inputs
  write_timing_model -library_name prec_slice_$corner -cell_name prec_slice \
    $views/transitions/prec_slice_${corner}_$slew.lib
}

# ============================================================================
# Block OCV
# ============================================================================

# write_timing_model leaves every derate out of its checks and arcs. Each
# pin is therefore timed again with the derates and without, from port
# delays of zero on the clock and with no uncertainty. merge_views.py adds
# the difference to the checks, and scales each output's arc by the derated
# latest and earliest arrivals over the plain latest one.
set_input_delay  0 -clock core_clk $inputs
set_output_delay 0 -clock core_clk $outputs
set_clock_uncertainty 0 [get_clocks core_clk]
set period [get_property [get_clocks core_clk] period]
set ocv [open $views/transitions/prec_slice_${corner}_ocv.txt w]

# Unconstrained edges read none
proc difference {a b} {
  if {abs($a) > 1e20 || abs($b) > 1e20} {
    return none
  }
  return [format %.5f [expr {$a - $b}]]
}

proc input_slacks {inputs} {
  set slacks {}
  foreach slew $::env(SLICE_VIEWS_SLEWS) {
    set_input_transition $slew $inputs
    foreach pin $inputs {
      foreach key {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        dict set slacks $slew [get_full_name $pin] $key [get_property $pin $key]
      }
    }
  }
  return $slacks
}

proc output_arrivals {outputs period} {
  set arrivals {}
  foreach port $outputs {
    foreach edge {rise fall} {
      dict set arrivals [get_full_name $port] $edge late [difference $period [get_property $port slack_max_$edge]]
      dict set arrivals [get_full_name $port] $edge early [difference [get_property $port slack_min_$edge] 0]
    }
  }
  return $arrivals
}

set derated [input_slacks $inputs]
set derated_arrivals [output_arrivals $outputs $period]
unset_timing_derate
set plain [input_slacks $inputs]
set plain_arrivals [output_arrivals $outputs $period]

# Input checks, derated less plain
dict for {slew pins} $plain {
  dict for {name slacks} $pins {
    foreach edge {rise fall} {
      set setup [difference [dict get $slacks slack_max_$edge] [dict get $derated $slew $name slack_max_$edge]]
      set hold  [difference [dict get $slacks slack_min_$edge] [dict get $derated $slew $name slack_min_$edge]]
      puts $ocv "check $slew $name $edge $setup $hold"
    }
  }
}

# Output arcs, derated latest and earliest and plain latest arrival
dict for {name edges} $derated_arrivals {
  dict for {edge arrival} $edges {
    puts $ocv "arc $name $edge [dict get $arrival late] [dict get $arrival early] [dict get $plain_arrivals $name $edge late]"
  }
}
close $ocv

# The abstract and the netlist do not depend on the corner
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/prec_slice.lef
  write_verilog -remove_cells [concat $::env(SLICE_FINISH_FILL_CELLS) $::env(TAP_CELL)] $views/prec_slice.v
}
