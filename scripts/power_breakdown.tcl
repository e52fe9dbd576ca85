foreach lib $::env(BREAKDOWN_LIBS) {
  read_liberty $lib
}
read_db $::env(BREAKDOWN_DB)
set block [ord::get_db_block]
set out [open $::env(BREAKDOWN_NETLIST) w]

# names as the sign-off's power table writes them
proc plain {name} {
  return [string map {\\ {}} $name]
}

# cell kinds, from Liberty where the cell has a view
proc kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    return physical
  }
  set cell [sta::find_liberty_cell [$master getName]]
  if {$cell eq "NULL"} {
    return unknown
  }
  set clocked 0
  foreach port [get_lib_pins -of_objects [get_lib_cells */[$master getName]]] {
    if {[get_property $port is_register_clock]} {
      return register
    }
    if {[get_property $port is_clock]} {
      set clocked 1
    }
  }
  if {$clocked} {
    return clock_gate
  }
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  return logic
}

set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    dict set kinds $name [kind $master]
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      lappend pins "[$mterm getName]:[$mterm getIoType]:[$mterm getSigType]"
    }
    puts $out [join [list master $name [dict get $kinds $name] {*}$pins] \t]
  }
  if {[dict get $kinds $name] eq "physical"} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lappend pins "[[$iterm getMTerm] getName]=[plain [$net getName]]"
  }
  puts $out [join [list inst [plain [$inst getName]] $name {*}$pins] \t]
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  puts $out [join [list port [plain [$bterm getName]] [$bterm getIoType] [plain [$net getName]]] \t]
}
close $out
puts "breakdown: netlist written"
