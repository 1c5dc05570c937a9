# PADS
# Every pad stays, scan_in and scan_en included, which the RTL leaves unread until scan is stitched.
setattr -set keep 1 */t:sg13g2_IOPad*

# KEPT HIERARCHY
# The datapath modules keep their boundary, so the floorplan can count the spine's cells by name.
# read_slang names each elaborated module after its path, hence the wildcard.
foreach module $::env(SPINE_MODULES) {
  setattr -mod -set keep_hierarchy 1 "$module$*"
}
