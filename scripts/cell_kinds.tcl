# Cell count by kind and stage

# Kinds in table order
# Fillers are left out. Hold buffers go by what their chain feeds or is launched from, so those
# on a spare flop's chain links count as the design's. Spare cells go by their names.
set kinds {tap macro spare port_buffer clock_tree hold_sram hold_port hold_tile hold_register
  slew_load timing_buffer logic}
set header [join [concat stage $kinds total_without_taps_and_macros] ,]

# Name without its unit path
proc leaf_name { inst } {
  return [lindex [split [string map {"\\" ""} [$inst getName]] ./] end]
}

proc repair_buffer { inst } {
  return [regexp {^(hold|load_slew|rebuffer|wire|split|max_cap|max_slew|max_length)[0-9]} [leaf_name $inst]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Follow a hold chain back to the cell or port that launches it
proc chain_source { inst } {
  for { set step 0 } { $step < 200 } { incr step } {
    set net [input_net $inst]
    if { $net == "NULL" } {
      return none
    }
    set driver [driver_of $net]
    if { $driver == "" } {
      return port
    }
    if { [[$driver getMaster] isBlock] } {
      return block
    }
    set name [leaf_name $driver]
    if { [regexp {^input[0-9]} $name] } {
      return port
    }
    if { ![repair_buffer $driver] } {
      return cell
    }
    set inst $driver
  }
  error "hold chain longer than 200 cells at [$inst getName]"
}

# Follow a hold chain forward to the SRAM pins that it feeds, if any
proc chain_feeds_sram { inst } {
  for { set step 0 } { $step < 200 } { incr step } {
    set next ""
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set cell [$load getInst]
        if { [[$cell getMaster] isBlock] && [string match fakeram* [[$cell getMaster] getName]] } {
          return 1
        }
        if { [repair_buffer $cell] && $next == "" } {
          set next $cell
        }
      }
    }
    if { $next == "" } {
      return 0
    }
    set inst $next
  }
  error "hold chain longer than 200 cells at [$inst getName]"
}

proc kind_of { inst } {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [leaf_name $inst]
  if { [string match TAPCELL* $master_name] } {
    return tap
  }
  if { [$master isBlock] } {
    return macro
  }
  if { [regexp {^(tile|top)_spare_[0-9]{3}_} $name] } {
    return spare
  }
  if { [regexp {^(input|output)[0-9]} $name] } {
    return port_buffer
  }
  if { [regexp {^(clkbuf|clkload|clone_clk|cts)} $name] || [string match *_clock_buffer $name] } {
    return clock_tree
  }
  if { [regexp {^hold[0-9]} $name] } {
    if { [chain_feeds_sram $inst] } {
      return hold_sram
    }
    switch [chain_source $inst] {
      port { return hold_port }
      block { return hold_tile }
      default { return hold_register }
    }
  }
  if { [regexp {^(load_slew|wire|split|max_cap|max_slew|max_length)[0-9]} $name] } {
    return slew_load
  }
  if { [regexp {^rebuffer[0-9]} $name] } {
    return timing_buffer
  }
  return logic
}

# Count the cells of one stage
set label $::env(CELL_KINDS_STAGE)
set odb_file $::env(CELL_KINDS_ODB)
if { ![file exists $odb_file] } {
  error "missing database $odb_file"
}
puts "reading $label: $odb_file"
read_db $odb_file
foreach kind $kinds {
  set count($kind) 0
}
# CELL_KINDS_AREA=1 sums each kind's area in um2 in place of its count.
set by_area [expr {[info exists ::env(CELL_KINDS_AREA)] && $::env(CELL_KINDS_AREA) eq "1"}]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [string match FILLER* $master_name] || [string match DECAP* $master_name] } {
    continue
  }
  set kind [kind_of $inst]
  if { $by_area } {
    set count($kind) [expr { $count($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  } else {
    incr count($kind)
  }
}
if { $by_area } {
  foreach kind $kinds {
    set count($kind) [format %.1f $count($kind)]
  }
}

# Make the row
set total 0
set row [list $label]
foreach kind $kinds {
  lappend row $count($kind)
  if { $kind != "tap" && $kind != "macro" } {
    set total [expr { $total + $count($kind) }]
  }
}
if { $by_area } {
  set total [format %.1f $total]
}
lappend row $total

# Append the row under the header of the kinds above, in place of any other header
set lines {}
if { [file exists $::env(CELL_KINDS_OUT)] } {
  set file [open $::env(CELL_KINDS_OUT)]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
}
if { [string match stage,* [lindex $lines 0]] } {
  set lines [lrange $lines 1 end]
}
set out [open $::env(CELL_KINDS_OUT) w]
puts $out [join [concat [list $header] $lines [list [join $row ,]]] \n]
close $out
puts "$label: [join $kinds { }] without taps and macros"
puts "$label: [join [lrange $row 1 end] { }]"
