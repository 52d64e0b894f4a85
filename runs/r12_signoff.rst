r12: whole sign-off of the 1.1 layout
=====================================

Run r12 was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of edac170, alone on the
machine, with ``build/`` empty: libraries, synthesis, every layout stage to the GDS, the whole
sign-off in both modes at SS, TT and FF, then the project's own checks. It took 56 minutes. The
routed block is byte-identical (final DEF) to the one that record g02 counts as g11, draw 1.

The run ended in SIGNOFF OPEN. Every check passed but goals, whose one failing item is the area
goal of release 1.1, listed in ``signoff/pending``. The record check wrote the 16 figures to
``runs/signoff.csv`` instead of comparing them, as ``--record`` does. From the run's log::

    PASS  slack        42 of 42 items passed, 1090 s
    PASS  electrical   13 of 13 items passed, 1085 s
    PASS  drc          3 of 3 items passed, 2634 s
    PASS  gatesim      24 of 24 items passed, 2588 s
    PASS  sdc          23 of 23 items passed, 3016 s
    OPEN  goals        5 of 6 items passed, 0 s
            fail cell_area_um2: 17315 (at most 16500) [open: ...]
    figures: ... cell_area_um2=17315 wire_length_um=8.358e+05 power_mw=258.33 period_ns=0.714
             setup_slack_ns=0.022139 hold_slack_ns=0.006315 ...
    SIGNOFF OPEN busselton_vbs (not signed off): 27 passed; open: goals; not applicable:
             frozen, antenna, rebuilt, levels, faults, record

=================================  ==================  ==================
figure                             r11 (1.0)           r12 (1.1)
=================================  ==================  ==================
setup, func, SS (ps)               +22.6               +22.1
hold, func and shift, FF (ps)      +6.2                +6.3
setup, shift, SS (ps)              +4,610.1            +4,592.1
cell area (um2)                    17,719.8            17,315.5
placed cells                       119,759             116,593
power on the workload (mW)         258.9               258.3
IR drop VDD / VSS (sign-off)       1.22% / 1.12%       1.22% / 1.12%
port register offset, SS (ps)      16.1                17.9
wire length (um)                   869,907             835,798
=================================  ==================  ==================

The worst hold at FF is a scan link inside ``u_sorter.u_scatter.u_offsets``, the same in both
modes, and the worst setup at SS a path in ``u_compactor`` from stage 1 to stage 2. The worst
clock-pin slew is 39.6 ps at an SRAM's write clock (limit 45).

Own checks after the command: ``scan-shift`` and ``reset-x`` passed, ``check-clock`` 358.0 ps of
insertion, 49.9 ps of skew, 40.7 and 43.2 ps of slew, ``check-trunk`` 99.4%, ``check-final`` ten
checks passed, ``check-ir`` 1.80% and 2.04%, and ``check-cells`` open at 116,593 placed cells, as
listed. ``make signoff`` ended with exit 0.

Not run: the release run with ``--release``, which allows nothing open and so cannot pass while
the area goal is open.
