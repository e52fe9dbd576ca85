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

# gate functions over the inputs a to d, and the spare kinds that make each
set arity {inv 1 buf 1 buf4 1 nand2 2 nor2 2 xor2 2 aoi22 4 oai22 4 tiehigh 0 tielow 0}
set truth {
  inv   {!$a}
  buf   {$a}
  buf4  {$a}
  nand2 {!($a && $b)}
  nor2  {!($a || $b)}
  xor2  {$a != $b}
  aoi22 {!(($a && $b) || ($c && $d))}
  oai22 {!(($a || $b) && ($c || $d))}
}
set recipes {
  inv   {{inv {A a}} {nand2 {A a B high}} {nor2 {A a B low}}}
  buf   {{buf {A a}} {buf4 {A a}}}
  buf4  {{buf4 {A a}} {buf {A a}}}
  nand2 {{nand2 {A a B b}} {aoi22 {A1 a A2 b B1 low B2 low}} {oai22 {A1 a A2 low B1 b B2 low}}}
  nor2  {{nor2 {A a B b}} {aoi22 {A1 a B1 b A2 high B2 high}} {oai22 {A1 a A2 b B1 high B2 high}}}
  xor2  {{xor2 {A a B b}}}
  aoi22 {{aoi22 {A1 a A2 b B1 c B2 d}}}
  oai22 {{oai22 {A1 a A2 b B1 c B2 d}}}
}

# names and patterns
# The layout escapes the brackets of a bit select, so names are compared without backslashes, and
# only * and ? are wildcards.
proc plain {name} {
  string map {\\ {}} $name
}

proc glob_of {pattern} {
  string map {[ \\[ ] \\]} [plain $pattern]
}

proc wild {text} {
  regexp {[*?]} $text
}

