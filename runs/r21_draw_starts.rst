Runs r21 to r23: the layout for groups that start three to eight new draws, signed off
======================================================================================

The RTL of 633125f (run b07: the compactor's reads from its group register, the gather's waves
during a hold, 16 descriptor groups) was laid out with the flow of release 1.2, unchanged. It
built in about 3 minutes and met setup at every stage: +5.3 ps placed, +9.4 ps at the clock tree
stage, +19.0 ps routed and +19.1 ps after the ECO stage, with hold at +6.2 ps at FF (final DEF
d5993592). The place and clock tree stages had ended at -39.0 and -4.1 ps on release 1.2's
netlist, so their rows left ``signoff/pending`` (ea5dbbf).

A first whole sign-off on ea5dbbf was stopped after its lock check failed on the testbench, which
the lock holds as it is, and its design check on a thirteenth bench run (at most twelve). The
testbench change was taken back (3c879ee, run b07).

Run r21
-------

``make signoff SIGNOFF_ARGS=--record`` on 3c879ee, with ``build/`` seeded from the build of
633125f, from 01:22 to 02:08 UTC. SIGNOFF FAIL on the electrical check alone, 27 checks passed:

::

    FAIL  electrical   10 of 13 items passed, 771 s
            fail slew/func/SS: 1 pins over; worst rebuffer4715/A 0.08051 ns (at most 0.08)
            fail slew/shift/SS: 1 pins over; worst rebuffer4715/A 0.08051 ns (at most 0.08)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: out_ready

The place stage's first setup repair had taken out the input buffer that ``buffer_ports`` put on
``out_ready`` (5,079 buffers removed in its second row), so the port drove the fence's OA21 gate
and a hold buffer directly. The slew miss sat at the far end of a 176 um net from a BUFx16f at
(29, 4) to a BUFx3 at (205, 6). The flow read 78.9 ps there. The leakage recovery had made the
driver one flavour slower, because it judged a cell by the slew at its own output pin. Every
other check passed with the figures of r22 below, but cell area 15,898 um2 and setup +24.9 ps.

Fix
---

Three rules in the ECO stage (51c9f97):

* An input port whose net reaches a cell other than a buffer counts as a miss. The round moves
  the port's other loads behind a buffer that the port already drives, or a new one, and routes
  the two nets again. ``scan_en`` and ``test_mode``, held by case analysis, are left out.
* Data pins count as slew misses from 78 ps on, 2.5% under the limit.
* The leakage recovery judges a cell by the slowest slew on its output net, far loads included,
  and takes cells back by the same reading.

The first trials showed what the extra stage costs. Moving the OA21 behind the port's hold buffer
(BUFx6f) put 19.5 ps on the path from ``out_ready`` to ``u_fence.out_valid``, which had 25 ps:
the round's setup repair at its usual margin of 5 ps left it at +5.6 ps, and the recovery then
failed on its margin of 15 ps. A round that bare ports start now repairs setup up to 15 ps, which
took one cell resize; its hold repair added 73 hold buffers on scan inputs. The stage ended at
+16.6 ps setup and +6.2 ps hold (final DEF 4a6baf9c), and ``signoff run --only
parasitics,electrical,slack`` passed electrical 13 of 13, with setup +21.4 ps.

Run r22
-------

``make signoff SIGNOFF_ARGS=--record`` on 51c9f97, with ``build/`` seeded from the build of the
same layout, from 02:12 to 02:51 UTC. SIGNOFF PASS, 28 checks passed (frozen, antenna, rebuilt,
levels, faults and record not applicable), and ``make`` exited 0:

::

    PASS  mutants      2 of 2 items passed, 2194 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: bench_tile_cycles=98 bench_first_warp_cycles=110 bench_conflict_tile_cycles=196
      synth_cells=72862 die_area_um2=32758 core_area_um2=31933 cell_area_um2=15903
      wire_length_um=7.8027e+05 power_mw=257.39 period_ns=0.714 setup_slack_ns=0.021429
      hold_slack_ns=0.006367 timed_endpoints=93251 exceptions=10 excepted_endpoints=54
      max_delays_ns=10.714
    SIGNOFF PASS busselton_vbs: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record

