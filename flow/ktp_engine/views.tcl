source [file dirname [info script]]/setup.tcl

# One corner a session, so that each view carries its own corner's delays.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set views $build/views
file mkdir $views

# DESIGN
read_libraries $macros
read_db $build/final.odb

# SCAN SHIFT CONSTRAINTS
# Written out in a session of their own, with the reference pins that the
# port-budget helper picks on this layout, so that they read without the helper.
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
if {$mode eq "shift"} {
  set_parasitic_model
  read_spef $build/final_$corner.spef
  set ::clock_tree_built 1
  read_sdc constraints/ktp_engine_shift.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $build/view_shift.sdc
  file rename -force $build/view_shift.sdc $views/${block_name}_shift.sdc
}

# FUNCTIONAL VIEWS
if {$mode eq "func"} {
  # CONSTRAINTS
  # The port drivers are left out: a driving cell on the clock port would be counted
  # into every arc of the view.
  set source [open $constraints]
  set copy [open $views/view.sdc w]
  foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
  set ::clock_tree_built 1
  read_sdc $views/view.sdc
  set_parasitic_model
  read_spef $build/final_$corner.spef

  # VIEWS
  write_timing_model -corner $corner -library_name ${block_name}_$corner $views/${block_name}_$corner.lib
  # Every signal layer of the engine is closed over its whole outline, so the top
  # crosses an engine on TopMetal1 alone. The TopMetal1 obstruction is dropped: that
  # layer holds only the supply straps, which stay as pins, and the obstruction kept
  # the top's grid from putting vias on them.
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/raw.lef
    set source [open $views/raw.lef]
    set abstract [open $views/$block_name.lef w]
    set in_obstruction 0
    set skipping 0
    foreach line [split [string trimright [read $source] \n] \n] {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
      } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set skipping [expr {$layer eq $supply_pin_layer}]
      } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set skipping 0
      }
      if {!$skipping} {
        puts $abstract $line
      }
    }
    close $source
    close $abstract
  }
}
