source flow/partition/design.tcl
source flow/common/reset_tree.tcl
source flow/eco/common.tcl

set eco_dir $::env(ECO_BUILD)
set base_dir $::env(BASE_BUILD)

read_db $base_dir/final.odb
foreach lib $slow_libs {
  read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Fill comes out so that new cells can take its sites. Its places are kept
# to put it back, at the end, where no new cell went.
set fill {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
eco_write_list $eco_dir/fill.txt $fill
remove_fillers
puts "[llength $fill] fill cells taken out"

# logic of the patch
source $eco_dir/patch.tcl

# new output ports beside the register port's pins
foreach entry $eco_ports {
  lassign $entry port net
  eco_add_output $port $net {cfg_*}
}

# places beside the connections
# A new load joins a net whose driver lies within the reach, or else a new
# branch of its tree.
set eco_reach [expr {int(60 * $dbu)}]
eco_spread 8
eco_choose_nets
eco_sweep
eco_spread 8

# scan flops as the base flow maps them, then the trees
# The swap hangs SCE on the scan_en port's net, which the tree holds, until
# the flop joins a leaf of that tree.
set scan_root [[$block findBTerm scan_en] getNet]
$scan_root setDoNotTouch 0
source flow/common/scan_swap.tcl
$scan_root setDoNotTouch 1
eco_join_trees $eco_reach

# The copied gates keep the sizes that synthesis gave them, and synthesis
# leaves the buffering of wide nets to layout. Their nets are repaired with
# a slew margin of 50%, which gave the copied read cone 2.0 ns of setup
# slack at the slow corner where the base's 10% gave 1.5 ns.
read_sdc $func_sdc
source $kit_platform/setRC.tcl
set_dont_use $kit_dont_use
estimate_parasitics -placement
set repaired [eco_repair {repair_design -slew_margin 50 -cap_margin 30}]
puts "repair of the new nets: $repaired cells added or resized"

# new tree cells stay where they are legalized, as the base's do
eco_legalize
foreach name $eco_cells {
  set inst [$block findInst $name]
  if {[tree_kind $inst] ne "" && [$inst isDoNotTouch]} {
    $inst setPlacementStatus FIRM
  }
}

# chains
eco_stitch $base_dir/scan_chains.txt $eco_dir/scan_chains.txt cclk

set tree_faults [check_trees patched]
if {$tree_faults > 0} {
  error "$tree_faults reset or test trees lost their balance or the fanout limit"
}

eco_write_list $eco_dir/touched_nets.txt [lsort [dict keys $eco_touched]]
eco_write_list $eco_dir/removed_cells.txt [lsort $eco_removed]
eco_write_list $eco_dir/added_cells.txt [lsort $eco_cells]
puts "patch: [llength $eco_cells] cells added, [llength $eco_removed] removed, [dict size $eco_touched] nets to route"

write_db $eco_dir/patched.odb
