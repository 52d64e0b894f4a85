# Busselton-VBS

Busselton-VBS is the visibility-buffer quad sorter of an automotive cockpit GPU. It takes the
quads of a 32x32-pixel tile from the hidden-surface-removal unit at four quads a cycle, sorts them
by draw in submission order with a two-pass radix sort, and sends them to shader dispatch as
warps of eight slots of one draw. One flat block on ASAP7 at 1.4 GHz, with 25 SRAM macros, placed
four times in the GPU.

![placed block](doc/images/busselton_vbs_placed.png)

The placed block without wires (`make picture-small`, the 1.3 layout of run r22): SRAM macros in
green in two rows of record storage with the descriptor storage and the draw-state table at the
east end, the channels between them in black, the logic in grey, the input stream's pins on the
west edge, the warp output on the east edge and clock, reset, test and scan pins on the south
edge. The tie trees of the constant macro pins are too small to show at this scale. The routed
layouts are in `doc/images/`: `busselton_vbs_routed_1_3.png` (run r22's layout,
`scripts/layout_picture.tcl` on its final DEF, scaled by `scripts/scale_picture.py`),
`busselton_vbs_routed_1_2.png` (run r18), `busselton_vbs_routed_1_1.png` (run r13) and
`busselton_vbs_routed.png` (release 1.0, run r08).

## Targets

Release 1.1 was measured by run r13, `make signoff SIGNOFF_ARGS=--record` from a clean checkout
of 210057f, release 1.2 by run r18, the same from a clean checkout of d66a716, and release 1.3 by
run r22, `make signoff SIGNOFF_ARGS=--record` on 51c9f97, except where a row names another run.
Release 1.0's figures are in its section of `runs/r10_closure.rst` (run r11). Flow slacks are from
the stage logs of the same build. Slacks are at SS with the derates unless a corner is named.
Figures that rest on an SRAM path are estimates, because the macro views are typical-only. The
workload of release 1.2 holds 16 full tiles of 32 draws and 32 tiles whose sorted groups start two
new draws, and that of release 1.3 ends with 20 more whose sorted groups start three to eight new
draws.

