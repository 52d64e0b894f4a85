# Busselton-VBS

Busselton-VBS is the visibility-buffer quad sorter of an automotive cockpit GPU. It takes the
quads of a 32x32-pixel tile from the hidden-surface-removal unit at four quads a cycle, sorts them
by draw in submission order with a two-pass radix sort, and sends them to shader dispatch as
warps of eight slots of one draw. One flat block on ASAP7 at 1.4 GHz, with 25 SRAM macros, placed
four times in the GPU.

![placed block](doc/images/busselton_vbs_placed.png)

The placed block without wires (`make picture-small`, the 1.1 layout of run r13): SRAM macros in
green in two rows of record storage with the descriptor storage and the draw-state table at the
east end, the channels between them in black, the logic in grey, the input stream's pins on the
west edge, the warp output on the east edge and clock, reset, test and scan pins on the south
edge. The tie trees of the constant macro pins (304 cells) are too small to show at this scale.
The routed 1.1 layout is in `doc/images/busselton_vbs_routed_1_1.png` (run r13's layout,
`scripts/layout_picture.tcl` on its final DEF), and that of release 1.0 in
`doc/images/busselton_vbs_routed.png` (run r08). The ECO layout of release 1.2 is in
`doc/images/busselton_vbs_eco1_routed.png` (run e1, `make eco-picture`), with the cells that the
ECO added in red.

## Targets

Release 1.0 was measured by run r11, `make signoff SIGNOFF_ARGS=--release` from a clean checkout
of a04f990, and release 1.1 by run r13, `make signoff SIGNOFF_ARGS=--record` from a clean checkout
of 210057f, except where a row names another run. Flow slacks are from the stage logs of the same
build. Slacks are at SS with the derates unless a corner is named. Figures that rest on an SRAM
path are estimates, because the macro views are typical-only.

| target | limit | 1.0 (r11, a04f990) | 1.1 (r13, 210057f) | 1.2 ECO (e1 on 5cfcb16, e2 on 28c0f90) |
|---|---|---|---|---|
| tile rate (`bench_tile_cycles`) | at most 106 cycles | 91 | 91 | 91 (mixed share run: 92) |
| first-warp latency (`bench_first_warp_cycles`) | at most 128 cycles | 108 | 108 | 108 |
| setup slack, func, SS | 0 ps; 1.1: at least +10 in sign-off | +13.0 placed, +18.8 clock tree, +11.3 routed; +22.6 sign-off | +16.5 placed, +12.1 clock tree, +12.7 routed; +22.1 sign-off | +15.6 ECO stage; +24.9 sign-off |
| hold slack, func and shift, FF | 0 ps; 1.1: at least +5 in sign-off | +6.3 routed; +6.2 sign-off | +7.1 routed; +6.6 sign-off | +7.0 ECO stage; +6.5 sign-off |
| setup slack, shift, SS | 0 ps | +4,610.1 sign-off | +4,571.5 sign-off | met, slack 42 of 42 |
| max transition and capacitance | 80 ps data, 45 ps clock | met, electrical 13 of 13 | met, electrical 13 of 13; worst clock pin 41.1 ps | met, electrical 13 of 13 |
| design rules | no violation | none, drc 3 of 3 (258 rules) | none, drc 3 of 3 (258 rules) | none, drc 3 of 3 |
| clock insertion at SS | at most 380 ps | 355.4 ps | 353.1 ps (own script) | 353.8 ps (own script) |
| clock skew at SS | at most 60 ps | 50.5 ps | 49.8 ps (own script) | 50.0 ps (own script) |
| clock slew at SS | 45 ps | 40.1 ps clock pins, 41.0 ps tree cells | 40.9 ps clock pins, 41.3 ps tree cells (own script) | 42.4 ps clock pins, 41.3 ps tree cells (own script) |
| trunk wire on M6 and M7 | at least 95% | 99.4% | 99.3% of 1,448.2 um | 99.3% of 1,448.1 um |
| static IR drop at SS | at most 2.5% | 1.22% VDD, 1.12% VSS (sign-off) | 1.22% VDD, 1.12% VSS (sign-off); 0.91% and 1.00% own script at the clock tree stage | 1.22% (sign-off); 0.95% and 0.97% own script, routed |
| die area (`die_area_um2`) | 32,750 to 32,760 um2 | 32,757.8 | 32,757.8 | 32,757.8 |
| placed standard cells | 1.1 target: at most 90,000 (plan 80,000) | 119,759 | 119,649, missed, listed open (`runs/g02_area_recovery.rst`, `runs/g12_xp_cells.rst`) | 122,039, missed, listed open (`eco1_placed_cells`) |
| cell area (`cell_area_um2`) | 1.1 goal: at most 16,500 um2 | 17,719.8 | 16,152.0 | 16,425.7 |
| power on the workload (`power_mw`) | 1.1 goal: not above 258.9 mW | 258.9 (logic 33.1) | 256.9 (logic 31.2; SRAMs 225.7) | 257.5 |
| coverage | 90% of lines and branches | 99.5% / 99.4% | 99.5% / 99.4% | 99.6% / 99.5% |
| mutants | 85% of all, 70% of control | 93.3% / 80.0% | 93.3% / 80.0% | 93.3% / 80.0% |
| router violations | 0 | 0 | 0 after routing and after the ECO stage | 0 |
| equivalence of the routed netlist | proved | proved through place, cts, route and ECO netlists; sign-off equiv and rtl | proved through the synthesized, place, cts, route and ECO netlists, scan_en held low in the steps (log excerpt in `tools/`); sign-off equiv and rtl | ECO netlist proved against the patched RTL through its synthesis (`make eco-equiv`); sign-off equiv and rtl passed (e2) |
| hand-off timing models | within 2 ps of the flat block | every port group at SS, TT and FF | every port group at SS, TT and FF, at the constraints' point and at 20 fF and 30 ps (`make check-models` in CI on 210057f) | every port group at SS, TT and FF, at both points (`make check-models` on the ECO layout, ec76b11) |

