# kvc_top clock tree and repair

# As in the slice: a BUFx12 tree, macro sinks clustered by two, the registers that capture
# input ports and the register files' clock pins each on a branch of their own, and a
# buffer at each register file's clock pin. The slices are macro sinks whose insertion
# delay comes from their timing view.
#
# The tree's branch points are not moved out of the macros (-no_obstruction_aware; the placer
# then legalizes each buffer to the nearest row). With the builder's default, the west half of
# the tree for the root's macro-like sinks (the slices and the clock-gate copies) had its
# branch point at x = 80 um over the register-file row (x = 51 to 150 um), and the builder moved
# it along the branch towards the root until it left the row: every level buffer of that half
# stood at x = 150 to 191 um, and four last-level nets ran up to 149 um west with one BUFx12
# each. Global route timed their ends at 300 to 314 ps of transition, against 150 ps (run 18).
# Without the move, run 18's probe read no clock pin over 150 ps at global route (worst 108
# ps), and the registers' arrivals spread 70 ps there instead of 98.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
  -macro_clustering_size 2 -no_obstruction_aware
export PRE_CTS_TCL = $(KVC_FLOW)/scripts/pre_cts_top.tcl
# A gate with more registers than this is cloned by location (flow/scripts/clone_clock_gates.tcl).
# In run 12's tree experiments at 32 the top's registers spread 77 ps at SS against 121 ps with
# the gates whole, and the gating checks came within the tree stage's setup repair.
export KVC_ICG_CLONE_SINKS = 32
export KVC_PORT_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export KVC_PORT_CLOCKS = core_clk axil_aclk
export KVC_MACRO_CLOCK_BRANCH = 1
export KVC_MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export KVC_MACRO_CLOCK_PINS = wclk rclk
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Runs 8 and 9 missed hold by 0.45 ns between the axil_aclk and core_clk registers, whose
# trees the builder balances apart. The tree stage brings the axil_aclk tree's mean to the
# core_clk tree's, the slices' sinks counted with their own insertion delay, by a chain at
# its root (flow/scripts/clock_balance.tcl, root mode). Leaf chains (tree mode) balanced the
# slow corner but broke hold at the fast one (run 10's first tree, stopped).
export KVC_BALANCE_CLOCKS = core_clk axil_aclk
export KVC_BALANCE_MODE = root
export KVC_BALANCE_SAVE = $(RESULTS_DIR)/4_1_cts_balanced.odb
export POST_CTS_TCL = $(KVC_FLOW)/scripts/post_cts_top.tcl
export KVC_MAX_BUFFER_PERCENT = 30
export KVC_BALANCE_LOAD_BUFFER = BUFx12_ASAP7_75t_L
export KVC_BALANCE_BUFFER = BUFx2_ASAP7_75t_L
export KVC_BALANCE_QUANTILE = 0.95
export KVC_BALANCE_TOLERANCE = 15
export KVC_BALANCE_STAGE_PS = 15
export KVC_BALANCE_MAX_STAGES = 60
export KVC_PORT_BUFFER = BUFx4_ASAP7_75t_R

# Hold cells onto their endpoints, as in the slice (run 12)
# Hold repair puts its delay cells at the driver. On the top the drivers of the request inputs
# are the west edge's pins, so run 16's tree stage stood 2,346 HB1xp67 cells in the 20 um beside
# that edge (1,465 of those west of 25 um on chains from an input port), and run 17's, with the
# clock wires estimated as global route times them, 2,785. Global route overflowed there, at
# x = 6 to 8 um by the request pins, and did not clear it in 60 iterations (run 17). Each chain
# now stands at its endpoint, and the legalizer tries short reaches before the long one.
export KVC_HOLD_CELL_REACH = 5
export KVC_LEGALIZE_REACH = 10 3 8 40

# Routing settings, hashed by the routing stages only
include $(KVC_FLOW)/kvc_top/route.mk
