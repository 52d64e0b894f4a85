v02: hand-off models at a second operating point
================================================

``scripts/finish_model.py`` scales the clock-to-output and reset tables of each hand-off timing
model so that they give the flat block's derated arrivals at the functional constraints' 5 fF
output load and 0 ps of clock transition. Until now ``make check-models`` compared the models with
the flat block only at that load, so its output rows mostly checked the scaling against itself.
We added a second operating point that no step of the models' making reads, 20 fF on every output
and a 30 ps transition at ``gpu_clk``, and compared the models with the flat block there at SS, TT
and FF. The figures below come from the layout built from commit f220581, which is the release 1.0
flow. They will be renewed on the new layout.

The second point
----------------

``scripts/operating_point.py`` derives the flat session's SDC from ``constraints/func.sdc``, and
``scripts/model_top.py`` derives the model top's SDC from that file, so both sides read the same
constraints. The new load replaces the SDC's ``set_load``. The BUFx4 driving cell stays on every
input except ``gpu_clk``, which gets ``set_input_transition 30`` instead, because the timer takes
a port's driving cell over its input transition. ``make check-models`` writes both points into
``build/handoff/checks/model_slack.csv``, with the point in the first column and its tolerance in a
column of its own. The tolerance is 2 ps at both points, and ``flow/handoff.mk`` gives the reasons
beside ``MODEL_TOLERANCE_PS``.

Cause and fix
-------------

The first run at the new point passed, with the worst row at -1.10 ps (SS, ``out_*`` output
setup). The same output rows at the constraints' point were nearly as far off, always with the
model the later, which pointed at the scaling rather than at the tables' shape. The writer's load
axis is the total capacitance on the output pin, and that total counts the pin's own capacitance,
which is the wire of the flat block's port net (0.10 to 1.70 fF). ``finish_model.py`` read the
tables at the SDC's 5 fF alone, so every scale factor was taken up to 1.70 fF below the load that
the flat block and the model's top put on the pin. A port group's row shows only its worst port,
so the largest errors stayed hidden. We timed every output of the flat block at 5 and 20 fF and at
0 and 30 ps of clock transition, and read the models' tables at the same points. ``out_data[623]``,
the output with the longest port net, came out 5.4 ps late at SS at the constraints' own point and
6.4 ps late at the second point.

``finish_model.py`` now reads each table at the SDC's load plus the pin's capacitance. Every output
then matches the flat block within 0.01 ps at 5 fF and 0 ps, and within 0.7 ps at 20 fF and 30 ps.
Nothing else in the method needed to change, and the tolerance was not touched.

Note that a ``set_load`` given after the SPEF has been read does not always reach the delay
calculation of the port nets. In some of our sessions the arrivals kept those of the load read
first. Each load of the per-port figures was therefore timed in a session of its own.

Reports
-------

From ``make handoff check-models check-models-test check-abstract check-abstract-test
VIEWS_THREADS=2``::

    build/handoff/busselton_vbs_SS.lib: 3260 output tables derated, undrated tables off the flat block by up to 5.45 ps at the load, insertion from u_writer.u_skid_second.chunk[3].stored[104]$_DFF_P_/CLK
    load20_clock30  SS  in_*  output  setup  15.33  15.76  +0.43  2  PASS
    load20_clock30  SS  out_*  output  setup  39.95  39.96  +0.01  2  PASS
    compare_slack: every row within its tolerance at constraints (2 ps) and load20_clock30 (2 ps)
    load20_clock30,SS,in_*,output,setup,15.33,-21.20,-36.53,2,FAIL,
    load20_clock30,SS,out_*,output,hold,111.68,134.08,+22.40,2,FAIL,
    compare_slack.py rejects both spoiled models

The flat block's reference register was the same at both points in every corner, and so was the
one that each model names.

Results
-------

Model minus flat block, in ps. The first point is the constraints' own (5 fF, ``gpu_clk`` from the
BUFx4), the second is 20 fF with 30 ps at ``gpu_clk``. ``rst_n`` hold has no constrained path on
either side.

=======================  =====  ======  =====  ======  =====  ======
row                      SS     SS      TT     TT      FF     FF
                         first  second  first  second  first  second
