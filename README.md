# bellingham-dpc

bellingham-dpc is the defect patch capture buffer of one sensor tap in a
patterned-wafer inspector's front-end ASIC. It keeps the last 32 lines of the
test, reference and difference images, crops a 16 x 16 patch of all three
planes around each blob that the detector reports, and sends the patches on a
128-bit AXI4-Stream to the link block. It also carries the neighbouring tap's
136-bit bus through its outline in exactly two cycles and sits on the chip's
register ring. The block is built flat in IHP SG13G2 with ten kit SRAMs and
three crop engines, and closes at 115 MHz at the slow corner, and at 130 MHz
in the speed grade of release 1.2.

Release 1.1 carries 680 spare cells in its base layers and adds a patch FIFO
high-water mark to the ring's counter snapshot, made as a metal-only ECO on
those spares ([doc/spare_cells.rst](doc/spare_cells.rst),
[doc/eco.rst](doc/eco.rst)).

Release 1.2 adds a 130 MHz grade: release 1.1's function, synthesized and laid
out anew for a core clock of 7.692 ns in the slot of release 1.1 (the same
outline, pins, pin order and TopMetal1 grid), with its own sign-off
configuration, views and records ([doc/grade_130.rst](doc/grade_130.rst)).
link_clk, ring_clk and scan shift keep their clocks. Release 1.1 stays as
released and is signed off beside it.

Release 1.3 adds a compact derivative: release 1.1's
function at 115 MHz in a 1.4:1 die of 80% of release 1.1's area
(3,334,941 um2), with its pins in release 1.1's order along every edge, its
own floorplan, wire values, guard bands, feed points, slot reference,
sign-off configuration and views ([doc/compact.rst](doc/compact.rst)).
Releases 1.1 and 1.2 stay as released.

Release 1.4 adds a low-power revision: release 1.1's function at 115 MHz in
release 1.1's slot (the same outline, pins, pin order, TopMetal1 grid and
feed points), drawing 72.82 mW on the workload against 79.04 mW, with 30
clock gates written into a patch of the RTL, a clock tree with smaller leaf
buffers, wire estimates forecast from the kit's extraction rules and
placement timed with the tree's planned latencies
([doc/power_plan.rst](doc/power_plan.rst), [runs/20](runs/20_low_power.rst)).
Releases 1.1 to 1.3 stay as released.

Release 1.5 adds a 64-line derivative: release 1.1's function with 64 lines
per plane in 1024x64 banks, for a detector that reports a record up to 36
lines after its bottom row (late limit 47 lines against 15), built on the
low-power revision's sources and baseline in a 1.4:1 outline of its own at
52% (5,494,412 um2), with its own specification, RTL, model and bench
patches, floorplan, feed points, slot reference, sign-off configuration and
views ([doc/lines64.rst](doc/lines64.rst),
[doc/lines64_floorplan.rst](doc/lines64_floorplan.rst),
[runs/21](runs/21_lines64.rst)). Releases 1.1 to 1.4 stay as released.

After release 1.5 faults of the frozen RTL were found at the ports: a plane
that missed a line while leading the others by a few cycles never opened a
later line, a faulty beat in a line longer than 64 cycles took a line number
and moved every later one, framing errors were counted more than once per
line number, and patches held across a core reset and aborted by a later
link reset were not counted as lost. The errata (`eco/errata/`,
[doc/eco.rst](doc/eco.rst)) mend them in the five shipped configurations. A
line number is issued only at a line start. The five layouts are those laid
out at commit `fcaea16` ([runs/22](runs/22_errata.rst),
[runs/23](runs/23_line_start.rst)): the sources of `ab9a682` synthesize to
the same netlists, and equivalence proves each final netlist equal to them.
1.1-base, the released 1.1, the grade, the compact derivative and the
revision are signed off on `ab9a682` ([runs/24](runs/24_attempt_flags.rst));
the 64-line derivative's sign-off on `ab9a682` had not ended at this commit,
and its sign-off on `fcaea16` ([runs/23](runs/23_line_start.rst)) is the last
that has.
The released 1.1 is laid out anew in its slot instead of by the metal-only
ECO, whose scripts stay in the tree and run at `a3c4c99`. 1.1-base keeps the
frozen RTL, which the lock holds, and with it the faults; its layout is
release 1.1's. Release 1.5 as released (`a3c4c99`) does not carry the
errata.

| 115 MHz, release 1.1 | 130 MHz grade | compact derivative (same scale) | low-power revision | 64-line derivative (own scale) |
|---|---|---|---|---|
| ![Routed layout of release 1.1](doc/images/layout.png) | ![Routed layout of the 130 MHz grade](doc/images/layout_130.png) | ![Routed layout of the compact derivative](doc/images/layout_compact.png) | ![Routed layout of the low-power revision](doc/images/layout_lp.png) | ![Routed layout of the 64-line derivative](doc/images/layout_lines64.png) |

## Targets and results

The table below gives the figures of release 1.5's layouts, without the
errata; the layouts with the errata and their sign-off are in the section
"Errata" after it and in [runs/22](runs/22_errata.rst),
[runs/23](runs/23_line_start.rst) and [runs/24](runs/24_attempt_flags.rst).

