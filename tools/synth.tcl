# ==============================================================================
# synth.tcl
# gatesyn synthesis of the equalizer at the slow corner
# ==============================================================================

lassign $argv design_json sdc_file macro_dir out_dir threads

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set_thread_count $threads

# The first library sets the units, so the macros come last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [read_lines $macro_dir/slow_libs.txt] {
  read_liberty $lib
}

# Without the LEF the library's wire load model doubles a large block
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach lef [read_lines $macro_dir/lefs.txt] {
  read_lef -library $lef
}

set_dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set channel [open $design_json]
set design_text [read $channel]
close $channel
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design_text -> file_text]} {
  error "no file list in $design_json"
}
set rtl_files [regexp -all -inline {[^",\s]+} $file_text]
puts "synth: [llength $rtl_files] RTL files from $design_json"

read_rtl -top ceq {*}$rtl_files

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Instantiated gates stay as written, inferred ones use the same scan-ready cell
set_clock_gating -cells sg13g2_slgcp_1

read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages
write_hints $out_dir/hints

report_results
report_cell_usage
report_checks -path_count 5

write_netlist $out_dir/ceq.v
