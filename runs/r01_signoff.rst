r01: first whole sign-off run
=============================

``signoff run signoff/busselton_vbs.toml -j 4`` on the routed layout of r01 (commit ee64514), in a
clean clone of that commit with its own build folder, while other runs shared the machine. Figures that rest on an SRAM path are estimates, because the macro views are
typical-only.

Results read so far, in the order the run printed them::

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed      (70150 of the 160000 cells planned)
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    4 of 4 items passed      (other/rst_n in shift mode listed, not verified)
    PASS  lvs          7 of 7 items passed      (metal and vias traced to the cells' pins)
    PASS  equiv        6 of 6 items passed      (compared with scan_en = 0)
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 13007 pins over; worst u_gather.u_output.chunk[29].stored[942]$_DFF_P_/SE 0.398 ns (at most 0.08)
            fail slew/shift/FF: 5699 pins over; worst u_compactor.u_stage2.chunk[26].stored[431]$_DFF_P_/SE 0.196 ns
    FAIL  slack        42 of 43 items passed
            fail pending/setup/func/SS: nothing fails under the pending row busselton_vbs:slack:setup/func/SS: remove the row
    PASS  corners      17 of 17 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        3 of 3 items passed      (macro power from Liberty and the 1.5 mW each: an estimate)
    PASS  routing      6 of 6 items passed

Worst slack of each mode and corner, from the run's own reports:

=====  ======  ==========  =========
mode   corner  setup (ps)  hold (ps)
=====  ======  ==========  =========
func   SS      +30.9       +17.2
func   TT      +117.1      +10.1
func   FF      +164.9      +5.9
shift  SS      +4600       +17.2
shift  TT      +4712       +9.4
shift  FF      +4775       +5.9
=====  ======  ==========  =========

Setup at SS reads 32 ps better than the route stage's own extraction (-1.0 ps), so that stage's
figure is pessimistic. The slack check failed only on an open-item row from placement that no
longer covered a miss; the row is gone.

The slew failure is the scan-enable tree. Case analysis holds ``scan_en`` at 0 in func and at 1
in shift, so no repair in the flow ever looked at its nets, and 13,007 SE pins saw up to 398 ps.
Commit 6fcfc8a set the enable free in the shift session for slew repair and hold repair. That run
found 621 nets over the cap and inserted 860 buffers, but hold repair with the enable free then
padded the SE paths with 6,135 buffers for a check that no mode makes, so commit db8c972 holds the
enable again before hold repair. That layout (r02) routed with no router violation, setup +11.9 ps
at SS and hold +6.3 ps at FF on the flow's own extraction.

Not read at the time of this record: the rest of the whole run (sdc, constrained, exceptions,
clocks, ir, drc, gatesim, mutants, goals, faults, levels, record), and the re-check of
electrical and slack on r02. Where a figure of those is known, the README says so.

Re-check of r02
---------------

``signoff run signoff/busselton_vbs.toml --only parasitics,slack,electrical,clocks -j 4`` on the
routed layout of r02 (commit db8c972), in a clean clone of that commit::

    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        41 of 42 items passed
            fail hold/shift/FF: -0.003896 ns (at least 0), scan_in[0] to u_writer.u_input.chunk[0].stored[16]$_DFF_P_/SI; 3 of 48003 endpoints miss

=====  ======  ==========  =========
mode   corner  setup (ps)  hold (ps)
=====  ======  ==========  =========
func   SS      +48.9       +16.7
func   TT      +129.2      +10.5
func   FF      +174.8      +6.0
shift  SS      +4633       +16.7
shift  TT      +4735       +10.2
shift  FF      +4793       -3.9
=====  ======  ==========  =========

The scan-enable repair cleared every slew item. Three scan-input paths miss hold at FF by up to
3.9 ps: the shift session repairs them with a 5 ps margin on placement estimates, and the routed
wires take it. The margin is the next change; the miss is listed in ``signoff/pending``.

The whole run on r01 also passed ir (2 of 2), gatesim (24 of 24) and routing (6 of 6) by the time
of this addition.
