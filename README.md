# Delaine-AFFT

Delaine-AFFT (`afft`) is the PMCW Doppler-coupling compensator and virtual-array angle FFT of an automotive radar
SoC. It takes the Hadamard-decoded output of the Doppler processor (4 transmitters, 8 receivers, 128 Doppler bins a
range gate), removes the Doppler-dependent phase of each transmit slot, turns each range gate from channel order into
Doppler order in eight 512x64 SRAMs, places the 32 virtual channels in a 64-element array and computes a 64-point
angle FFT with a block exponent for every range-Doppler cell, one cell every 96 cycles at 120 MHz. It is a flat
hardened block in IHP SG13G2.

![Routed afft, 3624 x 1240 um, SRAM rows north and south of the logic band](runs/afft_routed.png)

## Status

Seven revisions are built from this repository by `make signoff`; the seventh, the low-power stepping `afft_lp`, is a fourth layout of ECO 3's function with a power patch (clock gates on the formatter, input slice, register file, corner turn, phase corrector and FFT engine) in the released outline and pins, at 37.5 mW against ECO 3's 56.3 mW and a goal of 45.0 mW (runs 27 and 31, datasheet Section 19). Five share one outline and pins: the base revision,
with the RTL frozen at commit `6b5781d`; ECO 1 (round half to even in the stage shift) on the base's routed database;
ECO 2 (a sticky overflow flag in `STATUS` bit 4) on ECO 1's, which together form the changed revision; ECO 3 (the
overflow flag raises `irq`, `ID` 0x4146_0102), a metal-only stepping of the changed revision on ECO 2's routed
database; and the speed grade `afft_150`, a second layout of ECO 3's function built from synthesis with `clk` at
150 MHz, which drops into the same slot. The sixth, the narrow-slot derivative `afft_narrow`, is a third layout of
ECO 3's function at 120 MHz in a 3624.00 x 945.00 um die, 23.8% smaller, with ECO 3's north and south pins and west
pin order. Each figure below names the commit and the run that made it; the records are in `runs/`, and the release
section gives the state of the whole.

The figures of the first five columns come from run 20, a clean `make signoff SIGNOFF_FLAGS=--release` at commit
`7b0d967`, which gave SIGNOFF PASS on those five revisions; the four 120 MHz revisions gave the figures of run 15
again, and the grade those of run 17. The derivative's column comes from run 21 at commit `db33ac7`. Run 25, a clean
`make signoff SIGNOFF_FLAGS=--release` on all six revisions at commit `b8c8478`, gave SIGNOFF PASS on each and the
same figures again, with the same routed layouts. The changed revision's column is ECO 2; ECO 1 alone gives the
base's timing. Figures from other runs name them. Every target is met in every revision, and nothing is open.

