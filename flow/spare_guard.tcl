# Spare cells after a metal-only fix: unused ones as placement left them, used ones in place

# Every spare in the placement list must keep its master and place. An unused
# one must also keep each input on a tie net of its own group (D and every
# gate input low, RESET_B high), with the flag dont_touch on the tie net and,
# for gates and ties, on the cell. The fix's list names the used ones.

proc ::spare_guard {stage spare_list used_list} {
  set block [ord::get_db_block]
  set used {}
  if {![file exists $used_list]} { error "spare_guard: $stage: no list $used_list" }
  set handle [open $used_list]
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 3} { error "spare_guard: $stage: unreadable line in $used_list: $line" }
    dict set used [lindex $fields 0] [lindex $fields 1]
  }
  close $handle
  set used_count [dict size $used]
  if {$used_count == 0} { error "spare_guard: $stage: $used_list names no spare" }

  set faults {}
  set spares 0
  set ties 0
  if {![file exists $spare_list]} { error "spare_guard: $stage: no list $spare_list" }
  set handle [open $spare_list]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line "\t"] name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is missing"
      continue
    }
    incr spares
    lassign [$inst getLocation] nx ny
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name is [[$inst getMaster] getName], listed as $master"
    } elseif {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} {
      lappend faults "$name moved from ($x, $y) $orient to ($nx, $ny) [$inst getOrient]"
    }
    if {[dict exists $used $name]} {
      if {[dict get $used $name] ne $master} {
        lappend faults "$name is listed as used as [dict get $used $name], placed as $master"
      }
      dict unset used $name
      continue
    }

    # Unused: tie nets of its own group, flagged
    regexp {^(spare_[0-9]+_[0-9]+)_} $name -> group
    set is_flop [expr {[$inst findITerm SCD] ne "NULL"}]
    set is_tie [string match sg13g2_tie* $master]
    if {!$is_flop && ![$inst isDoNotTouch]} {
      lappend faults "$name is unused but not dont_touch"
    }
    if {$is_tie} {
      set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
      if {$net eq "NULL" || ![$net isDoNotTouch]} {
        lappend faults "the net of $name is missing or not dont_touch"
      }
      incr ties
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$is_flop && $pin ni {D RESET_B}} continue
      set level [expr {$pin eq "RESET_B" ? "hi" : "lo"}]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "$name/$pin is open"
      } elseif {![string match "${group}_${level}_*" [$net getName]]} {
        lappend faults "$name/$pin is on [$net getName], not a tie-$level net of $group"
      } elseif {![$net isDoNotTouch]} {
        lappend faults "$name/$pin is on [$net getName], which is not dont_touch"
      }
    }
  }
  dict for {name master} $used {
    lappend faults "$name is listed as used but is no spare of the placement list"
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "spare_guard: $stage: $fault" }
    error "spare_guard: $stage: [llength $faults] faults of spare cells"
  }
  puts "spare_guard $stage: $spares spares in place, $used_count used by the fix, every unused one on its tie nets and dont_touch ($ties tie cells)"
}

# Run alone on a database: ODB, SPARE_LIST, USED and GUARD_STAGE
if {[info exists ::env(GUARD_STAGE)] && [catch {ord::get_db_block} loaded] == 0 && $loaded eq "NULL"} {
  read_db $::env(ODB)
  ::spare_guard $::env(GUARD_STAGE) $::env(SPARE_LIST) $::env(USED)
}
