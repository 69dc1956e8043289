# ============================================================================
# pin_map.tcl
# Pin map of the final layout by edge
# ============================================================================

source [file join [file dirname [info script]] .. flow pd_load.tcl]

set database  [env_or_default IRC_PIN_MAP_DB $pd_dir/final.odb]
set shift_sdc [env_or_default IRC_SHIFT_SDC $project_dir/constraints/irc_shift.sdc]
set output    [env_or_default IRC_PIN_MAP $project_dir/doc/pin_map.rst]

foreach file [list $database $sdc_file $shift_sdc] {
  if { ![file readable $file] } {
    error "cannot read $file"
  }
}

read_libraries
read_db $database

set block [top_block]
if { $block eq "NULL" } {
  error "$database holds no block"
}
set die     [$block getDieArea]
set die_llx [$die xMin]
set die_lly [$die yMin]
set die_urx [$die xMax]
set die_ury [$die yMax]

# ----------------------------------------------------------------------------
# Clock of each port in each mode
# ----------------------------------------------------------------------------

# The constraints are read back as the tool wrote them, with every port
# named. A port with no clock whose only constraint is a path delay from it
# (the resets) is asynchronous.
proc port_clocks { sdc } {
  read_sdc $sdc
  close [file tempfile written .sdc]
  write_sdc $written
  set channel [open $written]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  file delete $written

  set labels [dict create]
  set timed_from {}
  foreach command [split $text "\n"] {
    set names [lmap {- name} [regexp -all -inline {get_ports \{([^\}]*)\}} $command] { set name }]
    if { [regexp {^create_clock .*-name (\S+)} $command -> clock] } {
      set label $clock
    } elseif { [regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]*)\}\]} $command -> - clock] } {
      set label $clock
    } elseif { [regexp {^set_case_analysis (\S+) } $command -> value] } {
      set label "constant $value"
    } elseif { [regexp {^set_(max|min)_delay } $command] } {
      lappend timed_from {*}$names
      continue
    } else {
      continue
    }
    foreach name $names {
      if { ![dict exists $labels $name] || $label ni [dict get $labels $name] } {
        dict lappend labels $name $label
      }
    }
  }
  foreach name $timed_from {
    if { ![dict exists $labels $name] } {
      dict set labels $name asynchronous
    }
  }

  # read_sdc adds to what is loaded, so each mode starts from nothing
  sta::clear_sta
  return $labels
}

set func_clocks  [port_clocks $sdc_file]
set shift_clocks [port_clocks $shift_sdc]
if { [dict size $func_clocks] == 0 || [dict size $shift_clocks] == 0 } {
  error "no port constraints read from the SDC"
}

proc clock_label { clocks name } {
  if { ![dict exists $clocks $name] } {
    return "not timed"
  }
  return [join [lsort [dict get $clocks $name]] ", "]
}

# ----------------------------------------------------------------------------
# Signal pins by edge
# ----------------------------------------------------------------------------

set pins [dict create west {} east {} south {} north {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] != 1 } {
    error "port $name has [llength $bpins] pins"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if { $box eq "" } {
    error "pin $name has no shape"
  }
  set along_x [microns [expr { ([$box xMin] + [$box xMax]) / 2 - $die_llx }]]
  set along_y [microns [expr { ([$box yMin] + [$box yMax]) / 2 - $die_lly }]]
  if { [$box xMin] == $die_llx } {
    set edge west
    set position $along_y
  } elseif { [$box xMax] == $die_urx } {
    set edge east
    set position $along_y
  } elseif { [$box yMin] == $die_lly } {
    set edge south
    set position $along_x
  } elseif { [$box yMax] == $die_ury } {
    set edge north
    set position $along_x
  } else {
    error "pin $name is not on the die edge"
  }
  set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
  set bus $name
  set bit ""
  regexp {^(.*)\[(\d+)\]$} $name -> bus bit
  dict lappend pins $edge [list $position $bus $bit $direction [[$box getTechLayer] getName] \
    [clock_label $func_clocks $name] [clock_label $shift_clocks $name]]
}

# ----------------------------------------------------------------------------
# Rows of bus bits
# ----------------------------------------------------------------------------

# Bits of one bus share a row while the next bit lies within this distance,
# so a bus split by other pins is shown in its parts.
set bus_gap 20.0

# Bit list as ranges, highest first (11,9:2)
proc bit_ranges { bits } {
  set ranges {}
  set bits [lsort -integer -decreasing $bits]
  set high [lindex $bits 0]
  set low  $high
  foreach bit [concat [lrange $bits 1 end] {{}}] {
    if { $bit ne "" && $bit == $low - 1 } {
      set low $bit
      continue
    }
    lappend ranges [expr { $high == $low ? $high : "$high:$low" }]
    set high $bit
    set low  $bit
  }
  return [join $ranges ,]
}

