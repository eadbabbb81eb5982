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

# The supply grid and fill would cover the cells and wires below them
save_image -width 800 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE_IMAGE)
