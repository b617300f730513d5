# SCAN CHAINS
source flow/scan_stitch.tcl

# BANK CHANNEL
# Global placement has put the registers at the bank pins. The region keeps every cell outside its
# group out of the channel, so it is removed before clock, repair and hold buffers for those
# registers need room there. Legalization then moves the registers by a few sites at most.
set block [ord::get_db_block]
set region [$block findRegion bank_channel]
if {$region ne "NULL"} {
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
  puts "global_place_post: bank channel region removed after global placement"
}
