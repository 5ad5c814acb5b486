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

