r13: whole sign-off of the 1.1 layout with the new synthesis
============================================================

Run r13 was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of 210057f, alone on the
machine, with ``build/`` empty: libraries, synthesis, every layout stage to the GDS, the whole
sign-off in both modes at SS, TT and FF, then the project's own checks. It took 48 minutes. The
routed block is byte-identical (final DEF) to the one that record g12 counts as g12, and to the
one that CI built on the same commit.

The run ended in SIGNOFF PASS, with 28 checks passed and frozen, antenna, rebuilt, levels, faults
and record not applicable (``--record`` writes the figures instead of comparing them). The goals
check passed all six items, the area and power goals of release 1.1 among them. From the run's
log::

    PASS  equiv        6 of 6 items passed, 513 s
    PASS  electrical   13 of 13 items passed, 607 s
    PASS  slack        42 of 42 items passed, 614 s
    PASS  power        4 of 4 items passed, 1080 s
    PASS  gatesim      24 of 24 items passed, 2191 s
    PASS  rtl          7 of 7 items passed, 2269 s
    PASS  drc          3 of 3 items passed, 2304 s
    PASS  mutants      2 of 2 items passed, 2508 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... cell_area_um2=16152 wire_length_um=7.9134e+05 power_mw=256.89 period_ns=0.714
             setup_slack_ns=0.02211 hold_slack_ns=0.006555 ...
    SIGNOFF PASS busselton_vbs: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
             faults, record

=================================  ==================  ==================  ==================
figure                             r11 (1.0)           r12 (1.1, g11)      r13 (1.1, g12)
=================================  ==================  ==================  ==================
setup, func, SS (ps)               +22.6               +22.1               +22.1
hold, func and shift, FF (ps)      +6.2                +6.3                +6.6
setup, shift, SS (ps)              +4,610.1            +4,592.1            +4,571.5
cell area (um2)                    17,719.8            17,315.5            16,152.0
placed cells                       119,759             116,593             119,649
registers                          22,091              22,091              21,962
power on the workload (mW)         258.9               258.3               256.9
logic power, SRAMs aside (mW)      33.1                32.5                31.2
IR drop VDD / VSS (sign-off)       1.22% / 1.12%       1.22% / 1.12%       1.22% / 1.12%
port register offset, SS (ps)      16.1                17.9                13.9
wire length (um)                   869,907             835,798             791,341
=================================  ==================  ==================  ==================

Power splits into 225.7 mW in the SRAMs (1.5 mW each, as assumed), 14.7 mW in the clock tree,
11.2 mW in the registers and 5.4 mW in the logic gates; leakage at SS is 5.0 mW of the total. The
worst setup
at SS is a path in ``u_sorter`` from the key buffer's selection to the first stage, the worst hold
at FF a scan link in ``u_compactor``, the same in both modes. The worst clock-pin slew is 41.1 ps
at an SRAM's write clock (limit 45), and the worst data-pin capacitance 3.6 fF. The rtl check,
which compares the final netlist with the RTL, passed with the 129 registers that synthesis let
go, without any ``[[retimed]]`` entry.

Own checks after the command: ``scan-shift`` and ``reset-x`` passed, ``check-clock`` 353.1 ps of
insertion, 49.8 ps of skew, 40.9 and 41.3 ps of slew, ``check-trunk`` 99.3% of 1,448.2 um,
``check-final`` ten checks passed, ``check-ir`` 0.91% and 1.00% at the clock tree stage, and
``check-cells`` open at 119,649 placed cells, as listed. ``make signoff`` ended with exit 0.
``runs/signoff.csv`` was committed from this run.

r14: the release run
--------------------

Run r14 was ``signoff run signoff/busselton_vbs.toml --release -j 4`` on the build of r13, in the
same checkout, after r13 had written ``runs/signoff.csv`` there; that file is the one committed.
It took 38 minutes and ended in SIGNOFF PASS with nothing open::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS busselton_vbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's 18 figures with ``runs/signoff.csv`` and found each within 2%.
The own check ``check-cells`` is not part of the command and stays open at 119,649 placed cells, as
``signoff/pending`` lists under its own key.
