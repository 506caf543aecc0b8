# Spare-cell pool (flow/lib/spares.tcl) of every level that carries one; each level gives SPARE_CLUSTERS, the count
# that the grid gives on its floorplan and that the floorplan check holds.
# Clusters of one cell of each type, by the name that each takes in the cluster (spare_cNN_TYPE), with every input
# on the cluster's tie-low cell and the outputs open, for a later revision in metal and via layers only. LVT, for
# speed on long new wires.
export SPARE_CELLS = inv INVx2_ASAP7_75t_L buf BUFx4f_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L \
    and2 AND2x2_ASAP7_75t_L or2 OR2x2_ASAP7_75t_L aoi22 AOI22x1_ASAP7_75t_L oai22 OAI22x1_ASAP7_75t_L \
    xor2 XOR2x1_ASAP7_75t_L nor4 NOR4xp75_ASAP7_75t_L nand4 NAND4xp75_ASAP7_75t_L
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_L
# Grid pitch (um): no row site lies farther than this (Manhattan) from a cluster's centre, as on a square grid of
# this pitch.
export SPARE_PITCH = 20
# Rows of each cluster, its cells split over them at about equal width
export SPARE_CLUSTER_ROWS = 2
