# Busselton-VBS

Busselton-VBS is the visibility-buffer quad sorter of an automotive cockpit GPU. It takes the
quads of a 32x32-pixel tile from the hidden-surface-removal unit at four quads a cycle, sorts them
by draw in submission order with a two-pass radix sort, and sends them to shader dispatch as
warps of eight slots of one draw. One flat block on ASAP7 at 1.4 GHz, with 25 SRAM macros, placed
four times in the GPU.

![placed layout](doc/images/busselton_vbs_placed.png)

Placed layout of run p02 (commit 3d63642): input at the west, warp output at the east, record
storage in two rows of lo/hi pairs, descriptor storage east of it, draw-state table at the
northeast.

## Status

Not signed off. The design is placed at full size with a first clock tree; routing, the final
GDS and a whole sign-off run are still open.

| target | limit | measured | run, commit |
|---|---|---|---|
| tile rate (`bench_tile_cycles`) | at most 106 cycles | 91 | bench, 467f60c |
| first-warp latency (`bench_first_warp_cycles`) | at most 128 cycles | 108 | bench, 467f60c |
| setup slack at SS, func | 0 ps | -35.7 ps placed, +16.9 ps after the first tree (estimates) | p02 3d63642, c01 scratch |
| hold slack at SS and FF | 0 ps | not yet measured | |
| clock insertion at SS | at most 380 ps | 507 ps | c01, scratch |
| clock skew at SS | at most 60 ps | 240 ps | c01, scratch |
| trunk wire on M6 and M7 | at least 95% | 99.8% (trial route) | c01, scratch |
| SLVT share | at most 28% of cells | 6.3% (synthesized netlist) | s02, 716d001 |
| max transition | 80 ps data, 45 ps clock | not yet measured on a routed layout | |
| static IR drop at SS | at most 2.5% | 3.3% (own estimate, 10% activity) | c01, scratch |
| outline, 2:1 at 62% | 2:1, 62% | 253.8 x 125.8 um core, 61.8% | p02, 3d63642 |
| cells | planned 80,000 placed, ceiling 160,000 | 71,203 synthesized, 112,734 placed | s02, p02 |
| equivalence of the placed netlist to the RTL | proved | proved | p02, 3d63642 |

Closed: the specification and interface, the reference model and bench (twelve runs, coverage
and mutants pass), the RTL of every unit, synthesis, floorplan, placement with scan stitched, and
the first clock tree. Open: the clock tree's insertion and skew, IR drop, routing, GDS, hand-off
views and a whole sign-off run. Each miss stands in `signoff/pending` with its figure. Run records
are in `runs/`.

## Building

    make            # libraries, synthesis, floorplan, placement, clock tree under build/
    make ci         # the test command: function checks, the flow, the project's checks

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
