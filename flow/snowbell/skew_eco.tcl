# Routed crossing-skew ECO at SS (make snowbell-skew-eco)
# The tree stage balances the core and d2 roots on placement parasitics,
# which misjudge where routing puts the two trees: on top run 20, d2 came
# out 12 ps before core on the tree database's parasitics and 21 ps after
# it once routed, so a crossing's balance point is only known here. On the
# routed block with its extracted parasitics, the crossing trim
# (flow/snowbell/crossing_trim.tcl) moves the launch registers of the
# missed core/d2 crossings' worst pairs: up one stage of their own tree, or
# behind a buffer on their clock pin alone. The moved registers' nets, the
# new buffers' nets and their neighbours' are routed again, as in the other
# routed ECO stages (flow/common/eco_common.tcl), and a patch that does not
# route clean is not kept.
source $::env(SCRIPTS_DIR)/load.tcl
set skew_eco_dir [file dirname [file normalize [info script]]]
source [file join $skew_eco_dir .. common eco_common.tcl]

load_design 6_final.odb 1_synth.sdc
eco_load_timing
global_route -start_incremental
read_spef $::env(RESULTS_DIR)/6_final.spef
eco_read_constraints
eco_figures before

remove_fillers
keep_instances 1
set masters [eco_masters]

# The extracted parasitics stand through the moves
set ::trim_retime {}
set ::trim_buffer_step 30.0
source [file join $skew_eco_dir crossing_trim.tcl]
trim_crossings $::env(SKEW_ECO_ROUNDS)
utl::info FLW 1145 "skew eco: $::trim_moves moves on [dict size $::trim_registers] registers"
eco_figures "after the trim"
# SKEW_ECO_DRY = 1 stops here, as a trial of the moves on the routed
# parasitics (a moved pin and a new net timed on their pin loads alone)
if { [info exists ::env(SKEW_ECO_DRY)] && $::env(SKEW_ECO_DRY) == 1 } {
  exit
}
if { $::trim_moves == 0 } {
  utl::info FLW 947 "eco: no cell changed"
  exit
}

# The new clock buffers are placed; the moved registers count as changed,
# so that their clock nets, old and new, are routed again
set changed [eco_place_changed skew $masters]
dict for {name inst} $::trim_registers {
  if { $inst ni $changed } {
    lappend changed $inst
  }
}
eco_route_changed $changed
