# dmu_top clock tree

# Keep leaf clusters within the kit's fanout limit of 8, and bound skew so the
# tree builder does not spend it on timing. Wide clusters, long spans and a
# 0.18 ns slew aim, as in the partition, halve the tree's cells
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 200 \
  -distance_between_buffers 500 -max_slew 0.18 -max_skew 0.1 -apply_ndr none