| Target (specification)                          | Base revision                     | Changed revision (ECO 1 + 2)      | Stepping (ECO 3)                  | Speed grade `afft_150`            | Narrow derivative `afft_narrow`    | State  |
|-------------------------------------------------|-----------------------------------|-----------------------------------|-----------------------------------|-----------------------------------|-----------------------------------|--------|
| Sustained cell time at most 96 cycles           | 96 (`FIGURE cell_cycles 96`)      | 96                                | 96                                | 96                                | 96                                 | closed |
| Core clock at slow with 5% OCV, setup: 120 MHz, grade 150 MHz | WNS +1.093 ns, TNS 0 | WNS +1.094 ns, TNS 0              | WNS +1.094 ns, TNS 0              | WNS +0.649 ns, TNS 0              | WNS +1.251 ns, TNS 0               | closed |
| Hold at every corner, both modes                | worst +0.079 ns (fast)            | worst +0.079 ns (fast)            | worst +0.079 ns (fast)            | worst +0.058 ns (fast)            | worst +0.056 ns (fast)             | closed |
| AXI4-Lite clock synchronous to clk: 60 MHz, grade 75 MHz | inter-clock setup +5.22 ns, hold +0.47 ns (clock report) | inter-clock setup +4.72 ns, hold +0.49 ns | inter-clock setup +4.69 ns, hold +0.49 ns | inter-clock setup +3.57 ns, hold +0.27 ns | inter-clock setup +5.18 ns, hold +0.72 ns | closed |
| Scan shift 25 MHz, eight chains                 | shift setup +2.758 ns; 8 chains shift | chains 0, 6 and 7 one flop longer; all shift | as ECO 2; all shift   | shift setup +1.910 ns; 8 chains shift | shift setup +2.812 ns; 8 chains shift | closed |
| Port budgets 3.3 / 3.8 / 8.3 ns from mean arrival | sdc and slack checks pass; port skew 0.063 ns | pass; port skew 0.063 ns | pass; port skew 0.063 ns | pass; port skew 0.071 ns; `m_axis_tready` +0.649 ns | pass; port skew 0.064 ns           | closed |
| Clock skew and slew                              | 0.146 ns, 55 ps                   | 0.146 ns, 55 ps                   | 0.146 ns, 55 ps                   | 0.173 ns, 66 ps                   | 0.234 ns, 62 ps                    | closed |
| Outline 3:1 at 45% starting utilization, die 4,493,000 to 4,493,400 um2 (derivative: its own goal) | 3624.00 x 1239.84 um, 4,493,180 um2, 45.11% | same outline and pins (frozen check, LEF comparison) | same | same outline and pins (LEF comparison with ECO 3 and the base) | narrow outline, die 3,424,500 to 3,424,900 um2: 3624.00 x 945.00 um, 3,424,680 um2, 59.88%; ECO 3's north and south pins, west pins in order (LEF comparison) | closed |
| Signals on Metal1 to Metal5, nothing on TopMetal2 | routing check passes             | routing check passes              | routing check passes              | routing check passes              | routing check passes               | closed |
| Static IR drop at most 3% per rail              | 0.092% at the assumed feed points; 0.75% at one SoC strap a rail (run 07) | 0.092% | 0.092% | 0.099%                  | 0.076% at the assumed feed points; at most 0.383% up to a 940 um strap pitch (run 22) | closed |
| DRC and LVS clean                               | 0 markers (main rules; extra rules in run 11), LVS pass | 0 markers (main; extra rules in run 13), LVS pass | 0 markers (main; extra rules in run 13), LVS pass | 0 markers (main; extra rules in run 19), LVS pass | 0 markers (main; extra rules in run 24), LVS pass | closed |
| Cells at most 1.5 x 66,000                      | 40,319 synthesized, 49,992 placed | 40,200 synthesized, 50,086 placed | 40,314 synthesized, 50,086 placed | 41,460 synthesized, 55,246 placed | 40,314 synthesized, 51,532 placed  | closed |
| Testbench, coverage, mutants, gate simulation   | 12 of 12 runs; lines 99.6%, branches 99.3%; 29 of 30 and 20 of 20 | 12 of 12 runs; 99.6%, 99.3%; 29 of 30 and 20 of 20 | 12 of 12 runs; 99.6%, 99.3%; 29 of 30 and 20 of 20 | ECO 3's bench, 12 of 12 runs; 99.6%, 99.3%; 29 of 30 and 20 of 20 | ECO 3's bench, 12 of 12 runs; 99.6%, 99.3%; 29 of 30 and 20 of 20 | closed |
| No unknown control output after reset           | passes (`make xcheck`)            | passes                            | passes                            | passes                            | passes                             | closed |
| Late change within 200 added or moved instances, SRAMs and clock tree frozen | | ECO 1: 12 added (7 spares used); ECO 2: 114 added (3 flops, 6 spares used), 32 removed; 0 moved; frozen checks pass | 0 added, removed, resized or moved (goals of 0); 2 spares and a tie cell rewired, 9 nets rerouted; only Metal1 to Metal3, Via1 and Via2 changed | built from synthesis | built from synthesis               | closed |
| Each late change equivalent to its patched RTL  |                                   | equiv and rtl checks pass for ECO 1 and ECO 2 | equiv and rtl checks pass | equiv and rtl checks pass against the grade's RTL | equiv and rtl checks pass against ECO 3's RTL | closed |
| No SRAM accessed on two consecutive cycles (grade) |                                |                                   |                                   | `make sram-cycle-check` 12 of 12 runs; fails on ECO 3's schedule (run 16); in four states 12 of 12, an unknown enable fails it (`07f9a45`) |                                    | closed |
| Spares across the logic band (grade, derivative) |                                   |                                   |                                   | 27 sites, every cell within 283.3 um, 0.98% of the cells | 24 sites, every cell within 246.1 um, 0.93% of the cells | closed |
| Margin covers the SoC's metal fill (grade, derivative) |                                   |                                   | setup +0.985 ns with fill (run 18) | setup +0.373 ns with fill, every port group positive (run 18) | setup +1.100 ns with fill, every port group positive (run 23) | closed |
| Power (workload, typical)                       | 56.4 mW                           | 56.3 mW                           | 56.3 mW                           | 68.2 mW                           | 57.1 mW                            | -      |
| Low-power stepping `afft_lp`: power at most 45.0 mW, same outline and pins | 37.512 mW; setup +0.911 ns, hold +0.077 ns, shift +2.093 ns; 40,095 synthesized, 51,541 placed; 27 spare sites within 287.7 um; gate check 12 of 12; +0.751 ns with fill (runs 27, 29, 31 at `40bd015`) | | | | | closed |

