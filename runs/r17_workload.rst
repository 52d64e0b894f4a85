Run r17: the sign-off of release 1.2's layout on the workload with two- and three-draw groups
=============================================================================================

The workload now ends with 32 tiles whose sorted groups start two new draws (19d0232, run
b05). The RTL, constraints and flow are those of run r16, so the layout is the same. Run r17 was
``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of 5e490b0, with ``build/`` empty
and an empty ``HOME``, alone on the machine, from 15:59 to 16:48 UTC. It built the block in
5 minutes, and its final DEF (md5 a9ea3eb2) was that of r16.

Before it, ``signoff run --only bench,placement,power,goals`` ran twice in another checkout of
19d0232. The first read a stale cached layout (cell area 16,152 um2, power 260.55 mW) and was
discarded. After ``make`` had rebuilt that cache to the DEF above, the second read 260.70 mW
against the goal of 258.9, so ``power_mw`` was listed before this run (5e490b0).

Result
------

SIGNOFF OPEN: 27 checks passed, and ``goals`` is open with four listed items (frozen, antenna,
rebuilt, levels, faults and record not applicable). From its log:

::

    OPEN  goals        2 of 6 items passed, 0 s
            fail bench_tile_cycles: 116 (at most 106) [open: ...]
            fail bench_first_warp_cycles: 157 (at most 128) [open: ...]
            fail cell_area_um2: 16741 (at most 16500) [open: ...]
            fail power_mw: 260.7 (at most 258.9) [open: ...]
    SIGNOFF OPEN busselton_vbs (not signed off): 27 passed; open: goals; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

What changed against r16, all from the workload:

=============================  ==========  ==========  =========================================
figure                         r16         r17         note
=============================  ==========  ==========  =========================================
``bench_tile_cycles``          94          116         the new tiles run at 118 and 128 cycles
``bench_first_warp_cycles``    112         157         the second tile of the three-draw sets
``power_mw``                   258.71      260.70      logic 34.8 mW against 33.0, SRAMs 225.9
static IR drop, VDD / VSS      1.22% /     1.22% /     at the workload's power
                               1.12%       1.12%
=============================  ==========  ==========  =========================================

Everything else read as in r16: setup +27.0 ps at SS and hold +7.2 ps at FF in both modes, cell
area 16,741 um2, 126,555 placed cells, the ``conflicts`` run at 199 cycles, mutants 93.3% of all
and 75.0% of control with the same seven survivors, lines and branches 99.6% covered, and the
rtl check with 22,041 of 22,317 registers' next states proved and the rest on random runs. The
project's own checks passed but ``check-placed``, which is listed, and make exited 0.
``runs/signoff.csv`` was committed from this run. ``--release`` was not run, because it accepts
no open item.
