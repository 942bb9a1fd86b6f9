# Kyoto-GDE

Kyoto-GDE is the group-delay equalizer subsystem of a transparent satellite
processor, in IHP SG13G2 at 137.5 MHz. It equalizes four analog ports: each
port's channelizer delivers one complex sample per cycle, bin by bin, and a
three-tap complex FIR for each of the 128 bins runs in one equalizer
partition (`kgde_eq`) per port. The top level (`kgde_top`) sweeps pilot tones
across the bins, stores what the partitions' correlators measure, and fits
new taps for one bin of one port every 64 cycles while traffic keeps flowing.
Configuration arrives over a register ring on its own 25 MHz clock. The
subsystem holds four placements of the partition and 20 SRAM macros in all.

![Placed top level with its four partitions](runs/images/kgde_top_place_small.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the integration requirements in `doc/integration.rst`
and the review of the plan in `doc/design_review.rst`.

## Targets and results

The design is not signed off. Both levels are placed and the partition is routed once, without a GDS,
and `signoff` has run only its source, bench, mutant and early checks. Every
check not yet passed stands in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample clock | 7.27 ns at slow, 1.08 V, 125 C, 5% OCV, 220 ps setup uncertainty | partition placed WNS -0.286 ns, after the clock tree -0.008 ns; top placed WNS -0.043 ns | `runs/eq_place_1.rst`, `runs/eq_route_1.rst`, `runs/top_place_1.rst` |
| Hold at fast | met, 50 ps uncertainty | partition +0.041 ns after the clock tree; top not yet past placement | `runs/eq_route_1.rst` |
| Output samples per cycle, lowest port | 1.0 | 1.0 | `runs/bench_1.rst` (bench `+test=workload`) |
| Latency, top input to top output | at most 10 cycles | 8 cycles | `runs/bench_1.rst` |
| Latency spread over the four ports | 0 | 0 | `runs/bench_1.rst` |
| Fit spacing while work is queued | at most 64 cycles | 64 cycles | `runs/bench_1.rst` |
| Fits waited by a queued bin | at most 4 | 2 | `runs/bench_1.rst` |
| Partition outline | 1.6:1 at 52% | 1448.16 x 907.20 um, 1.596:1, 51.9% at floorplan | `runs/eq_place_1.rst` |
| Top outline | near-square, at most 1.25:1, channels of at most 40 um | 2956.80 x 2366.28 um, 1.250:1, 40.32 um channel | `runs/top_place_1.rst` |
| Cells | about 16,000 per partition, 78,000 in all | 16,762 logic cells per partition, 83,934 in all, at `CORRELATORS` = 1 | `runs/correlators.rst` |
| Static IR drop | 3% flat, 1.5% per level | not measured: no routed level | none |
| Idle standard-cell power | at most 15% of full load | not measured: no final netlist | none |
| Flat timing with extracted parasitics | closes in every mode after one rebudget | not run: no routed level | none |

## Tools

The flow needs the installed Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog, KLayout with its Python module, the IHP SG13G2
PDK under `$PDK_ROOT` and `$FLOW_HOME/platforms/ihp-sg13g2`, and the
sign-off command `signoff`, which judges both levels and is required to
sign the design off. The project writes no copy of its checks.

## Use

The test command is `make ci`. `.ci/run` installs what the project's own
scripts need and calls it on a clean checkout; a run from a clean clone took
11 minutes 23 seconds on 15 cores, with a pass at every step.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, lock and design checks of both levels, the partition through global placement with its guards, `signoff run --early` on both levels, the floorplan and scan check and the guards' self-test |
| `make place LEVEL=kgde_eq` | synthesis to detailed placement of the partition |
| `make place LEVEL=kgde_top` | the same for the top, on the partition's abstract |
| `make gds LEVEL=kgde_eq` | clock tree, routing, fill and GDS of the partition (routing reaches 0 violations; timing after routing is not closed) |
| `make check LEVEL=...` | the floorplan and scan check on a placed level |
| `python3 model/test_model.py` | the reference model's own checks |
| `scripts/count_correlators.sh` | cell counts at each `CORRELATORS` setting |

`build/` holds every result and is never committed. Run records are in
`runs/`.

## Open items

* The partition routes with 0 violations once its macro channels are 70 um
  and cleared (`runs/eq_route_2.rst`), but routed timing is not closed
  (setup -0.534 ns, hold -0.088 ns), and fill, GDS, the routed abstract and
  every step of the top after placement have not run.
* No whole `signoff` run has been made, so the flat timing, IR drop, idle
  power, TopMetal2 spacing, scan shift and four-state reset scripts are not
  written yet, and RTL freeze is not declared.
* The locked limits plan 32,000 cells for the partition and 28,000 for the
  top, twice the specification's 16,000 and 14,000 (rows `lock_cells_*` in
  `signoff/pending`).
* Mutant survivors that the bars allow are listed in `runs/bench_1.rst` and
  still want better tests.
* The top's spine is 529 um high to keep the die at 1.25:1, so it is 33.7%
  used rather than 52%.
* The partition's core grid is Metal1 rails and TopMetal1 straps, with
  Metal5 only over the macros.
