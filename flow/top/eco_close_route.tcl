# Detailed route of the closing ECO (flow/top/eco_close.tcl), from its
# database with fresh guides for every net whose wire it removed
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_guided.odb 5_4_eco_guided.sdc
set block [ord::get_db_block]
source $::env(TOP_FLOW)/eco_wires.tcl

# Every signal wire goes, and every signal net is routed again on its
# guide: the fresh ones of the ECO's nets and the timing ECO's for the rest.
# With the untouched nets' wires kept (run R26b), the router reached 9,522
# violations in its second pass and then gave a pin of a kept net
# (u_channels/u_staging g_requester[12].held[21] D) no access point
# (DRT-1231), as the timing ECO's first route had done in run R23; the
# timing ECO's route with every wire removed (run R25) had none.
set nets [signal_nets]
destroy_wires $nets
check_guides $nets

# Detailed route with the flow's settings for the top
eco_detailed_route
