# ==============================================================================
# handoff_manifest.tcl
# Manifest of the hand-off bundle
# ==============================================================================

set bundle $::env(HANDOFF)
# A build outside a numbered run of the runs table names none
set run [string trim $::env(HANDOFF_RUN)]
if {$run eq ""} {
  set run "none named"
}

# Uncommitted changes are noted beside the commit, without taking the index lock
set commit [exec git rev-parse HEAD]
if {[exec git --no-optional-locks status --porcelain --untracked-files=no] ne ""} {
  append commit " with uncommitted changes"
}

set channel [open $bundle/manifest.txt w]
puts $channel "# Hand-off bundle of the ceq block"
puts $channel [format "%-8s %s" commit $commit]
puts $channel [format "%-8s %s" run $run]
puts $channel [format "%-8s %s" layout $::env(HANDOFF_SOURCE_DATABASE)]
puts $channel ""
puts $channel [format "%-64s  %12s  %s" sha256 bytes file]
foreach file $::env(HANDOFF_FILES) {
  set path $bundle/$file
  if {![file isfile $path] || [file size $path] == 0} {
    error "handoff_manifest: $path is missing or empty"
  }
  set sum [lindex [exec sha256sum $path] 0]
  puts $channel [format "%-64s  %12d  %s" $sum [file size $path] $file]
}
close $channel
puts "handoff: manifest of [llength $::env(HANDOFF_FILES)] files written to $bundle/manifest.txt"
