# ----------------------------------------------------------------------------
# ports.tcl    A buffer at each top port that has none
# ----------------------------------------------------------------------------

# Sign-off wants a buffer at every port that switches. By the end of the
# ECO's repair, repair and hold buffers stand at nearly every port; a port
# that still drives several gates or a register directly, or an output that
# a register drives, gets one here, placed at the pin. Clock ports have
# their trees.
#
# A port counts as buffered when the cell that drives it (an output) or
# every cell that it drives (an input) is a buffer, a delay cell or an
# inverter. In top-signoff-1 sign-off passed outputs driven by an inverter
# that also fed a gate, and failed inputs that fed a gate beside a buffer.
proc buffer_like {iterm} {
  return [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]
}

proc port_is_buffered {bterm} {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {![buffer_like $iterm]} {
        return 0
      }
    }
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [buffer_like $iterm]
    }
  }
  return 0
}

# Ports that switch and have no buffer of their own
proc bare_ports {skip_ports} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [lsearch -exact $skip_ports [$bterm getName]] >= 0 ||
        [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0 ||
        [port_is_buffered $bterm]} {
      continue
    }
    lappend bare $bterm
  }
  return $bare
}

proc buffer_bare_ports {buffer_cell skip_ports} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    error "no master $buffer_cell for port buffers"
  }
  set added {}
  foreach bterm [bare_ports $skip_ports] {
    set name [$bterm getName]
    set net [$bterm getNet]
    # Brackets in a cell's name come out of the SPEF escaped and are not
    # read back (STA-1648), so bus bits are spelt with underscores
    set base "port_buffer_[string map {[ _ ] _} $name]"
    set buffer [odb::dbInst_create $block $master $base]
    set inner [odb::dbNet_create $block "${base}_net"]
    set in [$buffer findITerm A]
    set out [$buffer findITerm Y]
    if {[$bterm getIoType] eq "INPUT"} {
      # The port's loads move behind the buffer
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      $in connect $net
      $out connect $inner
    } else {
      # The port alone moves behind the buffer
      $bterm disconnect
      $bterm connect $inner
      $in connect $net
      $out connect $inner
    }
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    lappend added [$buffer getName]
  }
  puts "ports: [llength $added] port buffers added ([join [lrange $added 0 9] {, }])"
  return $added
}
