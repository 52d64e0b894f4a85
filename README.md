# Busselton-VBS

Busselton-VBS is the visibility-buffer quad sorter of an automotive cockpit GPU. It takes the
quads of a 32x32-pixel tile from the hidden-surface-removal unit at four quads a cycle, sorts them
by draw in submission order with a two-pass radix sort, and sends them to shader dispatch as
warps of eight slots of one draw. One flat block on ASAP7 at 1.4 GHz, with 25 SRAM macros, placed
four times in the GPU.

![placed block](doc/images/busselton_vbs_placed.png)

The placed block without wires (`make picture-small`, run r11's layout): SRAM macros in green in
two rows of record storage with the descriptor storage and the draw-state table at the east end,
the channels between them in black, the logic in grey, the input stream's pins on the west edge,
the warp output on the east edge and clock, reset, test and scan pins on the south edge. The
routed layout is in `doc/images/busselton_vbs_routed.png` (run r08).

## Targets

Measured by run r11, `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit
a04f990, except where a row names another run. Slacks are at SS with the derates unless a
corner is named. Figures that rest on an SRAM path are estimates, because the macro views are
typical-only.

| target | limit | measured | source |
|---|---|---|---|
| tile rate (`bench_tile_cycles`) | at most 106 cycles | 91 | sign-off, r11 |
| first-warp latency (`bench_first_warp_cycles`) | at most 128 cycles | 108 | sign-off, r11 |
| setup slack, func, SS | 0 ps | +13.0 after placement, +18.8 after the clock tree, +11.3 after routing and ECO; +22.6 in sign-off | flow logs, sign-off, r11 |
| hold slack, func and shift, FF | 0 ps | +6.3 after routing and ECO; +6.2 (func and shift) in sign-off | flow logs, sign-off, r11 |
| setup slack, shift, SS | 0 ps | +4,610.1 ps (sign-off) | r11 |
| max transition and capacitance | 80 ps data, 45 ps clock | met, electrical 13 of 13; worst data slew 75.3 ps at SS (sign-off) | r11 |
| design rules | no violation | none, drc 3 of 3 (258 rules of the kit's deck) (sign-off) | r11 |
| clock insertion at SS | at most 380 ps | 355.4 ps | own script, routed, r11 |
| clock skew at SS | at most 60 ps | 50.5 ps | own script, routed, r11 |
| clock slew at SS | 45 ps | 40.1 ps at clock pins, 41.0 ps at tree-cell inputs | own script, routed, r11 |
| trunk wire on M6 and M7 | at least 95% | 99.4% of 1,438.6 um | own script, routed, r11 |
| SLVT share | at most 28% of cells | 12.12% of the logic cells | own script, routed, r11 |
| static IR drop at SS | at most 2.5% | 1.75% VDD, 1.73% VSS (own script, clock tree stage); 1.22% VDD, 1.12% VSS (sign-off) | r11 |
| die area (`die_area_um2`) | 32,750 to 32,760 um2 | 32,757.8 um2, die 255.96 x 127.98 um | sign-off, r11 |
| outline, 2:1 at 62% | 2:1, 62% | core 253.80 x 125.82 um, 61.7% with taps; 75.6% placed after routing | own script, r11 |
| cells | planned 80,000 placed, ceiling 160,000 | 71,178 synthesized; 119,784 after routing (`runs/g01_instances.rst` by cause) | r11 |
| coverage | 90% of lines and branches | 99.5% of lines, 99.4% of branches | sign-off, r11 |
| mutants | 85% of all, 70% of control | 93.3% of all, 80.0% of control | sign-off, r11 |
| router violations | 0 | 0 after routing and after the ECO stage | flow logs, r11 |
| equivalence of the routed netlist | proved | proved through the placed, clock tree, route and ECO netlists (own checker); the sign-off's equiv and rtl checks | r11 |
| hand-off timing models | within 2 ps of the flat block | every port group at SS, TT and FF within 2 ps (`make check-models`) | `make check-models` on the release layout, in CI |

## Status

The block is closed and signed off. Run r11, `make signoff SIGNOFF_ARGS=--release` from a clean
checkout of commit a04f990, alone on the machine, ended in SIGNOFF PASS: 29 checks passed,
frozen, rebuilt, antenna, levels and faults had nothing to judge, and the record check found
every figure within 2% of `runs/signoff.csv`, which the recording run r10 wrote from the same
flow. Every one of the project's own checks passed after it. `signoff/pending` holds no row, and
there is no `tb/pending`. The record of the closing runs, from the placement fix through r10 and
r11, is `runs/r10_closure.rst`; the run table is `runs/README.rst`.

Closed: the specification, interface and integration notes, the reference model and bench, the
frozen RTL (b7f546b), synthesis, floorplan, placement with 16 scan chains, the clock tree with
24.6 ps of insertion and 4.0 ps of slew in hand, routing, the ECO stage, the GDS, the hand-off
views and their checks, setup and hold in both modes at every corner, drc, lvs, IR drop, the
equivalence of the routed netlist, and the whole sign-off.

Open: nothing that a check judges. Known weaknesses are listed in `doc/design_review.rst` and in
the run records: hold at FF stands at +6.2 ps, the hand-off models match the flat block only at the
check's operating point (their output tables are scaled there), the control draw of the mutant
check stands at 80% with its survivors reasoned in `doc/verification.rst`, and the block has about
120,000 cells against the plan's 80,000 (`runs/g01_instances.rst` gives the causes).

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its RTL, constraints, flow and checks are those of
a04f990, on which run r11 gave SIGNOFF PASS with `--release`; the commits after a04f990 change
only documents and run records. It contains the RTL and testbench, the constraints of both
modes, the flow from the derived libraries to the GDS with its ECO stage, the sign-off
configuration, and `make handoff`, which builds the views that `doc/integration.rst` lists: the
GDS, the LEF abstract, the final netlist with scan, one SPEF, the SDC of each mode and timing
models at SS, TT and FF. The SS model is the automotive-grade view, with the 5% OCV and 8% aging
derates in its arcs, the 80 ps and 45 ps transition caps and the `gpu_clk` latency. The views'
checks (`check-abstract`, `check-models` and their tests) run in CI. The release run's record,
with excerpts of the sign-off report and the own checks, is the r11 section of
`runs/r10_closure.rst`.

## Building

    make            # libraries, synthesis, every layout stage through the ECO stage and the GDS, under build/
    make signoff    # all of the above, the whole sign-off, then the project's own checks
    make signoff SIGNOFF_ARGS=--record   # the same, writing the run's figures to runs/signoff.csv
    make handoff    # the hand-off views in build/handoff/ (see doc/integration.rst)
    make ci         # the test command: function checks, the flow, the project's checks, the views

The project's own checks, which `make signoff` runs after the command and which each fail on a
bad input in CI: `scan-shift` (a pattern through every chain of the routed netlist),
`reset-x` (no unknown control output after reset, RTL and routed netlist), `check-clock` (skew,
insertion and clock slew at SS with the derates), `check-trunk` (trunk wire on M6 and M7),
`check-cells` (SLVT share and scan flops of the routed netlist), `check-final` (outline,
utilization, macros, keep-outs, pins, layers and scan chains of the routed layout) and `check-ir`
(static IR drop). `make equiv` proves the last flow netlist equal to the RTL through the flow
netlists before it, and `make equiv-test` shows that it fails on a netlist with two gate inputs
swapped. `make check-abstract` and `make check-models` hold the hand-off abstract to the routed
layout and each timing model to the flat routed block. The slack gate of CI reads the logs of
the placement, clock tree, shift hold, route and ECO stages.

CI (`make ci`) runs the sign-off's function checks beside synthesis and the layout, and once the
layout is built, its checks side by side in lanes. Each step writes `build/ci/STEP.log` and a
PASS, FAIL or OPEN line, and the summary lists every step with its time. `.ci/run` on a clean checkout of commit 58540d2, whose code is that of the release, passed
all 26 steps in 23 minutes, the hand-off views and their checks among them.

The sign-off is the machine's `signoff` command (`signoff run signoff/busselton_vbs.toml`), which
the project needs installed; only its SIGNOFF PASS counts as signed off. Synthesis, layout,
simulation and equivalence run through the tools named in `tools/`, whose README gives their
versions and which one runs each step. `build/` may be a link to a cache folder; stages rerun
when the content of their inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, generated cases and spoiled inputs of the own checks |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | one Tcl script per layout stage, settings by stage, pin order, hand-off views |
| `scripts/` | library derivation, the project's own checks and the view checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `tools/` | everything that names the flow's tools |
| `doc/` | specification, interface, review, verification, integration notes |
| `runs/` | run table and records |
