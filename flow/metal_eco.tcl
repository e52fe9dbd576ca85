source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_DIR)
file mkdir $out
set report [open $out/eco_map.txt w]

proc fail {message} {
  puts "eco_map: FAIL $message"
  puts $::report "eco_map: FAIL $message"
  close $::report
  exit 1
}

proc note {message} {
  puts "eco_map: $message"
  puts $::report $message
}

# cell functions as Tcl expressions over their pins
proc function_of {master pin} {
  global functions
  set key $master/$pin
  if {![info exists functions($key)]} {
    set pins [get_lib_pins */$master/$pin]
    if {![llength $pins]} {
      fail "no library pin $key"
    }
    set text [get_property [lindex $pins 0] function]
    if {$text eq ""} {
      set functions($key) ""
    } else {
      set text [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$in(&)}]
      set functions($key) [string map {* && + ||} $text]
    }
  }
  return $functions($key)
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}

# registers and ports on which a net depends, through combinational cells
proc support {net} {
  global supports
  set key [$net getName]
  if {[info exists supports($key)]} {
    return $supports($key)
  }
  set found {}
  set source [driver $net]
  if {$source eq ""} {
    foreach bterm [$net getBTerms] {
      lappend found port:[$bterm getName]
    }
  } elseif {[is_register [$source getInst]]} {
    lappend found [[$source getInst] getName]
  } else {
    foreach iterm [[$source getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      lappend found {*}[support [$iterm getNet]]
    }
  }
  set supports($key) [lsort -unique $found]
  return $supports($key)
}

# value of a net for register values given as an array, output polarity of the registers included
proc value {net values_name} {
  upvar $values_name values
  set source [driver $net]
  if {$source eq ""} {
    return 0
  }
  set inst [$source getInst]
  set pin [[$source getMTerm] getName]
  if {[is_register $inst]} {
    set state $values([$inst getName])
    return [expr {$pin eq "QN" ? !$state : $state}]
  }
  set master [[$inst getMaster] getName]
  set text [function_of $master $pin]
  if {$text eq ""} {
    fail "$master/$pin has no function"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getMTerm] getName]
    set in($name) [value [$iterm getNet] values]
  }
  return [expr $text]
}

# combinational cells behind a pin, up to registers and ports
proc cone {net cells_name} {
  upvar $cells_name cells
  set source [driver $net]
  if {$source eq ""} return
  set inst [$source getInst]
  if {[is_register $inst] || [info exists cells([$inst getName])]} return
  set cells([$inst getName]) $inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    cone [$iterm getNet] cells
  }
}

proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# header cap field and cap register
set width $::env(ECO_CAP_WIDTH)
set limit $::env(ECO_CAP_LIMIT)
# the layout escapes the brackets of a bit select
set index_pattern {\\?\[(\d+)\\?\]}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp "^[string map {. \\.} $::env(ECO_CAP_FIELD)]$index_pattern" $name -> bit]} {
    set field_bit [expr {$bit - $::env(ECO_CAP_LSB)}]
    if {$field_bit >= 0 && $field_bit < $width} {
      set field($field_bit) $inst
    }
  }
  if {[regexp "^[string map {. \\.} $::env(ECO_CAP_REGISTER)]$index_pattern" $name -> bit]} {
    set register($bit) $inst
  }
}
for {set bit 0} {$bit < $width} {incr bit} {
  if {![info exists field($bit)] || ![info exists register($bit)]} {
    fail "cap bit $bit has no header register or no cap register"
  }
}
set field_names [lmap bit [lsort -integer [array names field]] {$field($bit) getName}]
note "header cap field: [$field(0) getName] to [$field([expr {$width - 1}]) getName]"
note "cap register: [$register(0) getName] to [$register([expr {$width - 1}]) getName]"

# each register's next-state cone, and the part that every bit shares (the accept term and the reset)
for {set bit 0} {$bit < $width} {incr bit} {
  array unset cells_$bit
  set input [$register($bit) findITerm D]
  cone [$input getNet] cells_$bit
  set members($bit) [array names cells_$bit]
}
set shared $members(0)
for {set bit 1} {$bit < $width} {incr bit} {
  set shared [lmap name $shared {expr {$name in $members($bit) ? $name : [continue]}}]
}
note "next-state cones: [llength $members(0)] cells for bit 0, [llength $shared] shared by every bit"

