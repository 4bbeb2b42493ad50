foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# VIEW
# Supply straps cover the cells at this scale, so they are dropped from the
# picture's copy of the design. Nothing is written back.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach strap [$net getSWires] {
      odb::dbSWire_destroy $strap
    }
  }
}

# Microns per pixel
set resolution 4
if {[info exists ::env(LAYOUT_RESOLUTION)]} {
  set resolution $::env(LAYOUT_RESOLUTION)
}
save_image -resolution $resolution $::env(LAYOUT_IMAGE)
