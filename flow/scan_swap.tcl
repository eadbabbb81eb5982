# ==============================================================================
# scan_swap.tcl
# Flip-flops to scan flip-flops, clock gates to scan_en
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set port [$block findBTerm scan_en]
  if {$port eq "NULL"} {
    error "scan_swap: the design has no scan_en port"
  }
  set scan_enable [odb::dbNet_create $block scan_en]
  $port connect $scan_enable
}

# ------------------------------------------------------------------------------
# Flip-flops
# ------------------------------------------------------------------------------

# A twin has two more pins, so each flop is built anew and its pins moved over
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    if {[string match sg13g2_df* $master_name]} {
      lappend left "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master_name]]
  set name [$inst getName]
  set new_inst [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      [$new_inst findITerm $pin] connect $net
    }
  }
  [$new_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $new_inst rename $name
  incr swapped
}

if {[llength $left]} {
  error "scan_swap: no scan twin for [llength $left] registers, such as [lrange $left 0 4]"
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Inferred gates come with their test enable tied low
set clock_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend clock_gates $inst
  }
}

set gates 0
foreach inst $clock_gates {
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  if {$net ne "NULL" && [$net getName] eq [$scan_enable getName]} {
    continue
  }
  if {$net ne "NULL"} {
    $enable disconnect
    foreach driver [$net getITerms] {
      set cell [$driver getInst]
      if {[string match sg13g2_tie* [[$cell getMaster] getName]] && [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $cell
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  $enable connect $scan_enable
  incr gates
}

puts "scan_swap: $swapped flip-flops swapped to scan twins, $gates clock gates joined to scan_en"