# the limit as the accept term sees it
# A net of the shared cone that depends on the cap field alone and reads cap <= limit (or its
# complement) is the limit test. Where it enters the rest of the term, it is tied true, so that every
# nonzero cap is taken.
proc field_value {cap} {
  global field width
  for {set bit 0} {$bit < $width} {incr bit} {
    set values([$field($bit) getName]) [expr {($cap >> $bit) & 1}]
  }
  return [array get values]
}
proc within_field {net} {
  global field_names
  set names [support $net]
  if {![llength $names]} {
    return 0
  }
  foreach name $names {
    if {$name ni $field_names} {
      return 0
    }
  }
  return 1
}
proc reads_limit {net} {
  global limit width
  set sense ""
  for {set cap 0} {$cap < (1 << $width)} {incr cap} {
    array set values [field_value $cap]
    set bit [value $net values]
    set test [expr {$cap <= $limit ? $bit : !$bit}]
    if {$sense eq ""} {
      set sense $test
    } elseif {$test != $sense} {
      return ""
    }
  }
  return [expr {$sense ? "low_or_equal" : "above"}]
}

set limit_pins {}
foreach name $shared {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set output [$iterm getNet]
  }
  if {[within_field $output]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {![within_field $net]} continue
    set sense [reads_limit $net]
    if {$sense ne ""} {
      lappend limit_pins [list $iterm $net $sense]
    }
  }
}
if {![llength $limit_pins]} {
  fail "no net of the accept term reads the cap limit alone"
}
foreach entry $limit_pins {
  lassign $entry iterm net sense
  note "limit test: [$net getName] ($sense) into [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# data pins: where a header bit enters its own register's cone and no other
# Above the limit a bit takes the limit's value, which for a bit that the limit has at 1 is already
# the cap's own, since every cap above the limit has that bit set.
set data_pins {}
for {set bit 0} {$bit < $width} {incr bit} {
  if {($limit >> $bit) & 1} {
    for {set cap [expr {$limit + 1}]} {$cap < (1 << $width)} {incr cap} {
      if {!(($cap >> $bit) & 1)} {
        fail "bit $bit of a cap above the limit can be 0"
      }
    }
    continue
  }
  set name_of_bit [$field($bit) getName]
  set found {}
  foreach name $members($bit) {
    if {$name in $shared} continue
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {[support $output] eq [list $name_of_bit]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {[support $net] ne [list $name_of_bit]} continue
      array set values [field_value [expr {1 << $bit}]]
      lappend found [list $iterm $net [value $net values]]
    }
  }
  if {[llength $found] != 1} {
    fail "cap bit $bit enters its register's cone at [llength $found] pins"
  }
  lappend data_pins [list $bit {*}[lindex $found 0]]
}

# the header bits' own outputs
# Each header register drives its inverted value on QN, which the patch takes as the bit's complement.
foreach entry $data_pins {
  set bit [lindex $entry 0]
  set pin [$field($bit) findITerm QN]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    fail "[$field($bit) getName] has no QN net"
  }
  set complement($bit) [$pin getNet]
}