Known limits of these figures: the kit's extra DRC rules are left out of the routine and release runs at this size,
and runs 11, 13, 19 and 24 run them once on each delivered layout; the SRAMs are black boxes in LVS; the IR drop rests
on the feed points that the integration notes (Sections 4 and 10.3) assume, and runs 07 and 22 give it at sparser SoC
straps; the sign-off
command's mutant check leaves one mutant alive, which `make gate-check` catches (testbench notes, Section 6); the rtl
check proves all but 348 of about 29,300 compare points in each revision, and those (the butterflies' product
registers) rest on 20,000 random cycles. Synthesized cell area at the freeze is 729,620 um2 (1,930,440 um2 with the
SRAMs), and 45% in a 3:1 outline gives a die of 3624.00 x 1239.84 um; the same area at 60% in the released width
gives the derivative's 238 rows and a die of 3624.00 x 945.00 um (datasheet, Section 18.1).

## Release

| Release | Commit       | Revisions                                   | Run    |
|---------|--------------|---------------------------------------------|--------|
| 1.0     | `2162107`    | base, ECO 1, ECO 2                          | run 10 |
| 1.1     | `c2da6ab`    | base, ECO 1, ECO 2, ECO 3                   | run 15 |
| 1.2     | `7b0d967`    | base, ECO 1, ECO 2, ECO 3, speed grade `afft_150` | run 20 |
| 1.3     | `b8c8478`    | base, ECO 1, ECO 2, ECO 3, speed grade `afft_150`, narrow derivative `afft_narrow` | run 25 |
| 1.4     | `40bd015`    | the six of 1.3 and the low-power stepping `afft_lp` | run 31 |

Release 1.4 is commit `40bd015`: a clean `make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=2
SIGNOFF_THREADS=5` from a fresh clone gave SIGNOFF PASS on all seven revisions, the record check and every own check
passing on each (run 31, 1 hour 46 minutes), and CI passed at the same commit (19 checks, 411 s). The stepping's
extra DRC rules ran with no marker (run 30). Open on the stepping: its stand-alone hand-off timing check misses its
5 ps limit by 0.5 ps on one slow hold figure (`s_axis` input, run 29); the equivalence checker does not take the new
gates as load enables, so the patched RTL is not proved against ECO 3's and the gate check, the input compare and the
bench stand in; glitch power is not counted by the power check; no sizing for power was done; the IR offset sweep
was not run on the stepping and the fill study times functional mode only.

