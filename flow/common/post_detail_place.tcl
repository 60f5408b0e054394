# ===========================================================================
# post_detail_place.tcl  Supply connections of the placed design
# ===========================================================================
# Buffers from placement repair join no supply net until the final report
# connects them, so the placed database is connected here.
global_connect
