# Spare cells and clock entry buffers held to the lists written where they were placed

# Each listed cell must be there with the same master, place and orientation,
# fixed, and no other cell may carry the spare prefix. With a reach given,
# every register must also have a spare group centre within it (Manhattan).

proc ::check_spares {stage lists {reach ""}} {
  set block [ord::get_db_block]
  set faults {}
  set listed {}
  set kinds {}
  set groups {}
  foreach file $lists {
    if {![file exists $file]} { error "check_spares: $stage: no list $file" }
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    foreach line $lines {
      if {$line eq "" || [string index $line 0] eq "#"} continue
      set fields [split $line "\t"]
      if {[llength $fields] != 5} { error "check_spares: $stage: unreadable line in $file: $line" }
      lassign $fields name master x y orient
      dict set listed $name 1
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend faults "$name is missing"
        continue
      }
      set now [[$inst getMaster] getName]
      lassign [$inst getLocation] nx ny
      if {$now ne $master} {
        lappend faults "$name is $now, listed as $master"
      } elseif {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} {
        lappend faults "$name moved from ($x, $y) $orient to ($nx, $ny) [$inst getOrient]"
      } elseif {[$inst getPlacementStatus] ne "FIRM"} {
        lappend faults "$name is [$inst getPlacementStatus], not fixed (FIRM)"
      }
      dict incr kinds $master
      if {[regexp {^(spare_[0-9]+_[0-9]+)_} $name -> group]} {
        set box [$inst getBBox]
        dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      }
    }
  }
  if {[dict size $listed] == 0} { error "check_spares: $stage: the lists name no cell" }
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
      lappend faults "[$inst getName] is not listed"
    }
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "check_spares: $stage: $fault" }
    error "check_spares: $stage: [llength $faults] spare or entry cells missing, moved, resized or unlisted"
  }
  set counts [join [lmap {master count} [lsort -stride 2 $kinds] {string cat "$count [regsub {^sg13g2_} $master {}]"}] ", "]
  puts "spares $stage: [dict size $listed] cells as listed, in [dict size $groups] groups: $counts"

  if {$reach eq ""} return
  # Group centres, and the register farthest from its nearest one
  set micron [$block getDbUnitsPerMicron]
  set centres {}
  dict for {group points} $groups {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set worst 0.0
  set worst_name ""
  set registers 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
    incr registers
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest 1e12
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
  }
  set worst [expr {$worst / $micron}]
  puts [format "spares %s: %d registers, the farthest %.1f um from a group centre (%s), limit %.1f um" \
    $stage $registers $worst $worst_name $reach]
  if {$worst > $reach} {
    error "check_spares: $stage: $worst_name is [format %.1f $worst] um from the nearest spare group"
  }
}

# Run alone on a database: ODB, SPARE_LISTS and SPARE_STAGE, with SPARE_REACH if wanted
if {[info exists ::env(SPARE_STAGE)] && [catch {ord::get_db_block} loaded] == 0 && $loaded eq "NULL"} {
  read_db $::env(ODB)
  ::check_spares $::env(SPARE_STAGE) $::env(SPARE_LISTS) [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : ""}]
}
