# Manifest of the hand-off views: each file with its commit, its source in the build and its checksum
# tclsh flow/handoff/manifest.tcl, with HANDOFF_DIR, HANDOFF_WORK, HANDOFF_COMMIT, HANDOFF_RUN and
# HANDOFF_VIEWS ("kind file source" triples) in the environment
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set commit $::env(HANDOFF_COMMIT)
set run $::env(HANDOFF_RUN)

set lines {}
lappend lines "Commit $commit"
lappend lines "Build $run"
set source [open $handoff_dir/source.txt]
foreach line [split [string trim [read $source]] \n] {
  lappend lines "  $line"
}
close $source
lappend lines ""
lappend lines [format "%-16s %-34s %-48s %-42s %s" view file commit source sha256]
foreach {kind file origin} $::env(HANDOFF_VIEWS) {
  set path $handoff_dir/$file
  if {![file exists $path]} {
    puts stderr "missing $path"
    exit 1
  }
  if {[file isdirectory $path]} {
    set sum [lindex [exec sh -c "cd $path && find . -type f | sort | xargs sha256sum | sha256sum"] 0]
  } else {
    set sum [lindex [exec sha256sum $path] 0]
  }
  lappend lines [format "%-16s %-34s %-48s %-42s %s" $kind $file $commit $origin [string range $sum 0 15]]
}

# Estimates in the timing models
lappend lines ""
lappend lines "The SRAM Liberty views are typical-only, so every figure through a macro is an estimate."
foreach corner {slow typical fast} {
  set file $work_dir/correlator_${corner}_estimates.txt
  if {![file exists $file]} {
    puts stderr "missing $file"
    exit 1
  }
  set handle [open $file]
  set arcs [string trim [read $handle]]
  close $handle
  if {$arcs eq ""} {
    lappend lines "correlator_$corner.lib: no port arc has its worst path at an SRAM pin."
  } else {
    lappend lines "correlator_$corner.lib: arcs whose worst path starts or ends at an SRAM pin, marked as estimates:"
    foreach arc [split $arcs \n] {
      lappend lines "  $arc"
    }
  }
}
lappend lines "Each model lists its outputs' earliest clock-to-output in its header, since its arcs are the latest paths."

set manifest [open $handoff_dir/manifest.txt w]
puts $manifest [join $lines \n]
close $manifest
puts "Wrote $handoff_dir/manifest.txt"
