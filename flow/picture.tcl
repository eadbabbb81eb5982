# ==============================================================================
# picture.tcl
# Layout picture of a saved stage
# ==============================================================================

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [read_lines $::env(PICTURE_MACROS)/lefs.txt] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Nets to pick out and an area in microns, for a picture of a change
set area {}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  set area [list -area $::env(PICTURE_AREA)]
}
# Only the named nets keep their wires in this session, since the picture
# cannot highlight without a window
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getName] ni $::env(PICTURE_NETS) && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The supply grid and fill would cover the cells and wires below them
save_image -width 800 {*}$area \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE_IMAGE)