| target | limit | 1.1 (r13, 210057f) | 1.2 (r18, d66a716) | 1.3 (r22, 51c9f97) |
|---|---|---|---|---|
| tile rate (`bench_tile_cycles`) | at most 106 cycles | 91 | 100 | 98 (103 on the RTL of 1.2) |
| first-warp latency (`bench_first_warp_cycles`) | at most 128 cycles | 108 | 124 | 110 (154 on the RTL of 1.2) |
| setup slack, func, SS | 0 ps; from 1.1 at least +10 in sign-off | +16.5 placed, +12.1 clock tree, +12.7 routed; +22.1 sign-off | -39.0 placed, -4.1 clock tree (both listed then), +24.2 routed, +21.4 after the ECO stage; +26.5 sign-off | +5.3 placed, +9.4 clock tree, +19.0 routed, +16.6 after the ECO stage; +21.4 sign-off |
| hold slack, func and shift, FF | 0 ps; from 1.1 at least +5 in sign-off | +7.1 routed; +6.6 sign-off | +6.8 routed, +6.6 after the ECO stage; +6.6 sign-off | +6.2 routed, +6.2 after the ECO stage; +6.4 sign-off |
| setup slack, shift, SS | 0 ps | +4,571.5 sign-off | +4,598.9 sign-off | +4,562.3 sign-off |
| max transition and capacitance | 80 ps data, 45 ps clock | met, electrical 13 of 13; worst clock pin 41.1 ps | met, electrical 13 of 13; worst clock pin 41.0 ps | met, electrical 13 of 13 (run r21 missed one data pin at 80.5 ps, see Status) |
| design rules | no violation | none, drc 3 of 3 (258 rules) | none, drc 3 of 3 (258 rules) | none, drc 3 of 3 |
| clock insertion at SS | at most 380 ps | 353.1 ps (own script) | 345.8 ps (own script) | 345.9 ps (own script) |
| clock skew at SS | at most 60 ps | 49.8 ps (own script) | 45.6 ps (own script) | 43.7 ps (own script) |
| clock slew at SS | 45 ps | 40.9 ps clock pins, 41.3 ps tree cells (own script) | 40.6 ps clock pins, 42.5 ps tree cells (own script) | 39.8 ps clock pins, 43.4 ps tree cells (own script) |
| trunk wire on M6 and M7 | at least 95% | 99.3% of 1,448.2 um | 99.3% of 1,363.5 um | 99.3% of 1,334.3 um |
| static IR drop at SS | at most 2.5% | 1.22% VDD, 1.12% VSS (sign-off); 0.91% and 1.00% own script at the clock tree stage | 1.22% VDD, 1.12% VSS (sign-off); 1.66% and 1.37% own script at the clock tree stage | 1.23% VDD, 1.12% VSS (sign-off); 1.48% and 1.74% own script at the clock tree stage |
| die area (`die_area_um2`) | 32,750 to 32,760 um2 | 32,757.8 | 32,757.8 | 32,757.8 |
| SLVT share of the cells | at most 28% | 12.23% (run b01) | 9.19% (`check-cells`) | 9.41% (`check-cells`) |
| placed standard cells | from 1.1: at most 90,000 (plan 80,000) | 119,649, missed, listed open (`runs/g02_area_recovery.rst`, `runs/g12_xp_cells.rst`) | 116,829, missed, listed open (`placed_cells`) | 119,830, missed, listed open (`placed_cells`) |
| cell area (`cell_area_um2`) | from 1.1: at most 16,500 um2 | 16,152.0 | 15,530.5 | 15,902.7 |
| power on the workload (`power_mw`) | from 1.1: not above 258.9 mW | 256.9 (logic 31.2; SRAMs 225.7); 259.03 on the workload of 1.2 (run b01) | 256.67 (logic 30.5; SRAMs 226.2) | 257.39 (logic 31.2; SRAMs 226.2) |
| coverage | 90% of lines and branches | 99.5% / 99.4% | 99.6% / 99.6% | 99.6% / 99.6% |
| mutants | 85% of all, 70% of control | 93.3% / 80.0% | 90.0% / 75.0% | 90.0% / 75.0% |
| router violations | 0 | 0 after routing and after the ECO stage | 0 after routing and after the ECO stage | 0 after routing and after the ECO stage |
| equivalence of the routed netlist | proved | proved through the synthesized, place, cts, route and ECO netlists, scan_en held low in the steps (log excerpt in `tools/`); sign-off equiv and rtl | proved through the synthesized, place, cts, route and ECO netlists (`make equiv` in CI); sign-off equiv, and rtl with 270 of 20,754 registers' next states on random runs | proved through the synthesized, place, cts, route and ECO netlists (`make equiv` in CI on 66b1ddd); sign-off equiv, and rtl with 272 of 21,358 registers' next states on random runs |
| hand-off timing models | within 2 ps of the flat block | every port group at SS, TT and FF, at the constraints' point and at 20 fF and 30 ps clock transition (`make check-models` in CI on 210057f) | every port group at SS, TT and FF, at both points (`make check-models` on the same DEF, a0543c41) | every port group at SS, TT and FF, at both points (`make check-models` on the same DEF, 4a6baf9c) |

## Status

