Integration notes
=================

Busselton-VBS is hardened once and placed four times in the GPU, once beside each shader cluster,
between that cluster's HSR unit (west) and shader dispatch (east). This page lists what the GPU
must provide and what it gets.

Hand-off views
--------------

=================  ===========================================  =================================
view               file (built by ``make handoff``)             note
=================  ===========================================  =================================
GDS                ``build/handoff/busselton_vbs.gds``          merged with the kit's cells
LEF abstract       ``build/handoff/busselton_vbs.lef``          pins on M4 to M7, supply on M9
timing models      ``build/handoff/busselton_vbs_{SS,TT,FF}.lib``  one corner a run, derated
netlist            ``build/handoff/busselton_vbs.v``            final, with scan
parasitics         ``build/handoff/busselton_vbs_{SS,FF}.spef``
constraints        ``constraints/func.sdc``, ``shift.sdc``
pin order          ``flow/pin_order.tcl``
library set        ``scripts/derive_libs.py``                   derives SS, TT and FF from the kit
=================  ===========================================  =================================

Rules for the GPU
-----------------

Clocking. Our port delays count from the mean clock arrival at our port registers. The GPU's clock
tree must deliver the clocks of the HSR unit's output registers and of dispatch's input registers
in step with that arrival, which the timing model states as the latency of ``gpu_clk``. A
mismatch between the two trees comes straight off the port budgets (290 ps at the input, 360 ps at
the output).

Quads. The HSR unit must send quads whose covered pixels all belong to one draw. A quad that
breaks this goes out under the draw of its lowest covered pixel (see :doc:`interface`).

Draws. At most 1,023 draws may be live, counted from ``draw_base``. A quad of draw
``draw_base - 1`` is dropped.

Reset. ``rst_n`` must stay low for at least 4 cycles of a running ``gpu_clk``. ``in_ready`` rises
at most 300 cycles after release, once the draw-state table has been cleared.

Scan. 16 chains, ``scan_in[i]`` to ``scan_out[i]``, shifted with ``test_mode`` and ``scan_en`` high
on ``scan_clk`` (at most 100 MHz). The scan flops of ASAP7 have an inverting output, so the chains
invert at each flop. The chain order and lengths come with the netlist.

Power. The block's supply pins are on M9. The static IR-drop limit of 2.5% applies to the block
from its M9 pins inwards. The GPU's grid down to those pins adds its own drop, so the GPU must keep
its share within its own budget, with the two adding to no more than its total limit.
