# Busselton-VBS

Busselton-VBS is the visibility-buffer quad sorter of an automotive cockpit GPU. It takes the
quads of a 32x32-pixel tile from the hidden-surface-removal unit at four quads a cycle, sorts them
by draw in submission order with a two-pass radix sort, and sends them to shader dispatch as
warps of eight slots of one draw. One flat block on ASAP7 at 1.4 GHz, with 25 SRAM macros, placed
four times in the GPU.

![placed block](doc/images/busselton_vbs_placed.png)

The placed block without wires (`make picture-small`, the 1.2 layout of run r16): SRAM macros in
green in two rows of record storage with the descriptor storage and the draw-state table at the
east end, the channels between them in black, the logic in grey, the input stream's pins on the
west edge, the warp output on the east edge and clock, reset, test and scan pins on the south
edge. The tie trees of the constant macro pins are too small to show at this scale. The routed
layouts are in `doc/images/`: `busselton_vbs_routed_1_2.png` (run r16's layout,
`scripts/layout_picture.tcl` on its final DEF), `busselton_vbs_routed_1_1.png` (run r13) and
`busselton_vbs_routed.png` (release 1.0, run r08).

## Targets

Release 1.0 was measured by run r11, `make signoff SIGNOFF_ARGS=--release` from a clean checkout
of a04f990, release 1.1 by run r13, `make signoff SIGNOFF_ARGS=--record` from a clean checkout
of 210057f, and release 1.2 by run r16, `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of ee55cb8, except where a row names another run. Run r17, the same command on
5e490b0, signed off the same layout on the workload as it now stands, and gives the rows of
tile rate, first-warp latency and power. Flow slacks are from the stage logs of the same build.
Slacks are at SS with the derates unless a corner is named. Figures that rest on an SRAM path
are estimates, because the macro views are typical-only. The workload of release 1.2 holds 16
full tiles of 32 draws, which the earlier workload did not hold, and ends with 32 tiles whose
sorted groups start two new draws (from 5e490b0).

| target | limit | 1.0 (r11, a04f990) | 1.1 (r13, 210057f) | 1.2 (r16, ee55cb8) |
|---|---|---|---|---|
| tile rate (`bench_tile_cycles`) | at most 106 cycles | 91 | 91 | 116, missed, listed open (r17); 94 on the workload of r16, where the RTL of 1.1 gives 107 |
| first-warp latency (`bench_first_warp_cycles`) | at most 128 cycles | 108 | 108 | 157, missed, listed open (r17); 112 on the workload of r16, where the RTL of 1.1 gives 141 |
| setup slack, func, SS | 0 ps; from 1.1 at least +10 in sign-off | +13.0 placed, +18.8 clock tree, +11.3 routed; +22.6 sign-off | +16.5 placed, +12.1 clock tree, +12.7 routed; +22.1 sign-off | -29.2 placed (listed, `place_setup_slack`), +7.7 clock tree, +22.3 routed, +19.8 after the leakage recovery; +27.0 sign-off |
| hold slack, func and shift, FF | 0 ps; from 1.1 at least +5 in sign-off | +6.3 routed; +6.2 sign-off | +7.1 routed; +6.6 sign-off | +7.6 routed, +7.3 after the leakage recovery; +7.2 sign-off |
| setup slack, shift, SS | 0 ps | +4,610.1 sign-off | +4,571.5 sign-off | +4,544.4 sign-off |
| max transition and capacitance | 80 ps data, 45 ps clock | met, electrical 13 of 13 | met, electrical 13 of 13; worst clock pin 41.1 ps | met, electrical 13 of 13; worst clock pin 39.8 ps |
| design rules | no violation | none, drc 3 of 3 (258 rules) | none, drc 3 of 3 (258 rules) | none, drc 3 of 3 (258 rules) |
| clock insertion at SS | at most 380 ps | 355.4 ps | 353.1 ps (own script) | 352.4 ps (own script) |
| clock skew at SS | at most 60 ps | 50.5 ps | 49.8 ps (own script) | 44.7 ps (own script) |
| clock slew at SS | 45 ps | 40.1 ps clock pins, 41.0 ps tree cells | 40.9 ps clock pins, 41.3 ps tree cells (own script) | 40.1 ps clock pins, 40.6 ps tree cells (own script) |
| trunk wire on M6 and M7 | at least 95% | 99.4% | 99.3% of 1,448.2 um | 99.3% of 1,375.2 um |
| static IR drop at SS | at most 2.5% | 1.22% VDD, 1.12% VSS (sign-off) | 1.22% VDD, 1.12% VSS (sign-off); 0.91% and 1.00% own script at the clock tree stage | 1.22% VDD, 1.12% VSS (sign-off); 1.08% and 1.02% own script at the clock tree stage |
| die area (`die_area_um2`) | 32,750 to 32,760 um2 | 32,757.8 | 32,757.8 | 32,757.8 |
| SLVT share of the cells | at most 28% | 12.12% (run b01) | 12.23% (run b01) | 8.9% (`check-cells`, r16; 15.8% before the leakage recovery) |
| placed standard cells | from 1.1: at most 90,000 (plan 80,000) | 119,759 | 119,649, missed, listed open (`runs/g02_area_recovery.rst`, `runs/g12_xp_cells.rst`) | 126,555, missed, listed open (`placed_cells`) |
| cell area (`cell_area_um2`) | from 1.1: at most 16,500 um2 | 17,719.8 | 16,152.0 | 16,741, missed, listed open |
| power on the workload (`power_mw`) | from 1.1: not above 258.9 mW | 258.9 (logic 33.1); 261.16 on the workload of 1.2 (run b01) | 256.9 (logic 31.2; SRAMs 225.7); 259.03 on the workload of 1.2 (run b01) | 260.70 (logic 34.8; SRAMs 225.9), missed, listed open (r17); 258.71 (logic 33.0) on the workload of r16 |
| coverage | 90% of lines and branches | 99.5% / 99.4% | 99.5% / 99.4% | 99.6% / 99.6% |
| mutants | 85% of all, 70% of control | 93.3% / 80.0% | 93.3% / 80.0% | 93.3% / 75.0% |
| router violations | 0 | 0 | 0 after routing and after the ECO stage | 0 after routing and after the ECO stage |
| equivalence of the routed netlist | proved | proved through place, cts, route and ECO netlists; sign-off equiv and rtl | proved through the synthesized, place, cts, route and ECO netlists, scan_en held low in the steps (log excerpt in `tools/`); sign-off equiv and rtl | proved through the synthesized, place, cts, route and ECO netlists (`make equiv` in CI); sign-off equiv, and rtl with 276 of 22,317 registers' next states on random runs |
| hand-off timing models | within 2 ps of the flat block | every port group at SS, TT and FF | every port group at SS, TT and FF, at the constraints' point and at 20 fF and 30 ps clock transition (`make check-models` in CI on 210057f) | every port group at SS, TT and FF, at both points (`make check-models` on the same DEF, a9ea3eb2) |

## Status

Release 1.2 is laid out from its RTL and is not signed off. Run r17
(`runs/r17_workload.rst`), `make signoff SIGNOFF_ARGS=--record` from a clean checkout of
5e490b0 with `build/` and `HOME` empty, rebuilt the layout of run r16 (final DEF a9ea3eb2) and
ended in SIGNOFF OPEN with 27 checks passed and only `goals` open, with four listed goals: the
tile rate (116 cycles), the first-warp latency (157 cycles), the cell area (16,741 um2) and power
on the workload (260.70 mW). Every other check passed (frozen, antenna, rebuilt, levels, faults
and record not applicable), with setup at +27.0 ps at SS, hold at +7.2 ps at FF and an SLVT
share of 8.9%. `runs/signoff.csv` was committed from it. `--release` was not run, because it
accepts no open item. Run r16 (`runs/r16_release_1_2.rst`), on ee55cb8 and the workload before
its last 32 tiles, had only the cell area open, with a tile rate of 94, a first-warp latency of
112 and power at 258.71 mW.

Closed for release 1.2: the specification, interface and integration notes, the reference model
and bench cases, the RTL with the mixed flag, the compactor's read-ahead of table entries and its
pairing of a group's two segments in one cycle at every lane count, synthesis, the layout through
routing, the ECO stage with its leakage recovery and the GDS, setup and hold in both modes at
every corner, electrical limits, drc, lvs, IR drop, the equivalence of the routed netlist, the
hand-off views and their checks, the specification's Sizing table (run b04), and every sign-off
check but the goals below.

Open, in `signoff/pending` with their causes:

- `busselton_vbs:goals:bench_tile_cycles` and `busselton_vbs:goals:bench_first_warp_cycles`:
  116 and 157 cycles against 106 and 128. The workload's last 32 tiles have sorted groups that
  start two new draws, fine and coarse, and run at 118 and 128 cycles a tile, and the second
  tile of each set sends its first warp 155 or 157 cycles after its last beat. Such a group makes
  two warps, which leave one a cycle, so the compactor takes two cycles a group, and the gather
  holds half B and the record slot longer for the next tile. In the simulator only table reads
  that never wait and about four more groups of records between the gather and the compactor,
  some 3,300 flops, bring the figures within the goals (run b05), which the cell-area goal
  leaves no room for, so the RTL is not changed (review row H6).
- `busselton_vbs:goals:power_mw`: 260.70 mW against 258.9 on the workload with those tiles,
  which keep the compactor and the output register busy: the logic draws 34.8 mW against 33.0
  on the workload of r16, where the same layout read 258.71 mW.
- `busselton_vbs:goals:cell_area_um2`: 16,741 um2 against the goal of 16,500 that release 1.1
  set. The mixed flag and the compactor's read-ahead and pairing add about 320 um2 in synthesis,
  which the layout's buffering and repairs grow. Downsizing every cell off the clock tree with
  over 40 ps of slack to its smallest equivalent would save 59 um2 (run r16), and a recovery of
  area and power on the routed block was taken back (run r15).
- `place_setup_slack`: the place stage ends 29.2 ps short of setup, on the path that gives the
  trailing block's rank of a pair's second segment. The clock tree stage's repair takes the block
  to +7.7 ps and sign-off reads +27.0. A version that counted that rank on a chain of its own met
  +13.7 ps at placement, but its layout drew 329 more clock-gate copies and missed the power goal
  at 260.28 mW, so it was taken back (run n08 in `runs/r16_release_1_2.rst`).
- `placed_cells`: 126,555 placed cells against the target of 90,000 (own check `check-placed`).
  The xp cells that took the area of release 1.1 under its goal map the same logic in more,
  smaller cells.

The project's own checks all passed on the layout of r16 and again in r17, but `check-placed`, which is listed,
and CI's slack gate passes the place stage's listed miss.
The hand-off views of that layout pass `check-abstract`, `check-models` and `check-handoff-sdc`
at both operating points (another build of the same DEF, a9ea3eb2).

Release 1.1 is signed off. Run r13, `make signoff SIGNOFF_ARGS=--record` from a clean checkout of
210057f, alone on the machine, ended in SIGNOFF PASS with 28 checks passed (frozen, antenna,
rebuilt, levels, faults and record not applicable). Run r14, `signoff run
signoff/busselton_vbs.toml --release` on that build, ended in SIGNOFF PASS with 29 checks passed
and nothing open. Run records are in `runs/`, with the table in `runs/README.rst`.

Known weaknesses are listed in `doc/design_review.rst` and in the run records: an H-tree end copy
far from its level-2 buffer can break the 45 ps clock slew limit once routed, which no stage
repairs, and nothing holds the key buffer to the placement that avoids it (C8; run r15); with a
fifth of the quads partly covered and fine and coarse draws mixed, about one pair of segments in
ten still takes two cycles at five to seven lanes, so such tiles run at 112 cycles against 108 at
six lanes (H2; run b03); tiles whose sorted groups start two new draws miss the rate and latency
limits (H6; run b05, listed above); hold at FF stands at +7.2 ps in sign-off; and the control draw of the
mutant check stands at 75% against a bar of 70%, with its survivors reasoned in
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

Release 1.2 has no release commit, since its sign-off has not passed; its figures are those of
run r16 on ee55cb8 and, for the workload's figures, of run r17 on 5e490b0. Against release 1.1
it changes:

- A fine slot whose quad's covered pixels carry more than one draw ID sets slot bit 94, and such
  a quad never merges into a coarse slot (`doc/interface.rst`, section Mixed quads). The writer
  keeps the flag in record bit 124 in place of the reserved input bit.
- The compactor reads the table entries of new draws one a cycle ahead of its group register,
  from an eight-entry queue, and sends a group's two segments in one cycle, fine or coarse: the
  head segment closes its draw's warp and the second starts the next. Tiles of 16 and 32 draws on
  aligned groups then run at the rate of tiles of one draw at four to eight lanes (runs b02 and
  b03).
- The workload holds 8 fine and 8 coarse tiles of 32 draws, and ends with 32 tiles whose sorted
  groups start two new draws, so the throughput goals cover tiles with many draws; the latter
  miss them (run b05).
- The ECO stage moves cells off the clock tree one Vt flavour slower where their paths keep over
  45 ps of setup, and takes steps back on paths that end under its margins: 19,242 cells, and
  258.71 mW against 259.34 before (run r16).
- The placed-cell target is an own check of its own (`check-placed`), so that its listed miss
  hides no fault of `check-cells`.

Run r15 (`runs/r15_release_1_2.rst`) signed off the first layout of the 1.2 RTL on 25127d1, in
which a group's segments went on together only when the first filled its warp exactly: SIGNOFF
OPEN with the area and power goals listed (16,682 um2, 260.54 mW).

The mixed flag was first made as a functional ECO on the routed block of release 1.1: the patch
`eco/mixed_quads.patch`, the ECO stage `eco/eco1.tcl` with its settings, register list and make
include `eco/eco.mk`, and the configuration `eco/busselton_vbs_eco1.toml` (runs e1 and e2).
Its sign-off missed the `[frozen]` placement, so the change went into `rtl/` and the block was
laid out again. Those files stay in the tree, outside the build and CI. They run at commit
5f3d7bc, where `make eco1-final` builds the ECO layout.

Release 1.1 is rebuilt from cf185bf and 1.0 from f220581, as their sections say.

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
`check-cells` (SLVT share, scan flops and macros of the routed netlist), `check-placed` (the
90,000 placed-cell target),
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
PASS, FAIL or OPEN line, and the summary lists every step with its time. `.ci/run` on a clean
clone of 1624590 with an empty HOME passed 27 steps with no failure in 801 s, among them the
layout of release 1.2 (final DEF a9ea3eb2, as in r16 and r17), its equivalence proof and the
hand-off views with their checks, and reported the two listed items `place_setup_slack` (its
place-stage slack gate) and `placed_cells` as open. The commits after ee55cb8, on which run r16
was made, change documents, run records, pictures, `runs/signoff.csv`, `signoff/pending`, the
workload (19d0232) and the case generator's code with every case unchanged (1624590), carry a change of the compactor (0f2103d) and its reversal (4469258), which
leave the RTL as it was, and name the leakage recovery's hold floor once in `flow/eco.tcl`
(ac47c2c), which leaves the final DEF as it was.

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
| `eco/` | the mixed-quad ECO on the routed block of release 1.1, outside the build (see Release 1.2) |
| `tools/` | everything that names the flow's tools |
| `doc/` | specification, interface, review, verification, integration notes |
| `runs/` | run table and records |
