r01: first routed layout
========================

The first run through detailed routing, at commit ee64514, with the clock tree of c03. A trial
route of the same flow on the c01 tree missed scan shift hold by 126 ps at SS, on the five paths
from ``scan_in`` ports to the first flop of their chains: the func constraints cut the scan
inputs, so no repair saw them. Hold in shift mode is now repaired in a session of its own, on the
shift constraints, ahead of the route stage (``flow/shift_hold.tcl``)::

    shift_placed   SS  wns   4585.3 ps  tns        0.0 ps  hold   -82.0 ps
    shift_repaired SS  wns   4584.5 ps  tns        0.0 ps  hold    14.2 ps
    shift_repaired FF  wns   4784.9 ps  tns        0.0 ps  hold     5.0 ps

The route stage then repairs setup at SS and hold at FF on placement estimates, again on
global-route estimates, and reports them on extracted parasitics::

    placed         SS  wns    -10.1 ps  tns      -19.9 ps  hold    14.2 ps
    global         SS  wns    -28.8 ps  tns     -879.4 ps  hold    15.6 ps
    repaired       SS  wns      1.2 ps  tns        0.0 ps  hold    16.5 ps
    extracted      SS  wns     -1.0 ps  tns       -1.0 ps  hold    18.5 ps
    extracted      FF  wns    160.4 ps  tns        0.0 ps  hold     6.0 ps

Global routing needs no congestion allowance: 658 gcell edges go over the capacity that the 0.25
adjustment holds back, all with free tracks. Detailed routing leaves no router violation. Signal
wire is 875,029 um, none on M1, M8 or M9. Utilization after repair and fill is 76.1%. The stages
took 4, 55, 72, 30 and 245 s (floorplan, place, clock tree, shift hold, route) and 10 s for the
final stage on 8 threads, plus about two minutes for the GDS merge.

The remaining -1.0 ps is within the difference between the flow's extraction and the sign-off's.
The whole sign-off run on this layout is recorded in :doc:`r01_signoff`.
