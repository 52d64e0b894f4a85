Run b01: SLVT share and workload power of releases 1.0 and 1.1
==============================================================

The own check ``check-cells`` judged the SLVT share of the routed netlist together with the
placed-cell target, and the target's listed miss hid the rest, so no run after release 1.0 had
reported the share. We rebuilt both releases from a clean tree with ``make all`` and ran
``scripts/cell_report.py`` on each routed netlist. The 1.1 build's final DEF was byte-identical
to run r13's (md5 d5072ffd), and the 1.0 build gave r11's 119,759 placed cells.

=======  ==============  =============  ===========  ==========
release  commit          placed cells   SLVT cells   SLVT share
=======  ==============  =============  ===========  ==========
1.0      f220581         119,759        14,513       12.12%
1.1      5f3d7bc (r13)   119,649        14,630       12.23%
=======  ==============  =============  ===========  ==========

The workload of the bench now ends with 16 full tiles of 32 draws each, whose activity the
sign-off's power check uses. To tell the new workload's share of the power from the design's,
we ran ``signoff run --only power`` on both rebuilt layouts with the new ``workload.txt`` in
place of their own, and nothing else changed.

=======  ===========================  ===========================
release  power on its own workload    power on the new workload
=======  ===========================  ===========================
1.0      258.9 mW (r11)               261.16 mW
1.1      256.9 mW (r13)               259.03 mW
=======  ===========================  ===========================

The new workload adds about 2.2 mW to either release. The power goal of 258.9 mW, which is
release 1.0's power on the old workload, is met by neither release on the new one.