Release 1.3 is commit `b8c8478`. At that commit a clean `make signoff SIGNOFF_FLAGS=--release THREADS=8`, from a fresh
clone with an empty `build/` beside the specification's lock, gave SIGNOFF PASS for the base revision, ECO 1, ECO 2,
ECO 3, the speed grade and the narrow-slot derivative, each with the release bars, the lock check and the record check
within 2% of `runs/signoff.csv`, and every own check passed on each revision, on the grade with the macro access check
in both simulators, and on the grade and the derivative with the spares selftest and the fill study besides (run 25,
3 hours 17 minutes). CI passed at the same commit (18 checks, 485 s). The derivative's hand-off views come from `make handoff`
in a fresh clone at commit `193faed`, whose later commits up to `b8c8478` change the CI rule, one dependency line of
the grade's make file and documents (run 25, integration notes Section 10), and the kit's extra DRC rules ran on its
GDS with no marker (run 24). Release 1.2 is commit `7b0d967` (run 20), release 1.1 commit `c2da6ab` (run 15) and
release 1.0 commit `2162107` (run 10). Commits after `b8c8478` change documents and run records only.

Limits that stay: the SRAMs are black boxes in LVS and DRC; the hand-off timing models describe functional mode only;
ECO 1's gate patch was derived by hand and rests on the sign-off's equivalence checks; the status site of the 120 MHz
revisions has only an inverter and a tie-high cell left, so a further change there needs a base stepping with more
spares, as the grade's and the derivative's band sites give; a timer given only the hand-off folder gives the port
slacks within 3.4 ps of the hand-off reports against a limit of 5 ps, and the cause of up to 3 ps on a few hold paths
at slow was not found (integration notes, Section 7.6). On the grade, the rule that no macro is accessed on
consecutive cycles rests on a check over every bench run, not on a proof; the fill's cost is that of grounded fill at
the kit's least spacing, an upper bound; and a spare flop takes the nearest clock leaf as deep in the tree as its own,
not the nearest of all. On the derivative, one layout attempt was made and met the outline, so no padding or region
was tried for the densest logic; its congestion map is an estimate from the global routes' guides, and the router's
own edge counts decided; and its IR sweep ran at one offset of the SoC's straps.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs the model checks, the sign-off command on the lock,
design, testbench, coverage and mutants, the same on ECO 3's lock, design and testbench with the three patches
applied, the four-state reset check, the former's clock-gate check, the flow with its own checks, the
equivalence check of the placed netlist against the RTL, the early sign-off on the placed DEF, the floorplan,
scan-chain and scan shift checks on the routed layout, for the speed grade the lock, its flow through global
placement with the early sign-off, and the macro access check in both simulators with their selftests, and for the
narrow-slot derivative the lock, its flow through global placement and the early sign-off. The checks run three at
a time, and CI took 8 minutes (485 s) at commit `b8c8478`, beside the release run.

