# ============================================================================
# patch_inactive.tcl : patched netlist with the release held inactive
# ============================================================================

# With the patch's one new term tied low, release 1.3's netlist must equal
# release 1.2's, which the equivalence run shows.

source [file join [file dirname [file dirname [file normalize [info script]]]] mbf_beam setup.tcl]

read_views
read_db $build_dir/final.odb
set block [ord::get_db_block]

set due [$block findInst eco_due]
if {$due eq "NULL"} { error "patch_inactive: eco_due not found" }
set net [[$due findITerm X] getNet]
[$due findITerm X] disconnect
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] eco_due_inactive]
[$tie findITerm L_LO] connect $net

file mkdir $build_dir/inactive
write_verilog $build_dir/inactive/eco_inactive.v
