v01: hand-off views of the r08 layout
=====================================

We built the hand-off views from the layout of run r08 and checked the abstract and the three
timing models against the routed block. The views are written by ``make handoff`` (flow/handoff.mk)
into ``build/handoff``, and the checks are ``make check-abstract`` and ``make check-models``, each
with a ``-test`` target that feeds the check a spoiled copy. No layout stage ran. The GDS was only
merged again from the final DEF.

==================================  ===========================================================
file                                content
==================================  ===========================================================
``busselton_vbs.gds``               final GDS, merged with the kit's cells
``busselton_vbs.lef``               abstract of the routed database, every used layer blocked
``busselton_vbs.v``                 final netlist, with scan
``busselton_vbs.spef``              parasitics, one file for every corner
``busselton_vbs_func.sdc``          constraints of the functional mode
``busselton_vbs_shift.sdc``         constraints of scan shift
``busselton_vbs_{SS,TT,FF}.lib``    timing model of each corner
==================================  ===========================================================

The library set and the pin order are not copied. They stay in ``scripts/derive_libs.py`` and
``flow/pin_order.cfg``. Note that both SDC files source the sign-off's port-budget procedures, so an
integrator needs that file or the delays it stands for.

Timing models
-------------

Each model is written by the router's ``write_timing_model`` in a session with only that corner's
libraries loaded, from the functional SDC without its driving cells. We found that the writer
derates the setup and hold arcs of the inputs but not the clock-to-output arcs or the reset's
combinational arcs. Its tables for those came out the same with and without the derates. At SS the
late clock-to-output of ``in_ready`` read 573.8 ps in the model against 644.2 ps in the flat block.
Its ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``gpu_clk`` are not derated either
(269.2 and 330.4 ps at SS). OpenSTA's own writer derates nothing and writes one clock-to-output arc,
so it was no better.

``scripts/finish_model.py`` therefore edits each model in three ways:

- every clock-to-output and reset table is scaled so that it gives the flat block's derated
  arrival at 0 ps of clock transition and the SDC's 5 fF load. The arrivals come from OpenSTA
  (``scripts/model_figures.tcl``), as in the sign-off. The writer's own tables were up to 16.7 ps
  off OpenSTA there at SS, most of it on the reset synchronizer's path to ``in_ready``.
- the two clock tree path groups are replaced by the early and late insertion, derated, from
  ``gpu_clk`` to the register that the port budgets count from, against the clock pin's transition.
  Their mean is the latency to which the neighbours must be clocked, and a top's clock tree tool
  reads it from there. A comment at the top of the library names the register and gives the
  figures.
- ``max_transition`` is capped at 45 ps on clock pins and 80 ps on the rest, as in the derived
  libraries.

Because the arcs carry the derates, the top must set the cell derate of the block to 1.0.

=======  ==========================================================  ==========  =========
corner   register the budgets count from                             early (ps)  late (ps)
=======  ==========================================================  ==========  =========
SS       ``u_descriptors.read_enable[0]$_DFF_P_/CLK``                273.9       341.7
TT       ``u_compactor.draw_entry[10]$_DFFE_PP_/CLK``                212.4       262.6
FF       ``u_compactor.u_stage3.chunk[17].stored[272]$_DFF_P_/CLK``  180.5       222.8
=======  ==========================================================  ==========  =========

The insertion is given at 0 ps of clock transition. With the SDC's BUFx4 driver the clock arrives
at the block with 14 to 16 ps of transition, which adds about 5 ps (278.6 and 347.5 ps at SS).

Model check
-----------

Each model stands alone in a one-instance top (``scripts/model_top.py``) with the functional SDC:
the same clock, drivers, loads, derates, case analysis and exceptions. The port delays count from
two virtual clocks whose source latency is the block's insertion as the top reads it from the
model. Two are needed because OpenSTA takes a reference pin's late arrival on max paths at both
ends. The flat block is timed with the SPEF in a session of its own at each corner, and both sides
are reported by ``scripts/port_slack.tcl``. The tolerance is 2 ps. Every row passed, and the
reference register of each flat session was the one that the model names.

