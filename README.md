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

The following table gives each target of the specification against the figures of each revision. A column's
figures come from the run and commit in its first row, and a cell or a row that names another run takes its figure
from that run. Slack is in ns at the slow corner for setup and at the fast corner for hold, with the 5% derate and
the specification's uncertainty. A dash marks a target that does not apply to the revision.

| Target (specification) | `afft` | `afft_eco1` | `afft_eco2` | `afft_eco3` | `afft_150` | `afft_narrow` | `afft_lp` | `afft_1024` | `afft_1024_eco4` |
|---|---|---|---|---|---|---|---|---|---|
| Figures from | run 25, `b8c8478` | run 25, `b8c8478` | run 25, `b8c8478` | run 25, `b8c8478` | run 25, `b8c8478` | run 25, `b8c8478` | run 27, `797d0e8` | run 32, `b0fd5b6` | run 36, `24f6d22` |
| Sign-off with the release bars and every own check (run 39, `c5fb676`) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| Sustained cell time at most 96 cycles | 96 | 96 | 96 | 96 | 96 | 96 | 96 | 96 | 96 |
| Core clock 120 MHz (grade 150 MHz), setup | +1.093 | +1.093 | +1.094 | +1.094 | +0.649 | +1.251 | +0.911 | +0.840 | +0.840 |
| Hold at every corner, both modes | +0.079 | +0.079 | +0.079 | +0.079 | +0.058 | +0.056 | +0.077 | +0.067 | +0.066 |
| AXI4-Lite clock 60 MHz (grade 75 MHz), inter-clock setup and hold at slow | +5.22, +0.47 (run 15) | not recorded | +4.72, +0.49 (run 15) | +4.69, +0.49 (run 15) | +3.571, +0.271 (run 17) | not recorded | not recorded | +2.748, +0.256 (clock report) | +2.748, +0.196 (clock report) |
| Scan shift 25 MHz on eight chains, shift setup | +2.758 | +2.758 | +2.757 | +2.757 | +1.910 | +2.812 | +2.093 | +2.494 | +2.367 |
| Port budgets 3.3, 3.8 and 8.3 ns from the mean arrival, port skew | 0.063 | 0.063 | 0.063 | 0.063 | 0.071 | 0.064 | 0.056 | 0.062 | 0.062 |
| Clock skew and slew at the registers | 0.146 ns, 55 ps | 0.146 ns, 55 ps | 0.146 ns, 55 ps | 0.146 ns, 55 ps | 0.173 ns, 66 ps | 0.234 ns, 62 ps | 0.183 ns, 67 ps | 0.265 ns, 62 ps | 0.265 ns, 62 ps |
| Outline 3:1 at 45% starting utilization, die 4,493,000 to 4,493,400 um2 (narrow derivative 3,424,500 to 3,424,900 um2, 1024-word derivative 4,168,000 to 4,168,500 um2) | 3624.00 x 1239.84 um, 4,493,180 um2, 45.11% (run 05) | 4,493,180 um2, base's outline and pins (frozen check) | 4,493,180 um2, ECO 1's outline and pins (frozen check) | 4,493,180 um2, ECO 2's outline and pins (frozen check) | 4,493,180 um2, abstract equal to ECO 3's (run 20) | 3624.00 x 945.00 um, 3,424,680 um2, 59.88% (run 21), ECO 3's north and south pins and west pin order | 4,493,180 um2, abstract equal to ECO 3's (run 29) | 3361.92 x 1239.84 um, 4,168,243 um2, 44.14%, ECO 3's pins with the east edge moved in (run 33) | 4,168,243 um2, the derivative's outline and pins (frozen check), abstract equal to the derivative's |
| Static IR drop at most 3% a rail, VDD at the assumed feed points | 0.092%, and 0.752% on VSS at a 1,600 um SoC strap pitch (run 07) | 0.092% | 0.092% | 0.092% | 0.099% | 0.076%, and at most 0.474% at a 940 um pitch (run 28) | 0.084% | 0.071%, and at most 0.677% at a 1,600 um pitch over six offsets (run 33) | 0.071%, and at most 0.677% at a 1,600 um pitch over six offsets (run 40) |
| DRC and LVS clean, main rules | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass |
| The kit's extra DRC rules, which the release runs leave out | 0 markers (run 11) | not run | 0 markers (run 13) | 0 markers (run 13) | 0 markers (run 19) | 0 markers (run 24) | 0 markers (run 30) | 0 markers (run 34) | 0 markers (run 37) |
| Cells at most 1.5 x 66,000, synthesized and placed | 40,319 and 49,992 | 40,325 and 50,004 | 40,200 and 50,086 | 40,314 and 50,086 | 41,460 and 55,246 | 40,314 and 51,532 | 40,095 and 51,541 | 38,795 and 48,886 | 39,694 and 48,886 |
| Lines and branches covered | 99.6%, 99.3% | 99.6%, 99.3% | 99.6%, 99.3% | 99.6%, 99.3% | 99.6%, 99.3% | 99.6%, 99.3% | 99.6%, 98.2% | 99.6%, 98.2% | 99.6%, 98.2% |
| Mutants caught, all and control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| Late change within 200 added or moved instances, SRAMs and clock tree frozen | - | 12 added, 0 moved (run 08) | 114 added, 32 removed, 0 moved (run 09) | 0 added, removed, resized or moved, 9 nets rerouted (run 15) | - | - | - | - | 0 added, removed, resized or moved, 34 nets rerouted, new masks Metal1 to Metal3 and Via1, Via2 |
| No SRAM accessed on two consecutive cycles (grade) | - | - | - | - | 12 of 12 runs in both simulators | - | - | - | - |
| Spare sites across the logic band, every cell within 300 um (grade, derivatives, stepping) | - | - | - | - | 27 sites, farthest cell 283.3 um (run 20) | 24 sites, farthest cell 246.1 um | 27 sites, farthest cell 287.7 um (run 31) | 28 sites, farthest cell 255.9 um | 28 sites, 2 used (`band_4_3`, `band_0_2`) |
| Margin covers the SoC's metal fill (grade, derivatives, stepping), setup with fill | - | - | - | +0.985 (run 18) | +0.373 (run 18) | +1.100 (run 23) | +0.751 (run 29) | +0.631 (run 33) | +0.631 (run 36) |
| Power in the workload at typical (stepping and 1024-word derivative at most 45.0 mW), run 31 | 56.437 mW | 56.285 mW | 56.31 mW | 56.311 mW | 68.15 mW | 57.052 mW | 37.512 mW | 34.75 mW (run 32) | 34.751 mW (run 36) |

