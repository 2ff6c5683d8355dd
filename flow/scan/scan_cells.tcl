namespace eval scan {
  # clock roots of the three scanned clock trees
  variable domains {
    u_core_clock    core
    u_fl_clock      fl
    u_ahb_clock_mux ahb
  }

  # scan twin of a plain flop, empty for any other cell
  proc twin { master_name } {
    if { [regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour] } {
      return SDFH${drive}_ASAP7_75t_$flavour
    }
    return ""
  }

  proc flavour { master_name } {
    regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> flavour
    return $flavour
  }

  proc is_buffer { inst } {
    return [regexp {^(BUF|HB)[^_]*_ASAP7} [[$inst getMaster] getName]]
  }

  proc is_inverter { inst } {
    return [regexp {^INV[^_]*_ASAP7} [[$inst getMaster] getName]]
  }

  proc driver { net } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        return $iterm
      }
    }
    return ""
  }

  proc loads { net } {
    set found {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend found $iterm
      }
    }
    return $found
  }

  # instance or input port at the root of a register's clock, past any
  # buffers and inverters, found once for each clock net
  variable roots [dict create]

  proc clock_root { inst } {
    variable roots
    set net [[$inst findITerm CLK] getNet]
    if { $net == "NULL" } {
      return ""
    }
    set leaf [$net getName]
    if { [dict exists $roots $leaf] } {
      return [dict get $roots $leaf]
    }
    set root ""
    while { $net != "NULL" } {
      set bterms [$net getBTerms]
      if { [llength $bterms] > 0 } {
        set root [[lindex $bterms 0] getName]
        break
      }
      set source [driver $net]
      if { $source == "" } {
        break
      }
      set cell [$source getInst]
      if { ![is_buffer $cell] && ![is_inverter $cell] } {
        set root [$cell getName]
        break
      }
      set net [[$cell findITerm A] getNet]
    }
    dict set roots $leaf $root
    return $root
  }

  # Clock domain of a register, or "raw" for the clock controllers' own
  # registers, which sit on the functional clock ahead of the muxes.
  proc domain { inst } {
    variable domains
    set root [clock_root $inst]
    if { $root in {clk_core clk_fl} } {
      return raw
    }
    foreach { prefix name } $domains {
      if { [string first "$prefix." $root] == 0 } {
        return $name
      }
    }
    error "scan: [$inst getName] is clocked from '$root', which is no known clock root"
  }

  # first stage of a two-flop synchronizer (sync_2ff register meta)
  proc is_first_stage { inst } {
    return [regexp {\.meta(\$|$)} [$inst getName]]
  }
}
