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

![Routed top level with its four partitions](runs/images/kgde_top_route_small.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the integration requirements in `doc/integration.rst`
and the review of the plan in `doc/design_review.rst`.

## Status

The design is not signed off. Both levels are routed to GDS on the second
port budget set, the top with the four partitions' GDS merged in. The
partition's whole `signoff` run (`signoff_2`) is SIGNOFF OPEN with 27 checks
passed and two open: 12 ps of setup on one endpoint and three SRAM read pins
over their 64 fF limit. The top's sign-off (`signoff_2`, DRC in a run of its own) passes setup,
hold, slew, DRC, LVS, crossings and the rest, and stays open only on
`levels`, since the partition is open. Every check that fails stands in
`signoff/pending` with its figure. The RTL was frozen at 4c10554 and changed
once after it, for idle power (`runs/idle_gating.rst`). The figures below
come from layouts built in stages in `build/` from the committed files of
commit 3c81c9f (`runs/eq_route_4.rst`, `runs/top_route_2.rst`); `make signoff`
has not been run from a clean checkout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample clock, partition | 7.27 ns at slow, 1.08 V, 125 C, 5% OCV, 220 ps setup uncertainty | sign-off setup -0.012 ns on 1 of 3,598 endpoints; the flow reads the same | `runs/eq_route_4.rst` |
| Sample clock, top | the same | sign-off setup +0.097 ns; the flow reads the same | `runs/top_route_2.rst` |
| Hold at fast | met, 50 ps uncertainty | partition +0.053 ns; top +0.046 ns | `runs/eq_route_4.rst`, `runs/top_route_2.rst` |
| Flat timing, every mode and corner | closes with the second budget set | every port group passes at every placement in both modes and at every corner (least +0.201 ns setup, +0.063 ns hold); the partition's own endpoint misses by 0.012 ns at slow in each placement | `runs/top_route_2.rst` |
| Port budgets | rebudgeted once from the first flat run | second set derived per port group (1.8 to 6.1 ns partition share), first set kept beside it | `runs/rebudget/budgets.rst` |
| Output samples per cycle, lowest port | 1.0 | 1.0 | `runs/bench_3.rst` |
| Latency, top input to top output | at most 10 cycles | 8 cycles, spread 0 | `runs/bench_3.rst` |
| Fit spacing while work is queued | at most 64 cycles | 64 cycles | `runs/bench_3.rst` |
| Fits waited by a queued bin | at most 4 | 2 | `runs/bench_3.rst` |
| Partition outline | 1.6:1 at 52% | 1448.16 x 907.20 um, 1.596:1 | `runs/eq_route_4.rst` |
| Top outline | near-square, at most 1.25:1, channels of at most 40 um | 2956.32 x 2366.28 um, 1.249:1, 39.84 um channels | `runs/top_route_2.rst` |
| Cells | about 16,000 per partition (ceiling 32,000) | 16,756 logic cells per partition at `CORRELATORS` = 1 | `runs/eq_route_4.rst` |
| Static IR drop | 1.5% per level, 3% flat | partition 0.22% in sign-off; top 0.16%; flat 0.86% on the first pass's layouts at the workload's activity | `runs/eq_route_4.rst`, `runs/top_route_2.rst`, `runs/flat_ir_2.rst` |
| Idle standard-cell power | at most 15% of full load | 21.94% measured before the top's clock gating; after it, the idle window reads 19.9 mW (30.6 before) and the ratio is estimated at about 14.4%, its workload half not yet measured | `runs/signoff_1.rst`, `runs/idle_gating.rst`, `runs/top_route_2.rst` |
| Coverage | 90% of lines and branches | 99.1% / 98.6% partition, 98.7% / 97.4% top | `runs/eq_route_4.rst`, `runs/top_route_2.rst` |

## Tools

The flow needs the installed Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog, KLayout with its Python module, the IHP SG13G2
PDK under `$PDK_ROOT` and `$FLOW_HOME/platforms/ihp-sg13g2`, and the
sign-off command `signoff`, which judges both levels and is required to
sign the design off. The project writes no copy of its checks.

## Use

The test command is `make ci`. `.ci/run` installs what the project's own
scripts need and calls it on a clean checkout; a run from a clean clone of
commit e1fc8f2 with an empty home folder took 13 minutes 25 seconds on 15
cores, shared with other runs, with a pass at every step.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutant and coverage checks of both levels, the partition through detailed placement with its guards, `signoff run --early` on both levels, the floorplan and scan check and the guards' self-test |
| `make gds abstract_final LEVEL=kgde_eq` | the partition from synthesis to GDS, with its routed abstract (LEF, and Liberty at slow, typical and fast, each from a session of its own) |
| `make gds LEVEL=kgde_top` | the top to GDS on the partition's routed views, which it builds first (`BLOCK_REBUILD=no` takes them as they are) |
| `make signoff` | both levels to GDS, `signoff` on each, then the project's own checks and the hand-off; every step's verdict goes to `build/signoff_full/verdicts.txt` |
| `make handoff` | the hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty at three corners, netlists, SPEF at three corners, the SDC of each mode (the partition's in both budget sets), with a manifest; `HANDOFF_BUILD=no` packs the views as built, and `make handoff_selftest` shows it fails on spoiled views |
| `make check LEVEL=...` | the floorplan and scan check on a placed level |
| `make scan_shift LEVEL=...` | traces every scan chain of the final netlist and shifts patterns through each in Icarus |
| `make four_state LEVEL=...` | four-state Icarus run of the RTL and the final netlist: no control output is unknown after reset |
| `make outline LEVEL=...` | outline, utilization and (top) channel widths, failing above 40 um |
| `make flat_timing` | the top and its four partitions timed flat in every mode and corner, with the slack of each port group in each placement |
| `make flat_ir` | static IR drop across both levels, against 3% per rail |
| `make clock_slew LEVEL=kgde_top` | slew at every clock pin of the partitions under the top's tree, in every mode and corner |
| `make idle_power` | idle over workload standard-cell power, from the bench's runs on the final netlists |
| `make selftest`, `selftest_sim`, `selftest_layout`, `selftest_flat` | each own check run on a spoiled input, where it must fail |
| `python3 scripts/rebudget/derive.py derive ...` | the second port budget set and its table, from `runs/rebudget/inputs.csv` |
| `python3 model/test_model.py` | the reference model's own checks |

The own checks cover only what `signoff` does not measure. TopMetal2
spacing between wide lines (TM2.bR) is in the kit's DRC deck, which
`signoff` runs with the recommended rules, and single-level clock-pin slew
is judged by its electrical and clocks checks, so the project has no check
of its own for them. The simulations use a copy of the kit's cell models
with 0.1 ns from clock to Q (Icarus) or with their delayed wires driven
(Verilator), written into `build/checks/`.

`build/` holds every result and is never committed. Run records are in
`runs/`.

## Open items

* The partition misses setup by 0.012 ns at one endpoint inside its FIR
  (`u_history.forward_s3_reg` to `u_fir.imag_low_s4[0][45]_reg`), at the
  slow corner, in its own sign-off and in flat timing at each placement. The
  first pass missed by 0.238 ns; the flow now times at sign-off's corner
  capacitance and agrees with it to the picosecond. The ECO's third round
  ended 11 ps worse than its second, and the stage keeps the last round,
  not the best.
* Three read pins of the partition's T1 (`B_DOUT[22]` to `[24]`) drive up
  to 112 fF against 64 fF: the ECO restored their read buffers, which
  timing repair had removed, but legalization placed them 150 um away past
  locked neighbours.
* The top's `levels` check waits for the partition's sign-off.
* Idle standard-cell power measured 21.94% before the top's clock gates; it
  is estimated at about 14.4% with them (`runs/idle_gating.rst`). On the
  routed top the idle window reads 19.9 mW of standard cells (30.6 mW
  before); the workload window had not ended when this was recorded
  (`runs/top_route_2.rst`).
  The flat IR check takes that run's workload activity, and was last run
  on the first pass's layouts (0.86%, `runs/flat_ir_2.rst`).
* `make signoff` has not been run from a clean checkout. The figures come
  from stages run one by one in `build/`, which `make` redoes from their
  committed inputs.
* The floorplan check's 40 um channel rule runs in `make selftest
  LEVEL=kgde_top`, not in CI, since the top's floorplan needs the routed
  partition's abstract.
* Mutant survivors that the bars allow are listed in `runs/bench_3.rst`.
