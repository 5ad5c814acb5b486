# Scan flip-flops in place of plain ones
# Each flip-flop is replaced by its scan twin of the same drive, under the same name and on the
# same nets. SCE joins the scan enable; SCD takes the flop's own output until the chains are stitched.

proc scan_twin {master_name} {
  if {![regexp {^(sky130_fd_sc_hd__)(df[a-z]+)_(\d+)$} $master_name -> prefix kind drive]} {
    return ""
  }
  set db [ord::get_db]
  set twin [$db findMaster ${prefix}s${kind}_$drive]
  if {$twin ne "NULL"} {
    return $twin
  }
  foreach size {1 2 4} {
    set twin [$db findMaster ${prefix}s${kind}_$size]
    if {$twin ne "NULL"} {
      return $twin
    }
  }
  fail "no scan twin for $master_name"
}

proc replace_scan_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $scan_enable
  }
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    if {[dict exists $nets Q]} {
      [$scan findITerm SCD] connect [dict get $nets Q]
    } elseif {[dict exists $nets Q_N]} {
      [$scan findITerm SCD] connect [dict get $nets Q_N]
    } else {
      fail "$name drives nothing"
    }
    incr count
  }
  puts "Replaced $count flip-flops by scan flip-flops"
  return $count
}


# Scan chains stitched by location
# The scan flip-flops are cut by height into one band a chain. Each band is walked as a serpentine
# over an even number of strips, starting and ending at the east edge where the scan ports are.
# A synchronizer's first stage is followed by its own second stage, so that it feeds nothing else
# and never ends a chain.

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc is_first_sync_stage {inst} {
  return [regexp {(^|/)stage\[0\](\$|$)} [$inst getName]]
}

proc flop_output_net {inst} {
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  fail "[$inst getName] drives nothing"
}

# Second stage of a synchronizer: the flip-flop whose D follows the first stage
proc sync_partner {first} {
  foreach iterm [[flop_output_net $first] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      return [$iterm getInst]
    }
  }
  fail "no second stage found after [$first getName]"
}

proc serpentine {entries strip_height} {
  set strip_height [dbu $strip_height]
  set low [lindex [lsort -integer -index 2 $entries] 0 2]
  set high [lindex [lsort -integer -index 2 $entries] end 2]
  set strips [expr {max(2, 2 * round(($high - $low) / (2.0 * $strip_height)))}]
  set size [expr {max(1.0, double($high - $low + 1) / $strips)}]
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set strip [expr {min($strips - 1, int(($y - $low) / $size))}]
    set key [expr {$strip % 2 ? $x : -$x}]
    lappend keyed [list $strip $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  return $bterm
}

proc stitch_scan_chains {chain_count strip_height report} {
  set block [ord::get_db_block]
  set flops [scan_flops]
  set total [llength $flops]
  if {$total < $chain_count} {
    fail "$total scan flip-flops for $chain_count chains"
  }

  # Bands by height, each walked as a serpentine
  set entries {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend entries [list $inst $x $y]
  }
  set entries [lsort -integer -index 2 $entries]
  set sequence {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    lappend sequence {*}[serpentine [lrange $entries $first $last] $strip_height]
  }

  # Each synchronizer's second stage right after its first
  set partners {}
  foreach inst $sequence {
    if {[is_first_sync_stage $inst]} {
      dict set partners $inst [sync_partner $inst]
    }
  }
  set moved [dict values $partners]
  set paired {}
  foreach inst $sequence {
    if {$inst in $moved} continue
    lappend paired $inst
    if {[dict exists $partners $inst]} {
      lappend paired [dict get $partners $inst]
    }
  }
  if {[llength $paired] != $total} {
    fail "scan ordering lost flip-flops: [llength $paired] of $total"
  }

  # Ports by height, so that the lowest band takes the lowest scan input
  set ports {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [port_net $block "scan_in\[$chain\]"]
    lappend ports [list $chain [lindex [$bterm getFirstPinLocation] 2]]
  }
  set port_order {}
  foreach entry [lsort -integer -index 1 $ports] {
    lappend port_order [lindex $entry 0]
  }

  set file [open $report w]
  puts $file [format "%-5s %-7s %-60s %s" chain length first last]
  set lengths {}
  for {set band 0} {$band < $chain_count} {incr band} {
    set chain [lindex $port_order $band]
    set first [expr {$band * $total / $chain_count}]
    set last [expr {($band + 1) * $total / $chain_count - 1}]
    set members [lrange $paired $first $last]

    # End on a flip-flop with a reset, so that scan_out is known after reset in the functional mode.
    # The nearest such flip-flop moves to the tail; synchronizer stages keep their places.
    if {[[lindex $members end] findITerm RESET_B] eq "NULL"} {
      for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
        set candidate [lindex $members $index]
        if {[$candidate findITerm RESET_B] ne "NULL" && ![is_first_sync_stage $candidate]
            && $candidate ni $moved} {
          set members [lreplace $members $index $index]
          lappend members $candidate
          break
        }
      }
      if {[[lindex $members end] findITerm RESET_B] eq "NULL"} {
        fail "chain $chain has no flip-flop with a reset to end on"
      }
    }
    if {[is_first_sync_stage [lindex $members end]]} {
      fail "chain $chain ends on the synchronizer stage [[lindex $members end] getName]"
    }

    # Scan input to the head
    set in_bterm [port_net $block "scan_in\[$chain\]"]
    set previous [$in_bterm getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_bterm connect $previous
    }
    foreach inst $members {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $previous
      set previous [flop_output_net $inst]
    }

    # Tail to the scan output, in place of the tie that the RTL drives it with
    set out_bterm [port_net $block "scan_out\[$chain\]"]
    set old [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $previous
    if {$old ne "NULL"} {
      remove_dangling_driver $old
    }

    lappend lengths [llength $members]
    puts $file [format "%-5d %-7d %-60s %s" $chain [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  puts $file "$total flip-flops in $chain_count chains, lengths differ by at most $spread"
  close $file
  if {$spread > 1} {
    fail "scan chains differ by $spread flip-flops"
  }
  puts [exec cat $report]
}

# A net left without loads, with its buffer or tie driver and whatever fed only that driver
proc remove_dangling_driver {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL"} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq ""} {
      return
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        [lindex [$net getITerms] 0] disconnect
        odb::dbNet_destroy $net
        return
      }
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}
