# Run-time copy of an SRAM LEF with a gate area on every input pin
# The kit's SRAM abstracts carry no antenna values, so check_antennas and repair_antennas
# would treat every net into a macro as ending on no gate at all.

lassign $argv source_lef target_lef gate_area

set input [open $source_lef]
set output [open $target_lef w]
set pin ""
set inputs 0
set marked 0
while {[gets $input line] >= 0} {
  puts $output $line
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
    puts $output "      ANTENNAGATEAREA $gate_area ;"
    incr inputs
  } elseif {[regexp {^\s*ANTENNAGATEAREA} $line]} {
    incr marked
  } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    set pin ""
  }
}
close $input
close $output

if {$inputs == 0 || $marked != 0} {
  file delete $target_lef
  puts stderr "$source_lef: $inputs input pins, $marked with antenna values already"
  exit 1
}
puts "$target_lef: ANTENNAGATEAREA $gate_area on $inputs input pins"
