# bellingham-dpc

bellingham-dpc is the defect patch capture buffer of one sensor tap in a
patterned-wafer inspector's front-end ASIC. It keeps the last 32 lines of the
test, reference and difference images, crops a 16 x 16 patch of all three
planes around each blob that the detector reports, and sends the patches on a
128-bit AXI4-Stream to the link block. It also carries the neighbouring tap's
136-bit bus through its outline in exactly two cycles and sits on the chip's
register ring. The block is built flat in IHP SG13G2 with ten kit SRAMs and
three crop engines, and closes at 115 MHz at the slow corner.

Release 1.1 carries 680 spare cells in its base layers and adds a patch FIFO
high-water mark to the ring's counter snapshot, made as a metal-only ECO on
those spares ([doc/spare_cells.rst](doc/spare_cells.rst),
[doc/eco.rst](doc/eco.rst)).

![Routed layout of release 1.1](doc/images/layout.png)

## Targets and results

Figures of release 1.1's recorded sign-off: `make signoff SIGNOFF_ARGS=--record`
on commit `a1ef2ea` for 1.1-base (`signoff/dpc.toml`), and `signoff run
signoff/dpc_eco.toml --record` on commit `17a0fad` for the released ECO'd
layout, whose figures the table gives ([runs/17](runs/17_release_1_1.rst),
figures of both in [runs/signoff.csv](runs/signoff.csv)). Sign-off times the
slow corner (1.08 V, 125 C) for setup and the fast corner (1.32 V, -40 C) for
hold, with extracted parasitics scaled 1.12 and 0.88 and 5% OCV. The
project's own checks ran on each layout, and the views' checks on the
released one.

