# Delaine-AFFT

Delaine-AFFT (`afft`) is the PMCW Doppler-coupling compensator and virtual-array angle FFT of an automotive radar
SoC, a flat hardened block in IHP SG13G2 with its core clock at 120 MHz. It removes the Doppler-dependent phase of
each transmit slot from the Doppler processor's output (4 transmitters, 8 receivers, 128 Doppler bins a range gate),
turns each range gate into Doppler order in eight 512x64 SRAMs and computes a 64-point angle FFT with a block
exponent over the 32 virtual channels, one range-Doppler cell every 96 cycles. The revisions built from this
repository are the base revision `afft`, the late changes ECO 1 to ECO 3, the 150 MHz speed grade `afft_150`, the
narrow-slot derivative `afft_narrow`, the low-power stepping `afft_lp`, the 1024-word derivative `afft_1024`, a
shorter strip with four 1024x64 SRAMs, and its metal-only change `afft_1024_eco4`, which adds `STATUS.FRAMING`
(datasheet, Sections 16 to 21).

![Routed afft, 3624 x 1240 um, SRAM rows north and south of the logic band](runs/afft_routed.png)

## Targets and Measured Figures

The following table gives each target of the specification against the figures of each revision on its current
layout. Run 43 laid out every revision again after the register that holds a frame start ahead of the register reset
lost its `clk` reset, and signed off four of them; run 44 signed off the other five, the narrow-slot derivative on a
layout made again with a wider repair margin, and ran every revision's own checks. Run 45 gave the fill study shapes
for the narrow gaps between pin wires, ran every current fill study again and signed off the narrow-slot derivative
again on the same layout. A column's figures come from the
run and commit in its first row, and the sign-off figures are those of the sign-off command at that commit
(`runs/signoff.csv`); ECO 1, ECO 2, the grade and the stepping were signed off at `b599d09` on the layouts of run 43. Slack is in ns at the slow corner for setup and at the fast
corner for hold, with the 5% derate and the specification's uncertainty, and 0.35 ns for setup and 0.15 ns for hold
on paths between the clocks. A dash marks a target that does not apply to the revision.