## Status

Release 1.2, the mixed flag of slot bit 94 (see `doc/interface.rst`, section Mixed quads), is
built as a functional ECO on the routed block of release 1.1 and is not signed off: its
`[frozen]` placement and two of its own goals miss. Run e2 (`runs/e2_release_runs.rst`) is
`make signoff SIGNOFF_ARGS=--release` from a clean checkout of 28c0f90 with `build/` empty. It
rebuilt both layouts byte-identical to r13's and e1's. `busselton_vbs` ended in SIGNOFF PASS with
29 checks passed and nothing open. `busselton_vbs_eco1` ended in SIGNOFF FAIL with 28 checks
passed, failing only the listed items `frozen` (placement) and `goals` (`cells_moved`,
`cells_added`); its record check found e1's figures again. The own checks of both layouts passed
but the listed cell counts. Run e1 (`runs/e1_mixed_quads.rst`, `make signoff
SIGNOFF_ARGS=--record` on 5cfcb16) wrote `runs/signoff.csv` for both names. The ECO's sign-off
figures: setup +24.9 ps at SS, hold +6.5 ps at FF, 16,425.7 um2 and 257.5 mW (both within the
1.1 goals), tile rate 91 and first-warp latency 108 cycles. `make handoff` builds the views of
the ECO layout, and `check-models`, `check-abstract` and `check-handoff-sdc` pass on them at both
operating points (ec76b11).

