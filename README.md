# Busselton-VBS

Busselton-VBS is the visibility-buffer quad sorter of an automotive cockpit GPU. It takes the
quads of a 32x32-pixel tile from the hidden-surface-removal unit at four quads a cycle, sorts them
by draw in submission order with a two-pass radix sort, and sends them to shader dispatch as
warps of eight slots of one draw. One flat block on ASAP7 at 1.4 GHz, with 25 SRAM macros, placed
four times in the GPU.

![placed block](doc/images/busselton_vbs_placed.png)

The placed block without wires (`make picture-small`, the 1.1 layout of run r12): SRAM macros in
green in two rows of record storage with the descriptor storage and the draw-state table at the
east end, the channels between them in black, the logic in grey, the input stream's pins on the
west edge, the warp output on the east edge and clock, reset, test and scan pins on the south
edge. The tie trees of the constant macro pins (304 cells) are too small to show at this scale.
The routed layout of release 1.0 is in `doc/images/busselton_vbs_routed.png` (run r08).

## Targets

Release 1.0 was measured by run r11, `make signoff SIGNOFF_ARGS=--release` from a clean checkout
of a04f990, and release 1.1 by run r12, `make signoff SIGNOFF_ARGS=--record` from a clean checkout
of edac170, except where a row names another run. Slacks are at SS with the derates unless a
corner is named. Figures that rest on an SRAM path are estimates, because the macro views are
typical-only.

| target | limit | 1.0 (r11, a04f990) | 1.1 (r12, edac170) |
|---|---|---|---|
| tile rate (`bench_tile_cycles`) | at most 106 cycles | 91 | 91 |
| first-warp latency (`bench_first_warp_cycles`) | at most 128 cycles | 108 | 108 |
| setup slack, func, SS | 0 ps; 1.1: at least +10 in sign-off | +13.0 placed, +18.8 clock tree, +11.3 routed; +22.6 sign-off | -15.7 placed (listed open), +18.7 clock tree, +15.4 routed; +22.1 sign-off |
| hold slack, func and shift, FF | 0 ps; 1.1: at least +5 in sign-off | +6.3 routed; +6.2 sign-off | +6.9 routed; +6.3 sign-off |
| setup slack, shift, SS | 0 ps | +4,610.1 sign-off | +4,592.1 sign-off |
| max transition and capacitance | 80 ps data, 45 ps clock | met, electrical 13 of 13 | met, electrical 13 of 13; worst clock pin 39.6 ps |
| design rules | no violation | none, drc 3 of 3 (258 rules) | none, drc 3 of 3 (258 rules) |
| clock insertion at SS | at most 380 ps | 355.4 ps | 358.0 ps (own script) |
| clock skew at SS | at most 60 ps | 50.5 ps | 49.9 ps (own script) |
| clock slew at SS | 45 ps | 40.1 ps clock pins, 41.0 ps tree cells | 40.7 ps clock pins, 43.2 ps tree cells (own script) |
| trunk wire on M6 and M7 | at least 95% | 99.4% | 99.4% of 1,454.3 um |
| static IR drop at SS | at most 2.5% | 1.22% VDD, 1.12% VSS (sign-off) | 1.22% VDD, 1.12% VSS (sign-off); 1.80% and 2.04% own script at the clock tree stage |
| die area (`die_area_um2`) | 32,750 to 32,760 um2 | 32,757.8 | 32,757.8 |
| placed standard cells | 1.1 target: at most 90,000 (plan 80,000) | 119,759 | 116,593, missed, listed open (`runs/g02_area_recovery.rst`) |
| cell area (`cell_area_um2`) | 1.1 goal: at most 16,500 um2 | 17,719.8 | 17,315.5, missed, listed open |
| power on the workload (`power_mw`) | 1.1 goal: not above 258.9 mW | 258.9 (logic 33.1) | 258.3 (logic 32.5; SRAMs 225.8) |
| coverage | 90% of lines and branches | 99.5% / 99.4% | 99.5% / 99.4% |
| mutants | 85% of all, 70% of control | 93.3% / 80.0% | 93.3% / 80.0% |
| router violations | 0 | 0 | 0 after routing and after the ECO stage |
| equivalence of the routed netlist | proved | proved through place, cts, route and ECO netlists; sign-off equiv and rtl | the same, with scan_en held low in the steps (log excerpt in `tools/`) |
| hand-off timing models | within 2 ps of the flat block | every port group at SS, TT and FF | every port group at SS, TT and FF, at the constraints' point and at 20 fF and 30 ps (`make check-models` on the 1.1 layout) |

## Status

