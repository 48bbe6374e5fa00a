source [file join [file dirname [info script]] plan.tcl]

# MACROS
foreach name [lsort [array names ::plan place,*]] {
  lassign $::plan($name) x y orient
  set inst [string range $name 6 end]
  place_macro -macro_name $inst -exact -orientation $orient \
    -location [list [expr {$x + $::plan(x0)}] [expr {$y + $::plan(y0)}]]
  [[ord::get_db_block] findInst $inst] setPlacementStatus LOCKED
}

# PASS-THROUGH FENCE
set block [ord::get_db_block]
lassign $::plan(fence) left bottom right top
set region [odb::dbRegion_create $block u_pt_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region \
  [plan_dbu [expr {$left + $::plan(x0)}]] [plan_dbu [expr {$bottom + $::plan(y0)}]] \
  [plan_dbu [expr {$right + $::plan(x0)}]] [plan_dbu [expr {$top + $::plan(y0)}]]
set group [odb::dbGroup_create $region u_pt]
foreach inst $::plan(fence_insts) {
  $group addInst $inst
}
utl::info FLW 910 [format "Fence u_pt: %d cells, %.1f um2 in %.2f x %.2f um." \
  [llength $::plan(fence_insts)] $::plan(fence_area) [expr {$right - $left}] [expr {$top - $bottom}]]
