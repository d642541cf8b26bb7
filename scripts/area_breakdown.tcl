# Cell area by kind

source $::env(PROJECT_ROOT)/flow/common/kit.tcl
source $::env(PROJECT_ROOT)/flow/common/design.tcl

set netlist $::env(AREA_NETLIST)
set databases $::env(AREA_DATABASES)
foreach file [concat [list $netlist] $databases] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
if {![llength $databases]} {
  error "AREA_DATABASES names no database"
}

set kinds {
  logic    "logic as synthesized"
  mapping  "mapping buffers"
  scan     "scan, over the plain register"
  ties     "tie cells"
  gates    "clock gates"
  clock    "clock tree buffers and inverters"
  hold     "hold delay cells and buffers"
  ports    "port buffers"
  repair   "slew, capacitance and fanout buffers"
  setup    "setup repair buffers"
  resizing "resizing of synthesized cells"
  diodes   "antenna diodes"
}
set excluded {
  fill   "fill, decap and tap (excluded)"
  macros "macros (excluded)"
}

# Names that the repair commands give the buffers they insert
set port_names {^(input|output)[0-9]+$}
set repair_names {^(place|wire|fanout|load_slew|max_cap|max_length|enable_buffer_)[0-9]+$}
set setup_names {^(rebuffer|split|clone)[0-9]+$}
set hold_names {^hold[0-9]+$}
set clock_names {^(clkbuf|clkload|clkinv|delaybuf)_}
set buffer_masters {^sg13g2_(buf|inv|clkbuf|clkinv)_}
set delay_masters {^sg13g2_dly}

# Return a master's area in um2
proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / 1e6}
}

# Return the last name of a flattened path, where an escaped slash stays in the name
proc leaf_name {name} {
  regsub {^.*[^\\]/} $name {} leaf
  return $leaf
}

