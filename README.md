# bellingham-dpc

bellingham-dpc is the defect patch capture buffer of one sensor tap in a
patterned-wafer inspector's front-end ASIC. It keeps the last 32 lines of the
test, reference and difference images, crops a 16 x 16 patch of all three
planes around each blob that the detector reports, and sends the patches on a
128-bit AXI4-Stream to the link block. It also carries the neighbouring tap's
136-bit bus through its outline in exactly two cycles and sits on the chip's
register ring. The block is built flat in IHP SG13G2 with ten kit SRAMs and
three crop engines, and closes at 115 MHz at the slow corner.

![Routed layout](doc/images/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and chip integration is covered in
[doc/integration.rst](doc/integration.rst). The design review and its covering
tests are in [doc/design_review.rst](doc/design_review.rst), and every run that
decided something is recorded in [runs/](runs/runs.rst).

## Status

Sign-off passes: `make signoff` at commit `898b16d` (three engines) ended in
`SIGNOFF PASS dpc: 30 passed` (excerpt in
[runs/signoff_898b16d.txt](runs/signoff_898b16d.txt), figures in
[runs/signoff.csv](runs/signoff.csv)). The DRC in that run used the kit's main
rules, as a release does above 10,000 cells; the extra rules passed in full on
the layout of commit `e861a01` ([runs/06_first_signoff.rst](runs/06_first_signoff.rst)).

The RTL is frozen at commit `3aad8c4`. A later RTL change needs a reason from a
report, a review or a failing test.

The block is not complete yet, because the specification also asks both
correlation results to hold on the signed-off run, and the RC fit does not.
Open, each listed in [signoff/pending](signoff/pending) with its figure:

- The RC fit of the estimated parasitics misses its capacitance target
  (46.3% of the nets over 100 um within 10% of extraction, against 90%) and,
  with the fitted values, one of the 100 worst setup paths is 6.3% off
  (pessimistic) against the 5% target. See
  [runs/05_rc_fit.rst](runs/05_rc_fit.rst). The guard-band correlation holds.
- The locked limit `cells = 60000` is twice the specification's estimate of
  30,000 cells. The design has 26,876 logic cells (29,054 with buffers).

Known weaknesses that pass their checks:

- Six mutants survive the testbench within the sign-off bars. Two more were
  caught by better tests at commit `2936978`; of the six, four change no
  promised output, one needs 65,536 lines of traffic (the line counter's
  wrap) and one shows only in four-state simulation
  ([runs/08_mutants.rst](runs/08_mutants.rst)).

## Targets and results

Figures of commit `898b16d` from sign-off (slow corner 1.08 V 125 C for setup,
fast corner 1.32 V -40 C for hold, extracted parasitics, 5% OCV) and from the
project's own checks (`make project-checks`), unless a row says otherwise.

| target (specification) | result |
|---|---|
| core_clk 115 MHz (8.695 ns), setup uncertainty 3% | setup slack +1.363 ns, hold slack +0.088 ns |
| link_clk 100 MHz, ring_clk 20 MHz, asynchronous | setup +0.690 / +23.06 ns, hold +0.153 / +0.128 ns |
| hold 50 ps uncertainty, both modes, slow and fast corners | worst hold +0.071 ns (mode `shift`, fast corner) |
| port budgets (pixels 3.5, records 3.9, pass-through 4.3, stream 5.0, ring 20 ns) | sign-off `sdc` and `slack` pass; port skew 0.133 ns |
| scan shift at 25 MHz, eight chains within 5% | chains of 1,096 to 1,097 flops (0.09%), each shifted through in simulation |
| clock gating | 188 clock gates (`sg13g2_slgcp_1`) |
| SRAM clocks 0.3 to 0.6 ns ahead of the registers | 0.305 to 0.473 ns at the slow corner, extracted |
| 1.4:1 outline at 52% starting utilization | core 2,390.4 x 1,708.6 um (1.40), 52.0% at the floorplan, 57.7% routed |
| pins: pixels, records, ring west; stream east; pass-through south to north | floorplan check passes (`make checks`) |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | sign-off `routing` passes; no wire on TopMetal1 or TopMetal2 |
| static IR drop at most 3% per rail | 0.086% (1.04 mV) at the assumed feed points, 78.6 mW |
| grid within the kit's DC current limits | worst Metal1 at 24% of its limit, every via under 3% |
| RC fit: 90% of nets over 100 um within 10% | 46.3%, open |
| RC fit: 100 worst setup paths within 5% | 99 of 100, worst +6.3%, open |
| guard band per stage, none of the global-route band failing after extraction | 0 of 28,187 endpoints |
| at least 1,000 patches per 1,000 lines | 1,135 (`+test=workload`) |
| no late drops in the burst run | 0 (`+test=burst`) |
| record to first row beat at most 10 cycles | 10, or 9 for two-word rows (RTL assertion) |
| about 30,000 cells | 26,876 logic cells with `NUM_ENGINES` = 3 ([runs/01](runs/01_engine_count.rst)) |
| DRC and LVS without waiver | 0 DRC markers, LVS clean |
| coverage 90% of lines and branches | 99.0% of lines, 98.9% of branches |

## Building

The tools are the installed `signoff` command, which is the project's sign-off
and is needed for `make signoff` and CI, the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout for pictures and the GDS merge, and the IHP SG13G2 kit in
`$PDK_ROOT`. Everything is built from the committed files into `build/`.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test: sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement, equivalence of the placed netlist with the RTL, the early sign-off check and the floorplan check |
| `make final` | synthesis, floorplan, grid, placement, clock tree, routing and the GDS (`build/dpc/final.*`) |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty for three corners, netlist, SPEF and SDC |
| `make signoff` | everything above, a whole sign-off run and the project's own checks |
| `make project-checks` | scan shift, four-state reset, SRAM clock offsets, grid current density, RC fit and stage guard bands |
| `make check-bad-inputs` | each project check against the failing cases in `tests/cases/` |
| `make sim TEST=workload` | one testbench run in the simulator |
