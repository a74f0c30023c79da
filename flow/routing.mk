# Routing and finishing settings of psoct_engine

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/before_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose

# detailed routing
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/after_detailed_route.tcl

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