======  =======  =========  =====  =========  ==========  =========
corner  group    direction  check  flat (ps)  model (ps)  diff (ps)
======  =======  =========  =====  =========  ==========  =========
SS      in\_\*   input      hold   62.63      62.87       +0.24
SS      in\_\*   input      setup  45.73      45.54       -0.19
SS      in\_\*   output     hold   210.54     210.93      +0.39
SS      in\_\*   output     setup  65.67      65.19       -0.48
SS      out\_\*  input      hold   48.29      48.57       +0.28
SS      out\_\*  input      setup  27.13      26.91       -0.22
SS      out\_\*  output     hold   84.25      84.65       +0.40
SS      out\_\*  output     setup  52.31      52.08       -0.23
SS      rst_n    input      hold   none       none        -
SS      rst_n    input      setup  52.31      52.08       -0.23
TT      in\_\*   input      hold   33.97      34.07       +0.10
TT      in\_\*   input      setup  168.42     167.86      -0.56
TT      in\_\*   output     hold   149.01     149.20      +0.19
TT      in\_\*   output     setup  165.14     164.73      -0.41
TT      out\_\*  input      hold   29.55      29.71       +0.16
TT      out\_\*  input      setup  116.94     116.82      -0.12
TT      out\_\*  output     hold   55.82      56.15       +0.33
TT      out\_\*  output     setup  133.08     132.85      -0.23
TT      rst_n    input      hold   none       none        -
TT      rst_n    input      setup  133.08     132.85      -0.23
FF      in\_\*   input      hold   16.39      16.45       +0.06
FF      in\_\*   input      setup  224.60     224.54      -0.06
FF      in\_\*   output     hold   111.93     112.20      +0.27
FF      in\_\*   output     setup  222.05     221.72      -0.33
FF      out\_\*  input      hold   23.01      23.10       +0.09
FF      out\_\*  input      setup  157.62     157.54      -0.08
FF      out\_\*  output     hold   37.63      38.16       +0.53
FF      out\_\*  output     setup  178.39     178.21      -0.18
FF      rst_n    input      hold   none       none        -
FF      rst_n    input      setup  178.39     178.21      -0.18
======  =======  =========  =====  =========  ==========  =========

A first build, with the output arrivals taken from the router's timer, failed 12 rows. These were
the reset's combinational paths to ``out_valid`` and ``in_ready`` (3 to 4 ps) and the hold of
``in_ready`` (9 to 13 ps), in each case with the model the more pessimistic. On the early fall path
from the reset synchronizer, the router's timer gives the OA222 after it 12 ps less than OpenSTA.
With OpenSTA's arrivals the same rows came within 0.5 ps.

====================  ======================  =======================
row at SS             router's arrivals (ps)  OpenSTA's arrivals (ps)
====================  ======================  =======================
in\_\* output hold    -12.84                  +0.39
in\_\* output setup   -4.17                   -0.48
out\_\* output setup  -3.92                   -0.23
rst_n input setup     -3.92                   -0.23
====================  ======================  =======================

``check-models-test`` raised every in\_\* setup table of the SS model by 10 ps. The check failed it
on the in\_\* input setup row (-10.19 ps) and also, which we have not traced, on the hold row
(+6.81 ps).

Abstract check
--------------

``scripts/check_abstract.py`` compares the LEF with the routed DEF::

    PASS  die  LEF 255.96 x 127.98 um, DEF 255.96 x 127.98 um
    PASS  pins  1350 in the DEF, 1350 in the LEF
    PASS  sides  east 797, south 37, west 516
    PASS  layers  DEF pins on M4 M5 M6 M7
    PASS  supply_VDD  LEF 15 shapes on M9, DEF 15
    PASS  supply_VSS  LEF 15 shapes on M9, DEF 15

Its test grows the die, renames ``in_cfg``, moves ``in_last`` to the east edge, moves ``in_valid``
to another layer and puts VSS on M8, and the check fails each of these.

Run times
---------

On this machine ``make -j3 handoff`` took about 4 minutes: 3 for the GDS merge, 2.5 for each
OpenSTA session of arrivals (run side by side) and under a minute for the rest.
``make -j3 check-models`` took 4 minutes, almost all of it in the three flat sessions of
2.5 minutes each. Once those have run, a new model is checked in 20 seconds. The abstract check and
both tests take under 20 seconds.

Not checked
-----------

- The models are checked only where the check's top uses them: the SDC's load and the clock and
  reset transitions that its driver gives. Away from that point the tables keep the writer's shape,
  which was up to 16.7 ps off OpenSTA before scaling.
- Shift mode has no model. The scan ports are false paths in the functional SDC and carry no arcs.
- The models' pulse-width and period checks and their pin capacitances were not compared.
- The LEF's obstructions were not checked beyond reading, and the LEF has no antenna data.
- The GDS was not compared with the LEF or the DEF.
- The models were not read by the router, nor by a top with wires between the block and its
  neighbours.