# free spares, nearest first
set spares {}
# ECO_USED names spares, by pattern, that an earlier change has taken
set used [expr {[info exists ::env(ECO_USED)] ? $::env(ECO_USED) : ""}]
set lines [split [string trim [read [open $::env(ECO_SPARES)]]] \n]
foreach line [lrange $lines 1 end] {
  lassign [split $line ,] group name cell kind x y
  if {[llength [lmap pattern $used {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
  if {[$block findInst $name] eq "NULL"} {
    fail "spare $name is not in the layout"
  }
  dict set spares $name [list $group $kind [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}

# a function and the spare kinds that make it, with the pins' nets or tie values
set recipes {
  nor2 {{nor2 {A a B b}} {aoi22 {A1 a B1 b A2 high B2 high}} {oai22 {A1 a A2 b B1 high B2 high}}}
  inv  {{inv {A a}} {nand2 {A a B high}} {nor2 {A a B low}}}
  buf4 {{buf4 {A a}} {buf {A a}}}
}
set reach [expr {$::env(ECO_REACH) * $dbu}]
set changed {}
set gates {}

# pin moves, with dont_touch lifted for the move only
proc rewire {iterm net} {
  global changed
  set objects [list [$iterm getInst]]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend objects $old
    dict set changed [$old getName] 1
  }
  if {$net ne ""} {
    lappend objects $net
    dict set changed [$net getName] 1
  }
  set kept [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne ""} {
    $iterm connect $net
  }
  foreach object $objects flag $kept {
    $object setDoNotTouch $flag
  }
}

proc take_spare {function target inputs output_name} {
  global spares recipes reach block changed gates dbu
  lassign $target target_x target_y
  foreach recipe [dict get $recipes $function] {
    lassign $recipe kind pins
    set best ""
    dict for {name entry} $spares {
      lassign $entry group spare_kind x y
      if {$spare_kind ne $kind} continue
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 1])} {
        set best [list $name $distance $group]
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    fail "no free spare for $function ([join [lmap recipe [dict get $recipes $function] {lindex $recipe 0}] {, }]) within $::env(ECO_REACH) um of [format {%.1f %.1f} [expr {double($target_x) / $dbu}] [expr {double($target_y) / $dbu}]]"
  }
  lassign $best name distance group
  set spares [dict remove $spares $name]
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    rewire $iterm ""
  }
  foreach {pin use} $pins {
    switch $use {
      high - low { set net [$block findNet ${group}_$use] }
      default { set net [dict get $inputs $use] }
    }
    rewire [$inst findITerm $pin] $net
  }
  set output [odb::dbNet_create $block $output_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      rewire $iterm $output
    }
  }
  lappend gates [list $name [[$inst getMaster] getName] $function [expr {double($distance) / $dbu}] $output_name]
  return $output
}

# the limit test's complement, made beside the test and buffered at the middle of the data pins
# An inverter of the spare size that drives every data bit's gate alone gave a slew of 270 ps at the
# slow corner, in the trial on release 1.2.
set xs [lmap entry $data_pins {lindex [location [lindex $entry 1]] 0}]
set ys [lmap entry $data_pins {lindex [location [lindex $entry 1]] 1}]
set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
lassign [lindex $limit_pins 0] limit_iterm limit_net limit_sense
if {$limit_sense eq "above"} {
  set above_local $limit_net
} else {
  set above_local [take_spare inv [location [driver $limit_net]] [dict create a $limit_net] eco_cap_above_local]
}
set above [take_spare buf4 $middle [dict create a $above_local] eco_cap_above]

# each data bit: the header bit, cleared above the limit
foreach entry $data_pins {
  lassign $entry bit iterm net polarity
  set target [location $iterm]
  set bit_net [take_spare nor2 $target [dict create a $complement($bit) b $above] eco_cap_bit$bit]
  if {!$polarity} {
    set bit_net [take_spare inv $target [dict create a $bit_net] eco_cap_bit${bit}_n]
  }
  rewire $iterm $bit_net
}

# the limit test tied true in the accept term, from the nearest group's tie cell
foreach entry $limit_pins {
  lassign $entry iterm net sense
  lassign [location $iterm] x y
  set best ""
  foreach line [lrange $lines 1 end] {
    lassign [split $line ,] group name cell kind spare_x spare_y
    if {$kind ne "tiehigh"} continue
    set distance [expr {abs(round($spare_x * $dbu) - $x) + abs(round($spare_y * $dbu) - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $group $distance]
    }
  }
  if {$best eq "" || [lindex $best 1] > $reach} {
    fail "no tie cell within $::env(ECO_REACH) um of [[$iterm getInst] getName]"
  }
  set tie [$block findNet [lindex $best 0]_[expr {$sense eq "low_or_equal" ? "high" : "low"}]]
  rewire $iterm $tie
  lappend gates [list [lindex $best 0]_tie [expr {$sense eq "low_or_equal" ? "1" : "0"}] tie [expr {double([lindex $best 1]) / $dbu}] [$tie getName]]
}

# report
note "spares used:"
foreach gate $gates {
  lassign $gate name cell function distance net
  note [format "  %-28s %-22s %-5s %5.1f um from its load, drives %s" $name $cell $function $distance $net]
}
note "nets changed: [dict size $changed]"
set changed_file [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $changed_file $name
}
close $changed_file
set pins_file [open $out/eco_pins.txt w]
foreach entry $data_pins {
  lassign $entry bit iterm
  puts $pins_file "[[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName] data"
}
foreach entry $limit_pins {
  lassign $entry iterm
  puts $pins_file "[[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName] tie"
}
close $pins_file

# timing of the changed paths
# The trial reads the parasitics estimated from placement. The patch is timed once it is routed and
# extracted (flow/eco_check.tcl).
if {$::env(ECO_MODE) eq "trial"} {
  estimate_parasitics -placement
  source flow/eco_timing.tcl
}

if {$::env(ECO_MODE) eq "patch"} {
  write_def $out/patched.def
  note "patched layout: $out/patched.def"
}
close $report