| target (specification) | result |
|---|---|
| core_clk 115 MHz (8.695 ns), setup uncertainty 3% | setup slack +1.599 ns, hold slack +0.101 ns |
| link_clk 100 MHz, ring_clk 20 MHz, asynchronous | setup of both clocks and every crossing bound at least +1.599 ns (the block's worst); port skew 0.024 and 0.006 ns |
| hold 50 ps uncertainty, both modes, slow and fast corners | worst hold +0.101 ns (fast, both modes); worst removal +0.018 ns (`core_rst_n` into its synchronizer, mode `shift`, fast) |
| port budgets (pixels 3.5, records 3.9, pass-through 4.3, stream 5.0, ring 20 ns) | sign-off `sdc`, `clocks` and `slack` pass; port skew at most 0.074 ns |
| scan shift at 25 MHz, eight chains within 5% | chains of 1,104 to 1,105 flops (0.09%) with the spare flops, each shifted through in simulation on both layouts; 3 lockup latches |
| clock gating | 188 clock gates (`sg13g2_slgcp_1`) |
| SRAM clocks 0.3 to 0.6 ns ahead of the registers | 0.346 to 0.492 ns at the slow corner, extracted |
| 1.4:1 outline at 52% starting utilization | core 2,390.4 x 1,708.6 um (1.40), die 4,173,354 um2 (goal at most 4,173,355), 52.9% placed with the spares, 58.0% routed |
| pins: pixels, records, ring west; stream east; pass-through south to north | floorplan check passes (`make checks`); pins, outline and macros as in 1.0 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | sign-off `routing` passes; no wire on TopMetal1 or TopMetal2 |
| static IR drop at most 3% per rail | 0.103% (1.23 mV, VSS) at the assumed feed points, 79.0 mW |
| grid within the kit's DC current limits | worst Metal1 at 21.0% of its limit, every via under 2% |
| RC fit: 90% of nets over 100 um within 10% | 47.4% of 7,806 nets, **open** ([runs/10](runs/10_rc_classes.rst)) |
| RC fit: 100 worst setup paths within 5% | 100 of 100, worst +2.25% |
| guard band per stage, none of the global-route band failing after extraction | 0 of 28,323 endpoints on 1.1-base; bands 1.80 / 0.85 / 0.80 ns ([runs/11](runs/11_corner_rc.rst)) |
| at least 1,000 patches per 1,000 lines | 1,135 (`+test=workload`) |
| no late drops in the burst run | 0 (`+test=burst`) |
| record to first row beat at most 10 cycles | 10, or 9 for two-word rows (RTL assertion) |
| about 30,000 cells | 26,561 logic cells with `NUM_ENGINES` = 3 ([runs/01](runs/01_engine_count.rst)), and 680 spare cells; locked ceiling 60,000 |
| spare cells and a metal-only ECO | 34 groups of 20 cells in the base ([doc/spare_cells.rst](doc/spare_cells.rst)); the ECO took 57 of them, with 0 cells added, removed, resized or moved, base layers, pins, outline and tree unchanged (sign-off `frozen`), 124 nets rerouted ([runs/16](runs/16_eco_high_water.rst)) |
| FIFO high-water mark (release 1.1) | equivalence of the ECO'd layout with the resynthesized changed RTL and the RTL check pass; `+test=high_water` and the 11 other runs pass |
| DRC and LVS without waiver | DRC passes (the kit's main rules) and LVS is clean on both layouts; the kit's extra rules pass on the released layout ([runs/17](runs/17_release_1_1.rst)) |
| coverage 90% of lines and branches | 99.5% of lines, 99.5% of branches (changed RTL) |
| mutants (sign-off bars 85% and 70%) | 28 of 30, 17 of 20 |
| Metal5 over the SRAMs (estimate, no target) | 1.0 figure: a full Metal4 plane beneath costs at most 0.36 ns ([runs/12](runs/12_metal5_over_srams.rst)); not measured again on 1.1 |

## Release 1.1

| | |
|---|---|
| version | 1.1 |
| commit | `d4004ae` |
| verdict | `make signoff` on a clean checkout: `SIGNOFF PASS dpc: 31 passed` (1.1-base) and `SIGNOFF PASS dpc_eco: 32 passed` (released layout); `signoff run --release` on that build: `SIGNOFF PASS dpc: 31 passed` and `SIGNOFF PASS dpc_eco: 32 passed`, nothing listed as open ([runs/17](runs/17_release_1_1.rst)) |
| figures | equal to the recorded runs' in the table above; the `record` check of both configurations passed against [runs/signoff.csv](runs/signoff.csv) |
| extra DRC rules | `make drc-extra-rules` on the released layout: 862 rules, no marker |
| changed from 1.0 | 680 spare cells in the base layers (34 groups with 68 scan flops on the three clocks' trees and in the chains); the patch FIFO high-water mark in ring segment bits 12:9, made as a metal-only ECO on 57 of the spares; an ECO stage and configuration; views taken from the ECO'd layout |
| views | built by `make views` from the released layout, checked by `make views-check` |
| open items | RC fit, capacitance part (47.4% against 90%), listed in [signoff/pending](signoff/pending); sign-off does not run this project check, so the release verdicts do not show it |

The commit after `d4004ae` adds only the release record, this table and the
extra-rule DRC result.

## Release 1.0

Release 1.0 is commit `4fe2d85`: `make signoff` on a clean checkout and
`signoff run --release` on that build both gave `SIGNOFF PASS dpc: 31 passed`
([runs/14_release.rst](runs/14_release.rst)). It had no spare cells and no
high-water mark.

## Status

Both layouts of release 1.1 pass sign-off, 1.1-base
(`SIGNOFF PASS dpc: 30 passed`) and the released ECO'd layout
(`SIGNOFF PASS dpc_eco: 31 passed`). The block is still not complete, because
the specification asks both correlation results to hold on the signed-off
run, and the capacitance part of the RC fit does not. It is listed in
[signoff/pending](signoff/pending) with its best figure and cause.

Closed in this round:

- Spare cells in the base layers, placed by weight over the logic, with their
  flops on the trees and in the chains ([doc/spare_cells.rst](doc/spare_cells.rst),
  [runs/15](runs/15_base_spares.rst)).
- The ECO stage `flow/eco.tcl` and its change list, the ECO configuration
  `signoff/dpc_eco.toml` with its `[frozen]` table, and the high-water mark
  as a metal-only change ([doc/eco.rst](doc/eco.rst),
  [runs/16](runs/16_eco_high_water.rst)).
- The kit's extra DRC rules pass on the released layout
  ([runs/17](runs/17_release_1_1.rst)).
- The mark is specified as a field of release 1.1 in
  [doc/interface.rst](doc/interface.rst), with its own run
  (`+test=high_water`) and the existing runs' snapshot check changed for bits
  12:9 only.

Open:

- RC fit, capacitance: 47.4% of the nets over 100 um within 10% of OpenRCX,
  against 90%. A wire's capacitance follows its coupling share in the
  detailed route, which no value priced on global routes can follow
  ([runs/10](runs/10_rc_classes.rst)). `make signoff` ends with an error from
  this check although sign-off passes.

Known weaknesses that pass their checks:

- Five mutants survive within the sign-off bars (23, 28, 92, 104, 107); four
  change no promised output and one shows only in four-state simulation
  ([runs/08](runs/08_mutants.rst)). The draw puts no mutant in the mark's
  logic.
- The bench cannot see the mark's value at a configuration update itself: a
  design that restarted the mark at 0 instead of the slots in use would rise
  back to the count a cycle later and pass. A snapshot copied a cycle late
  would pass too.
- The four-state reset check takes no snapshot, so it does not read the
  mark. The mark's four-state behaviour rests on the bench's runs in the
  four-state simulator.
- The bench's twelve runs take 47 to 77 s, over sign-off's 40 s aim, since
  the records run idles through 65,536 lines.
- The worst hold-type figure is a removal check of `core_rst_n` into its
  synchronizer in mode `shift` (+0.018 ns), which moved with the placement
  of the port's input buffer.
- Density rules are left to the chip's fill
  ([doc/integration.rst](doc/integration.rst)).

The frozen RTL of releases 1.0 and 1.1 is `rtl/`, which the lock compares;
the change of 1.1 is the patch in `eco/high_water/`.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), chip integration is covered in
[doc/integration.rst](doc/integration.rst) and the hand-off views in
[doc/views.rst](doc/views.rst). The flow files as a starting set for later
SG13G2 blocks are described in [doc/baseline.rst](doc/baseline.rst), the
spare cells in [doc/spare_cells.rst](doc/spare_cells.rst) and the ECO flow in
[doc/eco.rst](doc/eco.rst). The design review and its covering tests are in
[doc/design_review.rst](doc/design_review.rst), and every run that decided
something is recorded in [runs/](runs/runs.rst).

## Building

The tools are the installed `signoff` command, which is the project's sign-off
and is needed for `make signoff` and CI, the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout for pictures and the GDS merge, and the IHP SG13G2 kit in
`$PDK_ROOT`. Everything is built from the committed files into `build/`.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test: sign-off's lock, design, bench, coverage and mutant checks, the ECO configuration's lock, design and bench checks, the floorplan and view checks on their failing cases, the flow through global placement, equivalence of the placed netlist with the RTL, the early sign-off check and the floorplan check |
| `make final` | synthesis, floorplan, grid, placement, clock tree, routing and the GDS (`build/dpc/final.*`) |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty for three corners, netlist, SPEF for three RC corners and SDC per mode and corner |
| `make views-check` | each view against the layout or the flat block's timing; `make views-bad-inputs` runs their failing cases |
| `make signoff` | everything above, the whole sign-off of both configurations (1.1-base and the released ECO'd layout), the project's own checks on both layouts and the views' checks |
| `make project-checks` | scan shift, four-state reset, SRAM clock offsets, grid current density, RC fit and stage guard bands |
| `make check-bad-inputs` | each project check against the failing cases in `tests/cases/` (the lockup and Metal5 cases need a signed-off build) |
| `make eco` | the ECO of `eco/high_water` on the routed base into `build/dpc_eco`, and the synthesis of the changed RTL; `make eco-sources` applies the patches to a copy, `make eco-checks` runs the project's checks on the ECO'd layout |
| `make drc-extra-rules` | the kit's DRC with its extra rules on the released layout |
| `make lockup-paths`, `make m5-over-macros` | lockup-latch paths in mode `shift`, and the Metal5-over-SRAM bound, on sign-off's extraction |
| `make sim TEST=workload` | one testbench run in the simulator |