| Target (specification) | `afft` | `afft_eco1` | `afft_eco2` | `afft_eco3` | `afft_150` | `afft_narrow` | `afft_lp` | `afft_1024` | `afft_1024_eco4` |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Figures from | run 43, `4250818` | run 44, `b599d09` | run 44, `b599d09` | run 43, `4250818` | run 44, `b599d09` | run 45, `375c3d4` | run 44, `b599d09` | run 43, `4250818` | run 43, `4250818` |
| Sign-off and every own check | SIGNOFF PASS, 29 checks, every own check passing | SIGNOFF PASS, 30 checks, every own check passing | SIGNOFF PASS, 30 checks, every own check passing | SIGNOFF PASS, 30 checks, every own check passing | SIGNOFF PASS, 29 checks, every own check passing | SIGNOFF PASS, 29 checks, every own check passing | SIGNOFF PASS, 29 checks, every own check passing | SIGNOFF PASS, 29 checks, every own check passing | SIGNOFF PASS, 30 checks, every own check passing |
| Sustained cell time at most 96 cycles | 96 | 96 | 96 | 96 | 96 | 96 | 96 | 96 | 96 |
| Core clock 120 MHz (grade 150 MHz), setup | +0.992 | +0.992 | +0.992 | +0.992 | +0.352 | +1.161 | +0.946 | +0.663 | +0.663 |
| Hold at every corner, both modes | +0.093 | +0.093 | +0.093 | +0.093 | +0.080 | +0.046 | +0.079 | +0.081 | +0.081 |
| Crossings between `clk` and `axil_clk` with 0.1 ns of pin skew, worst setup and hold at slow, typical and fast (clock report) | slow +5.488, +0.480; typ +6.466, +0.258; fast +6.985, +0.120 | slow +5.488, +0.480; typ +6.466, +0.258; fast +6.985, +0.120 | slow +4.376, +0.503; typ +5.760, +0.272; fast +6.555, +0.129 | slow +4.358, +0.503; typ +5.720, +0.272; fast +6.518, +0.129 | slow +2.719, +0.412; typ +4.139, +0.228; fast +4.849, +0.093 | slow +4.845, +0.417; typ +6.032, +0.215; fast +6.709, +0.072 | slow +2.176, +0.364; typ +4.399, +0.195; fast +5.618, +0.074 | slow +1.028, +0.215; typ +3.722, +0.143; fast +5.220, +0.107 | slow +1.025, +0.105; typ +3.720, +0.084; fast +5.219, +0.060 |
| Scan shift 25 MHz on eight chains, shift setup | +2.947 | +2.947 | +2.946 | +2.946 | +1.849 | +2.562 | +2.178 | +2.337 | +2.156 |
| Port budgets 3.3, 3.8 and 8.3 ns from the mean arrival, port skew | 0.078 | 0.078 | 0.075 | 0.075 | 0.058 | 0.079 | 0.080 | 0.070 | 0.070 |
| Clock skew and slew at the registers | 0.166 ns, 60 ps | 0.166 ns, 60 ps | 0.166 ns, 60 ps | 0.166 ns, 60 ps | 0.221 ns, 83 ps | 0.191 ns, 74 ps | 0.307 ns, 61 ps | 0.151 ns, 63 ps | 0.151 ns, 63 ps |
| Outline 3:1, die 4,493,000 to 4,493,400 um2 (narrow derivative 3,424,500 to 3,424,900 um2, 1024-word derivative 4,168,000 to 4,168,500 um2) | 3624.00 x 1239.84 um, 4,493,180 um2, the released pins (`flow/afft_pins.txt`), 50.63% placed | 3624.00 x 1239.84 um, 4,493,180 um2, the released pins (`flow/afft_pins.txt`), 50.63% placed | 3624.00 x 1239.84 um, 4,493,180 um2, the released pins (`flow/afft_pins.txt`), 50.65% placed | 3624.00 x 1239.84 um, 4,493,180 um2, the released pins (`flow/afft_pins.txt`), 50.65% placed | 4,493,180 um2, the released pins, 51.53% placed | 3624.00 x 945.00 um, 3,424,680 um2, its pin table, 67.38% placed | 4,493,180 um2, the released pins, 50.87% placed | 3361.92 x 1239.84 um, 4,168,243 um2, its pin table, 50.08% placed | 3361.92 x 1239.84 um, 4,168,243 um2, its pin table, 50.08% placed |
| Static IR drop at most 3% a rail, VDD at the assumed feed points, and on the base at sparser SoC straps | 0.100%; sparser SoC straps not run on this layout | 0.100% | 0.100% | 0.100% | 0.118% | 0.083% | 0.078% | 0.076% | 0.076% |
| DRC and LVS clean, main rules | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass |
| The kit's extra DRC rules, which the release runs leave out | 0 markers (run 44) | not run on this layout | not run on this layout | not run on this layout | not run on this layout | 0 markers (run 44) | not run on this layout | not run on this layout | not run on this layout |
| Cells at most 1.5 x 66,000, synthesized and placed | 40,102 and 51,254 | 40,032 and 51,267 | 40,182 and 51,349 | 40,275 and 51,349 | 41,731 and 55,564 | 40,275 and 51,521 | 40,314 and 51,901 | 38,693 and 49,965 | 38,871 and 49,965 |
| Lines and branches covered | 99.6%, 99.3% | 99.6%, 99.3% | 99.6%, 99.3% | 99.6%, 99.3% | 99.6%, 99.3% | 99.6%, 99.3% | 99.6%, 98.2% | 99.6%, 98.2% | 99.6%, 98.2% |
| Mutants caught, all and control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| Late change within 200 added or moved instances, SRAMs and clock tree frozen | - | 13 added, 0 moved or resized, 7 spare gates used | 110 added, 28 removed, 0 moved or resized, 6 spare gates used | 0 added, removed, resized or moved, new masks Metal1 to Metal3 and Via1, Via2, 2 spare gates used | - | - | - | - | 0 added, removed, resized or moved, new masks Metal1 to Metal3 and Via1, Via2 |
| No SRAM accessed on two consecutive cycles (grade) | - | - | - | - | 13 of 13 runs in two and in four states | - | - | - | - |
| Spare sites across the logic band, every cell within 300 um (grade, derivatives, stepping) | - | - | - | - | 27 sites, farthest cell 279.2 um | 24 sites, farthest cell 246.5 um | 27 sites, farthest cell 286.1 um | 28 sites, farthest cell 256.3 um | 28 sites, 2 used (`band_4_2`, `band_0_2`), farthest cell 256.3 um |
| Margin covers the SoC's metal fill (grade, derivatives, stepping), setup with fill | - | - | - | - | +0.137 (run 45) | +1.019, Metal2 filled to 35.6% of the die against 35.0% | +0.758 (run 45) | +0.508 (run 45) | not run on this layout |
| Power in the workload at typical (stepping and 1024-word derivative at most 45.0 mW) | 56.241 mW | 56.097 mW | 56.125 mW | 56.125 mW | 68.161 mW | 55.605 mW | 36.695 mW | 35.437 mW | 35.440 mW |

