# ============================================================================
# patch_1.4_inactive.tcl : release 1.4 netlist with its change held inactive
# ============================================================================

# With each entry's release term tied low and the head mark's new input tied
# high, release 1.4's netlist must equal release 1.3's, which the equivalence
# run shows.

source [file join [file dirname [file dirname [file normalize [info script]]]] mbf_beam setup.tcl]

read_views
read_db $build_dir/final.odb
set block [ord::get_db_block]

proc tie {inst pin master} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  $iterm disconnect
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] [$inst getName]_inactive]
  set output [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]
  if {$pin eq "Y"} {
    [$cell findITerm $output] connect $net
  } else {
    set tied [odb::dbNet_create $::block [$inst getName]_inactive]
    [$cell findITerm $output] connect $tied
    $iterm connect $tied
  }
}

set tied 0
foreach inst [$block getInsts] {
  if {[string match eco14_release_* [$inst getName]]} {
    tie $inst Y sg13g2_tielo
    incr tied
  }
}
if {$tied != 12} { error "patch_1.4_inactive: $tied release terms found, expected 12" }

set first [$block findInst eco14_first]
if {$first eq "NULL"} { error "patch_1.4_inactive: eco14_first not found" }
tie $first C sg13g2_tiehi

file mkdir $build_dir/inactive
write_verilog $build_dir/inactive/eco_inactive.v
