# Busselton-VBS

Busselton-VBS is the visibility-buffer quad sorter of an automotive cockpit GPU. It takes the
quads of a 32x32-pixel tile from the hidden-surface-removal unit at four quads a cycle, sorts them
by draw in submission order with a two-pass radix sort, and sends them to shader dispatch as
warps of eight slots of one draw. One flat block on ASAP7 at 1.4 GHz, with 25 SRAM macros, placed
four times in the GPU.

![routed layout](doc/images/busselton_vbs_routed.png)

Routed layout of run r08 (commit 7a4d377): input at the west, warp output at the east, record
storage in two rows of lo/hi pairs, descriptor storage east of it, draw-state table at the
northeast, signal wires on M2 to M7.

## Status

The RTL is frozen (commit b7f546b) and the outline is fixed from its synthesis: core 253.80 x
125.82 um, die 255.96 x 127.98 um (see the specification, "Floorplan"). After the freeze an RTL
change needs a reason from a report, a review or a failing test.

The last whole sign-off is run r08: `make signoff SIGNOFF_ARGS=--record` from a clean checkout
of commit 7a4d377, whose flow and layout are those of the current commit. It ran every stage to
the GDS, the sign-off in both modes at SS, TT and FF, and the project's own checks. 28 checks
passed, among them every setup and hold item, electrical, drc, lvs, clocks, sdc, equiv, rtl,
gatesim, coverage, mutants, power and ir, and every own check passed. The verdict was SIGNOFF
FAIL on one item alone: record, because its pending row had nothing left failing under it once
the run wrote `runs/signoff.csv`. Commit 487d3b5 commits that file and removes the row. A second
whole run on the same layout, from the commit with the file (r09), ended in SIGNOFF FAIL
because the constraint audit of the shift mode timed out at 60 minutes under a CI run on the
same machine, which failed sdc, exceptions, constrained, clocks and record with it; every other
check passed. The configuration now allows a longer audit (`patience = 5`), untried in a whole run. Excerpts of the reports are in `runs/r08_signoff.rst`.

| target | limit | measured | run, commit |
|---|---|---|---|
| tile rate (`bench_tile_cycles`) | at most 106 cycles | 91 | r08 sign-off, 7a4d377 |
| first-warp latency (`bench_first_warp_cycles`) | at most 128 cycles | 108 | r08 sign-off, 7a4d377 |
| setup slack, func, SS | 0 ps | +20.6 ps (sign-off, estimate: SRAM views are typical-only) | r08, 7a4d377 |
| hold slack, func and shift, FF | 0 ps | +6.6 ps (sign-off) | r08, 7a4d377 |
| setup slack, shift, SS | 0 ps | +4,601.8 ps (sign-off) | r08, 7a4d377 |
| max transition and capacitance | 80 ps data, 45 ps clock | met, electrical 13 of 13 (sign-off) | r08, 7a4d377 |
| design rules | no violation | drc 3 of 3 in the 68 windows drawn (sign-off) | r08, 7a4d377 |
| clock insertion at SS | at most 380 ps | 374.8 ps (own script, routed) | r08, 7a4d377 |
| clock skew at SS | at most 60 ps | 51.6 ps (own script, routed) | r08, 7a4d377 |
| clock slew at SS | 45 ps | 44.1 ps at clock pins, 44.3 ps at tree-cell inputs (own script, routed) | r08, 7a4d377 |
| trunk wire on M6 and M7 | at least 95% | 99.4% of 1,425.9 um (own script, routed) | r08, 7a4d377 |
| SLVT share | at most 28% of cells | 10.20% of the logic cells (own script, routed) | r08, 7a4d377 |
| static IR drop at SS | at most 2.5% | 1.75% VDD, 1.74% VSS (own script, clock-tree stage) | r08, 7a4d377 |
| outline, 2:1 at 62% | 2:1, 62% | 253.80 x 125.82 um core, 61.7% with taps | b7f546b |
| cells | planned 80,000 placed, ceiling 160,000 | 70,150 synthesized (sign-off size check); 119,810 placed after routing | r08, 7a4d377 |
| coverage | 90% of lines and branches | 99.5% of lines, 99.4% of branches | r08, 7a4d377 |
| router violations | 0 | 0 | r08, 7a4d377 |
| equivalence of the routed netlist | proved | proved, through the placed, clock tree and route netlists (own checker, about a minute); also the sign-off's equiv and rtl checks | r08 layout, c443732 |

Closed: the specification and interface, the reference model and bench (twelve runs, coverage
and mutants pass), the RTL of every unit (frozen), synthesis, floorplan, placement with 16 scan
chains, the clock tree's insertion, skew, slew and trunk layers, routing, the GDS, the scan shift
and four-state reset simulations of the routed netlist, setup and hold in both modes at every
corner, drc, lvs, SLVT share, IR drop, the equivalence of the routed netlist, and `make
signoff` from a clean checkout.

Open:

- SIGNOFF PASS: no whole run has yet ended in it. r08 failed only on the pending row that its
  own `--record` made obsolete; r09 timed out in the constraint audit (above), so the next whole
  run, alone on the machine, is still to be made;
- setup at SS after placement, -92.4 ps, on the path from rst_n through the reset bypass to
  out_valid, which the clock tree stage repairs (`place_setup_slack` in `signoff/pending`).

The clock tree meets its limits by thin margins (0.7 ps of tree-cell slew, 0.9 ps of clock-pin
slew, 5.2 ps of insertion). Registers move by up to 10 um in the legalizing after the tree, and
routed gate nets read about 5 ps slower than the tree stage's estimate, so a change of placement
can break the slew limit (run p03 in `runs/r08_signoff.rst`). Run records are in `runs/`.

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
(static IR drop). `make equiv` proves the last flow netlist equal to the RTL, a layout
netlist through the flow netlists before it, and `make equiv-test` shows it fails on a netlist
with two gate inputs swapped; CI runs both.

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