The runs named in the table were made at these commits: run 05 at `8fc691c`, run 07 at `fc78616`, runs 08 and 09 at
`ef56d88`, run 11 at `893dd3c`, run 13 at `5ac4d56` for ECO 2 and `c2da6ab` for ECO 3, run 15 at `c2da6ab`, runs 17 to
20 at `7b0d967`, runs 21, 23 and 24 at `db33ac7`, run 28 at `db3f6df`, run 29 at `5859ef2`, run 30 at `33208db`,
run 31 at `40bd015`, runs 32 and 34 on the layout of `b0fd5b6`, run 33 at `50709b7` and `f0c4edd`, run 35 at
`bf3cdfe`, run 36 at `24f6d22` on the stage of `9b2c1d2`, run 37 on that stage's GDS, run 38 at `24f6d22`, run 39 at `c5fb676`, and run 40 at `6e9b086` for the rebuild, `b0ead48` for the pipeline
selftest and `1ca06cf` for ECO 4's supply. The
1024-word derivative's shift setup is the figure of run 32's sign-off report, +2.494 ns, where this table gave +2.749 ns before,
a figure that no sign-off report holds. Run 39 rebuilt all nine revisions at `c5fb676`, the eight released layouts
identical to those of the working build, and its record check found each revision's figures within 2% of
`runs/signoff.csv`. In run 39 every check of the sign-off that applies and every own check passed on each revision,
among them the routing check (signals on Metal1 to Metal5), the equivalence and rtl checks, the gate simulation, the
four-state reset check, the gate check and the scan shift of all eight chains, and the bench's 12 runs passed on every
revision. Run 40 rebuilt all nine revisions again from a clean clone of `6e9b086` on a replaced machine, with the
release bars: SIGNOFF PASS on each, the record check and every own check passing, and the figures of run 39.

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