All nine revisions signed off (SIGNOFF PASS) on their current layouts, and every own check passes on every revision.
The hand-off views of all eight hand-off revisions were built again in run 44, timed without the router's correction
for inputs switching together, and the stand-alone timer agrees with each within 3.2 ps (runs 44 and 45).

## Releases

Each release is a clean `make signoff SIGNOFF_FLAGS=--release` from a fresh clone, and its run record gives the
verdicts, figures and what was left unchecked. The releases are given in the following table, with CI at the same
commit.

| Release | Commit | Revisions | Run | CI |
|---|---|---|---|---|
| 1.0 | `2162107` | base, ECO 1, ECO 2 | 10 | not recorded |
| 1.1 | `c2da6ab` | base, ECO 1 to ECO 3 | 15 | 16 checks, 824 s |
| 1.2 | `7b0d967` | the four of 1.1 and the speed grade `afft_150` | 20 | 17 checks, 1,033 s |
| 1.3 | `b8c8478` | the five of 1.2 and the narrow-slot derivative `afft_narrow` | 25 | 18 checks, 485 s |
| 1.4 | `40bd015` | the six of 1.3 and the low-power stepping `afft_lp` | 31 | 19 checks, 411 s |
| 1.5 | `bf3cdfe` | the seven of 1.4 and the 1024-word derivative `afft_1024` | 35 | 20 checks, 627 s |
| 1.6 | `c5fb676` | the eight of 1.5 and ECO 4 on the 1024-word derivative, `afft_1024_eco4` | 39 | 21 checks, 728 s |

## Open Items

The items in the following table are open. None of them is a check that misses its limit, so no row stands in
`signoff/pending`.

| Item | Revision | Run |
|---|---|---|
| The kit's extra DRC rules were run on the current layouts of the base and the narrow-slot derivative only (0 markers each, run 44), and the IR sweeps at sparser SoC straps and ECO 4's fill study were not run on the current layouts | every revision | 43, 44 |
| Run `reset_start` is outside the design description's twelve runs, so the sign-off's bench, coverage and mutant checks do not run it. The own checks that run every bench run take it, on every revision | every revision | 41, 43 |
| The patched RTL is not proved equal to ECO 3's, since the equivalence checker does not take the new clock gates as load enables. The bench, the gate check and the input compare stand in. | `afft_lp` | 27 |
| The derivative's corner turn is not proved equal to the stepping's, since the equivalence checker cannot match their states. The mapping's model check and the former's compare stand in. | `afft_1024` | 32 |
| The integration notes give the hand-off timing and fill figures of the current layouts, but their power in the typical workload, cell and fill-cell counts and IR drops (Sections 7.1, 7.7 and 9 to 13) are of earlier layouts | every revision | 45 |
| Glitch power is not counted by the power check | every revision | 25, 27 |
| The power check takes each SRAM's energy from the probabilities of its enable, write and read states taken one by one, so its SRAM figure does not follow the accesses. Counted from the workload's accesses the 1024-word derivative takes about 38.98 mW and the stepping 39.83 mW, both inside the goal. | every revision | 32 |
| The latency check holds every beat at exactly +4 cycles on ten of the twelve runs. On run `stalls` only the 2 beats before the first wait for ready are held exactly and about 2,000 more to no earlier than the stepping, and on run `interrupt` each gate is held relative to its last input beat. Run `framing`, which the stepping lacks, is not compared | `afft_1024`, `afft_1024_eco4` | 38 |
| The derivative's former compare is held to the stepping, so a fault that both share is not seen. The pipeline gate's rule over staging rows 4 to 7 has a selftest on row 5 only, and row 6's gate held open was not tried | `afft_1024` | 32, 38, 40 |
| `FRAMING` takes no part in `irq`, and since it never reads 1 while `ERROR` reads 0, no bench case can tell an `irq` built from it apart | `afft_1024_eco4` | 36 |

