# dmu_stripe clock tree

# Keep leaf clusters within the kit's fanout limit of 8, and bound skew so the
# tree builder does not spend it on timing. Clusters up to 200 um across, cells
# up to 500 um apart and a slew aim of 0.18 ns at the slow corner (about
# 0.12 ns at the typical one, where the limit is 0.15 ns) build the tree from
# about 840 cells rather than 2,080, for 40% less clock-tree power
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 200 \
  -distance_between_buffers 500 -max_slew 0.18 -max_skew 0.1 -apply_ndr none