==========================  ============  ============  ============  ==============
figure                      r18           r21           r22           limit or goal
==========================  ============  ============  ============  ==============
setup, func, SS (ps)        +26.5         +24.9         +21.4         +10
hold, FF (ps)               +6.6          +6.4          +6.4          +5
tile rate (cycles)          100           98            98            106
first warp (cycles)         124           110           110           128
synthesized cells           71,731        72,862        72,862
placed cells                116,829       119,757       119,830       90,000
cell area (um2)             15,530        15,898        15,903        16,500
power (mW)                  256.67        257.39        257.39        258.9
SLVT share                  9.19%         9.42%         9.41%         28%
flops on the chains         20,602        21,206        21,206
==========================  ============  ============  ============  ==============

The tile rate and first-warp figures of r18 come from the workload of release 1.2, which lacks
the last 20 tiles. Power is the workload's, with the SRAMs at 226.2 mW and the logic at 31.2 mW.
The static IR drop read 1.23% on VDD and 1.12% on VSS. The worst setup path at SS runs from
``out_ready`` to ``u_fence.out_valid``, and the worst hold path at FF from the scatter's
destinations to a scan input. Lines and branches were 99.6% covered (1,052 of 1,056 and 482 of
484), with the same two branches of the open slot kept in a final register left as before. The
rtl check proved 21,086 of 21,358 registers' next states and all 797 outputs, and 64 random runs
of 20,000 cycles found no difference on the rest. The mutant check read 90.0% of all mutants (27
of 30) and 75.0% of the control ones (15 of 20). One survivor is new: the inversion of
``!found`` in the lane-0 term of ``group_start_draw``, which no stimulus can expose, since
``group_starts[0]`` is never set. Its reason is in the verification notes, and the compactor's
assertion ``no_unread_first_lane`` (f65b418) states the rule; it fails at once on a copy that
sets the bit.

The project's own checks after the command: ``scan-shift`` (16 chains of 1,325 and 1,326 flops),
``reset-x``, ``check-clock`` (insertion 345.9 ps, skew 43.7 ps, slew 39.8 ps at clock pins and
43.4 ps at tree cells), ``check-trunk`` (99.3% of 1,334.3 um), ``check-cells`` (SLVT 9.41%),
``check-final`` and ``check-ir`` (1.48% and 1.74% at the clock tree stage) passed, and
``check-placed`` missed at 119,830 cells, as listed.

On the same build (DEF 4a6baf9c), ``make handoff check-abstract check-models check-handoff-sdc
scan-shift`` passed: every port group of the models within 2 ps of the flat block at both
operating points, and 16,200 rows of the hand-off SDCs within 0.001 ps of ours.

Run r23: the release run
------------------------

CI (``.ci/run`` on a clean clone of 66b1ddd with an empty ``HOME``) rebuilt the same final DEF
(4a6baf9c) and passed 28 steps in 835 s, with ``placed_cells`` open as listed. 66b1ddd differs
from 51c9f97 only in documents, run records, pictures and ``runs/signoff.csv`` as r22 wrote it.
Run r23 was ``signoff run signoff/busselton_vbs.toml -j 4 --release`` on that CI build, from
03:12 to 03:52 UTC. It ended in SIGNOFF PASS with 29 checks passed and nothing open (frozen,
antenna, rebuilt, levels and faults not applicable); its record check found all 18 recorded
figures as ``runs/signoff.csv`` holds them, and the mutant check drew the same eight survivors::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS busselton_vbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not done
--------

* The hand-off views and their checks ran in a second build of the same commit and DEF, not in
  r22's; CI's views step ran them again on its own build.