proc find_insts {pattern} {
  global block
  if {![wild $pattern]} {
    set inst [$block findInst $pattern]
    if {$inst ne "NULL"} {
      return [list $inst]
    }
  }
  if {![info exists ::inst_names]} {
    set ::inst_names {}
    foreach inst [$block getInsts] {
      lappend ::inst_names [plain [$inst getName]] $inst
    }
  }
  set glob [glob_of $pattern]
  set found {}
  foreach {name inst} $::inst_names {
    if {[string match $glob $name]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_nets {pattern} {
  global block
  if {![wild $pattern]} {
    set net [$block findNet $pattern]
    if {$net ne "NULL"} {
      return [list $net]
    }
  }
  set glob [glob_of $pattern]
  set found {}
  foreach net [$block getNets] {
    if {[string match $glob [plain [$net getName]]]} {
      lappend found $net
    }
  }
  return $found
}

proc find_pins {pattern} {
  set split [string last / $pattern]
  if {$split < 1} {
    return {}
  }
  set pin_glob [glob_of [string range $pattern [expr {$split + 1}] end]]
  set found {}
  foreach inst [find_insts [string range $pattern 0 [expr {$split - 1}]]] {
    foreach iterm [$inst getITerms] {
      if {[string match $pin_glob [[$iterm getMTerm] getName]]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# patch file, one gate a line
set patch_file $::env(ECO_PATCH)
if {![file readable $patch_file]} {
  fail "no patch file $patch_file"
}
set problems {}
set order {}
set number 0
set handle [open $patch_file]
while {[gets $handle line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
  if {![llength $words]} continue
  set where "line $number"
  lassign $words name function
  if {![regexp {^[A-Za-z][A-Za-z0-9_]*$} $name]} {
    lappend problems "$where: '$name' is no gate name"
    continue
  }
  if {![dict exists $arity $function]} {
    lappend problems "$where: $name has no known function '$function'"
    continue
  }
  if {$name in $order} {
    lappend problems "$where: gate $name is given twice"
    continue
  }
  set gate [dict create function $function inputs {} drives {} near {} line $number]
  set part inputs
  foreach word [lrange $words 2 end] {
    if {$word in {drives near}} {
      set part $word
    } else {
      dict lappend gate $part $word
    }
  }
  set count [llength [dict get $gate inputs]]
  if {$count != [dict get $arity $function]} {
    set wanted [dict get $arity $function]
    lappend problems "$where: $function $name takes $wanted [expr {$wanted == 1 ? "input" : "inputs"}], not $count"
  }
  lappend order $name
  dict set gates $name $gate
}
close $handle
if {![llength $order] && ![llength $problems]} {
  fail "$patch_file holds no gate"
}

# every name found in the layout
# Input nets are read before any pin moves, so a gate may take the net that it later drives.
set driven {}
foreach name $order {
  set gate [dict get $gates $name]
  set where "line [dict get $gate line]"
  set nets {}
  foreach input [dict get $gate inputs] {
    if {$input in {high low}} {
      lappend nets $input
      continue
    }
    if {![regexp {^(net|pin|gate):(.+)$} $input -> kind target]} {
      lappend problems "$where: input '$input' of $name is none of net:, pin:, gate:, high or low"
      continue
    }
    switch $kind {
      net {
        set found [find_nets $target]
        if {[llength $found] != 1} {
          lappend problems "$where: net $target matches [llength $found] nets"
          continue
        }
        lappend nets [lindex $found 0]
      }
      pin {
        set found [find_pins $target]
        if {[llength $found] != 1} {
          lappend problems "$where: pin $target matches [llength $found] pins"
          continue
        }
        set net [[lindex $found 0] getNet]
        if {$net eq "NULL"} {
          lappend problems "$where: pin $target is on no net"
          continue
        }
        lappend nets $net
      }
      gate {
        set index [lsearch -exact $order $target]
        if {$index < 0 || $index >= [lsearch -exact $order $name]} {
          lappend problems "$where: gate $target is not given before $name"
          continue
        }
        if {[string match tie* [dict get $gates $target function]]} {
          lappend problems "$where: $name takes tie gate $target, where high or low is meant"
          continue
        }
        lappend nets gate:$target
        dict set gates $target used 1
      }
    }
  }
  foreach net $nets {
    if {$net in {high low} || [string match gate:* $net]} continue
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      lappend problems "$where: $name takes [$net getName], a supply or special net"
    }
  }
  dict set gates $name nets $nets
  set loads {}
  foreach pattern [dict get $gate drives] {
    set found [find_pins $pattern]
    if {![llength $found]} {
      lappend problems "$where: pin $pattern of $name is not in the layout"
    }
    foreach iterm $found {
      if {![$iterm isInputSignal]} {
        lappend problems "$where: $name would drive [pin_name $iterm], which is no signal input"
      } elseif {[dict exists $driven [pin_name $iterm]]} {
        lappend problems "$where: [pin_name $iterm] is driven by [dict get $driven [pin_name $iterm]] and $name"
      } else {
        dict set driven [pin_name $iterm] $name
        lappend loads $iterm
      }
    }
  }
  dict set gates $name loads $loads
  set near {}
  foreach pattern [dict get $gate near] {
    set found [find_pins $pattern]
    if {![llength $found]} {
      lappend problems "$where: pin $pattern near $name is not in the layout"
    }
    lappend near {*}$found
  }
  dict set gates $name near_pins $near
  if {![string match tie* [dict get $gate function]] && [$block findNet eco_$name] ne "NULL"} {
    lappend problems "$where: the layout has a net eco_$name already"
  }
}
foreach name $order {
  if {![llength [dict get $gates $name loads]] && ![dict exists $gates $name used]} {
    lappend problems "line [dict get $gates $name line]: $name drives no pin and no gate"
  }
}
if {[llength $problems]} {
  fail "[llength $problems] [expr {[llength $problems] == 1 ? "problem" : "problems"}] in $patch_file: [join [lrange $problems 0 9] {; }]"
}
note "patch: $patch_file, [llength $order] gates, [dict size $driven] pins driven"

# place targets, from the last gate back
# A gate aims at the mean of its loads, pins and later gates alike, unless near names other pins.
foreach name [lreverse $order] {
  set points {}
  if {[llength [dict get $gates $name near_pins]]} {
    set points [lmap iterm [dict get $gates $name near_pins] {location $iterm}]
  } else {
    set points [lmap iterm [dict get $gates $name loads] {location $iterm}]
    foreach other $order {
      if {"gate:$name" in [dict get $gates $other nets]} {
        lappend points [dict get $gates $other target]
      }
    }
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  dict set gates $name target [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# free spares
# A spare is taken when ECO_USED names it, by pattern, or when its output already drives a net.
set spares {}
set used [expr {[info exists ::env(ECO_USED)] ? $::env(ECO_USED) : ""}]
set lines [split [string trim [read [open $::env(ECO_SPARES)]]] \n]
foreach line [lrange $lines 1 end] {
  lassign [split $line ,] group name cell kind x y
  if {[llength [lmap pattern $used {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "spare $name is not in the layout"
  }
  if {$kind ni {tiehigh tielow}} {
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set busy 1
      }
    }
    if {$busy} continue
  }
  dict set spares $name [list $group $kind [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
if {![info exists ::env(ECO_REACH)] || ![string is double -strict $::env(ECO_REACH)]} {
  fail "ECO_REACH gives no reach in um"
}
set reach [expr {$::env(ECO_REACH) * $dbu}]
set changed {}
set placed {}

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
    set text [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$in(&)}]
    set functions($key) [string map {* && + || ^ !=} $text]
  }
  return $functions($key)
}

# the recipe against the cell's own function, for every input value
proc recipe_holds {function master output pins} {
  set text [function_of $master $output]
  set count [dict get $::arity $function]
  for {set value 0} {$value < (1 << $count)} {incr value} {
    foreach letter {a b c d} bit {0 1 2 3} {
      set $letter [expr {($value >> $bit) & 1}]
    }
    foreach {pin use} $pins {
      set in($pin) [switch $use {high {expr 1} low {expr 0} default {set $use}}]
    }
    if {[catch {expr $text} got] || $got != [expr [dict get $::truth $function]]} {
      return 0
    }
  }
  return 1
}

proc take_spare {function target inputs output_name} {
  global spares recipes reach block gates placed dbu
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
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [[$iterm getMTerm] getName]
    }
  }
  if {![recipe_holds $function [[$inst getMaster] getName] $output $pins]} {
    fail "[[$inst getMaster] getName] wired as {$pins} does not make $function"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    rewire $iterm ""
  }
  foreach {pin use} $pins {
    if {$use ni {high low}} {
      set use [dict get $inputs $use]
    }
    if {$use in {high low}} {
      set net [$block findNet ${group}_$use]
    } elseif {[string match gate:* $use]} {
      set net [dict get $gates [string range $use 5 end] output]
    } else {
      set net $use
    }
    rewire [$inst findITerm $pin] $net
  }
  set net [odb::dbNet_create $block $output_name]
  rewire [$inst findITerm $output] $net
  lappend placed [list $name [[$inst getMaster] getName] $function [expr {double($distance) / $dbu}] $output_name]
  return $net
}

# a tie gate takes the tie net of the nearest group
proc take_tie {function target} {
  global lines reach dbu block placed
  lassign $target x y
  set best ""
  foreach line [lrange $lines 1 end] {
    lassign [split $line ,] group name cell kind spare_x spare_y
    if {$kind ne $function} continue
    set distance [expr {abs(round($spare_x * $dbu) - $x) + abs(round($spare_y * $dbu) - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $group $distance]
    }
  }
  if {$best eq "" || [lindex $best 1] > $reach} {
    fail "no $function cell within $::env(ECO_REACH) um of [format {%.1f %.1f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]"
  }
  lassign $best group distance
  set value [expr {$function eq "tiehigh" ? "high" : "low"}]
  set net [$block findNet ${group}_$value]
  lappend placed [list ${group}_tie [expr {$value eq "high" ? 1 : 0}] tie [expr {double($distance) / $dbu}] [$net getName]]
  return $net
}

# the gates in the patch's order, each with its loads moved onto it
foreach name $order {
  set function [dict get $gates $name function]
  set target [dict get $gates $name target]
  if {[string match tie* $function]} {
    set net [take_tie $function $target]
  } else {
    set inputs [dict create]
    foreach letter {a b c d} net [dict get $gates $name nets] {
      if {$net ne ""} {
        dict set inputs $letter $net
      }
    }
    set net [take_spare $function $target $inputs eco_$name]
  }
  dict set gates $name output $net
  foreach iterm [dict get $gates $name loads] {
    rewire $iterm $net
  }
}

# report
note "spares used:"
foreach gate $placed {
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
foreach name $order {
  set kind [expr {[string match tie* [dict get $gates $name function]] ? "tie" : "data"}]
  foreach iterm [dict get $gates $name loads] {
    puts $pins_file "[[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName] $kind"
  }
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