The 115 MHz column gives release 1.1's recorded sign-off: `make signoff
SIGNOFF_ARGS=--record` on commit `a1ef2ea` for 1.1-base (`signoff/dpc.toml`),
and `signoff run signoff/dpc_eco.toml --record` on commit `17a0fad` for the
released ECO'd layout, whose figures the column gives
([runs/17](runs/17_release_1_1.rst)). The 130 MHz column gives the grade's
recorded sign-off, `signoff run signoff/dpc_130.toml --record` on the build of
commit `f2ff8f1`, and `make grade-checks` and `make grade-views-check` on
that build ([runs/18](runs/18_grade_130.rst)). The derivative's column
gives its recorded sign-off, `signoff run signoff/dpc_compact.toml --record`
on the build of commit `607bf20`, and its project, slot and view checks on
that build ([runs/19](runs/19_compact.rst)). The revision's column gives
its recorded sign-off, `signoff run signoff/dpc_lp.toml --record` on the
build of commit `6c6d065`, and its project, slot and view checks on that
build ([runs/20](runs/20_low_power.rst)). The 64-line derivative's column
gives its recorded sign-off, `signoff run signoff/dpc_lines64.toml --record`
on the build of commit `c275404` with the bench of `cfffeb5`, and its
project, slot and view checks on that build ([runs/21](runs/21_lines64.rst)).
The figures of all six configurations are in
[runs/signoff.csv](runs/signoff.csv). Sign-off times
the slow corner (1.08 V, 125 C) for setup and the fast corner (1.32 V,
-40 C) for hold, with extracted parasitics scaled 1.12 and 0.88 and 5% OCV.

| target (specification) | 115 MHz, release 1.1 | 130 MHz grade | compact derivative | low-power revision | 64-line derivative |
|---|---|---|---|---|---|
| core_clk 115 MHz (8.695 ns) or 130 MHz (7.692 ns), setup uncertainty 3% | setup slack +1.599 ns, hold slack +0.101 ns | setup slack +0.720 ns (SRAM read into `u_line_buffer.u_read_path.bank_word`), hold slack +0.083 ns | setup slack +1.571 ns (SRAM read into `bank_word`), hold slack +0.090 ns at 8.695 ns | setup slack +1.633 ns (SRAM read into `bank_word`), hold slack +0.040 ns | setup slack +0.741 ns (read from the 1024x64 banks into `bank_word`), hold slack +0.088 ns |
| link_clk 100 MHz, ring_clk 20 MHz, asynchronous | setup of both clocks and every crossing bound at least +1.599 ns; port skew 0.024 and 0.006 ns | link_clk setup at least +1.832 ns, ring_clk +3.186 ns; port skew 0.020 and 0.010 ns | link_clk setup at least +1.831 ns, ring_clk +2.731 ns; port skew 0.013 and 0.033 ns | link_clk setup at least +2.044 ns, ring_clk +3.807 ns | link_clk setup at least +1.947 ns, ring_clk +7.449 ns |
| hold 50 ps uncertainty, both modes, slow and fast corners | worst hold +0.101 ns (fast, both modes); worst removal +0.018 ns (`core_rst_n` into its synchronizer, mode `shift`) | worst hold +0.083 ns (fast, both modes); worst removal +0.107 ns (`core_rst_n`, mode `shift`), with a delay cell beside each synchronizer | worst hold +0.090 ns (fast, both modes); worst removal +0.349 ns (`link_rst_n`, mode `shift`), `core_rst_n` +0.351 ns, with the delay cells kept from later repairs | worst hold +0.040 ns (`bank_addr` into `A_ADDR`, fast, both modes); worst removal +0.295 ns (`core_rst_n`, mode `shift`), with the delay cells kept | worst hold +0.088 ns (`bank_addr` into `A_ADDR`, fast, both modes; +0.061 ns without the fast-corner hold repair); worst removal +0.398 ns, with the delay cells kept |
| port budgets (pixels 3.5, records 3.9, pass-through 4.3, stream 5.0, ring 20 ns) | sign-off `sdc`, `clocks` and `slack` pass; port skew at most 0.074 ns | the same checks pass; `rec_valid` into `u_dispatch.rec_ready` +0.983 ns; port skew at most 0.085 ns | the same checks pass with the 115 MHz constraints unchanged; `rec_ready` output +1.941 ns; port skew at most 0.119 ns | the same checks pass with the 115 MHz constraints unchanged; port setup at least +2.079 ns | the same checks pass with the 115 MHz constraints unchanged; port setup at least +1.569 ns |
| scan shift at 25 MHz, eight chains within 5% | chains of 1,104 to 1,105 flops (0.09%), each shifted through in simulation on both layouts; 3 lockup latches | chains of 1,105 to 1,106 flops (0.09%), shifted through on the placed and the final netlist; 3 lockup latches | chains of 1,106 to 1,107 flops (0.09%), shifted through on the placed and the final netlist; 4 lockup latches | chains of 1,106 to 1,107 flops (0.09%), shifted through on the placed and the final netlist; 3 lockup latches | chains of 1,112 to 1,113 flops (0.09%), shifted through on the placed and the final netlist |
| clock gating | 188 clock gates (`sg13g2_slgcp_1`) | 188 clock gates | 188 clock gates | 218 clock gates: the RTL's 188 and 30 of the low-power patch | 218 clock gates, as the revision |
| SRAM clocks ahead of the registers, a window per group | 0.346 to 0.492 ns at the slow corner, extracted (one window, 0.30 to 0.60 ns) | line buffers 0.468 to 0.600 ns (window 0.45 to 0.75), FIFO port A 0.314 to 0.482 ns (0.30 to 0.50), port B 0.381 to 0.436 ns (0.30 to 0.60) | line buffers 0.398 to 0.426 ns, FIFO port A 0.399 to 0.483 ns, port B 0.302 to 0.435 ns (1.1's windows) | line buffers 0.354 to 0.422 ns, FIFO port A 0.391 to 0.406 ns, port B 0.411 to 0.441 ns (1.1's windows) | line buffers 0.397 to 0.420 ns, FIFO port A 0.377 to 0.397 ns, port B 0.368 to 0.377 ns (1.1's windows) |
| 1.4:1 outline at 52% starting utilization | core 2,390.4 x 1,708.6 um (1.40), die 4,173,354 um2 (goal at most 4,173,355), 52.9% placed with the spares, 58.0% routed | the slot of release 1.1: die area 4,173,354 um2 (goal 4,173,354 to 4,173,355), sign-off `frozen` (pins, pin order, outline, TopMetal1) and `make slot-check` pass; 57% placed, 58% routed | at most 80% of 1.1's die area: 2,162.40 x 1,542.24 um, 3,334,941 um2 (goal at most 3,338,683), core 1.41:1; 66.7% placed (66.4 planned), 73% routed | the slot of release 1.1: die area 4,173,354 um2 (goal 4,173,354 to 4,173,355), sign-off `frozen` and `make slot-check` pass; 57% placed | core 2,743.20 x 1,965.60 um (1.40), die 5,494,412 um2 (goal at most 5,558,305), 52.8% by the floorplan check |
| pins: pixels, records, ring west; stream east; pass-through south to north | floorplan check passes (`make checks`); pins, outline and macros as in 1.0 | all 688 pins from the committed slot reference `flow/slot/dpc_slot.txt`; macros as in 1.1 | pins placed by script in release 1.1's order along every edge (sign-off `frozen` pin order and `make slot-check` pass, 279 / 133 / 137 / 137 pins); own slot reference `signoff/dpc_compact_slot.txt` | all 688 pins from `flow/slot/dpc_slot.txt`; macros as in 1.1 | release 1.1's order on every edge at its own places (`make slot-check` with `signoff/dpc_lines64_slot.txt`); six 1024x64 banks in two columns ([doc/lines64_floorplan.rst](doc/lines64_floorplan.rst)) |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | sign-off `routing` passes; no wire on TopMetal1 or TopMetal2 | the same | the same | the same | the same |
| power on the workload, typical corner (revision: at most 74.30 mW, at 1,135 patches per 1,000 lines) | 79.04 mW (1.1-base), 41.8 nJ per delivered patch | 79.43 mW at 130 MHz | 79.82 mW | 72.82 mW, 38.5 nJ per delivered patch (sign-off `goals` pass) | 74.44 mW (SRAMs 43.80 mW), 39.3 nJ per delivered patch; no power target |
| static IR drop at most 3% per rail | 0.103% (1.23 mV, VSS) at the assumed feed points, 79.0 mW | 0.087% (1.05 mV, VDD) at the same feed points, 79.4 mW | 0.074% (0.89 mV, VDD) at its own 427 feed points, 79.8 mW | 0.09% (1.04 mV, VDD) at release 1.1's feed points, 72.8 mW | 0.150% (1.80 mV) at its own feed points, 74.4 mW |
| grid within the kit's DC current limits | worst Metal1 at 21.0% of its limit, every via under 2% | worst Metal1 at 27.3% of its limit, every via at most 2.4% | worst Metal1 at 19.5% of its limit, every via at most 1.6% | worst Metal1 at 24.5% of its limit, every via at most 2.1% | worst Metal1 at 25.6% of its limit, every via at most 3.4% |
| RC fit: 90% of nets over 100 um within 10% | 47.4% of 7,806 nets, **open** ([runs/10](runs/10_rc_classes.rst)) | 48.5% of 8,000 nets, **open** | 48.9% of 8,241 nets with its own values, **open**; 46.2% with 1.1's ([runs/19](runs/19_compact.rst)) | 50.1% of 8,129 nets with the forecast from the kit's extraction rules, **open**; 46.3% with 1.1's values | 49.8% of 8,263 nets with the forecast from the kit's extraction rules, **open** |
| RC fit: 100 worst setup paths within 5% | 100 of 100, worst +2.25% | 100 of 100, worst +1.19% | 100 of 100, worst +2.35% (own values), +1.78% (1.1's) | 100 of 100, worst +0.41% (forecast), +1.62% (1.1's) | 100 of 100, worst +0.57% |
| guard band per stage, none of the global-route band failing after extraction | 0 of 28,323 endpoints on 1.1-base; bands 1.80 / 0.85 / 0.80 ns ([runs/11](runs/11_corner_rc.rst)) | 0 of 28,297 endpoints; the same bands (worst after extraction +0.698 ns) | 0 of 28,360 endpoints; its own bands 3.50 / 1.20 / 0.80 ns (worst after extraction +1.551 ns) | 0 of 28,423 endpoints; 1.1's bands 1.80 / 0.85 / 0.80 ns (worst after extraction +1.602 ns) | 0 of 28,362 endpoints; 1.1's bands 1.80 / 0.85 / 0.80 ns (worst after extraction +0.719 ns) |
| guard band per stage: largest loss among the 1,000 worst endpoints within the band | place 2.121 ns against 1.80, **open**; tree 0.773 against 0.85; global route 0.621 against 0.80 (1.1-base, [runs/19](runs/19_compact.rst)) | place 1.781 against 1.80; tree 0.930 against 0.85, **open**; global route 0.565 against 0.80 | place 2.080 against 3.50, tree 0.678 against 1.20, global route 0.506 against 0.80, all within (layout C, fitted on layout B) | place 1.341 against 1.80, tree 0.647 against 0.85, global route 0.319 against 0.80, all within, with planned clocks at placement | place 2.054 against 1.80, **open** (2 reset recovery endpoints); tree 0.784 against 0.85; global route 0.647 against 0.80 |
| at least 1,000 patches per 1,000 lines (grade: 1,000 to 1,010) | 1,135 (`+test=workload`) | 1,005 at `+period_ns=7.692` | 1,135 | 1,135 (goal at least 1,135) | 1,138, with every record offered 36 lines after its bottom row; late limit 47 lines (locked exactly 47) |
| no late drops in the burst run | 0 (`+test=burst`) | 0 | 0 | 0 | 0 |
| record to first row beat at most 10 cycles | 10, or 9 for two-word rows (RTL assertion) | the same RTL | the same RTL | the same RTL, with the low-power patch | the derivative's RTL patch; the RTL assertion at the new limit |
| about 30,000 cells | 26,561 logic cells with `NUM_ENGINES` = 3 ([runs/01](runs/01_engine_count.rst)), and 680 spare cells; locked ceiling 60,000 | 26,848 logic cells (the mark synthesized from the RTL), 8,777 registers, and the 680 spare cells of 1.1-base | 26,851 logic cells (the mark synthesized from the RTL) and 720 spare cells by 1.1-base's rule | 28,067 synthesized cells (the mark and the patch synthesized from the RTL) with the 680 spare cells by 1.1-base's rule | 28,274 synthesized cells (26,200 logic) with the 680 spare cells by 1.1-base's rule |
| spare cells and a metal-only ECO | 34 groups of 20 cells in the base ([doc/spare_cells.rst](doc/spare_cells.rst)); the ECO took 57 of them, with 0 cells added, removed, resized or moved, base layers, pins, outline and tree unchanged (sign-off `frozen`), 124 nets rerouted ([runs/16](runs/16_eco_high_water.rst)) | the same 34 groups in the grade's base layers | 36 groups of 20 cells by 1.1-base's rule and settings: 34 shared out by weight over its tiles, and two more where the rule gives link_clk and ring_clk registers a group of their own (the grade: 35) | the same 34 groups in the revision's base layers | 34 groups by 1.1-base's rule; no ECO |
| FIFO high-water mark (release 1.1) | equivalence of the ECO'd layout with the resynthesized changed RTL and the RTL check pass; `+test=high_water` and the 11 other runs pass | synthesized from the patched RTL; equivalence and the RTL check pass, and all 12 runs | synthesized from the patched RTL; equivalence and the RTL check pass, and all 12 runs | synthesized from the patched RTL; equivalence and the RTL check pass, and all 12 runs | in the revision's sources; equivalence and the RTL check pass, and all 12 runs |
| DRC and LVS without waiver | DRC passes (the kit's main rules) and LVS is clean on both layouts; the kit's extra rules pass on the released layout ([runs/17](runs/17_release_1_1.rst)) | DRC (main rules) and LVS pass; the kit's extra rules (862) pass on the grade's layout ([runs/18](runs/18_grade_130.rst)) | DRC (main rules) and LVS pass; the kit's extra rules (862) pass on its layout ([runs/19](runs/19_compact.rst)) | DRC (main rules) and LVS pass; the kit's extra rules (862) pass on its layout ([runs/20](runs/20_low_power.rst)) | DRC (main rules) and LVS pass; the kit's extra rules (862) pass on its layout ([runs/21](runs/21_lines64.rst)) |
| coverage 90% of lines and branches | 99.5% of lines, 99.5% of branches (changed RTL) | 99.5% of lines, 99.5% of branches | 99.5% of lines, 99.5% of branches | 99.55% of lines, 99.47% of branches (patched RTL) | coverage passes (sign-off `coverage`, 3 of 3) |
| mutants (sign-off bars 85% and 70%) | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | 27 of 30, 17 of 20; one survivor more than 1.1 (`count_lost[7]` stuck at 0) | 28 of 30, 19 of 20 with the derivative's bench; survivors 23, 29 and 93 in the engines |
| hand-off views, checked against the flat block | 13 view checks pass (`make views-check`) | 13 view checks pass (`make grade-views-check`) | 13 view checks pass (`make compact-views-check`) | 13 view checks pass (`make lp-views-check`) | 13 view checks pass (`make lines64-views-check`) |
| Metal5 over the SRAMs (estimate, no target) | 1.0 figure: a full Metal4 plane beneath costs at most 0.36 ns ([runs/12](runs/12_metal5_over_srams.rst)); not measured again on 1.1 | not measured on the grade | not measured | not measured | not measured |

## Errata

`make signoff SIGNOFF_ARGS=--record` on a clean checkout of `ab9a682`,
beside the lock folder with an empty home folder, with CI beside five of its
sign-offs ([runs/24](runs/24_attempt_flags.rst)). Its layouts, built from
synthesis, equal those of `fcaea16` byte for byte (synthesized netlists,
final DEFs and final netlists). The first five rows came out figure for
figure as in the recorded run of `fcaea16`; the 64-line derivative's row and
the revision's guard-band losses are from that run
([runs/23](runs/23_line_start.rst)), since its sign-off and the project
checks that follow them had not ended at this commit.
Figures are sign-off's, with extracted parasitics; guard-band losses are the
project's check on the same build.

| configuration | sign-off | setup (ns) | hold, func / shift incl. removal (ns) | power (mW), SRAMs | IR drop | synthesized cells | patches per 1,000 lines | guard-band losses place / tree / groute (ns) |
|---|---|---|---|---|---|---|---|---|
| 1.1-base (`signoff/dpc.toml`), frozen RTL | SIGNOFF PASS, 30 passed | +1.599 | +0.101 / +0.018 | 79.04, 42.65 | 0.103% | 28,652 | 1,135 | **2.121** / 0.773 / 0.621 (placement open) |
| released 1.1 (`signoff/dpc_eco.toml`) | SIGNOFF PASS, 31 passed | +1.605 | +0.101 / +0.101 | 79.00, 42.66 | 0.069% | 28,970 | 1,135 | 1.799 / **0.931** / 0.477 (tree open) |
| 130 MHz grade (`signoff/dpc_130.toml`) | SIGNOFF PASS, 31 passed | +0.761 | +0.039 / +0.039 | 79.15, 40.52 | 0.097% | 29,286 | 1,005 | 1.443 / 0.266 / 0.255 (pass) |
| compact derivative (`signoff/dpc_compact.toml`) | SIGNOFF PASS, 31 passed | +1.575 | +0.090 / +0.090 | 79.87, 42.64 | 0.092% | 29,017 | 1,135 | 2.312 / 0.513 / 0.068 (pass, own bands) |
| low-power revision (`signoff/dpc_lp.toml`) | SIGNOFF PASS, 31 passed | +1.594 | +0.046 / +0.046 | 73.01, 42.66 | 0.090% | 28,147 | 1,135 | 0.662 / 0.436 / 0.243 (pass) |
| 64-line derivative (`signoff/dpc_lines64.toml`) | SIGNOFF PASS, 30 passed | +0.704 | +0.072 / +0.072 | 74.82, 43.79 | 0.148% | 28,837 | 1,138 | **2.562** / **1.211** / 0.470 (placement and tree open) |

The pictures are of these layouts. The kit's extra DRC rules (862) ran on a
build of `fcaea16` whose final DEFs equal these, and found no marker on any of
the five layouts. 1.1-base's final DEF, netlist and effective constraints
equal release 1.1's (8 of 8 files).

## Release 1.5

| | |
|---|---|
| version | 1.5 |
| commit | `a3c4c99` |
| configurations | 1.1-base (`signoff/dpc.toml`), the released 1.1 (`signoff/dpc_eco.toml`), the 130 MHz grade (`signoff/dpc_130.toml`), the compact derivative (`signoff/dpc_compact.toml`), the low-power revision (`signoff/dpc_lp.toml`) and the 64-line derivative (`signoff/dpc_lines64.toml`) |
| verdict | `make signoff SIGNOFF_ARGS=--release` on a clean checkout, beside the lock folder and with an empty home folder (104 min 18 s, every layout built from synthesis, six sign-offs three at a time): `SIGNOFF PASS dpc: 31 passed`, `dpc_eco: 32`, `dpc_130: 32`, `dpc_compact: 32`, `dpc_lp: 32`, `dpc_lines64: 31` ([runs/21](runs/21_lines64.rst)) |
| figures | equal to the recorded runs': every `record` check passed against [runs/signoff.csv](runs/signoff.csv) (19 of 19 on the derivative) |
| releases 1.1 to 1.4 unchanged | `make release-compare`: 40 of 40 files equal to releases 1.1 to 1.4, and 48 of 48 with the derivative's new manifest `runs/release_1_5.sha256` ([runs/release_compare_a3c4c99.txt](runs/release_compare_a3c4c99.txt)) |
| slot | `make slot-check`: 4 of 4 layouts equal to release 1.1's reference; the compact and 64-line derivatives equal to their own references, in release 1.1's pin order |
| derivative | records 36 lines late, late limit 47 lines, 1,138 patches per 1,000 lines, no late drop; die 5,494,412 um2 against at most 5,558,305; setup +0.741 ns, hold +0.088 ns; 74.44 mW |
| project checks | on the derivative: scan shift (placed and final), four-state reset, SRAM clock offsets, grid current density (Metal1 25.6%), RC delay (+0.57%) and the tree and global-route bands pass; RC capacitance (49.8%) and the placement band (2.054 ns against 1.80) fail, listed in [signoff/pending](signoff/pending) |
| views | 13 checks pass on each of the five view sets, 65 in all |
| extra DRC rules | `make lines64-drc-extra-rules` on the derivative's recorded layout: 862 rules, no marker |
| CI | `bash .ci/run` on a clean clone with an empty home folder: 29 passed, 0 failed, in 1,043 s on `cfffeb5` beside a sign-off run, and in 1,054 s on `6419803`, the release records' commit |
| changed from 1.4 | the 64-line derivative (specification, RTL, model and bench patches, floorplan plan, settings folder, own macro list and kit folder, configuration, feed points, slot reference, views and record); hold repaired on the fast corner's estimate where a configuration's wire values allow it; the floorplan's line-buffer columns and the SRAM tap trials as settings; sign-offs side by side in `make signoff`; CI lanes for the derivative |
| open items | RC fit, capacitance part, on every layout; the guard-band loss judgment on 1.1-base (placement), the grade (tree) and the 64-line derivative (placement) |

## Release 1.4

| | |
|---|---|
| version | 1.4 |
| commit | `ec1078b` |
| configurations | 1.1-base (`signoff/dpc.toml`), the released 1.1 (`signoff/dpc_eco.toml`), the 130 MHz grade (`signoff/dpc_130.toml`), the compact derivative (`signoff/dpc_compact.toml`), the low-power revision (`signoff/dpc_lp.toml`) |
| verdict | `make signoff SIGNOFF_ARGS=--release` on a clean checkout, beside the lock folder and with an empty home folder (3 h 22 min, every layout built from synthesis): one `signoff run --release` of each configuration on that build, `SIGNOFF PASS dpc: 31 passed`, `SIGNOFF PASS dpc_eco: 32 passed`, `SIGNOFF PASS dpc_130: 32 passed`, `SIGNOFF PASS dpc_compact: 32 passed`, `SIGNOFF PASS dpc_lp: 32 passed`, nothing listed as open, the lock compared in each ([runs/20](runs/20_low_power.rst), `runs/signoff_ec1078b*_release.txt`) |
| figures | equal to the recorded runs': every `record` check passed (17 of 17 items each) against the rows of [runs/signoff.csv](runs/signoff.csv); the revision 72.818 mW on the workload against at most 74.30, 1,135 patches per 1,000 lines, no late drop, setup +1.633 ns, hold +0.040 ns |
| releases 1.1 to 1.3 unchanged | `make release-compare` in that run: the final DEFs and netlists of the four released layouts and sign-off's effective constraints of their configurations (both modes, three corners) equal to their releases', 32 of 32 files (`runs/release_compare_ec1078b.txt`); `runs/release_1_4.sha256` adds the revision's eight files from the same build |
| slot | `make slot-check`: 1.1-base, the released 1.1, the grade and the revision equal to `flow/slot/dpc_slot.txt` (4 of 4), the derivative equal to its own reference with 1.1's pin order on every edge |
| project checks | on the revision: scan shift on the placed and final netlists, four-state reset, SRAM clock offsets, grid current density (Metal1 24.5%) and the guard-band loss judgment (1.341 / 0.647 / 0.319 ns against 1.80 / 0.85 / 0.80) pass; the RC check's capacitance part fails on all five layouts as listed (47.4%, 47.4%, 48.5%, 48.9%, 50.1%), and the loss judgment on 1.1-base and the grade, so `make signoff` ended with an error from these project checks |
| views | `build/views`, `build/views_130`, `build/views_compact` and `build/views_lp`: 13 checks pass on each, 52 in all |
| extra DRC rules | `make lp-drc-extra-rules` on the revision's recorded layout: 862 rules, no marker |
| CI | `bash .ci/run` on a clean clone with an empty home folder on this machine: 23 passed, 0 failed, in 683 s on `dd7a264` and in 834 s on `dfcd983` (the release records) |
| changed from 1.3 | the low-power revision (power plan, RTL clock-gate patch, settings folder, wire forecast from the kit's extraction rules, planned clock latencies at placement, tree leaf options, route repair hook, configuration, views, checks and record); CI's steps side by side; `make signoff` over five configurations; no change to the layouts, netlists or effective constraints of releases 1.1 to 1.3 |
| open items | RC fit, capacitance part, on every layout; the guard-band loss judgment on 1.1-base (placement) and the grade (tree), whose layouts stay as released ([signoff/pending](signoff/pending)); sign-off does not run these project checks, so the release verdicts do not show them |

The release run was one `make signoff` with `SIGNOFF_ARGS=--release`, so
the `make signoff` run and the `--release` run of each configuration are
the same run, not two. The commits after `ec1078b` add only the release
records, the revision's release manifest and its line in `make
release-compare`, and this README.

## Release 1.3

| | |
|---|---|
| version | 1.3 |
| commit | `ce52b64` |
| configurations | 1.1-base (`signoff/dpc.toml`), the released 1.1 (`signoff/dpc_eco.toml`), the 130 MHz grade (`signoff/dpc_130.toml`), the compact derivative (`signoff/dpc_compact.toml`) |
| verdict | `make signoff` on a clean checkout: `SIGNOFF PASS dpc: 31 passed`, `SIGNOFF PASS dpc_eco: 32 passed`, `SIGNOFF PASS dpc_130: 32 passed`, `SIGNOFF PASS dpc_compact: 32 passed`; `signoff run --release` on that build: `SIGNOFF PASS dpc: 31 passed`, `SIGNOFF PASS dpc_eco: 32 passed`, `SIGNOFF PASS dpc_130: 32 passed`, `SIGNOFF PASS dpc_compact: 32 passed`, nothing listed as open ([runs/19](runs/19_compact.rst)) |
| figures | equal to the recorded runs': the `record` checks passed against release 1.1's rows (`dpc`, `dpc_eco`), release 1.2's (`dpc_130`) and the derivative's recorded run (`signoff/dpc_compact.toml --record` on the build of `607bf20`) in [runs/signoff.csv](runs/signoff.csv) |
| releases 1.1 and 1.2 unchanged | `make release-compare`: the final DEFs and netlists of 1.1-base, the released 1.1 and the grade, and sign-off's effective constraints of `dpc`, `dpc_eco` and `dpc_130` (both modes, three corners), equal to their releases', 24 of 24 files; `signoff/dpc_power.toml` unchanged, IR 0.103% (1.1) and 0.087% (grade) as in 1.2 |
| derivative | die 2,162.40 x 1,542.24 um, 3,334,941 um2 against at most 3,338,683; setup +1.571 ns, hold +0.090 ns; 1,135 patches per 1,000 lines, no late drop; 79.8 mW, IR 0.074% at its own 427 feed points |
| slot | `make slot-check`: the three layouts of the 115 MHz slot equal to `flow/slot/dpc_slot.txt`; the derivative equal to `signoff/dpc_compact_slot.txt`, with release 1.1's pin order on all four edges; sign-off `frozen` passes on the grade (slot) and the derivative (pin order against 1.1-base) |
| extra DRC rules | `make compact-drc-extra-rules` on the derivative's recorded layout: 862 rules, no marker (1.1 and the grade: as in releases 1.1 and 1.2) |
| views | `build/views` (released 1.1), `build/views_130` (grade) and `build/views_compact` (derivative); 13 checks pass on each, 39 in all |
| changed from 1.2 | the derivative (plan, settings folder with its own wire values and bands, pins in 1.1's order, configuration, feed points, slot reference, views, checks and record); the guard-band loss judgment; the pin-order comparison; feed-point and slot-reference files per layout; release-compare over both releases; `make signoff` over four configurations; no change to the layouts, netlists or effective constraints of releases 1.1 and 1.2 |
| open items | RC fit, capacitance part, on every layout; the guard-band loss judgment on 1.1-base (placement) and the grade (tree), whose layouts stay as released ([signoff/pending](signoff/pending)); sign-off does not run these project checks, so the release verdicts do not show them, and `make signoff` ends with an error from them |

The commits after `ce52b64` add only the release records, the README and
the documents' figures from the recorded and release runs.

## Release 1.2

| | |
|---|---|
| version | 1.2 |
| commit | `501c894` |
| grades | 115 MHz: release 1.1 as released, 1.1-base (`signoff/dpc.toml`) and the ECO'd layout (`signoff/dpc_eco.toml`); 130 MHz: the grade (`signoff/dpc_130.toml`) |
| verdict | `make signoff` on a clean checkout: `SIGNOFF PASS dpc: 30 passed` (lock not compared in that first run, see [runs/18](runs/18_grade_130.rst)), `SIGNOFF PASS dpc_eco: 32 passed`, `SIGNOFF PASS dpc_130: 32 passed`; `signoff run --release` on that build: `SIGNOFF PASS dpc: 31 passed`, `SIGNOFF PASS dpc_eco: 32 passed`, `SIGNOFF PASS dpc_130: 32 passed`, nothing listed as open |
| figures | equal to the recorded runs': the `record` checks of `dpc` and `dpc_eco` passed against release 1.1's rows in [runs/signoff.csv](runs/signoff.csv), and that of `dpc_130` against the grade's recorded run |
| release 1.1 unchanged | `make release-compare`: 1.1-base's and the released 1.1's final DEFs and netlists, and sign-off's effective constraints of `dpc` and `dpc_eco` (both modes, three corners), equal to release 1.1's, 16 of 16 files |
| slot | `make slot-check`: all three layouts equal to the slot reference (die area, 688 pins and their order, 123 TopMetal1 segments); sign-off `frozen` on the grade: no change to pins, pin order, outline and TopMetal1 |
| extra DRC rules | `make grade-drc-extra-rules` on the grade's layout: 862 rules, no marker |
| changed from 1.1 | the 130 MHz grade (sources, constraints, settings, layout, configuration, views, checks and record); the core period in one constraint file per grade; SRAM clock advance as a window per group; the slot reference and check; the comparison with release 1.1; no change to release 1.1's layouts, netlists or effective constraints |
| views | 115 MHz: `make views` from the released layout into `build/views`; 130 MHz: `make grade-views` from the grade's layout into `build/views_130`; 13 checks pass on each |
| open items | RC fit, capacitance part (47.4% on release 1.1, 48.5% on the grade, against 90%), listed in [signoff/pending](signoff/pending); sign-off does not run this project check, so the release verdicts do not show it |

The commits after `501c894` add only the release records, the README and
the documents' figures from the recorded runs, the timing summary script
with its cases, and the `[decks]` comment of the grade's configuration.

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

The shipped configurations carry the errata as of commit `ab9a682`, on the
layouts of `fcaea16`; their sign-off is in the section "Errata" above and in
[runs/24](runs/24_attempt_flags.rst) and, for the 64-line derivative,
[runs/23](runs/23_line_start.rst). Release 1.5 (`a3c4c99`) is the last
release and does not carry them. No release has been made with the errata.
Every target in the tables is met on every shipped layout except the items
below. The block is still not complete, because the specification asks both
correlation results to hold on the signed-off run, and the capacitance part
of the RC fit does not, on any layout.

Open ([signoff/pending](signoff/pending)):

- RC fit, capacitance, on every layout (below 52% of nets within 10%,
  against 90%). A long net's global route differs from its detailed route by
  a median 16%, which no estimate on global routes can follow net by net
  ([runs/20](runs/20_low_power.rst)).
- The guard-band loss judgment: 1.1-base loses 2.121 ns from placement
  against 1.80 (its layout stays release 1.1's); the released 1.1, laid out
  anew, 0.931 ns from the tree against 0.85 at crop-engine lane registers;
  the 64-line derivative
  2.562 ns from placement and 1.211 ns from the tree, against 1.80 and
  0.85, at scan-enable pins of crop-engine registers, through the test
  control tree that repairs build after placement. No attempt to close it
  has been made, and no band is widened.
- The grade's Liberty views time `ring_capture`'s setup 12.3 to 13.2 ps
  looser than the flat block against the view check's 10 ps (`make
  grade-views-check`, 2 items at each corner); not investigated.
- 1.1-base keeps the frozen RTL and so the faults; it is the locked level's
  sign-off and the slot's reference, not a shipped layout.

Known weaknesses that pass their checks:

- A sol that cuts no line short 56 or more cycles after the newest number
  takes the next number: a line 56 or more cycles late, or a sol on a beat
  after the plane's line has ended. If the next line comes 56 or more cycles
  after it, every later line is numbered one high. A plane that leads the
  others into a line without sol, or with a sol that cuts its last line
  short, loses that line's row. The specification states these costs
  (Special cases).
- The recorded run's mutant survivors are those of earlier runs under new
  numbers: the crop engines' reset-hold and preference mutants,
  `u_ring_config.settle` never reset, and on the revision
  `u_counters.count_lost[7]` stuck at 0. None is in the line numbering.
- CI took 4,761 s on a clean clone of `ab9a682`, with an empty home
  folder, beside five of the recorded sign-offs of `ab9a682`, far over
  its 20-minute aim; the
  64-line derivative's bench, coverage and mutant lane took 4,753 s of it,
  the other lanes at most 1,932 s. Later commits change documents and the
  sign-off summary script only.

- The grade's throughput rests on a margin of 0.47%: at 7.692 ns the link
  drains at most 1.0047 patches per line, so link_clk must not run more
  than that much slower than core_clk's ratio allows
  ([doc/integration.rst](doc/integration.rst), Speed grades). At 130 MHz a
  burst can fill the FIFO near its end, as the specification's FIFO sizing
  states for each grade.
- The revision's worst hold is +0.040 ns (`bank_addr` into an SRAM
  address), the thinnest of the six layouts: stages that time both corners
  estimate the fast corner with the slow copy of the extraction rules. The
  64-line derivative repairs hold on the fast copy; the revision stays as
  released.
- Three mutants survive the derivative's bench (23, 29, 93): two are argued
  equivalent, and 29 (an engine's parity preference inverted) shows only as
  patch time, which the specification bounds only uncontended.
- The late-limit proof counts parity holds of 40 cycles, but the join rules
  let the planes hold a parity for 71 ([doc/spec.rst](doc/spec.rst), Late
  limit). Probes on the 64-line derivative with 71-cycle holds measured 52
  cycles of margin between the last read of a window's top row and its
  rewrite ([runs/21](runs/21_lines64.rst)); the same gap in the proof
  applies to release 1.1.
- Equivalence compares each netlist with the synthesis tool's own reading
  of the RTL, so a place where simulation reads the RTL otherwise is not
  seen there: the bench and synthesis's warnings must show it. Of those
  warnings only a variable read before its block writes it stops the build.
- `flow/lines64/rc.tcl` repeats the wire values of `flow/rc.tcl` and
  `flow/lp/rc.tcl`, since synthesis reads no file outside the folder of
  the one it sources.
- Six mutants survive on the revision, the five of the released RTL and
  `u_counters.count_lost[7]` stuck at 0, which the locked testbench cannot
  kill.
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
- The bench's twelve runs take 52 to 78 s in the release's sign-off runs,
  over sign-off's 40 s aim, since the records run idles through 65,536
  lines.
- 1.1-base's worst hold-type figure stays the removal of `core_rst_n` into
  its synchronizer in mode `shift` (+0.018 ns); the layouts with the errata
  keep a delay cell there.
- The Metal5-over-SRAM loss was estimated on 1.0 and not measured on the
  grade, whose FIFO port A inputs have +1.396 ns.
- Density rules are left to the chip's fill
  ([doc/integration.rst](doc/integration.rst)).
- The derivative's guard bands were fitted on one layout and held on the
  next, but its placement losses moved by 0.7 ns between two layouts of the
  same floorplan (2.774 and 3.470 ns), so its 3.50 ns placement band rests
  on two layouts only. A repair target of the derivative did not act on
  layout C, so its bands changed reports, not the layout.
- The derivative's `rec_ready` output has +1.941 ns against 1.1-base's
  worst output of +2.726 ns, since its pin sits at the south-west corner,
  far from the dispatch logic.
- The derivative's global route has no overflow, but its tightest spot is
  108% of what detailed routing can fill; the floorplan leaves little room
  for more logic.

The frozen RTL of releases 1.0 and 1.1 is `rtl/`, which the lock compares;
the change of 1.1 is the patch in `eco/high_water/`, the low-power
revision's clock gates are the patch in `eco/low_power/`, the 64-line
derivative's the patches in `eco/lines64/`, and the errata the patches in
`eco/errata/`.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), chip integration is covered in
[doc/integration.rst](doc/integration.rst) and the hand-off views in
[doc/views.rst](doc/views.rst). The flow files as a starting set for later
SG13G2 blocks are described in [doc/baseline.rst](doc/baseline.rst), the
spare cells in [doc/spare_cells.rst](doc/spare_cells.rst), the ECO flow in
[doc/eco.rst](doc/eco.rst), the 130 MHz grade in
[doc/grade_130.rst](doc/grade_130.rst), the compact derivative in
[doc/compact.rst](doc/compact.rst), and the low-power revision's plan and
wire estimates in [doc/power_plan.rst](doc/power_plan.rst) and
[doc/rc_forecast.rst](doc/rc_forecast.rst). The design review and its covering tests are in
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
| `bash .ci/run` | the CI test, with its independent steps side by side after the kit set-up and the patched sources, each logged in `build/ci/`: sign-off's lock, design, bench, coverage and mutant checks, the lock, design and bench checks of the released 1.1, the 130 MHz grade and the low-power revision, the compact derivative's lock and design checks, the errata's tests on the unmended sources and the line-number test without the failed-attempt mend (which must fail), the synthesis log check's failing case, the floorplan, view, slot, grade-source, release-comparison, timing-summary, power-plan, RC-forecast and stage-power scripts on their failing cases, the flow through global placement, equivalence of the placed netlist with the RTL, the early sign-off check and the floorplan check, the released 1.1 through global placement with the equivalence of its placed netlist with its sources, the derivative through global placement with its floorplan check and its pin order against release 1.1's slot, the revision through global placement with its floorplan check and the equivalence of its placed netlist with its patched RTL, and the 64-line derivative's lock, design, bench, coverage and mutant checks and its flow through global placement with its floorplan check, pin order and equivalence |
| `make final` | synthesis, floorplan, grid, placement, clock tree, routing and the GDS (`build/dpc/final.*`) |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty for three corners, netlist, SPEF for three RC corners and SDC per mode and corner |
| `make views-check` | each view against the layout or the flat block's timing; `make views-bad-inputs` runs their failing cases |
| `make signoff` | everything above and below that builds, the whole sign-off of the six configurations (1.1-base, the released 1.1, the 130 MHz grade, the compact derivative, the low-power revision and the 64-line derivative, three sign-offs at a time after the layouts), the project's own checks on each layout, the views' checks of each, the slot check and the comparison of 1.1-base with release 1.1 |
| `make project-checks` | scan shift, four-state reset, SRAM clock offsets, grid current density, RC fit and stage guard bands |
| `make check-bad-inputs` | each project check against the failing cases in `tests/cases/` (the lockup and Metal5 cases need a signed-off build) |
| `make eco-sources`, `make eco`, `make eco-stage STAGE=...`, `make eco-equiv` | the released 1.1's sources (the frozen RTL and bench with the patches of `eco/high_water` and `eco/errata`) in `build/eco/high_water/src`, and its layout from synthesis to GDS in `build/dpc_eco` in release 1.1's slot (or one stage, or equivalence of a stage with the sources); the metal-only ECO of releases 1.1 to 1.5 runs with `make eco` at commit `a3c4c99` ([doc/eco.rst](doc/eco.rst)) |
| `make eco-checks`, `make eco-check CHECK=...` | the project's checks on the released 1.1's layout, or any one check |
| `make errata-bench-before`, `make errata-bench-before-lines64` | the errata's three tests on the sources without the errata's RTL patch, on release 1.1's chain and the 64-line derivative's; each target fails unless every test fails |
| `make errata-tried-before`, `make errata-tried-before-lines64` | the line-number test on the sources with every errata patch but `eco/errata/tried_rtl.patch`, on both chains; each target fails unless the test fails |
| `make synth-log-cases` | the synthesis log check, which stops synthesis when a combinational block reads a variable before writing it, against a log with that message and one without ([tools/README.rst](tools/README.rst)) |
| `make drc-extra-rules` | the kit's DRC with its extra rules on the released layout |
| `make lockup-paths`, `make m5-over-macros` | lockup-latch paths in mode `shift`, and the Metal5-over-SRAM bound, on sign-off's extraction |
| `make sim TEST=workload` | one testbench run in the simulator |
| `make grade-sources`, `make grade` | the 130 MHz grade's sources (release 1.1's RTL and bench with the mark's patches, core clock at 7.692 ns) in `build/grade_130/src`, and its layout from synthesis to GDS in `build/dpc_130` |
| `make grade-checks`, `make grade-check CHECK=...`, `make grade-views`, `make grade-views-check` | the project's checks on the grade's layout with its windows and bands, or any one of them; its views in `build/views_130` and their checks |
| `make grade-sim TEST=workload` | one bench run of the grade's sources at 7.692 ns |
| `make slot-check`, `make slot-cases` | the four layouts of the 115 MHz slot (with the low-power revision) against its reference `flow/slot/dpc_slot.txt`, the derivative against its own (`signoff/dpc_compact_slot.txt`) and its pin order against 1.1's, and the checks' failing cases |
| `make release-compare`, `make release-compare-base` | the final DEFs and netlists of the six layouts and sign-off's effective constraints of their configurations against their releases' (`runs/release_1_1.sha256` to `runs/release_1_5.sha256`), for a release checkout; and 1.1-base's eight files alone against release 1.1, which `make signoff` runs, since the errata change the other layouts |
| `make grade-drc-extra-rules`, `make grade-picture` | the kit's extra DRC rules on the grade's layout, and its committed picture |
| `make compact`, `make compact-stage STAGE=...` | the compact derivative from synthesis to GDS in `build/dpc_compact`, or one stage of it, with `flow/compact/` read after the flow's settings |
| `make compact-checks`, `make compact-floorplan-check`, `make compact-check CHECK=...` | the project's checks on the derivative, its floorplan check, or any one check |
| `make compact-views`, `make compact-views-check` | the derivative's views in `build/views_compact` and their checks |
| `make compact-power-sources`, `make compact-slot-reference` | the derivative's feed points and slot reference, written from its final layout into `signoff/` |
| `make compact-rc-fit`, `make compact-rc-check-base` | the derivative's own wire values fitted on its routed layout into `flow/compact/rc.tcl`, and its RC check with 1.1's values |
| `make compact-density`, `make compact-picture`, `make compact-drc-extra-rules` | the density by region and maps of the derivative and 1.1-base, its committed picture, and the kit's extra DRC rules on it |
| `make lp-sources`, `make lp`, `make lp-stage STAGE=...`, `make lp-sim TEST=...` | the low-power revision's patched sources in `build/lp/src`, its layout from synthesis to GDS in `build/dpc_lp` (or one stage) with `flow/lp/` read after the flow's settings, and one bench run of its RTL |
| `make lp-checks`, `make lp-floorplan-check`, `make lp-check CHECK=...`, `make lp-equiv` | the project's checks on the revision, its floorplan check, any one check, and equivalence of a stage with its patched RTL |
| `make lp-views`, `make lp-views-check`, `make lp-picture`, `make lp-drc-extra-rules` | the revision's views in `build/views_lp` and their checks, its committed picture, and the kit's extra DRC rules on it |
| `make lines64-sources`, `make lines64`, `make lines64-stage STAGE=...`, `make lines64-sim TEST=...` | the 64-line derivative's patched sources in `build/lines64/src`, its layout from synthesis to GDS in `build/dpc_lines64` with `flow/lines64/` read last and its own kit folder `build/kit_lines64`, one stage of it, or one bench run |
| `make lines64-bench-32` | the derivative's bench on the revision's 32-line RTL, which must fail; it fails itself on the derivative's own RTL |
| `make lines64-checks`, `make lines64-floorplan-check`, `make lines64-check CHECK=...`, `make lines64-equiv` | the project's checks on the derivative, its floorplan check, any one check, and equivalence of its placed netlist with its sources |
| `make lines64-views`, `make lines64-views-check`, `make lines64-picture`, `make lines64-drc-extra-rules`, `make lines64-power-sources`, `make lines64-slot-reference` | the derivative's views in `build/views_lines64` and their checks, its committed picture, the kit's extra DRC rules on its layout, and its feed points and slot reference written into `signoff/` |
| `make power-plan`, `make stage-power STAGE=... OUT=...` | the power plan's tables from a sign-off power report, and a stage database's power on a simulation of its own netlist |
| `make forecast-check`, `make forecast-proof` | the wire forecast from the kit's extraction rules against OpenRCX, clock and signal nets apart, and the proof that it is in use |