| Command                   | What it does                                                                  |
|---------------------------|-------------------------------------------------------------------------------|
| `make model`              | model self-checks, FFT schedule check, vectors equal to a fresh generation    |
| `make bench`              | sign-off lock, design, testbench and mutants                                  |
| `make xcheck`             | four-state simulation from reset                                              |
| `make gate-check`         | every bench run with the check of the former's clock gate                     |
| `make place timing`       | synthesis to detailed placement, slow-corner timing report                    |
| `make signoff-flow`       | synthesis to routed DEF and GDS of the base revision                          |
| `make eco1 eco2 eco3`     | each late change: patched copy, its synthesis, the ECO stage and its GDS      |
| `make signoff`            | rebuild every revision to GDS, the whole sign-off command and the own checks  |
| `make signoff SIGNOFF_FLAGS=--release` | the same with the release bars, as a release is built            |
| `make handoff`            | GDS, LEF, Liberty, SPEF, netlists, SDC and timing of the base, ECO 2, ECO 3, the grade and the derivative |
| `make grade`              | the speed grade: patched copy, synthesis at 150 MHz to routed DEF and GDS    |
| `make grade-TARGET`       | any flow or check target on the grade's flow folder (`grade-place`, `grade-timing`) |
| `make sram-cycle-check`   | every bench run of the grade with the macro access check; `-selftest` on ECO 3 |
| `make sram-cycle-xcheck`  | the same runs in four states, where an unknown enable is a fault; `-selftest` |
| `make narrow`             | the narrow-slot derivative: ECO 3's sources to routed DEF and GDS in its outline |
| `make narrow-TARGET`      | any flow or check target on the derivative's flow folder (`narrow-place`, `narrow-congestion-map`) |
| `make congestion-map`     | demand map of the global routes against the adjusted tracks, with overflowing edges |
| `make fill-cost`          | timing of a routed copy with the kit's metal fill (`FILL_REVISION=afft_150`, `afft_narrow` in `make narrow-fill-cost`) |
| `make scan-sim`           | shift simulation through every scan chain of the routed netlist               |
| `make clock-report`       | insertion, skew, SRAM clock lead and inter-clock slack at each corner         |
| `make equivalence`        | equivalence of the placed netlist against the RTL                             |
| `make early`              | early sign-off of constraints on the placed DEF                               |
| `make check-floorplan`    | floorplan and scan targets on the routed design                               |
| `make ir-sweep`           | static IR drop at sparser SoC strap pitches (`IR_REVISION=afft_narrow`)       |
| `make lp`                | the low-power stepping to routed DEF and GDS; `lp-TARGET`, `lp-gate-check`, `lp-input-compare`, `lp-mux-check`, `lp-power` |
| `make ir-offset-sweep`    | static drop at one strap pitch over eight offsets of the SoC's straps         |
| `make drc-extra`          | the kit's extra DRC rules on a routed GDS (`EXTRA_DRC_REVISION=afft_narrow`)  |

The own checks take a revision's flow folder (`CHECK_FLOW=build/eco2/flow`), as `make signoff` does. `build/` holds
every generated file. It may be a link to a cache folder.

## Tools

The project needs the machine's sign-off command `signoff`, which is the project's sign-off, and the tools named in
`tools/README.rst`: a synthesis tool, a place-and-route tool that takes OpenROAD's commands, a four-state simulator and
an equivalence checker. It also uses Verilator, OpenROAD (pictures), KLayout, Python 3.11 and the IHP SG13G2 kit in
`$PDK_ROOT`. Every command line of those tools lives in `tools/`.

## Contents

| Folder         | Content                                                                     |
|----------------|-----------------------------------------------------------------------------|
| `doc/`         | datasheet (`spec.rst`), ports and registers, integration notes, design review |
| `rtl/`         | SystemVerilog RTL, one module per file                                      |
| `tb/`          | top-level testbench and the four-state reset check                           |
| `model/`       | bit-exact Python model, FFT schedule check, vector generator                |
| `tests/cases/` | test vectors written by `model/gen_cases.py`                                 |
| `constraints/` | timing constraints by mode                                                  |
| `flow/`        | one Tcl script per layout stage, the stage settings, and the hand-off views  |
| `eco/`         | the late changes: patches, ECO stage scripts and their make rules            |
| `grade/`       | the speed grade: its patch, settings, pin table, make rules and access check |
| `lp/`          | the low-power stepping: its power patch, settings, pin table, make rules and gate checks |
| `narrow/`      | the narrow-slot derivative: its settings, pin table and make rules          |
| `tools/`       | tool commands, synthesis script, tool versions                               |
| `scripts/`     | the project's own checks, pin tables, feed points, congestion map and fill study |
| `signoff/`     | sign-off configuration, the specification's limits and the open items       |
| `runs/`        | run table, run records and layout pictures                                  |
