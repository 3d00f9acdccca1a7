source flow/settings.tcl
source flow/common.tcl
read_db $build_dir/fill.odb

file mkdir $build_dir/views
set bloated $build_dir/views/ofe_top.bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated
set source [open $bloated]
set lines [split [read $source] \n]
close $source

# The abstract blocks every layer over the whole die, M8 and M9 over the supply pins too. Signal routing stays
# on M1 to M7, which stay blocked; M8 and M9 hold only the supply straps, which are pins, and the implant
# layers are no concern of the chip's router.
set die [[ord::get_db_block] getDieArea]
set outline [format "%g %g %g %g" [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set obstruction [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  lappend obstruction "    LAYER $layer ;" "      RECT $outline ;"
}
lappend obstruction "  END"

set kept {}
set inside 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set inside 1
    lappend kept {*}$obstruction
  }
  if {!$inside} { lappend kept $line }
  if {$inside && [regexp {^\s*END\s*$} $line]} { set inside 0 }
}

set target [open $build_dir/views/ofe_top.lef w]
puts $target [string trimright [join $kept \n]]
close $target
file delete $bloated
