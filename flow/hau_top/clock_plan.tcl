# Arrival of the top's clock sink groups on the routed, extracted wires, against the mean of the
# slices' registers: offset and tolerance of each group's mean, in ps at each corner. The tree is
# built and padded on placement estimates, which see the trunk's and the trees' wires lighter than
# extraction does: the allowance is what a group's mean gains from the tree's estimate to the routed
# database (release 1.2's first routed tree). The slice's own report times its registers from an
# ideal clock edge at its pin, and flat timing finds them later by the slice tree offset. The plan's
# clock tree section derives every figure.
set ::clock_plan [dict create \
  skew_bar 60.0 \
  pad_step 18.0 \
  pad_limit 10 \
  routed_reserve 10.0 \
  slice_tree_offset {ss 13.5 ff 11.0} \
  targets [dict create \
    east {ss {-4 15} ff {-4 15}} \
    channel {ss {-4 15} ff {-4 15}} \
    gates {ss {-4 15} ff {-4 15}} \
    link {ss {-4 15} ff {-4 15}} \
    axi {ss {-4 15} ff {-4 15}} \
    intake {ss {-24 12} ff {-16 12}} \
    skids {ss {-24 12} ff {-16 12}}] \
  skid_lead {ss 10.0 ff 8.0} \
  allowance [dict create \
    slices {ss 1.8 ff 3.8} \
    east {ss 24.1 ff 23.6} \
    channel {ss 34.2 ff 29.0} \
    gates {ss 24.1 ff 23.6} \
    link {ss 34.2 ff 29.0} \
    axi {ss 21.6 ff 22.7} \
    intake {ss 17.3 ff 15.6} \
    skids {ss 16.8 ff 15.2}]]
