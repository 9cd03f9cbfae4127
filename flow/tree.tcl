# Clock trees for both clocks
set stage_input build/pompano_rsz/3_place.odb
source flow/common.tcl

read_sdc constraints/func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Clock trees
# IHP's Liberty limits every net to a fanout of 8, clock nets too, so a leaf
# cluster holds at most 8 sinks. Clusters are kept within 60 um and buffers
# 100 um apart, because the lanes' settings registers are spread over the
# whole lane and a leaf net of 250 um gave 350 ps of clock slew at slow.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -repair_clock_nets

# No legalization here
# The next stage (flow/cts.tcl) removes the builder's buffers under every gate
# that reaches registers only and builds those trees again, so it legalizes
# once, after that. Legalizing the builder's buffers here moved 1,111 cells
# over 20 um in a trial. Limiting the builder to the other trees (-clk_nets)
# left it balancing the ports' trees against bare gate pins, and the gated
# branches came 0.8 ns late (setup -5.5 ns at the tree in that trial).
write_db $build/4_1_tree.odb
