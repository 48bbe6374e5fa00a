set platform $::env(FLOW_PLATFORM)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,SL}VT_SS_*.lib*]] {
  read_liberty $lib
}
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

# PLANTED FAULT
switch $::env(FAULT_CASE) {
  clean {}
  spare {
    # A spare flop's SE moved from its tie net to the scan enable
    foreach inst [$block getInsts] {
      if {[string match spare_g* [$inst getName]] && [$inst findITerm SE] ne "NULL"} {
        set pin [$inst findITerm SE]
        $inst setDoNotTouch 0
        [$pin getNet] setDoNotTouch 0
        $pin disconnect
        $pin connect [[$block findBTerm scan_en] getNet]
        puts "planted: [$inst getName] SE on scan_en"
        break
      }
    }
  }
  design {
    # A design flop's SE taken off the tree
    foreach inst [$block getInsts] {
      set pin [$inst findITerm SE]
      if {$pin ne "NULL" && ![string match spare_g* [$inst getName]]} {
        $pin disconnect
        puts "planted: [$inst getName] SE disconnected"
        break
      }
    }
  }
}

source $::env(FAULT_SCRIPT)
