Run r18: the layout with the cycles around groups of two and three draws taken away, signed off
===============================================================================================

The RTL of 9d9966b (run b06: stored records with the quad's draw and read without a register
beside the macros, the half-slot release, the compactor's take in the read cycle, the earlier
pass 2 and hand-off, and registers that load only with data) was laid out with the flow of
release 1.2, unchanged. Run r18 was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
of d66a716, with ``build/`` empty and an empty ``HOME``, alone on the machine, from 18:33 to
19:19 UTC. It built the block in about 3 minutes (synthesis 23 s, the layout stages 160 s), and
its final DEF (md5 a0543c41) was the same, byte for byte, as that of the scratch build on which
the partial sign-off of run b06 read its power.

A first attempt, the same command on 1d20bb7, was stopped after its structure check failed: the
writer now stores 0 in record bits 127:125, so the input's reserved bits 125 to 127 of each quad
drive nothing, and the configuration listed only bit 124. d66a716 lists bits 127:124 of each quad.

Result
------

SIGNOFF PASS: 28 checks passed (frozen, antenna, rebuilt, levels, faults and record not
applicable). From its log:

::

    PASS  mutants      2 of 2 items passed, 2136 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: bench_tile_cycles=100 bench_first_warp_cycles=124 bench_conflict_tile_cycles=196
      synth_cells=71731 die_area_um2=32758 core_area_um2=31933 cell_area_um2=15530
      wire_length_um=7.451e+05 power_mw=256.67 period_ns=0.714 setup_slack_ns=0.026481
      hold_slack_ns=0.006616 timed_endpoints=91087 exceptions=10 excepted_endpoints=54
      max_delays_ns=10.714
    SIGNOFF PASS busselton_vbs: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record

==========================  ============  ============  ============  ==============
figure                      release 1.1   r17           r18           limit or goal
==========================  ============  ============  ============  ==============
setup, func, SS (ps)        +22.1         +27.0         +26.5         +10
hold, FF (ps)               +6.6          +7.2          +6.6          +5
tile rate (cycles)          91            116           100           106
first warp (cycles)         108           157           124           128
synthesized cells           73,575        76,679        71,731
placed cells                119,649       126,555       116,829       90,000
cell area (um2)             16,152.0      16,741        15,530        16,500
power (mW)                  256.9         260.70        256.67        258.9
SLVT share                  12.23%        8.9%          9.19%         28%
flops on the chains         21,960        22,158        20,602
==========================  ============  ============  ============  ==============

The tile rate and first-warp figures of release 1.1 come from its own workload. Power is the
workload's, with the SRAMs at 226.2 mW and the logic at 30.5 mW (34.8 mW in r17). The static IR
drop read 1.22% on VDD and 1.12% on VSS. The worst setup path at SS runs from the key buffer's
group select to the sorter's first stage, and the worst hold path at FF from the prefix unit to
the scatter's offsets. The ``conflicts`` run read 196 cycles. Lines and branches were 99.6%
covered, with the same two branches of the open slot kept in a final register left as before.
The rtl check proved 20,484 of 20,754 registers' next states and all 797 outputs, and 64 random
runs of 20,000 cycles found no difference on the rest. The mutant check read 90.0% of all
mutants (27 of 30) and 75.0% of the control ones (15 of 20). Seven of its eight survivors are
those of r16 and r17; the new one, bit 3 of the gather's record read enable at 1 under the reset,
changes no output, and its reason is in the verification notes.

The project's own checks passed but ``check-placed``, which is listed (116,829 placed cells), and
make exited 0: clock insertion 345.8 ps, skew 45.6 ps, clock slew 40.6 ps at the pins and 42.5 ps
at the tree cells, 99.3% of 1,363.5 um of trunk on M6 and M7, the floorplan check with 16 chains
of 1,287 and 1,288 flops, and the own IR script at the clock tree stage 1.66% on VDD and 1.37% on
VSS. The flow's stage logs give -39.0 ps at the place stage (listed, ``place_setup_slack``),
-4.1 ps after the clock tree stage (listed, ``cts_setup_slack``), +24.2 ps routed and +21.4 ps
after the ECO stage at SS, and +6.6 ps of hold at FF.

``runs/signoff.csv`` was committed from this run.

Run r19: the release run
------------------------

CI (``.ci/run`` on a clean clone of cc40845 with an empty ``HOME``) rebuilt the same final DEF
(a0543c41) and passed 26 steps with the three listed items open. Run r19 was ``signoff run
signoff/busselton_vbs.toml -j 4 --release`` on that CI build, from 20:26 to 21:01 UTC. cc40845
differs from d66a716 only in documents, run records, pictures, ``runs/signoff.csv`` as r18 wrote
it, and the floorplan check's spoiled input. It ended in SIGNOFF PASS with 29 checks passed and
nothing open (frozen, antenna, rebuilt, levels and faults not applicable); its record check found
all 18 recorded figures as ``runs/signoff.csv`` holds them, and the mutant check drew the same
eight survivors::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS busselton_vbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run r20: the fence's tidied skid update
---------------------------------------

94bf24c writes the fence's ``skid_valid`` update with the ``have_warp`` signal that 9d9966b had
defined, in place of the same two terms spelt out again. Synthesis of 94bf24c gave a netlist
byte for byte equal to that of a688f1d, so every layout stage's stamp stood and ``make all``
reran nothing after synthesis (final DEF a0543c41). Run r20 was ``make signoff`` on 94bf24c, in
a work tree whose ``build/`` began as a copy of CI's build of a688f1d, from 22:18 to 23:08 UTC.
It ended in SIGNOFF PASS with 29 checks passed. The record check found all 18 recorded figures as
``runs/signoff.csv`` holds them, mutants read 90.0% and 75.0% with the same eight survivors, and
the project's own checks passed but the listed ``check-placed`` (116,829 placed cells); make
exited 0::

    PASS  mutants      2 of 2 items passed, 2273 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS busselton_vbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI runs of release 1.2
----------------------

``.ci/run`` on clean clones with an empty ``HOME``: c98213e failed only the floorplan check's
spoiled-input test, since 5,000 added flops no longer took the smaller netlist past the bound
(cc40845 adds 7,000), with 25 steps passed; cc40845 passed 26 steps in 915 s, a688f1d in 990 s,
7042244 in 1,059 s and 6c701c3 in 1,137 s, each with final DEF a0543c41 and the three listed items
``place_setup_slack``, ``cts_setup_slack`` and ``placed_cells`` open.