Release 1.1 is not signed off. Run r12, `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of edac170, alone on the machine, ended in SIGNOFF OPEN: 27 checks passed, frozen,
rebuilt, antenna, levels and faults had nothing to judge, record wrote `runs/signoff.csv`, and the
goals check failed only on `cell_area_um2` (17,315.5 um2 against the 1.1 goal of 16,500), which
`signoff/pending` lists. The project's own checks all passed after it, but `check-cells`, which is
open at 116,593 placed cells against the 1.1 target of 90,000. The release run with `--release`
was not made, because it allows nothing open. Run records are in `runs/`, the table in
`runs/README.rst`, and the area work in `runs/g02_area_recovery.rst`.

Closed: the specification, interface and integration notes, the reference model and bench, the
frozen RTL (b7f546b), synthesis, floorplan, placement with 16 scan chains stitched again after the
clock tree, the clock tree, routing, the ECO stage, the GDS, the hand-off views and their checks
at two operating points, setup and hold in both modes at every corner, drc, lvs, IR drop, power,
the equivalence of the routed netlist, and every sign-off check but the area goal.

Open, each in `signoff/pending` with its cause:

- `cell_area_um2`: 17,315.5 um2 against 16,500 (sign-off goal of 1.1).
- `placed_cells`: 116,593 placed cells against 90,000 (own check).
- `place_setup_slack`: the placement stage ends at -15.7 ps on `rst_n` to `out_valid`; the clock
  tree stage repairs it.

Known weaknesses are listed in `doc/design_review.rst` and in the run records: hold at FF stands
at +6.3 ps in sign-off, on a scan link, the control draw of the mutant check stands at 80% with
its survivors reasoned in `doc/verification.rst`, and the layout adds about 45,000 cells to the
synthesized 71,178, most of them buffers for setup at the 714 ps clock.

## Release 1.0

Release 1.0 is commit f220581, whose RTL, constraints, flow and checks are those of a04f990; the
commits between them change only documents and run records. Run r11 gave SIGNOFF PASS with
`--release` on a04f990. A tag `v1.0` was made on f220581 where the release was built, but a
clone need not hold it. To rebuild release 1.0, check out f220581 and run
`make signoff SIGNOFF_ARGS=--release`, which compares its figures with that commit's
`runs/signoff.csv`. It contains the RTL and testbench, the constraints of both modes, the flow
from the derived libraries to the GDS with its ECO stage, the sign-off configuration, and
`make handoff`, which builds the views that `doc/integration.rst` lists. The release run's
record is the r11 section of `runs/r10_closure.rst`.

## Release 1.1

The 1.1 candidate is the commit that carries this section; its RTL, constraints, flow and checks
are those of edac170, on which run r12 was made, and the commits after edac170 change only
documents, run records, `runs/signoff.csv` and the tools' log excerpts. It is not released:
its sign-off is OPEN on the area goal, and the release bar allows nothing open. Against release
1.0 it changes:

- Constant SRAM pins hang on one tie and a small buffer tree for each macro and value (304 cells
  for 3,837), sized for the sign-off's slew on constant nets.
- The scan chains are stitched again after the clock tree, by clock gate and leaf buffer, which
  took the scan inputs under the hold margin from about 670 to about 70.
- Both hold repairs and the ECO's use the kit's delay cells; the cells on the scan inputs' paths
  are kept from the functional-mode repairs. Hold cells fell from 6,178 to 3,453.
- The ECO stage counts its misses after the last round and fails on any left; route and ECO share
  one detailed-route proc.
- The hand-off models are checked at a second operating point, and their output tables are read
  at the pin's own load; only the hand-off writes the abstract and SDC.
- The functional constraints state the true reach of `rst_n`; the documents pass a parser check.

Together these took the routed block from 119,759 to 116,593 placed cells, from 17,719.8 to
17,315.5 um2 and from 258.9 to 258.3 mW, with setup at +22.1 ps and hold at +6.3 ps in sign-off.
Release 1.0 is rebuilt from f220581 as its section says.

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
`check-cells` (SLVT share, scan flops and the 90,000 placed-cell target of the routed netlist),
`check-final` (outline, utilization, macros, keep-outs, pins, layers and scan chains of the
routed layout) and `check-ir` (static IR drop). A check whose miss `signoff/pending` lists under
its own key is reported open, in `make signoff` as in CI. `make equiv` proves the last flow
netlist equal to the RTL through the flow netlists before it, and `make equiv-test` shows that it
fails on a netlist with two gate inputs swapped. `make check-abstract` and `make check-models`
hold the hand-off abstract to the routed layout and each timing model to the flat routed block,
at the constraints' operating point and at 20 fF and a 30 ps clock transition. `make check-docs`
parses every document. The slack gate of CI reads the logs of the placement, clock tree, shift
hold, route and ECO stages.

CI (`make ci`) runs the sign-off's function checks beside synthesis and the layout, and once the
layout is built, its checks side by side in lanes. Each step writes `build/ci/STEP.log` and a
PASS, FAIL or OPEN line, and the summary lists every step with its time. `.ci/run` on a clean checkout of commit a532523 (the layout code of edac170, r12's figures, and
the own checks' pending rule in one make target) passed 26 steps in 15 minutes with no failure, the hand-off views and their checks among them,
and reported the two listed misses (the placement's slack gate and the placed-cell target) as open.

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
