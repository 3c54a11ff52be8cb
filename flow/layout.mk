# ----------------------------------------------------------------------------
# layout.mk : clock tree, routing and finishing settings
# ----------------------------------------------------------------------------

# ============================================================================
# Clock tree
# ============================================================================

export CLOCK_PORT_BUFFER     = sg13g2_buf_8
export CLOCK_MERGE_CELL      = sg13g2_or2_1
export CLOCK_TEST_MUX        = sg13g2_mux2_1
export CLOCK_MERGE_ROWS      = 18
export CLOCK_MAX_FANOUT      = 8
export TRUNK_BUFFERS         = sg13g2_buf_8 sg13g2_buf_16
export HTREE_BUFFERED        = 1 3 5
export HTREE_BUFFER          = sg13g2_buf_16
export LEAF_FREE_BUFFER      = sg13g2_buf_8
export LEAF_SPLIT_BUFFER     = sg13g2_buf_16
export LEAF_NET_SINKS        = 32
export CTS_BUF_LIST          = sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUF          = sg13g2_buf_8
export CTS_CLUSTER_SIZE      = 8
export CTS_CLUSTER_DIAMETER  = 60
export CTS_BUF_DISTANCE      = 300
export CFG_DELAY_BUFFER      = sg13g2_buf_2
export CFG_ROUTED_ALLOWANCE  = 0.25

# ============================================================================
# Repair
# ============================================================================

export SETUP_MARGIN        = 0.1
export HOLD_MARGIN         = 0.05
export HOLD_BUFFER_PERCENT = 20

# ============================================================================
# Routing
# ============================================================================

# More routing resources than placement assumed: with 0.5 and 0.4 on Metal2
# and Metal3, nets crossed the SRAM stack where no upright track exists
export GRT_LAYER_ADJUSTMENTS       = Metal2 0.30 Metal3 0.20 Metal4 0.05 Metal5 0.05
export GRT_CONGESTION_ITERATIONS   = 100
export ANTENNA_MARGIN              = 15
export ANTENNA_ROUNDS              = 3
# A pin that the diodes leave in violation gets a buffer halfway along its
# net (flow/common.tcl, split_antenna_nets); the route stops if one is left
export ANTENNA_SPLIT_ROUNDS        = 2
export ANTENNA_SPLIT_BUFFER        = sg13g2_buf_4
export ROUTE_FILL_CELLS            = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
export DETAILED_ROUTE_END_ITERATION = 64

# After its reroute the ECO repairs the routed block once more, with its
# clock step, on extracted parasitics, and routes what changed in the same
# session (flow/touchup.tcl). The 42,296 Metal2, 4,073 Metal3 and 1,236
# Metal4 minimum-area markers of runs r20 and r22, on nets the touch-up did
# not change, were the router's patches that an extraction in the routing
# session dropped; it now extracts in a session of its own.
export ECO_TOUCHUP                 = 1