Release 1.3 is signed off. Run r22 (`runs/r21_draw_starts.rst`), `make signoff
SIGNOFF_ARGS=--record` on 51c9f97, with `build/` seeded from the build of the same commit, built
the block (final DEF 4a6baf9c) and ended in SIGNOFF PASS with 28 checks passed (frozen, antenna,
rebuilt, levels, faults and record not applicable): tile rate 98 cycles, first-warp latency 110
cycles, cell area 15,903 um2 and power 257.39 mW on the workload, setup +21.4 ps at SS, hold
+6.4 ps at FF and an SLVT share of 9.41%. `runs/signoff.csv` was committed from it, and the
project's own checks passed but the listed `check-placed`. Run r23, `signoff run
signoff/busselton_vbs.toml -j 4 --release` on CI's build of 66b1ddd (the same final DEF), ended
in SIGNOFF PASS with 29 checks passed and nothing open, its record check matching all 18 figures
of `runs/signoff.csv`. The commits after 51c9f97 change documents, run records, pictures and
`runs/signoff.csv`.

Release 1.3 holds the limits of 128 and 106 cycles for full tiles without bank conflicts that
make at most 63 warps, wherever their sorted groups start new draws (run b07,
`doc/interface.rst`). Run r21, `make signoff SIGNOFF_ARGS=--record` on 3c879ee, the same RTL
before the ECO stage's port and slew rules, ended in SIGNOFF FAIL on its electrical check alone:
`out_ready` met logic with no buffer, and one data pin read 80.5 ps against 80. The ECO stage now
mends both on the routed block (51c9f97, review row H8). An earlier attempt on ea5dbbf was stopped
after its lock and design checks failed on a testbench change, which was taken back (3c879ee).

Closed for release 1.3: the RTL for tiles whose sorted groups start three to eight new draws (the
compactor's reads from its group register, the gather's waves during a hold, 16 descriptor
groups), the workload's 20 such tiles, the interface's condition for the limits, the
specification's Sizing table (run b07), the place and clock tree stages' setup, the ECO stage's
port buffers and slew margin, the hand-off views and their checks on DEF 4a6baf9c, the integration
notes' tables, and every sign-off check.

Open, in `signoff/pending` with its cause, a project's own check:

- `placed_cells`: 119,830 placed cells against the target of 90,000 (own check `check-placed`).
  The xp cells that took the area of release 1.1 under its goal map the same logic in more,
  smaller cells, and setup buffering for the 714 ps clock keeps most of the rest.

Known weaknesses are listed in `doc/design_review.rst` and in the run records:

- The claim for every tile of at most 63 warps rests on run b07's sweep of 61 cases and on an
  estimate of the worst tile (about 127 cycles to the first warp), not on a proof, and tiles with
  rank layouts other than the swept family were not run.
- The half-slot release gains only where the sorted order follows the quad order, so the Sizing
  table's rates span 83.2 to 90.9 cycles at eight lanes with the order of the draws.
- Setup at SS stands at +21.4 ps in sign-off, on the path from `out_ready` through the port's hold
  buffer, which the ECO stage put ahead of the fence's OA21 gate. Hold at FF stands at +6.4 ps.
- The power goal holds with 1.5 mW in hand (257.39 against 258.9 mW).
- An H-tree end copy far from its level-2 buffer can break the 45 ps clock slew limit once routed,
  which no stage repairs (C8; run r15).
- With a fifth of the quads partly covered and fine and coarse draws mixed, about one pair of
  segments in ten still takes two cycles at five to seven lanes (H2).
- The bench's rate rule fails the runs of long full-warp stretches at four and five lanes (runs
  b04, b06 and b07).
- The control draw of the mutant check stands at 75% against a bar of 70%, with its survivors
  reasoned in `doc/verification.rst`.

Release 1.2 is signed off by runs r18 and r19, release 1.1 by runs r13 and r14, and release 1.0
by run r11; their sections below give their commits. Run records are in `runs/`, with the table
in `runs/README.rst`.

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

Release 1.2 is commit cc40845, on which CI passed and run r19 was made. Its RTL, constraints,
layout scripts and sign-off configuration are those of d66a716, on which run r18 was made; the
commits between them change documents, run records, pictures and `runs/signoff.csv`, and the
floorplan check's spoiled input (cc40845). The commits after cc40845 up to 6c701c3 change
documents, run records and one line of RTL that gives the same netlist (94bf24c, run r20). Its
figures are those of run r18. To rebuild
release 1.2, check out cc40845 and run `make signoff SIGNOFF_ARGS=--release`, which compares its
figures with that commit's `runs/signoff.csv`. Against release 1.1 it changes:

- A fine slot whose quad's covered pixels carry more than one draw ID sets slot bit 94, and such
  a quad never merges into a coarse slot (`doc/interface.rst`, section Mixed quads). The writer
  keeps the flag in record bit 124 in place of the reserved input bit.
- The compactor reads the table entries of new draws one a cycle ahead of its group register,
  from an eight-entry queue, and sends a group's two segments in one cycle, fine or coarse: the
  head segment closes its draw's warp and the second starts the next. Tiles of 16 and 32 draws on
  aligned groups then ran at the rate of tiles of one draw at four to eight lanes (runs b02 and
  b03); with the half-slot release below, tiles of one draw now run faster (run b06).
- The workload holds 8 fine and 8 coarse tiles of 32 draws, and ends with 32 tiles whose sorted
  groups start two new draws, so the throughput goals cover tiles with many draws (runs b05 and
  b06).
- The writer stores each quad's draw in its record, and the gather reads the records and its
  descriptors straight from the macros' outputs; a tile starts in a slot whose lower half the
  gather has read; the compactor takes a group in the cycle that reads its last draw start; pass 2
  and the hand-off to the gather start a cycle earlier; and the output register, the skid and the
  sorter's first stage load only with data. The workload's tile rate went from 116 to 100 cycles
  and its first-warp latency from 157 to 124, the cell area from 16,741 to 15,530 um2 and power
  from 260.70 to 256.67 mW (runs b06 and r18).
- The ECO stage moves cells off the clock tree one Vt flavour slower where their paths keep over
  45 ps of setup, and takes steps back on paths that end under its margins: 19,242 cells, and
  258.71 mW against 259.34 before, on the layout of run r16.
- The placed-cell target is an own check of its own (`check-placed`), so that its listed miss
  hides no fault of `check-cells`.

Run r15 (`runs/r15_release_1_2.rst`) signed off the first layout of the 1.2 RTL on 25127d1, in
which a group's segments went on together only when the first filled its warp exactly: SIGNOFF
OPEN with the area and power goals listed (16,682 um2, 260.54 mW). Runs r16 on ee55cb8 and r17 on
5e490b0 (`runs/r16_release_1_2.rst`, `runs/r17_workload.rst`) signed off the layout before the
changes for groups of two new draws: SIGNOFF OPEN, with the cell area (16,741 um2) listed and, on
the workload that ends with such groups, the tile rate (116), the first-warp latency (157) and
power (260.70 mW) too.

The mixed flag was first made as a functional ECO on the routed block of release 1.1: the patch
`eco/mixed_quads.patch`, the ECO stage `eco/eco1.tcl` with its settings, register list and make
include `eco/eco.mk`, and the configuration `eco/busselton_vbs_eco1.toml` (runs e1 and e2).
Its sign-off missed the `[frozen]` placement, so the change went into `rtl/` and the block was
laid out again. Those files stay in the tree, outside the build and CI. They run at commit
5f3d7bc, where `make eco1-final` builds the ECO layout.

Release 1.1 is rebuilt from cf185bf and 1.0 from f220581, as their sections say.

## Release 1.3

Release 1.3's RTL, constraints, layout scripts and sign-off configuration are those of 51c9f97,
on which run r22 was made. The commits after it change only documents, run records, pictures and
`runs/signoff.csv`. Its figures are those of run r22. To rebuild release 1.3, check out the
newest of those commits and run `make signoff SIGNOFF_ARGS=--release`, which compares its figures
with that commit's `runs/signoff.csv`. Against release 1.2 it changes:

- The compactor takes the gather's offered group once its first draw start is read, and reads
  the group's other starts from its own group register, one a cycle, while the group's segments
  leave one a cycle. A group that starts eight new draws no longer stands in the offered register
  while its starts are read.
- The compactor tells the gather when it expects to take the offered group within two cycles
  (`take_soon`), and the gather goes on issuing record waves during a hold only then, so they
  land as the group leaves instead of being dropped and replayed.
- The gather's descriptor queue holds 16 groups, so pass 2 of the next tile starts eight groups
  earlier.
- The interface holds the limits for every full tile without bank conflicts that makes at most
  63 warps, and the workload ends with 20 tiles whose sorted groups start three to eight new
  draws. On the RTL of release 1.2 that workload gives a first-warp latency of 154 cycles, which
  fails the goal of 128 (run b07).
- The ECO stage moves the loads of an input port that meets logic behind a buffer, counts data
  slews from 78 ps on, and judges a cell's leakage step by the slowest slew on its output net
  (run r21, review row H8).

Synthesis gives 72,862 cells against 71,731, 604 more of them flops, for the descriptor queue and
the read state, and the layout 119,830 placed cells against 116,829. The cell area grew by 372 um2
to 15,903 um2 and power by 0.72 mW to 257.39 mW. The place and clock tree stages now meet setup
(+5.3 and +9.4 ps), so their rows left `signoff/pending`.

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
clone of 66b1ddd with an empty HOME passed 28 steps with no failure in 835 s, among them the
layout of release 1.3 (final DEF 4a6baf9c, as in run r22), its equivalence proof through the
synthesized, place, clock tree, route and ECO netlists, and the hand-off views with their checks,
and reported the listed item `placed_cells` as open. CI runs of release 1.2 are in its run
records (`runs/r18_draw_groups.rst`).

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