These limits stay. The SRAMs are black boxes in LVS and DRC, and density is left to the SoC's fill. The rtl check
proves all but 348 of about 29,300 compare points of each released revision, and those (the butterflies' product
registers) rest on 20,000 random cycles (run 25). The sign-off's mutant check leaves the former's `gather_valid`
mutant alive, which `make gate-check` catches, and on the stepping also the register file's read data without their
load enable, which the netlist check `make lp-mux-check` rejects (run 27), and `make d1024-mux-check` on the
1024-word derivative (run 32). The hand-off timing models describe
functional mode only, and on the current layouts the stand-alone timer differs from the hand-off timing by up to
3.2 ps (run 44). The grade's macro access rule rests on a check over every bench run,
not on a proof (run 16). The fill's timing cost is that of grounded fill of the kit's shapes 0.6 um apart, an upper
bound (runs 18 and 45). The status site of the 120 MHz revisions has only an inverter and a tie-high cell left, so a further change
there needs a base stepping with more spares (run 12).

## Commands

The main make targets are given in the following table. `build/` holds every generated file and may be a link to a
cache folder. Most own checks have a target with `-selftest` appended, which gives the check a case that it must
reject.

| Command | What it does |
|---|---|
| `make ci` | the checks of CI (`CI_CHECKS`), three at a time (`CI_JOBS`), which `.ci/run` calls |
| `make model` | the model's self-checks, the FFT schedule check, and the vectors compared with a fresh generation |
| `make bench` | the sign-off's lock, design, bench, coverage and mutant checks on the base's RTL |
| `make xcheck` | the four-state simulation from reset, in which a control output must not stay unknown |
| `make gate-check` | every bench run with the check of the former's clock gate, run `reset_start` included (the own checks that run every bench run take it beside the design description's twelve) |
| `make own-checks-REVISION` | a revision's own checks alone, as `make signoff` runs them after the sign-off command, each even after a failure |
| `make reset-start-selftest` | run `reset_start` on a copy whose input slice is not held ahead of the register reset, and on a copy whose hold register takes the `clk` reset, each of which must fail it |
| `make place timing` | synthesis to detailed placement, and the placed design's timing at the slow corner with ideal clocks |
| `make signoff-flow` | the base revision from synthesis to routed DEF and GDS, with its feed points |
| `make equivalence` | equivalence of the netlist after global placement against the RTL (`equivalence-final` for the routed netlist) |
| `make early` | the sign-off's early run on the placed DEF |
| `make check-floorplan scan-sim clock-report` | the floorplan, scan-chain and spare checks, the shift simulation of every chain, and the clock report at each corner, on the routed design of `CHECK_FLOW` |
| `make eco1 eco2 eco3` | each late change's patched copy of the sources, its synthesis, its ECO stage on the routed database that it starts from, and its GDS |
| `make grade`, `make narrow`, `make lp`, `make d1024` | the speed grade, the narrow-slot derivative, the stepping or the 1024-word derivative from synthesis to routed DEF and GDS in its own flow folder, and for the stepping the check that ECO 3's feed points lie on its straps |
| `make grade-TARGET`, `narrow-TARGET`, `lp-TARGET`, `d1024-TARGET` | any flow or check target on that revision's flow folder, such as `grade-place` or `d1024-check-floorplan` |
| `make sram-cycle-check sram-cycle-xcheck` | every bench run of the grade with the macro access check, in two states and in four states |
| `make lp-gate-check lp-input-compare lp-mux-check` | the stepping's clock gate check on every bench run, its input slice against ECO 3's over four seeds, and its kept load enables in the netlist |
| `make lp-power` | the sign-off's power check alone on the stepping and on ECO 3, summed by cell kind, register group and clock tree |
| `make d1024-mapping-check d1024-former-compare` | the 1024-word derivative's corner-turn mapping in the model, and its former's output against the stepping's over four seeds |
| `make d1024-gate-check d1024-input-compare d1024-mux-check` | the stepping's three checks on the 1024-word derivative, with the gate table at its widths |
| `make d1024-power` | the sign-off's power check alone on the 1024-word derivative and on the stepping, summed as for `lp-power` |
| `make d1024-gate-check-row-selftest d1024-gate-check-pipe-selftest` | the gate check on a copy with row 7's gate held open, and on a copy whose pipeline gate opens while row 5 is written, each of which the bench alone passes |
| `make d1024-latency-check` | every output beat's cycle on the 1024-word derivative against the stepping's over the bench's runs |
| `make eco4`, `make eco4-TARGET` | ECO 4's patched copy, its synthesis, the metal-only stage on the derivative's routed database and its GDS, and any flow or check target in the derivative's settings |
| `make eco4-framing eco4-framing-mutants` | ECO 4's directed run on the revision and on the derivative, and on five mutants of the revision's RTL |
| `make eco4-power` | the sign-off's power check alone on ECO 4 and on the 1024-word derivative, summed as for `lp-power` |
| `make eco3-picture eco4-picture` | the pictures of ECO 3's and ECO 4's new nets over each change's window |
| `make signoff` | every layout to GDS, then the sign-off and the own checks of each revision of `SIGNOFF_REVISIONS` (`SIGNOFF_JOBS` side by side, `SIGNOFF_THREADS` each) |
| `make signoff SIGNOFF_FLAGS=--release` | the same with the release bars, as a release is built (`--record` renews `runs/signoff.csv`) |
| `make handoff` | GDS, LEF, netlists, Liberty and SPEF at three corners, and constraints and timing in both modes at three corners, for the eight revisions of `HANDOFF_REVISIONS`, which are the base, ECO 2 (with ECO 1), ECO 3, the grade, the narrow-slot derivative, the stepping, the 1024-word derivative and ECO 4, each timed stand-alone, with the abstracts compared |
| `make handoff-density` | each hand-off GDS's layer densities against the kit's rules |
| `make fill-cost` | timing of a routed copy with the kit's metal fill against the copy without it, in both modes at slow and fast (`FILL_REVISION` names the revision, `afft_eco3` by default) |
| `make ir-sweep ir-offset-sweep` | static IR drop at sparser SoC strap pitches, and at the widest pitch over eight offsets of the straps (`IR_REVISION` names the revision: `afft` by default, `afft_narrow`, `afft_1024` or `afft_1024_eco4`) |
| `make drc-extra` | the kit's extra DRC rules on one revision's routed GDS (`EXTRA_DRC_REVISION`) |
| `make congestion-map route-groups` | demand of the global routes against the adjusted tracks, with the overflowing edges, and the worst setup path of each read path group on the global routes |

## Tools

The project's sign-off is the machine's `signoff` command, and only its verdict SIGNOFF PASS is signed off. The
synthesis tool, the router, the four-state simulator and the equivalence checker are given with their versions in
`tools/README.rst`, and their command lines live in `tools/`. The project also needs Verilator, OpenROAD (pictures,
hand-off parasitics and the stand-alone hand-off timing), KLayout, Python 3.11 and the IHP SG13G2 kit in
`$PDK_ROOT`.
