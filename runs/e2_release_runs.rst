Run e2: release runs of both configurations
============================================

Run e2 was ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of 28c0f90 with
``build/`` empty. It built release 1.1 and the mixed-quad ECO from scratch, ran both sign-off
configurations with ``--release`` and then the project's own checks of both layouts. The hand-off
views were made outside the run, on the ECO layout of the same content (see run e1). Compared
with e1 (5cfcb16), the commits in between add the ``[[retimed]]`` entry of the ECO
configuration, ``runs/signoff.csv`` with the rows of both names, and documents, and drop a
dictionary that nothing read from the ECO stage. The run started at 21:58 and built both layouts
by 22:07. They were the same as before, byte for byte:

==================  ================================  ==================================
final DEF           md5                               same as
==================  ================================  ==================================
release 1.1         d5072ffde8700a3ac3c0bd4d66d4a7da  run r13
ECO (release 1.2)   0392b84f87207241c948804ae87f2857  run e1 and the ECO stage of b3db5dd
==================  ================================  ==================================

Release 1.1
-----------

``busselton_vbs`` took 45 minutes and ended in SIGNOFF PASS with 29 checks passed and nothing
open, as r14 did. The record check compared the run's 18 figures with ``runs/signoff.csv`` and
found each within 2%::

    PASS  rtl          7 of 7 items passed, 2602 s
    PASS  mutants      2 of 2 items passed, 2674 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS busselton_vbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2
-----------

``busselton_vbs_eco1`` took 47 minutes and ended in SIGNOFF FAIL with 28 checks passed. With
``--release`` nothing may stay open, so the two items that ``signoff/pending`` lists for the ECO
fail, and nothing else did. The ``rtl`` check now passes with the ``[[retimed]]`` entry, and the
record check found the run's 19 figures within 2% of e1's rows::

    FAIL  frozen       5 of 6 items passed, 316 s
            fail placement: 1679 changes: _075042_ (was 23.382 9.72 R0, is 23.598 9.72 R0), ...
    PASS  rtl          7 of 7 items passed, 1668 s
    FAIL  goals        10 of 12 items passed, 0 s
            fail cells_added: 2504 (at most 2500)
            fail cells_moved: 1677 (at most 0)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL busselton_vbs_eco1 (not signed off): 28 passed; failed: frozen, goals

The 1,679 placement changes are the 1,677 moved start cells and the two that the repair rebuilt.
The cause is in run e1, with the trials that tried to keep start cells in place. No fix was found,
so the run was not repeated.

Own checks
----------

After the sign-off the run made the own checks of both layouts. All passed but ``check-cells``
(119,649 placed cells) and ``eco-check-cells`` (122,039), which ``signoff/pending`` lists, so
``make signoff`` ended with exit 2. ``check-ir`` of the ECO layout read 0.95% (VDD) and 0.97%
(VSS), and ``eco-check-final`` found 16 chains of 1,375 to 1,376 flops.

============================  ======================  ======================
figure                        release 1.1             release 1.2 (ECO)
============================  ======================  ======================
verdict with ``--release``    SIGNOFF PASS, 29        SIGNOFF FAIL, 28 passed
setup slack, SS               +22.1 ps                +24.9 ps
hold slack, FF                +6.6 ps                 +6.5 ps
cell area                     16,152 um2              16,426 um2
power on the workload         256.9 mW                257.5 mW
tile rate, first warp         91, 108 cycles          91, 108 cycles (mixed share 92)
============================  ======================  ======================
