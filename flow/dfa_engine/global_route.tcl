# Over the clusters M6 is the only horizontal layer. With the stock 25%, 15%, or 15% below and 5% on M6 and M7, the
# route kept gcells one track over there after 30 and more rounds. The top uses about a tenth of its tracks, so
# no layer is derated.
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.0

# The channel between the cluster rows, with its mouth on the west column, is where the repeaters of the long nets
# into the east clusters stand, and the router filled it: in run 030's first global route its guides took 83% of the
# M2 tracks, 91% of M4 and 88% of M6 there, against 59%, 64% and 49% in run 026, whose routes were clean, while M6 over
# u_cluster0 carried 9%. Its supply stacks stand every 2.7 um, and the detailed router left its markers there (runs/029,
# runs/030). With TOP_CHANNEL_RELIEF=1 the horizontal layers in the channel count 40% fewer tracks, so that the long
# runs go over the clusters on M6.
if {[info exists ::env(TOP_CHANNEL_RELIEF)] && $::env(TOP_CHANNEL_RELIEF) eq "1"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set south [[$block findInst u_cluster0] getBBox]
  set north [[$block findInst u_cluster1] getBBox]
  set east [[$block findInst u_cluster3] getBBox]
  set channel [list [expr {[$south xMin] / double($dbu)}] [expr {[$south yMax] / double($dbu)}] \
    [expr {[$east xMin] / double($dbu)}] [expr {[$north yMin] / double($dbu)}]]
  foreach layer {M2 M4 M6} {
    set_global_routing_region_adjustment $channel -layer $layer -adjustment 0.4
  }
  utl::info FLW 131 "channel [join $channel { }] um: M2, M4 and M6 at 60% of their tracks in global routing"
}

# The flow's own incremental route after power recovery stopped on such gcells (GRT-0116), so every global route
# of this step accepts them and leaves them to detailed routing.
if {[info commands global_route_strict] eq ""} {
  rename global_route global_route_strict
  proc global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    global_route_strict {*}$args
  }
}