Open for 1.2, in `signoff/pending` with their causes: the `[frozen]` placement check and the
goals `cells_moved` (1,677 start cells moved by the ECO's repair, against 0) and `cells_added`
(2,504 against 2,500), and the placed cells of the ECO layout (122,039). Every way tried to keep
the start cells in place left the change's paths short, because the release layout's rows at the
writer are 91 to 92% full (run e1). Release 1.2 has no release commit.

Release 1.1 is signed off. Run r13, `make signoff SIGNOFF_ARGS=--record` from a clean checkout of
210057f, alone on the machine, ended in SIGNOFF PASS with 28 checks passed (frozen, antenna,
rebuilt, levels, faults and record not applicable), and `runs/signoff.csv` was committed from it.
The project's own checks all passed after it, but `check-cells`, which is open at 119,649 placed
cells against the 1.1 target of 90,000, as listed. Run r14, `signoff run
signoff/busselton_vbs.toml --release` on that build, ended in SIGNOFF PASS with 29 checks passed
and nothing open. Run records are in `runs/`, the table in `runs/README.rst`, the area work in
`runs/g02_area_recovery.rst` and `runs/g12_xp_cells.rst`, and both sign-off runs in
`runs/r13_signoff.rst`. The figures of this README come from r13 and r14 unless a row names
another run.

Closed: the specification, interface and integration notes, the reference model and bench, the
frozen RTL (b7f546b), synthesis, floorplan, placement with 16 scan chains stitched again after the
clock tree, the clock tree, routing, the ECO stage, the GDS, the hand-off views and their checks
at two operating points, setup and hold in both modes at every corner, drc, lvs, IR drop, power,
the equivalence of the routed netlist, every sign-off check, and the 1.1 goals for cell area and
power.

Open, in `signoff/pending` with its cause:

- `placed_cells`: 119,649 placed cells against the 1.1 target of 90,000 (own check). The xp cells
  that took the area under its goal map the same logic in more, smaller cells.

Known weaknesses are listed in `doc/design_review.rst` and in the run records: an H-tree end copy
far from its level-2 buffer can break the 45 ps clock slew limit once routed, which no stage
repairs (C8; the 1.1 layout's copy reads 36.5 ps); the three layout settings made for the new
netlist were tried on one placement draw; hold at FF stands at +6.6 ps in sign-off, on a scan
link; and the control draw of the mutant check stands at 80% with its survivors reasoned in
`doc/verification.rst`.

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

Release 1.1 is commit cf185bf. Its RTL, constraints, flow and checks are those of 210057f, on
which runs r13 and r14 were made; the commits between them change only documents, run records,
pictures and `runs/signoff.csv`. Commit 5478964 then named the equivalence chain and the
floorplan check's start limit once each in the Makefile and the check script, with no change of
behaviour: `make equiv`, `equiv-test`, `check-floorplan` and `check-floorplan-test` passed after
it, the check still failed the 64.1% copy, and CI on 5478964 passed as on cf185bf. To rebuild
release 1.1, check out cf185bf and run `make signoff SIGNOFF_ARGS=--release`, which compares its
figures with that commit's `runs/signoff.csv`.

Against release 1.0 it changes:

- Synthesis maps with the kit's small xp logic gates, which both synthesis and the layout had
  barred after the platform, lets the 129 registers that hold a constant or equal another go, and
  runs at high effort. The layout keeps the xp inverters and the HB delay cells barred outside
  hold repair (run g12).
- Constant SRAM pins hang on one tie and a small buffer tree for each macro and value (304 cells
  for 3,837), sized for the sign-off's slew on constant nets.
- The scan chains are stitched again after the clock tree, by clock gate and leaf buffer, which
  took the scan inputs under the hold margin from about 670 to about 70.
- Both hold repairs and the ECO's use the kit's delay cells; the cells on the scan inputs' paths
  are kept from the functional-mode repairs.
- The clock gates are sized from ICGx2 up; the route stage repairs setup to 10 ps on its
  estimates, and the ECO stage repairs slew with a tenth in hand, counts setup under 5 ps as a
  miss, counts its misses after the last round and fails on any left.
- The equivalence chain starts from the synthesized netlist; the floorplan check holds the
  starting utilization to at most the planned 62% and a point.
- The hand-off models are checked at a second operating point, and their output tables are read
  at the pin's own load; only the hand-off writes the abstract and SDC.
- The functional constraints state the true reach of `rst_n`; the documents pass a parser check.

Together these took the routed block from 17,719.8 to 16,152.0 um2 and from 258.9 to 256.9 mW
(logic 33.1 to 31.2 mW), with setup at +22.1 ps and hold at +6.6 ps in sign-off; the placed cells
went from 119,759 to 119,649, against a target of 90,000 (`runs/g02_area_recovery.rst` and
`runs/g12_xp_cells.rst`). Release 1.0 is rebuilt from f220581 as its section says.

## Release 1.2

Release 1.2 adds the mixed flag: a fine slot whose quad's covered pixels carry more than one
draw ID sets slot bit 94, and such a quad never merges into a coarse slot. It is made as a
functional ECO on release 1.1's routed database, which `make` still builds byte-identical to run
r13's. The RTL, model and testbench change is `eco/mixed_quads.patch`, which `make eco1-final`
applies to a copy under `build/eco`; the copy is synthesized with the 1.1 settings, the
registers that differ are checked against `eco/registers.expected`, and `eco/eco1.tcl` adds the
new logic, its clocks and scan links to the routed block, routes and repairs it
(`runs/e1_mixed_quads.rst`). Its sign-off configuration is `signoff/busselton_vbs_eco1.toml`.
The review of release 1.1 (G1 to G6 in `doc/design_review.rst`) brought plain hand-off SDCs, one
for each mode and corner, with a check against the project's, and the findings on the scripts,
the floorplan test and the small picture. `make handoff` builds the views of the ECO layout
(`HANDOFF_LAYOUT=build/layout` gives those of 1.1); before 5615cec the abstract and the timing
models were written from the 1.1 database whatever the layout named, which was why the ECO's
models had missed their check. Release 1.2 has no release commit, since its sign-off has not
passed. Release 1.1 is rebuilt from cf185bf and 1.0 from f220581, as their sections say.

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
netlist equal to the RTL through the synthesized netlist and the flow netlists before it, and `make equiv-test` shows that it
fails on a netlist with two gate inputs swapped. `make check-abstract` and `make check-models`
hold the hand-off abstract to the routed layout and each timing model to the flat routed block,
at the constraints' operating point and at 20 fF and a 30 ps clock transition, and
`make check-handoff-sdc` requires the same slack at every port under the plain hand-off SDCs as
under ours, in both modes at every corner. `make check-docs`
parses every document. The slack gate of CI reads the logs of the placement, clock tree, shift
hold, route and ECO stages.

CI (`make ci`) runs the sign-off's function checks beside synthesis and the layout, and once the
layout is built, its checks side by side in lanes. Each step writes `build/ci/STEP.log` and a
PASS, FAIL or OPEN line, and the summary lists every step with its time. `.ci/run` on a clean checkout of the release commit cf185bf (the layout and checks of r13) passed
27 steps in 16 minutes with no failure, the hand-off views and their checks among them, and
reported the listed placed-cell target as open; on 210057f it had given the same in 13 minutes. On 061de67, `.ci/run` on a clean clone with an empty HOME passed 34 steps with no failure,
among them the ECO through its routing, its equivalence proof and the hand-off views of the ECO
layout with their checks, and reported the two listed placed-cell counts as open, in 1,284 s.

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
