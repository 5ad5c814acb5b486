# Stages that route a change on the routed block (antenna repair and fill, the slew stage), each try
# a session of its own.
#
# The router can stop with DRT-1231 (a pin without an access point) on a net that the change did
# not touch. A second detailed_route in the same session starts from the first one's partial
# routes: in the eighth full run (clean checkout of bdd8a13) the antenna stage's first route
# stopped at u_integration_control/discard_count[2] RESET_B after 60% of its first pass, and the
# route again in that session began with the 3,014 violations that the stopped route had left and
# kept all of them through 40 passes. So the stage's script runs in a child session. A route that
# stops with DRT-1231 there names the pin's net in a file and ends the session; the next try starts
# from the stage's input database with that net's wires destroyed (and those of every net named by
# an earlier try), so that the router routes them anew from their guides.
#
# The stage script sources this file after setup.tcl and calls route_session_start with its stage
# name before it reads its database, and route_session_reopen right after read_db. It routes with
# detailed_route_session.

set route_session_tries 4
# A large net routed again from its guides alone did not converge: after the clean rebuild of
# 9c5baf4 lost dig_rst_n's wires this way, 6,805 violations stood through 40 iterations
set route_session_pin_limit 100

proc route_session_anew_file {name} {
  global build_dir
  return $build_dir/logs/${name}_route_anew.txt
}

# In the stage's own session (ROUTE_SESSION unset): run the script in child sessions until one
# ends well, then exit. In a child: return, and the script goes on.
proc route_session_start {name script} {
  global build_dir threads route_session_tries
  if {[info exists ::env(ROUTE_SESSION)]} {
    set ::route_session_name $name
    return
  }
  set anew_file [route_session_anew_file $name]
  set nets {}
  for {set try 1} {$try <= $route_session_tries} {incr try} {
    set log $build_dir/logs/${name}_try$try.log
    file delete $anew_file
    set ::env(ROUTE_SESSION) $try
    set ::env(ROUTE_SESSION_NETS) $nets
    set status [catch {exec openroad -exit -no_init -no_splash -threads $threads -log $log \
                         $script > /dev/null 2>@1} message]
    unset ::env(ROUTE_SESSION) ::env(ROUTE_SESSION_NETS)
    puts "Try $try of $name in a session of its own, log $log, [expr {$status ? "stopped" : "ended"}]"
    if {[file exists $log]} {
      set handle [open $log]
      foreach line [split [read $handle] "\n"] {
        # The try's own messages, the router's counts and every warning or error
        if {[regexp {^(\[(WARNING|ERROR)|\[INFO (DRT-0199|ANT-|GRT-0015|DPL-0005))|^[A-Z][a-z]} $line]} {
          puts "  | $line"
        }
      }
      close $handle
    }
    if {!$status} {
      exit 0
    }
    if {![file exists $anew_file]} {
      fail "$name failed in try $try, see $log: $message"
    }
    set handle [open $anew_file]
    set net [string trim [read $handle]]
    close $handle
    if {$net eq "" || $net in $nets} {
      fail "$name stopped in try $try at a pin without an access point on '$net', which was already routed anew"
    }
    lappend nets $net
    puts "Try $try stopped at a pin without an access point; try [expr {$try + 1}] routes [join $nets {, }] anew"
  }
  fail "$name stopped at pins without access points in $route_session_tries tries (nets [join $nets {, }])"
}

# In a child session, right after read_db: the nets named by earlier tries lose their wires
proc route_session_reopen {} {
  set block [ord::get_db_block]
  foreach name $::env(ROUTE_SESSION_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "no net $name to route anew"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "Wires of $name destroyed, to be routed anew"
  }
}

# A detailed route of the change. DRT-1231 names the pin's net for the next try and ends the session
# with status 3; any other failure stops the stage.
proc detailed_route_session {args} {
  set block [ord::get_db_block]
  set text ""
  if {![catch {tee -variable text [concat detailed_route $args]} message]} {
    return
  }
  set name ""
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set name $pin
  }
  if {![string match *DRT-1231* $message] || $name eq ""} {
    fail "detailed route failed: $message"
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ ""} $name]]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "detailed route failed: $message, and the pin $name is not found"
  }
  set net [$iterm getNet]
  if {[llength [$net getITerms]] > $::route_session_pin_limit} {
    fail "detailed route failed: $message at $name, on [$net getName] of [llength [$net getITerms]] pins"
  }
  set handle [open [route_session_anew_file $::route_session_name] w]
  puts $handle [$net getName]
  close $handle
  puts "Pin $name has no access point: [$net getName] is routed anew in the next try"
  exit 3
}