proc edge_rows { edge_pins } {
  set groups [dict create]
  foreach pin [lsort -real -index 0 $edge_pins] {
    lassign $pin position bus bit direction layer func shift
    set key [list $bus $direction $layer $func $shift]
    set parts [expr { [dict exists $groups $key] ? [dict get $groups $key] : {} }]
    set last [lindex $parts end]
    if { $bit ne "" && $last ne "" && $position - [lindex $last 1] <= $::bus_gap } {
      lset last 1 $position
      lset last 2 [concat [lindex $last 2] $bit]
      lset parts end $last
    } else {
      lappend parts [list $position $position [expr { $bit eq "" ? {} : [list $bit] }]]
    }
    dict set groups $key $parts
  }

  set rows {}
  dict for {key parts} $groups {
    lassign $key bus direction layer func shift
    foreach part $parts {
      lassign $part first last bits
      set name [expr { [llength $bits] ? "$bus\[[bit_ranges $bits]\]" : $bus }]
      if { $first == $last } {
        set span [format %.2f $first]
      } else {
        set span [format "%.2f to %.2f" $first $last]
      }
      lappend rows [list $first $name $direction $layer $span [llength $bits] $func $shift]
    }
  }
  return [lsort -real -index 0 $rows]
}

# reStructuredText table with columns sized to their widest cell
proc rst_table { header rows } {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr { max([lindex $widths $column], [string length $cell]) }]
      incr column
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] " "]
  set lines [list $rule]
  foreach row [concat [list $header] [list {}] $rows] {
    if { $row eq "" } {
      lappend lines $rule
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells " "]]
  }
  lappend lines $rule
  return [join $lines "\n"]
}

# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------

set supply_rows {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if { $bterm eq "NULL" } {
    error "no supply port $net"
  }
  set centres {}
  set layers {}
  set widths {}
  set spans {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend centres [expr { ([$box xMin] + [$box xMax]) / 2 - $die_llx }]
      lappend layers [[$box getTechLayer] getName]
      lappend widths [format %.2f [microns [$box getDX]]]
      lappend spans [format "%.2f to %.2f" [microns [expr { [$box yMin] - $die_lly }]] \
        [microns [expr { [$box yMax] - $die_lly }]]]
    }
  }
  if { [llength $centres] < 2 } {
    error "supply port $net has [llength $centres] straps"
  }

  set centres [lsort -integer $centres]
  set pitches {}
  foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
    set pitch [format %.2f [microns [expr { $right - $left }]]]
    if { $pitch ni $pitches } {
      lappend pitches $pitch
    }
  }
  lappend supply_rows [list $net [join [lsort -unique $layers] ", "] [llength $centres] \
    [join [lsort -unique -real $widths] ", "] \
    [format "%.2f to %.2f" [microns [lindex $centres 0]] [microns [lindex $centres end]]] \
    [join [lsort -real $pitches] ", "] [join [lsort -unique $spans] ", "]]
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set source $database
if { [string first $project_dir/ $source] == 0 } {
  set source [string range $source [string length $project_dir/] end]
}
set die_width  [microns [expr { $die_urx - $die_llx }]]
set die_height [microns [expr { $die_ury - $die_lly }]]

set text {}
lappend text ".. Generated by scripts/pin_map.tcl (make pin-map) from $source"
lappend text ".. and the functional and shift constraints. Do not edit."
lappend text ""
lappend text \
  "Positions are in micrometres from the lower left corner of the die, which" \
  [format "is %.2f x %.2f um. A pin on the west or east edge is placed by the" $die_width $die_height] \
  "centre of its y span, and one on the south or north edge by the centre of its" \
  "x span. Bus bits that lie together share a row, which gives the first and" \
  "last position and the number of bits. Other pins can lie between them and the" \
  "bits are not placed in index order, so the abstract view gives the place of" \
  "each bit. The clock columns name the clock that times the pin in the" \
  "functional and in the shift mode. A pin that the mode holds still shows its" \
  "value, and a reset pin, which only a path delay bounds, shows as asynchronous."
lappend text ""

set header {Pin Dir Layer {Position (um)} Bits {Clock, func} {Clock, shift}}
foreach edge {west south east north} {
  set rows [edge_rows [dict get $pins $edge]]
  if { [llength $rows] == 0 } {
    lappend text "The $edge edge has no pins."
    lappend text ""
    continue
  }
  set order [expr { $edge in {west east} ? "from south to north" : "from west to east" }]
  lappend text "The pins on the $edge edge are given in the following table, $order."
  lappend text ""
  set cells [lmap row $rows {
    lassign $row - name direction layer span bits func shift
    list "``$name``" $direction $layer $span [expr { $bits ? $bits : 1 }] $func $shift
  }]
  lappend text [rst_table $header $cells]
  lappend text ""
}

lappend text "The supply pins are the straps given in the following table. Each strap\nis a pin shape of its net."
lappend text ""
lappend text [rst_table {Net Layer Straps {Width (um)} {Centres x (um)} {Pitch (um)} {Span y (um)}} $supply_rows]

set partial $output.partial
set channel [open $partial w]
puts $channel [join $text "\n"]
close $channel
file rename -force $partial $output
puts "Wrote $output"