# Tell whether an instance drives a net of the clock trees
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Leave fill, decap, taps and end caps out of the cell area, as sign-off does
proc excluded_master {master} {
  expr {[is_filler $master] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

# Read the macros' views from the first database, then link the netlist
set first [odb::dbDatabase_create]
odb::read_db $first [lindex $databases 0]
set first_block [[$first getChip] getBlock]
set design [$first_block getName]
set macros [lsort -unique [lmap inst [$first_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]
odb::dbDatabase_destroy $first
puts "Reading $netlist"
suppress_message ORD 2011
read_kit_lefs $macros
read_verilog $netlist
link_design $design

# Note each synthesized instance's master
set synthesized [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set synthesized [$inst getName] [$inst getMaster]
}

# Classify one block's instances, adding area and count by kind
proc classify {block} {
  global synthesized port_names repair_names setup_names hold_names clock_names buffer_masters delay_masters
  set area [dict create]
  set count [dict create]
  set unclassified {}
  set plain 0.0
  set library [[$block getDb] getLibs]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set leaf [leaf_name $name]
    set master_name [$master getName]
    set cell_area [master_area $master]
    if {![$master isBlock] && ![excluded_master $master]} {
      set plain [expr {$plain + $cell_area}]
    }
    set kind ""
    set extra {}
    if {[$master isBlock]} {
      set kind macros
    } elseif {[excluded_master $master]} {
      set kind fill
    } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
      set kind diodes
    } elseif {[$master getType] in {CORE_TIEHIGH CORE_TIELOW} || [regexp {^sg13g2_tie(hi|lo)$} $master_name]} {
      set kind ties
    } elseif {[regexp {^sg13g2_s?lgcp_} $master_name]} {
      set kind gates
    } elseif {[dict exists $synthesized $name]} {
      set original [dict get $synthesized $name]
      set original_area [master_area $original]
      if {[regexp {^sg13g2_buf_} [$original getName]]} {
        set kind mapping
      } else {
        set kind logic
      }
      set cell_area $original_area

      # Split a changed master into its scan part and any resizing
      if {$master ne $original} {
        set scan_name ""
        if {[regexp {^sg13g2_sdf} $master_name] && [regsub {^sg13g2_df} [$original getName] {sg13g2_sdf} scan_name]} {
          set scan_master ""
          foreach lib $library {
            if {[set found [$lib findMaster $scan_name]] ne "NULL"} {
              set scan_master $found
            }
          }
          if {$scan_master eq ""} {
            set scan_master $master
          }
          lappend extra scan [expr {[master_area $scan_master] - $original_area}]
          lappend extra resizing [expr {[master_area $master] - [master_area $scan_master]}]
        } else {
          lappend extra resizing [expr {[master_area $master] - $original_area}]
        }
      }
    } elseif {[regexp $hold_names $leaf] || [regexp $delay_masters $master_name]} {
      set kind hold
    } elseif {[regexp $buffer_masters $master_name] && ([regexp $clock_names $leaf] || [drives_clock $inst])} {
      set kind clock
    } elseif {[regexp $port_names $leaf]} {
      set kind ports
    } elseif {[regexp $repair_names $leaf]} {
      set kind repair
    } elseif {[regexp $setup_names $leaf]} {
      set kind setup
    } else {
      lappend unclassified "$name ($master_name)"
      continue
    }
    dict incr count $kind
    dict set area $kind [expr {([dict exists $area $kind] ? [dict get $area $kind] : 0.0) + $cell_area}]
    foreach {part delta} $extra {
      dict set area $part [expr {([dict exists $area $part] ? [dict get $area $part] : 0.0) + $delta}]
      if {$delta != 0.0} {
        dict incr count $part
      }
    }
  }
  return [list $area $count $unclassified $plain]
}

# Classify the netlist as linked, then each database
set columns {}
set results [dict create]
puts "Classifying $netlist"
lappend columns synthesis
dict set results synthesis [classify [ord::get_db_block]]
foreach database $databases {
  set stage [file rootname [file tail $database]]
  puts "Classifying $database"
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set block [[$db getChip] getBlock]
  dict set results $stage [classify $block]
  set property [odb::dbDoubleProperty_find $block floorplan_cell_area]
  if {$property ne "NULL"} {
    set floorplan_figure [$property getValue]
  }
  odb::dbDatabase_destroy $db
  lappend columns $stage
}

# Print area and count tables, and the growth from each column to the next
proc figure {stage table kind} {
  set values [lindex [dict get $::results $stage] $table]
  expr {[dict exists $values $kind] ? [dict get $values $kind] : 0}
}

proc print_row {label values format} {
  set line [format "%-38s" $label]
  foreach value $values {
    append line [format $format $value]
  }
  puts $line
}

set totals [dict create]
foreach stage $columns {
  dict set totals $stage [tcl::mathop::+ {*}[lmap {kind label} $kinds { figure $stage 0 $kind }]]
}

puts "\nCell area in um2"
print_row kind $columns %13s
foreach {kind label} [concat $kinds $excluded] {
  if {$kind eq "fill"} {
    print_row "standard-cell area" [lmap stage $columns { dict get $totals $stage }] %13.0f
  }
  print_row $label [lmap stage $columns { figure $stage 0 $kind }] %13.0f
}

puts "\nInstances"
print_row kind $columns %13s
foreach {kind label} [concat $kinds $excluded] {
  if {$kind in {resizing scan}} {
    set label "$label (changed)"
  }
  print_row $label [lmap stage $columns { figure $stage 1 $kind }] %13d
}

puts "\nGrowth in um2 from the previous column"
print_row kind [lrange $columns 1 end] %13s
foreach {kind label} $kinds {
  set deltas {}
  for {set index 1} {$index < [llength $columns]} {incr index} {
    lappend deltas [expr {[figure [lindex $columns $index] 0 $kind] - [figure [lindex $columns $index-1] 0 $kind]}]
  }
  print_row $label $deltas %+13.0f
}
set deltas {}
for {set index 1} {$index < [llength $columns]} {incr index} {
  lappend deltas [expr {[dict get $totals [lindex $columns $index]] - [dict get $totals [lindex $columns $index-1]]}]
}
print_row "standard-cell area" $deltas %+13.0f

if {[info exists floorplan_figure]} {
  puts [format "\nFloorplan figure (sized at the target utilization): %.0f um2" $floorplan_figure]
}

# Every instance must have a kind, and the kinds must add up to the plain sum
set failures 0
foreach stage $columns {
  set unclassified [lindex [dict get $results $stage] 2]
  foreach entry [lrange $unclassified 0 9] {
    puts "Unclassified in $stage: $entry"
  }
  incr failures [llength $unclassified]
  set plain [lindex [dict get $results $stage] 3]
  if {![llength $unclassified] && abs($plain - [dict get $totals $stage]) > 0.01} {
    puts [format "Kinds of %s add up to %.2f um2, the cells to %.2f um2" $stage [dict get $totals $stage] $plain]
    incr failures
  }
}
if {$failures} {
  puts "AREA FAIL: $failures instances without a kind or sums that differ"
  exit 1
}
puts "AREA PASS: every instance of [llength $columns] netlists and databases has a kind"
