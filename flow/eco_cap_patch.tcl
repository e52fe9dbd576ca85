source flow/corners.tcl
set block [ord::get_db_block]
set patch_file $::env(ECO_PATCH_OUT)
file mkdir [file dirname $patch_file]
file delete $patch_file
set notes {}

proc fail {message} {
  puts "eco_cap_patch: FAIL $message"
  exit 1
}

proc note {message} {
  puts "eco_cap_patch: $message"
  lappend ::notes $message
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

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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
  note "limit test: [$net getName] ($sense) into [pin_name $iterm]"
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
}

# the patch
# The limit test's complement is made beside the test and buffered at the middle of the data pins.
# An inverter of the spare size that drives every data bit's gate alone gave a slew of 270 ps at the
# slow corner, in the trial on release 1.2.
set lines {}
lassign [lindex $limit_pins 0] limit_iterm limit_net limit_sense
if {$limit_sense eq "above"} {
  lappend lines [list cap_above buf4 net:[$limit_net getName]]
} else {
  lappend lines [list cap_above_local inv net:[$limit_net getName] near [pin_name [driver $limit_net]]]
  lappend lines [list cap_above buf4 gate:cap_above_local]
}

# each data bit: the header bit, cleared above the limit
foreach entry $data_pins {
  lassign $entry bit iterm net polarity
  set complement pin:[$field($bit) getName]/QN
  if {$polarity} {
    lappend lines [list cap_bit$bit nor2 $complement gate:cap_above drives [pin_name $iterm]]
  } else {
    lappend lines [list cap_bit$bit nor2 $complement gate:cap_above]
    lappend lines [list cap_bit${bit}_n inv gate:cap_bit$bit drives [pin_name $iterm]]
  }
}

# the limit test tied true in the accept term
set index 0
foreach entry $limit_pins {
  lassign $entry iterm net sense
  lappend lines [list cap_tie$index [expr {$sense eq "low_or_equal" ? "tiehigh" : "tielow"}] drives [pin_name $iterm]]
  incr index
}

set handle [open $patch_file w]
puts $handle "# generated by flow/eco_cap_patch.tcl from $::env(INPUT_DB)"
foreach message $notes {
  puts $handle "# $message"
}
foreach line $lines {
  puts $handle [join $line " "]
}
close $handle
puts "eco_cap_patch: [llength $lines] gates written to $patch_file"
