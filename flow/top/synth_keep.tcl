# The edge modules keep their hierarchy in a flat synthesis, so that their
# logic carries the names that the placement regions look for.
setattr -mod -set keep_hierarchy 1 vlsu_channel_port* vlsu_front_index* vlsu_front_command_queue* vlsu_front_ring*