=======================  =====  ======  =====  ======  =====  ======
``in_*`` input setup     -0.15  -0.10   -0.12  -0.10   -0.01  +0.03
``in_*`` input hold      +0.48  +0.31   +0.18  +0.03   +0.48  +0.40
``in_*`` output setup    +0.01  +0.43   -0.08  -0.09   -0.01  +0.03
``in_*`` output hold     -0.14  -0.22   -0.21  -0.16   -0.06  +0.40
``out_*`` input setup    -0.18  -0.14   -0.11  -0.09   -0.06  -0.01
``out_*`` input hold     +0.57  +0.40   +0.27  +0.12   +0.21  +0.13
``out_*`` output setup   +0.05  +0.01   -0.05  -0.15   +0.00  +0.06
``out_*`` output hold    -0.13  -0.15   -0.05  -0.07   -0.06  -0.07
``rst_n`` input setup    +0.01  +0.43   -0.05  -0.15   +0.00  +0.06
=======================  =====  ======  =====  ======  =====  ======

Flat slacks at the second point, SS: ``in_*`` output setup 15.33 ps (47.50 at the first point) and
``out_*`` output setup 39.95 ps (51.45), since 20 fF is four times the constraints' load.

Before and after the fix, the worst row of each point and the worst output arrival of any single
port (model minus flat, in ps):

==============================================  =========  ========  =========  ========
figure                                          SS before  SS after  FF before  FF after
==============================================  =========  ========  =========  ========
worst row, first point                          -1.03      +0.57     -0.64      +0.48
worst row, second point                         -1.10      +0.43     +0.82      +0.40
worst output arrival, 5 fF and 0 ps             +5.37      0.00      +2.58      0.00
worst output arrival, 20 fF and 30 ps           +6.43      -0.63     +2.80      +0.40
==============================================  =========  ========  =========  ========

At TT the same figures went from -0.85, -0.99, +3.57 and +3.91 to +0.27, -0.16, 0.00 and -0.44.

``check-models-test`` now feeds the check two spoiled SS models. The first has every ``in_*`` setup
table 10 ps tighter and fails that row at both points (-10.15 and -10.10 ps). The second has twice
the load slope in every output table, pivoted on 5 fF plus the pin's capacitance, so it gives the
same delays at the constraints' load. It passed every row of the first point and failed all five
output rows of the second, by 22.4 to 36.5 ps. With ``POINT_TOLERANCE_PS=100`` on the command
line, which blinds the second point, the target failed as it must::

    compare_slack.py passed the model spoiled in its slope
    make: *** [flow/handoff.mk:186: check-models-test] Error 1

Which comparisons depend on the scaling
---------------------------------------

Independent of the scaling:

- the input rows (``in_*`` and ``out_*`` input, setup and hold) at both points. They use the
  writer's own check tables, which ``finish_model.py`` leaves alone. The neighbours' latency comes
  from the insertion tables at a clock transition that the figures did not read (about 15 ps at the
  first point and 30 ps at the second, between their entries).
- the output rows (``in_*`` and ``out_*`` output, ``rst_n`` input setup) at the second point. The
  load and the clock transition lie between the tables' grid points and away from the point where
  the scale factors were taken, so these rows test the tables' shape and the single factor per table.
- the slope spoil of ``check-models-test``, which only the second point catches.

Not independent of the scaling:

- the output rows at the first point. The scale factors make those tables give the flat block's
  arrival at exactly this load, so the rows check little beyond the arithmetic and the BUFx4's
  transition on ``gpu_clk``.
- the neighbours' latency at both points, which is the flat block's insertion written into the
  models.
- the 5.45 ps that ``finish_model.py`` reports between the unscaled tables and the flat block, which
  is read at the scaling's own point.

Not checked
-----------

- ``make check-models`` compares the worst port of each group. The per-port figures above come from
  separate sessions outside the flow.
- Loads above 23.04 fF, clock transitions above 40 ps and any transition on ``rst_n`` other than
  the BUFx4's.
- The early reset arcs. The flat block has no early arrival from ``rst_n``, so those tables carry
  the uniform early derate, as before.

Run times
---------

From a build folder that holds the layout, ``make handoff check-models check-models-test
check-abstract check-abstract-test VIEWS_THREADS=2`` took 17.8 minutes, one target after another,
against 11.6 minutes with the first point alone. The second point adds three flat sessions of
about 2 minutes and three model sessions of under 10 seconds, and ``check-models-test`` runs three
model sessions more than before.
