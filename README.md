# Busselton-VBS

Busselton-VBS is the visibility-buffer quad sorter of an automotive cockpit GPU. It takes the
quads of a 32x32-pixel tile from the hidden-surface-removal unit at four quads a cycle, sorts them
by draw in submission order with a two-pass radix sort, and sends them to shader dispatch as
warps of eight slots of one draw. One flat block on ASAP7 at 1.4 GHz, with 25 SRAM macros, placed
four times in the GPU.

![routed layout](doc/images/busselton_vbs_routed.png)

Routed layout of run r01 (commit ee64514): input at the west, warp output at the east, record
storage in two rows of lo/hi pairs, descriptor storage east of it, draw-state table at the
northeast, signal wires on M2 to M7.

## Status

Not signed off. The design is routed at full size with no router violation, and a whole
sign-off run has been made on run r01 (commit ee64514). It passed lock, design, bench, coverage,
placement, size, structure, grid, crossings, lvs, equiv, rtl, macros, parasitics, corners, power,
routing and
every setup and hold item in both modes at SS, TT and FF, then power, routing, ir and gatesim.
It failed electrical on 13,007 scan-enable pins over the 80 ps slew cap (398 ps at SS), and slack
on a stale open-item row only. Commit db8c972 repairs the scan-enable tree; its re-check (run r02)
passes electrical and misses hold in shift mode at FF by 3.9 ps on three scan-input paths. Both
are in `runs/r01_signoff.rst`.

| target | limit | measured | run, commit |
|---|---|---|---|
| tile rate (`bench_tile_cycles`) | at most 106 cycles | 91 | bench, e752b6c |
| first-warp latency (`bench_first_warp_cycles`) | at most 128 cycles | 108 | bench, e752b6c |
| setup slack, func, SS | 0 ps | +48.9 ps (sign-off, estimate: SRAM views are typical-only) | r02, db8c972 |
| hold slack, func, FF | 0 ps | +6.0 ps (sign-off) | r02, db8c972 |
| setup and hold, shift | 0 ps | +4,633 ps and -3.9 ps at FF on 3 scan-input paths (sign-off) | r02, db8c972 |
| max transition, data pins | 80 ps | met, electrical 13 of 13 (sign-off); r01 had 398 ps on scan-enable pins | r02, db8c972 |
| clock-pin slew | 45 ps | 43.7 ps (own script, clock-tree stage) | c03, ee64514 |
| clock insertion at SS | at most 380 ps | 429 ps (own script) | c03, ee64514 |
| clock skew at SS | at most 60 ps | 52 ps (own script) | c03, ee64514 |
| trunk wire on M6 and M7 | at least 95% | 98.7% of 1,452 um (own script, routed) | r01, ee64514 |
| SLVT share | at most 28% of cells | 6.3% of synthesized cells | s02, 716d001 |
| static IR drop at SS | at most 2.5% | 1.89% (own script, clock-tree stage) | c03, ee64514 |
| outline, 2:1 at 62% | 2:1, 62% | 253.8 x 125.8 um core, 61.8% | p02, 3d63642 |
| cells | planned 80,000 placed, ceiling 160,000 | 70,150 synthesized (sign-off size check) | r01, ee64514 |
| router violations | 0 | 0 | r01, ee64514 |
| equivalence of the routed netlist | proved | proved by the sign-off's equiv and rtl checks; the project's own run of the equivalence checker gave no answer | r01, ee64514 |

Closed: the specification and interface, the reference model and bench (twelve runs, coverage
and mutants pass), the RTL of every unit, synthesis, floorplan, placement with 16 scan chains,
the clock tree's skew and slew, routing, the GDS, LVS and the scan shift and four-state reset
simulations. Open: clock insertion (429 ps against 380), shift-mode hold at FF (3.9 ps short on
three scan-input paths), the items of the whole sign-off run not yet read (see its record), and equivalence of the routed netlist by the project's own checker. Each
miss stands in `signoff/pending` with its figure. The RTL is not frozen yet. Run records are in
`runs/`.

## Building

    make            # libraries, synthesis, layout through routing and the GDS, under build/
    make handoff    # GDS, LEF abstract, netlist, parasitics and a timing model a corner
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
