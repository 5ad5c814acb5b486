# Detailed routing of a change on the routed block, run again after a pin without an access point
# In the clean rebuild of a87ad23, the detailed route after the first round of antenna diodes
# stopped with DRT-1231 (u_register_file/shadow_slopes[60]/RESET_B has no access point), on a net
# that the diodes had not touched. The pin's net loses its wires, and the route runs again. The
# router's output is kept, since the Tcl error carries only the message's code.
set route_again_pin_limit 100
proc detailed_route_again {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set text ""
    if {![catch {tee -variable text [concat detailed_route $args]} message]} {
      return
    }
    set name ""
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set name $pin
    }
    if {$attempt > 3 || ![string match *DRT-1231* $message] || $name eq ""} {
      error "detailed route failed: $message"
    }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ ""} $name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "detailed route failed: $message, and the pin $name is not found"
    }
    set net [$iterm getNet]
    # A large net routed again from its guides alone did not converge: after the clean rebuild of
    # 9c5baf4 lost dig_rst_n's wires this way, 6,805 violations stood through 40 iterations
    if {[llength [$net getITerms]] > $::route_again_pin_limit} {
      error "detailed route failed: $message at $name, on [$net getName] of [llength [$net getITerms]] pins"
    }
    puts "Pin $name has no access point: the wires of [$net getName] are destroyed, route again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
