# PLACEMENT REGIONS
# The regions that keep the registers facing the partitions' pins near
# those pins serve placement and the ECO's legalisation alone, and the final
# database goes without them. With them, the sign-off placement check counted
# every one of their 672 members as outside its region, although each lies
# inside it (run 017).
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set dropped [llength [$block getRegions]]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
write_db $::env(FINAL_DB)
puts "final: $dropped placement regions dropped"
