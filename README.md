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

**Release 1.0**, commit 6ac38f5, is signed off (release note:
`doc/release_1.0.rst`). One `make signoff` run on a fresh clone of that
commit, with an empty `build/`, gave SIGNOFF PASS at both levels,
`kgde_eq` (30 checks) and `kgde_top` (31 checks), and every own check of
the project passed (`runs/release_2.rst`). The table below gives that
run's figures.

The commits since then prepare release 1.1, which is not yet marked. They
change the antenna repair, the partition's port diodes and abstract, the
partition clocks at the top, the top's clock tree, the partition's clock
routing layers, clock tree and ECO, the hand-off constraints, the crossing
list and the floorplan check, and add a proof of the fit queue's holding
slot (`doc/release_1.1.rst`). Candidate runs 5 to 9 (`runs/release_5.rst`
to `runs/release_9.rst`) and the development top of
`runs/top_route_5.rst` found and fixed the faults on the way; the last of
them, a top net into a partition input over the antenna rule, came from
port diodes that the partition's router joined above the pin's layer, and
90ab5db reserves each diode by its pin before placement. Candidate run 10
(`runs/release_10.rst`), `make signoff` from a clean checkout of 90ab5db,
ran to its end in 3 h 43 min: 16 of its 17 steps passed, `signoff`'s
antenna check among them at both levels, and `signoff run --release` gave
SIGNOFF PASS on both levels of its build. Its idle power step failed at
15.03% against the specification's 15%, so release 1.1 is not signed off;
the renewed top figures of that build were not committed.

The RTL was frozen at 4c10554 and changed twice after it, for idle power
(`runs/idle_gating.rst`) and for the partition's setup path through the
history store's forwarding select (`runs/eq_setup_trace.rst`). Every
figure below names the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample clock, partition | 7.27 ns at slow, 1.08 V, 125 C, 5% OCV, 220 ps setup uncertainty | sign-off setup +0.051 ns | `runs/release_2.rst` |
| Sample clock, top | the same | sign-off setup +0.146 ns | `runs/release_2.rst` |
| Hold at fast | met, 50 ps uncertainty | partition +0.057 ns, top +0.049 ns | `runs/release_2.rst` |
| Slew, capacitance, fanout | within the SDC and Liberty limits | met at both levels; worst partition read pin 44.7 fF of 64, worst top port slew 0.676 ns of 0.75 | `runs/release_2.rst` |
| Flat timing, every mode and corner | closes with the second budget set | passes at every mode and corner; least setup +0.051 ns, least hold +0.049 ns; least port-group setup +0.404 ns (reset, `u_eq3`), least port-group hold +0.084 ns (tx, `u_eq0`) | `runs/release_2.rst` |
| Port budgets | rebudgeted once from the first flat run | second set derived per port group (1.8 to 6.1 ns partition share), first set kept beside it | `runs/rebudget/budgets.rst` |
| Output samples per cycle, lowest port | 1.0 | 1.0 | `runs/bench_3.rst` |
| Latency, top input to top output | at most 10 cycles | 8 cycles, spread 0 | `runs/bench_3.rst` |
| Fit spacing while work is queued | at most 64 cycles | 64 cycles | `runs/bench_3.rst` |
| Fits waited by a queued bin | at most 4 | 2 | `runs/bench_3.rst` |
| Partition outline | 1.6:1 at 52% | 1448.16 x 907.20 um, 1.596:1 | `runs/release_2.rst` |
| Top outline | near-square, at most 1.25:1, channels of at most 40 um | 2956.32 x 2366.28 um, 1.249:1, 39.84 um channels | `runs/release_2.rst` |
| Cells | about 16,000 per partition (ceiling 32,000) | 16,756 logic cells per partition at `CORRELATORS` = 1 | `runs/eq_route_4.rst` |
| Static IR drop | 1.5% per level, 3% flat | partition 0.22%, top 0.16% in sign-off; flat 0.91% at the workload's activity | `runs/release_2.rst` |
| Idle standard-cell power | at most 15% of full load | 14.44% (19.9 mW idle, 137.9 mW workload, at slow) | `runs/release_2.rst` |
| Coverage | 90% of lines and branches | 99.1% / 98.6% partition, 98.7% / 97.4% top | `runs/release_2.rst` |

## Tools

