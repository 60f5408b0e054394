# ===========================================================================
# scan_swap.tcl  Scan swap of the top, reset synchronisers kept
# ===========================================================================
# The shared swap stops on any flop without a scan twin once every other flop
# is swapped. The top's only such flops are the first stages of the reset
# synchronisers, which have an asynchronous set and stay out of the chains,
# so that stop is accepted for them alone. The second stages are plain flops
# and are swapped like any other.
if {[catch {source $::env(COMMON_DIR)/scan_swap.tcl} message]} {
  set others {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || ![$master isSequential]} continue
    set name [$master getName]
    if {[string match SDFH* $name] || [string match ICG* $name]} continue
    if {![string match "u_reset_control.u_*_sync.stage0_q*" [$inst getName]]} {
      lappend others "[$inst getName] ($name)"
    }
  }
  if {[llength $others]} {
    utl::error FLW 911 "flops left without scan: [lrange $others 0 9]"
  }
  utl::info FLW 912 "first stages of the reset synchronisers kept out of scan"
}