The items in the following table are open. A miss of an own check stands in `signoff/pending` under the key given.

| Item | Revision | Run | Key in `signoff/pending` |
|---|---|---|---|
| The hand-off's stand-alone timing check reads the `s_axis` input hold slack at slow in both modes as 0.3915 ns against the hand-off timing's 0.386 ns, 5.5 ps apart against its limit of 5 ps, so `make handoff` fails. The router's timer corrects the slew of the kept load-enable multiplexer for its two data inputs switching together, and the stand-alone timer has no such setting (run 38) | `afft_lp` | 29, 38 | `handoff-standalone-afft_lp` |
| The patched RTL is not proved equal to ECO 3's, since the equivalence checker does not take the new clock gates as load enables. The bench, the gate check and the input compare stand in. | `afft_lp` | 27 | - |
| The IR sweep at sparser SoC straps was not run, and no DRC was run on the filled copy. Run 29 timed the fill in functional mode and run 33 in shift mode. | `afft_lp` | 29, 33 | - |
| The derivative's corner turn is not proved equal to the stepping's, since the equivalence checker cannot match their states. The mapping's model check and the former's compare stand in. | `afft_1024` | 32 | - |
| Glitch power is not counted by the power check | every revision | 25, 27 | - |
| The power check takes each SRAM's energy from the probabilities of its enable, write and read states taken one by one, so its SRAM figure does not follow the accesses. Counted from the workload's accesses the 1024-word derivative takes about 38.98 mW and the stepping 39.83 mW, both inside the goal. | every revision | 32 | - |
| The latency check holds every beat at exactly +4 cycles on ten of the twelve runs. On run `stalls` only the 2 beats before the first wait for ready are held exactly and about 2,000 more to no earlier than the stepping, and on run `interrupt` each gate is held relative to its last input beat. Run `framing`, which the stepping lacks, is not compared | `afft_1024`, `afft_1024_eco4` | 38 | - |
| The derivative's former compare is held to the stepping, so a fault that both share is not seen. The pipeline gate's rule over staging rows 4 to 7 has a selftest on row 5 only, and row 6's gate held open was not tried | `afft_1024` | 32, 38, 40 | - |
| `FRAMING` takes no part in `irq`, and since it never reads 1 while `ERROR` reads 0, no bench case can tell an `irq` built from it apart | `afft_1024_eco4` | 36 | - |

These limits stay. The SRAMs are black boxes in LVS and DRC, and density is left to the SoC's fill. The rtl check
proves all but 348 of about 29,300 compare points of each released revision, and those (the butterflies' product
registers) rest on 20,000 random cycles (run 25). The sign-off's mutant check leaves the former's `gather_valid`
mutant alive, which `make gate-check` catches, and on the stepping also the register file's read data without their
load enable, which the netlist check `make lp-mux-check` rejects (run 27), and `make d1024-mux-check` on the
1024-word derivative (run 32). The hand-off timing models describe
functional mode only, and on the released revisions the stand-alone timer differs from the hand-off timing by up to
3.4 ps (run 14), whose likely cause run 29 gives. The grade's macro access rule rests on a check over every bench run,
not on a proof (run 16). The fill's timing cost is that of grounded fill at the kit's least spacing, an upper bound
(run 18). The status site of the 120 MHz revisions has only an inverter and a tie-high cell left, so a further change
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
| `make gate-check` | every bench run with the check of the former's clock gate |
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
| `make eco4-picture` | the picture of ECO 4's new nets over the change's window |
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