The flow needs the installed Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog, KLayout with its Python module, the IHP SG13G2
PDK under `$PDK_ROOT` and `$FLOW_HOME/platforms/ihp-sg13g2`, and the
sign-off command `signoff`, which judges both levels and is required to
sign the design off. The project writes no copy of its checks.

## Use

The test command is `make ci`. `.ci/run` installs what the project's own
scripts need and calls it on a clean checkout. A run from a clean clone of
commit a583f4b with an empty home folder passed every step in 13 minutes
49 seconds on 15 cores, beside other runs.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutant and coverage checks of both levels, the partition through detailed placement with its guards, `signoff run --early` on both levels, the floorplan and scan check and the guards' self-test, the proof of the fit queue's holding slot, the reset skew run and the testbench at `CORRELATORS` = 3 |
| `make gds abstract_final LEVEL=kgde_eq` | the partition from synthesis to GDS, with its routed abstract (LEF, and Liberty at slow, typical and fast, each from a session of its own) |
| `make gds LEVEL=kgde_top` | the top to GDS on the partition's routed views, which it builds first (`BLOCK_REBUILD=no` takes them as they are) |
| `make signoff` | both levels to GDS, `signoff` on each, then the project's own checks, the stricter antenna deck on both levels and the hand-off; every step's verdict goes to `build/signoff_full/verdicts.txt` |
| `make handoff` | the hand-off views of both levels in `build/handoff`: GDS, LEF with antenna figures, Liberty at three corners, netlists, SPEF at three corners, flat SDCs of each mode (the partition's in both budget sets) read back from the folder alone, the flat timing and flat IR reports, with a manifest; `HANDOFF_BUILD=no` packs the views as built, and `make handoff_selftest` shows it fails on spoiled views |
| `make antenna_strict LEVEL=...` | the stricter copy of the kit's antenna deck, built at run time, on the level's GDS; fails on any marker or on a deck that did not reach its last rule |
| `make bench_correlators3` | builds the testbench against a copy of the RTL with `CORRELATORS` = 3 in `build/bench_correlators3` and runs the cases that depend on several correlators a dwell, failing on any miss |
| `make held_proof` | k-induction proof that the fit queue's holding slot is never set at `CORRELATORS` = 1, and the same proof failing on a spoiled copy |
| `make reset_skew LEVEL=kgde_top` | Icarus run of the top's RTL with one ring handshake flop cleared 150 to 300 ps ahead of the rest of its reset net, just before a clock edge; fails if a ring reset changes the running configuration, or an rst_n reset gives a read reply other than 0 or lets a cut copy through |
| `make check LEVEL=...` | the floorplan and scan check on a placed or routed level |
| `make scan_shift LEVEL=...` | traces every scan chain of the final netlist and shifts patterns through each in Icarus |
| `make four_state LEVEL=...` | four-state Icarus run of the RTL and the final netlist: no control output is unknown after reset |
| `make outline LEVEL=...` | outline, utilization and (top) channel widths, failing above 40 um |
| `make flat_timing` | the top and its four partitions timed flat in every mode and corner, with the slack of each port group in each placement |
| `make flat_ir` | static IR drop across both levels, against 3% per rail |
| `make clock_slew LEVEL=kgde_top` | slew at every clock pin of the partitions under the top's tree, in every mode and corner |
| `make idle_power` | idle over workload standard-cell power, from the bench's runs on the final netlists |
| `make selftest`, `selftest_sim`, `selftest_layout`, `selftest_flat` | each own check run on a spoiled input, where it must fail (`selftest_layout` includes the abstract's antenna figures against a DEF with a wire left out) |
| `python3 scripts/rebudget/derive.py derive ...` | the second port budget set and its table, from `runs/rebudget/inputs.csv` |
| `python3 model/test_model.py` | the reference model's own checks |

The own checks cover only what `signoff` does not measure. TopMetal2
spacing between wide lines (TM2.bR) is in the kit's DRC deck, which
`signoff` runs with the recommended rules. `make check` also measures it on
the grid of a placed level. Single-level clock-pin slew is judged by
`signoff`'s electrical and clocks checks. The simulations use a copy of the kit's cell models
with 0.1 ns from clock to Q (Icarus) or with their delayed wires driven
(Verilator), written into `build/checks/`.

`build/` holds every result and is never committed. Run records are in
`runs/`.

## Open items

Release 1.0 stays the signed-off release: nothing that the specification
or `signoff` asks for is open in it. The commits since then are not yet
signed off, and these items are open or listed:

* Release 1.1 is not marked. Candidate run 10 (`runs/release_10.rst`,
  90ab5db) passed every step but one. These items are open; those that
  fail a check are listed in `signoff/pending`:
  * Idle power: 15.03% of the workload's standard-cell power against 15%
    (20.23 of 134.62 mW at slow; release 1.0: 14.44%, the development top
    of `runs/top_route_5.rst`: 14.93%). About 10 mW of the 20.2 mW idle
    is in the four partitions' free clock trees: in each, 75
    `sg13g2_buf_16` of the `clk_regs` tree (1.88 mW) and 29 delay
    buffers on `clk` (0.55 mW) switch through the idle window for the 131
    registers on the ungated clock, while the root gate's tree is quiet.
    9918084 built the partition's tree of `sg13g2_buf_8` in place of the
    builder's `sg13g2_buf_16`, which took the free tree's and delay
    chain's power at full clock activity from 3.21 to 1.97 mW. Its
    development partition (`runs/eq_route_6.rst`) ended at setup
    +0.106 ns, but failed `signoff`'s electrical check on two pins at
    0.778 ns of slew against 0.75, and its port register
    `in_tap_data[14]_reg` stood 0.493 ns off the mean at final against the
    0.3 ns target; the setting was taken back out of main until both are
    mended. No top and no idle power run has it.
  * The top's figures in `runs/signoff.csv` are still release 1.0's. On
    run 10's build `--record` renewed them (`excepted_endpoints` 6,460
    against 6,466) and `--release` then passed, but the run failed a step.
  * Partition clock offsets, from the top's mean at slow, against 0.13 to
    0.21 ns early with a spread of at most 0.143 ns: on run 10's top
    -0.052, -0.057, -0.163 and -0.071 ns (spread 0.111); only `u_eq2` is
    within the range. Flat timing passed (least setup +0.134 ns, least
    hold +0.033 ns).
  * The top's port registers stood 0.457 ns from the mean at slow at run
    10's global route, inside the flow's 0.5 ns guard (0.410 ns at final).
  * The partition's port registers: within 0.266 ns of the mean at slow
    and 0.158 ns at fast at every guarded stage of run 10, inside the
    0.3 ns target.
  * The partition's FIR stage: +0.136 ns at slow on run 10's final
    partition (`real_low_s4`; `imag_low_s4` +0.239), by
    `scripts/stage_slack.tcl`, over the +0.10 ns once aimed at. The
    partition's worst path at the flow's final stage is +0.012 ns, outside
    the FIR stage; `signoff` read +0.104 ns.
  * The ECO's rounds against their own estimates: on run 10 +0.008 and
    -0.013 ns (partition) and +0.007 and +0.010 ns (top); earlier 0.138 and
    0.073 ns in run 5, up to 0.346 ns in run 6, and -0.142 ns in the first
    round of the development top of `runs/top_route_5.rst` (not traced).
  * Two partition inputs, `cfg_dwell[3]` and `tap_data[30]`, stand as bare
    gates in run 10's abstract (inside ratios 62.41 and 53.02), since
    their diodes join on Metal3.
* Mutant survivors that the bars allow are listed in `runs/bench_2.rst`
  and `runs/bench_3.rst`: six in the partition. The top's draw has one
  more, `u_arbiter.held[0]` stuck at 0. `make held_proof` proves by
  k-induction that no `held` bit is ever set at `CORRELATORS` = 1, so no
  test can tell that mutant from the design (`runs/held_proof.rst`). The
  proof is on the RTL, with the blocks that drive no queue as free black
  boxes, and its checker copies the sweep's state codes.
* The floorplan check's 40 um channel rule runs in `make selftest
  LEVEL=kgde_top`, not in CI, since the top's floorplan needs the routed
  partition's abstract.
* The hand-off's readback compares constraints only, at the slow corner's
  Liberty, which the hand-off does not carry (`doc/integration.rst`,
  Hand-off constraints).
* `signoff` notes what it left out of the release run: the equivalence and
  RTL checks compare with `scan_en` and `scan_mode` at 0, 112 of the
  partition's 6,421 RTL compare points rest on random cycles rather than a
  proof, DRC leaves density out, and activity comes from runs without cell
  delays (`runs/release_2.rst`). In release 1.0 the top's antenna check also
  had no antenna values for the partition's inputs; the abstract now
  carries them.
