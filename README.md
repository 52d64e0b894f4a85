# Busselton-VBS

Busselton-VBS is the visibility-buffer quad sorter of an automotive cockpit GPU. It takes the
quads of a 32x32-pixel tile from the hidden-surface-removal unit at four quads a cycle, sorts them
by draw in submission order with a two-pass radix sort, and sends them to shader dispatch as
warps of eight slots of one draw. One flat block on ASAP7 at 1.4 GHz, with 25 SRAM macros, placed
four times in the GPU.

![routed layout](doc/images/busselton_vbs_routed.png)

Routed layout of run r04 (commit 468f089): input at the west, warp output at the east, record
storage in two rows of lo/hi pairs, descriptor storage east of it, draw-state table at the
northeast, signal wires on M2 to M7.

## Status

Not signed off. The RTL is frozen (commit b7f546b) and the outline is fixed from its synthesis:
core 253.80 x 125.82 um, die 255.96 x 127.98 um (see the specification, "Floorplan"). After the
freeze an RTL change needs a reason from a report, a review or a failing test.

The last whole sign-off ran on run r04 (the flow of commit 468f089, built from a clean clone of
f91314f) in both modes at SS, TT and FF and ended in SIGNOFF FAIL: 27 checks passed, among them
every setup and hold item, electrical, clocks, sdc, constrained, exceptions, lvs, equiv, rtl,
gatesim, mutants, power and ir. drc failed on one rule, M6.W.2, on the M6 pads of the power
grid's via stacks from M5 to M8, and record failed because no figures had been recorded yet.
Commit 9482532 narrows the via stacks, and its layout (run r05) passed drc, slack and ir in a
partial run but missed electrical on five scan-enable pins (86.5 ps against 80). Commits 781057c
and a0f97e5 repair the scan-enable tree with a margin and again on global-route wires; on that
layout (run r07, the flow of the current commit) a partial run passed electrical 13 of 13 and
slack 42 of 42 in both modes at every corner. Excerpts of the reports are in
`runs/r04_signoff.rst`.

| target | limit | measured | run, commit |
|---|---|---|---|
| tile rate (`bench_tile_cycles`) | at most 106 cycles | 91 | r04 sign-off, 14fb3cc |
| first-warp latency (`bench_first_warp_cycles`) | at most 128 cycles | 108 | r04 sign-off, 14fb3cc |
| setup slack, func, SS | 0 ps | +20.6 ps (sign-off, estimate: SRAM views are typical-only) | r07, a0f97e5 |
| hold slack, func and shift, FF | 0 ps | +6.6 ps (sign-off) | r07, a0f97e5 |
| setup slack, shift, SS | 0 ps | +4,602 ps (sign-off) | r07, a0f97e5 |
| max transition and capacitance | 80 ps data, 45 ps clock | met, electrical 13 of 13 (sign-off) | r07, a0f97e5 |
| design rules | no violation | M6.W.2 on 312 markers (r04); none in the windows drawn (r05) | r04, r05, 9482532 |
| clock insertion at SS | at most 380 ps | 374.8 ps (own script, routed) | r07, a0f97e5 |
| clock skew at SS | at most 60 ps | 51.6 ps (own script, routed) | r07, a0f97e5 |
| clock slew at SS | 45 ps | 44.1 ps at clock pins, 44.3 ps at tree-cell inputs (own script, routed) | r07, a0f97e5 |
| trunk wire on M6 and M7 | at least 95% | 99.5% of 1,430 um (own script, routed) | r06, 781057c (not measured on r07) |
| SLVT share | at most 28% of cells | 10.20% of 119,835 logic cells (own script, routed) | r07, a0f97e5 |
| static IR drop at SS | at most 2.5% | 1.75% VDD, 1.74% VSS (own script, clock-tree stage) | r06 and r07, which share it |
| outline, 2:1 at 62% | 2:1, 62% | 253.80 x 125.82 um core, 61.7% with taps | b7f546b |
| cells | planned 80,000 placed, ceiling 160,000 | 70,150 synthesized (sign-off size check); 119,835 after routing | r07, a0f97e5 |
| router violations | 0 | 0 | r07, a0f97e5 |
| equivalence of the routed netlist | proved | proved by the sign-off's equiv and rtl checks; the project's own run of the equivalence checker gave no answer | r04, 468f089 |

Closed: the specification and interface, the reference model and bench (twelve runs, coverage
and mutants pass), the RTL of every unit (frozen), synthesis, floorplan, placement with 16 scan
chains, the clock tree's insertion, skew, slew and trunk layers, routing, the GDS, the scan shift
and four-state reset simulations of the routed netlist, setup and hold in both modes at every
corner, SLVT share and IR drop.

Open:

- SIGNOFF PASS: no whole sign-off has run on the layout of the current commit yet, and
  `runs/signoff.csv`, which the record check reads, has not been written (`busselton_vbs:record`
  in `signoff/pending`); the next whole run is to be made with `--record`;
- `make signoff` has not been run end to end: its steps (the flow, the command and the project's
  checks) ran one by one from clean clones;
- equivalence of the routed netlist by the project's own checker, which gives no answer on the
  netlist with copied clock gates (`equivalence_final` in `signoff/pending`);
- setup at SS after placement, -92.4 ps, which the later stages repair (`place_setup_slack`).

The clock tree meets its limits on r07 by thin margins (0.7 ps of tree-cell slew, 5.2 ps of
insertion), and its figures move by a few ps with each placement: r04 missed insertion by 1.4 ps.
Run records are in `runs/`.

## Building

    make            # libraries, synthesis, layout through routing and the GDS, under build/
    make signoff    # all of the above, the whole sign-off, then the project's own checks
    make signoff SIGNOFF_ARGS=--record   # the same, writing the run's figures to runs/signoff.csv
    make handoff    # GDS, LEF abstract, netlist, parasitics and a timing model a corner
    make ci         # the test command: function checks, the flow, the project's checks

The project's own checks, which `make signoff` runs after the command and which each fail on a
bad input in CI: `scan-shift` (a pattern through every chain of the routed netlist),
`reset-x` (no unknown control output after reset, RTL and routed netlist), `check-clock` (skew,
insertion and clock slew at SS with the derates), `check-trunk` (trunk wire on M6 and M7),
`check-cells` (SLVT share and scan flops of the routed netlist), `check-final` (outline,
utilization, macros, keep-outs, pins, layers and scan chains of the routed layout) and `check-ir`
(static IR drop).

The sign-off is the machine's `signoff` command (`signoff run signoff/busselton_vbs.toml`), which
the project needs installed; only its SIGNOFF PASS counts as signed off. Synthesis, layout,
simulation and equivalence run through the tools named in `tools/`, whose README gives their
versions and which one runs each step. `build/` may be a link to a cache folder; stages rerun
when the content of their inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, generated cases |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | one Tcl script per layout stage, settings by stage, pin order |
| `scripts/` | library derivation and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `tools/` | everything that names the flow's tools |
| `doc/` | specification, interface, review, verification, integration notes |
| `runs/` | run table and records |
