source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_db $place_db
set block [ord::get_db_block]
set gate ""
set flop ""
foreach inst [$block getInsts] {
  if {$gate eq "" && [string match spare_*_nand2 [$inst getName]]} {
    set gate $inst
  } elseif {$flop eq "" && [string match spare_*_flop [$inst getName]]} {
    set flop $inst
  }
}

# one spare gate released and wired to a new net
$gate setDoNotTouch 0
[$gate findITerm Y] connect [odb::dbNet_create $block spare_fault_net]

# one spare flop left free to move
$flop setPlacementStatus PLACED

write_db $build_dir/spare_touched.odb
